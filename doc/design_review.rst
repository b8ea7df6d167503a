=====================
demod Design Review
=====================

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
failing case worked through the plan, and the plan was fixed before the RTL
was written. Four further cases were raised against the fixed plan. The demod
Specification gives a rule for three of them and keeps the fourth as an open
point. Findings DR-13 to DR-20 came later, against the frozen design and its
layout, and run 13 is the whole sign-off run of the final layout. Release
1.2 adds two groups, listed in section 2: FP-1 to FP-8 against the frame
position change before its RTL was written, FP-9 from a probe of the
alignment on the patched RTL, and HR-1 to HR-5 from a read of
the release 1.1 hand-off as a chip team would read it. Release 1.3 adds
RR-1 to RR-5, listed in section 3, from a review of its changed plan (resets
sampled on their clocks, lost AXI bursts, ring node gap, PN period, release
tick and fit restart) by a reader who had no part in the changes. Release
1.4 adds LR-1 to LR-5, listed in section 4, from a review of its first RTL
for the bursts lost to axi_aresetn by a reader who had no part in it, who
simulated each case on the unit testbench of the deinterleaver. Release 1.5
adds WR-1 to WR-5, listed in section 5, from a review of its first RTL for
the second writes of lost bursts by a reader who had no part in it, who
simulated each case on a copy of that testbench. Each row names the test or
run that covers the finding, where bench runs are named as in the
specification's test plan.

1. Plan and release 1.1
=======================

The findings are listed below.

+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| Finding                | Failing case                                 | Severity | Fix or reason for none                       | Covered by             |
+========================+==============================================+==========+==============================================+========================+
| DR-1                   | A 2.5 ppm ADC offset makes every code loop   | High     | The timebase keeps a chip-timing accumulator | dr1_offset, workload   |
|                        | step the same way, and a finger at           |          | that the reference finger's code loop        |                        |
|                        | mid-window reaches an edge in 25 s (3 s at   |          | steers, and every schedule runs from it.     |                        |
|                        | 20 ppm).                                     |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-2                   | At 32 LSB RMS input one finger's product is  | High     | Each product is shifted by combiner_shift    | dr2_fullscale          |
|                        | about 950,000, 29 times the 16-bit entry, so |          | and every addition saturates. The widths are |                        |
|                        | soft-bit signs flip.                         |          | derived from a full-scale input.             |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-3                   | At a span of a few symbols every word waits  | High     | Every branch carries a common extra delay of | dr3_short_span         |
|                        | for a burst, and a prefetch before the write |          | 18 B symbols, reads wait for the write       |                        |
|                        | response returns the previous lap's data.    |          | response, and the shortest span is 18 B.     |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-4                   | A disabled finger stops the result chain,    | High     | The chain runs on the ungated clock with a   | dr4_enable             |
|                        | and a finger enabled or moved adds a partial |          | valid bit, results count only after 1 + 2^s  |                        |
|                        | symbol with a stale pilot estimate.          |          | whole symbols, and changes apply at symbol   |                        |
|                        |                                              |          | boundaries.                                  |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-5                   | A core reset at beat 3 of a write burst      | High     | The core reset first drains the AXI master,  | dr5_axi_reset          |
|                        | drops WVALID, and late R and B beats land in |          | which completes accepted bursts with WSTRB = |                        |
|                        | reset counters.                              |          | 0 and takes every response.                  |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-6                   | A ring reset one cycle after the request     | High     | Held address and data have no reset, the     | dr6_ring_reset         |
|                        | clears the address that the core samples, so |          | core acts on a synchronized rising request   |                        |
|                        | a wrong register is written.                 |          | only, and in-reset flags cross both ways.    |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-7                   | A +1 code-loop move at on-time sample 8M     | High     | Each finger holds three lines, fetches the   | dr7_moves              |
|                        | needs a line that a two-line window does not |          | lines its current position needs, and counts |                        |
|                        | hold.                                        |          | slots from each strobe.                      |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-8                   | 56% utilization of the 4,300 x 1,955 um      | High     | The outline is sized from the scan netlist's | Utilization script at  |
|                        | outline needs 25 um2 per instance, against   |          | cell area. The first full flow run gave a    | the floorplan          |
|                        | 1.15 to 1.38 mm2 of cells.                   |          | core of 3,845.6 x 1,689.1 um at 55.9%, as    |                        |
|                        |                                              |          | wide as the south macro row needs.           |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-9                   | 14 of 70 used port 0 pins of a 2 kB macro    | High     | Each macro sits at the x offset with the     | Rule report on the     |
|                        | lie on reserved met4 tracks, where no via    |          | fewest such pins, and a pin-access stub of   | routed database        |
|                        | can be drawn inside the pin.                 |          | at most 1 um is allowed there at a port 0    |                        |
|                        |                                              |          | pin or a tied-off pin.                       |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-10                  | Two full macro rows leave only about 230 of  | Medium   | The gaps of the two rows are aligned, and    | Rule report on the     |
|                        | 1,168 reserved tracks clear from edge to     |          | the LEF abstract lists the clear ranges.     | routed database        |
|                        | edge.                                        |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-11                  | The 0.04 ns slew limit on SRAM address and   | Medium   | wmask0 is tied high, strong drivers stand at | Sign-off electrical    |
|                        | control pins is met by no cell at ss, so 138 |          | the pins, and the pins are held to the SDC's | check                  |
|                        | pins fail.                                   |          | maximum transition.                          |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-12                  | clk1 and addr1 lie on the macro face that    | Medium   | The core stands five rows (13.6 um) inside   | Sign-off routing and   |
|                        | meets the die edge, and csb1 sits near the   |          | the die on the long edges, and the last      | LVS checks             |
|                        | far corner.                                  |          | macro of each row keeps an east gap.         |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| Counter alignment      | Nothing aligns the branch, byte and frame    | High     | ALIGN_SYMBOLS moves the aligned symbol       | align                  |
|                        | counters, so a stream that starts at         |          | index, from which all three derive, and      |                        |
|                        | interleaver branch 5 decodes as noise.       |          | firmware steps it until the transport stage  |                        |
|                        |                                              |          | finds sync.                                  |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| Strobes after a slip   | A one-sample timebase slip at a slow ADC     | High     | Due chips queue, each waits until 6 cycles   | dr1_offset (dr1_slow   |
|                        | clock brings two strobes about 3 cycles      |          | after the previous strobe, two wait at most, | and dr1_fast)          |
|                        | apart, inside the 6-cycle finger schedule.   |          | and a third sets strobe_overrun.             |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| Delay with a           | The timebase moves in whole samples, so each | Medium   | Bytes leave at ticks of a release position   | dr1_offset,            |
| free-running ADC       | move steps the delay by one ADC sample (3.17 |          | fitted to the reference path, which takes no | dr1_dither, delay      |
|                        | core cycles).                                |          | timebase move. The fast 20 ppm case still    | spread                 |
|                        |                                              |          | spreads by 2 cycles (open point).            |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| AXI drain state at     | A core reset drain cannot start from a       | High     | axi_aresetn, asserted with the SDRAM         | dr5_axi_reset, resets  |
| power-up               | random power-up state, because the counts of |          | controller's reset, clears the AXI state     |                        |
|                        | outstanding bursts are unknown.              |          | directly, and rst_core_n only starts the     |                        |
|                        |                                              |          | drain.                                       |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-13                  | Under a 20 ppm ADC offset each timebase move | High     | Bytes leave at ticks of a release position   | dr1_offset (slow and   |
|                        | steps the west-to-east delay by one ADC      |          | fitted to the reference path to a fraction   | fast) and dr1_dither,  |
|                        | sample, so dr1_fast spreads by 7 core cycles |          | of a sample, which takes no timebase move.   | each printing          |
|                        | against 1.                                   |          | The fit takes 5/4 of the discriminator,      | delay_spread_cycles    |
|                        |                                              |          | whose slope is about 0.8, and clamps its     | (run 11)               |
|                        |                                              |          | error to a quarter sample, so the estimates  |                        |
|                        |                                              |          | of a slip no longer drag it. Counting in     |                        |
|                        |                                              |          | whole cycles leaves a small chance of 2      |                        |
|                        |                                              |          | cycles in a given case (open point).         |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-14                  | The deinterleaver span reaches only 0.24 s   | High     | The unit delay widens to 13 bits, the rings  | dr3_short_span and     |
|                        | (8-bit unit delay, 4,096-row rings, 16-bit   |          | to 131,072 rows and the symbol index to 24   | long_span (run 9)      |
|                        | symbol index) against a multi-second store.  |          | bits, so the longest span is 7.68 s.         |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-15                  | The carrier loop's 6-cycle bound from pilot  | Medium   | Every finger counts its dump to write        | workload, against the  |
|                        | dump to NCO write is held by an assertion,   |          | cycles, CARRIER_CYCLES_MAX holds the         | 6-cycle goal (run 9)   |
|                        | and no run measures it.                      |          | largest, and the workload run prints it as   |                        |
|                        |                                              |          | FIGURE carrier_loop_cycles.                  |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-16                  | In shift, scan_en has a 16 ns budget against | Medium   | The tester drives the three clock pins and   | Sign-off crossings and |
|                        | each of three clocks, and its paths between  |          | scan_en from one 25 MHz clock, so the pairs  | constrained checks in  |
|                        | clocks are false paths with no bound.        |          | between clocks are bounded at the 40 ns      | shift (run 7, run 9)   |
|                        |                                              |          | shift period without clock latency.          |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-17                  | The clk_core insertion delay at ss is 5.65   | Medium   | A planned trunk reached 3.36 ns, but three   | Clock report and sign- |
|                        | ns in run 5 and 5.79 ns in run 6, over half  |          | attempts left the port registers' skew over  | off clocks check (run  |
|                        | the period, which costs OCV margin and hands |          | sign-off's limit, so the builder's tree      | 8, run 9)              |
|                        | the chip a late clock to balance.            |          | stays and the aim is open.                   |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-18                  | The floorplan still sized the outline from   | Medium   | The frozen die and core boxes are constants, | Floorplan stage and    |
|                        | the current netlist after the freeze, so a   |          | and the flow stops above 60% starting        | the die area goal (run |
|                        | later netlist change would move the frozen   |          | utilization.                                 | 9)                     |
|                        | die.                                         |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-19                  | The SRAM port 1 tie-off nets run round a     | Medium   | Tie rows at each macro's far corner hold a   | Sign-off electrical    |
|                        | macro face and miss the 0.75 ns transition   |          | tie cell for each pin group, and every other | check at ss (run 7,    |
|                        | limit at ss (0.82 ns on V0).                 |          | constant load gets its own tie cell before   | run 9)                 |
|                        |                                              |          | placement.                                   |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| DR-20                  | The tie cells of the tie rows stood in wells | Medium   | The tie cells abut their row's first tap and | Sign-off lvs and drc   |
|                        | of their own with no tap, so lvs found VPWR  |          | share its well, and they keep no padding     | (run 10)               |
|                        | in 17 pieces, and one-site gaps broke        |          | there.                                       |                        |
|                        | nwell.2a (21 markers, run 9).                |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+

2. Release 1.2
==============

The frame position change (specification section 2.10) was given, before
its RTL was written, to a reader who had only the specification and the
change, and who worked the cases of FRAME_BYTES writes, ALIGN_SYMBOLS moves,
resets, restarts, run stops, dropped and held bytes through it. The hand-off
of release 1.1 was read as a chip team would read it. The findings of both
are listed below.

+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| Finding                | Failing case                                 | Severity | Fix or reason for none                       | Covered by             |
+========================+==============================================+==========+==============================================+========================+
| FP-1                   | FRAME_BYTES changes from 188 to 204 after    | High     | FRAME_BYTES is taken once per soft word at   | frame-position unit    |
|                        | channel 0's block and before channel 1's at  |          | channel 0's block and serves all four        | test; frame_change run |
|                        | index 0xFFE0. Channels 1 to 3 anchor there   |          | blocks, so every channel anchors at the same | (see section 11.1 of   |
|                        | and channel 0 after the wrap, 32 bytes apart |          | index.                                       | the specification)     |
|                        | for good.                                    |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| FP-2                   | After a core reset at the reset              | Medium   | An anchor reads bits 15:0 as a signed index, | frame_wrap             |
|                        | deinterleaver shape the first block starts   |          | as a follow from P = 0 and E = 0, and the    | (frame_wrap_204        |
|                        | at index 0xFFFFC0, and an anchor from S div  |          | specification and interface give the anchor- | anchors at a negative  |
|                        | 8 puts out_frame 108 bytes off after the     |          | and-count rule in place of (index div 8) mod | index); unit test      |
|                        | next wrap.                                   |          | FRAME_BYTES.                                 |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| FP-3                   | FRAME_BYTES 188 to 204 and back re-anchors   | Low      | Firmware repeats the last alignment step     | None; a rule for       |
|                        | and moves the frame phase by 108 bytes for   |          | after any FRAME_BYTES change (specification  | firmware               |
|                        | each wrap since the last anchor.             |          | section 2.10, interface 3.2).                |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| FP-4                   | A CONTROL.run stop of 32,673 symbols or      | Low      | The specification states the exact range of  | Unit test (jumps of    |
|                        | more, or an ALIGN_SYMBOLS offset of +32,767, |          | the follow (S - E from -32,768 to +32,736)   | +32,736 and -32,704);  |
|                        | wraps the 16-bit difference and moves        |          | and the stop limit of 32,640 symbols.        | no bench run stops     |
|                        | out_frame by 80 bytes at 188.                |          |                                              | CONTROL.run            |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| FP-5                   | A DI_SHAPE change with run at 0 moves the    | Low      | Listed with the breaks that keep the frame   | None; model only       |
|                        | decoder's index by the change of D, and a    |          | phase only below 32,640 symbols.             |                        |
|                        | change of 98,280 symbols moves the frame     |          |                                              |                        |
|                        | phase.                                       |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| FP-6                   | At FRAME_BYTES 65,535, P = 65,000 plus r =   | Low      | P plus or minus r is a 17-bit signed sum     | Unit test at 65,535    |
|                        | 4,000 wraps a 16-bit sum and gives 3,464 for |          | before the correction.                       |                        |
|                        | 3,465.                                       |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| FP-7                   | Every case used 4-byte frames, which divide  | Medium   | Cases at 188 and 204 bytes cross the wrap of | frame_wrap, which      |
|                        | 8,192, so an output stage left at release    |          | bits 15:0 and of the 24-bit index.           | fails on release 1.1   |
|                        | 1.1 passed the whole test plan.              |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| FP-8                   | No outcome was given for a FRAME_BYTES write | Low      | The value seen at channel 0's block serves   | frame_change run; unit |
|                        | that meets the four blocks of a soft word.   |          | the whole soft word (interface section 4.1). | test                   |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| FP-9                   | An ALIGN_SYMBOLS move of +2,792 symbols, not | Medium   | Section 5 asks for D + 161 symbols after a   | Probe runs outside the |
|                        | a multiple of 64, gave two wrong bytes on    |          | move off 64 and section 2.6 states the       | run list; no run of    |
|                        | every channel after the D + 130 symbols that |          | summed entries. Addressing the buffer by a   | the list checks it     |
|                        | section 5 called valid, because held         |          | count that no write moves would keep D +     |                        |
|                        | combiner entries were summed into new        |          | 130, and needs another ECO round.            |                        |
|                        | symbols.                                     |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| HR-1                   | The hand-off SDCs sourced the sign-off       | High     | Six self-contained views, one for each mode  | make handoff-check in  |
|                        | environment's helper by an absolute path of  |          | and corner, with every port budget resolved  | a plain timer session; |
|                        | the build machine, so a chip team could not  |          | against its reference register as signed     | handoff-check-faults   |
|                        | read them.                                   |          | off.                                         | catches a view that    |
|                        |                                              |          |                                              | still sources the      |
|                        |                                              |          |                                              | helper                 |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| HR-2                   | The SRAM data, select and write-enable       | Medium   | The ECO's SRAM views put the aim on those    | make sram-slew on the  |
|                        | inputs reached 0.659 ns at ss (367 of 512    |          | inputs, and its repair gives each pin a      | ECO layout             |
|                        | pins over the flow's 0.20 ns aim), beyond    |          | driver; the specification marks SRAM pin     |                        |
|                        | the Liberty tables.                          |          | timing as an extrapolated estimate.          |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| HR-3                   | The README quoted 58.3% starting utilization | Low      | The README gives 55.9% at the freeze (run    | README                 |
|                        | against the 56% target without saying where  |          | 6), 58.3% of the frozen core after the post- |                        |
|                        | the cells came from.                         |          | freeze changes (run 11), and the growth by   |                        |
|                        |                                              |          | unit.                                        |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| HR-4                   | runs/signoff.csv gives 80,778 excepted of    | Low      | The specification's constraints section      | Specification section  |
|                        | 105,663 timed endpoints, which reads like    |          | names the exceptions that reach them and     | 9                      |
|                        | untimed logic.                               |          | what still times them.                       |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| HR-5                   | The committed LEF and Liberty views were not | Medium   | The ECO configuration lists them, since the  | Sign-off rebuilt check |
|                        | listed under rebuilt, so nothing compared    |          | committed views now come from the ECO        | of demod_eco           |
|                        | them with the views just built.              |          | layout.                                      |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+

3. Release 1.3
==============

The findings against the release 1.3 changes are listed below.

+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| Finding                | Failing case                                 | Severity | Fix or reason for none                       | Covered by             |
+========================+==============================================+==========+==============================================+========================+
| RR-1                   | A PN_PERIOD write of 64 at chip 101 takes    | Medium   | The new period is taken at the next chip 0,  | pn_period unit test,   |
|                        | effect at once, so chip 0 falls at           |          | and from the first chip after reset          | write at chip 101      |
|                        | chip_in_symbol 38 for good and the fingers   |          | (specification section 2.3).                 |                        |
|                        | dump 38 chips off the timebase's symbol.     |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| RR-2                   | A write burst started on the first clk_core  | Medium   | A burst started on that edge is not passed   | Traced through the     |
|                        | edge after axi_aresetn rises reaches the     |          | to the master and is recorded as lost, and   | RTL; no test starts a  |
|                        | SDRAM, but the deinterleaver's queue is      |          | section 2.7 lists it with the bursts lost to | burst on that edge     |
|                        | flushed on that edge, so its response is     |          | the reset.                                   |                        |
|                        | ignored and its words leave as erasures.     |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| RR-3                   | During rst_adc_n alone the read side's       | Low      | None. Firmware must search again after       | None                   |
|                        | synchronizers can see the write pointer      |          | rst_adc_n, and section 6.1 states that up to |                        |
|                        | return to 0 an edge before the read side's   |          | 16 stale samples can be emitted.             |                        |
|                        | reset, so stale samples are emitted and      |          |                                              |                        |
|                        | STATUS.fifo_overflow can be set.             |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| RR-4                   | PN_PERIOD values from 2049 to 4095 wrap at   | Low      | The Ports document and section 2.3 state     | None                   |
|                        | 2048, because the chip index has 11 bits,    |          | that values above 2048 act as 2048.          |                        |
|                        | where the stated rounding gives 3072 for     |          |                                              |                        |
|                        | 0xC00.                                       |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+
| RR-5                   | The text said that the delay moves at the    | Low      | Sections 2.3 and 4.1 and the Ports document  | timebase_reference     |
|                        | first estimate of a new reference by the     |          | give the change at the write.                | unit test              |
|                        | difference between the paths, where the      |          |                                              |                        |
|                        | release tick moves by about one sample then  |          |                                              |                        |
|                        | and the delay changes at the write.          |          |                                              |                        |
+------------------------+----------------------------------------------+----------+----------------------------------------------+------------------------+

4. Release 1.4
==============

The findings against the first release 1.4 RTL are listed below. Each was
simulated on the unit testbench of the deinterleaver, and the RTL carries
each fix.

+------------------------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| Finding                | Failing case                                 | Severity | Fix or reason for none                       | Covered by               |
+========================+==============================================+==========+==============================================+==========================+
| LR-1                   | Seven resets 64 symbols apart at B = 4, U =  | Medium   | A range retires when a branch 0 request      | deinterleaver_reset_run, |
|                        | 8, each while a write waits. The branch 0    |          | beyond it reaches the head of the request    | a unit test              |
|                        | requests of lost bursts are dropped, which   |          | queue, read or dropped, because every        |                          |
|                        | did not retire a range, so all four ranges   |          | request behind it is newer.                  |                          |
|                        | stay held and the fifth reset joins the      |          |                                              |                          |
|                        | newest one, erasing burst 0x001801c0, which  |          |                                              |                          |
|                        | was acknowledged between the fourth and      |          |                                              |                          |
|                        | fifth resets.                                |          |                                              |                          |
+------------------------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| LR-2                   | Seven resets 256 symbols apart at B = 16, U  | Medium   | Mended in release 1.5, which keeps no        | The unit test of seven   |
|                        | = 8 (span 2,208 symbols) need more than four |          | ranges. The lost bursts are written again    | resets at 16 branches    |
|                        | ranges at once, and 39 acknowledged bursts   |          | with a word that is read back as an erasure  |                          |
|                        | leave as erasures.                           |          | (section 5).                                 |                          |
+------------------------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| LR-3                   | The join test subtracted written_symbol from | Medium   | The join test is a flag set by an            | Sign-off setup of the    |
|                        | the newest range behind a priority mux, and  |          | acknowledgement and cleared by a capture,    | release 1.4 layout       |
|                        | the retirement ran from the read pop into    |          | and the retirement starts from a flop.       |                          |
|                        | about 200 range flops. A synthesis of the    |          |                                              |                          |
|                        | unit put the range flops at -0.86 ns, and    |          |                                              |                          |
|                        | that of the block at -2.2 ns before repair.  |          |                                              |                          |
+------------------------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| LR-4                   | An ALIGN_SYMBOLS move of -1,000 symbols at B | Low      | A write started in the cycle of a restart    | deinterleaver_restart, a |
|                        | = 16 takes effect in the cycle of a write    |          | records no loss in the new stream.           | unit test                |
|                        | start while axi_aresetn is asserted. The     |          |                                              |                          |
|                        | next cycle records an unbounded lost range   |          |                                              |                          |
|                        | at the old stamp, and 37 requests and 583    |          |                                              |                          |
|                        | words of the new stream are lost (release    |          |                                              |                          |
|                        | 1.3 too).                                    |          |                                              |                          |
+------------------------+----------------------------------------------+----------+----------------------------------------------+--------------------------+
| LR-5                   | The guard that keeps a range from retiring   | Low      | Kept, because retirement at the queue head   | Traced through the RTL   |
|                        | in the cycle that a capture joins it could   |          | can now meet a capture in the same cycle     |                          |
|                        | never act while retirement followed the read |          | when write responses stop for longer than    |                          |
|                        | pop.                                         |          | the branch 0 delay.                          |                          |
+------------------------+----------------------------------------------+----------+----------------------------------------------+--------------------------+

5. Release 1.5
==============

The findings against the first release 1.5 RTL are listed below. Each was
simulated on a copy of the unit testbench of the deinterleaver with added
monitors and reset timings (877 cases in all), and the cases of WR-1 to
WR-3 were simulated again on the final RTL.

+------------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
| Finding                | Failing case                                 | Severity | Fix or reason for none                       | Covered by                       |
+========================+==============================================+==========+==============================================+==================================+
| WR-1                   | Three resets 4 symbols apart at B = 16, U =  | High     | Every push into a full pending queue pushes  | deinterleaver_reset_crowded_16,  |
|                        | 8. A burst that reaches the full pending     |          | the oldest burst out as lost a cycle ahead,  | a unit test                      |
|                        | queue just after a repair, or while the      |          | whatever the repair and the reset, and the   |                                  |
|                        | reset is asserted, is dropped without a      |          | copy of that burst is abandoned. It is then  |                                  |
|                        | record, is never written, and its previous   |          | written again with the lost word.            |                                  |
|                        | contents are decoded (64 wrong words, and    |          |                                              |                                  |
|                        | one burst at 406-cycle symbols and 512-cycle |          |                                              |                                  |
|                        | latency).                                    |          |                                              |                                  |
+------------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
| WR-2                   | A symbol index jump of -1,000 at B = 16 in   | Medium   | A restart spoils the copy under way, as the  | The review's cases on            |
|                        | the middle of a repair copy, then a reset.   |          | AXI reset does.                              | the final RTL, no unit           |
|                        | The copy still starts and is counted in the  |          |                                              | test                             |
|                        | new stream, the next reset begins a repair   |          |                                              |                                  |
|                        | range in the old stream that never ends, and |          |                                              |                                  |
|                        | every new burst is lost.                     |          |                                              |                                  |
+------------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
| WR-3                   | Two restarts one symbol apart while writes   | Medium   | The stream epoch of every queue entry has    | The review's cases on            |
|                        | are open, then a reset. The one-bit epoch    |          | two bits, enough for four streams, and a     | the final RTL, no unit           |
|                        | aliases, old acknowledgements count as new,  |          | restart comes at most once a symbol.         | test                             |
|                        | and the repair range never ends.             |          |                                              |                                  |
+------------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
| WR-4                   | A reset asserted just before the edge that   | Low      | None in the RTL, which does the same as      | Specification, section           |
|                        | pops a read request. The read leaves the     |          | release 1.4. The pop is gated by the         | 2.7                              |
|                        | queue on the first edge of the assertion and |          | registered reset to keep the AXI input       |                                  |
|                        | is lost, so the 16 words of a burst          |          | budget off the queue logic, and the          |                                  |
|                        | acknowledged between two resets leave as     |          | specification states the loss.               |                                  |
|                        | erasures with the flag.                      |          |                                              |                                  |
+------------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
| WR-5                   | A reset of one cycle, against the stated     | Low      | None, outside the stated minimum.            | None                             |
|                        | minimum of three, lets a read start while    |          |                                              |                                  |
|                        | its destination entry is flushed, and reads  |          |                                              |                                  |
|                        | land one slot off.                           |          |                                              |                                  |
+------------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+
