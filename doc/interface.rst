=======================================
demod Ports, Ring Packets and Registers
=======================================

The demod block is seen from outside through five interfaces: ADC samples on
the west edge, decoded bytes on the east edge, an AXI4 master to the SDRAM
controller on the north edge, and the register ring, test ports, clocks and
resets on the south edge. This document states what is seen at each port and
register, and what happens when two requests meet on one address or resource.
Timing inside the block is given in the demod Specification.


1. Ports
========

1.1 Clocks and resets
---------------------

The three clocks are mutually asynchronous. Every reset is active low.
rst_core_n, rst_adc_n and rst_ring_n may be asserted and released at any
time. The block samples each of them through a two-stage synchronizer of
each domain that it resets, for assertion as for release. A domain therefore
enters and leaves reset just after a rising edge of its own clock, at the
edges that the demod Specification gives in section 6.1, and its clock must
run while the reset is asserted. While scan_mode is 1 the raw reset pin
replaces the synchronizer output. The clock and reset ports are listed below.

============  ===  =====  ======================================================
Port          Dir  Width  Function
============  ===  =====  ======================================================
clk_core      in   1      Processing, AXI master and output clock, 104 MHz
clk_adc       in   1      ADC sample clock, 32.768 MHz nominal, free running
clk_ring      in   1      Register ring clock, 25 MHz
rst_core_n    in   1      Core reset, held internally until the AXI master has drained
rst_adc_n     in   1      ADC domain reset, clears both sides of the sample FIFO
rst_ring_n    in   1      Ring node reset
axi_aresetn   in   1      ARESETn of the SDRAM interface, clears the AXI master state
============  ===  =====  ======================================================

axi_aresetn is asserted together with the SDRAM controller's own reset, and
it is asserted and released synchronously to clk_core, within the input
budget of the AXI ports (section 1.4). It clears AWVALID, WVALID and ARVALID at
once, and the outstanding-transaction counts and the burst state on the
first clk_core edge at which it is low, without a drain.
It must be asserted at power-up, because the drain that rst_core_n starts
needs a known AXI state to begin from.

1.2 ADC samples (west)
----------------------

One complex sample is taken on every rising edge of clk_adc once the ADC
domain is out of reset. The input budget is 12.0 ns after the clk_adc edge.
The sample ports are listed below.

============  ===  =====  ======================================================
Port          Dir  Width  Function
============  ===  =====  ======================================================
adc_i         in   8      In-phase sample, two's complement
adc_q         in   8      Quadrature sample, two's complement
============  ===  =====  ======================================================

Sample 0 is the first sample taken once both the ADC domain and the core
logic are out of reset. When rst_adc_n is released last, it is the sample
present at the third rising edge of clk_adc after the release. After a core
reset alone, sample 0 is the sample present at the third rising clk_adc edge
after the core leaves reset, to within one edge. The timebase counts samples
from sample 0, so every delay in the registers is measured from it.

1.3 Decoded bytes (east)
------------------------

Bytes leave on clk_core with a valid and ready handshake. A byte is
transferred at a rising edge where out_valid and out_ready are both 1.
out_data, out_channel and out_frame stay constant while out_valid is 1 and
out_ready is 0. Outputs come from flops with a 4.3 ns budget, and out_ready is
an input with the same budget. The byte ports are listed below.

============  ===  =====  ======================================================
Port          Dir  Width  Function
============  ===  =====  ======================================================
out_data      out  8      Decoded byte, first decoded bit in bit 7
out_channel   out  2      Channel of the byte, 0 to 3
out_frame     out  1      1 on the first byte of each frame of the channel
out_valid     out  1      A byte has reached its release time
out_ready     in   1      The transport stage takes the byte
============  ===  =====  ======================================================

1.4 SDRAM master (north)
------------------------

The AXI4 master uses one ID (0) for writes and one (0) for reads, so B and R
responses return in order. Every burst is INCR of eight 64-bit beats (64
bytes) at a 64-byte aligned address. Outputs come from flops, and every AXI
port has a 5.3 ns budget in each direction. The fixed attribute outputs are
listed first.

============  ===  =====  ======================================================
Port          Dir  Width  Value
============  ===  =====  ======================================================
axi_awid      out  4      0
axi_awlen     out  8      7
axi_awsize    out  3      3 (8 bytes)
axi_awburst   out  2      01 (INCR)
axi_awlock    out  1      0
axi_awcache   out  4      0011
axi_awprot    out  3      000
axi_awqos     out  4      0000
axi_arid      out  4      0
axi_arlen     out  8      7
axi_arsize    out  3      3 (8 bytes)
axi_arburst   out  2      01 (INCR)
axi_arlock    out  1      0
axi_arcache   out  4      0011
axi_arprot    out  3      000
axi_arqos     out  4      0000
============  ===  =====  ======================================================

The handshake and data ports follow.

============  ===  =====  ======================================================
Port          Dir  Width  Function
============  ===  =====  ======================================================
axi_awaddr    out  32     Write burst address, bits 5:0 zero
axi_awvalid   out  1      Write address valid
axi_awready   in   1      Write address ready
axi_wdata     out  64     Write data, word 2k in bits 31:0 and word 2k+1 in bits 63:32 of beat k, 0x8888888888888888 in every beat of a lost burst written again
axi_wstrb     out  8      FF, or 00 on a burst completed by the reset drain
axi_wlast     out  1      Last beat of the burst
axi_wvalid    out  1      Write data valid
axi_wready    in   1      Write data ready
axi_bid       in   4      Ignored
axi_bresp     in   2      Other than OKAY sets STATUS.axi_error, and the write still counts as done
axi_bvalid    in   1      Write response valid
axi_bready    out  1      Write response ready
axi_araddr    out  32     Read burst address, bits 5:0 zero
axi_arvalid   out  1      Read address valid
axi_arready   in   1      Read address ready
axi_rid       in   4      Ignored
axi_rdata     in   64     Read data, same word order as axi_wdata
axi_rresp     in   2      Other than OKAY sets STATUS.axi_error, and the burst leaves as erasures
axi_rlast     in   1      Ends the burst, and must come with the eighth beat
axi_rvalid    in   1      Read data valid
axi_rready    out  1      Read data ready
============  ===  =====  ======================================================

The master never drops a valid before its ready, and write data follows the
order of the write addresses. At most one write burst is on the W channel, at
most four write bursts, counted from their write address, wait for their B
response, and at most four reads are outstanding. In operation axi_rready is
high at most every other cycle, and it stays high through a core reset
drain. The slave must accept axi_rready low on any cycle. Eight R beats
offered back to back are taken within 21 cycles (every other cycle, except
the 5 cycles around each symbol's output read).

Write bursts leave in the order in which their 16 rows are gathered. The
bursts that axi_aresetn loses are those started and not yet acknowledged when
it is asserted and those started while it is asserted or on the first
clk_core edge after its release. After the release each of them is written
again, oldest first and ahead of any newer burst, at its own address and
with 0x8888888888888888 in every beat. A lost burst is read only after that
second write has been acknowledged, and its words then leave as erasures with
STATUS.deint_underrun set (demod Specification, section 2.7).

1.4.1 Store footprint
~~~~~~~~~~~~~~~~~~~~~

Row r of branch j is the 32-bit word at DI_BASE + 524288 j + 4 (r mod
131072), and each burst holds 16 consecutive rows of one branch. A store of B
branches therefore takes 524288 B bytes, whatever the unit delay, from
DI_BASE to DI_BASE + 524288 B - 1. The store must not cross the 4 GB
boundary, because the address wraps there. The footprint of each branch
count is listed below.

========  =========  ========================================
Branches  Bytes      Address range from DI_BASE
========  =========  ========================================
1         512 KB     0x000000 to 0x07FFFF
2         1 MB       0x000000 to 0x0FFFFF
4         2 MB       0x000000 to 0x1FFFFF
8         4 MB       0x000000 to 0x3FFFFF
16        8 MB       0x000000 to 0x7FFFFF
========  =========  ========================================

1.5 Register ring (south)
-------------------------

The ring ports are sampled and driven at the rising edge of clk_ring.
ring_out_valid and ring_out_data come from flops. Both directions have a
16.0 ns budget. The ring ports are listed below.

==============  ===  =====  ====================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================
ring_in_valid   in   1      A packet word is on ring_in_data
ring_in_data    in   16     Packet word
ring_out_valid  out  1      A packet word is on ring_out_data
ring_out_data   out  16     Packet word
==============  ===  =====  ====================================================

1.6 Test (south)
----------------

Each scan chain lies within one clock domain, so no lockup latch is needed.
In the shift mode every clock runs at 25 MHz and every timed port has 40% of
the period. The test ports are listed below.

============  ===  =====  ======================================================
Port          Dir  Width  Function
============  ===  =====  ======================================================
scan_en       in   1      Shift enable of every chain and clock gate test pin
scan_mode     in   1      Selects raw reset pins, 0 in functional operation
scan_in       in   16     Chain inputs
scan_out      out  16     Chain outputs, 0 before the chains are stitched
============  ===  =====  ======================================================


2. Register Ring Packets
========================

2.1 Packet format
-----------------

A packet is a run of 16-bit words with ring_in_valid high on consecutive
cycles. Packets are separated by at least one cycle with ring_in_valid low,
because two runs without a gap are read as one packet. The first word is the
header, whose fields are given below.

=======  ========  =============================================================
Bits     Field     Values
=======  ========  =============================================================
15:14    command   01 write, 10 read, 11 response, 00 reserved
13:10    node      Node address, 4'h5 for this block (parameter NODE_ADDRESS)
9:0      address   Register word address
=======  ========  =============================================================

Register data is 32 bits and the high half goes first. The packets are listed
below.

===============  ===================================================  ==========
Packet           Words                                                Sent by
===============  ===================================================  ==========
write            header (01), data[31:16], data[15:0]                 ring master
read             header (10)                                          ring master
read response    header (11), data[31:16], data[15:0]                 node
status response  header (11), status                                  node
===============  ===================================================  ==========

A response header carries command 11, the address of the responding node and
the register address of the request. A read is answered by a read response.
A write, and every access that fails, is answered by a status response. The
status word is given below. A successful write returns 0000.

=====  ===========  ============================================================
Bit    Name         Set when
=====  ===========  ============================================================
0      core_reset   The core was in reset, so the access was not performed or its outcome is unknown
1      format       The packet for this node was malformed
15:2                Always 0
=====  ===========  ============================================================

2.2 Forwarding and responses
----------------------------

A packet whose command is 11, or whose node field differs from NODE_ADDRESS, is
forwarded. While the node's four-word insertion buffer is empty and no
response is leaving, every word of a forwarded packet leaves on ring_out one
cycle after it arrives. Two packets always leave at least one idle cycle
apart, so a header that arrives while the last word of another packet leaves
is held in the insertion buffer for one cycle. A packet with command 01 or 10
and this node's address is consumed and never reaches ring_out.

The ring master must keep at most one request outstanding and wait for its
response before sending the next. With both clocks at their nominal rates the
response header of a register access leaves about 9 clk_ring cycles after the
last word of the request, and never later than 24 cycles while the core runs.
This bound holds while forwarded traffic leaves ring_out idle for a cycle with
no word waiting. Forwarded packets delay a response for as long as they hold
ring_out or wait to be forwarded.
A response leaves as one run, starting in a cycle when ring_out_valid is low
and no word is waiting to be forwarded. Words to forward that arrive while a
response is being sent are held in the insertion buffer and follow
the response after one idle cycle.

The malformed and refused cases are consumed without forwarding, as listed
below.

=================================================  =============================
Case                                               Outcome
=================================================  =============================
command 00 with this node's address                status response, format set, no access
read longer than 1 word                            status response, format set, no access
write shorter or longer than 3 words               status response, format set, no access
command 01 or 10 for this node while it is busy    dropped, no access and no response
request completed while the core is in reset       status response, core_reset set, no access
core reset seen while the access is in flight      status response, core_reset set, write outcome unknown
=================================================  =============================

A status response with format set carries the address field of the malformed
header. After a response with core_reset set, firmware must repeat the write.


3. Registers
============

3.1 Conventions
---------------

Registers are 32 bits wide at word addresses in the clk_core register file.
Unlisted addresses read 0 and ignore writes, and unlisted bits read 0. RW
registers read back the value written. RO registers ignore writes, except
CHIP_CYCLES_MAX and CARRIER_CYCLES_MAX. W1C bits are cleared by writing 1 and are unchanged by 0. WO
registers read 0. Every register is cleared to its reset value by the core
logic reset and by nothing else.

3.2 Block registers
-------------------

The block registers are listed below. The PN reset values are the project's
own choice and stand in until the System E figures are entered by firmware.

=======  ==================  ======  ===========  ==============================
Address  Name                Access  Reset        Fields
=======  ==================  ======  ===========  ==============================
0x000    ID                  RO      0x444D0001   Block identifier
0x001    CONTROL             RW      0x00000000   [0] run
0x002    STATUS              W1C     0x00000000   [0] fifo_overflow, [1] deint_underrun, [2] output_overflow, [3] strobe_overrun, [4] axi_error
0x003    CHIP_CYCLES_MAX     RO      0x00000000   [3:0] largest strobe-to-last-accumulation count, any write restarts it
0x004    SYMBOL_INDEX        RO      0x00FFFFFF   [23:0] aligned symbol index now in the timebase, 0 from the first symbol after reset
0x005    ALIGN_SYMBOLS       WO      0x00000000   [15:0] signed offset, extended to 24 bits and added to the symbol index at the next symbol boundary
0x006    TIMING              RW      0x00000F00   [3:0] ref_finger, [11:8] timing_gain_shift
0x007    CARRIER_CYCLES_MAX  RO      0x00000000   [3:0] largest pilot-dump-to-NCO-write count, any write restarts it
0x008    PN_POLY_I           RW      0x00000003   [14:0] feedback taps of the I sequence
0x009    PN_POLY_Q           RW      0x00000011   [14:0] feedback taps of the Q sequence
0x00A    PN_SEED_I           RW      0x00000001   [14:0] I state at chip 0 of each PN period
0x00B    PN_SEED_Q           RW      0x00007FFF   [14:0] Q state at chip 0 of each PN period
0x00C    PN_PERIOD           RW      0x00000800   [11:0] PN period in chips, 64 to 2048, multiple of 64
0x010    COMBINE             RW      0x0000080A   [4:0] combiner_shift, [12:8] soft_shift
0x011    LOCK_THRESHOLD      RW      0x00000040   [15:0] pilot energy above which a settled finger reports lock
0x018    DI_BASE             RW      0x00000000   [31:6] SDRAM byte address of the deinterleaver store
0x019    DI_SHAPE            RW      0x00000104   [4:0] branches (1 to 16), [20:8] unit_delay (0 to 8191)
0x020    FRAME_BYTES         RW      0x000000BC   [15:0] bytes per frame and channel (1 to 65535)
=======  ==================  ======  ===========  ==============================

Each PN sequence comes from a 15-stage shift register whose bit 0 gives the
chip's PN bit. At every chip the register shifts toward bit 0 and bit 14
takes the parity of the register ANDed with PN_POLY, so bit i of PN_POLY taps
bit i of the register. The reset values 0x0003 and 0x0011 give the maximal
sequences of x^15 + x + 1 and x^15 + x^4 + 1 in this form. A PN period value
that is not a multiple of 64 is stored and reads back as written, but the
timebase uses it rounded down to a multiple of 64 and uses 2048 for 0, and
values from 1 to 63 round down to 0 and so give 2048. Values above 2048 act
as 2048, because the chip index has 11 bits.

The timebase nudges its chip step by 2^(16 - timing_gain_shift) units of
2^-16 sample at each move of the reference finger, up to 4,096 units (1/16
sample per chip) either way. The reset value 15 gives the smallest nudge, two
units or about 15 ppm. A write that changes ref_finger, like a restart of the
reference finger, makes the release position follow the new reference path
from its next estimate. The delay of the bytes changes by the difference
between the two fingers' delays, from the write on (demod Specification,
sections 2.3 and 4.1). The release position then settles on the new
reference path, and the delays keep to the range of the demod Specification,
section 4.1, again from the 16th code-loop estimate of the new reference
on. That held after 1,493 of 1,500 simulated changes (demod Specification,
section 2.3).
ref_finger must name an enabled, built finger while any finger is enabled.
Firmware writes TIMING before it disables the old reference.

Each finger holds its last strobe-to-last-accumulation count. A write to
CHIP_CYCLES_MAX restarts the maximum from the fingers' latest counts, so in
the next cycle it holds the largest of them. It reads 0 only until a finger
has measured.

CARRIER_CYCLES_MAX follows the same rule for the carrier loop. Each finger
holds the core cycles from its last counted pilot dump to the write of its
NCO frequency word, limited to 15, and the register keeps the largest of
these counts. A sequence cancelled by a restart or by disabling the finger
leaves the held count unchanged.

DI_SHAPE.branches reads back as written, but the deinterleaver uses 1 branch
for a value of 0 and 16 branches for any value above 16. The span that
DI_SHAPE sets is B ((B - 1) U + 18) symbols, from 18 symbols to 1,966,128
symbols (7.68 s). The branch phase survives the wrap of the 24-bit index only
when B is 1, 2, 4, 8 or 16. FRAME_BYTES may take any value from 1 to 65535,
and 0 marks no byte. The frame phase survives every wrap of the index, and
moves only after a FRAME_BYTES change or a break of more than 32,640 symbols
in the decoded blocks, as the demod Specification states in section 2.10.

3.3 Finger registers
--------------------

Finger f (0 to FINGERS-1) has a block of 16 words at 0x100 + 16f. Addresses of
fingers that are not built read 0. The finger registers are listed below,
with the offset from the block base.

======  ===============  ======  ===========  ==================================
Offset  Name             Access  Reset        Fields
======  ===============  ======  ===========  ==================================
0x0     F_CONTROL        RW      0x00000000   [0] enable
0x1     F_DELAY          RW      0x00000800   [11:0] delay in samples (24 to 4064), reads the delay in use
0x2     F_CODES          RW      0x04030201   [5:0] code0, [13:8] code1, [21:16] code2, [29:24] code3
0x3     F_GAINS          RW      0x00003395   [3:0] carrier_kp_shift, [7:4] carrier_ki_shift, [11:8] code_loop_symbols_log2, [15:12] pilot_filter_shift
0x8     F_STATUS         RO      0x00000000   [0] lock, [1] at_limit, [2] settled
0x9     F_FREQUENCY      RO      0x00000000   [31:0] NCO frequency word
0xA     F_PILOT_ENERGY   RO      0x00000000   [15:0] pilot energy of the filtered estimate
======  ===============  ======  ===========  ==================================

F_CODES holds the Walsh indices of the four data channels in channel order.
The pilot always uses Walsh 0. F_DELAY reads the delay that the finger is
using, which the code loop moves, so a written value reads back only from
the finger's next symbol boundary on. Until the finger first applies a delay,
F_DELAY reads the written value, which is 0x800 after reset. A written delay
outside 24 to 4064 is clamped to the nearer limit when it is written, so the
value read back is already clamped. A disabled finger's F_DELAY reads the
delay it last used. F_STATUS.at_limit stays set until the finger restarts or
is disabled.

3.4 When settings take effect
-----------------------------

A setting is applied at a fixed point of the symbol schedule, as listed
below. Until then the previous value stays in use.

=====================================  =========================================
Register                               Applied
=====================================  =========================================
CONTROL.run rising                     Downstream units start at the next symbol boundary
CONTROL.run falling                    Downstream units stop at the next symbol boundary
ALIGN_SYMBOLS                          Next symbol boundary of the timebase
TIMING                                 Next code-loop decision of any finger
PN_POLY, PN_SEED, PN_PERIOD            Next chip 0 of a PN period, written only while no finger is enabled
COMBINE                                Next symbol boundary
DI_BASE, DI_SHAPE                      At once, written only while run is 0, output not valid for D symbols
FRAME_BYTES                            Next soft word, at channel 0's block, bytes already held keep their out_frame
F_CONTROL enable falling               At once, a waiting result is dropped
F_CONTROL, F_DELAY, F_CODES, F_GAINS   The finger's next symbol boundary
=====================================  =========================================

The deinterleaver delay D is given in the demod Specification. A PN register
written while a finger is enabled gives that finger a mixed sequence until
the next chip 0 of a PN period, and its results in that time are not valid.

A finger that is enabled, or whose delay is written, contributes to the
combiner again only after one whole symbol at the new setting and
2^pilot_filter_shift further symbols of pilot filtering. F_STATUS.settled is
0 during that time. Settling ends once the symbols counted since the restart
exceed 2^pilot_filter_shift at the shift in use, so an F_GAINS change moves
its end. An F_CODES change applies at the next symbol boundary without
settling.


4. Meeting Requests
===================

4.1 Same address or resource
----------------------------

Two requests can meet on one register or resource in the cases listed below.
Each row gives the outcome, which the testbench checks.

==========================================================  ===================================================
Meeting                                                     Outcome
==========================================================  ===================================================
Ring write of F_DELAY and code-loop move, same boundary     The written delay is applied and the move is dropped
Two ring writes of F_DELAY before one boundary              The last written value is applied
W1C write and a new sticky event, same cycle                The event wins and the bit stays 1
CHIP_CYCLES_MAX write and a new measurement, same cycle     The register takes the new measurement
CARRIER_CYCLES_MAX write and a new measurement, same cycle  The register takes the new measurement
Two ALIGN_SYMBOLS writes before one boundary                The last written offset is applied, once
AXI read of a burst whose write is not yet acknowledged     The read waits until the write response has returned
Finger enabled or its delay written while running           Applied at its next symbol boundary, results dropped until settled
out_ready low while bytes keep coming                       The FIFO holds up to 8 bytes, and the backlog then drains one byte per cycle
Output FIFO full when a byte is due                         The new byte is dropped and STATUS.output_overflow is set, and later bytes keep their frame positions
FRAME_BYTES write while the blocks of one soft word arrive  The value seen at channel 0's block serves all four channels of that word
ADC sample while the FIFO is full                           The sample is dropped and STATUS.fifo_overflow is set
Strobe due while two strobes are already queued             The strobe waits and STATUS.strobe_overrun is set
Read data of a burst later than its release time            Its words leave as erasures and STATUS.deint_underrun is set
Ring request while the node is busy                         Dropped without a response
==========================================================  ===================================================

4.2 Order left free
-------------------

The order is free, and no outcome depends on it, in these cases: the
interleaving of AXI write and read bursts, the cycle within a symbol at which
a ring access completes, and the phase of clk_adc against clk_core. The order
in which the fingers' results reach the combiner is fixed (demod
Specification, section 2.6).

4.3 Bytes and frames
--------------------

Bytes of the four channels leave in channel order 0 to 3 for each group of
eight decoded bits. Decoded bit n of a channel, counted on the aligned symbol
index, goes to byte n div 8 at bit 7 - (n mod 8). Each channel counts the
frame position of its bytes modulo FRAME_BYTES, and a byte has out_frame set
when its position is 0. The first block after a core reset or a FRAME_BYTES
change starts at position (s div 8) mod FRAME_BYTES, with s the index bits
15:0 of its first bit read as a signed number. Every later block continues
the count, moved by d / 8 bytes where its index differs from the one
expected by d (a signed 16-bit difference), as the demod Specification
defines in section 2.10. With out_ready held at 1 every byte
leaves a fixed number of ADC samples after the samples that carried it (see
the demod Specification for the definition and its limits).
