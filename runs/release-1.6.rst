.. ===========================================================================
.. release-1.6.rst    Release 1.6 sign-off and the checks of its mends
.. ===========================================================================

Release 1.6 Sign-off
====================

1 Change
--------

Release 1.6 mends three faults of the RTL and builds the layout again from
it, with the floorplan and flow of release 1.5.

- A START or ROUND_TRIP write that the engine decoded as soon as the player
  stopped acted on the last vectors of the pattern while they were still in
  the drive, expect and compare stages. A START cleared the compare's vector
  number, so the last records of a pattern and every record of the next one
  were numbered wrong, and a ROUND_TRIP write moved the aligner's read
  pointer, so the last vectors were compared against the wrong entry or not
  at all. The engine now holds both for EXPECT_DEPTH + 6 cycles after the
  player's last running cycle.
- ``u_pat_reset_host`` asserted at once, so a pattern reset closed
  ``host_rx_ready`` and ``host_tx_valid`` between ``host_clk`` edges while
  the framing counters, which keep ``host_rst_n`` only, sampled them at the
  edge. A host that saw the port open just before the edge counted a word
  that the link did not. The synchronizer now asserts on an edge
  (``EDGE_ASSERT``), so the ports close on the edge at which the framing
  counts their last transfer.
- The asynchronous pattern reset cleared the write enables, the bank's
  armed bits and the player's read state between edges, while the macros
  are clocked 0.6 to 1.0 ns ahead of the registers, so a clear that
  straddled a macro edge could write a word to another row or bank. Every
  flop whose output reaches a macro input now takes ``u_memory_reset``, an
  edge-asserted synchronizer behind ``u_pat_reset``, and the write address
  and data registers have no reset.

The bench gained the drain and port reset tests, an edge rule on the host
ports in every run, and its own target with SRAM probes. The metal-only
stage's test change was written again for the new layout.

2 Failing First
---------------

Each new test failed on the release-1.5.1 RTL (commit d60e5e1) before the
mend, in the four-state simulator and in Verilator at 10.0 and 8.0 ns
(``tests/README.rst``, section 12):

::

   drain, START after END: record 17 is vector 0 with the pins of A vector 17, expected vector 17 with the pins of A vector 17
   drain, ROUND_TRIP after END: record 30 missing, expected vector 30 with the pins of C vector 30
   pat_rst_n 10.5 ns after a host edge in a load: first request after the release answered wrongly
   pat_rst_n 0.25 ns into a bank write: SRAM input pins moved between clock edges 12 times

3 Record Run
------------

record-1.6 is ``make signoff SIGNOFF_ARGS=--record
ECO_SIGNOFF_ARGS=--record`` on the working checkout at commit d91d224,
with an empty build folder on a new machine. The install step found
``pdftotext`` and ``rumur`` missing and installed them in 9 s; the run
before it had stopped on them:

::

   install_packages: pdftotext missing, from Debian package poppler-utils
   install_packages: rumur missing, from Debian package rumur
   install_packages: installing poppler-utils rumur
   install_packages: every program and package the build calls is present

A first start of the run failed the sign-off's ``rebuilt`` check, since the
committed chain definition and spare list were those of the old layout, and
its ``design`` check, since the bench then bound the SRAM probes into the
macros (``bench/inside``). It was stopped, the views were refreshed and the
probes moved to the project's own target. The run then took 168 minutes, of
which the metal-only stage's two sign-offs side by side took 87, with test
runs of at most eight threads beside them for part of the time. Its verdict
lines:

::

   SIGNOFF PASS pseq: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS pseq_125: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS pseq_eco_125: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_checks: all steps passed
   signoff: FAILED

The 100 MHz sign-off of the changed layout passed as well (``=== pass, 5219
s`` in ``build/eco/checks.log``). Of the own steps, the clock report failed
at the slow corner and every other step passed:

::

   FAIL  slow_1p08V_125C: pat_clk registers at a mean of 1.811 ns, 1.8 ns at most
   FAIL  slow_1p08V_125C: host_clk registers 0.103 ns from the pat_clk registers' mean, 0.1 ns at most

Both misses are rows of ``signoff/pending`` now, and ``make clock_report``
reads ``passed, 2 open in signoff/pending``. The tree of the rebuilt layout
is 36 ps later than release 1.5's, and the setup and hold of every mode
pass at both grades, shift included.

The peak of the machine's used memory was 27.1 GiB, during the metal-only
stage's two sign-offs. The build folder holds 14 GB.

CI on a clean clone of commit 1c20730 passed 24 of its 25 steps in 31
minutes. Its trial global route of the new placement ended with no
overflow, so ``make groute_check`` failed on the row
``trial_route_overflow`` of ``signoff/pending``, which listed the 3 tracks
of the release-1.4 placement. The row was removed.

4 Sign-off Checks Run Alone
---------------------------

The mutant draw of record-1.6 caught 28 of 30 and 18 of 20 at both grades
and left four survivors:

::

   survivor 0 (all): rtl/pseq_host_engine.sv:185: u_host_engine.drain_count[4] inverted
   survivor 14 (all): rtl/pseq_reset_sync.sv:36: u_tap.test_mode inverted at pin S of u_memory_reset.u_bypass
   survivor 91 (control): rtl/pseq_vector_memory.sv:101: u_vector_memory.captured_valid is never reset
   survivor 110 (control): rtl/pseq_host_engine.sv:463: 'response_kind == RESPONSE_LOG' stuck at 1, in the logic of u_host_engine.record_done

After the run the drain test gained timing steps that fail the first, with
that change as a sign-off fault, ``make macro_probe_fault`` runs the second,
which no port shows, and ``make record_done_proof`` proves the fourth
equivalent, as ``make captured_valid_proof`` does the third. The sign-off's
bench, coverage, gate simulation and fault checks then ran alone
(``--only``) on commit 2acd3e9 at both grades, with the verdict SIGNOFF
PARTIAL that ``--only`` gives:

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  gatesim      24 of 24 items passed, 305 s
   PASS  faults       5 of 5 items passed, 168 s

The 125 MHz part gave the same lines with its one fault. The five faults of
the 100 MHz part include ``drain_count_bit4_inverted``, the first survivor
as a patch, which the bench now fails. The mutant draw was not run again.

5 Against Release 1.5.1
-----------------------

What moved against record-1.5.1 is given in the following table.

================================= =================== ===================
Item                              record-1.5.1        record-1.6
================================= =================== ===================
setup 100 / 125 MHz               +1.293 / +0.153 ns  +1.321 / +0.181 ns
hold, both parts                  +0.094 ns           +0.110 ns
power 100 / 125 MHz               61.32 / 76.25 mW    61.18 / 76.09 mW
BIST power 100 / 125 MHz          83.82 / 104.67 mW   83.66 / 104.48 mW
VDD drop, playback                0.512 / 0.638%      0.357 / 0.445%
VDD drop, BIST                    0.581 / 0.726%      0.443 / 0.553%
capture power, worst              116.4 / 145.4 mW    120.3 / 150.3 mW
shift power, flush                34.2 mW             34.1 mW
decap                             5.8332 nF, 13.79x   5.8360 nF, 13.83x
``pseq.v`` / ``pseq_pg.v``        48,078 / 202,663    47,444 / 202,415
spare groups                      116                 117
chains                            456 and 455         457 and 456
``pat_clk`` mean, slow            1.775 ns            1.811 ns
time of the whole run             98 min              168 min
peak memory                       31.1 GiB            27.1 GiB
================================= =================== ===================

6 Not Checked
-------------

- No release run from a clean clone (``SIGNOFF_ARGS=--release``) was made
  for this release. CI ran on a clean clone of the landed commit.
- The mutant draw was not run again after the drain test's timing steps.
- The PDK's extra DRC rules were not run on the release-1.6 GDS.
- The mends were simulated at zero delay only, and the SRAM input rule on
  the RTL only.
- The new worst VDD drop point was not traced.
