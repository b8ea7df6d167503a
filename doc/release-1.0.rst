.. ----------------------------------------------------------------------------
.. release-1.0.rst    Release 1.0 of the demod block
.. ----------------------------------------------------------------------------

============================
demod Release 1.0 (open)
============================

1. Contents
===========

Release 1.0 of the demod block is the routed layout of run 9, built by the
committed flow from the RTL of the release commit named in the README. It
contains the items below.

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

Run 9 did not give SIGNOFF PASS. Every sign-off check it finished passed
except lvs (an open VPWR rail at the tie rows), drc (21 nwell spacing
markers at the same rows) and the mutant draw of all logic (73% against
85%), and the delay spread goal reads 2 core cycles against 1 in one 20 ppm
run. The gate-level, power and IR checks had not finished at landing. The
run record gives each report line.

3. Open Items
=============

The release stays open while any row of ``signoff/pending`` stands, because
``signoff run signoff/demod.toml --release`` allows no open item. The rows
at the release commit are listed below with their figures.

==========================================  ==========================================================
Item                                        Figure and cause
==========================================  ==========================================================
demod:lvs:opens                             run 9: VPWR is in 17 pieces; the met1 VPWR rail of each
                                            tie row at an SRAM far corner gets no via, because the
                                            met4 strap ends on the edge row's inner rail
                                            (tie_cell_B0_hi/VPB at 762.45, 14.96); next: tie rows one
                                            row in from the core edge, built but not yet signed off
demod:drc:rule/nwell.2a                     run 9: 21 markers of nwell spacing (1.27 um) beside the
                                            tie rows at the SRAM far corners (759.23, 16.32 and 20
                                            more), where the short rows' wells stand too close to the
                                            edge rows' wells; next: rows one row in from the edge,
                                            aligned to the band's wells
demod:mutants:all                           run 9: 22 of 30 caught (73%, at least 85%); the survivors
                                            are in the run's mutants.csv and need better tests
demod:gatesim                               run 9 had not finished the netlist runs when this list was
                                            written; run 6 passed every run on the synthesized netlist
demod:power                                 run 9 had not finished the activity run when this list was
                                            written; run 7 passed it (162.9 mW)
demod:ir                                    run 9 had not finished when this list was written; run 7
                                            on the previous RTL gave 0.63% (11.3 mV) on each rail, fed
                                            at the strap ends
demod:goals:bench_max_delay_spread_cycles   run 9: 2 core cycles in dr1_offset slow (channels 2 and 3)
                                            against 1; fast, dither and the locked runs give 1 or
                                            less; the fitted release position wanders by up to about
                                            0.18 sample (demod Specification, section 4.2)
bench_time                                  run 9: the 12 bench runs take 69.6 s on the RTL against
                                            the 40 s advised, so the mutant draw runs in the whole
                                            sign-off run and not in CI
clock_insertion                             run 9: clk_core reaches its registers at ss 6.34 ns after
                                            the pin on average, against the aim of 3.5 ns; a planned
                                            trunk reached 3.36 ns but three attempts left port skew
                                            over 0.5 ns (run 8)
clean_checkout_signoff                      make signoff was not run from a clean checkout of the
                                            release commit, so release 1.0 is not confirmed by it
==========================================  ==========================================================

The open points of the specification (section 10) stand as well: the delay
spread of one 20 ppm case, the clk_core insertion delay of 6.34 ns at ss
against the aim of 3.5 ns, the span limits of B and FRAME_BYTES, and the
erasure of stored words after a restart.

4. Not Done
===========

``make signoff`` was not run from a clean checkout of the release commit.
The figures of run 9 come from the working tree in which the release commit
was made, with the same committed files, and the flow has rebuilt an equal
netlist from a fresh clone before (run 6). Until a clean-checkout run
confirms them, the README's figures rest on run 9 alone. ``--release`` was
not run, because the open items above would fail it.
