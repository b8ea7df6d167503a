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
eae70a9, whose ECO run 18 signed off in a clean checkout that had built
and signed off release 1.1 at commit d64919b, with the documents of later
commits. The release is not signed off (section 4). It contains the items
below.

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
  their own, and repaired by sizing in two routed rounds.

3. Verdict
==========

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit d64919b with an empty HOME. It rebuilt release 1.1 with the final
DEF of run 13 and signed it off again, then built the ECO on its database.
The first ECO sign-off failed only its equivalence check, which could not
decide 14 timebase registers against a patched netlist synthesized under
the ECO's own limits. The ECO synthesis was then split into the netlist
that sign-off compares and the one that the cones come from (commit
886d694), the same checkout was brought to commit eae70a9, and
``make signoff-eco SIGNOFF_FLAGS=--record`` signed the unchanged ECO layout
off with the project's scripts. Its verdicts and the main figures of the
ECO layout are below.

==============================  ==========================================
Figure                          Run 18
==============================  ==========================================
Release 1.1                     SIGNOFF PASS, 28 checks; final DEF
                                equal to run 13's
ECO layout                      SIGNOFF OPEN: 29 checks pass, slack
                                open on listed misses
Setup, func, ss                 -0.066 ns, 1 endpoint (open)
Recovery, func, ss              -0.40 ns, 4 endpoints (open)
Hold, worst corner              +0.092 ns
Transition, ss                  pass
Clock tree transition, ss       0.244 ns (SDC limit 0.25 ns)
Power, IR drop                  173.0 mW, 0.67%
Frozen abstract                 pass (ports, pins, pin order, outline)
Bench, coverage, mutants        17 of 17, 97.4% and 95.7%, 26 of 30
Equivalence, RTL, gate level    pass, pass, 24 of 24
LVS, DRC                        pass, pass
==============================  ==========================================

Runs 16 and 17 had signed off earlier ECO layouts, which missed setup by
3.33 and 2.12 ns. The runs records of release 1.2 give the changes and
trials between them.

4. Open Items
=============

Release 1.2 is not signed off. The ECO layout misses the targets below,
which stand in ``signoff/pending`` with their figures and causes.

* Setup at ss, -0.066 ns on one endpoint, the read address clock gate of
  the deinterleaver. The output stage's own paths meet setup.
* Recovery at ss, -0.40 ns on four registers of the AXI master from
  axi_aresetn. The ECO's first repair round split their reset net with
  three slew buffers and a hold buffer, and the ECO's wires beside the
  clk_core trunk raised its capacitance by up to 30%, which delays the
  reference clock of the port budget. Sizing the cells of failing paths,
  old ones included, and holding the old nets were both tried and made the
  worst slack worse (runs record of release 1.2, third round).

A bench probe found that ALIGN_SYMBOLS moves that are multiples of 8 but
not of 64 symbols gave two wrong bytes on three channels after the
D + 130 symbols that the specification allows (demod Specification,
section 11.1). The cause is not analysed, and the bench checks moves that
are multiples of 64 symbols. The clk_core insertion delay of release 1.1
(6.34 ns at ss against the aim of 3.5 ns) stays open. ``signoff run
--release`` was not run, because items are open. The six surviving mutants
of release 1.1 (0, 9, 25, 28, 101 and 103) survive the patched RTL too,
for the reasons in the runs records.
