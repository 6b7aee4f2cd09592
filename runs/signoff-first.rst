.. ===========================================================================
.. signoff-first.rst    First whole sign-off run on the routed layout
.. ===========================================================================

First Sign-off Run
==================

1 Run
-----

The first whole run judged the layout of final-eco-shift, with every check
and 8 jobs. It was stopped after 29 minutes, while four parts of the DRC deck
were still running, because the two DRC faults below had already been found
and both needed a new floorplan. Every other check had finished. The verdict
would have been SIGNOFF FAIL on crossings and drc.

The results are given in the following table.

============================================ ======== ==========================
Checks                                       Result   Figures
============================================ ======== ==========================
lock, design, size, structure, bench         pass     29,116 of 60,000 cells
equiv, rtl, gatesim, coverage, mutants       pass     compared with scan_en = 0
placement, macros, grid, antenna, routing    pass     0 router markers
corners, parasitics, sdc, constrained,       pass
exceptions, clocks
slack (4 modes, 3 corners)                   pass     setup +1.25 ns, hold
                                                      +0.07 ns
electrical                                   pass
power, ir                                    pass     45.9 mW, drop 0.25% (VDD),
                                                      0.24% (VSS)
lvs                                          pass     macros as black boxes
crossings                                    fail     14 of 15 items
drc                                          fail     56 markers, run stopped
============================================ ======== ==========================

The power is the sum of ``power/instances.tsv`` over the workload at the
typical corner, and the drop is at the five TopMetal2 taps of each rail.

2 Failing Items
---------------

The crossing check found the raw port resets at the clears of host-link
flops that are no synchronizer.

::

   FAIL  crossings    14 of 15 items passed, 150 s
           fail reset/pat_rst_n: host_rst_n to u_host_link.abort_count[0]: stage 1 of 2
           (u_host_link.abort_count[0]) must feed one flip-flop of its own clock and nothing
           else, [...] and 153 more

The reset of ``abort_count[0]`` comes from a NAND3 of three NAND2 gates, which
is the test-mode bypass of ``u_host_link.u_host_reset`` mapped with its
consensus term. One NAND2 takes ``host_rst_n`` and ``stage[1]``, so
``test_mode`` = 0 does not block the raw reset there. The function is right,
but the structure is not a synchronized reset. The wrapper needs an
instantiated mux cell, which is a change of the RTL, and the item stands in
``signoff/pending``.

The DRC deck found two kinds of fault before it was stopped.

::

   back.lyrdb   topmetal2_pin_Offgrid   32   supply tap pins at x = 849.104, 869.104, 1981.136 ...
   wells.lyrdb  NW.b1 8, NBL.c 8, NBL.d 8   at x = 862.2 to 867.4 um, y = 986 to 1,663 um

The supply taps were centered on a fraction of the core width without
snapping, so their edges fell off the 5 nm grid. The banks of each row abut
at x = 864 um, where the n-wells of the two macros stand 1.66 um apart and
their buried n-layers 0.32 um, against 1.8 and 3.2 um. The taps now snap to
the manufacturing grid, and the bank columns stand 3.84 um apart. The extra
rules had passed on two of six parts when the run stopped.

3 Not Checked
-------------

Four parts of the DRC deck (three of the extra rules and the tiled main
deck) did not finish on this layout. The test-mode entry for the crossings
of ``test_mode`` itself was left out, because case analysis holds it in every
mode that the check searches, and an entry that takes no crossing fails.

4 Run on final-bank-gap
-----------------------

The whole run was started again on the final-bank-gap layout. Every check
but drc had finished when this record was written, with crossings open on
the one item of ``signoff/pending`` and all others passing, the same figures
within a few picoseconds as above (setup +1.13 ns, hold +0.08 ns). Its log is
``build/signoff/pseq_full.log``, and ``build/signoff/pseq/report.json`` holds
the verdict once the run ends.

The main deck's back-end rules and the well rules found no marker, so the
supply taps are on the grid and the bank columns are far enough apart. Three
of six parts of the extra rules had also passed, and the other three and the
front-end rules were still running.

Note that the RTL of ``pseq_reset_sync`` changed while this run was going,
to an instantiated bypass mux. The layout above is still built from the
earlier netlist, so the crossing item stays open until the flow is run again
from synthesis.
