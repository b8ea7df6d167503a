.. ----------------------------------------------------------------------------
.. integration.rst    Integration notes of the demod block
.. ----------------------------------------------------------------------------

=============================
demod Integration Notes
=============================

1. Block
========

The demod block is the S-DMB (System E) CDM demodulator core, delivered as one
flat hardened macro in sky130hd with eleven SRAM macros of the kit inside it.
ADC samples enter on the west edge and decoded bytes leave on the east edge.
The AXI4 master to the SDRAM controller sits on the north edge, and the
register ring, the test ports, clk_core, clk_ring and their resets are on the
south edge. What the block does is given in the demod Specification, and its
ports and registers in the demod Ports, Ring Packets and Registers document.

The figures that depend on the layout are taken from run 11, the final
layout, and from the sign-off run made on it, unless a section names
another run. Runs 12 and 13 rebuilt the same layout, with an identical
final DEF, and their figures of timing, clocks and rules equal those of run
11. The port timing tables of section 4 are those of earlier runs, as named
there. Release 1.1 is signed off by run 13 (and again by run 15), and the
open items are listed in section 13. Release 1.2 is an ECO of that layout
(section 1.1), signed off by run 19 at both levels. Releases 1.3 to 1.5
are new layouts of the patched RTL with the pins and outline of release 1.1
(section 1.2). Release 1.5 is signed off by run 23, which passed every
sign-off check and project script at both levels. The physical figures are
listed below.

====================================  ==============================================
Item                                  Value
====================================  ==============================================
Die                                   3,870.44 x 1,716.32 um (6.643 mm2), frozen
Core                                  3,845.60 x 1,689.12 um
Signal routing                        met1 to met4
Supply straps and pins                met5
Signal pins                           386, on met2 (north, south) and met3 (west, east)
Placed cells, utilization             102,003, 58.4% (run 6)
Standard cell area                    1.077 mm2 (run 6)
SRAM area                             2.661 mm2
Corners                               ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
====================================  ==============================================


1.1 Release 1.2
---------------

Release 1.2 is a functional ECO on the routed layout of release 1.1, and
the chip keeps the abstract it holds. The sign-off's frozen check holds the
ECO layout to the ports, pin shapes, pin order and outline of release 1.1,
so the LEF abstract, the pin list of section 4 and the keep-outs of section
9 are unchanged. The timing models and SDC views are rebuilt from the ECO
layout and replace those of release 1.1. What changes for the chip is
listed below.

* out_frame marks the first byte of every frame at any FRAME_BYTES from 1
  to 65,535, across every wrap of the symbol index. Each channel counts its
  bytes modulo FRAME_BYTES and follows the index across breaks (demod
  Specification, section 2.10). Release 1.1 lost the frame phase every
  65,536 symbols (0.26 s) unless FRAME_BYTES divided 8,192, which 188 and
  204 do not.
* FRAME_BYTES is taken once per soft word, at channel 0's block, so all
  four channels change frame length together. A FRAME_BYTES change takes
  the frame phase afresh from the index, and firmware repeats the last step
  of the alignment (demod Specification, section 5) after it, as after a
  CONTROL.run stop of more than 32,640 symbols (0.127 s) or a deinterleaver
  delay changed by that much.
* Firmware waits D + 161 symbols after each ALIGN_SYMBOLS step of the
  alignment search, in place of the D + 130 that release 1.1 stated. The
  logic is that of release 1.1, whose combiner sums up to 30 held entries
  into the first symbols after a move that is not a multiple of 64
  symbols (demod Specification, sections 2.6 and 5).
* The SRAM data, select and write-enable inputs have drivers beside the
  macros, so that their input slew meets the flow's 0.20 ns aim (section
  10).
* The hand-off SDC views are self-contained, one for each mode and corner
  (section 12).



1.2 Releases 1.3 to 1.5
-----------------------

Releases 1.3 to 1.5 are laid out anew from their patched RTL with the
pins, pin order and outline of release 1.1, held by the sign-off's frozen
check, so the LEF abstract, the pin list of section 4 and the keep-outs of
section 9 are unchanged. The timing models and SDC views are rebuilt from
the release 1.5 layout and replace those of the earlier releases. Release
1.5 differs from release 1.3 for the chip in one point. A write burst
acknowledged between two axi_aresetn assertions is read and decoded, and
only the bursts in flight at each assertion leave as erasures, however many
assertions fall within one deinterleaver span. After each release of
axi_aresetn the block writes the bursts that it lost again, ahead of newer
bursts, with 0x8888888888888888 in every beat, so the SDRAM controller sees
each lost burst written a second time after the assertion (demod Interface,
section 1.4, and Specification, section 2.7). What changed for the chip from
release 1.2 is listed below.

* rst_core_n, rst_adc_n and rst_ring_n are sampled on their own clocks for
  assertion as well as release, so each domain enters reset a few edges
  after the pin (demod Specification, section 6.1), its clock must run while
  the reset is asserted, and rst_core_n must be held for 14 clk_core cycles.
* axi_aresetn must be asserted and released synchronously to clk_core
  within the AXI input budget. AWVALID, WVALID and ARVALID fall at once,
  and the rest of the AXI master clears on the first edge at which it is
  low. Bursts in flight at an AXI reset leave as erasures with
  deint_underrun set.
* out_valid and out_frame, like every other output, change only just after
  a clock edge, also when a reset asserts.
* Two ring packets always leave at least one idle cycle apart, and a run
  passing when the node leaves reset is dropped.
* PN_PERIOD is used rounded down to whole symbols, from the next chip 0.
* The release tick follows the release position alone, and a change of
  TIMING.ref_finger moves the delay at the write.

2. Clocks
=========

2.1 Clock pins
--------------

The three clocks are mutually asynchronous. No path is timed between them, and
each crossing is bounded to one core period without clock latency. The clock
pins are listed below.

==========  =====  ==========  ===========  ==========
Pin         Edge   Period      Frequency    Registers
==========  =====  ==========  ===========  ==========
clk_core    south  9.615 ns    104 MHz      19,404
clk_adc     west   30.517 ns   32.768 MHz   279
clk_ring    south  40.0 ns     25 MHz       189
==========  =====  ==========  ===========  ==========

Each SRAM takes its clock from a separate buffer, which the tree balances with
the register clock pins. The clock gates are not counted as registers.

2.2 Insertion delay and skew
----------------------------

The insertion delay from each clock pin to the register and SRAM clock pins
of run 11 is listed below, in ns, from the clock report of the final layout
with extracted parasitics. They are late arrivals under the functional
constraints, derates included, while the Liberty views of section 12 give the
insertion delay without derates. The clk_core figures count its registers
and the eleven SRAM clock pins (19,418 sinks). The shift mode has the same
trees and the same figures.

==========  ============  =====  =====  =====  =====  ==========
Clock       Corner        Min    Mean   Max    Skew   Tree slew
==========  ============  =====  =====  =====  =====  ==========
clk_core    ss_100C_1v60  5.496  6.342  6.505  1.009  0.217
clk_core    tt_025C_1v80  3.002  3.466  3.557  0.555  0.130
clk_core    ff_n40C_1v95  1.996  2.306  2.367  0.371  0.095
clk_adc     ss_100C_1v60  2.328  2.411  2.430  0.102  0.191
clk_adc     tt_025C_1v80  1.281  1.313  1.330  0.050  0.117
clk_adc     ff_n40C_1v95  0.853  0.874  0.886  0.033  0.086
clk_ring    ss_100C_1v60  2.871  2.883  2.893  0.022  0.243
clk_ring    tt_025C_1v80  1.567  1.574  1.586  0.019  0.145
clk_ring    ff_n40C_1v95  1.040  1.048  1.061  0.021  0.106
==========  ============  =====  =====  =====  =====  ==========

On the release 1.5 layout (run 23) clk_core reaches its sinks at ss from
5.254 to 6.248 ns (mean 6.034 ns, skew 0.994 ns, tree slew 0.211 ns), clk_adc
at 2.517 to 2.595 ns and clk_ring at 2.223 to 2.254 ns. On the ECO layout of
release 1.2 (run 19) clk_adc and clk_ring are
unchanged, and clk_core reaches its sinks at ss from 5.496 to 6.963 ns
(mean 6.387 ns, skew 1.468 ns, tree slew 0.245 ns), at tt from 3.002 to
3.815 ns and at ff from 1.996 to 2.535 ns. The output stage's new
registers hang on leaves, branches, two root buffers and a feed buffer of
their own below the block clock gate, and their paths to and from the
release's registers are timed in sign-off with these arrivals.

The minimum of clk_core at every corner is the core reset release register
(u_reset_control.core_release), which is clocked early on purpose so that the
release reaches all units within the period. The skew of clk_core therefore
includes it. The tree slew is the worst slew at any pin of the tree. Both SDC
files hold every tree pin to 0.25 ns, which the slow corner binds, and no
pin of run 11 is over that limit. The ECO stage repairs the clock-tree slew
together with transition, setup and hold.

The sign-off of run 9 extracts the layout on its own and times it a little
earlier. Its mean over the rising-edge register clock pins alone, without
SRAMs and clock gates, is the mean that the port budgets use (section 2.3). It
is listed below in ns.

==========  ============  ============  ============
Clock       ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
==========  ============  ============  ============
clk_core    6.094         3.382         2.254
clk_adc     2.771         1.533         1.027
clk_ring    2.468         1.364         0.912
==========  ============  ============  ============

The insertion delay of clk_core at ss is over the aim of 3.5 ns (section 13).
The tree is the one that the clock tree builder makes from the pin, because a
planned trunk that met the aim spread the port registers' clocks beyond the
sign-off limit.

2.3 Mean-arrival convention
---------------------------

The port budgets in section 4 count from the mean clock arrival at the block's
registers, not from the clock pin. The mean is taken at each corner over the
rising-edge register clock pins of the port's clock, without SRAMs and clock
gates. The constraints name the register nearest that mean as the reference
pin of each port delay, so the budget moves with the tree. For example, an AXI
input with a 5.3 ns budget must reach its pin no later than 5.3 ns after the
clk_core edge reaches the block's registers on average, that is, after the
edge at the clk_core pin plus the mean insertion delay of section 2.2 at the
same corner. The share of the period left inside the block is derived in the
demod Specification, section 9.

2.4 Balance at chip level
-------------------------

The chip clocks the registers that exchange data with the block at the block's
mean arrival. The chip's tree must therefore reach those registers later than
it reaches the block's clock pin by the mean insertion delay of section 2.2.
The block's insertion delay at ss is 2.7 times that at ff, so a tree balanced
at one corner is off at the others. The port paths must be closed at all three
corners against the Liberty views of section 12, which carry the insertion
delays. The three clocks need no balance between them in functional operation.


3. Resets
=========

3.1 Power-on order
------------------

All resets are active low. rst_core_n, rst_adc_n and rst_ring_n may be
asserted and released at any time. Each is sampled by a two-stage
synchronizer of every domain that it resets, for assertion as for release,
so the block acts on it only just after a rising edge of the domain's clock,
and the clocks must run while it is asserted. axi_aresetn must be asserted
and released just after a rising edge of clk_core, within the AXI input
budget of section 4.3. It clears the AXI valids at once and the rest of the
AXI master on the first clk_core edge at which it is low. The edges on which
each part of the block enters reset and the effect of each reset alone are
given in the demod Specification, section 6.1.

The power-on order below is the one that the testbench uses.

1. Assert all four resets at power-up, with axi_aresetn asserted together
   with the SDRAM controller's reset, and start the three clocks. Only
   axi_aresetn brings the AXI master to a known state, and the drain that
   rst_core_n starts needs that state.
2. Release axi_aresetn just after a rising edge of clk_core. Its recovery and
   removal are timed as an AXI input (section 4.3).
3. Release rst_core_n and rst_ring_n. The core logic leaves reset on the
   fourth rising edge of clk_core after rst_core_n rises. Until then the ring
   node answers each access with core_reset set, so firmware reads ID until
   the status is 0.
4. Write the registers over the ring while rst_adc_n is still low.
5. Release rst_adc_n last. Sample 0 is then the sample present at the third
   rising edge of clk_adc after the release.

Later in operation each reset may be asserted alone, axi_aresetn just after
a rising edge of clk_core. A core reset first drains the AXI master, which
holds the core in reset for up to 523 core cycles after the pin falls when
the SDRAM answers at the longest latency of section 5.

3.2 Minimum lengths
-------------------

Each reset must be held long enough for its own synchronizer to take it, for
the synchronizers on the far side to see it and for the handshake legs that
it clears to return. The minimum
lengths at the pin are listed below, and their derivation is in the demod
Specification, section 6.2.

============  ================================
Reset         Minimum at the pin
============  ================================
rst_adc_n     3 clk_adc cycles (92 ns)
rst_ring_n    3 clk_ring cycles (120 ns)
rst_core_n    14 clk_core cycles (135 ns)
axi_aresetn   3 clk_core cycles
============  ================================


4. Port Timing
==============

The budgets below are delays outside the block, counted from the mean arrival
of section 2.3. An input must arrive no later than its maximum after that edge
and may change at the edge itself (minimum 0 ns). For an output the maximum is
the time that the chip needs from the block's pin to its capturing register,
setup included, and the output holds its value at least until the edge. This
also holds when rst_core_n or rst_ring_n is asserted, because the block acts
on them only just after an edge. out_valid and out_frame fall just after the
fourth clk_core edge after rst_core_n falls, and ring_out_valid just after the
second clk_ring edge after rst_ring_n falls (demod Specification, section
6.1). axi_aresetn clears the AXI valids directly, in the clk_core cycle in
which it is asserted, while the SDRAM controller is in reset with it. Timing
assumes a sky130_fd_sc_hd__buf_4 driving each input, clocks included, and 20
fF on each port. The slacks are the worst of each group in the sign-off of run
9, setup at ss_100C_1v60 and hold at ff_n40C_1v95, in functional mode.

Pin positions are given here by stretch of edge, and in full in the LEF
abstract. Each bus keeps its bits together and in order. The west, east and
north pins have moved since run 6.

4.1 West edge
-------------

The west pins lie on met3 at the die edge, between y = 1,202.58 and 1,266.50
um. Their timing is listed below.

============  ===  =======  ========  ========  ===========  ==========
Ports         Dir  Clock    Max (ns)  Min (ns)  Setup slack  Hold slack
============  ===  =======  ========  ========  ===========  ==========
adc_i, adc_q  in   clk_adc  12.0      0.0       +16.171      +0.109
rst_adc_n     in   none     9.615     none      +7.565       none
clk_adc       in   clock
============  ===  =======  ========  ========  ===========  ==========

The three domain resets carry no port budget. In functional mode each
reaches only the first stage of its synchronizers, is bounded to 9.615 ns
from its pin without clock latency and has no hold check, so the chip may
drive it from any clock. The reset slacks in the tables of this section and
of section 4.4 are those of run 9, measured to the clear pins of both
synchronizer stages, and have not been measured again for this release.

4.2 East edge
-------------

The east pins lie on met3 at the die edge, between y = 1,080.18 and 1,096.50
um. Their timing is listed below.

===========================================  ===  ========  ========  ========  ===========  ==========
Ports                                        Dir  Clock     Max (ns)  Min (ns)  Setup slack  Hold slack
===========================================  ===  ========  ========  ========  ===========  ==========
out_data, out_channel, out_frame, out_valid  out  clk_core  4.3       0.0       +3.117       +0.401
out_ready                                    in   clk_core  4.3       0.0       +0.719       +0.233
===========================================  ===  ========  ========  ========  ===========  ==========

4.3 North edge
--------------

The AXI pins lie on met2 at the die edge, between x = 2,025.15 and 2,369.23
um. Their timing is listed below.

===================================================  ===  ========  ========  ========  ===========  ==========
Ports                                                Dir  Clock     Max (ns)  Min (ns)  Setup slack  Hold slack
===================================================  ===  ========  ========  ========  ===========  ==========
AW, W and AR channels, axi_bready, axi_rready        out  clk_core  5.3       0.0       +1.124       +0.432
axi_awready, axi_wready, axi_arready, B, R channels  in   clk_core  5.3       0.0       +0.372       +0.209
axi_aresetn                                          in   clk_core  5.3       0.0       +0.169       +0.292
===================================================  ===  ========  ========  ========  ===========  ==========

The worst input is axi_wready and the worst output is axi_araddr[9]. For
axi_aresetn the slacks are those of its recovery and removal checks. The
chip asserts and releases axi_aresetn within the input budget of this
table (section 3.1).

4.4 South edge
--------------

The south pins lie on met2 at the die edge, between x = 1,499.83 and 1,693.95
um. The scan chain ports stand to the west, then the clocks, the test controls
and the core and ring resets, and the ring ports to the east. Their timing in
functional mode is listed below.

=============================  ====  =========  ========  ========  ===========  ==========
Ports                          Dir   Clock      Max (ns)  Min (ns)  Setup slack  Hold slack
=============================  ====  =========  ========  ========  ===========  ==========
ring_in_valid, ring_in_data    in    clk_ring   16.0      0.0       +16.937      +0.490
ring_out_valid, ring_out_data  out   clk_ring   16.0      0.0       +20.865      +0.559
rst_core_n                     in    none       9.615     none      +1.059       none
rst_ring_n                     in    none       9.615     none      +8.409       none
scan_in[0], scan_out[0]        both  clk_adc    12.207    0.0
scan_in[1], scan_out[1]        both  clk_ring   16.0      0.0
scan_in[15:2], scan_out[15:2]  both  clk_core   3.846     0.0
scan_en, scan_mode             in    all three  40%       0.0
clk_core, clk_ring             in    clock
=============================  ====  =========  ========  ========  ===========  ==========

The test ports have 40% of their clock's period in functional mode, and the
worst of them in run 9 are +1.900 ns (setup, scan_out) and +0.177 ns (hold,
scan_in). scan_en and scan_mode are held at 0 in functional operation. Shift
timing is given in section 11.


5. AXI Master
=============

The AXI4 master issues fixed transfers, whose settings are listed below. The
port list is in the demod Ports, Ring Packets and Registers document, section
1.4.

=================================  ==============================================
Setting                            Value
=================================  ==============================================
Data width                         64 bits
Write and read ID                  0, so B and R responses return in order
Burst                              INCR, 8 beats of 8 bytes (64 bytes), 64-byte aligned
AxCACHE, AxPROT, AxQOS, AxLOCK     0011, 000, 0000, 0
Write bursts on the W channel      1 at most
Writes waiting for B               4 at most, counted from the write address
Reads outstanding                  4 at most
axi_rready                         high at most every other cycle in operation, held high through a core reset drain
Latency hidden                     512 clk_core cycles for a write and for a read
=================================  ==============================================

The latency of a write counts from AWVALID to the B handshake, and that of a
read from ARVALID to the last R beat. Their sum is further limited at small
branch counts, as the demod Specification gives in section 2.7. A burst that
comes later leaves its words as erasures and sets STATUS.deint_underrun.

The deinterleaver store starts at DI_BASE, a 64-byte aligned byte address, and
holds a ring of 131,072 rows (512 KB) for each of the B branches of DI_SHAPE,
whatever the unit delay U. B takes the values 1, 2, 4, 8 and 16, and U runs
from 0 to 8,191. The footprint and the deinterleaver span at each branch count
are listed below, for the smallest and the largest unit delay, with one symbol
of 3.906 us.

==========  =========  ==============================  =====================  ==========================
Branches B  Footprint  Address range                   Span at U = 0          Span at U = 8,191
==========  =========  ==============================  =====================  ==========================
1           512 KB     DI_BASE to DI_BASE + 0x07FFFF   18 symbols (70 us)     18 symbols (70 us)
2           1 MB       DI_BASE to DI_BASE + 0x0FFFFF   36 symbols (141 us)    16,418 symbols (64.1 ms)
4           2 MB       DI_BASE to DI_BASE + 0x1FFFFF   72 symbols (281 us)    98,364 symbols (384 ms)
8           4 MB       DI_BASE to DI_BASE + 0x3FFFFF   144 symbols (563 us)   458,840 symbols (1.79 s)
16          8 MB       DI_BASE to DI_BASE + 0x7FFFFF   288 symbols (1.13 ms)  1,966,128 symbols (7.68 s)
==========  =========  ==============================  =====================  ==========================

The chip's SDRAM map must reserve the footprint of the largest branch count
that firmware will set, 8 MB at most, and the store must not cross the 4 GB
boundary, where the address wraps. DI_BASE and DI_SHAPE are written only while
CONTROL.run is 0. After a restart the output carries real words on every
branch only once the span has passed, so at the longest span the block decodes
nothing for 7.68 s.


6. Register Ring
================

The ring node answers to node address 4'h5. The address is the parameter
NODE_ADDRESS of the ring node and is fixed in the hardened block, so no other
node on the chip's ring may use it. The packet format, the register map and
the moment each setting takes effect are given in the demod Ports, Ring
Packets and Registers document, sections 2 and 3.


7. Power
========

The block has one supply, VPWR with ground VGND, at 1.80 V nominal and from
1.60 V (ss) to 1.95 V (ff) across the corners. Its supply pins are its met5
straps, which run west to east across the whole die and which the chip feeds
at both the west and the east die edges. The grid is listed below.

======  =====  ==========  ==============  ================================================
Layer   Dir    Width (um)  Pitch (um)      Use
======  =====  ==========  ==============  ================================================
met5    horiz  1.6         27.0 per net    62 VPWR and 63 VGND straps, the block's supply pins
met4    vert   1.6         58.88 per net   Between reserved tracks (section 8)
met1    horiz  0.48        row pitch       Cell rails
======  =====  ==========  ==============  ================================================

The lowest VGND strap is centred at y = 20.35 um and the lowest VPWR strap at
y = 33.85 um, each net repeating at its pitch. The met5 straps that cross an
SRAM drop onto its vccd1 and vssd1 rings.

The static IR budget is 2% per rail. The IR analysis feeds every met5 strap
only at its west and east ends, as the chip does, rather than along its whole
length. The figures below come from the sign-off of run 13, whose workload
run is the shortened one of the test plan. Clock buffers and gates count
the clkbuf, clkinv and clock gate cells of the power report.

=======================  =====================================================
Figure                   Run 13
=======================  =====================================================
Total power              172.8 mW at tt_025C_1v80 with the workload's activity
Logic and clock tree     101.4 mW
Clock buffers and gates  43.4 mW
SRAMs                    71.4 mW, 4 mW of it per macro by assumption
Leakage                  0.15 mW
Static IR drop, worst    0.66% (12.0 mV), the larger of VPWR and VGND
=======================  =====================================================

The activity comes from a simulation of the netlist without cell delays, so
glitch power is left out, and the SRAMs count only what their Liberty states.


8. Reserved met4 Tracks
=======================

Every fourth met4 track, counted from the die's west edge, is reserved for the
chip. Outside the SRAMs no block wire, strap or pin lies on such a track, and
block metal keeps the clearance below from its centre. The rule is listed
below.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Track centres                   x = 0.46 + 3.68 k um, k = 0 to 1,051
Reserved tracks                 1,052
Wire width on the track         0.30 um
Clearance of block metal        0.45 um from the track centre
Pin-access stub                 at most 1.0 um, at an SRAM pin only
==============================  ==========================================

An SRAM blocks the reserved tracks over its outline. The LEF abstract leaves
each reserved track open wherever no SRAM stands on it, so a track that meets
a macro can still be used from the die edge up to the macro. In run 11, 126
tracks are clear from the south edge to the north edge, in the ranges listed
below.

==============  =====================  =====
Tracks k        x of the centres (um)  Count
==============  =====================  =====
0 to 19         0.46 to 70.38          20
206 to 221      758.54 to 813.74       16
408 to 460      1,501.90 to 1,693.26   53
591 to 607      2,175.34 to 2,234.22   17
1,032 to 1,051  3,798.22 to 3,868.14   20
==============  =====================  =====

A stub is allowed where an SRAM port 0 pin or a tied-off port 1 pin lies on a
reserved track, because the macro already blocks that track and the via cannot
be placed inside the pin. Each macro stands at the x offset that puts the
fewest of its used pins on reserved tracks. The obstruction of a reserved
track opens for the stub length at every connected pin within the clearance.
The rule report of run 11 lists 135 such stubs (130 at port 0 pins and 5 at
addr1[6] tie-offs), the longest reaching 0.79 um from the pin, and finds no
block metal on a reserved track elsewhere.


9. Keep-outs and Placement Blockages
====================================

The chip routes over the block only on the reserved met4 tracks. The LEF
abstract obstructs met1 to met4 over the rest of the die, and met5 over the
block carries power only. The pins keep 20 um from the die corners.

Inside the block, the blockages below shape the placement. They are given for
reference, because the chip sees them only through the abstract.

===================================  =======================================================
Blockage                             Extent
===================================  =======================================================
Core margin, long edges              13.60 um between die and core, for the SRAM port 1 tie-off wires
Core margin, short edges             12.42 um between die and core
SRAM halo beside each macro          60 um, free of cells and rails
SRAM halo along the port faces       8 um
West channel of each macro row       60 um before the first macro
East gap of each macro row           60 um after the last macro, for its csb1 tie-off
Tie rows                             two short cell rows at the far corner east of each row macro, one row in from the core edge, for its port 1 tie cells, which abut the row's first tap
Padding                              one site beside scan flops, clock gates and wide gates, four beside clock buffers
===================================  =======================================================

The padded cells are listed in the demod Specification, section 7.3.


10. SRAMs
=========

The block holds eleven SRAM macros of the kit, each used through port 0 only.
Port 1 is held deselected (csb1 high, clk1 low, addr1 at 0) and dout1 is left
open. The tie cells of the far-face pins stand in the tie rows of section 9,
and those of the other port 1 pins beside them. The macros and their places
in run 11 are listed below.

======  ======================================  ==================================  =====================  ======
Label   Instance                                Macro                               Origin (um)            Orient
======  ======================================  ==================================  =====================  ======
B0      u_sample_buffer.u_bank0.u_macro         sky130_sram_2kbyte_1rw1r_32x512_8   (73.11, 13.60)         FS
B1      u_sample_buffer.u_bank1.u_macro         sky130_sram_2kbyte_1rw1r_32x512_8   (816.47, 13.60)        FS
B2      u_sample_buffer.u_bank2.u_macro         sky130_sram_2kbyte_1rw1r_32x512_8   (73.11, 1,286.18)      N
B3      u_sample_buffer.u_bank3.u_macro         sky130_sram_2kbyte_1rw1r_32x512_8   (816.47, 1,286.18)     N
DI0     u_deinterleaver.u_stage_write.u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   (2,369.43, 1,286.18)   N
DI1     u_deinterleaver.u_stage_read.u_macro    sky130_sram_2kbyte_1rw1r_32x512_8   (3,112.79, 1,286.18)   N
C       u_combiner.u_buffer.u_macro             sky130_sram_1kbyte_1rw1r_32x256_8   (2,235.63, 650.08)     N
V0      u_viterbi.u_survivor0.u_macro           sky130_sram_1kbyte_1rw1r_32x256_8   (1,694.67, 13.60)      FS
V1      u_viterbi.u_survivor1.u_macro           sky130_sram_1kbyte_1rw1r_32x256_8   (2,235.63, 13.60)      FS
V2      u_viterbi.u_survivor2.u_macro           sky130_sram_1kbyte_1rw1r_32x256_8   (2,776.59, 13.60)      FS
V3      u_viterbi.u_survivor3.u_macro           sky130_sram_1kbyte_1rw1r_32x256_8   (3,317.55, 13.60)      FS
======  ======================================  ==================================  =====================  ======

The kit gives these macros a typical timing view only (TT, 1.8 V, 25 C). It
serves every corner, with a derate of 10% on the macros' delays (0.90 early,
1.10 late) in place of the 5% of the library cells, and all paths through a
macro are estimates. A chip-level run on the block's netlist must apply the
same derate.

Their Liberty limits the slew at addr0, wmask0 and addr1 to 0.04 ns, which no
cell meets at the slow corner. wmask0 is tied high, strong drivers stand
beside the other pins, and these 232 pins are held to the SDC's maximum
transition of 0.75 ns in place of the Liberty limit. The Liberty copies that
the flow reads set these pins to 0.20 ns as the repair aim, and the LEF copies
add an antenna gate area of 0.06 um2 to each input pin, which the kit's views
lack.

The block's DRC and LVS treat the macros as black boxes and do not check
inside them, and the layout density was not checked.


11. Scan
========

Scan uses 16 chains, each within one clock domain, so no lockup latch is
needed. Chain n runs from scan_in[n] to scan_out[n]. The chains of run 11 are
listed below.

=========  ========  ====================================
Chains     Clock     Flops in each chain
=========  ========  ====================================
0          clk_adc   279
1          clk_ring  189
2 to 15    clk_core  1,386, and 1,387 in chains 6, 11 and 15
=========  ========  ====================================

The chains hold all 19,875 flops. The test settings are listed below.

====================  ========================================================
Setting               Value
====================  ========================================================
scan_mode             1, so the raw reset pins replace the synchronizers
Domain resets         held at 1 (released) while shifting
scan_en               1 to shift, which also enables every clock gate
Shift clock           25 MHz (40 ns), one tester clock on all three clock pins
Port budget in shift  40% of the period (16 ns) on every timed port
====================  ========================================================

The shift constraints model the tester as one 25 MHz clock that drives the
three clock pins and scan_en. Each clock keeps its own name and tree, and
scan_en has 16 ns against each of them. Its paths from one clock's input delay
to another clock's registers are bounded at the 40 ns shift period without
clock latency, and carry no hold check of their own, because the three input
delays describe one tester edge and each holds scan_en against its own clock's
registers. The shift mode of run 11 has a setup slack of +6.524 ns at ss and
a hold slack of +0.092 ns at ff. In run 9, scan_en met its budget with
+9.016 ns (setup) and +0.320 ns (hold), and its port figures were not read
again for run 11. A shift of 1,536 bits through the 16 chains of the run 11
layout passed.

In functional mode scan_out carries the last flop of each chain and toggles.
It reads 0 only in the RTL, before the chains are stitched.


12. Hand-off Views
==================

``make handoff`` builds the views below from the routed layout, and the demod
Hand-off Views document describes each of them and its checks.

=============================  =================================================================
View                           Contents
=============================  =================================================================
GDS                            Merged layout with the kit's cells and SRAMs, top cell demod
LEF abstract                   Size, pins with layer and position, met5 supply pins, obstructions on li1 to met4, reserved tracks left open
Reserved track notes           Clear y spans of each group of reserved met4 tracks
Liberty                        Timing model of the functional and of the shift mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with port setup, hold, clock-to-output and insertion delay
Netlists                       Final Verilog with and without supply pins, final DEF
SPEF                           Extracted parasitics at each corner
SDC                            Functional and shift constraints of each corner, with the reference registers of the sign-off
Scan table                     Each chain with its clock, ports, length and flop order, and the test settings
Manifest                       Size, SHA-256, commit and run of every view
=============================  =================================================================

The views of release 1.5 are built by ``make release-handoff`` from the
release 1.5 layout (run 23), whose netlist was proved equal to the patched
RTL with scan_en held at 0. The SDC views name the reference register of
each clock as the sign-off of run 23 found it at each corner, so a
chip-level run reads them without the sign-off environment, each view at its own corner. The SDC that the flow
writes with the final netlist is no hand-off view, because it leaves scan_en
free, as layout does, and its reference registers come from a session with
two corners.

The checks of the hand-off views passed on the release 1.1 layout (runs 11 and
15), on the ECO layout (runs 18 and 19) and on the release 1.5 layout (run
23, every timing model within 7.9, 3.8 and 2.2 ps), with every SDC view
equal to the sign-off run's constraints. The LEF, DEF and GDS hold the
same 388 pins, the obstructions cover all block metal on li1 to met4, and the
1,052 reserved tracks are clear where listed. Every timing model agrees with
the routed block within 8.0 ps at ss, 4.3 ps at tt and 2.1 ps at ff, against
a tolerance of 20 ps. The models are written without a driving cell on any
port, so the chip's own drivers set the input transitions.


13. Known Limits
================

The open points of the design and the open items of the sign-off are listed
below. DR numbers refer to the demod Design Review.

========================  ==========================  =======================================================================================================================================================================================================================================================================================
Item                      Figure                      Cause and remedy
========================  ==========================  =======================================================================================================================================================================================================================================================================================
Delay at an ADC offset    1 cycle, 2 with a chance    Every bench run of release 1.2 holds 1 cycle at an ADC offset and with a dithered reference path (DR-13). Both instants of a delay are counted in whole cycles, so the release position's wander gives a third delay value now and then. Over 10 s at 20 ppm each way the model gives it to 0.024% of bytes at the testbench's clock periods and to none with clk_core at exactly 104 MHz, mostly in the first milliseconds after a reset. These figures are from release 1.2 and have not been measured again with the release tick of this release (demod Specification, section 4.2)
clk_core insertion delay  6.34 ns at ss               Mean at the sinks, 6.03 ns on the release 1.5 layout (run 23). Over the aim of 3.5 ns. A planned trunk reached 3.36 ns but spread the port registers' clocks by 0.78 ns against the sign-off limit of 0.5 ns, so the layout keeps the builder's tree (DR-17)
Frame phase after breaks  32,640 symbols              out_frame follows the index across a break of the decoded blocks (ALIGN_SYMBOLS, restart, CONTROL.run stop, a change of D) only while the index moves by less than 32,640 symbols; after a longer break, and after any FRAME_BYTES change, firmware repeats the last alignment step (demod Specification, section 2.10). B must still divide 2^24
Index moves off 64        D + 161 symbols             After an ALIGN_SYMBOLS move that is not a multiple of 64 symbols, up to 30 combiner entries held at the write are added into the symbols n0 to n0 + 30 at the new index, so bytes up to D + 161 symbols after the write may be wrong (two bytes on every channel in a probe with a move of +2,792 symbols). Firmware waits D + 161 symbols after each step of the alignment search (demod Specification, sections 2.6 and 5). No bench run checks this bound
Repeated AXI resets       four waiting bursts         While the bursts lost to axi_aresetn are written again, newer bursts wait in the four-entry pending queue. A new burst that meets the full queue pushes the oldest one out as lost, and its words leave as erasures with deint_underrun. It takes assertions repeated faster than the write latency, or one held for many symbols (demod Specification, section 2.7, review finding WR-1)
Read at an AXI reset      one read burst              A read that leaves the request queue on the first clk_core edge of an axi_aresetn assertion is lost with the reads in flight, so the words of a burst acknowledged before the assertion can leave as erasures (review finding WR-4)
Restart of the store      design rule                 After a restart the deinterleaver erases every word stored before it, so at a span of several seconds nothing is decoded for the first span, and no simulation reaches the end of the longest span
Code loop rule            design rule                 The 3:1 early-late rule has no hysteresis and follows only paths about 10 dB over noise in one symbol (demod Specification, section 2.5.6). A reference finger that moves the timebase back and forth keeps the delay within one cycle (dr1_back_forth, section 4.3 there)
Absolute delay            1/8 sample of tolerance     The bench holds each channel's delay to the formula of the demod Specification, section 4.1, with the release position within 1/8 sample (0.40 cycle). The 20 ppm runs of release 1.2 need a release position about 0.02 sample later than the model's, which is unexplained and has not been measured again for this release
SRAM timing               estimates                   Typical-only views under a 10% derate (section 10)
PN sequences              project's values            The System E polynomials, seeds and period are not available to the project, and firmware enters them (demod Ports, Ring Packets and Registers, section 3.2)
========================  ==========================  =======================================================================================================================================================================================================================================================================================
