.. ===========================================================================
.. release-1.1.rst    Release 1.1 sign-off from a clean checkout
.. ===========================================================================

Release 1.1 Sign-off
====================

1 Runs
------

Release 1.1 is the SRAM hold of ``eco-sram-hold.rst``, an ECO on the routed
1.0 database, judged by its own configuration ``signoff/pseq_sram_hold.toml``
against the same limits. Three runs judged it.

eco-record ran ``make signoff SIGNOFF_ARGS=--record`` in the working
checkout at the commit before dc87929, which commits the ``pseq_sram_hold``
rows of ``runs/signoff.csv`` that it wrote. It gave SIGNOFF PASS with 32
checks passed, and every own step passed.

release-1.1-first ran ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of dc87929 with an empty build folder, on 8 cores. It gave SIGNOFF
PASS and every own step passed, but the clone lay outside the folder next
to which the locked limits are kept, so the lock check had nothing to
compare and was not applicable.

release-1.1 ran the same target on a clean clone of 3e352b6, whose build
differs from dc87929 in documents only, from a folder where the lock check
applies, again with an empty build folder on 8 cores. It rebuilt the 1.0
layout from synthesis, the ECO and the 1.1 synthesis, ran the whole
sign-off with the release bars in 16 minutes, the BIST power run, every own
step and the hand-off views, and ended with "signoff: all steps passed"
after 28 minutes. release-1.1-first took 25 minutes.

The 1.0 DEF of both release runs is identical to that of release-1.0, and
their 1.1 DEF, chain definition, 1.1 synthesis netlist and abstract are
identical to those of eco-record. Every figure of the three runs is the same.

The verdict lines of release-1.1 are these.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 108 s
   PASS  frozen       6 of 6 items passed, 236 s
   PASS  slack        78 of 78 items passed, 212 s
   PASS  gatesim      22 of 22 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 685 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  lvs          12 of 12 items passed, 967 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 28 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pseq_sram_hold: 33 passed; not applicable: levels

   ir drop/VDD 0.36525 % (at most 1.6), 4.38 mV at _41339_ (670.825, 627.145)
   ir drop/VSS 0.346 % (at most 1.6), 4.15 mV at _41325_ (672.445, 631.415)
   goals cells_moved 0 (at most 0)
   goals cells_resized 0 (at most 0)
   goals cells_added 141 (at most 200)
   goals die_area_um2 5.1015e+06 (at most 5.15e+06)

   power and IR drop in BIST (signoff/pseq_sram_hold_bist.toml --only power,ir)
   PASS  power        5 of 5 items passed, 161 s
   PASS  ir           2 of 2 items passed, 306 s
   ir drop/VDD 0.45383 % (at most 1.6), 5.45 mV at output7131 (1481.21, 786.517)
   ir drop/VSS 0.4105 % (at most 1.6), 4.93 mV at clkbuf_leaf_92_pat_clk (1487.88, 782.837)

The own steps of ``make signoff`` ended as follows.

::

   macro power   each configured macro_mw covers the shortfall of its type
                 (playback 1.724, 0.315, 1.315 mW; BIST 2.124, 0.558, 1.451 mW)
   tap currents  VDD 59.783 mA, VSS 59.819 mA in playback, 83.082 and 83.134 mA in
                 BIST, within 0.2% of power over supply
   scan shift    all 16 chains PASSED in both passes; no SRAM enable high in
                 2946 shift cycles (1.1 final netlist)
   swapped cells the shift failed at exactly the two swapped cells, as it must
   SRAM hold     sram hold: PASSED, no SRAM enable high in 11158 shift cycles (RTL)
   1.0 netlist   chains passed, SRAM hold FAILED at 18 of 18 macro ports, as it must
   equivalence   1.1 netlist against the 1.1 RTL, exit 0
                 1.1 netlist against the 1.0 RTL with scan_en at 0, exit 0
                 1.1 netlist against the 1.0 RTL with scan_en free, exit 1
                 netlist with a lost write against the 1.0 RTL, exit 1, as it must
   X check       xcheck: PASSED after reset all, pat, host and tap (1.1 RTL)
   floorplan     floorplan check: all passed (0 stitches over 200.0 um, longest 184.5 um)
   layout        hold buffers 1.32% of cell area; 10 of 10 taps reachable; worst TopMetal2 gap 5.000 um
   views         slow, typical and fast: 46 figures within 0.020 ns, largest -0.0170 ns
                 (tg_edge_in[0] setup); 878 of 878 signal pins agree
   shift power   32.100 mW (SRAMs 3.6 mW)

1.0-check ran ``make signoff RELEASE=1.0`` in the working checkout at
e3b6784, on the frozen layout, which the same checkout rebuilds with a DEF
identical to release-1.0's. It gave "SIGNOFF PASS pseq: 31 passed" with
``signoff/pseq.toml``, and its twelve own steps passed, with the shift power
of 1.0 (41.4 mW). Release 1.0 is therefore still signed off from this
checkout.

2 Figures
---------

The main figures of release 1.1 against release 1.0 are given in
``eco-sram-hold.rst``, section 3, and the port figures of the hand-off views
in ``doc/integration.rst``, section 11.3.

3 Not Run
---------

The whole run leaves the kit's extra DRC rules out, as the 1.0 release did.
They were run alone on the 1.1 GDS of eco-record, whose DEF is identical to
that of the release runs, with ``make drc_extra`` (eco-drc-extra). The drc
check passed, 3 of 3 items, in 2,257 s on one core for the extra rules. The
density rules were not run, because the block has no metal fill.
