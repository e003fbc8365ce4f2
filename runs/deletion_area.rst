=====================================
Area of the deletion's insertion term
=====================================

Pricing the deletion against the passes that hold the deleted base (review
row 65) gives every scorer lane an insertion term and two running maxima, one
for the branch move and one for the stick move. On 6e155a4 the partition
synthesized to 86,644 logic cells against the size check's bar of 78,000,
and its outline estimate of 31,226 um2 was over the locked goal of
31,000 um2. The lanes were then rebuilt without any change to the scores.

What was changed
================

Each running maximum used to compare the lane's term after forcing it to the
floor where it does not count. A maximum with the floor is the maximum
itself, so the count now gates the select after the comparison, and the
seven floor multiplexers of each lane are gone. The terms are also kept as
18-bit sums without saturation. A term that beats a running maximum is above
the floor, so the saturation of the four terms was not needed either.

Figures
=======

Partition synthesis at W = 24 as in the band width record. Logic cells are
counted as the size check counts them, cell area includes the 5,979 um2 of
macros, and the outline is the floorplan's estimate
(``make build/ccs_aligner/floorplan.odb``). Slack is from OpenSTA on the
synthesized netlist with ideal clocks and no wires.

==============================  =======  ===========  ==========  ========================
RTL                             Cells    Logic cells  Cell area   Outline
==============================  =======  ===========  ==========  ========================
27aef85, no insertion term      78,685   73,573       15,600 um2  170.424 x 164.160 um
6e155a4, two insertion maxima   92,777   86,644       17,106 um2  180.144 x 173.340 um
35b7d4f, selects gated          86,262   80,860       16,558 um2  176.850 x 170.100 um
bcceb60, terms unsaturated      85,454   80,123       16,583 um2  177.120 x 170.100 um
==============================  =======  ===========  ==========  ========================

The outline of bcceb60 is 30,128 um2 and meets its goal. The worst lane
endpoint moved from +382.8 ps (35b7d4f) to +452.4 ps, and the partition's
worst endpoint stays in pass control at +190.3 ps. The logic cell count is
still 2,123 over its bar.

These structures were synthesized in the same way and not kept. The logic
cells are the partition's, or the named unit's where only that unit changed.

=====================================  ===================  ======================================
Structure                              Logic cells          Note
=====================================  ===================  ======================================
Carry select on the terms' top bits    81,223               on 35b7d4f
Mismatch term from the match term      88,571               the emission difference is added in
                                                            the fold stage, which maps large
Insertion term from the match term     84,072               the same
Stick term formed a cycle early        83,672               one insertion maximum, group 1's slot
                                                            takes the stick term from group 0's
                                                            operands, and a second adder is needed
Stick term folded by the lane above    lanes 43,626         one insertion maximum, lanes 126 um2
                                       against 42,704       smaller
One comparison fewer in each pair      pairs 23,952         the band pair's three-way maximum
                                       against 22,752
=====================================  ===================  ======================================

Taking out the stick maximum alone, which changes the scores, gives 77,634
logic cells, and taking out both insertion maxima gives 71,145. So the
insertion term costs about 370 cells a lane, of which the stick maximum is
about 100. ABC maps each lane on its own, and structures of the same logic
depth land 50 to 100 cells a lane apart, so only a structure that removes a
maximum and its term register outright would clear the bar with margin.

Checks
======

All on bcceb60's RTL:

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Model tests (``make model-test``)           52 pass, one strict expected failure
Unit bench (``make unit-aligner``)          12 of 12 runs
Partition bench (lock, design, bench)       15 of 15, ``bench_round_cycles`` 2,314
Top bench (lock, design, bench)             16 of 16, ``bench_round_cycles`` 2,314
==========================================  ==========================================

No layout of this RTL was built, and the size check, coverage and mutants
were not run.
