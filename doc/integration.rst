.. ============================================================================
.. integration.rst    Purus-PSEQ hand-off to chip integration
.. ============================================================================

=============================================
Purus-PSEQ Pattern Sequencer: Integration
=============================================

1 Design
========

Purus-PSEQ is delivered as one hard macro, ``pseq``, placed and routed flat in
IHP SG13G2. It holds 15 SRAM macros, 42,511 standard cells without fill, 16
scan chains, a March C- memory BIST and an IEEE 1149.1 TAP. The pattern clock
runs at 100 MHz. Signals use Metal1 to Metal5, and the block's own power grid
uses Metal1, Metal5, TopMetal1 and TopMetal2. Note that signals also run on
Metal5 above the SRAM macros, between the macros' own Metal5 supply stripes,
so the top level must not route over the block below TopMetal1.

Note that the routed database behind this hand-off is not signed off. The
views are built from it so that chip integration can start, and they are
built again from the signed-off database by the same command.

2 Hand-off Files
================

``make handoff`` builds every file from the routed database into
``build/handoff/``. Each step stops with the name of its missing input. The
files are listed in the following table.

============================ =================================================
File                         Content
============================ =================================================
pseq.gds                     layout, cells and SRAMs merged, pins on the
                             metal and pin datatypes
pseq.lef                     abstract: pins with their antenna data, supply
                             taps on TopMetal2, every layer obstructed
pseq_slow_1p08V_125C.lib     timing view, slow corner, 1.08 V, 125 C
pseq_typ_1p20V_25C.lib       timing view, typical corner, 1.20 V, 25 C
pseq_fast_1p32V_m40C.lib     timing view, fast corner, 1.32 V, -40 C
pseq_slow_1p08V_125C.spef    parasitics, maximum capacitance
pseq_typ_1p20V_25C.spef      parasitics, nominal
pseq_fast_1p32V_m40C.spef    parasitics, minimum capacitance
pseq.v                       final netlist with scan and BIST, no supplies
pseq_pg.v                    the same netlist with VDD and VSS connections
pseq_func.sdc                functional mode constraints
pseq_shift.sdc               scan shift constraints
pseq_capture.sdc             scan capture constraints
pseq_bist.sdc                memory BIST constraints
pseq_chains.stil             scan chain definition for the tester program
SHA256SUMS                   checksums of the files above
figures.txt                  port figures read back from the timing views
============================ =================================================

Both netlists leave out the fill cells and keep the antenna diodes. The SDC
files are written out in full on this layout, so they need neither the
repository nor its helpers. Each port budget in them counts from the clock
pin of one named register, the one nearest the mean clock arrival at all
three corners, which is how the block was timed. They must therefore be read
with this netlist. The functional and BIST files are identical, because both
modes hold ``scan_en`` and ``test_mode`` low at the same clock periods.

3 Outline and Pins
==================

The block is 2,850 x 1,790 um, with the long side east to west, and its
origin is the lower-left corner. The core lies about 10 um inside the die on
every side. The pins are placed as given in the following table.

====== ======================================= ====== =========================
Edge   Ports                                   Layer  Position
====== ======================================= ====== =========================
south  ``pe_vector``, ``pe_compare`` (384)     Metal2 x = 13.9 to 2,836.3 um,
                                                      six pins a tester pin,
                                                      pin 0 at the west end
west   ``tg_edge_in`` (160)                    Metal3 y = 721.1 to 854.7 um,
                                                      bit 0 lowest
east   ``tg_edge_out`` (160)                   Metal3 y = 721.1 to 854.7 um,
                                                      level with its input bit
north  host link, clocks, resets, TAP, scan    Metal2 x = 1,674.2 to
       (174)                                          2,089.4 um, 2.4 um pitch
====== ======================================= ====== =========================

The pin-electronics block abuts the south edge. Tester pin ``p`` owns the
four bits ``pe_vector[4p+3:4p]`` followed by ``pe_compare[2p+1:2p]``, in
that order from west to east. The north pins stand over the host column, with
``pat_clk``, ``host_clk``, ``tck`` and the resets in the middle of the row.

4 Supply
========

4.1 Taps
--------

Each rail is fed at five TopMetal2 taps, 20 x 10 um, which are the only
supply pins of the abstract. Every tap lies on the outer line of its edge,
so a TopMetal2 feed of the same net that crosses the block edge at right
angles reaches it without passing over the other rail. Their centres are
given in the following table.

==== ====== ================================= =========
Net  Edge   x (um)                            y (um)
==== ====== ================================= =========
VDD  south  293.090, 1,425.120, 2,557.150     11.34
VDD  north  859.105, 1,991.135                1,770.32
VSS  south  859.105, 1,991.135                11.34
VSS  north  293.090, 1,425.120, 2,557.150     1,770.32
==== ====== ================================= =========

The top must join every tap with TopMetal2 of the same net, and keep 5 um
from the neighbouring straps of the other rail where its feed is wider than
5 um. The block's static IR drop is analysed with the supply entering at
these ten points only.

4.2 Grid Layers
---------------

The block's grid is built from the layers in the following table. The
abstract obstructs every layer from Metal1 to TopMetal2 over the whole die,
as the stock flow writes its abstracts, so the top routes no wire across the
block. The signal pins and the taps lie inside these obstructions.

========== ========= ========================================================
Layer      Direction Straps
========== ========= ========================================================
Metal1     east-west cell rails, 0.44 um
Metal5     east-west over the SRAMs only, 4 um at 24 um pitch, to the SRAMs'
                     Metal4 supply pins
TopMetal1  north-    6 um at 100 um pitch, VDD and VSS 4 um apart
           south
TopMetal2  east-west eight pairs at 249.14 um pitch, each pair a 10 um VSS
                     strap below a 10 um VDD strap, 5 um apart
========== ========= ========================================================

Note that the edge pairs put one rail outside the other. On the south edge
the VSS strap (y = 6.34 to 16.34 um) lies outside the VDD strap (y = 21.34
to 31.34 um), and on the north edge the VDD strap (y = 1,765.32 to 1,775.32
um) lies outside the VSS strap (y = 1,750.32 to 1,760.32 um). At each tap of
the inner strap, the outer strap has a gap of 30 um, and a 20 um stub of the
inner strap's net runs through it to the tap. The outer strap's pieces are
joined through the TopMetal1 straps below.

5 Clocks and Timing Views
=========================

5.1 Clocks
----------

The block has three clocks, asynchronous to each other in the functional
mode. Their periods by mode are given in the following table.

========= ====== ====== ======= ====== ========================================
Clock     func   shift  capture bist   Clocks
========= ====== ====== ======= ====== ========================================
pat_clk   10 ns  40 ns  10 ns   10 ns  pattern logic and every SRAM
host_clk  16 ns  40 ns  16 ns   16 ns  host port registers and the link FIFOs
tck       50 ns  50 ns  50 ns   50 ns  the TAP
========= ====== ====== ======= ====== ========================================

In shift mode ``pat_clk`` and ``host_clk`` are timed as one clock, because
the tester drives both from one source (section 6.2).

5.2 Latencies
-------------

The timing views carry the clock tree of each clock as a clock-tree path
from its port. The range below runs from the earliest sink to the latest at
zero input slew. For ``pat_clk`` the early end includes the SRAM clock pins,
which the tree clocks ahead of the registers on purpose (Purus-PSEQ
Specification, section 7.1). The figures were read from the views that
``make handoff`` built from the routed database whose GDS has the SHA-256
prefix ``03b3dbbb7a27``, and are given in the following table.

========= ================= ================= =================
Clock     slow              typical           fast
========= ================= ================= =================
pat_clk   1.543 to 2.509 ns 0.943 to 1.544 ns 0.614 to 1.021 ns
host_clk  2.618 to 2.646 ns 1.642 to 1.658 ns 1.095 to 1.108 ns
tck       0.811 ns          0.501 ns          0.330 ns
========= ================= ================= =================

The top's clock tree must allow for these latencies. Because they are long,
every input of the block asks for hold after the clock edge at its pin, and
most ask for no setup before it (section 5.4).

5.3 How the Views Are Built
---------------------------

Each corner is built in a session of its own with only that corner's
libraries loaded, so that no corner takes another's delays. The session
extracts the routed wiring with the platform's extraction rules, writes the
SPEF, reads it back and writes the timing view from the functional mode
constraints. Those constraints are a copy of ``pseq_func.sdc`` without its
``set_driving_cell`` lines, which a script removes, because the view would
otherwise count the clock port's driver into every arc. The SRAMs have no
fast view at -40 C, so their -55 C view is used at the fast corner.

The platform's extraction rules are nominal. The slow SPEF takes 1.12 times
every extracted capacitance and the fast SPEF 0.88 times, which is the spread
of the kit's maximum and minimum rule sets and the spread that the block's
own timing sign-off uses. The factor is written as the SPEF capacitance unit
(``*C_UNIT 1.12 PF``). Resistance is nominal at every corner.

5.4 Port Figures
----------------

A few ports are read back from the views as a check, as given in the
following table. Clock-to-output is taken at zero clock slew and the smallest
load in the view's table, setup and hold at zero slews, all against the
clock's port. A negative setup means that data may arrive after the clock
edge at the port.

================ ========= ================ ======= ======= =======
Port             Clock     Figure           slow    typical fast
================ ========= ================ ======= ======= =======
pe_vector[0]     pat_clk   clock to output  3.057   1.889   1.242
tg_edge_out[0]   pat_clk   clock to output  3.182   1.968   1.295
host_tx_data[0]  host_clk  clock to output  3.152   1.963   1.308
tap_tdo          tck fall  clock to output  1.150   0.723   0.480
scan_out[0]      host_clk  clock to output  3.237   2.015   1.341
pe_compare[0]    pat_clk   setup            -1.507  -0.951  -0.649
pe_compare[0]    pat_clk   hold             1.877   1.174   0.796
tg_edge_in[0]    pat_clk   setup            -1.709  -1.049  -0.702
tg_edge_in[0]    pat_clk   hold             2.071   1.272   0.847
host_rx_data[0]  host_clk  setup            -0.492  -0.399  -0.346
host_rx_data[0]  host_clk  hold             1.801   1.161   0.807
tap_tdi          tck       setup            0.377   0.199   0.102
tap_tdi          tck       hold             0.078   0.077   0.067
================ ========= ================ ======= ======= =======

The figures are in ns. Every figure falls from slow to fast, as it should
when each view holds its own corner. ``figures.txt`` repeats them for every
build.

6 Scan
======

6.1 Chains
----------

The block has 16 chains, stitched in placement order. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``, and ``scan_en`` switches every chain to
shift and opens every clock gate. The chains are given in the following
table.

========= ======= ============================================================
Chains    Length  Clock
========= ======= ============================================================
0, 1      448     host_clk
2         448     host_clk for its first 55 flops, then a lockup latch
                  (``scan_lockup_2_0``), then pat_clk
3 to 12   448     pat_clk
13 to 15  447     pat_clk
========= ======= ============================================================

The TAP flops are not on any chain, because they hold the test mode during
shift.

6.2 Tester Program
------------------

``pseq_chains.stil`` holds the ``ScanStructures`` block of STIL 1.0. For each
chain it names the scan input and output ports, the scan enable, the clock of
its first flop and its length, and lists the scan cells by instance name of
``pseq.v``, from the one next to the scan input to the one that drives the
scan output. A lockup latch is named in a comment at its place and adds no
shift cycle. The ATPG tool maps its scan cells onto these names. The file
holds no signals, timing or procedures, so the tester program supplies its
own load, unload and capture procedures with the timing below.

A test session runs as follows:

#. Hold ``trst_n`` low with ``tap_tms`` high, and release it with ``tap_tms``
   still high.
#. Load the instruction SCAN_MODE (``0100``) and return the TAP to
   Run-Test/Idle. ``test_mode`` is set while the instruction is current, and
   every reset synchronizer then passes its port reset straight to its flops.
#. Hold ``pat_rst_n`` and ``host_rst_n`` high through shift and capture.
#. Shift with ``scan_en`` high for 448 cycles at 25 MHz. The bit shifted in
   first ends in the cell next to the scan output. The 447-flop chains take
   one leading don't-care bit so that all chains complete together.
#. Capture with ``scan_en`` low, with the capture mode constraints.

``pat_clk`` and ``host_clk`` must both be pulsed on every shift cycle from
one tester clock, because chain 2 crosses from ``host_clk`` to ``pat_clk``
through its lockup latch. The latch holds the last ``host_clk`` bit while the
``pat_clk`` flop samples it, and the shift simulation passes with either
clock 5 ns late. Chains 0 to 2 shift only on ``host_clk`` edges and chains 2
to 15 only on ``pat_clk`` edges.

7 Memory BIST
=============

The TAP starts March C- on all 15 SRAMs through their BIST ports. Its
4-bit instruction register captures ``0101``. The instructions used in test
are given in the following table.

=========== ====== ======== ===================================================
Instruction Code   DR bits  Use
=========== ====== ======== ===================================================
IDCODE      0001   32       ``32'h10A5_E001``, selected after a TAP reset
SCAN_MODE   0100   1        scan test (section 6.2)
MBIST       1000   17       starts March C- and returns its result
BYPASS      1111   1        every other code
=========== ====== ======== ===================================================

The MBIST data register is shifted out bit 0 first, as given in the
following table.

====== =========================================================
Bits   Field
====== =========================================================
0      done
1      pass
5:2    fail of banks 0 to 3
13:6   fail of dictionaries 0 to 7
16:14  fail of fail-log macros 0 to 2
====== =========================================================

A run is made as follows:

#. Keep ``pat_clk`` running at 100 MHz with ``pat_rst_n`` released, the
   player idle and no load or read of the memories on the host link.
#. Load MBIST (``1000``). The request rises at the first Run-Test/Idle after
   Update-IR and is held until the instruction changes.
#. Wait about 10,400 ``pat_clk`` cycles, or 104 us. The testbench's BIST run
   counts 10,370 cycles from the request to done.
#. Poll the 17-bit register through Capture-DR and Shift-DR until done reads
   1. Polling never restarts or cancels the run, and pass and fail read 0
   until done.
#. A good block reads done and pass at 1 and every fail bit at 0.

A request is ignored while the player runs or a host memory access is in
progress, and it is not held over. A new run needs another instruction first
and then MBIST again. During the run the host sees STATUS bit 12 set, and
memory loads, START and READ_LOG are rejected. The run empties the fail log
and keeps its overflow count (Purus-PSEQ Interface, section 4).

8 Resets
========

Each clock domain has its own active-low reset. The top may assert it at any
time, and the block releases it through a two-flop synchronizer on the
domain's own clock. The resets are given in the following table, and their
effects in the Purus-PSEQ Specification, section 7.2.

=========== ==================================================================
Reset       Rule
=========== ==================================================================
pat_rst_n   at least 4 cycles of pat_clk and 4 of host_clk, whichever is
            longer, with both clocks running
host_rst_n  at least 4 cycles of host_clk and 4 of pat_clk, whichever is
            longer, with both clocks running
trst_n      at least one tck period, with ``tap_tms`` high while it rises
=========== ==================================================================

Every reset may be used alone. No port accepts a transfer while the logic
behind it is in reset. ``host_rx_ready`` and ``host_tx_valid`` stay low from
the assertion of either link reset until the link flush ends, 9 to 12
``host_clk`` cycles after the release. After a ``pat_rst_n`` the BIST
request must be seen low before a new run can start. In SCAN_MODE the port
resets reach every flop directly, which is why the tester holds them high
through shift and capture.

The timing views give each reset port a setup check against the clocks it
releases, which bounds the path from the port. The port needs no hold
because the release is synchronized inside.

9 Open Items
============

The hand-off has the following limits at this build:

- The routed database is not signed off. Every view, netlist and SDC must be
  built again from the signed-off database before tape-out.
- The timing views cover the functional mode only. ``scan_en`` has no arc
  in them because the mode holds it low. The test modes are timed with the
  netlist, the SPEF and their own SDC.
- The views leave out the block's path exceptions that name an end point,
  which are the bounds on its internal clock crossings. Those bounds act
  only inside the block.
- The views have not been compared with flat timing of the block inside a
  top, and no top has yet read the abstract. LVS must use the GDS, since
  LVS against the abstract reports false opens.
- The SDC files were read back against ``pseq.v`` at each corner without a
  warning. Their reference pins belong to this layout and change with any
  rebuild.
- The scan shift simulation passes through all 16 chains of ``pseq.v`` at
  zero delay, with either clock 5 ns late. Shift and capture with delays, and
  the BIST run on the final netlist, have not been run.
- The RC corners scale capacitance only, and the fast corner uses the SRAMs'
  -55 C view.
