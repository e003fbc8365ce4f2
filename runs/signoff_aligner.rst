=======================
Partition sign-off run
=======================

ECO of the layout of eb78383: SIGNOFF PASS
==========================================

The partition's ECO stage (``make eco-aligner``, ``scripts/eco.sh``) ran on
the hold fix's database of the layout below. It found two hold endpoints
under its 8 ps margin on its own extraction, ``cfg_addr_q[3]$_DFF_P_/SI`` at
-7.3 ps and ``u_pass_control/column[18]$_DFF_P_/SI`` at +3.8 ps, both scan
shift paths of one wire with no cell to swap, and put three and two BUFx2
delay buffers ahead of them. The hold fix's route report held the M2
marker of ``net3495`` against the fourth forward-store macro.

The first attempts routed the new nets and their neighbours' (127 nets)
incrementally. Each pass took 10 to 12 minutes, the router started from
about 2,000 markers (769 on M1 and 1,019 on M2, spacing), and it stopped
twice on untouched scan-enable pins without access points (DRT-1231). A
full reroute with a keep-out around the marker then ended with one marker
again, the same net one row higher along the same macro edge, and an
incremental round for that net alone started from about 1,800 markers and
was stopped. The stage now lines every macro edge with a 0.1 um M2
keep-out for its full reroute and takes the strips out afterwards. That
route (12 threads, 1 h 0 min, peak 29.5 GB) converged to no marker. The
recording sign-off, on 2cf5cae (the top's round fallback merged, so the
bench's round figure reads 2,600), ended::

    SIGNOFF PASS ccs_aligner: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==========================  ================================================
Figure                      Value
==========================  ================================================
Setup slack, func           +4.9 ps slow, +182.0 ps typical, +241.4 ps fast
Hold slack, func            +12.8 ps slow, +14.8 ps typical, +8.3 ps fast
Clock                       latency 405 ps slow, register skew 73.9 ps, port
                            skew 40.8 ps, clock-pin slew 49.1 ps
Cell area, die              11,108 um2 (macros 5,979 um2), 27,977 um2
Wire                        471,515 um, 862,535 vias, DRC clean
IR drop, power              0.76%, 55.0 mW
Mutants, all / control      30 of 30, 17 of 20
==========================  ================================================

The full reroute cost setup margin: the flow's own timing read +10.4 ps
before the ECO and +4.9 ps after it. This partition is of the RTL of
eb78383, whose deletion candidate leaves out the passes that hold the
deleted base (review row 65); the partition of the mended RTL is a new
layout.

Layout of eb78383 (repriced candidates, W = 24): SIGNOFF FAIL
===============================================================

The partition of the RTL of eb78383 was built from synthesis on b274470
(``make -j 4 -k signoff-aligner ... SIGNOFF_FLAGS=--record``, eight threads,
the route and hold fix at twelve): floorplan 170.424 x 164.160 um, global
route +6.5 ps setup and +13.9 ps hold after repair, detailed route 1 h 10
min with no marker, hold fix 1 h 1 min of full reroute. The recording
sign-off ended::

    SIGNOFF FAIL ccs_aligner (not signed off): 26 passed; failed: routing,
    slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: one hold endpoint, ``cfg_addr_q[2]$_DFF_P_/QN`` to
  ``cfg_addr_q[3]$_DFF_P_/SI`` (the scan path of the configuration
  address), -7.3 ps fast and -4.0 ps typical in both modes. The hold-fix
  stage's slew mend put that register's clock pin (58.1 ps against its
  58.0 ps bound) behind a buffer of its own, which delays its clock; the
  hold repair of the edit step timed the new wire on estimates, and after
  the reroute only swaps to RVT were left, which did not reach it.
- routing: one router marker, M2 spacing between ``net3495`` and the
  fourth forward-store macro at (75.233, 104.265) um, left by the hold fix's
  reroute. The KLayout deck (``drc``) passes.

Everything else passed: setup +10.4 ps slow, +184.5 typical, +240.0 fast;
hold +3.0 ps slow; cell area 11,107 um2; die 27,977 um2 against 28,800; IR
drop 0.76% against 0.8%; power 55.3 mW; 471,368 um of wire; bench, coverage,
mutants (30 of 30, 17 of 20), equivalence, gate-level simulation, LVS and the
rest. The run's figures were written to the run table and taken out again,
so that the table keeps the figures of the signed-off layout of 6ae63f7
below. Both misses need an ECO of the routed partition (a delay buffer ahead
of the one pin, and the one net routed again), not yet written.

Layout of 6ae63f7 (four functional mends): SIGNOFF PASS
========================================================

The RTL of f832fc4 changes the partition in two places: backward flits wait
W + 13 cycles in the entry delay, and the forward pass's score F(L, T) is
gathered from the band's cells and sent with every group-1 beat. The first
layout of 4d1c3e5 was stopped in its detailed route, since global route read
-78.5 ps of setup on the path from ``template_length`` through the
cell-of-row-L subtraction and a 26-way select into ``pass_score``. With the
select decoded a cycle ahead and the score gathered in two registered steps
(f832fc4), the partition was built again from synthesis in the working build
folder: global route +8.6 ps setup and +15.0 ps hold, detailed route 77
minutes at 12 threads, hold fix (full reroute) 75 minutes. ``make
signoff-aligner`` passed every check but ``record``, which still held
release 1.0's synthesized cells (78,099, now 75,818) and timed endpoints
(41,960, now 42,876). ``signoff run signoff/ccs_aligner.toml -j 4 --record``
then ended::

    SIGNOFF PASS ccs_aligner: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

===========================  ==============================================
Figure                       Value
===========================  ==============================================
Setup slack, func            +20.7 ps slow, +182.7 ps typical, +230.4 ps fast
Hold slack, func             +21.4 ps slow, +11.4 ps typical, +4.1 ps fast
Clock latency, slow          431 ps
Clock skew, port skew        97.2 ps, 29.5 ps
Clock-pin slew               49.9 ps (limit 60)
Cells placed, cell area      78,947, 10,876 um2 (macros 5,979 um2)
Synthesis                    75,818 cells, 70,957 logic cells
IR drop, power               0.54%, 54.5 mW (34.2 mW in the SRAMs)
Wire                         459,669 um, 0 router violations, DRC clean
Mutants, all / control       100% / 85%
===========================  ==============================================

A rebuild from an empty build folder on another machine of the same kind
(inputs of 9c70294, the same RTL and scripts) took about two hours for the
detailed route and two for the hold fix's full reroute at 12 threads, and
``make signoff-aligner SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS again (28
checks). The 13 figures it wrote equal those above in every digit, so the
partition rebuilds bit for bit. A second rebuild from an empty build folder
(inputs of 64ba440, whose changes touch only the top) took 1 h 36 min for the
route stage and 1 h 51 min for the hold fix, and its recording run again
ended SIGNOFF PASS with the same 13 figures.

Register skew rose from 69.1 to 97.2 ps. A probe of the final netlist and
extraction (``scripts/probe_clock_arrivals.tcl``, slow corner, every
sequential clock pin) finds the latest registers among the nine whose clock
pins the hold-fix stage's slew mend put behind a buffer halfway along the
wire: the six ``compute_match`` flops of pair 10 (515 to 516 ps),
``fetch_score[141]`` (523.2 ps) and two forward-store write stages (499.7
and 502.7 ps), against 498.2 ps for the latest other register. They read 58
to 63 ps of slew at the slow corner against the stage's own 58 ps limit;
sign-off's limit is 60 ps at the typical corner, where the worst pin reads
49.9 ps. The earliest register is 420.6 ps (forward-store branch
``g_macro[2].g_field[1]``, 18 ps below the next), so without the nine the
registers spread 77.6 ps. The subread buffer's SRAM pin is at 403.7 ps.

Second rebuild (layout of e90b78f): SIGNOFF PASS
================================================

The partition was rebuilt from an empty build folder. Its clock-tree stage
split 16 wide leaf nets (the fixed split of 2541fb1 finds every pin), and its
repairs kept 25 ps of hold instead of 10 (12,267 hold buffers after the tree,
where the repair stopped at -55.9 ps with RSZ-0064, and 2,813 more at global
route, which ended at +24.7 ps). Detailed routing took 1 h 37 min at eight
threads and left no violation. ``make signoff-aligner`` ended FAIL only on its
two pending rows, under which nothing failed any more (hold, clock-pin slew),
and on ``record``; with both rows removed, ``signoff run
signoff/ccs_aligner.toml -j 8 --record`` (16 min) ended::

    SIGNOFF PASS ccs_aligner: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

===========================  ==============================================
Figure                       Value
===========================  ==============================================
Setup slack, func            +38.7 ps slow, +186.6 ps typical, +244.9 ps fast
Hold slack, func             +31.5 ps slow, +17.0 ps typical, +7.3 ps fast
Clock latency, slow          368 ps
Clock skew, port skew        102.5 ps, 36.6 ps
Clock-pin slew               51.7 ps (limit 60)
Cells placed, cell area      92,532, 11,801 um2 (macros 5,979 um2)
Synthesis                    78,099 cells, 73,167 without buffers and ties
IR drop, power               0.69%, 54.8 mW (34.2 mW in the SRAMs)
Mutants, all / control       100% / 85%
===========================  ==============================================

Own checks on this layout: reset_x (RTL and netlist) and scan shift (8 of 8
chains) pass, SLVT 0% passes, and utilization fails at 54.1% against 54%:
the hold buffers of the larger margin cost about 800 um2 (10,999 to 11,801
um2 of cells). Delay cells in place of buffers for hold are the next step.

Rebuild (layout of f3bb99c)
===========================

``make signoff-aligner`` (``signoff run signoff/ccs_aligner.toml -j 8``) on the
partition rebuilt from synthesis by the stages of 8dc5cf2 (RTL of 3a8cb64; the
later scripts up to f3bb99c leave the partition's databases byte-identical)
ended FAIL: 25 checks passed, ``clocks`` failed on its pending row, ``slack``
failed by 0.18 ps of hold at one endpoint, and ``record`` failed because
synthesis now gives 78,099 cells where 76,314 were recorded (the netlist of
the earlier layout came from the RTL of 5e83395). Frozen, antenna, rebuilt,
levels, goals and faults had nothing to judge. With rows for the hold miss and
the slew in ``signoff/pending``, a second run with ``--record`` wrote the new
figures to ``runs/signoff.csv`` and ended OPEN: 25 checks passed, slack and
clocks open.

===========================  ==============================================
Figure                       Value
===========================  ==============================================
Setup slack, func            +26.6 ps slow, +206.1 ps typical, +253.4 ps fast
Hold slack, func             +8.0 ps slow, +2.5 ps typical, -0.18 ps fast
                             (scan_in[7] to a table flop's scan input)
Clock latency, slow          368 ps (224 ps fast)
Clock skew, port skew        105 ps, 37 ps (limit 59)
Clock-pin slew, typical      69.7 ps at 15 of 10,045 pins (limit 60)
Cells placed, cell area      81,579, 10,999 um2 (macros 5,979 um2)
Synthesis                    78,099 cells, 73,167 without buffers and ties
                             (at most 78,000)
Utilization                  61.1% by sign-off's definition
Wire length, vias            460 mm, 852,534
Power on the workload        54.3 mW, of which 34.2 mW in the SRAMs
IR drop                      0.70% (4.9 mV), limit 0.8%
DRC, router violations       0 and 0 (20,161 stock markers not judged)
Mutants, coverage            30 of 30 and 17 of 20; 99.3% of lines, 99.4%
                             of branches
===========================  ==============================================

The clock-pin slew is lower and wider spread than before: 15 pins of two
forward-store stage gates' leaf nets (7 flops over 72 um and 10 over 51 um).
The clock-tree stage was meant to split both nets, and its log named them,
but it gave get_pins the sink names as one list, which matched none of the
escaped names and only warned (STA-0363); each net kept all its sinks but
one. The script now looks the pins up one by one and stops if any is
missing; it has not run on a layout. The hold miss is on a scan input port
whose budget counts from the mean arrival. Both want the tree stage again or
an ECO with an incremental route of the partition (the earlier attempt's first
pass took over 20 minutes at four threads), after which the top would need
its ECO and sign-off again; neither has been run.

First layout (e0747e2)
======================

``signoff run signoff/ccs_aligner.toml -j 6 --record`` on the routed partition
(RTL and configuration of 3a8cb64, layout of e0747e2) ended OPEN: 26 checks
passed, ``clocks`` failed on a pending row, and frozen, antenna, rebuilt,
levels, goals, faults and record had nothing to judge. The figures went to
``runs/signoff.csv``.

===========================  ==============================================
Figure                       Value
===========================  ==============================================
Setup slack, func            +26.5 ps slow, +193.0 ps typical, +246.2 ps fast
Hold slack, func             +16.4 ps slow, +10.3 ps typical, +1.5 ps fast
Clock latency, slow          355 ps (216 ps fast)
Clock skew, port skew        94 ps, 54 ps
Clock-pin slew, typical      76.3 ps at 11 of 10,045 pins (limit 60)
Cells placed, cell area      80,319, 10,853 um2 (macros 5,979 um2)
Utilization                  61.6% by sign-off's definition, 50.9% by the
                             plan's (own check)
Wire length, vias            453 mm, 836,496
Power on the workload        54.0 mW, of which 34.2 mW in the SRAMs
IR drop                      0.65% (4.6 mV), limit 0.8%
DRC, router violations       0 and 0 (20,437 stock markers not judged)
Mutants, coverage            30 of 30 and 17 of 20; 99.3% of lines, 99.4%
                             of branches
===========================  ==============================================

The first run on the same layout failed ``structure`` (the partition reads no
bit of ``ctl_span``, now listed with its reason) and ``gatesim`` (the score
combiner's lockstep assertion read the random state before reset, fixed in
3a8cb64). The flow's own extraction after routing read hold at -40.8 ps, while
the same parasitics read back from the SPEF file gave -1.0 ps and sign-off's
extraction +1.5 ps, so the flow's in-session figure after ``extract_parasitics``
is not to be trusted.

The clock-pin slew comes from one leaf net of a forward-store stage gate, a
BUFx16f driving 11 flops that lie far apart. The tree's cluster diameter of
60 um allows such a net. A smaller diameter needs the tree and everything
after it again, and a split of the net needs an ECO with an incremental
detailed route, which swept the whole partition at four threads and was
stopped (over 20 minutes for its first pass).

Rebuild with matched clock latencies (layout of e85fc4e)
========================================================

The partition was rebuilt from synthesis on the scripts of e85fc4e (clock
tree with matched latencies, hold repaired by delay cells at 15 ps, BUFx2
driver model on every input) and judged by ``signoff run
signoff/ccs_aligner.toml -j 12 --out build/signoff/aligner_e85fc4e``, not
recorded, on the route stage's layout::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.003069 ns (at least 0), u_forward_store/fetch_score[65]$_DFF_P_/QN
            to u_candidate_scorer/g_lane[21].u_lane/fetched[1]$_DFF_P_/D; 1 of 20881 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 70.361 ps (at most 60), u_forward_store/g_macro[0].g_field[5].g_staged.write_stage[0]$_DFF_P_/CLK
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_forward_store/g_macro[0].g_field[1].g_staged.write_stage[13]$_DFF_P_/D 0.3261 ns
    FAIL  record       13 of 15 items passed
            fail cell_area_um2: 11077, recorded as 11801 (within 236)
    SIGNOFF FAIL ccs_aligner (not signed off): 25 passed

The record check fails because the layout differs from the recorded one, as
it must; the other three are this layout's own misses. The register skew
fell from 102.5 to 52.8 ps (latency 418 ps, port skew 23.5 ps), cell area
from 11,801 to 11,077 um2 and the partition's own utilization from 54.1% to
50.8%; setup is +28.1 ps (+38.7 ps before), IR 0.64%, power 54.7 mW, and
DRC, LVS and routing are clean. The hold miss lies between a forward-store
register clocked at 214 ps and a candidate-scorer lane register at 274 ps
(fast corner): the routed clocks of those two leaf groups lie 59 ps apart,
where the global route that the repair timed put the whole partition within
44 ps. The hold-fix stage of de83665 put 18 delay buffers ahead of the
endpoints under 8 ps (the flow's reading went from -3.07 to +8.24 ps), but
its detailed route rerouted every net of the partition and stopped at its
16th iteration with 863 markers (729 spacing, 120 shorts), so its layout was
not kept. Why the router treated every net as unrouted was not found this session
(routed.odb is the route stage's database written before its extraction).
Next: a hold fix whose detailed route keeps the other nets' wires, and the
two slew misses on forward-store stage registers.

Hold-fix stage and recorded sign-off (layout of 9816fbb)
========================================================

The route stage's layout of e85fc4e went through the hold-fix stage of
9816fbb (``scripts/holdfix.sh``, ``flow/common/holdfix.tcl``). On that
layout's extraction it put a BUFx4 halfway along each of four wires over the
slew limit (the forward-store clock pin at 74.3 ps slow, 68 um from its leaf
driver; the forward-store data pin at 326 ps, 126 um from its driver; two
candidate-scorer pins at 312 ps), swapped 16 data-path cells of hold
endpoints under 8 ps to their RVT twins (the worst, -3.1 ps, went to +0.4 ps
with one inverter swapped), and put 4 delay buffers ahead of the three
endpoints that the swaps left under 8 ps.

The new nets could not be routed incrementally on this partition. With all
fill placed afresh the router started from 2,091 markers and cleared few
(fill under existing wires); with the fill put back and only the six new
nets routed, 775 markers stood around the new buffers; with the nets of the
196 cells within 1 um added (300 nets) it began at 2,898 markers, and twice
stopped on untouched scan pins of the candidate scorer that had lost their
access points (DRT-1231), each pass taking as long as in a full route. The
stage now routes the edited partition again in full on its kept global
route: 0 markers after 7 passes, about 70 minutes at 12 threads. Its final
files were first written after extraction, which drops the router's
patches, and sign-off then failed routing (22,199 M2 minimum areas) and drc
(18,134 V1 enclosures); 9816fbb writes them from the routed database read
again, and the views came out identical.

``signoff run signoff/ccs_aligner.toml -j 8 --record`` on that layout::

    SIGNOFF PASS ccs_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===========================================
Figure                      Value
==========================  ===========================================
Setup slack, func           +27.8 ps slow, +198.9 ps typical, +252.6 ps fast
Hold slack, func            +26.8 ps slow, +18.0 ps typical, +8.2 ps fast
Clock latency, slow         419 ps (253 ps fast)
Clock skew, port skew       69.1 ps, 23.6 ps (limit 58.8)
Clock-pin slew, typical     53.8 ps (limit 60)
Cell area, utilization      11,077 um2; 61.3% by sign-off's definition
IR drop, power              0.63%; 54.7 mW (34.2 mW in the SRAMs)
DRC, LVS, routing           0 markers, clean, 0 router violations
==========================  ===========================================

The full route moved every wire, and the register skew that sign-off reads
rose from 52.8 ps (route stage, e85fc4e) to 69.1 ps against the
specification's 35 ps share; the top's flat skew budget of 100 ps carries
it. The timing summary of the run is in ``runs/timing_summary.rst``.
