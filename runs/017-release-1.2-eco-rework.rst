.. ----------------------------------------------------------------------------
.. 017-release-1.2-eco-rework.rst    Second round of the frame position ECO
.. ----------------------------------------------------------------------------

========================================
Release 1.2 ECO, second round (run 17)
========================================

1. Starting point
=================

The ECO layout of run 16 missed setup at ss by 3.33 ns on the remainder
register of the output stage, missed hold on one scan input, and broke the
clock transition limit on the branch of the gated tree that fed the new
leaves (0.505 ns at ss). Its parasitics, power and IR checks failed,
because the new registers had been created with the brackets of their names
unescaped. The worst path ran from three_frames through step 12 (four times
the remainder against one, two and three frame lengths) into step 13, and
the new flops were clocked 1.3 ns after the old ones:

.. code-block:: text

   18  345.5421  0.5271  0.6010  6.8238 ^ clock_slew43494/X (clkbuf_16)
    8   35.5961  0.1238  0.5144  7.3383 ^ eco_clock_leaf_0/X (clkbuf_8)
   ...
                                -3.3298   slack (VIOLATED)

2. Changes
==========

Four changes went into the ECO, each from a cause read in the paths, the
clock report or the router's log.

* RTL. Steps 1 to 12 reduce twice the block distance, and step 13 adds twice
  the remainder to the channel's position against three offsets of the
  position one frame length apart, which steps 1 and 2 load. Step 13 so
  holds one 19-bit add and a select, where step 12 held three compares and
  step 13 a second carry chain behind a multiplexer.
* Names. The ECO stage escapes the brackets of every new cell name, as the
  netlist reader does.
* Clock. The new flops and the changed registers (remainder, frame_length)
  hang on 33 leaves of at most 14 flops and 150 um, under 10 branch buffers
  of at most 8 leaves and 300 um, under 2 root buffers beside the old root
  of the gated tree, all fed by the clock gate's output. The new flops of a
  leaf join a scan chain as one segment.
* Repair. The release's repair stage is replaced, for the ECO only, by a
  stage of its own (``flow/eco_frame_repair.tcl``) that repairs only the
  ECO's cells on routed parasitics, for hold, slew and load, every other
  cell held as routed. Both detailed routes of the ECO end with no
  violation after at most three calls, or stop the build.

3. Trials
=========

Each trial below ran the ECO stages from the release 1.1 database. The
frame stage was judged by an extraction of its routed database at ss,
the repair stage by its route and its own slack report.

===  ===================================================  =============================================  ==================================================
Try  Setting                                              Seen                                           Cause and next step
===  ===================================================  =============================================  ==================================================
a    Step 13 against three offsets; 16 leaves under 4     Frame stage routed clean, -3.28 ns; a leaf of  The flops spread over 830 x 630 um. Leaves limited
     branch buffers on the old root net                   12 flops at 171 fF and 0.45 ns; the release's  to 150 um, and the release's repair stage is the
                                                          repair stage left 2,522 route violations       next suspect
b    Five sums stored in step 12, chosen in step 13       241 new flops and 1,778 cells; no frame route  The output stage's area has no room for 430 more
     (bit 10 of the distance loaded with the block), at   closed: 1,008 to 11,173 violations left        cells. Three offsets kept
     densities 0.60 and 0.75 and padding of 1 and 2 sites
c    Three offsets, leaves of 14 flops and 150 um, 9      Frame -2.17 ns; the old root net at 0.51 ns;   Too many branches on the old root. The release's
     branches on the old root                             the release's repair stage left 17 route       repair stage adds about 1,000 buffers around the
                                                          violations                                     output stage
d    As c, with a repair round on extracted parasitics    -2.18 to -2.07 ns; the release's repair stage  Setup repair cannot shorten the ripple adds and
     inside the frame stage, and the changed registers    then added 1,029 buffers and left 3,227        fills the area
     on the new leaves                                    violations
e    Setup margin of 2.0 ns in the frame stage's repair   -2.09 ns after the route                       No gain
f    Carry-select sums in the RTL                         Synthesis slower, 7.43 ns for 6.76 ns          Synthesis has slack here and maps for area
g    Sums stored in step 12, chosen in step 13            -2.61 ns, and -3.71 ns after the repair round  Dropped; the wire, not the select, dominates
h    Repair stage of the ECO's own, setup included        933 buffers and 1,079 cells upsized; 1,250     Setup repair left out of the stage
                                                          cells moved up to 172 um; 20,398 violations
i    Repair stage without setup repair                    Routed clean in one call, -2.17 ns             Kept
j    One site of padding on the new cells                 17 violations after the first call, the        Two sites kept
                                                          second call not converging
k    One new root with 10 or 11 branches                  Root net at 0.33 and 0.36 ns                   Two new roots of at most five branches each
l    Two new roots on the gate's output (run 17)          Gate output at 0.265 ns at ss, 0.152 at tt     Kept; the gate output stays over the SDC's limit
===  ===================================================  =============================================  ==================================================

4. Result (run 17)
==================

Run 17 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 2b7da59 with an empty HOME, which rebuilt release 1.1, signed it
off, built the ECO and signed it off, with the project's scripts on both.

Release 1.1 was rebuilt with the final DEF of run 13 (SHA-256 80b85a35...)
and signed off again. The ECO level reached every check. The run was
stopped from outside during the ECO's hand-off step, after its sign-off;
that step, the hand-off check and the SRAM slew report were run again in
the same checkout and passed.

.. code-block:: text

   SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail setup/func/ss_100C_1v60: -2.1172 ns (at least 0), u_viterbi.u_output.remainder[0]$_DFF_P_/Q
        to u_viterbi.u_output.remainder[11]$_DFF_P_/D; 86 of 40698 endpoints miss, by 48.87 ns in all
   fail slew/func/ss_100C_1v60: 48 pins over; worst remap39525/A 1.113 ns (at most 0.75)
   fail all: 83.333 % (at least 85), 25 of 30 caught
   note: survivor 11 (all): build/eco12/src/rtl/output_stage.sv:141: u_viterbi.u_output.backward
         inverted in 'if (backward) begin', in the logic of u_viterbi.u_output.offset
   SIGNOFF FAIL demod_eco (not signed off): 27 passed; failed: mutants; open: slack, electrical
   FAIL clk_core has 4 tree pins over 0.2500 ns        (project clock report, ss)
   PASS SRAM input slew at ss_100C_1v60 in func mode: 512 pins on 11 macros, worst 0.1845 ns

Survivor 11 is new. It inverts the direction in the load of the position
offsets at step 2, which changes a byte's position only after a block
that starts away from its expected index. The bench compares bytes from
alignment on, and the anchors and jumps of the frame runs lie before it,
so every run passes. ``make eco-frame-unit`` fails on it (channel 0 at
0xffc0 gets position 65,528 for 180). A bench case with a jump after
alignment is the better test, not yet written, and the draw stays listed.

The setup misses are the remainder and offset registers of the output
stage. The worst path runs from the remainder register through one 19-bit
add and the select of step 13 back into it, 32 cells and 10.3 ns at ss
against about 8.5 ns. Synthesis maps the add as a ripple of about 25 cells
because its timing, with no wires, has 2.2 ns in hand, and the cells stand
up to 150 um apart in a part of the band that is 55 to 72% full:

.. code-block:: text

   1    5.1375  0.0672  0.6891   7.6687 v u_output.remainder[0]$_DFF_P_/Q
   5   41.5349  0.3039  0.2705   7.9392 ^ eco__089839_/Y (inv_2)
   ...
   1   21.4456  0.1979  0.3000  17.9818 ^ remap40172/Y (nand2_2)
                                -2.1172   slack (VIOLATED)

=========================================  ============  ================
Figure                                     Run 16        Run 17
=========================================  ============  ================
Setup, ss                                  -3.33 ns, 16  -2.12 ns, 86
Hold, worst corner                         -0.028 ns     +0.092 ns
Transition over the limit, ss              52 pins       48 pins
Clock transition, tt (sign-off, 150 ps)    165.5 ps      pass
Clock tree transition, ss (SDC, 0.25 ns)   0.505 ns      0.265 ns
Parasitics, power, IR                      failed        pass, 172.9 mW
Mutants caught, all                        26 of 30      25 of 30
SRAM input slew, ss                        0.174 ns      0.185 ns
=========================================  ============  ================

5. Open
=======

Setup at ss, transition at ss on 48 pins of ECO nets, the clock gate's
output at ss and the mutant draw stay in ``signoff/pending``. Setup needs a faster add
than synthesis gives the ECO's cones with the release's constraints, for
example a synthesis constraint of the ECO's own on the output stage, or
room for the cones next to the remainder register. Neither was tried.
