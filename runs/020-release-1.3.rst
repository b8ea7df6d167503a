.. ----------------------------------------------------------------------------
.. 020-release-1.3.rst    Release 1.3 laid out anew and signed off
.. ----------------------------------------------------------------------------

==========================================
Release 1.3, new layout (run 20)
==========================================

1. Starting point
=================

Release 1.2 carried nine defects: two in the ring node (a forwarded packet
merged with the one held in the insertion buffer, and a word taken as a
header after a release from rst_ring_n in mid-packet), PN_PERIOD used
unrounded, write bursts lost to axi_aresetn read back and decoded, a third
delay value in locked runs and a drift of thousands of symbols after a
change of reference finger, and three reset assertions (rst_core_n,
axi_aresetn, rst_adc_n) that reached flops of other resets in the middle of
a clk_core cycle. The mends touch the ring node, timebase, deinterleaver,
AXI master, output stage, FIFO, register file and reset control, far more
than the frame position patch that the release 1.2 ECO placed on the
release 1.1 database. Release 1.3 was therefore laid out anew from its
patched RTL by the release 1.1 stage scripts, with the pins, pin order and
outline of release 1.1.

A first trial laid out the release 1.2 RTL itself this way: setup +0.06 ns
and hold +0.11 ns in the flow's own timing at the repair stage, no router
violation, in 3 min 34 s on eight threads.

2. Layouts and their causes
===========================

The layouts below were built from synthesis with the patches of the day.
Figures are the flow's own timing at the repair stage and the router's
check, and for the reset timing check the worst slack through a clear pin.

================================================  ========  ========  =====  ============================================
Layout                                            Setup     Hold      DRC    Reset timing check
================================================  ========  ========  =====  ============================================
Release 1.2 RTL, new run                          +0.06     +0.11     0      not run
Mends, resets sampled on their clocks             +0.04     +0.08     0      core -6.69, adc -2.53, axi -0.53, hold -1.27
Port, AXI and sample_valid resets on edges        \-0.95    +0.10     0      not run
AXI reset out of the read pop                     +0.22     +0.12     0      pass, with the check's ends corrected
Crossing flops on copies without scan bypass      \-0.13    +0.11     0      pass
Deinterleaver AXI clears on the registered flag   +0.12     +0.11     0      pass, frozen check fails on pins
Release 1.1 pins through the pin placer           \-0.34    +0.09     726    not run
Release 1.1 pins copied as drawn                  \-0.35    +0.09     0      not run
Register gates on the copy without bypass         +0.07     +0.09     0      core -0.19 (axi_running)
axi_running on a clock edge (signed)              +0.04     +0.10     0      pass
================================================  ========  ========  =====  ============================================

Resets sampled on their clock for assertion still clear the units' flops
through their clear pins, and the timer skips clear-to-output arcs unless
told. The project's reset timing check (``make release-reset-timing``)
turns them on. On the first layout it found out_valid and out_frame changing
6.7 ns after the next edge (the release copy sits at 6.4 ns of clock
latency and its reset tree takes 4 ns), the AXI master's data flops
sampling write_start 1.6 ns late, the timebase and sample buffer sampling
sample_valid 2.5 ns late, and axi_aresetn, with no input delay at ff,
clearing the deinterleaver's queues 1.3 ns inside the hold window of flops
that it does not clear:

.. code-block:: text

   FAIL reset timing setup of event core at ss_100C_1v60: worst slack -6.685 ns
   FAIL reset timing setup of event adc at ss_100C_1v60: worst slack -2.534 ns
   FAIL reset timing setup of event axi at ss_100C_1v60: worst slack -0.529 ns
   FAIL reset timing hold of event axi at ff_n40C_1v95: worst slack -1.274 ns

The flops whose outputs reach a part that the reset does not clear now take
the reset on a clock edge through their data inputs, from copies of the
reset without the scan bypass (through the bypass the pin reached their
data inputs, which the sign-off's crossing check refused). The AXI master
and the deinterleaver's AXI queues take axi_aresetn on a clock edge, the
queues one edge later from a registered flag so that the AXI input budget
does not reach them, and only the three AXI valid port flops are cleared at
once. The check then finds no path through a clear pin into those ends.

The frozen check of the sign-off found 180 pins moved, because the pin
placer follows the netlist. The pins stage now copies each pin box of the
release 1.1 pin DEF. Copying them through the pin placer's own command put
726 off-grid router markers on the south pins (y -0.003 um), so the boxes
are created as drawn. With those pins the register file's gate enables,
which open in reset and hung on the whole reset tree, missed setup by
0.35 ns. They now take the reset copy without the bypass, which drives only
them.

A design review of the changed plan found five faults (RR-1 to RR-5 of the
design review). The PN period is now taken at the next chip 0, and a write
burst started on the first edge after axi_aresetn is recorded as lost; the
other three are stated in the specification.

3. Sign-off of both levels
==========================

Run 20 cloned commit 4095d90 into an empty folder, linked ``build/`` to an
empty cache and ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty
HOME. Release 1.1 was rebuilt with the final DEF of run 13 (SHA-256
80b85a35...) and its sign-off said SIGNOFF PASS with 28 checks, every
project script passing. The release 1.3 scripts then found the clock trunk
segment of section 2 (``FAIL clock trunks: 1 segments off met3/met4 beyond
pin access``), and that first release 1.3 sign-off was stopped. After the
repair stage's fix and the hand-off layout correction (commit efaeb18,
which leaves release 1.1's final DEF unchanged), ``make signoff-release
SIGNOFF_FLAGS=--record`` ran in the same checkout. Every project script
passes at both levels, and the sign-off's lines for release 1.3 are:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      23 of 24 items passed
         fail final/test=frame_wrap,case=frame_wrap_188,then=...: fails from
         seed1, seed2, seed3, ones: no verdict after 20 minutes
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL demod_rel13 (not signed off): 29 passed; failed: gatesim

The main figures of both levels are listed below.

==================================  ==================  ==================
Figure                              Release 1.1         Release 1.3
==================================  ==================  ==================
Setup, worst at ss                  +0.203 ns           +0.122 ns
Hold, worst                         +0.092 ns           +0.086 ns
Power, workload at tt               172.8 mW            174.6 mW
IR drop                             0.66%               0.67%
Cell area                           1.262 mm2           1.274 mm2
Synthesized cells                   95,903              99,902
Coverage, lines and branches        97.4%, 95.6%        97.1%, 94.9%
Mutants, all and control            26 of 30, 18 of 20  26 of 30, 18 of 20
Gate-level runs                     24 of 24            23 of 24
clk_core insertion at ss, mean      6.15 ns             5.94 ns
Bench on the RTL                    52 s                99 s
==================================  ==================  ==================

The clock latency row is the sign-off's figure; the project's clock report
gives 6.16 ns as the mean arrival at the release 1.3 registers and SRAMs.
The bench time of release 1.3 was taken while release 1.3's DRC and LVS ran
beside it; alone the same runs took 74 to 90 s. The frozen check counts
101,836 cells moved and 141,641 nets routed again, the whole layout, as a
new run must; only ports, pins, pin order and outline are held.


4. Not done or not checked
==========================

* The gate-level frame_wrap run times out at the command's 20-minute limit
  (``signoff/pending``). Splitting it in the run list is not done, so
  release 1.3 is not signed off.
* The whole ``make signoff`` was not run again at commit efaeb18; release
  1.1's sign-off of this run is that of commit 4095d90, whose release 1.1
  inputs give the same final DEF.
* The release bars (``signoff run --release``) were not run for release 1.3.
* The locked three-path case of the release tick at FINGERS = 5 and the
  change of reference at 50 ppm were not run at chip level, and the rates of
  a third delay value were not measured again. The unit testbenches of the
  timebase stand in.
* No local run of ``.ci/run`` was made on the final commit.

