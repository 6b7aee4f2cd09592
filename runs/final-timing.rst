.. ===========================================================================
.. final-timing.rst    Timing and electrical closure on the routed layout
.. ===========================================================================

Timing and Electrical Closure
=============================

1 Routed Repair Step
--------------------

The first final run (final-first) read the routed slack through the
timer's raw interface, which gives seconds, so a slack of 1.6 ns printed as
0.000 and a hold slack of a few femtoseconds below zero started a repair. The
extraction had also not reached the timer. The repair then resized 4,870
cells on estimated wires and routed 4,901 nets again. The layout stayed
clean, but the step was rewritten: it times the extracted wires, reads the
slack in ns, changes only the cells of failing paths, and writes the database
only when a cell has changed. On the same layout it then found setup at
+1.69 ns and hold at +0.05 ns and changed nothing.

2 Scan Shift Hold
-----------------

The first sign-off slack check failed hold in shift mode only. Shift runs the
pattern and host trees from one tester clock, so the link's Gray pointers,
the flush handshake and two chain ends are timed across the two trees, which
then differed by 1.6 ns.

::

   hold/shift/slow_1p08V_125C: -1.2282 ns, u_host_link.rx_write_gray[3]$_DFF_PN0_/Q
     to u_host_link.u_rx_write_sync.stage[0][3]$_DFF_PP0_/D; 74 of 16027 endpoints miss
   output_hold/shift/slow_1p08V_125C: -0.80188 ns, u_host_link.queue_entry[2][10]$_DFFE_PP_/Q to scan_out[0]

Delay cells ahead of the host root now bring its registers within 0.1 ns of
the pattern clock's (``clock-tree.rst``). Shift hold then missed by 27 ps at
the slow corner and 62 ps at the fast one, on ``scan_in[1]`` into a host-side
chain (final-host-balanced). After the input buffer below it missed by 13 ps
at the fast corner. The routed repair step now times the shift mode beside
the functional one. Its hold repair added 189 buffers and routed 330 nets
again, and every mode met (final-eco-shift).

3 Electrical Limits
-------------------

The same check found four kinds of miss on every mode.

::

   slew: u_fail_log.g_slice[1].u_sram.u_macro/A_BIST_DIN[31] 0.6367 ns (at most 0.5952)
   capacitance: u_fail_log.g_slice[1].u_sram.u_macro/B_DOUT[30] 103.5 fF (at most 64)
   fanout: rebuffer9226/Y 37 (at most 8)
   port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[0], ...

The fixes were:

- Repair gets the kit's fanout limit of 8 after the tree, since the
  constraints leave it to the kit and sign-off holds every pin to it.
- Every repair keeps 20% of the slew and load limits in hand.
- The scan inputs, which are wired to their chains after the flow buffers the
  ports, get a buffer each after the tree, kept from later repair.
- The read data pins of FAIL1 and FAIL2 face the channel between them, up to
  685 um from the host column, and the channel kept every cell out. Its
  blockage is taken off after the tree, so that repair buffers can stand by
  the pins (final-channel-open). The routed layout kept its overflow of 18
  tracks and no marker.

With the channel closed the worst load was 128.9 fF on ``B_DOUT[21]`` of
FAIL2, and repair reported 22 drivers that it could not bring under the
limit. With the channel open every limit was met.

4 Results
---------

The sign-off slack and electrical checks on each final run are compared in
the following table (slack in ns, worst over the corners).

=================== ========== ========== ========== ================
Run                 Func setup Func hold  Shift hold Electrical
=================== ========== ========== ========== ================
final-first         1.63       0.07       -1.23      57 pins, 10 ports
final-host-balanced 0.77       0.08       -0.06      23 pins, 3 ports
final-channel-open  1.25       0.00       -0.01      pass
final-eco-shift     1.25       0.07       0.07       pass
final-bank-gap      1.13       0.08       0.08       pass
=================== ========== ========== ========== ================

The last run (final-bank-gap) followed the first sign-off run, with the bank
columns apart and the supply taps on the grid (``signoff-first.rst``). Its
deeper register tree left hold at -0.094 ns on the routed layout, and the
routed repair step added 414 hold buffers and routed 779 nets again, still
without a router marker.

The worst setup path is the recovery check of the pattern reset into
``u_record_fetch.fetch_addr[11]``. Repair strung 30 buffers on that net
(5.4 ns from the synchronizer to the register), and a buffer tree for
the reset would shorten it. Capture and BIST have the functional figures.

5 Scan Enable and Hold Cells
----------------------------

On the final-bank-gap layout, ``scan_en`` drives its own tree of 1,507
buffers and inverters with a largest fanout of 8, which reaches 7,131 scan
enable pins and 19 other loads. Hold cells take 10,596 um2, which is 1.4% of
the 775,583 um2 of standard cells (fill and antenna cells left out).
