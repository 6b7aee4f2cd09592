.. ===========================================================================
.. README.rst    Table of layout runs
.. ===========================================================================

Runs
====

The runs below decided the floorplan and the scan plan. Figures are at
placement with ideal clocks at the slow corner (WNS, TNS and hold in ns) and
from the trial global route (overflow in tracks). No run has reached detailed
routing, so no DRC count exists yet. Area is the placed design area with
macros.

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
==================== ========= ======= ======= ======= ======== ===== ============

The record of these runs is in ``floorplan-channels.rst``. "n/r" marks a
figure that was not recorded for that run.
