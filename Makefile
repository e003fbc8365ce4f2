# auxerre-ccs build: synthesis in OpenROAD-flow-scripts, then the flow's own stages

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# Every run of the flow uses this many threads, since results depend on it. The top's
# detailed routing waits for the partition's, since the two routers (28 GB and about
# 20 GB) do not fit side by side in 48 GB.
THREADS ?= 8
# The top's detailed routes run alone on the machine, so they take more threads. Results
# depend on the count, so it is fixed here as well.
THREADS_engine_route := 14
THREADS_engine_postroute := 14
THREADS_engine_holdfix := 14
# The partition's detailed route (about 20 GB) runs beside smaller jobs.
THREADS_aligner_route := 12
THREADS_aligner_holdfix := 12
THREADS_aligner_eco := 12
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
SIGNOFF ?= signoff
STAMP := scripts/stamp.sh

# Yosys maps every flop to DFFHQx4 unless it is barred, and that flop has no scan twin.
# The platform sets this list itself, so it goes on the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L

COMMON_TCL := flow/common/platform.tcl flow/common/design.tcl

.PHONY: ci ci-parts unit-aligner bench bench-aligner bench-engine signoff signoff-aligner signoff-engine handoff model-test all synth-aligner floorplan-aligner pdn-aligner scan-aligner place-aligner cts-aligner grt-aligner route-aligner holdfix-aligner eco-aligner gds-aligner abstract-aligner \
        synth-engine floorplan-engine pdn-engine scan-engine place-engine cts-engine grt-engine route-engine postroute-engine holdfix-engine gds-engine abstract-engine \
        bench early-aligner early-engine check-aligner check-engine images ci FORCE
all: place-aligner place-engine

FORCE:

# Synthesis
# ORFS runs in its own work folder. A change of the RTL, the configuration or the SDC
# clears that folder's synthesis results, since ORFS itself follows dates.
# Its two steps run one after the other (-j 1): under make -j 3 in CI they started
# together, and synthesis found no canonicalized design.
define synthesis
$(1)_RTL := $$(shell python3 scripts/design_files.py $(3))
build/$(2)/synth.sha: FORCE
	@$(STAMP) $$@ $(3) $$($(1)_RTL) $$(wildcard flow/$(1)/config.mk flow/$(1)/synth_*.tcl) constraints/$(2).func.sdc scripts/design_files.py

build/$(2)/synth.v: build/$(2)/synth.sha
	rm -rf build/flow_$(1)/results build/flow_$(1)/logs build/flow_$(1)/reports build/flow_$(1)/objects
	$(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/flow_$(1) \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)" do-yosys-canonicalize do-yosys
	cp build/flow_$(1)/results/asap7/$(2)/base/1_2_yosys.v $$@
	cp build/flow_$(1)/reports/asap7/$(2)/base/synth_stat.txt build/$(2)/synth_stat.txt
endef
$(eval $(call synthesis,aligner,ccs_aligner,designs/ccs_aligner.json))
$(eval $(call synthesis,engine,ccs_engine,design.json))

# Netlist for the top's early sign-off
# The top's synthesis spends over half an hour on the template sequencer's rings (see
# flow/engine/early_canonicalize.tcl). The early sign-off reads a netlist of the same RTL,
# SDC and hierarchy, with the same register names, that takes about four minutes. Only
# the combinational mapping may differ from build/ccs_engine/synth.v, which the layout reads.
build/ccs_engine/early_synth.sha: FORCE
	@$(STAMP) $@ design.json $(engine_RTL) flow/engine/config.mk flow/engine/synth_canonicalize.tcl flow/engine/early_canonicalize.tcl constraints/ccs_engine.func.sdc scripts/design_files.py

build/ccs_engine/early_synth.v: build/ccs_engine/early_synth.sha
	rm -rf build/flow_engine_early/results build/flow_engine_early/logs build/flow_engine_early/reports build/flow_engine_early/objects
	$(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk WORK_HOME=$(CURDIR)/build/flow_engine_early \
	    SYNTH_CANONICALIZE_TCL=$(CURDIR)/flow/engine/early_canonicalize.tcl \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)" do-yosys-canonicalize do-yosys
	cp build/flow_engine_early/results/asap7/ccs_engine/base/1_2_yosys.v $@

# Stages from floorplan on
# Each stage reads the database of the one before and writes its own. It reruns when the
# content of its script, the common scripts, its SDC or its input database changes.
SHELL := /bin/bash
define stage
build/ccs_$(1)/$(2).sha: FORCE | $(3)
	@$(STAMP) $$@ flow/$(1)/$(2).tcl $(COMMON_TCL) $(3) $(4)

build/ccs_$(1)/$(2).odb: build/ccs_$(1)/$(2).sha
	set -o pipefail; openroad -exit -no_splash -threads $(or $(THREADS_$(1)_$(2)),$(THREADS)) flow/$(1)/$(2).tcl 2>&1 | tee build/ccs_$(1)/$(2).log
endef

ALIGNER_SDC := constraints/ccs_aligner.func.sdc
$(eval $(call stage,aligner,floorplan,build/ccs_aligner/synth.v,$(ALIGNER_SDC)))
$(eval $(call stage,aligner,pdn,build/ccs_aligner/floorplan.odb,))
$(eval $(call stage,aligner,scan,build/ccs_aligner/pdn.odb,$(ALIGNER_SDC) flow/common/scan.tcl))
$(eval $(call stage,aligner,place,build/ccs_aligner/scan.odb,$(ALIGNER_SDC)))
$(eval $(call stage,aligner,tree,build/ccs_aligner/place.odb,$(ALIGNER_SDC) flow/common/tree.tcl flow/common/clock.tcl flow/common/clock_split.tcl flow/common/clock_latency.tcl))
$(eval $(call stage,aligner,cts,build/ccs_aligner/tree.odb,$(ALIGNER_SDC) flow/common/cts.tcl flow/common/scan.tcl flow/common/clock_split.tcl flow/common/clock_balance.tcl flow/common/clock.tcl))
$(eval $(call stage,aligner,grt,build/ccs_aligner/cts.odb,$(ALIGNER_SDC) flow/common/grt.tcl flow/common/clock.tcl flow/common/clock_latency.tcl))
$(eval $(call stage,aligner,route,build/ccs_aligner/grt.odb,$(ALIGNER_SDC) flow/common/route.tcl))
# The route stage's hand-off files, kept as they came out of it (routed.*), and the hold
# fix on their extraction, which writes the final ones. The route stage writes final.*
# before route.odb, so a newer route.odb means fresh files to keep.
build/ccs_aligner/routed.odb: build/ccs_aligner/route.odb
	for kind in spef v def odb; do cp build/ccs_aligner/final.$$kind build/ccs_aligner/routed.$$kind || exit 1; done
build/ccs_aligner/routed.spef: build/ccs_aligner/routed.odb
# The hold-fix stage runs in up to six OpenROAD sessions (scripts/holdfix.sh).
HOLDFIX_FILES := flow/common/holdfix.tcl flow/common/reroute.tcl flow/common/hold_mend.tcl flow/common/vt_swap.tcl flow/common/slew_mend.tcl flow/common/cut_resistance.tcl scripts/holdfix.sh
define holdfix_stage
build/ccs_$(1)/holdfix.sha: FORCE | $(2)
	@$$(STAMP) $$@ flow/$(1)/holdfix.tcl $(COMMON_TCL) $(HOLDFIX_FILES) $(2) $(3)

build/ccs_$(1)/holdfix.odb: build/ccs_$(1)/holdfix.sha
	scripts/holdfix.sh $(1) ccs_$(1) $(or $(THREADS_$(1)_holdfix),$(THREADS))
endef
$(eval $(call holdfix_stage,aligner,build/ccs_aligner/routed.odb,$(ALIGNER_SDC) build/ccs_aligner/routed.spef))
# The partition's ECO on the hold fix's database (scripts/eco.sh) mends what that stage
# left: hold endpoints below its margin that only a buffer mends, and router markers
# named in its route report. It reads holdfix.odb and extracts it again, since it
# overwrites the final files, and writes final.* and eco.odb.
ECO_FILES := flow/common/eco.tcl flow/common/reroute.tcl flow/common/hold_mend.tcl flow/common/vt_swap.tcl flow/common/cut_resistance.tcl scripts/eco.sh
build/ccs_aligner/eco.sha: FORCE | build/ccs_aligner/holdfix.odb
	@$(STAMP) $@ flow/aligner/eco.tcl $(COMMON_TCL) $(ECO_FILES) build/ccs_aligner/holdfix.odb build/ccs_aligner/final_drc.rpt $(ALIGNER_SDC)

build/ccs_aligner/eco.odb: build/ccs_aligner/eco.sha
	scripts/eco.sh aligner ccs_aligner $(or $(THREADS_aligner_eco),$(THREADS))
build/ccs_aligner/final.odb build/ccs_aligner/final.def build/ccs_aligner/final.v build/ccs_aligner/final.spef: build/ccs_aligner/eco.odb

# Views for the level above
# They come from the routed level, one corner a session.
define views
build/$(2)/abstract.sha: FORCE | build/$(2)/$(3).odb
	@$$(STAMP) $$@ flow/$(1)/abstract.tcl flow/common/abstract.tcl flow/common/vt_swap.tcl $$(COMMON_TCL) build/$(2)/$(3).odb build/$(2)/final.spef constraints/$(2).func.sdc

build/$(2)/abstract.done: build/$(2)/abstract.sha
	set -o pipefail; for corner in slow fast typical; do \
	    VIEW_CORNER=$$$$corner $$(OPENROAD) flow/$(1)/abstract.tcl 2>&1 | tee build/$(2)/abstract_$$$$corner.log || exit 1; \
	done
	touch $$@
endef
$(eval $(call views,aligner,ccs_aligner,eco))
ALIGNER_VIEWS := build/ccs_aligner/ccs_aligner.lef $(foreach corner,slow fast typical,build/ccs_aligner/ccs_aligner_$(corner).lib)
# The partition's mean register latency at each corner, for the top's clock-tree stage
ALIGNER_LATENCIES := $(foreach corner,slow fast typical,build/ccs_aligner/ccs_aligner_$(corner).latency)
$(ALIGNER_VIEWS) $(ALIGNER_LATENCIES): build/ccs_aligner/abstract.done

# Early views of the partition, from its clock-tree database, on which the top is built
# while the partition is routed. Sign-off of the top reads the routed views above.
build/ccs_aligner/early_views.sha: FORCE | build/ccs_aligner/cts.odb
	@$(STAMP) $@ flow/aligner/early_views.tcl flow/common/early_views.tcl $(COMMON_TCL) build/ccs_aligner/cts.odb $(ALIGNER_SDC)

build/ccs_aligner/early_views.done: build/ccs_aligner/early_views.sha
	set -o pipefail; for corner in slow fast typical; do \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/aligner/early_views.tcl 2>&1 | tee build/ccs_aligner/early_views_$$corner.log || exit 1; \
	done
	touch $@
ALIGNER_EARLY_VIEWS := build/ccs_aligner/early/ccs_aligner.lef $(foreach corner,slow fast typical,build/ccs_aligner/early/ccs_aligner_$(corner).lib)
$(ALIGNER_EARLY_VIEWS): build/ccs_aligner/early_views.done

ENGINE_SDC := constraints/ccs_engine.func.sdc
$(eval $(call stage,engine,floorplan,build/ccs_engine/synth.v build/ccs_aligner/early_views.done,$(ENGINE_SDC) $(ALIGNER_EARLY_VIEWS)))
$(eval $(call stage,engine,pdn,build/ccs_engine/floorplan.odb,))
$(eval $(call stage,engine,scan,build/ccs_engine/pdn.odb,$(ENGINE_SDC) flow/common/scan.tcl flow/engine/scan_pairs.tcl))
$(eval $(call stage,engine,place,build/ccs_engine/scan.odb,$(ENGINE_SDC)))
$(eval $(call stage,engine,tree,build/ccs_engine/place.odb,$(ENGINE_SDC) $(ALIGNER_EARLY_VIEWS) flow/common/tree.tcl flow/common/clock.tcl flow/common/clock_split.tcl flow/common/clock_latency.tcl flow/engine/clock_partition.tcl))
# The top's latencies are matched against the partition's routed latency.
$(eval $(call stage,engine,cts,build/ccs_engine/tree.odb build/ccs_aligner/abstract.done,$(ENGINE_SDC) $(ALIGNER_EARLY_VIEWS) $(ALIGNER_LATENCIES) flow/common/scan.tcl flow/engine/scan_pairs.tcl flow/engine/chain_ends.tcl flow/engine/clock_top.tcl flow/engine/clock_slew.tcl flow/common/clock_latency.tcl flow/engine/clock_partition.tcl flow/common/clock.tcl))
$(eval $(call stage,engine,grt,build/ccs_engine/cts.odb build/ccs_aligner/abstract.done,$(ENGINE_SDC) build/ccs_aligner/early/ccs_aligner.lef $(ALIGNER_VIEWS) $(ALIGNER_LATENCIES) flow/common/grt.tcl flow/common/clock.tcl flow/common/clock_latency.tcl flow/engine/clock_partition.tcl flow/engine/clock_top.tcl flow/common/clock_balance.tcl))
$(eval $(call stage,engine,route,build/ccs_engine/grt.odb build/ccs_aligner/abstract.done,$(ENGINE_SDC) build/ccs_aligner/early/ccs_aligner.lef $(ALIGNER_VIEWS) flow/common/route.tcl))
# The top's global route and repair read the partition's routed views, so the two
# routers never run side by side.
build/ccs_engine/route.odb: | build/ccs_aligner/route.odb
$(eval $(call views,engine,ccs_engine,holdfix))
$(eval $(call stage,engine,postroute,build/ccs_engine/route.odb build/ccs_engine/routed_vias.spef build/ccs_aligner/abstract.done,$(ENGINE_SDC) $(ALIGNER_VIEWS) flow/common/postroute.tcl flow/common/hold_mend.tcl flow/common/cut_resistance.tcl flow/engine/clock_slew.tcl flow/engine/clock_trunk.tcl flow/engine/partition_obstructions.tcl))
# The routed top extracted with via resistances, in a session of its own
build/ccs_engine/routed_vias.spef: build/ccs_engine/route.odb flow/engine/extract.tcl flow/common/cut_resistance.tcl
	set -o pipefail; $(OPENROAD) flow/engine/extract.tcl 2>&1 | tee build/ccs_engine/extract.log
build/ccs_engine/optimized.odb build/ccs_engine/optimized.spef: build/ccs_engine/postroute.odb
# The hold fix: hold endpoints that the post-route stage's route left near zero, on its
# extraction
$(eval $(call holdfix_stage,engine,build/ccs_engine/postroute.odb build/ccs_aligner/abstract.done,$(ENGINE_SDC) $(ALIGNER_VIEWS) build/ccs_engine/optimized.odb build/ccs_engine/optimized.spef))
build/ccs_engine/final.odb build/ccs_engine/final.def build/ccs_engine/final.v build/ccs_engine/final.spef: build/ccs_engine/holdfix.odb

synth-aligner: build/ccs_aligner/synth.v
floorplan-aligner: build/ccs_aligner/floorplan.odb
pdn-aligner: build/ccs_aligner/pdn.odb
scan-aligner: build/ccs_aligner/scan.odb
place-aligner: build/ccs_aligner/place.odb
cts-aligner: build/ccs_aligner/cts.odb
grt-aligner: build/ccs_aligner/grt.odb
route-aligner: build/ccs_aligner/route.odb
holdfix-aligner: build/ccs_aligner/holdfix.odb
eco-aligner: build/ccs_aligner/eco.odb
gds-aligner: build/ccs_aligner/final.gds
abstract-aligner: build/ccs_aligner/abstract.done

synth-engine: build/ccs_engine/synth.v
floorplan-engine: build/ccs_engine/floorplan.odb
pdn-engine: build/ccs_engine/pdn.odb
scan-engine: build/ccs_engine/scan.odb
place-engine: build/ccs_engine/place.odb
cts-engine: build/ccs_engine/cts.odb
grt-engine: build/ccs_engine/grt.odb
route-engine: build/ccs_engine/route.odb
gds-engine: build/ccs_engine/final.gds
abstract-engine: build/ccs_engine/abstract.done
postroute-engine: build/ccs_engine/postroute.odb
holdfix-engine: build/ccs_engine/holdfix.odb

# GDS
# KLayout streams the DEF with the kit's cells merged in (scripts/stream_gds.py). The
# SRAMs of the kit have no layout, so their cells stay empty, and the top takes the
# partition's GDS.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MEMORY_LEFS := $(foreach memory,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(memory).lef)
define stream
# The technology file names the LEF files listed here, so it is written again when this
# file changes; the stream follows its content.
build/$(1)/klayout.lyt: $(3) Makefile
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $$@ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(MEMORY_LEFS) $(3) --reference-dir $(CURDIR)/build/$(1)

# The stream reruns when the content of its inputs changes, not their dates: a GDS holds
# the date of its writing, and a partition streamed again for nothing no longer matches
# the one that the top's sign-off recorded.
build/$(1)/gds.sha: FORCE | $(4)
	@$$(STAMP) $$@ build/$(1)/final.def build/$(1)/klayout.lyt scripts/stream_gds.py $(2)

build/$(1)/final.gds: build/$(1)/gds.sha
	set -o pipefail; klayout -zz -rd design=$(1) -rd def_file=$(CURDIR)/build/$(1)/final.def \
	    -rd tech=$(CURDIR)/build/$(1)/klayout.lyt -rd gds="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(2)" \
	    -rd out=$(CURDIR)/$$@ -rd allow_empty='fakeram.*' -r scripts/stream_gds.py 2>&1 | tee build/$(1)/gds.log
endef
# The final DEF is written by the last stage, which make does not see as a recipe of
# its own, so the stream's stamp waits for that stage.
$(eval $(call stream,ccs_aligner,,,build/ccs_aligner/eco.odb build/ccs_aligner/klayout.lyt))
$(eval $(call stream,ccs_engine,build/ccs_aligner/final.gds,build/ccs_aligner/early/ccs_aligner.lef,build/ccs_engine/holdfix.odb build/ccs_engine/klayout.lyt build/ccs_aligner/final.gds))

# Floorplan and scan targets on the placed databases
check-aligner: build/ccs_aligner/place.odb
	CHECK_LEVEL=aligner CHECK_ODB=$< $(OPENROAD) scripts/check_targets.tcl

check-engine: build/ccs_engine/place.odb
	CHECK_LEVEL=engine CHECK_ODB=$< $(OPENROAD) scripts/check_targets.tcl

# Layout pictures
doc/%_place.png: build/%/place.odb flow/common/image.tcl scripts/layout_image.py
	IMAGE_ODB=$< IMAGE_BOXES=build/$*/place.boxes $(OPENROAD) flow/common/image.tcl
	klayout -zz -r scripts/layout_image.py -rd boxes=build/$*/place.boxes -rd png=$@
doc/%_final.png: build/%/final.odb flow/common/image.tcl scripts/layout_image.py
	IMAGE_ODB=$< IMAGE_BOXES=build/$*/final.boxes $(OPENROAD) flow/common/image.tcl
	klayout -zz -r scripts/layout_image.py -rd boxes=build/$*/final.boxes -rd png=$@
images: doc/ccs_aligner_place.png doc/ccs_engine_place.png doc/ccs_aligner_final.png doc/ccs_engine_final.png

# Sign-off
# Each level's bench and mutants write to their own folder, so that both can run at once.
BENCH_JOBS ?= 4
bench: bench-aligner bench-engine
bench-aligner:
	$(SIGNOFF) run signoff/ccs_aligner.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out build/signoff/bench_ccs_aligner
bench-engine:
	$(SIGNOFF) run signoff/ccs_engine.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out build/signoff/bench_ccs_engine

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

# Partition unit bench: one forward and one backward pass of each pass case, with srl_
# writes in every other cycle and, for the longest fills, in two cycles of every three
UNIT_FILES := sim/fakeram_256x128.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_L.sv \
    $(shell python3 scripts/design_files.py designs/ccs_aligner.json) tb/aligner_tb.sv
unit-aligner:
	rm -rf build/unit_aligner
	mkdir -p build/unit_aligner
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module aligner_tb \
	    -Mdir build/unit_aligner $(UNIT_FILES) > build/unit_aligner/build.log 2>&1 || (tail -20 build/unit_aligner/build.log; exit 1)
	set -e; for run in $(addprefix +case=,$(wildcard tests/cases/pass_*.hex)) \
	        "+case=tests/cases/pass_steep.hex +noise=2" "+case=tests/cases/pass_full.hex +noise=2"; do \
	    build/unit_aligner/Valigner_tb $$run > build/unit_aligner/run.log 2>&1 || true; \
	    grep -E "^(FIGURE|BENCH)" build/unit_aligner/run.log; \
	    grep -q "^BENCH PASS" build/unit_aligner/run.log || { tail -20 build/unit_aligner/run.log; exit 1; }; \
	done

early-aligner: build/ccs_aligner/place.odb
	$(SIGNOFF) run signoff/ccs_aligner.toml --early build/ccs_aligner/place.odb

early-engine: build/ccs_engine/early_synth.v
	$(SIGNOFF) run signoff/ccs_engine.toml --early build/ccs_engine/early_synth.v

# Full sign-off of every configuration, and the project's own checks
# SIGNOFF_FLAGS passes flags to every sign-off run, e.g. --release for a release run,
# which applies the release bars. Sign-off takes no --record with --release: a run that
# records the figures is a run of its own.
SIGNOFF_FLAGS ?=
signoff-aligner: build/ccs_aligner/final.gds build/ccs_aligner/final.odb
	$(SIGNOFF) run signoff/ccs_aligner.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-engine: build/ccs_engine/final.gds build/ccs_engine/final.odb build/ccs_aligner/abstract.done power-sources
	$(SIGNOFF) run signoff/ccs_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Feed points of the top's drop analysis
# The bumps stand at fixed distances from the die's edges, so the points under them follow
# the top's outline and grid. Both top configurations hold a copy, and a sign-off of the
# top stops when a copy differs from the points of the present grid. power-sources-write
# puts the present points into both.
TOP_CONFIGS := signoff/ccs_engine.toml signoff/ccs_engine_eco.toml
.PHONY: power-sources power-sources-write
build/ccs_engine/sources.sha: FORCE | build/ccs_engine/pdn.odb
	@$(STAMP) $@ scripts/bump_sources.tcl build/ccs_engine/pdn.odb

build/ccs_engine/sources.toml: build/ccs_engine/sources.sha
	SOURCES_ODB=build/ccs_engine/pdn.odb SOURCES_OUT=$@ openroad -exit -no_splash scripts/bump_sources.tcl > build/ccs_engine/sources.log 2>&1 \
	    || { tail -5 build/ccs_engine/sources.log; rm -f $@; exit 1; }

power-sources: build/ccs_engine/sources.toml
	python3 scripts/power_sources.py --sources $< --check $(TOP_CONFIGS)

power-sources-write: build/ccs_engine/sources.toml
	python3 scripts/power_sources.py --sources $< --write $(TOP_CONFIGS)

# Under make -j, each group of own checks starts once its inputs exist: those on the RTL
# and the synthesized netlists while the levels are laid out, those on the base layouts
# after the top's sign-off, and those on the ECO's layout after the base's checks (they
# share work folders) and the ECO's sign-off. Each group runs its checks one at a time,
# so that no two large timers or simulations share the memory with a router.
OWN_CHECKS_EARLY := own-reset-x-aligner own-reset-x-engine own-reset-x-aligner-rtl own-reset-x-engine-rtl \
    own-assertions own-entry-delay-proof
OWN_CHECKS_LAYOUT = $(filter-out $(OWN_CHECKS_EARLY),$(OWN_CHECKS))
.PHONY: own-checks-early own-checks-layout own-checks-eco-layout
own-checks-early: build/ccs_aligner/synth.v build/ccs_engine/synth.v
	$(MAKE) -j 1 -k $(OWN_CHECKS_EARLY)
own-checks-layout: build/ccs_aligner/final.odb build/ccs_aligner/final.spef build/ccs_engine/final.odb build/ccs_engine/final.spef | signoff-engine
	$(MAKE) -j 1 -k $(OWN_CHECKS_LAYOUT)
own-checks-eco-layout: build/ccs_engine_eco/final.odb build/ccs_engine_eco/final.spef | own-checks-layout signoff-engine-eco
	$(MAKE) -j 1 -k own-checks-eco

signoff: signoff-aligner signoff-engine signoff-engine-eco own-checks-early own-checks-layout own-checks-eco-layout

# Hand-off views of both revisions
# Each revision has its folder, build/handoff/base and build/handoff/eco, with one folder
# for each level: GDS, abstract LEF, Liberty at the slow, fast and typical corners,
# netlist, extraction and the SDC of each mode. The kit has one set of extraction rules,
# so one SPEF serves every corner. The partition is the same in both revisions. The SDC of
# each mode is written by the timer from the routed level (scripts/handoff_sdc.tcl), so
# that it stands alone: no sourced script and no branch for the flow.
HANDOFF := build/handoff
# $(1) revision, $(2) level, $(3) folder of the level's final files, $(4) prerequisites
define handoff_level
handoff-$(1)-$(2): $(4)
	rm -rf $(HANDOFF)/$(1)/$(2) && mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(3)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(3)/final.spef $(HANDOFF)/$(1)/$(2)/$(2).spef
	cp $(3)/$(2).lef $(foreach corner,slow fast typical,$(3)/$(2)_$(corner).lib) $(HANDOFF)/$(1)/$(2)/
	set -o pipefail; for mode in func shift; do \
	    HANDOFF_LEVEL=$(2) HANDOFF_MODE=$$$$mode HANDOFF_DIR=$(3) HANDOFF_OUT=$(HANDOFF)/$(1)/$(2)/$(2).$$$$mode.sdc \
	        $$(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/$(1)/sdc_$(2)_$$$$mode.log || exit 1; \
	done
endef
$(eval $(call handoff_level,base,ccs_aligner,build/ccs_aligner,build/ccs_aligner/final.gds build/ccs_aligner/abstract.done))
$(eval $(call handoff_level,base,ccs_engine,build/ccs_engine,build/ccs_engine/final.gds build/ccs_engine/abstract.done))
$(eval $(call handoff_level,eco,ccs_aligner,build/ccs_aligner,build/ccs_aligner/final.gds build/ccs_aligner/abstract.done))
$(eval $(call handoff_level,eco,ccs_engine,build/ccs_engine_eco,build/ccs_engine_eco/final.gds build/ccs_engine_eco/abstract.done))
.PHONY: handoff-base-ccs_aligner handoff-base-ccs_engine handoff-eco-ccs_aligner handoff-eco-ccs_engine
handoff: handoff-base-ccs_aligner handoff-base-ccs_engine handoff-eco-ccs_aligner handoff-eco-ccs_engine

# The test command: the model's tests, both benches with coverage and mutants, the
# bench with the RTL assertions bound in, the partition's flow through placement with its
# early sign-off and floorplan targets, and the top's early sign-off on its own netlist,
# side by side.
ci:
	$(MAKE) -j 3 BENCH_JOBS=6 ci-parts
ci-parts: model-test unit-aligner bench-aligner bench-engine own-assertions own-entry-delay-proof own-bad-entry-delay-proof \
           place-aligner early-aligner check-aligner early-engine

# The project's own checks
include mk/checks.mk

# Floorplan ECO of the top
include eco/eco.mk
