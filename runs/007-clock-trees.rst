.. ----------------------------------------------------------------------------
.. 007-clock-trees.rst    Planned clk_core tree and the clock report
.. ----------------------------------------------------------------------------

=======================
Planned core clock tree
=======================

1. Result
=========

The planned clk_core tree of this record brings the insertion delay within
the 3.5 ns aim, but it breaks sign-off's port skew limit, and three
attempts did not bring it back (section 4). The final layout therefore
keeps the tree that the builder makes from the pin, whose insertion delay
at ss is 5.8 ns, and the aim stays open with the figures below. The clock
report of section 2 serves the final layout as well. The flow changes of
this record are not in the repository's flow.

Run 8 is the layout of the merged RTL (wider deinterleaver span, new
release timing) with the planned clk_core tree, built from synthesis to
GDS. Each clk_core port register that lies off the mean arrival is now
moved onto it after the tree is built, and the equivalence check folds the
copied clock gates into their originals. clk_core reaches its registers at
ss 3.36 ns after the edge on sign-off's mean, within the 3.5 ns aim.
Setup, hold, parasitics, the scan shift, both equivalence checks and
sign-off's rtl and structure checks pass.
Port skew falls from 37 registers over the limit to 2, which still fail
sign-off's clocks check. The electrical check fails on three data pins,
the rule report fails on one clock segment, and the router leaves one
spacing violation. These items stay open (section 5). The plan is described in section 3.

The figures of the first build of the plan, on the previous RTL, and of
run 8 are listed below.

======================================  ==============  ==============
Figure                                  First build     Run 8
======================================  ==============  ==============
clk_core mean arrival at ss, sign-off   3.23 ns         3.36 ns
Setup slack, func, sign-off             +0.447 ns       +0.202 ns
Hold slack, func, sign-off              +0.077 ns       +0.060 ns
Clock slew at tt, sign-off              114.6 ps        123.0 ps
Clock skew, sign-off                    1.79 ns         1.94 ns
Port skew, clk_core at ss, sign-off     0.737 ns        0.781 ns
Port registers over 0.5 ns, ss          37 of 291       2 of 302
Transition pins over, sign-off          6               3
Router violations after the ECO stage   0               1
Rule report                             1 net over      1 segment over
Scan shift, 16 chains                   pass            pass
Equivalence of the routed netlist       no answer       proved
======================================  ==============  ==============

2. Clock report
===============

``make clock-report`` times each mode and corner in a session of its own,
on the flow's SPEF of the ECO stage (tt is extracted in the session with
the kit's nominal rules). It walks every tree from its port through
buffers, inverters, muxes and gates to the register and SRAM clock pins,
and fails where a tree pin's slew is over the SDC's clock-path limit. The
committed SDC sets no such limit, so the report fails on every layout until
one is set. Both layouts were also read with the flow's 0.20 ns aim added
(``set_max_transition 0.20 -clock_path``), which failed on both:

.. code-block:: text

   run 6  over   clk_core    0.216  clkbuf_0__000812_/A
          FAIL clk_core has 16 tree pins over 0.2000 ns
   first  over   clk_core    0.216  trunk_east_2_tap_1/A
          FAIL clk_core has 14 tree pins over 0.2000 ns

The figures below give run 6 and the first build of the plan as late
rising-edge arrivals in ns,
with the worst slew over all tree pins in ns. Run 6 was rebuilt from its
placed database with the former clock tree stage, and gave its ss and ff
figures exactly. The shift mode gives the same figures.

========  ============  ===========  ===========  ===========  ===========  =============
Clock     Corner        Min          Mean         Max          Spread       Slew
========  ============  ===========  ===========  ===========  ===========  =============
clk_core  ss_100C_1v60  5.22 / 2.31  5.99 / 3.35  6.18 / 4.28  0.96 / 1.96  0.216 / 0.216
clk_core  tt_025C_1v80  2.87 / 1.33  3.29 / 1.90  3.37 / 2.44  0.50 / 1.11  0.132 / 0.129
clk_core  ff_n40C_1v95  1.91 / 0.92  2.19 / 1.31  2.24 / 1.70  0.33 / 0.78  0.096 / 0.096
clk_adc   ss_100C_1v60  2.13 / 1.11  2.17 / 1.99  2.18 / 2.28  0.05 / 1.17  0.181 / 0.177
clk_adc   tt_025C_1v80  1.16 / 0.62  1.18 / 1.10  1.19 / 1.26  0.03 / 0.63  0.104 / 0.114
clk_adc   ff_n40C_1v95  0.77 / 0.43  0.78 / 0.74  0.79 / 0.85  0.02 / 0.42  0.075 / 0.086
clk_ring  ss_100C_1v60  2.52 / 1.60  2.53 / 2.34  2.55 / 2.60  0.04 / 1.00  0.199 / 0.189
clk_ring  tt_025C_1v80  1.37 / 0.89  1.38 / 1.29  1.41 / 1.43  0.04 / 0.54  0.119 / 0.113
clk_ring  ff_n40C_1v95  0.91 / 0.60  0.92 / 0.88  0.94 / 0.97  0.03 / 0.36  0.087 / 0.085
========  ============  ===========  ===========  ===========  ===========  =============

3. Causes and fixes
===================

The stock tree of run 6 took 18 to 20 levels from the pin. The builder
reached the clock gates 2.8 to 5.6 ns after the edge, and the subtrees below
the largest gates took up to 3 ns more: a finger's gate serves 1,557
registers spread over 900 um, and the placer puts a gate near its enable's
logic, up to 900 um from its registers. A subtree of 32 registers had four
levels of wire from the gate before its first branch.

The plan places a trunk of clock inverters from the pin to ten taps along
the band and halves each tap's loads down to ten per inverter. Gates are
copied into groups of at most 128 registers within 250 um, ungated
registers get group buffers, and the builder works only below those. Each
step was judged on placement estimates at ss:

=====================================================  =========  ===========
Step                                                   Mean (ns)  Latest (ns)
=====================================================  =========  ===========
Run 6, stock tree (routed)                             5.99       6.18
Inverter trunk, nine taps, builder below the taps      5.65       7.29
Two hubs, inverters allowed in the builder's trees     4.54       5.55
Leaf clusters of 32 within 150 um                      4.53       5.52
400 um between the builder's buffers                   4.49       5.37
Gates moved to the median of their registers           4.57       5.69
Gate copies of at most 128 registers                   3.94       5.15
Copies within 250 um, a branch south of C              3.84       4.72
Own fan-out below the taps, register groups            3.33       4.38
Ten taps, shorter spine segments for slew              3.36       4.35
=====================================================  =========  ===========

The builder's own settings did not shorten its trees. Turning off its wait
for later trees and letting it copy gates itself changed nothing, and a
skew bound of 0.4 ns made the mean later. It builds binary trees with repeaters, seven levels for 32
registers spread over 900 um and five to seven levels for any tap, which
is why the fan-out below the taps is the flow's own.

The removal check from release_copy[9] to finger 3 failed by 0.05 ns at ff
after the ECO stage, because the copy's group was clocked 0.3 ns ahead of
the finger's registers and the ECO stage's slew repair took out the delay
that hold repair had added. Moving each copy onto the leaf of the latest
register on its reset cleared it, but most such leaves lie behind a clock
gate, and the equivalence check found the difference that follows. Each
copy now keeps its ungated leaf and gets up to four clkbuf_2 in front of
its clock pin, until it is within 0.1 ns of the latest register within
100 um on its reset. The early clock of core_release climbed only clock
buffers and stopped at the first inverter, so it now climbs inverters in
pairs, and reaches the register at 2.41 ns at ss. Nets named like their
cells shared a SPEF name map entry, and sign-off found 390 of them without
parasitics, so the new nets carry an _out suffix.

4. Port registers and equivalence
=================================

The registers on port paths of clk_core hang below taps whose arrivals
differ by up to 1 ns, so the AXI registers under the early west taps and
the decoder's output registers under the late east taps lay on both sides
of the 0.5 ns window. Three ways to bring them in were tried. Each was
judged by sign-off's clocks, slack and electrical checks on the routed
layout.

=====================================================  ============  =============  ===========
Attempt                                                Port skew     Over 0.5 ns    Setup
=====================================================  ============  =============  ===========
Early taps padded with inverter pairs (previous RTL)   0.573 ns      4 of 291       +0.011 ns
Port registers moved, gate outputs allowed             1.780 ns      4 of 302       +0.213 ns
Port registers moved, no gate outputs, 400 um reach    0.781 ns      2 of 302       +0.202 ns
=====================================================  ============  =============  ===========

Padding whole taps delayed thousands of registers to move a few hundred,
and took setup down to +0.011 ns. The clock tree stage now works on the
port registers alone. It finds them from the fan-out of the input ports
and the fan-in of the outputs (302 registers, as sign-off counts), takes
the mean of the clk_core arrivals by placement estimates, and moves every
port register more than 0.2 ns from it. A late one is hung higher on its
own tree, and an early one gets clock buffers in front of its clock pin.

The first try hung three late AXI address registers on a clock gate copy's
output. The gate's cell could not drive them, and the tree below it went
to 1.55 ns of slew at ss.

.. code-block:: text

   FAIL  port_skew/func/ss_100C_1v60/clk_core: 1.7795 ns (at most 0.5),
         u_deinterleaver.u_axi_master.axi_awaddr[15]$_DFF_P_/CLK at 5.141, mean 3.361
   FAIL  slew/func/tt_025C_1v80: 977.26 ps (at most 150), axi_awaddr[23]$_DFF_P_/CLK

The climb now stops below a gate. A reach of 100 um left 21 output and
decoder registers late, so the reach is 400 um, the distance between the
builder's buffers. That moved 64 registers up and added 162 delay buffers,
and left the two registers below.

.. code-block:: text

   FAIL  port_skew/func/ss_100C_1v60/clk_core: 0.78147 ns (at most 0.5),
         u_deinterleaver.u_axi_master.axi_awaddr[23]$_DFF_P_/CLK at 4.141,
         mean 3.359; 2 of 302 port registers over

Both registers sit below a copy of the write address gate that is itself
late, so no net above them on their own tree is early enough. The next
step is a gate copy of their own for such registers, fed from the fan-out
net nearest the mean, or a climb of the gate copy's clock pin when all its
registers are port registers. Setup fell from +0.45 to +0.20 ns with the
merged RTL and the moved registers. The worst path in the flow's own report
runs inside the timebase, between registers that were not moved.

The equivalence check paired none of the clock gate copies with the
reference. Its netlist copy now folds each copy into its original: the
copy's gated clock net is joined to the original's, and the copy removed.
The script first checks that both are the same cell and that each input
(CLK, GATE, SCE) reaches the same net at the same polarity through
buffers and inverters only, and stops otherwise. With one copy's GATE
moved to another net it stopped, as it should:

.. code-block:: text

   clock gate copy g_finger[0].u_finger.u_clock_gate.u_cell_copy_10:
   GATE reaches ('scan_en', False), the original ('_030194_', False)

Every register of the layout stays in the proof. The fold does assume that
the copies power up with the original's latch state. The latches are
transparent while the clock is low, so they agree from the first low
phase onward. Run 8 folded 397 copies, and the check proved the netlist in
27 s.

.. code-block:: text

   Clock gate copies folded into their originals: 397
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one)
   PASS equivalence of build/flow/final.v

5. Failed or not checked
========================

The clock report gives run 8 at each corner in func mode below, in ns. The
shift mode was not reported on this layout.

========  ============  =====  =====  =====  ======  =====
Clock     Corner        Min    Mean   Max    Spread  Slew
========  ============  =====  =====  =====  ======  =====
clk_core  ss_100C_1v60  2.389  3.459  4.430  2.041   0.253
clk_core  tt_025C_1v80  1.368  1.960  2.526  1.158   0.151
clk_core  ff_n40C_1v95  0.946  1.352  1.755  0.810   0.111
clk_adc   ss_100C_1v60  1.758  2.537  2.743  0.985   0.173
clk_ring  ss_100C_1v60  1.436  2.191  2.449  1.013   0.179
========  ============  =====  =====  =====  ======  =====

The checks named in the table below were run on run 8. Sign-off's figures
come from its parasitics, slack, clocks and electrical checks, and from its
equiv, rtl and structure checks in a second run.

=====================================  ======  ==========================================
Check                                  Result  Line
=====================================  ======  ==========================================
Sign-off parasitics                    pass    3 of 3 items passed
Sign-off slack                         pass    48 of 48 items passed
Sign-off clocks                        fail    port skew 0.781 ns at ss, 2 of 302 over
Sign-off electrical                    fail    3 pins over, rebuffer37/A 0.8407 ns at ss
Sign-off equiv                         pass    6 of 6 items passed
Sign-off structure                     pass    7 of 7 items passed
Sign-off rtl                           pass    7 of 7 items passed
make equiv                             pass    EQUIVALENT (exit 0), 27 s
make rule-report                       fail    1 segment off met3/met4 beyond pin access
make scan-shift                        pass    1536 bits through 16 chains
=====================================  ======  ==========================================

The two port registers over the limit are described in section 4. The
three transition pins are data nets of repair buffers south of the
combiner macro (rebuffer36 drives rebuffer37 and load_slew35018 at 0.84
ns against 0.75 ns). The flow's own report after the ECO stage shows
none of them, and they were not traced further. A first try of the port
register step left a chain of such buffers at 1.75 ns, so the step may
have a share in them.

The rule report fails on one fan-out net of the trunk, where the router
jogs 5.03 um on met2 between two met3 pieces, as the first build of the
plan failed on one gated net with 8.74 um of met1. Both are single
segments among 2,109 trunk nets, and both moved with each rebuild.

.. code-block:: text

   trunk_south_c_tap_0_1_1_1_out: 7.560 um below met3 for 7 pins (budget 28.000 um)
       met2 5.030 um (2112.480 657.560) (2112.620 662.730)
   FAIL clock trunks: 1 segments off met3/met4 beyond pin access

The router leaves one met4 spacing violation after the ECO stage (net
_000158_ against an obstruction at 2557.7, 649.6 um), where the first build
left none. Setup after the ECO stage reads -0.03 ns in the flow's own
report, on a timebase path between unmoved registers, against +0.20 ns
at sign-off.

clk_core has tree pins over the flow's 0.20 ns slew aim at ss, worst
0.253 ns. At tt the worst is 0.151 ns in the clock report and 123 ps in
sign-off, whose limit of 150 ps passes. clk_adc and clk_ring spread over
0.99 and 1.01 ns at ss, because the builder does not balance gated
branches against their roots once it is given a list of nets. Their port
skew items pass.

The bench, coverage, mutants, gate-level simulation, crossings, power, IR,
DRC, LVS and the other checks of sign-off were not run on run 8. The flow
adds 397 clock gate copies (those of clk_adc and clk_ring included), 78
group buffers, the delay buffers of the release copies and 162 delay
buffers on port registers.
