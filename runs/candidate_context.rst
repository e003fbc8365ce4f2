======================================
Candidate scores in the edit's context
======================================

A candidate at position j used to enter the edited column from forward column
j-1 as it was computed with the old t[j] after it, so column j-1 kept its old
context even where the edit puts another base after t[j-1]. Its sum could
then lie above the edited template's score. The window of the specification's
example (draft CAACTAAGAGGCCTGGA, eight passes, branch 10 and stick 15)
scores -279, and every single edit scores lower, yet the insertion of A ahead
of position 4 summed to -276 against its real -281. With a round limit of 2
the engine returned CAAACTAAGAGGCCTGGA after two rounds with the round-limit
bit set, and with 3 the draft after three rounds with an edit pending.

Choice of mend
==============

Three ways were worked through on the reference model before the RTL.

=============================  ==================================================================
Scheme                         Result
=============================  ==================================================================
Column j-1 scored again for    exact for every edit, but four insertion chains, four sets of
each of the four bases after   terms and sixteen maxima in every lane, several times the lane
it                             that is half of the partition
Match-kind cells only, their   a reachable lower bound; one bit per cell in the forward store,
match move priced again        masks on the lanes' terms and the new price after the maximum
The same, with one insertion   puts the deletion at its real score against passes that hold the
after a match-kind cell for    deleted base; one more maximum and an adder in every lane
the deletion
=============================  ==================================================================

The second scheme is the design. Its six-maximum first form was cut to five
by letting the delete maximum count every cell only where t[j+1] = t[j]
(specification, Candidate scores). The third was built and synthesized, and
left out for its area (below). The review of the change (review rows 64 to
67) found the deletion's weakness that the third scheme would mend, and the
alternation of two edits that serve the same passes, which none of the three
touches.

Area and band width
===================

Partition synthesis as in the band width record, slow corner, cell area with
the 5,979 um2 of macros. The outline is the partition floorplan's own estimate
from the synthesized netlist (``make build/ccs_aligner/floorplan.odb``).

=================================  ==========  ===========================
RTL                                Cell area   Outline
=================================  ==========  ===========================
6ae63f7, W = 26                    15,310 um2  28,176 um2 (allowance 12%)
second scheme, W = 26              16,419 um2  not run (about 30,200)
third scheme, W = 24               16,405 um2  30,110 um2 (allowance 10%)
second scheme, W = 24 (design)     15,600 um2  27,977 um2 (allowance 8%)
=================================  ==========  ===========================

The locked outline is 28,800 um2. With 17-bit cells the forward store's four
macros hold W = 24, so the band width rule now gives 24 (band width record).
The floorplan's growth allowance from synthesis to the final layout is 8%,
from the 7% that the final layout of 6ae63f7 grew.

Checks on the RTL
=================

All at W = 24 on the RTL of eb78383:

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Model tests (``make model-test``)           48 pass; rows 65 and 66 as strict expected
                                            failures; the new tests fail on the model
                                            of a0edecf
Unit bench (``make unit-aligner``)          11 of 11 runs, ``pass_context`` among them
Partition bench, coverage, mutants          15 of 15, pass, 30 of 30 and 17 of 20
Top bench, coverage, mutants                16 of 16, pass, 27 of 30 and 18 of 20 (with
                                            windows c104, c105, 5107 and 6102)
Own early checks                            four-state reset, assertions, proofs pass
CI from a fresh clone (6a8c60d)             pass, 25 min 40 s
==========================================  ==========================================

The mutants of the floor rule, the first-position flag, lane 20's
operand and the cap's ascending count were written into the RTL by hand and each failed a bench run
(``doc/checks.rst``). No layout of this RTL had been finished when this
record was written; the partition's route started on b274470.
