=======================
demod Specification
=======================

1. Design
=========

The demod block is the baseband demodulator of a handheld satellite mobile-TV
receiver for the S-DMB signal, System E of Recommendation ITU-R BO.1130. It
takes complex samples from the tuner's ADC at twice the 16.384 Mchip/s chip
rate, despreads the resolved paths in a rake of FINGERS fingers, weights and
adds them by symbol time, restores the coded order in a convolutional
deinterleaver held in the chip's SDRAM, and decodes four channels in one
Viterbi decoder. Decoded bytes leave on the east edge for the Reed-Solomon and
transport stage. Firmware sets the fingers and loop gains over the register
ring.

The block is one flat hardened level, ``demod``, in sky130hd. Its sizing
parameter FINGERS may be set from 3 to 12 and is 5 in the built block. The
plan counted 8 fingers in about 80,000 placed instances, but the first
synthesis gave 110,000 cells at 8 fingers and 76,900 at 5, so 5 is the size
nearest the plan. Ports
and registers are given in the demod Ports, Ring Packets and Registers
document, which this specification does not repeat.

The main figures of the block are listed below.

=====================================  ========================================
Item                                   Value
=====================================  ========================================
Core clock clk_core                    104 MHz (9.615 ns)
ADC clock clk_adc                      32.768 MHz, two samples per chip
Ring clock clk_ring                    25 MHz
Chip, symbol                           61.04 ns, 64 chips (3.906 us, 406.25 core cycles)
Data per symbol                        one QPSK symbol (two code bits) per channel
Channels                               4, one 64-chip Walsh code each
Core cycles per chip, all fingers      6 at most (6.35 on average)
Sample window                          4,096 samples (2,048 chips)
Finger delay range                     24 to 4,064 samples
Code                                   K=7, rate 1/2, generators 171 and 133
Macros                                 6 x 512x32, 5 x 256x32
Cells at 5 fingers                     76,900 (first synthesis)
=====================================  ========================================

The PN polynomials, seeds and period of System E are not available to the
project. They are register settings, and their reset values (two maximal
15-stage sequences truncated to 2,048 chips) are the project's own choice,
standing in until firmware enters the standard's figures. No other figure of
the standard is used.


2. Data Path
============

2.1 Units
---------

Samples pass through the units below in data-flow order. Every stage after
the sample FIFO runs on clk_core and is paced by the timebase's chip and
symbol strobes, never by data arrival.

==============  ===============================================================  ===========  ===========
Unit            Function                                                         Macros       Instances
==============  ===============================================================  ===========  ===========
adc_fifo        16-entry asynchronous FIFO with Gray pointers, clk_adc to core                600
timebase        Sample, chip, symbol and PN counters, chip-timing accumulator                 300
sample_buffer   Line writes, one read slot per finger, capture, 128-bit spine    4 x 512x32   2,500
finger          Window, NCO, PN and Walsh despreading, carrier and code loops                 6,400 each
combiner        Pilot weighting, accumulation by symbol, release, 4-bit scaling  1 x 256x32   3,500
deinterleaver   Convolutional deinterleaver in SDRAM, AXI4 master, staging       2 x 512x32   4,500
viterbi         K=7 decoder for four channels in turn, traceback                 4 x 256x32   9,000
output          Byte release, channel tag, frame marker, valid and ready                      500
ring_node       Ring node in clk_ring, register file in clk_core                              4,000
clock tree      Clock buffers and repair                                                      4,000
==============  ===============================================================  ===========  ===========

2.2 Sample FIFO
---------------

The FIFO write side takes {adc_q, adc_i} at every rising edge of clk_adc once
its reset synchronizer has released, so sample 0 is the one present at the
third rising edge after rst_adc_n rises. The read side emits one sample per
clk_core cycle while it is not empty. A sample that meets a full FIFO is
dropped and sets STATUS.fifo_overflow, which cannot happen while both clocks
are within 1% of their nominal rates. Samples dropped at a full FIFO move
every path by their number, as an ADC reset does (section 6.1). The FIFO
adds two or three core cycles of latency, and this variation is the only one
in the delay from west sample to east byte.

2.3 Timebase
------------

The timebase counts samples from sample 0 and keeps the chip-timing
accumulator chip_position, a 12.16 fixed-point sample index. Chip k has the
zero-delay on-time sample cpi(k), the integer part of chip_position, and
chip_position wraps with the 4,096-sample window. After a core reset the
sample count, chip_position and the chip count are 0 and the chip step is
2.0, so cpi(k) = 2k until the loop moves it.

Chip k is due when sample cpi(k) + 1 has been received. A due chip is strobed
in the first cycle that is at least 6 cycles after the previous strobe, and up
to two due chips are queued. A third waits until the queue has room and sets
STATUS.strobe_overrun. At nominal clocks the strobes then gain about 0.35
cycle a chip until none waits, and the release tick and the delay of section
4.1 hold again only from then. In steady state two samples arrive 6 or 7
cycles apart, so no chip waits. A move of the timebase by one sample toward
older samples makes the next chip due about 3 cycles after the previous
strobe, and that chip then waits for the 6-cycle spacing. After each strobe
chip_position advances by the chip step.

The reference finger (TIMING.ref_finger) never moves its own delay. Its code
loop moves chip_position instead, by one sample. The move is added to the
step after the next chip that falls due, which is chip 1 or 2 of the symbol
after the deciding one, so chip 2 or 3 is the first chip at the new position
depending on the phase of clk_adc. Each such move also changes the chip step
by 2^(16 - timing_gain_shift) units of 2^-16 sample in the same direction, up
to 1/16 sample per chip, which gives the timebase a second-order loop. The rake therefore
follows the received chip rate, and the other fingers' delays move only with
the paths' relative motion.

The timebase also keeps the release position, a 12.24 fixed-point sample
index in the frame of chip_position that follows the on-time point of the
reference path. It advances once per symbol by its own rate, when chip 0 is
declared, and never takes the whole-sample moves. After a core reset the rate
is 128 samples per symbol, and the position copies chip_position at chip 0
until the first estimate arrives.

The estimate comes from the reference finger's code loop once per period of
2^L counted symbols, where L is code_loop_symbols_log2 (section 2.5.6). The
measured position is the integer part of chip_position at the last chip 0
less 5/4 of the discriminator d (section 2.5.6), and e is the measured
position less the release position taken at that chip 0. The fit keeps two
estimate counts, n for the position and m for the rate, and both stop at
1,023. An estimate with n = 1 loads the position and leaves the rate. Every
later one adds e / 2^(k-1) to the position, with k = floor(log2 n), and
e / 2^(2j-1+L) to both the rate and the position, with j = floor(log2 m).
From k = 4 on (the 16th estimate of the position), e is clamped to -1/4 to
1/4 sample less one unit before it is used, so the few estimates taken while
d saturates (section 4.2) move the fit by little.

m counts every estimate since reset. n restarts at a change of
TIMING.ref_finger and at a restart of the reference finger (section 2.5.7), so
the next estimate loads the position, and until then the position runs on by
its rate. The rate is set by the ADC clock against the transmitter's chip
clock, which is the same for every path, so it keeps its value and its count.
The measured position is taken against chip_position, which no finger delay
enters, so at the first estimate of the new reference the release tick moves
only by 5/4 of the difference between the two fingers' discriminators, at most
about one sample. The delay of section 4.1 changes by the difference between
the two fingers' delays when ref_finger is written, because d_ref changes.
This is a growing-memory fit of a straight line to the estimates of the
present reference path, which averages their noise and follows a constant rate
offset without lag. In the timebase settling testbench (``make
timebase-settle``, run 21), with estimates scattered by 0.12 sample (section
4.2) and six seeds of 250 changes, the release position lay within 1/8 sample
of the new reference path, and so the delay within the range of section 4.1,
from the 16th estimate of the new reference on after 1,493 of the 1,500
changes of ref_finger.

The release instant of a symbol is its release position at chip 0 plus 8
samples, which is later than every sample that the strobe of chip 0 waits
for. The position is taken to 2^-10 sample when chip 0 is declared. The
timebase times the clk_adc edges in core cycles to 2^-20 cycle. It predicts
the arrival of each sample from the previous one by the sample period and
clamps the prediction into the cycle in which the sample arrives. The period
starts at the nominal 104 / 32.768 cycles, is counted over the second 4,096
samples after reset, and is then corrected at every wrap of the sample count
by the mean clamp of the last 4,096 arrivals. When chip 0 is declared, the
timebase takes the predicted arrival of the last sample received and adds
the distance from that sample to the release instant in sample periods. The
release tick is registered 3 cycles after the first core edge at or after
that predicted instant (section 4.1). The instant is one linear function of
the release position and is rounded to a core cycle once, so a move, a path
that dithers across a sample boundary or the 3 cycles of strobe jitter at a
move do not change it.

The timebase counts chip_index modulo the PN period in use, which is
PN_PERIOD rounded down to a multiple of 64, with 2048 for a result of 0 and
for values above 2048 (demod Ports, Ring Packets and Registers, section
3.2). A new value is taken at the next chip 0, so chip 0 stays on a symbol
boundary. The timebase also counts the raw symbols. The
aligned symbol index is the raw count plus the offset that ALIGN_SYMBOLS
writes have added, modulo 2^24. A write takes effect at the next symbol
strobe, so every unit downstream sees one jump of the index. The combiner,
deinterleaver, decoder and output derive their branch, byte and frame
counters from the aligned index only (section 5).

2.4 Sample buffer
-----------------

A line holds 8 consecutive samples, one 32-bit word in each bank. Bank b
holds samples 2b (bits 15:0) and 2b+1 (bits 31:16) of the line, with I in the
low byte of each half. The line with samples 8L to 8L+7 is written at address
L mod 512 to all four banks in the cycle after its last sample arrives, so
512 lines hold the 4,096-sample window.

Each finger holds three lines. The lines it wants are b, b+1 and b+2, where b
is the line of its early sample less one, and it fetches missing lines in that
order with one fetch outstanding. An arbiter grants one finger per cycle in
round-robin order and never in a write cycle. The banks are read at the
granted line, and the read data is captured at the next rising edge in flops
placed within 100 um of the macros' pins, because it arrives only after the
falling edge. The 128-bit line then runs east along a registered spine of one
stage for every two fingers, tagged with the finger and the line address.

A frame of four chip strobes lasts at least 24 cycles and needs at most one
line write and one new line per finger, which leaves 18 slots of 24 for
catch-up reads at 5 fingers and 11 at 12 fingers. The delay range leaves out the
line being assembled, the fetch lead of two lines and the line being
overwritten, so the usable range is 24 to 4,064 samples. A finger whose early
sample lies before sample 0 since the last core reset treats the line as
missing and discards that symbol (section 2.5.7).

2.5 Fingers
-----------

2.5.1 PN phase
^^^^^^^^^^^^^^

Every finger despreads with the timebase's chip index as its PN and Walsh
phase, whatever its delay. A path that carries transmitted chip j at sample
2j + tau is despread by the finger whose delay is (cpi(k) - 2k) - tau modulo
4,096, so the delay alone selects the path. All fingers process the same
transmitted chip at the same strobe and dump on the same symbol strobe, and
one symbol index names the same transmitted symbol in every finger. A
code-loop move changes the delay without stepping the PN, because the moved
path still carries the same chip under the new read position. Firmware must
place all fingers of one signal within one window without wrap, because a
delay that wraps past 4,096 samples reads a chip one PN period earlier.

2.5.2 Chip schedule
^^^^^^^^^^^^^^^^^^^

On each strobe every enabled finger processes one chip on a fixed schedule of
6 cycles. The on-time sample is cpi(k) - delay, and the early and late
samples are one sample older and one sample newer. The schedule is given
below.

=====  =========================================================================
Cycle  Step
=====  =========================================================================
0      Strobe, select the early, on-time and late samples from the three lines
1      NCO table look-up, PN and Walsh bits of the chip
2      Derotation products of the on-time sample (8 x 8 bits)
3      Derotation sums and shift by 7
4      PN despreading of on-time, early and late samples, Walsh signs
5      Accumulation of pilot, four data codes, early and late
=====  =========================================================================

CHIP_CYCLES_MAX reports the count from the strobe to the last accumulation,
which is 6 in every finger.

2.5.3 Despreading
^^^^^^^^^^^^^^^^^

The PN bit of each chip is bit 0 of a 15-stage register that is loaded with
PN_SEED at chip_index 0 and otherwise shifted toward bit 0, with the parity of
the register ANDed with PN_POLY entering bit 14. A PN bit of 0 counts as +1
and 1 as -1. The Walsh sign of code c for chip-in-symbol n is -1 when the
parity of (c AND n) is 1. The NCO phase is 32 bits and its top six bits index
a 64-entry sine table of amplitude 127, rounded to the nearest integer. A
chip looks up the NCO phase as the previous chip left it (0 after a restart),
then advances it by the frequency word. The on-time sample (I, Q) is derotated
as Id = (I C + Q S) >>> 7 and Qd = (Q C - I S) >>> 7, and despread as
D = (Id + jQd)(p_i - j p_q). Each code accumulates its Walsh sign times D over
the 64 chips of a symbol in 18 bits. The early and late samples are despread
with the PN and the pilot code only, without derotation.

2.5.4 Carrier loop
^^^^^^^^^^^^^^^^^^

The carrier loop turns each counted pilot dump P into a new NCO frequency
word within 6 cycles. The sequence is given below, counted from the cycle in
which the dump is registered.

=====  =========================================================================
Cycle  Step
=====  =========================================================================
0      Pilot dump P registered with the data, early and late dumps
1      e = P_q clamped to -32,767 to +32,767, negated when P_i < 0, and X = e x 2^16
2      integral = integral + (X >>> carrier_ki_shift), modulo 2^32
3      F = integral + (X >>> carrier_kp_shift), modulo 2^32
4      F written to the NCO frequency register and F_FREQUENCY
=====  =========================================================================

The gains are shifts, and both sums are single 32-bit additions, so the loop
takes 4 cycles and leaves 2 cycles of margin to the limit. An assertion in the
finger checks the bound. Each finger also counts the cycles from the dump to
the write of the word, and CARRIER_CYCLES_MAX reports the largest count,
which is 4 in every finger. The dump is registered 6 cycles after the strobe of
the symbol's last chip, so the new word is in place 10 cycles after that
strobe, before the strobe of chip 1 of the next symbol (12 cycles at the
earliest). The phase of chip 0 of the next symbol still advances by the old
word, and from chip 1 on the new word is used.

2.5.5 Pilot estimate
^^^^^^^^^^^^^^^^^^^^

The pilot estimate is a first-order filter of the pilot dumps with the shift
pilot_filter_shift. The first counted symbol after a restart loads the
estimate with sat16(P), and each later one adds (P - estimate) >>> shift. The
pilot energy is a^2 + b^2, limited to 65,535, where a and b are the magnitudes
of the estimate's parts shifted right by 7. A finger reports lock when it has
settled and its energy exceeds LOCK_THRESHOLD.

2.5.6 Code loop
^^^^^^^^^^^^^^^

The code loop sums the magnitudes of the early and late dumps over
2^code_loop_symbols_log2 counted symbols, each magnitude truncated by a right
shift of code_loop_symbols_log2 before it is summed. Periods run from the
first counted symbol after a restart. A discarded symbol does not restart a
period. The magnitude of a complex value x + jy is ``max(abs(x), abs(y)) + min(abs(x), abs(y)) / 2``.
When the early sum exceeds three times the late sum, the on-time sample moves
one sample older (delay plus 1), and when the late sum exceeds three times the
early sum it moves one sample newer. The new delay is used from chip 4 of the
symbol after the deciding one. A move that would leave 24 to 4,064 samples is
not made and sets F_STATUS.at_limit.

The loop of the reference finger also sums the early and late dumps of the
period as complex values, each shifted right by code_loop_symbols_log2. With E
and L the magnitudes of the two sums, the discriminator d = (E - L) / (E + L)
is formed to 2^-10 by an 11-step division, and it is 0 when both sums are 0.
The timebase takes 5/4 d as the distance in samples from the path's peak to
the on-time sample, positive when the on-time sample is late (section 2.3).

The gain follows from the chip pulse and the spacing. Let the on-time sample
lie x samples after the peak of the triangular pulse of the test signal,
with x from -1 to 1. The early and late samples, one sample older and newer,
then carry the chip of the peak with the weights a = (1 + x) / 2 and
b = (1 - x) / 2, and the neighbouring chip with the other weight. With r the
correlation of neighbouring PN chips over the period,

    E = a + r b,  L = b + r a,  d = x (1 - r) / (1 + r).

Independent chips (r = 0) give d = x. The reset PN sequences give r = 0.088
over their 2,048 chips, and -0.01 to 0.24 over one period of 8 symbols,
depending on where it falls in the 32 symbols of the PN period. The slopes
of d against x are listed below.

=========================================  ===================================
Signal                                     Slope of d
=========================================  ===================================
Independent chips                          1.00
Reset PN sequences, pilot alone            0.84 (0.62 to 1.03 in one period)
Pilot and the test signal's other codes    0.79, without noise
Model estimates in dr1_slow, fast, dither  0.80, 0.81, 0.83
=========================================  ===================================

The other codes lower the slope further, because their chips add a random
part to both sums, which raises the magnitudes E and L alike. A gain of 5/4
is the nearest shift-and-add value to the inverse of the slope of about 0.8.
It holds for the reset sequences and must be derived again with the
standard's PN sequences. The variation from one period to the next remains
and is averaged by the fit of section 2.3.

For a chip pulse of one chip's width, the early-to-late ratio is 3 when the
on-time sample lies half a sample from the pulse peak, which is exactly the
point where a move of one sample leaves the path on the mirror side. The rule
therefore has no hysteresis, and a path near that point can move and move
back within two decisions (the model shows this once in the 20 ppm slow
case). The rule also needs the path's pilot about 10 dB over noise and
interference within one symbol, so a weak path that drifts is lost rather
than followed.

2.5.7 Restart and validity
^^^^^^^^^^^^^^^^^^^^^^^^^^

A finger restarts at the next symbol strobe after it is enabled or its delay
is written. After it is enabled, a finger restarts at the first symbol strobe
that follows a strobe of chip 63, so a finger enabled before symbol 0 after a
core reset restarts at the strobe of symbol 1. From that strobe it uses the new delay, and its NCO phase,
frequency word, loop integral, code-loop sums and symbol count are cleared.
Symbol 0 after a restart is discarded because the lines are still being
fetched. Symbols from 1 on are counted and update the loops. A result goes to
the combiner only from symbol 1 + 2^pilot_filter_shift on, when
F_STATUS.settled is set. A symbol in which a wanted line was missing is
discarded and the count starts again at 1 with the next symbol. A symbol
with an early sample before sample 0 is discarded in the same way (section
2.4), so when the restart symbol has such a sample, the first symbol whose
early samples all lie at or after sample 0 is symbol 1. Codes and gains are
taken at each symbol strobe. Disabling a finger is immediate, and a result
still waiting for the chain is dropped.

2.6 Combiner
------------

Each finger passes one result per counted symbol over a chain of one register
per finger on the ungated clock. A disabled finger clears its valid bit and
passes the chain on. The result holds the symbol index modulo 64, the four
data sums saturated to 16 bits and the pilot estimate after its update with
the same symbol's pilot dump. Because all fingers dump on the same strobe,
every stage loads its own result 9 cycles after the strobe of the symbol's
last chip, and the combiner receives finger FINGERS-1 in cycle 10 and finger
0 in cycle 9 + FINGERS, so no result waits.

For each result and channel the combiner forms the product of the data sum
and the conjugate pilot estimate in 33 bits, shifts each part right by
combiner_shift, saturates it to 16 bits and adds it, with saturation, into the
entry {symbol mod 64, channel} of the 256x32 buffer. The order of the results
(finger FINGERS-1 first, finger 0 last) matters only where an entry
saturates. The buffer is cleared in the 256 cycles after a core reset, so
every entry starts at 0.

The widths follow from a full-scale input with every finger on one path.
Each 16-bit operand is at most 2^15, so each part of a product is at most 2^31
and is carried in 33 bits without wrapping. F fingers on one path add at most
F x 2^(31-s) per entry for combiner_shift s, which stays within 16 bits for
s >= 18 at 3 fingers, 19 at 4 to 7 fingers and 20 at 8 to 12 fingers.
Realistic levels need a smaller shift (one finger at 32 LSB RMS input gives
about 950,000 before the shift, so s = 8 to 12). Firmware sets the shift from
the pilot energy, and saturation clips an overflow without changing its sign.

Symbol k is released 26 cycles after the strobe of symbol k + 34, which lies
after the last possible contribution (symbol k's dump plus FINGERS chain
cycles) at any finger setup. Release reads and clears the four entries of k,
shifts each part right by soft_shift, and clips it to -7 to +7. The soft word
carries channel c in bits 8c+7:8c, with the value for the first code bit in
the low nibble. A positive value means code bit 0, and 0 is an erasure. The
first code bit (generator 171) is carried by the in-phase part and the second
(generator 133) by the quadrature part of the data channel's QPSK symbol, a
code bit 0 as +1. The pilot, Walsh 0, is on the in-phase part.

An ALIGN_SYMBOLS write moves the entry address with the index. A move that
is not a multiple of 64 symbols shifts the 34 releases after it onto other
entries, so up to 30 of the entries held at the write are never read or
cleared. Each of them is added into the sum of one of the first 31 symbols
after the write (symbols n0 to n0 + 30, where n0 is the first symbol at the
new index), whose soft words then carry two unrelated symbols. Section 5
gives the wait that covers them.

2.7 Deinterleaver
-----------------

The deinterleaver inverts the transmitter's convolutional interleaver of B
branches (DI_SHAPE.branches) and unit delay U rows (DI_SHAPE.unit_delay). The
transmitter sends coded word m at symbol m + j U B, where j = m mod B, and the
deinterleaver delays a word that entered at symbol s on branch j = s mod B by
(B - 1 - j) U B + 18 B symbols. Every word therefore has the same total delay

    D = B ((B - 1) U + 18) symbols

and leaves tagged with its coded position s - j U B, so the decoder sees
consecutive indices. The common extra delay of 18 B symbols is 16 B to gather
a 16-word burst of one branch and 2 B for the write, its response, the read
and the prefetch lead. The shortest span is 18 B symbols, reached with U = 0,
and 18 symbols at B = 1.

Branch j, row r = floor(s / B) is stored at DI_BASE + 524,288 j + 4 (r mod
131,072), so each branch has a ring of 131,072 rows (512 KB) and the store
takes B x 512 KB. Writes gather 16 rows of one branch in the write staging
macro and leave as one 8-beat burst. Reads are issued only for bursts whose
write response has returned, prefetch into the read staging macro, and words
leave on the symbol schedule, 45 cycles after the input word of the same
symbol. A write latency (AWVALID to the B handshake) and a read latency
(ARVALID to the last R beat) of up to 512 cycles each are hidden, with write
plus read at most 3 B T - 38 cycles for a symbol of T cycles. A burst that is
later leaves its words as erasures and sets STATUS.deint_underrun.
deint_underrun is set as each erased word of such a burst leaves. A B or R
beat whose response is not OKAY sets STATUS.axi_error, and a read burst with
such a beat is treated as late, so its words leave as erasures and
deint_underrun is set as well.

axi_aresetn loses every write burst that has been started but not acknowledged
when it is asserted, every burst started while it is asserted or on the first
clk_core edge after its release, and every read burst in flight. Write bursts
are started and acknowledged in the order in which they are gathered, so the
lost bursts always follow one another in that order. After the release the
block writes every lost burst again, oldest first and ahead of any newer
burst, with each word 0x88888888. The combiner never gives this value, since
its soft values lie within -7 to +7, and a word read with it leaves as an
erasure and sets deint_underrun. A burst is read only once its write or its
second write has been acknowledged, so the words of every lost burst leave as
erasures with deint_underrun set, and a burst acknowledged between two
assertions is read when its symbols are due, however many assertions fall
within one span. An assertion during the second writes loses those in
flight, and they are written again with the rest. A copy into the AXI master
that an assertion meets is made again after the release, unless it ends while
axi_aresetn is still asserted. A burst gathered while the second writes are
under way waits for them and counts their time into its write latency. It is
lost as well, and written again with 0x88888888, when a new burst arrives at
the full four-entry pending queue or when the write staging macro is about to
overwrite it, which takes assertions repeated faster than the write latency
or one held for many symbols. A read that leaves the request queue on the
first clk_core edge at which axi_aresetn is asserted is lost with the reads
in flight, and no other read leaves it while axi_aresetn is asserted or on
the first edge after its release. During a long assertion the waiting read requests can fill the four-entry
request queue, and a request that meets a full queue is dropped, so its
words leave as erasures with the flag too.

A word older than the first input after a restart leaves as an erasure,
without the flag. The store is never trusted across a restart, because after
a reset or an ALIGN_SYMBOLS write its contents belong to another stream or
phase, so a restart also ends the second writes of lost bursts. After a restart the output therefore carries real words on every
branch only once D symbols have passed.

The unit delay is 13 bits (0 to 8,191), the rings are 131,072 rows and the
aligned symbol index is 24 bits. The longest span at each branch count is
listed below, with U = 8,191 and 256,000 symbols per second.

========  ===================  ========
Branches  Longest span         Seconds
========  ===================  ========
1         18 symbols           0.00007
2         16,418 symbols       0.064
4         98,364 symbols       0.38
8         458,840 symbols      1.79
16        1,966,128 symbols    7.68
========  ===================  ========

A span of at least 4 s (1,024,000 symbols) needs B = 16 and U >= 4,266. A
word waits at most (B - 1) U + 18 <= 122,883 rows between its write and its
read, so a row is never overwritten before it has been read. The branch and
row come from the 24-bit index, so B must divide 2^24 (1, 2, 4, 8 or 16) for
the branch phase and the ring position to survive the index wrap, which comes
every 65.5 s.

The schedule that derives the branch, rows and symbols of each input word is
a restoring division of the index by B followed by two shift-and-add
products, and it ends 36 cycles after the input word, ahead of the output
read at cycle 40.

2.8 Viterbi decoder
-------------------

The decoder serves the four channels in turn, 110 cycles apart, for each soft
word. Path metrics are 8-bit numbers kept modulo 256 and compared by the sign
of their difference. After reset state 0 starts at 0 and every other state at
16. Branch metrics are the sum of max(0, -s) for a hypothesised 0 and
max(0, s) for a hypothesised 1 over both soft values. A tie keeps the even
predecessor. The 64 decision bits of each step are written as two words to
the channel's 256x32 survivor macro, which holds 128 steps.

A block is decoded after each word whose index T satisfies T mod 32 = 31 and
that follows 95 words of consecutive indices. The traceback starts at the
best state after T (the lowest state number on a tie), walks back 96 steps
and delivers the oldest 32 bits, u(T-95) to u(T-64). The traceback depth is
therefore 64 to 95 steps and the decode block 32 steps. The traceback reads
96 of the 128 stored steps, and the next step of the channel is written at
least 384 cycles later, after the traceback has finished, so 32 steps of the
macro stay spare.

2.9 Output
----------

Decoded bit u(n) goes to byte n div 8 of its channel, in bit 7 - (n mod 8),
and a byte has out_frame set when its frame position (section 2.10) is 0.
Byte b (0 to 3) of a block leaves with the word of index T + 8b,
so every byte leaves with the word 95 indices after its first bit. Bytes of
one word enter the 8-byte output FIFO 152 + 110c cycles after that word for
channel c. Pacing the bytes this way keeps the delay of every bit the same,
because a whole block released at once would give the four bytes of a channel
delays 8, 16 and 24 symbols apart.

A byte in the FIFO is released at the next slot of the timebase's release tick
(section 2.3), and it is valid at the port from the cycle after its slot. Each
tick opens four slots, 52, 162, 272 and 382 cycles after it. A byte enters at
least 30 cycles away from the slots on either side (34 in the 20 ppm fast
case), which covers the jitter of the strobes against the tick, so every byte
of a channel takes the same slot. Channels 0 and 1 take the third and fourth
slots of one tick, and channels 2 and 3 the first and second slots of the
next.

The frame bit of a byte is formed when its block is decoded, so a FRAME_BYTES
write reaches bytes 1 to 3 of a block already decoded only from the next
block, up to 24 words later. When the words stop, bytes 1 to 3 of the last
block stay held until words resume, and a core reset clears them. Bytes 1 to
3 held across a break carry the bits of their block.

With out_ready held at 1 the FIFO never holds more than one byte. A stall
lets the backlog build up to 8 bytes, and it then drains at one byte per
cycle, after which the fixed timing applies again. The eight bytes of the
output FIFO include the byte held at the port. A byte that meets a full
FIFO is dropped and sets STATUS.output_overflow.

2.10 Frame position
-------------------

Each channel c keeps its frame position P(c), the place in its frame of the
byte after its last decoded block (0 to FRAME_BYTES - 1), and E(c), the index
at which its next block should start, which is S + 32 for a block whose first
bit has index S. The decoder keeps bits 15:0 of the index, and S mod 32 is
always 0. A block gives byte b (0 to 3) the position (p0 + b) mod
FRAME_BYTES, so the position counts decoded bytes and never refers to the
width of the index. The start position p0 is found in one of two ways.

* Follow. p0 = (P(c) + d / 8) mod FRAME_BYTES, with d = S - E(c) read as a
  signed 16-bit number. Consecutive blocks have d = 0.
* Anchor. The first block of a channel after a core reset, and its first
  block after a FRAME_BYTES change, take p0 = (s / 8) mod FRAME_BYTES, with s
  the bits 15:0 of S read as a signed number, which is a follow from P = 0
  and E = 0.

P + d / 8 is a 17-bit signed sum, and the modulo gives 0 to FRAME_BYTES - 1
for a negative sum too. After a break in the block sequence (an
ALIGN_SYMBOLS write, a restart of the deinterleaver or decoder, a stop of
CONTROL.run) the position moves by as many bytes as the index, so the frame
phase stays that of the aligned index. The follow is exact while S - E(c)
lies from -32,768 to +32,736. A restart adds 96 to 127 symbols, so a
CONTROL.run stop of up to 32,640 symbols (0.127 s), an ALIGN_SYMBOLS offset
from -32,768 to +32,640 and a change of the deinterleaver delay D by less
than 32,640 symbols keep the frame phase. A longer break moves the frame
phase by a multiple of 8,192 mod FRAME_BYTES bytes.

FRAME_BYTES is taken once per soft word, in the cycle that channel 0's block
enters the output, and serves all four blocks of that word. A value other
than that of the previous word makes every channel anchor at its block of
this word, so the four channels anchor at the same S and keep one frame
phase. An anchor takes the frame phase afresh from the index, so firmware
repeats the last step of the alignment (section 5) after any FRAME_BYTES
change. A byte dropped at a full FIFO has taken its
position, so the bytes after it keep theirs. Bytes 1 to 3 held while words
stop keep the positions given when their block was decoded. FRAME_BYTES = 0
marks no byte.

Steps 1 to 12 of the block sequence reduce the magnitude of d / 16 (up to
2,048) modulo FRAME_BYTES one bit at a time. Step 13 adds twice the
remainder to P(c), or subtracts it for a negative d, and the result is the
one of three sums, 0, 1 or 2 times FRAME_BYTES apart, that lies from 0 to
FRAME_BYTES - 1. The three offsets of P(c) are loaded in steps 1 and 2, so
that step 13 holds one add and a select. Steps 14 to 17 then give bytes 0
to 3 their positions, and step 17 stores P(c), so the byte timing is that
of release 1.1. Before the first wrap of bits 15:0
after an anchor every byte has the out_frame of release 1.1, whose output
took the position from (S div 8) mod FRAME_BYTES and lost the frame phase at
every wrap unless FRAME_BYTES divided 8,192.


3. Register Ring and Register File
==================================

The ring node in clk_ring decodes packets for node 5 and hands one access at
a time to the register file in clk_core over a four-phase request and
acknowledge handshake. The node holds the address, direction and write data
in flops without reset from the header until acknowledge, and only the
request carries a reset. The register file synchronizes the request through
two flops and acts on its rising edge, never while its synchronized
ring-in-reset flag is set. A write takes effect one cycle after the acting
cycle, and the read data and acknowledge follow two cycles after it. The node
synchronizes acknowledge through two flops, lowers the request and sends the
response, and the register file lowers acknowledge once it sees the request
low. A read response leaves about 9 clk_ring cycles after the last word of
the request.


4. Constant Delay
=================

4.1 Definition
--------------

The delay of an output byte is measured from its reference instant to the
clk_core edge at which the byte is transferred. The reference instant of a
byte whose first bit is u(n) is the arrival at the west port of the on-time
sample point of chip 0 of transmitted symbol n + (B - 1) U B on the reference
finger's path, the position that the byte's first code word would have
without interleaving. It is a whole and fractional sample position x, which
the case generator knows from the transmitter's timing. Its time is the
clk_adc edge that carries sample floor(x) plus frac(x) ADC periods, and it is
counted in the core cycle that begins at the falling clk_core edge at or
before that time, by the same rule that counts a whole sample at its capture
edge. The delay of the byte is its transfer cycle less that cycle. The spread
of a run is the largest difference between the delays of two bytes of one
channel, taken over the channels. With the ADC locked to the transmitter frac(x) is 0 on a reference path that sits
on a whole sample.

Every stage contributes a fixed number of samples or cycles, and the release
tick of section 2.3 follows the reference instant of its symbol by a fixed
time. The delay of channel c is

    128 (129 + 18 B) + d_ref + 8 sample periods + 280.5 + 110 c cycles

for channels 0 and 1, and

    128 (130 + 18 B) + d_ref + 8 sample periods + 60.5 + 110 (c - 2) cycles

for channels 2 and 3, which take the slots of the next tick. Here d_ref is
the reference finger's delay in samples. The 128 (129 + 18 B) or
128 (130 + 18 B) samples span whole transmitted symbols, so they are
nominal periods of 1/32.768 MHz, and only d_ref + 8 are periods of the ADC
clock. With a 20 ppm offset the two readings differ by 0.5 sample (1.6
cycles at 104 MHz). A delay takes the whole value below or above the
formula's while the release position holds the reference path exactly.

The release position must stay within 1/8 sample of the reference path's
on-time point. The model keeps it within 0.08 sample in the five cases whose
delays the testbench measures, and the delays that release 1.2 gave in the
20 ppm cases place the RTL's up to 0.02 sample later than the model's
(section 10). That figure has not been measured again for this release. With
P the formula's value and e the 1/8 sample in core cycles (0.40 cycles at
104 MHz), every delay therefore lies from the whole value at or below P - e
to the whole value above P + e. The testbench holds every byte of those cases to this range.

The cycle constants follow from the path below. It starts at the release
instant of section 2.3, the capture edge of the whole sample below the
release position plus the fraction in ADC periods, and counts rising
clk_core edges from the first one at or after that instant. The timebase
sees each sample from the third rising edge after its capture edge, so its
predicted instant lies 3 cycles after the release instant. It registers the
release tick 3 edges after the first edge at or after the predicted instant,
which is edge 6 whatever the phase of the capture edge. S is the slot of
section 2.9, 272 + 110 c for channels 0 and 1 and 52 + 110 (c - 2) for
channels 2 and 3.

==========================================  =========
Step                                        Edge
==========================================  =========
First edge at or after the release instant  0
Release tick registered                     6
Slot of the byte decoded                    6 + S
out_valid set                               7 + S
Byte transferred                            8 + S
==========================================  =========

The transfer therefore follows the release instant by S + 8 to S + 9
cycles. The release instant is rounded up to a rising edge and the
reference instant down to the falling edge at or before it, so the delay is
the whole value below or above S + 8.5 cycles plus the time from the
reference instant to the release instant. The predicted arrivals of section
2.3 follow the capture edges to a small fraction of a cycle, so the tick
falls one edge off only where the release instant lies that close to a core
edge. In the timebase's unit testbench every tick whose instant lies more
than 1/128 cycle from a core edge is registered at edge 6, at the
testbench's clock periods and with the ADC 20 ppm slow, 20 ppm fast and
50 ppm fast. The phase error has not been measured at chip level.

At a sample period of a whole number of core cycles, as in rate98, every
sample arrives at the same phase of clk_core, and the clamps cannot place the
capture edges within the cycle. The predicted arrivals then rest at the end
of their arrival cycle, because the nominal period is longer than the true
one, and the tick can be registered at edge 7.

4.2 Timebase moves and dithering
--------------------------------

With a frequency offset between the ADC clock and the transmitter's chip
clock, the reference finger moves the timebase by one sample whenever the
drift reaches about half a chip of early-late imbalance, which at 20 ppm is
about every 1.4 ms. A move changes chip_position and steps the strobes by one
sample (3.17 core cycles), but the release position does not take it. A byte
waits in the output FIFO for its slot, and the wait absorbs the step, so the
bytes keep their delay across the move.

A move also nudges the chip step (section 2.3). After a core reset the
fraction of chip_position is 0, so a first move toward older samples makes
the next step 2 - 2^-15 sample, and chip_position crosses a whole sample at
once. The on-time sample then lies a further sample from the path's peak
until the code loop moves back. With a slow ADC this happens at the first
move of every run. In the model of dr1_slow the path lies 1.25 to 1.38
samples from the on-time sample for 64 symbols after the move at symbol 240,
and in dr1_slow_s2 0.8 to 1.1 sample for 112 symbols, because the 3:1 rule
on the magnitude sums of a path that far off stays within the noise floor at
15 dB. A fast ADC makes the first move toward newer samples, whose nudge does
not cross a whole sample for 512 symbols.

A reference path near the half-sample point makes the 3:1 rule move the
timebase back and forth (section 2.5.6). Each move shifts the on-time sample
by one sample and the estimate by one sample the other way, so the measured
position does not step, as long as the estimate has the discriminator's true
gain. With the gain of 5/4 the mean error of the estimates of on-time
samples 0.3 to 0.7 sample from the peak is below 0.01 sample. The step offset
left by the moves also slips chip_position, by one sample every
65,536 / (64 n) symbols for an offset of n units, and the reference finger
then moves the timebase back.

The remaining error of the release position has three parts. The slope of d
varies from one period to the next (section 2.5.6), a single estimate
scatters by about 0.12 sample, and d saturates in a period whose on-time
sample lies more than one sample from the peak. The fit averages the first
two over the estimates of the present reference path. After a change of
reference the position rests on one estimate until the next ones are
averaged, so the release error of the first code-loop periods after the
change is that of a single estimate. A saturated estimate is short by up to
0.7 sample, and the clamp of section 2.3 bounds each to a quarter sample from
the 16th estimate of the position on. Over the bytes of a case the model's release position
wanders against the reference instants by the amounts in the table below
(model/delay_study.py case and trace, commit 8d09bd1). The last column
counts the code-loop periods of the whole case whose mean on-time sample lies
more than one sample from the peak.

==============  ======================  ==============  =================
Case            Release error (sample)  Wander (cycle)  Periods beyond 1
==============  ======================  ==============  =================
workload        +0.020 to +0.047        0.09            0
rate98          +0.014 to +0.046        0.09            0
dr1_slow        -0.180 to -0.041        0.44            8
dr1_fast        -0.055 to -0.013        0.13            0
dr1_dither      +0.041 to +0.080        0.12            0
dr1_back_forth  -0.026 to +0.021        0.15            1
dr1_slow_s2     -0.138 to -0.062        0.24            6
==============  ======================  ==============  =================

The delay of section 4.1 holds for a reference path whose delay is constant.
A path whose delay changes by r samples per sample lengthens every delay by
r times the 128 (129 + 18 B) or 128 (130 + 18 B) samples between a byte's
reference instant and its release, because the release follows the path at
the later time. At r = 3.3 x 10^-5 and B = 2 this is 0.7 sample (2.2 cycles),
which is outside the range of section 4.1. The cases therefore move the
reference path against the sample grid only by the ADC offset, apart from
the 10^-6 of dr1_dither (0.02 sample).

Both instants of a delay are counted in whole core cycles, so a delay takes
one of two adjacent values even with an exact release position. A third
value needs the release position to wander across a rounding boundary while
the bytes of a channel sample enough phases of clk_core. Successive bytes of
a channel are 1,024 nominal sample periods (3,250 nominal core cycles) apart,
so their phase moves by 3,250 cycles times the offset of clk_core from the
transmitter's timing per byte. With clk_core exactly at 104 MHz every byte
of a channel falls at the same phase, and a third value needs a wander of a
whole cycle. The testbench's clock periods (30.517 ns and 9.615 ns) move the
phase by 0.068 cycle per byte, as an offset of 21 ppm does.

The rates below were computed for release 1.2 from the model, which rounds
the release instant of section 2.3 exactly, and they have not been measured
again with the release tick of this release. They were taken with the
testbench's clock periods over 16 phases of clk_adc against clk_core. The
short-case rate is the full model's, over the 8 checked bytes per channel of
40 seeds of each offset case. The long-run rates come from a 10 s run of the
model's timebase and release fit at each offset, with the reference finger's
code-loop sums drawn from 11,400 periods of full-model runs, from 32 ms on
(1,023 estimates), averaged over 16 positions of the rounding boundary
(model/delay_study.py rate --seconds 10 --validate-seeds 40, commit 8d09bd1).
The reduced run gives 0.0196 and 0.0013 where the full model gives the short-
case rates of the table.

=========================================  ===========  ===========
Share with a spread of 2 cycles            ADC -20 ppm  ADC +20 ppm
=========================================  ===========  ===========
8 bytes per channel from reset, per draw   0.015        0.0016
8 bytes per channel after 32 ms            0            0
128 bytes per channel after 32 ms          0.0042       0.0034
4,096 bytes per channel after 32 ms        0.18         0.15
Bytes on a third value over 10 s           0.00024      0.00024
=========================================  ===========  ===========

Once the fit holds 1,023 estimates of one reference path the release error
stays within 0.03 sample of its mean (-0.062 sample at -20 ppm, -0.049 sample
at +20 ppm, 0.1 to 99.9 % of symbols), so a spread of 2 comes from the first
milliseconds after a reset, mostly after the first move of a slow ADC, or
over long stretches at a rounding boundary that falls inside that range. At
the worst boundary position 2.7 % of 128-byte windows and 0.24 % of all bytes
take the third value. With clk_core exactly at 104 MHz every figure of the
table is 0.

4.3 Measured figures
--------------------

The testbench prints FIGURE delay_spread_cycles N in every run that takes
the bytes at the port's own pace: workload, rate98, the two 20 ppm offset runs
and the dithered reference path. The reference instant of a byte lies frac(x)
ADC periods after the clk_adc edge that carries sample floor(x), and it is
counted in core cycles as the number of falling clk_core edges up to that
instant, which is also how the capture edge of a whole sample is counted. The
delay of a byte is its transfer cycle minus that count. N is the largest
difference between two delays over the bytes of one channel, and then over
the channels.

A run whose model keeps the timebase still also fails on its own when N
exceeds 1. Where the model moves the timebase, the run itself checks every
byte bit for bit, so that no symbol is lost, and the figure is held to the
limit by the sign-off goal, which reads the largest N over the runs.

The limit is 1 core cycle in every such run, with the ADC locked or offset
and with a dithering reference path. The figures below were measured with
the reference instant of section 4.1 from the fraction in delay.txt, on the
RTL before the release tick (commit 651bdc8), with it (commit d6c5999), with
the unscaled discriminator (commit 0751dfe) and with the gain of 5/4 and the
clamp of section 2.3 (commit 7b2d42d). The model's figure is the spread of
its release position against the reference instants in core cycles, before
the rounding, with the gain and the clamp. The RTL figures of this section
were all measured with the release tick of release 1.2 or an earlier one and
have not been measured again with the release tick of this release.

=============  ====================  =======  =======  =======  =======  =====
Case           ADC                   651bdc8  d6c5999  0751dfe  7b2d42d  Model
=============  ====================  =======  =======  =======  =======  =====
workload       locked                1        1        1        1        0.14
rate98         locked, 98.304 MHz    0        1        0        0        0.16
dr1_slow       20 ppm slow           6        1        2        1        0.17
dr1_fast       20 ppm fast           6        2        1        1        0.14
dr1_dither     locked, dithering     4        1        1        1        0.35
=============  ====================  =======  =======  =======  =======  =====

The delays measured at commit 7b2d42d lie on the two values of section 4.1
in every such run, or on the pair one higher where the formula's value lies
less than a tenth of a cycle below a whole number and the wander of the
release position (section 4.2) crosses it. The table below gives them for
channels 0 and 2 with the formula's value, and channels 1 and 3 are 110
cycles later in every run.

=============  =================  ================  =================  ================
Case           Channel 0 formula  Measured          Channel 2 formula  Measured
=============  =================  ================  =================  ================
workload       84,483.93          84,483 to 84,484  84,670.19          84,670 to 84,671
rate98         79,870.50          79,871            80,034.50          80,035
dr1_slow       84,483.98          84,484 to 84,485  84,670.24          84,670 to 84,671
dr1_fast       84,483.88          84,483 to 84,484  84,670.14          84,670 to 84,671
dr1_dither     84,483.93          84,484 to 84,485  84,670.19          84,670 to 84,671
=============  =================  ================  =================  ================

With the model's release positions and the phase of clk_adc against clk_core
as the only free value, the path of section 4.1 gives exactly the measured
delays of every channel in workload, rate98 and dr1_dither. In dr1_slow and
dr1_fast it does so only with a slightly later release position (section
10). In rate98 the sample period is exactly 3 cycles, so the phase does not
change between bytes and each channel has one value.

The figures above were measured on the longer cases. The cases were then
shortened (commit c37a977), and rate98 and the three offset cases now run at
B = 2, so their delays are 46 symbols shorter. On the shortened cases the
testbench holds every byte to the range of section 4.1 and measured the
figures below (commit c37a977). In the shortened dr1_dither the reference
path moves the timebase once among the symbols that release the checked
bytes.

=============  ======  =================  ================  =================  ================
Case           Spread  Channel 0 formula  Measured          Channel 2 formula  Measured
=============  ======  =================  ================  =================  ================
workload       1       84,483.93          84,484 to 84,485  84,670.19          84,670 to 84,671
rate98         0       66,046.50          66,047            66,210.50          66,211
dr1_slow       1       69,858.68          69,858 to 69,859  70,044.94          70,044 to 70,045
dr1_fast       1       69,858.57          69,858 to 69,859  70,044.83          70,044 to 70,045
dr1_dither     0       69,858.63          69,859            70,044.88          70,045
=============  ======  =================  ================  =================  ================

Two runs move the timebase back and forth among the bytes that they measure.
dr1_back_forth has the ADC 20 ppm fast, a reference path that starts
0.08 sample from the on-time sample and a timing gain shift of 10, so each
move nudges the chip step by 64 units. Its reference finger moves the
timebase one sample newer at symbol 256, the step offset slips chip_position
by a further sample within two decisions, and the finger moves it one sample
older at symbol 280. Symbols 231 to 286 release its checked bytes.
dr1_slow_s2 is dr1_slow at seed 30 with the length (83,968 samples), B = 4
and 16-byte frames that the offset cases had before they were shortened. At
the default gain its timebase moves one sample older at symbol 352 and one
sample newer at symbol 472, both within symbols 341 to 589 that release its
checked bytes, and the move at 352 leaves the on-time sample more than one
sample from the peak for 112 symbols (section 4.2).

The figures of the two runs are listed below. The model's predicted spread
counts the delays of the expected bytes as the testbench does, with its
clock periods, over 256 phases of clk_adc against clk_core. The measured
spreads come from the bench of release 1.2 (run 16). The delays of
dr1_slow_s2 (84,483 to 84,484 on channel 0, 84,669 to 84,670 on channel 2)
are those that the count gives at 806 of 1,024 phases, and those of
dr1_back_forth lie at 69,858 to 69,859 on channel 0, inside the range of
section 4.1.

==============  ==============  ==================================  ======
Case            Moves           Model                               Run
==============  ==============  ==================================  ======
dr1_back_forth  256 +1, 280 -1  1 at 243 of 256 phases, 0 at 13     1
dr1_slow_s2     352 -1, 472 +1  2 at 40 of 256 phases, 1 at 216     1
==============  ==============  ==================================  ======

The model's case.json figure is 1 for dr1_back_forth and 2 for dr1_slow_s2.
It rounds every symbol with the nominal clock ratio and both instants on the
same edge, so it gives 2 more often than the bytes do, and the committed
dr1_slow, whose case.json figure is 2, has a spread of 0 or 1 at every phase
by the count above, as measured.


5. Alignment
============

Nothing in the received signal tells the block where the interleaver
branches, bytes and frames begin, so the aligned symbol index starts at an
arbitrary phase. The deinterleaver takes its branch as (index mod B), the
output cuts bytes at multiples of 8 of the index, and the frame position
moves by d / 8 bytes when the index moves by d (section 2.10), so all three
phases move together when ALIGN_SYMBOLS moves the index. Decoding is correct
when the aligned index and the transmitted symbol number agree modulo B, and
bytes fall right when they also agree modulo 8. Frames then fall right once
the last step below has moved the frame position onto the sync byte.

Firmware finds the phase by trial. With a wrong branch phase the decoder
output is noise, and with a wrong bit phase the bytes are shifted, so in
either case the transport stage finds no sync byte (0x47) at its packet
spacing. Firmware steps ALIGN_SYMBOLS by one symbol at a time through the
lcm(B, 8) phases, waiting D + 161 symbols after each write, until the
transport stage reports sync. It then moves the index by the distance in
bits between the sync byte and the byte that carries out_frame, a multiple of
lcm(B, 8), so that out_frame marks the first byte of each frame. Each write
restarts the deinterleaver and the decoder, and a byte leaves D + 130
symbols after its first symbol (34 symbols in the combiner, D in the
deinterleaver, 95 in the decoder and 1 in the output stage). The output
between a write and D + 130 symbols later is therefore not valid, and after
a move that is not a multiple of 64 symbols the bytes up to D + 161 symbols
after the write may carry the summed combiner entries of section 2.6.
Bytes from D + 161 symbols on are valid after any move, and from D + 130
symbols on after a move that is a multiple of 64. The align run starts its stimulus at
branch 5 in the middle of a frame, and registers.txt carries the offset that
this search would find.


6. Resets
=========

6.1 Behaviour of each reset alone
---------------------------------

rst_core_n, rst_adc_n and rst_ring_n may be asserted and released at any
time. Each is sampled by a two-stage synchronizer of every domain that it
resets, for assertion as for release, so every flop enters and leaves reset
just after a rising edge of its own clock, and the clocks must run while a
reset is asserted. The flops whose outputs reach a part that the reset does
not clear take the reset one edge later through their data inputs, so those
outputs change only through timed paths from a clock edge. They are the
deinterleaver's requests to the AXI master, sample_valid and the east port
flops out_valid and out_frame. axi_aresetn must be asserted and released
synchronously to clk_core, within the input budget of the AXI ports. The AXI
master, the drain request and the deinterleaver's queues of AXI transfers
take it through their data inputs on the first clk_core edge at which it is
low. Only the AWVALID, WVALID and ARVALID port flops are cleared at once, so
that no valid is high while axi_aresetn is low.
Each domain tells the others through a synchronized in-reset flag. No port
accepts a transfer while the logic behind it is in reset. The crossings are
the sample FIFO (clk_adc to clk_core), the ring handshake and its in-reset
flags (clk_ring and clk_core), the AXI4 interface to the SDRAM controller and
the byte interface to the transport stage.

The edges on which each part of the block enters reset are listed below,
counted in rising edges of the named clock after the pin falls or after the
event named. A synchronizer whose first stage resolves late adds one edge.

===========  =======================================  ============================================
Reset        Part                                     Enters reset just after
===========  =======================================  ============================================
rst_core_n   Held core reset                          2nd clk_core edge
rst_core_n   Every unit                               3rd clk_core edge
rst_core_n   out_valid, out_frame, requests to AXI    4th clk_core edge
rst_core_n   Drain request to the AXI master          4th clk_core edge
rst_core_n   FIFO read side                           4th clk_core edge
rst_core_n   sample_valid                             5th clk_core edge
rst_core_n   FIFO write side                          2nd clk_adc edge after the held core reset
rst_core_n   Core-in-reset flag of the ring node      2nd clk_ring edge after the held core reset
rst_adc_n    FIFO write side                          2nd clk_adc edge
rst_adc_n    FIFO read side                           2nd clk_core edge after the write side
rst_adc_n    sample_valid                             3rd clk_core edge after the write side
rst_ring_n   Ring node, ring_out_valid                2nd clk_ring edge
rst_ring_n   Ring-in-reset flag of the register file  2nd clk_core edge after the ring node
axi_aresetn  AWVALID, WVALID, ARVALID                  At once, in the cycle of the assertion
axi_aresetn  AXI master, drain request, AXI queues    1st clk_core edge at which it is low
===========  =======================================  ============================================

The effect of rst_adc_n alone is listed below.

======================  =================================================================
Crossing (far side)     What the far side sees and does
======================  =================================================================
FIFO read side (core)   Enters reset on the second clk_core edge after the write side, clears its pointers and drops sample_valid just after the next edge. Its synchronizers can see the write pointer return to 0 an edge before the reset, so up to 16 stale samples can be emitted and STATUS.fifo_overflow can be set in that window
Timebase (core)         Gets no samples, so no strobes, and counts on from where it stopped after release
Fingers (core)          Keep their delays, but every path has moved by the number of lost samples, so firmware must search again
Downstream (core)       Pause with the strobes and go on with the symbol index unbroken, on data that is not valid until the fingers are set again
Ring, AXI, output       Unaffected, except that bytes stop while no symbols come
======================  =================================================================

The effect of rst_ring_n alone is listed below.

======================  =================================================================
Crossing (far side)     What the far side sees and does
======================  =================================================================
Register file (core)    Sees ring-in-reset on the second clk_core edge after the node enters reset and acts on no new request
Access in flight        Completes with the held values if the core had seen the request, else is dropped. A request whose response had not left is not answered after release, and firmware repeats it
Acknowledge leg         Falls once the core sees the request low, and the node waits for it before a new request
Ring ports              ring_out_valid falls just after the second clk_ring edge after the pin and stays 0, and packets in the node are lost until release
Run at release          The rest of a run that was passing when the node leaves reset is dropped up to its next idle cycle, neither forwarded, performed nor answered, and a header in the first cycle after release is handled normally
Data path, AXI          Unaffected
======================  =================================================================

The effect of rst_core_n alone is listed below.

======================  =================================================================
Crossing (far side)     What the far side sees and does
======================  =================================================================
AXI (SDRAM)             From the drain request on, the master issues no new address, completes accepted write bursts with WSTRB = 0 and takes every R and B beat, then the core may leave reset
Ring node (ring)        Sees core-in-reset on the second clk_ring edge after the held core reset and answers every access with core_reset set
FIFO write side (adc)   Enters reset on the second clk_adc edge after the held core reset, clears its pointers and drops samples
Output (transport)      out_valid and out_frame fall just after the fourth clk_core edge after the pin, one edge after the units enter reset, and out_valid stays 0 until the core restarts
======================  =================================================================

The effect of axi_aresetn alone is listed below.

======================  =================================================================
Crossing (far side)     What the far side sees and does
======================  =================================================================
AXI (SDRAM)             AWVALID, WVALID and ARVALID fall in the clk_core cycle in which axi_aresetn is asserted, and the ready outputs, outstanding counts and burst state clear on the first clk_core edge at which it is low
Deinterleaver (core)    Write and read bursts in flight are lost, and their words leave as erasures with deint_underrun set. The lost write bursts are written again with 0x88888888 after the release (section 2.7). A drain in progress ends
Other domains           Unaffected
======================  =================================================================

Only axi_aresetn brings the AXI master to a known state from power-up, so it
must be asserted at power-up with the SDRAM controller's reset. rst_core_n
alone starts the drain, whose bookkeeping needs that known state.

6.2 Minimum lengths
-------------------

Each reset must be held long enough for its own synchronizer to take it, for
every synchronizer on the far side to see it and for every handshake leg
that it clears to return. A synchronizer can take the fall of its pin one
edge later than the rise, so the reset that it passes on can be one cycle of
its clock shorter than the pin. The minimum lengths are listed below.

============  ================================  ==============================================
Reset         Minimum at the pin                Covers
============  ================================  ==============================================
rst_adc_n     3 clk_adc cycles (92 ns)          Own synchronizer, read-side synchronizer (2 core cycles)
rst_ring_n    3 clk_ring cycles (120 ns)        Own synchronizer, core flag, acknowledge leg
rst_core_n    14 clk_core cycles (135 ns)       Own synchronizer (1 core cycle), 3 cycles of each far clock for its flag
axi_aresetn   3 clk_core cycles                 Taken on a clk_core edge, synchronous assertion and release
============  ================================  ==============================================

The held core reset must last the 3 clk_ring cycles (120 ns) that the
core-in-reset flag needs. With the core cycle that the pin synchronizer can
lose, rst_core_n needs 129.6 ns, which is 14 clk_core cycles. The ADC write
side is held for at least 2 clk_adc cycles (61 ns), far longer than the
2 core cycles that the read-side synchronizer needs.

The core logic leaves reset on the fourth rising edge of clk_core after
rst_core_n rises when no drain is pending. A drain that is still running
holds the core until one cycle after it ends, at most 523 cycles after the
pin falls at the 512-cycle AXI latency. The ring answers core_reset until it
has seen the core leave reset. An access in the first ring cycles after
rst_core_n rises is either refused with core_reset or performed, and its
status says which.

6.3 Core reset distribution
---------------------------

The held core reset, which follows rst_core_n through the pin synchronizer
and the AXI drain, is copied into one flop in each unit: the register file,
the timebase, the sample buffer, each finger, the combiner, the deinterleaver
and the Viterbi decoder. Each release net therefore stays within its unit.
The copies have no clear and follow the held reset one clk_core edge later,
so all units enter reset on the same edge and leave it on the same edge, one
cycle after the drain hold ends. The FIFO resets and the core-in-reset flag
take the held reset through their own synchronizers, so they enter and leave
reset later than the units. In scan mode the raw rst_core_n pin replaces
every copy that reaches a clear pin. The flops that take the reset through
their data inputs read the copies without that bypass, because the pin would
otherwise reach their data inputs with no synchronizer.


7. Floorplan and Clocking
=========================

7.1 Outline
-----------

The outline was sized at 56% starting utilization, counting the scan
netlist's standard cells, taps and macros over the core area, and is fixed
since the RTL freeze. The six 2 kB macros (683.1 x 416.5 um) take 1.707 mm2
and the five 1 kB macros (479.8 x 397.5 um) 0.954 mm2, 2.661 mm2 in all. The
scan netlist of the first full flow run had a cell area of 0.905 mm2, and
with its taps the core needed about 6.48 mm2. At the planned aspect of 2.2
this would have been 3,776 um wide, narrower than the 3,845.6 um that the
south macro row needs (section 7.2), so the core took the row's width and
kept its area. The frozen outline is listed below.

===========  =====================  ==========================================
Outline      Size (um)              Note
===========  =====================  ==========================================
Core         3,845.60 x 1,689.12    Width from the south row, 621 rows
Die          3,870.44 x 1,716.32    Core margins of section 7.2, 6.643 mm2
===========  =====================  ==========================================

The floorplan script takes both boxes as constants. It reports the starting
utilization of the current scan netlist on them and stops above 60%, since
taps, repair and the clock trees added 2.5 points up to routing and met1 to
met4 no longer route clean above a final 68%.

7.2 Macro rows
--------------

The macros form two rows along the long edges, flush with the core edge, with
their port faces toward a logic band along the long axis. The south row is
mirrored (MX) so that port 0 faces north. The core stands five rows (13.6 um)
inside the die on the long edges, which leaves the far faces' pins room for
their vias and short tie-off wires. Neighbours stand at least 60 um
apart for the port 0 control channel on each west face, and the last macro of
each row keeps an east gap of 60 um for its csb1 tie-off. A west channel of 60
um precedes the first macro of each row. The macro order is listed below.

======  ===========================================================================
Row     West to east
======  ===========================================================================
North   B2, B3 (samples), AXI pin zone of at least 800 um, DI0, DI1 (staging)
Band    C (combiner) midway up the band, in the columns of V1
South   B0, B1 (samples), pin zone of at least 200 um for ring, test, clk_core and resets, V0 to V3
======  ===========================================================================

With its west channel and east gap the south row needs 2 x 683.1 + 4 x 479.8 +
200 + 6 x 60 = 3,845.4 um, which sets the core width of 3,845.6 um on the site
grid. The north row needs 4 x 683.1 + 800 + 4 x 60 = 3,772.4 um, and its AXI
pin zone takes the remaining width of about 870 um. The band between the rows
is 1,689.1 - 2 x 416.5 = 856.1 um tall. From west to east it holds the FIFO
and sample writer between the sample banks, the capture flops and spine start,
fingers F0 to F4 in order along the spine, the deinterleaver and AXI logic
under the AXI pins, the combiner around C, the decoder over V0 to V3, and the
output logic at the middle of the east edge.

Port 1 of every macro is tied off, with clk1 and the first address bits
on the far face near its east end and csb1 on the east face near the far
corner. The channel east of each row macro that a neighbour or the core edge
follows therefore carries two short cell rows at its far corner, one row in
from the core edge, with taps every 20 um, one tie cell for the low pins and
one for csb1, and placement blockages over the remaining sites. The two tie
cells abut the first tap of the row, because the blocked sites get no fill,
and a tie cell standing alone would have a well of its own with no tap
(its VPB apart from VPWR) or a well closer than 1.27 um to the tap's. No
tie net then runs round a macro. The
other tie-off pins lie on the port face or low on the east face, and their
tie cells are placed in the band beside them. The macros that a pin zone
follows (B1, B3) have cell rows beyond their 60 um halo, where their tie
cells are placed with the rest.

7.3 Reserved tracks and padding
-------------------------------

Every met4 track whose index from the die's west edge is a multiple of four,
at x = 0.46 + 3.68k um, is reserved for the chip. No block wire, strap or pin
lies on it outside the macros. The only exception is a met4 pin-access stub of
at most 1 um at a macro pin on a reserved track, where the macro already
blocks the track. Such a stub is allowed at a port 0 pin and at a pin that the
block ties off (addr1[6] of the 1 kB macros, for example), because a tie-off
pin lies on the macro face like a port 0 pin and needs the same via outside
the pin. The reserved track's obstruction opens for the stub length at
every connected face pin that comes within 0.45 um of the track's centre,
so the router can leave such a pin on met4 before its via. Each macro is
placed at the x offset modulo 3.68 um that puts the fewest used pins on
reserved tracks. The gaps of the two rows are aligned to
widen the ranges of reserved tracks clear from edge to edge, which the LEF
abstract lists.

Placement keeps one site (0.46 um) of padding on each side of scan flops,
clock gates, 4:1 muxes, full adders and the 4-input complex gates of the
a211o, a22o, a31o, a2bb2o, o211a, o22a, o31a and o2bb2a families, inverting
or not. The tie cell sky130_fd_sc_hd__conb_1 gets the same padding, because
it breaks the npc.2 rule beside some gates, except in the tie rows, where it
abuts a tap. Clock buffers keep four sites
clear on each side, because packed side by side they left no free met3 above
their outputs for the spaced trunks. The padding is set before every
legalization, repair included.

7.4 Clocks
----------

The three clock trees are built separately from their pins, clk_adc on the
west edge and clk_core and clk_ring on the south edge. Trunks from the root to
the leaf drivers run on met3 and met4 with a non-default rule of double
spacing at the layer's own width, because wires of double width left no via
landing beside many tree cells. met1 and met2 carry a clock net only as pin
access, at most 4 um from the leaf driver or sink pin to the first via to
met3. Every register group with a common enable is clocked through a clock
gate wrapper around sky130_fd_sc_hd__sdlclkp, whose test pin is scan_en, and a
disabled finger is gated whole. Scan uses 16 chains, each within one clock
domain.

Tree pins are held to 0.25 ns of slew at every corner, which the slow
corner binds, and the tree is built to 0.20 ns at ss. The ECO stage upsizes
the driver of a routed tree wire that passes 0.23 ns at ss, or buffers its
slow sinks when the driver is already the largest clock buffer. The tree
that the builder makes from the pin reaches the clk_core registers at ss in
6.34 ns on average (5.51 to 6.66 ns), at tt in 3.47 ns and at ff in 2.31 ns,
which is over the aim of 3.5 ns at ss. A planned trunk from the pin to the
band's centre reached 3.36 ns, but it spread the port registers' clocks by
0.78 ns against sign-off's 0.5 ns, and three attempts left that open, so
the layout keeps the builder's tree. The insertion delay is an open point
(section 10), and the attempts are recorded with the runs.


8. Power Grid
=============

VPWR and VGND run on met1 rails, met4 vertical straps and met5 horizontal
straps, and join the macros' vccd1 and vssd1 rings. met5 carries power only,
and the block's supply pins are its met5 straps, which the chip feeds at the
west and east ends. met4 straps are placed between reserved tracks at a pitch
that is a multiple of 3.68 um.

The static IR budget is 2% per rail, 36 mV at 1.8 V. The block draws about 150
mW, of which 44 mW is the eleven macros at 4 mW each and about 105 mW is logic
in the band. A 1.6 um met5 strap across the 3,845.6 um core has about 2,400
squares, or about 68 ohm at 0.0285 ohm per square. At a 27 um strap pitch the
band's 856.1 um holds about 31 straps of each net, so each carries 105 mW /
1.8 V / 31 = 1.9 mA. A strap fed at both ends with a uniform load drops I R /
8 at its middle, about 16 mV or 0.9%, which leaves a margin of 2.2 to the
limit for the met4 and met1 levels and for power above the estimate. The
straps are widened if the workload's power is higher. These figures are
estimates until the workload's activity gives the power.


9. Timing Budget
================

The sign-off corner is ss, 1.60 V and 100 C with 5% OCV, a setup uncertainty
of 0.3 ns and a hold uncertainty of 50 ps, with hold also at ff. The budgets
that follow from the 9.615 ns core period are listed below. SRAM figures rest
on typical-only Liberty views and are estimates.

=============================  ========  ==========================================================
Path                           Budget    Derivation (ns)
=============================  ========  ==========================================================
Core register to register      8.5 ns    9.615 - 0.3 uncertainty - 0.48 OCV - 0.35 clock-to-Q and setup
SRAM read to capture flop      3.7 ns    9.615 - 4.81 falling edge - 0.58 access with 10% derate - 0.3 - 0.15 setup
AXI input to first flop        4.0 ns    9.615 - 5.3 port budget - 0.3
AXI output from last flop      4.0 ns    9.615 - 5.3 port budget - 0.3, for clock-to-Q and wire
East output from last flop     5.0 ns    9.615 - 4.3 port budget - 0.3, for clock-to-Q and wire
ADC input to first flop        18.2 ns   30.517 - 12.0 port budget - 0.3
Ring input or output           23.7 ns   40.0 - 16.0 port budget - 0.3
=============================  ========  ==========================================================

The 3.7 ns after an SRAM read leaves room only for wire and setup, so the
capture flops stand within 100 um of the pins and no logic precedes them.
The SDC limits the transition of every net of the design to 0.75 ns, and
the SRAM pins are held to that limit in place of their Liberty's. 
The SRAMs' Liberty limits the slew at addr0 and wmask0 to 0.04 ns, and the
setup and hold tables of every port 0 input (addr0, din0, csb0, web0 and
wmask0) end at an input slew of 0.04 ns, which no cell meets at ss. The
wrappers tie wmask0 high. The flow repairs addr0 to an aim of 0.20 ns, and
the SDC limits the transition of every net, the SRAM pins included, to
0.75 ns. The worst slew at the port 0 inputs, timed with the sign-off parasitics
of each corner by ``make sram-slew``, is listed below in ns for the release
1.1 layout (run 13) and the release 1.2 layout (run 19, equal to run 18's
figures).

============  ======  =====  =====  =====  =====  ======  ======================
Corner        Layout  addr0  din0   csb0   web0   wmask0  Pins over 0.20 ns
============  ======  =====  =====  =====  =====  ======  ======================
ss_100C_1v60  1.1     0.161  0.659  0.466  0.457  tied    367 of 512
tt_025C_1v80  1.1     0.096  0.450  0.298  0.273  tied    156 of 512
ff_n40C_1v95  1.1     0.071  0.310  0.211  0.187  tied    43 of 512
ss_100C_1v60  1.2     0.148  0.173  0.128  0.110  tied    none
tt_025C_1v80  1.2     0.099  0.115  0.075  0.066  tied    none
ff_n40C_1v95  1.2     0.073  0.085  0.053  0.047  tied    none
============  ======  =====  =====  =====  =====  ======  ======================

Every one of these slews lies beyond the end of the Liberty tables, so the
setup and hold of the SRAM inputs are extrapolated and are an estimate
only, like every other SRAM figure. addr0 meets the 0.20 ns aim at every
corner. In release 1.1, din0, csb0 and web0 were not repaired to it,
because the flow sets the aim only on the pins to which the kit gives a
0.04 ns limit, and at ss every csb0 and web0 pin and 345 of the 352 din0
pins were over it.
The worst pins are driven from far away: the 16x inverter rebuffer6624
drives din0[20] of V0 and V1 over 1,122 um of wire (0.659 ns at ss), the
12x inverter rebuffer1563 drives csb0 of V0 over 926 um (0.466 ns), and the
buffer rebuffer1598 drives web0 of V1 over 490 um (0.457 ns). Release 1.2
puts the aim on din0, csb0 and web0 in the ECO's SRAM views, and the ECO's
repair gives those pins drivers beside the macros, so that every port 0
input meets the aim at every corner.

A spine stage spans about 700 um between flops,
within the 8.5 ns budget with repeaters. The carrier loop (section 2.5.4)
allows no added pipeline stage, so its paths are closed by structure: gains
as shifts, single additions per cycle and a fixed schedule. The constant
delay (section 4) does not depend on the depth of the data path, because the
bytes wait for the release ticks, and the release logic is pipelined freely.

9.1 Timing exceptions
---------------------

The functional and shift constraints hold 24 exceptions, each a
set_max_delay with a set_false_path -hold on the same paths. They bound
paths that the clock relation cannot time and leave no endpoint untimed. A
reset or crossing endpoint is timed by its bound and has no hold check,
because a synchronizer or a register held stable stands behind it. A scan
enable pin in shift is also timed for setup and hold against its own clock.
The exceptions and the endpoints that each reaches on the release 1.1 layout
(run 13) are listed below.

=========================  =====  =========  ====================================  ===========================  ==================================
Exception                  Mode   Endpoints  Pins                                  Reason                       Still timed by
=========================  =====  =========  ====================================  ===========================  ==================================
rst_core_n, rst_adc_n,     func   21         RESET_B of both stages of the core,   sampled by a synchronizer    9.615 ns from the pin, recovery
rst_ring_n                                   ring and FIFO write pin               for assertion and release    and removal of every reset pin
                                             synchronizers (6), A1 of the 15                                    behind the synchronizers
                                             scan-mode reset bypass muxes,
                                             which scan_mode deselects
clk_adc to clk_core        func   24         D of 16 FIFO word flops and of the    Gray pointer and flag        9.615 ns without clock latency
                                             write pointer and overflow            synchronized, words read
                                             synchronizers (6), RESET_B of the     behind the pointer
                                             FIFO read reset synchronizer (2)
clk_core to clk_adc        func   7          D of the read pointer synchronizer    into synchronizers           as above
                                             (5), RESET_B of the FIFO write reset
                                             synchronizer (2)
clk_ring to clk_core       func   45         D of the held access address (10),    held stable until the        as above
                                             data (32) and direction (1), the      request is synchronized
                                             request and ring reset synchronizers
                                             (2)
clk_core to clk_ring       func   34         D of the held response data (32),     held stable until the        as above
                                             the acknowledge and core reset        acknowledge is synchronized
                                             synchronizers (2)
The four crossings         shift  22, 5,     as in func, without the reset         as in func                   as in func
                                  44, 33     synchronizer pins
scan_en, clk_adc to        shift  19,782     SCE of the scan flops and clock       one tester edge for every    setup and hold against the
clk_core and clk_ring                        gates of clk_core (19,590) and        domain, trees not balanced   launch clock of the endpoint's own
                                             clk_ring (192)                        between clocks               domain, 16 ns input budget
scan_en, clk_core to       shift  487        SCE of clk_adc (295) and clk_ring     as above                     as above
clk_adc and clk_ring                         (192)
scan_en, clk_ring to       shift  19,885     SCE of clk_core (19,590) and clk_adc  as above                     as above
clk_adc and clk_core                         (295)
=========================  =====  =========  ====================================  ===========================  ==================================

The pins and counts of the table are those of the release 1.1 layout, in
which each stage of the reset synchronizers has an asynchronous clear. In
this release the stages have no clear, so the three domain resets and the
FIFO reset crossings reach the D pin of the first stage, and the table has
not been taken again.

The sign-off's figure of 80,778 excepted endpoints counts an endpoint once
for each exception that reaches it in each mode. The hold cut of every row
reaches the same endpoints as its bound, so each endpoint is counted at least
twice, and a scan enable pin four times, because the bounds from two other
clocks reach it. The sum of the rows taken twice is 80,778. The distinct
endpoints number 129 in functional mode and 20,181 in shift mode, where
scan_en reaches the SCE pin of each of the 19,875 scan flops and 202 clock
gates. On the same count per mode as the 105,663 timed endpoints, 20,310 are
reached by an exception.


10. Open Points
===============

The points below are known limits of the design as specified.

* The release position wanders against the reference instants, by up to
  0.18 sample in the model of dr1_slow, and both instants of a delay are
  counted in whole cycles, so the one-cycle limit holds for a given case
  only with a chance (section 4.2). Every bench run of release 1.2 meets it
  (run 16), dr1_slow_s2 included, whose model gives 2 cycles at 40 of 256
  clock phases. Over 10 s of reception at 20 ppm each way, the model gives
  0.024% of bytes a third delay value at the testbench's clock periods, and
  none at exactly 104 MHz (section 4.2). These figures are those of release
  1.2 and have not been measured again with the release tick of this
  release.
* The delays of dr1_slow and dr1_fast follow from the path of section 4.1
  only if the RTL's release position lies later than the model's, by at
  least 0.02 sample in dr1_slow and 0.003 sample in dr1_fast when the
  difference is the same for every byte. These figures come from the delays
  of release 1.2 and have not been measured again for this release. The
  testbench does not observe the RTL's release position. The model takes a timebase move at chip 2 and
  the RTL at chip 2 or 3 (section 2.3), which changes the discriminator of
  that period and is one possible cause (section 4.3).
* clk_core reaches its registers 6.34 ns after the pin at ss, over the aim
  of 3.5 ns (section 7.4).
* After an ALIGN_SYMBOLS move that is not a multiple of 64 symbols, the
  bytes up to D + 161 symbols after the write may be wrong, against D + 130
  after a multiple of 64, because held combiner entries are summed into the
  first symbols at the new index (sections 2.6 and 5). The bound was derived
  from the combiner's addressing and seen in probe runs, and no run of the
  list checks it (section 11.1).
* B must divide 2^24, because the branch counter derives from the 24-bit
  symbol index (section 2.7). The frame position follows the index at any
  FRAME_BYTES, but a break of more than 32,640 symbols, or a FRAME_BYTES
  change, moves the frame phase, and firmware repeats the last alignment
  step (section 2.10).
* After a restart the deinterleaver erases every word stored before it, so a
  run at a span of several seconds decodes nothing for the first D symbols,
  and no simulation of the project reaches the end of the longest span
  (section 11.1).
* The code loop's 3:1 rule has no hysteresis and follows only paths whose
  pilot stands about 10 dB over noise and interference in one symbol
  (section 2.5.6). A reference finger that moves back and forth does not
  step the delay (dr1_back_forth, section 4.3).
* A reference path whose delay drifts lengthens every delay by its drift
  over the 128 (129 + 18 B) samples to the release, 0.7 sample at 3.3 x
  10^-5 (section 4.2), which section 4.1's formula leaves out.


11. Test Plan
=============

11.1 Runs
---------

The self-checking testbench drives the ports only. It holds rst_adc_n low
while it writes registers.txt over the ring, releases it, and presents line n
of adc.hex at the (n + 3)th rising edge of clk_adc after the release. Its AXI
slave is a memory with the latency that the case names, and a protocol
checker on it fails the run on any AXI4 violation. A run streams one case,
or several in turn when +then names the cases that follow the first. Each
case of such a run starts from power-up, programs its own registers.txt and
keeps every check that it has in a run of its own. The clocks run on from
the first case, so the cases of one run have the same clock settings, and a
run that gives FIGURE delay_spread_cycles streams one case only. The runs of
release 1.2 and the cases they use are listed below.

==============  ======================================  ========================================================================
Run             Cases                                   Checks
==============  ======================================  ========================================================================
workload        workload                                Bytes bit-exact, FIGURE chip_cycles from CHIP_CYCLES_MAX, FIGURE delay_spread_cycles, activity for power
rate98          rate98                                  clk_core at 98.304 MHz (6 cycles per chip), symbol index started at 0xDFA0, bytes bit-exact, no FIFO or strobe overrun
resets          workload                                Each reset alone in mid-traffic and all together at minimum length, random start, access in the first cycle after each release, then the phases of dr6_ring_reset and dr5_axi_reset on one stream, then frequency word 0 in each finger switched on after a core reset with the ADC held in reset, and SYMBOL_INDEX after sample 0 alone and after sample 1
dr1_offset      dr1_slow, dr1_fast                      ADC 20 ppm slow and fast, one run each, bytes bit-exact, no strobe overrun, FIGURE delay_spread_cycles (section 4.1)
dr1_offset      dr1_slow_s2                             ADC 20 ppm slow at the seed whose model spread is 2 cycles, bytes bit-exact, FIGURE delay_spread_cycles
dr1_dither      dr1_dither                              Reference path at a sample boundary with the ADC locked, bytes bit-exact, FIGURE delay_spread_cycles (section 4.1)
dr1_dither      dr1_back_forth                          Reference finger moves the timebase forward and back among the measured bytes, bytes bit-exact, FIGURE delay_spread_cycles
dr2_fullscale   dr2_fullscale, dr4_enable, dr7_moves,   The checks of the four cases in turn (below)
                dr3_short_span
dr5_axi_reset   workload                                rst_core_n at each beat of a read and a write burst at 512-cycle latency, AXI checker clean (run within resets)
dr6_ring_reset  workload                                rst_ring_n and rst_core_n at each cycle of a ring write and read (run within resets)
align           align                                   Stimulus starts mid-frame at branch 5, ALIGN_SYMBOLS from registers.txt restores the phase
long_span       long_span                               B = 16 and U = 8,191 (1,966,128 symbols) with 512-cycle AXI latency, burst addresses and erasures
frame_wrap      frame_wrap_188, frame_wrap_204,         out_frame of every checked byte across the wrap of index bits 15:0 at
                frame_change, run_stop, align_back      FRAME_BYTES 188 and 204, after FRAME_BYTES writes in traffic, after
                                                        a CONTROL.run stop and after ALIGN_SYMBOLS moves in traffic (below)
==============  ======================================  ========================================================================

The cases of the dr2_fullscale run are checked as listed below. Until
release 1.1 each had a run of its own. One run now streams all four, so
that frame_wrap and the two constant-delay runs fit the testbench's twelve.

==============  ========================================================================
Case            Checks
==============  ========================================================================
dr2_fullscale   Every finger on one path at full-scale input, bytes bit-exact
dr4_enable      Gapped enables, then enable, disable and delay rewrites during traffic from writes.txt
dr7_moves       Code-loop moves through every sample phase of a line, bytes bit-exact
dr3_short_span  B = 1 and U = 0 (18 symbols) with 512-cycle AXI latency, no underrun, bytes bit-exact, then the write hold
==============  ========================================================================

After its bytes the dr3_short_span run holds every write burst at its first
beat for 272 symbols (+write_stall_symbols=272). The held bursts are far later
than the deinterleaver hides, so their words must leave as erasures with
deint_underrun set, and no read may overtake its write. The hold exceeds 256
symbols, so that the distance from the last written symbol to the newest one
also takes values with bit 8 set.

The frame_wrap run checks the frame position of section 2.10 where it
departs from that of release 1.1. The two give the same out_frame until the
count of wraps of index bits 15:0 since the anchor differs from bit 15 of the
anchor's index, and then differ by 8,192 mod FRAME_BYTES bytes. A case that
anchors below 0x8000 therefore shows the difference after a wrap, and one
that anchors at a negative index shows it before the wrap. The two cases are
listed below.

==============  ===========  =======================================================  ==================  ======================================
Case            FRAME_BYTES  Index                                                    Checked bytes       out_frame in the checked bytes
==============  ===========  =======================================================  ==================  ======================================
frame_wrap_188  188          0x7FE0 before traffic, +32,576 written at symbol 136     4 before the wrap   None. Release 1.1 marks the first byte
                                                                                      at 0x010000, 8      after the wrap
                                                                                      after it
frame_wrap_204  204          -336 before traffic                                      34 before the wrap  The byte at index 0, a sync byte.
                                                                                      at 0, 2 after it    Release 1.1 also marks the byte 32
                                                                                                          bytes earlier (8,192 mod 204)
==============  ===========  =======================================================  ==================  ======================================

In frame_wrap_188 the first block after the ALIGN_SYMBOLS write follows the
last one before it by d = 32,640 or 32,672, inside the range of section 2.10
in which the follow is exact. frame_wrap_204 crosses the wrap of the 24-bit
index as well, with B = 2. Both cases run at B = 2 and U = 1. On release 1.1 the run fails at the first byte after the wrap in
frame_wrap_188, and frame_wrap_204 alone fails at the byte 32 bytes before
the wrap.

Two further cases of the frame_wrap run change the block sequence in
traffic and check out_frame after the change. An anchor and a follow give
the same frame phase unless the sign of index bits 15:0 changes between
them, so in both cases the blocks before and after the change lie on either
side of 0x8000, and an anchor on the wrong side moves the frame phase by
8,192 mod FRAME_BYTES bytes. The two cases are listed below, with indices
given as bits 15:0 (run_stop starts its index at -32,736).

==============  ==========================================  ====================================  ===============================
Case            Change in traffic                           Checked bytes                         out_frame in the checked bytes
==============  ==========================================  ====================================  ===============================
frame_change    FRAME_BYTES 188 to 204 between soft         Index 0x7F80 to 0x8088, 34 a channel  Index 0x7F80 and 0x8080 on all
                words, 204 to 188 between soft words,                                             four channels
                188 to 204 inside the word of the block
                at 0x7FE0
run_stop        CONTROL.run cleared at index 0x8097 and     Index 0x8120 to 0x8148, 6 a channel   Index 0x8140 on all four
                set 32 symbols later                                                              channels
==============  ==========================================  ====================================  ===============================

In frame_change the first write reaches the register 16 symbols before
channel 0's block at 0x7F80, so every channel anchors at that block and
marks its first byte. The last write reaches the register 165 cycles after
channel 0's block at 0x7FE0, between the blocks of channels 1 and 2. Since
FRAME_BYTES is taken at channel 0's block, the word at 0x7FE0 keeps 188 and
all four channels anchor at 0x8000 with 204, which marks index 0x8080. If
each channel took the value at its own block, channels 1 to 3 would anchor
at 0x7FE0 and place that frame start 32 bytes away. The write is issued 52
samples (165 cycles) after the last sample at which it still serves the
word at 0x7FE0, so the outcome does not depend on the phase of clk_ring.

In run_stop the first block anchors at 0x7FE0, below the sign change, and
is the only block before the stop. The first block after the restart lies
at 0x8080 and follows by d = 128 symbols. An anchor at that block would
place the frame start at 0x8140 108 bytes away, and a position that counted
blocks without d would place it 16 bytes away. Each channel sends 24 bytes
ahead of the checked ones, 4 before the stop and 20 after it, against 40
with no stop, and the run fails on any other count, so a stop that did not
take effect is seen.

The align_back case moves the index twice in traffic, after its bytes are
already compared. Its channels follow across both moves, so out_frame stays
on the frame phase of the aligned index. Both moves are multiples of 64
symbols and the index stays from 1,408 to 6,300, where bits 15:0 keep their
sign. FRAME_BYTES is 188, B = 2 and U = 1 (D = 38). The two moves are listed
below with the values of the follow at the first block after each.

====================  ======  ==========  ======  ==========  ===========  ==========  ============  ==============================
ALIGN_SYMBOLS write   P       Last block  d       First       P + d / 8    p0          Bytes sent    out_frame after the move
                              before              block                                ahead
====================  ======  ==========  ======  ==========  ===========  ==========  ============  ==============================
-4,800 at symbol 291  12      6,080       -4,704  1,408       -576         176         9 a channel   Index 1,504, the fourth of 11
                                                                                                     checked bytes a channel
+2,752 at symbol 547  8       1,536       +2,848  4,416       364          176         9 a channel   Index 4,512, the fourth of 7
                                                                                                     checked bytes a channel, a
                                                                                                     sync byte (0x47)
====================  ======  ==========  ======  ==========  ===========  ==========  ============  ==============================

The move back needs the modulo to wrap below zero. In the steps of section
2.10 the remainder of ``|d / 16|`` is 106, and P less twice that is -200, so the
result is the sum two times FRAME_BYTES higher. The move forward needs the
modulo to wrap above FRAME_BYTES, both in the sum and in the steps (8 plus
twice 178 is 364). Before the moves each channel is checked on 8 bytes from
index 6,048. After each move the testbench syncs each channel again on the
data of its next four expected bytes and compares every byte from there,
out_frame included. The bytes that a channel sends between the move and
its first checked byte must number exactly as given, and the run fails as
soon as a channel has sent more without the next four bytes. The first
checked byte after a move is the first that leaves D + 130 symbols or more
after the write (section 5). The case holds 99,328 samples (3.03 ms) and
took 4.9 s of simulation alone. With the direction of the offset load in
step 2 inverted, the run fails at a frame start of the first case.

The frame_wrap run streams the five cases in 10.6 ms of stimulus. It took
17.3 s of simulation in a bench run of commit 3d318c6, against 6.5 s with
the two wrap cases alone.

The long_span run covers 1.5 ms of a 7.68 s span, because a run that reaches
the end of the span would simulate for hours, and a store filled before the
run cannot shorten it, since the block erases every word stored before its
first input (section 2.7). The run checks that the write and read burst
addresses on the AXI port equal those of axi.txt, in order, and that no
underrun or AXI error is set. In that time only branch 15 returns stored
words and every other word leaves as an erasure, so the decoded bytes are
zero. expected.txt holds them from the first frame that does not depend on
the words of unsettled fingers, and a word that leaves unerased when it
should be erased makes them differ. The run leaves unchecked whether the
branch 15 words that are read back reach the decoder (the bytes are zero
either way), the reads of branches 0 to 14, the ring wrap after 131,072
rows, the index wrap and every decoded frame at this setting.

No run checks a CONTROL.run stop or an ALIGN_SYMBOLS offset near the limits
of the follow, a FRAME_BYTES write that reaches the register in the cycle of
channel 0's block, or a DI_SHAPE change with run at 0, all of which section
2.10 gives a frame position for. No run checks the bytes after an
ALIGN_SYMBOLS write that is not a multiple of 64 symbols. A probe with
moves of -4,792 and +2,792 symbols, run on the patched RTL outside the run
list, saw the symbols that the combiner held at the write sent with the
data of symbols 8 later and 24 earlier (the move modulo 64), and the words
of symbols n0 + 22 to n0 + 29 and n0 to n0 + 23 summed with held entries
(section 2.6). After the forward move all four channels delivered two wrong
bytes that left after D + 130 symbols and before D + 161. A model of the
combiner's addressing over the 64 residues of a move, which matched the
RTL's soft words of three probe moves within 1 LSB, put every summed word
within n0 to n0 + 30, which gives the D + 161 symbols of section 5. The
generator cannot yet predict the held words of such a move, so no run of
the list checks that bound.

The frame position is also checked on the output stage alone by
tests/unit/frame_position_tb.sv (``make eco-frame-unit``). It feeds 1,200
blocks of four channels whose index starts at 0xFFC0, jumps by +1,024,
-32,000, +32,736 and -32,704 symbols and by +48,000, which the follow reads
as -17,536, wraps, and meets FRAME_BYTES
changes to 204, 3, 65,535, 1 and 188, and compares the start position of
every block with the rule of section 2.10. ``make eco-frame-unit-faults``
shows it failing on the output stage of release 1.1 and on a rule that
reads d without its sign.


11.2 Cases raised against the plan
----------------------------------

The four cases below were raised against the plan after its review. Each
has a rule in this specification and a run that covers it.

=================================  ===================================  ====================================================
Case                               Run                                  Rule
=================================  ===================================  ====================================================
No alignment of the counters       align                                ALIGN_SYMBOLS moves the aligned index, from which branch, byte and frame derive (section 5)
Strobes 3 cycles apart at a slip   dr1_offset (dr1_slow and dr1_fast)   Due chips queue for the 6-cycle spacing, two at most (section 2.3)
Delay with a free-running ADC      dr1_offset, dr1_dither               Bytes leave at ticks of the release position, which takes no timebase move (section 4.2)
AXI drain state at power-up        dr5_axi_reset, resets                axi_aresetn clears the AXI state, rst_core_n only starts the drain (section 6)
=================================  ===================================  ====================================================

11.3 Test vectors
-----------------

The generator model/generate.py writes each case to tests/cases/<case>/ from
fixed seeds, and ``python3 model/generate.py --all`` rebuilds them all. It
checks with the reference model that every expected byte decodes correctly
before it writes a case. Lines that begin with // are comments. The files are
listed below.

=============  ===================================================================
File           Contents
=============  ===================================================================
adc.hex        One sample per line, four hex digits QQII (two's complement)
registers.txt  Ring writes before traffic, "ADDR DATA" in hex, in order
writes.txt     Ring writes during traffic, "SAMPLE ADDR DATA", sent in order once sample SAMPLE has been presented, each after the previous response
expected.txt   Expected bytes, "CHANNEL BYTE FRAME" in hex, hex and 0 or 1, and after a move of the index a fourth number on the first checked byte of each channel: the bytes of that channel sent ahead of it since the move, in decimal
delay.txt      Reference instant (section 4.1) of each line of expected.txt, as the whole sample and the fraction in units of 2^-16 sample, in decimal
case.json      Sample count, ppm offset, core clock, fingers used, AXI latency, shape, model figures (moves and delay spread)
axi.txt        Store bursts of long_span in issue order, "W|R SYMBOL ADDRESS", the input symbol in decimal and the byte address in hex
=============  ===================================================================

The output before the deinterleaver and decoder have filled is not defined,
so the testbench compares each channel separately. It skips the channel's
bytes until one with out_frame set equals the channel's first expected byte
and is followed by its second, and from there every byte and out_frame must
equal expected.txt in order. Every frame begins with 0x47, the frame number
and the channel number, so a false start is not found by chance. Every
expected byte leaves before the last sample of adc.hex has been presented,
and a run fails if any is missing 20,000 core cycles after it. The AXI
latency "typical" is 40 cycles and "longest" is 512 cycles for writes and for
reads, as defined in section 2.7.

A 188-byte frame lasts 1,504 symbols, longer than a case, so a frame_wrap
case has no frame start near its first checked byte. Its case.json gives
"sync": "data", and the testbench then aligns each channel on its first four
expected bytes by channel and data alone. From there every byte and its
out_frame must equal expected.txt in order, the four aligning bytes
included. The checked bytes are a window from a fixed number of bytes before
the wrap to a fixed number after it (window_bytes in case.json). The
generator checks that the model decodes every one of them correctly and
that the first four occur once in the channel's payload. Each payload begins
with as many random bytes as put its sync bytes (0x47) where the frame
position marks frame starts. The model anchors every channel at the first
block that the decoder forms after the core reset, on the erasures that the
deinterleaver sends ahead of the first words. That block holds index
ALIGN_SYMBOLS - 34 - D at the earliest, with D the deinterleaver delay.

At an ALIGN_SYMBOLS write in traffic the model drops the words that the
deinterleaver holds, gives the 34 symbols that the combiner holds the new
index, and feeds D erasures ahead of them, so its first block after the
write falls where the first block after a core reset would. case.json of
such a case lists each move under index_moves with P, d, the sum P + d / 8
and the start position p0 of channel 0's first block after it. The generator
checks that every channel has a frame start among the checked bytes after
each move and that the first four of them occur once in its payload. It
refuses a checked move that is not a multiple of 64 symbols (see the open
point above).

The signal has a pilot on Walsh 0, the four data channels on Walsh 3, 21, 42
and 60, and six further codes of random traffic, all scrambled by the two PN
sequences. The paths have the gap-filler delays of each case, a triangular
chip pulse, a carrier offset of up to 250 Hz and white noise, and the ADC rate
offset is applied to the signal so that clk_adc stays at its nominal period.
The reference path of every case but one sits on a whole sample, so the
reference finger does not move unless the ADC rate is offset. In dr1_dither it
starts 0.48 sample off and drifts by 10^-6 sample per sample, so the 3:1 rule
may move the timebase either way. The length of each case that moves the
timebase is chosen so that a move falls among the symbols that release its
checked bytes, once in dr1_fast and dr1_dither and twice in dr1_slow. Cases
use fingers 0 to 4. The frame_wrap cases use 188 and 204-byte frames,
frame_change changes between the two in traffic, dr1_slow_s2 uses 16-byte
frames and every other case 4-byte frames. The first expected frame of a channel
starts at least 35 symbols (five constraint lengths of the code) after the
last finger has settled, so the comparison does not depend on what a finger
reads before its window has filled. The exact case dr3_short_span keeps the
decoder's errors, whose path metrics reach further back, and waits 64 symbols.
A case ends soon after two whole frames of every channel have left. The cases
therefore hold 37,376 to 58,112 samples (1.1 to 1.8 ms), and the run time goes
mostly to the pipeline delay of section 4.1. The runs whose check does not
depend on the branch count (rate98, the two dr1_offset cases, dr1_dither,
dr2_fullscale, dr4_enable and dr7_moves) use B = 2 and U = 1, whose delay is
46 symbols shorter than that of B = 4.
