.. ----------------------------------------------------------------------------
.. release-1.3.rst    Release 1.3 of the demod block
.. ----------------------------------------------------------------------------

===========================
demod Release 1.3
===========================

1. Contents
===========

Release 1.3 mends nine defects of release 1.2 and is laid out anew from its
patched RTL, on the outline and with the pins of release 1.1, so the chip
keeps the abstract that it holds. The release is that of commit efaeb18,
which run 20 built and put through the whole sign-off from a clean checkout,
with the documents of later commits. It contains the items below.

==========================  ==================================================================
Item                        Where
==========================  ==================================================================
Release 1.1, rebuilt        ``rtl/``, ``tb/``, ``tests/cases/`` (the locked cases),
                            ``design.json``, ``constraints/``, ``flow/``, ``signoff/demod.toml``
Release 1.3 patches         ``patches/release-1.3/rtl.patch``, ``patches/release-1.3/bench.patch``
                            (the whole change from release 1.1, the frame position of
                            release 1.2 included)
Release 1.3 build           ``mk/release.mk``, the release 1.1 stage scripts, the pins of
                            release 1.1 (``flow/pins.tcl``)
Release 1.3 sign-off        ``signoff/demod_rel13.toml``
New tests                   ``tests/unit/`` (ring_node, pn_period, timebase_reference,
                            timebase_release, reset_assertion, deinterleaver_reset),
                            ``mk/unit.mk``, ``scripts/reset_timing.tcl``
Hand-off views (small)      ``handoff/``, built from the release 1.3 layout
Documents                   specification, interface, integration notes, review table,
                            run records
==========================  ==================================================================

2. Changes from Release 1.2
===========================

The mends are listed below, each with the test that fails on release 1.2
and passes on release 1.3.

=================================================  =====================================================  ==========================
Change                                             Behaviour now                                          Test
=================================================  =====================================================  ==========================
Ring node gap                                      A header arriving behind a leaving word is held one    ring_node
                                                   cycle, so packets leave at least one idle cycle apart
Ring node release from rst_ring_n                  The rest of a run passing at release is dropped up to  ring_node
                                                   its next idle cycle, with no access or response
PN_PERIOD                                          Used rounded down to a multiple of 64, 2048 for 0 and  pn_period
                                                   above 2048, taken at the next chip 0
Write bursts lost to axi_aresetn                   Never read, their words leave as erasures with         deinterleaver_reset
                                                   deint_underrun                                         (4 and 16 branches)
Release tick                                       One function of the release position, from the sample  timebase_release
                                                   phase kept to 2^-20 cycle
Fit after a change of reference finger             The position restarts from the new reference's first   timebase_reference
                                                   estimate, the rate is kept
Reset assertion crossings (rst_core_n, rst_adc_n)  Every domain reset is sampled on its clock, and flops  reset_assertion,
                                                   read by parts that it does not clear take it on a      reset timing check
                                                   clock edge
axi_aresetn                                        Synchronous to clk_core. The valids fall at once, the  reset timing check
                                                   rest of the master on the first edge it is low
=================================================  =====================================================  ==========================

The minimum length of rst_core_n is 14 clk_core cycles (13 before), and
each part enters reset on the edges that the specification lists (section
6.1). The abstract is that of release 1.1, held by the sign-off's frozen
check on ports, pin shapes, pin order and outline.

3. Verdict
==========

Release 1.3 is not signed off. Run 20, in a clean checkout with an empty
HOME, rebuilt release 1.1 at commit 4095d90 and its sign-off said SIGNOFF
PASS with every project script passing. The changes up to commit efaeb18
leave its final DEF unchanged (SHA-256 80b85a35...). At efaeb18 the same
checkout built release 1.3 from synthesis and ran its sign-off and every
project script (``make signoff-release``). Every script passes, and the
sign-off says SIGNOFF FAIL with 29 checks passing and one failing: the
gate-level frame_wrap run gave no verdict within the command's 20-minute
limit, as it did in the release bars of release 1.2. The main figures are
listed below.

==================================  ===========================================
Figure                              Run 20, release 1.3
==================================  ===========================================
Setup, worst at ss                  +0.122 ns
Hold, worst                         +0.086 ns (ff)
Power, workload at tt               174.6 mW
IR drop                             0.67%
Coverage                            97.1% lines, 94.9% branches
Mutants, all and control            26 of 30, 18 of 20
Gate-level runs                     23 of 24, frame_wrap without a verdict
Frozen abstract                     ports, pins, pin order and outline kept
Reset timing through clear pins     no path into a running flop or port but
                                    from the held core reset (+1.39 ns setup,
                                    +0.86 ns hold) and the ring node (+16.9 ns)
clk_core insertion at ss            6.16 ns mean, 1.02 ns skew
==================================  ===========================================


4. Open items
=============

* Gate-level frame_wrap run. It streams five cases through 12 ms of
  stimulus and needs about 19 to 20 minutes at gate level, at the
  command's 20-minute limit. Splitting it in the run list is the remedy,
  and it is not done. It stands in ``signoff/pending``.
* clk_core insertion delay, 6.16 ns at ss against the aim of 3.5 ns
  (``signoff/pending``, three attempts in run 8).
* The release tick and the fit restart are checked by unit testbenches of
  the timebase. No bench case repeats the locked three-path case at
  FINGERS = 5 or the change of reference at 50 ppm, and the rates of a
  third delay value and of bytes after the range of section 4.1 have not
  been measured again. The reference model has neither the new tick nor the
  restart.
* Review findings RR-3 (stale samples around rst_adc_n) and RR-4 (PN_PERIOD
  above 2048) are stated in the specification and not mended. No test starts
  a write burst on the first edge after axi_aresetn (RR-2).
* PN_PERIOD values above 2048 act as 2048, and a packet leaving ring_out
  when rst_ring_n is asserted is cut short.
* Mutant survivors 0, 25 and 28 of the whole draw keep their recorded
  reasons. Three survivors are new in this draw, and their reasons below
  are read from the RTL, not confirmed by simulation. Survivor 31 (a finger
  tag bit of spine stage 2 stuck at 1) looks unable to change anything at
  five fingers, because that stage carries finger 4 alone. Survivor 102 (the
  write data register loaded once more after the last beat) changes a
  register that the next burst loads again. Survivor 105 of the control draw
  loads the release position at the second estimate instead of the first,
  which the bench's delay checks do not see. No bench check was added for
  any of them.
* The bench takes 99 s in run 20 against the advised 40 s.
