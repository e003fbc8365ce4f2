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

Not signed off. Both levels were built again from an empty build folder in
this round, with the scan restitch fixed, a split of wide clock leaves in the
partition (which, through a script fault, moved almost none of its pins),
and, at the top, buffers ahead of early gated branches and a fallback for
SRAMs behind a late gate.

- Partition: routed, streamed and through full `signoff` runs. The recorded
  run is OPEN: 25 checks pass; `slack` (hold -0.18 ps at one scan input, fast
  corner) and `clocks` (slew 69.7 ps at 15 of 10,045 clock pins, against 60)
  are on the pending list. Layout of the stages of 8dc5cf2 (the scripts up to
  f3bb99c give byte-identical partition databases), RTL of 3a8cb64.
- Top: routed on the partition's early views and closed by its ECO stage
  against the routed views (stages of 47bd084: the ECO also reroutes the
  nets of cells beside every changed one, after a DRT-1231 stop). Its full
  `signoff` run ended FAIL with 18 checks passed; equiv, gatesim, slack,
  lvs, power and drc passed every item and failed only on stale pending rows
  of the first layout (now removed);
  electrical (slew 369 ps at 21 pins), routing (2 spacing markers) and IR
  (4.9% against 2.2%) are open, and rtl differs from the RTL on 73 of 75
  outputs while the final netlist equals the synthesized one (not yet
  looked into). Details in `runs/signoff_engine.rst`.
- The split fix for the partition's clock leaves (2541fb1) is in the
  clock-tree stage's script but has run on no layout; with it the next
  `make` rebuilds the partition from that stage and the top after it.
- CI (`.ci/run`, the test command) failed on 09c74e8 because signoff 1.6 no
  longer accepts own-check rows under a configuration's name; they now stand
  under `own:`.

Partition figures come from `signoff run signoff/ccs_aligner.toml --record`
on the rebuilt layout; other rows name their runs.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Round, 8 passes, T = 256 | at most 2,750 cycles | 2,319 cycles | bench `+test=workload` (3a8cb64) |
| Bench runs on RTL | all pass | 12 of 12 | signoff bench (3a8cb64) |
| Mutants, all / control | 85% / 70% | 100% / 85% (partition), 93% / 80% (top) | signoff mutants (rebuild, 14fa915) |
| Coverage, lines / branches | 90% / 90% | 99.3% / 99.4% (partition), 99.4% / 98.1% (top) | signoff coverage (rebuild, 14fa915) |
| Partition cells | 52,000 planned, synthesis at most 78,000 | 78,099 synthesized, 73,167 without buffers and ties (the check's count), 81,579 placed | signoff size, placement (rebuild) |
| Top cells | 32,000 planned, synthesis at most 48,000 | 36,594 synthesized | signoff size (3a8cb64) |
| Partition setup, slow corner | WNS >= 0 | +26.6 ps | signoff slack (rebuild) |
| Partition hold, fast corner | WNS >= 0 | -0.18 ps at 1 of 20,881 endpoints (pending) | signoff slack (rebuild) |
| Partition clock | built tree, slew 60 ps | latency 368 ps, skew 105 ps, port skew 37 ps, slew 69.7 ps (pending) | signoff clocks (rebuild) |
| Partition utilization | at most 54% (plan's definition) | 50.5% (61.1% by sign-off's definition) | own check, signoff placement (rebuild) |
| Partition IR drop | at most 0.8% | 0.70% | signoff ir (rebuild) |
| Partition power, workload | - | 54.3 mW (34.2 mW of it in the SRAMs) | signoff power (rebuild) |
| Partition DRC, LVS, routing | clean | clean (0 markers, 0 router violations) | signoff drc, lvs, routing (rebuild) |
| Partition SLVT share | at most 25% | 0% | own check (rebuild) |
| Top after global route | WNS >= 0 | setup +7.8 ps, hold +10.1 ps, no overflow | `make grt-engine` (aeaefb5) |
| Top registers' clock arrival | one spread | 724 to 775 ps at global route (653 to 776 before the early branches were delayed) | runs/clock_tree.rst (aeaefb5) |
| Top setup / hold, sign-off | WNS >= 0 | met at every corner in both modes | signoff slack (rebuild, 47bd084 stages) |
| Top equivalence, gate-level runs, LVS | pass | pass (restitch and merge faults of the first layout gone) | signoff equiv, gatesim, lvs (rebuild) |
| Top slew | 320 ps | 369 ps at 21 pins (pending) | signoff electrical (rebuild) |
| Top routing | clean | 2 M4 spacing markers at score-bank pins (pending) | signoff routing (rebuild) |
| Top IR drop | at most 2.2% | 4.91% VDD, 4.06% VSS, inside the south partitions (pending) | signoff ir (rebuild) |
| Top channels | at most 12 um | 11.83 um | own check (rebuild) |
| Flat timing, both levels | WNS >= 0 | setup +26.2 ps, hold -14.3 ps at 304 endpoints (pending) | own check (rebuild) |
| Flat clock skew | at most 100 ps a domain | core_clk 217.3 ps, res_clk 8.4 ps (pending) | own check (rebuild) |
| Top SLVT share | at most 25% | 0% | own check (rebuild) |
| Four-state reset, both levels | no control output unknown | 0 unknown samples on RTL and synthesized netlists | own checks (rebuild) |
| Scan shift, both levels | every chain shifts | 8 of 8 partition chains, 40 of 40 top chains on the final netlists | own checks (rebuild) |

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

    make ci                 # the test command: the model's tests, and both benches with
                            # coverage and mutants
    make gds-aligner        # partition to GDS (synthesis, floorplan, grid, scan, placement, tree,
                            # chains in clock order and repair, global and detailed route)
    make gds-engine         # top to GDS, on the partition's early views, with the ECO stage that
                            # closes it against the partition's routed views
    make signoff            # both levels to GDS, signoff on both, then the own checks
    make handoff            # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
    make own-checks         # the checks that signoff does not make (doc/checks.rst)
    make own-bad            # each own check on its bad input, where it must fail

Every flow stage writes its own database under `build/` and reruns only when
the content of its scripts, constraints or input database changes. The flow
runs at a fixed eight threads (`THREADS`), since results depend on the
thread count. The test command is `make ci`.
