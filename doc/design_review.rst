=====================
demod Design Review
=====================

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
failing case worked through the plan, and the plan was fixed before the RTL
was written. Four further cases were raised against the fixed plan. The demod
Specification gives a rule for three of them and keeps the fourth as an open
point. Findings DR-13 to DR-20 came later, against the frozen design and its
layout, and run 13 is the whole sign-off run of the final layout. Each row names the test or
run that covers the finding, where bench runs are named as in the
specification's test plan.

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
