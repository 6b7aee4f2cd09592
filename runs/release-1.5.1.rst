.. ===========================================================================
.. release-1.5.1.rst    Release 1.5.1 sign-off and its build needs
.. ===========================================================================

Release 1.5.1 Sign-off
======================

1 Change
--------

Release 1.5.1 ships the layout of release 1.5. The RTL, the constraints, the
floorplan, the placement and every layout setting are unchanged, and the
layout rebuilt identical: the final DEF, the chain definition and the spare
list have the same checksums as release 1.5's, and the GDS has the same
content (431 cells, equal by KLayout's layout comparison; the file differs
only in its time stamps). The finishing step's last antenna and slack
checks moved unchanged into ``flow/final_checks.tcl``, so the step ran
again and wrote the same database.

What changed is the hand-off and the build:

- The supply netlist ``pseq_pg.v`` now holds every cell with a device in
  the PDK's CDL, the 154,585 decaps included (202,663 instances against
  48,078). ``pseq.v`` is unchanged. ``make check_views`` compares both with
  the database under that rule, and ``make check_views_damaged`` sees a copy
  of ``pseq_pg.v`` without one decap fail.
- ``scripts/install_packages.sh`` installs what the build calls from
  Debian's packages (``pdftotext`` among them, which the decap report needs
  and release 1.5 did not install) and names whatever is missing.
  ``.ci/run`` calls it, ``make signoff`` and ``make ci`` check first, and
  ``make ci`` now runs the decap report and its fault.
- ``make signoff`` runs at most two whole sign-off configurations at once.
  Both parts run side by side, then the metal-only stage's two sign-offs
  side by side, where they ran one after the other beside the parts.
- The finishing step's antenna and slack stops, the pin-class sum of
  ``make macro_pin_power`` and the metal-only stage's instance check were
  seen to fail on bad inputs (section 3).

2 Extra DRC Rules
-----------------

drc-extra-1.5 is ``make drc_extra`` (the sign-off DRC with the PDK's extra
rules switched on, four threads) on the release-1.5 GDS, whose content
release 1.5.1 repeats. It ran 3,082 s. Its own KLayout processes held up to
about 12 GB, and for its last 30 minutes a sign-off run shared the machine.
Its report:

::

   PASS  drc          3 of 3 items passed, 3082 s
         deck: ran 862 KLayout rules; markers in build/signoff/extra_rules/drc
         drc_violations 0

The sign-off's own DRC runs 590 rules, so 272 extra rules ran, with no
marker. Density was not checked, since the block has no metal fill.

3 Checks Seen Failing
---------------------

Each check below stops on its planted fault, and its make target passes
only then. The lines are from record-1.5.1, where ``make signoff`` runs the
first three and ``make eco_checks`` the last.

The finishing step's antenna stop, on the final database with one of the
149 repair diodes taken off (``make final_antenna_fault``):

::

   final_checks_fault: 1 of 149 repair diodes removed, net host_rx_data[26] fails the antenna rule
   Error: final_checks_fault.tcl, 88 eco: antenna violations remain after the last routing

Its negative-slack stop, with ``pat_clk`` cut to 6.0 ns and then with the
hold uncertainty of ``pat_clk`` raised to 1.0 ns (``make
final_slack_fault``). On the unchanged constraints the same script gives the
step's own 0.226 and 0.108 ns.

::

   eco: final setup -1.774 ns, hold 0.108 ns
   Error: final_checks_fault.tcl, 88 eco: negative slack after the last routing
   eco: final setup 0.226 ns, hold -0.816 ns
   Error: final_checks_fault.tcl, 88 eco: negative slack after the last routing

The consistency line of ``make macro_pin_power``, with the data inputs left
out of the pin-class sum (``make macro_pin_power_fault``), against the
normal run:

::

   pass  pin classes 3.6479 mW against the power check's 3.6479 mW for the macros (0.0%, limit 10%)
   FAIL  pin classes 0.0742 mW against the power check's 3.6479 mW for the macros (98.0%, limit 10%)

The metal-only stage's instance check, with the planted change's spare flop
flipped from MX to R180 and the output buffer ``output6622`` resized from
``sg13g2_buf_1`` to ``sg13g2_buf_2``, each on its own location (``make
eco_refusals``):

::

   metal_eco: cell changed: spare_g083_flop sg13g2_dfrbp_1 1813920 1595160 R180
   metal_eco: cell changed: output6622 sg13g2_buf_2 1962720 1769040 R180
   eco_refusals: every planted change was stopped

The view check on a copy of ``pseq_pg.v`` without its first decap, among
the eight damages of ``make check_views_damaged`` (8 minutes 20 s on the
record-1.5.1 build):

::

   FAIL  pseq_pg.v: 202,662 instances, every cell with a device, database 227,502 less 24,839 (sg13g2_fill_1, sg13g2_fill_2) = 202,663, missing 1 (FILLER_0_0)
   check_views_damaged: decap damage fails as it should

``scripts/install_packages.sh --check`` with ``pdftotext`` taken off the
path, ``make tools_present`` with a simulator name that does not exist, and
``make signoff SIGNOFF_SIDE_BY_SIDE=4``:

::

   install_packages: pdftotext missing, from Debian package poppler-utils
   install_packages: FAIL, the build cannot run here
   tools_present: nosuch missing, see tools/README.rst
   signoff: SIGNOFF_SIDE_BY_SIDE must be 2 or 3

The metal-only stage's wait for both parts ends after four hours with a
failed step; that time-out was not seen to fire.

4 Record Run
------------

record-1.5.1 is ``make signoff SIGNOFF_ARGS=--record
ECO_SIGNOFF_ARGS=--record`` on the working checkout at commit 9b014cf, 98
minutes on 15 cores with nothing else running. The layout was rebuilt from
the floorplan on. Its verdict lines:

::

   SIGNOFF PASS pseq: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS pseq_125: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS pseq_eco_125: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_checks: all steps passed
   signoff: all steps passed

The 100 MHz sign-off of the changed layout passed as well (its step
``=== pass, 2987 s`` in ``build/eco/checks.log``). Every figure equals
record-1.5's, so ``runs/signoff.csv`` was written again unchanged: setup
+1.293 and +0.153 ns, hold +0.094 ns, power 61.32 and 76.25 mW, VDD drop
0.512% and 0.638%, BIST 83.82 and 104.67 mW with 0.581% and 0.726%, 48,063
placed cells, decap 5.8332 nF at 13.79 times.

The peak of the machine's used memory, sampled every 10 s by
``scripts/memory_watch.py``, was 31.1 GiB, 26 minutes into both parts'
sign-off, while each part ran its DRC and LVS. The largest users then were
the 100 MHz part's KLayout (8.8 GB) and each part's Python processes (5.8
and 6.2 GB, the sign-off command and the PDK's DRC and LVS scripts). While the metal-only stage's two sign-offs ran side by side, the
peak was 27.8 GiB.

5 Release Run
-------------

release-1.5.1 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
of fb5bf58 under the work folder, so that the lock applies, with an empty
build folder, after ``scripts/install_packages.sh``, with nothing else on
the machine, 101 minutes. The install step found every package present.
The layout was rebuilt with a final DEF, chain definition and spare list
identical to record-1.5.1's and release 1.5's, and a GDS of the same
content. Its verdict lines:

::

   install_packages: every program and package the build calls is present
   SIGNOFF PASS pseq: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pseq_125: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pseq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pseq_eco_125: 31 passed; not applicable: rebuilt, levels, faults
   eco_checks: all steps passed
   signoff: all steps passed

All 34 own steps passed, the decap report and its fault among them
(``decap_report: PASS, decap 5.8332 nF, 13.79 times C_sw of
playback_125``), and every figure equals record-1.5.1's. The build folder
holds 13 GB at the end.

The peak of the machine's used memory was 30.7 GiB (65% of 47 GB), 14
minutes into the metal-only stage's two sign-offs side by side, while both
ran their DRC and LVS; the largest users were the 125 MHz stage's KLayout
(7.6 GB) and the Python processes of both (6.5 and 5.2 GB). Both parts side
by side peaked at 30.2 GiB, 25 minutes into their sign-off.

6 Against Release 1.5
---------------------

What moved against release 1.5 is given in the following table. No
sign-off figure moved.

================================= =================== ===================
Item                              release-1.5         release-1.5.1
================================= =================== ===================
final DEF, chains, spare list     a60af817, 7a9d0a50, identical
                                  af861fbe (md5)
GDS content                       431 cells           identical
``pseq_pg.v`` instances           48,078, no decap    202,663, 154,585
                                                      decaps
``pseq.v`` instances              48,078              48,078, identical
extra DRC rules on the GDS        not run             862 rules, 0 markers
sign-off configurations at once   3                   2
peak memory of the release run    39.8 GB (three at   30.7 GiB
                                  once)
release run on a new machine      stopped at the      install step first
                                  decap report        (``pdftotext``)
                                  without pdftotext
release run, time                 115 min             101 min
setup 100 / 125 MHz, hold         +1.293 / +0.153,    the same
                                  +0.094 ns
power 100 / 125 MHz               61.32 / 76.25 mW    the same
VDD drop 100 / 125 MHz, sign-off  0.512 / 0.638%      the same; 0.361% at
                                                      100 MHz with the
                                                      decaps drawn as fill
================================= =================== ===================

7 Not Checked
-------------

- The extra DRC rules ran on the release-1.5 GDS file, whose content the
  release-1.5.1 file repeats, and not on that file itself. Density rules
  were not run, since the block has no metal fill.
- No LVS or power analysis has read the new ``pseq_pg.v``; it was held to
  the database and the PDK's CDL only.
- The drop figures at 125 MHz and in BIST were not rerun with the decaps
  drawn as fill, and VSS was not examined (``runs/ir-rise.rst``).
- The install step was run on this machine, where every package was
  present; its install branch was not run on a machine that lacks one.
