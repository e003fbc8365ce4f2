# Floorplan ECO of the top: the subread link on the notch's vertical edge
#
# Both steps work on the signed-off top in build/ccs_engine and write to
# build/ccs_engine_eco. Like the flow's stages, each reruns when the content of its
# scripts, constraints or input database changes, and the GDS when its DEF does.

ECO_ENGINE := build/ccs_engine_eco
THREADS_engine_floorplan_eco ?= $(THREADS)

.PHONY: eco-engine-floorplan abstract-engine-eco signoff-engine-eco own-checks-eco

$(ECO_ENGINE)/placed.sha: FORCE | build/ccs_engine/final.odb build/ccs_engine/final.spef build/ccs_aligner/abstract.done
	@$(STAMP) $@ eco/floorplan_eco.tcl eco/link_timing.tcl $(COMMON_TCL) flow/common/cut_resistance.tcl flow/common/vt_swap.tcl \
	    $(ENGINE_SDC) $(ALIGNER_VIEWS) build/ccs_engine/final.odb build/ccs_engine/final.spef

$(ECO_ENGINE)/placed.odb: $(ECO_ENGINE)/placed.sha
	set -o pipefail; openroad -exit -no_splash -threads $(THREADS_engine_floorplan_eco) eco/floorplan_eco.tcl 2>&1 \
	    | tee $(ECO_ENGINE)/placed.log

$(ECO_ENGINE)/route.sha: FORCE | $(ECO_ENGINE)/placed.odb
	@$(STAMP) $@ eco/floorplan_eco_route.tcl eco/link_timing.tcl $(COMMON_TCL) flow/common/cut_resistance.tcl \
	    $(ENGINE_SDC) $(ALIGNER_VIEWS) $(ECO_ENGINE)/placed.odb

# The route step's log is read back by the step itself (DRT-1231), so it keeps this name.
$(ECO_ENGINE)/final.odb: $(ECO_ENGINE)/route.sha
	set -o pipefail; openroad -exit -no_splash -threads $(THREADS_engine_floorplan_eco) eco/floorplan_eco_route.tcl 2>&1 \
	    | tee $(ECO_ENGINE)/route.log
$(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.v $(ECO_ENGINE)/final.spef: $(ECO_ENGINE)/final.odb

# GDS, streamed as the base top's (see the stream rule in the Makefile), with the
# partition's GDS merged in
$(ECO_ENGINE)/gds.sha: FORCE | $(ECO_ENGINE)/final.def build/ccs_aligner/final.gds
	@$(STAMP) $@ $(ECO_ENGINE)/final.def scripts/stream_gds.py build/ccs_aligner/final.gds build/ccs_aligner/early/ccs_aligner.lef

$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_ENGINE)/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MEMORY_LEFS) build/ccs_aligner/early/ccs_aligner.lef \
	    --reference-dir $(CURDIR)/$(ECO_ENGINE)
	set -o pipefail; klayout -zz -rd design=ccs_engine -rd def_file=$(CURDIR)/$(ECO_ENGINE)/final.def \
	    -rd tech=$(CURDIR)/$(ECO_ENGINE)/klayout.lyt \
	    -rd gds="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds build/ccs_aligner/final.gds" \
	    -rd out=$(CURDIR)/$@ -rd allow_empty='fakeram.*' -r scripts/stream_gds.py 2>&1 | tee $(ECO_ENGINE)/gds.log

# Views of the ECO's revision for the chip, one corner a session, as the base's
$(ECO_ENGINE)/abstract.sha: FORCE | $(ECO_ENGINE)/final.odb
	@$(STAMP) $@ eco/abstract.tcl flow/common/abstract.tcl flow/common/vt_swap.tcl $(COMMON_TCL) $(ALIGNER_VIEWS) \
	    $(ECO_ENGINE)/final.odb $(ECO_ENGINE)/final.spef constraints/ccs_engine.func.sdc

$(ECO_ENGINE)/abstract.done: $(ECO_ENGINE)/abstract.sha
	set -o pipefail; for corner in slow fast typical; do \
	    VIEW_CORNER=$$corner $(OPENROAD) eco/abstract.tcl 2>&1 | tee $(ECO_ENGINE)/abstract_$$corner.log || exit 1; \
	done
	touch $@

eco-engine-floorplan: $(ECO_ENGINE)/final.gds
abstract-engine-eco: $(ECO_ENGINE)/abstract.done

signoff-engine-eco: $(ECO_ENGINE)/final.gds $(ECO_ENGINE)/final.odb build/ccs_aligner/abstract.done power-sources
	$(SIGNOFF) run signoff/ccs_engine_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The project's own checks that apply to the ECO's layout. Four-state reset works on
# the RTL and the synthesized netlists, which the ECO leaves as they are.
ECO_OWN_INPUTS := OWN_ENGINE_FINAL_ODB=$(ECO_ENGINE)/final.odb OWN_ENGINE_SCAN_ODB=$(ECO_ENGINE)/final.odb \
    OWN_ENGINE_FINAL_V=$(ECO_ENGINE)/final.v OWN_ENGINE_SPEF=$(ECO_ENGINE)/final.spef
own-checks-eco:
	$(MAKE) -k $(ECO_OWN_INPUTS) own-eco-share own-channels own-slvt-engine own-scan-engine own-flat-timing own-flat-skew
