.. ----------------------------------------------------------------------------
.. 014-run-11-survivors.rst    Bench checks for the run 11 survivors
.. ----------------------------------------------------------------------------

========================
Mutant survivors, run 11
========================

1. Result
=========

Three checks were added to the bench for the eight survivors of the run 11
draw. The delay check now follows the formula of section 4.1 of the
specification, and the resets run ends with two new steps. It reads every
finger's frequency word after a core reset with no strobe, which catches
mutant 107, and it lets samples 0 and 1 in one at a time after a core reset
and reads SYMBOL_INDEX after each, which catches mutant 95. The other six
still live, and the reasons are given in section 5. No whole draw was run,
so the draw's figures after the change are not measured.

Each survivor was run on the mutated netlist of run 11 (the draw's
mutated.v, boxes.v and models.v), with the bench built by the Verilator
command of the draw's bench0 build and its C++ options. Every survivor ran
all 12 runs with the draw's own arguments (+verilator+rand+reset+1). With
no mutant on, all 12 runs passed from the bench's start values and from all
ones. Mutant 12 of the draw, which corrupts the arrival test of the release
sample, fails the new delay check in workload with every byte 16 cycles
early.

.. code-block:: text

   workload: channel 0 delay 84467 to 84468 core cycles, outside 84483 to 84485
   resets: finger 3 frequency word reads 0x0002c280 after a core reset with no strobe
   resets: SYMBOL_INDEX reads 0x00000000 after sample 0 alone

The bench on the RTL passed every run (``signoff run signoff/demod.toml
--only lock,design,bench``, 17 of 17 items). Its 12 runs took 86 s at a
load of 16 on the 15 cores of a shared machine, against 89 s inside the
whole run 11. The delay check adds no simulated time and the frequency
check runs beside an existing wait, so only the resets run is longer, by
one core reset and two register reads (about 5 us of its 4.3 ms).

2. Delay check
==============

The bench used the former constants 283 and 63 cycles with 5 cycles either
side, and it scaled the symbol term by the run's ADC period. It now takes
280.5 and 60.5 cycles, counts the 128 (129 + 18 B) samples in nominal
periods, and allows the whole value at or below P - e to the whole value
above P + e, where P is the formula's value and e is 1/8 sample (0.40 cycles
at 104 MHz). The specification states the bound. Every new range lies
inside the former one.

The bound comes from the release position. Over the bytes of each measured
case the model's release position lies against the reference path as
listed below, in samples.

=============  ================  =================
Case           Model, lowest     Model, highest
=============  ================  =================
workload       -0.032            +0.011
rate98         +0.019            +0.071
dr1_slow       -0.049            +0.006
dr1_fast       -0.077            -0.033
dr1_dither     -0.037            +0.072
=============  ================  =================

The model stays within 0.08 sample in every case, and the RTL needs up to
0.02 sample more in the 20 ppm cases, which is still not explained. The
bound of 1/8 sample covers both, so the 20 ppm runs need no bound of their
own. The measured delays and the new ranges are listed below for channels
0 and 2, and channels 1 and 3 lie 110 cycles later.

=============  =========  ================  ================  =========  ================  ================
Case           P, ch. 0   Measured          Allowed           P, ch. 2   Measured          Allowed
=============  =========  ================  ================  =========  ================  ================
workload       84,483.93  84,483 to 84,484  84,483 to 84,485  84,670.19  84,670 to 84,671  84,669 to 84,671
rate98         79,870.50  79,871            79,870 to 79,871  80,034.50  80,035            80,034 to 80,035
dr1_slow       84,483.98  84,484 to 84,485  84,483 to 84,485  84,670.24  84,670 to 84,671  84,669 to 84,671
dr1_fast       84,483.88  84,483 to 84,484  84,483 to 84,485  84,670.14  84,670 to 84,671  84,669 to 84,671
dr1_dither     84,483.93  84,484 to 84,485  84,483 to 84,485  84,670.19  84,670 to 84,671  84,669 to 84,671
=============  =========  ================  ================  =========  ================  ================

3. Frequency word after a core reset
====================================

The carrier loop's integral and step registers have no reset, so after a
core reset in traffic they hold the stream's values. Only a restart and the
loop of a counted symbol write the frequency word, and both wait for chip
strobes. The resets run therefore holds the ADC in reset after its last core
reset, switches each finger on and reads F_FREQUENCY, which must read 0. The
check runs beside the wait for the AXI port to settle, so the run takes no
longer. With mutant 107 the register takes the loop sum in every cycle, and
finger 3 reads its integral.

4. First chip after a core reset
================================

Chip 0 after a core reset falls due once sample 1 has arrived (section 2.3
of the specification), and SYMBOL_INDEX reads 0x00FFFFFF until the first
symbol starts. At the end of the resets run the ADC is held in reset
through a core reset, then released, and the bench holds clk_adc low after
the third rising edge, so that sample 0 alone has entered. SYMBOL_INDEX
must then read 0x00FFFFFF, and after one more rising edge it must read 0.
With mutant 95 chip 0 is declared with sample 0 alone, and the first read
gives 0. Holding the clock avoids a second ADC reset, which would clear the
FIFO's core side while sample 0 crosses.

5. Survivors
============

The eight survivors and their state are listed below.

===  ===============================================  ========================================================================
No.  Mutant                                           State
===  ===============================================  ========================================================================
0    finger_window, finger 4 far-line slot index      Lives. A wrong presence flag changes only which slot is refilled.
                                                      Finger 4 discards no symbol, since its frequency word at rest equals
                                                      the model's in workload and rate98
9    code_loop, finger 2 timing_valid at DIVIDE_SIGN  Lives. rate98 reads 79,870 to 79,871 against 79,871, inside the
                                                      allowed 79,870 to 79,871. The duplicate estimate brings the release
                                                      position of some bytes to or just before the reference path, and in
                                                      the model it moves the position by under 0.011 sample at 20 ppm
25   branch_metric, -8 nibble clipped to -5           Lives. The combiner clips soft values to -7 to +7 and the store holds
                                                      only the block's own words, so no -8 reaches the decoder
28   pn_generator, finger 2 state_q not reset         Lives. The first strobe after a reset has chip_index 0 and loads the
                                                      seed before any PN bit is used
95   timebase, 'lead != 0' stuck at 1                 Caught by resets, SYMBOL_INDEX after sample 0 alone (section 4). No
                                                      delay changes, because bytes leave at release ticks timed from sample
                                                      arrivals
101  axi_master, axi_wlast stuck 0 in the write load  Lives. axi_wdata changes after the last beat while axi_wvalid is low,
                                                      where the interface gives it no value
103  timebase, filter_valid inverted in the adjust    Lives. dr1_fast channel 2 reads 84,669 to 84,670 against 84,670 to
                                                      84,671, inside the allowed 84,669 to 84,671. The late correction puts
                                                      the release position of some bytes at least 0.044 sample early, as
                                                      the model itself does (0.033 to 0.077 sample early in that case)
107  carrier_loop, finger 3 integral_valid at 1       Caught by resets, frequency word check (section 3)
===  ===============================================  ========================================================================

Mutants 9 and 103 change only the release position, and by less than the
model's own error against the reference path. A bound tight enough to catch
them would fail the model's release positions, so they stay. In rate98
every clk_adc capture edge falls on a clk_core rising edge, so an exact
release position lies on a rounding boundary there. A check of one value
per channel in rate98 would catch mutant 9, but it would rest on the sign
of the model's error alone, and it was not added.

6. Failed or not checked
========================

The whole draw was not run on the new bench. The 0.02 sample by which the
RTL's release position lies later than the model's at 20 ppm is still not
explained. The model's release range was computed for the five measured
cases only, from their fixed seeds. Mutant 9 was modelled in the reference
model only for the two 20 ppm cases, with finger 0 as the reference.
Whether mutant 0 makes finger 4 refetch lines was not observed, because
only the ports were compared.
