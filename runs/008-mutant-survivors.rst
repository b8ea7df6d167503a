.. ----------------------------------------------------------------------------
.. 008-mutant-survivors.rst    Survivors of the run 6 mutant draw
.. ----------------------------------------------------------------------------

=======================
Mutant survivors
=======================

1. Result
=========

Run 6 caught 19 of the 30 mutants of the general draw and 13 of the 20 of
the control draw. The bench then compared only bytes that the model had
decoded without error, so anything that left the decoded bytes intact was
invisible: the loops of a single finger, the decoder's metrics at high SNR
and the high bits of the symbol index. Three checks were added, and the
draw was measured again on the RTL of run 6 with the sign-off command
(``--only bench,mutants``).

The figures before and after are listed below.

=========================  ===========  ===========  ==========
Figure                     Run 6        After        Limit
=========================  ===========  ===========  ==========
Mutants caught, all        19 of 30     25 of 30     26 of 30
Mutants caught, control    13 of 20     16 of 20     14 of 20
Bench, simulated time      37.9 ms      40.9 ms      \-
Bench, wall time           75 s         96 s         40 s
=========================  ===========  ===========  ==========

The draw is the same as in run 6. The stream runs now play the whole
stimulus and about 3,000 zero samples, which adds 8% of simulated time. The
wall time was measured while other builds loaded the machine, and runs that
did not change took 10 to 50% longer than in run 6, so most of the rise is
load. The sign-off run took 64 minutes at four cores.

2. Checks added
===============

The stream runs now let the stimulus run out into zero samples. A zero
pilot dump leaves the loop integral, the frequency word and the delay of
every finger unchanged, so after a few symbols of zeros these registers
stop moving and are compared with the model (``fingers.txt`` of each case).
The frequency word is the sum of every pilot error since the restart, so a
fault in any product, window, shift or NCO bit of a compared finger shows in
it. A finger switched off in traffic must still hold a word, and one never
switched on must read 0.

dr3_short_span runs at -7 dB with soft_shift 6. Its decoder makes errors on
every channel, and the expected bytes are the model's, errors included. Its
fingers are rewritten at symbols 8, 10 and 12 so that their loops restart
on a full window.

rate98 adds 0xDE80 to its ALIGN_SYMBOLS value. The offset is a multiple of
the block, branch and frame lengths, so the bytes do not change, and the
symbol index crosses 0xE000 in the middle of the compared bytes.

3. Survivors
============

Each survivor of run 6 is listed below with the reason it lived and the
run that now catches it. A dash marks one still open.

===  ==============================================  ============================================================  ===================
No.  Mutant                                          Why it lived                                                  Caught now by
===  ==============================================  ============================================================  ===================
0    finger_window, finger 4 far-line slot index     The far-line flag steers only prefetch and the victim slot,   \-
                                                     and with spare spine bandwidth a wrong flag costs a refetch,
                                                     never a missing line
3    viterbi_acs, butterfly 19 metric +1             At 8 dB the correct path led by far more than 1               dr3_short_span
11   carrier_loop, finger 4 kp shift bit 0 at 0      A loop gain of 2^-4 for 2^-5 leaves the decoded bits intact   rate98
15   deinterleaver_schedule, out_symbol bit 13       No case reached symbol 8,192                                  rate98
16   output_stage, release without block guard       Bytes 1 to 3 of a block leave at T+8, T+16 and T+24, so no    \-
                                                     release meets the next block's byte 0 in unbroken decoding
19   deinterleaver, request_written bit 8            The written-symbol lag stays under 256 symbols, also with     \-
                                                     16 branches (tried on dr2_fullscale)
20   viterbi_metrics, search pair bit 1 inverted     A wrong best state merges within the 64-step traceback at     dr3_short_span
                                                     high SNR
25   branch_metric, -8 taken as -5                   The combiner clips soft values to -7..+7, so a nibble of -8   \-
                                                     comes only from SDRAM data the block never wrote
26   adc_fifo, entry 7 gate stuck                    One sample in 16 is stale, and the decoder corrects it        rate98
27   nco, finger 4 phase bit 13 after restart        A phase offset of 2^-19 turn is inside the loop's noise       rate98
28   pn_generator, finger 2 state_q not reset        The first chip after any reset is chip 0 of a PN period,      \-
                                                     which loads the seed, so the reset value is never used
93   finger_correlator, finger 4 product enable      The other fingers carry the decode without finger 4           rate98
94   timebase, chip due with zero lead               Every chip is due one sample early, which moves every byte    \-
                                                     by about 3 core cycles but not the delay spread
98   carrier_loop, finger 4 cancel on disable        Clears the word only while the finger is off                  dr4_enable
100  axi_master, load after the last W beat          Changes axi_wdata only while axi_wvalid is low                \-
104  carrier_loop, finger 3 frequency every cycle    The word takes partial sums only inside the 4-cycle update,   \-
                                                     between chip strobes, and settles to the same value
106  viterbi_search, pair_first inverted             As mutant 20                                                  dr3_short_span
112  deinterleaver, copy_count bit 4 when idle       Matters only when the schedule interrupts a 16-word copy,     \-
                                                     which no case setting makes happen
===  ==============================================  ============================================================  ===================

4. Failed or not checked
========================

The sign-off command reported the following.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 2615 s
   FAIL  mutants      1 of 3 items passed, 3833 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         fail pending/control: nothing fails under the pending row
              demod:mutants:control: remove the row

The general draw stays one short of its limit, and the pending row of the
control draw is out of date. The draw will change with the RTL that follows
run 6, so both rows are to be set from the next whole run.

The model and the RTL differ in the loops of some fingers, so the delay and
frequency word are compared only for fingers that the model predicts. The
model keeps a finger's symbol count at 0 through a run of symbols with
missing samples, where the RTL restarts it at 1 after every such symbol as
the specification gives in section 2.5.7, so a finger whose delay spans
more than one symbol at the start of the stream counts one symbol more in
the RTL. The pilot dump of the symbol in which a finger or the timebase
moves also differs by a few units. Neither changes a decoded byte at the
cases' SNR, but both change the frequency word. With the model corrected,
every finger of every stream run could be compared.

Mutant 94 needs the absolute delay of section 4.1 to be checked rather
than reported. Mutants 0, 19 and 112 need case settings that load the
spine or the deinterleaver harder than any run of the 40 s budget does.
Mutants 25, 28, 100 and 104 change no output that the specification
defines.
