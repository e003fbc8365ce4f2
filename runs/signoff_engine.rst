=================
Top sign-off run
=================

Current RTL (layout of 6ae63f7): SIGNOFF PASS
==============================================

The top was built from the synthesis of 6ae63f7 on the partition signed off
at the same commit (``runs/signoff_aligner.rst``): global route -4.2 ps
setup and +8.9 ps hold, post-route stage +12.4 / +15.8 ps by the flow's
timer, hold-fix stage 116 buffers. The first ``make signoff-engine
SIGNOFF_FLAGS=--record`` failed only its drop check::

    error drop/VDD: power.sources: ['M9', 368.08, 173.0] lies on no wire of VDD

The partition of 6ae63f7 is 1.7 um narrower than release 1.0's, so the
notch starts 3.5 um further west, and the two VDD bumps at x = 368 um now
overhang it. The feed points had been written once from release 1.0's
grid. ``make power-sources`` now writes them from the present grid and stops
a top sign-off whose configurations hold other points (it failed on the old
copies with 16 points off the grid). The second run, on 2acb6a4, ended::

    SIGNOFF PASS ccs_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

===========================  ==============================================
Figure                       Value
===========================  ==============================================
Setup slack, func            +11.1 ps slow (``u_edit_selector/mode[1]`` to
                             ``stage1_best[3][6]``), +201.1 ps typical
Hold slack, func             +22.5 ps slow, +15.8 ps fast
Output budgets               setup +51.0 ps, hold +131.4 ps (slow)
Clock                        slew 43.9 ps (typical), port skew 36.6 ps
                             (core_clk, slow), register skew 71.3 ps,
                             mean arrival 603 / 453 / 366 ps (slow,
                             typical, fast)
IR drop, power               1.49% VDD, 1.94% VSS (limit 2.2%), 265.2 mW
                             on the workload (typical)
Die, cells                   189,463 um2 (551.664 x 343.440 um), 34,864
                             logic cells (38,032 synthesized)
Wire, DRC, LVS               458,690 um, 0 router violations, DRC clean,
                             LVS 7 of 7 items
Round, mutants               2,333 cycles; 27 of 30 mutants caught
===========================  ==============================================

The timing figures rest on the SRAMs' typical-only views and are estimates.
The mutants figure is from the cases before window 5106 (5230f73), which
catches the scorer-lane survivor.

Own checks on this layout: flat timing setup +11.1 ps and hold +4.1 ps (the
worst hold inside the partitions, as in the partition's own run), scan shift
40 of 40 chains, SLVT 0%, channels 11.664 um. Flat skew fails::

    flat_skew: func  slow core_clk   517.7 ps over 46473 clock pins (26 SRAMs),
      217.5 ps at u_window_store/g_macro[0].u_sram/u_macro/clk to 735.1 ps at
      u_aligner2/u_forward_store/fetch_score[141]$_DFF_P_/CLK
    flat_skew:                     registers   138.0 ps over 46447 flops

The fast corner reads 320.7 ps, and 95.5 ps over registers. The check's log
now gives the arrival at each SRAM and each group of registers (slow):

===========================  ==============================================
Clock pins                   Arrival, ps
===========================  ==============================================
Top registers                602.2 to 679.4, mean 644.8
u_aligner0, u_aligner1       597.2 to 699.7, mean 641.1
u_aligner2                   632.6 to 735.1, mean 676.6
u_aligner3                   621.4 to 724.0, mean 665.4
Partition SRAMs              580.2 to 662.4
Score banks                  470.8 to 476.8
Window store SRAMs           217.5, 494.7
===========================  ==============================================

Three causes add up, each of them open: the top's SRAMs are hung in the tree
stage before the top's registers are matched to the partitions (review row
45), and the window store's first SRAM was fed from a net of the partition
clock distribution; the partition clock pins already differed by 28 ps in
the clock-tree stage (250.8 to 278.5 ps); inside a partition the registers
spread 102.5 ps, of which the hold-fix stage's clock-pin slew buffers take
about 20 ps (``runs/signoff_aligner.rst``).

Hold-fix stage of cf05781
=========================

The top on the partition signed off at 9816fbb, built through the present
stages (clock-tree stage to post-route stage of 938facd) and the hold-fix
stage of cf05781. ``signoff run signoff/ccs_engine.toml -j 10 --record``:
**SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna,
rebuilt, faults, record.

==============  ==============================================================
Check           Result
==============  ==============================================================
slack           setup +25.0 ps (func, slow), hold +14.2 ps (func, fast)
clocks          clock-pin slew 48.5 ps (typical), port skew 17.4 ps (core_clk,
                slow), register skew 57.5 ps, mean core_clk arrival 579.4 ps
                (slow), 435.9 ps (typical), 352.8 ps (fast)
ir, power       1.83% static drop, 266.0 mW (workload, typical)
drc, lvs        drc 0 violations; lvs passes its seven items (wires, cells,
                wells, devices, ports, shorts, opens)
routing         0 markers
goals           die area 193,649 um2 against 194,500; round 2,319 cycles
mutants, rtl,   pass
equiv, gatesim
==============  ==============================================================

Own checks on this layout (``make own-flat-timing own-flat-skew own-channels
own-slvt-engine``): flat timing setup +25.0 ps and hold +8.2 ps (the worst
hold is inside the partitions, as in the partition's own run), flat core_clk
skew 88.1 ps (slow) and 79.8 ps (fast) against 100 ps, res_clk 7.2 ps,
channels 11.826 um, SLVT 0%.

The way there
-------------

- The same stages with the hold-fix stage of 938facd (run at 5adacc7) were
  recorded SIGNOFF PASS too (setup +29.6 ps, hold +14.3 ps), but flat
  timing failed: hold -3.2 ps at 4 endpoints, each a partition output
  (``scr_score``) into the score combiner, which sign-off read 19.1 to
  23.5 ps better. The partition's fast view times the clock-to-output arc
  about 23 ps late against flat timing (review row 55). The hold-fix stage
  now derates the partitions' delays early by 0.86 in its own sessions, and
  puts 128 delay buffers ahead of the score combiner's registers.
- With the derate, the first hold-fix route left 61 pins of
  ``u_template_sequencer/net5033`` (135 pins, BUFx10 driver) at up to 343
  ps of slew against 320; the net had been routed again whole because a
  cell beside a new buffer sat on it. With clock nets and nets of more than
  16 pins keeping their wires, the router still moved parts of it and the
  far pins read 360 ps. The net was marginal from the post-route stage on
  (67 of 134 loads over 250 ps, up to 315 ps): the stage now splits such
  nets ahead of the per-pin mend, here three nets with 10 BUFx6f, and ends
  with no slew violator.

Third rebuild (stages of 764aa9e, synthesis hook of dd8cd28)
=============================================================

The top was built again from synthesis (37,368 cells; per-partition pin
registers kept apart) on the signed-off partition, with the top's own
clock-tree stage (clock judged on a global route, runs/clock_tree.rst), the
synchronizer rule of flow/engine/scan_pairs.tcl, chain ends moved towards
the mean arrival and the lower score banks 0.384 um down. Global route: no
overflow, no CLK pin over 60 ps at the slow corner. Detailed route: 28 min
at 14 threads, 0 violations. ECO (the stage of 764aa9e): from +0.4 / -22.7
ps to +28.6 / +15.0 ps on the flow's extraction.

``signoff run signoff/ccs_engine.toml --record -j 10`` (08:24 to 09:07)
ended::

    SIGNOFF FAIL ccs_engine (not signed off): 25 passed; failed: structure,
    constrained; open: slack, electrical

=============  =================================================================
Check          Result on the third rebuild
=============  =================================================================
clocks         pass: clock-pin slew 50.5 ps at the typical corner (limit 60;
               231.8 ps on the second rebuild), port skew 15.7 ps (limit 58.8;
               89 ps)
crossings      pass: no chain ends on a synchronizer's first stage
routing        pass: 0 markers (two M4 markers at the score banks before)
slack          setup +22.3 ps; hold -6.6 ps at 13 of 12,573 endpoints (score
               combiner, fast corner; pending)
electrical     4 pins over 320 ps of slew (up to 340 ps at the fast corner):
               three leaf-buffer inputs on one clock trunk and one signal net
               (pending)
structure,     fail: 23 scan flops are in no chain and their SI pins are
constrained    undriven, already in the scan stage's database; listed in
               signoff/pending after the run, with the likely cause
ir             1.64% VDD, 1.83% VSS (limit 2.2%)
rtl, equiv,    pass (rtl 7 of 7 on the final netlist, 7 of 18,323 points on
gatesim, lvs,  random cycles; drc 34 minutes)
drc, power     power 266.4 mW (workload, typical corner)
=============  =================================================================

A quick run of five checks before (``--only slack,clocks,crossings,routing,
electrical --out build/signoff/quick_engine``) had shown the same slack and
electrical figures, and the pending rows of clocks, crossings and routing
were removed for the full run. Two further ECO attempts did not finish in the
round and are not in the layout: a round on the ECO's own database with the
platform's via resistances in the extraction (its reroute found 1.34 million
violations in the first pass and stopped on nets whose pins had no guides),
and the ECO with a hold margin of 22 ps and the slow trunk relieved (4,959
hold buffers, 33,575 nets to route again; its incremental global route had
not ended after 30 minutes and was stopped).

Own checks on this layout: reset_x (netlist), scan shift (40 of 40 chains;
the shift check does not count the flops left out), SLVT 0% and channels
11.83 um pass. Flat timing and flat skew were not run on it.


Second rebuild (stages of bf186e3, synthesis hook of 1044dd7)
==============================================================

The top was rebuilt on the signed-off partition with: a synthesis that maps
register arrays word by word (runs/rtl_check_engine.rst); a denser mesh (M8
and M9 straps of 1.8 um every 10 um for each rail, M7 at 5.4 um over the
partitions) with 952 feed points, eight under each bump; repair_design at 20%
slew margin; global route and its repair on the partition's routed views;
detailed route at 14 threads (00:11 to 00:54, 64 iterations, the same two
M4 markers at the score banks); and an ECO that, read with the routed SPEF,
started at setup +8.5 ps and hold -20.2 ps, changed 1,936 cells, rerouted
22,424 nets in 16 iterations (the stage took 31 minutes) and read setup +25.7 ps,
hold +15.0 ps afterwards. The buffers ahead of left-over hold endpoints had
nothing to do there; at global route repair_timing had left 29.

``make signoff-engine`` (``signoff run signoff/ccs_engine.toml -j 8``, 01:27
to 01:58) ended FAIL with 21 checks passed. rtl, ir, electrical and levels
failed only on their pending rows, under which nothing failed any more, and
those rows were removed:

=============  =================================================================
Check          Result on the second rebuild
=============  =================================================================
rtl            pass on the final netlist (7 of 7 items; 10 of 18,306 points
               rest on random cycles)
ir             1.64% on VDD, 1.83% on VSS (limit 2.2%; 4.91% and 4.06% on the
               first rebuild's mesh)
electrical     pass (slew 369 ps at 21 pins on the first rebuild)
levels         pass: the partition's own run is SIGNOFF PASS
slack          setup +16.1 ps; hold -0.76 ps at 1 of 12,580 endpoints (edit
               selector, fast corner)
clocks         clock-pin slew 231.8 ps at 36 of 5,463 pins on the edit
               selector's gated leaves; port skew 84 to 89 ps at 2 of 80 port
               registers (score combiner)
crossings      scan chain 39 ends on the result FIFO's write-reset
               synchronizer's first stage
routing        the same two M4 spacing markers at the lower score banks
drc, lvs       pass (drc 37 minutes)
mutants        pass
record         figures changed with the new synthesis and mesh
=============  =================================================================

Own checks on this layout: reset_x (RTL and netlist), scan shift (40 of 40
chains), SLVT 0% and channels 11.83 um pass. Flat timing fails: setup +6.6
ps, hold -38.3 ps at 89 endpoints (func, fast) and -12.6 ps at 77 (shift),
worst from scan_in[37] to the score combiner's port register live_sums[59],
whose clock arrives about 210 ps after the port's budget point. Flat skew of
core_clk is 384.3 ps (partition flops from 553 ps, score combiner registers
to 937 ps at the slow corner).

With the stale rows removed and rows for the new misses added, ``signoff run
signoff/ccs_engine.toml -j 8 --record`` (34 min) wrote the figures to
``runs/signoff.csv`` and ended::

    SIGNOFF OPEN ccs_engine (not signed off): 25 passed; open: crossings,
    routing, slack, clocks; not applicable: frozen, antenna, rebuilt, faults,
    record

The edit selector's gated clock now has 726 sinks; its leaf nets reach far
(93 ps of wire delay from a leaf buffer to one flop at global route), and no
wide leaf is split at the top. That gives the slew, the hold miss and part of
the port skew. The next tree run splits wide leaves at the top too, away from
the partitions' clock pins.

Rebuild (stages of f3bb99c and 47bd084)
=======================================

The top was rebuilt on the rebuilt partition: tree, clock-tree repair and
global route with the partition's early views (setup +7.8 ps, hold +10.1 ps,
no overflow at global route), detailed route at eight threads in 1 h 40 min
(two M4 spacing markers left at score-bank pins after 57 iterations), then
the ECO stage against the partition's routed views. Read with those views,
the routed top had setup +20.2 ps and hold -41.9 ps (TNS -4,351 ps): the top
was balanced to the early views. The ECO inserted 9 buffers for slew and
1,293 hold buffers. Its first run stopped in detailed routing on DRT-1231
(no access point on an untouched flop's scan-enable pin beside the changed
cells); the stage now also reroutes the nets of every cell within 1 um of a
changed one (13,010 cells, 15,462 nets) and the route's marked nets, and the
second run passed that point: 16 iterations left the same two M4 spacing
markers at the score banks' read-data pins. The stage's own reading after
extraction in the same session (setup +27.9 ps, hold +15.0 ps) is not to be
trusted, as at the partition.

The M6.AUX.3 bends of the first layout lie at y = 165.6 um, the lower edge of
the south partitions' topmost VSS strap (165.609 to 165.897 um in the top's
coordinates). The top's V6 arrays over that strap (0.544 by 0.288 um, 32 on
each rail) match the strap's width exactly, so they alone draw no bend; the
cause was not found. The kit deck's M6.AUX.3 rule run alone finds no bend in
the rebuilt top's GDS nor in the partition's, and one in a drawn L-shaped M6
polygon.

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/ccs_engine.toml -j 12 --record`` on the rebuilt top
(stages of 47bd084) gave, by the time this record was written: lock,
placement, size, design, structure, grid, crossings, coverage, parasitics,
corners, macros, bench, constrained, clocks, exceptions, sdc and mutants
passed; equiv, gatesim, slack, power and lvs passed on every item and failed
only because their pending rows from the first layout had nothing left under
them (the rows are removed); electrical, routing and ir were open on their
rows. The rtl check was open: 73 of 75 outputs and 1,388 of 5,177 registers
differ from the RTL as it reads them, while equiv finds the final netlist
equal to the synthesized one and all gate-level runs pass; not yet looked
into. The drc check then passed every item (the deck ran on 392 of 1,960
windows, as sign-off samples them; no M6 bend). The run ended SIGNOFF FAIL
with 18 checks passed: gatesim, equiv, power, drc, lvs and slack failed only
on their stale pending rows, now removed; rtl, routing, ir, electrical and
levels open. Figures went to ``runs/signoff.csv``.

=============  =================================================================
Check          Result on the rebuilt top
=============  =================================================================
equiv          the final netlist equals the synthesized one (the restitch fault
               of the first layout is gone)
gatesim        every run passes on the final netlist
slack          setup and hold met at every corner in both modes
lvs            clean: the partition cell is drawn once
clocks         pass, with the top's registers balanced to the partitions' views
electrical     21 pins up to 369 ps against 320 ps at the slow corner
routing        2 M4 spacing markers at score banks 2 and 3's read-data pins
ir             4.91% on VDD, 4.06% on VSS against 2.2%, worst inside the
               south partitions; first time this check ran at the top
=============  =================================================================

Own checks on the rebuilt top: channels 11.83 um (pass), SLVT 0% (pass), flat
timing setup +26.2 ps but hold -14.3 ps at 304 endpoints (fail), flat skew of
core_clk 217.3 ps (fail: partition flops from 588 ps, the score combiner's
bank registers up to 805 ps). The scan shift passed through all 40 of the
top's chains.

First layout (017f18f)
======================

``signoff run signoff/ccs_engine.toml -j 6 --record`` ran on the top as the
stages of 017f18f made it: built on the partition's early views, routed, and
closed once by the ECO stage against the partition's routed views. The run
FAILED. Checks that passed include lock, size, placement, structure, grid,
design, crossings, parasitics, corners, bench, coverage, macros, clocks,
constrained, exceptions and sdc.

=============  =================================================================
Check          What failed
=============  =================================================================
equiv, rtl     37 of 5,114 registers differ from the synthesized netlist (874
               from the RTL, 73 of 75 outputs). After the tree, the restitch of
               the scan chains moved the first buffer on the way back from each
               scan_out port onto the chain's new last flop. On two of the top's
               chains that buffer also drove logic (place5399, place5431),
               which then read the wrong flop. Fixed in d0ffcd0 and checked on
               the top's tree database, where the fixed code moves only the
               ports' own buffers.
gatesim        every run on the final netlist, from the same fault; all runs
               pass on the synthesized netlist
lvs            the partition cell in the top's GDS differed from the partition's
               own: the stock merge read the kit's cells again from the
               partition's GDS and drew them twice (598 shapes for 299 in
               SDFHx1). scripts/stream_gds.py reads each cell once.
routing        3 metal-spacing markers (M2, M4) at two score banks' pins, left
               by the ECO's route, which stops after 16 iterations
slack          setup -19.0 ps at 18 endpoints in the edit selector (slow), hold
               -7.7 ps at 2 partition-to-combiner endpoints
electrical     slew up to 443 ps against 320 ps at 82 pins (slow corner)
power, ir      not run: the workload fails on the final netlist (same fault)
drc            the doubled kit cells as for LVS, and 18 M6.AUX.3 markers (M6 may
               not bend) at y = 165.6 um along the north partitions' edge, not
               yet looked into
levels         open, since the partition's run is OPEN
=============  =================================================================

The run ended SIGNOFF FAIL with 18 checks passed, mutants and the goal among
them. A later, unintended make of the top's picture reran the top's scan, cts
and global-route stages with the fixed restitch (10:26 to 10:29) and was
stopped inside detailed routing; the routed and final databases are still
those of this run.

The ECO had read the top at +8.1 ps setup and +5.1 ps hold on the flow's own
extraction, so sign-off's extraction was 27 ps and 13 ps worse. The ECO script
now repairs slew first and keeps 30 ps and 15 ps of margin; it has not been run
on a layout yet. Flat timing in sta over both netlists read the same setup
figure (-19.0 ps) and hold at -14.3 ps over 235 endpoints, and flat clock skew
of core_clk at 192.5 ps, with the top's registers up to 770 ps and the
partitions' flops from 577 ps at the slow corner.

Next: the top's tree, clock-tree, global-route, route and ECO stages again with
the fixed restitch, the stream of d0ffcd0, and a tree that puts the top's
registers nearer the partitions' insertion.

Fourth layout, six checks (de36a6c, ECO of 8499686)
====================================================

``signoff run signoff/ccs_engine.toml --only
slack,electrical,clocks,structure,constrained,crossings -j 12`` (own output
folder, not recorded) on the layout built with the scan fix, the tree
stage's trunk cut and the ECO's via-resistance extraction in a session of
its own: SIGNOFF PARTIAL, 5 passed, slack open. The tool's lines::

    OPEN  slack        30 of 36 items passed, 101 s
            fail hold/func/SS: -0.027435 ns (at least 0), scan_in[35] to
            u_pass_scheduler/length_last[120]$_DFFE_PP_/SI; 5 of 12596 endpoints miss
            fail hold/func/FF: -0.017564 ns (at least 0), scan_in[36] to
            u_score_combiner/live_sums[144]$_DFFE_PP_/SI; 6 of 12596 endpoints miss
    PASS  constrained  19 of 19 items passed, 236 s
    PASS  clocks       16 of 16 items passed, 236 s
    figures: period_ns=1.176 setup_slack_ns=0.049245 hold_slack_ns=-0.027435

Electrical, structure and crossings passed too: no slew pin over its
limit (the third rebuild had 4), no undriven scan input (23 before). The
ECO's own closing report had read setup -7.8 ps and hold -7.2 ps, against
+49.2 and -27.4 ps here; every miss is on a port path. The ECO had read
the SDC before the routed parasitics, and the port budgets count from the
mean register arrival taken when the SDC is read, so its port paths were
timed from another reference (the likely cause; the corrected ECO of
c97279b reads the SDC again after the parasitics and had not finished at
the time of this record).

Fourth layout, corrected ECO (de36a6c, ECO of b88836b)
======================================================

The ECO of c97279b read the port paths as sign-off does, but its hold
repair cost setup on two link inputs: six checks read setup -21.5 ps at
lnk_data[3] to u_link_receiver/capture_data[3], hold +0.9 ps. That path
had five hold buffers on one long wire, the last two BUFx2 cells each
driving 12 to 14 fF at 85 to 95 ps of slew. The resizer had timed the nets
that it made with no wire at all (EST-0027, "no estimated parasitics"), so
the hold repair judged its own buffers free for setup. The ECO of b88836b
names placement estimates as the source for changed nets while the others
keep the extracted parasitics, and repairs setup once more after hold. A
first try with the global route as the source stopped in repair_design
(RSZ-0074, a net whose incremental route reached one of its three pins).

============================  ===============  ===============
ECO                           c97279b          b88836b
============================  ===============  ===============
hold buffers                  916              813
nets routed again             18,903           18,712
route violations after        0                0
ECO's closing setup / hold    -22.6 / +0.9 ps  +30.8 / +0.25 ps
sign-off setup / hold (SS)    -21.5 / +0.9 ps  +39.1 / +0.26 ps
============================  ===============  ===============

``signoff run signoff/ccs_engine.toml --record -j 10`` on this layout (33
min) ended SIGNOFF FAIL with 28 checks passed and one failed::

    PASS  slack        36 of 36 items passed, 117 s
    FAIL  lvs          6 of 7 items passed, 808 s
            fail shorts: 1 shorts: net7200 to the inside of u_aligner2
    PASS  drc          3 of 3 items passed, 1961 s
    figures: ... setup_slack_ns=0.039134 hold_slack_ns=0.000255 timed_endpoints=25437

Slack, electrical, clocks, structure, constrained, crossings, routing, drc,
ir, power, equiv, gatesim, rtl and the rest passed. net7200 (place7208 to
place7207) runs on M2 for 132 um at y = 167.859 um, along the top edge of
u_aligner2 (placed at y = 2.16 um, 166.32 um high). The top was routed on
the partition's early abstract, whose obstructions end 165.263 um up the
partition; the routed abstract's end 165.713 um up, on M1 to M6. The ECO
lists the routed LEF among its views, but reading a LEF does not replace
the master that the routed database already holds, so the ECO's router
and sign-off's routing check both saw the early obstructions, and only the
GDS with the partition's own metal showed the short.

The ECO now adds what the routed abstract obstructs beyond the master's
obstructions as routing obstructions of the top (flow/engine/partition_obstructions.tcl,
24 rectangles, 0.45 um strips along the top edges of the four partitions),
and routes again the nets with a wire or via on them (5 on the ECO'd
layout, net7200 among them; given the early LEF, the same script finds
nothing to add).

Fourth layout, ECO of 4eb8607, recorded
=======================================

With the obstructions in place the ECO of dee9db0 routed the six nets on
them again, and lvs passed (``--only slack,lvs,routing,electrical``, not
recorded). Hold then read -0.14 ps at u_aligner2/scr_score[62] to
u_score_combiner/score[222]. A closing pass that repaired the extracted
route again (b3792a1) stopped on a pin without an access point, and its
second route in the same session stayed at 2,298 end-of-line markers, so
it was dropped. The ECO of 4eb8607 keeps one pass with a hold margin of 20
ps (3,470 hold buffers against 813) and ends at setup +24.6 ps, hold -1.29
ps. ``signoff run signoff/ccs_engine.toml --record -j 10`` (36 min)::

    OPEN  slack        34 of 36 items passed, 269 s
            fail hold/func/SS: -0.001292 ns (at least 0), u_aligner2/scr_score[45] to
            u_score_combiner/score[205]$_DFF_P_/D; 1 of 12596 endpoints miss
    PASS  lvs          7 of 7 items passed, 960 s
    PASS  drc          3 of 3 items passed, 2161 s
    SIGNOFF OPEN ccs_engine (not signed off): 28 passed; open: slack

The failing path was not changed by the ECO. Timed on the routed database
before the ECO and after it (OpenSTA, slow corner, same views):

=======================================  ==========  =========
                                         before ECO  after ECO
=======================================  ==========  =========
scr_score[45] load (fF)                  4.88        3.95
hold8411 load (fF)                       7.65        5.19
hold7695 load (fF)                       17.16       13.76
data arrival at score[205] (ps)          800.4       781.2
clock arrival at score[205] (ps)         777.5       781.6
hold slack (ps)                          +22.0       -1.3
=======================================  ==========  =========

hold8411 moved 0.54 um in legalization, and its nets and those of the
cells beside changed ones were routed again. During the repair they kept
their old, longer routes, so the repair saw 22 ps of slack that the new
route took away. The other items passed: electrical, clocks (slew 43.9 ps,
port skew 32.2 ps), structure, constrained, crossings, routing, ir (1.83%),
equiv, gatesim, rtl, mutants, coverage, power (266.4 mW).

Fourth layout, closing ECO of 8b02c7a, recorded
===============================================

The ECO now writes ``eco1.*``, and a closing stage (``flow/engine/close.tcl``)
writes the hand-off files. Run again under the new name, the ECO wrote a DEF
identical to that of 4eb8607 (hold -1.29 ps). The closing stage reads the
ECO's database and its extraction, and puts BUFx2 delay cells straight ahead
of each hold endpoint below 10 ps (one per 9 ps of the shortfall and 5 ps
more). Every other cell is locked through legalization, and only the
endpoints' four nets and the seven new ones lose their wires:

=================================================  ==========  =======
Endpoint (slow corner, ECO's extraction)           slack (ps)  buffers
=================================================  ==========  =======
u_score_combiner/score[205]/D                      -1.3        2
u_score_combiner/score[215]/D                      +2.0        2
u_score_combiner/score[212]/D                      +5.7        2
u_pass_scheduler/length_last[120]/SI               +6.8        1
=================================================  ==========  =======

The detailed router still found 110 markers at its start and moved wires of
96 other nets by a few tracks while mending them (most of them clock nets;
DEF compared net by net), ending at 0 violations in 16 minutes. The stage's
extraction read setup +24.6 ps and hold +10.17 ps. ``signoff run
signoff/ccs_engine.toml --record -j 10`` (33 min)::

    PASS  slack        36 of 36 items passed, 141 s
    PASS  clocks       16 of 16 items passed, 439 s
    PASS  routing      6 of 6 items passed, 636 s
    PASS  ir           2 of 2 items passed, 684 s
    PASS  lvs          7 of 7 items passed, 837 s
    PASS  drc          3 of 3 items passed, 1942 s
    SIGNOFF PASS ccs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +39.5 ps (lnk_data[57] to the link receiver, slow); hold +10.2 ps
(u_aligner2/scr_score[5] to score[165], slow), +12.3 ps at the fast corner;
clock slew 43.9 ps, port skew 32.2 ps; IR drop 1.64% (VDD) and 1.83% (VSS);
266.4 mW on the workload; 0 DRC markers, 0 LVS shorts and opens.

Flat clock arrival
------------------

The own flat_skew check on this layout reads 309.2 ps for core_clk at the
slow corner (181.2 ps fast; limit 100 ps). The arrivals of all 45,486 flops,
written by one-off sta sessions with the check's own loading on the final
files of 4eb8607 (same tree; 308.7 ps there), fall into these groups (slow
corner, ps):

=========================  ======  =====  ======  =====  =====
Flops                      count   min    median  p95    max
=========================  ======  =====  ======  =====  =====
u_aligner0                 10,045  576.1  632.7   666.9  684.0
u_aligner1                 10,045  579.1  635.7   669.9  687.0
u_aligner2                 10,045  571.8  628.5   662.5  679.7
u_aligner3                 10,045  630.4  687.1   721.2  738.3
top, score combiner        1,062   701.8  778.5   840.4  880.5
top, other units           4,244   754.0  774.1   795.0  833.8
=========================  ======  =====  ======  =====  =====

Three causes add up, and none is a matter of the ECO: each partition's own
tree spreads its flops over about 108 ps (its views give 253 to 375 ps from
the clock pin, slow), the top's 5,306 registers spread over 179 ps (the score
combiner's alone from 702 to 881 ps), and the partitions' flops
arrive about 140 ps before the top's median (774.6 ps), with u_aligner3 55 ps later than
the other three. The budget of the plan (35 ps in a partition, 35 ps at the
top, 15 ps between partition pins, 15 ps for corner tracking) needs both
trees built again: the partition's from its clock-tree stage, and the top's
with its partition pins delayed by the difference. The flat hold misses
(-20.5 ps at 28 endpoints, fast) are scan_in port paths whose budget counts
from the flat mean arrival of all flops, which the partitions pull about 100
ps earlier than the top's own mean, so they follow from the same skew.

The partition clock pins themselves are driven badly. Timed on the final
database with the routed views and the flow's extraction (OpenSTA, slow
corner), each pin hangs on a level-one tree buffer through a long wire
(u_aligner3: 59.9 fF, 86.8 ps of wire delay):

==========  ==============  =========
Pin         arrival (ps)    slew (ps)
==========  ==============  =========
u_aligner0  254.8           342.7
u_aligner1  257.3           349.6
u_aligner2  269.1           108.4
u_aligner3  314.7           267.3
==========  ==============  =========

The partition alone, timed with an input transition set on its clock port,
clocks its flops from 276.9 to 393.5 ps with an ideal edge and from 312.6 to
429.2 ps with 345 ps, and its views assume the ideal edge. Flat, u_aligner0's
flops arrive 321 to 429 ps after its pin, as the second case predicts.
Sign-off's electrical check lists no pin over its limit; these slews are
the flow's own reading and were not run through sign-off separately.

Clock trunks shortened (ae201ce)
================================

The tree builder balanced the top's registers against the partitions' clock
pins through two long chains of delay buffers: 25 (delaybuf_25 to 49) above
the free registers and 15 (delaybuf_2 to 16) above the gated branches, about
24 ps each at the slow corner. Flat timing put the partitions' flops about
140 ps ahead of the top's registers, so the ECO now takes that much out of
both chains before its repair (``flow/engine/clock_trunk.tcl``): the buffers
nearest the registers, while the delay removed stays within half a buffer of
140 ps. The resizer's ``remove_buffers`` stopped under the incremental global
route (GRT-0703), so each buffer's loads move to its input net in the
database. The SDC is read again afterwards, since the port budgets follow the
registers' mean arrival.

The ECO removed 7 + 7 buffers (136.3 and 138.7 ps), and the interface paths
moved as expected: partition-to-top hold gained what top-to-partition hold
lost, and the top-to-partition paths had at least 77 ps of hold to give.

=====================================  ===============  ===============
                                       8b02c7a          ae201ce
=====================================  ===============  ===============
Delay buffers, free / gated trunk      25 / 15          18 / 8
ECO hold buffers                       3,470            3,025
Closing ECO buffers                    7                0
Sign-off setup / hold (slow)           +39.5 / +10.2    +50.9 / +13.5
Flat core_clk skew, slow / fast        309.2 / 181.2    177.1 / 151.0
Flat hold (fast), endpoints            -20.5 ps, 28     -4.0 ps, 8
Flat setup (slow)                      -2.8 ps          +38.3 ps
=====================================  ===============  ===============

The port paths that failed flat timing pass now: their budgets count from the
flat mean arrival, which the top's registers now meet. The eight flat hold
misses left lie inside a partition (u_aligner1's candidate scorer to its
scr_pos register), which signs off at +7.3 ps alone and is read worse flat
with the slow clock edge at its pin. Flat skew is now set by the spread
within each level: the score combiner's registers alone run from 561.7 to
738.8 ps (slow).

The trial ran in a separate work tree whose build folder linked the
partition's. Its make streamed the partition's GDS again, because the stream
rules follow file dates and the work tree's scripts were newer. The layout was
the same, but the file's bytes changed (time stamps), so the top's levels
check no longer found a partition run on that GDS and failed (28 passed, power
47.2 mW without the partitions). The partition's sign-off was recorded again
on the new file (SIGNOFF PASS, 27 passed, same figures), and then the top's.

``signoff run signoff/ccs_engine.toml --record -j 12`` on ae201ce (26 min)::

    PASS  slack        36 of 36 items passed, 161 s
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ccs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +50.9 ps (u_pass_scheduler, slow), hold +13.5 ps (scan_in[35] to
length_last[120], fast) and +33.5 ps at the slow corner; port skew 33.2 ps,
clock slew 44.1 ps; IR drop 1.83%; 266.2 mW on the workload.
