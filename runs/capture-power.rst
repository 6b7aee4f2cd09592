.. ===========================================================================
.. capture-power.rst    Scan capture power and its static drop
.. ===========================================================================

Scan Capture Power and Drop
===========================

1 Run
-----

A capture cycle clocks every scan flop at once from random chain data, and
the SRAM enables come from scan flops, so a capture can access the macros as
in function (Purus-PSEQ Specification, section 8.4). Capture had not been
analysed. This is the project's own analysis, beside the sign-off's power
and IR checks, which judge the functional workload and BIST.

The capture-1.4.1 run is ``make capture_power_grades`` on the release-1.4.1
layout, with a build folder that holds copies of that build's final
database, its final chain definition and the sign-off's typical SPEF
(``build/signoff/pseq/parasitics/typ_1p20V_25C.spef``). At each grade the
testbench loads 32 random patterns (seed 1) into the 16 chains at 25 MHz,
pulses both functional clocks once at the grade's pattern period (10.0 and
8.0 ns) and unloads each capture while the next pattern shifts in. Every
load and unload matched the cells read at their ``Q`` pins, and 47,604
captured bits differed from their loads. Both grades took about six
minutes on four threads. At each grade the simulation with its dump took
45 seconds, the power analysis of the 33 windows about two minutes and the
drop a few seconds.

Each capture cycle is one pattern period from one dump step ahead of the
capture edge. The layout tool reads it with the typical Liberty of the cells
and the SRAMs and the sign-off's typical parasitics. The dump gave activity
to 165,570 of the 166,846 pins of the leaf cells (99.24%) in every window.
The other 1,276 are the pins of the 116 spare groups, whose activity the
tool propagates from their tied inputs. The worst cycle's instance powers feed
the static drop of each rail, fed only at its five TopMetal2 taps, with the
sheet and via resistances of the kit's technology LEF.

2 Results
---------

The capture cycles of each grade are given in the following table. The bar
is the specification's limit, 1.6% at the power itself or 2% at 1.25 times
the power.

================================ ================== ==================
Item                             100 MHz (10.0 ns)  125 MHz (8.0 ns)
================================ ================== ==================
worst capture cycle              116.11 mW          145.13 mW
                                 (1,161 pJ)         (1,161 pJ)
mean of 32 capture cycles        72.64 mW           90.79 mW
least capture cycle              38.48 mW           48.10 mW
clock trees at the worst         10.02 mW (8.6%)    12.53 mW (8.6%)
macros at the worst              75.58 mW (65.1%)   94.47 mW (65.1%)
registers at the worst           18.13 mW (15.6%)   22.66 mW (15.6%)
VDD drop, at the power / x1.25   0.685% / 0.857%    0.857% / 1.071%
VSS drop, at the power / x1.25   0.583% / 0.729%    0.729% / 0.911%
bar, at the power / x1.25        1.6% / 2.0%        1.6% / 2.0%
================================ ================== ==================

Both grades meet the bar on both rails. The worst cycle is pattern 14 at
both grades, and its energy is the same, so its power scales with the
pattern rate. The following lines are from ``power.log`` and ``ir.log`` of
the 100 MHz run.

::

   capture power: worst 116.107 mW (capture_014, pattern 14, 1161.07 pJ), mean 72.637 mW over 32 cycles of 10.000 ns
   capture power: clock trees 10.022 mW at the worst, 8.6%
   shift power: 21.163 mW over 1280.000 ns of random shift data, clock trees 4.828 mW, macros 1.715 mW
   Static drop at 116.107 mW, in % of 1.20 V, against 1.6% at the power and 2.0% at 1.25 times
     rail     drop_mv   drop_pct     at x1.25  verdict
     VDD        8.224     0.685%       0.857%    meets
     VSS        6.999     0.583%       0.729%    meets

Shift power with random data is given beside the flush's upper bound in the
following table. The flush figure is from ``make shift_power`` of the
release-1.4.1 build (``pass  shift power 33.900 mW``), which takes the
hand-off typical SPEF and the shift-mode clocks. The random window is 32
whole shift cycles in the second load, which shifts random bits in and the
first capture's bits out.

========================================= ========= =========== =======
Shift at 25 MHz                           Power     Clock trees Macros
========================================= ========= =========== =======
random data, 32 cycles (capture-1.4.1)    21.16 mW  4.83 mW     1.72 mW
flush, every cell toggling (upper bound)  33.90 mW  4.95 mW     3.65 mW
========================================= ========= =========== =======

The flush's clock figure is the power report's clock group.

3 What Draws the Current
------------------------

The macros draw two thirds of the worst cycle. In pattern 14 the chains held
a BIST state that wrote and read all four banks at once through their BIST
ports (118.1 pJ each), all three fail-log macros wrote on port A and read on
port B, and one dictionary wrote. Those 741 pJ of macro clock edges are
74.1 mW at 10.0 ns. By unit the vector memory draws 49.6 mW and the fail log
26.4 mW of the 116.1 mW. The macro clock edges ranged from 0 to 741 pJ over
the 32 captures, with a mean of 281 pJ, so the macro accesses set the order
of the cycles.

Random data did not reach the worst that a pattern can. Every macro port at
its largest access energy (read and write at once) gives 1,060 pJ, 319 pJ
more than pattern 14. That estimate was made once by hand, by adding the
difference to the macros of the worst cycle's instance list and solving the
drop with ``scripts/capture_ir.tcl``. It gives 148.0 mW with 0.796% on VDD
and 0.692% on VSS at 100 MHz, and 185.0 mW with 0.995% and 0.866% at
125 MHz. Both are within 1.6%, so the tester program needs neither a slower
capture clock nor chains captured in groups at either grade.

4 Method
--------

The power tool weighs a macro clock pin by its enables over the whole
window. After the capture edge the enable flops hold their captured values,
not the ones that the macro sampled, so the tool's own figure for capture 0
was 17.6 mW of macro power where the sampled enables gave 44.7 mW of clock
edges. The testbench therefore prints the enables that each macro samples at
the capture edge on the clock that ``BIST_EN`` selects, each edge is charged
the typical Liberty's energy for those enables, and the tool's weighting of
the macro clock pins is set to zero. The pins' other internal power stays
the tool's. The SRAM shells drive a new random word at each read, so that
the read data toggles the logic behind them.

No clock is defined while the activity is read, because the tool gives every
pin of a defined clock's tree the clock's own rate in place of the dump's,
which would charge the subtrees of closed clock gates and run ``tck``, which
stays low. The clocks are defined only beforehand, to find the 1,744 cells
whose outputs carry a clock: tree buffers, delay cells, one inverter and the
97 clock gates. The clock-tree share is their internal, switching and
leakage power. Their switching power holds the clock nets, including the
clock pin capacitance of the registers and macros that they drive, and the
registers' and macros' own internal power at their clock pins is counted
with the registers and macros.

The database holds the layer resistances that the flow's RC settings left
for wire estimates (Metal1 1.367 ohm a square and 2.0 ohm a via cut), so the
drop takes the technology LEF's values (0.135 ohm a square and 20 ohm a
cut). Fed with the instance powers that the sign-off's IR check took for
the 100 MHz playback window (61.10 mW), the script gives 0.443% on VDD and
0.387% on VSS, where the sign-off's IR check gives 0.356% and 0.321% on the
same taps. Its drops are therefore about a quarter above what the sign-off's
check would give for the same powers. That comparison was run once by hand.

5 Checks and Gaps
-----------------

The cut fails on a window without a capture edge and the power analysis on
a dump that covers too few pins. Each was seen to fail once in capture-1.4.1:

::

   capture_windows: FAILED: capture_000 from 19509.999 ns holds no capture edge (no rise of pat_clk)
   capture_power_fault_window: the cut failed on a window without a capture edge, as it must
   FAIL  capture_001: the dump gives activity to 58831 of 166846 leaf pins (35.3%), below 95%
   capture_power_fault_activity: the analysis failed on a dump that covers too few pins, as it must

The thinned window is the second one, so activity left over from the first
would have hidden the fault. The tool keeps the activity of an earlier read
on its pins, and the script removes it before each window. With cells 200
and 201 of chain 5 swapped in the chain definition, the testbench failed
with 6 cell errors at loads and 4 bit errors at unloads in eight patterns.

``make signoff`` runs both grades and both fault runs after the sign-off
command, which writes the typical SPEF. The landing checks have no sign-off
parasitics, so they run ``make capture_power_ci``: eight patterns at
100 MHz on the hand-off typical SPEF, which make builds from the final
layout, and both fault runs, in about 1.5 minutes. Its figures are not
these.

The following was not covered:

- The simulation has no delays, so glitches are left out.
- The patterns are random, not the tester's. Both clocks pulse together,
  which is the most that a capture can draw, and a capture of two pulses
  (launch and capture at speed) was not simulated.
- The SRAM energies rest on the typical Liberty alone and are estimates.
  The shells return random read data and do not store writes.
- The drop is static, averaged over the capture cycle. The current peak
  within the cycle, at the edge, was not analysed.
