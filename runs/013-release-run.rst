.. ----------------------------------------------------------------------------
.. 013-release-run.rst    Clamped release fit and the release sign-off
.. ----------------------------------------------------------------------------

====================
Release run (run 11)
====================

1. Result
=========

Run 11 is the whole sign-off of commit f01cb86, made by ``make signoff``
from a clean clone with an empty HOME. The clone rebuilt the layout from
synthesis to GDS in about six minutes, and its final DEF is identical to the
one of the working tree. The project's own checks passed first: floorplan
check (60.1% on the placed design), rule report (126 of 1,052 reserved
tracks clear, 135 stubs, 42,387 padded cells, no fault), clock report (every
tree pin within 0.25 ns, clk_core 6.342 ns mean at ss), scan shift of 1,536
bits through 16 chains, the four-state check, equivalence, and the hand-off
views with their checks (models within 8.1, 4.3 and 2.1 ps). The sign-off
command then said:

.. code-block:: text

   FAIL  record       5 of 8 items passed, 0 s
         fail listed: 10 figures are not in runs/signoff.csv (--record writes them): bench_carrier_loop_cycles, bench_chip_cycles, bench_delay_spread_cycles, excepted_endpoints, exceptions and 5 more
         fail cell_area_um2: 1.2616e+06, recorded as 1.077e+06 (within 2.15e+04)
         fail setup_slack_ns: 0.20342, recorded as 0.5457 (within 0.192)
   SIGNOFF FAIL demod (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The committed record held the figures of an earlier run, because make
signoff runs without ``--record`` and no later run had written it.
``runs/signoff.csv`` now holds run 11's figures, copied from the run's
report, and no run has read it since. Every other check passed.

==============  =======  ===============================================================
Check           Result   Report line
==============  =======  ===============================================================
design, size    pass     14 of 14, 2 of 2
structure       pass     7 of 7
crossings       pass     10 of 10
equiv, rtl      pass     6 of 6, 7 of 7
bench           pass     17 of 17 (12 runs), 89 s of simulation in the run
coverage        pass     3 of 3
mutants         pass     all 26 of 30, control 16 of 20
gatesim         pass     24 of 24
slack           pass     48 of 48, setup +0.203 ns (func, ss), hold +0.092 ns (func, ff)
electrical      pass     19 of 19
clocks, sdc     pass     22 of 22, 22 of 22
constrained     pass     19 of 19, exceptions 3 of 3
placement       pass     4 of 4
macros, grid    pass     11 of 11, 7 of 7
routing         pass     6 of 6, antenna 1 of 1
lvs             pass     11 of 11
drc             pass     3 of 3
power, ir       pass     5 of 5 (175.0 mW), 2 of 2 (0.68%, 12.2 mV)
==============  =======  ===============================================================

The worst setup path at ss is again the recovery check of the core reset
release, at +0.203 ns. Hold is +0.092 ns at ff in both modes, and the shift
mode has +6.524 ns of setup at ss. Coverage reached 97.4% of lines and
95.6% of branches. The bench figures were chip_cycles 6,
carrier_loop_cycles 4 and delay_spread_cycles 1.

2. Delay spread
===============

Run 10 left one open goal: delay_spread_cycles read 2 core cycles in the slow
20 ppm run against the limit of 1. The release position is fitted from the
reference finger's early-late discriminator d, whose slope is 0.80 to 0.83
where the timebase had taken 1 (run 10, section 4). Two changes were made,
in the model first and then in the timebase, with no added stage:

* the estimate is 5/4 d, the nearest shift-and-add gain to the inverse of
  the slope;
* from the 16th estimate on, the fit's error is clamped to a quarter sample.
  With the gain alone dr1_dither spread by 2 cycles, because after a slip of
  chip_position five estimates saturate and, short by up to half a sample,
  dragged the fit by 0.1 sample. The clamp bounds each of them.

The specification states both, and the chance that counting both instants
of a delay in whole cycles gives a third value in a given case. The gain
alone was the second attempt (run 10, section 4) and the release position
itself the first (run 9).

A clamp of 1/8 or 3/16 sample slowed the fit's convergence in the noisy
dr3_short_span case (spread up to 4.2 cycles in the model), and a clamp
from the first estimate on did the same for other seeds of that case, so
the clamp starts at the 16th estimate. Rejecting estimates by the size of d
alone did not help, because a saturated period can give any d from 0.4 to
0.9.

The table gives delay_spread_cycles from the bench (run 11 on the RTL of
commit 7b2d42d, which the release keeps) and the model's wander of the
release position in core cycles. The model figures over seeds come
from the seeds that the case generator accepts (6 to 10 of 10 per case).

=============  ==========  ==========  =========  ==============================
Case           Run 10      Run 11      Model      Model, worst of the seeds
=============  ==========  ==========  =========  ==============================
workload       1           1           0.14       \-
rate98         0           0           0.16       \-
dr1_slow       2           1           0.17       0.30 (2 cycles for 1 of 6)
dr1_fast       1           1           0.14       0.21
dr1_dither     1           1           0.35       0.32
=============  ==========  ==========  =========  ==============================

The limit now holds in every run, but not with certainty: a wander of w
cycles gives a spread of 2 for about a fraction w of the phases of the
release against clk_core, so a different seed or finger setup can still
read 2. The specification keeps this as an open point.

3. Transition at a combiner SRAM pin
====================================

The first clean-checkout run, of commit dceb813, failed one electrical item
on both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 3141 s
         fail slew/func/ss_100C_1v60: 1 pins over; worst u_combiner.u_buffer.u_macro/din0[15] 0.7777 ns (at most 0.75)
         fail slew/shift/ss_100C_1v60: 1 pins over; worst u_combiner.u_buffer.u_macro/din0[15] 0.7777 ns (at most 0.75)

The pin was within the limit before the ECO stage. The stage's repair had
sized its driver rebuffer17786 down from buf_6 to buf_2 on its estimate of
the routed load, 354 um of wire and 0.08 pF, and the extraction after the
detailed route read 0.79 ns. The changes list held 29 such drivers made
weaker, among them three clkinv_16 cut to inv_2 and two buf_12 to buf_2 and
clkbuf_4. The ECO stage now gives every driver that repair left weaker its
size back after the setup and hold repair. The stage then reports no pin
over the transition limit, with setup +0.05 ns and hold +0.10 ns against
+0.04 ns and +0.10 ns before. That run was stopped after this finding. Its
other items that had reported all passed, among them the mutant draw,
coverage, lvs, drc and timing, and the release commit f01cb86 was then run
again from a clean checkout.

4. Mutant draw
==============

The draw of run 11 caught 26 of 30 mutants of the general draw and 16 of 20
of the control draw, over the limits of 85% and 70%, with the same survivors
as run 10 and as the stopped run of commit dceb813. No test was added
for them in this run, because a change of the bench would have changed the
release commit after its sign-off. Each survivor and the reason read from
the RTL are listed below. The reasons of 95, 103 and 107 were not confirmed
by simulation.

===  =======  =============================================================  ===========================================================
No.  Draw     Mutant                                                         Why it lived
===  =======  =============================================================  ===========================================================
0    all      finger_window, finger 4 far-line slot index                    A wrong presence flag costs a refetch, never a missing line
9    all      code_loop, finger 2 timing_valid at DIVIDE_SIGN inverted       Finger 2 is the reference only in rate98, where the ADC is
                                                                             locked. Without estimates the release position keeps the
                                                                             chip position, which moves every delay by less than a
                                                                             sample, within the bench's 5 cycles (section 5)
25   all      branch_metric, a -8 nibble clipped to -5 in place of -7          The combiner clips soft values to -7..+7
28   all      pn_generator, finger 2 state_q not reset                       Chip 0 after every reset loads the seed
95   control  timebase, chip due with zero lead                              Each chip is declared one sample earlier, which moves the
                                                                             strobes but not the release position, so bytes and delays
                                                                             stay as they are
101  control  axi_master, axi_wlast stuck at 0 in the write load             The data register loads once more after the last beat, while
                                                                             wvalid is low, where AXI gives the data no meaning
103  control  timebase, filter_valid inverted in the release adjustment      The fit applies each correction one estimate late, which
                                                                             moves the release position by a small part of a sample,
                                                                             within the bench's 5 cycles
107  control  carrier_loop, finger 3 integral_valid stuck at 1                The frequency register also takes the loop sum in the cycles
                                                                             between updates, where it holds the same value
===  =======  =============================================================  ===========================================================

Mutants 9 and 103, and possibly 95, would be caught by an absolute-delay
check held to one cycle around the corrected formula of section 5. Mutants
25, 28 and 101 change nothing that the specification defines at the ports.

5. Delay formula
================

The bench checks every channel's delay against the formula of the
specification's section 4.1 with 5 cycles of tolerance, because the RTL
measured 1 to 4 cycles below it. The release path was counted edge by edge
from the RTL: the release tick is registered at the sixth rising edge after
the first one at or after the release instant, and the byte is transferred
two edges after its slot, so the delay is the whole value below or above
S + 8.5 cycles after the release instant. The formula's constants 283 and
63 were 2.5 cycles high, and the specification now gives 280.5 and 60.5.
The symbol part of the formula counts nominal sample periods, where the
bench multiplies it by the run's ADC period, which is 1.64 cycles off at 20
ppm. With the model's release positions the path reproduces the measured
delays of workload, rate98 and dr1_dither exactly. The 20 ppm runs need a
release position about 0.02 sample later than the model's, which is not
explained. The bench still uses the former constants and 5 cycles of
tolerance, because changing it would have changed the release commit.

6. Failed or not checked
========================

The survivors of the mutant draw got no new test, and the bench keeps the
former delay constants and 5 cycles of tolerance (sections 4 and 5). The
reasons given for mutants 95, 103 and 107 were read from the RTL and not
confirmed by simulation. The clock_insertion row of the known limits at
commit f01cb86 still gave run 10's 5.93 ns, and was updated to run 11's
6.34 ns after the run. Its bench_time row gives the 60 s of a bench run
alone, and the same runs took 89 s inside the whole sign-off run. The model
study over seeds used the seeds that the case generator accepts, 6 to 10 of
10 per case. The stopped run of commit dceb813 did not reach gatesim, power
and IR. ``--release`` was not run, because the known limits list two
items.
