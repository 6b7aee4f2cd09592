.. ===========================================================================
.. signoff-final.rst    Whole sign-off run on the final layout
.. ===========================================================================

Final Sign-off Run
==================

1 Run
-----

The whole run judged the layout of final-taps, built by ``make final`` after
the reset-synchronizer bypass became a kit mux and the supply taps were
brought to the die edge. It ran every check with 8 jobs in 22 minutes, with
the kit's extra DRC rules left out as a release leaves them out at this size.
The verdict was SIGNOFF FAIL on one item only, ``record``, because
``runs/signoff.csv`` did not exist yet. Every design check passed.

::

   PASS  crossings    15 of 15 items passed, 159 s
   PASS  slack        78 of 78 items passed, 330 s
   PASS  gatesim      20 of 20 items passed, 700 s
   PASS  ir           2 of 2 items passed, 825 s
   PASS  lvs          12 of 12 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 1284 s
           note: the kit's extra rules were not run: decks.extra_rules is false
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pseq: run once with --record
   SIGNOFF FAIL pseq (not signed off): 29 passed; failed: record

A second whole run with ``--record`` on the same layout wrote the main
figures to ``runs/signoff.csv`` and ended with SIGNOFF PASS, every figure of
the table below holding within the run-to-run spread.

::

   PASS  lvs          12 of 12 items passed, 1130 s
   PASS  drc          3 of 3 items passed, 1161 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The block is still not signed off as a whole, because the project's own
stitch-length check stands open in ``signoff/pending``.

2 Figures
---------

The main figures of the run are given in the following table.

=============================== ==================================================
Figure                          Value
=============================== ==================================================
setup slack, slow corner        +1.364 ns (func, capture, bist), +2.920 ns (shift)
setup slack, fast corner        +3.324 ns
hold slack, slow / typ / fast   +0.208 / +0.161 / +0.092 ns, every mode
clock latency, skew             2.51 ns, 0.35 ns; port skew 0.072 ns
clock-pin slew at typical       54 ps
power at the workload           44.9 mW (clock 11.0, sequential 26.4, macros 2.0)
static IR drop                  0.239% (2.87 mV) VDD, at the five taps a rail
placed cells                    42,104 (31,443 after synthesis)
cell area, macro area           0.768 mm2, 1.904 mm2, 53.4% of the core
wire length, vias               3.93 m, 327,376
router markers, DRC, LVS        0, 0, clean with the macros as black boxes
coverage                        99.9% of lines, 99.2% of branches
mutants                         30 of 30, 19 of 20 in control logic
=============================== ==================================================

3 Not Checked
-------------

The kit's extra DRC rules and the density rules were not run. The macros are
black boxes in LVS and DRC. The activity for power comes from a simulation
without cell delays, so glitch power is left out. The stitch lengths of the
scan chains are the project's own check and stand open in
``signoff/pending``.
