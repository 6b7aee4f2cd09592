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

**Status: release 1.0.** The design is routed to GDS, signed off and handed
off. From a clean checkout, `make signoff SIGNOFF_ARGS=--release` rebuilt
the block from synthesis to GDS, and the sign-off command's release run gave
SIGNOFF PASS with nothing open. Every own step passed on the same build.

## Release 1.0

The figures of this release come from commit b69f603 and from these runs:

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
| Throughput | 1 vector a cycle at 8 bytes a vector | 1000 vectors per 1000 cycles | release-1.0 (bench `+test=workload`) |
| March C- on 15 macros | under 50,000 cycles | 10,370 cycles (RTL) | release-1.0 (bench `+test=bist`) |
| BIST and scan on the final netlist | pass | gate simulation of every bench run passes; shift through all 16 chains of the final netlist passes | release-1.0 (gatesim, `make scan_shift SCAN_STAGE=final`) |
| Setup and hold, every mode, slow corner with OCV; hold also fast | no violation | setup +1.997 ns (slow), hold +0.077 ns (fast), every mode | release-1.0 (slack) |
| Static IR drop | 1.6% at the playback power (2% at 1.25 times) | 0.365% VDD, 0.346% VSS at 71.6 mW in playback; 0.454% VDD, 0.410% VSS at 99.6 mW in March C- | release-1.0 (ir, power; BIST run), SRAM power from counted accesses (`runs/power-window.rst`) |
| Die area | at most 5,150,000 um2 | 2,850 x 1,790 um, 5,101,500 um2 | release-1.0 (goals) |
| Core outline and start utilization | about 1.6:1 at 52% | 2,830 x 1,769 um, 1.60:1, 52.3% after scan replacement | specification, section 12 |
| Trial global route after placement | no overflow | 0 tracks over the adjusted capacity | density-45 and final-bank-channel placements, CI step `trial-route` (`runs/trial-route.rst`) |
| Signal layers, grid layers | Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | as required | floorplan check, sign-off routing |
| Supply taps | 5 TopMetal2 taps a rail, north and south | 5 a rail, interleaved, all 10 reachable from the edge | `make check_layout` (release-1.0) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | worst gap 5.000 um | `make check_tm2_spacing` (release-1.0) |
| Hold buffers | under 10% of cell area | 1.33% | `make check_layout` (release-1.0) |
| Scan chains | 16, lengths within one flop | 16 chains of 448 and 447 flops | floorplan check, chain tracer on the final database (release-1.0) |
| Lockup latch at each domain change | every change | 1 change, 1 latch | floorplan check (release-1.0) |
| Scan stitch length | 200 um at most | longest 184.5 um, none over 200 um | floorplan check on the final DEF (release-1.0) |
| TAP selects scan and starts BIST | | passes | release-1.0 (bench `+test=tap`, `+test=bist`) |
| Cells as placed | about 30,000 | 40,010 at placement in the sizing run, 42,920 routed (`EXPECT_DEPTH` = 8) | `runs/sizing.rst`, release-1.0 |
| Hand-off views against the layout | within 20 ps | largest difference 17 ps (setup of `tg_edge_in[0]`, slow corner) | release-1.0 (`make check_views`) |

## Open items

- The trial global route has little margin at a few gcell edges. With a
  further 8.6% of the Metal2 to Metal5 capacity taken away, four edges go
  over by one track, and two other seeds of the stitching pass gave
  placements one and two tracks over.
- Signals cross the macros on Metal5, which the plan meant to avoid. The
  route is clean and the macros' own Metal5 grid connects, but the top-level
  integration must know it.
- The placed count is 42,920 cells against the planned 30,000. The aligner
  and the expect buffer take about twice their estimates.
- The whole run leaves the kit's extra DRC rules out, as a release does at
  this size. They passed with 0 errors in a separate run on a GDS of the
  same layout (`make drc_extra`, `runs/signoff-bank-channel.rst`). The
  density rules were not run, because the layout has no metal fill; the
  chip's fill must cover the block.
- The SRAM power rests on counted accesses and the typical Liberty only, and
  the drop analysis is static and averaged over each window. Shift power is
  an upper estimate from a flush (41.4 mW, `runs/shift-power.rst`, made
  after the release), and capture power was not analysed.
- The SRAM enables come from scan flops, so during scan shift the SRAMs
  read and write on about half of the cycles and lose their contents. Scan
  test does not rely on them, but it costs shift power (review T21).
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
on it, and shifts all 16 chains of the final netlist.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, placement, stitching, floorplan and placement checks |
| `make final` | clock trees, routing, repair on the routed database, fill and GDS |
| `make groute` | trial global route after placement and its congestion report |
| `make groute_check` | the trial global route, failing on any overflow |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make scan_shift` | shift simulation through all 16 chains of the placed netlist, or of the final netlist with `SCAN_STAGE=final`, which `make signoff` runs |
| `make scan_shift_swapped` | the final shift with two neighbouring cells of the chain definition swapped, passing only when the testbench reports those two cells |
| `make xcheck` | four-state simulation: no control output unknown after each reset |
| `make own_checks` | hold-buffer area, supply taps, TopMetal2 spacing, clock slew |
| `make handoff` | GDS, LEF, Liberty and SPEF a corner, netlists, SDC by mode, chain definition |
| `make check_views` | the hand-off views held to the routed database: timing against flat timing at each corner within 20 ps, abstract pins against the DEF, netlists against the instances |
| `make check_views_damaged` | the view check on five damaged copies, passing only when each fails for its own damage |
| `make clock_report` | late clock arrivals at the registers and SRAM clock pins of each tree at every corner |
| `make tap_currents` | current of each supply tap in a sign-off run's IR analysis |
| `make shift_power` | power of the final netlist during scan shift, from a simulated flush |
| `make signoff` | rebuild to GDS, the whole sign-off run, power and IR drop in BIST, macro power, scan shift on the final netlist, hand-off views and their check, and every own check |
| `make drc_extra` | the sign-off DRC with the kit's extra rules switched on (about 40 minutes) |
| `make chains_view` | copies the chain definition that `make final` writes to `views/pseq_chains.stil` |
| `make macro_accesses` | access trace of every SRAM port in the workload and BIST tests on the RTL |
| `make macro_power` | macro power from the traced accesses and the typical Liberty against the sign-off power runs, failing where the configured `macro_mw` falls short |
| `make model` | the Murphi models of bank ownership and the fail log (needs `rumur` from Debian) |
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
| `doc/integration.rst` | hand-off views, outline, taps, clocks, chains and BIST for chip integration |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `model/README.rst` | the protocol models and what they leave out |
| `tests/README.rst` | the scan-shift and four-state tests |
| `runs/README.rst` | the table of layout runs and their records |
| `views/pseq_chains.stil` | the chain definition that the tester program loads, generated by `scripts/scan_chains.tcl` from the final routed database |
