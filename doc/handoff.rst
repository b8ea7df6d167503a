.. ----------------------------------------------------------------------------
.. handoff.rst    Hand-off views of the demod block
.. ----------------------------------------------------------------------------

===========================
demod Hand-off Views
===========================

The demod block is handed to chip integration as one hardened macro of
3870.44 x 1716.32 um in sky130hd. The views of release 1.5 are built by
``make release-handoff`` from the routed database of the release 1.5
layout, and ``make release-handoff-check`` compares them with that layout.
Release 1.5 keeps the ports, pin shapes, pin order and outline of release
1.1, so the abstract equals that of release 1.1, and the timing models and
SDC views are those of the release 1.5 layout. ``make handoff`` builds the
same views of release 1.1 into its build folder. The small text views are
kept in ``handoff/``, and the large files are rebuilt into
``build/rel15/handoff/``, where
the manifest names each of them with its size and SHA-256.

1. Views
========

The hand-off set is listed below. The views are built from the release 1.5
layout (run 23). The sizes below are those of the run 9 build, and the
manifest gives those of run 23. The
merged GDS carries no timestamps, so a rebuild of the layout gives the same
file and the manifest's checksum.

===============================  ===========  =========  =======================================================
File                             Kept in      Size       Content
===============================  ===========  =========  =======================================================
demod.lef                        handoff/     246 kB     abstract: size, pins, supply straps, obstructions
demod_reserved_tracks.txt        handoff/     1.6 kB     clear spans of the reserved met4 tracks
demod_func_CORNER.lib            handoff/     0.8 MB     timing model of the functional mode, one a corner
demod_shift_CORNER.lib           handoff/     0.8 MB     timing model of the scan shift mode, one a corner
demod_func_CORNER.sdc            handoff/     8 kB       constraints of the functional mode, one a corner
demod_shift_CORNER.sdc           handoff/     9 kB       constraints of the scan shift mode, one a corner
demod_scan.txt                   handoff/     1.2 MB     scan chains, test-mode settings and order of flops
MANIFEST.txt                     handoff/     3 kB       commit, run, sizes and SHA-256 of every file
demod.gds                        build/       202 MB     merged layout, top cell demod
demod.def                        build/       172 MB     final DEF
demod.v                          build/       19.6 MB    final netlist without supply pins
demod_pg.v                       build/       27.7 MB    final netlist with VPWR and VGND on every cell
demod_CORNER.spef                build/       200 MB     parasitics of each corner
===============================  ===========  =========  =======================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The netlists
leave out fill and tap cells, which carry no logic.

2. Abstract
===========

2.1 Pins
--------

Every signal pin of the LEF has the shape, layer and position of the DEF, in
um from the die's south-west corner. The pins lie on the edges listed below.

=======  =====  =====  ===============================================
Edge     Layer  Pins   Ports
=======  =====  =====  ===============================================
West     met3   18     adc_i, adc_q, clk_adc, rst_adc_n
South    met2   72     ring, scan, clk_core, clk_ring, rst_core_n, rst_ring_n
East     met3   13     out_data, out_channel, out_frame, out_valid, out_ready
North    met2   283    AXI master
=======  =====  =====  ===============================================

The clock ports are marked USE CLOCK. The supply pins VPWR and VGND are the
block's met5 straps, 1.6 um wide at a 27 um pitch, which run across the whole
die (62 for VPWR and 63 for VGND). The chip feeds them at the west and east
ends.

2.2 Obstructions
----------------

Obstructions cover all block metal on li1 to met4. li1 and met1 are
obstructed over the whole die. On met2 and met3 the obstructions leave only
the signal pin shapes open. They abut each pin, because the wire that lands
on a pin is wider than the pin in places. On met4 the obstructions leave the
reserved tracks open over their clear spans. met5 carries only the supply
straps and has no obstruction.

2.3 Reserved met4 tracks
------------------------

The chip owns every fourth met4 track, at x = 0.46 + 3.68k um from the die's
west edge (1,052 tracks). A track is clear where no block metal lies within
0.45 um of its centre, which is half of a 0.30 um wire plus the met4 spacing
of 0.30 um. An SRAM blocks every track whose band it enters, over its
outline and 1.0 um beyond each face, where the block's pin-access stubs may
stand. The notes file lists the clear y spans of each group of neighbouring
tracks, and the LEF leaves the same bands open. Of the 1,052 tracks, 126 are
clear from the south edge to the north edge.

3. Timing Models
================

3.1 Content
-----------

Each model is one Liberty cell named demod, written from the routed database
with the parasitics of its corner and the signed-off SDC of its mode, in a
session with that corner alone. With several corners loaded, a fast model
can take the slow clock-to-output delays and hide hold misses at the top.
The SDC from which the models are written has no driving cell, because the
model writer would add the driver's delay (about 25 ps) into every arc and
the chip's own driver would then be counted twice. The input arcs are
tables of the transition at the pin, so the chip's timing applies its own
driver.

A model holds, for each port:

* setup and hold checks of every input against each clock it reaches, as
  tables of the clock and data transition,
* clock-to-output arcs of every output, as tables of the load, with the
  early arcs in the groups that carry ``sdf_cond : "1'b1"``,
* minimum and maximum clock insertion delay (min_clock_tree_path and
  max_clock_tree_path), minimum period and minimum pulse width of each clock,
* pin capacitance, transition limit and, on outputs, capacitance limit.

3.2 Use at the top
------------------

The setup and hold checks of a model already hold the block's own on-chip
variation (5% on cells and nets, 10% on the SRAMs). Its delay arcs
(clock-to-output, insertion and combinational) are underated, so the top's
cell derates are applied to the block as to any cell. The models hold no
clock uncertainty.

In the functional mode the constraints bound rst_core_n, rst_adc_n and
rst_ring_n by a maximum delay of 9.615 ns that ignores clock latency, with no
hold check, because each reset is released through a synchronizer. A model
can carry this bound only as a setup arc, so the top must hold the bound
from its reset source to the block pin with a budget of its own. In the
shift mode the resets are held released.

3.3 Clock insertion
-------------------

The insertion delays of the functional models of the release 1.5 layout
(run 23) are given below, for a rising edge at the clock pin with no
transition.

==========  ==================  ==================  ==================
Clock       ss_100C_1v60 (ns)   tt_025C_1v80 (ns)   ff_n40C_1v95 (ns)
==========  ==================  ==================  ==================
clk_core    4.80 to 5.74        2.63 to 3.13        1.75 to 2.08
clk_adc     2.15 to 2.22        1.19 to 1.21        0.79 to 0.81
clk_ring    1.89 to 1.92        1.04 to 1.07        0.69 to 0.72
==========  ==================  ==================  ==================

The shift models carry the same insertion delays. Input pin capacitance is
0.1 to 34.7 fF at ss_100C_1v60.

4. Constraints
==============

Each SDC view holds the signed-off constraints of one mode at one corner. It
is the mode's own SDC with every port budget counted from a fixed reference
register. The mode's SDC takes, for each clock, the rising-edge register
whose clock arrival is nearest the mean over the clock's registers, without
SRAMs and clock gates, and finds it through a helper of the sign-off
environment. The views name those registers instead, so that any SDC reader
takes them without that helper, and they propagate every clock, as the
helper does.

The sign-off times one corner in a session, with its own extraction, and
the nearest register is another one at each corner. The views are therefore
written one a corner, from the final DEF and the sign-off parasitics of the
corner, and a view must be read at its own corner only. The reference
registers of the release 1.1 views, from the layout and sign-off of run 13,
are listed below. Both modes use the same registers.

========  ============  ====================================================================
Clock     Corner        Reference register clock pin
========  ============  ====================================================================
clk_core  ss_100C_1v60  ``u_viterbi.u_metrics.stage[3][222]$_DFF_PP0_/CLK``
clk_core  tt_025C_1v80  ``u_deinterleaver.u_issued.g_entry[2].entry_data[22]$_DFF_P_/CLK``
clk_core  ff_n40C_1v95  ``g_finger[2].u_finger.codes_active[8]$_DFFE_PP_/CLK``
clk_adc   ss_100C_1v60  ``u_adc_fifo.g_entry[7].entry_word[7]$_DFF_P_/CLK``
clk_adc   tt_025C_1v80  ``u_adc_fifo.g_entry[13].entry_word[1]$_DFF_P_/CLK``
clk_adc   ff_n40C_1v95  ``u_adc_fifo.g_entry[7].entry_word[6]$_DFF_P_/CLK``
clk_ring  ss_100C_1v60  ``u_ring_node.write_data[5]$_DFFE_PP_/CLK``
clk_ring  tt_025C_1v80  ``u_ring_node.buffer_data[0][8]$_DFFE_PP_/CLK``
clk_ring  ff_n40C_1v95  ``u_ring_node.buffer_data[1][8]$_DFFE_PP_/CLK``
========  ============  ====================================================================

The registers depend on the parasitics and on the timer. The hand-off SPEF,
which the flow extracts on its own, and the router's timer each pick other
registers at some corners, so the views are written with the sign-off's
parasitics in a session that times the design as the sign-off does.


5. Scan
=======

The release 1.5 layout has 16 scan chains, each within one clock domain and
clocked on the rising edge, with 20,330 flops in all. No chain inverts. The
chains are listed below.

=======  ==========  ===========================  ==============
Chains   Clock       Ports                        Length (flops)
=======  ==========  ===========================  ==============
0        clk_adc     scan_in[0], scan_out[0]      279
1        clk_ring    scan_in[1], scan_out[1]      188
2 to 15  clk_core    scan_in[k], scan_out[k]      1,418 or 1,419
=======  ==========  ===========================  ==============

During test scan_mode is held at 1, which hands the raw reset pins to the
flops, and rst_core_n, rst_adc_n, rst_ring_n and axi_aresetn are held at 1.
scan_en is 1 while shifting and 0 for capture. Every clock shifts at 25 MHz.
The order of the flops, from scan_in to scan_out, is in ``demod_scan.txt``,
which is traced from the final netlist in the same way as the scan shift
check of the project.

6. Checks
=========

6.1 Results
-----------

The checks of ``make handoff-check`` and their results on the views of run 11
are listed below.

==================================  =================================================  ===============================
Check                               Rule                                               Result
==================================  =================================================  ===============================
LEF pins                            same names, directions, layers and shapes as the   388 pins equal
                                    DEF, and the same shapes as the GDS pin datatype
GDS                                 top cell demod, every pin label on a LEF shape     pass
                                    of its pin
Obstructions                        no block metal of the GDS on li1 to met4 outside   0 uncovered pieces
                                    the obstructions and pin shapes
Reserved tracks                     no block metal of the GDS on met4 within a clear   1,052 tracks, 0 shapes
                                    span, and no obstruction over one
Timing models                       every port slack of the model within 20 ps of      worst 8.1 ps (ss), 4.3 ps
                                    the block's, per clock, setup and hold, and each   (tt), 2.1 ps (ff), both modes
                                    clock's early and late insertion delay within
                                    20 ps of the block's
SDC views                           read without the sign-off helper, every port       768 budgets equal in each of
                                    budget (value, clock, minimum or maximum and       the six views (run 13 layout
                                    reference pin) and every other constraint equal    and sign-off)
                                    to those of the mode's SDC read with the sign-off
                                    parasitics of the corner
==================================  =================================================  ===============================

On the release 1.5 views of run 23 the same checks passed: 388 pins equal,
1,052 reserved tracks clear where listed, every timing model within 7.9 ps
(ss), 3.8 ps (tt) and 2.2 ps (ff), and 768 budgets equal in each of the six
SDC views.

The timing check times the routed block, with parasitics extracted afresh at
the model's corner, and a wrapper of the model in OpenSTA, under the same
port context: the mode's clocks, port case analysis, loads without drivers,
port delays of zero against one clock at a time and the clocks asynchronous
to each other. Cell and net derates apply on both sides, and the SRAM
derates and case analysis on inner pins on the block alone. A port whose
path is timed on one side only fails as well. The insertion delays of the
block are its early and late clock latency without derates, against the
first entry, at zero clock transition, of the model's clock tree path
tables. The functional models are compared on 636 checks and the shift
models on 642.

The SDC check reads each committed view in a timer session that loads the
final netlist and nothing of the sign-off environment, and in which any
file that the view sources ends the session with a failure. The constraints
as the timer holds them are written out and compared, line by line, with
those of the mode's SDC, which the session that wrote the view read with
the sign-off helper. A budget that differs in value, clock, edge or
reference pin fails, as does a constraint found on one side only.

6.2 Checks on damaged views
---------------------------

``make handoff-check-faults`` runs each check on a damaged view and passes
only if the check fails with the expected message. The damaged views are
listed below with the messages that the views of run 6 gave, where every one
was caught. It was run again on the final views of run 11 and of run 13
and caught all eight both times. The two SDC cases were added with the SDC
views, and the run on the views of the run 13 layout caught all ten.

================================================  =====================================================
Damage                                            Message
================================================  =====================================================
LEF pin adc_i[0] moved by 5 nm                    pin shapes differ from the DEF
One met2 obstruction left out                     block metal outside the obstructions and pins
Tracks 20 to 205 listed clear over the SRAMs      1,168 block shapes inside clear spans
GDS top cell renamed                              top cells differ
GDS label of adc_i[0] 10 um off its pin           label lies on no LEF shape of the pin
Slow model checked as the fast one                636 checks out of tolerance, worst 5.9 ns
out_valid clock-to-output 50 ps late              out_valid clock-to-output off by 56 ps
clk_adc late insertion 30 ps short                clk_adc insertion off by 30 ps
Functional SDC, which sources the helper          the view sources the helper
Typical SDC view checked at the slow corner       768 port budgets differ in reference pin
================================================  =====================================================

6.3 Not checked
---------------

The reset ports of the functional mode are not compared (section 3.2). Pin
capacitance, minimum period and pulse width are not compared on their own.
Pin capacitance enters every input slack that is compared, through the
input driver. The abstract is not checked against the chip's design rules, and
no via layer is obstructed. The SPEF and netlists are checked only through
the models that are built from them. The SDC views are compared with the
signed-off constraints as the OpenSTA timer reads both, and not in any
other reader.

7. Build
========

``make handoff`` rebuilds every view from ``build/flow/final.odb``,
``final.def`` and ``final.gds`` in about 90 s at four threads, and copies
the small views into ``handoff/``. The SDC views also need the parasitics
of a sign-off run of the same layout, in ``build/signoff/demod`` unless
``HANDOFF_SIGNOFF`` names another run, and the build fails when that run's
DEF differs from the layout's. ``make signoff`` therefore builds the views
after the sign-off run. Each SDC view takes about 70 s in a session of one
thread. The views of a rebuild from the same layout are equal to the
committed ones byte for byte, except for the manifest's commit line. ``make
handoff-check`` takes about 60 s and ``make handoff-check-faults`` about
110 s at four threads, and about 185 s and 150 s at one thread.

The same rules build and check the views of another layout folder. The
variables below select the layout, the build folder, the folder of the
small views and the sign-off run.

===================  =======================  ===========================================
Variable             Default                  Content
===================  =======================  ===========================================
HANDOFF_LAYOUT       build/flow               final.def, final.odb, final.gds
HANDOFF_DIR          build/handoff            built views and their work files
HANDOFF_VIEWS        handoff                  small views and manifest
HANDOFF_SIGNOFF      build/signoff/demod      sign-off run of the layout, for its parasitics
===================  =======================  ===========================================
