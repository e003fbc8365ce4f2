# auxerre-ccs

auxerre-ccs is a circular consensus polishing engine for ASAP7 at 850 MHz. A
window of up to 256 draft bases and 8 to 24 subread passes arrives on a
64-bit credit-based link. Four hardened aligner partitions (`ccs_aligner`)
align the passes against the draft with a banded max-plus pair-HMM and score
nine single-base edits at every position. The top (`ccs_engine`) sums the
scores, applies the best non-adjacent edits and repeats until no edit helps.
Polished bases and qualities leave on a 64-bit AXI4-Stream in the 1.2 GHz
result clock domain. The design holds 26 SRAM macros.

![Top level](doc/ccs_engine_final.png)

The picture is the routed top of the release run (1798ba0): the four partitions (green, as
abstracts), the top's six macros (blue) in the south-centre tile, the notch
at the northeast and, in yellow, the channel kept free along the notch for
the floorplan ECO's link pins.

## Status

**Release 1.0** is the release run of 1798ba0 (`runs/release.rst`): one
`make -j 4 -k signoff SIGNOFF_FLAGS=--release` from a fresh clone with an
empty build folder rebuilt the partition, the base top and the floorplan ECO
to GDS, and ran sign-off under the release bars and every own check, in
5 h 46 min. All three configurations ended **SIGNOFF PASS** and every own
check passed on both revisions. One target of the specification stays open, the
partition's 35 ps share of the clock-skew budget (below), so the block is
not signed off against every target of its specification. Make was started once more in the same
clone after sign-off refused `--record` beside `--release`; the stages
built before were up to date by content and did not run again (the record
says what did). The repository's later commits change documents, records, a
Makefile comment and a probe script, nothing that a stage reads.

- Partition `ccs_aligner`: SIGNOFF PASS, 28 checks. The release run
  rebuilt it bit for bit as signed off at 9816fbb (`runs/signoff_aligner.rst`),
  and the same partition serves both revisions.
- Top `ccs_engine`, base revision: SIGNOFF PASS, 29 checks. The release
  run's top is a new layout, not that of cf05781: the top's global placement
  diverged at its 230th iteration on identical inputs and thread count, so a
  rebuild of the top gives a layout of the same quality, not the same one.
  The figures below are the release run's; those of cf05781 are in
  `runs/signoff_engine.rst`. The hold-fix stage derates the partitions'
  delays for hold, since their fast views run about 20 ps late against flat
  timing (review row 55, cause found: one arc a pin from the timer's model
  writer), and splits crowded nets whose far pins the router had pushed over
  the slew limit.
- Top, ECO revision (`eco/`, on the release run's base): SIGNOFF PASS, 30
  checks, with its `[frozen]` table (clock tree, ports, logic and outline:
  0 changes) and the ECO's budgets of 612 and 375 ps as read by the run.
  136 instances added, none moved: 0.33% against 2%. The ECO's first
  revision on the base of cf05781 is in `runs/eco.rst`.
- Hand-off: `make handoff` writes both revisions' views, each level in its
  folder under `build/handoff/base` and `build/handoff/eco`: GDS, abstract
  LEF, Liberty at the slow, fast and typical corners, netlist, SPEF (one set
  of extraction rules serves every corner) and the SDC of each mode written
  by the timer, which sources nothing. `make handoff` ran in the release run's clone after it, on release 1.0's layouts, and wrote all 36 views of the two revisions (`runs/release.rst`). Which view serves which
  revision is in `doc/integration.rst`.
- Open, with cause (`signoff/pending`): partition register skew 69.1 ps on
  its final route against the 35 ps share (three attempts in
  `runs/clock_tree.rst`; the full reroute of its hold-fix stage moved it
  from 52.8 ps), while the budget it belongs to, flat skew within 100 ps, is
  met: 98.7 ps on the release run's base, with 1.3 ps to spare.
- Known weaknesses: the partition's hold-fix stage routes the whole
  partition again (an hour), because the incremental route after its edits
  did not converge; the top's global placement is not repeatable run to
  run; the top's post-route stage and the ECO's route step still retry a
  DRT-1231 stop in the same session; the post-route stage leaves partition
  input pins and crowded nets over the hold-fix stage's slew limits, which
  that stage mends; the top's routers do not fit in memory beside a
  sign-off of the top (the release run paused the ECO's router); an applied
  edit can still lower a window's score where the edit changes its
  neighbours' context, which the candidate scores keep (review row 58);
  review rows 45, 48, 52 and 53 are open (`doc/design_review.rst`).
- CI (`.ci/run`, the test command `make ci`): the model's tests, both
  benches with coverage and mutants, `make own-assertions`, the partition
  through placement with its early sign-off and floorplan targets, and the
  top's early sign-off on its own netlist; the last landing passed in
  985 s.

| Target | Specification | Base revision | ECO revision | Run (commit) |
| --- | --- | --- | --- | --- |
| Round, 8 passes, T = 256 | at most 2,750 cycles | 2,319 cycles | 2,319 cycles | signoff goals, release run (1798ba0) |
| Bench runs on RTL | all pass | pass, 16 of 16 items | pass, 16 of 16 items | signoff bench, release run (1798ba0) |
| Mutants, all / control | 85% / 70% | pass; the six survivors change no port, their arguments' properties are asserted in every bench run, the pass control's is proved | pass | signoff mutants, release run (1798ba0); `doc/checks.rst` |
| Top setup, slow corner | WNS >= 0 | +40.1 ps | +37.8 ps | signoff slack, release run (1798ba0) |
| Top hold, fast corner | WNS >= 0 | +15.9 ps | +15.8 ps | signoff slack, release run (1798ba0) |
| Link and stream budgets | base 470 / 292 ps; ECO 612 / 375 ps | closed at 612 / 375 ps | 612 / 375 ps as read | signoff sdc, slack, release run (1798ba0) |
| Top clock | slew 60 ps, port skew 58.8 ps | slew 40.7 ps, port skew 31.2 ps, register skew 68.5 ps, latency 578 ps (slow) | 40.7 ps, 30.6 ps, 68.0 ps, 579 ps | signoff clocks, release run (1798ba0) |
| Flat timing, both levels | WNS >= 0 | setup +27.8 ps, hold +8.2 ps | +27.8 ps, +8.2 ps | own check, release run (1798ba0) |
| Flat clock skew | at most 100 ps a domain | core_clk 98.7 ps (slow), 85.1 ps (fast); res_clk 6.9 ps | 96.1, 82.7, 6.9 ps | own check, release run (1798ba0) |
| Top IR drop | at most 2.2% | 1.83% | 1.83% | signoff ir, release run (1798ba0) |
| Top power, workload | - | 266.2 mW | 266.0 mW | signoff power, release run (1798ba0) |
| Top DRC, LVS, routing | clean | clean | clean | signoff drc, lvs, routing, release run (1798ba0) |
| Die area | at most 194,500 um2 | 193,649 um2 | 193,649 um2 | signoff goals, release run (1798ba0) |
| Top channels | at most 12 um | 11.826 um | 11.826 um | own check, release run (1798ba0) |
| SLVT share | at most 25% | 0% (top), 0% (partition) | 0% | own check, release run (1798ba0) |
| Scan shift | every chain shifts | 40 of 40 top chains, 8 of 8 partition chains | 40 of 40 | own check, release run (1798ba0) |
| Four-state reset | no control output unknown | 0 unknown samples on the synthesized netlists of both levels and on the RTL | same netlists | own check, release run (1798ba0) |
| ECO: instances added or moved | at most 2% | - | 136 added, 0 moved (0.33% of 41,462) | own check, signoff goals, release run (1798ba0) |
| ECO: frozen clock tree, ports, logic, outline | unchanged | - | 0 changes | signoff frozen, release run (1798ba0) |
| Top cells | 32,000 planned, synthesis at most 48,000 | 37,368 synthesized | same netlist | signoff size, release run (1798ba0) |
| Partition cells | 52,000 planned, synthesis at most 78,000 | 78,099 synthesized, 73,167 without buffers and ties (the check's count) | same | signoff size, release run (1798ba0) |
| Partition setup / hold | WNS >= 0 | +27.8 ps (slow) / +8.2 ps (fast) | same | signoff slack, release run (1798ba0); equal to 9816fbb |
| Partition clock | skew share 35 ps, slew 60 ps, port skew 58.8 ps | register skew 69.1 ps (open), port skew 23.6 ps, slew 53.8 ps, latency 419 ps | same | signoff clocks, release run (1798ba0) |
| Partition utilization | at most 54% | 50.8% | same | own check, release run (1798ba0) |
| Partition IR, power, DRC, LVS | 0.8% | 0.63%, 54.7 mW, clean, clean | same | signoff, release run (1798ba0) |

Open items are listed in `signoff/pending` and in the run records under
`runs/`; `runs/timing_summary.rst` has setup and hold by mode and corner for
each level and revision.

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
| `eco/` | floorplan ECO of the top: its scripts, views and make rules |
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
    make signoff            # both levels and the ECO to GDS, signoff on all three, and the own checks
    make -j 4 -k signoff SIGNOFF_FLAGS=--release
                            # the release run: the same under the release bars, about six hours
    make handoff            # both revisions' GDS, LEF, Liberty, netlist, SPEF and SDC by level,
                            # in build/handoff/base and build/handoff/eco
    make own-checks         # the checks that signoff does not make (doc/checks.rst)
    make own-bad            # each own check on its bad input, where it must fail

Every flow stage writes its own database under `build/` and reruns only when
the content of its scripts, constraints or input database changes; the GDS
stream reruns when the content of its DEF changes and writes no date into
the file. The flow runs at a fixed eight threads (`THREADS`; the detailed
routes at the counts set in the Makefile), since results depend on the
thread count. The partition rebuilds bit for bit; the top's global
placement does not repeat exactly, so a rebuild of the top is a new layout
of the same quality (`runs/release.rst`). The test command is `make ci`.
