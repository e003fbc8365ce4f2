===========================================
Rounds whose edits lower the score together
===========================================

A round applied every chosen non-adjacent edit together. Two edits a few
bases apart can serve the same passes, so each raised S alone while both
lowered it. Under the default tables the draft TGACTGAGGAAAGGAGGGAAGCA
scores -1377 over eight passes, and round 1 chose the deletions of the G at
14 and of the G at 17, each with a gain of 19. Either alone gives -1358,
both together -1382. Round 2 then chose the two insertions that give the
draft back. With a round limit of 2 the engine returned the 21-base template
below the draft, and with 15 it returned the draft after 15 rounds with the
round-limit bit set. Polished with the model, 16 of 150 windows whose draft
is the true sequence had a round that lowered S under the case generator's
wide tables, and five of them alternated until round 15.

Mend
====

A round that scores a template made by two or more edits compares its S with
the round before. If it is not greater, that template is dropped and the
template before takes only that round's best single edit. The round before
the limit applies only its best single edit, so the limit round never has a
template to drop (specification, Sums, selection and rounds). The edit
selector keeps the last kept round's S, length and best single edit, and
decides on the round's first word, before it pushes anything. The single-edit
walk takes about 280 cycles at T = 256.

Runs
====

=====================================  ====================  ====================
Run                                    Before the mend       After
=====================================  ====================  ====================
Model test of the window above         fails (limit 2 gives  passes (limit 2: the
                                       -1382)                draft without the G
                                                             at 17, limit 15
                                                             settles in 3 rounds)
Top bench (16 items)                   13 of 16 (workload,   16 of 16
                                       slope and limit
                                       differ)
Round figure, top bench                2,319 cycles          2,600 cycles
150 wide-table windows, model          16 with a round that  17 rounds dropped,
                                       lowered S, 5 at the   none kept lower, none
                                       limit                 at the limit
=====================================  ====================  ====================

The figures after the mend are of the fallback alone; with the deletion's
insertion term merged as well (ac5f051) the bench passes 16 of 16 and the
round figure reads 2,594 cycles. The round figure rose because the workload
window with round limit 2 now
spends its first round's selection on the single-edit walk. Such a window
polishes less than before: ``workload_b`` ended 8 edits from the true
sequence, against 1. The limit case's windows 7106 and 7107 hold the input
above. The unmended bench stopped at the first mismatch of each run, window
7101 in ``limit``, so it did not show 7106 and 7107 failing on their own.
Mutants and coverage on the merged RTL are in the run table (benches of
ac5f051).
