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

The picture is the routed top of the current RTL (layout of 6ae63f7, not yet signed off): the four partitions (green, as
abstracts), the top's six macros (blue) in the south-centre tile, the notch
at the northeast and, in yellow, the channel kept free along the notch for
the floorplan ECO's link pins.

## Status

The current RTL (6ae63f7 and later, unchanged since) mends four functional
defects found at the ports: steep backward passes after a template has
shrunk, short overlaps of the two reset pins, a result reset just before a
header or in a selection round, and edits priced below the template's real
score (review rows 58 to 61, with a test each). The partition has been laid
out and signed off on it. The top has been laid out from it to GDS in the
working build folder (global route -4.2 ps setup and +8.9 ps hold;
post-route stage +12.4 ps and +15.8 ps by its own timer; the hold-fix stage
added 116 buffers), but its sign-off, the own checks on its layout, the
floorplan ECO and the ECO's sign-off have not run (`signoff/pending`). **The block
is therefore not signed off on its current RTL.** Release 1.0 (1798ba0, RTL
of 3a8cb64, `runs/release.rst`) is the last top signed off at every level,
and it lacks the four mends.

- Partition `ccs_aligner`, layout of 6ae63f7: **SIGNOFF PASS**, 28 checks,
  in a run that recorded its figures (`runs/signoff_aligner.rst`); the
  plain run before it passed every check but `record`, which still held
  release 1.0's cell and endpoint counts.
- Top `ccs_engine`: release 1.0 passed 29 checks (base) and 30 (ECO, 136
  instances added, none moved, frozen table unchanged). The figures below
  for the top are release 1.0's.
- Open, with cause (`signoff/pending`):
  - Flat clock skew now counts every sequential clock pin, the SRAMs'
    included, and the 100 ps budget is missed: a probe of the partition of
    6ae63f7 alone reads 119.5 ps at the slow corner from its subread
    buffer's SRAM pin to its latest register. The SRAMs are clocked early
    on purpose to pay for their input hold. The flat figure of the current
    layout is not measured yet (review row 63).
  - Partition register skew 97.2 ps against its 35 ps share (69.1 ps on
    release 1.0). The latest registers are those whose clock pins the
    hold-fix stage's slew mend put behind a buffer; without them the
    registers spread 77.6 ps.
  - The top and the ECO on the current RTL, as above.
  - The proof that a stage of the pass control's entry delay may load
    during reset (it backs a mutant survivor's argument) found no result
    in 1500 s on the longer delay line of the current RTL.
- Known weaknesses: an applied edit can still lower a window's score where
  the edit changes its neighbours' context, which the candidate scores keep
  (review row 58, a listed model test that fails); one scorer-lane mutant of
  the top survives since the top no longer reads sub(t[j]) (`doc/checks.rst`);
  credits of held flits come back late behind every window header (review
  row 62); the partition's hold-fix stage routes the whole partition again
  (75 minutes here); the top's global placement is not repeatable run to
  run; the top's post-route stage and the ECO's route step retry a DRT-1231
  stop in the same session; the top's routers do not fit in memory beside a
  sign-off of the top; review rows 45, 48, 52 and 53 are open
  (`doc/design_review.rst`).
- CI (`.ci/run`, the test command `make ci`): the model's tests, the
  partition's unit bench, both benches with coverage and mutants, `make
  own-assertions`, the partition through placement with its early sign-off
  and floorplan targets, and the top's early sign-off on its own netlist. A
  run from a fresh clone of 5ee53df passed in 20 min 18 s beside the top's
  detailed route.

Figures that rest on the SRAMs' typical-only timing views, timed at the slow
and fast corners with 10% derates, are marked (est.): slack, flat timing,
clock skew and power.

| Target | Specification | Current RTL (6ae63f7) | Release 1.0 base | Release 1.0 ECO | Run |
| --- | --- | --- | --- | --- | --- |
| Round, 8 passes, T = 256 | at most 2,750 cycles | 2,333 cycles | 2,319 cycles | 2,319 cycles | signoff goals, partition sign-off of 6ae63f7; release run (1798ba0) |
| Bench runs on RTL | all pass | 16 of 16 items (top's bench), 15 of 15 (partition's sign-off) | 16 of 16 | 16 of 16 | signoff bench |
| Partition unit bench | all pass | 10 of 10 runs | - | - | make unit-aligner |
| Mutants, all / control | 85% / 70% | partition 100% / 85%; top 27 of 30 / 18 of 20 | pass | pass | signoff mutants; `doc/checks.rst` |
| Top setup, slow corner | WNS >= 0 | not signed off | +40.1 ps (est.) | +37.8 ps (est.) | signoff slack, release run (1798ba0) |
| Top hold, fast corner | WNS >= 0 | not signed off | +15.9 ps (est.) | +15.8 ps (est.) | signoff slack, release run (1798ba0) |
| Link and stream budgets | base 470 / 292 ps; ECO 612 / 375 ps | not signed off | closed at 612 / 375 ps (est.) | 612 / 375 ps as read (est.) | signoff sdc, slack, release run (1798ba0) |
| Top clock | slew 60 ps, port skew 58.8 ps | not signed off | slew 40.7 ps, port skew 31.2 ps, register skew 68.5 ps, latency 578 ps (slow, est.) | 40.7 ps, 30.6 ps, 68.0 ps, 579 ps (est.) | signoff clocks, release run (1798ba0) |
| Flat timing, both levels | WNS >= 0 | not run | setup +27.8 ps, hold +8.2 ps (est.) | +27.8 ps, +8.2 ps (est.) | own check, release run (1798ba0) |
| Flat clock skew, every sequential clock pin | at most 100 ps a domain | **missed**: partition alone 119.5 ps with its SRAM pin (slow, est.); flat not run | 98.7 ps (slow), 85.1 ps (fast) over registers only, the SRAM pins not counted (est.) | 96.1, 82.7 ps, registers only (est.) | probe of the partition of 6ae63f7; own check, release run (1798ba0) |
| Top IR drop | at most 2.2% | not signed off | 1.83% | 1.83% | signoff ir, release run (1798ba0) |
| Top power, workload | - | not signed off | 266.2 mW (est.) | 266.0 mW (est.) | signoff power, release run (1798ba0) |
| Top DRC, LVS, routing | clean | not signed off | clean | clean | signoff drc, lvs, routing, release run (1798ba0) |
| Die area | at most 194,500 um2 | not signed off | 193,649 um2 | 193,649 um2 | signoff goals, release run (1798ba0) |
| Top channels | at most 12 um | not run | 11.826 um | 11.826 um | own check, release run (1798ba0) |
| SLVT share | at most 25% | partition 0% | 0% (top), 0% (partition) | 0% | own check |
| Scan shift | every chain shifts | partition 8 of 8 chains | 40 of 40 top chains, 8 of 8 partition chains | 40 of 40 | own check |
| Four-state reset | no control output unknown | 0 unknown samples on the synthesized netlists of both levels and on the RTL | same | same netlists | own check |
| ECO: instances added or moved | at most 2% | not run | - | 136 added, 0 moved (0.33% of 41,462) | own check, signoff goals, release run (1798ba0) |
| ECO: frozen clock tree, ports, logic, outline | unchanged | not run | - | 0 changes | signoff frozen, release run (1798ba0) |
| Top cells | 32,000 planned, synthesis at most 48,000 | 38,042 synthesized (Yosys count) | 37,368 synthesized | same netlist | synthesis report; signoff size, release run (1798ba0) |
| Partition cells | 52,000 planned, synthesis at most 78,000 | 75,818 synthesized, 70,957 logic cells | 78,099 synthesized, 73,167 without buffers and ties | same | signoff size |
| Partition setup / hold | WNS >= 0 | +20.7 ps (slow) / +4.1 ps (fast) (est.) | +27.8 ps / +8.2 ps (est.) | same | signoff slack |
| Partition clock | skew share 35 ps, slew 60 ps, port skew 58.8 ps | register skew 97.2 ps (open), port skew 29.5 ps, slew 49.9 ps, latency 431 ps (est.) | 69.1 ps (open), 23.6 ps, 53.8 ps, 419 ps (est.) | same | signoff clocks |
| Partition utilization | at most 54% | 51.2% | 50.8% | same | own check |
| Partition IR, power, DRC, LVS | 0.8% | 0.54%, 54.5 mW (est.), clean, clean | 0.63%, 54.7 mW (est.), clean, clean | same | signoff |

Open items are listed in `signoff/pending` and in the run records under
`runs/`; `runs/timing_summary.rst` has release 1.0's setup and hold by mode
and corner for each level and revision.

## RTL freeze

The RTL was frozen at 3a8cb64 for release 1.0 and changed after it only for
four failing tests at the ports (review rows 58 to 61): the partition at
4d1c3e5 and f832fc4 (a longer entry delay for backward passes, the pass
score on the group-1 beats), the top at the merges d534e74 (resets) and
e51a856 (edit pricing). The RTL of 6ae63f7 is frozen again. A later change
needs a reason from a report, a review or a failing test, stated in its
commit.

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

    make ci                 # the test command: the model's tests, the partition's unit bench
                            # (make unit-aligner), benches with coverage and mutants, the bench
                            # with the RTL assertions (make own-assertions),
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
