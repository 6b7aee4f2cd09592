.. ===========================================================================
.. decap-cause.rst    Decap cells against Metal1 spacing, release 1.5
.. ===========================================================================

Decap and M1.b, Release 1.5
===========================

1 Question
----------

Up to release 1.4.1 the flow filled every free site with plain fill cells,
on a setting that said the kit's decap cells break M1.b beside the rails.
No run showed it. The release-1.4.1 layout holds 165,442 fill cells
(124,302 ``sg13g2_fill_8``, 12,485 ``fill_4``, 13,438 ``fill_2`` and 14,488
``fill_1``). Three arrangements of decap were put into its free sites and
judged by the sign-off DRC, each in a folder of its own (``make decap_trial
DECAP_TRIAL=NAME DECAP_TRIAL_START=...``, flow/decap_trial.tcl, sign-off
configuration pseq_decap_trial with the main rules). The start database was
the routed release-1.4.1 layout, rebuilt from commit 2298b04 with a final DEF
identical to the release's.

2 Trials
--------

``post_route`` is the stock flow's fill step after detailed routing, with the
platform's list (``fill_1``, ``fill_2``, ``decap_4``, ``decap_8``).
``forced`` puts decap into every free run whatever wire passes over it. The
sites are those that the same fill placement takes on a copy with all signal
wires deleted, and the instances are then created on the routed database.
``pre_route`` takes the sites of ``post_route`` and draws every signal wire
again, global and detailed, with the decaps in place.

The results are given in the following table.

=========== ======== ======= ======== ======== ========== ===========
Trial       decap_8  decap_4 fill_2   fill_1   M1.b       DRC time
=========== ======== ======= ======== ======== ========== ===========
post_route  115,527  8,637   114,425  13,633   0          1,426 s
forced      143,562  11,032  11,918   12,822   27,950     1,943 s
pre_route   115,527  8,637   114,425  13,633   0          1,432 s
=========== ======== ======= ======== ======== ========== ===========

The fill placement of the router's tool keeps decaps off the Metal1 that it
finds on a routed database, and puts ``fill_2`` there instead. So the stock
arrangement passes the DRC on this layout, but it holds 124,164 decaps
(1.53 mm2) where the free runs hold 154,594 (1.94 mm2), about a fifth less.
With the wires deleted first, the same command fills the same rows with
decap almost throughout.

3 Cause
-------

In ``forced`` the DRC's main rules fail M1.b with 27,950 markers, M1.a with
392 and M1.e with 1. ``make decap_markers`` traced each M1.b marker's two
edges to the Metal1 shapes in the checked GDS and to the DEF. All 28,020
entries of the marker database (a marker on a tile border counts twice)
lie where a decap's supply pin metal meets a signal wire. They touch 13,410
decaps (12,378 ``decap_8`` and 1,032 ``decap_4``) and the wires of 4,677
nets. None comes from a decap's own drawing or from its abutment with a
neighbour. The M1.a markers are slivers of the same merged shapes. The
first markers, as the marker database holds them:

::

   back.lyrdb M1.b edge-pair: (618.575,895.1;618.575,895.125)|(618.555,895.304;618.555,895.1)
   back.lyrdb M1.b edge-pair: (1427.408,784.64;1428.022,784.64)|(1427.845,784.67;1427.585,784.67)
   back.lyrdb M1.b edge-pair: (1427.047,928.28;1427.663,928.28)|(1427.485,928.305;1427.225,928.305)

and their shapes:

::

   1 M1.b  618.565  895.202  FILLER_233_1261 (sg13g2_decap_8) Metal1 + wire _21421_ (wire)
                             |  FILLER_233_1261 (sg13g2_decap_8) Metal1 + wire _21421_ (wire)
   2 M1.b 1427.715  784.655  FILLER_204_2947 (sg13g2_decap_8) Metal1 + FILLER_204_2954 (sg13g2_decap_8) Metal1
                             + wire u_edge_pipe.west_stage\[99\] (wire)  |  FILLER_204_2947 (sg13g2_decap_8) Metal1
   3 M1.b 1427.355  928.293  FILLER_242_2952 (sg13g2_decap_8) Metal1 + wire _01113_ (wire)
                             |  FILLER_242_2952 (sg13g2_decap_8) Metal1

The decap cells' VDD and VSS pins cover most of their Metal1, so no Metal1
track crosses a decap. A wire that the router drew across an empty site
therefore runs into the pin metal of a decap added there later. This is the
case of a decap added after routing, not of the rails or of the cells'
drawing.

4 Fix
-----

The cause calls for the decaps to stand before the router draws any wire.
``pre_route`` showed the arrangement clean on the same sites, but it drew
every wire again without a timing repair after it, and a ``scan_en`` branch
to the BIST enable of vector bank 0 grew to 292 fF and missed setup by
0.964 ns at 8.0 ns in capture. So the release-1.5 flow places the decaps
after the last legalization of the global-routing stage, ahead of the
detailed router (flow/decap_fill.tcl), where the fill placement finds no wire
and fills the free runs with decap. The finishing step's timing repairs then
see the routes drawn beside the decaps. They take fill out and put it back
after their own legalization, and route again every net with Metal1 within
0.3 um of a decap that stands where none stood before (12 nets beside 5,221
such decaps, besides the 3,009 nets whose pins changed).

In record-1.5 the sign-off DRC of both parts finds no marker on the
release-1.5 layout, which holds 143,524 ``decap_8``, 11,061 ``decap_4``,
12,015 ``fill_2`` and 12,824 ``fill_1``. Metal1 carries 50,569 um of signal
wire, against 161,743 um in release 1.4.1, since no wire crosses a decap on
it. The DRC of the 100 MHz part took 1,652 s against 1,386 s in release
1.4.1, with the 125 MHz part's run and the metal-only stage beside it.
