.. ----------------------------------------------------------------------------
.. 022-release-1.5.rst    Release 1.5 laid out anew and signed off
.. ----------------------------------------------------------------------------

==========================================
Release 1.5, new layout (runs 22 and 23)
==========================================

1. Starting point
=================

Release 1.4 kept the write bursts lost at each axi_aresetn assertion as one
of four ranges, each until the branch 0 reads had passed it. With four
ranges held, a fifth assertion within the span joined the newest range, and
the bursts acknowledged since that range was lost were dropped from the
reads. Five resets 64 symbols apart at B = 4 and U = 40 (span 552 symbols)
show it on the unit testbench of the deinterleaver reset, as in the report:

.. code-block:: text

   ERROR: symbol 1067: erasure of index 514 from burst 0x00200340, acknowledged after reset 4

Burst 0x00200340 is DI_BASE + 0x100340. Any fixed number of ranges fails
one assertion later, and a range must be kept for up to a span, which is
seconds at the longest shapes, so the mend keeps no range until the reads.

2. Mend and tests
=================

Writes are started and acknowledged in order, so the bursts lost at any
assertion are one run of consecutive bursts, from the oldest open one to
the newest taken from the pending queue. The first release 1.5 RTL writes
that run again after the release, oldest first and ahead of newer bursts,
with 0x88888888 in every word, and the output reads that word back as an
erasure with deint_underrun. The read side keeps its order by
acknowledgement, so a lost burst is read only after its second write. The
next burst of the run is found by adding one branch, or one group and
15 B + 1 symbols at the last branch, which matches the schedule because B
divides 2^24.

The testbench learnt to read a burst written with the lost word in every
beat as a lost one written again, to run a span past the last reset, and to
allow words due while a reset is asserted to leave late. Three cases were
added: five resets within a span (B = 4, U = 40), seven within a span at
B = 16, and five resets of 10,000 cycles whose lost runs cross group
boundaries.

A review of that RTL by a reader who had no part in it (review table,
findings WR-1 to WR-5) ran 877 cases on its own copy of the testbench and
found three faults. A burst that reached the full pending queue just after
a repair, or while the reset was asserted, was dropped without a record and
its previous contents decoded. A repair copy that crossed a stream restart
was counted in the new stream, and the next reset started a repair range
that never ended. The one-bit epoch aliased after two restarts within a
write latency. The final RTL pushes the oldest burst out of a full pending
queue as lost a cycle ahead of every push, spoils a copy at a restart, and
carries a two-bit epoch. The review's failing cases were run again on the
final RTL: of 62 cases of the three faults and 300 of its sweep, none gave a
wrong word, a word decoded from a lost burst or a read of a lost burst. The
sweep's one wrong result is a reset of one cycle, below the stated minimum
of three (WR-5). A fourth case of the testbench, seven resets 8 symbols
apart at B = 16, pushes two bursts out of the full queue.

==================================  ============  ================  ============
Unit test                           Release 1.4   First 1.5 RTL     Release 1.5
==================================  ============  ================  ============
deinterleaver_reset_five            fail          pass              pass
deinterleaver_reset_seven_16        fail          pass              pass
deinterleaver_reset_long            fail          pass              pass
deinterleaver_reset_crowded_16      fail          \-                pass
==================================  ============  ================  ============

The crowded case was written after the review and was not run on the first
release 1.5 RTL. Every earlier unit test still passes, and ``make
unit-tests-faults`` shows each of the 16 failing on the release before its
mend and with its reference rule damaged.

3. Layouts
==========

Both release 1.5 RTLs were laid out from synthesis by the release 1.1 stage
scripts with the release 1.1 pins, on eight threads. The figures below are
synthesis's cell count and the flow's own timing at the repair stage, and
the router's check.

==================================  ========  =========  ========  ========  =====  ========
Layout                              Cells     Registers  Setup     Hold      DRC    Run time
==================================  ========  =========  ========  ========  =====  ========
Release 1.4 (run 21)                100,496   20,395     +0.03     +0.10     0      3 min 0 s
First release 1.5 RTL               \-        \-         +0.42     +0.10     0      3 min 59 s
Release 1.5, one repair pass        99,983    20,330     +0.38     +0.09     0      3 min 54 s
Release 1.5, two repair passes      99,983    20,330     +0.38     +0.09     0      \-
==================================  ========  =========  ========  ========  =====  ========

The first layout was not put through the sign-off, because the review
changed its RTL first, and its synthesis report was not kept. The layout of
the final RTL with one repair pass (final DEF SHA-256 32b9980b...) was
built in the working checkout and again in the clean checkout of run 22,
with the same DEF. The two-pass layout (final DEF SHA-256 578f8701...) was
rebuilt from the routed database of the one-pass layout, both repair passes
to GDS, in 4 min 28 s.

4. Sign-off with one repair pass (run 22)
=========================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit 95fb02f with an empty HOME, the two levels side by side. The release
1.5 level failed its electrical check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1273 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst u_deinterleaver.u_axi_master.rdata_captured[4]$_DFF_P_/D
         0.7867 ns (at most 0.75), hold40939/X 0.7866 ns (at most 0.75)

hold40939 is a clkbuf_1 that the global-route stage put in for hold, and
the repair stage rerouted its net after its own repair, which it makes with
a 10% margin on the wires of the routing stage. The stage's final report
showed the same pin at 0.78 ns. The run was stopped there, with the other
checks of both levels passed so far (bench, coverage, equivalence,
crossings, frozen abstract, placement, grid, antenna, parasitics, slack at
every corner, and at release 1.1 the electrical check). The repair stage
now runs a second pass on its own database for release 1.5
(``ECO_PASSES=2``), which sees the rerouted wire: it inserted one buffer on
that net and 59 hold buffers, and left no pin over a limit and no router
violation. Release 1.1 keeps one pass and its final DEF. The run also showed
that both layouts wrote the repair stage's parasitics to one folder, which
the side-by-side build could mix up, and each layout now has its own (both
final DEFs of run 22 were those of the working checkout).

5. Sign-off (run 23)
====================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit fe5e551 with an empty HOME. Both final DEFs equal those of the
working checkout (release 1.1 SHA-256 80b85a35..., as in runs 13 to 22,
and release 1.5 578f8701...). The release 1.1 level said

.. code-block:: text

   SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with every project script passing. The release 1.5 sign-off process, which
held 11 to 15 GB beside a release 1.1 process of the same size, was killed
for lack of memory after 22 checks had passed (the free memory of the
48 GB machine had fallen to 0.5 GB at times). The two levels side by side
took 97 minutes. ``make signoff-release SIGNOFF_FLAGS=--record`` was then
run in the same checkout, which ran the project's scripts and the whole
sign-off of the level again:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 699 s
   PASS  slack        48 of 48 items passed, 715 s
   PASS  gatesim      24 of 24 items passed, 3181 s
   PASS  drc          3 of 3 items passed, 3549 s
   SIGNOFF PASS demod_rel15: 30 passed; not applicable: lock, levels, faults, record

with every project script passing: the floorplan check (utilization
60.7%), rule report (126 of 1,052 reserved tracks clear, 136 stubs, no
fault), clock report, scan shift of 16 chains, four-state check,
equivalence, reset timing, the 16 unit tests, hand-off views and checks
models within 7.9, 3.8 and 2.2 ps, SDC views equal and SRAM input slew (0.176 ns at worst). The lock check reads
not applicable, because the clean checkout stands outside the project's
shared folder, as in earlier runs.

The figures of release 1.4 (run 21) and release 1.5 (run 23) are listed
below.

==================================  ================  ================
Figure                              Run 21, rel. 1.4  Run 23, rel. 1.5
==================================  ================  ================
Verdict                             SIGNOFF PASS      SIGNOFF PASS
Gate-level runs                     24 of 24          24 of 24
Setup, worst at ss (ns)             +0.248            +0.550
Hold, worst at ff (ns)              +0.101            +0.087
Synthesized cells                   100,485           99,972
Cell area (mm2)                     1.303             1.295
Wire length (m)                     5.72              5.67
Power, workload at tt (mW)          176.6             174.9
IR drop                             0.67%             0.67%
Coverage, lines and branches        96.8%, 94.9%      97.1%, 95.3%
Mutants, all and control            26/30, 18/20      26/30, 18/20
clk_core insertion at ss (ns)       6.21              6.03
Bench runs on the RTL (s)           99                83
==================================  ================  ================

The mutant survivors are 0, 25, 28 and 31 of the whole draw, as in run 21,
and 101 and 104 of the control draw (a stuck axi_wlast in the master's
load term and an inverted filter_valid in the timebase's release
adjustment), and no bench check was added for them. ``bash .ci/run`` was
not run on this release: a start beside run 22 was stopped to free memory,
and no later start fitted before the landing. No chip-level bench case of
repeated AXI resets was written or run.
