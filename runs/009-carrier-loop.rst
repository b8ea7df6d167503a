.. ----------------------------------------------------------------------------
.. 009-carrier-loop.rst    Carrier loop latency measured by the block
.. ----------------------------------------------------------------------------

============================================
Carrier loop latency measured by the block
============================================

1. Check
========

The carrier loop must turn each pilot dump into a new NCO frequency word
within 6 core cycles, and the schedule of the specification (section 2.5.4)
writes the word in cycle 4. Every finger counts the cycles from its pilot
dump to its frequency write, and CARRIER_CYCLES_MAX (0x007) holds the
largest count of any enabled finger, like CHIP_CYCLES_MAX. The workload run
reads it over the ring, prints ``FIGURE carrier_loop_cycles N`` and fails on
a count of 0 (no measurement) or above 6. An assertion in the carrier loop,
dump_to_frequency_bound, fails when a dump not cancelled or flushed is not
followed by a frequency write within 6 cycles.

A first version of the check bound a checker module into every RTL finger.
The sign-off command's design check rejects a testbench that reaches inside
the design, so the measurement moved into the block.

.. code-block:: text

   FAIL  design   13 of 14 items passed
         fail bench/inside: 1 places where the bench reaches inside the design:
         tb/carrier_loop_checker.sv:124 bind finger

2. Failing demonstration
========================

A local copy of the carrier loop, kept out of the repository, delayed the
frequency word and its write flag through three extra register stages, so
that the write landed in cycle 7. In a unit run the assertion failed on all
20 dumps and the register read 7, and a copy with the write in cycle 6
passed it, which places the edge of the window. In the whole testbench on
dr2_fullscale the assertion failed 3,080 times, and the read of the
register printed the late figure:

.. code-block:: text

   %Error: carrier_loop_late.sv:127: Assertion failed in
   demod_tb.dut.g_finger[0].u_finger.u_carrier_loop.dump_to_frequency_bound
   FIGURE carrier_loop_cycles 7
   BENCH FAIL

Every byte still matched the model with the late word, so only this
measurement sees the loop's latency. With the RTL as built every run passes
and the workload run prints ``FIGURE carrier_loop_cycles 4``.

3. Not covered
==============

The gate-level runs read the same register from the netlist, so the figure
is measured there too, but the assertion is left out of the netlist. A
count is captured only when a frequency write happens, so a loop that never
writes leaves the register at the counts of the loops that do. In RTL runs
the assertion covers such a missing write, in netlist runs nothing does.
