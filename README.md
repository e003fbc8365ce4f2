# auxerre-ccs

auxerre-ccs is a circular consensus polishing engine for ASAP7 at 850 MHz. A
window of up to 256 draft bases and 8 to 24 subread passes arrives on a
64-bit credit-based link. Four hardened aligner partitions (`ccs_aligner`)
align the passes against the draft with a banded max-plus pair-HMM and score
nine single-base edits at every position. The top (`ccs_engine`) sums the
scores, applies the best non-adjacent edits and repeats until no edit helps.
Polished bases and qualities leave on a 64-bit AXI4-Stream in the 1.2 GHz
result clock domain. The design holds 26 SRAM macros.

![Top level](doc/ccs_engine_place.png)

The picture is the top: the four partitions (green, as abstracts), the top's
six macros in the south-centre tile, the notch at the northeast and, in
yellow, the channel kept free along the notch for the ECO's link pins.

## Status

The block is not signed off on the current scripts. Both clock trees were
designed again from their clock-tree stages (specification, Clock trees),
which means both levels are rebuilt. The partition is signed off on the
present scripts (SIGNOFF PASS recorded on the layout of 9816fbb); the top
is not yet: its recorded SIGNOFF PASS (ae201ce) stands for the old
partition and the old clock trees. Each figure names the commit of the run that made it;
`signoff/pending` lists what is open.

- Partition `ccs_aligner`, rebuilt on the scripts of e85fc4e and taken
  through the hold-fix stage of 9816fbb: **SIGNOFF PASS**, recorded
  (`signoff run signoff/ccs_aligner.toml -j 8 --record`, 28 checks): setup
  +27.8 ps (slow), hold +8.2 ps (fast), clock-pin slew 53.8 ps, port skew
  23.6 ps, register skew 69.1 ps, IR 0.63%, 54.7 mW, DRC, LVS and routing
  clean (`runs/signoff_aligner.rst`, `runs/timing_summary.rst`). Own checks
  on that layout: utilization 50.8% against 54%, SLVT 0%, scan shift 8 of
  8 chains.
  Register latencies are matched in the tree stage on a global route
  (`flow/common/clock_latency.tcl`): the spread between the gates' branches
  fell from 119.0 to 38.7 ps (slow) in that stage, and the global route of
  the rebuilt partition reads 44.5 ps slow and 43.9 ps fast against the
  specification's 35 ps share (pending; three attempts in
  `runs/clock_tree.rst`); sign-off reads 69.1 ps on the final route, which
  the hold-fix stage routed again in full. Hold is repaired with the kit's
  delay cells at a 15 ps margin (3,249 hold buffers where the previous
  layout had 15,080), and the hold-fix stage on the routed extraction
  (`scripts/holdfix.sh`) swaps data-path cells of the last hold endpoints to
  their RVT twins, which changes no wire, and puts a buffer halfway along
  any wire over the slew limit: 16 RVT cells and 8 buffers here. Its
  incremental route of the new nets did not converge on this partition
  (markers around the new buffers, stops on untouched scan pins), so the
  partition's stage routes the edited layout again in full.
- Top `ccs_engine`: **SIGNOFF PASS** recorded at ae201ce (29 checks; setup
  +50.9 ps, hold +13.5 ps) on the old partition and old clock tree. On the
  present scripts and the signed-off partition of 9816fbb the top is built
  through its hold-fix stage (938facd, not signed off): each partition
  clock pin has a BUFx16f beside it, fed through repeaters from a buffer at
  the clock port (`flow/engine/clock_partition.tcl`), and the clock-tree
  stage matches the top's registers with the partitions' registers. On the
  global route the partition pins arrive within 4.6 ps (slow) and 16.4 ps
  (fast) of each other, and the top's registers together with the
  partitions' register means span 42.3 ps (slow) and 43.0 ps (fast). After
  the post-route stage setup is +27.9 ps and hold +16.5 ps on the flow's
  extraction, with 0 router markers. Its hold-fix stage found no hold
  endpoint under its margin but 98 pins over its slew limits (six
  score-combiner clock pins at 58.0 to 60.7 ps slow; partition input pins
  up to 514.2 ps, 100 to 200 um from their drivers), buffered them and
  routed 1,385 nets incrementally to 0 markers: setup +29.6 ps, hold
  +14.3 ps, no slew violator on the flow's extraction. The top's views,
  GDS and sign-off on these scripts have not been run; the flat checks and
  the ECO's final run follow them (`runs/runs.rst`).
- Floorplan ECO (`eco/`, `runs/eco.rst`), tried on the top of ae201ce: the
  subread link's 66 pins move to the notch's vertical edge with 144 cells
  added and none moved (0.34% against 2%); a sign-off run of
  `signoff/ccs_engine_eco.toml` passed 26 checks with setup +52.8 ps and hold
  +11.2 ps at the ECO's budgets (612 and 375 ps, shown binding) before it
  was stopped for lack of memory; drc passed in a run of its own; mutants,
  levels, record and faults did not run. Its final run belongs on the closed
  base.
- Mutant survivors: the six survivors change no port; the property each
  argument rests on is asserted in every bench run (`make own-assertions`,
  in CI), each assertion was seen to fail on its bad input, and the pass
  control's survivor is proved in SymbiYosys (`make own-entry-delay-proof`,
  not in CI). Four steps stay argued from the RTL (`doc/checks.rst`).
- The base flow's post-route stages are now `postroute` and `holdfix`, so
  that ECO names only the floorplan change; the GDS stream reruns on the
  content of its DEF and writes no date into the file.
- Hand-off: `make handoff` copies GDS, LEF, Liberty, netlist and SPEF and
  writes each mode's SDC from the timer (`scripts/handoff_sdc.tcl`), which
  sources nothing. Not yet run on the present layouts.
- CI (`.ci/run`, the test command `make ci`): the model's tests, both
  benches with coverage and mutants, `make own-assertions`, the partition
  through placement with its early sign-off and floorplan targets, and the
  top's early sign-off on its own netlist. CI passed in 1,160 s (19 min
  20 s) on c4eb297; the assertion run was added since.

Partition rows name their run: the recorded sign-off of e90b78f (the
layout before the clock trees were built again), or the recorded sign-off
of 9816fbb on the rebuilt partition. Top figures come from the recorded
run on the fourth layout with the post-route stages of ae201ce, unless a row
names another run.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Round, 8 passes, T = 256 | at most 2,750 cycles | 2,319 cycles | bench `+test=workload` (3a8cb64) |
| Bench runs on RTL | all pass | 12 of 12 | signoff bench (3a8cb64) |
| Mutants, all / control | 85% / 70% | 100% / 85% (partition), 93% / 85% (top); the six survivors change no port, and the properties their arguments rest on are asserted in every bench run (`make own-assertions`, `doc/checks.rst`); the pass control's is also proved (`make own-entry-delay-proof`) | signoff mutants (partition ae201ce; top ae201ce); own assertions (e336dea) |
| Coverage, lines / branches | 90% / 90% | 99.3% / 99.4% (partition), 99.4% / 98.1% (top) | signoff coverage (rebuild, 14fa915) |
| Partition cells | 52,000 planned, synthesis at most 78,000 | 78,099 synthesized, 73,167 without buffers and ties (the check's count), 92,532 placed | signoff size, placement (e90b78f) |
| Top cells | 32,000 planned, synthesis at most 48,000 | 37,368 synthesized | signoff size (764aa9e) |
| Partition setup, slow corner | WNS >= 0 | +38.7 ps | signoff slack (e90b78f) |
| Partition hold, fast corner | WNS >= 0 | +7.3 ps | signoff slack (e90b78f) |
| Partition clock | built tree, slew 60 ps | latency 368 ps, skew 102.5 ps, port skew 36.6 ps, slew 51.7 ps | signoff clocks (e90b78f) |
| Partition utilization | at most 54% (plan's definition) | 54.1% (63.9% by sign-off's definition) | own check, signoff placement (e90b78f) |
| Partition IR drop | at most 0.8% | 0.69% | signoff ir (e90b78f) |
| Partition power, workload | - | 54.8 mW (34.2 mW of it in the SRAMs) | signoff power (e90b78f) |
| Partition DRC, LVS, routing | clean | clean (0 markers, 0 router violations) | signoff drc, lvs, routing (e90b78f) |
| Partition SLVT share | at most 25% | 0% | own check (e90b78f) |
| Partition setup / hold, rebuilt | WNS >= 0 | setup +27.8 ps (slow), hold +8.2 ps (fast) | signoff slack (9816fbb, recorded) |
| Partition clock, rebuilt | skew share 35 ps, slew 60 ps, port skew 58.8 ps | latency 419 ps, register skew 69.1 ps (pending against the 35 ps share), port skew 23.6 ps, slew 53.8 ps | signoff clocks (9816fbb, recorded) |
| Partition utilization, rebuilt | at most 54% (plan's definition) | 50.8% | own check (9816fbb) |
| Partition DRC, LVS, IR, power, rebuilt | clean, 0.8% | clean, clean, 0.63%, 54.7 mW | signoff (9816fbb, recorded) |
| Partition SLVT / RVT, rebuilt | SLVT at most 25% | SLVT 0%; 16 RVT cells from the hold fix | own check, hold-fix log (9816fbb) |
| Top after global route, fourth layout | WNS >= 0 | setup +2.1 ps, hold +5.0 ps, no overflow, 1 CLK pin at 63.9 ps (slow), no clock net over 150 ps | grt stage (de36a6c) |
| Top registers' clock arrival | one spread | gated branches -28 to +5 ps from the mean after balancing; latest register 931 ps against a mean of 803 ps (slow, global route) | runs/clock_tree.rst (764aa9e) |
| Top after global route, present scripts | WNS >= 0 | setup +18.3 ps, hold +10.0 ps, no overflow; partition pins within 4.6 ps (slow) and 16.4 ps (fast); top registers with the partitions' means 42.3 ps (slow), 43.0 ps (fast) | grt stage (938facd) |
| Top after post-route stage, present scripts | WNS >= 0 | setup +27.9 ps, hold +16.5 ps, 0 router markers; 98 pins over the hold-fix stage's slew limits | postroute stage (938facd) |
| Top after hold-fix stage, present scripts | WNS >= 0 | setup +29.6 ps, hold +14.3 ps, 0 router markers, no slew violator (flow's extraction); not signed off | holdfix stage (938facd) |
| Top setup / hold, sign-off | WNS >= 0 | setup +50.9 ps (slow); hold +33.5 ps (slow), +13.5 ps (fast) | signoff slack (ae201ce) |
| Top equivalence, rtl, gate-level runs, LVS, DRC | pass | pass (0 DRC markers, 0 LVS shorts or opens) | signoff equiv, rtl, gatesim, lvs, drc (ae201ce) |
| Top structure, constrained, crossings | pass | pass (every scan flop in a chain) | signoff structure, constrained, crossings (ae201ce) |
| Top slew | 320 ps | pass, worst 286.8 ps (slow) | signoff electrical (ae201ce) |
| Top routing | clean | clean (0 markers, 0 router violations) | signoff routing (ae201ce) |
| Top IR drop | at most 2.2% | 1.83% (VSS), 1.64% (VDD) | signoff ir (ae201ce) |
| Top clock | slew 60 ps, port skew 58.8 ps | slew 44.1 ps, port skew 33.2 ps | signoff clocks (ae201ce) |
| Top power, workload | - | 266.2 mW | signoff power (ae201ce) |
| Top channels | at most 12 um | 11.83 um | own check (ae201ce) |
| Flat timing, both levels | WNS >= 0 | hold -4.0 ps at 8 endpoints (func, fast; inside u_aligner1), setup +38.3 ps (pending) | own check (ae201ce) |
| Flat clock skew | at most 100 ps a domain | core_clk 177.1 ps (slow), 151.0 ps (fast); res_clk 5.2 ps (pending) | own check (ae201ce) |
| Top SLVT share | at most 25% | 0% | own check (ae201ce) |
| ECO: instances added or moved | at most 2% | 144 added, 0 moved (0.34%) | own check, signoff frozen (d6d2caf) |
| ECO: link and stream ports | 612 ps and 375 ps | worst setup +52.8 ps, hold +11.2 ps (lnk_data[53], fast); link setup +192.2 ps at the ECO's extraction | signoff slack, sdc (d6d2caf, trial) |
| Four-state reset, both levels | no control output unknown | 0 unknown samples on RTL and synthesized netlists | own checks (e90b78f, 764aa9e) |
| Scan shift, both levels | every chain shifts | 8 of 8 partition chains, 40 of 40 top chains (165 to 1,256 flops, 256 bits each) on the final netlists | own checks (ae201ce, both final layouts) |

Open items are listed in `signoff/pending` and in the run records under
`runs/`.

## RTL freeze

The RTL is frozen at commit 3a8cb64. The last changes before the freeze came
from the flow's reports: the partition's group clock gates moved onto the core
clock (5e83395, proved equivalent) and the assertions wait for each domain's
reset (3a8cb64, from the gatesim check). The netlists in the layouts were
synthesized from the RTL of 5e83395; the assertion change reaches no logic,
and sign-off's rtl and equiv checks compare the final partition netlist with
the frozen RTL. A later RTL change needs a reason from a report, a review or
a failing test, stated in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, own checks |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the three SRAM macros and the clock gate cell |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | model tests; `tests/cases/` holds generated cases (`model/gen_cases.py`) and the own checks' bad inputs |
| `tb/` | top-level testbench and the partition's unit bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings for OpenROAD-flow-scripts and the flow's own Tcl stages |
| `scripts/` | floorplan target check, own checks (`scripts/own`), feed points, layout picture, proof of the flat clock gates |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | run table and run records |

## Use

The tools are those of the machine: Yosys with the slang frontend,
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and the `signoff` command. `signoff` is the
project's sign-off and is needed to run the checks; only its SIGNOFF PASS
counts as signed off.

    make ci                 # the test command: the model's tests, benches with coverage and
                            # mutants, the bench with the RTL assertions (make own-assertions),
                            # the partition through placement with its early sign-off
                            # and floorplan targets, and the top's early sign-off on a netlist
                            # of its own
    make gds-aligner        # partition to GDS (synthesis, floorplan, grid, scan, placement, tree,
                            # chains in clock order and repair, global and detailed route)
    make gds-engine         # top to GDS, on the partition's early views, with a post-route stage
                            # that closes it against the partition's routed views and a hold fix
                            # for the endpoints that the post-route stage's route leaves near zero
    make eco-engine-floorplan  # floorplan ECO on the signed-off top: link pins on the notch's
                            # edge, GDS in build/ccs_engine_eco
    make signoff            # both levels and the ECO to GDS, signoff on all three, then the own checks
    make handoff            # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
    make own-checks         # the checks that signoff does not make (doc/checks.rst)
    make own-bad            # each own check on its bad input, where it must fail

Every flow stage writes its own database under `build/` and reruns only when
the content of its scripts, constraints or input database changes; the GDS
stream reruns when the content of its DEF changes and writes no date into
the file. The flow runs at a fixed eight threads (`THREADS`; the detailed
routes at the counts set in the Makefile), since results depend on the
thread count. The test command is `make ci`.
