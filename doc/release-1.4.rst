.. ----------------------------------------------------------------------------
.. release-1.4.rst    Release 1.4 of the demod block
.. ----------------------------------------------------------------------------

===========================
demod Release 1.4
===========================

1. Contents
===========

Release 1.4 mends the bookkeeping of write bursts lost to axi_aresetn in
release 1.3 and is laid out anew from its patched RTL, on the outline and
with the pins of release 1.1, so the chip keeps the abstract that it holds.
The release is that of commit 1f65a92, which run 21 built and put through
the whole sign-off from a clean checkout, with the documents of later
commits. It contains the items below.

==========================  ==================================================================
Item                        Where
==========================  ==================================================================
Release 1.1, rebuilt        ``rtl/``, ``tb/``, ``tests/cases/`` (the locked cases),
                            ``design.json``, ``constraints/``, ``flow/``, ``signoff/demod.toml``
Release 1.4 patches         ``patches/rtl.patch``, ``patches/bench.patch`` (the whole change
                            from release 1.1)
Release 1.4 build           ``mk/release.mk``, the release 1.1 stage scripts, the pins of
                            release 1.1 (``flow/pins.tcl``)
Release 1.4 sign-off        ``signoff/demod_rel14.toml``
Tests                       ``tests/unit/`` and ``mk/unit.mk``, among them the close reset,
                            reset run and restart cases of the deinterleaver reset testbench
Hand-off views (small)      ``handoff/``, built from the release 1.4 layout
Documents                   specification, interface, integration notes, review table,
                            run records
==========================  ==================================================================

The release 1.3 patches stay in ``patches/release-1.3/``, where the unit
tests of release 1.4 read them to show each new test failing on release
1.3. The release 1.3 sign-off configuration (``signoff/demod_rel13.toml``)
stays outside the build and runs at commit e3ccca6.

2. Changes from Release 1.3
===========================

The deinterleaver keeps the write bursts lost at each axi_aresetn assertion
as a range of its own, up to four at a time, in place of one range that a
second assertion widened over the bursts acknowledged in between. The
changes are listed below, each with the unit test that fails on release 1.3
and passes on release 1.4.

===============================================  ======================================================  ==========================
Change                                           Behaviour now                                           Test
===============================================  ======================================================  ==========================
Bursts acknowledged between two assertions       Read when due and decoded                               deinterleaver_reset_pair
                                                                                                         (4 and 16 branches)
Retirement of a lost range                       When a branch 0 request beyond it reaches the head of   deinterleaver_reset_run
                                                 the request queue, read or dropped
Write started in the cycle of a restart          Records no loss in the new stream                       deinterleaver_restart
===============================================  ======================================================  ==========================

The lost bursts of up to four assertions are kept apart, each until the
branch 0 reads have passed it. An assertion that loses bursts while four
are kept adds them to the newest set, so the bursts acknowledged since that
set also leave as erasures with deint_underrun (demod Specification,
section 2.7). The gate-level frame_wrap run of release 1.3 is shortened:
its case frame_change now opens the dr2_fullscale run, so the run list
keeps its twelve runs and every case its checks.

3. Verdict
==========

Release 1.4 is signed off. Run 21, ``make signoff SIGNOFF_FLAGS=--record``
in a clean checkout with an empty HOME, rebuilt release 1.1 at commit
6feaf70 with its final DEF unchanged (SHA-256 80b85a35...) and said SIGNOFF
PASS for it with every project script passing. The checkout was then at
commit 1f65a92, whose changes since 6feaf70 leave every input of release
1.1 as it was, and it built release 1.4 from synthesis (final DEF SHA-256
445a4450...) and said SIGNOFF PASS for it, 30 checks passing, with every
project script passing. The main figures are listed below.

==================================  ===========================================
Figure                              Run 21, release 1.4
==================================  ===========================================
Setup, worst at ss                  +0.248 ns
Hold, worst                         +0.101 ns (ff)
Power, workload at tt               176.6 mW
IR drop                             0.67%
Coverage                            96.8% lines, 94.9% branches
Mutants, all and control            26 of 30, 18 of 20
Gate-level runs                     24 of 24
Frozen abstract                     ports, pins, pin order and outline kept
Rebuilt timing models               equal to the committed ones
Reset timing through clear pins     no path into a running flop or port but
                                    from the held core reset (+1.09 ns setup,
                                    +0.87 ns hold) and the ring node (+17.0 ns)
clk_core insertion at ss            6.21 ns mean, 1.03 ns skew
SRAM input slew                     0.155 ns worst (din0, ss)
==================================  ===========================================

4. Open items
=============

* Lost write bursts of more than four axi_aresetn assertions within one
  span. Every assertion separated from the last by an acknowledged burst
  needs a range of its own, and nothing limits their rate, so a fifth
  adds its bursts to the newest range and the bursts acknowledged since
  that range also leave as erasures (review finding LR-2). No test covers
  more than four ranges at once.
* clk_core insertion delay, 6.21 ns at ss against the aim of 3.5 ns
  (``signoff/pending``, three attempts in run 8).
* The chip-level bench has no case with axi_aresetn asserted twice within
  a span. The close resets are tested on the deinterleaver and its AXI
  master alone.
* The open items of release 1.3 that this release does not touch stand as
  its release note lists them: the chip-level cases of the release tick and
  the fit restart, review findings RR-3 and RR-4, the mutant survivors
  (0, 25, 28 and 31 of the whole draw, 102 and 105 of the control draw,
  again in run 21) and the bench time (99 s in run 21 against the advised
  40 s).
