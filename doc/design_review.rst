=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases came from a later
reading. Each row gives the failing case, its severity, the fix and the test
or run that covers it. A row whose test does not exist yet says so.

First review
============

===  ==================================================================  ========  ==========================================================  ==================================================
#    Failing case                                                        Severity  Fix                                                         Covered by
===  ==================================================================  ========  ==========================================================  ==================================================
1    One broadcast shift schedule for a slot with subreads of 240 and    serious   Shift opportunities at the slot's largest rate, each        bench run ``slope``; combiner position check
     272 against T = 256 leaves one path 16 diagonals off centre, and              partition takes them by its own slope and holds
     per-partition shifts put the partitions out of step.                          otherwise; scores carry their position.
2    A 256-base draft with one net insertion gives T = 257, and column   serious   Insertions admitted only while the length stays at or       bench run ``growth``; model test of the cap
     256 overwrites column 0 in the store and the banks.                           below 256, lowest gains dropped first; capped flag.
3    Draft GAAT for GAT gives equal gains at both A's: a strict rule     serious   Choose j when gain(j) > gain(j+1) and gain(j) >=            model test ``homopolymer``; bench run ``slope``
     picks neither, a loose one deletes both.                                      gain(j-1).
4    Building each edited column for nine candidates in three cycles     serious   Shared per-cell terms, one select per cell and a            partition synthesis at W = 26: the scorer is
     needs about 25,000 cells for the scorer alone.                                band-wide maximum per candidate.                            38,014 of 76,314 cells (specification, Size)
5    One stored value per cell cannot serve a three-state model          serious   One score per cell, three moves with context-dependent      model against RTL on every bench run
     (M = -100, D = -90 keeps only -90).                                           transition terms.
6    The plan's cycle budget had no margin and grew with W.              serious   Shift cycles counted; the backward pass at two cycles a     bench run ``workload``, FIGURE round_cycles
                                                                                   column (see the second review).
7    A core reset with the store full and the read assembler's pool at   serious   The engine owns the credit count and grants eight           bench run ``core_reset`` with credit accounting
     zero returns no credit ever.                                                  credits after release; the read assembler clears its
                                                                                   count under ``core_rst_n``.
8    A one-domain reset makes a Gray pointer jump (5 to 0 changes three  serious   The result FIFO is cleared only by the result reset, on     bench runs ``res_reset`` and ``both_resets``
     bits) and the far side pops stale beats.                                      both sides, with the far side held in reset until the
                                                                                   near side's pointer is stable; the core reset leaves
                                                                                   the FIFO alone.
9    A configuration packet behind a 24-pass window rewrites the tables  serious   The packet waits in the input buffer, with credits          bench run ``config``
     in mid-window.                                                                holding off the link, until the window ahead is done.
10   24 subreads of 340 bases need 526 lines of 512 and deadlock the     serious   T and L at most 256 (402 lines at most); a header beyond    bench run ``errors``
     link.                                                                         the limits is drained by its line count and rejected.
11   55 ps of derated SRAM hold on about 600 inputs a partition and      serious   SRAM clock pins hung on the register tree one stage         SRAM clocks fed one stage early by their own
     1,300 at the top would add thousands of delay cells.                          early.                                                      buffers; hold repair at the SRAM inputs in the
                                                                                                                                               runs (runs/clock_tree.rst)
12   At the round limit the last round's sums refer to the template      minor     The last round's edits are not applied at the limit.        bench run ``limit``
     before its edits, so qualities after an indel are shifted.
13   Four chains of 1,280 flops a partition are too long.                minor     Eight chains a partition, each a chain of the top.          own check scan_ccs_aligner and scan_ccs_engine:
                                                                                                                                               a shift through all 8 and 40 chains
14   At W = 40 twelve-bit offsets do not fit one 128-bit macro.          minor     Superseded: plain 16-bit scores, W at most 32 (second       synthesis at W = 24 and 32 in the W record
                                                                                   review), and since row 64 a match-kind bit with each
                                                                                   score, seven cells a macro, W at most 28.
15   A skew split of 40 + 40 + 20 ps leaves nothing for the partition's  minor     35 ps in a partition, 35 at the top, 15 between the         own check flat_skew (doc/checks.rst)
     insertion delay tracking differently between corners.                         partition pins, 15 for corner tracking.
16   The plan's 54% and sign-off's figure count different areas.         minor     Utilization is standard-cell area over the core less the    floorplan target script in CI
                                                                                   macros, measured by the project's script.
===  ==================================================================  ========  ==========================================================  ==================================================

Second review
=============

===  ==================================================================  ========  ==========================================================  ==================================================
#    Failing case                                                        Severity  Fix                                                         Covered by
===  ==================================================================  ========  ==========================================================  ==================================================
17   Template ACG, five passes read ACG and three read AG, every         serious   Delete-entry terms priced separately: the maximum of        model test ``delete_entry``; bench run ``workload``
     mismatch, insertion and deletion costs 100. With match and                    Fd + X per position, with the delete transition of the
     mismatch terms only, deleting C gains +100 and a correct base is              edited context added before the final compare. Five
     removed.                                                                      trees over two cycles.
18   A run of ten missing bases with an insert penalty of 450 stores     serious   Plain 16-bit scores in the forward store; W at most 32,     model test of the cap; bench run ``growth``
     the true path at 4,095 below the reference, so the insertion's                and at most 28 since the match-kind bit of row 64.
     gain reads 45 per pass instead of 450.
19   After a core reset in mid-packet, the rest of the packet is         serious   The interface requires the first flit after a core reset    bench run ``core_reset`` (reset within a packet)
     decoded as a header.                                                          to be a header; the read assembler drops the rest of the
                                                                                   interrupted packet.
20   A result reset while window A's last beats wait behind a low        serious   At most one window between the packer and the pins; on a    bench run ``res_reset``
     ``cns_tready`` loses A without a report.                                      result reset every window whose last beat was not
                                                                                   accepted is reported aborted.
21   An asynchronous reset edge reaches synchronous-reset flops of the   serious   Each reset is synchronised on assertion as well as          bench run ``both_resets`` (phase sweep); crossings
     running domain inside their setup window, and a false beat leaves.            release, so every flop of a domain enters reset on the      check
                                                                                   same edge; the minimum reset length covers both domains.
22   The backward wavefront starts at cell W-1, which finishes the       serious   The backward pass runs at two cycles a column with five     bench run ``workload``, FIGURE round_cycles
     forward pass last, so its fill cannot hide in the forward drain                maximum trees; the budget is about 2,280 cycles.
     and a round at three cycles a column comes to about 2,770.
23   Both resets overlap while a window's output is at the pins. Each    serious   Overlapping resets restart the engine as at power-up, with  bench run ``both_resets``
     reset's report needs state that the other reset clears, and                   no aborted report; the interface says so.
     keeping it across both leaves it unknown at power-up.
===  ==================================================================  ========  ==========================================================  ==================================================

Findings from the flow
======================

Rows up to 40 name the top's post-route stage and its hold fix by their
former names, ECO and closing ECO; in this block ECO now means the floorplan
change alone.

===  ==================================================================  ========  ==========================================================  ==================================================
#    Failing case                                                        Severity  Fix                                                         Covered by
===  ==================================================================  ========  ==========================================================  ==================================================
24   Group gates cascaded on the band and scorer unit gates made each    serious   Group gates on the core clock with the unit enable ANDed    equivalence proof (runs/gating_equivalence.rst);
     branch pass two gates and two subtrees, with 450 to 500 ps of                 in, so that no gate is clocked by another.                  tree runs in runs/clock_tree.rst and runs/runs.rst
     insertion, 100 ps of spread and 10,666 hold buffers.
25   Chains stitched by location before the tree cross between clock     serious   After the tree each chain is walked again with the flops    clock-tree stage of both levels; own scan shift
     branches at nearly every flop, and 7,088 of 9,260 hold buffers                of one leaf clock net together.                             check on the final netlists
     sat at SI pins.
26   Every memory stood 0.036 um off the M4 tracks that its pins need,   serious   Memories stand on multiples of 0.048 um.                    floorplan target check (fails on the old
     and detailed routing could not reach three pins.                                                                                          placement, 5 of 5 memories)
27   Forward-store stage gates drive flops up to 72 um from their leaf   minor     Leaf nets reaching over 45 um are split in two after the    sign-off clocks check (open: the split on the
     buffer, and the partition's clock-pin slew reaches 70 to 76 ps                tree; the split stops if a sink pin is not found.           rebuilt layout found almost none of its pins)
     against 60 ps at the typical corner.
28   At the top, the edit selector's gated branch reached its registers  serious   Buffers ahead of every gate whose registers arrive over     top clock-tree stage log; sign-off slack check of
     69 ps before the mean while its data come from the late score                 30 ps early, timed after each (runs/clock_tree.rst).        the top
     combiner, and the first top layout missed setup there by 19 ps.
29   The top's first drop analysis read 4.9% on VDD and 4.1% on VSS      serious   M8 and M9 straps of 1.8 um every 10 um for each rail, M7    sign-off ir check of the top
     against 2.2%, worst inside the south partitions: M8 and M9 (1.6 um            twice as dense over the partitions, and each bump centred
     straps 25 um apart) are thin, and a partition's M6 straps are fed             between two M9 straps of its rail (doc/plan.rst, power
     only where M7 crosses them.                                                   grid).
30   Flat timing read hold inside the partitions 14.5 ps worse than the  serious   The partition's repairs keep 25 ps of hold in hand instead  own check flat_timing; sign-off slack check of the
     partition alone (-14.3 ps at 304 endpoints), and the routed                   of 10.                                                      partition
     partition read 10 ps less than its flow.
31   Sign-off read slew on long top nets 15% above the flow's reading    minor     The top's repair_design keeps 20% of slew and capacitance   sign-off electrical check of the top
     (369 ps against 320 ps at 21 pins).                                           in hand at global route and in the ECO.
32   Synthesis widened the edit selector's stage arrays into one word    serious   The top's canonicalization maps register arrays to flops    sign-off rtl check of the top
     and merged the per-partition copies of the registers at the                   word by word, splits every flop into bits and marks each    (runs/rtl_check_engine.rst)
     partitions' pins into one flop, so that the rtl check found no                keep, so that no copy is merged. The third top layout
     partner for 527 of the RTL's registers, and one flop drove all                (764aa9e) is the first built with it; its rtl check
     four partitions.                                                              passes.
33   At the top, leaf clock nets route on M2 and M3 (about 40 ohm/um)    serious   The top's clock-tree stage judges the clock on a global     top clock-tree stage log (runs/clock_tree.rst);
     while the tree is priced on M5 (19 ohm/um): the edit selector's               route: leaves reaching over 35 um are split by two-means    sign-off clocks and slack checks of the top
     leaf flops saw 232 ps of clock slew against 60 ps, and the score              clustering away from block clock pins, a gated branch more
     combiner's branch, put behind 18 delay buffers by the tree                    than 25 ps late loses delay buffers above its gate, one
     builder, reached its registers up to 134 ps after the mean.                   more than 30 ps early gains buffers ahead of it.
34   A top scan chain began on a late score-combiner flop, 89 ps from    serious   Each top chain's first and last flop is moved to within 20  top clock-tree stage log; sign-off clocks check
     the mean arrival, and port skew failed at that register.                      ps of the mean arrival where the chain has such a flop.     (port skew)
35   A top chain ended on the result FIFO's write-reset synchronizer:    serious   A first stage is any flop with a foreign startpoint whose   top scan stage (stopped on the old rule: 23 of
     its data have several startpoints (the test-mode reset bypass),               only load is another flop of its own clock; that flop       5,471 flops) and clock-tree stage (stops on a
     which the single-startpoint rule of the chain order missed. The               follows it in its chain. The top's scan stage stops unless  chain that ends on a first stage); sign-off
     wider rule then took 23 kept, unread flops whose only load is                 each scan flop is in exactly one chain.                     crossings and structure checks
     themselves for their own second stage, and the chain order left
     them out of every chain (structure check: 23 undriven SI pins).
36   The upper score banks' lowest read-data pins stood 0.06 um above    minor     The lower pair stands 8 M4 pitches (0.384 um) lower.        top route stage (no marker after the change);
     the abutted lower banks' edge, and two M4 spacing markers remained                                                                        sign-off routing check of the top
     after every top route.
37   The score combiner's gated-clock trunk drives 15 leaf buffers over  serious   The top's clock-tree stage cuts any clock net whose loads   top clock-tree stage log (runs/clock_tree.rst,
     67 x 72 um through about 250 um of M4 and M5; its loads read 322              read over 150 ps on its global route into two halves, each  trunk relief); sign-off electrical, clocks and
     to 340 ps of slew at sign-off (limit 320 ps), and 415 to 518 ps at            behind a buffer (up to three rounds); the ECO gives the     slack checks of the top
     global route on a later layout, where the skew it made across the             far half of a clock net over 280 ps on the extracted route
     combiner (235 ps at the fast corner) left 66 ps hold misses on                a buffer of its own. Nets with a block's clock pin are
     scan paths.                                                                   listed and left alone.
38   The top ECO's hold repair put five buffers on the long wire from    serious   Changed nets take placement estimates while the rest keep   top ECO log (hold buffers 916 to 813, closing
     lnk_data[3] and took setup there to -21.5 ps at sign-off: the                 the extracted parasitics, and setup is repaired once more   setup +30.8 ps); sign-off slack check of the top
     resizer timed every net it made or changed with no wire (no                   after hold.                                                 (setup +39.1 ps, hold +0.26 ps)
     parasitics source after the routed parasitics were read).
39   The top was routed on the partition's early abstract; the routed    serious   The ECO turns what the routed abstract obstructs beyond     sign-off lvs check of the top (one short before
     partition obstructs 0.45 um more along its top edge on M1 to M6,              the master into routing obstructions of the top and routes  the change); ECO log (obstructions and the nets on
     and a top M2 wire there shorts to u_aligner2's metal. The database            the nets on them again. The route stage itself still runs   them)
     keeps the early master even when the routed LEF is read, so                   on the early abstract.
     neither the ECO's router nor the routing check saw it.
40   The top ECO routes again the nets of every cell within 1 um of a    serious   A closing ECO stage times the ECO's extracted route and     closing ECO log (hold -1.29 to +10.17 ps);
     changed one (so that no pin loses its access point), but times                puts delay cells straight ahead of each hold endpoint       recorded sign-off of the top (8b02c7a: slack
     those nets on their old routes. A path from u_aligner2 to the                 below 10 ps, with every other cell locked and only those    passes, hold +10.2 ps, SIGNOFF PASS)
     score combiner, untouched by the repair, came out of the route 19             endpoints' nets routed again (7 buffers on 4 endpoints).
     ps faster (hold7695's load 17.2 to 13.8 fF) and missed hold by 1.3
     ps.
41   The top's tree drives each partition clock pin from a level-one     serious   Fixed in the present top clock tree: a BUFx16f beside each  sign-off clocks of cf05781 (clock-pin slew 48.5
     buffer through a long wire: 108 to 350 ps of slew at the pins                 partition clock pin, fed through repeaters from a buffer    ps); own flat_skew (88.1 ps slow) and flat_timing
     (slow corner, final layout, the flow's extraction; u_aligner3's               at the clock port (flow/engine/clock_partition.tcl), and    (hold +8.2 ps) on cf05781
     wire alone 87 ps). The partition's views are written with an ideal            the partition's views are written with that buffer's edge.
     clock edge, and the partition's flops clock up to 36 ps later with
     345 ps at its pin, so the top reads the partitions' insertion
     early, and flat timing differs from the top's.
42   Nothing interlocks the edit selector's template pushes against the  minor     Not changed (RTL frozen). Found while answering the         assertion ``ring_one_direction`` in every bench
     next forward pass turning the same ring; it is safe by fixed                  mutation check's ring survivors.                            run (make own-assertions), which passes
     latency alone (at least 5 cycles apart in all twelve bench runs,
     by a simulation monitor). A later stage added to the selector, or
     an earlier pass start, could corrupt the template silently.
===  ==================================================================  ========  ==========================================================  ==================================================


Review of the clock plan
========================

The clock plan (specification, Clock trees) was read by a reviewer who had
no part in it, with the requirements, the floorplan and the flow's clock
scripts, and who worked cases through it on the partition's rebuilt global
route and the top's clock-tree stage.

===  ==================================================================  ========  ==========================================================  ==================================================
#    Failing case                                                        Severity  Fix                                                         Covered by
===  ==================================================================  ========  ==========================================================  ==================================================
43   Partition: the matching reaches 44.0 ps of register spread on the   serious   Not met. Next: match on one fixed global route, re-timing   partition grt log; runs/clock_tree.rst; sign-off's
     global route (36.6 ps fast) against the 35 ps share, since each               only the chain nets, with a finer step, and measure the     clock_skew figure of the partition
     fresh global route moves leaf groups by about a step (one pass of             share on the routed extraction with an own check at both
     11 buffers widened the spread from 44.8 to 59.4 ps), and the route            corners.
     to extraction offset ranges over 27.7 ps across leaf groups.
44   Top: the four partition pins hang on trunks of different length     serious   Pin arrivals reported at both corners in the clock-tree     top clock-tree stage log (report_block_arrivals);
     (three repeaters to u_aligner0/1, one to u_aligner2/3). Wire delay            and global-route stages. Next: equal stage counts and wire  on the routed top, sign-off's port skew 17.4 ps
     does not scale with the corner while buffer delay does, so pins               lengths for all four trunks, with a layer rule for the      and flat core_clk skew 88.1 ps (slow), 79.8 ps
     matched with buffer chains at the slow corner part again at the               trunks.                                                     (fast) of cf05781
     fast corner; each pin is one group, rounded to a 22 ps step.
45   SRAM lead: on the partition's global route the forward-store SRAMs  serious   At the top the clock-tree stage takes each SRAM's buffer    partition grt log (hold +12.7 ps); top: trial of
     lead the mean register by 24 to 31 ps (slow), not 60, since their             out after the matching and hangs the SRAM again by the      the second hang on a global route
     source net is picked on placement estimates; at the top the SRAMs             same rule; left without a buffer until then, as first       (runs/clock_tree.rst), SRAMs 45 to 63 ps ahead of
     were hung in the tree stage, before the latencies are matched, so             tried, their wires put 1,672 ps of slew on the score        the register mean (slow); own flat_skew on the
     the lead could grow or turn negative.                                         combiner's gated net. Partition: hold at the SRAM inputs    routed floorplan ECO of 6ae63f7 with it (2c4cb0d):
                                                                                   is met by the repair (delay cells); the lead stays short    169.9 ps slow with the SRAMs, 140.1 over
                                                                                   of the plan.                                                registers, the earliest pin a window-store SRAM at
                                                                                                                                               565.4 ps; before it 517.7 ps
46   5% OCV on the non-common clock path between a top register and a    serious   The trunk is not shared further. The cost is carried by     own flat_timing on the top of cf05781, with the 5%
     partition register (trunk, chains and the partition's latency,                margin: the top is closed with these derates, its hold-fix  derates over whole paths across the boundary:
     about 580 ps slow) costs about 58 ps of setup and 39 ps of hold on            stage repairs the boundary paths as flat timing sees them   setup +25.0 ps, hold +8.2 ps
     every boundary path; no budget names it.                                      (row 55), and flat timing of both levels is an own check.
47   The plan timed the partition with a 60 ps clock edge while a        minor     The partition alone keeps the BUFx2 driver model on every   early sign-off of the partition (sdc FAIL on the
     BUFx16f beside the pin gives 10 to 25 ps; the views then read the             input; each view is written with the BUFx16f's edge at its  transition, 1e3786b); views of the rebuilt
     partition about 6 ps late (3 ps fast), and one input transition               own corner (27, 16 and 21 ps from the kit's Liberty).       partition
     served every corner. Sign-off's sdc check also needs a driving
     cell on every input, the clock too, and failed on the transition
     alone.
48   The top's matching mixes global-route arrivals at the top with the  serious   Not fixed. Next: time both sides on the same kind of        not yet
     partition's latency from its routed extraction, which reads 44.7              parasitics, or correct by the top's own measured offset,
     ps earlier than a global route of the same tree.                              and judge with flat skew after the top route.
49   The plan counts clock-gate clock pins in the 35 ps share, but no    minor     The share is defined on registers; gating setup and hold    partition grt database (gating checks); sign-off
     check counts them: gate pins arrive 180 to 361 ps against                     are timed by sign-off at both corners (+85.6 ps and +67.1   slack check
     registers at 391 to 435 ps, and enable setup at a gate is checked             ps on the global route).
     against that early clock (worst +85.6 ps).
50   The 15 ps hold margin leaves out the clock's own change from        minor     Margin kept at 15 ps for this layout; the routed partition  partition sign-off slack check of this layout
     global route to extraction (27.7 ps range across leaf groups), and            and its sign-off show the outcome.
     its 5 ps for flat timing rests on no measurement.
51   Chains are stitched by leaf net and distance, not by arrival:       minor     Hold repair covers the shift paths in both modes; the       sign-off slack check, shift mode
     about 40 group changes per chain are plain wires across up to 36.6            plan's sentence is corrected when the order changes.
     ps of fast-corner spread.
52   The 833 ps bound on the FIFO's Gray pointer crossings allows two    serious   Paths into core_clk are bounded at 416 ps (half a res_clk   global route of the top of 64ba440 (flow timer):
     bits of consecutive res_clk steps to arrive out of order at                   period, without clock latency), so the two read-pointer     the read pointer's two bits reach their
     core_clk, since res_clk's period with its 25 ps uncertainty is 808            bits arrive at most 416 ps plus the res_clk skew apart;     synchronizer after 108.3 and 114.4 ps, 270 ps
     ps.                                                                           paths into res_clk keep 833 ps, since the write pointer     inside the bound; sign-off's slack check of the
                                                                                   steps at most once a core_clk period (1,176 ps).            top has not yet run with it
53   The port budgets' reference is defined three ways: mean register    minor     Specification and integration notes now give one            documents only; no run
     arrival (specification), mean arrival at the port registers                   definition, the mean over the level's own flops (SRAMs
     (integration notes), flat mean of all flops (flat check).                     and, at the top, the partitions left out) that sign-off's
                                                                                   SDC helper takes. The flat check reads the same SDC on the
                                                                                   flat netlist, where that mean takes in the partitions'
                                                                                   flops; its description says so. Next: reference the flat
                                                                                   port paths to the top's own registers.
54   The integration notes give the chip no insertion delay for either   minor     Both clocks' insertion delay at each corner is in the       sign-off clocks of cf05781 (mean arrival core_clk
     clock (about 580 ps slow and 385 ps fast at the top after                     integration notes (Clocks and resets), from the sign-off    579.4 / 435.9 / 352.8 ps, res_clk 97.0 / 71.7 /
     matching, estimates).                                                         of the routed top.                                          57.4 ps)
55   The partition's fast timing view runs late for hold: its arc from   serious   The top's hold-fix stage derates the partitions' delays     own check flat_timing on the top's final layout;
     core_clk to scr_score[29] is 298 ps at 3 fF, which the top derates            early by 0.86 in place of 0.95 (26.8 ps off a 298 ps arc),  the hold-fix stage's log (partition derate); probe
     by 0.95 to 283.0 ps, where flat timing of both netlists reads                 so that it repairs these paths to its 10 ps margin as flat  run of the views in the runs table
     260.2 ps for the same path. On the layout of 938facd flat hold                timing sees them; the views and the SDC stay as they are.
     read -3.2 ps at u_aligner1/scr_score[29] to                                   Cause (scripts/probe_view_arcs.tcl on the partition of
     u_score_combiner/score[109] where sign-off read +19.3 ps, and 19.1            9816fbb, fast corner, one corner loaded):
     to 23.5 ps more on each of the 186 partition outputs under 30 ps.             write_timing_model writes one arc a pin, above even the
                                                                                   late path. At the view's 10 fF the arc to scr_score[29]
                                                                                   reads about 307 ps, the partition's own late path 294.8 ps
                                                                                   and its early path 285.1 ps (no derate, 16 ps clock edge).
                                                                                   The SDC's derates leave the view unchanged (the same file
                                                                                   with and without them), and the clock edge moves it 8 ps
                                                                                   from 0 to 60 ps. A Liberty view with one arc carries no
                                                                                   early figure, so hold at the top reads about 22 ps late at
                                                                                   the fast corner. Not fixed in the views.
56   The top's post-route stage leaves crowded nets near the slew        minor     The hold-fix stage splits such nets before its per-pin      hold-fix log of cf05781 (no slew violator); sign-
     limit: u_template_sequencer/net5033 (134 loads within about 15 um,            slew mend (16 or more pins over 250 ps: a BUFx6f for about  off electrical of cf05781 and 3172038
     BUFx10) had 67 loads over 250 ps and its far pins at 315 ps, and              every 40 loads; three nets, 10 buffers). Not yet fixed at
     two score-combiner nets 306 and 292 ps. A hold-fix route that                 its cause in the post-route stage's repair.
     moved their wires, even kept whole, put the far pins at 343 and
     360 ps against the kit's 320 ps.
57   A rebuild of the top does not repeat its layout. In the release     minor     Not fixed. The release run's top closed on its own (setup   release run record (runs/release.rst); sign-off
     run of 1798ba0 the top's global placement, on identical input                 +40.1, hold +15.9 ps; flat core_clk skew 98.7 ps against    and own checks of the release run
     files and the same thread count, first differed at iteration 230              100, where cf05781 had 88.1), so a rebuild gives a layout
     (HPWL 455,085.0 against 455,084.6 um), and every later stage of               of the same quality with less margin on flat skew. The
     the top made a new layout; the partition repeated bit for bit.                figures of release 1.0 are that run's.
58   Gains were measured from the sum of sub(t[j]), which leaves out     serious   Each pass's score F(L, T) rides on its group-1 beats; the   model tests ``settled_draft``,
     the paths that insert in column j and lies below the template's               combiner sums it into a tenth field of the bank word, and   ``applied_edits_raise_the_score`` and
     score. A positive gain could lower the score, and windows                     the selector measures gains and qualities from that sum.    ``applied_edits_raise_the_score_under_context_free_tables``;
     alternated between two templates until the round limit (draft                 The second cause, candidate sums that keep column j-1 in    bench run ``limit`` (windows 7102 and 7103)
     GCTTGACCTGACGTGATA: ins(C) at 1 gained 8 and lowered the score by             its old context, is row 64.
     29, then its deletion gained 29).
59   A subread longer than about 2T + 1, legal once deletions have       serious   Backward flits take a longer tap of the entry delay, W +    unit bench case pass_steep (make unit-aligner,
     shortened the template (T = 82 cut to 57 in one round, a pass of              13 cycles against W/2 + 11 forward. The steepest passes     with ``srl_`` writes every other cycle and two of
     164 bases), made the backward pass start with up to W rows to load            (all W rows to load) passed at W + 10 and failed at W + 8   three); bench run slope, third window
     while the entry delay covered W/2 + 2; the first column entered               on the unit bench. Backward passes take 15 cycles more.
     the band with rows still loading and every score of the pass came
     out at the floor.
60   Reset pins that overlap for about one core_clk period: one domain   serious   Both resets are decided once, in core_clk. The packer       bench run both_resets (48 overlaps of 0.1 to 3.55
     saw an overlap and the other two separate resets, so the                      holds a restart flag while both are low, which crosses to   ns in both orders); RTL assertion
     acceptance and written toggles ended unequal and no beat left                 res_clk and clears the acceptance toggle there while the    restart_toggles_equal (make own-assertions)
     again, or a window delivered in full was reported as aborted.                 written toggle copies it, so the two end equal.
61   A result reset in the last cycles before a window's header reached  serious   The cancel clears the selector's pipeline only in the       bench run res_reset (each of the 61 cycles before
     the pins, or in a selection round: the selector cleared its whole             quality walk, and the packer marks a window open when it    a header; selection rounds every 7th cycle);
     pipeline and dropped positions, so the scheduler waited for good;             takes its descriptor.                                       result_sweep in make own-assertions (selection
     a descriptor taken just before the reset was lost without a                                                                               rounds one cycle at a time)
     report.
62   Credits of flits that the input buffer holds come back later than   minor     Not changed. The interface lists every hold (Credits), and  bench run config: eight windows back to back at
     three edges, and the decoder holds the buffer for one cycle after             the integration notes give the read assembler's four-cycle  full rate, each of 176 credits on the edge that
     the last header flit of every window, so at full rate each header             need and say that it holds only for a flit that finds the   the interface gives (2 edges after acceptance, one
     delays the credits behind it by one more edge (read from the RTL,             input buffer empty and not held. At full rate behind        more behind each header); passes, and fails on a
     not simulated).                                                               window headers the credits come back later, up to 8 edges   decoder copy without the header hold
                                                                                   after acceptance once the credits run short.
63   The flat skew check skipped every SRAM clock pin, which the tree    serious   The check counts every sequential clock pin, SRAMs          own check flat_skew on the routed top of 6ae63f7
     hangs about 60 ps ahead of the mean register on purpose, so its               included, names the pins at both extremes, gives the        and on its floorplan ECO of 2c4cb0d (bad input
     figure (98.7 ps on release 1.0) covered registers only while the              registers-only spread beside it and logs each SRAM's and    flat_skew_top_memory_early);
     budget counts every sequential clock pin of the domain.                       each partition's arrivals. The budget is missed: the        runs/signoff_engine.rst
                                                                                   routed top of 6ae63f7 spread 517.7 ps (slow) with the
                                                                                   SRAMs and 138.0 ps over registers; with the SRAMs hung
                                                                                   again after the matching (row 45), its routed floorplan
                                                                                   ECO spreads 169.9 and 140.1 ps. Not fixed in the trees
                                                                                   (rows 45 and 48, pending own:ccs_engine:flat_skew).
64   A candidate entered the edited column from forward column j-1 as    serious   Where the edit puts n other than t[j] after t[j-1] (j >     model tests
     computed with the old t[j] after it, so column j-1 kept its old               1), only forward cells of the match kind count in column    ``candidate_scores_equal_realignment_against_each_edit``,
     context. Draft CAACTAAGAGGCCTGGA against itself five times,                   j-1, and their match move is priced again by P(n) after     ``candidate_scores_are_scores_of_the_edited_template``,
     CAGAAAAACAGGCTGCGA, CAACACTAAGAGTGCCTGGA and CAAACTAAAGGCCTGGCA               the band-wide maximum. The forward store keeps a            ``edit_that_changes_the_context_before_it_is_priced_in_that_context``
     (branch 10, stick 15, delete 12, ex 30, ei 10): every single edit             match-kind bit per cell (17-bit fields, seven cells a       and ``applied_edits_raise_the_score``; bench run
     lowers S = -279, but ins(A) ahead of position 4 summed to -276                macro, 28 at most), each lane masks its base terms and its  ``limit`` (windows 7104 and 7105); unit bench pass
     against its real -281, and the window inserted and deleted that A             delete term by it, and the final stage adds P(n). sub(b)    cases
     in turn until its round limit.                                                at j = T takes 4 b + b, and a deletion at T makes t[T-1]
                                                                                   the last base. Paths that delete or insert in column j-1
                                                                                   are left out, so such candidates lie below the edit's real
                                                                                   score and some qualities rise.
65   Row 64's deletion drops the passes that hold the deleted base,      serious   Fixed. A deletion at j > 1 also counts the paths that       model tests
     since against the edit they insert it in column j-1. Template ACG             leave a match-kind cell of column j-1 by one insertion,     ``deletion_is_taken_against_a_minority_that_holds_the_base``
     with five passes AG and three ACG (flat penalties of 100):                    priced in the context 4 t[j-1] + n, and then skip the       (now an ordinary test), the two held-base windows
     deleting the C really gains 200, its candidate says -100, and ACG             edited column (specification, Candidate scores). Each       and the realignment test with the new term (68
     stays. A 30-base draft with an extra A (CATC A GTAA) kept it with             scorer lane folds that term into a branch and a stick       deletions decided by it, 15 at j = T), all failing
     5 of 8 passes without it under the default tables. With three                 maximum, and the final stage adds P(n) and the branch or    on the model before the mend; unit-bench pass case
     passes that lack a base instead, its quality reads 62 where the               stick penalty and takes the best of the three deletion      ``pass_held``; top bench ``limit`` windows 7108
     deletion's real margin gives 25.                                              sums. At j = T the first backward column carries t[T-1] to  and 7109
                                                                                   the lanes. The partition synthesizes to 80,123 logic cells
                                                                                   against the size check's bar of 78,000, which stays open
                                                                                   (signoff/pending, runs/deletion_area.rst), and its outline
                                                                                   estimate is 30,128 um2 against 31,000.
66   Two edits of one round a few bases apart can serve the same         moderate  Fixed. A round that scores a template made by two or more   model tests
     passes: each raises S alone, both lower it. Window 9077 (wide                 edits compares its S with the round before. If it is not    ``rounds_raise_the_score_when_two_edits_serve_the_same_passes``
     tables, T = 73, 12 passes): ins C at 1 (+10 alone) and ins A at 5             greater, that template is dropped and the template before   (now an ordinary test) and the two-deletion window
     (+2 alone) change S by -142 together, and the window swings                   takes only that round's best single edit, and the round     at limits 2 and 15; top bench ``limit`` windows
     between two templates until round 15, at W = 24 and at W = 26.                before the limit applies only its own best single edit, so  7106 and 7107 (13 of 16 items on the RTL before
                                                                                   the limit round never has a template to drop                the mend, 16 of 16 after); round figure 2,594
                                                                                   (specification, Sums, selection and rounds). The edit       cycles on ac5f051
                                                                                   selector keeps the last kept round's S, length and best
                                                                                   single edit and decides on the round's first word. The
                                                                                   single-edit walk costs about 280 cycles at T = 256, and a
                                                                                   window that reaches a low round limit polishes less, since
                                                                                   its round before the limit applies one edit.
67   Row 64's documents and cases: the legal band width still read 24    minor     Band width 24 to 28; stage table for seven cells; kind      make unit-aligner (pass_context); specification
     to 32 (the store now holds 28 cells), the store's stage table had             defined on the candidates, free at the floor; 290 gates at
     the eight-cell rows, the match kind was defined on terms rather               W = 24; pass case ``pass_context`` (T = 64, L = 72, span
     than candidates, the clock-gating table missed the new gates, and             10, match penalties 0 to 255 by context), where a stale
     no pass case of the unit bench had context-dependent match                    t[j-1] changes 14 positions, 6 of them next to a shift.
     penalties next to a band shift, so a stale t[j-1] in the final
     stage changed no score there.
===  ==================================================================  ========  ==========================================================  ==================================================
