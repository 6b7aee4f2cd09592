.. ===========================================================================
.. trial-route.rst    Trial global route without overflow
.. ===========================================================================

Trial Global Route
==================

Cause
-----

The trial global route of the final-taps placement, ahead of the clock tree,
ended 468 tracks over the adjusted capacity on 441 gcell edges, with no edge
short of real tracks. The congestion report was read gcell by gcell, and the
overflow fell into two groups.

- 190 tracks lay in one column of gcells, the 3.84 um gap between the bank
  columns, for the whole bank height. Twelve nets from the north strip to the
  middle band ran through it, against ten tracks of adjusted capacity. Of the
  158 signal nets that cross the bank block, 116 have their strip end
  between x = 800 and 1,400 um, where the way down past the gap is about
  900 um shorter than round either end of the block.
- 211 of the other 278 tracks lay in gcell columns under the TopMetal1 strap
  pairs, which cover 24% of the die. Each row's via stack from Metal1 up to
  TopMetal1 was 14 cuts (5.6 um) across on Metal2 to Metal5, so Metal2 and
  Metal4 were closed under every strap. The worst of these columns was
  x = 1,123 to 1,145 um, where the middle band's east-west traffic crosses a
  strap pair and the cells stood at the 60% target density.

The map of that run is ``groute_congestion_taps.png``, with horizontal
overflow in red and vertical in blue. ``groute_congestion_channel.png`` is
the map of the final placement, which shows the macros and no overflow.

Fixes
-----

Each run added one fix that the report of the run before had called for.

================== ========== ============================================
Run                Overflow   Change and what the report showed after it
================== ========== ============================================
final-taps         468 / 441  the gap column and the strap columns
bank-channel-48    326 / 315  48 um channel between the bank columns and
                              row via stacks four cuts across. Strap
                              columns fell to 30 tracks. The channel
                              carried 125 nets against about 131 tracks of
                              adjusted capacity and overflowed along its
                              length
bank-channel-60    failed     60 um channel. The host column narrowed to
                              405 um and the floorplan check failed,
                              because the north pins at 2.4 um pitch no
                              longer fit over it
west-channel-58    40 / 40    60 um channel, west channel from 70 to 58 um,
                              which carried 7 nets. Overflow left only in
                              the middle band at the strap pair near
                              x = 1,130 um and at a dictionary corner
density-50         10 / 10    placement density 0.50 in place of 0.60.
                              Overflow left where the record fetch's nets
                              enter the gap between dictionary columns,
                              with cells at about 50%
density-45         0 / 0      placement density 0.45
================== ========== ============================================

Overflow is given as tracks over the adjusted capacity and the number of
gcell edges. The bank channel's width follows the rule of the specification,
section 9.1, from the 148 nets that the last run routes through it. The west
channel carries 25. Both keep cells out of the bank channel.

Results
-------

The density-45 placement routes globally with no gcell edge over its
adjusted capacity, and the check of CI step trial-route reads the router's
final congestion table:

::

   groute_check: 0 tracks over the adjusted capacity

The same check fails on the log of the density-50 run (10 tracks) and on a
log cut off before the table. At placement with ideal clocks the worst setup
slack at the slow corner was +0.21 ns at density 0.50 and +0.20 ns at 0.45.

The placement of final-bank-channel, with the improved scan stitching, also
routes with no overflow. Its margin was probed by one more trial route with
the Metal2 to Metal5 adjustment raised from 0.30 to 0.36, which takes a
further 8.6% of their capacity. Only four gcell edges then went over, by one
track each, in the middle band and beside the fail-log column. The margin is
thin at those few edges, because two other seeds of the stitching pass gave
placements that overflowed by one and two tracks at single edges. Those
placements were not taken further.

The whole flow and sign-off on this floorplan are recorded in
``signoff-bank-channel.rst``. The narrower via stacks were not judged apart
from the rest of the change. The sign-off run judged the grid, IR drop, DRC
and LVS of the routed layout with them.
