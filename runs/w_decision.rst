==========================
Band width of the aligner
==========================

The band width W of ``ccs_aligner`` is set to 24. Every width from 24 to 32
synthesizes well above the planned 26,000 cells, so the rule that picks the
W nearest to that figure picks the smallest width that the design allows.
The requirements fix four 256x128 macros in each partition's forward store
(26 macros in all). With 16 bits a cell, W = 24 filled only three of them
and the rule gave 26. Since the store keeps a match kind with each score (17
bits a cell, seven cells a macro), W = 24 takes all four (7, 7, 7 and 3) and
the rule gives 24. This record gives the synthesis counts by W and by unit,
before and after the clock gating of the register groups, what limits the
size, and the change to 24.

Setup
=====

Synthesis is OpenROAD-flow-scripts with the settings of the partition's own
configuration and the project's cell exclusions: slang frontend, ``CORNER``
WC, LVT cells, no adder map (so adders take the flow's Kogge-Stone carry
map), ``SYNTH_ARGS`` ``-noabc``, ``SYNTH_HIERARCHICAL`` 1, the ABC speed script at
1,176 ps, and ``DONT_USE_CELLS`` with ``*x1p*``, ``*xp*``, ``SDF*``,
``ICG*``, ``DFFHQx4`` and ``DFFLQx4``. The width was passed as
``VERILOG_TOP_PARAMS`` in a copy of the configuration. Yosys is 0.69.

Cells are the total of the flow's ``synth_stat`` report less the SRAM
macros. Logic cells leave out buffers and ties as well, which is the figure
held against 1.5 times the locked 52,000 (78,000). Slack is from OpenSTA
3.1.0 on the synthesized netlist with the SS LVT libraries and the
partition's functional constraints, ideal clocks and no wires.

Results
=======

==  ==============  =======  ===========  =======  ========
W   RTL             Cells    Logic cells  Flops    Slack ps
==  ==============  =======  ===========  =======  ========
24  before          81,441   76,400       9,453    +73
28  before          93,055   87,420       10,620   +19
32  before          104,242  97,857       12,014   +71
24  after           70,971   66,620       9,477    +217
28  after           80,904   75,969       10,648   +207
32  after           91,352   85,737       12,046   +243
==  ==============  =======  ===========  =======  ========

The same synthesis at W = 24 with other settings:

=========================================  =======  ===========  ========
Setting, W = 24                            Cells    Logic cells  Slack ps
=========================================  =======  ===========  ========
Before, as configured                      81,441   76,400       +73
Before, ``SYNTH_HIERARCHICAL`` 0           70,889   65,228       +174
After gating, as configured                71,688   67,144       +118
After gating, ``SYNTH_HIERARCHICAL`` 0     58,570   54,643       +141
After gating, ``ABC_AREA`` 1               87,613   84,340       +179
=========================================  =======  ===========  ========

The "after gating" rows are the gated RTL without the registered scorer
shift described below, which took a further 524 logic cells off and moved
the worst path.

The flow's hierarchy totals at W = 24 (they include the four SRAM macros)
and the worst endpoints, before and after::

    81445 1.43E+04 ccs_aligner
    70975 1.33E+04 ccs_aligner

    u_candidate_scorer/g_lane[22].u_lane/term_mismatch[14]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L) 1125.20 1052.13   73.07 (MET)
    u_pass_control/slope[9]$_SDFFE_PP0N_/D (DFFHQNx1_ASAP7_75t_L) 1132.44  915.50  216.93 (MET)

By unit at W = 24, as configured:

=====================================  ========  ======  ======  =====
Unit                                   Before    After   Flops   Gates
=====================================  ========  ======  ======  =====
Band pairs, 12                         29,052    23,775  2,484   84
Scorer lanes, 24                       34,583    34,367  3,888   24
Scorer sequencing and final stage      1,896     1,859   211     2
Forward store datapath                 5,238     3,074   1,239   27
Pass control                           3,233     3,121   360     2
Subread buffer                         2,239     2,226   192     5
Tables                                 4,760     2,109   896     112
Pin registers and unit gates           440       440     207     2
=====================================  ========  ======  ======  =====

Where the cells go
==================

The flops decide much of the size. The library's flops have only an
inverted output, and the project bars the one flop with a true output
because it has no scan twin. Yosys maps every flop with an inverter behind
it, and in a hierarchical synthesis ABC cannot fold that inverter into the
logic of the next module. At W = 24 there are 9,477 flops and 9,795
inverters, so about 19,000 cells come before any logic. The flat synthesis
folds about 3,800 of these inverters and optimizes across the pair and lane
boundaries, which is most of the gap between the two settings.

The stock adder map is replaced by the flow's Kogge-Stone carry map, and
every subtraction and comparison of the band update and the scorer goes
through it. The quick count in plain Yosys (ABC speed script, flat) comes
out lower for three reasons: it maps every flop to ``DFFHQx4``, which has a
true output but is barred in the flow, it uses a full-adder map, and it
does not keep the hierarchy. At W = 24 it gives 66,224 cells before the
change and 56,271 after, 2,208 of them buffers. The ABC area script does
not help. It keeps almost every flop's inverter (17,938 of them) and ends
larger than the speed script.

Before the change, each register that holds its value took a multiplexer
per bit, because the flops have no enable. Replacing those multiplexers by
clock gates took 380 cells off each band pair, 2,164 off the forward store
and 2,651 off the tables.

Changes
=======

Every register group that shares a load strobe now has its own
``ccs_clock_gate``, with ``test_mode`` on the gate's test enable. These are
the column register, each cell's row, score and exit in a band pair, the
forward score of each scorer lane, the rows above the band in the scorer,
one gate per strobe for the forward store's stages, the store's port
registers, each table entry, the pass parameters and the slope accumulator,
and the row queue and word register of the subread buffer. A pass start now
clears the whole row of a cell rather than its two flags, which lets the
row gate do without a hold path. The scorer's band shift is registered one
cycle ahead from the same sources in each pair, so the lanes' operand
selects no longer hang on the fanout of the pair's column register. That
path was the worst of the partition (1,007 ps arrival after the gating,
1,052 ps before), and it is 738 ps now.

Two other changes were tried at the unit level and dropped, because they
made the count larger: a 9-bit sum of the match penalties ahead of one
subtraction in the precompute stage (2,452 against 2,321 cells a pair) and
17-bit instead of 18-bit compare widths in the compute stage (2,400).
Leaving the flit fields of the entry delay without reset also made it
larger, because the reset gate had been absorbing the flop's inverter.

Every change keeps the port behaviour cycle for cycle. After each change
the unit bench ran on every pass case and on 72 stress cases at W = 24 and
W = 32, and a trace of ``ctl_done`` and ``scr_*`` in every cycle was
compared with the one before the change, for 237 runs at each width
(active, inactive and a late backward start). All traces matched. At
W = 26, 28 and 30 the regression of 79 cases also passes on the final RTL.

Decision and limits
===================

W = 26. Its synthesis was not counted separately. From the steps below it
lies between the W = 24 and W = 28 figures, about 71,000 logic cells. At W =
24 the partition synthesizes to 66,620 logic cells in the configured
flow, inside the 78,000 that synthesis may hold. At W = 28 it is 75,969,
just inside, and at W = 32 it is 85,737, outside. Each step of 2 in W adds
one band pair and two lanes, about 5,000 cells.

The planned 26,000 cells cannot be reached with this datapath. The lanes
alone take 34,000 cells at W = 24, and the flops with their inverters
19,000. The flat synthesis would bring the count to about 54,600 logic
cells, which is a setting of the flow configuration and is not changed
here.

Not run
=======

Placement, clock tree and hold repair were not run on the new netlist, so
the placed count against the locked 52,000 and the buffers those stages add
are not known. The slack figures have no wires and ideal clocks. No
gate-level simulation, equivalence check, scan shift simulation or
four-state simulation was run, and ``signoff`` was not run. ``ABC_AREA`` 1
was not run on the RTL from before the change. The top-level testbench,
built with Verilator outside sign-off, passes eleven of its twelve runs on
the new RTL (since then all twelve pass, at W = 24 and at W = 26, where the
workload run prints ``FIGURE round_cycles 2319``). ``both_resets`` failed in the same way with the aligner RTL from
before the change (an aborted report expected after the result reset), so
the fault is not in the aligner.

Match kind in the forward store
===============================

The candidate scores now price column j-1 again where an edit changes the
base after it, which needs each forward cell's match kind in the store and a
mask on every lane's terms (specification, Candidate scores). Synthesized
as above at the slow corner (partition netlists of the working tree, before
the commit that changed W):

=======================  ==========  ===========  ===========  ========
RTL                      Cell area   Cells        Logic cells  Slack ps
=======================  ==========  ===========  ===========  ========
6ae63f7, W = 26          15,310 um2  75,818       70,957       +158
match kind, W = 26       16,419 um2  not counted  not counted  not run
match kind, W = 24       15,600 um2  78,685       73,573       +198
=======================  ==========  ===========  ===========  ========

Cell area includes the 5,979 um2 of macros. Cells and logic cells are
sign-off's ``size`` figures, held against 78,000. Slack is OpenSTA on the
synthesized netlist with ideal clocks, the worst path in the pass control
for both netlists with the match kind.

At W = 26 the logic grew 12%, so the partition's outline, sized for 54% on
the final layout with the floorplan's growth allowance of 12%, would have
come to about 30,200 um2 against the locked 28,800, and the logic cells to
about 78,800. At W = 24, with the allowance set to 8% from the 7% that the
final layout of 6ae63f7 grew, the floorplan sizes the outline at 170.424 by
164.160 um (27,977 um2). At
W = 26 the lanes take 198 um2 each against 172, the band pairs 261 against
238, and the rest of the scorer, mostly its final stage, 406 against 222.
