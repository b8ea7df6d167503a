.. ----------------------------------------------------------------------------
.. release-1.5.rst    Release 1.5 of the demod block
.. ----------------------------------------------------------------------------

===========================
demod Release 1.5
===========================

1. Contents
===========

Release 1.5 mends the loss of acknowledged write bursts at repeated
axi_aresetn assertions in release 1.4 and is laid out anew from its patched
RTL, on the outline and with the pins of release 1.1, so the chip keeps the
abstract that it holds. The release is that of commit fe5e551, which run 23
built and put through the whole sign-off from a clean checkout, with the
documents of later commits. It contains the items below.

==========================  ==================================================================
Item                        Where
==========================  ==================================================================
Release 1.1, rebuilt        ``rtl/``, ``tb/``, ``tests/cases/`` (the locked cases),
                            ``design.json``, ``constraints/``, ``flow/``, ``signoff/demod.toml``
Release 1.5 patches         ``patches/rtl.patch``, ``patches/bench.patch`` (the whole change
                            from release 1.1)
Release 1.5 build           ``mk/release.mk``, the release 1.1 stage scripts, the pins of
                            release 1.1 (``flow/pins.tcl``)
Release 1.5 sign-off        ``signoff/demod_rel15.toml``
Tests                       ``tests/unit/`` and ``mk/unit.mk``, among them the five-reset,
                            seven-reset, long-reset and crowded cases of the deinterleaver
                            reset testbench
Hand-off views (small)      ``handoff/``, built from the release 1.5 layout
Documents                   specification, interface, integration notes, review table,
                            run records
==========================  ==================================================================

The release 1.4 patches stay in ``patches/release-1.4/`` and those of
release 1.3 in ``patches/release-1.3/``, where ``make unit-tests-faults``
reads them to show each test failing on the release before its mend. The
sign-off configurations of release 1.4 (``signoff/demod_rel14.toml``, at
commit fce8d1f) and release 1.3 (``signoff/demod_rel13.toml``, at commit
e3ccca6) stay outside the build and CI.

2. Changes from Release 1.4
===========================

The deinterleaver no longer keeps the write bursts lost to axi_aresetn
until their reads. Bursts are started and acknowledged in order, so the
bursts lost at any assertion are one run of consecutive bursts, and after
the release the block writes that run again, oldest first and ahead of any
newer burst, with 0x88888888 in every word. The combiner never gives this
value, and a word read with it leaves as an erasure with deint_underrun. A
burst is read only after its write or its second write has been
acknowledged, so every burst acknowledged between two assertions is read
and decoded, however many assertions fall within one span, and the block
holds one range whatever the span (demod Specification, section 2.7). The
changes are listed below, each with the unit test that fails on release 1.4
and passes on release 1.5.

===============================================  ======================================================  ================================
Change                                           Behaviour now                                           Test
===============================================  ======================================================  ================================
Bursts acknowledged between five assertions      Read when due and decoded                               deinterleaver_reset_five
within one span (B = 4, U = 40)
Seven assertions within one span at B = 16       Read when due and decoded                               deinterleaver_reset_seven_16
Assertions of 10,000 cycles, lost runs across    Every lost burst written again and read as erasures     deinterleaver_reset_long
group boundaries
A new burst at the full pending queue            Pushes the oldest one out as lost, written again        deinterleaver_reset_crowded_16
===============================================  ======================================================  ================================

Seen at the AXI ports, each lost burst is written a second time after the
release, with 0x8888888888888888 in every beat (demod Interface, section
1.4). A copy into the master that an assertion meets is made again after
the release unless it ends within the assertion, and a restart ends the
second writes. Each queue entry carries a two-bit stream epoch in place of
one bit. The repair stage of the release 1.5 layout runs twice, the second
time on its own database, because the first pass left one rerouted net over
the transition limit (run 22).

3. Verdict
==========

Release 1.5 is signed off. Run 23, ``make -j2 signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit fe5e551 with an empty
HOME, rebuilt release 1.1 with its final DEF unchanged (SHA-256
80b85a35...) and said SIGNOFF PASS for it with every project script
passing. It built release 1.5 from synthesis (final DEF SHA-256
578f8701..., as in the working checkout), whose sign-off process was killed
for lack of memory beside the release 1.1 level. ``make signoff-release
SIGNOFF_FLAGS=--record`` in the same checkout then said SIGNOFF PASS for
release 1.5, 30 checks passing, with every project script passing. The main
figures are listed below.

==================================  ===========================================
Figure                              Run 23, release 1.5
==================================  ===========================================
Setup, worst at ss                  +0.550 ns
Hold, worst                         +0.087 ns (ff)
Power, workload at tt               174.9 mW
IR drop                             0.67%
Coverage                            97.1% lines, 95.3% branches
Mutants, all and control            26 of 30, 18 of 20
Gate-level runs                     24 of 24
Frozen abstract                     ports, pins, pin order and outline kept
Rebuilt timing models               equal to the committed ones
Reset timing through clear pins     no path into a running flop or port but
                                    from the held core reset (+1.79 ns setup,
                                    +0.66 ns hold) and the ring node (+17.2 ns)
clk_core insertion at ss            6.03 ns mean, 0.99 ns skew
SRAM input slew                     0.176 ns worst (din0, ss)
==================================  ===========================================

4. Open items
=============

* Restart cases of the review (WR-2, a restart during a second write, and
  WR-3, two restarts within a write latency) are covered by the review's
  own cases run again on the final RTL and by no unit test of the project.
* A read that leaves the request queue on the first edge of an assertion
  is lost, as in release 1.4 (WR-4), and a reset of one cycle, below the
  stated minimum, misplaces reads (WR-5).
* Assertions repeated faster than the write latency, or one held for many
  symbols, can fill the four-entry pending queue during the second writes,
  and each new burst then pushes the oldest out as lost (demod
  Specification, section 2.7). Write latencies over the hidden 512 cycles
  fill it without a reset, as in earlier releases.
* ``make -j2 signoff`` needs more than 48 GB of memory, and the release 1.5
  level of run 23 was signed off in a run of its own after the first was
  killed. ``bash .ci/run`` was not run on this release before it landed.
* clk_core insertion delay, 6.03 ns at ss against the aim of 3.5 ns
  (``signoff/pending``, three attempts in run 8).
* The chip-level bench has no case with axi_aresetn asserted twice or more
  within a span. The repeated resets are tested on the deinterleaver and
  its AXI master alone.
* The open items of release 1.3 that this release does not touch stand as
  its release note lists them: the chip-level cases of the release tick and
  the fit restart, review findings RR-3 and RR-4, the mutant survivors
  (0, 25, 28 and 31 of the whole draw, and 101 and 104 of the control draw
  in run 23, against 102 and 105 in run 21) and the
  bench time (83 s in run 23 against the advised 40 s).
