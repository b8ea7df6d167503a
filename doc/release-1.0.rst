.. ----------------------------------------------------------------------------
.. release-1.0.rst    Release 1.0 of the demod block
.. ----------------------------------------------------------------------------

============================
demod Release 1.0 (open)
============================

1. Contents
===========

Release 1.0 of the demod block is the routed layout of run 10, built by the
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

Run 10 did not give SIGNOFF PASS. Every other sign-off check passed, LVS,
DRC, power, IR, the gate-level runs and the mutant draw (26 of 30 and 16 of
20 caught) included. The delay spread goal reads 2 core cycles
against 1 in one 20 ppm run. The run record gives each report line.

3. Open Items
=============

The release stays open while any row of ``signoff/pending`` stands, because
``signoff run signoff/demod.toml --release`` allows no open item. The rows
at the release commit are listed below with their figures.

==========================================  ==========================================================
Item                                        Figure and cause
==========================================  ==========================================================
demod:goals:bench_max_delay_spread_cycles   run 10: 2 core cycles in dr1_offset slow against 1; the
                                            discriminator's slope is 0.80 to 0.83 where the timebase
                                            takes 1, and a 5/4 gain moved the 2 cycles to dr1_dither,
                                            where the timebase slips after its dithering moves
bench_time                                  run 10: the 12 bench runs take 65 s on the RTL against the
                                            40 s advised, so the mutant draw runs in the whole sign-off
                                            run and not in CI
clock_insertion                             run 10: clk_core reaches its registers and SRAMs at ss 5.93
                                            ns after the pin on average, against the aim of 3.5 ns; a
                                            planned trunk reached 3.36 ns but three attempts left port
                                            skew over 0.5 ns (run 8)
clean_checkout_signoff                      make signoff was not run from a clean checkout of the
                                            release commit, so release 1.0 is not confirmed by it
==========================================  ==========================================================

The open points of the specification (section 10) stand as well: the delay
spread of one 20 ppm case, the clk_core insertion delay of 5.93 ns at ss
against the aim of 3.5 ns, the span limits of B and FRAME_BYTES, and the
erasure of stored words after a restart.

4. Not Done
===========

``make signoff`` was not run from a clean checkout of the release commit.
The figures of run 10 come from the working tree in which the release
commit was made, with the same committed files, and the flow has rebuilt an
equal netlist from a fresh clone before (run 6). Until a clean-checkout run
confirms them, the README's figures rest on run 10 alone. ``--release`` was
not run, because the open items above would fail it.
