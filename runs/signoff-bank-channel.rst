.. ===========================================================================
.. signoff-bank-channel.rst    Whole sign-off run on the bank-channel layout
.. ===========================================================================

Sign-off Run on the Bank-Channel Layout
=======================================

1 Run
-----

The whole run judged final-bank-channel, built by ``make final`` with the
floorplan of ``trial-route.rst`` (60 um bank channel, 58 um west channel, row
via stacks four cuts across, placement density 0.45) and the scan stitching
with its local improvement pass. The RTL and constraints are those of
final-taps. The run used 8 jobs, took 15.5 minutes and was made with
``--record``, so it wrote the new figures to ``runs/signoff.csv``. The kit's
extra DRC rules were left out, as for final-taps.

::

   PASS  crossings    15 of 15 items passed, 132 s
   PASS  slack        78 of 78 items passed, 254 s
   PASS  gatesim      20 of 20 items passed, 523 s
   PASS  ir           2 of 2 items passed, 626 s
   PASS  drc          3 of 3 items passed, 899 s
   PASS  lvs          12 of 12 items passed, 924 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own steps of ``make signoff`` were run on the same layout. The
floorplan check on the routed DEF passed every item, with no stitch over
200 um (longest 184.5 um). The layout checks, the TopMetal2 spacing check,
the clock slew check in the four modes, the scan shift through all 16 chains
in both passes and the reset X check after each of the four resets passed.
The X check had failed to compile since final-reset-mux and passes again
with the kit mux modelled from Liberty.

2 Figures
---------

The main figures of the run are compared with those of final-taps in the
following table.

=============================== =========================== ===========================
Figure                          final-taps                  final-bank-channel
=============================== =========================== ===========================
setup slack, slow corner        +1.364 ns                   +1.997 ns (func, capture,
                                                            bist), +3.100 ns (shift)
hold slack, slow / typ / fast   +0.208 / +0.161 / +0.092 ns +0.288 / +0.159 / +0.077 ns
clock latency, skew             2.51 ns, 0.35 ns            2.49 ns, 0.28 ns
port skew, clock-pin slew       0.072 ns, 54 ps             0.094 ns, 52 ps
power at the workload           44.9 mW                     45.9 mW (clock 12.0,
                                                            sequential 26.4, macros 2.0)
static IR drop                  0.239% (2.87 mV)            0.281% (3.37 mV) VDD
placed cells                    42,104                      42,920
cell area, utilization          0.768 mm2, 53.4%            0.780 mm2, 53.6%
hold buffers                    0.88% of cell area          1.33% of cell area
wire length, vias               3.93 m, 327,376             3.97 m, 322,618
router markers, DRC, LVS        0, 0, clean                 0, 0, clean
longest scan stitch             over 200 um (17 stitches)   184.5 um
=============================== =========================== ===========================

The worst setup path is still the bank read into its capture register
(bank 1, ``A_DOUT[62]``). The worst hold is a ``pe_compare`` input at the
fast corner. The drop rose by 0.5 mV and stays far under the 1.6% limit.
The narrower row stacks, which carry the rails to TopMetal1 through fewer
cuts, are the likely cause, but they were not judged apart. The
flow's own global route after the clock tree ended 3 tracks over the
adjusted capacity, and detailed routing ended with no marker.

3 Extra DRC Rules
-----------------

The kit's extra rules were run in a separate ``drc`` run on the same GDS,
from a copy of the configuration with ``extra_rules = true``, which is the
copy that ``make drc_extra`` writes. It used 4 jobs and took 39.5 minutes.

::

   PASS  drc          3 of 3 items passed, 2369 s
   SIGNOFF PARTIAL pseq_extra_rules (not signed off): 1 passed; not run: lock, design, ...

Each of the six parts of the extra rules reported 0 errors. Among them are
the latch-up rules (LU.a, LU.d, LU.d1), the slot rules (Slt) and the fill
rules (M1Fil to TM2Fil). The main rules passed again in the same run.

4 Not Checked
-------------

The density rules were not run, because the layout has no metal fill. The
macros are black boxes in LVS and DRC. The activity for power comes from a simulation
without cell delays, so glitch power is left out.
