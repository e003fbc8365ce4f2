=================================
Partition clock tree, first trees
=================================

The partition was taken through clock tree synthesis from its placed database
(RTL of 9515bfb, W = 26) with the SRAM clock pins off the tree. Four settings
were tried, each stopped after the tree without repair. Latency is the
midpoint of early and late arrival at the 10,045 register clock pins, from
the placement parasitics with the clock wire priced on M5.

=======  ==========================================  ================  ================  ========
Run      Settings                                    Slow, min to max  Fast, min to max  Buffers
=======  ==========================================  ================  ================  ========
A        clusters of 20, 40 um                       426 to 525 ps     253 to 327 ps     1,609
B        as A, with balanced levels                  426 to 525 ps     253 to 327 ps     1,609
C        as A, without insertion-delay balancing     201 to 521 ps     118 to 317 ps     1,667
D        clusters of 30, 60 um, buffers 60 um apart  398 to 505 ps     234 to 314 ps     1,492
=======  ==========================================  ================  ================  ========

Level balancing changed nothing, and without the insertion delay of the gated
branches the spread tripled. D became the flow's setting.

A register's path in run A showed the cause. Of its 547 ps, 180 ps were nine
delay buffers right after the root, put there to match the deepest branches,
which pass through a unit gate (the band or the scorer gate), a subtree of up
to 3,975 sinks, a group gate cascaded on the unit's clock and a second
subtree. Of the 262 gates of the partition 119 are clocked by another gate.
Every small gated net also got a root buffer and two levels of its own.

With setting D and repair, the first full clock tree stage (cts.log) met setup
by 11.8 ps and hold by 8.9 ps at 10 ps of margin, but hold repair inserted
10,666 buffers. Most of them pay for skew between gated branches; one path
crossed from a forward-store stage clocked at 243 ps to one clocked at 342 ps
at the fast corner. The next step is to clock every group gate from the core
clock, with the unit enable folded into its enable, so that no gate is clocked
by another gate.

Rebuild with the fixed chain restitch
=====================================

Both levels were built again from synthesis with the scripts of 8dc5cf2
(partition) and aeaefb5 (top). Figures are from the flow's own sessions at
the slow corner, with placement parasitics and the clock wire priced on M5.

Partition: wide leaf nets
-------------------------

The partition's clock-pin slew at sign-off (76 ps at the typical corner
against 60 ps) came from one forward-store stage gate's leaf net whose 11
flops lay far apart. The tree builder's clusters may be 60 um across. The
clock-tree stage now splits every leaf net whose farthest sink lies more than
45 um (Manhattan) from its driver: the sinks are cut at the median of their
box's longer side and each half gets a BUFx12f at its centre. 16 nets were
split, 15 of them forward-store stage gates and one the pass control's, reaching 45 to 73 um. Placement
parasitics show no clock-pin slew over 38 ps before or after, so only the
routed sign-off can tell whether this was enough.

Top: SRAMs behind a late gate
-----------------------------

The score banks are clocked by the score combiner's group gate. With this
partition view the top's registers had a mean of 723 ps, so the banks' target
was 663 ps and a feeding net had to arrive by 633 ps; the earliest net below
the gate arrived at 652 ps, and the tree stage stopped. A first fallback hung
the four banks on the gate's own output: four long wires there delayed the
gate by 100 ps and its whole branch with it (score combiner up to 894 ps).
The fallback kept is the nearest of the earliest nets below the gate (within
15 ps of the first), which leaves the banks about 75 ps ahead of the mean.

Top: early gated branches
-------------------------

The tree builder left the edit selector's gated branch 69 ps and the packer's
39 ps before the mean of the top's registers, while the edit selector's data
come from the score combiner, clocked late; the first top layout missed setup
at the edit selector by 19 ps. The clock-tree stage now puts buffers ahead of
every gate whose registers arrive more than 30 ps early, one at a time and
timed after each:

=====================  ======================  ======================
                       Before                  After (3 + 1 buffers)
=====================  ======================  ======================
Top registers          653 to 776 ps, mean     724 to 775 ps, mean
                       726 ps                  738 ps
Edit selector          653 to 667 ps           729 to 743 ps
Packer                 697 to 700 ps           724 to 727 ps
Hold before repair     -199.2 ps               -72.8 ps
Hold buffers           2,036                   874
=====================  ======================  ======================

The partitions' clock pins arrive at 308 to 343 ps, and their own tree spans
247 to 404 ps in the view written from the partition's clock-tree database,
so the partitions' flops run from about 555 to 747 ps. The flat spread of
core_clk is therefore bounded by the partition's own tree, not by the top's.

Top: clock nets judged on a global route
----------------------------------------

The second top layout failed sign-off's clock-pin slew (231.8 ps at 36 of
the edit selector's pins, limit 60 ps at the typical corner) and port skew
(89 ps at a score-combiner flop that began scan chain 37). Its routed
database showed why: the edit selector's leaf net (30 flops, 80 um from its
driver) was routed on M3 (103 um) and M2 (50 um), 7.1 kOhm in all, while the
tree is built and timed with the clock wire priced on M5 (19 ohm/um against
36 to 46 on M2 and M3). The global router keeps only the tree's trunks on
the clock layers.

All runs below start from the third top synthesis (commit dd8cd28's hook)
and its tree stage; figures are the flow's own, at the slow corner, on
global-route parasitics unless marked. "CLK pins over" counts flop and
clock-gate clock pins over 60 ps of slew at the slow corner, whose slew is
larger than the typical corner's that sign-off holds to 60 ps.

=========================  ==========  ================  =======================  =========================
Clock-tree stage           Leaves      CLK pins over     Top arrivals, mean       Gated branches from the
(commit)                   split       60 ps             (latest)                 mean (registers' mean)
=========================  ==========  ================  =======================  =========================
A: leaves over 35 um cut   7           10, worst 152 ps  818 ps (952 ps)          not measured; the score
at the median, placement               (125.7 ps on the                           combiner sits behind 18
estimates (47c88f8)                    routed SPEF)                               delay buffers
C: two-means split,        7           2, worst 84 ps    803 ps (896 ps)          edit selector -27 ps,
branches balanced on a                                                            packer +8, score
global route                                                                      combiner -7
=========================  ==========  ================  =======================  =========================

Run A's split cut each wide leaf at the median of its longer side, which
left one half of a net whose flops lay in two clusters spanning the whole
net (49 um) with its buffer between them. Run C clusters each wide leaf in
two by two-means, keeps the memories' own clock buffers on the net they were
hung on, and then moves each gated branch towards the level's mean: the
score combiner's branch, 45 ps late, lost three of the tree builder's delay
buffers above its gate (22 ps each), and the packer's, 53 ps early, gained
three buffers ahead of its gate. Each step is timed again on a fresh global
route (about a minute): an incremental route after remove_buffers priced
the merged nets wrongly, so that every removal read later than the one
before. The branch measure matches the timer's names without odb's escapes
of bus brackets; the earlier top balancing of early branches
(flow/common/clock_balance.tcl), whose measure it shares, counted only
registers without a bus index (17 of the edit selector's 724).

Run A reached detailed routing (25 min at 14 threads) with no marker, the
lower score banks now 0.384 um below the upper pair. Run C's two remaining
pins sit on a leaf that also drives a dummy load of the tree builder
(clkload15), which the split had taken for a trunk; the stage now leaves
such loads on the original net like the memories' buffers.

Top: a slow gated-clock trunk (ec9b5ff, de36a6c)
================================================

With the scan fix of ec9b5ff the top was built again from its scan stage.
The tree stage passed its own checks (one CLK pin over 60 ps, setup +45.5
ps, hold +9.9 ps on placement parasitics), but the global route read the
score combiner's gated-clock trunk (clknet_1_1__leaf_u_score_combiner/
gated_clk, a BUFx16f driving 15 leaf buffers through about 250 um of M4 and
M5) at 415 to 518 ps of slew at ten leaf-buffer inputs::

    clkbuf_leaf_8_u_score_combiner/gated_clk/A  320.00  518.48 -198.48 (VIOLATED)

The slow slope spread the combiner's leaf arrivals: a scan path from
bank_word[18] (clock at 431.5 ps, fast corner) to bank_word[94] (666.4 ps)
missed hold by 65.7 ps behind seven hold buffers, repair_timing stopped
with RSZ-0064, and setup read -45.4 ps. The same trunk was the one that
sign-off's electrical check had found at 322 to 340 ps on the third
rebuild. The route of that layout was stopped after 12 minutes.

The tree stage now finds, on its global route, every clock net whose loads
read over 150 ps at any corner and cuts its loads at the median of their
box's longer side, each half behind a buffer of the driver's cell placed
at the half's middle load (flow/engine/clock_slew.tcl), for up to three
rounds with a fresh global route between them. Nets with a partition's or
a memory's clock pin are listed and left alone. In de36a6c round 1 cut
the trunk (412 ps) into 7 + 8 loads, round 2 cut one half again (168 ps)
into 4 + 4, and round 3 cut the trunk's remaining net of two relief
buffers (215 ps, its wire from the driver) into 1 + 1, which adds a buffer
level without shortening any wire; a rule for nets of fewer than four
loads is missing. The gated-branch balance then removed three of the tree
builder's delay buffers above the combiner's gate.

=====================  ===========  ===========  ================================
Stage                  Setup ps     Hold ps      Clock nets over 150 ps (slow)
=====================  ===========  ===========  ================================
grt, ec9b5ff           -45.4        -65.7        trunk at 415 to 518 ps
grt, de36a6c           +2.1         +5.0         none
=====================  ===========  ===========  ================================

Three trunks of core_clk with partition clock pins read 168 to 497 ps on
the global route and are left alone; on the third rebuild's extracted route
sign-off found no such pin over its limit.

Partition: latencies matched in the clock-tree stage
=====================================================

Sign-off read 102.5 ps of register skew inside the routed partition of
e90b78f, against its 35 ps share. Its routed extraction (the flow's SPEF,
slow corner) put the 10,045 registers between 310.4 and 412.9 ps. The
spread lies between branches, not inside them: the 847 leaf nets each span
at most 8.4 ps (90% within 3.2 ps), while the means of the gates' branches
run from 335 ps (band gate, 598 registers) to 413 ps (candidate-scorer lane
fetch gates, 16 each). The tree builder gives a gate with 3,975 registers
three buffer levels below it and one with 16 none.

Which parasitics to match on
----------------------------

The same tree was timed three ways and each leaf net's mean arrival
compared with the routed extraction's (slow corner, leaf nets of e90b78f):

======================================  ==============  ============  =====================
Timing of the tree                      Mean offset     Std. dev.     Range of the offset
======================================  ==============  ============  =====================
placement estimates, clock wire on M5   -44.6 ps        15.1 ps       -88.1 to -25.8 ps
global route of the clock-tree stage    -44.7 ps        5.1 ps        -58.6 to -30.9 ps
======================================  ==============  ============  =====================

At the fast corner the global route's offset has a standard deviation of
3.9 ps. Matching on placement estimates would leave up to 62 ps of spread
after routing from the estimates alone, so the stage matches on a global
route of the whole partition, which it runs again after each pass.

Chain delay
-----------

On placement estimates, one BUFx4 ahead of a tree pin added 21.8 ps on
average (6.5 to 53.7 ps; the largest behind one forward-store stage gate),
two added 46.2 ps and three 72.0 ps. Passes that round to the nearest 16 ps
step pushed the latest groups 48 ps past the target, which later passes can
not take back, so the stage counts whole 28 ps steps first, rounds to 22 ps
in its last pass, and then takes out chain buffers where every group below
lies past the target by more than half a step (flow/common/clock_latency.tcl).

Trial on the tree of e90b78f's placement
----------------------------------------

Global-route timing, register arrivals (ps) after each pass:

=========================  ==================  ==================  ========
Pass                       Slow, min to max    Fast, min to max    Buffers
=========================  ==================  ==================  ========
tree and leaf split        292.3 to 411.4      184.6 to 261.2      -
1, 28 ps steps             367.3 to 422.0      232.3 to 279.2      +200
2, 28 ps steps             377.3 to 425.4      233.8 to 282.3      +80
3, 28 ps steps             377.0 to 422.6      234.3 to 280.0      +17
4, nearest 22 ps step      391.6 to 435.9      245.3 to 283.0      +192
trim                       390.4 to 429.1      244.8 to 280.2      -54
=========================  ==================  ==================  ========

The spread fell from 119.0 to 38.7 ps (slow) and from 76.6 to 35.4 ps
(fast); the latest register now arrives 17 ps after the latest one before
matching. What is left lies between groups: the global route changes from one pass to the next by
about as much as a step.

Rebuild with the BUFx2 driver model, and two more trials
--------------------------------------------------------

The early sign-off of 1e3786b failed its sdc check: the partition's clock
pin had a 60 ps transition and no driving cell, and sign-off wants one on
every input. With the BUFx2 model back on the clock pin (e85fc4e) the latency
rose by about 55 ps (the BUFx2 drives the root BUFx16f), and the rebuilt
partition read, after the tree stage's trim, 445.0 to 483.7 ps (38.7 ps)
slow and 265.7 to 301.1 ps (35.4 ps) fast; its grt stage 44.5 ps slow and
43.9 ps fast.

Two attempts to close the rest of the 35 ps share were tried on the tree of
this placement, neither carried into the layout:

=========================================  ==================  ==================
Trial                                      Slow spread         Fast spread
=========================================  ==================  ==================
passes on one global route, only the       41.2 ps             38.0 ps
changed nets routed again (incremental)
then each leaf driver one size up where    40.0, 41.7, 36.2    39.7, 41.3, 38.7
its group is over 6 ps late, one down
where over 6 ps early, two rounds
=========================================  ==================  ==================

Keeping the route fixed did not help, so the remainder is not the router's
noise between passes but the step and the spread of the delay that one
chain buffer adds (22 ps on average, 6.5 to 53.7 ps). Resizing 374 and then
359 leaf drivers moved the slow spread by 4 ps at most and the fast spread
not at all. The partition share stays open at 44.5 ps on the global route
(signoff/pending).

SRAMs hung again after the matching (top)
=========================================

At the top the tree stage hangs each SRAM behind a BUFx8 before the
clock-tree stage matches the top's registers to the partitions. The matching
then moves the registers 150 to 400 ps later, and on the routed layout of
6ae63f7 the top's SRAMs led the register mean by 150 to 430 ps, most of the
flat skew miss. An earlier trial (e85fc4e) left the SRAM pins on their own
nets without a buffer until after the matching. The four banks' 25 fF pins
then loaded the score combiner's gated net during the matching (1,672 ps of
slew), and it was stopped.

The clock-tree stage now takes each SRAM's buffer out after the matching,
finds the net the SRAM was taken from before the tree (the first net up the
buffer chain that no buffer drives) and hangs the SRAM again by the tree
stage's rule (``release_memory_clocks`` in ``flow/engine/clock_top.tcl``).
The trial ran the clock-tree and global-route stages of the top on the tree
database of 8c0aa9d (built at eight threads) at two threads, with the partition's mean
latency of 6ae63f7 (431 ps slow, 267 ps fast, scaled by the early views'
ratio) and its early views standing in for the routed views. The unchanged
stage ran on the same placement at one thread. Arrivals are late, from a
fresh global route of the stage's database, with each partition counted at
its pin arrival plus the stand-in latency::

    REPORT SRAM u_score_combiner/g_bank\[0\].u_bank/u_macro ...: slow 624.7 (mean -63.0) fast 384.6 (mean -31.8)
    REPORT SRAM u_window_store/g_macro\[0\].u_sram/u_macro ...: slow 642.8 (mean -44.9) fast 390.9 (mean -25.5)
    REPORT flat spread with SRAMs slow: 624.7 to 721.9 (97.2)

===================================  ==================  ==================
Top, global route                    Tree-stage hang     Second hang
===================================  ==================  ==================
SRAMs ahead of the mean, slow       136 to 435 ps       45 to 63 ps
Spread with SRAMs, slow / fast       457.7 / 277.2 ps    97.2 / 67.5 ps
Registers with partition means       56.0 ps             58.0 ps
Stage setup / hold after repair      +5.3 / +10.0 ps     -0.5 / -5.9 ps
SRAM input hold, fast                +59.9 ps            +2.1 ps
Hold cells on SRAM read data         697                 0
===================================  ==================  ==================

The spread over the partition means leaves out the registers' spread inside
each partition, so it is not the flat figure, which needs the routed top.
The SRAM inputs lose most of their hold margin, which the hold repair of the
later stages covers, and the read paths keep over 580 ps of setup slack. The
stage's worst hold after repair is a scan shift path in the score combiner,
and its setup a path in the edit selector; neither passes an SRAM. The
second hang became the flow's; the figures of the routed top will be in its
run record.

