.. ----------------------------------------------------------------------------
.. 010-final-run.rst    Layout of the changed RTL and its sign-off
.. ----------------------------------------------------------------------------

==========================================
Final run of the changed RTL (run 9)
==========================================

1. Result
=========

Run 9 is the layout of the RTL with the release timing, the 7.68 s
deinterleaver span and CARRIER_CYCLES_MAX, built by the flow from synthesis
on the frozen outline, and signed off whole with 14 cores. The sign-off
checks that had finished at landing are listed below. The gate-level,
power, IR and goal checks were still running, so they are not judged here.

==============  =======  ===============================================================
Check           Result   Report line
==============  =======  ===============================================================
design, size    pass     14 of 14, 2 of 2
structure       pass     7 of 7
crossings       pass     10 of 10
equiv, rtl      pass     6 of 6, 7 of 7
coverage        pass     3 of 3
bench           pass     17 of 17 (12 runs), 69.6 s of simulation
slack           pass     48 of 48, setup +0.169 ns (func, ss), hold +0.090 ns (func, ff)
electrical      pass     19 of 19, no pin over the transition limit
clocks          pass     22 of 22
placement       pass     4 of 4
grid, antenna   pass     7 of 7, 1 of 1
routing         pass     6 of 6
lvs             fail     VPWR is in 17 pieces, the smallest with tie_cell_B0_hi/VPB
drc             fail     21 markers of nwell.2a (nwell spacing 1.27 um) at the tie rows
mutants         fail     all 22 of 30 (73%), control 15 of 20 (75%, passes)
==============  =======  ===============================================================

The bench figures were chip_cycles 6, carrier_loop_cycles 4, and
delay_spread_cycles 1 in workload, dr1_dither and the fast 20 ppm run, 0 in
rate98 and 2 in the slow 20 ppm run. The project's own checks passed on the
same layout: floorplan check, rule report (126 of 1,052 reserved tracks
clear, 135 stubs, 42,393 padded cells), clock report (0.219 ns worst tree
slew at ss, clk_core 6.34 ns mean insertion at ss), equivalence, scan shift
through 16 chains, the four-state check and the hand-off view checks.

2. Causes and next steps
========================

Both layout failures sit at the tie rows of run 7. On the south macros the
rows take the core's edge row, and the met4 VPWR strap ends on that row's
inner rail, so the rail of the tie row gets no via, and LVS finds the tie
rows' VPWR apart from the grid. The grid check, which reads the database's
special wires, passed. The short rows' nwells also stand within 1.27 um of
the wells of the neighbouring rows. A layout with the tie rows one row in
from the core edge was built (setup +0.18 ns, hold +0.09 ns in the flow's
own report) but not signed off before landing, so the committed flow keeps
run 9's rows and both items stay open.

Run 9 was first started on a layout whose clock tree had one routed wire at
0.276 ns against the SDC's clock-path limit, and before that one whose tie
nets had been buffered into inverter trees at up to 0.908 ns. Both were
fixed in the flow (ties before placement, clock-tree slew repair in the ECO
stage) and the run was restarted.
