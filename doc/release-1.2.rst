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
2b7da59, which run 17 built and signed off at both levels from a clean
checkout, with the documents of later commits. The release is not signed
off (section 4). It contains the items below.

==========================  ==================================================================
Item                        Where
==========================  ==================================================================
Release 1.1, rebuilt        ``rtl/``, ``tb/``, ``tests/cases/`` (the locked cases),
                            ``design.json``, ``constraints/``, ``flow/``, ``signoff/demod.toml``
ECO patches                 ``eco/rtl.patch`` (output stage), ``eco/bench.patch`` (testbench
                            and run list)
ECO stages                  ``scripts/eco_cones.py``, ``flow/eco_frame.tcl``,
                            ``flow/eco_frame_repair.tcl``, ``flow/eco_route.tcl``,
                            ``mk/eco.mk``, then the release's finishing stage
ECO sign-off                ``signoff/demod_eco.toml``
New cases and tests         ``tests/cases/`` (frame_wrap_188, frame_wrap_204, frame_change,
                            run_stop, dr1_back_forth, dr1_slow_s2),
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
  and forth and take the seed whose model spread is 2 cycles.

3. Verdict
==========

Run 17, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 2b7da59 with an empty HOME, rebuilt release 1.1 with the final DEF
of run 13 and signed it off again, then built the ECO on its database and
signed that off, each level with the project's scripts. The run was
stopped from outside after the ECO's sign-off, in its hand-off step, and
that step, the hand-off check and the SRAM slew report were run again in
the same checkout, where they passed. Its verdicts and the main figures of
the ECO layout are below.

==============================  ==========================================
Figure                          Run 17
==============================  ==========================================
Release 1.1                     SIGNOFF PASS, 28 checks; final DEF
                                equal to run 13's
ECO layout                      SIGNOFF FAIL: mutants failed, slack
                                and electrical open
Setup, func, ss                 -2.12 ns, 86 endpoints (open)
Hold, worst corner              +0.092 ns
Transition, ss                  48 pins over 0.75 ns (open)
Clock transition, tt            127 ps (limit 150 ps)
Power, IR drop                  172.9 mW, 0.67%
Frozen abstract                 pass (ports, pins, pin order, outline)
Bench, coverage, mutants        17 of 17, 97.4% and 95.7%, 25 of 30
Equivalence, RTL, gate level    pass, pass, 24 of 24
LVS, DRC                        pass, pass
==============================  ==========================================

Run 16 had signed off an earlier ECO layout, built at commit 5654e45 in the
working build, which missed setup by 3.33 ns and whose parasitics, power
and IR checks failed on unescaped register names. The runs record of
release 1.2, second round, gives the changes and trials between the two.

4. Open Items
=============

Release 1.2 is not signed off. The ECO layout misses the targets below,
which stand in ``signoff/pending`` with their figures and causes, and the
runs record of release 1.2, second round, says what the next round would
change.

* Setup at ss, -2.12 ns on 86 endpoints, the remainder and offset
  registers of the frame position. Each step holds one 19-bit add, which
  synthesis maps as a ripple, among cells spread up to 150 um apart in a
  full part of the band.
* Transition at ss on 48 pins of ECO nets (1.11 ns at worst).
* Mutants, 25 of 30 caught against 85%. The new survivor inverts the
  direction in the load of the position offsets, which shows only after a
  block that starts away from its expected index, and the bench skips the
  bytes before alignment, where the frame runs' anchors and jumps lie. The
  frame-position unit test catches it. A bench case with a jump after
  alignment is the better test, and it is not written yet.
* The project's clock report at ss: the output of the output stage's block
  clock gate, which drives the old root buffer of its tree and the ECO's
  two, at 0.265 ns against the SDC's 0.25 ns (4 pins).

The clk_core insertion delay of release 1.1 (6.34 ns at ss against the aim
of 3.5 ns) stays open. ``signoff run --release`` was not run, because items
are open. The six surviving mutants of release 1.1 (0, 9, 25, 28, 101 and
103) survive the patched RTL too, for the reasons in the runs records.

