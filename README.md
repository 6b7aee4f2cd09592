# Purus-PSEQ

Purus-PSEQ is the compressed pattern sequencer of a 64-channel tester pin
controller. It reads compressed records from four 1024 x 64 vector-memory
banks, rebuilds the 256-bit drive and expect word of all 64 pins every cycle
of the 100 MHz pattern clock from eight 256 x 32 dictionaries, and sends it to
the pin electronics. The comparator return is compared after a programmable
round trip, and fails are counted per pin and logged into three 512 x 32
two-port macros. A 64-bit host link loads memories and reads results in band,
a 160-bit edge-placement bus passes through two register stages, and full
scan, March C- memory BIST and an IEEE 1149.1 TAP complete the block. It is
one flat level, `pseq`, in IHP SG13G2, with 15 SRAM macros.

![Routed layout](runs/layout.png)

**Status: release 1.1.** Release 1.1 holds every SRAM idle during scan
shift. It is a functional ECO on the routed 1.0 database: the frozen sources
stay as released, the change is a patch in `eco/` that make applies to a
copy, and `make eco_final` adds 141 cells to the 1.0 layout without moving
any. From a clean checkout, `make signoff SIGNOFF_ARGS=--release` rebuilt
the 1.0 layout and the ECO to GDS, and the sign-off command's release run
gave SIGNOFF PASS with nothing open. Every own step passed on the same
build.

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

What changed: while the TAP holds SCAN_MODE and `scan_en` is high, every
MEN, WEN, REN, BIST_EN, BIST_MEN, BIST_WEN and BIST_REN of the 15 macros is
held low (specification, section 8.4). Function, capture and BIST are those
of release 1.0, which `make rtl_equiv` proves on the 1.1 netlist against the
1.0 RTL with `scan_en` held at 0. The abstract and the chain definition are
identical to 1.0's, and no slack moved by more than 1 ps.

Release 1.0 is still built by `make final` (layout) and `make signoff
RELEASE=1.0` (its sign-off configuration `signoff/pseq.toml`, with the views
in `build/handoff-1.0`), because the frozen sources and scripts are
unchanged. In the run 1.0-check, `make signoff RELEASE=1.0` at e3b6784 gave
SIGNOFF PASS with 31 passed and every own step passed, on a 1.0 DEF
identical to release-1.0's. Its release commit b69f603 also rebuilds it
alone, as the Release 1.0 section says.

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

Signed off: function (bench, coverage, mutants, gate simulation),
equivalence, clock-domain crossings, timing in the four modes at three
corners, electrical rules, placement, routing, antennas, power grid, static
IR drop over playback and over March C-, DRC on the kit's main rules and
LVS, the outline goal, the chain definition against its build, and the
project's own checks. What stays open is listed under open items.

## Targets

Each figure names the run that made it. The run records are under `runs/`,
and `runs/README.rst` holds the table of layout runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector a cycle at 8 bytes a vector | 1000 vectors per 1000 cycles | release-1.1 (bench `+test=workload`) |
| March C- on 15 macros | under 50,000 cycles | 10,370 cycles (RTL) | release-1.1 (bench `+test=bist`) |
| BIST and scan on the final netlist | pass | gate simulation of every bench run passes; shift through all 16 chains of the final netlist passes | release-1.1 (gatesim, `make scan_shift SCAN_STAGE=eco`) |
| SRAMs idle in scan shift (release 1.1) | no enable high | none of the 126 enable pins high in 11,158 shift cycles (RTL) and 2,946 (final netlist); 1.1 equal to 1.0 with `scan_en` low | release-1.1 (`make sram_hold_rtl`, `make scan_shift SCAN_STAGE=eco`, `make rtl_equiv`, bench `+test=scan_hold`) |
| Setup and hold, every mode, slow corner with OCV; hold also fast | no violation | setup +1.997 ns (slow), hold +0.077 ns (fast), every mode | release-1.1 (slack) |
| Static IR drop | 1.6% at the playback power (2% at 1.25 times) | 0.365% VDD, 0.346% VSS at 71.7 mW in playback; 0.454% VDD, 0.411% VSS at 99.6 mW in March C- | release-1.1 (ir, power; BIST run), SRAM power from counted accesses (`runs/power-window.rst`) |
| Die area | at most 5,150,000 um2 | 2,850 x 1,790 um, 5,101,500 um2 | release-1.1 (goals) |
| Core outline and start utilization | about 1.6:1 at 52% | 2,830 x 1,769 um, 1.60:1, 52.3% after scan replacement | specification, section 12 |
| Trial global route after placement | no overflow | 0 tracks over the adjusted capacity | density-45 and final-bank-channel placements, CI step `trial-route` (`runs/trial-route.rst`) |
| Signal layers, grid layers | Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | as required | floorplan check, sign-off routing |
| Supply taps | 5 TopMetal2 taps a rail, north and south | 5 a rail, interleaved, all 10 reachable from the edge | `make check_layout` (release-1.1) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | worst gap 5.000 um | `make check_tm2_spacing` (release-1.1) |
| Hold buffers | under 10% of cell area | 1.32% | `make check_layout` (release-1.1) |
| Scan chains | 16, lengths within one flop | 16 chains of 448 and 447 flops | floorplan check, chain tracer on the final database (release-1.1) |
| Lockup latch at each domain change | every change | 1 change, 1 latch | floorplan check (release-1.1) |
| Scan stitch length | 200 um at most | longest 184.5 um, none over 200 um | floorplan check on the final DEF (release-1.1) |
| TAP selects scan and starts BIST | | passes | release-1.1 (bench `+test=tap`, `+test=bist`, `+test=scan_hold`) |
| Cells as placed | about 30,000 | 40,010 at placement in the sizing run, 43,061 routed in 1.1 (42,920 in 1.0, `EXPECT_DEPTH` = 8) | `runs/sizing.rst`, release-1.1 |
| Hand-off views against the layout | within 20 ps | largest difference 17 ps (setup of `tg_edge_in[0]`, slow corner) | release-1.1 (`make check_views`) |
| Abstract of 1.1 against 1.0 | unchanged | outline, 880 pins and obstructions identical | release-1.1 (`make handoff_compare`) |

## Open items

- The trial global route has little margin at a few gcell edges. With a
  further 8.6% of the Metal2 to Metal5 capacity taken away, four edges go
  over by one track, and two other seeds of the stitching pass gave
  placements one and two tracks over.
- Signals cross the macros on Metal5, which the plan meant to avoid. The
  route is clean and the macros' own Metal5 grid connects, but the top-level
  integration must know it.
- The placed count is 43,061 cells in 1.1 (42,920 in 1.0) against the
  planned 30,000. The aligner and the expect buffer take about twice their
  estimates.
- The whole run leaves the kit's extra DRC rules out, as a release does at
  this size. They passed in separate runs on the 1.0 GDS (`make drc_extra`,
  `runs/signoff-bank-channel.rst`) and on the 1.1 GDS, whose DEF is the
  release build's (eco-drc-extra, 38 minutes, `runs/release-1.1.rst`). The
  density rules were not run, because the layout has no metal fill; the
  chip's fill must cover the block.
- The SRAM power rests on counted accesses and the typical Liberty only, and
  the drop analysis is static and averaged over each window. Shift power is
  an upper estimate from a flush (32.1 mW in 1.1, 41.4 mW in 1.0,
  `runs/eco-sram-hold.rst`), and capture power was not analysed.
- The SRAM hold of release 1.1 was simulated at zero delay only, on the RTL
  and in the shift of the final netlist. Its gates are timed in every mode
  by the sign-off run.
- The equivalence proof against the 1.0 RTL (`make rtl_equiv`) needs the
  history of the repository to check out b69f603, so CI, which may run on a
  checkout without it, leaves it to `make signoff`.
- The slow and fast parasitics, and the timing views made from them, are
  estimates: capacitance is scaled by the kit's extraction corners and
  resistance stays nominal. The views give the `tg_edge_in` pins too little
  setup once their input slew exceeds about 0.3 ns.
- One control mutant survives (`captured_valid` of the vector memory is
  never reset), within the bar of 14 in 20.

## Build and test

The test command is `make ci`. It runs the sign-off command on the design
description, the testbench (ten runs), coverage and mutants, then synthesis,
floorplan, scan insertion and placement with their checks, a trial global
route that must end with no overflow, the equivalence of the placed netlist
with the RTL, and the early sign-off of the constraints. It then builds the
final layout, holds the committed chain definition equal to the one traced
on it, and shifts all 16 chains of the final netlist. For release 1.1 it
makes the patched sources, runs their bench (eleven runs), coverage and
mutants, the RTL test of the SRAM hold, the ECO layout with its frozen and
chain checks, and the shift of its netlist with the hold check.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, placement, stitching, floorplan and placement checks |
| `make final` | clock trees, routing, repair on the routed database, fill and GDS of the 1.0 layout |
| `make groute` | trial global route after placement and its congestion report |
| `make groute_check` | the trial global route, failing on any overflow |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make scan_shift` | shift simulation through all 16 chains of the placed netlist, of the 1.0 final netlist with `SCAN_STAGE=final`, or of the 1.1 final netlist with `SCAN_STAGE=eco`, which also requires every SRAM enable low and which `make signoff` runs |
| `make scan_shift_swapped` | the final shift with two neighbouring cells of the chain definition swapped, passing only when the testbench reports those two cells |
| `make xcheck` | four-state simulation: no control output unknown after each reset |
| `make own_checks` | hold-buffer area, supply taps, TopMetal2 spacing, clock slew |
| `make handoff` | GDS, LEF, Liberty and SPEF a corner, netlists, SDC by mode, chain definition |
| `make check_views` | the hand-off views held to the routed database: timing against flat timing at each corner within 20 ps, abstract pins against the DEF, netlists against the instances |
| `make check_views_damaged` | the view check on five damaged copies, passing only when each fails for its own damage |
| `make clock_report` | late clock arrivals at the registers and SRAM clock pins of each tree at every corner |
| `make tap_currents` | current of each supply tap in a sign-off run's IR analysis |
| `make shift_power` | power of the final netlist during scan shift, from a simulated flush |
| `make signoff` | rebuild to GDS, the whole sign-off run, power and IR drop in BIST, macro power, scan shift on the final netlist, hand-off views and their check, and every own check; for release 1.1 (the default) also the SRAM hold tests and the equivalence proofs, and with `RELEASE=1.0` the same for the frozen layout |
| `make drc_extra` | the sign-off DRC with the kit's extra rules switched on (about 40 minutes) |
| `make chains_view` | copies the chain definition that `make final` writes to `views/pseq_chains.stil` |
| `make macro_accesses` | access trace of every SRAM port in the workload and BIST tests on the RTL |
| `make macro_power` | macro power from the traced accesses and the typical Liberty against the sign-off power runs, failing where the configured `macro_mw` falls short |
| `make model` | the Murphi models of bank ownership and the fail log (needs `rumur` from Debian) |
| `make eco_sources` | the 1.1 sources: a copy of rtl/, tb/ and model/ with the patches of `eco/` applied, in `build/eco/src` |
| `make eco_synth` | synthesis of the 1.1 sources, the netlist that the 1.1 sign-off compares with |
| `make eco_final` | the 1.1 layout: the ECO on the routed 1.0 database, its final reports, DEF, chain definition and GDS in `build/flow/eco` |
| `make rtl_equiv` | the 1.1 netlist proven equal to the 1.1 RTL, equal to the 1.0 RTL of b69f603 with `scan_en` at 0, and unequal with it free |
| `make rtl_equiv_fault` | the second proof on a deliberate functional change, passing only when the proof fails |
| `make sram_hold_rtl` | every SRAM enable low on every shift cycle of the 1.1 RTL |
| `make scan_shift_sram_hold_1v0` | the hold check on the 1.0 final netlist, passing only when it fails there |
| `make handoff_compare` | the hand-off views of both releases, failing if the abstracts differ, with the port figures side by side |
| `make ci` | the landing checks |

The project needs these installed tools: the `signoff` command, which is the
project's sign-off, the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP
SG13G2 kit at `$PDK_ROOT`, Verilator, Yosys, OpenROAD and KLayout. Every
command, option and message of the four project tools stays in `tools/`.

## Hand-off Views

`make handoff` builds every view from the final routed database of release
1.1 into `build/handoff/` (of 1.0 with `RELEASE=1.0`, into
`build/handoff-1.0/`), as given in the following table.

| View | File | How it is made |
|---|---|---|
| Layout | `pseq.gds` | copy of the merged final GDS, pins on the metal and pin datatypes |
| Abstract | `pseq.lef` | written from the final database, supply pins cut to the ten TopMetal2 taps, every layer obstructed |
| Timing views | `pseq_slow_1p08V_125C.lib`, `pseq_typ_1p20V_25C.lib`, `pseq_fast_1p32V_m40C.lib` | one session a corner with that corner's libraries and SPEF, from the functional constraints without driving cells |
| Parasitics | `pseq_<corner>.spef` | extracted from the final database with the kit's reference rules, capacitance times 1.12 (slow) and 0.88 (fast) |
| Netlist | `pseq.v` | final database with scan and BIST, fill cells left out |
| Netlist with supplies | `pseq_pg.v` | the same with VDD and VSS |
| Constraints | `pseq_func.sdc`, `pseq_shift.sdc`, `pseq_capture.sdc`, `pseq_bist.sdc` | each mode read on the final database at all three corners and written out flat |
| Chain definition | `pseq_chains.stil` | STIL ScanStructures of the 16 chains, traced on the final database |
| Checks | `SHA256SUMS`, `figures.txt` | checksums, and port figures read back from the timing views |

`make check_views` holds them to the database (`doc/integration.rst`,
section 2.1).

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | specification: record format, playback, burst rule, compare, packets, clocks, resets, test, floorplan, power, budgets, outline |
| `doc/interface.rst` | ports, registers, TAP registers, and the outcome where requests meet |
| `doc/integration.rst` | hand-off views, outline, taps, clocks, chains and BIST for chip integration, and the ECO notice of release 1.1 |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `model/README.rst` | the protocol models and what they leave out |
| `tests/README.rst` | the scan-shift, SRAM hold and four-state tests |
| `runs/README.rst` | the table of layout runs and their records |
| `views/pseq_chains.stil` | the chain definition that the tester program loads, generated by `scripts/scan_chains.tcl` from the final routed database |
