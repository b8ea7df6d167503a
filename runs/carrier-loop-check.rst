.. ----------------------------------------------------------------------------
.. carrier-loop-check.rst    Carrier loop checker against a late NCO write
.. ----------------------------------------------------------------------------

===============================================
Carrier loop checker against a late NCO write
===============================================

1. Check
========

The carrier loop must turn each counted pilot dump into a new NCO frequency
word within 6 core cycles, and the schedule of the specification (section
2.5.4) writes the word in cycle 4. The testbench binds a checker into every
RTL finger. It counts the cycles from the registered dump to the first cycle
in which the NCO sees the new word, and compares the word with the loop
arithmetic of the same section. The run prints the largest count as
``FIGURE carrier_loop_cycles N`` and fails when it exceeds 6 or when no dump
is measured. Netlist runs carry no RTL finger, so they report the checker as
absent.

2. Failing demonstration
========================

A local copy of the carrier loop, kept out of the repository, delayed the
frequency register write by a plusarg-selected number of cycles. The bench
was built with that copy in place of the RTL file and run on dr2_fullscale,
whose run takes the bytes with stalls and so reaches the checker without the
delay figure.

The table below gives the result of each delay.

==============  ======  ================  ==========
Write delay     Figure  Bytes             Run
==============  ======  ================  ==========
none            4       128, 0 mismatch   pass
1 cycle         5       128, 0 mismatch   pass
3 cycles        7       128, 0 mismatch   fail
==============  ======  ================  ==========

The run with the word three cycles late ended as follows::

    dr2_fullscale: carrier loop, 2950 pilot dumps measured, 0 left the word unchanged, 0 cancelled
    FIGURE carrier_loop_cycles 7
    %Error: demod_tb.sv:568: Assertion failed in demod_tb.fail: dr2_fullscale: pilot dump to NCO word took 7 cycles

Note that every byte still matched the model with the late word, so only
this checker sees the loop's latency. A delay of one cycle gives 5, which the
requirement allows. The assertion inside the finger checks the write strobe,
not the word that reaches the NCO, and it passed in all three builds.

3. Not covered
==============

The mutant draw simulates the flattened RTL netlist, where the checker binds
to nothing, so it catches no mutant. The gate-level runs leave it out for the
same reason.
