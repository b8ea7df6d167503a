.. ----------------------------------------------------------------------------
.. 016-release-1.2-eco.rst    Functional ECO of the frame position
.. ----------------------------------------------------------------------------

========================================
Release 1.2 ECO (runs 14 and 15)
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
                                                       call                                        before the second legalization
===  ================================================  ==========================================  ==================================================

3. Result (run 15)
==================

@RESULT@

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

