.. ============================================================================
.. sizing.rst    Expect-buffer depth from the cell count
.. ============================================================================

Sizing of EXPECT_DEPTH
======================

The expect buffer depth was set from the counted cells of two runs of
``make place NUM_CORES=8`` on the same RTL, differing only in the default of
``EXPECT_DEPTH`` in the top level. The synthesized count is the synthesis
summary line, and the placed count is every instance of the placed database
(3_place), scan flops, tie cells and repair buffers included, with no fill.

============== =========== ================= ============ ============ ========
Run            Depth       Synthesized cells Registers    Placed cells Util.
============== =========== ================= ============ ============ ========
depth-12       12          33,179            7,748        41,593       54.2%
depth-8        8           31,525            7,232        40,010       52.9%
============== =========== ================= ============ ============ ========

Four entries cost 1,654 synthesized cells, about 410 an entry, almost twice
the plan's estimate of 220. Every legal depth therefore places above the
planned 30,000 cells, and 8, the smallest legal depth, comes nearest. Both runs
met setup at placement with ideal clocks at the slow corner (worst slack
+0.21 ns at depth 12, 0.00 ns WNS at depth 8).

The placed count is a third over the plan. The main contributors are 8,667
inverters and 6,029 buffers at depth 12, and the record fetch unit, whose
byte-granular aligner synthesizes to about 8,000 cells against the planned
4,000. No logic was removed to reach the planned count.
