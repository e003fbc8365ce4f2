# auxerre-ccs build: synthesis in OpenROAD-flow-scripts, then the flow's own stages

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
SIGNOFF ?= signoff
STAMP := scripts/stamp.sh

# Yosys maps every flop to DFFHQx4 unless it is barred, and that flop has no scan twin.
# The platform sets this list itself, so it goes on the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L

COMMON_TCL := flow/common/platform.tcl flow/common/design.tcl

.PHONY: model-test all synth-aligner floorplan-aligner pdn-aligner scan-aligner place-aligner abstract-aligner \
        synth-engine floorplan-engine pdn-engine scan-engine place-engine \
        bench early-aligner early-engine check-aligner check-engine images ci FORCE
all: place-aligner place-engine

FORCE:

# Synthesis
# ORFS runs in its own work folder. A change of the RTL, the configuration or the SDC
# clears that folder's synthesis results, since ORFS itself follows dates.
define synthesis
$(1)_RTL := $$(shell python3 scripts/design_files.py $(3))
build/$(2)/synth.sha: FORCE
	@$(STAMP) $$@ $(3) $$($(1)_RTL) $$(wildcard flow/$(1)/config.mk flow/$(1)/synth_*.tcl) constraints/$(2).func.sdc scripts/design_files.py

build/$(2)/synth.v: build/$(2)/synth.sha
	rm -rf build/flow_$(1)/results build/flow_$(1)/logs build/flow_$(1)/reports build/flow_$(1)/objects
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/flow_$(1) \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)" do-yosys-canonicalize do-yosys
	cp build/flow_$(1)/results/asap7/$(2)/base/1_2_yosys.v $$@
	cp build/flow_$(1)/reports/asap7/$(2)/base/synth_stat.txt build/$(2)/synth_stat.txt
endef
$(eval $(call synthesis,aligner,ccs_aligner,designs/ccs_aligner.json))
$(eval $(call synthesis,engine,ccs_engine,design.json))

# Stages from floorplan on
# Each stage reads the database of the one before and writes its own. It reruns when the
# content of its script, the common scripts, its SDC or its input database changes.
SHELL := /bin/bash
define stage
build/ccs_$(1)/$(2).sha: FORCE | $(3)
	@$(STAMP) $$@ flow/$(1)/$(2).tcl $(COMMON_TCL) $(3) $(4)

build/ccs_$(1)/$(2).odb: build/ccs_$(1)/$(2).sha
	set -o pipefail; $(OPENROAD) flow/$(1)/$(2).tcl 2>&1 | tee build/ccs_$(1)/$(2).log
endef

ALIGNER_SDC := constraints/ccs_aligner.func.sdc
$(eval $(call stage,aligner,floorplan,build/ccs_aligner/synth.v,$(ALIGNER_SDC)))
$(eval $(call stage,aligner,pdn,build/ccs_aligner/floorplan.odb,))
$(eval $(call stage,aligner,scan,build/ccs_aligner/pdn.odb,$(ALIGNER_SDC) flow/common/scan.tcl))
$(eval $(call stage,aligner,place,build/ccs_aligner/scan.odb,$(ALIGNER_SDC)))

# Partition views for the top
# They come from the placed partition with ideal clocks, one corner a session.
ALIGNER_VIEWS := build/ccs_aligner/ccs_aligner.lef $(foreach corner,slow fast typical,build/ccs_aligner/ccs_aligner_$(corner).lib)
build/ccs_aligner/abstract.sha: FORCE | build/ccs_aligner/place.odb
	@$(STAMP) $@ flow/aligner/abstract.tcl $(COMMON_TCL) build/ccs_aligner/place.odb $(ALIGNER_SDC)

build/ccs_aligner/abstract.done: build/ccs_aligner/abstract.sha
	set -o pipefail; for corner in slow fast typical; do \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/aligner/abstract.tcl 2>&1 | tee build/ccs_aligner/abstract_$$corner.log || exit 1; \
	done
	touch $@

ENGINE_SDC := constraints/ccs_engine.func.sdc
$(eval $(call stage,engine,floorplan,build/ccs_engine/synth.v build/ccs_aligner/abstract.done,$(ENGINE_SDC) $(ALIGNER_VIEWS)))
$(eval $(call stage,engine,pdn,build/ccs_engine/floorplan.odb,))
$(eval $(call stage,engine,scan,build/ccs_engine/pdn.odb,$(ENGINE_SDC) flow/common/scan.tcl))
$(eval $(call stage,engine,place,build/ccs_engine/scan.odb,$(ENGINE_SDC)))

synth-aligner: build/ccs_aligner/synth.v
floorplan-aligner: build/ccs_aligner/floorplan.odb
pdn-aligner: build/ccs_aligner/pdn.odb
scan-aligner: build/ccs_aligner/scan.odb
place-aligner: build/ccs_aligner/place.odb
abstract-aligner: build/ccs_aligner/abstract.done

synth-engine: build/ccs_engine/synth.v
floorplan-engine: build/ccs_engine/floorplan.odb
pdn-engine: build/ccs_engine/pdn.odb
scan-engine: build/ccs_engine/scan.odb
place-engine: build/ccs_engine/place.odb

# Floorplan and scan targets on the placed databases
check-aligner: build/ccs_aligner/place.odb
	CHECK_LEVEL=aligner CHECK_ODB=$< $(OPENROAD) scripts/check_targets.tcl

check-engine: build/ccs_engine/place.odb
	CHECK_LEVEL=engine CHECK_ODB=$< $(OPENROAD) scripts/check_targets.tcl

# Layout pictures
doc/%_place.png: build/%/place.odb flow/common/image.tcl scripts/layout_image.py
	IMAGE_ODB=$< IMAGE_BOXES=build/$*/place.boxes $(OPENROAD) flow/common/image.tcl
	klayout -zz -r scripts/layout_image.py -rd boxes=build/$*/place.boxes -rd png=$@
images: doc/ccs_aligner_place.png doc/ccs_engine_place.png

# Sign-off
bench:
	$(SIGNOFF) run signoff/ccs_aligner.toml --only lock,design,bench,mutants -j $(THREADS)
	$(SIGNOFF) run signoff/ccs_engine.toml --only lock,design,bench,mutants -j $(THREADS)

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

early-aligner: build/ccs_aligner/place.odb
	$(SIGNOFF) run signoff/ccs_aligner.toml --early build/ccs_aligner/place.odb

early-engine: build/ccs_engine/synth.v
	$(SIGNOFF) run signoff/ccs_engine.toml --early build/ccs_engine/synth.v

ci: model-test bench place-aligner early-aligner early-engine check-aligner
