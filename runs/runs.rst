.. ----------------------------------------------------------------------------
.. runs.rst    Table of the demod layout runs
.. ----------------------------------------------------------------------------

==============
Runs of demod
==============

1. Table
========

Each run below is a build of the flow from synthesis onward. Setup figures are
at ss_100C_1v60 with 5% OCV and 0.3 ns uncertainty, hold figures at
ff_n40C_1v95, both with the parasitics of the stage named. Overflow is the
global router's count of gcell edges short of real tracks. A dash marks a
figure that the stage does not give.

===  ==========================  =========  =======  ========  ========  =========  ========  ===  ============
Run  Record                      Stage      Fingers  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area
===  ==========================  =========  =======  ========  ========  =========  ========  ===  ============
1    First synthesis and size    synthesis  8, 6, 5  \-2.45    \-2538    \-         \-        \-   1.11 mm2 (8)
2    First full flow             placement  5        +0.46     0         \-0.23     \-        \-   0.98 mm2
3    First full flow             route      5        +0.20     0         +0.07      0         0    1.06 mm2
4    Rules, scan enable and ECO  sign-off   5        +0.25     0         +0.09      0         0    1.06 mm2
5    Rules, scan enable and ECO  ECO        5        +0.25     0         +0.09      0         0    1.06 mm2
6    Final run                   sign-off   5        +0.55     0         +0.07      0         0    1.08 mm2
7    Layout closure              sign-off   5        +0.43     0         +0.09      0         \-   1.07 mm2
8    Planned core clock tree     sign-off   5        +0.20     0         +0.06      0         1    \-
9    Final run                   sign-off   5        +0.17     0         +0.09      0         21   1.25 mm2
10   Final run                   sign-off   5        +0.06     0         +0.07      0         0    1.24 mm2
11   Release run                 sign-off   5        +0.20     0         +0.09      0         0    1.26 mm2
12   Sign-off of the release     sign-off   5        +0.20     0         +0.09      0         0    1.26 mm2
13   Sign-off of the release     sign-off   5        +0.20     0         +0.09      0         0    1.26 mm2
14   Release 1.2 ECO             ECO        5        \-3.33    \-45.0    \-0.03     \-        0    1.28 mm2
15   Release 1.2 ECO             sign-off   5        +0.20     0         +0.09      0         0    1.26 mm2
16   Release 1.2 ECO             sign-off   5        \-3.33    \-45.0    \-0.03     \-        0    1.28 mm2
17   Release 1.2 ECO rework      sign-off   5        \-2.12    \-48.9    +0.09      \-        0    1.28 mm2
18   Release 1.2 ECO closure     sign-off   5        \-0.40    \-1.59    +0.09      \-        0    1.29 mm2
19   Release 1.2 ECO sign-off    sign-off   5        +0.07     0         +0.04      \-        0    1.29 mm2
20   Release 1.3                 sign-off   5        +0.12     0         +0.09      \-        0    1.27 mm2
21   Release 1.4                 sign-off   5        +0.25     0         +0.10      \-        0    1.30 mm2
22   Release 1.5                 sign-off   5        \-        \-        \-         \-        0    \-
23   Release 1.5                 sign-off   5        +0.55     0         +0.09      \-        0    1.29 mm2
===  ==========================  =========  =======  ========  ========  =========  ========  ===  ============

The synthesis figures of run 1 come from the synthesis tool's own estimate,
which prices wires by fan-out and repairs nothing, so its slack only ranks
paths. Run 2 gives the placed hold before the clock tree is built, with ideal
clocks. Runs 4 to 21 give the sign-off command's own figures, with
extracted parasitics in both modes at every corner, runs 7, 8 and 14 from
the layout checks alone. Runs 14 to 19 are the ECO of release 1.2 on the
routed database of run 13. Row 15 is release 1.1 rebuilt and signed off
again by run 15, whose ECO level stopped on the net names that run 16
corrected, and row 16 the ECO layout signed off by run 16. Run 17 rebuilt
and signed off both levels from a clean checkout, and its row is the
reworked ECO layout. Run 18 did the same for the third ECO layout, whose
WNS and TNS count setup and recovery together (-0.066 ns setup on one
endpoint, -0.40 ns recovery on four). Run 19 did the same for the fourth
ECO layout, the first to say SIGNOFF PASS, whose WNS is a recovery check
(+0.070 ns; the worst clk_core path has +0.118 ns). Run 20 rebuilt release 1.1 from a clean checkout
and signed it off again, then laid out and signed off release 1.3 from
synthesis with the release 1.1 pins; its row is the release 1.3 layout. Run
21 did the same for release 1.4, and said SIGNOFF PASS at both levels; its
row is the release 1.4 layout. Run 22 did the same for release 1.5 with the
two levels side by side and was stopped when the release 1.5 level failed
its electrical check (two pins over the transition limit), before the
figures of its row were written. Run 23 built the layout with a second
repair pass; its row is that layout, signed off in its release level's own
run after the first was killed for lack of memory (run 23 record). The DRC column of runs 4 and 9 is the kit's deck on
the GDS, the others the router's check. Cell area counts standard cells
without taps and fill, and the eleven SRAMs add 2.661 mm2.

2. Records
==========

A record of its own is kept for each run that decided something:

* First synthesis and size (run 1): cell counts at 8, 6 and 5 fingers, and
  the choice of 5.
* First full flow (runs 2 and 3): the first build from synthesis to GDS at 5
  fingers.
* First sign-off run (run 3 signed off): what the whole sign-off found and the
  fixes that followed.
* Rules, scan enable and ECO (runs 4 and 5): the rule report closed, the scan
  enable tree, and the ECO stage.
* Final run (run 6): the layout of the last RTL, its sign-off and the open
  items.
* Frozen outline, tie rows and shift crossings (run 7): the outline as
  constants, tie cells beside the far SRAM pins, the ECO margin, and the
  scan_en bound between clocks in shift, with the layout checks only.
* Mutant survivors (run 6): why each survivor of the draw lived, the bench
  checks added for them, and the draw measured again.
* Carrier loop latency measured by the block: the bound checker that the
  sign-off command rejected, the count in CARRIER_CYCLES_MAX, and its
  failing demonstration.
* Final run of the changed RTL (run 9): the layout of the release, its
  sign-off and the items left open.
* Planned core clock tree (run 8, not adopted): the clk_core trunk and
  fan-out that reach 3.36 ns, the clock report, three attempts at the port
  skew they cost, and why the final layout keeps the builder's own tree.
* Mutant survivors of run 9: why each survivor lived and the bench checks
  added for them.
* Final run (run 10): the tie cells beside their row's tap, the pin windows
  at reserved tracks, the kept port buffers and ECO padding, the attempt at
  the delay spread, and the sign-off of the final layout.
* Release run (run 11): the 5/4 discriminator gain and the clamped release
  fit that hold the delay spread to one cycle, the ECO stage's restored
  drivers, the mutant survivors read again, the derived delay formula, and
  the clean-checkout sign-off of the release commit.
* Mutant survivors of run 11: the delay check held to the formula of the
  specification within 1/8 sample, the frequency word read after a core
  reset, the symbol index after samples 0 and 1 alone, and why six
  survivors still live.
* Sign-off of the release (runs 12 and 13): the bench's C++ built in 3
  minutes in place of 47, the shortened cases, the mutant draw on the new
  checks, the GDS without timestamps, and the two clean-checkout runs that
  say SIGNOFF PASS.
* Release 1.2 ECO (runs 14 to 16): the frame position patch, the ECO
  stage on the routed database, the eight trials of its placement, clock
  leaves, repair and route, and the sign-off of both levels with the ECO's
  timing and transition misses.
* Release 1.2 ECO, second round (run 17): step 13 against three offsets,
  escaped register names, clock roots, branches and leaves of the ECO's own,
  its own repair stage without setup repair, the twelve trials, and the
  clean-checkout sign-off of both levels.
* Release 1.2 ECO, third round (run 18): the align_back bench case, the
  ECO's own synthesis limits on the frame position, the clock feed buffer,
  sizing in two routed repair rounds, the twelve trials, the equivalence
  check that the single constrained netlist left undecided, and the
  sign-off of both levels.
* Release 1.2 ECO, fourth round (run 19): old nets held in the ECO's
  repair, the sizing trade-off, five rounds with the old cells of one path
  sized in the last, the six trials, the cause of the wrong bytes after an
  index move off 64 symbols, and the clean-checkout sign-off that says
  SIGNOFF PASS at both levels.
* Release 1.3 (run 20): the nine mends in one new layout of the patched
  RTL with the release 1.1 pins, the ten layouts that led to it, the reset
  timing check and the flops that take their reset on a clock edge, the
  review findings, the trunk net routed again, and the clean-checkout
  sign-off of both levels.
* Release 1.4 (run 21): the lost write bursts of each axi_aresetn kept as
  ranges of their own, the review of the first RTL and its three mends, the
  frame_wrap run split across two runs, the two layouts, and the
  clean-checkout sign-off that says SIGNOFF PASS at both levels.
* Release 1.5 (runs 22 and 23): the lost write bursts written again with a
  word read back as an erasure, the review of the first RTL and its three
  mends, the transition miss of run 22 and the second repair pass, and the
  clean-checkout sign-off of run 23.
