.. ===========================================================================
.. README.rst    Metal-only changes of earlier layouts
.. ===========================================================================

Metal-Only Changes of Earlier Layouts
=====================================

A metal-only change names the nets and cells of the routed database that it
was written for, so it applies to that layout alone. The changes in this
folder belong to layouts that the current sources no longer build. Neither
``make`` nor CI reads them. Each runs at the commit given in the following
table, with ``make eco_checks`` on the layout that the commit builds.

===================== ======== ================================================
Folder                Commit   Change
===================== ======== ================================================
``test_spare_1.5.1``  d60e5e1  the metal-only stage's test change on the
                               release 1.5.1 layout: the idle host bus holds
                               ``host_tx_data[0]`` low, through spare group 083
``test_spare_1.6``    24e106b  the same change on the first release 1.6
                               layout, through spare group 088, with the
                               reset of ``host_tx_valid`` on ``net19523``
===================== ======== ================================================
