.. ===========================================================================
.. shift-power.rst    Power of the final netlist in scan shift
.. ===========================================================================

Scan Shift Power
================

1 Run
-----

The sign-off power check takes its activity from the testbench on the RTL,
which has no scan chains, so shift power was not judged. This run was made
after release 1.0, and ``make signoff`` now includes it. ``make
shift_power`` runs the scan shift simulation of the final netlist of the
final-record build, whose DEF is identical to release-1.0's, dumps the last 15 cycles of its first flush (600 ns at
25 MHz), in which every scan cell holds the opposite of its neighbour and
toggles on every edge, and reads that activity into the layout tool with
the typical libraries, the typical hand-off parasitics and the shift-mode
constraints. The flush toggles every scan cell on every edge, the most that
shift data can do at the registers, so the figure is an upper estimate of
shift power. The logic between the registers may toggle differently with
other patterns, and the simulation has no delays, so glitches are left out.

::

   pass  43468 cell outputs: 42130 from the dump, 1338 on clock trees, 0 from neither
   Sequential             1.39e-02   3.53e-03   5.31e-06   1.74e-02  42.1%
   Combinational          1.77e-03   5.23e-03   3.90e-06   7.00e-03  16.9%
   Clock                  1.85e-03   2.15e-03   7.11e-07   4.01e-03   9.7%
   Macro                  1.30e-02   0.00e+00   4.92e-06   1.30e-02  31.3%
   Total                  3.04e-02   1.09e-02   1.48e-05   4.14e-02 100.0%
   pass  shift power 41.400 mW (internal 30.400, switching 10.900, leakage 0.0148)

The block draws at most 41.4 mW in shift, against 71.65 mW in playback and
99.61 mW in March C-, so the drop in shift lies below the playback drop on
the same grid. It was not analysed separately.

2 Finding
---------

The SRAM share, 13.0 mW, is that of SRAMs that run during shift. The
enables of every SRAM come from scan flops, so during shift they follow the
shifted data: in the flush A_MEN and A_REN of the banks are high about half
the time, the fail-log macros write on port A, and the BIST select of every
macro toggles. The SRAMs therefore read and write on about half of the shift
cycles, and their contents are lost in scan test, as they are in any case
once capture runs. The power check weighs these accesses by the product of
the enables' separate duties and charges both the functional and the BIST
clock pins, so 13.0 mW is an estimate of their share, not a count.

3 Checks and Gaps
-----------------

``scripts/vcd_window.py`` fails on a dump without ``$dumpoff`` or without a
time stamp, and ``scripts/shift_power.tcl`` failed with a dump whose scope
did not match the netlist. The clock trees take their activity from the
shift-mode clocks, which counts ``tck`` at 20 MHz although it is idle in
shift, so the clock share is slightly high. Capture power was not analysed.
It is one cycle at 100 MHz after each load of 448 shift cycles.
