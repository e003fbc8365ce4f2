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

The picture is the routed top of 6ae63f7 as built with the scripts of
2acb6a4: the four partitions (green, as abstracts), the top's six macros
(blue) in the south-centre tile, the notch at the northeast and, in yellow,
the channel kept free along the notch for the floorplan ECO's link pins.

## Status

The current RTL (ac5f051) mends the last two selection and scoring defects
of the repriced candidates. A deletion now also counts the passes that hold
the deleted base, which insert it in column j-1 (review row 65), and a round
whose several edits do not raise the window's score S is dropped for the
best single edit of the round before, while the round before the limit
applies only its best single edit (review row 66). It keeps the repricing of
eb78383 (review row 64) and the four mends of 6ae63f7 at the ports (review
rows 58 to 61). The band width is 24. **Nothing of the current RTL is
signed off yet**, and its layout is under way (below). What ran on it:

- The model's tests: 54 pass, with no expected failure left. The partition's
  unit bench: 12 of 12 runs, with the new pass case `pass_held`.
- Both benches with coverage and mutants (`make bench-aligner
  bench-engine`): the partition's 15 of 15 bench items, coverage, 30 of 30
  mutants and 17 of 20 in control logic; the top's 16 of 16 bench items,
  coverage, 27 of 30 mutants and 18 of 20 in control logic. The round
  figure is 2,594 cycles against 2,750, since a window at round limit 2
  spends about 280 cycles on its first round's single-edit walk. Each survivor is argued, with an RTL assertion
  or a proof, in `doc/checks.rst`; the new one, a bit inverted at the input
  of a band pair's floor comparison, is equivalent, since a comparison with
  -2^15 reads only the top three bits of the sum.
- Partition synthesis: 85,454 cells, **80,123 logic cells against the
  78,000 bar** (open, `signoff/pending`), 16,583 um2 with the macros; the
  floorplan's estimate of the outline is 30,128 um2 against the locked
  31,000. The deletion's insertion term adds about 370 cells to each of the
  24 scorer lanes (`runs/deletion_area.rst`).

The partition of eb78383, which lacks both mends, is signed off after the
partition's ECO stage (`make eco-aligner`), which mends on the hold fix's
database what that stage leaves: **SIGNOFF PASS**, 28 checks, in a run that
recorded its figures (dd74869, `runs/signoff_aligner.rst`). Five delay
buffers went ahead of two scan shift paths (-7.3 ps and +3.8 ps fast before),
and a full reroute with M2 keep-out strips along the macros' edges cleared
the router's marker: setup +4.9 ps, hold +8.3 ps, die 27,977 um2, IR drop
0.76%. The top and the floorplan ECO of eb78383 were not built.

The layout of the current RTL at both levels was started from synthesis on
7e30545. The partition's outline is 177.120 x 170.100 um (30,128 um2,
against the locked 31,000); its clock-tree stage read +34.4 ps of setup and
its global route +5.2 ps of setup and +0.6 ps of hold after repair, and its
detailed route was running when this README was written, beside the top's
placement.

The last complete layouts, of both levels and the floorplan ECO, are of
6ae63f7, which lacks the repriced candidates:

- Partition `ccs_aligner`, layout of 6ae63f7: **SIGNOFF PASS**, 28 checks,
  in a run that recorded its figures (`runs/signoff_aligner.rst`); rebuilt
  from an empty build folder on 9c70294 and again on 64ba440, and signed off
  each time with the same figures in every digit.
- Top `ccs_engine`: the layout of 6ae63f7 built with the scripts of 2acb6a4
  passed, **SIGNOFF PASS**, 29 checks, in a run that recorded its figures
  (`runs/signoff_engine.rst`). The top of the current scripts (paths from
  `res_clk` into `core_clk` bounded at 416 ps, review row 52; SRAMs hung
  again after the latency matching, review row 45) was built on 64ba440 to
  e840c48 and was not signed off on its own.
- Floorplan ECO of that top (6ae63f7, current scripts): **SIGNOFF PASS**,
  30 checks, in a run that recorded its figures (2c4cb0d): setup +9.5 ps,
  hold +11.8 ps, 132 cells added or moved, die 189,463 um2.
- Open, with cause (`signoff/pending`):
  - Flat clock skew counts every sequential clock pin, the SRAMs' included,
    and the 100 ps budget is **missed**: on the routed floorplan ECO of the
    top of 6ae63f7 on the current scripts, 169.9 ps at the slow corner and
    123.0 ps at the fast one (140.1 and 89.7 ps over the registers alone).
    Hanging the top's SRAMs again after the latency matching (review row 45)
    took it from 517.7 ps; the rest is the registers' own spread, 97.2 ps
    inside a partition and up to 35 ps between the partition clock pins.
  - Partition register skew 97.2 ps against its 35 ps share. The latest
    registers are those whose clock pins the hold-fix stage's slew mend put
    behind a buffer; without them the registers spread 77.6 ps.
- Known weaknesses: a window that reaches a low round limit polishes less
  than before the round fallback, since the round before its limit applies
  one edit; of the top's mutants
  the walker's length, `walk_valid`, a band pair's exit saturation and two
  template-ring moves survive, and three of the partition's in control
  logic (`doc/checks.rst`); the partition's hold-fix stage routes the whole
  partition again (75 minutes, 1 h 51 min on the machine of 64ba440), and
  its ECO stage, where it has something to mend, routes it again once more
  (1 h), so a rebuild of all three layouts and their sign-offs from an empty
  build folder takes about nine hours; the ECO stage's path for a database
  with nothing to mend ran once, on the partition of eb78383 after its ECO
  (input through unchanged, no endpoint under 8 ps), and the route step that
  the hold fix and the ECO now share has not run since it was shared; the
  top's global placement is not repeatable run to run; the top's post-route stage
  and the ECO's route step retry a DRT-1231 stop in the same session; the
  top's routers do not fit in memory beside a sign-off of the top; `make
  own-bad` is not part of CI, so a bad input that no longer fails is found
  only when it is run by hand; review rows 48 and 53 are open, and row 52
  is fixed in the scripts and met on the signed-off ECO of the current
  scripts (`doc/design_review.rst`).
- CI (`.ci/run`, the test command `make ci`): the model's tests, the
  partition's unit bench, both benches with coverage and mutants, `make
  own-assertions`, the proof of the entry delay and its bad input, the
  partition through placement with its early sign-off and floorplan
  targets, and the top's early sign-off on its own netlist. A run from a
  fresh clone of ac5f051 passed in 19 min 45 s beside the layout stages of
  the current RTL (20 min 18 s on a quieter machine, 5ee53df).

The table holds the layouts of 6ae63f7; the current RTL has none yet. Its
RTL-level figures are in the Status above, and its round takes 2,594 cycles
(the top's bench). The signed-off partition of eb78383 is described in
`runs/signoff_aligner.rst`.

Figures that rest on the SRAMs' typical-only timing views, timed at the slow
and fast corners with 10% derates, are estimates and marked (est.): slack,
flat timing, clock latency and skew, and power.

| Target | Specification | Base (layout of 6ae63f7, scripts of 2acb6a4) | ECO (6ae63f7, current scripts, 2c4cb0d) | Run |
| --- | --- | --- | --- | --- |
| Round, 8 passes, T = 256 | at most 2,750 cycles | 2,333 cycles | same RTL | signoff goals, top sign-off on 2acb6a4 |
| Bench runs on RTL | all pass | 16 of 16 items (top's bench), 15 of 15 (partition's) | same RTL | signoff bench |
| Partition unit bench | all pass | 10 of 10 runs | same RTL | make unit-aligner |
| Mutants, all / control | 85% / 70% | top 28 of 30 / 18 of 20; partition 100% / 85% (RTL of 6ae63f7) | same RTL | signoff mutants on 5230f73 (top), 6ae63f7 (partition); on the current RTL 27 of 30 / 18 of 20 (top) and 30 of 30 / 17 of 20 (partition), `doc/checks.rst` |
| Top setup, slow corner | WNS >= 0 | +11.1 ps (est.) | +9.5 ps (est.) | signoff slack |
| Top hold, fast corner | WNS >= 0 | +15.8 ps (est.) | +11.8 ps (est.) | signoff slack |
| Link and stream budgets | base 470 / 292 ps; ECO 612 / 375 ps | output setup +51.0 ps (est.) | met at 612 / 375 ps (signoff sdc and slack pass) | signoff sdc, slack |
| Top clock | slew 60 ps, port skew 58.8 ps | slew 43.9 ps, port skew 36.6 ps, register skew 71.3 ps, latency 603 ps (slow, est.) | slew 46.9 ps, port skew 22.0 ps, register skew 53.5 ps, latency 604 ps (slow, est.) | signoff clocks |
| Flat timing, both levels | WNS >= 0 | setup +11.1 ps, hold +4.1 ps (est.) | worst +4.1 ps (est.) | own check |
| Flat clock skew, every sequential clock pin | at most 100 ps a domain | **missed**: 517.7 ps slow, 320.7 ps fast with the 26 SRAMs; 138.0 / 95.5 ps over registers (est.) | **missed**: 169.9 ps slow, 123.0 ps fast with the SRAMs; 140.1 / 89.7 ps over registers (est.) | own check |
| Top IR drop | at most 2.2% | 1.94% | 1.94% | signoff ir |
| Top power, workload | - | 265.2 mW (est.) | 265.0 mW (est.) | signoff power |
| Top DRC, LVS, routing | clean | clean | clean | signoff drc, lvs, routing |
| Die area | at most 194,500 um2 | 189,463 um2 | 189,463 um2 | signoff goals |
| Top channels | at most 12 um | 11.664 um | 11.664 um | own check |
| SLVT share | at most 25% | 0% (top), 0% (partition) | 0% (top) | own check |
| Scan shift | every chain shifts | 40 of 40 top chains, 8 of 8 partition chains | every top chain (0 failures) | own check |
| Four-state reset | no control output unknown | 0 unknown samples on the synthesized netlists of both levels and on the RTL | same netlists | own check |
| ECO: instances added or moved | at most 2% | - | 132 cells, 0.31% | own check, signoff goals |
| ECO: frozen clock tree, ports, logic, outline | unchanged | - | unchanged | signoff frozen |
| Top cells | 32,000 planned, synthesis at most 48,000 | 38,032 synthesized, 34,864 logic cells | same netlist | signoff size |
| Partition cells | 52,000 planned, synthesis at most 78,000 | 75,818 synthesized, 70,957 logic cells | same partition | signoff size |
| Partition setup / hold | WNS >= 0 | +20.7 ps (slow) / +4.1 ps (fast) (est.) | same partition | signoff slack |
| Partition clock | skew share 35 ps, slew 60 ps, port skew 58.8 ps | register skew 97.2 ps (**missed**), port skew 29.5 ps, slew 49.9 ps, latency 431 ps (est.) | same partition | signoff clocks |
| Partition utilization | at most 54% | 51.2% | same partition | own check |
| Partition IR, power, DRC, LVS | 0.8% | 0.54%, 54.5 mW (est.), clean, clean | same partition | signoff |

Open items are listed in `signoff/pending` and in the run records under
`runs/`; `runs/timing_summary.rst` has release 1.0's setup and hold by mode
and corner for each level and revision.

## RTL freeze

The RTL was frozen at 3a8cb64 for release 1.0 and changed after it only for
four failing tests at the ports (review rows 58 to 61): the partition at
4d1c3e5 and f832fc4 (a longer entry delay for backward passes, the pass
score on the group-1 beats), the top at the merges d534e74 (resets) and
e51a856 (edit pricing). The RTL of 6ae63f7 was frozen again, and changed
since for the candidates' context (eb78383, review row 64), the deletion's
insertion term (review row 65) and the round fallback (review row 66), each
for failing tests at the ports; the current RTL (ac5f051) is to be laid out
once with all of them. A later change needs a reason from a report, a
review or a failing test, stated in its commit.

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
