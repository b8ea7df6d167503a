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
5654e45, whose ECO layout run 16 checked, with the documents of later
commits. Run 15 rebuilt and signed off release 1.1 from a clean checkout.
The release is not signed off (section 4). It contains the items below.

==========================  ==================================================================
Item                        Where
==========================  ==================================================================
Release 1.1, rebuilt        ``rtl/``, ``tb/``, ``tests/cases/`` (the locked cases),
                            ``design.json``, ``constraints/``, ``flow/``, ``signoff/demod.toml``
ECO patches                 ``eco/rtl.patch`` (output stage), ``eco/bench.patch`` (testbench
                            and run list)
ECO stages                  ``flow/eco_frame.tcl``, ``scripts/eco_cones.py``, ``mk/eco.mk``,
                            then the release's repair and finishing stages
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

Run 15, ``make signoff`` from a clean checkout with an empty HOME, rebuilt
release 1.1 with the final DEF of run 13 and signed it off again: SIGNOFF
PASS with 28 checks passing, and every project script passing. Its ECO
level stopped on the ECO's net names (the runs record of release 1.2 gives
the report lines), which commit 5654e45 corrected.

Run 16 rebuilt the ECO layout at that commit with ``make eco-gds`` and ran
the ECO's sign-off with ``--record`` and the project's scripts on it. It is
not a clean-checkout run, because a whole ``make signoff`` of both levels
takes over two hours. Its verdict and main figures are below.

==============================  ==========================================
Figure                          Run 16
==============================  ==========================================
Verdict                         SIGNOFF FAIL: power, ir, parasitics failed,
                                slack, clocks, electrical open
Setup, func, ss                 -3.33 ns, 16 endpoints (open)
Hold, func, ff                  -0.028 ns, 2 endpoints (open)
Frozen abstract                 pass (ports, pins, pin order, outline)
Cells added, removed            3,444, 275 (goals 5,000, 1,000)
Bench, coverage, mutants        17 of 17, 97.4% and 95.7%, 26 of 30
Equivalence, RTL, gate level    pass, pass, 24 of 24
LVS, DRC                        pass, pass
SRAM input slew, ss             0.174 ns at worst (aim 0.20 ns)
==============================  ==========================================

The parasitics, power and IR checks failed because the ECO stage created
its new registers with the brackets of their names unescaped (the runs
record of release 1.2 gives the lines). The fix is known and not applied.


4. Open Items
=============

Release 1.2 is not signed off. The ECO layout misses the targets below,
which stand in ``signoff/pending`` with their figures and causes, and the
runs record of release 1.2 says what the next round would change.

* Setup at ss, -3.33 ns on the 16 remainder bits of the output stage
  (steps 12 and 13 of the frame position).
* Hold at ff and tt, -0.028 ns on one scan input beside a new flop.
* Parasitics of 360 nets at the new registers, and with them power and
  IR drop, which no run measured on the ECO layout (names of the new
  registers unescaped).
* Transition and load on nets of the ECO cells, and clock transition on
  the branch of the gated tree that feeds the new leaves (165 ps at tt
  against the sign-off's 150 ps, 0.505 ns at ss against the SDC's 0.25 ns).

The clk_core insertion delay of release 1.1 (6.34 ns at ss against the aim
of 3.5 ns) stays open. ``signoff run --release`` was not run, because items
are open. The six surviving mutants of release 1.1 (0, 9, 25, 28, 101 and
103) survive the patched RTL too, for the reasons in the runs records.

