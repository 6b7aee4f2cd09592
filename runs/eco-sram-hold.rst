.. ===========================================================================
.. eco-sram-hold.rst    Release 1.1 ECO: SRAMs held idle in scan shift
.. ===========================================================================

ECO: SRAM Hold in Scan Shift
============================

1 Cause
-------

The shift power run after release 1.0 (``shift-power.rst``, review T21)
found that the enables of every SRAM come from scan flops, so during shift
the banks read, the fail-log macros write and the BIST select of every
macro toggles on about half of the cycles. Release 1.1 holds every enable
and the BIST select low while SCAN_MODE is current and ``scan_en`` is high
(Specification, section 8.4).

2 Change
--------

The frozen sources stay as released. ``eco/sram_hold.patch`` adds the hold
to a copy: the TAP drives ``sram_hold``, which is ``test_mode`` and
``scan_en``, and each SRAM wrapper ANDs the seven enables of each macro port
with its inverse. ``eco/scan_hold_bench.patch`` adds the bench run
``+test=scan_hold``. ``make eco_final`` copies the routed 1.0 database into a
variant of the stock flow, in which ``flow/eco_sram_hold.tcl`` runs in place
of the fill step. It adds an AND gate on each enable net of each macro, next
to the first pin it serves, and a NAND of ``test_mode`` and the true-polarity
``scan_en`` net nearest the TAP (55 um away), and lets repair buffer the
hold net with every 1.0 cell locked and marked untouchable. Only the nets
whose pins changed are routed again. The whole ECO step, with the final
report and the GDS, takes about a minute.

The script logged these lines on the final run:

::

   eco: scan_en taken from net13351 of 1360 nets of true polarity, 55.0 um from the TAP
   eco: 105 gates, 12 enable pins tied low
   eco: 238 nets routed again

Repair then put 35 buffers on three nets. The hold net, which reaches all
15 macros, took 33. The ``scan_en`` net that the NAND joined went over the
fanout limit of 8, so one buffer now drives its other loads, and the
``test_mode`` net took one for its added load.

The 12 pins tied low are ``A_REN``, ``A_BIST_REN``, ``B_WEN`` and
``B_BIST_WEN`` of the three fail-log slices, which need no gate. The
enables of the 15 macros are carried by 105 nets, one gate each.

The first run took the ``scan_en`` input buffer's net, 1,468 um from the TAP,
because the search of the enable tree stopped at its first inverter. The
tree is built of inverter pairs, so the search now follows inverters and
takes only nets of true polarity. The same run routed 3,590 nets again,
because it counted the nets of the macros, which are fixed and not new, as
touched. It now counts only the nets of new cells.

3 Figures
---------

The sign-off figures of release 1.0 (release-1.0 run) and of the ECO
(eco-record run, ``make signoff SIGNOFF_ARGS=--record``) are given in the
following table. The shift power of 1.0 comes from the run of
``shift-power.rst`` on a DEF identical to release-1.0's.

======================================= ================== ==================
Figure                                  1.0                1.1
======================================= ================== ==================
placed cells (without fill)             42,920             43,061
logic cells                             28,994             29,114
cell area (um2)                         779,722            781,094
cells added, moved, resized, removed    n/a                141, 0, 0, 0
nets routed again                       n/a                273
power, playback (mW)                    71.65              71.66
IR drop, playback, VDD / VSS            0.365% / 0.346%    0.365% / 0.346%
power, BIST (mW)                        99.61              99.62
IR drop, BIST, VDD / VSS                0.454% / 0.410%    0.454% / 0.411%
shift power, flush (mW)                 41.40              32.10
SRAM share of shift power (mW)          13.0               3.6
chains                                  16 of 448 and 447  16 of 448 and 447
longest stitch (um)                     184.5              184.5
DRC and LVS                             pass               pass
======================================= ================== ==================

The worst slack in each mode and at each corner is given in the following
table as 1.0 / 1.1, from the same two runs.

======= ============= ============= ============= ============= ============= =============
Mode    Setup, slow   Setup, typ    Setup, fast   Hold, slow    Hold, typ     Hold, fast
======= ============= ============= ============= ============= ============= =============
func    1.997 / 1.997 3.184 / 3.184 3.330 / 3.330 0.288 / 0.288 0.159 / 0.159 0.077 / 0.077
shift   3.100 / 3.100 3.241 / 3.241 3.330 / 3.330 0.288 / 0.288 0.159 / 0.159 0.077 / 0.077
capture 1.997 / 1.997 3.184 / 3.184 3.330 / 3.330 0.288 / 0.288 0.159 / 0.159 0.077 / 0.077
bist    1.997 / 1.997 3.184 / 3.184 3.330 / 3.330 0.288 / 0.288 0.159 / 0.159 0.077 / 0.077
======= ============= ============= ============= ============= ============= =============

The slack is in ns. The sign-off slack check gives the same worst path in
the functional, capture and BIST modes, which share the 10 ns period. The
ECO changed no slack by more than 1 ps, because the gates lie on the macro
enable paths, which have several ns to spare, and no 1.0 cell moved. DRC
ran on the kit's main rules, as in 1.0, and LVS compared every pin and port.

Shift power fell by 9.3 mW, all of it in the SRAMs. The 3.6 mW that the
power tool still charges to the macros in shift was taken here to be their
clock pins, which run at 25 MHz with every enable low; the report gives the
group only, so this was not read per pin. That reading was wrong. Read pin
by pin in release 1.2 (``make macro_pin_power``, release-1.2 record), it is
the internal energy of the data inputs, which follow the shifted flops,
while the clock pins are charged nothing with every enable low. The rest of
the shift figures are those of 1.0 within 0.01 mW.

The sign-off run's lines, from ``build/signoff/pseq_sram_hold``:

::

   PASS  frozen       6 of 6 items passed, 224 s
   PASS  slack        78 of 78 items passed, 233 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 41 s
   SIGNOFF PASS pseq_sram_hold: 32 passed; not applicable: levels, record

The hand-off views of both releases were compared by ``make
handoff_compare``: the abstracts agree in outline, 880 pins and
obstructions, and no port figure of the timing views moved by more than
2 ps (``doc/integration.rst``, section 11.3).

4 Checks
--------

The change is tested and proven as follows, in the eco-record run and
again in the release-1.1 run.

- ``make rtl_equiv``: the 1.1 netlist equals the 1.1 RTL with every input
  free, equals the 1.0 RTL of commit b69f603 with ``scan_en`` held at 0, and
  differs from it with ``scan_en`` free, at 114 enable pins. The first two
  together make the 1.1 RTL equal to the 1.0 RTL with ``scan_en`` at 0. The
  equivalence tool takes only a gate netlist as the second design and
  refused the word-level reference of the 1.1 RTL there, so the 1.1
  synthesis netlist stands between the two RTL versions. Only ``scan_en`` is held. It may be held because the tester
  keeps it low in function and BIST and lowers it for every capture, so
  every cycle that is not a shift cycle has it at 0. ``test_mode`` is a TAP
  register and stays free, so capture in SCAN_MODE is covered, and
  ``scan_in`` is read by nothing in the RTL, whose chains are stitched
  after placement.
- ``make rtl_equiv_fault``: the same proof fails (exit 1) on a netlist with a
  deliberate functional change, writes to the upper half of each bank lost.
- Bench ``+test=scan_hold`` in the 1.1 sign-off, and its fault
  ``sram_hold_removed``, which ties the hold low and must fail that run.
- ``make sram_hold_rtl``: no enable of the 126 macro pins is high on any of
  11,158 shift cycles of the 1.1 RTL, and each port is seen enabled in the
  capture pass. It fails on the 1.0 RTL.
- ``make scan_shift SCAN_STAGE=eco``: all 16 chains shift on the 1.1 final
  netlist, and no enable is high in 2,946 shift cycles.
  ``make scan_shift_sram_hold_1v0`` fails the same check on the 1.0 final
  netlist at all 18 macro ports, as it must.
- The sign-off ``frozen`` check holds ports, pins, pin order, outline,
  placement and clock trees to the 1.0 DEF, and its goals allow no moved or
  resized cell.

5 Not Checked
-------------

The hold was simulated at zero delay only. Capture power was not analysed,
as in 1.0.
