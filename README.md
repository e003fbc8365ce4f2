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

Both levels are signed off: `signoff run --record` ends SIGNOFF PASS on the
partition and on the top. Open are the project's own checks of flat timing
and flat clock skew across the hierarchy, and the partition's utilization
target (see `signoff/pending`). Each figure names the commit of the run that
made it.

- Partition `ccs_aligner`: **SIGNOFF PASS**, recorded (`signoff run
  signoff/ccs_aligner.toml --record`, 27 checks passed, the rest not
  applicable). Layout from the stages of e90b78f (the clock-tree stage's
  split of wide leaf nets now finds its pins, and the repairs keep 25 ps of
  hold), RTL of 3a8cb64. Its own utilization check fails: 54.1% against
  54%, from the hold buffers (pending, three attempts recorded).
- Top `ccs_engine`: **SIGNOFF PASS**, recorded (`signoff run
  signoff/ccs_engine.toml --record -j 12`, 29 checks passed, the rest not
  applicable) on the fourth layout (stages of de36a6c, synthesis hook of
  dd8cd28, 37,368 cells) with the ECO and closing ECO of ae201ce. Setup
  +50.9 ps, hold +13.5 ps; LVS, DRC and routing clean. The ECO now takes
  about 140 ps of delay buffers out of the top's clock trunks, so that the
  top's registers meet the partitions' flops, and the closing ECO
  (`flow/engine/close.tcl`) puts delay buffers ahead of any hold endpoint
  that the ECO's route leaves under 10 ps (none on this layout; on 8b02c7a,
  signed off before the trunks were shortened, 7 buffers took hold from
  -1.3 to +10.2 ps).
- Flat checks across the hierarchy (own, pending): core_clk skew 177.1 ps
  against 100 ps (309.2 ps before the trunks were shortened) and hold
  -4.0 ps at 8 endpoints inside u_aligner1 (setup +38.3 ps). What is left
  is the spread inside each level: the score combiner's registers span
  177 ps, each partition's flops about 108 ps, and the top drives the
  partition clock pins through long wires (108 to 350 ps of slew), which
  the partition's ideal-edge views do not see (`runs/signoff_engine.rst`).
  Building both trees again to the plan's split is the open step.
- Floorplan ECO (`eco/`, `runs/eco.rst`): the subread link's 66 pins move to
  the notch's vertical edge, 261 old link buffers come out and 144 go in, no
  cell moves (0.34% of the 42,972 instances, limit 2%). Not signed off yet:
  a trial run of `signoff/ccs_engine_eco.toml` at d6d2caf passed 26 checks
  (frozen clock tree, ports, logic and outline; equiv, rtl, gatesim, lvs,
  routing, slack with setup +52.8 ps and hold +11.2 ps at the ECO's budgets
  of 612 and 375 ps), then goals and drc passed in runs of their own;
  mutants, levels and record were not run.
- What the fourth layout fixed, each in the run records: scan flops all in
  chains, the score combiner's slow gated-clock trunk cut at the tree
  stage, extraction with via resistances in a session of its own, the SDC
  read after the parasitics in the ECO (port budgets count from the mean
  arrival), changed nets given placement estimates in the repair (setup
  -21.5 ps at lnk_data[3] before), the routed partition abstract's extra
  obstructions (0.45 um along each partition's top edge) added at the top
  (an LVS short of net7200 into u_aligner2 before), the closing ECO and
  the shortened clock trunks.
- CI (`.ci/run`, the test command `make ci`): the model's tests, both
  benches with coverage and mutants, the bench with assertions on internal
  signals bound into the RTL (`make own-assertions`), the partition through
  placement with its early sign-off and floorplan targets, and the top's
  early sign-off on a netlist synthesized for it alone (`make
  early-engine`). That netlist
  folds the template sequencer's ring write enables before synthesis, which
  takes the top's synthesis from 33 minutes to about 4; it keeps all 5,471
  register names, and the early check reads the same 45 items and figures
  on it as on the layout's netlist (5ff3e59). The layout's synthesis is
  unchanged. CI passed in 20 min 41 s at abaf8d2, the first run with the
  top's early check.

Partition figures come from `signoff run signoff/ccs_aligner.toml --record`
on the layout of e90b78f (recorded again at ae201ce, same figures); top
figures from the recorded run on the fourth layout with the ECO of ae201ce
unless a row names another run.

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
| Partition utilization | at most 54% (plan's definition) | 54.1% (63.9% by sign-off's definition; pending) | own check, signoff placement (e90b78f) |
| Partition IR drop | at most 0.8% | 0.69% | signoff ir (e90b78f) |
| Partition power, workload | - | 54.8 mW (34.2 mW of it in the SRAMs) | signoff power (e90b78f) |
| Partition DRC, LVS, routing | clean | clean (0 markers, 0 router violations) | signoff drc, lvs, routing (e90b78f) |
| Partition SLVT share | at most 25% | 0% | own check (e90b78f) |
| Top after global route, fourth layout | WNS >= 0 | setup +2.1 ps, hold +5.0 ps, no overflow, 1 CLK pin at 63.9 ps (slow), no clock net over 150 ps | grt stage (de36a6c) |
| Top registers' clock arrival | one spread | gated branches -28 to +5 ps from the mean after balancing; latest register 931 ps against a mean of 803 ps (slow, global route) | runs/clock_tree.rst (764aa9e) |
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
