.. ----------------------------------------------------------------------------
.. 021-release-1.4.rst    Release 1.4 laid out anew and signed off
.. ----------------------------------------------------------------------------

==========================================
Release 1.4, new layout (run 21)
==========================================

1. Starting point
=================

Release 1.3 kept one range of write bursts lost to axi_aresetn (lost_oldest,
lost_newest) until a branch 0 request beyond it was read. A second
assertion within the deinterleaver span moved lost_newest to the newest
issued burst, so the bursts written and acknowledged between the two
assertions were dropped from the reads and left as erasures with
deint_underrun. The unit testbench of the deinterleaver reset did not see
it, because its resets came more than a span apart and its erasure check
allowed a window of one span after each reset.

2. Mends and their tests
========================

The first release 1.4 RTL held up to four ranges, oldest first, and let a
capture join the newest range only while no burst after it had been
acknowledged. The testbench gained close resets (three resets 16 B symbols
apart at U = 8) and a check that every burst acknowledged after a reset is
read and decoded unless a later reset cuts its read. On release 1.3 it
fails at once:

.. code-block:: text

   ERROR: symbol 394: erasure of index 225 from burst 0x00180100, acknowledged after reset 1

Burst 0x00180100 is branch 1 at offset 0x080100 from the base, the burst
that the defect report names. The first release 1.4 RTL passed it at 4 and
16 branches.

A review of that RTL by a reader who had no part in it (review table,
findings LR-1 to LR-5) simulated five cases against it and found three
faults. A range retired only on a read, so branch 0 requests dropped inside
a later range retired nothing, and with resets 64 symbols apart all four
ranges stayed held until the fifth reset joined the newest one and erased
an acknowledged burst. The join test and the retirement were deep: the
block's synthesis put the range flops at -2.2 ns before repair. A write
started in the cycle of a restart recorded an unbounded range at the old
stamp in the new stream, and 583 words of the new stream left as erasures
(release 1.3 had the same fault). The RTL now retires a range when a
branch 0 request beyond it reaches the queue head, read or dropped, from a
flop; the join test is a flag set by an acknowledgement and cleared by a
capture; a capture with every range in use takes a slot freed in the same
cycle; and a start in a restart cycle records nothing. Two more cases of
the testbench cover them, seven resets 64 symbols apart
(deinterleaver_reset_run) and the restart in the AXI reset
(deinterleaver_restart), and both fail on release 1.3 and on the first
release 1.4 RTL.

=====================================  ============  ================  ============
Unit test                              Release 1.3   First 1.4 RTL     Release 1.4
=====================================  ============  ================  ============
deinterleaver_reset_pair (B = 4)       fail          pass              pass
deinterleaver_reset_pair_16            fail          pass              pass
deinterleaver_reset_run                fail          fail              pass
deinterleaver_restart                  fail          fail              pass
=====================================  ============  ================  ============

The gate-level frame_wrap run, which streams five cases, gave no verdict
within the sign-off's 20-minute limit in run 20. The RTL times of its
cases, run alone, were 3.4 to 6.2 s (21.2 s in all, against 11.3 s for the
dr2_fullscale run). A third run is refused by the design check (at most 12
runs), so frame_change now opens the dr2_fullscale run (15.8 s) and the
frame_wrap run keeps the other four cases (16.7 s). Every case still starts
from power-up with the checks of its own run.

3. Layouts
==========

Both release 1.4 RTLs were laid out from synthesis by the release 1.1 stage
scripts with the release 1.1 pins, on eight threads. The figures below are
synthesis's cell count and the flow's own timing at the repair stage, and
the router's check.

==================================  ========  =========  ========  ========  =====  ========
Layout                              Cells     Registers  Setup     Hold      DRC    Run time
==================================  ========  =========  ========  ========  =====  ========
Release 1.3 (run 20)                99,913    20,243     +0.04     +0.10     0      \-
First release 1.4 RTL               101,361   20,393     met       met       0      3 min 54 s
Release 1.4                         100,496   20,395     +0.03     +0.10     0      3 min 0 s
==================================  ========  =========  ========  ========  =====  ========

The first layout was not put through the sign-off, because the review
changed its RTL before the sign-off reached it. Its synthesis listed the
range flops among the 40 worst ends before repair, and the final RTL's
synthesis lists none of them. The layout of the final RTL was built twice
with the same final DEF (SHA-256 445a4450...): in the working checkout,
from which the committed timing models come, and in the clean checkout of
run 21.

4. Sign-off (run 21)
====================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout with an
empty HOME and took 164 minutes. It rebuilt release 1.1 at commit 6feaf70
(final DEF SHA-256 80b85a35..., as in runs 13 to 20) and said

.. code-block:: text

   SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

While that level ran, the checkout was brought to commit 1f65a92, which
carries the reviewed RTL, its tests and the timing models of its layout,
and the release 1.4 level then said

.. code-block:: text

   PASS  slack        48 of 48 items passed, 883 s
   PASS  gatesim      24 of 24 items passed, 3357 s
   PASS  drc          3 of 3 items passed, 4268 s
   SIGNOFF PASS demod_rel14: 30 passed; not applicable: lock, levels, faults, record

with every project script passing at both levels: the floorplan check, rule
report (126 of 1,052 reserved tracks clear, 138 stubs, no fault), clock
report, scan shift of 16 chains, four-state check, equivalence, reset
timing, the 12 unit tests, hand-off views and checks (models within 8.1,
3.8 and 2.5 ps, SDC views equal) and SRAM input slew (0.155 ns at worst).
The split frame_wrap run passed at gate level from all four start states.
The lock check reads not applicable, because the clean checkout stands
outside the project's shared folder, as in earlier runs.

The figures of release 1.3 (run 20) and release 1.4 (run 21) are listed
below.

==================================  ================  ================
Figure                              Run 20, rel. 1.3  Run 21, rel. 1.4
==================================  ================  ================
Verdict                             SIGNOFF FAIL      SIGNOFF PASS
Gate-level runs                     23 of 24          24 of 24
Setup, worst at ss (ns)             +0.122            +0.248
Hold, worst at ff (ns)              +0.086            +0.101
Synthesized cells                   99,902            100,485
Cell area (mm2)                     1.274             1.303
Wire length (m)                     5.69              5.72
Power, workload at tt (mW)          174.6             176.6
IR drop                             0.67%             0.67%
Coverage, lines and branches        97.1%, 94.9%      96.8%, 94.9%
Mutants, all and control            26/30, 18/20      26/30, 18/20
clk_core insertion at ss (ns)       6.16              6.21
Bench runs on the RTL (s)           99                99
==================================  ================  ================

The mutant survivors are those of run 20 (0, 25, 28 and 31 of the whole
draw, 102 and 105 of the control draw), and no bench check was added for
them. The timebase settling testbench (``make timebase-settle``) gave 1,493
of 1,500 changes of reference finger settled by the 16th estimate, 248 to
250 a seed, and failed with its rule damaged.

``bash .ci/run`` ran in another clean checkout with an empty HOME at commit
5f7a5e9, which differs from the landing only in documents, the hand-off
manifest and a comment of the deinterleaver reset testbench: 30 steps passed and none failed, in 62 minutes against the aim
of 30 (the unit fault runs print their expected failures). No chip-level
bench case of two AXI resets within one span was written or run.
