.. ===========================================================================
.. clock-cause.rst    Cause of the pattern clock latency
.. ===========================================================================

Pattern Clock Latency: Cause
============================

1 Tree on the Release Database
------------------------------

The pattern clock enters on the north edge at x = 1,856 um. The register
tree hangs directly on the port from ``clkbuf_0_pat_clk``, and the macro
tree hangs on it through two delay cells and ``clock_root_macros``. On the
release 1.1 database with the hand-off slow parasitics, the registers
arrive from 2.390 to 2.721 ns (mean 2.494 ns) and the 36 SRAM clock pins
from 1.669 to 1.929 ns (mean 1.778 ns). These figures carry the
constraints' 5% late derate, as do all arrivals below.

No delay cell stands ahead of the register root, so none of the 2.494 ns
comes from delay cells. The mean splits into the trunk, the middle of the
tree and the leaf levels as given in the following table. The trunk is the
port wire and the three repeaters that carry the clock 700 um south to
``clkbuf_3_0_0_pat_clk``, where the tree first branches. The leaf levels
are the last levels whose nets drive four or more pins.

============================ ======== ======== ======== =====================
Part of the register path    Slow     Typical  Fast     Levels
============================ ======== ======== ======== =====================
delay cells                  0.000    0.000    0.000    0
trunk, port to first branch  0.473    0.291    0.192    3
middle of the tree           1.467    0.909    0.605    10.3 on average
leaf levels                  0.554    0.339    0.218    2.8 on average
mean register arrival        2.494    1.539    1.015    16.2 on average
============================ ======== ======== ======== =====================

The figures are in ns. The levels of the earliest register
(``u_compare.compare_reg[29]``) and of the latest
(``u_mbist.bank_slice[15]``) are given in the following table. The wire is
the routed length of the whole net that the level drives, and the stage is
the cell delay with the wire behind it.

===== ======== ====== ====== ====== ======== ====== ====== ======
Level Earliest Fanout Wire   Stage  Latest   Fanout Wire   Stage
      cell            (um)   (ns)   cell            (um)   (ns)
===== ======== ====== ====== ====== ======== ====== ====== ======
1     buf_4    1      208    0.170  buf_4    1      208    0.170
2     buf_8    1      311    0.146  buf_8    1      311    0.146
3     buf_8    1      223    0.136  buf_8    1      223    0.136
4     buf_16   2      417    0.131  buf_16   2      417    0.130
5     buf_8    2      305    0.153  buf_8    1      396    0.142
6     buf_16   1      305    0.144  buf_4    1      391    0.217
7     buf_16   1      250    0.120  buf_4    1      148    0.204
8     buf_16   2      342    0.120  buf_8    1      329    0.150
9     buf_8    1      130    0.119  buf_2    2      123    0.176
10    buf_16   2      491    0.128  buf_2    1      184    0.235
11    buf_16   2      776    0.137  buf_1    1      14     0.165
12    buf_8    1      91     0.122  buf_4    2      411    0.219
13    buf_8    2      566    0.151  buf_8    2      208    0.168
14    buf_8    5      642    0.177  buf_2    4      157    0.209
15    buf_4    7      325    0.241  buf_4    7      80     0.231
16    buf_8    8      180    0.174
===== ======== ====== ====== ====== ======== ====== ====== ======

Both paths start with the port wire (0.021 ns). The earliest register has
16 levels, of which 7 are repeaters, 6 are branch points of fanout 2 and 3
are clustering levels at the sinks. The latest has 15 levels, of which 9
are repeaters, 4 are branch points and 2 are clustering levels. Its
branch is the longer in time although it carries 3,600 um of wire against
5,562 um, because six of its levels are buf_1, buf_2 and buf_4 cells at
0.165 to 0.235 ns each. The same paths take 1.477 and 1.648 ns at the
typical corner and 0.979 and 1.051 ns at the fast corner.

The path to the latest SRAM clock pin (``g_bank[1]``, A_CLK) is given in
the following table.

===== ============================== ====== ====== ====== ====== ======
Level Cell                           Fanout Wire   Slow   Typ    Fast
                                            (um)   (ns)   (ns)   (ns)
===== ============================== ====== ====== ====== ====== ======
1     clock_delay_macros_1, sd2      1      5      0.290  0.183  0.124
2     clock_delay_macros_0, sd2      1      10     0.363  0.233  0.159
3     clock_root_macros, buf_16      1      141    0.168  0.107  0.069
4-6   three inv_16                   1,1,3  651    0.166  0.111  0.081
7-13  buf_2, buf_4, inv_1 to inv_8   1 or 2 1,642  0.921  0.553  0.348
===== ============================== ====== ====== ====== ====== ======

With the port wire the pin arrives at 1.929 ns slow, 1.201 ns typical and
0.787 ns fast. The macro tree has no clustering level, since 36 pins are
spread over 15 macros.

2 Early Macro Branch
--------------------

The lead comes from the delay loop of the tree step, which put two
``sg13g2_dlygate4sd2_1`` cells between the port and the macro root, at
(1,848, 1,769) and (1,851, 1,765) um beside the port. The step's log shows
the loop on placement estimates. Each cell went in as dlygate4sd3 and was
made one size smaller when the lead overshot.

::

   post_cts: registers 2.642 ns, macros 1.224 ns, lead 1.419 ns
   post_cts: registers 2.577 ns, macros 1.886 ns, lead 0.691 ns
   post_cts: registers 2.577 ns, macros 1.569 ns, lead 1.008 ns
   post_cts: registers 2.577 ns, macros 2.158 ns, lead 0.419 ns
   post_cts: registers 2.577 ns, macros 1.852 ns, lead 0.725 ns

The lead is a difference of two long trees, as given in the following
table (means over the pins, in ns).

========================== ======== ======== ========
Term                       Slow     Typical  Fast
========================== ======== ======== ========
register tree with port    2.494    1.539    1.015
delay cells                0.653    0.416    0.283
macro tree with port       1.125    0.714    0.486
SRAM clock pins            1.778    1.130    0.769
lead                       0.716    0.409    0.246
========================== ======== ======== ========

From slow to fast the register tree shrinks to 0.41 of its figure, and
the delay cells and the macro tree to 0.43 of theirs. The lead, their
difference, therefore falls to 0.34 of its slow figure, from 0.72 to
0.25 ns. The register tree is 1.37 ns longer than the macro tree
at slow, and the delay cells take back 0.65 ns of that.

3 Cause of the Deeper Tree
--------------------------

The runs final-eco-shift and final-bank-gap were made with the same tree
settings (cluster size 8, buffer distance 400 um, the builder's skew limit
of 0.2 ns from the tool layer) and a placement density of 0.60. The
history holds no change of the clock scripts or settings between them,
because the tree step, its hook and the skew limit went in together after
both runs. The only difference is the floorplan change of the same commit,
3.84 um between the bank columns and the supply taps on the grid.

The tree step was therefore run alone, on the release 1.0 placement and on
two placements rebuilt with the flow of that commit. One has the bank
columns abutted and the taps unsnapped as in final-eco-shift, and the other
is that commit as it stands. The results are given in the following table,
with the builder's own latency figure and cell count, and the mean derated
register arrival of the timer on estimated wires.

=================== ============= ======== ======== ============== ===========
Placement           Skew limit    Levels   Cells    Latency (ns)   Arrival at
                                                                   slow (ns)
=================== ============= ======== ======== ============== ===========
banks abutted       0.2 ns        16-17    1,687    2.277-2.350    2.425
banks abutted       none          16-17    1,687    2.277-2.350    2.425
bank gap 3.84 um    0.2 ns        18-20    1,084    3.148-3.226    3.353
bank gap 3.84 um    none          16-17    1,170    2.459-2.520    2.621
release 1.0         0.2 ns        15-17    1,264    2.411-2.476    2.564
release 1.0         0 or 0.3 ns   15-17    1,264    2.411-2.476    2.564
release 1.0         none          13-16    1,296    1.630-1.687    1.741
=================== ============= ======== ======== ============== ===========

The first and third rows repeat the two runs exactly, so the gap alone,
through the placement that it gives, moved the tree from 2.3 to 3.2 ns.
On that placement the skew limit costs 0.69 ns and two to three levels,
and on the abutted one it costs nothing. On the release placement it costs
0.78 ns. The limited tree on the gap placement builds its trunk from buf_4
cells at 0.24 ns a level, where the abutted one uses buf_16 at 0.14 ns, and
it stacks three repeaters within 15 um at (1,658, 590) um to pad the early
branches. The latest register of every tree sits behind a clock gate of
the expect aligner, which the clock reaches 0.91 ns before its last
register. The builder reports the cost of its cell choice itself.

Its log says that it keeps the tree to one family of buffers so that the
ways from the clock to the registers stay alike, and that this family adds
18% to the latency on the abutted placement, 26% on the release placement
and 32% on the gap placement (the lines are quoted in ``tools/log-excerpts.rst``). The register tree is thus as deep as it is
because of how the builder meets the skew limit on the given placement, and
the limit on the release placement adds about 0.78 ns of latency and two
levels. Without the limit the builder still branches two ways at most
levels and repeats the clock over long wires, so even its best tree on the
release placement arrives at 1.74 ns before routing, and the aligner's
gates are reached 0.91 ns before their registers.

Release 1.2 therefore builds the trees with its own script (Purus-PSEQ
Specification, section 7.2): eight loads to a buffer at every level, a
trunk of wide buffers from each port, the macro pins on a tree of their own
so that no delay cell stands in any clock path of the registers, and the
builder left only to keep the trees. The figures of the new trees are in
the release-1.2 record.

4 Lead That the SRAM Paths Need
-------------------------------

The worst read path of each SRAM group at the slow corner and the worst
hold at its inputs at the fast corner are given in the following table.
The slacks come from the sign-off run of release 1.1, and the path terms
from the timer with the slow or fast corner alone loaded.

==================== ========= ========= ========= ========= =========
Path                 SRAM CLK  CLK to    Capture   Setup     Slack
                     (ns)      DOUT (ns) CLK (ns)  (ns)      (ns)
==================== ========= ========= ========= ========= =========
bank read            1.929     7.705     2.251     0.321     1.997
dictionary read      1.807     5.424     2.232     0.349     2.642
fail-log read        1.781     6.932     2.246     0.349     2.034
==================== ========= ========= ========= ========= =========

The bank path goes from ``g_bank[1]`` A_DOUT[62] straight into
``bank_capture[1][62]`` with no logic. The dictionary and fail-log paths
end in the BIST compare (``u_mbist.dict_slice[23]``, ``log_slice[5]``) after
1.69 and 0.85 ns of logic. Their worst functional endpoints have more slack
(3.18 ns into the dictionary state, 2.51 ns into ``log_rd_data``). The
capture clock is the early arrival and the setup uncertainty of 0.3 ns is
taken as well.

The SRAM clock pins move together when the lead changes, so a read slack
falls by exactly the lead given up. The smallest lead at the slow corner
that keeps 0.3 ns of read slack, and the hold at the SRAM inputs at the
fast corner, are given in the following table. The fast corner takes
0.433 of a change made at the slow corner, which is the ratio of the delay
cells.

==================== =========== ============ ============ ============
SRAM group           Smallest    Hold at fast Hold at fast Hold at fast
                     lead (ns)   now          zero lead    bank's
                                                           smallest lead
==================== =========== ============ ============ ============
banks                -0.98       0.123        -0.187       -0.612
dictionaries         -1.63       0.090        -0.220       -0.645
fail log             -1.02       0.136        -0.174       -0.599
==================== =========== ============ ============ ============

The figures are in ns. The bank read path binds, and it keeps 0.3 ns of
slack with the SRAMs clocked 0.98 ns after the mean register. The lead of
0.72 ns is thus not needed for setup. It is the SRAM input hold at the fast
corner (hold times of 0.34 to 0.38 ns there) that needs it, and with the
present hold buffers the slow lead can fall to about 0.51 ns before the
dictionary inputs reach zero hold slack. With the lead at zero, the fast
lead is 0.06 ns the other way and every group misses hold by 0.17 to
0.22 ns. At the smallest lead the inputs would need about 0.6 ns more hold
delay at the fast corner.

5 Runs
------

The figures come from the runs below, each with the layout tool on four
threads. ``scripts/clock_path.tcl`` and ``scripts/clock_report.tcl`` are in
the repository. The split, SRAM path and tree trial scripts were working
scripts and are not kept, and their folders lie outside the repository.

===================== ====================================================
Run                   Command and folder
===================== ====================================================
cause-clock-report    ``scripts/clock_report.tcl`` on the 1.1 database at
                      each corner, ``/var/cache/pseq-cause/report``
cause-clock-path      ``scripts/clock_path.tcl`` with the three sinks at
                      each corner, ``/var/cache/pseq-cause/path``
cause-clock-split     ``clock_split.tcl`` over all 6,214 registers at each
                      corner, ``/var/cache/pseq-cause/path``
cause-sram            ``sram_paths.tcl`` and ``sram_ends.tcl`` at slow and
                      fast, ``/var/cache/pseq-cause/sram``
sign-off 1.1          ``timing/func`` of the release 1.1 sign-off run
tree trials           ``cts_trial.tcl`` and ``cts_trial_path.tcl``,
                      ``/var/cache/pseq-cause/trial``
abutted and gap       ``make place`` in exports of commit 682a6a7, with
placements            the bank gap set to 0 and the earlier tap script in
                      one, ``/var/cache/pseq-cause/abut`` and ``old``
delay loop lines      ``4_1_cts.log`` of the release 1.0 build
===================== ====================================================

6 Not Checked
-------------

The tree trials stop after the tree step on placement estimates. Neither
the delay loop, repair, routing nor extraction was run on them, so their
routed latency and hold cost are not known. The trial placements were
synthesized from the RTL of commit 682a6a7 and are not the databases of the
two runs, which are gone. They give the same levels and latency to the
picosecond, which is taken as evidence that they are the same trees. The
SRAM figures of this record use the kit's SRAM Liberty, while the sign-off
run uses its own copy for the 1024x64 bank macro, and the two differ by up
to 30 ps in the bank hold (0.153 against 0.123 ns). The lead
figures move the SRAM pins by a constant and ignore the hold buffers that a
smaller lead would bring. Nothing in the builder's output says why the skew
limit leads it to the weaker trunk cells, and no tree with another cell
list (``-buf_list``) was tried.
