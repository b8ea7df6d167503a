.. ----------------------------------------------------------------------------
.. 011-mutant-survivors.rst    Survivors of the run 9 mutant draw
.. ----------------------------------------------------------------------------

=======================
Mutant survivors, run 9
=======================

1. Result
=========

The run 9 draw caught 22 of the 30 mutants of the general draw and 15 of
the 20 of the control draw. The survivors of the general draw were 0, 3, 9,
12, 19, 20, 25 and 28. Checks were added to the bench and two cases were
regenerated. No whole draw was run on the new bench, so the figures after
the change come from single mutants run on the mutated netlist of the draw
with the new bench, and the draw itself is still to be repeated with the
command below.

.. code-block:: text

   signoff run signoff/demod.toml --only bench,mutants -j 4 --out build/signoff/mut

The bench passes every run on the RTL (``--only bench``, 17 of 17 items),
and the 12 runs took 59 s against 69.6 s in run 9.

2. Checks added
===============

Every run that takes the bytes at the port's own pace now checks the delay
of each channel against the formula of section 4.1 of the specification.
The RTL measures 1 to 4 cycles below the formula in every such run, so the
bench allows 5 cycles on either side of the formula's two values. A byte
released at the wrong tick or slot moves by 100 cycles or more.

dr3_short_span runs at -8 dB with soft shift 7 and 4-byte frames, so the
soft values are small and many path metrics differ by one or two units.
After its bytes are checked the run holds every write burst for 300
symbols, and the deint_underrun bit must then be set, while the protocol
checker fails any read issued before its write response has returned.

rate98 uses finger 2 for the strongest path and as the reference finger.
The case's samples and bytes are unchanged.

Each enabled finger at rest must report lock exactly when it has settled
and its pilot energy exceeds LOCK_THRESHOLD.

3. Survivors
============

The survivors of the run 9 draw are listed below. A dash marks one still
open.

===  ==============================================  ============================================================  =====================
No.  Mutant                                          Why it lived                                                  Caught now by
===  ==============================================  ============================================================  =====================
0    finger_window, finger 4 slot 0 tag read from    A wrong presence flag costs refetches, never a missing line,  \-
     slot 2                                          so no output changes
3    viterbi_acs, butterfly 19 metric +1             Large soft values left the correct path far ahead             dr3_short_span (seen)
9    code_loop, finger 2 estimate valid inverted     Only the reference finger's estimate is used, and every       rate98 (not yet run)
                                                     case used finger 0
12   timebase, release sample bit 6 inverted         Moves every byte by 64 samples, which the spread cannot see   delay check (not yet run)
19   deinterleaver, written lag bit 8 at 0           The lag stays under 256 symbols while writes flow             dr3_short_span (seen)
20   viterbi_search, even metric bit 1 inverted      A wrong best state merges within the traceback                dr3_short_span (model)
25   branch_metric, -8 taken as -5                   The combiner clips to -7..+7, so -8 never reaches it          no defined behaviour
28   pn_generator, finger 2 state_q not reset        Chip 0 after every reset loads the seed                       no defined behaviour
===  ==============================================  ============================================================  =====================

4. Failed or not checked
========================

The whole draw on the new bench was not run, so the figures of both draws
after the change are not measured. Mutant 20 was checked only in the
reference model, and mutants 9 and 12 not at all. The mutant descriptions
were read from the draw's netlist, because the draw was stopped before it
wrote mutants.csv. The 1 to 4 cycles between the delay formula and the RTL
are not explained.
