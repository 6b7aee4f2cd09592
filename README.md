# Purus-PSEQ

Purus-PSEQ is the compressed pattern sequencer of a 64-channel tester pin
controller. It reads compressed records from four 1024 x 64 vector-memory
banks, rebuilds the 256-bit drive and expect word of all 64 pins every cycle
of the pattern clock from eight 256 x 32 dictionaries, and sends it to the pin
electronics. One layout is signed off as a 100 MHz part and as a 125 MHz
part. The comparator return is compared after a programmable
round trip, and fails are counted per pin and logged into three 512 x 32
two-port macros. A 64-bit host link loads memories and reads results in band,
a 160-bit edge-placement bus passes through two register stages, and full
scan, March C- memory BIST and an IEEE 1149.1 TAP complete the block. It is
one flat level, `pseq`, in IHP SG13G2, with 15 SRAM macros.

![Routed layout](runs/layout.png)

**Status: release 1.4.1.** One layout, closed at an 8.0 ns pattern
period, is signed off as a 100 MHz part and as a 125 MHz part: both give
SIGNOFF PASS, with the testbench, gate simulation, coverage and mutants at
each part's period, and so does the metal-only stage's changed layout at
both grades. Release 1.4.1 changes only the testbench's streaming run,
which now follows the host link's rate at the bench's period, and adds the
stage's sign-off at 125 MHz. The layout is release 1.4's.

From a clean checkout, `make signoff SIGNOFF_ARGS=--release` rebuilt the
layout to GDS and gave SIGNOFF PASS for
the 100 MHz part and for the 125 MHz part (32 checks passed each) and for
the metal-only stage's changed layout at both grades (31 each), and every
one of the 25 own steps passed, in 66 minutes.

## Release 1.4.1

The figures of this release come from commit 8ee3c89 and from these runs:

- record-1.4.1: `make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record`
  on the working checkout at 8ee3c89, whose figures are the `pseq`,
  `pseq_125`, `pseq_eco` and `pseq_eco_125` rows of `runs/signoff.csv`.
- release-1.4.1: `make signoff SIGNOFF_ARGS=--release` on a clean clone of
  d910c22 with an empty build folder (`runs/release-1.4.1.rst`).
- The streaming limit of each grade is in Purus-PSEQ Specification,
  section 13.4, and `doc/integration.rst`, section 15, is the notice to
  chip integration.

Commits after d910c22 change documents only. In the release run the
stage's two sign-off runs take no release option, as in release 1.4
(`ECO_SIGNOFF_ARGS` is empty), and passed with their record checks.

What changed:

- The bench's streaming run takes the host link's rate from its pattern
  period (3.55 bytes a pattern cycle at 8.0 ns, 4.43 at 10.0 ns) and
  expects an underrun from every pattern above it. At 10.0 ns it is release
  1.4's run. At 8.0 ns the 4-byte pattern must underrun after its first
  bank, and a pattern at 3 bytes a vector must stream to its end. The diff
  of `tb/` against release 1.4 holds only this run
  (`runs/release-1.4.1.rst`, section 2).
- Seen failing: `make stream_forced_rate` (the within-rate pattern forced to
  4 bytes a vector at 8.0 ns underruns after 2,048 of 9,216 vectors) and the
  sign-off fault `underrun_never_set` in both parts.
- The 125 MHz part's four pending rows (bench, gate simulation, coverage,
  mutants) are gone.
- `signoff/pseq_eco_125.toml` signs off the changed layout with the 125 MHz
  limits, and `make eco_checks` runs it after the 100 MHz configuration,
  with `make eco_paths` reporting the changed endpoints at both grades
  (review finding G13).

What moved against release 1.4 is given in the following table
(record-1.4 and record-1.4.1). Every timing, layout, power and logic figure
of the Release 1.4 section stands.

| Figure | Release 1.4 | Release 1.4.1 |
|---|---|---|
| 125 MHz part | SIGNOFF OPEN (record), FAIL (release) | SIGNOFF PASS (record and release) |
| Bench at 10.0 / 8.0 ns | 16 of 16 / 15 of 16 | 16 of 16 / 16 of 16 |
| Gate simulation at 8.0 ns | 20 of 22 | 22 of 22 |
| Coverage at 8.0 ns | not judged | lines 99.62%, branches 98.99% |
| Mutants caught at 10.0 / 8.0 ns | 30 of 30 and 19 of 20 / not judged | 30 of 30 and 19 of 20 at both |
| Streaming at 8.0 ns | 4 bytes a vector underran (listed) | 4 bytes underruns as expected, 3 bytes streams 12,288 of 12,288 vectors |
| Metal-only stage, 125 MHz | not signed off | SIGNOFF PASS; changed endpoints setup 7.249 ns, hold 0.194 ns, as at 100 MHz |

## Release 1.4

The figures of this release come from commit a86f9c7 and from these runs:

- record-1.4: `make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record`
  on the working checkout at a86f9c7, whose figures are the `pseq`,
  `pseq_125` and `pseq_eco` rows of `runs/signoff.csv`.
- release-1.4: `make signoff SIGNOFF_ARGS=--release` on a clean clone of
  ca8c63c with an empty build folder (`runs/release-1.4.rst`).
- drc-extra-1.4: `make drc_extra` on the GDS of the release-1.4 build.
- The plan is Purus-PSEQ Specification, section 13, its review G1 to G13 in
  `doc/design_review.rst`, and `doc/integration.rst`, section 14, is the
  notice to chip integration. The worst path of each grade is in
  `runs/worst-paths-1.4.rst`.

The release-1.4 run took 50 minutes and gave SIGNOFF PASS for the 100 MHz
part (32 checks passed) and SIGNOFF FAIL for the 125 MHz part, whose only
failures were the four items then listed for its streaming run; 23 of the
24 own steps passed.

Commits between a86f9c7 and ca8c63c fix three own checks (the record check's
precision, the select assertion on unknown selects, the closed-gate test's
path through a delay cell) and documents; the synthesized netlist and the
layout are unchanged by them. Commits after ca8c63c add the formal proof of the record
fetch (`make fetch_equiv`, run on the same RTL after the release run, and a
landing check) and documents.

What changed:

- Constraints take the pattern period from `PATTERN_PERIOD_NS` (10.0 ns
  without it), and synthesis and layout close at 8.0 ns (`FLOW_PERIOD_NS`).
  `signoff/pseq_125.toml` includes the locked limits of the grade and runs
  every mode at 8.0 ns, with the bench at 8.0 ns. The link crossings and
  the reset bound follow the grade's period.
- RTL, each change with its reason from the release-1.3 layout timed at
  8.0 ns: the FIFO read pointer is held one-hot per byte lane (aligner
  bytes at -0.285 ns, 1.8 ns of decode and buffering ahead of the word
  select), and BIST compares the fail log from its read-data capture one
  cycle later (-0.204 ns). The cycle behaviour at the ports and the March C-
  count are unchanged; `make fetch_equiv` proves the record fetch equal to
  release 1.3's.
- Flow: cells that legalization would move far take their legal places
  before stitching, the stitcher rejoins dead-end strips, spare groups are
  topped up after the repair that follows the clock tree, the aligner's
  shift networks are padded, the finishing step keeps 0.2 ns of setup
  margin, and the SRAM lead's lower bound is 0.6 ns at the slow corner.
- Hand-off: constraints of every mode and timing views at both grades,
  held to flat timing at each grade's period by `make check_views`.
- The metal-only stage's planted change moved to the new spares (group 083)
  and its checks pass on the release-1.4 layout.

The targets of the release, measured on the record-1.4 layout, are given in
this table.

| Target | Limit | Release 1.3 | Release 1.4, 100 MHz | Release 1.4, 125 MHz |
|---|---|---|---|---|
| Setup, every mode, slow with OCV | not negative | +1.655 ns | +1.285 ns (capture) | +0.145 ns (capture), +0.277 ns (func, bist) |
| Hold, every mode, slow and fast | not negative | +0.103 ns | +0.096 ns | +0.096 ns |
| `scan_en` setup / hold, slow | not negative | +1.926 / +0.486 ns | +1.242 / +0.856 ns | +0.102 / +0.856 ns |
| `pat_clk` registers at slow | mean at most 1.8 ns, spread at most 0.331 ns | 1.709 / 0.281 ns | 1.770 / 0.272 ns | same layout |
| SRAM clock lead, slow / fast | 0.6 to 1.0 ns (0.4 up to 1.3) / at least 0.2 ns | 0.671 / 0.281 ns | 0.695 / 0.273 ns | same layout |
| `host_clk` against `pat_clk` at slow | within 0.1 ns | 0.006 ns | 0.053 ns | same layout |
| Playback power | at most 65.0 mW at 100 MHz | 59.51 mW | 61.10 mW | 76.01 mW |
| BIST power | | 82.48 mW | 83.64 mW | 104.48 mW |
| IR drop, playback / BIST (VDD) | 1.6% | 0.330% / 0.405% | 0.356% / 0.426% | 0.444% / 0.532% |
| Hold buffers | under 10% of cell area | 2.13% | 2.44% | same layout |
| Chains | 16, within one flop, lockup at each change, stitch at most 200 um | 448/447, 2 latches, 187.8 um | 456/455, 1 latch, 187.7 um | same layout |
| March C- on the final netlist | under 50,000 cycles | 10,370 | 10,370 | 10,344 |
| Spare cells | 1% to 3%, every register within 200 um | 2.41%, 191.2 um | 2.45%, 187.9 um (116 groups) | same layout |
| Trial global route | not above 1.3's 3 tracks | 3 tracks | 3 tracks (listed) | same layout |
| Die, abstract | unchanged | 2,850 x 1,790 um | unchanged, abstract identical to 1.3's | same layout |
| Standard cells | | 45,214, 812,412 um2 | 48,079, 843,170 um2 | same layout |
| DRC, LVS | pass | pass | pass | pass |
| Metal-only stage | all checks pass | pass | pass (`make eco_checks`) | not signed off at 125 MHz (signed off in 1.4.1) |
| Locked bench | passes | passes | passes | streaming run fails at 8.0 ns (listed; fixed in 1.4.1) |

## Release 1.3

The figures of this release come from commit 09888ac and from these runs:

- release-1.3: `make signoff SIGNOFF_ARGS=--release` on a clean clone of
  09888ac with an empty build folder (`runs/release-1.3.rst`).
- record-1.3: `make signoff SIGNOFF_ARGS=--record` on the same layout,
  whose figures are the `pseq` and `pseq_eco` rows of `runs/signoff.csv`.
- The trial-route runs are in `runs/trial-route-1.3.rst`, and
  `doc/integration.rst`, section 13, is the notice to chip integration.
- drc-extra-1.3: `make drc_extra` on the GDS of the same layout.

The release run took 47 minutes on 8 cores, and its final DEF, chain
definition and spare list equal record-1.3's. Commits after 09888ac change
documents only.

What changed:

- Spare cells (Purus-PSEQ Specification, section 8.6): 110 groups of two
  NAND2, two NOR2, an AND-OR, a MUX2, two inverters, a BUF8, a resettable
  flop and an antenna diode, with three tie cells, one group for every 80
  registers of each floorplan band and more where a register would lie
  farther than 170 um. They are inserted after global placement, fixed and
  marked do-not-touch, tied low through tie cells, and kept off the clock
  trees and out of the chains. `views/pseq_spares.csv` lists them for a
  later change, and `runs/spare_groups.png` shows them.
- Metal-only changes (specification, section 8.7): `make eco_metal` runs a
  change file on a copy of the routed release database, and `make
  eco_checks` tests the stage on a planted change (`eco/test_spare`), which
  is a test and not part of the release.
- `scan_en` in capture (specification, section 8.3): the capture mode times
  `scan_en` from its port budget, closing review finding C1.
- The record-fetch FIFO is padded in placement, which takes the trial
  route from 17 to 3 tracks over, and the upper clock-tree levels are
  refined so that no subtree hangs far from its registers (specification,
  section 7.2). Hold is repaired on the routed layout to a 0.1 ns margin.
- The review of the change, given only the requirements, the specification
  and the plan, found twelve faults (S1 to S12 in `doc/design_review.rst`).

The targets of the release, measured on the record-1.3 layout, are given in
this table.

| Target | Limit | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Spare cells | 1% to 3% of the standard-cell area | none | 2.41%, 1,540 cells in 110 groups (`make spare_report`) |
| Register to a whole spare group | at most 200 um | none | 191.2 um at most (`make spare_report`) |
| `pat_clk` registers, mean at slow | at most 1.8 ns | 1.650 ns | 1.709 ns |
| `pat_clk` registers, spread at slow | at most 0.331 ns | 0.218 ns | 0.281 ns |
| SRAM clock pins ahead of the registers | 0.4 to 1.0 ns at slow, 0.2 ns at fast | 0.694 / 0.276 ns | 0.671 / 0.281 ns |
| `host_clk` registers against `pat_clk` at slow | within 0.1 ns | 0.050 ns after | 0.006 ns after |
| Playback power | at most 65.0 mW | 59.29 mW | 59.51 mW |
| `scan_en` slack in capture, setup / hold | not negative | not timed | 1.926 / 0.486 ns slow, 4.136 / 0.241 ns fast (`make scan_enable_slack`) |
| Trial global route | no overflow | 17 tracks | 3 tracks, listed open |
| Metal-only stage on the planted change | base layers equal, LVS, equivalence, sign-off | none | all pass (`make eco_checks`) |

## Release 1.2

The figures of this release come from commit 616bcdb and from these runs:

- release-1.2: `make signoff SIGNOFF_ARGS=--release` on a clean clone of
  616bcdb with an empty build folder (`runs/release-1.2.rst`).
- record-1.2: `make signoff SIGNOFF_ARGS=--record` on the same layout,
  whose figures are in `runs/signoff.csv`.
- The cause of the old clock latency is recorded in `runs/clock-cause.rst`,
  and `doc/integration.rst`, section 12, is the notice to chip integration.

Commits after 616bcdb change documents, the trial-route check and the clock
tree script's comments and unused procedures. A build at the later script
gave a final DEF and chain definition identical to release-1.2's.

What changed:

- Clock gating (Purus-PSEQ Specification, section 8.5): 89 gates in front
  of 3,297 flops that hold through a load enable for most of playback. Each
  register keeps its own load enable, and each gate's enable is implied by
  it, which `make gate_check` shows on every bench run and `make
  gate_check_fault` shows failing on a gate that closes early. Every gate
  opens on `scan_en`, which `make scan_shift_gate_closed` shows failing on a
  gate whose test input is tied low.
- Clock distribution (specification, section 7.2): every register tree is
  built by the project's script with eight loads to a buffer and a trunk
  from its port, the SRAM clock pins have a tree of their own that leads
  the registers without any delay in the register tree, and the tree
  builder only keeps the trees (`runs/clock-cause.rst` gives the cause).
- The review of the change, given only the requirements, the specification
  and the plan, found seven faults (C1 to C7 in `doc/design_review.rst`).
  Six are fixed. C1, the sign-off modes' case analysis on `scan_en`, is as
  in releases 1.0 and 1.1 and listed under open items.

The targets of the release, measured by `make clock_report` on the record-1.2
layout and by the power check of record-1.2, are given in this table.

| Target | Limit | Release 1.1 | Release 1.2 |
|---|---|---|---|
| `pat_clk` registers, mean at slow | at most 1.8 ns | 2.494 ns | 1.650 ns |
| `pat_clk` registers, spread at slow | at most 0.331 ns | 0.331 ns | 0.218 ns |
| SRAM clock pins ahead of the registers | 0.4 to 1.0 ns at slow, 0.2 ns at fast | 0.717 / 0.246 ns | 0.694 / 0.276 ns |
| `host_clk` registers against `pat_clk` at slow | within 0.1 ns | 0.095 ns after | 0.050 ns after |
| Playback power | at most 65.0 mW | 71.66 mW | 59.29 mW |

Releases 1.0 and 1.1 are rebuilt from their own commits. A checkout of
b69f603 builds and signs off release 1.0 with `make signoff`, and a checkout
of 34fa47b builds release 1.1 with `make eco_final` and signs it off with
`make signoff` (the ECO on the 1.0 layout, with the patches of its `eco/`
folder). `make handoff_compare` compares the views of this checkout with
those of an earlier release copied into `build/handoff-1.1`.

## Release 1.1

The figures of this release come from commit 3e352b6 and from these runs:

- release-1.1: `make signoff SIGNOFF_ARGS=--release` on a clean clone of
  3e352b6 with an empty build folder. It rebuilt the 1.0 layout and the
  ECO, ran the whole sign-off of `signoff/pseq_sram_hold.toml` with the
  release bars (SIGNOFF PASS, 33 passed), the BIST power run and every own
  step, and built and checked the hand-off views, in 28 minutes
  (`runs/release-1.1.rst`).
- eco-record: `make signoff SIGNOFF_ARGS=--record` on the same layout,
  whose figures are the `pseq_sram_hold` rows of `runs/signoff.csv`.
- The ECO itself, its cause and its figures against release 1.0 are
  recorded in `runs/eco-sram-hold.rst`, and `doc/integration.rst`,
  section 11, is the notice to chip integration.

The commands in this section are those of commit 34fa47b. What changed:
while the TAP holds SCAN_MODE and `scan_en` is high, every
MEN, WEN, REN, BIST_EN, BIST_MEN, BIST_WEN and BIST_REN of the 15 macros is
held low (specification, section 8.4). Function, capture and BIST are those
of release 1.0, which `make rtl_equiv` proves on the 1.1 netlist against the
1.0 RTL with `scan_en` held at 0. The abstract and the chain definition are
identical to 1.0's, and no slack moved by more than 1 ps.

At commit 34fa47b, release 1.0 was still built by `make final` and `make
signoff RELEASE=1.0`. In the run 1.0-check, that gave SIGNOFF PASS with 31
passed and every own step passed, on a 1.0 DEF identical to release-1.0's.

## Release 1.0

The figures of this release come from commit b69f603 and from these runs.
A clean checkout of b69f603 with `make signoff SIGNOFF_ARGS=--release`
rebuilds and signs it off alone.

- release-1.0: `make signoff SIGNOFF_ARGS=--release` on a clean clone of
  b69f603 with an empty build folder. It rebuilt the layout, ran the whole
  sign-off with the release bars, the BIST power run and every own step,
  and built and checked the hand-off views (`runs/release-1.0.rst`).
- final-record: `make signoff SIGNOFF_ARGS=--record` on the same layout,
  whose figures are in `runs/signoff.csv`. The command refuses to record in
  a release run.
- The kit's extra DRC rules, run alone with `make drc_extra` on the GDS of
  final-bank-channel, whose DEF is identical to the release build's
  (`runs/signoff-bank-channel.rst`).

Signed off, for both parts and for the metal-only stage at both grades:
function (bench, coverage, mutants, gate simulation),
equivalence, clock-domain crossings, timing in the four modes at three
corners, electrical rules, placement, routing, antennas, power grid, static
IR drop over playback and over March C-, DRC on the kit's main rules and
LVS, the outline goal, the chain definition against its build, and the
project's own checks. What stays open is listed under open items.

## Targets

Each figure names the run that made it. The run records are under `runs/`,
and `runs/README.rst` holds the table of layout runs. The figures are the
100 MHz part's from record-1.4 unless a row names the 125 MHz part, whose
targets are in the Release 1.4 section (`runs/release-1.4.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector a cycle at 8 bytes a vector | 1000 vectors per 1000 cycles | record-1.4 (bench `+test=workload`) |
| March C- on 15 macros | under 50,000 cycles | 10,370 cycles (RTL), 10,344 at 8.0 ns | record-1.4 (bench `+test=bist`) |
| BIST and scan on the final netlist | pass | gate simulation of every bench run passes; shift through all 16 chains of the final netlist passes | record-1.4 (gatesim, `make scan_shift SCAN_STAGE=final`) |
| SRAMs idle in scan shift | no enable high | none of the 126 enable pins high in the shift of the RTL and of the final netlist | record-1.4 (`make sram_hold_rtl`, `make scan_shift`, bench `+test=scan_hold`) |
| Clock gating changes no register value | every register behind a closed gate holds | 89 gates checked on 11 bench runs; an early-closing gate fails the check | record-1.4 (`make gate_check`, `make gate_check_fault`) |
| Scan opens every gate | shift clocks every flop | shift passes; one gate's test input tied low fails the shift at its flops | record-1.4 (`make scan_shift`, `make scan_shift_gate_closed`) |
| `pat_clk` registers at slow | mean at most 1.8 ns, spread at most 0.331 ns | mean 1.770 ns, spread 0.272 ns | record-1.4 (`make clock_report`) |
| SRAM clock lead | 0.6 to 1.0 ns at slow, 0.2 ns at fast | 0.695 ns at slow, 0.273 ns at fast | record-1.4 (`make clock_report`) |
| `host_clk` against `pat_clk` at slow | within 0.1 ns | 0.053 ns | record-1.4 (`make clock_report`) |
| Playback power | at most 65.0 mW | 61.10 mW (76.01 mW at 125 MHz) | record-1.4 (power, goal `power_mw`) |
| Setup and hold, every mode, slow corner with OCV; hold also fast | no violation | setup +1.285 ns (slow, capture), hold +0.096 ns (fast), every mode, `scan_en` timed in capture; at 125 MHz setup +0.145 ns | record-1.4 (slack) |
| Static IR drop | 1.6% at the playback power (2% at 1.25 times) | 0.356% VDD, 0.321% VSS at 61.1 mW in playback; 0.426% VDD, 0.395% VSS at 83.6 mW in March C-; at 125 MHz 0.444% and 0.532% VDD | record-1.4 (ir, power; BIST run), SRAM power from counted accesses (`runs/power-window.rst`) |
| Die area | at most 5,150,000 um2 | 2,850 x 1,790 um, 5,101,500 um2 | record-1.4 (goals) |
| Core outline and start utilization | about 1.6:1 at 52% | 2,830 x 1,769 um, 1.60:1, 54.9% final | specification, section 12; record-1.4 |
| Trial global route after placement | no overflow | 3 tracks over on 3 gcell edges (listed in `signoff/pending`); the routed layout has none | CI step `trial-route` on the release-1.4 placement (`runs/release-1.4.rst`) |
| Signal layers, grid layers | Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | as required | floorplan check, sign-off routing |
| Supply taps | 5 TopMetal2 taps a rail, north and south | 5 a rail, interleaved, all 10 reachable from the edge | `make check_layout` (record-1.4) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | worst gap 5.000 um | `make check_tm2_spacing` (record-1.4) |
| Hold buffers | under 10% of cell area | 2.44% | `make check_layout` (record-1.4) |
| Scan chains | 16, lengths within one flop | 16 chains of 456 and 455 flops | floorplan check, chain tracer on the final database (record-1.4) |
| Lockup latch at each domain change | every change | 1 change, 1 latch, none after a synchronizer's first stage | floorplan check (record-1.4) |
| Scan stitch length | 200 um at most | longest 187.7 um, none over 200 um | floorplan check on the final DEF (record-1.4) |
| TAP selects scan and starts BIST | | passes | record-1.4 (bench `+test=tap`, `+test=bist`, `+test=scan_hold`) |
| Cells as placed | about 30,000 | 48,079 routed in 1.4, 1,624 of them spares (45,214 in 1.3) | record-1.4 |
| Hand-off views against the layout | within 20 ps | largest difference 15 ps at both grades (setup of `tg_edge_in[0]`, slow corner) | record-1.4 (`make check_views`) |
| Abstract of 1.4 against 1.3 | unchanged | the abstracts agree | record-1.4 (`make handoff_compare HANDOFF_BEFORE=build/handoff-1.3`) |

## Open items

- At the 125 MHz grade a streamed pattern must average at most 3.5 bytes a
  vector over a bank, against 4.4 at 100 MHz, because the host link's rate
  does not grow with the pattern clock (specification, section 13.4). The
  testbench's streaming run follows the link's rate of its period, so a
  rate between the two is tested at 10.0 ns only.
- The 125 MHz part keeps thin setup margins at the slow corner: +0.145 ns
  from `scan_en` to a bank's BIST enable in capture and +0.277 ns on the
  bank read, whose slack follows the SRAM lead (0.695 ns, at least 0.6 ns
  held by the clock report).
- The trial global route of the release-1.4 placement ends 3 tracks over
  the adjusted capacity on 3 gcell edges, at the north-west corner of
  dictionary 1 and the bank channel's north mouth (`signoff/pending`), as in
  release 1.3; the aligner's padding took it from 23. The routed layout has
  no overflow and no DRC marker.
- In capture, the 953 `host_clk` scan selects and gate test inputs take
  `scan_en` across from the pattern clock's budget, so they have the
  crossing bound of one pattern period of the grade and no hold check. The tester must keep `scan_en`
  steady for one `host_clk` period around a `host_clk` capture pulse.
- The spare flops are not scan flops, so a change that uses one adds a
  register that scan does not observe. The metal-only stage was tested on
  one planted change, in `host_clk`, whose paths keep their slack at both
  grades; no `pat_clk` change was planted. Its instance check was seen to
  stop a moved cell, but no flipped or resized cell was planted against it.
- OpenROAD's extraction, which sign-off runs, read one routed tie net in
  pieces that routing and LVS saw whole. The finishing step now routes such
  a net again, and the metal-only stage stops on one.
- The aligner's eight gates are the write enables of its entries, so the
  open-gate check leaves them real, and only the bench covers their
  enables. The gate checks run at zero delay on the edges that the bench
  reaches, and the list of gated registers in `tests/gate_groups.sv` must
  follow every change of the gates.
- The host clock is balanced to the pattern clock at the slow corner only
  (0.053 ns apart at slow, 0.028 ns at fast, record-1.4).
- Signals cross the macros on Metal5, which the plan meant to avoid. The
  route is clean and the macros' own Metal5 grid connects, but the top-level
  integration must know it.
- The placed count is 48,079 cells, 1,624 of them spares, against the
  planned 30,000. The aligner
  and the expect buffer take about twice their estimates.
- The whole run leaves the kit's extra DRC rules out, as a release does at
  this size. They passed in a separate run on the GDS of the release-1.4
  build (drc-extra-1.4, `make drc_extra`, 862 rules, 0 markers, 45 minutes,
  `runs/release-1.4.rst`), as they had on the 1.0 to 1.3 GDS. The density
  rules were not run, because the layout has no metal fill; the chip's fill
  must cover the block.
- The SRAM power rests on counted accesses and the typical Liberty only, and
  the drop analysis is static and averaged over each window. Shift power is
  an upper estimate from a flush (33.9 mW, record-1.4). Capture power and
  its drop come from the project's own analysis of 32 random patterns
  (capture-1.4.1, `runs/capture-power.rst`). The worst capture cycle draws
  116.1 mW at 100 MHz and 145.1 mW at 125 MHz, with a static drop of 0.685%
  and 0.857% on VDD against 1.6%. A pattern set can enable more SRAM ports
  in one capture than random data did, which is estimated in the record.
  `make macro_pin_power` splits the macros' share by pin class; its
  consistency line compares its sum with the power check's figure from
  the same activity, and it was not seen to fail on a bad input.
- The slow and fast parasitics, and the timing views made from them, are
  estimates: capacitance is scaled by the kit's extraction corners and
  resistance stays nominal. The views give the `tg_edge_in` pins too little
  setup once their input slew exceeds about 0.3 ns.
- One control mutant survives (`captured_valid` of the vector memory is
  never reset), and two mutants were set aside by the mutant run, both an
  SRAM enable stuck at 1 in a wrapper (`a_men` of a fail-log slice and
  `men` of a dictionary group). The mutant runs caught 30 of 30 and 19 of
  20 at both grades (record-1.4.1), against the bars of 85% and 70%.

## Build and test

The test command is `make ci`. It runs the sign-off command on the design
description, the testbench (eleven runs), coverage and mutants at both
grades, the streaming run forced above the link's rate, the formal proof of
the record fetch and its damaged copy, the RTL test of the SRAM hold and
the open-gate bench runs, then synthesis,
floorplan, scan insertion and placement with their checks, a trial global
route that must end with no overflow unless one is listed, the equivalence
of the placed netlist with the RTL, and the early sign-off of the
constraints. It then builds the final layout, holds the committed chain
definition equal to the one traced on it, and shifts all 16 chains of the
final netlist with every SRAM enable held low.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, placement, stitching, floorplan and placement checks |
| `make final` | clock trees, routing, repair on the routed database, fill and GDS |
| `make groute` | trial global route after placement and its congestion report |
| `make groute_check` | the trial global route, failing on any overflow that `signoff/pending` does not list |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make scan_shift` | shift simulation through all 16 chains of the placed netlist, or of the final netlist with `SCAN_STAGE=final`, requiring every SRAM enable low; `make signoff` runs the final one |
| `make scan_shift_swapped` | the final shift with two neighbouring cells of the chain definition swapped, passing only when the testbench reports those two cells |
| `make scan_shift_gate_closed` | the final shift with one clock gate's test input tied low, passing only when the shift fails at the flops behind that gate |
| `make sram_hold_rtl` | every SRAM enable low on every shift cycle of the RTL |
| `make gate_check` | every bench run with the new clock gates open, failing where a register behind a closed gate changes |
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
| `make stream_forced_rate` | the bench's streaming run at 8.0 ns with its within-rate pattern forced to 4 bytes a vector, passing only when that pattern underruns |
| `make handoff` | GDS, LEF, Liberty and SPEF a corner, netlists, SDC by mode, chain definition |
| `make check_views` | the hand-off views held to the routed database: timing against flat timing at each corner within 20 ps at each grade's period (`CHECK_GRADES=125` for one), abstract pins against the DEF, netlists against the instances |
| `make check_views_damaged` | the view check on seven damaged copies, passing only when each fails for its own damage |
| `make clock_report` | late clock arrivals at the registers and SRAM clock pins of each tree at every corner, held to the clock targets of the specification, section 7.2 |
| `make tap_currents` | current of each supply tap in a sign-off run's IR analysis |
| `make shift_power` | power of the final netlist during scan shift, from a simulated flush |
| `make macro_pin_power` | the macros' share of the shift power by pin class |
| `make capture_power GRADE=100` | random loads and captures on the final netlist: power of every capture cycle, the worst cycle's instance powers and its static drop on both rails against the specification's limit, and shift power with random data; `GRADE=125` at 8.0 ns, `capture_power_grades` for both (`runs/capture-power.rst`) |
| `make capture_power_fault_window` | the window cut with the capture edges moved one capture period late, passing only when it fails for a window without an edge |
| `make capture_power_fault_activity` | the capture power on a dump thinned to part of the pins, passing only when it fails on the pin cover |
| `make capture_power_ci` | eight patterns at the 100 MHz grade on the hand-off typical SPEF, and both fault runs, for the landing checks |
| `make signoff` | rebuild to GDS, the whole sign-off run of both parts (`signoff/pseq.toml`, `signoff/pseq_125.toml`), power and IR drop in BIST at both grades, macro power, scan shift on the final netlist, capture power and drop at both grades, the SRAM hold and clock-gate tests, hand-off views and their check, the clock report, the `scan_en` slack in capture, every own check, and the metal-only stage's checks beside them |
| `make drc_extra` | the sign-off DRC with the kit's extra rules switched on (about 40 minutes) |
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
| Netlist | `pseq.v` | final database with scan and BIST, fill cells left out |
| Netlist with supplies | `pseq_pg.v` | the same with VDD and VSS |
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
| `doc/integration.rst` | hand-off views, outline, taps, clocks, chains and BIST for chip integration, and the notices of releases 1.1 to 1.4 |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `model/README.rst` | the protocol models and what they leave out |
| `tests/README.rst` | the scan-shift, SRAM hold, four-state and clock-gate tests |
| `runs/README.rst` | the table of layout runs and their records |
| `views/pseq_chains.stil` | the chain definition that the tester program loads, generated by `scripts/scan_chains.tcl` from the final routed database |
