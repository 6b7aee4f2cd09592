.. ===========================================================================
.. power-window.rst    Power and IR drop in playback and in BIST
.. ===========================================================================

Power and IR Drop in Playback and in BIST
=========================================

1 Cause
-------

The specification's static drop limit holds at the power of full-rate
playback with every pin toggling and fail capture running. The workload run
of the testbench gives that activity, but the sign-off power of the
final-bank-channel layout (45.9 mW) was averaged over the whole run of
137,475 ns. About 76 us of that run is LOAD_DICT and LOAD_VECTOR traffic
ahead of playback, and only 40,590 ns is playback, which the run marks with
``FIGURE playback_start_ns 75990`` and ``FIGURE playback_end_ns 116580``.

The macro power of that run (2.0 mW) was short for a second reason. The
typical Liberty charges an A_CLK rise of the 1024 x 64 bank with 91.83 pJ
when the condition ``A_MEN & !A_WEN & A_REN`` holds, which is 9.18 mW at one
bank read a cycle. The power check weighs each condition by the product of
the separate duties of its pins. In this design MEN is high exactly when WEN
or REN is, so the product finds a fraction of the accesses. A bank that
reads for a quarter of the playback window has MEN and REN high for 25.2% of
it, and the product gives 0.252 x 0.252 = 6.4%. The dictionaries, which read
for 14% of the window, keep one access in seven, and the fail log one in
four or five.

The script that compares the counts with the power check rebuilds the
check's internal power of every macro from the activity file, the Liberty
conditions and the product rule. It agrees with ``power/instances.tsv``
within 1% for all 15 macros in both modes, so the weighting is the cause of
the whole difference.

2 Fix
-----

``signoff/pseq.toml`` now averages power over playback alone
(``from_ns = "playback_start_ns"``, ``to_ns = "playback_end_ns"``). The
accesses of every macro port are counted on the RTL by ``make
macro_accesses``, which runs the workload and BIST tests in the simulator
with ``tests/macro_access_count.sv`` bound to the three SRAM wrappers.
``make macro_power`` (``scripts/macro_power.py``) multiplies the counts in
each window by the Liberty rise energy of their condition and compares the
result with the power check's figure for the same clock pins. Each macro
type gets the largest shortfall among its instances as ``power.macro_mw``,
so that no instance draws less than its counted current in the drop
analysis.

BIST runs March C- on all 15 macros at once through the BIST ports. Its
power and drop are judged by a second configuration, ``signoff/pseq_bist.toml``,
on the ``+test=bist`` run in the ``bist`` mode. The testbench prints the
window as ``bist_start_ns`` (the MBIST request) and ``bist_end_ns`` (the last
poll that still reads busy). The window runs from 1,183 to 103,783 ns and
holds all 10,240 March cycles, from the first access at 1,295 ns to the last
at 103,685 ns, with 20 idle cycles around them. The Liberty gives the BIST
clock pins conditions of their own (``A_BIST_MEN & !A_BIST_WEN &
A_BIST_REN`` and so on), with the same energies as the functional pins, so
BIST is weighted in the same way. ``make signoff`` runs this configuration
after the whole run.

Both traces take about 3 s in the simulator. The additions were set from
the runs without ``power.macro_mw`` (power-window, bist-window), and
power-macro and bist-macro repeated those runs with them. A last run, ``--only design,bench,power`` (power-record,
2 minutes), passed the changed testbench in both checks. The release run
records the new figures in ``runs/signoff.csv``.

3 Results
---------

The power and drop of each configuration are given in the following table.
The first row is the whole sign-off run of final-bank-channel. The others
were runs of ``signoff run ... --only power,ir -j 4`` on the same layout, in
folders under ``build/signoff``, and took about four minutes each.

============================== ============== ======== ======== ============== ==============
Configuration                  Run folder     Power    Macros   VDD drop       VSS drop
============================== ============== ======== ======== ============== ==============
whole workload run             pseq           45.86 mW 1.98 mW  0.281%,        0.261%,
                                                                3.37 mV        3.13 mV
playback window                power-window   58.29 mW 4.05 mW  0.326%,        0.311%,
                                                                3.91 mV        3.73 mV
playback window, macro_mw      power-macro    71.65 mW 17.41 mW 0.365%,        0.346%,
                                                                4.38 mV        4.15 mV
March C- window                bist-window    82.29 mW 40.75 mW 0.398%,        0.362%,
                                                                4.77 mV        4.35 mV
March C- window, macro_mw      bist-macro     99.61 mW 58.06 mW 0.454%,        0.410%,
                                                                5.45 mV        4.92 mV
============================== ============== ======== ======== ============== ==============

The lines of the two final runs are these.

::

   power-macro
   PASS  power        5 of 5 items passed, 122 s
   PASS  ir           2 of 2 items passed, 248 s
   power total 71.65 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir drop/VDD 0.36508 % (at most 1.6), 4.38 mV at _41339_ (670.825, 627.145)
   ir drop/VSS 0.34592 % (at most 1.6), 4.15 mV at clkbuf_8_7_0_pat_clk_macros (668.377, 630.831)

   bist-macro
   PASS  power        5 of 5 items passed, 129 s
   PASS  ir           2 of 2 items passed, 242 s
   power total 99.61 mW on the run test=bist, mode bist, corner typ_1p20V_25C
   ir drop/VDD 0.45383 % (at most 1.6), 5.45 mV at output7131 (1481.21, 786.517)
   ir drop/VSS 0.41042 % (at most 1.6), 4.92 mV at clkbuf_leaf_92_pat_clk (1487.88, 782.837)

The limit of the specification is 2% at 1.25 times the power of full-rate
playback, which is the 1.6% of the limits file at the playback power. With
the macro powers added, playback gives 0.365% on VDD and 0.346% on VSS,
which is 0.456% and 0.432% at 1.25 times. BIST draws 1.39 times the
playback power, more than the factor of 1.25 covers, and gives 0.454% on VDD
and 0.410% on VSS at its own power. Both rails stay under the 1.6% and the
2% bar in both modes, so neither needs a change.

4 Access Counts
---------------

The typical Liberty charges each access with the rise energy of its clock
pin given in the following table. The BIST pins have the same energies.
Neither mode has an access with WEN and REN both high.

================================== ============= ============
Macro                              Read (pJ)     Write (pJ)
================================== ============= ============
RM_IHPSG13_1P_1024x64_c2_bm_bist   91.8272       110.9189
RM_IHPSG13_1P_256x32_c2_bm_bist    26.0060       33.4496
RM_IHPSG13_2P_512x32_c2_bm_bist    36.0099       42.3165
================================== ============= ============

The accesses in the playback window (40,590 ns) and the power that follows
are given in the following table. The fail log is written on port A and
read on port B. The power check's figure is that of the clock pins alone.

=============== ================== ============================ ========= ========= =========
Instances       Accesses           Energy                       Counted   Power     Added
                                                                          check
=============== ================== ============================ ========= ========= =========
bank 0          1,010 reads        1,010 x 91.83 = 92,745 pJ    2.285 mW  0.576 mW  1.724 mW
bank 1, 2       1,024 reads each   1,024 x 91.83 = 94,031 pJ    2.317 mW  0.593 mW  1.724 mW
bank 3          999 reads          999 x 91.83 = 91,735 pJ      2.260 mW  0.564 mW  1.724 mW
dictionary 0-7  579 reads each     579 x 26.01 = 15,057 pJ      0.371 mW  0.057 mW  0.315 mW
fail log 0-2    1,013 writes (A),  1,013 x 42.32 + 740 x 36.01  1.713 mW  0.398 mW  1.315 mW
                740 reads (B) each = 69,514 pJ
=============== ================== ============================ ========= ========= =========

The four banks read 4,057 words, 9.18 mW together, and the 15 macros 17.28
mW. The power check gave 4.05 mW for the macros, and 17.41 mW with the
additions, since each type takes its largest shortfall.

The accesses in the March C- window (102,600 ns) are given in the following
table. Every bank reads and writes each address five times, and the smaller
macros take part only at the addresses below their size.

=============== ================== ============================ ========= ========= =========
Instances       Accesses           Energy                       Counted   Power     Added
                                                                          check
=============== ================== ============================ ========= ========= =========
bank 0-3        5,120 reads,       5,120 x 91.83 + 5,120 x      10.118 mW 7.994 mW  2.124 mW
                5,120 writes each  110.92 = 1,038,060 pJ
dictionary 0-7  1,280 reads,       1,280 x 26.01 + 1,280 x      0.742 mW  0.185 mW  0.558 mW
                1,280 writes each  33.45 = 76,103 pJ
fail log 0-2    2,560 writes (A),  2,560 x 42.32 + 2,560 x      1.954 mW  0.504 mW  1.451 mW
                2,560 reads (B)    36.01 = 200,515 pJ
                each
=============== ================== ============================ ========= ========= =========

The macros draw 52.27 mW in March C-, against 40.75 mW in the power check
and 58.06 mW with the additions. The banks lose least to the weighting here,
because their BIST MEN is high in almost every cycle of the window, and the
product then only splits the accesses evenly over read, write, read with
write (118.11 pJ) and neither (0 pJ).

5 Script Checks
---------------

``scripts/macro_power.py`` was seen to fail, with exit code 1 and a message
that names the input, on each of the following bad inputs: a missing trace,
a trace without BENCH PASS, a window figure that the run does not print, an
``ACCESS`` line cut short, an access on a clock pin that the Liberty lacks, a
Liberty file cut short, a bank Liberty whose read condition names another
pin, a missing ``power/instances.tsv``, and the activity of the whole
workload run given with the instance table of the playback window. ``make
macro_power`` then fails too.

``make macro_power`` also holds each configuration's ``macro_mw`` to the
shortfall of its type, and fails where it adds less. A copy of
``signoff/pseq.toml`` with 0.300 mW in place of 0.315 mW for the
dictionaries failed with "adds too little for
RM_IHPSG13_1P_256x32_c2_bm_bist". ``make signoff`` runs both targets after
the two sign-off runs.

6 Not Checked
-------------

The drop is static. Averaged over the window, the bank that plays draws
2.3 mW, while it draws 9.2 mW during its own quarter of playback. The BIST
run, in which all four banks draw 10.1 mW at once, bounds that case for the
bank area. The macro energies are those of the typical Liberty only, so the
macro figures are estimates. The accesses were counted on the RTL, not on the
final netlist, whose activity the power check uses. The window figures of the
two simulations agree, and the equivalence of the netlist with the RTL was
not repeated. Pin energies of the macros other than the clock pins, and
their leakage, are taken from the power check as it gives them. The gate
simulations of the changed testbench were not rerun.

