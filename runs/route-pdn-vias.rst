.. ===========================================================================
.. route-pdn-vias.rst    Router markers on the power grid
.. ===========================================================================

Power Grid Vias at Macro Edges
==============================

Cause
-----

The first detailed route (route-first) ended with 76 markers, all on the
power grid, in 16 places at x = 237 um and x = 1,537 um. These are the west
edges of dictionary columns 0 and 2, where a VDD strap on TopMetal1 lies
across the macro edge. The rows end under that strap, so their via stacks
from Metal1 up to TopMetal1 stand inside the Metal5 strap of the macro grid,
whose own TopVia1 array joins the same TopMetal1 strap. The two cut arrays
overlap at different pitches.

The markers were 42 cut spacing and 30 cut shorts on TopVia1 and 4 metal
spacings on Metal5. One marker from the router's report and the two via
arrays at its place are shown below.

::

   violation type: Cut Short
       srcs: net:VDD
       bbox = (237.7700, 408.1900) - (238.1500, 408.4500) on Layer TopVia1

   VDD via5_6_3400_440_1_3_840_840   237.08 407.61 240.48 408.87   (row stack)
   VDD via5_6_6000_4000_4_6_840_840  237.08 405.98 243.08 409.98   (macro strap)

The router does not move supply wires, so repair after routing could not
clear them.

Fix
---

Ending the macro straps at the macro edge (route-distance-400, without
``-grid_over_boundary``) changed nothing, because the grid generator still
carried each strap to the TopMetal1 strap that it joins. A step after the
grid (``flow/pdn_edges.tcl``) now takes out every row via stack and pad on
Metal2 to TopVia1 that overlaps a Metal5 macro strap or lies within 0.5 um of
one. It removed 484 shapes. Those rails stay joined to TopMetal1 at every
other strap, 100 um apart.

Results
-------

The marker counts before and after are compared in the following table.

================== ======== ================ =========================
Run                Markers  Overflow         Supply shapes removed
================== ======== ================ =========================
route-first        76       12               0
route-distance-400 76       13               0
route-pdn-edges    0        19               484
================== ======== ================ =========================

The global route leaves 12 to 19 gcell edges over the adjusted capacity by
one track each, and the router reports free tracks on all of them, so
detailed routing closed without markers. The static drop reported by the
flow on the final layout was 0.66% on one rail and 0.47% on the other, with
its own feed points. The figure from the sign-off command, fed at the five
taps of each rail, is in ``signoff-first.rst``.
