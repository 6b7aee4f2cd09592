.. ===========================================================================
.. floorplan-channels.rst    Channel sizes from the trial global route
.. ===========================================================================

Floorplan Channels
==================

Cause
-----

The first trial global route of the full netlist ended with 1,441 tracks of
overflow. Of these, 1,319 were vertical, in the 10 um die margin west of the
bank block between y = 1,000 and 1,700 um, where 30 nets shared 20 tracks.
The bank block stood on the west core edge, so nets from the north strip that
are shorter round the west end had no channel there.

::

   Metal2  533186  88096  16.52%  0 / 5 / 688
   Metal4  603205  97608  16.18%  0 / 5 / 695

The tightest area, at (0.0, 1008.0) to (28.8, 1036.8) um, was filled to 137%
of what detailed routing can take.

Fixes
-----

The plan gained a west channel of 70 um, a north strip of 120 um and a
fail-log channel of 121 um, sized in the specification, section 9.1. FAIL2 was
turned to MX, so that FAIL1 and FAIL2 face each other across their channel.
The next route moved the overflow to the mouth of that channel (1,376 tracks
horizontal) and to the east die margin beside FAIL2 (524 vertical), because
cells of the fail-log writer stood in the channel and the column touched the
core edge.

Cells were then kept out of the channel, and an east gap opened beside the
column. The gap was widened from 20 to 40 um after the route showed 76 nets
crossing it, with a TopMetal1 strap pair and its via stacks taking 16 um of
the tracks at the core edge. One run let the macros' tie cells into the
channel at 5% density. The placer then filled the channel's mouth and the
overflow rose to 1,589, so that change was dropped.

Results
-------

The overflow and timing of each run are compared in the following table.

================= ======== ======== ====================================
Run               Overflow WNS (ns) Where
================= ======== ======== ====================================
first-rtl-trial   1,441    -2.07    west die margin beside the banks
west-channel      1,900    -0.02    fail-log channel mouth, east margin
east-gap-20       54       0.00     east margin beside FAIL2
east-gap-40       3        -0.80    three corner gcells at strap stacks
scan-stitched     9        -0.08    east margin and strap stacks
================= ======== ======== ====================================

The pictures are ``groute_congestion_first_fix.png`` (the west-channel run)
and ``groute_congestion.png`` (the scan-stitched run), both drawn from the
router's congestion report with horizontal overflow in red and vertical in
blue. ``placed_layout.png`` shows the floorplan as it stands after the later
runs of ``trial-route.rst``, with the channel between the bank columns.

Open Items
----------

The overflow is not yet zero. The 9 tracks that remain lie on gcells where
the via stacks of the TopMetal1 straps leave 2 to 8 tracks of Metal2 and
Metal4, and the router reports free tracks on each of them. The worst setup
path at placement runs from ``u_vector_memory.captured_bank[0]`` to
``u_record_fetch.fifo_word[0][31]`` (-0.08 ns). The worst hold, with ideal
clocks, is into ``A_DIN`` of fail-log macro 0 from ``u_fail_log.record[1]``
(-0.67 ns), before the early macro clock and hold repair. Detailed routing
was not run.
