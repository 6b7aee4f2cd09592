.. ===========================================================================
.. release-1.2.rst    Release 1.2 sign-off and its figures against 1.1
.. ===========================================================================

Release 1.2 Sign-off
====================

1 Runs
------

Release 1.2 is the clock gating and the scripted clock trees of Purus-PSEQ
Specification, sections 7.2 and 8.5, on sources that hold the SRAM hold of
release 1.1. The block was laid out again from synthesis at the same
floorplan. Four runs of ``make signoff`` judged it.

record-1.2-first ran ``make signoff SIGNOFF_ARGS=--record`` in the working
checkout and gave SIGNOFF FAIL on two checks. The crossing check found the
lockup latch of chain 2 fed by the first stage of a pointer synchronizer,
which then fed two cells, and the RTL reading stopped on a memory with eight
write clocks that the response FIFO and the record-fetch FIFO inferred once
each entry had its own gated clock. The stitcher now puts an ordinary flop
ahead of every lockup latch, and each FIFO entry became a register of its
own.

record-1.2-second, on the rebuilt layout, failed the clock check at the
typical corner in every mode: 8 register clock pins behind a ``buf_2``
leaf of eight loads had a slew of 159 ps against the limit of 150 ps. The
leaf balance now keeps ``buf_2`` to leaves of four loads or fewer.

record-1.2 gave SIGNOFF PASS with 31 checks passed and wrote the figures of
``runs/signoff.csv``. Every own step passed but the early-closing gate test,
whose patch no longer applied after the gates' test input became
``scan_en``. The patch was brought to the new line and the test passed
alone (3 FAIL lines, all behind the patched gate).

release-1.2 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
616bcdb with an empty build folder on 8 cores, from a folder where the
lock check applies. It rebuilt the layout from synthesis, ran
the whole sign-off with the release bars in 17 minutes (SIGNOFF PASS, 32
passed, the record check among them with all 22 figures within 2% of
record-1.2), the BIST power run, the hand-off views and their check, and all
17 own steps, and ended with "signoff: all steps passed" after 28 minutes.
Its final DEF and chain definition are identical to those of record-1.2,
and its figures are the same. A build of the later clock tree script, with
unused procedures and a comment changed, gave the same final DEF, and so did
the CI run on a clean clone of 3ea2d66.

2 Release 1.1 and 1.2
---------------------

The main figures of both releases are given in the following table, from
the release-1.1 run and from record-1.2, whose layout release-1.2 rebuilt.

=============================== ======================= =======================
Figure                          Release 1.1             Release 1.2
=============================== ======================= =======================
placed cells                    43,061                  42,676
standard-cell area              781,094 um2             787,976 um2
clock gates                     8                       97
clock tree cells, pat_clk       1,350, 23,745 um2       1,401, 30,320 um2
clock tree cells, host_clk      186, 3,286 um2          149, 4,086 um2
clock tree cells, tck           22, 624 um2             17, 513 um2
levels to a pat_clk register    15 to 17                7 to 8
levels to an SRAM clock pin     13 to 15                3
pat_clk registers, slow         2.390 / 2.494 / 2.721   1.557 / 1.650 / 1.774
pat_clk registers, typical      1.477 / 1.539 / 1.648   0.990 / 1.055 / 1.150
pat_clk registers, fast         0.979 / 1.015 / 1.051   0.648 / 0.707 / 0.781
SRAM clock pins, slow           1.777 mean              0.956 mean
SRAM clock pins, fast           0.769 mean              0.431 mean
host_clk registers, slow        2.589 mean              1.700 mean
setup slack, slow, func         +1.997                  +1.880
setup slack, slow, shift        +3.100                  +3.151
hold slack, fast, func          +0.077                  +0.069
hold slack, fast, shift         +0.077                  +0.050
hold slack, slow, func          +0.288                  +0.122
hold buffers                    1.32% of cell area      1.26% of cell area
playback power                  71.66 mW                59.29 mW
clock trees / registers         11.98 / 32.28 mW        9.02 / 22.56 mW
SRAMs / other logic             17.41 / 9.97 mW         17.42 / 10.28 mW
IR drop, playback               0.365% / 0.346%         0.372% / 0.322%
BIST power                      99.62 mW                82.87 mW
IR drop, BIST                   0.454% / 0.411%         0.443% / 0.375%
shift power                     32.10 mW                33.10 mW
chains                          16 of 448 and 447       16 of 448 and 447
lockup latches                  1                       1
longest stitch                  184.5 um                176.8 um
DRC (main rules), LVS           pass, pass              pass, pass
=============================== ======================= =======================

Arrivals are earliest, mean and latest in ns, from ``make clock_report``
with the hand-off parasitics and the 5% derate. IR drop is VDD / VSS
against 1.6%. The clock tree cells are the cells on the clock paths from
each port to the registers, gates included, counted on the final database.
Levels count every cell from the port. Slack is in ns.

The playback power fell by 12.37 mW. The clock trees take 2.96 mW less and
the registers 9.72 mW less, because the gates hold 3,297 flops still while
their enables are low. BIST power fell by 16.8 mW for the same reason.
Shift power rose by 1.0 mW, since every gate is open in shift and the new
trees have more wide buffers. The 3.65 mW that the power tool charges to
the macros in shift is the data inputs' and the address pins' internal
energy (``make macro_pin_power``), not their clocks.

3 Verdict Lines
---------------

The verdict lines of release-1.2 are these, with the clock report's target
lines from its ``build/handoff/work`` and the lines of three own steps.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  crossings    15 of 15 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  slack        78 of 78 items passed, 329 s
   PASS  power        5 of 5 items passed, 598 s
   PASS  gatesim      22 of 22 items passed, 663 s
   PASS  clocks       44 of 44 items passed, 680 s
   PASS  rtl          6 of 6 items passed, 698 s
   PASS  ir           2 of 2 items passed, 760 s
   PASS  mutants      2 of 2 items passed, 913 s
   PASS  drc          3 of 3 items passed, 975 s
   PASS  lvs          12 of 12 items passed, 996 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 26 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pseq: 32 passed; not applicable: frozen, levels

   ir drop/VDD 0.37242 % (at most 1.6), 4.47 mV at hold19546 (1531.65, 725.927)
   ir drop/VSS 0.32183 % (at most 1.6), 3.86 mV at _41693_ (668.64, 615.846)
   goals power_mw 59.286 (at most 65)
   goals bench_bist_cycles 10370 (at most 49999)
   goals die_area_um2 5.1015e+06 (at most 5.15e+06)

   pass  slow_1p08V_125C: pat_clk registers at a mean of 1.650 ns, 1.8 ns at most
   pass  slow_1p08V_125C: pat_clk registers spread over 0.218 ns, 0.331 ns at most
   pass  slow_1p08V_125C: SRAM clock pins 0.694 ns ahead of the registers, 0.4 to 1.0 ns
   pass  slow_1p08V_125C: host_clk registers 0.050 ns from the pat_clk registers' mean, 0.1 ns at most
   pass  fast_1p32V_m40C: SRAM clock pins 0.276 ns ahead of the registers, 0.2 ns at least
   gate_check: PASSED, 89 open gates checked in 11 runs
   scan_shift_gate_closed: the shift failed at the flops behind the gate, as it must with SCE tied low
   pass  shift power 33.100 mW (internal 21.800, switching 11.300, leakage 0.0151)
   signoff: all steps passed

4 Extra DRC Rules and What Was Not Run
--------------------------------------

drc-extra-1.2 ran ``make drc_extra`` on the GDS of the working build, whose
DEF is identical to release-1.2's, with the kit's extra rules switched on:

::

   PASS  drc          3 of 3 items passed, 2080 s

The density rules were not run, because the layout has no metal fill. The
trial global route of the release-1.2 placement ends 17 tracks over the
adjusted capacity, listed in ``signoff/pending``. Capture power was not
analysed.
