.. ----------------------------------------------------------------------------
.. e01_equivalence_no_answer.rst : equivalence proof without an answer
.. ----------------------------------------------------------------------------

=========================================
e01: equivalence proof without an answer
=========================================

The first CI run on a clean checkout (commit ``35079b0``) passed the flow to
detailed placement, but the proof of the placed netlist against the RTL ended
without an answer, which the flow counts as a failure::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 270 s; no-proof no relation between the registers
    was found
    FAIL: build/flow/6_detail_place.v: no answer (exit 2, 272 s of a 300 s budget)

A second try with the proof from reset (both resets held for 40 cycles, a
600 s budget) also ended without an answer, at 554 s. Earlier RTL had passed
in 13 to 25 s.

Diagnosis
=========

The event FIFO holds five entries behind a three-bit read pointer, and its
head select indexed the entry array with the pointer directly. The pointer's
unused codes 5 to 7 read past the array, which the reference of the proof
takes as x. The proof must match the netlist against every value of that x,
and no state reached from reset gives those codes, so no register relation
could be found. With x treated as don't-care the proof passed in 16.6 s,
which placed the cause there.

Fix
===

The head select now reads the last entry for the pointer's unused codes
(commit ``692f1d8``), so the RTL has no read past an array. The proof keeps
its strict handling of x, and the job script now refuses a reference whose x
findings differ from an accepted list, so a new read past an array fails
before the proof starts.

=================================  ===================  ==================
Figure                             before (``35079b0``)  after (``692f1d8``)
=================================  ===================  ==================
proof of the placed netlist        no answer, 272 s     equivalent, 18 s
netlist with one gate inverted     not equivalent       not equivalent
=================================  ===================  ==================

The bench results were the same before and after.
