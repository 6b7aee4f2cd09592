.. ===========================================================================
.. release-1.5.rst    Release 1.5 sign-off with decap in the rows
.. ===========================================================================

Release 1.5 Sign-off
====================

1 Change
--------

Release 1.5 puts decap cells into every free run of sites that holds one,
ahead of detailed routing, so that every wire is drawn beside their pin
metal (``runs/decap-cause.rst``). The finishing step refills after its
repairs, routes again the nets beside decaps placed anew, and now also
repairs the capture mode: the first layout with the decaps (decap-first)
missed capture setup at 8.0 ns by 2 ps on the ``scan_en`` branch to the BIST
enable of vector bank 0, where a weak inverter drives a wire that the new
routes made longer. The RTL, the constraints, the floorplan, the placement,
the clock trees, the chains and the spare groups are those of release 1.4.1.

The release also adds the project's own analysis of capture power and its
drop (``runs/capture-power.rst``), the decap report and its tile map, and
the proof that the surviving mutant changes no port of the block
(Purus-PSEQ Test Scripts, section 11).

2 Record Run
------------

record-1.5 is ``make signoff SIGNOFF_ARGS=--record
ECO_SIGNOFF_ARGS=--record`` on the working checkout at commit a25de23 (the
documents that followed it were not yet committed), with an emptied flow
folder for the layout, 134 minutes on 15 cores beside other runs. Its
verdict lines:

::

   SIGNOFF PASS pseq: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS pseq_125: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS pseq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pseq_eco_125: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: all steps passed

Among the own steps (29 in all), the new ones gave:

::

   capture power: worst 116.374 mW (capture_014, pattern 14, 1163.74 pJ), mean 72.872 mW over 32 cycles of 10.000 ns
   capture power: worst 145.435 mW (capture_014, pattern 14, 1163.48 pJ), mean 91.056 mW over 32 cycles of 8.000 ns
     VDD        8.249     0.687%       0.859%    meets        (10.0 ns)
     VDD       10.309     0.859%       1.074%    meets        (8.0 ns)
   shift power: 21.331 mW over 1280.000 ns of random shift data, clock trees 4.832 mW, macros 1.715 mW
   decap_report: PASS, decap 5.8332 nF, 13.79 times C_sw of playback_125
   decap_report_fault: pass, the report failed on the missing decap of build/decap/fault/no_decap.def

3 Release Run
-------------

release-1.5 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
d7da80a under the work folder, so that the lock applies, with an empty
build folder, 115 minutes. The layout was rebuilt with a final DEF, chain
definition and spare list identical to record-1.5's. Its verdict lines:

::

   SIGNOFF PASS pseq: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pseq_125: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pseq_eco_125: 31 passed; not applicable: rebuilt, levels, faults
   make[2]: *** [tests/eco.mk:143: eco_signoff] Killed
   === FAIL, 1494 s
   signoff: FAILED

28 of the 29 own steps passed. The one that failed is the metal-only
stage's checks, in which the 100 MHz sign-off of the changed layout was
stopped at 1,494 s, after its bench had passed, by the kernel's
out-of-memory killer ("Out of memory: Killed process 12423 (python3)",
6.9 GB resident). A run of the kit's extra DRC rules on the record build
shared the machine then and was stopped at once, and no check had failed.
Every other step of the stage passed in the release run, its 125 MHz
sign-off included. ``make eco_signoff`` was then run alone in the same
build folder of the release clone:

::

   SIGNOFF PASS pseq_eco: 31 passed; not applicable: rebuilt, levels, faults

That run took 56 minutes, and the stage's record check is among its
passed checks. All four configurations therefore passed the release
run's bars on the layout that it built, one of them in that second run.

The capture and decap figures of the release run equal record-1.5's
(worst capture cycle 116.374 and 145.435 mW, VDD drop 0.687% and 0.859%,
decap 5.8332 nF at 13.79 times).

4 Against Release 1.4.1
-----------------------

The figures of record-1.5 against record-1.4.1 are given in the following
table. Slack is in ns, setup at the slow corner and hold at the fast
corner, the worst over the modes named.

================================= =================== ===================
Figure                            record-1.4.1        record-1.5
================================= =================== ===================
decap cells                       none                143,524 decap_8,
                                                      11,061 decap_4
decap capacitance                 0                   5.83 nF (5.29 nF by
                                                      the kit's models)
plain fill cells                  165,442             24,839
decap over C_sw, 125 MHz playback n/a                 13.8 (bar 10)
decap over C_sw, worst capture    n/a                 7.2
power, playback 100 / 125 MHz     61.10 / 76.01 mW    61.32 / 76.25 mW
power, BIST 100 / 125 MHz         83.64 / 104.48 mW   83.82 / 104.67 mW
leakage, playback                 0.016 mW            0.134 mW
VDD drop, playback 100 / 125 MHz  0.356 / 0.444%      0.512 / 0.638%
VSS drop, playback 100 / 125 MHz  0.321 / 0.401%      0.317 / 0.396%
VDD drop, BIST 100 / 125 MHz      0.426 / 0.532%      0.581 / 0.726%
capture, worst 100 / 125 MHz      not analysed        116.4 / 145.4 mW
capture drop VDD 100 / 125 MHz    not analysed        0.687 / 0.859%
setup, 125 MHz, func and bist     +0.277              +0.277
setup, 125 MHz, capture           +0.145              +0.153
setup, 125 MHz, shift             +0.559              +0.595
setup, 100 MHz, func and bist     +1.348              +1.725
setup, 100 MHz, capture           +1.285              +1.293
setup, 100 MHz, shift             +2.559              +2.595
hold, every mode, both parts      +0.096              +0.094
DRC time, 100 / 125 MHz run       1,386 / 1,279 s     1,652 / 2,090 s
wire on Metal1                    161,743 um          50,569 um
wire in all                       4,169,975 um        4,168,899 um
placed cells                      48,079              48,063
hold buffers                      2.44% of area       2.43% of area
``pat_clk`` mean / spread, slow   1.770 / 0.272 ns    1.775 / 0.266 ns
spares                            2.45%, 187.9 um     2.45%, 187.9 um
chains, stitches, lockups         16, 187.7 um, 1     16, 187.7 um, 1
March C- cycles, 100 MHz          10,370              10,370
================================= =================== ===================

What moved and why:

- Metal1 carries a third of its wire, because no wire can cross a decap on
  Metal1, and the total wire length is the same.
- The 100 MHz part's functional setup rose from +1.348 to +1.725 ns and the
  125 MHz part's capture setup from +0.145 to +0.153 ns, after the
  finishing step repaired the capture mode as well.
- Hold fell by 2 ps at the fast corner on the same path class, within the
  finishing step's 0.1 ns margin at its own extraction.
- The decaps add 0.118 mW of leakage, so power rose by 0.2 mW.
- The sign-off's worst VDD drop rose by about 44% at the same cell,
  ``_34960_`` at (1536, 726), with the average drop unchanged (2.81 against
  2.87 mV at 125 MHz) and the grid's vias unchanged. The project's own
  static analysis (``scripts/capture_ir.tcl``) of the two layouts with the
  same instance powers moved from 0.397% to 0.407% only, so the rise comes
  from how the sign-off's analysis reads the decaps, not from the grid. Its
  cause was not found further, and every drop stays under 1.6%.
- The DRC takes longer, with about 155,000 decaps in place of plain fill,
  and the two parts' runs share the machine.
- The chain definition and the spare list are identical to release 1.4.1's,
  the abstract has 0 differences (``make handoff_compare``), and port timing
  of the views moved by at most 0.20 ns (``tap_tdi`` setup at the slow
  corner).
- The metal-only stage's planted change stays in group 083, which did not
  move. Its endpoints: ``host_tx_data[0]`` setup 7.264 ns, the spare flop's
  D setup 14.449 ns and hold 0.189 ns, and its reset recovery in capture
  6.916 ns at 10.0 ns and 4.916 ns at 8.0 ns.

5 Checks Seen Failing
---------------------

- ``make decap_trial DECAP_TRIAL=forced``: the sign-off DRC fails M1.b with
  27,950 markers (``runs/decap-cause.rst``).
- ``make decap_report_fault``: the report fails on the final DEF without its
  decaps (record-1.5).
- ``make capture_power_fault_window`` and ``make
  capture_power_fault_activity``: the analysis fails on windows without a
  capture edge and on a dump that covers 35.3% of the pins (record-1.5).
- ``make captured_valid_proof_fault``: the proof fails on a one-stage
  synchronizer and on a ``captured_valid`` that loads ``rd_valid`` (CI).
- The finishing step's own slack check stopped no run. Its antenna check
  and slack stop were not seen to fail on a bad input.

6 Not Run
---------

The kit's extra DRC rules and its density rules were not run in the
release run. No dynamic drop analysis was run. The capture analysis uses
random patterns at zero delay.
