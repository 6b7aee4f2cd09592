.. ===========================================================================
.. release-1.4.rst    Release 1.4 sign-off of both speed grades against 1.3
.. ===========================================================================

Release 1.4 Sign-off
====================

1 Runs
------

Release 1.4 is the 125 MHz speed grade of Purus-PSEQ Specification,
section 13: one layout, closed at an 8.0 ns pattern period and signed off as
the 100 MHz part (``signoff/pseq.toml``) and as the 125 MHz part
(``signoff/pseq_125.toml``, which includes the grade's locked limits). The
block was laid out again from synthesis at the same floorplan, outline,
pins, grid and taps.

The release-1.3 layout timed at 8.0 ns with the grade's constraints failed
in two path groups (section 3). After the RTL fixes, trial layouts at 8.0 ns
met the grade and showed four faults of the flow, each fixed at its cause
before the record run:

- Global placement left fail-log read-data flops over a macro, and
  legalization moved one of them 832 um, breaking its stitch. Cells that
  legalization would move over 20 um now take their legal places before the
  chains are stitched.
- On those positions the stitcher left one 683 um stitch out of the dead-end
  strip of capture flops above the top banks. It now rejoins such a strip
  with an out-and-back walk (0 stitches over 200 um, release 1.3's order
  unchanged).
- Repair after the clock tree moved a register 206 um from its spare group.
  The spare script now tops up the groups after that repair (116 groups,
  2 added there).
- The one-hot selects filled the passage between the dictionary rows beside
  column 1, and the trial route overflowed by 23 tracks. The aligner's shift
  networks are now padded in placement (3 tracks, as in release 1.3).

The plan's review (G1 to G13, ``doc/design_review.rst``) added the grade's
bound on the link's pointers leaving ``pat_clk``, the lead's lower bound of
0.6 ns and a 0.2 ns setup margin in the finishing step, where sign-off's
maximum RC had read a ``scan_en`` branch to a fail-log BIST enable at
-0.017 ns in the hand-off parasitics.

record-1.4 ran ``make signoff SIGNOFF_ARGS=--record
ECO_SIGNOFF_ARGS=--record`` in the working checkout at a86f9c7. The 100 MHz
part gave SIGNOFF PASS with 31 checks passed, and the 125 MHz part SIGNOFF
OPEN with 26 passed and only the listed items open (section 5). The
metal-only stage's checks and its changed layout's sign-off (SIGNOFF PASS,
30 passed) ran beside them, and all three wrote their rows of
``runs/signoff.csv``. Three own steps failed there, each on a fault of the
project's own check, fixed in the commits that follow and run again on the
same build, where they passed: the record check compared the record's six
digits with the report's seven (a2fcc7f), the four-state reset test saw the
new select assertion fire on unknown selects before any pattern reset
(e933d6f; the synthesized netlist is unchanged by it), and the closed-gate
shift test stopped on a delay cell that pads an early clock leaf (8d8b816).
All other own steps passed.

release-1.4 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
ca8c63c with an empty build folder, from a folder where the lock check
applies, in 50 minutes on 15 cores. It rebuilt the layout from synthesis;
its final DEF, chain definition and spare list are identical to
record-1.4's. Its verdict lines are these (the BIST runs check only power and drop, and
their lists of checks not run are cut here):

::

   SIGNOFF PASS pseq: 32 passed; not applicable: frozen, levels
   SIGNOFF FAIL pseq_125 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults
   SIGNOFF PARTIAL pseq_bist (not signed off): 2 passed; not run: lock, design, bench, ...
   SIGNOFF PARTIAL pseq_125_bist (not signed off): 2 passed; not run: lock, design, bench, ...
   SIGNOFF PASS pseq_eco: 31 passed; not applicable: rebuilt, levels, faults
   eco_checks: all steps passed
   signoff: FAILED

The 100 MHz part signs off with the release bars, the record check among its
32 passed checks (all 22 figures within 2% of record-1.4). The 125 MHz part
passes every check but the four that its pending rows list (section 5),
which the release bars count as failures; its record check passed too. Of
the 24 own steps of ``make signoff``, 23 passed, and the one that failed is
the 125 MHz part's sign-off. The metal-only stage's checks and its changed
layout's sign-off passed, with its record check.

drc-extra-1.4 ran ``make drc_extra`` on the GDS of the release-1.4 build:
the sign-off's DRC with the kit's extra rules switched on passed (862 rules,
0 markers, 2,717 s).

2 Release 1.3 and 1.4
---------------------

The main figures of both releases are given in the following table, from
record-1.3 and record-1.4. Where the grade matters, the 1.4 column gives
the 100 MHz part, then the 125 MHz part.

=============================== ======================= ============================
Figure                          Release 1.3             Release 1.4
=============================== ======================= ============================
period closed by the flow       10.0 ns                 8.0 ns
placed cells                    45,214                  48,079
standard-cell area              812,412 um2             843,170 um2
utilization, final              54.3%                   54.9%
spare cells                     1,540 in 110 groups     1,624 in 116 groups
spare area                      19,559 um2, 2.41%       20,626 um2, 2.45%
register to a whole group       191.2 um at most        187.9 um at most
trial-route overflow            3 tracks, 3 edges       3 tracks, 3 edges
pat_clk registers, slow         1.604 / 1.709 / 1.885   1.667 / 1.770 / 1.940
pat_clk registers, typical      1.032 / 1.091 / 1.228   1.061 / 1.124 / 1.242
pat_clk registers, fast         0.669 / 0.724 / 0.836   0.685 / 0.744 / 0.840
SRAM lead, slow / fast          0.671 / 0.281           0.695 / 0.273
host_clk against pat_clk, slow  +0.006                  +0.053
setup slack, slow, func         +1.655                  +1.348 / +0.277
setup slack, slow, capture      not recorded            +1.285 / +0.145
setup slack, slow, bist         not recorded            +1.348 / +0.277
setup slack, slow, shift        +3.123                  +2.559 / +0.559
hold slack, fast, every mode    +0.103 (shift)          +0.096 / +0.096
hold slack, slow, func          +0.310                  +0.323 / +0.323
scan_en setup, slow / fast      +1.926 / +4.136         +1.242 / +4.119,
                                                        +0.102 / +2.979
scan_en hold, slow / fast       +0.486 / +0.241         +0.856 / +0.254 at both
hold buffers                    2.13% of cell area      2.44% of cell area
playback power                  59.51 mW                61.10 / 76.01 mW
clock trees / registers         8.72 / 22.61 mW         9.23 / 23.28,
                                                        11.45 / 28.95 mW
SRAMs / other logic             17.41 / 10.77 mW        17.41 / 11.18,
                                                        21.71 / 13.90 mW
IR drop, playback               0.330% / 0.314%         0.356% / 0.321%,
                                                        0.444% / 0.401%
BIST power                      82.48 mW                83.64 / 104.48 mW
IR drop, BIST                   0.405% / 0.382%         0.426% / 0.395%,
                                                        0.532% / 0.494%
shift power                     33.50 mW                33.90 mW
March C- cycles                 10,370                  10,370 / 10,344
chains                          16 of 448 and 447       16 of 456 and 455
lockup latches                  2                       1
longest stitch                  187.8 um                187.7 um
view check, largest difference  0.015 ns                0.015 ns at both grades
abstract against 1.3            identical               identical
DRC (main rules), LVS           pass, pass              pass, pass
=============================== ======================= ============================

Arrivals are earliest, mean and latest in ns from ``make clock_report``, with
the hand-off parasitics and the 5% derate; the lead is the SRAM pins' mean
ahead of the registers' mean. Slack is in ns from the sign-off runs, the
``scan_en`` rows from ``make scan_enable_slack`` at each grade. IR drop is
VDD / VSS against 1.6%. Power is over the workload's playback window, or
March C- for BIST, at each part's period. March C- cycles count pattern
cycles from the request to done, and differ by the TAP synchronizer's phase
at 8.0 ns. The view check is ``make check_views``, and the abstract
comparison ``make handoff_compare`` against the release-1.3 views.

The slack of every mode at every corner, at both periods on the one
layout, is given in the following table (ns, record-1.4 sign-off runs; the
shift mode runs at 40 ns in both, and its setup at 8.0 ns is the bound on
the TAP's crossing into ``pat_clk``, which follows the grade).

======= ======== ================ ================ ================ ================
Mode    Corner   Setup, 10.0 ns   Setup, 8.0 ns    Hold, 10.0 ns    Hold, 8.0 ns
======= ======== ================ ================ ================ ================
func    slow     +1.348           +0.277           +0.323           +0.323
func    typical  +3.163           +1.223           +0.187           +0.187
func    fast     +3.447           +1.603           +0.096           +0.096
shift   slow     +2.559           +0.559           +0.323           +0.323
shift   typical  +3.378           +3.378           +0.187           +0.187
shift   fast     +3.447           +3.447           +0.096           +0.096
capture slow     +1.285           +0.145           +0.323           +0.323
capture typical  +3.096           +1.223           +0.187           +0.187
capture fast     +3.447           +1.603           +0.096           +0.096
bist    slow     +1.348           +0.277           +0.323           +0.323
bist    typical  +3.163           +1.223           +0.187           +0.187
bist    fast     +3.447           +1.603           +0.096           +0.096
======= ======== ================ ================ ================ ================

The cells by function on the final databases are given in the following
table (counts and um2; fill and tap cells left out).

============== ================= =================
Function       Release 1.3       Release 1.4
============== ================= =================
registers      7,234, 458,430    7,360, 466,480
logic          17,367, 173,965   18,063, 181,658
buffers        13,440, 93,456    14,599, 99,890
clock trees    1,412, 33,144     1,742, 37,377
hold buffers   1,896, 17,268     2,364, 20,532
spare cells    1,540, 19,559     1,624, 20,626
tie cells      2,169, 15,742     2,172, 15,764
antenna diodes 156, 849          155, 844
============== ================= =================

The speed cost 2,865 cells and 30,758 um2 (3.8%): 126 more registers (the
128 select flops take the place of the three-bit pointer),
696 more logic cells, 1,159 more repair buffers, 330 more clock-tree cells,
468 more hold buffers and six more spare groups. At 100 MHz it costs
1.59 mW of playback power.

3 Paths and RTL Changes
-----------------------

The release-1.3 layout, timed by the sign-off at 8.0 ns with the grade's
constraints (slow corner), failed in these groups in the functional,
capture and BIST modes, and each change below has its reason in that run.
The release-1.4 figures are the functional mode's at the slow corner in
record-1.4:

============================== =========== =========================================
Path group                     1.3 at 8 ns Change and result in release 1.4
============================== =========== =========================================
FIFO read pointer to the       -0.285 ns   one-hot head and next selects, one
aligner bytes, 13 endpoints                self-rotating copy a byte lane; aligner
                                           bytes +1.150 ns, pop count to the
                                           selects +0.659 ns, FIFO count +0.597 ns
fail-log ``B_DOUT`` to the     -0.204 ns   compare from ``log_rd_data`` one cycle
BIST compare                               later, as the banks; +4.365 ns, and
                                           ``B_DOUT`` to ``log_rd_data`` +0.491 ns
bank ``A_DOUT`` to             +0.166 ns   unchanged; +0.277 ns at a lead of
``bank_capture``                           0.695 ns
state update (dictionary to    not         one cycle as the architecture fixes it;
state register)                failing     +1.286 ns at a lead of 0.695 ns
============================== =========== =========================================

``make fetch_equiv`` proves the new record fetch equal at its ports to the
release-1.3 one from reset, and the bench, gate-level runs, equivalence,
RTL matching and mutants passed in the 100 MHz sign-off after both
changes. The worst setup path of each grade is in
``runs/worst-paths-1.4.rst``.

4 Metal-Only Stage
------------------

The planted test change (``eco/test_spare``) was moved to spare group 083
of the release-1.4 layout and its nets. ``make eco_checks`` gave the
following results in record-1.4:

::

   metal_eco: 4 new nets, 11 nets touched
   spef_split_nets: 0 of 47639 nets split
   eco_refusals: every planted change was stopped
   compare_base_layers: pass, every layer under Metal1 is unchanged
   compare_base_layers: FAIL, 4 layers differ
   eco_base_layers_fault: the added cell failed the comparison, as it must
   eco_chains: the 16 chains equal the release chain definition
   eco_chains_fault: the moved scan input failed the chain comparison, as it must
   Verdict: EQUIVALENT (exit 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   eco_equiv_fault: NOT-EQUIVALENT, the designs differ at host_tx_data[0] in frame 104; suspect cell spare_g083_flop (sg13g2_dfrbp_1)

   PASS  frozen       5 of 5 items passed, 304 s
   PASS  slack        78 of 78 items passed, 869 s
   PASS  lvs          12 of 12 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pseq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The changed layout was signed off with the 100 MHz limits only (review
finding G13): setup +1.285 ns, hold +0.096 ns, 61.11 mW in playback.

5 Open at the 125 MHz Grade
---------------------------

The bench's streaming run at 4 bytes a vector cannot pass at 8.0 ns: the
host link carries at most 4.0 bytes a pattern cycle there, with no room for
the request and ARM words (specification, section 13.4). It underruns at
the end of the first bank on the release-1.3 and release-1.4 RTL alike. The
locked bench is unchanged, so the run stays in, and ``signoff/pending``
lists it for the 125 MHz part with the gate-level runs of it and the
coverage and mutant checks, which need every run to pass. All four pass in
the 100 MHz sign-off on the same RTL, netlists and bench.
