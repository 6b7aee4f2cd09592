# Purus-PSEQ

Purus-PSEQ is the compressed pattern sequencer of a 64-channel tester pin
controller. It reads compressed records from four 1024 x 64 vector-memory
banks, rebuilds the 256-bit drive and expect word of all 64 pins every cycle
of the pattern clock from eight 256 x 32 dictionaries, and sends it to the pin
electronics. One layout is signed off as a 100 MHz part and as a 125 MHz
part. The comparator return is compared after a programmable round trip,
and fails are counted per pin and logged into three 512 x 32
two-port macros. A 64-bit host link loads memories and reads results in band,
a 160-bit edge-placement bus passes through two register stages, and full
scan, March C- memory BIST and an IEEE 1149.1 TAP complete the block. It is
one flat level, `pseq`, in IHP SG13G2, with 15 SRAM macros.

![Routed layout](runs/layout.png)

**Status: release 1.6.1.** Release 1.6 mended three faults of the RTL: a
START or ROUND_TRIP write right after a pattern acted on vectors still in
the compare pipeline, a pattern reset closed the host ports between
`host_clk` edges, and a pattern reset could move a macro input inside its
clock window. Release 1.6.1 keeps that RTL and builds the clock trunks and
the host clock's delay cells so that the layout meets every clock target of
the specification, section 7.2. The layout is closed at an 8.0 ns pattern
period and signed off as a 100 MHz part and as a 125 MHz part.

`make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--record` on a clean
clone of 1f90a71 with an empty build folder (final-1.6.1) rebuilt the
layout to GDS and gave SIGNOFF PASS at every level: the 100 MHz and
125 MHz parts with 32 checks each, the mutant draw among them, and the
metal-only stage's two sign-offs of its planted test change with 30 checks
each. Every own step passed, the clock report among them (`eco_checks: all
steps passed`, `signoff: all steps passed`), in 189 minutes with a peak of
30.0 GiB (`runs/release-1.6.1.rst`, section 8). Its final DEF, figures
and hand-off files equal release-1.6.1's, the GDS file in content though
not in bytes. The commits after 1f90a71 change documents and the stage's
rows of `runs/signoff.csv` only.

## Release 1.6.1

The figures of this release come from these runs:

- record-1.6.1: `signoff run --only size,placement,power,slack,constrained,exceptions --record`
  for each part on the new layout (a22dc10), whose figures are the `pseq`
  and `pseq_125` rows of `runs/signoff.csv` but for the wire length.
- release-1.6.1: `make signoff SIGNOFF_ARGS=--release
  ECO_SIGNOFF_ARGS=--record` on a clean clone of a22dc10 with an empty
  build folder, after `scripts/install_packages.sh`, which gave the
  figures of the parts and of the own steps below.
- final-1.6.1: the same on a clean clone of 1f90a71, which repeated those
  figures and gave the metal-only stage's, the `pseq_eco` and
  `pseq_eco_125` rows of `runs/signoff.csv`.
- The trials ref-1.5.1, host-trim and trunk-2000 of `runs/release-1.6.1.rst`,
  which found the cause of release 1.6's clock misses.
- `doc/integration.rst`, section 19, is the notice to chip integration.

What changed:

- The clock trunks take a buffer every 2,000 um, where they took one every
  1,200 um. On the rebuilt placement the pattern trunk runs 1,616 um from
  the port to the median of its tree's top nodes, and a third buffer there
  had raised the `pat_clk` registers' mean arrival at the slow corner to
  1.811 ns against the target of 1.8 ns. A buf_16 stage costs 0.15 to
  0.17 ns and 800 um of routed trunk on Metal4 and Metal5 about 25 ps.
- The finishing step sizes the host clock's delay cells again on its own
  extraction, at the slow corner's capacitance, and stops if the host
  registers stay more than 0.1 ns from the pattern registers' mean
  (`flow/clock_balance.tcl`). The tree stage sizes them on placement
  estimates, which misjudge the pattern trunk's long nets by 0.1 ns or
  more; in release 1.6 they left the host registers 0.103 ns late.
- The metal-only stage's test change takes its spare flop's reset from
  `net9411`, the reset of `host_tx_valid` ahead of the buffer that drives
  the flop's own reset net, with 6 loads and 7 after the change. The
  changed layout's sign-off passes at both grades (final-1.6.1). The
  release-1.6 change stays in `eco/archive/test_spare_1.6`, outside make
  and CI; it runs at commit 24e106b.
- `signoff/pending` is empty.

What moved against release 1.6 is given in the following table
(record-1.6 and release-1.6.1).

| Figure | Release 1.6 | Release 1.6.1 |
|---|---|---|
| `pat_clk` registers, mean / spread at slow | 1.811 / 0.294 ns (target 1.8 / 0.331) | 1.751 / 0.299 ns |
| `host_clk` after `pat_clk`, slow / fast | 0.103 / 0.056 ns (window 0.1) | 0.066 / 0.023 ns |
| SRAM lead, slow / fast | 0.746 / 0.290 ns | 0.730 / 0.282 ns |
| Setup, 125 MHz, worst | +0.181 ns (capture, `scan_en` to bank 0) | +0.241 ns (bank read, function, capture and BIST) |
| Setup, 100 MHz, worst | +1.321 ns (capture) | +1.524 ns (capture, `scan_en` to dictionary 1) |
| Hold, both parts | +0.110 ns | +0.110 ns |
| Playback power, 100 / 125 MHz | 61.18 / 76.09 mW | 61.09 / 75.97 mW |
| BIST power, 100 / 125 MHz | 83.66 / 104.48 mW | 83.59 / 104.39 mW |
| VDD drop, playback 100 / 125 MHz | 0.357 / 0.445% | 0.375 / 0.468% |
| VDD drop, BIST 100 / 125 MHz | 0.443 / 0.553% | 0.465 / 0.581% |
| Capture power, worst, 100 / 125 MHz | 120.3 / 150.3 mW | 120.1 / 150.1 mW |
| Decap | 5.8360 nF, 13.83x | 5.8572 nF, 13.90x |
| Placed cells | 47,429 | 46,711 |
| Mutants caught, all / control | 28 of 30 / 18 of 20 | 29 of 30 / 18 of 20 |

## Release 1.6

The figures of this release come from commit d91d224 and from these runs:

- record-1.6: `make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record`
  on the working checkout at d91d224, with an empty build folder after
  `scripts/install_packages.sh`, which installed `pdftotext` and `rumur`
  on this machine. Its figures are the rows of `runs/signoff.csv`.
- The bench, proof and probe runs named in `tests/README.rst`, sections 11
  and 12.
- `doc/integration.rst`, section 18, is the notice to chip integration.

What changed:

- START and ROUND_TRIP wait for the drain. A START or ROUND_TRIP write that
  the engine decodes after the player stops is held for EXPECT_DEPTH + 6
  pattern cycles after the player's last running cycle, with the requests
  behind it (Purus-PSEQ Interface, section 4). Before, a START renumbered
  the last vectors of the pattern before it and a ROUND_TRIP write lost or
  doubled their compares. The outcome of every request is unchanged.
- `pat_rst_n` reaches the host side on a `host_clk` edge. `host_rx_ready`
  and `host_tx_valid` close at the second `host_clk` edge after the
  assertion, on the edge at which the link's framing counts their last
  transfer, where before they fell between edges and the link could end a
  word off the host (Purus-PSEQ Specification, section 7.3).
- Every flop whose output reaches a macro input takes the pattern reset on
  a `pat_clk` edge, from an edge-asserted synchronizer behind the first, and
  the engine's write address and data registers have no reset, so no
  assertion of `pat_rst_n` moves a macro input inside its clock window.
- The bench has a run `+test=drain,port_reset`, and every run checks that
  the host ports change only on `host_clk` edges. The SRAM probes, which
  the sign-off's bench may not bind into the design, run with
  `+test=memory_reset` and every other test in `make macro_probe_runs`.
  `make captured_valid_proof` proves the new synchronizer's release rules
  and that its outputs change only on edges.
- The metal-only stage's test change names the nets and cells of the new
  layout. The release-1.5.1 change stays in `eco/archive/test_spare_1.5.1`,
  outside make and CI; it runs at commit d60e5e1.

What moved against release 1.5.1 is given in the following table
(record-1.5.1 and record-1.6).

| Figure | Release 1.5.1 | Release 1.6 |
|---|---|---|
| Setup, 125 MHz, capture / function | +0.153 / +0.277 ns | +0.181 / +0.260 ns |
| Setup, 100 MHz, capture / function | +1.293 / +1.725 ns | +1.321 / +1.875 ns |
| Hold, both parts | +0.094 ns | +0.110 ns |
| Playback power, 100 / 125 MHz | 61.32 / 76.25 mW | 61.18 / 76.09 mW |
| BIST power, 100 / 125 MHz | 83.82 / 104.67 mW | 83.66 / 104.48 mW |
| VDD drop, playback 100 / 125 MHz | 0.512 / 0.638% | 0.357 / 0.445% |
| VDD drop, BIST 100 / 125 MHz | 0.581 / 0.726% | 0.443 / 0.553% |
| Capture power, worst, 100 / 125 MHz | 116.4 / 145.4 mW | 120.3 / 150.3 mW |
| Cells in `pseq.v` / `pseq_pg.v` | 48,078 / 202,663 | 47,444 / 202,415 |
| Spare groups | 116 | 117 |
| Scan chains | 12 of 456, 4 of 455 | 3 of 457, 13 of 456 |
| `pat_clk` registers, mean at slow | 1.775 ns (record-1.5) | 1.811 ns (target 1.8) |
| `host_clk` after `pat_clk`, slow | 0.053 ns (record-1.4) | 0.103 ns (window 0.1) |
| Mutants caught, all / control | 30 of 30 / 19 of 20 (record-1.4.1) | 28 of 30 / 18 of 20 |

## Release 1.5.1

The figures of this release come from commit 9b014cf and from these runs:

- record-1.5.1: `make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record`
  on the working checkout at 9b014cf. Every figure equals record-1.5's, so
  `runs/signoff.csv` is unchanged.
- release-1.5.1: `make signoff SIGNOFF_ARGS=--release` on a clean clone of
  fb5bf58 (9b014cf with a change to the memory log only) with an empty
  build folder, after `scripts/install_packages.sh`
  (`runs/release-1.5.1.rst`).
- drc-extra-1.5: `make drc_extra` on the release-1.5 GDS, whose content the
  release-1.5.1 GDS repeats.
- The drop analysis reruns of `runs/ir-rise.rst`.
- `doc/integration.rst`, section 17, is the notice to chip integration.

What changed:

- `pseq_pg.v` holds every cell with a device in the PDK's CDL, read from the
  CDL by `scripts/cdl_devices.py`: 202,663 instances, the 154,585 decaps
  included, where release 1.5's held 48,078 and no decap. Only
  `sg13g2_fill_1` and `sg13g2_fill_2` have no device. `pseq.v` holds every
  cell with a signal pin and is unchanged. `make check_views` compares both
  with the database instance by instance, and `make check_views_damaged`
  sees a copy of `pseq_pg.v` without one decap fail.
- `scripts/install_packages.sh` installs what the build calls from Debian's
  packages and names what is missing; release 1.5 rebuilt on a new machine
  only after `pdftotext` was installed by hand. `make ci` now runs the decap
  report and its fault.
- `make signoff` runs at most two whole sign-off configurations at once,
  which held release-1.5.1 at 30.7 GiB against 39.8 GB with three.
- The PDK's extra DRC rules ran on the GDS: 862 rules, 0 markers, 3,082 s.
- The sign-off's worst VDD drop rose with the decaps (0.356% to 0.512% at
  100 MHz) because its solver joins a rail's halves through the few
  nanometres where the supply fingers of two cells on opposite sides of it
  overlap, and the decaps multiplied such slivers; at `_34960_` a 5 nm
  overlap becomes 38 ohm in series with a 99 um dead end. The rail and its
  vias are identical to release 1.4.1's. The same analysis with the decaps
  drawn as fill gives 0.361% (`runs/ir-rise.rst`). The sign-off's figures
  stand.
- The finishing step's antenna and slack stops (`make final_antenna_fault`,
  `make final_slack_fault`), the pin-class sum of `make macro_pin_power`
  (`make macro_pin_power_fault`) and the metal-only stage's instance check
  on a flipped and a resized cell were seen to fail on bad inputs.

No figure of the sign-off moved against release 1.5 (record-1.5.1 against
record-1.5): setup +1.293 and +0.153 ns, hold +0.094 ns, power 61.32 and
76.25 mW, VDD drop 0.512% and 0.638%, 48,063 placed cells.

## Release 1.5

The figures of this release come from commit a25de23 and from these runs:

- record-1.5: `make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record`
  on the working checkout at a25de23, whose figures are the `pseq`,
  `pseq_125`, `pseq_eco` and `pseq_eco_125` rows of `runs/signoff.csv`.
- release-1.5: `make signoff SIGNOFF_ARGS=--release` on a clean clone of
  d7da80a with an empty build folder (`runs/release-1.5.rst`).
- decap trials on the release-1.4.1 layout (`runs/decap-cause.rst`) and
  capture-1.4.1 (`runs/capture-power.rst`).
- `doc/integration.rst`, section 16, is the notice to chip integration, and
  Purus-PSEQ Specification, sections 10.1 and 10.2, give the rules.

What changed:

- Decap cells (`sg13g2_decap_8`, then `sg13g2_decap_4`) fill every free
  run of sites that holds one, and plain fill only the rest. Added after
  routing, as the stock fill step does, decaps broke M1.b against 4,677
  nets' wires (28,020 markers, all against routed wires,
  `make decap_trial DECAP_TRIAL=forced`); the router's own fill step kept
  decaps off its wires and so held a fifth less. They now go in after the
  global-routing stage's last legalization and ahead of detailed routing,
  and the finishing step refills after its repairs and routes again the
  nets beside decaps placed anew.
- The finishing step repairs the capture mode too, to a 0.35 ns margin at
  its own extraction, since the `scan_en` branch to bank 0's BIST enable
  missed sign-off by 2 ps at 8.0 ns once the wires went round the decaps.
  It ends with the antenna check and its own slack, and stops on a miss.
- `make decap_report` gives 5.83 nF of decap (gate area from the kit's
  layout, oxide from the SG13G2 Process Specification, section 2.16),
  13.8 times the switched capacitance of 125 MHz playback (bar 10) and 7.2
  times that of the worst capture cycle, with a map of 200 um tiles
  (`runs/decap_ratio.png`). Four tiles at the fail-log SRAMs fall under 3
  in capture; none holds the dictionary state, the aligners or the south
  flops, so no placement was padded. It is a first-order charge estimate,
  not a dynamic drop analysis. Seen failing: `make decap_report_fault`.
- `make capture_power_grades`: 32 random patterns on the final netlist.
  The worst capture cycle draws 116.4 mW at 10.0 ns and 145.4 mW at 8.0 ns,
  with a static drop of 0.687% and 0.859% on VDD against 1.6%; shift with
  random data draws 21.3 mW against the flush's bound of 34.2 mW. Seen
  failing: `make capture_power_fault_window` and
  `make capture_power_fault_activity`.
- The surviving mutant (`captured_valid` of the vector memory never reset)
  is answered by `make captured_valid_proof`, which proves the reset
  synchronizer's two edges and that the block's ports do not see the
  missing reset; `make captured_valid_proof_fault` sees a one-stage
  synchronizer and a wrong `captured_valid` rejected (Purus-PSEQ Test
  Scripts, section 11). Both run in CI. The sign-off's mutant report still
  counts it as a survivor, since its own proof does not decide it on a
  design of this size.
- The plan was reviewed before the layout changed (findings V1 to V11 in
  `doc/design_review.rst`).

What moved against release 1.4.1 is given in the following table
(record-1.4.1 and record-1.5).

| Figure | Release 1.4.1 | Release 1.5 |
|---|---|---|
| Decap | none, 165,442 fill cells | 143,524 decap_8 and 11,061 decap_4, 5.83 nF; 24,839 fill cells |
| Metal1 signal wire | 161,743 um | 50,569 um |
| Setup, 125 MHz, capture / function | +0.145 / +0.277 ns | +0.153 / +0.277 ns |
| Setup, 100 MHz, capture / function | +1.285 / +1.348 ns | +1.293 / +1.725 ns |
| Hold, both parts | +0.096 ns | +0.094 ns |
| Playback power, 100 / 125 MHz | 61.10 / 76.01 mW | 61.32 / 76.25 mW |
| BIST power, 100 / 125 MHz | 83.64 / 104.48 mW | 83.82 / 104.67 mW |
| VDD drop, playback 100 / 125 MHz | 0.356 / 0.444% | 0.512 / 0.638% |
| VDD drop, BIST 100 / 125 MHz | 0.426 / 0.532% | 0.581 / 0.726% |
| Capture power, worst, 100 / 125 MHz | not analysed | 116.4 / 145.4 mW, drop 0.687 / 0.859% |
| DRC, 100 MHz part's run | 1,386 s | 1,652 s |
| Hold buffers | 2.44% of cell area | 2.43% |
| Clock mean / spread, `pat_clk` registers, slow | 1.770 / 0.272 ns | 1.775 / 0.266 ns |

The chains, the spare list and the abstract's pins are unchanged. The
sign-off's worst VDD drop rose at the same cell with the grid unchanged;
the project's own analysis with the same powers moved from 0.397% to
0.407%. Release 1.5.1 found the cause in the sign-off solver's model of the
decaps' pins (`doc/integration.rst`, section 17.3).

## Open items

- At the 125 MHz grade a streamed pattern must average at most 3.5 bytes a
  vector over a bank, against 4.4 at 100 MHz, because the host link keeps
  its 62.5 MHz clock. The link takes one word in every host cycle at 8.0 ns
  and at least 8 words in 9 host cycles at 10.0 ns, which over a bank load
  is 3.99 and 4.43 bytes a pattern cycle, so the 125 MHz limit keeps 12% of
  margin. These rates are derived (specification, sections 4.4 and 13.4),
  not measured by a test. The testbench's streaming run has a host that is
  paced below the link's rate and takes 8 words in 9 host cycles as its
  threshold at both periods. At 8.0 ns it streams 3, 4 and 8 bytes a vector,
  so the limit of 3.5 bytes is not streamed at that grade.
- The 125 MHz part keeps a thin setup margin at the slow corner: +0.241 ns
  on the bank read from bank 0 into `bank_capture[0][51]`, in function,
  capture and BIST, whose slack follows the SRAM lead (0.730 ns, at least
  0.6 ns held by the clock report, release-1.6.1).
- The `host_clk` registers lie 0.066 ns after the `pat_clk` registers'
  mean at the slow corner (release-1.6.1), within the window of 0.1 ns. The
  finishing step can only take out or resize the delay cells that the tree
  stage put in, and on this layout the one cell it kept leaves that gap.
- The mends of release 1.6 are tested at zero delay. The SRAM input rule and
  `memory_reset` run on the RTL only, in `make macro_probe_runs`, because
  the sign-off's bench may not bind the probes into the design, so its gate
  simulation does not judge them. No simulation with the macros' timing
  checks and the SRAM clock lead was run, and the bench never produces the
  third `host_clk` edge that a `pat_rst_n` fall inside an edge's setup window
  allows. The drain timing check allows one cycle either way where the
  documents leave the release cycle open, and after a reset it cannot see a
  hold of under about 20 cycles, since the link opens later than that.
- The trial global route of the release-1.6 placement ends with no overflow
  over the adjusted capacity (CI's `make groute_check` on 1c20730), where
  the release-1.4 placement ended 3 tracks over, so `signoff/pending` no
  longer lists it. The routed layout has no overflow and no DRC marker.
- In capture, the 953 `host_clk` scan selects and gate test inputs take
  `scan_en` across from the pattern clock's budget, so they have the
  crossing bound of one pattern period of the grade and no hold check. The tester must keep `scan_en`
  steady for one `host_clk` period around a `host_clk` capture pulse.
- The spare flops are not scan flops, so a change that uses one adds a
  register that scan does not observe. The metal-only stage was tested on
  one planted change, in `host_clk`, whose paths keep their slack at both
  grades; no `pat_clk` change was planted. Its instance check stops a
  moved, a flipped and a resized cell (`make eco_refusals`).
- OpenROAD's extraction, which sign-off runs, read one routed tie net in
  pieces that routing and LVS saw whole. The finishing step now routes such
  a net again, and the metal-only stage stops on one.
- The aligner's eight gates are the write enables of its entries, so the
  open-gate check leaves them real, and only the bench covers their
  enables. The gate checks run at zero delay on the edges that the bench
  reaches, and the list of gated registers in `tests/gate_groups.sv` must
  follow every change of the gates.
- The host clock is balanced to the pattern clock at the slow corner only
  (0.066 ns apart at slow, 0.023 ns at fast, release-1.6.1).
- Signals cross the macros on Metal5, which the plan meant to avoid. The
  route is clean and the macros' own Metal5 grid connects, but the top-level
  integration must know it.
- The placed count is 46,711 cells, 1,638 of them spares in 117 groups,
  against the planned 30,000 (release-1.6.1). The aligner
  and the expect buffer take about twice their estimates.
- The whole run leaves the kit's extra DRC rules out, as a release does at
  this size. They passed in a separate run on the release-1.5 GDS with its
  154,585 decaps (drc-extra-1.5, `make drc_extra`, 862 rules, 0 markers,
  3,082 s), as they had on the 1.0 to 1.4 GDS, and were not run on the
  release-1.6 or release-1.6.1 GDS. The density rules were not run, because the layout has no
  metal fill; the chip's fill must cover the block.
- The SRAM power rests on counted accesses and the typical Liberty only, and
  the drop analysis is static and averaged over each window. Shift power is
  an upper estimate from a flush (34.1 mW, release-1.6.1). Capture power and
  its drop come from the project's own analysis of 32 random patterns at
  zero delay (120.1 and 150.1 mW at the worst, release-1.6.1), not from the
  tester's patterns, and a pattern
  set can enable more SRAM ports in one capture than random data did
  (estimated in `runs/capture-power.rst`). The drop within a cycle is not
  analysed. The decap figure is a charge estimate, not a dynamic drop
  analysis.
- The sign-off's drop solver joins a rail's halves through the few
  nanometres where the supply fingers of two cells on opposite sides of it
  overlap, and the decaps multiply such slivers (`runs/ir-rise.rst`, on the
  release-1.5 layout, whose worst drop was 0.512% at 100 MHz). On the
  release-1.6.1 layout the worst drop is 0.375% and 0.468% in playback and
  0.465% and 0.581% in BIST, at the clock buffer `clock_tree_pat_clk_2_388`;
  it was not traced, and the figures stand as the command gives them.
  `make macro_pin_power` splits the macros' share by pin class, and its sum
  must be within 10% of the power check's figure from the same activity.
  It fails with the data inputs left out (`make macro_pin_power_fault`), but
  a missing class under 10% of the figure would pass.
- The slow and fast parasitics, and the timing views made from them, are
  estimates: capacitance is scaled by the kit's extraction corners and
  resistance stays nominal. The views give the `tg_edge_in` pins too little
  setup once their input slew exceeds about 0.3 ns.
- The mutant runs of release-1.6.1 caught 29 of 30 and 18 of 20 at both
  grades, against the bars of 85% and 70%, each draw with one mutant set
  aside. The drain counter's bit 4 inverted, a survivor of record-1.6, is
  now caught by the drain test. Three survive: the memory reset's scan
  bypass inverted is invisible at the ports and fails `make
  macro_probe_fault`; `captured_valid` never reset and the engine's log
  term in `record_done` stuck at 1 change nothing, as `make
  captured_valid_proof` and `make record_done_proof` prove on the RTL.

## Build and test

On a new machine, `scripts/install_packages.sh` comes first. It installs
from Debian's packages what the build calls and the machine may lack
(`pdftotext` from poppler-utils for the decap report, `/usr/bin/time` for
the stock flow, `patch`, `git`, `tcl`, `z3`, `rumur` and a few more), and
then checks every program and installed tool that the build calls, naming
the package or tool that is missing. It needs root for the installs;
`--check` only checks, and `make signoff` and `make ci` run that check
first. `.ci/run` calls it.

The test command is `make ci`. It first checks the packages and tools, then
runs the sign-off command on the design description, the testbench (twelve runs, without the SRAM probes), coverage and mutants at both
grades, the streaming run forced above the link's rate, the formal proofs of
the record fetch, of the vector memory's `captured_valid` and of the host
engine's `record_done` with their damaged copies, the RTL test of the SRAM hold, the open-gate bench runs, and
every bench test with the SRAM probes and their damaged copy
(Purus-PSEQ Test Scripts, section 12), then synthesis,
floorplan, scan insertion and placement with their checks, a trial global
route that must end with no overflow unless one is listed, the equivalence
of the placed netlist with the RTL, and the early sign-off of the
constraints. It then builds the final layout, holds the committed chain
definition equal to the one traced on it, sees the finishing step's last
antenna and slack stops fire on damaged copies, shifts all 16 chains of the
final netlist with every SRAM enable held low, and runs the capture power on
eight patterns and the decap report and its fault on the final layout, with
each part's playback power from the sign-off command's power check alone.
Those figures are CI's, not the record's.

A release is built by `make signoff SIGNOFF_ARGS=--release` from a clean
checkout after the install step, with nothing else on the machine. A
release run compares the main figures with `runs/signoff.csv` and may not
write it, so a layout that moves a figure past the record's bound has its
parts' rows written first, by `signoff run ... --only ... --record` on that
layout, and committed; `ECO_SIGNOFF_ARGS=--record` lets the metal-only
stage's two sign-offs, which are not the release, write theirs. It
rebuilds the layout and runs both parts' sign-off side by side, then the
metal-only stage's two sign-offs side by side beside the power and drop
runs of BIST, with every own step. `SIGNOFF_SIDE_BY_SIDE` sets how many
whole sign-off configurations run at once: 2 by default, since 3 at once
reached 39.8 GB of the machine's 47 GB. A whole sign-off run needs the
following, measured with `scripts/memory_watch.py` sampling every 10 s
(`runs/release-1.5.1.rst`, `runs/release-1.6.rst`, `runs/release-1.6.1.rst`).

| Need | Release run |
|---|---|
| Cores | 15; the two parts run at six threads each, the stage's two sign-offs at four, the BIST runs at eight |
| Memory | 30.0 GiB of the machine's 47 at the peak in final-1.6.1, while both parts run their DRC side by side; 30.7 GiB in release-1.5.1, while the metal-only stage's two sign-offs ran their DRC and LVS |
| Disk | 13 GB for the build folder (release-1.5.1, final-1.6.1) |
| Time | 189 minutes in final-1.6.1, of which the metal-only stage's two sign-offs took 94 after both parts; 101 minutes in release-1.5.1 |

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, placement, stitching, floorplan and placement checks |
| `make final` | clock trees, routing, repair on the routed database, fill and GDS |
| `make final_antenna_fault` | the finishing step's last antenna check on the final database with a repair diode taken off, passing only when it stops |
| `make final_slack_fault` | the finishing step's last slack check with the pattern clock cut to 6.0 ns, and again with its hold uncertainty at 1.0 ns, passing only when it stops on each |
| `make groute` | trial global route after placement and its congestion report |
| `make groute_check` | the trial global route, failing on any overflow that `signoff/pending` does not list |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make scan_shift` | shift simulation through all 16 chains of the placed netlist, or of the final netlist with `SCAN_STAGE=final`, requiring every SRAM enable low; `make signoff` runs the final one |
| `make scan_shift_swapped` | the final shift with two neighbouring cells of the chain definition swapped, passing only when the testbench reports those two cells |
| `make scan_shift_gate_closed` | the final shift with one clock gate's test input tied low, passing only when the shift fails at the flops behind that gate |
| `make sram_hold_rtl` | every SRAM enable low on every shift cycle of the RTL |
| `make gate_check` | every bench run of `design.json`, and memory_reset, with the SRAM probes and the new clock gates open, failing where a register behind a closed gate changes |
| `make gate_check_fault` | the open-gate check on a copy with one gate closing too early, passing only when the check fails there |
| `make xcheck` | four-state simulation: no control output unknown after each reset |
| `make fetch_equiv` | formal proof that the record fetch equals release 1.3's at its ports in every cycle from reset (`tests/README.rst`, section 8) |
| `make fetch_equiv_fault` | the same proof on a copy whose selects are not reset at a halt, passing only when it fails with a trace |
| `make own_checks` | hold-buffer area, supply taps, TopMetal2 spacing, clock slew, spare cells |
| `make spare_report` | spare groups of the final layout: count by cell, share of the standard-cell area (1% to 3%), every register within 200 um of a whole group, ties and hold; writes the spare list |
| `make spares_view` | copies the spare list that `make final` writes to `views/pseq_spares.csv` |
| `make spare_picture` | the spare groups and their reach over the final placement |
| `make scan_enable_slack` | capture-mode setup and hold from the `scan_en` port to every scan select and clock-gate test input, one corner a session, at both grades |
| `make eco_metal ECO=eco/NAME` | a metal-only change on a copy of the routed release database, into `build/eco/NAME` |
| `make eco_checks` | the planted change and every check of the stage: refused changes, layers under Metal1, chains, equivalence both ways, the changed layout's sign-off at both grades (`signoff/pseq_eco.toml`, `signoff/pseq_eco_125.toml`) and the slack of its endpoints |
| `make eco_paths` | worst setup and hold slack of the planted change's endpoints in every mode and corner of both sign-off runs of the change |
| `make macro_probe_runs` | every bench test, memory_reset included, alone at 10.0 and 8.0 ns with the SRAM input probes that the sign-off's bench may not bind |
| `make macro_probe_fault` | memory_reset with the probes on a copy whose reset moves a write in flight and on one whose memory reset takes its scan bypass, passing only when each fails on the SRAM input rule |
| `make stream_forced_rate` | the bench's streaming run at 8.0 ns with its within-rate pattern forced to 4 bytes a vector, passing only when that pattern underruns |
| `make handoff` | GDS, LEF, Liberty and SPEF a corner, netlists, SDC by mode, chain definition |
| `make check_views` | the hand-off views held to the routed database: timing against flat timing at each corner within 20 ps at each grade's period (`CHECK_GRADES=125` for one), abstract pins against the DEF, netlists against the instances |
| `make check_views_damaged` | the view check on eight damaged copies, passing only when each fails for its own damage |
| `make clock_report` | late clock arrivals at the registers and SRAM clock pins of each tree at every corner, held to the clock targets of the specification, section 7.2 |
| `make tap_currents` | current of each supply tap in a sign-off run's IR analysis |
| `make shift_power` | power of the final netlist during scan shift, from a simulated flush |
| `make macro_pin_power` | the macros' share of the shift power by pin class |
| `make macro_pin_power_fault` | the same with the data inputs left out of the class sum, passing only when the comparison with the power check alone fails |
| `make capture_power GRADE=100` | random loads and captures on the final netlist: power of every capture cycle, the worst cycle's instance powers and its static drop on both rails against the specification's limit, and shift power with random data; `GRADE=125` at 8.0 ns, `capture_power_grades` for both (`runs/capture-power.rst`) |
| `make capture_power_fault_window` | the window cut with the capture edges moved one capture period late, passing only when it fails for a window without an edge |
| `make capture_power_fault_activity` | the capture power on a dump thinned to part of the pins, passing only when it fails on the pin cover |
| `make capture_power_ci` | eight patterns at the 100 MHz grade on the hand-off typical SPEF, and both fault runs, for the landing checks |
| `make decap_report` | the block's decap against the switched capacitance of playback and the worst capture cycle at both grades, failing under 10 times at 125 MHz playback, and the 200 um tile map (`runs/decap_ratio.png`) |
| `make decap_report_fault` | the decap report on the final DEF without its decaps, passing only when it fails for that |
| `make decap_report_ci` | CI's decap report and its fault, after each part's power check alone and `make capture_power_ci` |
| `make decap_trial DECAP_TRIAL=post_route\|forced\|pre_route` | one decap arrangement on a routed database and the sign-off DRC of its GDS, with `make decap_markers` tracing each M1.b marker (`runs/decap-cause.rst`) |
| `make captured_valid_proof` | the proof that the vector memory's `captured_valid` needs no reset, with the release rules of the edge-asserted memory reset (Purus-PSEQ Test Scripts, section 11) |
| `make captured_valid_proof_fault` | the same proof on a one-stage synchronizer, a wrong `captured_valid` and an edge-asserted synchronizer that asserts at once, passing only when each fails with a trace |
| `make record_done_proof` | the proof that the host engine's `record_done` is unchanged with its log term stuck at 1 (Purus-PSEQ Test Scripts, section 13) |
| `make record_done_proof_fault` | the same proof on an engine whose flush keeps `record_upper`, passing only when it fails with a trace |
| `make signoff` | rebuild to GDS, the whole sign-off run of both parts (`signoff/pseq.toml`, `signoff/pseq_125.toml`), power and IR drop in BIST at both grades, macro power, scan shift on the final netlist, capture power and drop at both grades, the SRAM hold, clock-gate and SRAM probe tests, hand-off views and their check, the clock report, the `scan_en` slack in capture, every own check, and the metal-only stage's checks beside them |
| `make drc_extra` | the sign-off DRC with the kit's extra rules switched on (about 50 minutes at four threads) |
| `make chains_view` | copies the chain definition that `make final` writes to `views/pseq_chains.stil` |
| `make macro_accesses` | access trace of every SRAM port in the workload and BIST tests on the RTL |
| `make macro_power` | macro power from the traced accesses and the typical Liberty against the sign-off power runs, failing where the configured `macro_mw` falls short; `GRADE=125` for the 125 MHz part |
| `make record_check` | after a recording run, each part's setup slack in `runs/signoff.csv` as its report gives it |
| `make model` | the Murphi models of bank ownership and the fail log (needs `rumur` from Debian) |
| `make handoff_compare` | the hand-off views against an earlier release's in `build/handoff-1.1` or `HANDOFF_BEFORE`, failing if the abstracts differ, with the port figures side by side |
| `make ci` | the landing checks |

The project needs these installed tools: the `signoff` command, which is the
project's sign-off, the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP
SG13G2 kit at `$PDK_ROOT`, Verilator, Yosys, OpenROAD and KLayout. Every
command, option and message of the four project tools stays in `tools/`.

## Hand-off Views

`make handoff` builds every view from the final routed database into
`build/handoff/`, as given in the following table.

| View | File | How it is made |
|---|---|---|
| Layout | `pseq.gds` | copy of the merged final GDS, pins on the metal and pin datatypes |
| Abstract | `pseq.lef` | written from the final database, supply pins cut to the ten TopMetal2 taps, every layer obstructed |
| Timing views | `pseq_slow_1p08V_125C.lib`, `pseq_typ_1p20V_25C.lib`, `pseq_fast_1p32V_m40C.lib`, and `pseq_125_<corner>.lib` of the 125 MHz part | one session a corner with that corner's libraries and SPEF, from the functional constraints without driving cells, at each grade's period |
| Parasitics | `pseq_<corner>.spef` | extracted from the final database with the kit's reference rules, capacitance times 1.12 (slow) and 0.88 (fast) |
| Netlist | `pseq.v` | final database with scan and BIST, every cell with a signal pin (decap and fill cells left out) |
| Netlist with supplies | `pseq_pg.v` | every cell with a device in the PDK's CDL, decaps included, with VDD and VSS (fill cells left out) |
| Constraints | `pseq_func.sdc`, `pseq_shift.sdc`, `pseq_capture.sdc`, `pseq_bist.sdc`, and `pseq_125_<mode>.sdc` of the 125 MHz part | each mode read on the final database at all three corners and written out flat at its grade's period |
| Chain definition | `pseq_chains.stil` | STIL ScanStructures of the 16 chains, traced on the final database |
| Checks | `SHA256SUMS`, `figures.txt` | checksums, and port figures read back from the timing views |

`make check_views` holds them to the database (`doc/integration.rst`,
section 2.1).

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | specification: record format, playback, burst rule, compare, packets, clocks, resets, test, floorplan, power, budgets, outline, speed grades |
| `doc/interface.rst` | ports, registers, TAP registers, and the outcome where requests meet |
| `doc/integration.rst` | hand-off views, outline, taps, clocks, chains and BIST for chip integration, and the notices of releases 1.1 to 1.5.1 |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `model/README.rst` | the protocol models and what they leave out |
| `tests/README.rst` | the scan-shift, SRAM hold, four-state and clock-gate tests |
| `runs/README.rst` | the table of layout runs and their records |
| `views/pseq_chains.stil` | the chain definition that the tester program loads, generated by `scripts/scan_chains.tcl` from the final routed database |
