.. ============================================================================
.. integration.rst    Purus-PSEQ hand-off to chip integration
.. ============================================================================

=============================================
Purus-PSEQ Pattern Sequencer: Integration
=============================================

1 Design
========

Purus-PSEQ is delivered as one hard macro, ``pseq``, placed and routed flat in
IHP SG13G2. It holds 15 SRAM macros, 43,061 standard cells without fill
(42,905 logic cells and 156 antenna diodes), 16 scan chains, a March C-
memory BIST and an IEEE 1149.1 TAP. The pattern clock runs at 100 MHz.
Signals use Metal1 to Metal5, and the block's own power grid uses Metal1,
Metal5, TopMetal1 and TopMetal2. Note that signals also run on Metal5 above
the SRAM macros, between the macros' own Metal5 supply stripes, so the top
level must not route over the block below TopMetal1 (section 5).

This hand-off is release 1.6.1. Its layout is built from the RTL of
release 1.6, with the floorplan of release 1.5 and the clock trees of
release 1.6.1, closed at an 8.0 ns pattern period and delivered as a
100 MHz part and a 125 MHz part. Release 1.6.1 is signed off: the whole
sign-off run of its final sources (final-1.6.1) passed both parts and the
metal-only stage's sign-offs of its test change (section 19.4). Sections 11 to 19 are the notices of
releases 1.1 to 1.6.1,
each against the release before it. The views are built by ``make
signoff`` from a clean checkout of the release commit, on the database that
the release run of the sign-off command passed. Figures in sections 2 to 10
that name an earlier run are those of that run's database, and the notices
give what later releases moved. Every figure names the run that gave it.

2 Hand-off Files
================

``make handoff`` builds every file from the routed database into
``build/handoff/``. Each step stops with the name of its missing input. The
block is delivered in two speed grades from the one layout, the 100 MHz part
and the 125 MHz part with the pattern clock at 8.0 ns. Files named
``pseq_125_*`` belong to the 125 MHz part, timing views and SDC files without
a grade in their name to the 100 MHz part, and every other file to both. The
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
pseq_125_slow_1p08V_125C.lib timing view of the 125 MHz part, slow corner
pseq_125_typ_1p20V_25C.lib   timing view of the 125 MHz part, typical corner
pseq_125_fast_1p32V_m40C.lib timing view of the 125 MHz part, fast corner
pseq_slow_1p08V_125C.spef    parasitics, maximum capacitance
pseq_typ_1p20V_25C.spef      parasitics, nominal
pseq_fast_1p32V_m40C.spef    parasitics, minimum capacitance
pseq.v                       final netlist with scan and BIST, every cell
                             with a signal pin, no supplies
pseq_pg.v                    every cell with a device, decaps included,
                             with VDD and VSS connections
pseq_func.sdc                functional mode constraints
pseq_shift.sdc               scan shift constraints
pseq_capture.sdc             scan capture constraints
pseq_bist.sdc                memory BIST constraints
pseq_125_func.sdc            functional mode constraints, 125 MHz part
pseq_125_shift.sdc           scan shift constraints, 125 MHz part
pseq_125_capture.sdc         scan capture constraints, 125 MHz part
pseq_125_bist.sdc            memory BIST constraints, 125 MHz part
pseq_chains.stil             scan chain definition for the tester program
SHA256SUMS                   checksums of the files above
figures.txt                  port figures read back from the 100 MHz views
============================ =================================================

The two netlists hold different sets of cells. ``pseq_pg.v`` is the netlist
for LVS and power analysis of the chip, so it holds every instance whose cell
has a device in the PDK's standard-cell CDL, and every SRAM, each with its
supply pins on ``VDD`` and ``VSS`` (an SRAM's ``VDD!`` and ``VDDARRAY!`` on
``VDD``, its ``VSS!`` on ``VSS``). It carries the decap cells, each with its
two MOS devices, and leaves out only the cells without a device, which are
``sg13g2_fill_1`` and ``sg13g2_fill_2`` on this layout. ``make handoff``
reads that list from the CDL on every build (``scripts/cdl_devices.py``) and
stops on a placed cell that is in neither the CDL nor the macro list.
``pseq.v`` is the netlist for timing and simulation, so it holds every
instance whose cell has a signal pin. It leaves out the decaps as well as the
fill cells, because a decap has no pin that timing or simulation could read
and the PDK's Verilog model of it has no port. Both netlists keep the antenna
diodes.

The SDC files are written out in full on this layout, so they need neither
the repository nor its helpers. Each port budget in them counts from the clock
pin of one named register, the one nearest the mean clock arrival at all
three corners, which is how the block was timed. They must therefore be read
with this netlist. The functional and BIST files of each grade are
identical, because both modes hold ``scan_en`` and ``test_mode`` low at the
same clock periods. Each SDC file names its grade's pattern period in a
comment line ahead of ``current_design``. The shift files of the two grades
differ only in the reset bound and the bound from ``tck`` into ``pat_clk``.

The timing views of the two grades are written from the same SPEF and the
same functional constraints. A 125 MHz view differs from the 100 MHz view of
its corner only in the minimum period of ``pat_clk``, which includes the
setup uncertainty of 3% of the period, so its port figures are those of
``figures.txt``.

The GDS carries the time at which it was written, so its checksum changes
with every build, while the DEF of the release-1.0 build is identical to
that of the earlier builds of the same commit. The chain definition of the
committed layout is also kept in the repository
as ``views/pseq_chains.stil``, generated by ``scripts/scan_chains.tcl``, so
that a tester program can be prepared without a build.

2.1 View Check
--------------

``make check_views`` holds the files in ``build/handoff/`` to the routed
database that they were built from, once for each speed grade. It prints
every figure that it compares and fails on a difference, a missing file or
corner, or a line that it cannot read. The 125 MHz run times the flat block
with ``PATTERN_PERIOD_NS`` at 8.0, and each run fails where the flat
pattern clock or the period named in an SDC file of its grade is not the
grade's. ``CHECK_GRADES=125`` (or ``100``) checks one grade alone. ``make
check_views_damaged`` runs the same check on eight damaged copies and passes
only if each copy fails for its own damage. The damages are a setup table of
``pe_compare[0]`` made 0.2 ns later in the slow view, ``tg_edge_in[0]``
moved to the east edge of the abstract, one inverter left out of
``pseq.v``, one decap left out of ``pseq_pg.v``, the fast view left out,
and a statement in the abstract that the check does not read, all checked at 100 MHz, and the same setup table in the
125 MHz slow view and ``pseq_125_func.sdc`` marked as written at 10.0 ns,
both checked at 125 MHz.

The timing views are compared with flat timing of the same database with the
same SPEF at each corner. The flat session loads the corner's libraries and
the constraints that the views were written from (section 6.3), with their
5% derates and case analysis. The view is read as the only cell of a top of
its own, each pin wired to a top port, and timed with the same 5% derates.
These scale the view's delay arcs, while its setup and hold arcs hold the
block's derates already. Both sides see a slew of 0.15 ns at every input and
a load of 10 fF at every output. Each figure counts from the clock edge at
the block's clock port, and is taken as given in the following table.

=============== ======================== =====================================
Figure          View arcs                Flat timing
=============== ======================== =====================================
setup           setup_rising,            data arrival at the register, less
                setup_falling            the clock arrival at its clock pin,
                                         plus the register's setup time
hold            hold_rising,             clock arrival plus the register's
                hold_falling             hold time, less the earliest data
                                         arrival
clock to output rising_edge,             latest arrival at the port
(late)          falling_edge, the groups
                without ``sdf_cond``
clock to output the same arcs, the       earliest arrival at the port
(early)         groups with ``sdf_cond``
=============== ======================== =====================================

The worst register of each clock edge is kept. The ports are bits 0 and 255
of ``pe_vector``, 0 and 127 of ``pe_compare``, 0 and 159 of ``tg_edge_in``
and ``tg_edge_out``, 0 and 63 of ``host_rx_data`` and ``host_tx_data``, 0 and
15 of ``scan_in`` and ``scan_out``, ``host_rx_valid``, ``host_rx_ready``,
``host_tx_valid``, ``host_tx_ready``, ``tap_tdi``, ``tap_tms`` and
``tap_tdo``, which gives 46 figures a corner.

A view figure may differ from flat timing by 20 ps. That is about a quarter
of the block's smallest hold slack at sign-off (0.077 ns at the fast corner)
and a fifteenth of the pattern clock's setup uncertainty. The views of the
release-1.1 build passed at every corner, as given in the following table.
Those of release 1.0 gave the same largest differences to the picosecond.

========= ======== ============== ==========================================
Corner    Figures  Largest        Figure
                   difference
========= ======== ============== ==========================================
slow      46       -0.017 ns      setup of ``tg_edge_in[0]``
typical   46       -0.016 ns      setup of ``tg_edge_in[0]``
fast      46       -0.015 ns      setup of ``tg_edge_in[0]``
========= ======== ============== ==========================================

Apart from the setup of the ``tg_edge_in`` pins (10 to 17 ps), every figure
lies within 3 ps. Note that the views give these pins too little setup once
their input slew rises, because the view's setup grows more slowly with the
data slew than flat timing does (40 against 53 ps from zero to 0.097 ns at
the slow corner). At the slow corner the difference is 0 at zero slew, 21 ps
at 0.3 ns and 23 ps at 0.6 ns, so a top that drives these pins with slow
edges must allow for it.

The abstract is compared pin by pin with the final DEF. Each of the 878
signal pins must have the same direction, layer, edge and rectangle, and each
TopMetal2 tap of ``VDD`` and ``VSS`` must be one of the DEF's supply shapes.
Both netlists are compared with the database instance by instance, by name
and cell, under the rule of section 2. The check reads the devices of each
cell from the PDK's CDL itself and the signal and supply pins of each cell
from the database, and it requires every power pin in ``pseq_pg.v`` on
``VDD`` and every ground pin on ``VSS``. The final database of the
release-1.6.1 layout holds the instances given in the following table, as
counted by the database step of ``make check_views``
(``scripts/check_views.tcl``) in release-1.6.1.

======================== ==================== ========= ======== =========
Instances                Cell                 Database  pseq.v   pseq_pg.v
======================== ==================== ========= ======== =========
logic and spare cells    LEF class CORE       46,434    46,434   46,434
antenna diodes           ``sg13g2_antennanp`` 277       277      277
SRAMs                    three macro cells    15        15       15
decaps                   ``sg13g2_decap_8``   143,928   0        143,928
decaps                   ``sg13g2_decap_4``   11,482    0        11,482
fill                     ``sg13g2_fill_2``    12,724    0        0
fill                     ``sg13g2_fill_1``    12,975    0        0
all                                           227,835   46,726   202,136
======================== ==================== ========= ======== =========

The decap and fill cells are all of LEF class CORE SPACER. The block has no
tap cells, which IHP does not need. Every file must also be present and
match ``SHA256SUMS``.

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
north  host link, clocks, resets, TAP, scan    Metal2 x = 1,698.2 to
       (174)                                          2,113.4 um, 2.4 um pitch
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
angles reaches it without passing over the other rail. Their centres and
the current that each carries are given in the following table. The
currents come from the static drop analysis of the release-1.0 run at the
playback power and of its BIST run at the March C- power (section 4.3), with
each rail fed at its five taps only, and were summed by ``make
tap_currents``. Each rail's taps carry 59.8 mA in playback and 83.1 mA in
BIST, which is the power over the 1.2 V supply within 0.2%. The
release-1.1 runs gave the same totals to 0.1 mA.

==== ====== ========== ========== =============== ===============
Net  Edge   x (um)     y (um)     Playback (mA)   BIST (mA)
==== ====== ========== ========== =============== ===============
VDD  south  293.090    11.34      8.971           11.324
VDD  south  1,425.120  11.34      12.463          14.529
VDD  south  2,557.150  11.34      9.727           11.175
VDD  north  859.105    1,770.32   14.803          27.126
VDD  north  1,991.135  1,770.32   13.806          18.916
VSS  south  859.105    11.34      11.638          13.467
VSS  south  1,991.135  11.34      12.066          13.412
VSS  north  293.090    1,770.32   10.637          19.425
VSS  north  1,425.120  1,770.32   13.707          22.164
VSS  north  2,557.150  1,770.32   11.760          14.654
==== ====== ========== ========== =============== ===============

The top must join every tap with TopMetal2 of the same net, and keep 5 um
from the neighbouring straps of the other rail where its feed is wider than
5 um. Each tap must carry the current above with the top's own margin, and
no tap may be left out, since the others then take its share over a longer
path.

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
TopMetal1  north-    6 um at 100 um pitch, VDD and VSS 4 um apart, and one
           south     more pair over the rows of the bank channel (x = 874 to
                     891 um)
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

4.3 IR Drop
-----------

The block's own static drop, from the taps to the worst cell, is given in
the following table. Playback is the workload run's window of full-rate
playback with every pin toggling and fail capture running, and BIST is the
window of March C- on all 15 SRAMs. Both add the SRAM power that the power
check leaves out, taken from counted accesses and the typical Liberty
(section 10).

========= ========= ================= =================
Mode      Power     VDD drop          VSS drop
========= ========= ================= =================
playback  71.65 mW  0.365% (4.38 mV)  0.346% (4.15 mV)
BIST      99.61 mW  0.454% (5.45 mV)  0.410% (4.92 mV)
========= ========= ================= =================

The chip's budget of 2% a rail must hold the block's drop and the drop in
the top's own straps and bumps up to the taps. The block's limit is 1.6% at
the playback power, which is 2% at 1.25 times that power. BIST draws 1.39
times the playback power, so the top should size its feeds for the BIST
current, or keep BIST and full-rate playback of the other blocks apart.

5 Layout Checks and Fill
========================

The block's GDS passed the kit's main DRC rules and LVS in the release-1.0
and release-1.1 runs with no waiver. The kit's extra rules run on one core for well over half
an hour on this die, so the whole run leaves them out, as a release of this
size does. They were run alone on the GDS of the same layout
(final-bank-channel, whose DEF is identical to that of the release build)
with ``make drc_extra``, and passed with 0 errors in all six parts in 39.5
minutes. They passed again on the 1.1 GDS, whose DEF is that of the
release-1.1 build, in 38 minutes (eco-drc-extra, ``runs/release-1.1.rst``).

The block has no metal fill and no front-end fill, only the decap and
filler cells in the rows (section 16.1), and the kit's density rules were not
run on it. The kit's extra rules were not run on the release-1.5 GDS.
The chip's fill must cover the block's area, and the chip's density check
must include it. The abstract obstructs every layer over the whole block,
so a fill step that honours obstructions must be told to fill inside it.

Signals run on Metal5 above the SRAMs, between the SRAMs' own Metal5 supply
stripes, because the south band, the host column and the bank strips can
only be joined across the macro rows. The top must therefore route nothing
over the block below TopMetal1, which the abstract's obstructions enforce.

6 Clocks and Timing Views
=========================

6.1 Clocks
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
the tester drives both from one source (section 7.2).

6.2 Latencies
-------------

The timing views carry the clock tree of each clock as a clock-tree path
from its port. The range below runs from the earliest sink to the latest at
zero input slew. For ``pat_clk`` the early end includes the SRAM clock pins,
which the tree clocks ahead of the registers on purpose (Purus-PSEQ
Specification, section 7.2). The figures were read from the views that
``make handoff`` built in the record-1.4 run, and are the same in the views
of both grades. They are given in the following table.

========= ================= ================= =================
Clock     slow              typical           fast
========= ================= ================= =================
pat_clk   0.747 to 1.688 ns 0.446 to 1.080 ns 0.288 to 0.737 ns
host_clk  1.620 to 1.748 ns 1.021 to 1.107 ns 0.682 to 0.744 ns
tck       0.577 ns          0.357 ns          0.235 ns
========= ================= ================= =================

The top's clock tree must allow for these latencies. Every input of the
block asks for some hold after the clock edge at its pin, and most ask for
no setup before it (section 6.4). Release 1.2 shortened the trees by about
1 ns at the slow corner (section 12), and releases 1.3 and 1.4 moved them by
up to 0.1 ns (sections 13 and 14).

The arrivals at the sinks of each tree, taken flat on the routed database
with the hand-off parasitics, are given in the following table. Each is the
late arrival of the rising edge at the sink's clock pin, with the
constraints' 5% derate, from the clock edge at the port. The tck registers
of the falling edge count from that edge. The SRAM clock pins are listed
apart, because they have a tree of their own that clocks them ahead of the
registers. The spread is the skew of the tree's registers. The figures were
written by ``make clock_report`` on the record-1.4 database.

========= ========= ========== ===== ======= ======= ======= =======
Clock     Corner    Sinks      Count Min     Mean    Max     Spread
========= ========= ========== ===== ======= ======= ======= =======
pat_clk   slow      registers  6,341 1.667   1.770   1.940   0.272
pat_clk   slow      SRAM pins  36    0.952   1.074   1.220   0.268
host_clk  slow      registers  951   1.682   1.822   1.871   0.189
tck       slow      registers  67    0.688   0.799   0.804   0.115
pat_clk   typical   registers  6,341 1.061   1.124   1.242   0.181
pat_clk   typical   SRAM pins  36    0.576   0.692   0.827   0.251
host_clk  typical   registers  951   1.056   1.152   1.182   0.126
tck       typical   registers  67    0.425   0.523   0.527   0.102
pat_clk   fast      registers  6,341 0.685   0.744   0.840   0.155
pat_clk   fast      SRAM pins  36    0.367   0.471   0.589   0.222
host_clk  fast      registers  951   0.709   0.772   0.793   0.084
tck       fast      registers  67    0.279   0.366   0.370   0.091
========= ========= ========== ===== ======= ======= ======= =======

The figures are in ns. The SRAM clock pins of ``pat_clk`` arrive 0.695 ns
ahead of the mean register at the slow corner and 0.273 ns ahead at the
fast corner, and the ``host_clk`` registers 0.053 ns after the ``pat_clk``
registers' mean at the slow corner. The sign-off run reports a clock skew of
0.322 ns and a port skew of 0.206 ns, by its own measure (record-1.4).

6.3 How the Views Are Built
---------------------------

Each corner is built in a session of its own with only that corner's
libraries loaded, so that no corner takes another's delays. The session
extracts the routed wiring with the platform's extraction rules, writes the
SPEF, reads it back and writes the timing view from the functional mode
constraints. Those constraints are a copy of ``pseq_func.sdc`` without its
``set_driving_cell`` lines, which a script removes, because the view would
otherwise count the clock port's driver into every arc. The SRAMs have no
fast view at -40 C, so their -55 C view is used at the fast corner.

The platform's extraction rules are the kit's reference set, which is
nominal only. The slow SPEF takes 1.12 times every extracted capacitance and
the fast SPEF 0.88 times. The factors are the spread of the kit's other
OpenRCX rule sets, one each for the minimum, nominal and maximum corner,
which the kit describes as generated with open-source tools. Extracted with these
three sets, this layout has 0.886 and 1.114 times the total capacitance of
the nominal set. Of its nets, 98% lie between 0.865 and 0.911 times their
nominal value with the minimum set and between 1.109 and 1.124 times with
the maximum set. Only these ratios are taken, because the sets are not
matched to the reference set, whose total for this layout is 0.39 times
that of their nominal set. The block's own timing sign-off uses the same
factors. The factor is written as the SPEF capacitance unit
(``*C_UNIT 1.12 PF``), and resistance is nominal at every corner.

6.4 Port Figures
----------------

A few ports are read back from the views as a check, as given in the
following table. Clock-to-output is taken at zero clock slew and the smallest
load in the view's table, setup and hold at zero slews, all against the
clock's port. A negative setup means that data may arrive after the clock
edge at the port.

================ ========= ================ ======= ======= =======
Port             Clock     Figure           slow    typical fast
================ ========= ================ ======= ======= =======
pe_vector[0]     pat_clk   clock to output  2.285   1.420   0.930
tg_edge_out[0]   pat_clk   clock to output  2.812   1.737   1.115
host_tx_data[0]  host_clk  clock to output  2.413   1.502   0.997
tap_tdo          tck fall  clock to output  0.978   0.610   0.405
scan_out[0]      host_clk  clock to output  2.761   1.713   1.116
pe_compare[0]    pat_clk   setup            -0.391  -0.259  -0.183
pe_compare[0]    pat_clk   hold             0.738   0.476   0.315
tg_edge_in[0]    pat_clk   setup            -0.940  -0.582  -0.388
tg_edge_in[0]    pat_clk   hold             1.217   0.753   0.497
host_rx_data[0]  host_clk  setup            0.058   -0.037  -0.076
host_rx_data[0]  host_clk  hold             0.746   0.528   0.386
tap_tdi          tck       setup            1.074   0.585   0.315
tap_tdi          tck       hold             -0.459  -0.202  -0.080
================ ========= ================ ======= ======= =======

The figures are in ns, from the views of the record-1.4 run, the same in
both grades' views. Every figure
falls in size from slow to fast, as it should when each view holds its own
corner. ``figures.txt`` repeats them for every
build.

6.5 Port Budgets
----------------

The views and the SDC files assume the outside budgets of the following
table, each counted from the clock pin of the register nearest the mean
clock arrival of the clock named (section 2). The block meets them with the
slack of the release-1.0 run, so a top that spends no more than these
outside the block meets them too.

================================= ========= =============== ===============
Ports                             Clock     Outside, max    Outside, min
================================= ========= =============== ===============
``pe_vector`` (out)               pat_clk   3.5 ns          0 ns
``pe_compare`` (in)               pat_clk   4.5 ns          0 ns
``tg_edge_in`` (in)               pat_clk   5.5 ns          0 ns
``tg_edge_out`` (out)             pat_clk   5.0 ns          0 ns
host link, in and out             host_clk  40% of the      0 ns
                                            period, 6.4 ns
``tap_tms``, ``tap_tdi``,         tck       40% of the      0 ns
``tap_tdo``                                 period, 20 ns
``scan_in``, ``scan_en``,         pat_clk   40% of the      0 ns
``scan_out``                                mode's period,
                                            4 ns, 16 ns in
                                            shift
================================= ========= =============== ===============

The resets have no budget. Each is bounded from its port to the registers
that it releases by one pattern period, and their release is synchronized
inside (section 9).

7 Scan
======

7.1 Chains
----------

The block has 16 chains, stitched in placement order. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``, and ``scan_en`` switches every chain to
shift and opens every clock gate. The chains are given in the following
table.

========= ======= ============================================================
Chains    Length  Clock
========= ======= ============================================================
0, 1      457     host_clk
2         457     host_clk for its first 37 flops, then a lockup latch
                  (``scan_lockup_2_0``), then pat_clk
3 to 15   456     pat_clk
========= ======= ============================================================

Up to release 1.3 the chains were 448 and 447 long, with lockup latches in
chains 0 and 2. Release 1.4 adds 128 flops (section 14) and changes clock
once, and release 1.6 adds seven (section 18).

The TAP flops are not on any chain, because they hold the test mode during
shift.

7.2 Tester Program
------------------

``pseq_chains.stil`` holds the ``ScanStructures`` block of STIL 1.0. For each
chain it names the scan input and output ports, the scan enable, the clock of
its first flop and its length, and lists the scan cells by instance name of
``pseq.v``, from the one next to the scan input to the one that drives the
scan output. A lockup latch is named in a comment at its place and adds no
shift cycle. The definition is traced on the final routed database, through
the buffers, delay cells and inverters that repair put on the scan paths. A
cell that holds the complement of the cell or scan input ahead of it has a
``!`` before its name, and a chain whose scan output is the complement of its
scan input has ``ScanInversion 1``. The committed layout has neither, because
its scan paths carry inverters only in pairs. The ATPG tool maps its scan
cells onto these names. The file holds no signals, timing or procedures, so
the tester program supplies its own load, unload and capture procedures with
the timing below.

A test session runs as follows:

#. Hold ``trst_n`` low with ``tap_tms`` high, and release it with ``tap_tms``
   still high.
#. Load the instruction SCAN_MODE (``0100``) and return the TAP to
   Run-Test/Idle. ``test_mode`` is set while the instruction is current, and
   every reset synchronizer then passes its port reset straight to its flops.
#. Hold ``pat_rst_n`` and ``host_rst_n`` high through shift and capture.
#. Shift with ``scan_en`` high for 456 cycles at 25 MHz. The bit shifted in
   first ends in the cell next to the scan output. The 455-flop chains take
   one leading don't-care bit so that all chains complete together.
#. Capture with ``scan_en`` low, with the capture mode constraints.

``pat_clk`` and ``host_clk`` must both be pulsed on every shift cycle from
one tester clock, because chain 2 crosses from ``host_clk`` to ``pat_clk``
through its lockup latch. The latch holds the last bit of the first clock
while the flop of the other samples it, and the shift simulation passes
with either clock 5 ns late. Chains 0 and 1 shift only on
``host_clk`` edges, chains 3 to 15 only on ``pat_clk`` edges, and chain 2 on
both.

8 Memory BIST
=============

The TAP starts March C- on all 15 SRAMs through their BIST ports. Its
4-bit instruction register captures ``0101``. The instructions used in test
are given in the following table.

=========== ====== ======== ===================================================
Instruction Code   DR bits  Use
=========== ====== ======== ===================================================
IDCODE      0001   32       ``32'h10A5_E001``, selected after a TAP reset
SCAN_MODE   0100   1        scan test (section 7.2)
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

9 Resets
========

Each clock domain has its own active-low reset. The top may assert it at any
time, and the block releases it through a two-flop synchronizer on the
domain's own clock. The resets are given in the following table, and their
effects in the Purus-PSEQ Specification, section 7.3.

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
the assertion of ``host_rst_n``, and from the second ``host_clk`` edge after
an assertion of ``pat_rst_n``, until the link flush ends, 8 to 12
``host_clk`` cycles after the release (9 to 12 at the 100 MHz grade). A
word that either port transfers up to that edge is counted by the link and
belongs to the request or response that the reset cuts.
After a ``pat_rst_n`` the BIST
request must be seen low before a new run can start. In SCAN_MODE the port
resets reach every flop directly, which is why the tester holds them high
through shift and capture.

The timing views give each reset port a setup check against the clocks it
releases, which bounds the path from the port. The port needs no hold
because the release is synchronized inside.

10 Power
========

The block's power in each mode is given in the following table, at the
typical corner from the gate-level activity of the testbench runs on the
routed netlist with its extracted parasitics. The SRAM share adds the
accesses counted in the simulator at the typical Liberty's energy for each
read and write, because the power check weighs the SRAM clock pins by the
product of the enables' separate duties and finds a quarter or less of the
accesses (``runs/power-window.rst``).

================== ================================== ======= =======
Mode               Activity                           Total   SRAMs
================== ================================== ======= =======
functional,        workload run, playback window      59.51   17.41
playback           (40.59 us)
memory BIST        BIST run, March C- window          82.48   58.06
                   (102.6 us)
scan shift         final netlist, end of a flush with 33.50   3.65
                   every scan cell toggling on every
                   edge at 25 MHz (600 ns)
scan capture       not analysed                       n/a     n/a
================== ================================== ======= =======

The figures are in mW, from the record-1.3 run, its BIST run and ``make
shift_power`` on the same layout. In playback the clock trees take
8.72 mW, the registers 22.61 mW and the other logic 10.77 mW. The 97 clock
gates keep 3,297 flops and the tree buffers behind them still while their
loads are idle, which took playback from 71.66 mW in release 1.1 to
59.29 mW in release 1.2 and BIST from 99.62 to 82.87 mW (section 12).
Release 1.3 draws 59.51 and 82.48 mW (section 13). The flush toggles
every scan cell on every edge, the most that shift data can do at the
registers, so the shift figure is an upper estimate, although the logic
between the registers may toggle differently with other patterns (``make
shift_power``, ``runs/shift-power.rst``). Every gate is open in shift.

Every SRAM enable is held low in shift (Purus-PSEQ Specification, section
8.4). The 3.65 mW that the power tool still charges to the macros in shift
is the internal energy of their data inputs (3.57 mW), which follow the
shifted flops and toggle on every shift cycle, and of their address pins
(0.07 mW). The typical Liberty charges a data pin's transition whether the
macro is enabled or not, and it charges nothing to a clock pin whose
enables are all low (``make macro_pin_power``). Shift draws less than
playback, so its drop was not analysed separately. Capture was not
analysed. Leakage is 0.015 mW at the typical corner.

11 ECO Notice, Release 1.1
==========================

This section is the notice of release 1.1. The make targets that it names
belong to commit 34fa47b, which rebuilds that release.

11.1 Change
-----------

Release 1.1 holds every SRAM port idle while scan shift is on, that is while
the TAP holds SCAN_MODE and ``scan_en`` is high (Purus-PSEQ Specification,
section 8.4). In release 1.0 the macro enables come from scan flops and
follow the shifted data, so the banks read, the fail-log macros write and
the BIST select toggles on about half of the shift cycles. The change was
made as an ECO. The RTL of release 1.0 stays frozen, the change is a patch
in ``eco/`` that make applies to a copy, and ``make eco_final`` adds it to
the routed 1.0 database with ``flow/eco_sram_hold.tcl``.

What changed and what did not is given in the following table.

================== ==========================================================
Area               Release 1.1 against 1.0
================== ==========================================================
function           unchanged with ``scan_en`` low, proven by equivalence of
                   the 1.1 netlist with the 1.0 RTL of commit b69f603 with
                   ``scan_en`` held at 0 (``make rtl_equiv``)
memory BIST        unchanged, including BIST started through the TAP
scan capture       unchanged: the macros work as in function, and their
                   outputs stay unknown to the patterns
scan shift         every MEN, WEN, REN, BIST_EN, BIST_MEN, BIST_WEN and
                   BIST_REN of the 15 macros held low. The contents are
                   kept, and a host load made in shift is not written.
TAP                same instructions, same IDCODE (version 1)
ports              same ports, directions and pin shapes
scan chains        same 16 chains, cells and order; the chain definition is
                   unchanged
================== ==========================================================

The ECO adds 141 cells and changes no cell of 1.0: an AND gate on each of
the 105 enable nets of the macros, a NAND of ``test_mode`` and ``scan_en``
beside the TAP, and 35 buffers, 33 of them on the hold net. One of the
other two now drives the loads of the ``scan_en`` net that the NAND joined,
and the other sits on ``test_mode``. The 12 enable pins that are
tied low in 1.0 need no gate. No 1.0 cell was moved, resized or removed,
and 273 nets were routed again (sign-off ``frozen`` check, release-1.1
run).

11.2 Views
----------

The views that changed are given in the following table.

========================= ===================================================
File                      Change
========================= ===================================================
pseq.lef                  none, identical to 1.0
pseq_chains.stil          none, identical to 1.0
pseq.gds                  141 cells and the rerouted nets
pseq.v, pseq_pg.v         141 cells, 105 macro enable nets split
pseq_*.spef               the changed nets and their neighbours
pseq_*.lib                port figures within 2 ps of 1.0 (section 11.3)
pseq_*.sdc                the same budgets. The reference registers of some
                          host ports moved, because their clock arrivals
                          moved by under 1 ps.
========================= ===================================================

``make handoff_compare`` builds the views of both releases and compares
their abstracts item by item. The outline (2,850 x 1,790 um), the 880 pins
with their layers (Metal2, Metal3, TopMetal2) and shapes, and the
obstructions on every layer agree, with no difference.

11.3 Port Figures
-----------------

The port figures of the timing views of both releases are given in the
following table. Every other figure of ``figures.txt`` is equal in both
releases to the nanosecond's third decimal.

================= ================ =============== ======== ========
Corner            Port             Figure          1.0      1.1
================= ================ =============== ======== ========
slow_1p08V_125C   host_clk         tree, earliest  2.477    2.478
slow_1p08V_125C   host_rx_data[0]  hold            1.622    1.621
slow_1p08V_125C   host_tx_data[0]  clock to output 3.277    3.279
typ_1p20V_25C     tg_edge_in[0]    setup           -0.997   -0.996
typ_1p20V_25C     host_tx_data[0]  clock to output 2.030    2.031
typ_1p20V_25C     scan_in[0]       hold            1.050    1.049
================= ================ =============== ======== ========

The figures are in ns, from ``build/handoff/compare_1.0.txt`` of the
release-1.1 run. No figure at the fast corner moved.

11.4 Timing and Power
---------------------

The block's worst slack in each mode is given in the following table for
both releases, from the sign-off runs release-1.0 and release-1.1.

======= ====================== ====================== =====================
Mode    Setup, slow (1.0/1.1)  Hold, fast (1.0/1.1)   Hold, slow (1.0/1.1)
======= ====================== ====================== =====================
func    1.997 / 1.997          0.077 / 0.077          0.288 / 0.288
shift   3.100 / 3.100          0.077 / 0.077          0.288 / 0.288
capture 1.997 / 1.997          0.077 / 0.077          0.288 / 0.288
bist    1.997 / 1.997          0.077 / 0.077          0.288 / 0.288
======= ====================== ====================== =====================

The figures are in ns. Power in each mode is given in the following table,
at the typical corner as in section 10.

=================== ============== ============== ============================
Mode                1.0 (mW)       1.1 (mW)       Run
=================== ============== ============== ============================
playback            71.65          71.66          release runs, power check
memory BIST         99.61          99.62          release runs, BIST run
scan shift          41.40          32.10          ``make shift_power``
scan capture        not analysed   not analysed
=================== ============== ============== ============================

The SRAMs take 17.41 mW of playback and 58.06 mW of BIST in both releases.
In shift they took 13.0 mW in 1.0 and take 3.6 mW in 1.1, which the
power tool charges to the macros with every enable low. The static
drop is 0.365% on VDD and 0.346% on VSS in playback and 0.454% and 0.411%
in BIST, against 1.6%, within 0.001 point of 1.0.

12 Change Notice, Release 1.2
=============================

12.1 Change
-----------

Release 1.2 changes the clock network and gates the clocks of holding
registers. The function, the ports, the outline, the pins, the supply taps
and the 16 chains are those of release 1.1, whose SRAM hold is now part of
the sources. The block was laid out again from synthesis at the same
floorplan. What changed is given in the following table.

================== ==========================================================
Area               Release 1.2 against 1.1
================== ==========================================================
function           unchanged. Each gated register keeps its load enable,
                   and every bench run passes with the 89 new gates open
                   and with them real (``make gate_check``, bench)
clock trees        built by the project's script: eight loads to a buffer,
                   a trunk from each port, the SRAM pins on a tree of their
                   own (Purus-PSEQ Specification, section 7.2)
clock gates        97, of which 89 new, all opened by ``scan_en``
                   (specification, section 8.5)
scan capture       each gate follows its enable. A closed gate holds what
                   the register's load enable would have held.
ports, pins        same ports, directions, pin shapes and layers
scan chains        16 chains of 448 and 447 flops, one lockup latch, a new
                   order (``pseq_chains.stil`` must be taken again)
TAP                same instructions, same IDCODE (version 1)
================== ==========================================================

12.2 Latencies
--------------

The mean clock arrivals at the registers of each tree and at the SRAM clock
pins are given in the following table for both releases, from ``make
clock_report`` on the release databases (release-1.1 and record-1.2).

========= ========== ================= ================= =================
Clock     Sinks      slow (1.1 / 1.2)  typical           fast
========= ========== ================= ================= =================
pat_clk   registers  2.494 / 1.650     1.539 / 1.055     1.015 / 0.707
pat_clk   spread     0.331 / 0.218     0.170 / 0.160     0.072 / 0.133
pat_clk   SRAM pins  1.777 / 0.956     1.129 / 0.625     0.769 / 0.431
host_clk  registers  2.589 / 1.700     1.624 / 1.077     1.094 / 0.718
tck       registers  1.087 / 0.841     0.673 / 0.533     0.444 / 0.360
========= ========== ================= ================= =================

The figures are in ns. The tree latencies that the timing views carry moved
as given in the following table (earliest to latest sink, zero slew).

========= ================================= =================================
Clock     slow, 1.1                         slow, 1.2
========= ================================= =================================
pat_clk   1.634 to 2.545 ns                 0.670 to 1.534 ns
host_clk  2.478 to 2.526 ns                 1.413 to 1.586 ns
tck       0.897 ns                          0.687 ns
========= ================================= =================================

12.3 Port Figures
-----------------

``make handoff_compare`` compared the views of release 1.2 with those of
release 1.1. The abstracts agree item by item: the outline (2,850 x
1,790 um), the 880 pins with their layers (Metal2, Metal3, TopMetal2) and
shapes, and the obstructions on every layer. The port figures that moved
most are given in the following table.

================= ================ =============== ======== ========
Corner            Port             Figure          1.1      1.2
================= ================ =============== ======== ========
slow_1p08V_125C   pe_compare[0]    hold            1.959    0.871
slow_1p08V_125C   tg_edge_in[0]    hold            2.006    1.056
slow_1p08V_125C   host_rx_data[0]  hold            1.621    0.646
slow_1p08V_125C   scan_in[0]       hold            1.623    0.734
slow_1p08V_125C   host_rx_data[0]  setup           -0.689   0.400
slow_1p08V_125C   pe_vector[0]     clock to output 2.985    2.082
slow_1p08V_125C   tg_edge_out[0]   clock to output 3.274    2.383
fast_1p32V_m40C   pe_compare[0]    hold            0.812    0.414
fast_1p32V_m40C   pe_vector[0]     clock to output 1.201    0.879
fast_1p32V_m40C   host_rx_data[0]  setup           -0.384   0.042
================= ================ =============== ======== ========

The figures are in ns, from ``build/handoff/compare.txt`` of the record-1.2
run. The hold that each input asks after the clock edge at its pin shrank by
0.4 to 1.1 ns. Outputs arrive about 0.9 ns earlier at the slow corner and
0.3 ns earlier at the fast corner, so the top must check the hold of the
blocks that take ``pe_vector``, ``tg_edge_out`` and the host outputs again.
``host_rx_data`` now asks for setup before the edge (0.400 ns at slow),
where it asked for none.

12.4 Timing and Power
---------------------

The worst slack of each mode is given in the following table for both
releases (release-1.1 and record-1.2).

======= ====================== ====================== =====================
Mode    Setup, slow (1.1/1.2)  Hold, fast (1.1/1.2)   Hold, slow (1.1/1.2)
======= ====================== ====================== =====================
func    1.997 / 1.880          0.077 / 0.069          0.288 / 0.122
shift   3.100 / 3.151          0.077 / 0.050          0.288 / 0.307
capture 1.997 / 1.880          0.077 / 0.069          0.288 / 0.122
bist    1.997 / 1.880          0.077 / 0.069          0.288 / 0.122
======= ====================== ====================== =====================

The figures are in ns. Power in each mode is given in the following table,
at the typical corner as in section 10.

=================== ============== ============== ============================
Mode                1.1 (mW)       1.2 (mW)       Run
=================== ============== ============== ============================
playback            71.66          59.29          power check
clock trees         11.98          9.02           power check, playback
registers           32.28          22.56          power check, playback
SRAMs               17.41          17.42          power check, playback
memory BIST         99.62          82.87          BIST run
scan shift          32.10          33.10          ``make shift_power``
scan capture        not analysed   not analysed
=================== ============== ============== ============================

Shift power rose by 1.0 mW, because every gate is open in shift and the
new trees have more wide buffers. The static drop is 0.372% on VDD and
0.322% on VSS in playback and 0.443% and 0.375% in BIST, against 1.6%.

13 Change Notice, Release 1.3
=============================

13.1 Change
-----------

Release 1.3 adds spare cells for metal-only changes, a scripted stage that
makes such a change, and the timing of ``scan_en`` in the capture mode. The
function, the ports, the outline, the pins, the supply taps and the 16
chains are those of release 1.2, and the block was laid out again from
synthesis at the same floorplan. What changed is given in the following
table.

================== ==========================================================
Area               Release 1.3 against 1.2
================== ==========================================================
function           unchanged
spare cells        110 groups of 14 cells, 1,540 instances, 19,559 um2
                   (section 13.2)
placement          the record-fetch FIFO is padded, and the spare groups are
                   fixed in place
clock trees        the upper tree levels are refined and the trunks end at
                   the median of the top nodes (Purus-PSEQ Specification,
                   section 7.2)
scan chains        16 chains of 448 and 447 flops, two lockup latches, a new
                   order (``pseq_chains.stil`` must be taken again)
capture mode       ``scan_en`` is timed from its port budget instead of held
                   at 0 (specification, section 8.3)
ports, pins        same ports, directions, pin shapes and layers
TAP                same instructions, same IDCODE (version 1)
================== ==========================================================

13.2 Spare Cells
----------------

Each group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one
``sg13g2_a21o_1``, one ``sg13g2_mux2_1``, two ``sg13g2_inv_2``, one
``sg13g2_buf_8``, one ``sg13g2_dfrbp_1``, one ``sg13g2_antennanp`` and three
``sg13g2_tielo`` (specification, section 8.6). Every input is tied low
through the group's tie cells, the outputs are open, and the flop is held in
reset with its clock tied low, off the clock trees and out of the chains.
The groups are placed by register count in each band of the floorplan, as
given in the following table (``make spare_report`` on the record-1.3
database).

================================= ============ ============
Figure                            Value        Limit
================================= ============ ============
groups                            110
instances                         1,540
NAND2, NOR2 and inverter cells    220 each
AND-OR, MUX2, BUF8, flop, diode   110 each
tie cells                         330
spare area                        19,559 um2
share of the standard-cell area   2.41%        1% to 3%
farthest register from a group    191.2 um     200 um
================================= ============ ============

``views/pseq_spares.csv`` lists every spare instance with its master, group,
place (cell centre in um) and orientation, and sign-off holds it equal to
the list that the final layout gives. A later change reads its spares from
this list. ``runs/spare_groups.png`` shows the groups and their reach over
the placement.

13.3 Metal-Only Changes
-----------------------

``make eco_metal ECO=eco/NAME`` makes a change on a copy of the routed
release database and writes DEF, GDS, netlists and SPEF into
``build/eco/NAME``. The change file may connect and disconnect spare pins,
move a pin of another cell to a new net and add nets, and nothing else
(specification, section 8.7). The stage guarantees the following for the
change that it writes:

- Every instance, fill and tie cells included, keeps its master, place and
  orientation, and no cell is added or removed.
- Every touched net has one driver, no input of an edited cell is open, and
  every net extracts whole.
- The touched nets are routed again, and the router may move other wires.

``make eco_checks`` ran the planted test change (``eco/test_spare``, which
holds ``host_tx_data[0]`` low on an idle bus with one spare flop, two spare
NOR gates and a spare inverter) in the record-1.3 run. The layers under
Metal1 of the changed GDS equal those of the release GDS, the chains equal
the release chain definition, the changed netlist equals the patched RTL and
differs from the unchanged RTL at ``host_tx_data[0]``, and the changed
layout's own sign-off passed, LVS included (``runs/release-1.3.rst``). The
test change is not part of the release.

13.4 Views
----------

``make handoff_compare`` compared the views of release 1.3 with those of
release 1.2. The abstracts agree item by item: the outline, the 880 pins with
their layers and shapes, and the obstructions on every layer. The spare
cells change nothing in the abstract. The port figures that moved most are
given in the following table.

================= ================ =============== ======== ========
Corner            Port             Figure          1.2      1.3
================= ================ =============== ======== ========
slow_1p08V_125C   host_rx_data[0]  setup           0.400    -0.382
slow_1p08V_125C   host_rx_data[0]  hold            0.646    1.063
slow_1p08V_125C   pe_compare[0]    setup           -0.576   -0.299
slow_1p08V_125C   pe_compare[0]    hold            0.871    0.625
slow_1p08V_125C   host_tx_data[0]  clock to output 2.237    2.486
slow_1p08V_125C   pe_vector[0]     clock to output 2.082    2.243
fast_1p32V_m40C   host_rx_data[0]  setup           0.042    -0.214
fast_1p32V_m40C   pe_compare[0]    hold            0.414    0.298
================= ================ =============== ======== ========

The figures are in ns, from ``build/handoff/compare.txt`` of the record-1.3
run. The trees are up to 0.1 ns longer at the slow corner. ``host_rx_data``
no longer asks for setup before the edge, and asks 0.4 ns more hold after
it. ``pe_compare`` asks 0.25 ns less hold, and the outputs arrive 0.16 to
0.25 ns later at the slow corner, so the top must check the hold and setup
of these ports again.

13.5 Timing and Power
---------------------

The worst slack of each mode is given in the following table for both
releases (record-1.2 and record-1.3). The capture row includes the paths
from ``scan_en``, whose own worst slack is given after the table.

======= ====================== ====================== =====================
Mode    Setup, slow (1.2/1.3)  Hold, fast (1.2/1.3)   Hold, slow (1.2/1.3)
======= ====================== ====================== =====================
func    1.880 / 1.655          0.069 / 0.107          0.122 / 0.310
shift   3.151 / 3.123          0.050 / 0.103          0.307 / 0.329
capture 1.880 / 1.655          0.069 / 0.107          0.122 / 0.310
bist    1.880 / 1.655          0.069 / 0.107          0.122 / 0.310
======= ====================== ====================== =====================

The figures are in ns. From the ``scan_en`` port to its 7,262 test inputs
and the SRAM enables, the worst setup slack is 1.926, 3.388 and 4.136 ns and
the worst hold slack 0.486, 0.308 and 0.241 ns at the slow, typical and fast
corners (``make scan_enable_slack``, record-1.3). The 6,309 ``pat_clk`` test
inputs have both checks. The 953 ``host_clk`` ones keep the 10 ns bound of
the link crossings and no hold check, so the tester must keep ``scan_en``
steady for one ``host_clk`` period around a ``host_clk`` capture pulse.

Power in each mode is given in the following table, at the typical corner as
in section 10.

=================== ============== ============== ============================
Mode                1.2 (mW)       1.3 (mW)       Run
=================== ============== ============== ============================
playback            59.29          59.51          power check
clock trees         9.02           8.72           power check, playback
registers           22.56          22.61          power check, playback
SRAMs               17.42          17.41          power check, playback
memory BIST         82.87          82.48          BIST run
scan shift          33.10          33.50          ``make shift_power``
scan capture        not analysed   not analysed
=================== ============== ============== ============================

The spare cells switch nothing, and the whole block leaks 0.015 mW. The static
drop is 0.330% on VDD and 0.314% on VSS in playback and 0.405% and 0.382% in
BIST, against 1.6%.

14 Change Notice, Release 1.4
=============================

14.1 Change
-----------

Release 1.4 adds a 125 MHz speed grade. One layout is closed at an 8.0 ns
pattern period and handed off as two parts: the 100 MHz part of the
sections above, and the 125 MHz part, whose pattern clock runs at 8.0 ns in
the functional, capture and BIST modes (Purus-PSEQ Specification, section
13). The ports, pins, outline, supply taps, grid, macros and function are
those of release 1.3, and the block was laid out again from synthesis at the
same floorplan. What changed is given in the following table.

================== ==========================================================
Area               Release 1.4 against 1.3
================== ==========================================================
function           unchanged at the ports; the FIFO read pointer is held
                   one-hot per byte lane, and BIST compares the fail log one
                   cycle later from its read-data capture (specification,
                   section 13.3)
constraints        every mode at two grades: ``pseq_<mode>.sdc`` at 10.0 ns
                   and ``pseq_125_<mode>.sdc`` at 8.0 ns; the link
                   crossings and the reset bound follow the grade's period
timing views       ``pseq_<corner>.lib`` and ``pseq_125_<corner>.lib``; they
                   differ only in ``pat_clk``'s minimum period
spare cells        116 groups, 1,624 instances, 20,626 um2
                   (``pseq_spares.csv`` must be taken again)
scan chains        16 chains of 456 and 455 flops, one lockup latch, a new
                   order (``pseq_chains.stil`` must be taken again)
SRAM lead          0.6 to 1.0 ns at the slow corner (was 0.4 to 1.0 ns)
abstract           identical to release 1.3 (``make handoff_compare``)
TAP                same instructions, same IDCODE (version 1)
================== ==========================================================

The host link keeps its 62.5 MHz clock, so it carries fewer bytes a
pattern cycle at 125 MHz. The streaming limit there is 3.5 bytes a vector,
averaged over a bank (specification, section 13.4), and the expect alignment
covers round trips up to 64 ns.

14.2 Clocks and Port Reference
------------------------------

The port budgets are taken from the mean register arrival of ``pat_clk``, so
the pin electronics and the timing generator are to be clocked at that
arrival at each corner. On the release-1.4 layout the means are 1.770,
1.124 and 0.744 ns at the slow, typical and fast corners (``make
clock_report``, record-1.4), 0.061, 0.033 and 0.020 ns later than in release
1.3. The SRAM clock pins lead them by 0.695 ns at the slow corner and
0.273 ns at the fast corner, and the ``host_clk`` registers arrive 0.053 ns
after the ``pat_clk`` registers at the slow corner.

14.3 Port Figures
-----------------

The port figures that moved most against release 1.3 are given in the
following table. Both grades' views give the same figures.

================= ================ =============== ======== ========
Corner            Port             Figure          1.3      1.4
================= ================ =============== ======== ========
slow_1p08V_125C   tg_edge_out[0]   clock to output 2.364    2.812
slow_1p08V_125C   host_rx_data[0]  setup           -0.382   0.058
slow_1p08V_125C   host_rx_data[0]  hold            1.063    0.746
slow_1p08V_125C   scan_out[0]      clock to output 2.560    2.761
slow_1p08V_125C   tap_tdi          setup           0.897    1.074
typ_1p20V_25C     tg_edge_out[0]   clock to output 1.477    1.737
fast_1p32V_m40C   tg_edge_out[0]   clock to output 0.963    1.115
================= ================ =============== ======== ========

The figures are in ns, from ``build/handoff/compare.txt`` of the record-1.4
build against the release-1.3 views. The top must check the setup and hold
of ``host_rx_data`` and the setup of the ports behind ``tg_edge_out`` again.

14.4 Timing and Power
---------------------

The worst slack of each mode at each grade is given in the following table
(record-1.4 sign-off runs).

======= ================== ================== ================== ============
Mode    Setup, slow,       Setup, slow,       Hold, fast         Hold, slow
        100 MHz            125 MHz            (both)             (both)
======= ================== ================== ================== ============
func    1.348              0.277              0.096              0.323
shift   2.559              0.559              0.096              0.323
capture 1.285              0.145              0.096              0.323
bist    1.348              0.277              0.096              0.323
======= ================== ================== ================== ============

The figures are in ns. From the ``scan_en`` port to its test inputs and the
SRAM enables, the worst setup slack is 1.242, 3.117 and 4.119 ns at 10.0 ns
and 0.102, 1.977 and 2.979 ns at 8.0 ns, and the worst hold slack 0.856,
0.449 and 0.254 ns at both grades, at the slow, typical and fast corners
(``make scan_enable_slack``, record-1.4). The 953 ``host_clk`` test inputs
keep the bound of the link crossings, now one pattern period of the grade.

Power at the typical corner and the static drop are given in the following
table.

=================== =========== =========== ================================
Figure              100 MHz     125 MHz     Run
=================== =========== =========== ================================
playback            61.10 mW    76.01 mW    power check
memory BIST         83.64 mW    104.48 mW   BIST run
scan shift          33.90 mW    33.90 mW    ``make shift_power`` (25 MHz)
drop, playback      0.356% /    0.444% /    VDD / VSS, against 1.6%
                    0.321%      0.401%
drop, BIST          0.426% /    0.532% /    VDD / VSS, against 1.6%
                    0.395%      0.494%
=================== =========== =========== ================================

Release 1.3 drew 59.51 mW in playback. The 100 MHz part stays within its
goal of 65.0 mW. The supply taps and the grid are unchanged.

15 Change Notice, Release 1.4.1
===============================

15.1 Change
-----------

Release 1.4.1 changes no RTL, constraint or layout script. The final DEF,
the chain definition and the spare list are those of release 1.4, and every
view of section 14 stands. The testbench's streaming run now expects the
4-byte pattern to underrun at 8.0 ns, so the 125 MHz part is signed off with
its testbench, gate simulation, coverage and mutant runs, and the metal-only
stage signs off a changed layout against the limits of both grades.

15.2 Streaming Limit
--------------------

The host link carries at least 8 words in 9 cycles of ``host_clk`` at the
100 MHz grade and one word in every cycle at the 125 MHz grade, and a bank
load of 1,024 words takes 1,027 link words. The rates that the chip's data
sheet must state are given in the following table (Purus-PSEQ Specification,
sections 4.4 and 13.4, which derive them).

========== ================= ========================= ======================
Grade      Pattern period    Link, bytes a pattern     Streaming limit, bytes
                             cycle                     a vector over a bank
========== ================= ========================= ======================
100 MHz    10.0 ns           4.43                      4.4
125 MHz    8.0 ns            3.99                      3.5
========== ================= ========================= ======================

A pattern held in the four banks plays at the full rate at either grade.
A streamed pattern above the limit plays until the player reaches a bank
that the host has not yet armed, and then stops with ``STATUS`` showing the
underrun. The testbench streams a pattern at 3 bytes a vector to its end at
8.0 ns and sees the 4-byte pattern underrun after 2,046 of 9,213 vectors
(record-1.4.1), with a host that is paced below the link's rate.

15.3 Metal-Only Changes at 125 MHz
----------------------------------

A changed layout is signed off against the limits of both grades, each in a
run of its own (``signoff/pseq_eco.toml`` and ``signoff/pseq_eco_125.toml``,
both in ``make eco_checks``). The planted change in spare group 083 passed
both with the worst slack of its endpoints given in the following table
(``make eco_paths``, record-1.4.1).

=========================== ========== =========== ===========
Endpoint                    Figure     100 MHz     125 MHz
=========================== ========== =========== ===========
``host_tx_data[0]``         setup      7.249       7.249
``spare_g083_flop/D``       setup      14.428      14.428
``spare_g083_flop/RESET_B`` recovery   6.890       4.890
``spare_g083_flop/D``       hold       0.194       0.194
``host_tx_data[0]``         hold       0.320       0.320
=========================== ========== =========== ===========

The figures are in ns, setup and recovery at the slow corner and hold at the
fast corner, the worst over the four modes. The change's paths run in
``host_clk``, whose period is 16 ns at both grades, so only the spare flop's
reset recovery in capture moves with the pattern period. A change whose
paths run in ``pat_clk`` has 2 ns less at the 125 MHz grade and must pass
that grade's run before it is taken.

16 Change Notice, Release 1.5
=============================

16.1 Change
-----------

Release 1.5 puts decoupling capacitance into the rows. The RTL, the
constraints, the floorplan, the placement and the clock trees are those of
release 1.4.1. Decap cells now fill every free run of sites that holds one,
ahead of detailed routing, so the wires were drawn again around them, and
the finishing step's timing repairs ran on that routing and now repair the
capture mode too (Purus-PSEQ Specification, section 10.1). Every view,
netlist, SPEF and SDC of section 2 is built again from this layout, and the
chip must take all of them. What changed is given in the following table
(record-1.5 against record-1.4.1).

================== ==========================================================
Area               Release 1.5 against 1.4.1
================== ==========================================================
fill               143,524 ``sg13g2_decap_8``, 11,061 ``sg13g2_decap_4``,
                   12,015 ``sg13g2_fill_2`` and 12,824 ``sg13g2_fill_1``,
                   against 165,442 plain fill cells; the decaps are in the GDS
                   and the DEF, and in no netlist, since they have no signal
                   pin
routing            Metal1 signal wire 50,569 um against 161,743 um, total
                   wire 4,168,899 um against 4,169,975 um
abstract           outline, pins and layers unchanged (``make
                   handoff_compare``: 0 differences)
scan chains        unchanged: ``pseq_chains.stil`` is identical
spare cells        unchanged: ``pseq_spares.csv`` is identical
placed cells       48,063 against 48,079, the same netlist with 16 fewer
                   repair cells
================== ==========================================================

16.2 Timing and Power
---------------------

The figures of both parts are given in the following table, setup at the
slow corner and hold at the fast corner in ns, power in mW and drop in % of
1.2 V on VDD (record-1.5 against record-1.4.1).

====================== ============== ============== ============== ==============
Figure                 100 MHz, 1.4.1 100 MHz, 1.5   125 MHz, 1.4.1 125 MHz, 1.5
====================== ============== ============== ============== ==============
setup, function        +1.348         +1.725         +0.277         +0.277
setup, capture         +1.285         +1.293         +0.145         +0.153
setup, shift           +2.559         +2.595         +0.559         +0.595
hold, every mode       +0.096         +0.094         +0.096         +0.094
playback power         61.10          61.32          76.01          76.25
BIST power             83.64          83.82          104.48         104.67
drop, playback         0.356          0.512          0.444          0.638
drop, BIST             0.426          0.581          0.532          0.726
====================== ============== ============== ============== ==============

The decaps add 0.118 mW of leakage. The worst VDD drop of the sign-off's
analysis rose by about 44% at the same cell, ``_34960_`` at (1536, 726), with
the grid's vias unchanged and the average drop unchanged (2.81 mV against
2.87 mV at 125 MHz). The project's own static analysis of the same layouts
with the same instance powers moved only from 0.397% to 0.407%, so the rise
comes from how the sign-off's analysis reads the decaps' supply pins rather
than from a change in the grid, and its cause was not found further. Every
drop stays under the limit of 1.6%. Port timing of the views moved by at
most 0.20 ns, the most at ``tap_tdi`` setup and ``tg_edge_out``
clock-to-output (+0.144 ns at the slow corner).

16.3 Decoupling
---------------

The block holds 5.83 nF of decap, from the gate area of each cell in the
kit's layout and the gate-oxide thickness of the SG13G2 Process
Specification, section 2.16 (5.29 nF with the kit's device models). This is
13.7 and 13.8 times the switched capacitance of full-rate playback at
100 MHz and 125 MHz (425 pF and 423 pF a cycle), and 7.2 times that of the
worst capture cycle (807 pF), which is not a limit. Four 200 um tiles fall
under 3 in capture, at the fail-log SRAMs, where those macros' accesses in
capture draw most of the charge, and none holds the dictionary state, the
aligners or the south flops (``runs/decap_ratio.png``). This is a
first-order charge estimate, not a dynamic drop analysis. The chip's own
decap plan may count this capacitance as inside the block.

16.4 Test-Mode Power for the Tester Program
-------------------------------------------

The project's own analysis of 32 random patterns on the final netlist gives
the figures in the following table (record-1.5, ``runs/capture-power.rst``).
The sign-off judges playback and BIST only.

============================= ============== ==============
Figure                        100 MHz part   125 MHz part
============================= ============== ==============
capture period                10.0 ns        8.0 ns
worst capture cycle           116.4 mW       145.4 mW
mean capture cycle            72.9 mW        91.1 mW
clock trees at the worst      10.0 mW        12.5 mW
VDD / VSS drop at the worst   0.687 / 0.584% 0.859 / 0.730%
shift, random data, 25 MHz    21.3 mW        21.3 mW
============================= ============== ==============

Every capture cycle stays under the drop limit at both grades, so the tester
program needs neither a slower capture clock nor chains captured in groups.
Most of the capture power is drawn by the SRAMs, which work in capture as in
function (Purus-PSEQ Specification, section 8.4). The flush's upper bound
of shift power is 34.2 mW. Functional use after a scan session must start
with an assertion of ``pat_rst_n`` (Purus-PSEQ Specification, section 8.3).

17 Change Notice, Release 1.5.1
===============================

17.1 Change
-----------

Release 1.5.1 ships the layout of release 1.5, built again from the same
RTL, constraints, floorplan and placement. The supply netlist changes, and
the chip must take it. What changed is given in the following table.

================== ==========================================================
Area               Release 1.5.1 against 1.5
================== ==========================================================
``pseq_pg.v``      202,663 instances against 48,078: the 143,524
                   ``sg13g2_decap_8`` and 11,061 ``sg13g2_decap_4`` cells are
                   now in it, each with its two MOS devices and its ``VDD``
                   and ``VSS`` pins. Release 1.5's supply netlist lacked
                   them, so an LVS of the chip against it would have found
                   about 309,000 devices in the GDS and not in the netlist.
``pseq.v``         unchanged, every cell with a signal pin (section 2)
``pseq.gds``       the same layout (431 cells, equal by KLayout's layout
                   comparison); the file's checksum differs, because the GDS
                   carries the time it was written
LEF, Liberty,      unchanged, byte for byte (``SHA256SUMS``)
SPEF, SDC, chains
================== ==========================================================

The rule is given in section 2: ``pseq_pg.v`` holds every cell that has a
device in the PDK's CDL, and ``pseq.v`` every cell with a signal pin. Only
``sg13g2_fill_1`` and ``sg13g2_fill_2`` are in neither.

17.2 Extra DRC Rules
--------------------

The sign-off's DRC leaves the PDK's extra rules out at this size. They were
run on the release-1.5 GDS, which the release-1.5.1 layout repeats, by
``make drc_extra`` at four threads: 862 rules (the 590 of the sign-off run
and 272 extra), 0 markers, 3,082 s. They had passed on every GDS from
release 1.0 to 1.4. Density rules were not run, since the block has no metal
fill (section 5).

17.3 Drop with the Decaps
-------------------------

The sign-off's worst VDD drop rose with the decaps (section 16.2) because of
how its solver models the decaps' supply pins, not because the rail is
weaker. The solver builds each rail from the rail shape and the supply pin
shapes of every cell on it, with a node at the centre of each pin rectangle.
Where two pin fingers on opposite sides of a rail overlap by a few
nanometres in x, it joins the two halves of the rail through that sliver
alone. At ``_34960_`` a 5 nm overlap of a flop's and a decap's VDD fingers
becomes a 38 ohm resistor in series with a 99 um dead end of the rail, and
drops 1.83 mV. The rail, its vias and the grid are identical to release
1.4.1's, and metal added beside a rail cannot raise its resistance.

The sign-off's figures stand as the command gives them, 0.512% and 0.638%
for playback and 0.581% and 0.726% for BIST at 100 MHz and 125 MHz, all
under 1.6%. The same analysis of the same layout with every decap drawn as
fill of the same width gives 0.361% for playback at 100 MHz (release 1.4.1:
0.356%). The 125 MHz and BIST figures were not rerun that way. A chip-level
analysis with the same solver will see the same slivers on the block's rails.
The cause, the network counts and the experiments are recorded in
``runs/ir-rise.rst``.

17.4 Building the Release
-------------------------

A release is built from a clean checkout after
``scripts/install_packages.sh``, which installs from the package manager
what the build calls (``pdftotext`` from poppler-utils among them) and names
any program or tool that is missing. ``make signoff`` runs at most two
whole sign-off configurations at once (``SIGNOFF_SIDE_BY_SIDE``), since
three at once reached 39.8 GB of the machine's 47 GB. The release-1.5.1
run, from a clean checkout with nothing else on the machine, took 101
minutes on 15 cores, peaked at 30.7 GiB of used memory and left 13 GB in its
build folder. It gave SIGNOFF PASS for both parts and for the metal-only
stage's changed layout at both grades, and every own step passed.

18 Change Notice, Release 1.6
=============================

18.1 Change
-----------

Release 1.6 mends three faults of the RTL and ships a layout built again
from it, with the floorplan and flow of release 1.5. The chip must take
every view again. What changed is given in the following table.

================== ==========================================================
Area               Release 1.6 against 1.5.1
================== ==========================================================
START, ROUND_TRIP  a write that the engine decodes after the player stops is
                   held, with the requests behind it, until EXPECT_DEPTH + 6
                   pattern cycles after the player's last running cycle
                   (Purus-PSEQ Interface, section 4). The last vectors of a
                   pattern are then numbered and compared as launched. A
                   START right after END starts at most 14 cycles later
host ports in a    ``host_rx_ready`` and ``host_tx_valid`` close at the
pattern reset      second ``host_clk`` edge after ``pat_rst_n`` falls (the
                   third if the fall meets that edge's setup window), on the
                   edge at which the link counts their last transfer, and no
                   longer between edges (section 9)
pattern reset at   every flop whose output reaches a macro input is reset on
the macros         a ``pat_clk`` edge, two or three edges after the fall, and
                   released two edges after the other pattern flops; no
                   assertion of ``pat_rst_n`` moves a macro input inside its
                   clock window
SDC                ``pat_rst_n`` gets an input arrival at ``pat_clk``, so
                   that its bound of one pattern period covers the first
                   stages that now take it as data
layout, netlists,  built again; the chains are stitched again (section 7.1),
chains, spares     and the spares are placed again, 117 groups of 14 cells
                   (1,638) against 116 (1,624)
================== ==========================================================

18.2 Timing and Power
---------------------

The figures of record-1.6 against record-1.5.1 are given in the following
table, at the slow corner for setup and the fast corner for hold, every mode
included.

================================ ==================== ====================
Figure                           Release 1.5.1        Release 1.6
================================ ==================== ====================
setup, 100 MHz                   +1.293 ns            +1.321 ns
setup, 125 MHz                   +0.153 ns            +0.181 ns
hold, both parts                 +0.094 ns            +0.110 ns
playback power, 100 / 125 MHz    61.32 / 76.25 mW     61.18 / 76.09 mW
BIST power, 100 / 125 MHz        83.82 / 104.67 mW    83.66 / 104.48 mW
VDD drop, playback 100 / 125 MHz 0.512 / 0.638%       0.357 / 0.445%
VDD drop, BIST 100 / 125 MHz     0.581 / 0.726%       0.443 / 0.553%
capture power, worst             116.4 / 145.4 mW     120.3 / 150.3 mW
decap                            5.8332 nF            5.8360 nF
``pat_clk`` registers, mean      1.775 ns             1.811 ns
================================ ==================== ====================

The worst setup path at both grades runs from ``scan_en`` to bank 0's
``A_MEN`` in capture, and at 125 MHz in function the bank read has +0.260
ns. The worst VDD drop fell with the grid unchanged and lies at another
cell (``output6867``). It was not traced, and the solver's model of
section 17.3 is unchanged. The
``pat_clk`` registers' mean arrival missed the 1.8 ns target of Purus-PSEQ
Specification, section 7.2, by 11 ps, and the ``host_clk`` registers lay
0.103 ns after it against a window of 0.1 ns; release 1.6.1 meets both
(section 19.2).

18.3 Metal-Only Changes
-----------------------

A metal-only change names the nets and cells of the routed database, so the
test change of the metal-only stage was written again for this layout
(spare group 088, Purus-PSEQ Test Scripts, section 7). The release-1.5.1
change is kept in ``eco/archive`` and applies to the release-1.5.1 layout
alone. The stage's sign-off passed at both grades on this layout, with
setup of 7.905 ns at ``host_tx_data[0]`` and hold of 0.192 ns at the spare
flop (record-1.6).

19 Change Notice, Release 1.6.1
===============================

19.1 Change
-----------

Release 1.6.1 keeps the RTL, constraints, floorplan and placement of
release 1.6 and builds the clock trees again from the tree stage on. The
chip must take every view again. What changed is given in the following
table.

================== ==========================================================
Area               Release 1.6.1 against 1.6
================== ==========================================================
clock trunks       a buffer every 2,000 um instead of every 1,200 um; the
                   ``pat_clk`` register trunk and the SRAM trunk each lose
                   one ``sg13g2_buf_16``
host clock delay   the finishing step sizes the delay cells ahead of the
                   ``host_clk`` tree again on the extracted layout; this
                   layout keeps one ``sg13g2_dlygate4sd3_1``
repairs            every repair after the tree stage was made again, so
                   repair cells and their nets carry new names; the reset
                   net of ``host_tx_valid`` is ``net9409``
chains, spares     the same chains and order; spare group 115 moved by
                   0.96 um, the other 116 groups stand where they stood
================== ==========================================================

19.2 Clocks
-----------

The arrivals at the sinks of each tree, as in section 6.2, written by
``make clock_report`` in the release-1.6.1 run, are given in the following table.

========= ========= ========== ===== ======= ======= ======= =======
Clock     Corner    Sinks      Count Min     Mean    Max     Spread
========= ========= ========== ===== ======= ======= ======= =======
pat_clk   slow      registers  6,348 1.642   1.751   1.941   0.299
pat_clk   slow      SRAM pins  36    0.876   1.021   1.159   0.283
host_clk  slow      registers  951   1.677   1.817   1.862   0.184
tck       slow      registers  67    0.686   0.831   0.847   0.161
pat_clk   typical   registers  6,348 1.052   1.120   1.280   0.228
pat_clk   typical   SRAM pins  36    0.538   0.673   0.801   0.263
host_clk  typical   registers  951   1.053   1.148   1.179   0.125
tck       typical   registers  67    0.425   0.546   0.557   0.133
pat_clk   fast      registers  6,348 0.700   0.747   0.892   0.192
pat_clk   fast      SRAM pins  36    0.346   0.465   0.579   0.232
host_clk  fast      registers  951   0.707   0.770   0.791   0.084
tck       fast      registers  67    0.279   0.382   0.391   0.112
========= ========= ========== ===== ======= ======= ======= =======

The figures are in ns. Every target of Purus-PSEQ Specification, section
7.2, is met: the ``pat_clk`` registers' mean at the slow corner is
1.751 ns (1.8 ns at most, 1.811 ns in release 1.6), their spread 0.299 ns
(0.331 ns at most), the SRAM lead 0.730 ns at the slow corner (0.6 to
1.0 ns) and 0.282 ns at the fast corner (0.2 ns at least), and the
``host_clk`` registers lie 0.066 ns after the ``pat_clk`` registers' mean
(0.1 ns at most, 0.103 ns in release 1.6) and 0.023 ns after it at the fast
corner. The registers arrive about 0.06 ns earlier than in release 1.6 at
the slow corner and the SRAM pins 0.044 ns earlier, so the top's clock tree
must allow for the new latencies.

19.3 Timing and Power
---------------------

The figures of release-1.6.1 against record-1.6 are given in the following
table, at the slow corner for setup and the fast corner for hold, every
mode included.

================================ ==================== ====================
Figure                           Release 1.6          Release 1.6.1
================================ ==================== ====================
setup, 100 MHz                   +1.321 ns            +1.524 ns
setup, 125 MHz                   +0.181 ns            +0.241 ns
hold, both parts                 +0.110 ns            +0.110 ns
playback power, 100 / 125 MHz    61.18 / 76.09 mW     61.09 / 75.97 mW
BIST power, 100 / 125 MHz        83.66 / 104.48 mW    83.59 / 104.39 mW
VDD drop, playback 100 / 125 MHz 0.357 / 0.445%       0.375 / 0.468%
VDD drop, BIST 100 / 125 MHz     0.443 / 0.553%       0.465 / 0.581%
capture power, worst             120.3 / 150.3 mW     120.1 / 150.1 mW
decap                            5.8360 nF            5.8572 nF
placed cells                     47,429               46,711
================================ ==================== ====================

The worst setup path at 125 MHz is now the bank read from bank 0 into
``bank_capture[0][51]``, in the functional, capture and BIST modes alike;
at 100 MHz it runs from ``scan_en`` to dictionary 1's SRAM in capture. The
repairs after the tree stage put in 678 fewer fanout buffers. The worst
VDD drop lies at the clock buffer ``clock_tree_pat_clk_2_388`` and was not
traced.

19.4 Metal-Only Changes
-----------------------

The metal-only stage's test change was written again for this layout
(spare group 088, Purus-PSEQ Test Scripts, section 7). Its spare flop takes
the reset of ``host_tx_valid`` from ``net9411``, ahead of the buffer that
drives the flop's own reset net, which has 6 loads and 7 after the change.
The release-1.6 change is kept in ``eco/archive`` and applies to the
record-1.6 layout alone. The stage's sign-off passed at both grades on this
layout (final-1.6.1), with the worst slack of the change's endpoints given
in the following table (``make eco_paths``), as in section 15.3.

============================= ========== =========== ===========
Endpoint                      Figure     100 MHz     125 MHz
============================= ========== =========== ===========
``host_tx_data[0]``           setup      7.922       7.922
``spare_g088_flop/D``         setup      14.558      14.558
``spare_g088_flop/RESET_B``   recovery   8.322       6.322
``spare_g088_flop/D``         hold       0.192       0.192
``host_tx_data[0]``           hold       0.192       0.192
============================= ========== =========== ===========

20 Open Items
=============

The hand-off has the following limits at this build:

- The views were built from the routed database that the final-1.6.1
  run passed, which equals release-1.6.1's. Any rebuild of the layout
  needs every view, netlist and SDC built again.
- The timing views cover the functional mode only. ``scan_en`` has no arc
  in them because the mode holds it low. The test modes are timed with the
  netlist, the SPEF and their own SDC.
- The views leave out the block's path exceptions that name an end point,
  which are the bounds on its internal clock crossings. Those bounds act
  only inside the block.
- The views agree with flat timing of the block alone within 20 ps
  (section 2.1), but they have not been compared with flat timing of the
  block inside a chip top, and no chip top has yet read the abstract. LVS
  must use the GDS, since LVS against the abstract reports false opens.
- The SDC files were read back against ``pseq.v`` at each corner without a
  warning. Their reference pins belong to this layout and change with any
  rebuild.
- The scan shift simulation passes through all 16 chains of the final
  netlist at zero delay, with either clock 5 ns late, and reads every scan
  cell by name. Every testbench run, the BIST run
  included, passes on the final netlist in the sign-off run's gate
  simulation, with cells from Liberty and no delay. Shift, capture and BIST
  with delays have not been run.
- The RC corners scale capacitance only, and the fast corner uses the SRAMs'
  -55 C view. Resistance stays nominal, although the kit's rule sets spread
  it by 13% each way on this layout, and the temperature coefficient of
  Metal2 to Metal5 (3,500 ppm/K, SG13G2 Process Specification, section 2.13)
  adds 35% from 25 C to 125 C. The capacitance factors follow the kit's
  extraction corners, which are narrower than the limits of the process
  (54 to 82 aF/um2 between adjacent lower metals, SG13G2 Process
  Specification, section 2.17). The slow and fast SPEFs, and the timing
  views made from them, are therefore estimates of those corners, not
  extractions with calibrated corner rules.
- The block has no metal fill, and the kit's density rules were not run on
  it (section 5). The kit's extra rules passed on the release-1.5 GDS
  (section 17.2) and were not run on the release-1.6 or 1.6.1 GDS.
- ``pseq_pg.v`` was held to the database instance by instance and to the
  PDK's CDL, but no LVS or power analysis has read it.
- The drop analysis is static and averaged over each window. The bank that
  plays draws 9.2 mW during its own quarter of playback against 2.3 mW on
  average, and the BIST run, with all four banks at 10.1 mW at once, bounds
  that case. The SRAM power rests on the typical Liberty only and is an
  estimate. Capture power comes from random patterns at zero delay, not from
  the tester's patterns, and the drop within a cycle was not analysed
  (section 16.4). The sign-off's drop figures can carry the model error of
  its solver at the decaps' pins (section 17.3).
- The decap estimate is a charge estimate only. No dynamic drop analysis
  was run.
- The SRAM hold was tested at RTL, in the bench and in the zero-delay shift
  of the final netlist. Its gates on the enable paths are timed in every
  mode by the sign-off run, and no shift or capture with delays has been
  run on them.
- The clock gates were checked at zero delay on the edges that the bench
  reaches, with the aligner's eight gates left real (Purus-PSEQ Test
  Scripts, section 4). The capture mode times ``scan_en`` into the gates'
  test inputs and the scan multiplexers of ``pat_clk``. The 953
  ``host_clk`` test inputs have the crossing bound only, with no hold check
  (section 13.5).
- The spare flops are not scan flops, so a change that puts one into use
  adds a register that scan does not observe. The metal-only stage was
  tested on one planted change, a ``host_clk`` change whose timing and LVS
  the changed layout's sign-off judged at both grades (section 15.3). No
  ``pat_clk`` change was planted. The stage's instance check stops a moved,
  a flipped and a resized cell.
- The trial global route of the release-1.6 placement ends with no overflow
  over the adjusted capacity, and the routed layout has none.
- At the 125 MHz grade a streamed pattern must average at most 3.5 bytes a
  vector over a bank (section 15.2). The chip's data sheet and the pattern
  compiler must hold patterns to the limit of the grade.
- The 125 MHz part's setup slack at the slow corner is +0.241 ns, on the
  bank read in the functional, capture and BIST modes, whose slack follows
  the SRAM lead (specification, section 13.3).
- The ``host_clk`` registers lie 0.066 ns after the ``pat_clk`` registers'
  mean at the slow corner, within the 0.1 ns window (section 19.2); the
  finishing step keeps the tree stage's single delay cell there.
- The three mends of release 1.6 were tested at zero delay, on the RTL and
  in the sign-off's gate simulation of the port-only runs. No simulation
  with the macros' timing checks and the SRAM clock lead has been run, the
  bench never produces the third ``host_clk`` edge that a ``pat_rst_n`` fall
  in a setup window allows, and the SRAM input rule is judged on the RTL
  only (Purus-PSEQ Test Scripts, section 12).
