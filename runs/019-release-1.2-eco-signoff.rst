.. ----------------------------------------------------------------------------
.. 019-release-1.2-eco-signoff.rst    Fourth round of the frame position ECO
.. ----------------------------------------------------------------------------

==========================================
Release 1.2 ECO, fourth round (run 19)
==========================================

1. Starting point
=================

The ECO layout of run 18 missed setup at ss by 0.066 ns on the read address
clock gate of the deinterleaver and recovery at ss by 0.40 ns on four AXI
master registers. Both paths are release 1.1 logic that the patch does not
change. Read against the release 1.1 layout, with the flow's own extraction,
the recovery path had lost 1.27 ns in one net. The repair stage's hold pass
had put a hold buffer between hold34660 and hold30595, and its slew pass
then three slew buffers in front of it:

.. code-block:: text

   release 1.1   hold34660/X (clkbuf_1)  0.290  13.512  ->  hold30595/A
   run 18        hold34660/X (clkbuf_1)  0.425  13.683  ->  load_slew39645, load_slew39644,
                 load_slew39639 (clkbuf_2), hold39400 (clkbuf_1)   14.807  ->  hold30595/A
                 slack +0.772 ns (release 1.1)  ->  -0.500 ns (run 18), flow's view

The repair stage held every old cell, but not the old nets, and its hold
pass, with a margin of 0.03 ns, worked on every end under that margin, old
ones too. It added 312 hold buffers in its first round. The read address
gate path lost 0.30 ns in its launch clock, which runs on eleven trunk nets
that gained 6 to 20 fF each from the ECO's wires beside them, and 0.19 ns in
its data path.

2. Changes
==========

* Repair scope. In each round the nets that have no pin on an ECO cell and
  that the frame stage did not route again are held as well as the old
  cells (126,031 nets). The hold pass then added 26 buffers in the first
  round and none later, and the AXI master's reset net stays as released.
* Sizing trade-off. The setup repair stopped sizing once a step cost more
  area than its slack was worth. A hook in ``tools/`` gives area little
  weight in the ECO's repair, and setup is sized 0.1 ns past zero, because
  each round's routes took back up to 0.35 ns.
* Rounds. Five rounds, each legalized, routed and extracted. The fourth
  changes no cell. In the fifth the old cells of a failing setup path that
  holds no ECO cell may be sized (43 freed, 13 resized on the read address
  gate path), with the padding rule of the layout and without the ECO's own
  padding of two sites.

3. Trials
=========

Each trial ran the repair stage on the frame stage's database of run 18
(``12_route.odb``, the same in every trial). The figures are the stage's own
extraction at ss after its last round, with the flow's constraints, which
leave scan_en free and read about 0.1 ns worse than the sign-off on the
deinterleaver paths.

===  ==================================================  ================================  ==================================================
Try  Setting                                             Seen                              Cause and next step
===  ==================================================  ================================  ==================================================
a    Run 18's stage with old nets held                   26 hold buffers (312); recovery   The second round's routes cost the output stage
                                                         path as released; -0.55 ns,       0.35 ns; more rounds
                                                         output stage
b    a, four rounds, setup sized to +0.1 ns              -0.17 ns; output stage -0.13 ns   Sizing stops on the area trade-off
c    a, four rounds, no setup margin                     -0.20 ns; output stage -0.20 ns   Dropped
d    b, old cells of failing paths sized from round 2    -1.05 ns; 64 to 98 old cells      Dropped; as trial k of run 18, sizing old cells
                                                         freed, 64 cells moved             in every round moves their neighbours
e    b, area weighed lightly                             -0.17 ns; output stage -0.07 ns,  Kept; the rounds converge. Old paths remain
                                                         round 4 changes nothing           (read address gate -0.17 ns)
f    e, fifth round sizing old cells of failing setup    -0.09 ns (finger reset recovery,  Kept (run 19)
     paths without ECO cells                             +0.19 ns at sign-off in run 18);
                                                         clk_core paths -0.03 ns
===  ==================================================  ================================  ==================================================

Trial f, run in the working build, gave the same ECO DEF as the trial, and
a sign-off of slack, electrical and clocks on it passed all three, with
setup +0.070 ns at ss (recovery of finger 4's code loop from the reset
control), the read address gate at +0.118 ns, the output stage at
+0.157 ns and hold +0.037 ns (a scan shift path into the ECO's
frame_length[7] at ff). The two pending rows of the ECO were removed.

4. Result (run 19)
==================

Run 19 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 11f3158 with an empty HOME. It rebuilt release 1.1 with the final
DEF of run 13 (SHA-256 80b85a35...) and signed it off again, then built the
ECO on that database and signed it off, each level with every project
script passing:

.. code-block:: text

   SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 443 s
   PASS  slack        48 of 48 items passed, 484 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... power_mw=172.94 period_ns=9.615 setup_slack_ns=0.069951 hold_slack_ns=0.0371 ...
   SIGNOFF PASS demod_eco: 30 passed; not applicable: lock, levels, faults, record

The ECO's final DEF has SHA-256 a15d78ef..., the same in the clean
checkout, in the working build and in trial f. The frozen check counts
3,789 cells added, 275 removed, 238 resized and 354 moved, and 7,010 nets
routed again, each within the ECO's goals (5,000, 1,000, 3,000, 2,000 and
10,000). The worst check of the setup kind at ss is now the recovery of finger 4's
code loop from the reset control's release register (+0.070 ns), a release
1.1 path that the ECO does not touch and that read +0.19 ns in run 18. The
worst clk_core path is the read address gate (+0.118 ns), and the output
stage's own paths have +0.157 ns. Hold is bound
by a scan shift path into the ECO's frame_length[7] at ff (+0.037 ns),
because hold repair no longer pads old ends.

=========================================  ================  ================
Figure                                     Run 18            Run 19
=========================================  ================  ================
ECO verdict                                SIGNOFF OPEN      SIGNOFF PASS
Setup, ss, clk_core paths                  -0.066 ns, 1      +0.118 ns
Recovery, ss                               -0.40 ns, 4       +0.070 ns
Hold, worst corner                         +0.092 ns         +0.037 ns
Clock tree transition, ss (SDC, 0.25 ns)   0.244 ns          0.245 ns
Cells added, resized, moved                4,106, 229, 348   3,789, 238, 354
Nets routed again                          7,623             7,010
Power, workload at tt                      172.95 mW         172.94 mW
IR drop, worst rail                        0.665%            0.665%
Mutants caught, all and control            26 of 30, 18/20   26 of 30, 18/20
Bench runs                                 17 of 17, 59 s    17 of 17, 61 s
=========================================  ================  ================

After the ECO's sign-off the run built the hand-off views and checked
them, and reported the SRAM input slew, all passing:

.. code-block:: text

   PASS LEF check: 388 pins equal in LEF, DEF and GDS; ... 1052 reserved tracks clear where listed
   PASS demod_func_ss_100C_1v60.lib: 636 port and insertion checks, worst difference 8.1 ps, tolerance 20 ps
   PASS demod_func_ss_100C_1v60.sdc: 768 port budgets against 3 reference pins, 20627 other constraint lines, all equal
   PASS SRAM input slew at ss_100C_1v60 in func mode: 512 pins on 11 macros, worst 0.1733 ns at
        u_viterbi.u_survivor2.u_macro/din0[6] (sky130_fd_sc_hd__clkinv_16), all within the 0.20 ns aim

The ECO's clock report gives clk_core at ss from 5.496 to 6.963 ns (mean
6.387 ns, skew 1.468 ns) with its tree slew at 0.245 ns against the SDC's
0.25 ns. The whole run took 1 h 48 min on 8 threads, with 16 GB at its peak.

The cause of the wrong bytes after an ALIGN_SYMBOLS move that is not a
multiple of 64 symbols, an open point since run 18, was found with probe
runs of the patched RTL outside the run list. The combiner addresses its
buffer by the index modulo 64, so such a move leaves up to 30 held entries
unread, and they are added into the first 31 symbols at the new index. A
probe with moves of -4,792 and +2,792 symbols failed on every channel after
the second move, align_back passed as a control, and a model of the
combiner's addressing over all 64 residues put every summed word within
those 31 symbols. The specification now asks for a wait of D + 161 symbols
after such a move (sections 2.6 and 5). A combiner addressed by a symbol
count that no write moves passed the probe, align_back, the frame_wrap and
dr2 chains and the workload in the probe clone, and was not taken into the
release, because it would need another ECO round.

5. Open
=======

``signoff run signoff/demod_eco.toml --release`` was then run twice in the
same checkout. The first run, with a local run of the continuous
integration script beside it, and the second, alone, both ended:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 2703 s
         fail final/test=frame_wrap,case=frame_wrap_188,then=frame_wrap_204,frame_change,run_stop,align_back:
         fails from seed1, seed3, ones: no verdict after 20 minutes
   SIGNOFF FAIL demod_eco (not signed off): 30 passed; failed: gatesim; not applicable: lock, levels, faults

The first run missed all four start states, the second three of them, and
its seed2 run finished in 1,190 s. The frame_wrap run streams five cases
through 12 ms of stimulus, and at gate level it needs 1,121 to 1,190 s,
against the command's limit of 20 minutes a run. In the whole sign-off of
run 19 the same four start states took 1,121 to 1,130 s each and passed. Splitting the frame_wrap run into
shorter runs is the remedy, and was not done, because it changes the ECO's
bench and needs the ECO's sign-off again. The lock check was not applicable
in this checkout, which has no lock folder beside it.

The clk_core insertion delay of release 1.1 (6.34 ns at ss against the aim
of 3.5 ns) stays in ``signoff/pending``. The D + 161 symbol wait after an
index move off 64 symbols rests on the probe runs and the model of the
combiner's addressing, and no run of the bench list checks it, because the
generator cannot yet predict the held words of such a move. The gate-level
frame_wrap run takes 18.7 min of its 20 min limit (walltime 1,121 to
1,130 s in run 19), so a loaded machine can stop it without a verdict. The
bench takes 61 s against the advised 40 s. A local run of the continuous
integration script on commit 6cac48c, in a clean clone with an empty HOME,
passed its 24 steps with none failed in 58 min, beside the first release
run. The survivors of the mutant draw (0, 9, 25 and 28 in all, 101 and 103
in control) are those of run 18, with the reasons of the earlier records.
