.. ===========================================================================
.. clock-tree.rst    Clock tree structure and latencies
.. ===========================================================================

Clock Trees
===========

1 Structure
-----------

The pattern clock has two roots at its port on the north edge. One drives
the register tree (5,190 flops and the eight clock gates of the expect
aligner), and the other drives a tree of its own for the 36 clock pins of the
15 macros. The host clock and TCK have one tree each. The register trees are
built first, with the macro pins on a net of their own, and the macro tree
is built after them from its own root, so that the builder never balances
the macros against the registers.

Delay cells are then put between the port and the later of the two roots
until the macros lead the registers by 0.8 ns, within 0.1 ns, at the slow
corner. The host tree gets delay cells ahead of its root in the same way
until its registers sit within 0.1 ns of the pattern clock's, because scan
shift runs both trees from one tester clock.

2 Runs
------

The first run (cts-clock-nets) built every tree from its own net with the
builder's net list, the clock gates' outputs included. The gated branches
were then not balanced against the rest of the tree. Each came 0.67 to
0.85 ns after its gate, which sits at the leaf level of a register tree of
2.65 to 2.74 ns, so the 1,040 flops behind the gates would have been clocked
about 0.9 ns late.

Building the register trees from the port in one pass balanced the gates,
and the macro tree moved to the second pass (route-first). The register tree
then had 37 to 42 levels and 3.7 ns of latency, and the macro tree 33 to 35
levels for 36 pins. Most of these levels were repeaters at the 160 um buffer
distance. A trial of the tree alone on the placed design gave the following
figures.

The buffer distance was compared in the following table (register tree,
slow corner).

================ ============ ============== ===============================
Buffer distance  Levels       Latency (ns)   Largest slew at a register (ps)
================ ============ ============== ===============================
160 um           37 to 42     3.68 to 3.72   83
400 um           17 to 21     2.34 to 2.41   84
800 um           11 to 13     2.15 to 2.24   99
================ ============ ============== ===============================

The distance was set to 400 um (route-distance-400), which keeps the slew at
the leaves. With the shorter register tree the macros led by only 0.55 ns,
because the delay cells were put only ahead of the macro root. The loop now
delays whichever branch is later, and four cells ahead of the register root
gave a lead of 0.79 ns (route-pdn-edges).

3 Latencies
-----------

The latencies on the extracted final layout (final-bank-gap) are given in
the following table, as means over the clock pins in ns, with the spread of
the pattern clock's pins.

============================ ============== ==============
Clock pins                   Slow           Fast
============================ ============== ==============
pat_clk registers            3.23           1.36
pat_clk registers, spread    3.12 to 3.39   1.32 to 1.41
macro clock pins             2.51           1.08
macro clock pins, spread     2.43 to 2.59   1.06 to 1.11
macro lead                   0.73           0.28
host_clk registers           3.36           1.45
tck registers                1.14           0.48
============================ ============== ==============

The macro lead is set at the slow corner, where the bank read path binds,
and shrinks with the cell delays at the fast corner. The placement
estimates after the tree gave a lead of 0.75 ns at the slow corner.

With the same tree settings, the register tree of final-bank-gap came out
at 3.15 to 3.23 ns against 2.28 to 2.35 ns in final-eco-shift, with 18 to
20 levels against 16 to 17. The floorplans differ only by the 3.84 um gap
between the bank columns and the snapped supply taps. The cause was not
found, and the tree is still the deepest part of every clock path. A
shorter register tree would cut the 5% derate on the clock paths and the
clock power.
