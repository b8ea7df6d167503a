.. ----------------------------------------------------------------------------
.. release-1.0.rst    Release 1.0 of the demod block
.. ----------------------------------------------------------------------------

============================
demod Release 1.0 (open)
============================

1. Contents
===========

Release 1.0 of the demod block is commit f01cb86 and its routed layout, run
11, which the committed flow builds from that commit's RTL. It contains the
items below.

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

2. Verdict
==========

Run 11 is the whole sign-off of the release, made by ``make signoff`` from a
clean checkout of commit f01cb86. It says SIGNOFF FAIL, on its record check alone. Its other 28 checks passed, among them timing in both modes at every corner, electrical, LVS, DRC, power, IR, the bench, coverage, the mutant draw and the gate-level runs. The record check failed because the committed ``runs/signoff.csv`` held the figures of an earlier run (setup +0.546 ns, 1.077 mm2 of cells) and lacked ten of the run's figures, since make signoff runs without ``--record``. The file now holds the figures of run 11, copied from its report after the run, and no run has read it since.
The project's own checks passed in the same run: floorplan check, rule
report, clock report, scan shift, four-state check, equivalence, and the
hand-off views with their checks. The run record gives each report line.

3. Open Items
=============

The release stays open while any row of ``signoff/pending`` stands, because
``signoff run signoff/demod.toml --release`` allows no open item. The rows
are listed below with their figures.

==========================================  ==========================================================
Item                                        Figure and cause
==========================================  ==========================================================
bench_time                                  run 11: the 12 bench runs take 60 s on the RTL alone and
                                            89 s inside the whole sign-off run, against the 40 s
                                            advised, so the mutant draw runs in the whole sign-off run
                                            and not in CI
clock_insertion                             run 11: clk_core reaches its registers and SRAMs at ss 6.34
                                            ns after the pin on average, against the aim of 3.5 ns; a
                                            planned trunk reached 3.36 ns but three attempts left port
                                            skew over 0.5 ns (run 8)
==========================================  ==========================================================

At commit f01cb86 the clock_insertion row still gave the 5.93 ns of run 10
and the bench_time row the 60 s of a bench run alone. Run 11 measured
6.34 ns and 89 s, and both rows were updated after the run. The open
points of the specification (section 10) stand as well: the chance of a
two-cycle delay spread in a case other than the bench's, the release
position of the 20 ppm runs, the clk_core insertion delay, the span limits
of B and FRAME_BYTES, and the erasure of stored words after a restart.

4. Not Done
===========

``--release`` was not run, because the open items above would fail it. The
bench still checks the absolute delay against the former constants of the
formula with 5 cycles of tolerance, and the survivors of the mutant draw
got no new test, because either change would have changed the release
commit after its sign-off (run record of run 11, sections 4 and 5).
