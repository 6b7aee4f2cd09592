.. ===========================================================================
.. release-1.3.rst    Release 1.3 sign-off and its figures against 1.2
.. ===========================================================================

Release 1.3 Sign-off
====================

1 Runs
------

Release 1.3 is the spare cells and the metal-only stage of Purus-PSEQ
Specification, sections 8.6 and 8.7, and the capture mode's timing of
``scan_en`` of section 8.3, on the RTL of release 1.2. The block was laid out
again from synthesis at the same floorplan.

The first layouts with spares were judged with partial sign-off runs before
any whole run. The clock report failed on the second of them (``pat_clk``
registers at 1.888 ns mean and 0.395 ns spread at the slow corner, host
0.126 ns late), where the count-balanced cuts hung a middle-band subtree from
a north-strip buffer. The upper tree levels are now refined and the trunk
ends at the median of the top nodes (section 7.2). The next layout missed
shift hold at the fast corner by 0.062 ns on the link's Gray pointers, which
the finishing step had read at +0.014 ns on its single set of parasitics,
so hold is now repaired to a 0.1 ns margin (1,002 buffers). The sign-off's
parasitics check then found the spare tie net ``spare_g096_low_0`` in
pieces in OpenROAD's extraction of the DEF, though routing, LVS and the
layout tool's own extraction saw it whole. The finishing step now extracts
the DEF that way and routes such a net again, which cleared it.

record-1.3 ran ``make signoff SIGNOFF_ARGS=--record
ECO_SIGNOFF_ARGS=--record`` in the working checkout. The sign-off command
gave SIGNOFF PASS with 31 checks passed and wrote the ``pseq`` rows of
``runs/signoff.csv``, and every own step passed. The metal-only checks ran
beside the other steps, and the changed layout's sign-off wrote the
``pseq_eco`` rows.

release-1.3 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
09888ac with an empty build folder on 8 cores, from a folder where the lock
check applies. It rebuilt the layout from synthesis, ran the whole sign-off
with the release bars (SIGNOFF PASS, 32 passed, the record check among them
with all 22 figures within 2% of record-1.3), the BIST power run, the
hand-off views and their check, the metal-only stage with its checks and
the changed layout's sign-off (SIGNOFF PASS, 31 passed, its record check
included), and all 19 own steps, and ended with "signoff: all steps passed"
after 47 minutes. Its final DEF, chain definition and spare list are
identical to those of record-1.3. The clock report read the same figures
within 1 ps.

2 Release 1.2 and 1.3
---------------------

The main figures of both releases are given in the following table, from
record-1.2 and record-1.3, whose layouts the release runs rebuilt.

=============================== ======================= =======================
Figure                          Release 1.2             Release 1.3
=============================== ======================= =======================
placed cells                    42,676                  45,214
spare cells                     none                    1,540 in 110 groups
standard-cell area              787,976 um2             812,412 um2
spare area                      none                    19,559 um2, 2.41%
register to a whole group       none                    191.2 um at most
utilization, placed / final     52.8% / 53.8%           53.4% / 54.3%
trial-route overflow            17 tracks, 16 edges     3 tracks, 3 edges
clock tree cells, pat_clk       1,401, 30,320 um2       1,249, 28,609 um2
clock tree cells, host_clk      149, 4,086 um2          149, 4,055 um2
levels to a pat_clk register    7 to 8                  7 to 8
pat_clk registers, slow         1.557 / 1.650 / 1.774   1.604 / 1.709 / 1.885
pat_clk registers, typical      0.990 / 1.055 / 1.150   1.032 / 1.091 / 1.228
pat_clk registers, fast         0.648 / 0.707 / 0.781   0.669 / 0.724 / 0.836
SRAM clock pins, slow / fast    0.956 / 0.431 mean      1.038 / 0.443 mean
host_clk registers, slow        1.700 mean              1.715 mean
setup slack, slow, func         +1.880                  +1.655
setup slack, slow, shift        +3.151                  +3.123
hold slack, fast, func          +0.069                  +0.107
hold slack, fast, shift         +0.050                  +0.103
hold slack, slow, func          +0.122                  +0.310
scan_en setup, slow / fast      not timed               +1.926 / +4.136
scan_en hold, slow / fast       not timed               +0.486 / +0.241
hold buffers                    1.26% of cell area      2.13% of cell area
playback power                  59.29 mW                59.51 mW
clock trees / registers         9.02 / 22.56 mW         8.72 / 22.61 mW
SRAMs / other logic             17.42 / 10.28 mW        17.41 / 10.77 mW
IR drop, playback               0.372% / 0.322%         0.330% / 0.314%
BIST power                      82.87 mW                82.48 mW
IR drop, BIST                   0.443% / 0.375%         0.405% / 0.382%
shift power                     33.10 mW                33.50 mW
chains                          16 of 448 and 447       16 of 448 and 447
lockup latches                  1                       2
longest stitch                  176.8 um                187.8 um
DRC (main rules), LVS           pass, pass              pass, pass
=============================== ======================= =======================

Arrivals are earliest, mean and latest in ns, from ``make clock_report``
with the hand-off parasitics and the 5% derate. Slack is in ns, from the
sign-off run, and the ``scan_en`` rows from ``make scan_enable_slack``. IR
drop is VDD / VSS against 1.6%. Cells are counted on the final database,
and the clock tree cells are the cells on the clock paths from each port to
the registers. The trial-route row is the CI step on each placement.

Setup at the slow corner fell by 0.23 ns, and shift hold at the fast corner
rose to +0.103 ns with the 0.1 ns repair margin. The chains now change clock
twice, in chains 0 and 2, and both changes have a lockup latch. The spare
cells switch nothing, and playback power moved by 0.22 mW.

3 Metal-Only Stage
------------------

The planted test change (``eco/test_spare``) holds ``host_tx_data[0]`` low
from the second ``host_clk`` cycle without a valid word, with the spare flop
and two NOR gates and an inverter of group 084. ``make eco_checks`` gave the
following results in record-1.3:

::

   metal_eco: 4 new nets, 11 nets touched
   spef_split_nets: 0 of 44839 nets split
   eco_refusals: every planted change was stopped
   compare_base_layers: 10 layers compared, 246 more of the kit's are empty in both files, 13 metal and via layers left out
   compare_base_layers: pass, every layer under Metal1 is unchanged
   compare_base_layers: FAIL, 4 layers differ
   eco_base_layers_fault: the added cell failed the comparison, as it must
   eco_chains: the 16 chains equal the release chain definition
   eco_chains_fault: the moved scan input failed the chain comparison, as it must
   Verdict: EQUIVALENT (exit 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   eco_equiv_fault: NOT-EQUIVALENT, the designs differ at host_tx_data[0] in frame 104

The changed layout's sign-off (``signoff/pseq_eco.toml``, its own
``--out``) gave these lines in record-1.3, where it also wrote the
``pseq_eco`` rows of ``runs/signoff.csv``:

::

   PASS  frozen       5 of 5 items passed, 258 s
   PASS  slack        78 of 78 items passed, 502 s
   PASS  lvs          12 of 12 items passed, 1324 s
   PASS  drc          3 of 3 items passed, 1357 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pseq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   frozen base_layers 0 changes
   frozen placement 0 changes
   goals cells_added 0 (at most 0)
   goals cells_moved 0 (at most 0)
   goals cells_resized 0 (at most 0)

Its slack is +1.655 ns setup and +0.103 ns hold, as on the release
layout, with 11 nets routed again, and it draws 59.52 mW in playback.

The refused changes are another command than the three (``foreach``), a
pin of a design cell moved onto an existing net, a moved cell, and a spare
input left open. The added cell is an antenna diode dropped on a fill cell,
whose XOR with the release differs on Activ, Cont, the text layer and the
diode marker.

4 Verdict Lines
---------------

The verdict lines of release-1.3 are these, with the clock report's target
lines, the ``scan_en`` lines and the lines of some own steps.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 53 s
   PASS  crossings    15 of 15 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 291 s
   PASS  slack        78 of 78 items passed, 298 s
   PASS  gatesim      22 of 22 items passed, 806 s
   PASS  power        5 of 5 items passed, 810 s
   PASS  clocks       44 of 44 items passed, 918 s
   PASS  constrained  33 of 33 items passed, 918 s
   PASS  rtl          6 of 6 items passed, 1001 s
   PASS  ir           2 of 2 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 1377 s
   PASS  lvs          12 of 12 items passed, 1412 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 55 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pseq: 32 passed; not applicable: frozen, levels

   ir drop/VDD 0.32958 % (at most 1.6), 3.95 mV at _34732_ (1534.93, 725.428)
   ir drop/VSS 0.314 % (at most 1.6), 3.77 mV at _41582_ (665.28, 630.966)
   goals power_mw 59.514 (at most 65)
   goals bench_bist_cycles 10370 (at most 49999)

   pass  slow_1p08V_125C: pat_clk registers at a mean of 1.710 ns, 1.8 ns at most
   pass  slow_1p08V_125C: pat_clk registers spread over 0.281 ns, 0.331 ns at most
   pass  slow_1p08V_125C: SRAM clock pins 0.672 ns ahead of the registers, 0.4 to 1.0 ns
   pass  slow_1p08V_125C: host_clk registers 0.005 ns from the pat_clk registers' mean, 0.1 ns at most
   pass  fast_1p32V_m40C: SRAM clock pins 0.282 ns ahead of the registers, 0.2 ns at least
   pass  slow_1p08V_125C: scan_en setup slack 1.926 ns (u_host_link.rx_storage[1][40]$_DFFE_PP_/SCE)
   pass  slow_1p08V_125C: scan_en hold slack 0.486 ns (u_host_link.g_tx_entry[5].tx_word[44]$_DFFE_PP_/SCE)
   pass  fast_1p32V_m40C: scan_en hold slack 0.241 ns (u_host_link.g_tx_entry[5].tx_word[44]$_DFFE_PP_/SCE)
   pass  spare area 19559.2 um2 of 812412.1 um2 of standard cells, 2.41% (window 1% to 3%)
   pass  7331 registers, 0 beyond 200 um of a whole group, farthest 191.2 um
   gate_check: PASSED, 89 open gates checked in 11 runs
   SIGNOFF PASS pseq_eco: 31 passed; not applicable: rebuilt, levels, faults
   eco_checks: all steps passed
   signoff: all steps passed

5 Extra DRC Rules and What Was Not Run
--------------------------------------

drc-extra-1.3 ran ``make drc_extra`` on the GDS of the working build, whose
DEF is identical to release-1.3's, with the kit's extra rules switched on:

::

   PASS  drc          3 of 3 items passed, 3237 s

The density rules were not run, because the layout has no metal fill. The
trial global route of the release-1.3 placement ends 3 tracks over the
adjusted capacity, listed in ``signoff/pending`` (``trial-route-1.3.rst``).
Capture power was not analysed. No flipped or resized cell was planted
against the metal-only stage.
