.. ----------------------------------------------------------------------------
.. 016-release-1.2-eco.rst    Functional ECO of the frame position
.. ----------------------------------------------------------------------------

========================================
Release 1.2 ECO (runs 14 to 16)
========================================

1. Change
=========

Release 1.1 took a byte's place in its frame from bits 15:0 of the symbol
index, so out_frame jumped by 8,192 mod FRAME_BYTES bytes at every wrap of
those bits, 108 bytes every 0.26 s at the reset value 188. Release 1.2
gives each channel a frame position that counts decoded bytes modulo
FRAME_BYTES and follows the index across breaks (demod Specification,
section 2.10). The change was reviewed before its RTL was written, and the
review's eight findings are in the design review (FP-1 to FP-8).

The RTL patch (``eco/rtl.patch``) touches the output stage alone. It keeps
the 17-step block sequence and its byte timing, adds the position, the
expected block index and an anchor flag of each channel, and takes
FRAME_BYTES once per soft word. Synthesis of the patched RTL gives 114
registers more in the output stage, none less there, and 4 registers of the
decoder's index bits 4:3 that nothing reads any more. ``make eco-gds``
places the patch on the release 1.1 database in these steps:

1. ``scripts/eco_cones.py`` compares the two synthesized netlists. The
   registers whose RTL changed are named (remainder, frame_length), the
   registers that only the patched netlist has are added, and the cone of
   each is copied from the patched netlist. A cone net that also reaches an
   unchanged register joins that register's net in the layout, so no
   unchanged logic is copied.
2. ``flow/eco_frame.tcl`` removes the fill, creates the cells (new flops as
   scan flops), spreads them from the cells they join with the placer while
   every other cell is fixed, gives the new flops clock leaves of their own
   gated tree, stitches each into the chain of the nearest flop of that
   tree, connects the patch, sweeps the old cones and the four registers
   that nothing reads, and repairs its own cells and nets, every other cell
   and net held, before it routes the touched nets.
3. The release's repair stage (``flow/eco.tcl``) and finishing stage then
   run on the ECO's folder, with SRAM views that hold the data, select and
   write-enable inputs to the flow's 0.2 ns aim as well.

2. Trials (run 14)
==================

Each trial below was a run of the ECO stages from the release 1.1 database.
Each was judged at placement or after the ECO's own route, and the cause
found there went into the next.

===  ================================================  ==========================================  ==================================================
Try  Setting                                           Seen                                        Cause and next step
===  ================================================  ==========================================  ==================================================
a    Each cell at the centre of the layout cells its   10,262 router violations in one area        The patch heaped on logic that was already dense.
     pins reach, legalized, no spreading               after one round                             The placer spreads it next, every other cell fixed
b    Spread by the placer to a density of 0.75         35 violations left in the densest spot      One site of padding on each new cell, density 0.70
c    Padding and 0.70, routed, then the release's      Setup -8.14 ns into next_position, clock    The add of the position followed the last division
     repair stage                                      transition 2.31 ns at the new flops         step in one cycle, and all new flops hung on one
                                                                                                   leaf. The sequence was split to one reduction a step,
                                                                                                   and the new flops got leaves of their own
d    As c with the split sequence and new leaves       Setup -12 ns before repair, the repair      The new cells stood in four clumps up to 400 um
                                                       stage's route at 500 violations after       apart. Starting them at one centre heaped them
                                                       17 minutes                                  again (285% of the routing supply), so the clumps
                                                                                                   stayed and repair moved before the route
e    The ECO's own cells and nets repaired with        Routed clean, setup +0.83 ns at ss in an    The release's repair stage then added 933 buffers,
     placement parasitics before its route             extraction of that stage                    for the SRAM inputs and hold, and its route kept a
                                                                                                   met2 short, so its extraction stopped
f    SRAM inputs and hold repaired in the ECO's own    Setup -1.27 ns into remainder, 0.66 ns of   The new leaves hung on the clock gate's input
     stage, density 0.65                               it skew and 1.8 ns on paths into new        leaf, ungated and 1.8 ns early, and step 12 held
                                                       flops                                       two reductions in a row. Leaves went to the
                                                                                                   strongest branch of the gated tree, and step 12
                                                                                                   compares with F, 2F and 3F side by side
g    As f with both fixes                              9 router faults in one spot beside the      The repair's restructured cells packed there
                                                       changed registers, more after a further     without padding. They get the patch's padding
                                                       call                                        before the second legalization. At
                                                                                                   two sites and a density of 0.60 the
                                                                                                   route closed in one call
h    Two new branch buffers of the gated tree for the  The repair stage's route left 13,217        Not adopted. The leaves stay on the
     16 new leaves                                     violations                                   existing branch, whose clock transition
                                                                                                    misses (section 4)
===  ================================================  ==========================================  ==================================================

3. Result (runs 15 and 16)
==========================

Run 15 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 1572295 with an empty HOME. It rebuilt release 1.1 with the final
DEF of run 13 and signed it off again, with every project script passing:

.. code-block:: text

   SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

It then built the ECO from that database (final DEF identical to the
ECO trials, sha256 35534fd1...) and started its sign-off, which failed
beyond the listed misses and was stopped before its deck checks:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 92 s
         fail undriven: 69 undriven nets and pins ...: eco__091147_.A, eco__092752_.A2, ...
   FAIL  parasitics   0 of 3 items passed, 615 s
   FAIL  equiv        5 of 6 items passed, 1034 s
         fail registers: 55 of 20001 registers' next states differ from the synthesised netlist
   FAIL  gatesim      12 of 24 items passed, 2113 s
   FAIL  rtl          5 of 6 items passed, 2122 s

The ECO stage had created its nets with their brackets unescaped, so the
DEF named a net of two indices, such as next_position[3][12], as a bit of a
bus. The sign-off reads the layout's netlist from the DEF and found those
pins undriven, where the Verilog netlist, which the project's equivalence
proof read, was right. Commit 5654e45 escapes the brackets as the netlist
reader does. Run 16 rebuilt the ECO from the release 1.1 database with
``make eco-gds`` at that commit, with the same cells, places and timing,
ran the project's scripts on it and the sign-off with ``--record``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  bench        17 of 17 items passed, 302 s
   PASS  frozen       4 of 4 items passed, 579 s
   OPEN  electrical   13 of 19 items passed, 685 s
   FAIL  parasitics   0 of 3 items passed, 685 s
         fail ss_100C_1v60: 360 of 129640 loaded nets have no or partial parasitics (unrouted or open?)
   OPEN  slack        43 of 48 items passed, 693 s
         fail setup/func/ss_100C_1v60: -3.3298 ns ... three_frames[0]/Q to remainder[7]/D; 16 of 40626 endpoints miss
   OPEN  clocks       20 of 22 items passed, 1186 s
   ERROR power        0 of 1 items passed, 1422 s
         error run: the parasitics do not fit the layout (net u_viterbi.u_output.next_position\[2\]\[11\]$_DFFE_PP_ not found)
   PASS  lvs          11 of 11 items passed, 1791 s
   PASS  rtl          7 of 7 items passed, 1963 s
   PASS  mutants      2 of 2 items passed, 2469 s
   PASS  gatesim      24 of 24 items passed, 2757 s
   PASS  drc          3 of 3 items passed, 2909 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL demod_eco (not signed off): 25 passed; failed: power, ir, parasitics; open: slack, clocks, electrical

The escaped net names cured structure, equivalence, the RTL check and the
gate-level runs of the final netlist. The frozen figures are 3,444 cells
added, 275 removed, 279 resized, 327 moved and 6,655 nets rerouted, within
the goals. Coverage is 97.4% of lines and 95.7% of branches, and the mutant
draw catches 26 of 30 and 18 of 20 control mutants, with the survivors of
release 1.1. The project's scripts passed on the layout (rule report, scan
shift of 16 chains, four-state check, equivalence with the patched RTL,
frame-position unit test, SRAM input slew at every corner, 0.174 ns at
worst), but for the clock report, which finds 37 clk_core tree pins over
0.25 ns at ss.

The parasitics, power and IR checks fail for one more naming fault. The
new registers were created with their RTL names unescaped, such as
next_position[2][11]$_DFFE_PP_, where the netlist reader stores the
brackets of a register's name escaped. The extractor then gives the nets
at those registers no parasitics (360 nets, the repair stage's own
extraction included, so those nets were repaired without their wires),
and the power run does not find the registers' names in the parasitics.
The fix is the same escape for the names of new cells. It was found at the
end of run 16 and is not applied, since the layout would have to be
rebuilt and signed off again.



4. Not Run or Unmet
===================

The ECO is not signed off. Its layout misses the targets below, which
stand in ``signoff/pending`` with their figures.

* Setup at ss: -3.33 ns on the 16 remainder bits of the output stage. The
  worst path runs from three_frames through step 12, about 30 cells of
  comparison and selection that the repair stage rebuilt (11 ns at ss), and
  the new flops' leaves stand 1.3 ns later than the leaves of the changed
  registers, on one branch of the gated tree that the 16 new leaves load.
  The placement estimate before the route read +0.17 ns, so the route's
  detours around the changed registers cost the rest. Two causes remain
  for the next round: the new leaves belong on a branch buffer of their own
  beside the existing two, and steps 12 and 13 need operands prepared in
  the idle steps (the position plus and minus FRAME_BYTES, and the chosen
  channel's position in a register), so that each step holds one add and a
  selection.
* Hold at ff and tt: -0.028 ns on the scan input of bits[2] from step[2],
  two endpoints beside a new flop of the chain.
* Transition: 52 pins over 0.75 ns at ss (1.57 ns at worst) and 17 at tt,
  and one load over its limit, on nets of ECO cells that the repair stage's
  route lengthened after it had sized their drivers. A second round of the
  repair stage reached -0.11 ns of hold and left 40 pins over, so the
  layout keeps one round.

``signoff run --release`` was not run, since items are open.

