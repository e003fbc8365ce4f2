# auxerre-ccs

auxerre-ccs is a circular consensus polishing engine for ASAP7 at 850 MHz. A
window of up to 256 draft bases and 8 to 24 subread passes arrives on a
64-bit credit-based link. Four hardened aligner partitions (`ccs_aligner`)
align the passes against the draft with a banded max-plus pair-HMM and score
nine single-base edits at every position. The top (`ccs_engine`) sums the
scores, applies the best non-adjacent edits and repeats until no edit helps.
Polished bases and qualities leave on a 64-bit AXI4-Stream in the 1.2 GHz
result clock domain. The design holds 26 SRAM macros.

![Placed top level](doc/ccs_engine_place.png)

The picture is the placed top: the four partitions (green, as abstracts), the
top's six macros in the south-centre tile, the notch at the northeast and, in yellow, the channel kept free along the notch for the ECO's link pins.

## Status

Not signed off. The RTL, the reference model and the testbench are complete
and agree. Both levels have been synthesized, floorplanned and globally
placed. Clock tree, routing, GDS and the full `signoff` run have not been done
yet. Figures below come from the commits named in each row.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Round, 8 passes, T = 256 | at most 2,750 cycles | 2,319 cycles | bench `+test=workload`, W = 26 (9515bfb) |
| Bench runs on RTL | all pass | 12 of 12 | `signoff run --only lock,design,bench` (5d733bc), and Verilator at 9515bfb |
| Mutants, all / control | 85% / 70% | 67% / 80% (partition, 9515bfb), 73% / 85% (top, 95713cd) | `signoff --only mutants`, pending |
| Partition cells | 26,000 planned | about 71,000 logic at W = 26 (66,620 at W = 24) | flow synthesis, runs/w_decision.rst |
| Top cells | 16,000 planned | 36,908 | flow synthesis (5d733bc) |
| Partition setup, placed, slow corner | WNS >= -59 ps | +80 ps (W = 24: +99 ps) | `make place-aligner` (RTL of 9515bfb) |
| Top core_clk setup, placed | WNS >= -59 ps | -20.0 ps (at `lnk_credit`) | `make place-engine` (RTL of 9515bfb) |
| Top res_clk setup, placed | WNS >= -42 ps | +133.3 ps | `make place-engine` (RTL of 9515bfb) |
| Partition utilization | 54% final | 47.3% at placement (plan's definition), 59% tool figure | `make place-aligner`, scripts/check_targets.tcl (9515bfb) |
| Clock tree, routing, DRC, LVS, IR | as specified | not run | |

Open items are listed in `signoff/pending` and in the run records.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the three SRAM macros and the clock gate cell |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | model tests; `tests/cases/` holds generated cases (`model/gen_cases.py`) |
| `tb/` | top-level testbench and the partition's unit bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts synthesis settings and the own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | run records |

## Use

The tools are those of the machine: Yosys with the slang frontend,
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3
and the `signoff` command, which is the project's sign-off and is needed to
run the checks.

    make ci                 # the test command: bench, partition placement, early checks, floorplan targets
    make place-aligner      # partition through global placement
    make place-engine       # top through global placement
    make bench              # signoff run --only lock,design,bench on both levels
    python3 -m pytest -p no:cacheprovider tests   # model tests
    python3 model/gen_cases.py --width 26 --out tests/cases

The test command is `make ci`.
