Nonthaburi-PIMC interface
=========================

The block has three AXI4-Stream inputs (two transmit carriers and the uplink),
one AXI4-Stream output, one clock, one reset and the scan ports. All data words
are 32 bits. Configuration packets ride the uplink, marked by TUSER, and their
replies leave on the output between the cancelled samples. Everything below is
seen at the ports, and the arithmetic behind the output samples is given in the
Nonthaburi-PIMC specification.

Ports
-----

========================= ===== ====== =====================================================
Port                      Dir   Width  Function
========================= ===== ====== =====================================================
``clk``                   in    1      clock, 122.88 MHz
``rst_n``                 in    1      reset, active low, asserted asynchronously
``s_axis_tx0_tdata``      in    32     carrier 0 sample
``s_axis_tx0_tvalid``     in    1
``s_axis_tx0_tready``     out   1
``s_axis_tx1_tdata``      in    32     carrier 1 sample
``s_axis_tx1_tvalid``     in    1
``s_axis_tx1_tready``     out   1
``s_axis_ul_tdata``       in    32     uplink sample or configuration word
``s_axis_ul_tuser``       in    2      bit 0 configuration word, bit 1 packet header
``s_axis_ul_tlast``       in    1      last word of a packet (not interpreted)
``s_axis_ul_tvalid``      in    1
``s_axis_ul_tready``      out   1
``m_axis_out_tdata``      out   32     cancelled sample or readback word
``m_axis_out_tuser``      out   2      bit 0 readback word, bit 1 echo header
``m_axis_out_tlast``      out   1      last word of a reply
``m_axis_out_tvalid``     out   1
``m_axis_out_tready``     in    1
``scan_en``               in    1      scan shift enable, also the clock gates' test enable
``scan_in``               in    8      scan chain inputs
``scan_out``              out   8      scan chain outputs, tied low in the RTL
========================= ===== ====== =====================================================

Every input is captured in a register with no logic ahead of it, and every
output leaves a register. The one exception is the uplink pacing below. Because
``s_axis_ul_tready`` is registered, ``s_axis_ul_tvalid`` and
``s_axis_ul_tuser[0]`` also pass through a short gate path into the TREADY
register.

Streams
-------

A transfer takes place in a cycle with TVALID and TREADY both high. Sample
words carry I in bits 15:0 and Q in bits 31:16, two's complement, with the value
int * 2^-15.

Carrier inputs
    One word a slot. Carrier sample k must transfer between 0 and 7 cycles
    after uplink sample word k, counted from the transfer of the uplink word,
    not from the cycle in which it was first offered. Carrier words are
    accepted and dropped while ``CTRL.run`` is low and before uplink sample 0.

Uplink input
    Sample words (TUSER[0] = 0) must not come faster than one in each slot of
    8 cycles on average. Within that average the source may offer them at any
    spacing, and the block paces them with TREADY by the rules below. A source
    at a spacing of 8, or of 9 and 7 in turn, with no configuration word
    between two samples, is never held.
    TUSER[1] on a sample word and TLAST on any word are ignored.

    ================================== ===============================================
    Event                              TREADY
    ================================== ===============================================
    sample word transfers              low in the next 3 cycles, and then until
                                       3 cycles after the sample's filter pass starts
    configuration word transfers       when less than 7 cycles after a sample word,
                                       low until 8 cycles after that sample word
                                       transferred
    read request header at the head    the header waits until no configuration word
                                       has been registered and no filter pass has
                                       started in the 2 cycles before, and if it
                                       waits, TREADY is low from its second cycle at
                                       the head until the cycle after it is
                                       registered
    skid register full                 low until a word leaves
    ================================== ===============================================

    Filter passes start at least 8 cycles apart, so a sample word waits at most
    5 cycles for its pass, and two sample words transfer at least 4 cycles
    apart. A read request header waits so that its reply shows every word
    ahead of it. Configuration words are otherwise accepted back to back. A
    second configuration word in the same slot waits for the eighth cycle after
    the sample, so a source that keeps its samples on time can place one
    configuration word between two of them, and more where it leaves a gap.

Output
    One cancelled sample word (TUSER = 0, TLAST = 0) for every uplink sample
    word, in order, and the readback replies. The output has a 4-word FIFO
    behind its register. A readback word enters the FIFO only while two entries
    are free and no sample enters in the same cycle. A sample that finds the
    FIFO full is dropped, DROP_COUNT is incremented and SAMPLE_DROPPED is
    raised.

Reset
    Every TREADY is low from the assertion of ``rst_n`` until the first cycle
    after its synchronized release. ``rst_n`` must be held low for at least
    2 cycles.

Configuration packets
---------------------

The parser takes a word as a header only when TUSER = 2'b11. It frames each
packet by the count in its header.

=========== ======= ============================================
Header bits Field   Value
=========== ======= ============================================
31:24       opcode  0x01 write, 0x02 read
23:16       count   data words (write) or registers (read)
15:8        spare   ignored, echoed in a read reply
7:0         start   first register address
=========== ======= ============================================

A write is the header followed by ``count`` data words (TUSER = 2'b01). Data
word i writes address (start + i) mod 256 as it is registered. Sample words may
stand between the words of a packet, and the packet stays open across them.

A read is the header alone, with 1 <= count <= RB_DEPTH (2N, so 12 at N = 6).
The registers start to start + count - 1, modulo 256, are copied into the
readback buffer in the cycle the header is registered, so the reply shows the
state after every uplink word ahead of the request. The reply is:

========== ============ =============== =======================
Word       TUSER        TLAST           TDATA
========== ============ =============== =======================
0          2'b11        0               the request header
1 to count 2'b01        1 on the last   register start + i - 1
========== ============ =============== =======================

Only one reply is outstanding at a time. A read request that arrives while any
word of the previous reply has not yet entered the output FIFO is discarded,
raises READ_DROPPED and leaves the buffer unchanged.

================================================= ==================================
Malformed input                                   Outcome
================================================= ==================================
unknown opcode                                    BAD_PACKET, no packet opens
write with count 0                                BAD_PACKET, no packet opens
read with count 0 or above RB_DEPTH               BAD_PACKET, no reply, never
                                                  READ_DROPPED
data word with no packet open                     BAD_PACKET, word discarded
data word past the count                          BAD_PACKET, word discarded
data word after a read header                     BAD_PACKET, word discarded
header while a write is open                      BAD_PACKET, the open write ends with
                                                  the words already written, and the
                                                  new header is decoded as usual
data word after reset, before any header          BAD_PACKET, word discarded
================================================= ==================================

Register map
------------

Registers are 32 bits with 8-bit addresses. Unlisted addresses read 0 and
ignore writes, and so do the W registers above index N-1. Writes to read-only
registers are ignored. Every register reads back the value written, not the
value in use after clamping.

======= ============== ================ ====================================== ============
Address Name           Access           Fields                                 Reset
======= ============== ================ ====================================== ============
0x00    ID             RO               0x504D4300 + N ("PMC", taps)           --
0x01    CTRL           RW               [0] run, [1] freeze, [2] reinit        0x80
                                        (write 1, reads 0), [7:4] K
0x02    STATUS         RW1C             [11:0] sticky flags, see below         0
0x03    DROP_COUNT     RO, write clears [15:0] dropped samples, saturating     0
0x04    UPDATE_CYCLES  RO               [15:0] longest update since ``run``    0
                                        rose, in cycles
0x05    UPDATE_COUNT   RO               [31:0] commits since ``run`` rose      0
0x06    EXPONENT       RO               [5:0] E as of the last commit, INIT_E  undefined
                                        after ``run`` rises
0x08    DELAY_TX0      RW, run-locked   [8:0] D0, used as min(D0, 504)         0
0x09    DELAY_TX1      RW, run-locked   [8:0] D1, used as min(D1, 504)         0
0x0A    DELAY_B        RW, run-locked   [8:0] D, clamped to 8 to 504           8
0x0B    FREQ3          RW, run-locked   [23:0] b3 rotator step                 0
0x0C    FREQ5          RW, run-locked   [23:0] b5 rotator step                 0
0x0D    SHIFT          RW, run-locked   [3:0] SHIFT3, [7:4] SHIFT5             0
0x0E    COV_INIT       RW, run-locked   [15:0] INIT_M (signed), [21:16] INIT_E 0x00284000
0x0F    COV_CEIL       RW, run-locked   [5:0] CEIL                             44
0x10+2i W_I[i]         RO               active coefficient i, real part,       undefined
                                        sign-extended from 18 bits
0x11+2i W_Q[i]         RO               imaginary part, the same way           undefined
======= ============== ================ ====================================== ============

A write to a run-locked register while ``CTRL.run`` is high is refused and
raises WRITE_REFUSED. K values 0 to 3 are used as 4. Unused bits read 0. The
registers marked undefined are defined from the first rise of ``run`` after
reset. UPDATE_CYCLES counts from the first cycle of the snapshot pass to the
last covariance or coefficient write. An update enters it when it ends, so one
that a re-initialize discards counts, and one that ``run`` falling aborts does
not.

STATUS
------

A flag is set when its event occurs and stays set until a STATUS write with a 1
in its bit. A write clears the flags raised by every uplink word ahead of it,
and no flag raised later. The update flags (bits 0 to 5) join STATUS at the
commit of the update that raised them, so a discarded or aborted update leaves
no flag. Bits 7, 9 and 10 depend on cycle timing, and the testbench masks them
in replies, together with DROP_COUNT and UPDATE_CYCLES.

=== ============== ====================================================== ===========
Bit Name           Raised when                                            Joins
=== ============== ====================================================== ===========
0   GAMMA_FLOOR    gamma below 2^-4, so the update is skipped and P       at commit
                   reloaded
1   COV_SAT        a covariance mantissa saturates                        at commit
2   DIV_SKIP       the division by lambda is skipped, because E >= CEIL   at commit
3   PI_SAT         an element of pi saturates                             at commit
4   W_SAT          a staged coefficient saturates                         at commit
5   COV_INDEF      no diagonal value of the new P is positive, so P is    at commit
                   reloaded
6   BASIS_SAT      a saturated basis sample enters the tap windows        at that pass
7   OVERRUN        an update had not ended at its commit pass             at once
8   WRITE_REFUSED  a run-locked register was written with ``run`` high    at the word
9   READ_DROPPED   a read request arrived while a reply was draining      at the word
10  SAMPLE_DROPPED a cancelled sample found the output FIFO full           at once
11  BAD_PACKET     a malformed configuration word, see above              at the word
=== ============== ====================================================== ===========
