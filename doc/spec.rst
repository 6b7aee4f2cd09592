.. ============================================================================
.. spec.rst    Purus-PSEQ block specification
.. ============================================================================

==============================================
Purus-PSEQ Pattern Sequencer: Specification
==============================================

1 Design
========

Purus-PSEQ is the compressed pattern sequencer of a 64-channel tester pin
controller. It reads compressed records from vector memory, rebuilds the
256-bit drive and expect word of all 64 pins every cycle of the 100 MHz
pattern clock, and sends it south to the pin electronics. The comparator
return comes back 128 bits wide after a programmable round trip, is compared
with the delayed expect data, and every failing pin is counted and logged. A
64-bit valid/ready host link loads the memories and reads results in band. A
160-bit edge-placement bus passes through two register stages from west to
east. Full scan, memory BIST and an IEEE 1149.1 TAP complete the block.

The block is one flat level, ``pseq``, in IHP SG13G2. It holds 15 SRAM
macros and about 30,000 placed cells.

The following table lists the units. Each is one module in its own file.

================== ==========================================================
Unit               Function
================== ==========================================================
pseq_host_link     host-domain port registers, packet framing, two 8 x 64
                   asynchronous FIFOs with Gray pointers, reset flush
pseq_host_engine   packet decode and responses, registers, load and read-out
pseq_vector_memory four 1024 x 64 banks, bank ownership, capture registers
pseq_record_fetch  8-word prefetch FIFO, 24-byte aligner, record parser
pseq_dict_group    one per group (8): 256 x 32 dictionary, 32 state bits
pseq_drive_out     ``pe_vector`` register and expect extraction
pseq_expect_align  ``EXPECT_DEPTH`` x 129-bit circular expect buffer
pseq_compare       ``pe_compare`` input register, per-pin compare
pseq_fail_counters 64 saturating 16-bit fail counters
pseq_fail_log      512 x 96 fail-record FIFO over three two-port macros
pseq_edge_pipe     two register stages on the edge-placement bus
pseq_mbist         March C- sequencer with a comparator per macro
pseq_tap           IEEE 1149.1 controller, IDCODE, SCAN_MODE, MBIST
================== ==========================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``pseq_sram_1024x64``, ``pseq_sram_256x32``, ``pseq_sram_2p_512x32``,
``pseq_clock_gate``, ``pseq_sync`` and ``pseq_reset_sync``. The ports and
registers are specified in the Purus-PSEQ Interface document.

2 Pin State
===========

Each pin ``p`` (0 to 63) owns the nibble ``pe_vector[4p+3:4p]`` and the
comparator pair ``pe_compare[2p+1:2p]``. Group ``g`` (0 to 7) is pins ``8g``
to ``8g+7``, which is ``pe_vector[32g+31:32g]``. In a dictionary word, pin
``8g+i`` takes bits ``[4i+3:4i]``.

The nibble bits are defined in the following table.

=== ==================== ====================================================
Bit Name                 Meaning
=== ==================== ====================================================
0   drive enable         1 drives the pin
1   drive level          level driven
2   compare enable       1 compares the pin in this vector
3   expect level         level expected
=== ==================== ====================================================

The customary states are drive 0 (``0001``), drive 1 (``0011``), drive off
(``0000``), expect low (``0100``), expect high (``1100``) and mask
(``0000``). Any nibble is legal. A toggle of a pin inverts bits 1 and 3 of its
nibble and nothing else, so a driven pin changes level and a compared pin
changes its expected level.

``pe_compare[2p]`` is 1 when pin ``p`` is above the high threshold and
``pe_compare[2p+1]`` is 1 when it is below the low threshold. Pin ``p`` fails
in a vector when that vector's compare enable is 1 and either the expect level
is 1 with ``pe_compare[2p]`` at 0, or the expect level is 0 with
``pe_compare[2p+1]`` at 0.

3 Record Format
===============

A pattern is a byte stream packed into 64-bit words, byte 0 of a word in bits
7:0. Records follow each other with no padding, and the first record starts at
byte 0 of the start word. The record type is bits 1:0 of the first byte.

The record types are listed in the following table.

==== ======= ======== ========================================================
Type Record  Length   Content
==== ======= ======== ========================================================
0    vector  3 to 11  3-byte header, then one payload byte for each group that
                      is not kept, in ascending group order
1    repeat  4        byte 0 = ``8'h01``, bytes 1 to 3 = N (little-endian)
2    control 1        ``8'h02`` = END
3    none             format error
==== ======= ======== ========================================================

The vector header is the 24-bit little-endian value of its first three bytes.
Bits 1:0 are 0, the mode of group ``g`` is in bits ``[2g+3:2g+2]``, and bits
23:18 must be 0. The modes are keep (0), index (1) and toggle (2). Mode 3 is a
format error. An index payload is the dictionary address (0 to 255) of that
group. A toggle payload is a pin mask in which bit ``i`` toggles pin ``8g+i``.
A vector record makes one vector.

A repeat record applies the most recent vector record again N more times, one
vector a cycle, with N from 1 to 16,777,215. Index groups reload the same
entry, so their state holds, and toggle groups toggle again each cycle, which
is how clock-like pins fit in the byte budget. Before the first vector record
of a pattern the most recent vector record is taken as all-keep.

The END record ends the pattern. A format error (type 3, mode 3, a nonzero
bit in header bits 23:18 or in bits 7:2 of a repeat record, N = 0, or a
control byte other than ``8'h02``) stops the pattern as STOP does and sets
the format-error status bit.

4 Playback
==========

4.1 Vector Memory and Bank Ownership
------------------------------------

Vector memory holds 4,096 words. Word address ``A[11:0]`` selects bank
``A[11:10]`` and row ``A[9:0]``. The player reads words in address order from
the start address, and word 0 follows word 4,095.

A bank is owned by the host while unarmed and by the player while armed. The
host loads a bank and then arms it. Host writes to an armed bank are dropped
with a REJECTED status, and the link never stalls for them. The player reads
only armed banks and disarms a bank when it issues the read of the bank's last
row (row 1,023), so that the host can reload it while another bank plays. The
end record, STOP, a format error and an underrun each disarm every armed bank,
discard the prefetched words and the reads in flight, and return the player
to idle. Vectors already inside the dictionary and state pipeline still
complete. The host can disarm a bank only while the player is idle.

START is accepted only while the player is idle, BIST is not running, and the
start bank is armed. When the next word lies in an unarmed bank, fetching
waits. An underrun is a cycle in which the parser holds no complete record,
the pattern has made at least one vector, fetching waits on an unarmed bank,
the prefetch FIFO is empty with no read in flight, and no repeat is in
progress. It sets the underrun status bit and stops the pattern. Words
fetched past the END record are discarded and are never an underrun.

ARM sets only banks that are unarmed. When the player disarms a bank in the
same cycle as an ARM that names it, the disarm wins, so a bank that was never
reloaded is not played twice. A host write in the cycle in which the player
disarms its bank is dropped, because the armed bit changes at the end of that
cycle.

Every pattern must end with an END record. The zero bytes that pad the last
word decode as all-keep vector records.

4.2 Fetch and Aligner
---------------------

The following rules are exact to the cycle. The reference model follows them.

#. A read is issued in cycle ``c`` when the player runs, has not passed END,
   the word's bank is armed, and the FIFO count plus the reads in flight, as
   registered at the start of cycle ``c``, is below 8.
#. The bank samples the address at the end of cycle ``c``. Its data is
   captured beside the macro at the end of cycle ``c+1`` and written into the
   prefetch FIFO through the 4:1 bank select at the end of cycle ``c+2``. The
   aligner can take the word in cycle ``c+3``.
#. The aligner holds up to 24 bytes, ``occ`` of them valid, with the next
   record at byte 0. In each cycle, it first consumes the record at byte 0 if
   the whole record is present, then appends
   ``k = min(FIFO count, 2, floor((24 - occ')/8))`` whole words, where
   ``occ'`` is the occupancy after the consume.
#. During a repeat the parser makes one vector a cycle from the saved record
   and consumes nothing until N vectors are made. The repeat record itself is
   consumed in the cycle that makes its first vector.
#. After an accepted START the parser consumes the first record only once the
   FIFO holds 8 words, or once fetching waits on an unarmed bank with no read
   in flight. This prefill costs about nine cycles of start latency and gives
   the first vectors the same slack as later ones.

A cycle after the first vector in which no vector is made while the player
runs is a stall. During a stall ``pe_vector`` holds and the stall counter
counts. The cycle in which the player consumes END, meets a format error or
an underrun, or takes a STOP is not a stall.

4.3 Burst Rule
--------------

Playback from armed memory makes one vector every cycle while, over every run
of n consecutive vectors, the bytes consumed are at most ``8n + S``, with the
slack S = 41 bytes. A pattern that breaks the rule stalls, and the stalls are
counted.

S is derived from the buffer sizes. After the prefill, and again after any
repeat long enough to refill the buffers, the FIFO holds 64 bytes and the
aligner at least 17, since it appends a word whenever 8 bytes are free. The
first read issued once a burst starts is usable five cycles later, so the
first five vectors of the burst take 40 bytes from storage before supply
catches up. That leaves 64 + 17 - 40 = 41 bytes. The bound is exact: fourteen
11-byte records starting at byte 7 of a word, which is 8n + 42, stall once.

4.4 Streaming
-------------

Patterns held in the four banks play at the full rate under the burst rule. A
longer pattern is streamed: the host reloads each bank after the player has
disarmed it, and arms it again before the player needs it.

The request FIFO of the link holds 8 words, so the link's rate is set by
the time after which the host can write an entry again. The write pointer
crosses to the pattern side through a four-stage synchronizer, the engine
takes the word in the cycle after it arrives, and the read pointer is
registered at the next ``pat_clk`` edge, 4 to 5 pattern periods after the
write. The host side samples it at the first ``host_clk`` edge after that,
which is the third or the fourth edge after the write at 10.0 ns (40 to
50 ns) and always the third at 8.0 ns (32 to 40 ns). Three more edges pass
through the synchronizer, ``host_rx_ready`` is registered at the next, and
the word that reuses the entry is taken at the edge after it. An entry is
therefore reused 8 or 9 host cycles after it is written at the 100 MHz
grade, depending on the phase of the clocks, and exactly 8 at the 125 MHz
grade. The link takes at least 8 words in 9 cycles of ``host_clk`` at
100 MHz and one word in every cycle at 125 MHz, which at 62.5 MHz is 4.44
and 4.00 bytes a pattern cycle. The response FIFO has the same depth and
synchronizers, and an entry is reused at most 80 ns plus five pattern
periods after it is written, within 9 host cycles at 10.0 ns and 8 at
8.0 ns, so responses leave at the same rates. These rates are derived from
the design.

A load of 1,024 words takes 1,025 request words and an ARM write two more, so
streaming keeps up while the pattern consumes at most 4.43 bytes a vector at
100 MHz and 3.99 bytes a vector at 125 MHz, averaged over a bank. This needs a
host that offers a word in every cycle and sends the next request without
waiting for a response. A pattern that consumes more runs until the player
reaches a bank that is not yet armed, and then stops with an underrun. At
exactly 4 bytes a vector at 125 MHz a bank plays for 1,024 host cycles and
its load takes 1,027, so the host falls behind by three link words a bank and
the pattern underruns once the host's lead is used up. The streaming limits
of the data sheet are given in section 13.4.

4.5 Playback Pipeline
---------------------

The stages are counted from the cycle ``c`` in which a record is consumed.

=========== ==================================================================
Edge        Action
=========== ==================================================================
end of c    command (valid, 8 modes, 8 payload bytes) registered, one copy a
            group
end of c+1  dictionary samples the index; mode, mask and valid move to the
            group's second register
end of c+2  state update written: keep, dictionary output, or state XOR mask
end of c+3  ``pe_vector`` takes all 256 state bits
=========== ==================================================================

The state update is the one loop that cannot be pipelined. Each group's copy
of the command drives only its own 32 state bits, so no select fans out to 256
bits.

START keeps the pin state that the last pattern left, so the keep and toggle
groups of a new pattern start from it. Only ``pat_rst_n`` clears the state.

5 Compare and Fail Capture
==========================

5.1 Expect Alignment
--------------------

When a vector leaves on ``pe_vector``, its expect word (compare enable and
expect level of every pin) enters a circular buffer of ``EXPECT_DEPTH``
entries with a valid bit. A stall or idle cycle enters an invalid entry. The
round trip R is the number of pattern cycles from the edge that launches a
vector to the edge that samples its response into the ``pe_compare`` input
register. R is programmed in ROUND_TRIP from 1 to ``EXPECT_DEPTH``. ``EXPECT_DEPTH``
is 8, so the block supports round trips up to 80 ns at 100 MHz and 64 ns at
the 125 MHz grade (section 13). The depth changes the range only, never the
throughput.

The depth was set from the cell count, as the following table gives. Each
entry costs about 410 synthesized cells, against the 220 that the plan
estimated, and the placed count lies above the planned 30,000 at every legal
depth, so the smallest depth was taken. The figures come from the runs named
in the Purus-PSEQ Run Records, section on sizing.

============== ================= ============== ==============
EXPECT_DEPTH   Synthesized cells Placed cells   Utilization
============== ================= ============== ==============
12             33,179            41,593         54.2%
8              31,525            40,010         52.9%
============== ================= ============== ==============

5.2 Fail Counters and Fail Log
------------------------------

The compare in the cycle after sampling gives a fail mask for every valid
entry. Each pin has a 16-bit counter that adds one for each failing vector of
that pin and saturates at 65,535. The counters are cleared by CLEAR and not by
START.

The compare side numbers the vectors of a pattern from 0 at each accepted
START. Every vector with at least one failing pin makes a 96-bit fail record,
the pin mask in bits 95:32 and the vector number in bits 31:0. Records enter a
512-entry FIFO held in three two-port macros, written on port A and read on
port B. An entry is read only after it has been written, never in the same
cycle. When the FIFO is full a record is dropped and the 32-bit overflow count
adds one, saturating. CLEAR empties the log and clears the overflow count.

6 Host Link Packets
===================

6.1 Requests and Responses
--------------------------

The host link carries 64-bit words. A request is a header word followed by
its data words. Every request gets exactly one response, and responses leave in
request order.

The request header fields are given in the following table.

======= =======================================================
Bits    Field
======= =======================================================
63:56   opcode
55:48   tag, returned in the response
47:32   count
31:0    address
======= =======================================================

The opcodes are listed in the following table.

====== =========== ============ ===============================================
Opcode Name        Data words   Response
====== =========== ============ ===============================================
0x00   NOP         0            header
0x01   WRITE_REG   1            header
0x02   READ_REG    0            header and one data word
0x10   LOAD_VECTOR count        header; address[11:0] is the first word, and
                                addresses wrap from 4,095 to 0; address bits
                                31:12 are ignored
0x11   LOAD_DICT   count        header; address[10:8] is the group and
                                address[7:0] the first index, wrapping within
                                the group; address bits 31:11 are ignored;
                                each word holds one entry in bits 31:0
0x20   READ_LOG    0            header and two words a record: the vector
                                number in bits 31:0 and then the pin mask;
                                count is the largest number of records wanted
other              0            header with status BAD_OPCODE
====== =========== ============ ===============================================

The response header returns the opcode in bits 63:56 and the tag in bits
55:48, gives the number of data words that follow in bits 47:32, and the
status in bits 7:0. The other bits of a response header, and bits 63:32 of a
record's vector-number word, are 0. READ_LOG returns min(count, records held)
records.

The status codes are listed in the following table.

====== =========== ============================================================
Code   Name        Cause
====== =========== ============================================================
0      OK
1      REJECTED    a write into an armed bank, a dictionary write while
                   playing, a command not allowed in the present state, a
                   memory access while BIST runs
2      BAD_OPCODE  unknown opcode
3      BAD_ADDRESS register address not in the map, or wrong direction
4      ABORTED     the request was cut by a pattern-side reset
====== =========== ============================================================

A LOAD_VECTOR word whose bank is armed is dropped, the other words are still
written, and the response reports REJECTED. LOAD_DICT words are dropped while
the player runs or BIST runs. A rejection never stalls the link.

6.2 Framing
-----------

The host link frames packets itself in the ``host_clk`` domain. It takes the
length of each request from its opcode and count, and of each response from
its count field. This is what lets one domain be reset alone without the other
losing its place in the stream.

Responses wait in the 8-word response FIFO and in one response register of the
engine. Only a word that completes a request (a header without data words, or
the last data word of a packet) waits for that register to be free. Every
other word is taken at the link rate, so a load that directly follows a
READ_LOG is taken whole while the host holds back the READ_LOG's response.

7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

The clocks are given in the following table. All three are asynchronous to
each other in the functional mode.

========= ========= ===========================================================
Clock     Frequency Clocks
========= ========= ===========================================================
pat_clk   100 MHz   everything except the items below
host_clk  62.5 MHz  host port registers and the host side of the link FIFOs
tck       20 MHz    the TAP
========= ========= ===========================================================

The modes are functional (``func``), scan shift (``shift``, every functional
tree at 25 MHz), scan capture (``capture``) and memory BIST (``bist``, at the
pattern clock). Setup uncertainty is 3% of each period and hold uncertainty is
50 ps.

7.2 Clock Distribution
----------------------

Every clock enters on the north edge, ``pat_clk`` at x = 1,850 um in the host
column. Each register tree is built by the project's own script, bottom up,
with at most eight loads on a buffer, which is the fanout limit of the cell
library. The registers of a tree are grouped eight at a time by recursive
bisection, each group is driven by a buffer at the median of its loads,
which gives the least wire, and the buffers are grouped in the same way until
eight or fewer nodes are left. A cut prefers an empty strip, so the rows of
registers on either side of a macro never share a buffer. The cuts balance
counts, so from release 1.3 the groups of every level above the leaves are
refined: members move or swap between groups while that shortens the wire
from each buffer to its members. The buffers of the fourth level and up
drive few nodes far apart and stand at the centre of their members' box,
which bounds the longest branch. Without these two steps one release-1.3
placement hung a middle-band subtree from a north-strip buffer and the late
registers arrived 0.5 ns after the rest. Leaf buffers start
as ``sg13g2_buf_8`` and every other tree buffer is ``sg13g2_buf_16``. A
buffer that would stand in a macro or its keep-out moves out across the
nearest edge.

Equal cell counts do not give equal delays, because wire lengths and the
gates' own delay differ. After the trees are built, each leaf takes the
size, from ``sg13g2_buf_2`` to ``sg13g2_buf_16``, that brings its registers
nearest the 85th percentile of the leaves' arrivals at the slow corner, with
``sg13g2_buf_2`` only on leaves of four loads or fewer to keep the clock
slew at the registers within the sign-off limit. A leaf that stays early at
its smallest size gets a ``sg13g2_buf_2`` or a delay cell in front (290
leaves in the release-1.2 layout).

A trunk of ``sg13g2_buf_16`` buffers, at most 2,000 um apart, runs from the
port to the median of the top nodes. A buffer stage costs 0.15 to 0.17 ns at
the slow corner and 800 um of routed trunk about 25 ps, so the trunk takes as
few buffers as that spacing allows. For ``pat_clk`` it runs south through the
host column to the middle band, so that no tree level crosses the die twice.
The trunk and the upper levels of the trees, the clock nets that reach no
register or macro, are routed on Metal3 to Metal5, and the tree builder puts
its non-default rule of double width and spacing on the upper half of the
levels. The tree builder takes over only after the trees are built: it keeps
them, applies the rule and propagates the clocks. Repair does not touch the
tree cells.

A clock gate of section 8.5 hangs in the tree like a buffer. Its own
registers get a subtree first, and the gate then drives one
``sg13g2_buf_16`` beside it, because the gate cell is weak. Both move to the
centre of the subtree's top nodes. The gate then joins the level whose
nodes have as many cells below them as it has, so that every register of a
tree sits behind the same number of cells. The depth of each tree and the
latencies that the release-1.2 layout gives are recorded in the Purus-PSEQ
Integration Notes, section 6.2.

The 36 macro clock pins have a tree of ``sg13g2_buf_16`` of their own, fed by
a second trunk from the ``pat_clk`` port. It is shallower than the register
tree, so the macros are clocked ahead of the registers without any delay in
the register tree. The lead, between the mean arrivals of the registers and
of the macro pins, is 0.6 to 1.0 ns at the slow corner and at least 0.2 ns at
the fast corner. The lower bound was 0.4 ns up to release 1.3 and was raised
for the bank read at the 125 MHz grade (section 13.3). A lead over the window gets delay cells between the port and
the macro trunk. A lead under it is left to hold repair at the macro inputs.

The window follows from the macro paths at the slow corner. The bank read
path (clock to DOUT 7.705 ns, setup 0.321 ns at the capture register) had
1.997 ns of slack at a lead of 0.716 ns in release 1.1, so its slack is
1.28 ns plus the lead, and 0.3 ns of margin needs a lead of -0.98 ns only.
The fail-log and dictionary read paths need -1.02 and -1.63 ns. The read
paths therefore need no lead. The lead serves the hold of the macro inputs at
the fast corner, where the macros ask 0.34 to 0.38 ns of hold. In release 1.1
a fast lead of 0.25 ns left 0.09 to 0.14 ns of hold slack there, so a fast
lead of 0.2 ns keeps that hold without further buffers. The slow bound of
0.4 ns is the same lead at the slow corner where the trees scale alike, and
the fast bound decides where they do not. The upper bound keeps the setup of
the macro inputs, which had 3.4 to 4.8 ns of slack, far from its limit. The
figures come from the release-1.1 database (Pattern Clock Latency record).

``host_clk`` has its own trunk and tree. Scan shift runs both trees from one
tester clock and times the link's crossings and the lockup latches as
synchronous paths, so the mean register arrival of ``host_clk`` must lie
within 0.1 ns of the ``pat_clk`` registers' at the slow corner. Delay cells go
between the ``host_clk`` port and its trunk while the host tree is earlier by
more than that, each of the size that leaves the smallest gap on placement
estimates. The estimates misjudge the pattern tree's long trunk nets by 0.1 ns
or more, so the finishing step times the last two delay cells again at every
size, and out of the tree, on the extracted routed layout at the slow corner's
capacitance, and keeps the choice that puts the host mean nearest the pattern
mean; it stops the layout if that is more than 0.1 ns away. A host tree later
than the window with no delay cell could not be made earlier this way, and the
clock report of the final layout holds the gap either way. ``tck`` needs no balance,
because the TAP is asynchronous to both trees in every mode and its flops are
not scanned (section 8.1). Its tree only meets the slew and fanout limits.

7.3 Resets
----------

Each domain has an active-low reset, asserted asynchronously and released
through a two-flop ``pseq_reset_sync`` on its own clock. Two of its uses
assert on clock edges instead, through a ``pseq_reset_sync`` that samples
the reset as it samples the release. The host side takes ``pat_rst_n`` that
way, so that the host ports close on a ``host_clk`` edge at which the
framing counts their last transfer. Every flop whose output reaches a macro
input (the record fetch, the vector memory, the fail log, the BIST
controller, and the engine's write enables and log read request) takes the
pattern reset from such a synchronizer behind the first, so it is reset
from the second or third ``pat_clk`` edge after the assertion and released
two edges after the other pattern flops. No assertion of ``pat_rst_n``
therefore changes a macro input between clock edges, and the engine's write
address and data registers have no reset. The TAP is reset directly by
``trst_n``. TMS must be high while ``trst_n`` rises, which holds
the controller in Test-Logic-Reset across the release, so the first TMS bit
after the release is taken.

The effect of each reset alone is given in the following table. No port
accepts a transfer while the logic behind it is in reset, and the link's
framing counts every transfer that a port accepts.

=========== =============================== ===================================
Reset       Minimum length                  Effect alone
=========== =============================== ===================================
pat_rst_n   4 cycles of pat_clk and 4 of    player idle, all banks disarmed,
            host_clk, whichever is longer   state and ``pe_vector`` 0, counters,
                                            log and ROUND_TRIP at reset values;
                                            memory contents kept. The host side
                                            drops the rest of the request being
                                            received, pads a response being
                                            sent with ``64'hDEAD_DEAD_DEAD_DEAD``
                                            to its announced length, and sends
                                            one ABORTED header for each request
                                            it forwarded and had not answered.
host_rst_n  4 cycles of host_clk and 4 of   host side cleared and both link
            pat_clk, whichever is longer    FIFOs flushed; the engine drops the
                                            request it is receiving, the
                                            response it is sending and queued
                                            responses. The records already
                                            read out for a response that the
                                            reset drops are lost; the rest
                                            stay in the log. After the release
                                            the link expects a header.
trst_n      one tck period                  TAP in Test-Logic-Reset, IR =
                                            IDCODE, test mode off, MBIST
                                            request low
=========== =============================== ===================================

``host_rx_ready`` and ``host_tx_valid`` are low from the assertion of
``host_rst_n``, and from the second ``host_clk`` edge after the assertion of
``pat_rst_n`` (the third when the assertion meets that edge's setup
window), until the link flush is complete. A word that the host side takes
up to that edge is counted by the framing and dropped with the request that
the reset cuts, and a response word taken there counts toward its announced
length. The Gray pointers of the link
FIFOs cross through four-stage synchronizers and the flush request and
acknowledge through two-stage ones, so a pointer cleared by a reset never
arrives ahead of the flush that blocks its FIFO.

The flush is a four-phase handshake. After the release the host side spends
two ``host_clk`` cycles in its reset synchronizer and two more before it sees
the acknowledge, and then drops its request. The pattern side sees the request
fall two ``pat_clk`` cycles later and drops the acknowledge on the next edge,
which the host side sees after two more ``host_clk`` cycles. ``host_rx_ready``
rises on the following edge. The link therefore opens 8 to 12 ``host_clk``
cycles (9 to 12 at the 100 MHz grade) after a reset is released, depending
on the phase of the two clocks.

7.4 Clock-Domain Crossings
--------------------------

The crossings and their schemes are listed in the following table.

================================ ============================================
Crossing                         Scheme
================================ ============================================
link FIFO Gray pointers          synchronizer, four stages
link FIFO words                  qualified by the synchronized pointers
flush request and acknowledge    synchronizer, two stages
test_mode                        static during test
BIST request, done               synchronizer
BIST pass and fail bits          qualified by the synchronized done
pat_rst_n, host_rst_n            reset synchronizer in each domain that uses
                                 them
================================ ============================================

8 Test
======

8.1 TAP
-------

The TAP follows IEEE 1149.1 in its controller, the capture of its 4-bit
instruction register, and the BYPASS and IDCODE instructions. The block
builds no boundary-scan register, so SAMPLE/PRELOAD and EXTEST, which the
standard requires with one, are not provided. Every code other than those
of IDCODE, SCAN_MODE and MBIST selects BYPASS. The instructions and data
registers are given in the Purus-PSEQ Interface document.
SCAN_MODE sets ``test_mode``, which makes every reset synchronizer pass its
port reset straight through, so the port resets control every flop during
scan. TAP flops are not scanned, because they hold the test mode during shift.

8.2 Memory BIST
---------------

The MBIST instruction raises the BIST request at the first Run-Test/Idle after
Update-IR and holds it until the instruction changes, whatever the TAP state
does, so that polling the result never restarts or cancels a run. The pattern
side starts March C- when it sees the synchronized request rise, only while
the player is idle and no host memory access is in progress. After a
``pat_rst_n`` it accepts a request only once it has seen the request low, so
no reset of one domain can start a test.

March C- is ⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0) with solid
backgrounds, run through the macros' BIST ports on all 15 macros, the three
types in parallel. Two-port macros are written on port A and read on port B.
Every MEN is held low for one cycle on each side of a BIST_EN change. Done
rises only after the last compare has left the compare pipeline, and the pass
and fail bits are read in the ``tck`` domain as data qualified by the
synchronized done.

8.3 Scan
--------

Sixteen chains are stitched in placement order, lengths within one flop of
each other, with a lockup latch at every change of clock domain and no stitch
longer than 200 um. ``scan_en`` has its own buffer tree and drives the test
enable of every clock gate.

From release 1.3 the capture mode times ``scan_en`` from its port, at its
budget of section 11, to every scan select and clock-gate test input at the
pattern clock's period. Its fall ahead of a capture edge is a setup check and
its rise after the edge a hold check. Function and BIST hold it at 0, and
shift at 1. The host_clk flops take ``scan_en`` across from the pattern
clock's budget, so they get the 10 ns bound that the constraints give the
link crossings and no hold check, because host_clk is asynchronous to pat_clk
in capture. The tester must therefore keep ``scan_en`` steady for one host_clk
period around a host_clk capture pulse.

Scan leaves pattern data in every flop, so functional use after a scan
session starts with an assertion of ``pat_rst_n``. The proof that the vector
memory's ``captured_valid`` needs no reset of its own rests on this and on
the reset synchronizer's two edges (Purus-PSEQ Test Scripts, section 11).

8.4 SRAMs in Scan Shift
-----------------------

From release 1.1, no SRAM port is enabled while scan shift is on. Shift is on
while the TAP holds SCAN_MODE (``test_mode`` high) and ``scan_en`` is high.
The TAP then drives ``sram_hold``, which is ``test_mode`` and ``scan_en``, and
each of the three SRAM wrappers forces every enable of its macro low. These
are MEN, WEN and REN of each port and the BIST select BIST_EN with BIST_MEN,
BIST_WEN and BIST_REN. The contents are kept through shift, and the outputs
hold the data of the last read. A host load that arrives during the hold is
not written.

The enables come from scan flops. Without the hold they follow the shifted
data, so in release 1.0 the banks read, the fail-log macros write and the BIST
select toggles on about half of the shift cycles.

In capture (SCAN_MODE with ``scan_en`` low) the ports work as in function, so
a capture cycle can read or write a macro at the address that the chains
hold. This is left as it is because the macro outputs are unknown to scan
patterns in either case. No pattern model holds the contents, so the flops
that capture DOUT are masked, and the shift keeps the contents only for the
memory BIST and the functional test that follow.

``sram_hold`` is low whenever ``scan_en`` is low, so function, capture and
BIST, including BIST started through the TAP, are those of release 1.0.
``scan_en`` high outside SCAN_MODE holds nothing, but it opens every clock
gate, the write enables of the expect aligner included (section 8.5.1), so
the compare is wrong while it is high, and ``scan_en`` must be low in
function.

8.5 Clock Gating
----------------

Release 1.2 clocks the registers that hold their value through a load enable
for most of playback through ``pseq_clock_gate`` instances. Each gate
sits in one clock domain, on that domain's clock, and its enable is built from
logic of the same domain. Every gated register keeps its own load enable, and
the gate enable is true in every cycle in which any register behind it loads.
A gate can therefore open more often than needed, but it never hides a load,
and the function of the block is that of release 1.1.

The gated groups are listed in the following table. The duty is the fraction
of the playback window in which the gate's enable pin is high, read from the
activity of the power check in the record-1.2 sign-off run.

=========================================== ===== ======== ============================== ===== ============
Gate instance                               Gates Clock    Enable                         Flops Duty
=========================================== ===== ======== ============================== ===== ============
u_fail_counters.g_pin[p].u_counter_gate     64    pat_clk  clear_counters or fail_pins[p] 16    0.250
u_record_fetch.g_fifo_entry[e].u_entry_gate 8     pat_clk  fifo_write to entry e          64    0.125
u_host_link.g_tx_entry[e].u_entry_gate      8     pat_clk  tx_push to entry e             64    0.047
u_host_link.u_rx_storage_gate               1     host_clk rx_write                       520   0.012
u_host_link.u_queue_gate                    1     host_clk queue_push                     256   0.012
u_host_engine.u_vector_gate                 1     pat_clk  vector_word                    76    0.000
u_host_engine.u_dict_gate                   1     pat_clk  dict_word                      43    0.000
u_host_engine.u_response_gate               1     pat_clk  fill                           66    0.007
u_host_engine.u_read_gate                   1     pat_clk  read_pipe[1]                   64    0.004
u_host_engine.u_record_gate                 1     pat_clk  log_rd_valid                   96    0.182
u_fail_log.u_record_gate                    1     pat_clk  fail_valid                     96    0.250
u_fail_log.u_overflow_gate                  1     pat_clk  clear_log or record_drop       32    0.000
=========================================== ===== ======== ============================== ===== ============

Flops are counted for each gate. In the table, p is the pin and e the entry
index of the generate loop.

The 89 gates hold 3,297 flops. With the 8 gates of the expect aligner, the
block contains 97 clock gates.

Registers that load in most cycles, or whose clock must run in every cycle,
are not gated. These are the reset synchronizers and every synchronizer stage,
the TAP, the memory BIST sequencer, the pointers and state machines, the
aligner bytes of the record fetch and the pin state of the dictionary groups.
The pin state loads in about half of the playback cycles and closes the
one-cycle state loop beside the dictionary macros. The SRAM clocks are never
gated.

8.5.1 Gates in Test
~~~~~~~~~~~~~~~~~~~

The test input of every gate is ``scan_en``, so scan shift clocks every flop
behind every gate. In capture each gate follows its enable. The registers
behind the new gates keep their own load enables, so a closed gate holds
exactly the value that the register would have kept, capture equals function,
and the enable logic is tested by the capture patterns like any other logic.
The gates of the expect aligner are the write enables of its entries, which
have no load enable of their own, so in capture they write the entries as in
function.

8.5.2 Power
~~~~~~~~~~~

The gates were chosen by an estimate of their saving: the internal power of
their flops and their share of the leaf clock buffers over the cycles in
which the gate is closed, less the power of the gate cell, from the
release-1.1 playback activity and instance power. That gave about 13.0 mW,
or 58.6 mW of playback against 71.66 mW. The routed release-1.2 layout
draws 59.29 mW in playback, with the clock trees at 9.02 mW and the
registers at 22.56 mW against 11.98 and 32.28 mW in release 1.1
(record-1.2 run).

The following table gives the estimate for each block.

================================== ====== ====== ============ ============
Block                              Gates  Flops  Power in 1.1 Saving (mW)
                                                 (mW)
================================== ====== ====== ============ ============
fail counters                      64     1,024  4.01         3.75
host link, request side            2      776    2.04         2.55
record fetch                       8      512    2.14         2.21
host link, response FIFO           8      512    1.71         2.21
host engine                        5      345    1.47         1.76
fail log                           2      128    0.55         0.57
total                              89     3,297  11.92        13.04
================================== ====== ====== ============ ============

The saving of the host link's request side exceeds the power of its flops,
because the leaf clock buffers of the 520 request FIFO flops and the 256 queue
flops stop with them.

8.6 Spare Cells
---------------

From release 1.3 the layout carries groups of spare cells, so that a fault
found after the base layers are made can be fixed by a change of the metal
layers alone (section 8.7). A fix in this block most often needs a new control
term, an inverted or gated enable, a select between two values, a delayed or
registered status bit, or a strong driver across a few hundred micrometers.
Each group holds the cells for one such fix, as given in the following table.

============ ================= ===== ==================================
Cell         Master            Count Use
============ ================= ===== ==================================
``nand2_k``  sg13g2_nand2_1    2     control terms, inverted enables
``nor2_k``   sg13g2_nor2_1     2     control terms, gated enables
``andor``    sg13g2_a21o_1     1     an enable with a bypass
``mux2``     sg13g2_mux2_1     1     a select between two values
``inv_k``    sg13g2_inv_2      2     polarity
``buf``      sg13g2_buf_8      1     a net of a few hundred um
``flop``     sg13g2_dfrbp_1    1     a registered or delayed bit
``diode``    sg13g2_antennanp  1     antenna repair of a changed net
``tie_k``    sg13g2_tielo      3     tie-off of the 21 inputs
============ ================= ===== ==================================

A group covers 177.8 um2. Instances are named ``spare_gNNN_<cell>``, with
``NNN`` the group number, and the tie nets ``spare_gNNN_low_k``.

8.6.1 Count and Place
~~~~~~~~~~~~~~~~~~~~~

The spare cells take between 1% and 3% of the standard-cell area, and every
register lies within 200 um (Manhattan) of a whole group. The middle of that
window, 2% of the 790,000 um2 of release 1.2, is about 89 groups, so each
region of the floorplan gets one group for every 80 of its registers or part
of them. The block has 7,330 registers, counting the clock gates and the
lockup latch. The regions are read off the macro rows as bands. These are the south band below the lower
dictionaries, the channels between the dictionary columns, the middle band
up to the lowest bank, and the north area with the host column, the TAP, the
bank channel and the cells beside the fail-log macros.

A region is cut at its longer side, in the ratio of the groups that each
side gets, until every part holds one group. A group is centred on the
register nearest the median of its part, so that it never falls in a macro,
a keep-out or a channel kept free of cells. A register that is still more
than 170 um from every group gets a group of its own, at the register that
reaches most of the uncovered ones. The 30 um below the 200 um target is left
for the group's half-size of about 14 um and for legalization, which moves
registers and spares after the count. The distance to a group is measured to
its farthest cell.

The groups are inserted by the layout's own script right after global
placement, once the scan chains are stitched, and legalized with the rest of
the cells. From then on they are fixed in place and marked do-not-touch, so
no later stage moves, sizes or removes them.

From release 1.4 the repair that follows the clock tree may move a register
along a late path by up to about 200 um (a fail-log read-data flop moved
206 um at 8.0 ns). The same script then runs once more in a top-up mode: the
groups in place are kept, measured from the centre of their cells, and each
register that repair moved beyond the 170 um reach gets a group of its own,
legalized and fixed in the same way.

8.6.2 Tie-Off, Clocks and Scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low through one of the group's three tie cells,
never straight to a rail, with at most seven inputs on a tie cell so that the
Liberty fanout limit of 8 holds. Outputs are left open. The diode's pin is
tied too, until a change moves it onto a long net. The flop's clock,
data and reset are tied low too, so it is held in reset with its outputs at
known values, draws no clock power and is on no clock tree. The spare flop
is not a scan flop and joins no chain. The chains, their balance and the flop
list of the chain definition are those that the layout would have without
the spares.

A spare flop that is put into use by a change is a register like any other,
on the clock and reset nets of its neighbours, but not in a scan chain. Its
output is then not observed by scan, which the change's record must state.

8.7 Metal-Only Changes
----------------------

A metal-only change rewires cells that are already placed. It is made by a
scripted stage on a copy of the routed release database, which writes the
changed layout, GDS, netlist and parasitics into a folder of its own.

A change can do the following:

* connect a pin of a spare cell to a net, or to a new net,
* disconnect a pin of a spare cell, or move an input pin of any cell from its
  net to another net,
* add new nets between such pins.

It must not create, remove, move, flip or resize an instance, fill and
tie cells included, and it must not add an antenna diode. The stage records
the name, master, place and orientation of every instance before and after
the change, and stops on any difference. The touched nets are routed again
incrementally, and every other wire is left to the router as it stands.

The base layers are every layer of the GDS below Metal1, which are the
device, well, implant and contact layers with their boundary and marker
layers. Metal1 to TopMetal2 and the vias between them can change. The
changed GDS is compared with the release GDS layer by layer over every base
layer, and any difference fails the stage's test.

A change is given as a short file in a folder of its own under ``eco/``, one
change to a folder, with the same change as a patch to the RTL beside it.
The file holds only the commands of the following table, read by an
interpreter that knows no other command. Names that hold brackets or a
dollar sign are written in braces.

=================================== ==========================================
Command                             Effect
=================================== ==========================================
``create_net NAME``                 a new net, which must not exist yet
``connect INSTANCE PIN NET``        a spare pin to any signal net, or a pin of
                                    another cell from its net to a new one
``disconnect INSTANCE PIN``         a spare pin off its net
=================================== ==========================================

After the commands, every touched net must have exactly one driver, and no
input of an edited cell may be left open. The stage's tests show that the
base layers are those of the release, that the scan chains equal the
release chain definition, that the changed netlist equals the patched RTL
and differs from the unchanged RTL at an output, and that planted changes
outside these rules are refused. The changed layout then has a sign-off
configuration of its own, with the block's limits, a frozen table of the
release layout and goals of no cell added, moved or resized, whose LVS
check covers the changed GDS.

9 Floorplan
===========

The core is about 2,830 x 1,770 um, which is 1.6:1 with the long side east to
west, for a starting utilization of 52% (standard cells after scan
replacement plus macros, 2.6 mm2 of 5.0 mm2). The outline is fixed at RTL
freeze from the netlist's own area.

The macros are placed as in the following table.

================== ====== ================ ===================================
Macros             Size   Place            Orientation
================== ====== ================ ===================================
banks 0, 1         784 x  north-west,      MX, pins facing north into their
                   336 um upper row        strip
banks 2, 3                north-west,      R0, pins facing south to the middle
                          lower row        band, back to back with banks 0, 1
fail log 0         685 x  north-east       MX, pins facing north into the
                   220 um column, top      strip
fail log 1, 2             north-east       R0 and MX, pins facing each other
                          column, middle   across one channel that opens
                          and bottom       west
dictionaries 1,3,  417 x  upper middle row pins facing south to the channel
5,7                119 um
dictionaries 0,2,         lower middle row pins facing south to the lanes
4,6
================== ====== ================ ===================================

The host column, about 417 um wide between the banks and the fail log, carries
the north pins, the link and the engine. The dictionary column ``c`` holds
groups ``2c`` (lower) and ``2c+1`` (upper) above lanes ``2c`` and ``2c+1`` of
the south band. Stage 1 of the edge bus sits at the west end and stage 2 at the
east end. Every channel is sized from the nets that leave it at no more than
60% of the Metal2 to Metal5 tracks. Signals use Metal1 to Metal5.

9.1 Channel Sizes
-----------------

Vertical routes use Metal2 and Metal4 at a pitch of 0.48 um, which gives 4.17
tracks per um of width, or 2.5 nets per um at the 60% limit. Horizontal routes
use Metal3 and Metal5 at 0.42 um, which gives 4.76 tracks per um, or 2.86 nets
per um. The net counts below are signal nets without the byte-mask ties, taken
from the first placement of the full netlist. Each macro keep-out adds 12 um on
a pin edge.

The channels are sized as shown in the following table.

============== ===== ============================================== ========
Channel        Nets  Sizing                                         Size
============== ===== ============================================== ========
north strip    270   270 / 2.86 = 94.5 um, plus the 12 um keep-out  120 um
                     and rows for the bank capture registers
bank channel   148   nets of the strip running south between the    60 um
                     bank columns, 148 / 2.5 = 59.2 um
west channel   25    nets of the strip's west end running south,    58 um
                     25 / 2.5 = 10 um, and cells up to 30% of the
                     area
fail-log       276   138 nets each of FAIL1 and FAIL2 running west, 121 um
channel              276 / 2.86 = 96.5 um, plus two 12 um keep-outs
east gap       76    76 / 2.5 = 30.4 um of free tracks, plus the    40 um
                     16 um TopMetal1 strap pair at the core edge,
                     less the 10 um die margin
============== ===== ============================================== ========

The bank channel and the west channel are needed because a net leaving the
strip takes the shorter way down past a bank column. The net counts of both
come from the trial global route of the final floorplan. A gap of 3.84 um
between the columns, kept only for the n-well spacing, drew 12 nets and
overflowed along the whole bank height. The fail-log channel, the east gap
and the bank channel carry routes only, so cells are kept out of them. The
west channel takes cells up to 30% of its area, and its width is what is left
once the host column holds the north pins at their 2.4 um pitch. The host
column keeps 2,830 - 58 - 1,629 - 685 - 40 = 417 um, where the bank block is
1,629 um wide with the channel between its columns.

Cells are placed at a target density of 45%. At 60% the middle band filled to
the target and its east-west traffic overflowed the trial route where it
crosses a TopMetal1 strap pair.

10 Power
========

Metal1 followpins join vertical TopMetal1 straps, which join horizontal
TopMetal2 straps, with a TopMetal2 strap for each rail along the north and the
south edges. The via stacks from the rows up to TopMetal1 are four cuts
across, so that Metal2 and Metal4 stay open to signals under the straps.
The rows in the bank channel get a TopMetal1 pair of their own, because no
strap of the 100 um pitch crosses the channel.
Metal5 straps cross the macros to reach their Metal4 supply pins. Each rail is fed at five TopMetal2 taps, three on one edge and two on the
other, interleaved with the other rail's. TopMetal2 lines wider than 5 um keep
5 um of spacing where they run side by side for over 50 um.

Along each edge one rail's strap lies outside the other's, so the inner
strap's taps are brought out through the outer strap. The outer strap has a
gap of 30 um at each of them, and a 20 um stub of the inner rail runs
through the gap, 5 um clear of both ends, to a tap pin in line with the
outer strap. The pieces of the outer strap stay joined through the TopMetal1
straps, and every tap can be reached from beyond the edge on TopMetal2
without crossing the other rail.

The static drop limit is 2% per rail at 1.25 times the power of full-rate
playback with every pin toggling and fail capture running, which is 1.6% at the
workload's own power.

The drop is judged over the playback window of the workload run and, since
March C- runs all 15 SRAMs at once, over the March window of the BIST run
too. The power check weighs the SRAM clock pins by the product of the
enables' separate duties, so the SRAM power is taken from the accesses
counted in the simulator and the typical Liberty's energy for each read and
write, and the shortfall is added to each SRAM type. In the release-1.0 run
the block draws 71.65 mW over playback (17.41 mW in the SRAMs) and 99.61 mW
over March C- (58.06 mW), with drops of 0.365% and 0.454% on VDD and 0.346%
and 0.410% on VSS.

10.1 Decoupling
---------------

From release 1.5 every free run of sites that can hold an ``sg13g2_decap_4``
holds decap, ``sg13g2_decap_8`` first and ``sg13g2_decap_4`` for the rest.
Plain fill (``sg13g2_fill_2``, ``sg13g2_fill_1``) takes only the runs of three
sites or fewer and the ends of longer runs that no decap fits. The spare
groups are placed cells, not free sites. The macro halos and the channels'
placement blockages of section 9.1 take no fill or decap, because the fill
placement treats every placement blockage as closed. That includes the west
channel, whose blockage allows cells up to 30% and which holds none in the
release-1.5 layout, so its 54 x 677 um of rows stay empty. No other site is
kept out.

The decaps' supply pins cover most of their Metal1, so no signal wire can
cross a decap on Metal1. The decaps are therefore placed ahead of the
detailed router, after the last legalization of the global-routing stage,
and every wire is drawn beside them. Filled after detailed routing, as the
stock fill step does, the router's fill placement keeps decaps off the
Metal1 that it finds and puts plain fill there instead. That arrangement
passes the DRC but holds about a fifth less decap, and a fill step that
ignores the wires breaks M1.b against them. The trials on the release-1.4.1
layout are recorded in runs/decap-cause.rst.

The finishing step's repairs take all fill out and put it back after their
own legalization. Every net whose pins changed, and every net with Metal1
within 0.3 um of a decap that stands where none stood before, is routed
again. The step then holds the layout to the antenna rule and to its own
extracted slack once more, and stops on a miss.

The capacitance of a decap cell is its gate area, Activ under GatPoly in the
kit's layout of the cell, times the gate-oxide capacitance per area. That is
the oxide's permittivity over the thickness of the SG13G2 Process
Specification, section 2.16, at its target value, TGOXNW for the PMOS and
TGOXPW for the NMOS gates. The switched capacitance of a workload is its
dynamic energy per cycle over VDD squared. The energy is the internal and
switching power of the sign-off power run's instances, with the SRAM power
of section 10 added, times the period. Leakage is left out.

The block's total decap must be at least 10 times the switched capacitance
of full-rate playback of the 125 MHz part. The ratio of every other workload
(playback at 100 MHz, the worst capture cycle of section 10.2) is reported
beside it and bears no limit. The ratio is also mapped over 200 um tiles of
the core, with each cell in the tile of its centre and each SRAM's power
spread over its area. A tile holds logic when the centre of a standard cell
other than fill, decap, tie, antenna diode or spare lies in it. A tile that
holds the dictionary groups' state update, the record aligner or the south
interface flops (``u_drive_out`` and the compare input register) must reach
a ratio of 3, or the placement is padded there as far as timing allows. This
is a first-order charge estimate, not a dynamic drop analysis, which the
project does not run.

The decaps' leakage is part of the sign-off power, and the 100 MHz part stays
within its playback power goal of 65.0 mW.

10.2 Power in Test Modes
------------------------

The sign-off power and drop checks judge full-rate playback and March C-.
Scan is analysed by the project on the final netlist with the sign-off
typical parasitics. The chains are loaded with random data, as the tester's
stuck-at patterns are mostly random fill, for at least 32 patterns, and the
capture clocks are pulsed at the capture mode's period (10.0 ns, and 8.0 ns
for the 125 MHz part). The SRAM ports work in capture as in function
(section 8.4), so a capture cycle also reads and writes the macros that the
chain data enables.

The energy of each capture cycle is taken over one pattern period from its
capture edge. The worst and the mean capture-cycle power are reported with
the clock network's share, and the static drop of each rail at the worst
cycle is taken with the rail fed at its five TopMetal2 taps, as in section
10. The limit is that of section 10, 2% per rail at 1.25 times the power,
which is 1.6% at the power itself. Shift power with random chain data at
25 MHz is reported beside the upper bound of the flush. The analysis fails
when a window holds no capture edge or when its activity covers less than
95% of the pins.

11 Timing Budget
================

The budgets at the slow corner, after 5% OCV and the clock uncertainty, are
given in the following table.

=============================================== ===============================
Path                                            Budget
=============================================== ===============================
bank DOUT to capture register                   1.9 ns plus the early macro
                                                clock
fail-log DOUT to capture register               2.6 ns
dictionary DOUT through the state update        4.1 ns
``pe_compare`` to its register                  5.2 ns
register to ``pe_vector``                       6.2 ns
``tg_edge_in`` to stage 1, stage 2 to           4.2 ns, 4.7 ns
``tg_edge_out``
host and TAP ports                              60% of their periods
``scan_in``, ``scan_en`` to their registers,    60% of the pattern period of
register to ``scan_out``                        the mode: 6 ns, and 24 ns in
                                                shift
=============================================== ===============================

The scan ports have one budget in each mode: the outside takes 40% of the
mode's pattern-clock period each way, which is 4 ns in the functional,
capture and BIST modes (10 ns) and 16 ns in shift (40 ns), the same share as
the host and TAP ports. The port constraints and the sign-off configuration
state it as that percentage, so the two cannot drift apart.

12 Outline and RTL Freeze
=========================

The RTL is frozen as of the commit that builds the reset-synchronizer bypass
from a kit mux. From then on an RTL change needs a reason from a report, a
review or a failing test, and is recorded with it.

Release 1.1 changed the function once, for the SRAM hold of section 8.4,
whose reason is the shift power record. It was a patch on a copy of the
frozen sources and an ECO on the routed 1.0 database, which left every 1.0
cell in its place.

Release 1.2 folds that change into the sources and lays the block out again
at the same floorplan, outline, pins, grid, taps and chain count. Its RTL
change is the clock gating of section 8.5, whose reasons are the clock
power and register power of the playback record (Purus-PSEQ Integration
Notes, section 10) and the pattern clock's latency (Pattern Clock Latency
record). The function is that of release 1.1. Releases 1.0 and 1.1 are
rebuilt from their own commits (README).

Release 1.3 keeps the RTL of release 1.2. It adds the spare cells of
section 8.6 and the metal-only stage of section 8.7 to the layout flow, and
lays the block out again at the same floorplan, outline, pins, grid, taps
and chain count.

The outline follows from the frozen netlist. After scan replacement the
standard cells and the 15 macros cover 2,620,752 um2, of which the macros take
1,903,643 um2 (4 x 784.48 x 336.46, 8 x 416.64 x 118.78 and 3 x 685.49 x
219.77 um). At 52% the core needs 2,620,752 / 0.52 = 5,039,900 um2, which at
1.6:1 is 2,840 x 1,775 um. The core keeps the plan's 2,830 x 1,770 um,
snapped to the site and row grid as 2,830.08 x 1,769.04 um, which is
5,006,449 um2, 1.600:1 and 52.3% at the start, within 0.7% of the derived
area. The die adds a margin
of 10.08 um east and west and 11.34 um north and south for the edge straps and
the pins, which gives 2,850 x 1,790 um, or 5,101,500 um2. The sign-off limits
hold the die to 5,150,000 um2 at most.

13 Speed Grades
===============

From release 1.4 one layout is signed off as two parts: the 100 MHz part of
the preceding sections, and a 125 MHz part whose pattern clock runs at 8.0 ns
in the functional, capture and BIST modes. Function, outline, pins, grid,
macros, chains, spare cells and the metal-only stage are the same for both.

13.1 Clocks and Port Budgets
----------------------------

The clocks of each mode are given in the following table. Setup uncertainty
stays 3% of the period, hold uncertainty 50 ps.

============= =============== =============== ============= =============
Mode          ``pat_clk``,    ``pat_clk``,    ``host_clk``  ``tck``
              100 MHz part    125 MHz part
============= =============== =============== ============= =============
``func``      10.0 ns, 0.30   8.0 ns, 0.24    16.0 ns, 0.48 50 ns, 1.5
``capture``   10.0 ns, 0.30   8.0 ns, 0.24    16.0 ns, 0.48 50 ns, 1.5
``bist``      10.0 ns, 0.30   8.0 ns, 0.24    16.0 ns, 0.48 50 ns, 1.5
``shift``     40.0 ns, 1.2    40.0 ns, 1.2    40.0 ns, 1.2  50 ns, 1.5
============= =============== =============== ============= =============

The pin-electronics and edge-bus delays keep their values in ns, so each of
those paths loses 1.94 ns inside the block (2 ns of period less 0.06 ns of
uncertainty). The port delays are taken from the mean register arrival of
``pat_clk``, so the tree's insertion delay does not come out of them at
either grade. The internal budgets are given in the following table.

=============================== ============ ============
Path                            100 MHz      125 MHz
=============================== ============ ============
register to ``pe_vector``       6.20 ns      4.26 ns
``pe_compare`` to its register  5.20 ns      3.26 ns
``tg_edge_in`` to stage 1       4.20 ns      2.26 ns
stage 2 to ``tg_edge_out``      4.70 ns      2.76 ns
``scan_in``, ``scan_en`` and    5.70 ns      4.56 ns
``scan_out`` (40% outside)
host and TAP ports              unchanged    unchanged
=============================== ============ ============

The scan ports' share is stated in the sign-off configuration of each part
as 40% of the mode's pattern period, and the sign-off holds the constraints
to it. The port reference, the mean register arrival of ``pat_clk``, is a
condition on the chip: the pin electronics and the timing generator are
clocked at that arrival, which the Purus-PSEQ Integration Notes give for
each corner.

The edge bus keeps its two register stages at both grades, so it stays
exactly two pattern cycles from pin to pin. The port resets are bounded at one
pattern period of the grade. The link's Gray pointers need a bound of at
most the launching clock's period, so that two successive steps of a pointer
never pass each other on the way; the words behind them need the bound to
stay below the receiving side's synchronizer time. Every crossing between
``pat_clk`` and ``host_clk``, either way, is therefore bounded at one pattern
period of the grade: 8.0 ns at 125 MHz, below the host period of 16 ns. Up to
release 1.3 the pointers leaving ``pat_clk`` had 10 ns, which was one pattern
period only at 100 MHz. The crossings that ``tck`` launches or receives carry
single synchronized bits and data qualified by them, and keep 10 ns. In
capture, ``scan_en`` reaches the ``host_clk`` scan selects under the same
bound, since its port budget is stated against ``pat_clk``.

At 125 MHz the expect alignment's depth of 8 covers round trips up to
8 x 8.0 = 64 ns, against 80 ns at 100 MHz (section 5.1). The throughput
figure comes from the workload run, which plays from the loaded banks under
the burst rule, at each part's period.

13.2 One Layout for Both Grades
-------------------------------

The mode constraints take the pattern period from ``PATTERN_PERIOD_NS`` and
are at 10.0 ns without it. Synthesis and the layout flow close at the 125 MHz
grade's 8.0 ns (``FLOW_PERIOD_NS`` of the Makefile). The 100 MHz sign-off reads
the same final database with the constraints' default, and the 125 MHz
sign-off reads it with ``PATTERN_PERIOD_NS`` at 8.0 in every mode. The bench
runs at each part's pattern period. The hand-off gives the mode constraints
and timing views of both grades.

The 100 MHz part keeps every target of release 1.3: the clock arrivals and
the SRAM lead window of section 7.2, playback power at most 65.0 mW, hold
buffers under 10% of the cell area, the chains of section 8.3, the spare
cells of section 8.6 and the trial-route overflow of release 1.3 at most.

13.3 Paths at 8.0 ns
--------------------

The release-1.3 layout timed at 8.0 ns with the grade's constraints (sign-off
timing, slow corner) fails in two path groups, in all three pattern-clock
modes. Each is fixed at its cause. The following table gives each group's
worst slack on the release-1.3 layout, its cause and its fix.

============================= ========= ================= =====================
Path group                    Slack     Cause             Fix
============================= ========= ================= =====================
FIFO read pointer to the      -0.285 ns logic depth       one-hot read selects,
aligner bytes (13 endpoints)                              one copy a byte lane
fail-log ``B_DOUT`` to the    -0.204 ns macro access,     compare from the
BIST compare (6 endpoints)              wire and compare  read-data capture,
                                        in one cycle      one cycle later
bank ``A_DOUT`` to            +0.166 ns macro access      SRAM lead of the
``bank_capture``                        against the lead  trees (section 7.2)
============================= ========= ================= =====================

FIFO read pointer. The aligner appends the FIFO head word and the word after
it, selected by the 3-bit read pointer, ahead of the shift by occupancy and
the shift by record length. On the failing path 1.8 ns pass between the
pointer flop and the select inputs of the 8:1 word select: a fanout buffer,
the decoding inverter and NAND3, and two levels of buffers that carry each
decoded select to 128 selectors. The pointer is therefore held one-hot, as
the select of the head word and of the next word, in one register copy for
each of the eight byte lanes (128 flops). Each copy drives the eight AND-OR
selectors of its lane straight, and each copy rotates itself, so synthesis,
which keeps every register of the RTL, cannot merge them. The selects start
at entries 0 and 1 at reset and at every halt (END, STOP, a format error or
an underrun), where the binary pointer was cleared, and rotate by the words
popped as the binary pointer counted. The cycle behaviour of section 4.2 is
therefore unchanged. An assertion holds every lane's selects one-hot, equal
to lane 0's, and the next select one entry after the head select, and a
formal proof (``make fetch_equiv``) shows the record fetch equal at its ports
to the release-1.3 one in every cycle from reset.

Fail-log BIST compare. The fail-log macros were compared on their raw
``B_DOUT``, whose access, the wire to the BIST unit and the byte compare had
to fit one period. They are now compared from ``log_rd_data``, the read-data
capture register beside the macros, which loads every cycle and which the
host reads use as well. The check and expect bits take one more stage, as
the banks' already did, so the fail-log compare reaches the fold in the same
cycle as the bank compare, two cycles ahead of done. The March C- sequence
and its cycle count are unchanged.

Bank reads. The bank read path is the macro's access against the SRAM lead
of section 7.2, so its slack moves one for one with the lead: on the
release-1.4 layouts it is the lead less 0.42 to 0.46 ns at 8.0 ns (+0.277 ns
at a lead of 0.695 ns in record-1.4, sign-off timing at the slow corner).
The lead's lower bound at the slow corner is therefore raised from 0.4 to
0.6 ns, which keeps at least 0.14 ns, and the clock report fails a lead
under it. The trees give 0.695 ns without a change. A shorter lead could only be raised by a shallower macro
trunk, since delay cells between the port and the macro trunk only lower
it. The fail-log read into ``log_rd_data`` keeps more: +0.491 ns, the lead
less 0.20 ns.

The macro clock's lead costs the paths into the macros the same amount. The
longest of them at 8.0 ns runs from ``scan_en`` through the SRAM hold of
section 8.4 to a fail-log macro's BIST read enable in capture. The layout's
finishing step repairs setup to a margin of 0.2 ns on its nominal
extraction, because sign-off reads the slow corner at 1.12 times that
capacitance.

State update. The state update of section 4.5 stays one cycle, as the
architecture fixes it. It starts at the dictionary macro, so its slack moves
with the lead too. From the dictionary ``DOUT`` through the toggle mask, the
dictionary select and the repeat hold into the state register it keeps
+1.286 ns at 8.0 ns, at a lead of 0.695 ns (record-1.4, sign-off timing at
the slow corner).

Every RTL change has its reason in the report named above, and the bench,
the gate-level runs, the equivalence proof and the mutant runs are repeated
after it.

13.4 Streaming at 125 MHz
-------------------------

The link takes at least 8 words in 9 cycles of ``host_clk`` at 100 MHz and
one word in every cycle at 125 MHz, as derived in section 4.4. With 1,024
pattern words in every 1,027 link words of a bank load, that is 4.43 bytes a
pattern cycle at 100 MHz and 3.99 bytes at 125 MHz. The streaming limit of
the data sheet is 4.4 bytes a vector at 100 MHz and 3.5 bytes a vector at
125 MHz, averaged over a bank. The 125 MHz limit lies 12% below the link's
rate, which leaves room for a host that cannot offer a word in every host
cycle. No design of the block can carry 4 bytes a vector at 125 MHz without
end, because one 64-bit word in every host cycle is all that the port takes,
and every bank adds three words for the load header and the ARM write.

The testbench's streaming run streams the patterns given in the following
table, at each part's pattern period. Its host arms only the first bank
ahead of START, sends each further bank as one LOAD_VECTOR, waits for the
responses to the load and to the ARM write, and reads STATUS between banks,
so it is paced below the link's rate. The run takes its rate threshold from
8 words in 9 host cycles at either period (3.55 bytes at 8.0 ns), which
puts every pattern of the table on the same side as the link's rate does.

========== ================= ============ ====================================
Period     Pattern           Link rate    Expected
========== ================= ============ ====================================
10.0 ns    4 bytes a vector  4.43 bytes   every vector, end of pattern
10.0 ns    8 bytes a vector  4.43 bytes   underrun after at least 1,000
                                          vectors
8.0 ns     4 bytes a vector  3.99 bytes   underrun after at least 1,000
                                          vectors
8.0 ns     8 bytes a vector  3.99 bytes   underrun after at least 1,000
                                          vectors
8.0 ns     3 bytes a vector  3.99 bytes   every vector, end of pattern
========== ================= ============ ====================================

The within-rate pattern at 8.0 ns is the largest whole rate below the link's.
It is built from 5-byte toggle vectors, each followed by a repeat of two, so
that every vector differs from the one before. At 10.0 ns the run is that of
release 1.4, with the same patterns, draws and expectations. At 8.0 ns the
4-byte pattern underruns at the end of the first bank, after 2,046 of 9,213
vectors (record-1.4.1), because the run's host is paced below the link's
rate. A host at the link's rate with one bank armed ahead falls behind that
pattern by only three link words a bank (section 4.4). No pattern between
3.5 and 3.99 bytes a vector is streamed at 8.0 ns.

13.5 Power, Drop and Hold
-------------------------

Power and drop are taken at each grade from the bench's workload and BIST
runs at that grade's period, with the macro power of each grade counted as
in section 10. The drop bar of the 125 MHz limits is 1.6% at full-rate
playback at 125 MHz, the same share as at 100 MHz. Hold is repaired with
0.1 ns of margin at the fast corner after every upsizing of the flow, and the
100 MHz part must stay within its playback power goal of 65.0 mW.
