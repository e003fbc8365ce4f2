==========================
auxerre-ccs specification
==========================

auxerre-ccs polishes a draft consensus. A window holds a draft template of up
to 256 bases and 8 to 24 subread passes of one molecule. Four aligner
partitions align the passes against the template with a banded max-plus
pair-HMM and, on the way back, score nine single-base edits at every template
position. The top sums those scores over all passes, applies the best
non-adjacent edits and runs another round until no edit improves the score.
The polished bases and their qualities leave on an AXI4-Stream.

The engine is built in ASAP7 at 850 MHz (``core_clk``, 1.176 ns). The result
side runs on ``res_clk`` at 1.2 GHz (0.833 ns). Ports, packet formats and
resets are in the interface description. This document fixes the arithmetic,
which the reference model (``model/ccs_model.py``) follows bit for bit, and
the structure, floorplan, clocking, power and budgets.

Sizes and names
===============

============================  =============================================
Item                          Value
============================  =============================================
Top level                     ``ccs_engine``
Partition                     ``ccs_aligner``, instances ``u_aligner0`` to ``u_aligner3``
Band width                    ``BAND_WIDTH`` (W), 24 to 28 legal, 24 in the design
Half band                     H = W / 2 (W is even)
Template length T             16 to 256 bases
Subread length L              16 to 256 bases, and at most 2T
Passes N                      8 to 24
Round limit                   1 to 15, from the window header
Score                         16-bit two's complement, never positive
Floor                         -32768; every addition saturates at the floor
Edit sum                      24-bit two's complement, one per candidate and position
============================  =============================================

W was planned at up to 40 with 12-bit offsets in the forward store. Offsets
saturate on cells that can lie on the best path (a run of missing bases with a
large insert penalty reads 4,095 below the reference where the truth is
4,500), so the store keeps plain 16-bit scores. Seven of them go in each
128-bit macro and the four macros hold 28, which caps W at 28.

Size
----

The plan counted 26,000 cells a partition and 16,000 at the top. The first
syntheses in the flow count far more, and the planned sizes are corrected
here rather than the function cut:

=================================  ==============  ==========================================
Level                              Planned         Synthesized (OpenROAD-flow-scripts)
=================================  ==============  ==========================================
``ccs_aligner``, W = 24            26,000          80,123 logic cells, 85,454 in all
``ccs_aligner``, W = 26, 16 bits   26,000          70,957 logic cells, 75,818 in all
``ccs_engine`` top logic           16,000          36,908 cells in all
=================================  ==============  ==========================================

The second row is the partition of 6ae63f7, before the forward store kept a
match kind with each score. The first row is still above the size check's
bar of 78,000 logic cells (1.5 times the locked 52,000). Its cell area is
16,583 um2 with the macros, and the floorplan's estimate of the outline is
177.120 by 170.100 um (30,128 um2) against the locked goal of 31,000 um2.

The scorer lanes take about half of a partition and the band array a third.
ASAP7 has no flop with a load enable, so each held register bit costs a
multiplexer unless its group has a clock gate. The band width record in the
run records gives the counts by unit.

Model
=====

Bases are coded A = 0, C = 1, G = 2, T = 3. The template is t[1..T] and a
subread is r[1..L] with qualities q[1..L] (0 to 63). We write t[T+1] = t[T],
so the last base has a context like any other.

Tables
------

All table entries are 8-bit penalties, loaded by configuration packets. A term
is the negated penalty (or sum of penalties), so no score can become positive.

The transition table has 16 contexts times four moves. The context of column
j is c(j) = 4 t[j] + t[j+1].

========  =====  ====================================================
Move      Index  Used for
========  =====  ====================================================
match     0      the move into (i, j) from (i-1, j-1)
branch    1      an insertion whose subread base equals t[j+1]
stick     2      any other insertion
delete    3      the move into (i, j) from (i, j-1)
========  =====  ====================================================

The emission table is indexed by the quality bin b(q) = q >> 2 (16 bins) and
holds three penalties a bin: match (``em``), mismatch (``ex``) and insert
(``ei``).

Terms, for row i >= 1 and column j >= 1:

- Mterm(i, j) = -(pt[c(j)][match] + (r[i] == t[j] ? em[b(q[i])] : ex[b(q[i])]))
- Iterm(i, j) = -(pt[c(j)][r[i] == t[j+1] ? branch : stick] + ei[b(q[i])])
- Dterm(j) = -pt[c(j)][delete]

Every term is saturated at the floor. Sums of two 8-bit penalties never reach
it, so this matters only for the score additions below.

Forward recurrence
------------------

sat(x) = max(x, -32768). F(0, 0) = 0, F(i, 0) = floor for i >= 1, and any
cell outside the band or outside 0 <= i <= L is floor.

F(i, j) = max(sat(F(i-1, j-1) + Mterm(i, j)), sat(F(i-1, j) + Iterm(i, j)), sat(F(i, j-1) + Dterm(j)))

for j = 1 to T. Row 0 has only the delete move. The alignment score of the
pass is F(L, T).

Band
----

Cell k (0 to W-1) of the band array holds row i = j + o(j) + k - H at
column j, where o(j) is the band's diagonal offset and o(0) = 0. Between
columns j-1 and j the offset can change by delta(j) in {-1, 0, +1}.

Shift opportunities are shared by the four partitions of a slot. With s the
largest abs(L - T) over the slot's active passes, column j has an opportunity
when floor(j s / T) > floor((j-1) s / T). Each partition keeps a slope
accumulator a, starting at 0, and for each column j:

1. a = a + 2 (L - T)
2. at an opportunity, delta(j) = +1 if a > T, -1 if a < -T, else 0
3. a = a - 2 T delta(j), and o(j) = o(j-1) + delta(j)

Without an opportunity, delta(j) = 0. The rule keeps each partition within
about one diagonal of the line from (0, 0) to (L, T).

A cell's predecessors at column j, by delta(j), in cells of the band:

===========  ======================  ==================  ======================
delta(j)     match (i-1, j-1)        insert (i-1, j)     delete (i, j-1)
===========  ======================  ==================  ======================
-1           cell k-1, column j-1    cell k-1, column j  cell k, column j-1
0            cell k, column j-1      cell k-1, column j  cell k+1, column j-1
+1           cell k+1, column j-1    cell k-1, column j  cell k+2, column j-1
===========  ======================  ==================  ======================

A predecessor outside cells 0 to W-1 is floor.

Backward recurrence
-------------------

B(i, j) is the best score from cell (i, j) to the end, without the cell's own
entry term. The exit of a cell is its best move into the next column:

- X(i, T) = 0 for i = L, else floor
- X(i, j) = max(sat(B(i+1, j+1) + Mterm(i+1, j+1)), sat(B(i, j+1) + Dterm(j+1))) for j < T
- B(i, j) = max(X(i, j), sat(B(i+1, j) + Iterm(i+1, j)))

with floor for cells outside the band, for i+1 > L, and for i < 0. B is
computed for columns T down to 1, and X also for column 0. Both use the same
offsets o(j) as the forward pass.

Candidate scores
----------------

At position j (1 to T) the scorer rates eight edits: the three other bases
at j, the four bases inserted ahead of t[j], and the deletion of t[j]. Each
score is the score of a set of paths through the edited template, with every
column in its own context in that template. The stream keeps a field for
each of the four bases at j, and the one of t[j] is the floor.

Every edit puts a base n after t[j-1]: n = b for sub(b) and ins(b), and
n = t[j+1] for the deletion (t[T-1] at j = T, which becomes the last base).
Column j-1 is therefore computed again in the context 4 t[j-1] + n, from the
forward column j-2 and over the band of column j-1, by the forward recurrence
with that context's match, insert and delete terms:

- G(i) = max(sat(F(i-1, j-2) + M(i)), sat(G(i-1) + I(i)), sat(F(i, j-2) + D))
- M(i) = -(pt[4 t[j-1] + n][match] + (r[i] == t[j-1] ? em[b(q[i])] : ex[b(q[i])]))
- I(i) = -(pt[4 t[j-1] + n][r[i] == n ? branch : stick] + ei[b(q[i])])
- D = -pt[4 t[j-1] + n][delete]

with the match and insert terms for rows 1 to L only and floor for every
value outside a band. Column 0 has no context and takes no insertion, so at
j = 1 the column is F(i, 0) itself. For n = t[j] the column is F(i, j-1), and
for every other n it holds every path through column j-1 at its price in the
edited template. We write G_n(i) for the column of base n.

The edited column takes no insertion. It is entered from column j-1 by a
match or a delete and left by the exit X of the original column that follows
it: column j after a substitution, column j-1 after an insertion, which is
the exit into column j. For a base b, a context c of the edited column and
an exit column e, the best such path is

- E(b, c, e) = max over rows i of column j-1's band of
  max(sat(sat(G_b(i) - pt[c][match] - (r[i+1] == b ? em[b(q[i+1])] : ex[b(q[i+1])])) + X(i+1, e)),
  sat(sat(G_b(i) - pt[c][delete]) + X(i, e)))

where the match move needs i + 1 <= L. With c'(b) = 4 b + t[j+1] (4 b + b at
j = T) and c''(b) = 4 b + t[j], the nine scores are

- sub(b) = E(b, c'(b), j) for b other than t[j]
- ins(b) = E(b, c''(b), j-1)
- del = max over rows i of column j-1's band of sat(G_n(i) + X(i, j)), with
  n = t[j+1], or t[T-1] at j = T

The deletion skips the edited column, and X(i, j) is the move from row i
into column j+1 (at j = T, the end of the path at row L). sub(t[j]) is not
an edit. It is not scored and reads as the floor. Every penalty is
non-negative and every score is at most 0, so the result does not depend on
the order in which a sum is taken and saturated.

Each score is a score that the edited template reaches, and it lacks only
the paths that insert in the edited column or leave the band. A pass that
lacks the base before an error, or holds an extra base there, crosses column
j-1 by a delete or an insertion. For example, with match 0, branch 10, stick
15 and delete 12 in every context, em 0, ex 30 and ei 10 at quality 30, the
draft CATGCTAGTCGAGTGCATCGA (an extra G at 11) scores -84 over eight passes:
the draft twice, the truth CATGCTAGTCAGTGCATCGA five times and the truth
without its C at 10 once. The pass without the C deletes in column 10, and
against the template without the G it scores -12. The deletion of the G at
11 sums to -62, the truth's score.

The delete terms price the passes that skip the edited base. Without them a
pass that lacks a base has to pay a mismatch and a deletion against the
unedited template and only a deletion against the edit, and a correct base is
removed when three of eight passes lack it.

The scores of a position leave the partition in two cycles of five:
sub(A), sub(C), sub(G), sub(T), del in the first, ins(A) to ins(T) and the
pass score F(L, T) in the second. The partition takes F(L, T) from the cell of
row L when the forward pass ends (floor if row L is outside the band).

Sums, selection and rounds
--------------------------

The combiner adds the active passes' scores of each candidate and position
into a 24-bit sum, with no saturation (24 passes of -32768 fit). It also adds
their pass scores into the score sum S, the template's score over the window,
which is the same at every position. For position j, the best edit is the
greatest of the eight candidate sums other than sub(t[j]), the first in the
order sub(A..T), ins(A..T), del on a tie.

gain(j) = best edit - S. Position j is chosen when gain(j) > 0,
gain(j) > gain(j+1) and gain(j) >= gain(j-1), where gain(0) and gain(T+1) do
not block. This picks exactly one position in a run of equal gains (a
homopolymer) and never two neighbours.

Gains are measured from S because the paths that insert nothing in column j,
which an edited column would count for t[j], can lie well below S. For
example, with match 0, branch 10, stick 15 and delete 12 in every context,
em 0, ex 30 and ei 10 at quality 30, the draft GCTTGACCTGACGTGATA scores
S = -305 over eight passes whose best paths insert a C in column 1. Its paths
that insert nothing in column 1 sum to -342, and at position 1 ins(C) sums to
-334, the score of the template with that C, so gain(1) = -29.

Each candidate sum is a score that the edited template reaches, so a
positive gain means that the edit alone raises S, as long as the edited
template's band holds those paths. Since a candidate can lie below its
edit's real score, a quality can read above the real margin to the best
alternative.

The new length is T plus the chosen insertions less the chosen deletions.
While it is over 256, the chosen insertion with the lowest gain is dropped
(on a tie, the one at the highest position), and the window is marked capped.
A dropped position stays unedited.

The new template takes each position in order: an inserted base ahead of
t[j], then the substituted base or t[j], or nothing for a deletion.

A round runs every pass and ends with the selection, and normally applies
every chosen edit. Two edits a few bases apart can serve the same passes,
though, so that each raises S alone while both lower it. A round that scores
a template made by two or more edits therefore compares its S with the S of
the round before. If its S is not greater, its template is dropped, and the
template before takes only that round's best single edit. The best single
edit is the chosen edit of greatest gain (on a tie, the one at the highest
position), where an insertion does not count while T is 256. The round just
before the limit round also applies only its own best single edit. A round
that scores a single edit is not compared, since that edit raises S as long
as the edited template's band holds the paths of its candidate, so the limit
round never has a template to drop. Every round counts toward the limit, a
dropped one included.

For example, with match 1, branch 10, stick 24 and delete 18 where a base
equals its successor and 22 elsewhere, em 3, ex 26 and ei 6 at quality 30,
the draft TGACTGAGGAAAGGAGGGAAGCA scores S = -1377 over eight passes. Round 1
chooses the deletions of the G at 14 and of the G at 18, each with a gain of
19. Either alone gives -1358, but both give -1382, so round 2 drops that
template and round 3 scores the draft without the G at 18. With a round limit
of 2, round 1 applies only that deletion.

The window is finished when the round was the limit, or when it has nothing
to apply (no chosen edit, or no best single edit in a round that applies
one). The edits of that round are not applied, so the output template is the
one that the last round scored. The quality of position j is
min(63, max(0, -gain(j)) >> 3) from that round. A dropped round always has a
single edit to fall back on, since the round before it applied two or more.

Data flow
=========

Dispatcher
----------

Flits enter an eight-entry input buffer. A flit's credit is returned on
``lnk_credit`` in the cycle after the flit leaves the buffer. The decoder
separates configuration packets, which write the tables of all four
partitions over ``cfg_``, from window packets, which go into the window
store. A configuration packet waits at the head of the input buffer until
every window ahead of it has been polished, so one window never sees two sets
of tables. A window header that breaks the limits above is drained by its line
count and reported as rejected.

The window store is two 256x128 SRAMs used as one circular buffer of 512
16-byte lines. A window takes two header lines, ceil(T/16) template lines and
ceil(L/16) lines for each subread, at most 2 + 16 + 24 x 16 = 402 lines, so
the next window loads while the current one is polished.

Pass scheduler and streamers
----------------------------

A round runs the N passes in slots of four: pass n goes to partition n mod 4
in slot n div 4. Partitions without a pass in the last slot idle with their
scores masked. The subread streamer copies the next slot's subreads from the
window store into each partition's subread buffer over ``srl_`` while the
current slot runs. The template sequencer sends template bases, their
successors and the shift opportunities over ``tpl_``, in ascending column
order for the forward pass and descending for the backward pass.

Aligner partition
-----------------

The band array has W cells in a systolic wavefront. In the forward pass cell
k computes column j two cycles after column j-1 and one cycle after cell k-1,
and each shift opportunity delays the wavefront by one cycle. The update is
one addition of a precomputed term to each of the three predecessors and a
saturating three-way compare-select, in one cycle.

Completed columns are written to the forward store, four 256x128 SRAMs
holding column j at address j, each cell as its 16-bit score, seven cells a
macro, through short per-macro stages that follow the wavefront.

The backward pass runs the same array mirrored, two cycles a column, and
hands each column's exits X to the candidate scorer. While the array computes
column j-1, the scorer reads forward column j-2 from the store, computes
column j-1 again for each base that an edit at j puts after it, and carries
the paths to the edited column and four band-wide maxima from lane to lane
along the backward wavefront, once for each group of position j. The details
are in the section on the aligner microarchitecture.

The subread buffer (128x64 SRAM) holds the current and the next subread in two
halves. Subread bases enter the array at cell W-1 with their emission
penalties, looked up once, and move up the array with the band.

Score combiner, banks and edit selector
---------------------------------------

The partitions of a slot deliver the scores of the same position and
candidate group in the same cycle, each tagged with its position, and the
combiner checks that they agree. It adds them and accumulates the nine sums
and the score sum of position j in bank j mod 4 at address j div 4 (ten
24-bit fields of a 256-bit word). The first slot of a round writes without
reading.

The selector walks the positions in descending order behind the last slot's
backward front, computes gain and the choice with one position of look-ahead,
and writes the new template from its end into the other of two template
registers, so the next round starts without another pass over the template.

Cycle budget
============

The round figure is measured at the ports as the difference between the
output times of one window polished with a round limit of 2 and of 1.

=============================================  =====================
Part of a slot (T = 256, W = 24, s = 8)        Cycles
=============================================  =====================
Forward pass, 2T + s + 3W/2 + 16               572
Backward pass and scorer, 2T + s + 2W + 26     594
Handover between passes and slots              5
Slot                                           1,171
=============================================  =====================

The forward and backward terms are the partition's measured pass times (see
the aligner microarchitecture). 3W/2 and 2W cover the wavefront fill and the
entry delay in which the band loads its first rows, which is longer in a
backward pass because it may have to load every row. The backward wavefront
starts at cell W-1 only after that cell has finished forward column T, so
its fill cannot hide in the forward drain, and the backward pass runs at two
cycles a column to stay within the goal. Two slots and the selector's tail
of 14 cycles give 2,356 cycles at s = 8 against the goal of 2,750. With a
round limit of 2 the first round is the one before the limit, so the measured
figure also holds that round's single-edit walk of about 280 cycles.

Verification
============

The top-level testbench ``ccs_engine_tb`` works at the ports only. It sends
the link flits of the reference model's cases and compares every accepted
beat of the stream with the case's expected beats, bit for bit. It is built
with Verilator (``--binary --timing``), and each run below is one plusargs
entry, to which sign-off adds ``+period_ns``.

``core_clk`` runs at ``+period_ns`` (1.176 ns unless given) and ``res_clk``
at 0.833 ns, started 0.291 ns late, so at the default period the two never
share an edge. Every reset pulse, the power-up one included, lasts 19.16 ns,
the longer of 16 ``core_clk`` cycles and 23 ``res_clk`` cycles, which are
not quite the same length. Reset pins are never moved in the time step of a
clock edge, so the bench counts the same edges as the synchronisers.

Link and stream
---------------

The link driver keeps the credit count as the read assembler does. The count
starts at 0, gains one for each cycle with ``lnk_credit`` high, is cleared
while ``core_rst_n`` is low, and a flit is sent only against a credit. A
flit goes out on the first edge that its credit allows, and after a core
reset the driver drops the rest of the interrupted packet and starts again
with a header. While it waits, ``lnk_data`` carries random values with
``lnk_valid`` low.

To measure the credit return, the first window of a run is held until all
eight credits are home, so the engine holds nothing, and each of its first
eight flits is then paired with the credit that follows it in order.

The ``config`` run then times every credit at full rate. It loads the tables
of the ``resets`` case and, once every credit is home, sends that case's two
windows four times each, back to back. Each flit is paired with its credit in
order, and the credit must come on the edge that the interface description
gives (Credits). The bench takes the flits to leave the input buffer in order
and at most one an edge, as the single credit line implies. The first
window's header flits then come back two edges after their acceptance, and
each window header adds one more edge for the flits behind it until the
eight credits limit the rate.

The stream monitor holds ``cns_tready`` high unless a run says otherwise, and
keeps it high through every reset, so it is high on the first edge after.

A window's expected output is queued when its first flit is sent, and
windows must leave in link order. After a reset the bench decides from what
it saw at the pins which windows owe an aborted report:

============  ===========================================================
Reset         Expected output
============  ===========================================================
core only     The window whose output had reached the pins continues with
              any beats already in the result FIFO, then its aborted
              report. Every other window in the engine gives nothing.
result only   The window whose output had reached the pins gives its
              aborted report and no further beat of its own, unless its
              last beat is accepted before the domain enters reset. Windows
              still in the core are not affected.
both          Nothing from any window that was in the engine. The engine
              starts afresh as at power-up.
============  ===========================================================

The ports cannot show a window that the packer has taken and whose header
has not yet reached the pins. The result reset sweeps below therefore accept
either the output or the aborted report of the window they reset near its
header. The packer takes a window a few cycles before its header reaches the
pins, so the header sweep must find at least one window taken. Every other
reset is placed where the next window is at least a round of polishing away
from the packer.

Each result reset sweep sends a window of the ``resets`` case into an idle
engine with every credit home, first once to measure the cycles from its
first flit to its header at the pins. Each later sending is then reset a
chosen number of cycles before that time. The two windows of the case have the same lengths,
so the difference of their header times is a round, and a round's selection
lies within the 125 cycles that end 7 cycles before the next round starts or
the packer takes the window.

=============================  =====================================================
Sweep                          Resets placed
=============================  =====================================================
Header, one-round window       every cycle of the 61 before the header (runs
                               ``res_reset`` and ``result_sweep``)
Selection, two-round window    every seventh cycle of each round's selection (run
                               ``res_reset``), or every cycle (``+test=result_sweep``)
Overlap                        pin overlaps of 0.1 to 3.55 ns in steps of 0.15 ns,
                               24 with ``res_rst_n`` falling first and 24 with
                               ``core_rst_n`` first, each starting at another phase
                               of the two clocks after every output was accepted
                               (run ``both_resets``)
=============================  =====================================================

After each overlap a configuration and a window are sent, and the window's
exact output must come out. Whether the engine takes the pair as an overlap
or as two resets, no report is due. The ``result_sweep`` run lasts about 18 s,
so it is not one of the sign-off runs below. It runs in the assertion check
(Own checks, Assertions on internal signals).

Checks
------

======================================  ==============================================================
Check                                   Fails when
======================================  ==============================================================
Output                                  an accepted beat differs from the expected beat in any of
                                        ``cns_tdata``, ``cns_tkeep`` or ``cns_tlast``, or a beat comes
                                        when none is expected
Aborted report                          it is not a lone header beat with the window's identifier,
                                        T' = 0, status 2, ``cns_tlast`` and all of ``cns_tkeep``, or
                                        the window's output runs to its last beat instead
Stream rules                            ``cns_tdata``, ``cns_tkeep`` or ``cns_tlast`` change, or
                                        ``cns_tvalid`` falls, while ``cns_tvalid`` is 1 and
                                        ``cns_tready`` is 0
Beat form                               ``cns_tkeep`` is not all ones on a beat without
                                        ``cns_tlast``, or not a run of low bytes on a last beat
Result reset                            ``cns_tvalid`` is 1 from the fourth ``res_clk`` edge after
                                        ``res_rst_n`` falls to the second edge after it rises
Core reset                              ``lnk_credit`` is 1 over the same span of ``core_clk`` edges
Credit count                            the engine returns more than eight credits outstanding, or
                                        fewer than eight are home once the engine is idle
Credit return                           a measured flit's credit is seen more than four ``core_clk``
                                        edges after the flit, or a run measures none
Credit timing                           a credit of the full-rate windows comes on another edge than
                                        the interface description gives, a flit's credit is not timed,
                                        or no flit waits behind a window header
Watchdog                                no flit is sent and no beat accepted for longer than the
                                        slowest case window's rounds plus one at about twice the
                                        budgeted slot (23,888 cycles with the present cases), or a
                                        run passes two million ``core_clk`` cycles
======================================  ==============================================================

The round figure is the difference, in ``core_clk`` cycles, between the time
from a window's first flit to its output header for ``workload_b`` (round
limit 2) and for ``workload_a`` (round limit 1). Each goes into an idle
engine at full rate. The workload run prints it as ``FIGURE round_cycles``.

Runs
----

Review numbers refer to the findings of the design review.

======================  ==============================  ========================================================  ================
Run                     Plusargs                        Covers                                                    Review
======================  ==============================  ========================================================  ================
workload                ``+test=workload``              ``workload_a``, ``workload_b`` and ``workload_c`` in      5, 6, 12, 17, 22
                                                        turn, each after the output before it, and the round
                                                        figure
passes24                ``+test=passes24``              24 passes, then 10 (a part slot) and a 16-base window     5
slope                   ``+test=slope``                 subreads 10% shorter and longer than the template in one  1, 3
                                                        slot, then ``edges``: paths held on the band's first and
                                                        last cells and paths drifting across the band, under the
                                                        default tables and under tables with penalties up to 75
growth                  ``+test=growth``                a 256-base window whose insertions are capped             2, 18
limit                   ``+test=limit``                 polishing stopped at the round limit, and a round that    12, 66
                                                        drops a template scoring below the one before
config                  ``+test=config``                configuration queued behind a window, a third table set   9, 62
                                                        that saturates the qualities at 63, then eight windows
                                                        back to back at full rate with every credit timed
errors                  ``+test=errors``                rejected windows drained by line count (one of two        10
                                                        lines), a malformed header, then a good window
stalls, seed 1 and 2    ``+test=stalls +seed=N``        ``small`` and ``passes24`` with random link gaps while    5
                                                        credits are held and random ``cns_tready``, with stalls
                                                        of up to 440 cycles
core_reset              ``+test=core_reset +seed=1``    core reset within a configuration packet, within a        7, 19
                                                        window packet, at the end of a window packet, while
                                                        polishing with windows loading behind, and with an
                                                        output under way; then the credits come back and
                                                        configuration and windows are sent again
res_reset               ``+test=res_reset +seed=2``     result reset in mid-stream, with a finished window        8, 20
                                                        waiting behind a low ``cns_tready``, and while polishing
                                                        with the stream idle; then the header and selection
                                                        sweeps
both_resets             ``+test=both_resets +seed=3``   both resets from a random point of loading or polishing,  8, 21, 23
                                                        then eight resets started across the phases of
                                                        ``res_clk`` while the output of a one-round ``edges``
                                                        window crosses; then the overlap sweep and exact output
======================  ==============================  ========================================================  ================

Aligner microarchitecture
=========================

The partition is built around the band array, W cells in a line that hold
one diagonal each. Two neighbouring cells work one cycle apart on the same
column, so each pair of cells shares one update datapath and the array has
W/2 of them. The forward pass writes every column of the band into the
forward store. The backward pass runs the same array mirrored, so that its
dependencies have the same shape as in the forward pass, and feeds a
candidate scorer with one lane per cell. The band-wide maxima of the scorer
are carried from lane to lane along the backward wavefront, so no lane waits
for a whole column.

Pipeline
--------

A template flit passes the stages below. Cell k of the array works on a
column one cycle after cell k-1, and a column enters the array two cycles
after the one before it, or three after a shift opportunity.

=============================  ======================================================
Stage                          Work
=============================  ======================================================
Pin registers                  every port, and the core reset
Entry delay                    W/2 + 11 cycles forward and W + 13 backward, so that
                               the band holds its first rows before the first column
                               (see Rows)
Column entry                   slope accumulator and band shift, transition lookup
                               of the column's contexts, one column register
Pair column register           loaded two cycles after the pair below
Precompute, cell k             match candidate sat(F + match term), insert and
                               delete terms, row moved into the cell
Compute, cell k                insert and delete candidates, three-way maximum,
                               score and exit registers of the cell
Scorer entry, cell k           group 0 exit one cycle after the compute cycle, then
                               the entries from column j-2 and the row one cycle
                               later
Scorer chain, cell k           group 0 three cycles and group 1 four cycles after
                               the compute cycle: paths to the edited column and
                               their fold into the running maxima
Final stage                    the delete offsets taken off, the floor applied,
                               then the ``scr_`` pin registers
=============================  ======================================================

Each cell keeps one score register, its exit register X and its row. The
match predecessor of a cell is always in a register one cycle ahead of the
cell's compute cycle, so the match candidate is formed in the precompute
cycle. The compute cycle then adds the precomputed insert and delete terms
to the two predecessors that were computed in the cycle before and takes the
maximum of three. The three candidates are compared at once, one bit wider
than a score, and the result is saturated once at the floor, which gives the
same value as saturating every candidate. The predecessors, by the band
shift delta of the column, are the score registers below.

=========  ==================  ==================  ==================
delta      match (precompute)  insert (compute)    delete (compute)
=========  ==================  ==================  ==================
-1         cell k-1            cell k-1            cell k
0          cell k              cell k-1            cell k+1
+1         cell k+1            cell k-1            cell k+2
=========  ==================  ==================  ==================

Backward pass
-------------

We run the backward recurrence in mirrored coordinates, row L - i and column
T - j, on cell W-1-k for band cell k of the specification. In these
coordinates B has the forward form, with the match and delete terms of
column j+1, the insert term of column j and the subread read from its end,
so the array needs no second set of predecessor paths. A backward column's
shift is the forward shift of the column above it. The forward pass keeps
its shifts two bits a column in the subread buffer and the backward pass
reads them back.

The first backward column (j = T) holds the band in place and takes its exit
from start values. The score register of the cell of row L starts at 0 and
all others at the floor, the match move is blocked and the delete term is 0.
X(i, T) then comes out as the specification defines it and B(i, T) gets its
insert chain. From then on the cell's exit register holds X(i, j) for the
scorer and its score register B(i, j) for the next column.

Rows
----

A row is a subread base with its three emission penalties and two flags, in
range (0 <= i <= L) and has base (i >= 1). Rows move down the array with the
band, into cell k from cell k+1+delta, and enter at the top from a queue of
four rows that the row producer fills from the subread buffer, one a cycle,
with the emission lookup. At the start of a pass every row is cleared to out
of range and the rows of the first column are shifted in from the top, one
a cycle. A forward pass loads W/2 of them. A backward pass loads the rows
from L down to the band's bottom cell, W/2 + 2 at most while the band tracks
a path with L <= 2T, and up to all W for a subread longer than about 2T + 1,
which is legal once deletions have shortened the template. The entry delay
is set so that this fill ends before the first column enters the array, even
when ``srl_`` writes hold the buffer's port: W/2 + 11 cycles in a forward
pass and W + 13 in a backward pass. On the unit bench at W = 26 the steepest
passes, with all W rows to load, passed with a backward delay of W + 10 and failed
with W + 8.

Forward store
-------------

Column j is stored at address j, for columns 0 to T-1. Each cell takes its
16-bit score, and each 128-bit macro holds seven cells, so the four macros
hold up to 28 (W = 24 uses 7, 7, 7 and 3). Column 0 is written from the
start values by a store-only column that passes the array ahead of column 1.
Column T is not needed by the scorer and is not written. The cells of one
macro finish a column one cycle apart. Each field waits in stages that load
on the compute strobe of the cell two places up, and the macro is written in
the cycle after its top cell finishes the column.

=========================  ==================  ==============================
Cell of the macro (0-6)    Stages to write     Stages to read
=========================  ==================  ==============================
0                          3                   3
1, 2                       2                   2
3, 4                       1                   1
5, 6                       0                   0
=========================  ==================  ==============================

The mirrored backward pass reaches the cells of a macro in the opposite
order, so the read side is the same chain run the other way. Each macro is
read twice per column, once for each parity of cells, and every field
reaches its scorer lane in the lane's own slot. A macro with fewer than
seven cells uses the same rule with its own top cell.

Candidate scorer
----------------

Position j is scored while the backward pass computes column j-1, since
every edit at j changes the base after t[j-1] and column j-1 is the one that
has to be computed again. Lane p works with array cell p, which holds band
cell W-1-p of column j-1 (row i). The forward store delivers column j-2 in
that column's slot, so the lane has both entries of its row, and the exits
of columns j-1 and j are in the array's exit registers.

The new column G_n is a forward recurrence, whose insertions run up the
rows, while the backward wavefront runs down them. We therefore turn it
round. With Q(i) the best score from cell (i, j-1) of the edited template to
the end, without the cell's own entry,

- Q(i) = max(X(i, e) - pt[c][delete], X(i+1, e) - pt[c][match] - emission(i+1), Q(i+1) + I(i+1))
- a candidate is the maximum over i of A_n(i) + Q(i), with
  A_n(i) = max(F(i-1, j-2) + M(i), F(i, j-2) + D)

where c and e are the edited context and exit column and I, M and D are the
terms of column j-1 in the context 4 t[j-1] + n. This gives the scores of
the specification, since G_n(i) + Q(i) is the best path through cell
(i, j-1). Q(i+1) + I(i+1) and the match term of row i+1 come from the lane
of row i+1, one cycle ahead in the wavefront, so Q runs down the lanes beside
the running maxima.

Each lane has five slots: sub(b) in group 0 and ins(b) in group 1 for b = A
to T with n = b, and the deletion in group 0, whose Q has no match term. Per
cycle and slot it takes Q = max(X, P) with P from the lane above, passes
P = max(X - emission + offset, Q - I) to the lane below and folds A + Q into
the slot's running maximum. To keep the slot's terms free of the delete
penalties, every Q carries pt[c][delete] and every A carries
pt[4 t[j-1] + n][delete], so the lanes add only the offsets
pt[c][delete] - pt[c][match] and pt[4 t[j-1] + n][delete] -
pt[4 t[j-1] + n][match], and the final stage takes both penalties off again.
Since every term is at most 0 and a floor operand leaves a sum at or below
the floor once the offsets are taken off, the sums need no saturation until
the final stage. They are 18 bits wide.

The lane's stages, counted from the compute cycle of its cell for column
j-1:

=================  ===============================================================
Cycle              Work
=================  ===============================================================
compute            own exit X(i, j) copied before the cell overwrites it
+1                 group 0 exit X(i, j) taken from the cell that holds it (below)
+2                 group 1 exit X(i, j-1), the row, and A for each base n
+3                 group 0 chain and fold
+4                 group 1 chain and fold
=================  ===============================================================

X(i, j) of the lane's row is in cell p + 1 + delta(j): its own copy for
delta(j) = -1, and the exit registers of cells p+1 and p+2 for 0 and +1,
which compute column j-1 one and two cycles later. Each lane keeps delta(j)
from the column before. The entries come from column j-2 in the store by
delta(j-1), from lane p+1 (fetched) and the one-cycle copies (previous) of
lanes p, p-1 and p-2:

=========  ========================  ========================
delta      F(i-1, j-2)               F(i, j-2)
=========  ========================  ========================
-1         fetched of lane p+1       previous of lane p
0          previous of lane p        previous of lane p-1
+1         previous of lane p-1      previous of lane p-2
=========  ========================  ========================

Each band pair gives its two lanes delta from a register of its own, loaded
one cycle ahead from the same sources as the pair's column register, so the
operand selects do not wait on the column register's fanout. The row above
the band top enters lane 0's group 0 chain, because its exit in column j is
in that column's band unless delta(j) is -1. At j = 1 the lanes take
F(i, 0) itself, kept from column 1's fetch, and no insertion.

The constants of a column (offsets of four entry contexts and four edited
contexts, branch and stick penalties of the four contexts 4 t[j-1] + n, the
deletion's base and the flags of positions 1 and T) are looked up once, as
the column reaches lane 0, and shift through one register a lane in step
with the wavefront: one chain for the entry stage and one that carries group
0's and then group 1's constants with the column's bases to the final stage.
The final stage takes the delete penalties off each maximum (two for a
substitution or an insertion, one for the deletion) and applies the floor. Group 1 carries the pass score F(L, T) in place of the deletion.
Nothing is scored in the first backward column, and position 1 leaves with
column 0.

Timing of a pass
----------------

With the first flit two cycles after ``ctl_start``, a pass takes the cycles
below, counted from the edge that samples ``ctl_start`` to the edge that
samples ``ctl_done`` at the pins. Here s is the number of shift opportunities
(one at column 1 of a forward pass adds no cycle). The forward ``ctl_done``
comes when the top cell has computed column T, after column T-1 is in the
store. A later first flit delays ``ctl_done`` by the same number of cycles.

=====================  ======================  ========================
Pass                   Cycles                  T = 256, s = 8, W = 24
=====================  ======================  ========================
Forward                2T + s + 3W/2 + 16      572
Backward               2T + s + 2W + 26        594
=====================  ======================  ========================

Subread buffer
--------------

The 128x64 macro holds two halves of 64 words. A pass reads its subread from
words 0 to 31 of its half, eight bytes a word, and keeps the band shifts of
the forward pass in words 32 to 47, sixteen columns a word. The port serves
``srl_`` writes first, then row reads, then band shift words. Internal
accesses wait for a free cycle, and the entry delay allows each word read of
the fill to wait two cycles. While a pass runs, ``srl_valid`` must therefore
be low in at least one cycle of every three.

Clock gating
------------

Two unit gates open for the core reset and the start of a pass. The band
array's gate is open while a pass runs and the scorer's while a backward
pass runs. Pin registers, the compute stage registers of the band pairs, the
scorer's terms, maxima and delayed forward scores, and the SRAM enables load
in every cycle of their clock.

Every other register group with a load strobe has a gate of its own, one per
group of registers that share the strobe. The flops of the library have no
enable, so a register that holds its value would otherwise need a
multiplexer in front of each bit. No gate is clocked by another gate. A
group gate in the band array or the scorer takes the ungated ``core_clk``,
and its enable is the group's enable in the table below ANDed with the unit's
enable (``band_enable`` or ``scorer_enable``). Each enable is decoded from
registers in the cycle before the edge it opens, and the gate's enable pin is
timed like the data pin of a flop. Such a gate therefore passes exactly the
edges that a gate cascaded on the unit's clock would pass, and every gated
register sits one gate below the root of the clock tree.

============================  ==============================================  ====================
Register group                Gate enable                                     Gates
============================  ==============================================  ====================
Pair column register          the pair's column load                          W/2
Cell row                      pass start, a fill step, or the cell's          W
                              precompute strobe of a column that is not
                              store-only
Cell score                    pass start or the cell's compute strobe         W
Cell exit                     the cell's compute strobe                       W
Lane forward score            the lane's compute strobe, except in column 0   W
Lane exit copy                the lane's compute strobe                       W
Lane group 0 exit             one cycle after the lane's compute strobe       W
Lane entry stage              two cycles after the lane's compute strobe      W
Scorer lead column and top    compute strobe of cell 0, of cell W-1           2
row
Scorer constant stages        one cycle after cell 0's compute strobe (entry  3
                              stage), two cycles after (lead copy), two or
                              three cycles after (chain stage)
Forward store stages          one compute strobe, shared by every write and   one per strobe that
                              read stage that loads on it                     loads a stage (20 at
                                                                              W = 24)
Pair base stage               the second cycle of the pair's column load      W/2
Lane bases                    the cell's compute strobe                       W
Forward store port            pass start, the macro's write or read turn      one per macro
Table entry                   reset or a write to its address                 112
Pass parameters               ``ctl_start``                                   1
Slope and column count        pass start or a column flit                     1
Row queue entry               a push into the entry or a pop                  4
Subread word                  a row word returned by the macro                1
============================  ==============================================  ====================

At W = 24 the partition has 290 gates. A pass start clears the whole row of
a cell, not only its flags, so the row gate needs no hold path. Only the
flags of a cleared row matter until the fill or the band brings in a real
row, because an out-of-range row gives a floor exit and floor terms whatever
its base and penalties. ``test_mode`` holds every gate open.

Top microarchitecture
=====================

The top takes flits into an eight-entry buffer, decodes them into table
writes and window records, and keeps the records in the window store until
their window is polished. The pass scheduler runs one window at a time. The
subread streamer fills the partitions' idle buffer halves, the template
sequencer sends the columns, the score combiner accumulates the partitions'
scores in the banks and the edit selector turns the last slot's sums into the
next template. The packer then walks the banks once more for the qualities
and sends the window through the result FIFO and the register slice. Every
partition port has its own register on the top side, one copy for each
partition, so that it can sit at that partition's port edge.

Link and window store
---------------------

A flit is captured at the pins into a single register. When the buffer is
empty and the decoder can take the flit, it leaves from that register on the
next edge, and its credit is registered on the same edge. Otherwise it moves
into the buffer and its credit goes out on the edge where it leaves the
buffer. After a core reset the receiver grants its eight credits one a cycle.
A credit for a taken flit always goes out at once and an initial grant waits a
cycle when the two fall together, so a credit never costs an extra stage.

The decoder broadcasts a configuration packet as one table write a cycle, four
cycles a flit, once the store holds no record and the scheduler is idle. It
checks a window header as its flits arrive and writes the window into the
store as it comes, two flits a line. A record that is not a good window keeps
one line. The status of a record goes into header bits 35:32, which the link
leaves unused.

==========  =============================  ===================================
Record      Lines in the store             Header bits 35:32
==========  =============================  ===================================
window      all lines of the packet        0
rejected    line 0 only, the rest drained  1
malformed   one line holding the flit      3
==========  =============================  ===================================

Line a of the circular store is word a div 2 of macro a mod 2. The decoder
owns the head and the committed pointer, which moves past a record when its
last line is written, and the scheduler owns the tail, which moves past a
record when its window has been polished or its report handed to the packer.
The decoder stalls the link when the next line would reach the tail. A write
takes its macro in the cycle it is presented. One read a cycle is granted, in
the order header, template, subreads, to a requester whose macro is not being
written, and its line returns two cycles later from the output register.

Pass scheduling
---------------

The scheduler reads a record's two header lines and either passes a report to
the packer or loads the window: the template sequencer reads the template
lines while the streamer loads the first slot's subreads into buffer half 0.
Slot s of a round runs passes 4s to 4s + 3. While a slot runs in one half,
the streamer loads the next slot into the other half, writing a word at most
every other cycle because the partition's buffer port also feeds the running
pass. After the last slot the next slot is slot 0 of the same window, loaded
only when the round limit leaves another round. A half that already holds the
wanted slot is not loaded again, so with eight passes both slots stay in the
buffer for all rounds.

The template registers are two rings of 256 bases. Position 0 of the ring
holds the base of the current column and position 1 its successor. A forward
pass turns the ring one base down after each column and a backward pass one
base up, so between passes the ring rests at t[1]. A new template is pushed
in at position 0 from its last base to its first. Columns leave two cycles
after ``ctl_start``, then every two cycles, with one more cycle before a
forward column that has a shift opportunity and after a backward column that
has one. The opportunities come from the remainder of j s / T, kept going up
and recovered going down. Between flits ``tpl_shift`` and ``tpl_last`` are 0.

The span s of a slot is computed in two registered steps that run every
cycle. During a backward pass they work on the next slot, so a slot can start
as soon as the pass before it is done. The scheduler holds the first backward
pass of a window until the packer has finished reading the banks for the
window before it.

The workload window (T = 256, eight passes) ran as follows at W = 26 in
simulation of the engine (RTL of 6ae63f7), counted at the pins of the first
partition between the edges that sample each signal:

==========================================  ======
Step                                        Cycles
==========================================  ======
``ctl_start`` to the first column             2
Forward ``ctl_start`` to ``ctl_done``       571
Forward ``ctl_done`` to backward start        2
Backward ``ctl_start`` to ``ctl_done``      592
Backward ``ctl_done`` to the next slot        3
Last backward ``ctl_done`` to next round     14
==========================================  ======

These are the figures of slot 0, whose s is 4. Slot 1 has s = 2 and takes
two cycles less in each pass, so a round takes 2,343 cycles from its first
``ctl_start`` to the next round's. The goal is judged at the output header,
where the testbench's workload run measured 2,333 cycles a round against the
goal of 2,750. At W = 24 each forward pass is 3 cycles shorter and each
backward pass 4, and the workload run measures 2,319 cycles. The
partition's drain after the last column (3W/2 + 14 cycles forward and 2W +
22 backward) takes most of the margin over 4T, and the top adds 21 cycles a
round besides the two cycles before each pass's first column.

Scores and selection
--------------------

The combiner registers each partition's ``scr_`` outputs and sums the active
partitions' five scores in two registered steps. At a group 0 it reads bank
j mod 4 at address j div 4, except in the first slot, and adds group 0 into
fields 0 to 4 of the word and group 1 into fields 5 to 9. The word is written
back two cycles after group 1 arrives. Group 1 may come any cycle after group
0 and before the next position's group 0. An immediate assertion checks that
the active partitions deliver the same position and group in the same cycle.

The selector works in a pipeline of six stages: the score sum and the first
level of the candidate tree, three more levels in the tie order sub(A..T),
ins(A..T), del, then the gain and the quality. In the last slot it takes each
word as the combiner writes it back and reads t[j] from the current ring at
the distance between its own position and the sequencer's, which stays below
64. A position is decided when the next one arrives. The new template goes
through a four-entry queue into the other ring, from its end.

The selector keeps the score sum of the last round that was not dropped,
whether that round applied several edits, and its length, and it follows the
best single edit (position, kind and gain) during the live walk. The
comparison is made on the round's first word, before the first push, so a
dropped round pushes nothing and its ring keeps the template before. A single
edit is written by one more walk. It turns the source ring up until t[T]
reaches the tap, then takes one position a cycle in descending order and
pushes each base, with the edit at its position. A dropped round reads the
other ring and writes the one that it scored, and the scheduler keeps that
ring for the next round. The round before the limit reads its own ring and
writes the other. Such a walk takes about 280 cycles at T = 256.

When the new length would pass 256 and the round is not the last, the
selector finds the k-th smallest gain g of the chosen insertions bit by bit,
one walk of the banks a bit, starting from the highest set bit of the largest
such gain. Each walk counts the chosen insertions with a gain below the probe.
A last walk, one position every other cycle in descending order, writes the
template again without the insertions below g and without the highest k - n
of those at g, where n insertions lie below g. In the growth case the largest
gain has eight bits, and a capped round takes about 2,900 cycles more than
a plain one.

Result path
-----------

The packer asks the selector for eight positions at a time, which the
selector reads from the banks in ascending order with the finished ring, and
returns base and quality bytes. It writes a header beat, then the data beats,
into the result FIFO of two entries with Gray-coded pointers. The register
slice holds two beats and drives the ``cns_`` pins from its entries, so
``cns_tready`` reaches only its pointers and count. For each last beat
accepted at the pins the slice flips a toggle, which reaches the packer
through a synchronizer. The packer starts a window's output only when its own
toggle of written last beats equals that toggle, so at most one window lies
between the packer and the pins. The packer takes a window's descriptor a few
cycles before it writes the header, and the scheduler lets go of the window's
banks there, so the window counts as open for the aborted report from then on.
While the packer is in reset it cancels its walk in the selector, which then
clears its pipeline only if it is walking for the packer. A live round or a
count or apply walk of the next window goes on.

Every path between the two clocks runs through the FIFO, the toggle and the
synchronizers. The constraints bound these paths to 833 ps into ``res_clk``
and 416 ps into ``core_clk``, without clock latency. A Gray pointer must
change one bit at a time at the far side, so its bits must arrive less than
one step of the pointer apart. The write pointer steps at most once a
``core_clk`` period (1,176 ps), but the read pointer can step on consecutive
``res_clk`` edges (808 ps apart with the setup uncertainty), so half a
``res_clk`` period keeps its two bits in order.

Resets inside
-------------

Three synchronizers take the reset pins into the domains: the core reset to
``core_clk``, the result reset to ``core_clk`` and ``res_clk``. Whether both
resets are asserted is decided once, in ``core_clk``, by the packer: a
``core_clk`` edge at which both are asserted sets its restart flag, which
holds the packer until both resets have ended. The flag reaches ``res_clk``
through a synchronizer and clears the acceptance toggle there, and while it
is set the written toggle copies the acceptance toggle in every cycle. Each
reset lasts at least 16 cycles, so the later one holds the packer well past
the seven or so cycles the cleared toggle takes to come back, and the two
toggles end equal. Pins that overlap for less than a ``core_clk`` period may
miss every edge, and the engine then sees two resets one after the other.

===========================  ==================================================
Register group               Cleared by
===========================  ==================================================
Link, decoder, store         core reset
pointers, scheduler,
streamer, sequencer,
combiner, selector
Partitions                   core reset, through one register on the top side
Packer state                 core reset, result reset in ``core_clk`` or the
                             restart
FIFO write side              result reset in ``core_clk``
FIFO read side               result reset in ``res_clk``, held until the write
                             side has left reset
Register slice               result reset in ``res_clk``
Written toggle and the       the restart; the written toggle then copies the
flag of an open window       acceptance toggle
Acceptance toggle            the restart, in ``res_clk``
===========================  ==================================================

The written toggle and the open window's flag decide the aborted report. After a
core reset alone the packer writes one when a window was open. While
the result reset alone is asserted, they are compared with the acceptance
toggle in every cycle, so that a last beat accepted just before the reset is counted,
and a report is written when a window was open or its last beat was not
accepted. A reset of both pins together is the reset of power-up and leaves
no report.

Size
----

A quick synthesis of the top with the partitions and macros as black boxes
(Yosys and ABC, ASAP7 LVT at the slow corner, before scan insertion and
buffering) gives 23,400 cells, 5,140 of them flops, against the 16,000 of
the plan. Most of the difference is in registers that hold their value: ASAP7
has no flop with an enable, so each such bit costs a mux as well, and the two
template rings, the input buffer and the bank word registers alone hold about
2,000 of them.

==========================  ======
Unit                        Cells
==========================  ======
Score combiner              5,420
Edit selector               4,220
Template sequencer          3,360
Pass scheduler              2,690
Link receiver               2,480
Packet decoder              1,580
Subread streamer              950
Window store                  850
Packer                        730
Result FIFO                   630
Register slice                610
==========================  ======

Physical design
===============

Floorplan
---------

The partition's core is sized from its synthesized cell area. Every flop is
counted as the scan flop of its drive, the clock tree and repair are allowed
10% (the final layout of 6ae63f7 grew 7%), taps come on top, and the result
is 54% of the core less the macros,
with the plan's 130 by 125 proportion. The four forward-store macros stand in
a row along the north edge in facing pairs (MY then R0) with a 12 um channel
for the pins of each pair. The subread buffer sits in the northeast corner,
its pins facing west, and every port is on the east edge with ``core_clk``
at its middle. Rows stop 2 um short of every macro and taps stand at most
25 um apart.

The memories' pins are M4 stubs at their edges, and the router reaches a pin
only through an M4 track. The tracks lie 0.012 um above every multiple of
0.048 um, so every macro at both levels stands on such a multiple.

The top is the L of the plan, in three columns and two rows of tiles with
12 um channels, and the 11 um channel beside the notch is blocked for the
ECO. The partitions stand on a grid of 0.432 um across and 2.16 um up, where
the tracks of every routing layer and the rows of both levels meet, so that
mirrored copies stay on track. The four score banks form a 2 by 2 block at
SC's northeast corner around a 16 um channel for the combiner, and the
window store's two macros face each other across a 12 um channel in SC's
west part.

Clock trees
-----------

Skew is 100 ps per domain across the hierarchy, counted over every register of
the domain at the slow and at the fast corner on the routed extraction, flat
through both levels. It is split 35 + 35 + 15 + 15 ps: 35 ps among the
registers and clock-gate clock pins inside a partition, 35 ps among the top's
own registers, 15 ps among the arrivals at the four partition clock pins, and
15 ps for the partition's insertion delay tracking differently from the top's
tree between the corners. The SRAM clock pins count in the budget but stand
outside the split, since they are clocked early on purpose (below). The budget
is missed: on the routed floorplan ECO of the top of 6ae63f7 on the current
scripts (2c4cb0d), ``core_clk`` spreads 169.9 ps at the slow corner (123.0 ps
fast) from a window-store SRAM at 565.4 ps to the third partition's latest
register at 735.3 ps, and 140.1 ps over the registers alone (89.7 ps fast).
Inside one partition the registers spread about 100 ps and the partitions'
clock pins differ by up to 35 ps. Before the top's SRAMs were hung again
after the latency matching (below) they led the mean register by 150 to 430
ps, and the same check read 517.7 ps.

Every tree is built from LVT buffers (BUFx4 to BUFx16f) in clusters of up to
30 sinks within 60 um, with the clock wire priced on M5. No clock gate is
clocked by another gate, so the group gates stand level with the unit gates
and every register sits behind at most one gate. Leaf nets whose farthest sink
lies more than 45 um from their driver (35 um at the top) are cut in two halves,
each behind a buffer of its own at its middle.

*Partition.* The tree builder balances the branches below the gates only
coarsely: a gate with 3,975 registers has three levels of buffers below it and
one with 16 registers none. On the layouts up to e90b78f the routed registers
arrived 310 to 413 ps after the clock pin (slow corner), 78 ps of that between
the means of the gates' branches and at most 39 ps inside one branch. The
latencies are therefore matched in the clock-tree stage:

- Each tree net that drives registers is a leaf group. Each group needs the
  latest group's mean arrival less its own.
- A tree pin takes the least need of the groups below it, and a chain of BUFx4
  goes in ahead of it for what its groups still need after the chains above.
  Delay thus sits as high in the tree as it serves every group below, and the
  latest group sets the latency: no branch is made faster.
- One BUFx4 adds 22 ps on average and up to 28 ps (slow corner, trial on the
  tree of e90b78f). Three passes count whole 28 ps steps, which leaves every
  group short of the target; a fourth rounds to the nearest 22 ps step; a last
  pass takes out a chain buffer wherever every group below it lies past the
  target by more than half a step.
- Each pass is timed on a global route of the whole partition. Placement
  estimates missed the routed extraction's leaf-group means by 15 ps (standard
  deviation), a global route by 5 ps around a constant offset
  (runs/clock_tree.rst).

After matching, a group's mean lies within about half a step (11 ps) of the
target, and its registers within 11 ps of each other, which gives the 35 ps
share if the global route reads the routed extraction to within a few
picoseconds. The record of each layout gives what the routed extraction read.
The partition alone is closed with a BUFx2 driving its clock pin, as sign-off
models every input, which gives a slower edge than the top's. Its timing views
are written with the edge that the top's BUFx16f gives the pin (27 ps slow, 16
ps fast, 21 ps typical, from the kit's Liberty at the pin's 19 fF and its
stub), so that the views and flat timing agree.

*Top.* The top delivers the four partition clock pins at the same time and
earlier than its own registers by the partition's insertion delay:

- One BUFx16f beside each partition clock pin, in the channel, drives that pin
  alone, so that the pin's slew stays within 60 ps at the slow corner whatever
  the trunk's length. The four drivers are fed by a matched distribution from
  the ``core_clk`` pin, whose arrivals at the four pins lie within 15 ps of
  each other.
- The top's own registers get the tree builder's tree and the same latency
  matching, with each partition pin as a leaf group whose arrival is the pin's
  arrival plus the partition's insertion delay from its timing view. The
  top's registers thus arrive with the partitions' registers.
- Clock trunks at the top run on M6 and M7 (the plan routes clocks from M4
  up), and each tree is judged on a global route before it is routed.
- ``res_clk`` reaches only the top's 165 result-side registers (register
  slice, FIFO read side, acceptance toggle); its tree read 5.7 ps of skew on
  the layout of ae201ce.

The SRAM clock pins are taken off before the tree is built, since the tree
builder would give them a tree of their own. Each SRAM then gets a buffer of
its own beside its clock pin, fed from the nearest tree net that arrives early
enough for the SRAM to be clocked about 60 ps ahead of the mean register. The
SRAM inputs have most of a period of setup slack, and the lead pays for their
55 ps of derated hold. In the partition this happens after matching. At the
top the tree stage hangs them first, and the clock-tree stage, once it has
matched the top's registers to the partitions, takes each SRAM's buffer out
and hangs the SRAM again by the same rule. The matching moves the registers
150 to 400 ps later, so SRAMs hung only in the tree stage stayed far ahead:
on the routed layout of 6ae63f7 the score banks arrived at 471 to 477 ps and
the window store's two SRAMs at 217.5 and 494.7 ps, against a mean of 645 ps
for the top's registers (slow corner, review row 45). The buffer and its wire
take about 50 ps at the slow corner rather than the 30 ps that the rule
allows for, so the SRAMs can land closer to the mean than 60 ps; a trial of
the second hang put them 45 to 63 ps ahead on a global route
(``runs/clock_tree.rst``).

In scan shift both clocks run at 100 MHz through the same trees, and each
chain is stitched in clock order, so a chain's hold sees the same skew as the
functional paths.

Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67), which no
other repair may use. The partition's repairs keep 15 ps of hold margin: 10
ps for the change from the global route to the routed extraction on data nets
(the partition's routed hold read up to 10 ps below the flow's margin on the
layout of f3bb99c) and 5 ps for flat timing against the partition's views,
now that the views are written with the clock edge that the top delivers.

Each level ends with a hold-fix stage on its routed extraction
(``flow/common/holdfix.tcl``). A pin whose slew is over the limit there
(300 ps on data pins and 58 ps on clock pins at the slow corner, which keep
the kit's 320 ps and sign-off's 60 ps at the typical corner in hand) gets a
buffer of its own halfway along its wire. A hold endpoint under the stage's
margin (8 ps in the partition, 10 ps at the top) gets its data-path cells
swapped to their RVT twins, from the endpoint back, while each keeps 25 ps
of setup slack: the twin has the same layout, so no wire changes. A delay
buffer goes ahead of the endpoint only where the swaps fall short. Only the
new buffers' nets and the small nets of cells beside them are routed again
at the top (the partition's stage routes it again in full), and the stage
swaps once more on the final extraction. RVT is used for nothing else.

The partition then has an ECO stage on the hold fix's database
(``flow/common/eco.tcl``, ``scripts/eco.sh``), since the hold fix's last step,
on the final extraction, may only swap cells. The stage extracts that
database again, and a hold endpoint still under 8 ps gets delay buffers
straight ahead of it where no swap is enough (a scan shift path of one wire
has no cell to swap). Fill comes out only around those endpoints' cells,
every other cell is locked, and the gaps that the buffers leave take plain
filler cells. The partition is then routed again in full, as in its hold
fix, since an incremental route on it started from about 2,000 markers and
stopped on scan-enable pins without access points. Where the hold fix's
route report holds a marker against a macro, M2 keep-out strips 0.1 um wide
line every macro edge for that route and come out after it: M2 has no
reason to reach a macro (its pins are on M4, and the tap cells' halo keeps
the rows 2 um away), and a keep-out around the marker alone only moved the
same net's via one row along the edge. Markers that the route still leaves
get up to two incremental rounds of their own, and the stage fails if any
remains.

At the top the stage does two things more. A net with 16 or more pins over
250 ps is split first, with a BUFx6f for about every 40 of its loads placed
at their centre, since the far pins of such a net moved past 320 ps each
time the router touched it. And the partitions' delays are derated early by
0.86 in place of 0.95, since the partition's fast view times its
clock-to-output arcs 19 to 23 ps later than flat timing of both levels does
(design review, row 55); the stage then repairs the paths that leave a
partition to its margin as flat timing sees them.

Power grid and routing
----------------------

==========  ====================================  ====================================
Layer       Partition                             Top
==========  ====================================  ====================================
M1, M2      rails                                 rails
M5          0.12 um straps, 5.4 um pitch, and     the same, in SC and the channels
            straps over the macros' M4 pins
M6          0.288 um straps, 5.4 um pitch, which  the same, in SC and the channels
            are the partition's supply pins
M7          signals                               0.544 um straps, 10.8 um pitch over
                                                  SC, 5.4 um over the partitions;
                                                  top signals
M8, M9      none                                  1.8 um straps, 10 um apart for each
                                                  rail; M9 carries the supply pins
==========  ====================================  ====================================

Partition signals use M2 to M6 and the top's M2 to M7, with clocks from M4
up. The static drop is 0.8% of the supply inside a partition and 2.2% at the
top. The top's feed points are the M9 straps under the chip's bumps: each
rail has a 16 um bump every 50 um in both directions, the two rails' bumps
offset by half that pitch. The mesh is laid so that each pad stands midway
between two M9 straps of its rail, and each bump feeds both at four points
under its pad. M8 and M9 carry no signal, and their
sheet resistance is high, so they are dense: with 1.6 um straps 25 um apart
the top dropped 4.9% in its first analysis.

Timing budgets
--------------

Every partition port is registered at its pin on both sides of the boundary.
Each side keeps 40% of the core period and the other 60% (706 ps) is its
external delay. The top's link and stream ports are closed against the ECO's
budgets (612 ps and 375 ps). Every budget counts from the level's mean
register arrival, the mean over the level's own flops, midway between early
and late arrival, with the SRAMs and, at the top, the partitions left out.
The constraints take it from the sign-off's SDC helper (``at_mean_arrival``).
The clock uncertainty is 35 ps for setup (25 ps on ``res_clk``) and 8 ps for
hold, with 5% derates early and late, and 10% on the SRAMs, whose views are
typical only. Flops and the clock tree are LVT. SLVT may replace cells on at
most 25% of the cells where timing needs it, and the hold-fix stage swaps
data-path cells of hold endpoints to RVT (Clock trees).

Floorplan ECO
-------------

The chip's revised floorplan puts the read assembler into the notch, and the
subread link moves from the west edge to the notch's vertical edge, facing it.
Its budgets become 612 ps for the ``lnk_`` ports and 375 ps for the ``cns_``
ports, which the base layout already meets. The ECO is a script on the
signed-off top database (``eco/floorplan_eco.tcl``, then
``eco/floorplan_eco_route.tcl`` for the detailed route), so the RTL, the
constraints and the flow's stages stay as they are. No RTL or test changes,
so ``eco/`` holds no patch.

==========================  ====================================  ====================================
Item                        Base layout                           ECO
==========================  ====================================  ====================================
``lnk_*`` pins (66)         west edge, y 169.1 to 178.7 um, in    notch's vertical edge (x 370.224 um),
                            the horizontal channel, M4 and M6     y 176.0 to 195.5 um, M4 and M6
Buffers on the link         261 (input, wire, placement and       two a port: one at the foot of the
                            hold buffers along the west half of   reserved channel, one at the score
                            the horizontal channel)               banks' northwest corner, and what
                                                                  the repair adds
==========================  ====================================  ====================================

The pins keep the west edge's order (``lnk_credit``, ``lnk_data[0]`` to
``[63]``, ``lnk_valid``, going up), 0.3 um apart from 1 um above the notch's
floor, alternately on M4 and M6 and each on its layer's track. Their wires run
down the 11 um channel that the floorplan keeps free beside NC. That channel
has no rows or rails, so the first buffer of each port stands in the rows at
its foot, just below the notch's floor. From there the link runs west along
the horizontal channel to the northwest corner of the score banks, where the
second buffer turns it south into SC towards the receiver's capture registers.
For ``lnk_credit`` the order is the reverse. The repair then sizes these
buffers and adds what the longer wires need, with every other cell and net
held, and only the nets of new cells and the link's port nets are routed again.
The link keeps its stages: a flit is still captured in the first register
behind the pin and its credit leaves from the credit register.

The ECO may add or move at most 2% of the top's instances. An instance here is
a macro, a partition or a standard cell that carries logic or drives a net,
clock and repair buffers and ties included. Fill, decap and taps are not
counted: they carry no signal, and the flow places fill and decap again around
every new cell, so their number follows the free area rather than the change.
Removed and resized cells are reported but not counted, since they neither add
nor move an instance. The base top has 42,972 instances (42,795 logic cells,
167 ties, four partitions and six memories), so the ECO may add or move 859 of
them. The project's own check counts them by name against the base database.

The clock tree (its buffers, nets and leaf assignment), the ports, the logic
and the outline stay as in the base layout, which sign-off's ``frozen`` check
holds against the base database, and the partitions keep their views and GDS.
