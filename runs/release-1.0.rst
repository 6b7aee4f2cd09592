.. ===========================================================================
.. release-1.0.rst    Release sign-off from a clean checkout
.. ===========================================================================

Release 1.0 Sign-off
====================

1 Runs
------

Two runs judged the final layout at commit b69f603. Its layout scripts,
constraints and RTL are those of final-bank-channel, and the changes since
then are the power window, the counted SRAM power, the BIST power
configuration, the chain definition and shift on the final netlist, the
view check and the scan port budgets of the configuration.

final-record ran ``make signoff SIGNOFF_ARGS=--record`` in the working
checkout on the layout that ``make final`` had built from the same files.
It wrote the figures that moved with the power window to
``runs/signoff.csv``, which b69f603 commits. A first attempt to record in
the release run itself was refused by the command with "CI and releases
compare figures with the record; write it in a run of your own", so the two
are separate runs.

release-1.0 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
b69f603 with an empty build folder, on 8 cores. It rebuilt the block from
synthesis to GDS in about 2 minutes, ran the whole sign-off with the release
bars in 12.5 minutes, and then every own step, the BIST power run and the
hand-off views. The whole target took 18.5 minutes and ended with
"signoff: all steps passed". Its DEF and chain definition are identical to
those of final-record and of final-bank-channel. The GDS differs only in
the time stamps that it carries. Every figure of the two runs is the same,
apart from the simulator's run time.

The verdict lines of release-1.0 are these.

::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        15 of 15 items passed, 28 s
   PASS  slack        78 of 78 items passed, 174 s
   PASS  gatesim      20 of 20 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 544 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  lvs          12 of 12 items passed, 729 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pseq: 31 passed; not applicable: frozen, levels, faults

   ir drop/VDD 0.36508 % (at most 1.6), 4.38 mV at _41339_ (670.825, 627.145)
   ir drop/VSS 0.34592 % (at most 1.6), 4.15 mV at clkbuf_8_7_0_pat_clk_macros (668.377, 630.831)
   goals die_area_um2 5.1015e+06 (at most 5.15e+06)

   power and IR drop in BIST (signoff/pseq_bist.toml --only power,ir)
   PASS  power        5 of 5 items passed, 96 s
   PASS  ir           2 of 2 items passed, 190 s
   ir drop/VDD 0.45383 % (at most 1.6), 5.45 mV at output7131 (1481.21, 786.517)
   ir drop/VSS 0.41042 % (at most 1.6), 4.92 mV at clkbuf_leaf_92_pat_clk (1487.88, 782.837)

The own steps of ``make signoff`` ended as follows.

::

   macro power   each configured macro_mw covers the shortfall of its type
                 (playback 1.724, 0.315, 1.315 mW; BIST 2.124, 0.558, 1.451 mW)
   tap currents  59.8 mA a rail in playback, 83.1 mA in BIST, within 0.2% of power over supply
   scan shift    scan shift: all 16 chains PASSED in both passes (final netlist)
   swapped cells scan_shift_swapped: the shift failed at exactly the two swapped cells, as it must
   X check       xcheck: PASSED after reset all, pat, host and tap
   floorplan     floorplan check: all passed (0 stitches over 200.0 um)
   layout        hold buffers 1.33% of cell area; 10 of 10 taps reachable; worst TopMetal2 gap 5.000 um
   views         slow, typical and fast: 46 figures within 0.020 ns, largest -0.0169 ns
                 (tg_edge_in[0] setup); 878 of 878 signal pins agree; 42,935 instances in
                 both netlists; 15 of 15 files match SHA256SUMS

2 Figures
---------

The main figures are compared with those of the bank-channel run in the
following table. The layout is the same, so the changes come from the
configuration alone.

=============================== =========================== ===========================
Figure                          final-bank-channel          release-1.0
=============================== =========================== ===========================
power window                    whole workload run          playback, 75,990 to
                                (137.5 us)                  116,580 ns
power                           45.86 mW                    71.65 mW
SRAM power                      1.98 mW                     17.41 mW (4.05 mW from the
                                                            power check, 13.36 mW added)
IR drop, VDD / VSS              0.281% / 0.261%             0.365% / 0.346%
BIST power, SRAM power          not run                     99.61 mW, 58.06 mW
BIST IR drop, VDD / VSS         not run                     0.454% / 0.410%
die area                        5,101,500 um2 (no goal)     5,101,500 um2, goal at most
                                                            5,150,000 um2
setup slack, slow corner        +1.997 ns                   +1.997 ns (func, capture,
                                                            bist), +3.100 ns (shift)
hold slack, slow / typ / fast   +0.288 / +0.159 / +0.077 ns +0.288 / +0.159 / +0.077 ns
placed cells, cell area         42,920, 0.780 mm2           42,920, 0.780 mm2
scan shift                      placed netlist              final netlist
chain definition                from stitching              traced on the final
                                                            database, held to the
                                                            committed file
sign-off checks passed          29                          31 (rebuilt and record
                                                            added), with release bars
=============================== =========================== ===========================

The layout picture of the release build is ``layout.png``, which is
unchanged, since the layout is the same.

3 View Check
------------

``make check_views_damaged`` was run on the views of release-1.0 and passed:
each of the five damaged copies failed the check for its own damage, with
the lines below.

::

   check_views_damaged: liberty damage fails as it should
   FAIL  slow_1p08V_125C: pe_compare[0] pat_clk setup rise: view -1.424 ns, flat -1.620 ns, +0.196 ns over the tolerance
   check_views_damaged: abstract damage fails as it should
   FAIL  tg_edge_in[0]: east edge in the abstract, west edge in the DEF
   FAIL  tg_edge_in[0]: shapes differ, abstract [('Metal3', 2849200, 721040, 2850000, 721240)], DEF [('Metal3', 0, 721040, 800, 721240)]
   FAIL  877 of 878 signal pins agree in direction, layer, edge and rectangles
   check_views_damaged: netlist damage fails as it should
   FAIL  pseq.v: 42,934 instances, database 208,377 less 165,442 fill = 42,935, missing 1 (_24911_)
   check_views_damaged: corner damage fails as it should
   FAIL  fast_1p32V_m40C: no model timing, see build/check_views/damaged_corner/work/model_fast_1p32V_m40C.log
   FAIL  missing input build/check_views/damaged_corner/views/pseq_fast_1p32V_m40C.lib
   FAIL  14 of 15 files present and matching SHA256SUMS
   check_views_damaged: unparsed damage fails as it should
   FAIL  build/check_views/damaged_unparsed/views/pseq.lef:14: unparsed line: SHAPE FEEDTHRU ;

4 Not Run or Open
-----------------

The kit's extra DRC rules are left out of the release run at this size.
They passed on the GDS of final-bank-channel, whose DEF is identical
(``signoff-bank-channel.rst``), and were not run again. The density rules
were not run, because the block has no metal fill. Shift and capture power
were not analysed. The gate-level runs are at zero delay. The open items of
the README stand.
