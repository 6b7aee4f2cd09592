.. ===========================================================================
.. trial-route-1.3.rst    Trial-route overflow of the release-1.3 placement
.. ===========================================================================

Trial Route, Release 1.3
========================

1 Cause
-------

The trial global route of the release-1.2 placement ends 17 tracks over the
adjusted capacity, in 15 entries of the congestion report (trial-1.2). Nine
of these tracks lie on 7 horizontal gcell edges at x = 619 to 641 um and
y = 734 to 828 um, on the TopMetal1 strap pair at x = 627 to 643 um. The
other 8 lie at the bank channel and its mouths (x = 835 to 914 um) and in
the gap between dictionary columns 0 and 1, and come and go between
placements.

The record-fetch FIFO was placed at the target density of 45% as one block
at x = 300 to 900 um and y = 740 to 930 um: 512 entry flops and 8 clock gates
(33,300 um2) and 1,029 read-mux cells (11,200 um2). It lies across the rows
that the 160 ``tg_edge_in`` nets take from their west pins (y = 721 to
855 um) to stage 1. Every entry bit feeds both read ports, whose loads lie a
median 8 um and 124 um away in x. At x = 633.6 um the middle band carries
654 horizontal crossings, 277 of them entry nets and 136 bus nets, and the
strap pair's via stacks leave 19 to 22 tracks on an edge there against
about 23 elsewhere. Metal3 and Metal5 filled from y = 734 to 885 um, and the
surplus went onto Metal1.

::

   Horizontal congestion  capacity:22 usage:24 congestion:2
   bbox = (619.2000, 756.0000) - (626.4000, 763.2000)
   srcs: 8 tg_edge_in nets, 12 entry_word nets, 4 read-mux nets

2 Runs
------

Five changes were tried, each from a clean placement. The first three ran on
the release-1.2 flow, the last two on the flow with spare cells and the
padding. The results are given in the following table.

=================== ============ ============================= =================== ==========
Run                 Overflow     Where                         Slack 3_3/3_4/3_5   Floorplan
=================== ============ ============================= =================== ==========
trial-1.2           17 / 15      FIFO rows 9, elsewhere 8      -0.08/-0.12/+0.20   pass
bus-screen          17 / 15      under FAIL2 8, elsewhere 9    +0.33/+0.04/+0.20   fail
routability-90      19 / 15      FIFO rows 11, elsewhere 8     +0.01/-0.04/+0.21   pass
fifo-padding        7 / 6        dictionary 1 corner           +1.22/+0.04/+0.18   pass
fifo-padding-spares 3 / 3        dictionary 1 corner 2, bank   +1.22/+0.04/+0.17   pass
                                 channel north mouth 1
corner-strip        8 / 8        dictionary 2 corner 3, bank   +0.55/-0.39/-0.03   fail
                                 channel south mouth 5
mux-padding-half    6 / 6        dictionary 1 corner 2, bank   +0.76/+0.11/+0.21   fail
                                 channel mouths 4
=================== ============ ============================= =================== ==========

Overflow is in tracks over the adjusted capacity and in edges. Slack is the
worst setup slack in ns at the slow corner with ideal clocks, after global
placement, repair and detailed placement. The floorplan column is the
placed check, which fails a scan stitch over 200 um.

bus-screen put a blockage of 30% density under the bus rows from the core
edge to the first gap between dictionary columns. The placer took it as a
hard blockage, the FIFO moved into the gap, logic moved into the bus rows
under FAIL2, and two stitches grew to 213 and 249 um. routability-90 asked
the placer to hold every gcell to 90% of its tracks, and the FIFO rows got
worse. fifo-padding pads every FIFO entry, clock gate and first-level
read-mux cell by a quarter of its width on either side, which holds the
FIFO to about 30%. No edge in the bus rows overflows, and the trial route's
wire length rose from 4.91 to 5.05 m. This change is in the flow
(``flow/fifo_padding.tcl``), and with the spare cells the placement ends 3
tracks over (fifo-padding-spares).

3 What Remains
--------------

Each of the three edges lies in a gcell column that straddles a macro edge.
Two are at the north-east corner of dictionary 1 (x = 242.88 to 659.52 um,
y = 616.14 to 734.92 um). Of the 512 entry flops, 284 are placed north of
the macro, while the first level of both read muxes (507 a22oi cells) sits
in the column gap beside it and in the group channel, next to the aligner.
The macro blocks Metal1 to Metal4, so the entry nets come down its east
side: at y = 734.4 um, 227 entry nets and 150 other nets cross into the gap,
and the eight columns from the macro edge to x = 712.8 um carry 147 of them
against about 146 tracks. The first column keeps 2.88 um of its 7.2 um
beside the macro, so it has 6 tracks and ends at 7.

::

   Vertical congestion  capacity:6 usage:7 congestion:1
   bbox = (655.2000, 727.2000) - (662.4000, 734.4000)
   srcs: 7 u_record_fetch.g_fifo_entry*.entry_word* nets

The third lies at the north mouth of the bank channel, in the column that
straddles the east edge of bank 0 (capacity 10). Over its whole height the
channel carries about 151 tracks of vertical demand against about 154,
because the two straddling columns and the two under its own TopMetal1 pair
hold 10, 16, 14 and 14 tracks instead of 20. The nets are the buffer trees
of the bank read-mux selects from the north strip to the middle band.

corner-strip kept cells out of a 60 um strip east of dictionaries 0 and 1,
sized from the 147 corner crossings at 2.5 nets per um (Purus-PSEQ
Specification, section 9.1). The corner cleared, but the read muxes and the
aligner moved east and the overflow went to dictionary 2 and the bank
channel's south mouth. mux-padding-half padded the read-mux cells by half
their width. The corner columns stayed full (212 entry crossings) and the
channel mouths got worse. Both failed the stitch limit, so neither is fit
to land. The corner would clear only with the FIFO entries and their read
muxes on one side of dictionary 1, and the channel only with more tracks in
it, which the release keeps as they are.

The 3 tracks stay listed under ``trial_route_overflow`` in
``signoff/pending``. The routed layout has no overflow and no DRC marker.
