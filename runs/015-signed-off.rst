.. ----------------------------------------------------------------------------
.. 015-signed-off.rst    Bench build time, shorter runs and sign-off
.. ----------------------------------------------------------------------------

=====================================
Sign-off of the release (runs 12, 13)
=====================================

1. Result
=========

Runs 12 and 13 are whole sign-off runs of the release layout, each made by
``make signoff`` from a clean clone with an empty HOME. Both say SIGNOFF
PASS, and the project's own checks passed in both. The layout is that of
run 11, rebuilt by the flow from the same RTL and scripts. Run 12 read the
bench of run 11 and the corrected record of its figures. Run 13 read the
bench with the new checks of the survivors and the shortened cases.

.. code-block:: text

   run 12, commit 44e4c79
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   run 13, commit 03e8366
   PASS  bench        17 of 17 items passed, 235 s
         note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1683 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The table compares the two runs and run 11.

Before the sign-off command ran, the project's scripts passed in both
runs: floorplan check, rule report (126 of 1,052 reserved tracks clear, 135
stubs, no fault), clock report (every tree pin within 0.25 ns), scan shift
of 1,536 bits through 16 chains, the four-state check, equivalence, and the
hand-off views with their checks (models within 8.1, 4.3 and 2.1 ps).

==========================  ==============  ==============  ==============
Figure                      Run 11          Run 12          Run 13
==========================  ==============  ==============  ==============
Verdict                     FAIL (record)   PASS            PASS
Setup, func, ss             +0.203 ns       +0.203 ns       +0.203 ns
Hold, func, ff              +0.092 ns       +0.092 ns       +0.092 ns
Setup, shift, ss            +6.524 ns       +6.524 ns       +6.524 ns
Power, workload, tt         175.0 mW        175.0 mW        172.8 mW
IR drop, worst rail         0.68%           0.68%           0.66%
Mutants, all                26 of 30        26 of 30        26 of 30
Mutants, control            16 of 20        16 of 20        18 of 20
Coverage, lines/branches    97.4/95.6%      97.4/95.6%      97.4/95.6%
Gate-level items            24 of 24        24 of 24        24 of 24
Bench runs in the run       89 s            82 s            47 s
Longest check               7,277 s         3,710 s         2,498 s
==========================  ==============  ==============  ==============

The power of run 13 comes from the activity of the shortened workload. The
record of ``runs/signoff.csv`` was brought to run 13's figures after the
run, which changed only the power.

2. Build time of the bench
==========================

The bench check of run 11 took 2,955 s, and the coverage, mutant and
gate-level checks each began with the same long build. The simulator
expands every task at each of its calls, and the bench's dispatch called
run_stream eight times, once for each streaming test. One function of the
generated C++, the coroutine of the bench's main process, had 292,540
lines (32 MB), and its compile took 47 minutes on one core. With one call
of run_stream for all eight tests (commit 44e4c79) the coroutine has
97,504 lines (10 MB) and the C++ compiles in 3 minutes 10 s at 4 threads.
The runs and their checks are unchanged.

The longest check of the sign-off command, which sets the run's length, took
3,710 s in run 12 against 7,277 s in run 11. A first attempt at the same
saving, keeping the tasks out of line, was refused by the simulator
(IMPURE), because the tasks read the bench's own variables.

3. Shorter runs
===============

The twelve runs simulated 36.5 ms in all and took 60 s alone and 89 s
inside run 11, against the 40 s that the sign-off command advises, because
gate-level simulation and the mutant draw repeat them. The cases were cut
to the least stimulus that each check needs, and no check and no run was
dropped (commit c37a977, specification section 11):

* every case uses 4-byte frames and ends soon after two whole frames of
  every channel have left;
* the first checked frame starts 35 symbols (five constraint lengths) after
  the last finger has settled, in place of 64, except in dr3_short_span;
* rate98, the offset cases, dr2_fullscale, dr4_enable and dr7_moves run at
  B = 2 and U = 1, 46 symbols shorter than B = 4;
* each case that moves the timebase ends where a move still falls among the
  symbols that release its checked bytes.

Two mutants of the draw showed that the first cuts went too far, and both
were mended before the merge. A write hold of 64 symbols in dr3_short_span
missed a mutant that needs more than 256, so the hold is 272 symbols, and
at -7 dB the same case let an inverted bit of the decoder's best-state
search live, so it runs at -7.5 dB over 45,056 samples.

==============  ================  ================  ================
Run             Before (ms)       After (ms)        After, alone (s)
==============  ================  ================  ================
workload        2.56              1.54              3.1
rate98          2.54              1.34              1.9
resets          4.31              3.29              5.5
dr1 slow        2.75              1.42              2.3
dr1 fast        2.56              1.38              2.6
dr2_fullscale   2.54              1.34              2.6
dr3_short_span  3.55              2.77              4.8
dr4_enable      2.54              1.33              2.3
dr7_moves       2.82              1.34              2.2
align           3.06              1.97              3.3
dr1_dither      3.19              1.36              2.4
long_span       4.09              1.59              2.8
Total           36.5              20.7              35.9
==============  ================  ================  ================

The bench alone on an idle machine took 35.9 s for the twelve runs
(rtl_simulation_s, ``--only lock,design,bench -j 4``), and 63 s beside the
coverage and mutant builds at 12 threads. Inside the whole run 13 they
took 47 s, so the sign-off command's note that more than 40 s makes the
gate-level runs and the mutant draw slow still shows under full load.

The shortened dr1_dither moves the timebase once among the symbols that
release its checked bytes. The longer case moved it back and forth four
times, but three of those moves fell before its first checked byte, so no
run measures the delay across a move back and forth. Seeds 20 to 459 of
the shortened case were tried in the model, and none moved the timebase
both ways within the checked bytes. The specification lists this as an
open point.

4. Mutant draw
==============

The bench now holds every byte's delay to the formula of the
specification's section 4.1 within 1/8 sample, and the resets run reads
the frequency word and the symbol index after a core reset (record of the
run 11 survivors). On the merged bench the draw caught 26 of 30 in all and
18 of 20 in control logic, against 26 and 16 in run 11. The survivors are
0, 9, 25 and 28 in all and 101 and 103 in control, each with its reason in
that record. The draw took 10 minutes at 12 threads with the bench, so CI
now runs it beside the bench and its coverage.
A run of ``.ci/run`` from a clean clone with an empty HOME (commit 2b3b3cd)
then passed all 15 steps in 35 minutes at 8 threads, 13.5 of them for the
bench, coverage and the draw.

5. Hand-off
===========

The GDS of run 12 had the same size as that of run 11 but another
checksum, because the merge wrote the time of writing into every cell. The
merge now writes no timestamps (commit e92a859). Two builds of the same
layout then gave the same file, and the layout diff found no difference in
geometry from the earlier GDS. The clone of run 13 built the same GDS, byte
for byte, as the working tree. That clone rebuilt every committed
view of ``handoff/`` identically, and only the manifest, which names the
commit, differed. The manifest was then built again in the working tree
and names run 13. ``make handoff-check`` passed on the views (models within
8.1, 4.3 and 2.1 ps), and ``make handoff-check-faults`` caught 8 of 8
damaged views.

6. Failed or not checked
========================

The clk_core insertion delay stays at 6.34 ns at ss against the aim of
3.5 ns, after the three attempts of run 8, and stays listed in
``signoff/pending``. No run measures the delay across a timebase move back
and forth (section 3). The cause of the 0.02 sample by which the RTL's
release position lies later than the model's at 20 ppm is still not known.
