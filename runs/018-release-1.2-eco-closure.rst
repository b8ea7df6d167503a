.. ----------------------------------------------------------------------------
.. 018-release-1.2-eco-closure.rst    Third round of the frame position ECO
.. ----------------------------------------------------------------------------

=======================================
Release 1.2 ECO, third round (run 18)
=======================================

1. Starting point
=================

The ECO layout of run 17 missed setup at ss by 2.12 ns on 86 endpoints, the
remainder and position offsets of the output stage, broke the transition
limit on 48 pins of ECO nets at ss, and drove the block clock gate's output
to 0.265 ns at ss, over the SDC's clock-path limit of 0.25 ns. Its worst
path ran through 32 cells in 10.3 ns. Synthesis had built the 19-bit adds
of steps 2 and 13 as ripple chains, because with the whole cycle and no
wires it saw 2.2 ns to spare, and the ECO had to place those cells in gaps
up to 150 um apart. One of them carried 127 fF at fan-out 6:

.. code-block:: text

   6    0.127    0.192    0.197    7.629 v eco__088019_/Y (inv_6)
   6    0.111    0.344    0.387    8.016 ^ eco__088134_/Y (inv_6)
   1    0.077    0.551    0.505    8.833 ^ remap38897/Y (inv_2)

The mutant draw caught 25 of 30, because no bench case moved the index
back after the bytes were compared.

2. Changes
==========

* Bench. The align_back case of the frame_wrap run moves the index back by
  4,800 and forward by 2,752 symbols after checking has begun, so the
  follow wraps below zero and above FRAME_BYTES with a frame start checked
  after each move (demod Specification, section 11.1). With the direction
  of the step 2 offset load inverted (survivor 11 of run 17) the run fails.
* Synthesis. The ECO's synthesis reads ``constraints/eco_synth.sdc``, which
  holds the paths into the remainder and the three offsets to 4.5 ns. Their
  cones grew from 1,360 to 2,450 cells, with adders of a few carry levels.
  Release 1.1's netlist is unchanged, byte for byte.
* Clock. The two new root buffers hang on a feed buffer (clkbuf_8) beside
  the old root, so the clock gate drives two buffers, as before the ECO.
* Repair. The ECO's repair stage sizes its own cells for setup on the
  routed wires (no buffering), then repairs hold, slew and load, and does
  so in two rounds, each legalized, routed and extracted, so that the
  second round repairs what the first round's routes broke.

3. Trials
=========

Each trial ran the ECO stages from the release 1.1 database. The figures
are those of the stages' own extraction at ss, before and after the repair
stage. The worst path of each trial was read before the next was set.

===  ==================================================  ================================  ==================================================
Try  Setting                                             Seen                              Cause and next step
===  ==================================================  ================================  ==================================================
a    Remainder held to 4.5 ns in synthesis               Cones 2,124 cells; -1.38 ns       The offset loads of step 2 now lead, as ripple
                                                         routed, -1.41 ns after repair     chains; offsets added to the limit
b    Remainder held to 5.5 ns                            Cones 1,839 cells; -2.01 ns       Too little; 4.5 ns kept
c    Remainder and offsets held to 4.5 ns                Cones 2,450 cells; -0.97 ns,      Kept. The block distance (block_count) comes
                                                         no transition miss                next
d    Remainder and offsets held to 4.0 ns                Cones 2,871 cells; the frame      Too many cells for the gaps; stopped
                                                         route left 48 violations after
                                                         7 minutes
e    c with timing-driven incremental placement          -1.23 ns, 4 pins over the         Dropped
                                                         transition limit
f    c with block_count held too, feed buffer            Cones 2,837 cells; -1.37 ns       Dropped; the added cells cost more than the
                                                                                           shorter distance gains
g    c, repair stage sizing the ECO's cells for setup    -0.33 ns, TNS -2.8 ns             Kept; the ECO cells' setup closes by sizing
h    c, sizing every cell but the clock trees            -0.65 ns; deinterleaver paths     Dropped; resized old cells are routed again
                                                         -0.65 ns                          and slow their neighbours
i    c with feed buffer and sizing (g)                   -0.68 ns, 8 pins over the         The first round's routes break slew; a second
                                                         transition limit                  round added
j    i in two rounds (run 18)                            -0.46 ns, no transition miss;     Kept; the output stage closes, old paths beside
                                                         output stage -0.07 ns             the ECO remain
k    j, sizing also the old cells on failing paths       -2.19 ns after the first round    Dropped
l    j, with the old nets held too                       -0.75 ns, 5 pins over the         Dropped; the repair needs the old nets into
                                                         transition limit                  the ECO cones
===  ==================================================  ================================  ==================================================

Two of the old paths that trial j leaves were read in full. The recovery
path from axi_aresetn to the AXI master's registers runs through a net that
the first repair round split with three slew buffers and a hold buffer
(load_slew39639, 39644, 39645 and hold39400). The trunk nets of clk_core
near the output stage kept their routes but gained up to 30% of
capacitance from the ECO's wires beside them (clknet_7_5_0_clk_core,
65.1 to 85.2 fF), which delays the reference clock of the port budget by
about 0.15 ns.

4. Result (run 18)
==================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit d64919b with an empty HOME. It rebuilt release 1.1 with the final DEF
of run 13 (SIGNOFF PASS, 28 checks, every project script passing) and built
the ECO layout. The first ECO sign-off failed one check:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 704 s
         error registers: 14 of 20037 registers' next states are undecided:
         u_timebase.fraction_cycles[0], u_timebase.fraction_cycles[10], ...

Sign-off compares the layout's netlist with the synthesized netlist that its
configuration names. That was the netlist synthesized under the ECO's
limits, whose timebase synthesis had mapped anew, while the layout keeps
the timebase of release 1.1, and the proof could not pair the two
divisions. The ECO synthesis was split (commit 886d694): the netlist that
sign-off reads is synthesized as the release does, and the cones come from
the second, constrained one, so the placed patch and the layout stayed the
same, byte for byte. The same checkout was brought to commit eae70a9 and
``make signoff-eco SIGNOFF_FLAGS=--record`` was run there. Two things went
wrong on the way and are recorded here. The second ECO pass was started
while the first was still in its hand-off step, which then failed for want
of the sign-off parasitics that the second pass had removed. The second
pass itself reached sign-off before the new netlist existed, because the
commit it ran did not build it (size and equiv errors), and was stopped;
the netlist was then built by ``make build/eco12/synth/demod.v``, and
commit ae6771b makes ``make signoff-eco`` build it. The third pass is the
result below.

.. code-block:: text

   SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail recovery/func/ss_100C_1v60: -0.40006 ns (at least 0), axi_aresetn to
        u_deinterleaver.u_axi_master.beat_next[1]$_DFFE_PN0P_/RESET_B; 4 of 4436 endpoints miss
   fail setup/func/ss_100C_1v60: -0.066033 ns (at least 0), u_deinterleaver.u_request.read_pointer[1]
        to u_deinterleaver.u_read_address_gate.u_cell/GATE; 1 of 40698 endpoints miss
   pass all : 86.667 % (at least 85), 26 of 30 caught
   SIGNOFF OPEN demod_eco (not signed off): 29 passed; open: slack

The frozen check counts 4,106 cells added, 275 removed, 229 resized and
348 moved, and 7,623 nets routed again, each within the ECO's goals
(5,000, 1,000, 3,000, 2,000 and 10,000). The output stage's own paths meet
setup at ss. The project's scripts on the ECO layout pass (rule report,
clock report at 0.244 ns at ss, scan shift, four-state check, equivalence,
frame-position unit test, hand-off views).

=========================================  ================  ================
Figure                                     Run 17            Run 18
=========================================  ================  ================
Setup, ss                                  -2.12 ns, 86      -0.066 ns, 1
Recovery, ss                               pass              -0.40 ns, 4
Hold, worst corner                         +0.092 ns         +0.092 ns
Transition over the limit, ss              48 pins           none
Clock tree transition, ss (SDC, 0.25 ns)   0.265 ns          0.244 ns
Mutants caught, all                        25 of 30          26 of 30
Bench runs                                 17 of 17, 59 s    17 of 17, 59 s
=========================================  ================  ================

5. Open
=======

Setup at ss on one endpoint and recovery at ss on four stand in
``signoff/pending``. Both are registers of the deinterleaver beside the
ECO whose paths did not change, slowed by the ECO's routes: a reset net
split by the first repair round and clock trunk nets whose capacitance the
new wires beside them raised. Sizing the old cells on failing paths (trial
k) and holding the old nets (trial l) made the worst slack worse. Not
tried: keeping the repair's slew buffers off nets that reach no ECO pin
while leaving the nets into the cones free, and a blockage of the tracks
beside the clk_core trunk during the ECO's routes.

After the ECO's sign-off the third pass built the hand-off views and
checked them, and reported the SRAM input slew, all passing:

.. code-block:: text

   PASS LEF check: 388 pins equal in LEF, DEF and GDS; ... 1052 reserved tracks clear where listed
   PASS demod_func_ss_100C_1v60.lib: 636 port and insertion checks, worst difference 8.0 ps, tolerance 20 ps
   PASS demod_func_ss_100C_1v60.sdc: 768 port budgets against 3 reference pins, 20627 other constraint lines, all equal
   PASS SRAM input slew at ss_100C_1v60 in func mode: 512 pins on 11 macros, worst 0.1733 ns at
        u_viterbi.u_survivor2.u_macro/din0[6] (sky130_fd_sc_hd__clkinv_16), all within the 0.20 ns aim

The ECO's final DEF has SHA-256 8a836d25..., the same in the clean
checkout and in the working build. ``make signoff`` as a whole exits 1,
because it passes only on SIGNOFF PASS at both levels. ``signoff run
--release`` was not run, because two items are open.
