.. ============================================================================
.. interface.rst    Purus-PSEQ ports, registers and access rules
.. ============================================================================

==========================================
Purus-PSEQ Pattern Sequencer: Interface
==========================================

1 Ports
=======

The block has the ports in the following table. Pin ``p`` owns
``pe_vector[4p+3:4p]`` and ``pe_compare[2p+1:2p]``, with the bit meanings of
section 2 of the Purus-PSEQ Specification. The only parameter is
``EXPECT_DEPTH`` (default 8, legal 8 to 15).

=================== ===== ===== ========= =====================================
Port                Dir   Width Clock     Function
=================== ===== ===== ========= =====================================
pat_clk             in    1               pattern clock, 100 MHz
pat_rst_n           in    1     async     pattern-domain reset, active low
host_clk            in    1               host link clock, 62.5 MHz
host_rst_n          in    1     async     host-domain reset, active low
host_rx_valid       in    1     host_clk  request word valid
host_rx_ready       out   1     host_clk  request word taken when valid and
                                          ready are high at a rising edge
host_rx_data        in    64    host_clk  request word
host_tx_valid       out   1     host_clk  response word valid
host_tx_ready       in    1     host_clk  response word taken when valid and
                                          ready are high at a rising edge
host_tx_data        out   64    host_clk  response word
tck                 in    1               TAP clock, 20 MHz
trst_n              in    1     async     TAP reset, active low
tap_tms             in    1     tck       sampled on the rising edge
tap_tdi             in    1     tck       sampled on the rising edge
tap_tdo             out   1     tck       changes on the falling edge
scan_en             in    1               scan shift enable, test enable of
                                          every clock gate
scan_in             in    16    pat_clk   scan chain inputs
scan_out            out   16    pat_clk   scan chain outputs (0 before
                                          stitching)
pe_vector           out   256   pat_clk   drive and expect word, registered
pe_compare          in    128   pat_clk   comparator return, registered at
                                          entry
tg_edge_in          in    160   pat_clk   edge-placement bus from the west
tg_edge_out         out   160   pat_clk   ``tg_edge_in`` two cycles later
=================== ===== ===== ========= =====================================

Every output port is driven by a register, except ``scan_out`` during shift.

2 Registers
===========

The registers are 64 bits wide and are reached by WRITE_REG and READ_REG
requests at the address in header bits 7:0. The following table gives the
map. A read of a write-only register or a write of a read-only one returns
BAD_ADDRESS, as does any address that is not listed.

====== =========== ====== ===================================================
Addr   Name        Access Fields
====== =========== ====== ===================================================
0x00   ID          R      ``64'h5053_4551_0001_0000``
0x01   START       W      [11:0] start word address
0x02   STOP        W      any value
0x03   ARM         W      [3:0] banks to arm
0x04   DISARM      W      [3:0] banks to disarm
0x05   ROUND_TRIP  RW     [3:0] round trip in pattern cycles, reset value 4
0x06   CLEAR       W      [0] fail counters, [1] fail log and overflow count
0x08   STATUS      R      [0] running, [7:4] armed banks, [8] ended,
                          [9] stopped, [10] underrun, [11] format error,
                          [12] BIST busy
0x09   VECTORS     R      [31:0] vectors made in the current or last pattern
0x0A   STALLS      R      [31:0] stall cycles in the current or last pattern
0x0B   LOG_STATUS  R      [9:0] records held (0 to 512), [63:32] overflow count
0x0C   PARAMS      R      [3:0] ``EXPECT_DEPTH``
0x10 + FAIL_COUNT  R      pins 4k to 4k+3: pin 4k+j in bits [16j+15:16j]
k
====== =========== ====== ===================================================

Unused fields read 0 and are ignored on write. A READ_REG that returns
BAD_ADDRESS still carries one data word of 0. Only header bits 7:0 select a
register. STATUS bits 8 to 11 are sticky
and clear at the next accepted START, as do VECTORS and STALLS.

3 Test Access Port
==================

The TAP has a 4-bit instruction register that captures ``4'b0101``. The
instructions are given in the following table. Every code not listed selects
BYPASS.

=========== ====== ======== =================================================
Instruction Code   DR bits  Function
=========== ====== ======== =================================================
IDCODE      0001   32       ``32'h10A5_E001``; selected by Test-Logic-Reset
SCAN_MODE   0100   1        sets ``test_mode`` while current
MBIST       1000   17       requests a March C- run; DR reads the result
BYPASS      1111   1        bypass
=========== ====== ======== =================================================

The IDCODE carries version 1 and part number ``16'h0A5E``. Its manufacturer
field is 0 and is assigned at chip level. Release 1.1 keeps this IDCODE,
because it changes nothing that is seen outside scan shift.

From release 1.1, every SRAM port is idle while SCAN_MODE is current and
``scan_en`` is high (specification section 8.4). A vector-memory or
dictionary load, a fail record or a fail-log read that falls in that time is
not carried out in the macro. Registers and responses are unchanged, so a
load is still answered OK.

The MBIST data register is given in the following table. Bit 0 is shifted out
first. Pass and fail bits read 0 until done is 1. Done reads 0 from the rise
of the request until the synchronized done has been seen low after it, so a
refused request never shows the previous run's result.

====== =========================================================
Bits   Field
====== =========================================================
0      done, synchronized into ``tck``
1      pass
5:2    fail of banks 0 to 3
13:6   fail of dictionaries 0 to 7
16:14  fail of fail-log macros 0 to 2
====== =========================================================

4 Requests That Meet
====================

The outcome of every case in which two requests can meet on one address or
resource is given in the following table.

=============================================== =================================
Case                                            Outcome
=============================================== =================================
LOAD_VECTOR word into an armed bank             word dropped, status REJECTED,
                                                other words written, no stall
LOAD_VECTOR word in the cycle in which the      word dropped, REJECTED, because
player disarms its bank                         the bank is still armed in that
                                                cycle
ARM naming a bank that the player disarms in    the disarm wins and the bank
the same cycle                                  ends unarmed; ARM sets only banks
                                                that are unarmed
LOAD_DICT during playback                       every word dropped, REJECTED
LOAD_VECTOR or LOAD_DICT while BIST runs        every word dropped, REJECTED
ARM while playing                               allowed; the bank joins the
                                                pattern when the player reaches
                                                it
DISARM while playing                            REJECTED, armed bits unchanged
STOP while idle                                 OK, nothing changes
START while playing or BIST runs, or with the   REJECTED, nothing changes
start bank unarmed
ROUND_TRIP write while playing, or out of range REJECTED, value unchanged
START or ROUND_TRIP write just after playback   held, with the requests behind
                                                it, until EXPECT_DEPTH + 6
                                                pattern cycles after the
                                                player's last running cycle,
                                                when the last vectors have been
                                                compared; then the outcome above
fail-log write and READ_LOG in one cycle        both proceed; the reader sees
                                                only records written at least
                                                one cycle earlier
fail record while the log is full               record dropped, overflow count
                                                adds one
CLEAR of the counters as a fail reaches them    the counters drop the fail, and
                                                the log keeps its record, also
                                                when the same CLEAR empties it
CLEAR of the log and READ_LOG                   requests are served in order, so
                                                a CLEAR after a READ_LOG takes
                                                effect after its response
READ_LOG while BIST runs                        REJECTED with no records; BIST
                                                empties the log and keeps the
                                                overflow count
fail record while BIST runs                     the log drops the record without
                                                an overflow count, and the
                                                counters count the fail (BIST
                                                starts once the player is idle,
                                                so a pattern's last vectors can
                                                fail during it)
MBIST request during playback or a load         ignored; the instruction must be
                                                changed and selected again
request word while its reset is held            not accepted (ready low)
request in the first host cycle after a reset   accepted once ready is high; it
                                                is decoded as a header
=============================================== =================================
