.. ----------------------------------------------------------------------------
.. release-1.1.rst    Release 1.1 of the demod block
.. ----------------------------------------------------------------------------

===========================
demod Release 1.1
===========================

1. Contents
===========

Release 1.1 of the demod block is signed off. Its design, testbench, flow
and sign-off configuration are those of commit 03e8366, and run 13 is its
whole sign-off. The layout and the hand-off views are those of release 1.0
(run 11), which the flow rebuilt from the same RTL and scripts with an
identical final DEF. Later commits change only documents, run records and
the hand-off manifest. The release contains the items below.

==========================  ==================================================================
Item                        Where
==========================  ==================================================================
RTL and testbench           ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
Constraints by mode         ``constraints/func.sdc``, ``constraints/shift.sdc``
Flow                        ``flow/``, ``Makefile``, ``mk/``, ``tools/``
Sign-off configuration      ``signoff/``
Hand-off views (small)      ``handoff/``: LEF abstract, reserved-track notes, Liberty models
                            of both modes at three corners, SDC, scan table, manifest
Hand-off views (large)      ``make handoff`` into ``build/handoff/``: GDS, DEF, netlists with
                            and without supplies, SPEF at three corners, named with their
                            checksums in the manifest
Documents                   specification, interface, integration notes, hand-off views,
                            review table, run records
==========================  ==================================================================

2. Changes from Release 1.0
===========================

The changes below touch the testbench, the cases, the GDS merge and
continuous integration. The RTL, the constraints and the layout scripts are
those of release 1.0.

* The bench holds every byte's delay to the formula of the specification's
  section 4.1 within 1/8 sample, in place of 5 cycles either side, and the
  resets run reads the frequency word and the symbol index after a core
  reset. The mutant draw catches 18 of 20 control mutants, against 16.
* The cases were shortened without dropping a check, and the twelve runs
  take 35.9 s on an idle machine, against 60 s.
* The bench's C++ compiles in 3 minutes in place of 47, so that a whole
  sign-off run takes about an hour. CI now runs the coverage and the mutant
  draw with the bench.
* The merged GDS carries no timestamps, so that a rebuild of the layout
  gives the same file and checksum.

3. Verdict
==========

Run 13 is the whole sign-off of the release, made by ``make signoff`` from a
clean checkout of commit 03e8366 with an empty HOME. It says SIGNOFF PASS
with all 29 checks passing, and the project's own checks passed in the same
run: floorplan check, rule report, clock report, scan shift, four-state
check, equivalence, and the hand-off views with their checks. Run 12, of
commit 44e4c79 with the bench of release 1.0, also said SIGNOFF PASS. The
main figures of run 13 are listed below, and the run record gives the
report lines.

==============================  ==========================================
Figure                          Run 13
==============================  ==========================================
Setup, func, ss                 +0.203 ns (reset release recovery)
Hold, func, ff                  +0.092 ns
Setup, shift, ss                +6.524 ns
Power, workload, tt             172.8 mW, 71.4 mW of it in the SRAMs
Static IR drop                  0.66% (12.0 mV), VGND
Mutants, all and control        26 of 30, 18 of 20
Coverage, lines and branches    97.4%, 95.6%
Gate-level runs                 24 of 24 items
Bench runs                      47 s in the run, 35.9 s alone
==============================  ==========================================

4. Open Items
=============

One aim of the closure work is unmet and stands in ``signoff/pending``. The
clk_core insertion delay at ss is 6.34 ns, against the aim of 3.5 ns. A
planned trunk reached 3.36 ns, but three attempts left the port registers'
skew over 0.5 ns (run 8), and the specification's section 7.4 states the
measured figure. The open points of the specification (section 10) stand
as well: the chance of a two-cycle delay spread in a case other than the
bench's, the release position of the 20 ppm runs, the span limits of B and
FRAME_BYTES, the erasure of stored words after a restart, and the delay
across a timebase move back and forth, which no run measures.

5. Not Done
===========

``signoff run --release`` was not run, because it allows no open item and
the clock insertion row stands. The survivors of the mutant draw that
remain (0, 9, 25 and 28 in all, 101 and 103 in control) have their reasons
in the run records and no test that catches them.
