.. ============================================================================
.. design_review.rst    Plan review findings and their cover
.. ============================================================================

==============================================
Purus-PSEQ Pattern Sequencer: Design Review
==============================================

1 Review
========

The plan of Purus-PSEQ (the Purus-PSEQ Block Architecture, and the
Specification and Interface written from it) was reviewed three times before
RTL freeze, each time by reviewers who had no part in it. Each review worked
concrete cases through the plan cycle by cycle and recomputed its budgets:
area and pins against the floorplan, timing across the boundaries and corners,
the clock and power plans, and the block's own hazards (fetch and aligner
timing, the burst rule, repeats, bank ownership at the bank boundary, resets,
the link flush and the BIST start). Only faults shown by a failing case are
listed.

The third review also ran a cycle model of the fetch rules of Specification,
section 4.2, an exhaustive search of record sequences under the burst rule, a
cycle model of the two link FIFOs, and a resistive model of the top-metal
grid. The macro figures come from the kit's LEF and Liberty views.

2 Budgets Recomputed
====================

The main figures of the plan were recomputed as shown in the following table.
Those that hold are kept as the plan gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - Plan
     - Recomputed
   * - macro area
     - not given
     - 1.904 mm2 (banks 1.056, dictionaries 0.396, fail log 0.452)
   * - standard cells at 52% of the 5.009 mm2 core
     - 2.6 mm2 with the macros
     - 0.70 mm2, of which 7,250 scan flops (63.5 um2 each) take 0.46 mm2
   * - host column
     - about 500 um
     - 575.6 um, holding 174 north pins at 2.88 um (498 um)
   * - south edge
     - 384 pins
     - 7.37 um a pin, 15 Metal2 tracks of 0.48 um
   * - bank DOUT to capture
     - 1.9 ns plus the early macro clock
     - 10 - 0.3 - 1.05 x 7.27 = 2.07 ns before setup
   * - dictionary DOUT to state
     - 4.1 ns
     - 10 - 0.3 - 1.05 x 5.13 = 4.31 ns before setup
   * - fail-log DOUT to capture
     - 2.6 ns
     - 10 - 0.3 - 1.05 x 6.56 = 2.82 ns before setup
   * - one bank read and eight dictionary reads a cycle
     - about 40 mW
     - 30 mW (91.8 pJ and 26.0 pJ a read, typical corner)
   * - top-metal drop at 100 mA
     - 19 mV allowed
     - 6 mV in TopMetal1 and TopMetal2 with five taps a rail

The port budgets (5.2 ns at ``pe_compare``, 6.2 ns at ``pe_vector``, 4.2 ns
and 4.7 ns on the edge bus, 60% of the host and TAP periods) follow directly
from the delays in the requirements and hold.

3 Findings
==========

Severity is high for a fault that corrupts the vector stream, the memories or
the link, or that blocks the layout. It is medium for a fault that breaks a
stated figure or rule without corrupting data, and low for a wrong figure or
a missing outcome that verification would trip over.

Rows D1 to D10 and N1 come from the first review, R1 to R5 from the second
and T1 to T7 from the third. T8 to T12 were found during implementation, and
T13 to T20 in a reading of the signed-off repository against the
requirements, and T21 in the shift power run after release 1.0. T21 was
closed in release 1.1. C1 to C7 come from the review of the release-1.2 clock
change (Specification, sections 7.2 and 8.5), given only the requirements,
the specification and the plan of the change. S1 to S12 come from the review
of the release-1.3 change (spare cells, metal-only changes and ``scan_en`` in
capture, Specification, sections 8.3, 8.6 and 8.7), given the same way. G1 to
G13 come from the review of the 125 MHz grade (Specification, section 13),
given the requirements, the specification with the plan, and the sign-off
limits of both grades. V1 to V11 come from the review of the release-1.5
change (decap in the layout, capture power and the proof for the surviving
mutant, Specification, sections 10.1 and 10.2), given the requirements, the
specification with the plan of the change and the sign-off limits, before
the layout was changed.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With a 16-byte aligner fed whole words, a 6-byte record leaves 10
       bytes. The next 11-byte record starts at byte 6 and needs byte 16, but
       the word that holds it cannot fit in the 6 free bytes, so playback
       hangs. An 11-byte record at offset 6 or 7, or a 10-byte record at
       offset 7, does the same.
     - high
     - The aligner holds 24 bytes and takes up to two words a cycle whenever
       8 bytes or more are free (Specification, section 4.2).
     - ``+test=records`` (records of 10 and 11 bytes at every offset, back to
       back and after short records)
   * - D2
     - A prefetch read holds its FIFO entry for four cycles from request to
       pop. Four entries give at most one word a cycle with no slack, and with
       a registered free count about 800 vectors per 1,000 cycles at 8 bytes
       a vector.
     - medium
     - Reads in flight are counted against free entries, and the FIFO holds
       8 words, which is the four-cycle loop plus the burst slack.
     - ``+test=workload`` (``FIGURE vectors_per_1000_cycles`` at 8 bytes a
       vector)
   * - D3
     - A burst rule counted from the pattern start allowed 64 all-group
       records of 11 bytes after a long repeat (704 bytes in 64 cycles). The
       bank delivers 512 bytes in that time plus 48 buffered, so at least 18
       cycles stall where the rule promised none.
     - medium
     - The rule holds over every run of n consecutive vectors, at most 8n + S
       bytes with S = 40 derived from the buffer sizes (Specification,
       section 4.3). T1 and T2 correct it.
     - ``+test=burst``
   * - D4
     - The link carries 5 bytes a pattern cycle before overhead. An
       8,192-word pattern at 8 bytes a vector, streamed through the banks,
       underruns at about word 7,168 although it meets the burst rule.
     - medium
     - The specification gives the full rate for patterns held in memory and
       a separate rate for streamed ones (Specification, section 4.4). T4
       corrects that rate.
     - ``+test=stream`` (4 bytes a vector with no underrun, 8 bytes a vector
       with the underrun flagged)
   * - D5
     - A pattern that ends at word 475 of bank 1 never reads row 1,023, so
       bank 1 stays armed and every later load into it is rejected until
       reset. Words fetched past the END record into an unarmed bank were
       also taken as an underrun.
     - medium
     - END, STOP, a format error and an underrun disarm every armed bank and
       discard the prefetched words. The host can disarm a bank while the
       player is idle, and words past END are never an underrun.
     - ``+test=records``, ``+test=stream``, ``make model`` (bank model with
       pattern end and stop)
   * - D6
     - With a toggle-synchronized start, a ``trst_n`` pulse after a BIST
       run, or a ``pat_rst_n`` pulse alone, made an edge on the pattern side,
       and March C- overwrote every bank and dictionary during playback.
     - high
     - The request is a level, and a run starts only on a seen rise while
       playback and host memory access are idle. Every MEN is held low for
       one cycle on each side of a BIST_EN change. R4 refines the request.
     - ``+test=bist``, ``+test=resets`` (each reset alone in mid-playback
       after a BIST run, stream and memories checked against the model)
   * - D7
     - ``host_rst_n`` pulsed 300 words into a 1,024-word load left the
       engine waiting for 724 more words, so the host's next packets were
       written into the bank. The same reset during a fail-log read left the
       old response's tail in the new stream.
     - high
     - A host reset flushes both link FIFOs, and the engine drops the packet
       in both directions and its queued responses. ``host_rx_ready`` and
       ``host_tx_valid`` stay low until the flush completes. R1 moves the
       framing to the host link.
     - ``+test=host_reset`` (minimum length in mid-load and in mid-response,
       then a request in the first cycle after release)
   * - D8
     - Done was set when the address counter finished, one cycle before the
       last compare reached pass, and each bit had its own synchronizer. A
       capture in between could read done = 1 and pass = 1 for a failing
       macro.
     - medium
     - Done rises after the compare pipeline has drained. Only done is
       synchronized, and pass and fail are taken as data qualified by it. T5
       covers the start of a run.
     - ``+test=bist`` (pass never changes while the synchronized done is
       high), crossing check at sign-off
   * - D9
     - Banks 2 and 3 beside two fail-log macros need 2 x 784.48 + 2 x 685.49
       = 2,940 um against a core of 2,830 um, and the north pins fell over a
       bank.
     - high
     - The three fail-log macros form one column in the north-east beside the
       2 x 2 bank block, with the host column between them under the north
       pins.
     - floorplan stage (CI holds macro positions, orientations and pin
       sides)
   * - D10
     - Banks 0 and 1 faced a 40 um channel above banks 2 and 3, with 296 to
       438 nets that could leave only through an 83-track gap or along the
       channel.
     - high
     - The upper bank row faces north into a 100 um strip and the lower row
       faces south, back to back. The fail-log column has one 90 um channel
       that opens west into the host column. Every channel is sized at no
       more than 60% of the Metal2 to Metal5 tracks.
     - trial global route with no overflow (CI step trial-route), congestion
       map in runs/
   * - N1
     - The locked cell ceiling of 60,000 is twice the 30,000 cells of the
       requirements.
     - medium
     - Not taken. The requirements give cell counts as estimates, and
       synthesis settings alone move the count by half, so the locked figure
       is a ceiling. The placed count is reported against 30,000 and is set
       by ``EXPECT_DEPTH``.
     - cell count reported from global placement in CI
   * - R1
     - A pattern reset in mid-load cleared the engine's packet state while the
       host went on sending the load, so the engine decoded the remaining
       vector data as headers.
     - high
     - The host link frames packets in the ``host_clk`` domain. After a
       pattern reset it drops the rest of the load, pads a cut response with
       ``64'hDEAD_DEAD_DEAD_DEAD`` to its announced length, and sends an
       ABORTED header for each forwarded request left unanswered. After a
       host reset it expects a header.
     - ``+test=pat_reset``, ``+test=host_reset``
   * - R2
     - A pointer cleared by a reset could reach the other domain before the
       flush request, so stale FIFO words were executed as requests or sent
       as responses.
     - high
     - The Gray pointers cross through four stages and the flush request and
       acknowledge through two, so the flush always arrives first.
       ``host_rx_ready`` and ``host_tx_valid`` go low asynchronously from
       either reset. T4 gives the cost in link rate.
     - ``+test=resets`` (each reset at minimum length in every cycle of a
       transfer, from a random start state), ``+test=host_reset``,
       ``+test=pat_reset``
   * - R3
     - The power workload hardly read the SRAMs, so IR drop would have been
       signed off at about half the current.
     - medium
     - The workload is one all-index record followed by three all-toggle
       records, each with a repeat of 1 (56 bytes per 7 vectors, 8 bytes a
       vector). It reads a bank word every cycle and all eight dictionaries
       every 7 cycles while every pin toggles. No pattern at 8 bytes a vector
       with every pin toggling reads the dictionaries more often, because a
       repeated index record holds its pins. The IR check takes its activity
       from this run. T7 adds fail capture.
     - ``+test=workload``, whose activity feeds the IR check at sign-off
   * - R4
     - Reading the BIST result (leaving Run-Test/Idle) or a pattern reset with
       the request held made a new rise on the pattern side, which started
       another test and erased the loaded memories.
     - high
     - The request is held from the first Run-Test/Idle after Update-IR until
       the instruction changes, whatever the TAP state. After a pattern reset
       a request is accepted only once it has been seen low.
     - ``+test=bist``, ``+test=tap``, ``+test=pat_reset``
   * - R5
     - With ``trst_n`` released through a synchronizer, the TAP stayed in
       reset for the first ``tck`` cycles after the release and missed the
       first TMS bits.
     - medium
     - TAP flops are reset directly by ``trst_n``. TMS must be high while
       ``trst_n`` rises, which keeps the controller in Test-Logic-Reset
       across a release near a ``tck`` edge.
     - ``+test=tap``
   * - T1
     - The FIFO and aligner are empty at START and fill by at most one word a
       cycle, so the slack of 40 bytes exists only after the pattern has run
       below 8 bytes a vector. A pattern that starts with an 8-byte and then a
       9-byte vector record (17 bytes in 2 vectors, within 8n + 40) stalls
       once before its second vector. A pattern that runs at 8 bytes a vector
       for 100 vectors from START stalls at its first 9-byte record.
     - high
     - Fixed. The parser makes the first vector only once the prefetch FIFO
       holds 8 words or fetching waits on an unarmed bank with no read in
       flight, so the burst rule holds from the first vector on
       (Specification, section 4.2).
     - ``+test=burst`` with bursts from START, model agreeing
   * - T2
     - Under the cycle rules of Specification, section 4.2, the slack is 41
       bytes, one more than its derivation gives. After a long repeat that
       leaves 17 bytes in the aligner, thirteen 11-byte records and one
       10-byte record (8n + 41) play without a stall. The smallest stalling
       burst is fourteen 11-byte records (8n + 42), so the D3 check that one
       byte over S stalls cannot pass.
     - low
     - Fixed. S is stated as 41 with the corrected derivation, and the burst
       run checks 8n + 41 with no stall and 8n + 42 with one stall.
     - ``+test=burst``
   * - T3
     - Specification, section 4.1, calls a cycle an underrun when the parser
       has no complete record while fetching waits on an unarmed bank, with no
       regard to words in the FIFO or in flight. Take START at word 1,021 with
       bank 1 unarmed and a pattern of an 8-byte record, an 11-byte record and
       END in words 1,021 to 1,023. Row 1,023 is read in cycle 2, and in cycle 5
       the 11-byte record still lacks the word that the aligner takes in that
       cycle, so the stated rule stops a complete pattern with an underrun.
       The reference model, the bank model and the RTL already require an
       empty FIFO and no read in flight.
     - medium
     - Fixed. Specification, section 4.1, now states the rule as the model
       and the RTL apply it.
     - ``+test=records`` (this case), ``make model``
   * - T4
     - With four-stage pointer synchronizers (R2), a request word written by
       the host frees its FIFO entry at ``host_rx_ready`` 120 to 146 ns later,
       while eight entries cover only 128 ns at 62.5 MHz. A cycle model of the
       link FIFOs gives 9 words in 10 host cycles on ``host_rx`` at every
       phase of the clocks, so the link carries 4.5 bytes a pattern cycle, not
       5. Each streamed bank also takes 1,027 request words (the load header,
       1,024 data words and the ARM write), while the response travels on
       ``host_tx``. Streaming keeps up only to 4.5 x 1,024 / 1,027 = 4.49
       bytes a vector, and a pattern at the stated 4.99 underruns. The
       response FIFO keeps one word a host cycle.
     - medium
     - Not taken. The request FIFO keeps the plan's 8 entries, and the
       specification states the streaming limit the link gives, 4.4 bytes a
       vector (Specification, section 4.4).
     - ``+test=stream`` at a rate between 4.49 and 4.98 bytes a vector
   * - T5
     - After a passing run the MBIST register reads done = 1 and pass = 1. If
       MBIST is selected again while a pattern plays or a load runs, the
       pattern side ignores the request and nothing changes, so the host reads
       a pass for a test that never ran and has no way to see the refusal.
       After an accepted start, the falling done takes two to four ``tck``
       cycles to cross, so a Capture-DR on the shortest TMS path after
       Run-Test/Idle still returns the previous run's done and pass.
     - medium
     - Fixed in part. The TAP reads done as 0 from the request's rise until
       it has seen the synchronized done low, so a refused request reads done
       = 0 and never the previous pass. No separate refused bit was added.
     - ``+test=bist``, ``+test=tap``
   * - T6
     - The armed bits are registered, so a LOAD_VECTOR word for bank 1 that
       reaches the bank in the cycle in which the player reads row 1,023 of
       bank 1 is dropped with REJECTED, while Interface, section 4, says that
       it is written. In that same cycle an ARM whose mask includes bank 1
       (a host that writes ``4'b1111`` after each reload) wins over the
       player's disarm. Bank 1 then stays armed after its last read, its next
       reload is rejected, and unless the host acts on that status the player
       replays the old words of bank 1 when the address wraps.
     - low
     - Fixed. An ARM sets only banks that are unarmed, and the player's
       disarm wins in the same cycle. Interface, section 4, gives both
       outcomes.
     - ``+test=stream``, ``make model``
   * - T7
     - The workload fails 4 of 64 pins in one vector of 13, which writes 312
       fail records in 4,060 vectors. At 42.3 pJ a write and 36.0 pJ a read
       in each of the three fail-log macros (typical corner), this adds about
       1.8 mW, whereas capture at the rate that READ_LOG of 32 records can
       drain (31 records in 100 vectors) adds about 7.2 mW. The fail counters
       also count on 4 pins instead of 64. The IR check's power is low by
       about 5 mW, some 6% of the estimate.
     - low
     - Fixed. The workload fails every fourth vector on all 64 pins while
       READ_LOG of 64 records drains the log, and checks every record and
       counter.
     - ``+test=workload``
   * - T8
     - The plan puts a TopMetal2 strap for each rail along the north and the
       south edge and feeds each rail at taps on both edges, interleaved. On
       each edge the tap of the inner strap then sits behind the other rail's
       continuous outer strap, so three taps of each rail could not be
       reached by a top-level TopMetal2 strap without crossing the other
       rail.
     - high
     - Fixed. The outer strap has a 30 um gap at each inner tap, and the
       inner strap a stub through it to the edge line, every gap 5 um or
       more. All ten taps are reachable.
     - ``make check_layout``, ``make check_tm2_spacing``
   * - T9
     - The plan's floorplan picture turns fail-log macros 1 and 2 both R0,
       which puts the pins of macro 1 against the back of macro 2 across
       their channel, against the plan's own rule that no pin edge faces a
       macro's back.
     - medium
     - Fixed. Macro 2 is MX, so macros 1 and 2 face each other across the
       channel, which opens west into the host column.
     - floorplan check (macro orientation)
   * - T10
     - The plan abuts the four banks in a 1,569 um block. Abutted, the
       n-wells of neighbouring banks stand 1.66 um apart and their buried
       n-layers 0.32 um, against the kit's 1.8 um and 3.2 um (NW.b1, NBL.c,
       NBL.d), which the first whole DRC run found.
     - high
     - Fixed. The bank columns stand apart, first by 3.84 um and then by
       the 60 um bank channel of row T12.
     - whole sign-off run (drc)
   * - T11
     - The plan routes no signal over a macro, but the south band, the host
       column and the bank strips can only be joined across the macro rows,
       and the router uses Metal5 over the banks and dictionaries.
     - low
     - Not taken. The route is clean and the macro grid on Metal5 is
       connected. The integration notes state that Metal5 above the macros
       carries signals.
     - whole sign-off run (routing)
   * - T12
     - The trial global route of the placed design overflowed by 468 tracks
       of the adjusted capacity. 190 lay in the 3.84 um gap between the bank
       columns, where 12 nets ran the whole bank height, and most of the rest
       in the columns under the TopMetal1 straps, whose 6 um row via stacks
       closed Metal2 and Metal4.
     - medium
     - Fixed. A 60 um bank channel between the columns (west channel
       narrowed to 58 um), row via stacks four cuts across, and a placement
       density of 45% in place of 60%. The trial route has no overflow.
     - CI step trial-route, runs/trial-route.rst
   * - T13
     - The power of the sign-off run was averaged over the whole workload
       run, 76 us of which loads the memories, and only 40.6 us plays
       vectors. The IR limit holds at the power of full-rate playback, so
       the drop was judged at 45.9 mW where playback draws more.
     - medium
     - Fixed. Power is averaged from ``playback_start_ns`` to
       ``playback_end_ns``, the figures that the workload run prints.
     - release-1.0 run (power, ir), runs/power-window.rst
   * - T14
     - The power check gave the 15 macros 2.0 mW, where the counted
       accesses and the typical Liberty give 17.3 mW in playback. It weighs
       each Liberty condition of a clock pin by the product of the enables'
       separate duties, and MEN is high exactly when WEN or REN is, so a
       bank that reads a quarter of the time is charged for a sixteenth.
     - medium
     - Fixed. The accesses of every macro port are counted in the
       simulator, and ``power.macro_mw`` adds the shortfall of each macro
       type, so the drop is judged at no less than the counted current.
     - ``make macro_accesses macro_power`` in ``make signoff``,
       runs/power-window.rst
   * - T15
     - March C- runs all 15 macros at once, and BIST power was never
       judged. It draws 99.6 mW with the macro shortfall added, 1.39 times
       the playback power, more than the factor of 1.25 in the IR limit.
     - medium
     - Fixed. A second configuration judges power and drop on the BIST
       run in the ``bist`` mode over the March window. The drop is 0.454%
       on VDD and 0.410% on VSS, so no change to BIST was needed.
     - BIST power step of ``make signoff``, runs/power-window.rst
   * - T16
     - The scan shift ran on the placed netlist, and the chain definition
       for the tester came from stitching. Clock trees, hold repair and the
       routing repair then put 138 buffers, inverter pairs and delay cells
       on scan paths and resize 42 scan flops, so neither was shown on the
       final netlist that is handed off.
     - medium
     - Fixed. The chain definition is traced on the final routed database,
       inverters included, the shift runs on the final netlist, and the
       committed definition is held equal to the built one. The shift
       fails on a definition with two neighbouring cells swapped.
     - ``make scan_shift SCAN_STAGE=final``, ``make scan_shift_swapped``,
       sign-off rebuilt check
   * - T17
     - The scan port budgets were stated twice and disagreed. The sign-off
       configuration gave 4.0 ns in every mode, and the port constraints
       40% of the mode's pattern period, 16 ns in shift.
     - low
     - Fixed. The specification gives one budget a mode (section 11), and
       the configuration states the same percentage as the constraints.
     - release-1.0 run (timing, port budgets)
   * - T18
     - The Makefile kept a branch that built a reduced design from a file
       that nothing made, while the repository holds one design at full
       size.
     - low
     - Fixed. The branch is removed.
     - CI
   * - T19
     - The project's own model of the clock-gate cell lay among the files
       taken from elsewhere (``tests/fixtures``).
     - low
     - Fixed. It moved to ``tests/cases``.
     - ``make scan_shift``, ``make xcheck``
   * - T20
     - The hand-off views were built but never compared with the layout
       they came from, and the slow and fast parasitics scaled capacitance
       by 1.12 and 0.88 with no source given.
     - low
     - Fixed. ``make check_views`` holds the timing views to flat timing
       of the same database at each corner within 20 ps, the abstract to the
       DEF and the netlists to the database, and fails on each of five
       damaged copies. The factors are the spread of the kit's minimum and
       maximum extraction rule sets on this layout, and the integration
       notes call the corner parasitics estimates.
     - ``make check_views`` in ``make signoff``, ``make check_views_damaged``
   * - T21
     - The enables of every SRAM come from scan flops, so during scan shift
       they follow the shifted data. In a flush the banks read and the
       fail-log macros write on about half of the cycles, and the BIST
       select of every macro toggles.
     - low
     - Closed in release 1.1. Not taken at release 1.0, because the RTL is
       frozen. Release 1.1 holds every enable and the BIST select of the 15
       macros low while SCAN_MODE is current and ``scan_en`` is high
       (Specification, section 8.4), as a patch on the frozen sources and
       an ECO on the routed 1.0 database. Capture is left as it is,
       because the SRAM outputs are unknown to the patterns in either case.
     - ``make rtl_equiv`` and ``rtl_equiv_fault`` (1.1 equal to 1.0 with
       ``scan_en`` at 0), bench ``+test=scan_hold`` and the fault
       ``sram_hold_removed`` of the 1.1 sign-off, ``make sram_hold_rtl``,
       ``make scan_shift SCAN_STAGE=eco``, ``make
       scan_shift_sram_hold_1v0``, ``make shift_power``; release-1.1 run,
       runs/eco-sram-hold.rst

   * - C1
     - Every sign-off mode holds ``scan_en`` by case analysis, so no path
       from ``scan_en`` is timed in sign-off and its budget of section 11 is
       never measured there. A ``scan_en`` tree of 6.5 ns would pass.
     - medium
     - Not taken in release 1.2. Fixed in release 1.3: the capture mode
       times ``scan_en`` from its port budget, and ``make
       scan_enable_slack`` gives the worst setup and hold from the port at
       each corner and fails on a test input without its checks (S2).
     - sign-off slack in capture, ``make scan_enable_slack`` (release-1.3
       run)
   * - C2
     - With the new gates' test input ``scan_en`` or ``test_mode``, every
       gate is open in capture, so a stuck-at-0 on any of the 89 gate
       enables escapes every scan pattern.
     - medium
     - Fixed. Every gate opens on ``scan_en`` alone (section 8.5.1). The
       registers keep their load enables, so capture still equals function.
     - bench, ``make gate_check``, ``make scan_shift_gate_closed``
   * - C3
     - The request FIFO gate covers 520 flops, so its subtree is deep, and a
       ``host_clk`` tree later than ``pat_clk`` cannot be made earlier by
       delay cells.
     - medium
     - Fixed in the specification, which no longer calls the host tree
       shallower. The host tree of the release-1.2 layout lies within the
       0.1 ns window, and the clock report fails the layout where it does
       not.
     - ``make clock_report`` (release-1.2 run)
   * - C4
     - No planned test checks the clock targets (mean, spread, lead, host
       balance) or the playback power target.
     - medium
     - Fixed. The clock report fails on each missed clock target, and the
       sign-off configuration holds playback power to 65.0 mW as a goal.
       The clock slew at every tree pin is read by ``make check_clock_slew``
       as before.
     - ``make clock_report``, sign-off goal ``power_mw``, ``make
       own_checks``
   * - C5
     - The lower bound of the lead window was set at the slow corner for a
       hold that is decided at the fast corner, where 0.4 ns at slow scales
       to about 0.14 ns.
     - low
     - Fixed. The window also requires 0.2 ns at the fast corner, and the
       clock report checks it.
     - ``make clock_report`` (fast corner)
   * - C6
     - The specification said that the chains cross into ``tck``, whose
       flops are not scanned, and gave two different test inputs for the
       gates.
     - low
     - Fixed in sections 7.2, 8.3 and 8.5.1.
     - specification
   * - C7
     - The gate duties in section 8.5 were estimates that add up to more
       than one write a cycle over the eight record-fetch entries.
     - low
     - Fixed. The duties are measured on each gate's enable in the
       release-1.2 workload run.
     - release-1.2 run (activity of the power check)
   * - S1
     - The spare flops' clocks are tied low, so the timer reports 103
       unclocked register pins, and the placed check and the sign-off's
       unconstrained-endpoint item were expected to fail.
     - high
     - The placed check failed on the first spare layout and now counts the
       tied spare clocks apart, failing on any other line. The sign-off
       check passed (33 of 33 items) with the clocks tied, so the flops stay
       off the trees as section 8.6.2 asks.
     - ``make place`` (placed check), sign-off ``constrained``
   * - S2
     - With ``scan_en`` free in capture, the ``host_clk`` flops take it across
       from the pattern clock's budget, a crossing that no entry declares.
     - medium
     - The sign-off's crossing check takes a port timed against a clock as
       synchronous and refused an entry for ``scan_en`` as matching nothing.
       The 953 ``host_clk`` test inputs keep the 10 ns crossing bound and no
       hold, which section 8.3 states with the tester rule.
     - sign-off ``crossings``, ``make scan_enable_slack``
   * - S3
     - Through the SRAM hold, ``scan_en`` reaches the macro enables in
       capture, so the macros, clocked 0.4 to 1.0 ns early, join the port
       paths whose registers must lie within 500 ps of the mean arrival.
     - medium
     - None needed: the sign-off's clock items passed (44 of 44) with
       ``scan_en`` free. The macro enables are the worst setup endpoints of
       ``scan_en`` at the typical and fast corners (3.388 and 4.136 ns) and
       are timed as a real path, because the hold must close the enables
       before the first shift edge.
     - sign-off ``clocks``, ``make scan_enable_slack``
   * - S4
     - A change that moves a scan-data pin breaks a chain, and no planned
       ECO test would see it: equivalence holds ``scan_en`` at 0, LVS
       follows the changed database, and the chain definition goes stale.
     - medium
     - Fixed. The ECO checks trace the chains of the changed layout and
       compare them with the release chain definition. A planted change
       that moves one scan input to a spare inverter fails the comparison.
     - ``make eco_chains`` and ``eco_chains_fault``
   * - S5
     - The groups were built north-east of their site, so a register 180 um
       west of a site lay 200.8 um from the flop's centre.
     - medium
     - Fixed. Groups are centred on their site, the reach is 170 um, and the
       report measures to the group's farthest cell.
     - ``make spare_report``
   * - S6
     - The congestion figure predates the spares, which are inserted after
       any placement screen.
     - medium
     - The trial route is judged on the placement with spares. FIFO padding
       took it from 17 to 3 tracks.
     - ``make groute_check``, runs/trial-route-1.3.rst
   * - S7
     - The planted change's spare flop can miss hold at the fast corner if
       its leaf is later than that of the ``host_tx_valid`` flop, and its
       nets can pass the fanout limit. The bench cannot see the change.
     - medium
     - The leaf of the ``host_tx_valid`` flop holds eight loads, so the spare
       flop takes the only ``host_clk`` leaf within 400 um that has room,
       5 ps later at the fast corner. ``net6703`` goes from 6 to 8 loads.
       Hold, slew and fanout are judged by the changed layout's sign-off,
       and the failing equivalence must end in a counterexample at
       ``host_tx_data[0]``, which it does.
     - ECO sign-off, ``make eco_equiv_fault``
   * - S8
     - The change file could leave a spare input floating, give a net a
       second driver or touch a supply pin, and names with brackets would be
       substituted if the file were evaluated as Tcl.
     - medium
     - Fixed. The file runs in an interpreter that holds only the three
       commands, so an unbraced bracket or dollar sign is refused as an
       unknown command. The stage refuses supply nets, checks one driver
       on every touched net and no open input of an edited cell, and routes
       again both the old and the new net of every moved pin.
     - ``make eco_refusals`` (other command, non-spare pin to an existing
       net, moved cell, open input)
   * - S9
     - A changed net can break the antenna rule, and a metal-only change
       cannot add a diode.
     - medium
     - Fixed. Every group holds a tied ``sg13g2_antennanp``, and the stage
       runs the antenna check.
     - ``make spare_report``, ECO sign-off ``antenna``
   * - S10
     - The ECO's sign-off would compare the changed netlist with the
       unchanged RTL and synthesis result.
     - low
     - Fixed. The ECO configuration reads the patched RTL and its
       synthesis.
     - ECO sign-off ``rtl`` and ``equiv``
   * - S11
     - The base-layer comparison has no failing case for a flipped or
       resized cell.
     - low
     - The stage compares the master, place and orientation of every
       instance before and after, and stops on any difference, shown on a
       planted move. No flipped or resized cell was planted.
     - ``make eco_refusals`` (moved cell), sign-off ``frozen``
   * - S12
     - The plan named the scan select ``SE`` and the gate's functional
       enable as a test input. The cells' pin is ``SCE``.
     - low
     - Fixed in the plan. The scripts read ``SCE``.
     - ``make scan_enable_slack``
   * - G1
     - The Gray pointers that leave ``pat_clk`` kept a 10 ns bound, longer
       than their 8.0 ns launching period. Two successive pointer steps
       could then pass each other (bit 0 at 9.5 ns, bit 1 at 0.5 ns), and
       the host side could read a pointer two entries ahead and send an
       unwritten response word or overwrite an unread request word.
     - high
     - Fixed. Every crossing between ``pat_clk`` and ``host_clk`` is bounded
       at the grade's pattern period (8.0 ns at 125 MHz, 10 ns at 100 MHz);
       the reason in section 13.1 now names the launching period.
     - 125 MHz sign-off ``slack``, ``constrained`` and ``exceptions``;
       ``make scan_enable_slack`` (the ``host_clk`` scan selects under the
       same bound)
   * - G2
     - The SRAM lead window of 0.4 to 1.0 ns did not serve the bank read at
       8.0 ns, whose slack is the lead less 0.46 ns: a lead of 0.45 ns met
       the window and failed.
     - high
     - Fixed. The slow-corner bound is 0.6 to 1.0 ns for both parts, which
       keeps at least 0.14 ns on the bank read; the clock report fails a
       lead under it. The trees give 0.695 ns (bank read +0.277 ns,
       fail-log read +0.491 ns in record-1.4). A short lead can only be raised by a shallower macro trunk,
       which section 13.3 names; no such step was needed.
     - ``make clock_report``; 125 MHz sign-off ``slack`` at
       ``bank_capture`` and ``log_rd_data``
   * - G3
     - The plan specified the one-hot selects only for pops; a discard at
       END, STOP, a format error or an underrun, and reset, must put them
       back at entries 0 and 1, and the planned assertion would not see a
       stale head.
     - high
     - Checked: the selects are cleared at reset and at every halt, exactly
       where the binary pointer was cleared; section 13.3 now says so. A
       formal proof shows the new record fetch equal at its ports to the
       release-1.3 one in every cycle from reset, and fails on a copy whose
       selects are not cleared at a halt.
     - ``make fetch_equiv``, ``make fetch_equiv_fault``; bench runs
       ``records``, ``burst``, ``stream`` (100 MHz)
   * - G4
     - At 125 MHz the expect alignment's depth of 8 covers round trips up to
       64 ns, not 80 ns, and the plan did not say so.
     - medium
     - Stated in sections 5.1 and 13.1 of the specification for each grade;
       the depth is unchanged, since the requirements fix no round trip for
       the faster part.
     - Specification, sections 5.1 and 13.1
   * - G5
     - The bench's streaming run at 4 bytes a vector cannot pass at 8.0 ns,
       so the 125 MHz sign-off cannot reach SIGNOFF PASS; and the plan did
       not say which run gives the throughput figure.
     - medium
     - Fixed in release 1.4.1. The run takes the link's rate from the
       bench's pattern period (Specification, section 13.4). At 8.0 ns the
       4-byte pattern must underrun, and a pattern at 3 bytes a vector must
       stream to its end. At 10.0 ns the run is unchanged. The throughput
       figure comes from the workload run, which passes at 8.0 ns. Seen
       failing: the run at 8.0 ns with the within-rate pattern forced to 4
       bytes a vector, and a copy of the RTL whose underrun flag is never
       set.
     - 125 MHz sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants``
       and ``faults`` (``underrun_never_set``); ``make
       stream_forced_rate``; ``bench_vectors_per_1000_cycles`` of the
       workload run
   * - G6
     - Port delays taken from the mean register arrival are a condition on
       chip integration that the plan did not state.
     - medium
     - Stated in section 13.1; the Purus-PSEQ Integration Notes give the
       mean arrivals of each corner on the release-1.4 layout.
     - ``make clock_report``; Integration Notes, section 14
   * - G7
     - The scan rows of section 13.1 deducted no uncertainty (6.00 and
       4.80 ns), and no limit names the scan ports.
     - medium
     - Fixed to 5.70 and 4.56 ns. The sign-off configuration of each part
       states the scan ports at 40% of the mode's period, which the
       sign-off's ``sdc`` check holds the constraints to.
     - 100 and 125 MHz sign-off ``sdc``
   * - G8
     - A fast-corner lead of 0.2 ns and the 0.1 ns hold margin would buffer
       most macro inputs.
     - low
     - Checked: the fast lead is 0.273 ns on the release-1.4 layout, and
       the hold buffers take 2.44% of the cell area against the 10%
       target.
     - ``make clock_report``; ``make check_layout`` (hold buffers)
   * - G9
     - The state update's slack at 8.0 ns was given without the lead it
       depends on.
     - low
     - Fixed: section 13.3 gives it with the lead and the run.
     - 125 MHz sign-off ``slack``
   * - G10
     - Synthesis might merge the select copies, and the path from the pop
       count to the selects had no slack.
     - low
     - Checked: each copy rotates itself and synthesis keeps every
       register of the RTL (128 select flops in the netlist). The pop count
       reaches the selects with +0.659 ns at 8.0 ns in record-1.4.
     - synthesis netlist; 125 MHz sign-off ``slack``
   * - G11
     - The SRAMs' minimum period and pulse widths at 8.0 ns, and the
       two-port write-to-read gap in March C-, were not stated.
     - low
     - The sign-off's ``slack`` check covers minimum period and pulse width
       at the 36 macro clock pins at 8.0 ns. The same-address gap is a
       model matter: the Liberty gives no such arc, and the BIST run passes
       on the final netlist at zero delay only.
     - 125 MHz sign-off ``slack``; ``gatesim`` ``test=bist``
   * - G12
     - The constraints fall back to 10 ns without ``PATTERN_PERIOD_NS``, so
       a 125 MHz run that misses the variable could time the part at 10 ns.
     - low
     - The default is the 100 MHz part by design. A 125 MHz run without the
       variable fails the sign-off's ``sdc`` check against the grade's
       8.0 ns limit (seen once on the release-1.4 layout: a copy of the
       configuration without the variable failed with ``pat_clk: 10 ns (at
       most 8)`` in the functional, capture and BIST modes), and ``make check_views`` fails a grade whose flat
       timing or constraint files are not at its period. The hand-off
       writes each grade's files with the period resolved.
     - 125 MHz sign-off ``sdc``; ``make check_views`` (damaged copies)
   * - G13
     - The metal-only stage had no sign-off at the 125 MHz grade.
     - low
     - Fixed in release 1.4.1. The changed layout is signed off against the
       limits of both grades, each in a run of its own, and the changed
       endpoints' slack is reported at both periods.
     - ``make eco_signoff``, ``make eco_signoff_125``, ``make eco_paths``
       (all three in ``make eco_checks``)

   * - V1
     - With decap and fill in every free site ahead of detailed routing, the
       antenna repair after routing and the finishing step's repairs find no
       free site for a diode or a buffer, and a fill step after routing that
       adds decaps would put them beside wires unchecked.
     - high
     - The stock fill step after routing places plain fill only. The
       finishing step takes all fill out before its repairs and puts it back
       after its legalization, and routes again every net beside a decap
       placed anew. The router's antenna repair placed its 78 diodes into the
       filled rows, and the fill step after it found no gap. The finishing
       step ends with the antenna check and stops on a violation.
     - ``make final`` (check_placement in the fill and finishing steps);
       sign-off ``drc``, ``antenna``
   * - V2
     - The finishing step routes nets again after its timing repair and never
       times them again. Routing every net again on the release-1.4.1
       placement lost 1.2 ns at 8.0 ns on a ``scan_en`` branch.
     - high
     - Only the nets whose pins changed and those with Metal1 within 0.3 um
       of a decap placed anew are routed again (3,009 and 12). The step then
       extracts again and stops on negative setup or hold slack. It also
       repairs the capture mode now, to 0.35 ns, since that branch missed
       sign-off by 2 ps at 8.0 ns on the first release-1.5 layout.
     - ``make final`` (``eco: final setup``); 125 MHz sign-off ``slack``
   * - V3
     - Global routing and its repairs run before the decaps exist, and plan
       Metal1 across about 1.9 mm2 that the detailed router then finds
       closed.
     - medium
     - Accepted. The detailed router moves those wires up (Metal1 wire
       from 161,743 to about 50,600 um) and the finishing step repairs timing
       on the routes drawn beside the decaps. The trial route judges the
       placement, which the decaps do not change.
     - sign-off ``slack`` and ``routing`` at both grades; ``make groute``
   * - V4
     - Padding of one site a side leaves gaps of two sites, which take plain
       fill, so padding a tile can lower its decap.
     - medium
     - No tile is padded: no tile under a ratio of 3 holds the named logic
       (Specification, section 10.1). A padding would use at least two sites
       a side.
     - ``make decap_report``
   * - V5
     - Which cells count as the decoder's state update, the aligner and the
       south flops is not defined, so a tile cannot be shown free of them.
     - medium
     - The report names each set by its instance patterns (the dictionary
       groups' state registers, the record aligner's ``align_byte`` and
       ``occupancy``, ``u_expect_align``, ``u_drive_out`` and the compare
       input register) and gives each set's lowest tile.
     - ``make decap_report``
   * - V6
     - The 10-times bar sits on playback, whose charge per edge is the
       lowest. At the flush's bound shift switches 931 pF and capture's SRAM
       accesses alone 736 pF, ratios of about 5 and 6. The oxide thickness
       has two values in the process specification.
     - medium
     - The bar stays where the specification puts it, and the ratio of the
       worst capture cycle is reported beside it without a limit. The
       thickness is TGOXNW for PMOS and TGOXPW for NMOS gates, at target.
     - ``make decap_report``
   * - V7
     - The capture window starts at the capture edge, so the check for a
       window without an edge cannot fail, and the last shift edge before the
       capture falls in no window.
     - medium
     - The check fails when the capture edges are moved one capture period
       late (seen). The last shift edge is shift power, 40 ns before the
       capture in this stuck-at bench, and shift with random data is
       reported. Both capture clocks pulse together, the most that a capture
       can draw.
     - ``make capture_power_fault_window``, ``make capture_power_grades``
   * - V8
     - The macros' Liberty charges the clock pins of both ports by their own
       enables, so a capture cycle with both enable sets random is charged
       twice for one access.
     - low
     - The bench prints the enables that each macro samples at the capture
       edge, and each access is charged its typical-Liberty energy once.
     - ``make capture_power_grades``
   * - V9
     - The mutant check of the sign-off cuts out instances, and the reset
       bypass is a kit mux, so its proof does not decide the survivor. The
       mux's model is a primitive that the formal reader cannot take. A
       comparison of the vector memory's outputs during reset can fail where
       the consumers are in reset.
     - low
     - The mutant report keeps the survivor, and the README names the proof
       that answers it. The proof models the synchronizer's mux by its
       function and compares what reaches the block's ports.
     - ``make captured_valid_proof``, ``make captured_valid_proof_fault``
   * - V10
     - The finishing step checks antennas before it routes the nets that
       extract in pieces, and ignores the result.
     - low
     - The check runs last and stops the step on a violation.
     - ``make final``
   * - V11
     - The capture drop comes from the project's own drop analysis, not from
       the sign-off's.
     - low
     - Stated in the record and the specification: the sign-off judges
       playback and BIST, and capture is the project's own analysis beside
       it, calibrated against the sign-off's drop on playback.
     - ``runs/capture-power.rst``

4 Limits
========

The fetch model and the search follow the rules of Specification, section
4.2, and not the RTL, and they cover vector records of 3 to 11 bytes and
repeats of up to 12 vectors. The link FIFO model takes every synchronizer
stage as resolved within one cycle and holds ``host_rx_valid`` high
throughout. The grid model contains the TopMetal1 and TopMetal2 straps and
the five taps a rail only, with the load spread evenly. Metal1 rails, via
stacks and the current drawn at the macros are left out, so its 6 mV is a
lower bound. No timing, placement or route was run for this review.
