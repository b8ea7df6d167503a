.. ----------------------------------------------------------------------------
.. release-1.2.rst    Release 1.2 of the demod block
.. ----------------------------------------------------------------------------

===========================
demod Release 1.2
===========================

1. Contents
===========

Release 1.2 corrects the frame marker of release 1.1 by a functional ECO on
its routed layout. Each channel now gives its bytes a frame position that
counts modulo FRAME_BYTES and follows the symbol index across every wrap and
break, so out_frame marks the first byte of each frame at any FRAME_BYTES
(demod Specification, section 2.10). The release is that of commit
11f3158, which run 19 built and signed off from a clean checkout, both
release 1.1 and the ECO, with the documents of later commits. It contains
the items below.

==========================  ==================================================================
Item                        Where
==========================  ==================================================================
Release 1.1, rebuilt        ``rtl/``, ``tb/``, ``tests/cases/`` (the locked cases),
                            ``design.json``, ``constraints/``, ``flow/``, ``signoff/demod.toml``
ECO patches                 ``eco/rtl.patch`` (output stage), ``eco/bench.patch`` (testbench
                            and run list)
ECO synthesis               ``constraints/eco_synth.sdc`` (limits of the placed cones)
ECO stages                  ``scripts/eco_cones.py``, ``flow/eco_frame.tcl``,
                            ``flow/eco_frame_repair.tcl``, ``flow/eco_route.tcl``,
                            ``mk/eco.mk``, then the release's finishing stage
ECO sign-off                ``signoff/demod_eco.toml``
New cases and tests         ``tests/cases/`` (frame_wrap_188, frame_wrap_204, frame_change,
                            run_stop, align_back, dr1_back_forth, dr1_slow_s2),
                            ``tests/unit/frame_position_tb.sv``, ``model/delay_study.py``
Hand-off views (small)      ``handoff/``, built from the ECO layout
Documents                   specification, interface, integration notes, hand-off views,
                            review table, run records
==========================  ==================================================================

2. Changes from Release 1.1
===========================

* Frame position. The output stage keeps, for each channel, the frame
  position after its last block and the index at which its next block
  should start, and moves the position by d / 8 bytes where a block starts
  d symbols away. FRAME_BYTES is taken once per soft word. The chip sees the
  change at out_frame only (doc/integration.rst, section 1.1).
* The abstract is that of release 1.1, held by the sign-off's frozen check
  on ports, pin shapes, pin order and outline.
* The SRAM data, select and write-enable inputs get drivers beside the
  macros, repaired to the flow's 0.2 ns aim.
* The hand-off SDC views are self-contained, one a mode and corner, and
  are checked in a timer session that reads no other file. The committed
  LEF and Liberty views are compared with the rebuilt ones in sign-off.
* The testbench streams several cases in one run, which frees the slots for
  the frame runs and two constant-delay runs that move the timebase back
  and forth and take the seed whose model spread is 2 cycles. The
  align_back case moves the index back and forward after checking has
  begun.
* The ECO's cones are synthesized with the remainder and the position
  offsets held to 4.5 ns, placed with their clock on a feed buffer of
  their own, and repaired by sizing in five routed rounds that leave every
  old cell and every old net that the ECO does not reach as released. The
  last round sizes the old cells of the one path that the ECO's wires had
  slowed, the deinterleaver's read address gate.
* Firmware waits D + 161 symbols after each ALIGN_SYMBOLS step of the
  alignment search, in place of D + 130. The combiner of release 1.1 adds
  up to 30 held entries into the first symbols after a move that is not a
  multiple of 64 symbols (demod Specification, sections 2.6 and 5). The
  logic is unchanged.

3. Verdict
==========

Run 19 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 11f3158 with an empty HOME. It rebuilt release 1.1 with the final
DEF of run 13 and signed it off again, then built the ECO on its database
and signed it off, with every project script passing at both levels. The
verdicts and the main figures of the ECO layout are below.

==============================  ==========================================
Figure                          Run 19
==============================  ==========================================
Release 1.1                     SIGNOFF PASS, 28 checks; final DEF
                                equal to run 13's
ECO layout                      SIGNOFF PASS, 30 checks
Setup, func, ss                 +0.118 ns
Recovery, func, ss              +0.070 ns
Hold, worst corner              +0.037 ns
Transition, ss                  pass
Clock tree transition, ss       0.245 ns (SDC limit 0.25 ns)
Power, IR drop                  172.9 mW, 0.67%
Frozen abstract                 pass (ports, pins, pin order, outline);
                                3,789 cells added, 275 removed, 238
                                resized, 354 moved, 7,010 nets routed
                                again
Bench, coverage, mutants        17 of 17, 97.4% and 95.7%, 26 of 30
                                and 18 of 20
Equivalence, RTL, gate level    pass, pass, 24 of 24
LVS, DRC                        pass, pass
==============================  ==========================================

Runs 16 to 18 had signed off earlier ECO layouts, which missed setup by
3.33, 2.12 and 0.066 ns. The runs records of release 1.2 give the changes
and trials between them.

4. Open Items
=============

``signoff run signoff/demod_eco.toml --release`` was run twice on the run
19 layout in the same checkout. Both runs said SIGNOFF FAIL on one item,
gatesim. The gate-level frame_wrap run streams five cases through 12 ms of
stimulus and needs 18.7 to 19.8 minutes, and the release run's four start
states of it, run beside every other check, gave no verdict within the
command's 20-minute limit (four of four the first time, beside a run of the
continuous integration script, and three of four alone). Every other check
passed. The remedy is to split the frame_wrap run into shorter runs, which
changes the ECO's bench and needs its sign-off again, and is not done.

The clk_core insertion delay of release 1.1 (6.34 ns at ss
against the aim of 3.5 ns) stays open and stands in ``signoff/pending``.
The D + 161 symbol wait after an ALIGN_SYMBOLS move that is not a multiple
of 64 symbols was derived from the combiner's addressing and seen in probe
runs, and no run of the bench list checks it. Keeping D + 130 for every
move would take a combiner addressed by a symbol count that no write
moves, which is left for a later release. The bench takes 61 s against the
40 s advised. The six surviving mutants of release 1.1 (0, 9, 25, 28, 101
and 103) survive the patched RTL too, for the reasons in the runs records.
