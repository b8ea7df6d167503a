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
@COMMIT@, and @RUN@ is its whole sign-off. The release contains the items
below.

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

@VERDICT@

4. Open Items
=============

@OPEN@
