.. ===========================================================================
.. README.rst    Table of layout runs
.. ===========================================================================

Runs
====

The runs below decided the floorplan, the scan plan, the clock trees and
the routing. WNS, TNS and hold are in ns at the slow corner (hold at the
worst corner from the final runs on). Up to scan-stitched they come from
placement with ideal clocks, for the route runs from the flow after the
clock tree, and for the final runs from the sign-off slack check on the
extracted layout in every mode. Overflow is in tracks of the adjusted
capacity, and DRC is the router's marker count. Area is the placed design
area with macros.

==================== ========= ======= ======= ======= ======== ===== ============
Run                  Stage     WNS     TNS     Hold    Overflow DRC   Area (mm2)
==================== ========= ======= ======= ======= ======== ===== ============
first-rtl-trial      groute    -2.07   -2.39   n/r     1,441    n/r   n/r
west-channel         groute    -0.02   -0.02   n/r     1,900    n/r   n/r
east-gap-20          groute    0.00    0.00    n/r     54       n/r   n/r
east-gap-30          groute    -1.95   -2.95   n/r     10       n/r   n/r
log-channel-ties     groute    0.00    0.00    n/r     1,589    n/r   n/r
east-gap-40          groute    -0.80   -1.58   n/r     3        n/r   n/r
scan-stitched        groute    -0.08   -0.40   -0.67   9        n/r   2.70
route-first          route     0.00    0.00    0.10    12       76    2.74
route-distance-400   route     0.00    0.00    0.10    13       76    2.70
route-pdn-edges      route     0.00    0.00    0.10    19       0     2.70
final-first          final     1.63    0.00    -1.23   4        0     2.70
final-host-balanced  final     0.77    0.00    -0.06   19       0     2.70
final-channel-open   final     1.25    0.00    -0.01   18       0     2.70
final-eco-shift      final     1.25    0.00    0.07    18       0     2.70
final-bank-gap       final     1.13    0.00    0.08    22       0     2.71
final-reset-mux      final     n/r     n/r     n/r     n/r      n/r   n/r
final-taps           final     1.36    0.00    0.09    n/r      0     2.67
bank-channel-48      groute    n/r     n/r     n/r     326      n/r   n/r
bank-channel-60      place     n/r     n/r     n/r     n/r      n/r   n/r
west-channel-58      groute    n/r     n/r     n/r     40       n/r   n/r
density-50           groute    0.21    0.00    n/r     10       n/r   n/r
density-45           groute    0.20    0.00    n/r     0        n/r   n/r
final-bank-channel   final     2.00    0.00    0.08    3        0     2.68
release-1.0          final     2.00    0.00    0.08    3        0     2.68
eco-record           eco       2.00    0.00    0.08    n/r      0     2.68
release-1.1          eco       2.00    0.00    0.08    n/r      0     2.68
tree-trial           final     n/r     n/r     n/r     n/r      0     n/r
record-1.2-first     final     n/r     n/r     n/r     n/r      0     n/r
record-1.2-second    final     1.81    0.00    0.05    n/r      0     n/r
record-1.2           final     1.88    0.00    0.05    n/r      0     2.69
release-1.2          final     1.88    0.00    0.05    n/r      0     2.69
fifo-padding         groute    0.18    0.00    n/r     7        n/r   n/r
padding-spares       groute    0.17    0.00    n/r     3        n/r   n/r
spares-tree-first    final     n/r     n/r     n/r     n/r      0     n/r
spares-shift-hold    final     1.66    0.00    -0.06   n/r      0     2.71
record-1.3           final     1.66    0.00    0.10    n/r      0     2.72
release-1.3          final     1.66    0.00    0.10    n/r      0     2.72
r13-at-8ns           final     -0.28   -1.41   n/r     n/r      n/r   2.72
grade-trial-d        final     0.17    0.00    0.11    n/r      n/r   n/r
grade-trial-f        final     0.03    0.00    0.09    n/r      n/r   n/r
grade-trial-g        final     0.09    0.00    0.09    n/r      n/r   n/r
aligner-padding      groute    n/r     n/r     n/r     3        n/r   n/r
record-1.4           final     0.14    0.00    0.10    n/r      0     2.75
release-1.4          final     0.14    0.00    0.10    n/r      0     2.75
record-1.4.1         final     0.14    0.00    0.10    n/r      0     2.75
release-1.4.1        final     0.14    0.00    0.10    n/r      0     2.75
decap-post-route     final     n/r     n/r     n/r     n/r      n/r   2.75
decap-forced         final     n/r     n/r     n/r     n/r      n/r   2.75
decap-pre-route      final     -0.96   -1.48   0.05    n/r      0     2.75
decap-first          final     -0.00   -0.00   0.09    n/r      0     2.75
record-1.5           final     0.15    0.00    0.09    n/r      0     2.75
release-1.5          final     0.15    0.00    0.09    n/r      0     2.75
record-1.5.1         final     0.15    0.00    0.09    n/r      0     2.75
release-1.5.1        final     0.15    0.00    0.09    n/r      0     2.75
record-1.6           final     0.18    0.00    0.11    n/r      0     2.74
ref-1.5.1            final     n/r     n/r     n/r     n/r      n/r   n/r
host-trim            final     n/r     n/r     n/r     n/r      n/r   n/r
trunk-2000           final     n/r     n/r     n/r     n/r      n/r   n/r
record-1.6.1         final     0.24    0.00    0.11    n/r      n/r   2.74
release-1.6.1        final     0.24    0.00    0.11    n/r      0     2.74
final-1.6.1          final     0.24    0.00    0.11    n/r      0     2.74
==================== ========= ======= ======= ======= ======== ===== ============

The records are ``floorplan-channels.rst`` for the runs up to scan-stitched,
``clock-tree.rst`` and ``route-pdn-vias.rst`` for the route runs, ``final-
timing.rst`` for the final runs and ``signoff-first.rst`` for the first
whole sign-off run, which led to final-bank-gap. ``trial-route.rst`` records
the runs from bank-channel-48 to density-45, which cleared the overflow of
the trial global route. final-bank-channel is the whole flow on that
floorplan with the improved scan stitching, and ``signoff-bank-channel.rst``
records its whole sign-off run. final-reset-mux took the kit mux in the
reset synchronizers, and final-taps the supply taps at the die edge;
``signoff-final.rst`` records the whole run on final-taps, whose slack and
DRC figures are in this table. "n/r" marks a figure that was not recorded
for that run. ``release-1.0.rst`` records the release run from a clean
checkout and the final-record run that wrote ``signoff.csv``, both on the
same layout as final-bank-channel. ``power-window.rst`` records the power
and IR drop of final-bank-channel over playback and over March C-, with the
macro power taken from counted accesses. ``eco-sram-hold.rst`` records the
ECO of release 1.1 on the routed 1.0 database and its figures against 1.0
from the eco-record run, and ``release-1.1.rst`` the release run from a
clean checkout. The ECO routes only the changed nets after an incremental
global route, which reports no overflow figure.

Release 1.2 was laid out again with the scripted clock trees and the clock
gates. ``clock-cause.rst`` records why the old tree was deep, and
tree-trial is the first routed layout with the new trees, whose pattern
clock arrived at a mean of 1.658 ns with a spread of 0.230 ns. The three
record runs and the release run are recorded in ``release-1.2.rst``:
record-1.2-first failed the crossing check (a lockup latch after a
synchronizer's first stage) and the RTL reading (a memory with eight write
clocks), record-1.2-second failed the clock slew at the typical corner, and
record-1.2 and release-1.2 passed. The overflow column stays empty from
here, because the routed runs report none; the trial route of the
release-1.2 placement ends 17 tracks over (``signoff/pending``).

Release 1.3 adds spare cells and the metal-only stage. ``trial-route-1.3.rst``
records the runs on the trial route: fifo-padding is the padded FIFO on the
release-1.2 flow and padding-spares the same with the spare cells, whose 3
tracks stay listed in ``signoff/pending``. ``release-1.3.rst`` records the
partial runs that led to record-1.3: spares-tree-first failed the clock
report (``pat_clk`` at 1.888 ns mean), which the tree refinement fixed, and
spares-shift-hold missed shift hold at the fast corner, which the 0.1 ns
repair margin fixed.

Release 1.4 closes the layout at the 125 MHz grade's 8.0 ns pattern period,
so its rows give the slack of the 125 MHz part at 8.0 ns. r13-at-8ns is the
release-1.3 layout timed by the sign-off with the grade's constraints, which
gave the failing path groups of Purus-PSEQ Specification, section 13.3.
The first trial layouts of the new RTL failed the placed check (a stitch of
832 um, then 683 um, after far legalization and a dead-end strip) and the
spare report (a register moved 206 um by repair); grade-trial-d is the first
to route, grade-trial-f adds the link bound of the grade and the spare
top-up, and grade-trial-g the setup margin of the finishing step.
aligner-padding is the trial route with the aligner padded, 3 tracks against
23 before. ``release-1.4.rst`` records record-1.4 and release-1.4, and
``worst-paths-1.4.rst`` the worst setup path of each grade. The routed
layout of release 1.4 is shown in ``layout.png`` and its spare groups in
``spare_groups.png``.

Release 1.4.1 rebuilt the same layout, with identical final DEF, chain
definition and spare list, and changed only the testbench's streaming run
and the metal-only stage's sign-off. ``release-1.4.1.rst`` records
record-1.4.1 and release-1.4.1, the bench diff against release 1.4 and the
runs that saw the new checks fail.

``capture-power.rst`` records capture-1.4.1, the project's own analysis of
scan capture power and its static drop on the release-1.4.1 layout at both
grades, which is not a layout run and has no row in the table.

Release 1.5 puts decap cells into the free sites. decap-post-route,
decap-forced and decap-pre-route are the trials on the release-1.4.1 layout
recorded in ``decap-cause.rst``, judged by the sign-off DRC alone: the stock
fill step after routing and the same sites with every wire drawn again
passed it, and decap in every free run after routing failed M1.b with
27,950 markers, all against routed wires. decap-pre-route also missed
setup at 8.0 ns on a ``scan_en`` branch that the new routes made longer.
decap-first is the first layout with the decaps ahead of detailed routing,
which missed capture setup at 8.0 ns by 2 ps until the finishing step
repaired the capture mode. ``release-1.5.rst`` records record-1.5 and
release-1.5, and ``decap_ratio.png`` is the decap tile map of record-1.5.

``ir-rise.rst`` records why the sign-off's worst VDD drop rose with the
decaps. Its runs are reruns of the sign-off's drop analysis on copies of
the release-1.4.1 and release-1.5 layouts, with the decaps drawn as fill
in two of them, and have no row in the table. ``ir_rise_rail.png`` draws
the drop along the rail of ``_34960_`` in those layouts.

Release 1.5.1 rebuilt the release-1.5 layout, with identical final DEF,
chain definition and spare list and a GDS of the same content, and changed
the supply netlist, the install step and the order of the sign-off runs.
``release-1.5.1.rst`` records record-1.5.1 and release-1.5.1, their peak
memory, the runs that saw the new checks fail, and drc-extra-1.5, the
PDK's extra DRC rules on the release-1.5 GDS, which is not a layout run and
has no row in the table.

Release 1.6 builds the layout again from RTL that holds START and
ROUND_TRIP for the compare's drain and asserts two pattern resets on clock
edges. ``release-1.6.rst`` records record-1.6, whose clock report missed
two targets by 11 and 3 ps, the sign-off checks run alone after the drain
test gained its timing steps, and the failures seen on the new checks.
Release 1.6.1 keeps that RTL and builds the clock trunks with fewer
buffers and the host clock's delay cells on the extracted layout.
``release-1.6.1.rst`` records the cause of record-1.6's two clock misses,
found against ref-1.5.1 (the release-1.5.1 layout built again from
d60e5e1), the trials host-trim (the new balance alone on the record-1.6
layout) and trunk-2000 (both changes), whose figures are the clock report's
and the finishing step's, record-1.6.1 (both parts' figures written by
the sign-off alone), release-1.6.1, whose metal-only stage failed on its
test change, and final-1.6.1, the whole run of the final sources with the
test change on a reset net with room for its flop, which passed every
level on the same layout. ``layout.png`` shows the release-1.6.1 layout.
