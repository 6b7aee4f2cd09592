.. ===========================================================================
.. release-1.6.1.rst    Release 1.6.1: the clock targets restored
.. ===========================================================================

Release 1.6.1 Sign-off
======================

1 Misses of Release 1.6
-----------------------

The record run of release 1.6 (record-1.6, ``runs/release-1.6.rst``) ended
with ``signoff: FAILED``, because its clock report missed two targets of
Purus-PSEQ Specification, section 7.2, at the slow corner:

::

   FAIL  slow_1p08V_125C: pat_clk registers at a mean of 1.811 ns, 1.8 ns at most
   FAIL  slow_1p08V_125C: host_clk registers 0.103 ns from the pat_clk registers' mean, 0.1 ns at most

Both were then listed in ``signoff/pending`` without an attempt to meet
them. Release 1.6.1 meets them in the layout, with the same RTL, targets
and report.

2 Cause
-------

The release-1.5.1 layout was built again from commit d60e5e1 (ref-1.5.1,
``make final`` and ``make clock_report`` at 8 threads in a separate build
folder). Its clock report gave 1.775 ns and a host gap of 0.048 ns, as in
record-1.5.1. The mean register arrival of each layout was split along
every register's clock path, with the hand-off slow parasitics, as given in
the following table (ns, each stage's delay to the next stage's input,
averaged over all registers, so that the rows add up to the mean).

========================= =========== =========== ===========
Part of the pat_clk path  ref-1.5.1   record-1.6  trunk-2000
========================= =========== =========== ===========
port to the first buffer  0.093       0.091       0.091
trunk                     0.483       0.641       0.579
level 5                   0.275       0.236       0.237
level 4                   0.177       0.153       0.153
level 3                   0.116       0.107       0.107
level 2                   0.130       0.124       0.124
level 1 (leaves)          0.175       0.173       0.173
leaf pads                 0.078       0.037       0.036
clock gates and drivers   0.249       0.250       0.251
mean register arrival     1.775       1.811       1.751
========================= =========== =========== ===========

The trunk runs from the port to the median of the tree's top nodes, with
a buf_16 every ``CLOCK_TRUNK_SPACING``. On the new placement that median
moved from (1972, 749) to (1478, 524) um, so the trunk grew from 1,141 to
1,616 um and, at one buffer every 1,200 um, took a third buffer. The trunk
cost 0.158 ns more, of which the shorter levels below it took back 0.122 ns.
The router lays the trunk on Metal4 and Metal5 with the tree's non-default
rule: the first 809 um of it cost 24 ps, and each buf_16 stage 0.15 to
0.17 ns.

The host tree was the same in both layouts, but ahead of it the tree stage
put a ``sg13g2_dlygate4sd3_1`` (0.669 ns) and, in release 1.6, a
``sg13g2_buf_2`` (0.104 ns) as well. The stage sizes these cells on
placement estimates, and aims the host registers 0.05 ns ahead of the
pattern registers there, on the measure that the estimates put the pattern
clock 0.07 ns later against the host clock than the extraction. The
estimates against the hand-off slow extraction are given in the following
table (mean register arrivals in ns).

============ ===================== ===================== ===================
Layout       pat_clk, estimate /   host_clk, estimate /  bias of the gap
             extraction            extraction
============ ===================== ===================== ===================
ref-1.5.1    1.874 / 1.775         1.848 / 1.823         0.074
record-1.6   1.931 / 1.811         1.937 / 1.914         0.097
trunk-2000   1.897 / 1.751         1.835 / 1.817         0.128
============ ===================== ===================== ===================

In release 1.6 the estimates put the host registers 0.102 ns ahead with the
first cell alone, 2 ps more than the aim allows, so the buf_2 went in and
the estimate read 0.004 ns; extracted, the host registers came 0.103 ns
late. Most of the bias lies on the pattern trunk's nets, and it grew with
the trunk's length.

3 Attempts
----------

host-trim: the finishing step (``make final``) alone on the record-1.6
layout, with a new balance before its repairs. It reads its own extraction
at the hand-off's slow-corner capacitance (1.12), times the last two host
delay cells at every size of the tree stage's list and out of the tree, and
keeps the choice whose host mean lies nearest the pattern mean. Its first
reading equalled the clock report's (1.811 and 1.914 ns); it took the
buf_2 out and expected +0.013 ns, and the clock report then gave 0.003 ns.
The pattern mean stayed at 1.811 ns, because the balance does not touch the
pattern tree. Two faults of the first version were met and mended on the
way: the tree stage's hold on its cells refused the size change
(``Attempt to change master of dont_touch instance``), and with the
nominal SPEF read a second time after the incremental routing had begun,
the step routed 46,347 to 47,032 nets again where it had routed 2,192. The
cause inside the repairs was not traced; with the balance before the
step's own reading of its extraction, 2,144 to 2,157 nets are routed again.

trunk-2000: ``CLOCK_TRUNK_SPACING`` from 1,200 to 2,000 um with the
balance, on the same placement (the whole layout at 8 threads, and the
finishing step again alone after the balance's second fault was mended,
with equal figures). Both trunks of ``pat_clk`` take two buffers. From the
first buffer's output, the single 1,616 um stage reaches the last buffer in
0.078 ns, where the third buffer and its two wires took 0.197 ns, and the
last buffer takes 0.050 ns longer on the slower edge, so the trunk is
0.062 ns shorter. The clock report gave at the slow corner a mean of
1.751 ns, a spread of 0.299 ns (0.331 at most), an SRAM lead of 0.730 ns
(0.6 to 1.0) and a host gap of 0.066 ns, with the single dlygate4sd3 kept;
the fast lead was 0.282 ns (0.2 at least). The finishing step's own slack
was +0.253 / +0.110 ns.

The metal-only stage's test change connects the reset of
``host_tx_valid``, which the new repairs renamed from ``net19523`` to
``net9409``. On the trunk-2000 layout the change built, and the planted
refusals, the layer comparison and its fault, and the chain comparison and
its fault passed (``make eco_refusals eco_base_layers ...`` one by one).

The balance's stop was seen to fail once: with its window set to 0.001 ns
in a scratch copy, the finishing step on the record-1.6 layout stopped
with

::

   clock_balance: host_clk registers stay +0.013 ns from the pat_clk registers, 0.0 ns at most

4 Record of Both Parts
----------------------

The new trunk moved the 100 MHz part's setup slack by 2.0% of the period,
past the record's bound, so the figures had to be written before a release
run. A first start of ``make signoff SIGNOFF_ARGS="--release --record"`` on
a clean clone of bf5f721 stopped at once in both parts:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and was ended after its layout was built (its final DEF equals the
trunk-2000 trial's). record-1.6.1 is ``signoff run --only
size,placement,power,slack,constrained,exceptions --record`` for each part,
side by side at seven threads, on that layout; a first try with the
``routing`` check as well was stopped after 55 minutes, when the check
began its fifth tile, and its figures were not written. The wire length
row therefore stays record-1.6's; the final DEF holds 4,161,253 um of wire
against 4,165,410 um recorded (-0.1%). The rows written (commit a22dc10):

::

   figures: synth_cells=32681 die_area_um2=5.1015e+06 core_area_um2=5.0065e+06 cell_area_um2=8.3205e+05 power_mw=61.085 period_ns=10 setup_slack_ns=1.5236 hold_slack_ns=0.10986 timed_endpoints=88436 exceptions=17 excepted_endpoints=18648 max_delays_ns=10
   figures: synth_cells=32681 die_area_um2=5.1015e+06 core_area_um2=5.0065e+06 cell_area_um2=8.3205e+05 power_mw=75.974 period_ns=8 setup_slack_ns=0.24068 hold_slack_ns=0.10986 timed_endpoints=88436 exceptions=17 excepted_endpoints=18648 max_delays_ns=18

5 Release Run
-------------

release-1.6.1 is ``make signoff SIGNOFF_ARGS=--release
ECO_SIGNOFF_ARGS=--record`` on a clean clone of a22dc10 under ``/work``
(so that the lock applies), with an empty build folder, after
``scripts/install_packages.sh`` ("every program and package the build
calls is present"), with nothing else on the machine. The metal-only
stage's two sign-offs record their figures, because the change moves with
the layout; a release run may not record. Its verdict lines:

::

   SIGNOFF PASS pseq: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pseq_125: 32 passed; not applicable: frozen, levels
   SIGNOFF FAIL pseq_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL pseq_eco_125 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
   eco_checks: FAILED
   signoff: FAILED

The metal-only stage's sign-offs of its planted test change failed the
fanout limit at one pin, in every mode and corner at both grades:

::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer9409/X 9 (at most 8)

The change connects its spare flop's reset to the reset net of
``host_tx_valid``, which on this layout, ``net9409``, already drove 8 pins;
it was retargeted from ``net19523`` (6 pins) by name alone, and its load
count was not checked. The stage's other steps passed: the planted
refusals, the layer comparison and its fault, the chain comparison and its
fault, the equivalence with the patched RTL and the difference from the
unchanged RTL, and the slack of the changed endpoints (setup 7.954 ns at
``host_tx_data[0]`` and hold 0.186 ns at the spare flop's D at the worst
corners of BIST). The ``pseq_eco`` rows that the two failing runs wrote into
the clone's ``runs/signoff.csv`` were not committed.

The change now takes ``net9411``, the input net of ``rebuffer9409`` and of
its two sibling buffers, the same reset, with 6 loads (commit df7acce). In
the trunk-2000 build folder, whose final DEF is this run's, it built
("metal_eco: 4 new nets, 11 nets touched"), and ``make eco_refusals``,
``make eco_equiv`` and ``make eco_equiv_fault`` passed, and ``signoff run
signoff/pseq_eco.toml --only electrical`` passed 37 of 37 items (SIGNOFF
PARTIAL). The two
sign-offs of the changed layout were not run again, for want of time (110
minutes side by side), so the metal-only stage is not signed off on the
release-1.6.1 layout.

Each part's mutant draw caught 29 of 30 and 18 of 20, each draw with one
mutant set aside; the drain counter's bit 4 inverted, a survivor of
record-1.6, is now caught by ``test=drain,port_reset``. The three that
survive are those that ``make macro_probe_fault``, ``make
captured_valid_proof`` and ``make record_done_proof`` answer. Every own
step passed, the clock report among them, which gave at the slow corner:

::

   pass  slow_1p08V_125C: pat_clk registers at a mean of 1.751 ns, 1.8 ns at most
   pass  slow_1p08V_125C: pat_clk registers spread over 0.299 ns, 0.331 ns at most
   pass  slow_1p08V_125C: SRAM clock pins 0.730 ns ahead of the registers, 0.6 to 1.0 ns
   pass  slow_1p08V_125C: host_clk registers 0.066 ns from the pat_clk registers' mean, 0.1 ns at most

and at the fast corner an SRAM lead of 0.282 ns. The final DEF equals the
trunk-2000 trial's and record-1.6.1's (sha256 62d31fd1...). The run took
219 minutes, of which both parts side by side took 86 and the metal-only
stage's two sign-offs 110; the machine's used memory peaked at 28.1 GiB during the
metal-only stage's two sign-offs (their KLayout and Python processes), and
the build folder holds 13 GB.

6 Against Release 1.6
---------------------

What moved against record-1.6 is given in the following table.

================================= =================== ===================
Item                              record-1.6          release-1.6.1
================================= =================== ===================
``pat_clk`` mean / spread, slow   1.811 / 0.294 ns    1.751 / 0.299 ns
``host_clk`` gap, slow / fast     0.103 / 0.056 ns    0.066 / 0.023 ns
SRAM lead, slow / fast            0.746 / 0.290 ns    0.730 / 0.282 ns
setup 100 / 125 MHz               +1.321 / +0.181 ns  +1.524 / +0.241 ns
hold, both parts                  +0.110 ns           +0.110 ns
power 100 / 125 MHz               61.18 / 76.09 mW    61.09 / 75.97 mW
clock tree power, 100 MHz         9.21 mW             9.19 mW
BIST power 100 / 125 MHz          83.66 / 104.48 mW   83.59 / 104.39 mW
VDD drop, playback                0.357 / 0.445%      0.375 / 0.468%
VDD drop, BIST                    0.443 / 0.553%      0.465 / 0.581%
capture power, worst              120.3 / 150.3 mW    120.1 / 150.1 mW
capture drop, VDD, worst          n/r                 0.755 / 0.944%
shift power, flush                34.1 mW             34.1 mW
decap                             5.8360 nF, 13.83x   5.8572 nF, 13.90x
placed cells                      47,429              46,711
``pseq.v`` / ``pseq_pg.v``        47,444 / 202,415    46,726 / 202,136
wire                              4,165,410 um        4,161,253 um
mutants, all / control            28/30, 18/20        29/30, 18/20
time of the whole run             168 min             219 min
peak memory                       27.1 GiB            28.1 GiB
================================= =================== ===================

The worst setup path at 125 MHz moved from ``scan_en`` to bank 0's
``A_MEN`` in capture to the bank read into ``bank_capture[0][51]``; the
registers are clocked 0.060 ns earlier and the SRAM pins 0.044 ns earlier.
The repairs after the tree stage put in 678 fewer fanout buffers (810
against 1,488). The worst VDD drop lies at the clock buffer
``clock_tree_pat_clk_2_388`` at (1275, 794) um and was not traced.

7 Not Checked
-------------

- The balance sizes the last two host delay cells from the tree stage's
  list, or takes them out; it cannot make earlier a host tree that has no
  delay cell ahead of it, and it cannot add one. On this layout it kept the
  single cell, and the gap is 0.066 ns of the 0.1 ns window.
- The trunk spacing rests on the routed figures of one layout. No trunk
  whose buffer count the timer chooses was tried, because the placement
  estimates misjudge the long clock nets: in the trials, the estimates of
  the nets that carry the tree's non-default rule did not follow
  ``set_wire_rc``, and ``set_wire_rc -clock`` changed no clock arrival.
- The routing check did not write its figures in record-1.6.1 (section 4).
- Section 8 gives the whole run of the final sources (final-1.6.1), which
  passed every level.
- No CI run was made on a22dc10 before the release run.
- The PDK's extra DRC rules and the density rules were not run on the
  release-1.6.1 GDS.
- The mends of release 1.6 stay tested at zero delay, and the SRAM input
  rule on the RTL only (``runs/release-1.6.rst``, section 6).

8 Run of the Final Sources
--------------------------

final-1.6.1 is ``make signoff SIGNOFF_ARGS=--release
ECO_SIGNOFF_ARGS=--record`` on a clean clone of 1f90a71 under ``/work``,
whose sources differ from a22dc10 only in the test change's reset net
(``net9411``, 6 loads) and in documents, with an empty build folder, after
``scripts/install_packages.sh`` ("every program and package the build
calls is present"), with nothing else on the machine. Its verdict lines:

::

   SIGNOFF PASS pseq: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pseq_125: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pseq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pseq_eco_125: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_checks: all steps passed
   signoff: all steps passed

The changed layout's electrical check passed 37 of 37 items at each grade.
Every step of the metal-only stage passed: the planted refusals, the layer
comparison and its fault, the chain comparison and its fault, the
equivalence with the patched RTL and the difference from the unchanged RTL
(at ``host_tx_data[0]`` in frame 79). The worst slack of the change's
endpoints (``make eco_paths``) is given in the following table, setup and
recovery at the slow corner and hold at the fast corner, over the four
modes.

============================= ========== =========== ===========
Endpoint                      Figure     100 MHz     125 MHz
============================= ========== =========== ===========
``host_tx_data[0]``           setup      7.922       7.922
``spare_g088_flop/D``         setup      14.558      14.558
``spare_g088_flop/RESET_B``   recovery   8.322       6.322
``spare_g088_flop/D``         hold       0.192       0.192
``host_tx_data[0]``           hold       0.192       0.192
============================= ========== =========== ===========

The stage's two sign-offs wrote the ``pseq_eco`` and ``pseq_eco_125`` rows
of the clone's ``runs/signoff.csv``, which were copied to the repository
and committed; they replace the rows of release 1.6, given in the following
table.

================================= =================== ===================
Row                               release 1.6         final-1.6.1
================================= =================== ===================
setup, 100 / 125 MHz              +1.321 / +0.181 ns  +1.522 / +0.242 ns
hold, both                        +0.110 ns           +0.110 ns
power, 100 / 125 MHz              61.19 / 76.10 mW    61.09 / 75.98 mW
cell area                         838,347 um2         832,053 um2
wire                              4,165,730 um        4,161,590 um
================================= =================== ===================

The parts' figures, every own step's figure line, the mutant draws (29 of
30 and 18 of 20 at each grade) and the clock report equal release-1.6.1's.
The final DEF equals release-1.6.1's (``build/flow/rtl/final.def``,
sha256 62d31fd1...), as do the hand-off checksums but that of ``pseq.gds``, whose
content KLayout's layout comparison found equal to release-1.6.1's. The
run took 189 minutes, of which the metal-only stage's two sign-offs took
94 (5,652 s) after both parts; the machine's used memory peaked at
30.0 GiB while both parts ran their DRC side by side (KLayout and Python
processes), and the build folder holds 13 GB. ``build/release.log`` of the
run is not kept in the repository; the lines above are copied from it.
