.. ===========================================================================
.. ir-rise.rst    Cause of the sign-off drop rise with decap
.. ===========================================================================

Sign-off Drop with Decap: Cause
===============================

1 Rail at the Worst Cell
------------------------

The worst VDD drop of the sign-off's static analysis lies at the same place
in release 1.4.1 and release 1.5, at ``_34960_`` (``sg13g2_a22oi_1``) and
its neighbours near (1536, 726) um. They stand on the Metal1 rail at
y = 725.76 um, which runs from x = 1,311.36 to 1,539.36 um and is fed from
Metal5 by two via stacks (four cuts on each level), at x = 1,340.08 and
1,440.08 um. Its east part is a dead end of 99 um that carries the
current of the cells on it (51 uA in release 1.4.1) to its end at
``_34960_``. The power grid, its special wiring and its vias are identical in
the two layouts (the DEF's SPECIALNETS sections are equal line for line), and
the instance powers differ by a few uW.

The sign-off's analysis gave the following lines (``build/signoff/pseq/ir/
VDD.log``, playback at 100 MHz).

::

   release 1.4.1   Average IR drop  : 2.31e-03 V   Worstcase IR drop: 4.28e-03 V
                   Percentage drop  : 0.36 %       Number of resistors: 349801
   release 1.5     Average IR drop  : 2.25e-03 V   Worstcase IR drop: 6.14e-03 V
                   Percentage drop  : 0.51 %       Number of resistors: 1094344

The drop along the rail, at every instance pin on it, is drawn in
``ir_rise_rail.png`` (``scripts/ir_rail_plot.py`` on the two runs' voltage
files and on the first experiment of section 4). In release 1.4.1 it rises
smoothly from 3.86 mV at the via stack to 4.28 mV at ``_34960_``. In release
1.5 it stays at 3.85 to 3.87 mV up to x = 1,463.7 um, steps by 1.85 mV
there and by 0.25 mV at x = 1,497 um, and ends at 6.14 mV. Excerpts of the
two voltage files at the same places are given in the following table (drop
in mV).

======================================== ============= =============
Pins on the rail                         Release 1.4.1 Release 1.5
======================================== ============= =============
fill or decap at x = 1,461 to 1,463 um   4.002         3.867
fill or decap at x = 1,465 to 1,466 um   4.040         5.716
fill or decap at x = 1,489 um            4.200         5.749
``FILLER_189_3098`` (fill_2), 1,497.6 um 4.248         6.069
``_34946_`` (a22oi_1), 1,530.2 um        4.258         6.126
``_34960_`` (a22oi_1), 1,536.0 um        4.276         6.144
======================================== ============= =============

2 Model of the Sign-off's Analysis
----------------------------------

The script that the sign-off writes (``ir/VDD.tcl``) reads the layout's
database, sets the kit's resistances (Metal1 0.135 ohm per square, 20 ohm a
cut from Via1 to Via4), charges each instance the power of the power step's
list, turns the net's pins into wire and feeds the net at the five TopMetal2
tap boxes (20 um squares on the south edge, 10 um on the north) as one pin.
The list holds 48,078 instances and 61.203 mW in release 1.5, and no decap.
So the decaps are charged nothing, and their 0.118 mW of leakage, which the
power figure of 61.321 mW holds, is left out of the drop. Over the 99 um
dead end that is about 20 nA against 51 uA, which does not move the figure.

The solver builds the Metal1 of the net from the rails and from the supply
pin shapes of every instance, puts a node at the centre of each pin
rectangle, and ties each instance's terminal to every node under its pins
with 1 mohm. Its network was written out with ``write_pg_spice`` in a rerun
of the script on a copy of each layout, which gave voltage files identical
to the sign-off's byte for byte. The resistors are counted by kind in the
following table.

================================= ============== ==============
Resistors of the VDD network      Release 1.4.1  Release 1.5
================================= ============== ==============
Metal1                            280,011        1,024,554
Via1, Via2, Via3 (each)           4,294          4,294
Metal4 to TopMetal2, with vias    56,908         56,908
total reported by the sign-off    349,801        1,094,344
instance terminal ties (1 mohm)   314,677        653,807
tap ties (1 mohm)                 5              5
================================= ============== ==============

The decaps' supply pins change only the Metal1 part and the terminal ties.
Every via and every upper layer is modelled the same in both layouts. Each
``sg13g2_decap_8`` adds three VDD fingers to the rail, each with a node of
its own, and the Metal1 resistors grow 3.7 times. On the 99 um dead end
the nodes grow from 148 to 307 and the resistors from 196 to 413.

3 Cause
-------

The step at x = 1,463.7 um is one resistor of 38.26 ohm between the nodes
(1463.705, 725.020) and (1463.710, 726.437). It is the 5 nm overlap in x of
two pin fingers on opposite sides of the rail:

- the VDD finger of ``u_edge_pipe.tg_edge_out[56]$_DFF_PN0_``
  (``sg13g2_sdfrbpq_1``, row 188, N, at x = 1,447.68) at x 1,463.450 to
  1,463.710 and y 724.06 to 725.98
- the west VDD finger of the decap ``FILLER_189_3028`` (``sg13g2_decap_8``,
  row 189, FS, at x = 1,463.52) at x 1,463.705 to 1,463.965 and y 725.54
  to 727.335

The solver joins the rail's nodes west and east of the overlap only through
this 5 nm column, along its length from the centre of one finger to the
centre of the other, which is 0.135 ohm x 1.417 um / 0.005 um = 38.26 ohm.
The metal that is really there is the rail itself, 0.44 um wide and
continuous, which the current crosses in 5 nm. No instance ties the two
sides, so the whole current of the dead end, 47.8 uA, passes the resistor
and drops 1.83 mV on it. The second step is the same case at x = 1,496.93
to 1,496.965, a 35 nm overlap of the decap ``FILLER_189_3091`` with the
flop ``u_host_link.rx_storage[0][27]$_DFFE_PP_`` (FN), 5.46 ohm and
0.23 mV. A solve of the rail alone with the written resistors and the
listed powers gives 0.421 mV from the via stack to ``_34960_`` in release
1.4.1 and 2.306 mV in release 1.5, of which 1.830 mV fall in the first
column and 0.228 mV in the second.

Such columns also occur between logic cells, and the decaps multiply them.
The columns of 10 nm or less that give a resistor of more than 20 ohm, and
the drop on them at the sign-off's currents, are counted in the following
table.

=============================== ============== ==============
Columns of 10 nm or less        Release 1.4.1  Release 1.5
=============================== ============== ==============
resistors over 20 ohm           95             1,729
of these, dropping over 0.1 mV  2              262
of these, dropping over 0.5 mV  0              12
largest drop on one             0.315 mV       1.830 mV
=============================== ============== ==============

The worst place is the one where a column stands in series with a long dead
end of a rail.

The rail is not weaker where the decaps stand. The decaps' pins only add
Metal1 beside the rail, and metal added in parallel cannot raise the
resistance of the rail. The rise is in the sign-off's model of the decaps'
supply pins, so no layout change follows.

4 Experiments
-------------

Each experiment reran the sign-off's generated script in OpenROAD on a copy
of the layout in a build folder, at 4 threads, with the script and the
instance powers unchanged. In the first, every ``sg13g2_decap_8`` of the
release-1.5 DEF was replaced by ``fill_4``, ``fill_2`` and ``fill_1`` on the
same sites and every ``decap_4`` by ``fill_4``. In the second, only
``FILLER_189_3028`` and ``FILLER_189_3091`` were replaced. The rail-only
rows ran the same script, reading the DEF and setting the powers with
``set_pdnsim_inst_power``, in the router's own ``analyze_power_grid`` (the
solver of ``scripts/capture_ir.tcl``). Its network has the same 98,414
resistors in both layouts, so it models the special wiring and no pin
shapes. None of these layouts ships. The results are given in the
following table (drops in mV and in % of 1.2 V, wall time in minutes and
seconds).

======================= ========= ========= ===== ======= ==== =======
Run                     Resistors Worst     Worst At      Wall Peak
                                  (mV)      (%)   _34960_ time memory
======================= ========= ========= ===== ======= ==== =======
sign-off, 1.4.1         349,801   4.276     0.356 4.276   58 s 1.08 GB
sign-off, 1.5           1,094,344 6.144     0.512 6.144   3:07 2.07 GB
1.5, decaps as fill     369,162   4.337     0.361 4.337   1:13 1.76 GB
1.5, two decaps as fill 1,094,332 4.397 (1) 0.366 4.019   3:02 2.07 GB
rail only, 1.4.1        98,414    5.256     0.438 5.255   2 s  0.26 GB
rail only, 1.5          98,414    5.366     0.447 5.365   1 s  0.28 GB
======================= ========= ========= ===== ======= ==== =======

(1) at ``FILLER_178_4068``, (1964.4, 687.4) um, which is 3.636 mV in release
1.4.1. Its rail holds two columns of 32 ohm, at x = 1,969.88 and
1,976.00 um.

The sign-off rows are the reruns, whose wall time and memory were measured
with ``/usr/bin/time -v`` alongside a second run. With the decaps drawn as
fill, the same analysis gives 0.361% at ``_34960_``, within 0.005 points of
release 1.4.1. With only the two decaps on the rail of ``_34960_`` drawn as
fill, that cell falls to 4.019 mV and the worst drop moves to the next
dead end with a column. The rail-only solver moves by 0.009 points between
the layouts, as the project's own analysis did (0.397% to 0.407% with its
own tap squares).

5 Figures
---------

The sign-off's figures of release 1.5 (0.512% and 0.638% for playback,
0.581% and 0.726% for BIST) stand as the command gave them and remain under
the limit of 1.6%. Beside them stands the same analysis with the decaps
drawn as fill, 0.361% for playback at 100 MHz, since the drawn decaps add
metal and no current to the grid. At 125 MHz and in BIST the worst is at the
same rail, so those figures carry the same error. They were not rerun with
the decaps drawn as fill.

6 Not Checked
-------------

- The solver's source is not on the machine. Its rules (nodes at the
  centres of pin rectangles, joins through the overlap columns, 1 mohm
  terminal ties) are read off the network that it wrote, not off its code.
- ``write_pg_spice`` stopped with ``map::at`` after the resistors, so the
  written network holds no current sinks. The rail solve took them from the
  power list and the pin places of the voltage file.
- VSS was not examined. Its worst drop fell from 0.321% to 0.317% and its
  network grew from 346,748 to 1,333,249 resistors.
- The 125 MHz and BIST configurations, the metal-only stage and the capture
  analysis were not rerun.
- The first experiment holds 514,550 instances against 227,502, since each
  ``decap_8`` became three fill cells, so its terminal ties differ from
  release 1.4.1's as well.
- No layout was changed and no sign-off was rerun in the project.
