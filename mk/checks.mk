# Own checks of the targets that sign-off does not measure

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OWN := build/own
OWN_RUN := python3 scripts/own/run_check.py
OWN_OPENROAD := openroad -exit -no_splash -threads 1
OWN_JOBS ?= 4
OWN_MEMORY_MODELS := sim/fakeram_256x128.sv sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv

# Inputs
OWN_ALIGNER_JSON ?= designs/ccs_aligner.json
OWN_ENGINE_JSON ?= design.json
OWN_ALIGNER_SYNTH ?= build/ccs_aligner/synth.v
OWN_ENGINE_SYNTH ?= build/ccs_engine/synth.v
OWN_ALIGNER_SCAN_ODB ?= build/ccs_aligner/final.odb
OWN_ENGINE_SCAN_ODB ?= build/ccs_engine/final.odb
OWN_ALIGNER_FINAL_ODB ?= build/ccs_aligner/final.odb
OWN_ENGINE_FINAL_ODB ?= build/ccs_engine/final.odb
OWN_ALIGNER_FINAL_V ?= build/ccs_aligner/final.v
OWN_ENGINE_FINAL_V ?= build/ccs_engine/final.v
OWN_ALIGNER_SPEF ?= build/ccs_aligner/final.spef
OWN_ENGINE_SPEF ?= build/ccs_engine/final.spef
OWN_ENGINE_SDC ?= constraints/ccs_engine.MODE.sdc
OWN_ENGINE_BASE_ODB ?= build/ccs_engine/final.odb
OWN_ENGINE_ECO_ODB ?= build/ccs_engine_eco/final.odb

.PHONY: own-checks own-bad own-assertions own-bad-assertions own-entry-delay-proof own-bad-entry-delay-proof \
        own-reset-x-aligner own-reset-x-engine own-reset-x-aligner-rtl own-reset-x-engine-rtl \
        own-scan-aligner own-scan-engine own-slvt-aligner own-slvt-engine own-utilization own-channels \
        own-flat-timing own-flat-skew own-flat-timing-place own-flat-skew-place \
        own-bad-reset-x-aligner own-bad-reset-x-engine own-bad-scan own-bad-slvt own-bad-utilization \
        own-bad-channels own-bad-flat-timing own-bad-flat-skew own-eco-share own-bad-eco-share

OWN_CHECKS := own-reset-x-aligner own-reset-x-engine own-reset-x-aligner-rtl own-reset-x-engine-rtl own-assertions \
            own-entry-delay-proof \
            own-scan-aligner own-scan-engine own-slvt-aligner own-slvt-engine own-utilization own-channels \
            own-flat-timing own-flat-skew
own-checks: $(OWN_CHECKS)

own-bad: own-bad-reset-x-aligner own-bad-reset-x-engine own-bad-assertions own-bad-entry-delay-proof own-bad-scan own-bad-slvt own-bad-utilization \
         own-bad-channels own-bad-flat-timing own-bad-flat-skew own-bad-eco-share

# Cell models
# Four-state models from the kit's Verilog for Icarus, and models from Liberty for Verilator.
$(OWN)/cells/asap7_kit.v: scripts/own/cell_models.py
	python3 scripts/own/cell_models.py --source kit --out $@

$(OWN)/cells/asap7_liberty.v: scripts/own/cell_models.py
	python3 scripts/own/cell_models.py --source liberty --out $@

# Scan-stitched netlists
# Written from the database when that is newer than the netlist or another one. The
# database is no prerequisite, so that a check never starts a flow stage. Without the
# database the netlist is removed, and the check fails.
define own_netlist
	@if [ ! -f $(1) ]; then rm -f $(2); echo "$(1) does not exist"; \
	elif [ ! -f $(2) ] || [ $(1) -nt $(2) ] || [ "$$(cat $(2).source 2>/dev/null)" != "$(1)" ]; then \
	    OWN_ODB=$(1) OWN_NETLIST=$(2) $(OWN_OPENROAD) scripts/own/write_netlist.tcl && echo "$(1)" > $(2).source; fi
endef

# Reset simulation in four states
OWN_RESET_X := python3 scripts/own/reset_x.py

own-reset-x-aligner: $(OWN)/cells/asap7_kit.v
	$(OWN_RUN) --name reset_x_ccs_aligner --limit 0 --timeout 1200 -- $(OWN_RESET_X) --name reset_x_ccs_aligner \
	    --level aligner --netlist $(OWN_ALIGNER_SYNTH) --cells $< --models $(OWN_MEMORY_MODELS) \
	    --work $(OWN)/reset_x/ccs_aligner

own-reset-x-engine: $(OWN)/cells/asap7_kit.v
	$(OWN_RUN) --name reset_x_ccs_engine --limit 0 --timeout 1800 -- $(OWN_RESET_X) --name reset_x_ccs_engine \
	    --level engine --netlist $(OWN_ENGINE_SYNTH) $(OWN_ALIGNER_SYNTH) --cells $< --models $(OWN_MEMORY_MODELS) \
	    --work $(OWN)/reset_x/ccs_engine

own-reset-x-aligner-rtl:
	$(OWN_RUN) --name reset_x_ccs_aligner_rtl --limit 0 --timeout 600 -- $(OWN_RESET_X) --name reset_x_ccs_aligner_rtl \
	    --level aligner --design $(OWN_ALIGNER_JSON) --models $(wildcard sim/*.sv) --work $(OWN)/reset_x/ccs_aligner_rtl

own-reset-x-engine-rtl:
	$(OWN_RUN) --name reset_x_ccs_engine_rtl --limit 0 --timeout 600 -- $(OWN_RESET_X) --name reset_x_ccs_engine_rtl \
	    --level engine --design $(OWN_ENGINE_JSON) --models $(wildcard sim/*.sv) --work $(OWN)/reset_x/ccs_engine_rtl

# Assertions on internal signals of the RTL, in the bench's twelve runs and the result
# reset sweep, which is too long for a sign-off run
OWN_ASSERTIONS := python3 scripts/own/rtl_assertions.py --models $(wildcard sim/*.sv) --jobs $(OWN_JOBS)

own-assertions:
	$(OWN_RUN) --name assertions_ccs_engine_rtl --limit 0 --timeout 900 -- $(OWN_ASSERTIONS) \
	    --name assertions_ccs_engine_rtl --more-runs "+test=result_sweep" --work $(OWN)/assertions/rtl

# Proof that a stage of the entry delay loading during reset changes no output of the
# pass control, for the two stages that the mutation check drew (17 at the top, 12 in the
# partition). Lemmas on both copies' state make it k-induction, about 5 s a stage.
OWN_PROOF := python3 scripts/own/entry_delay_proof.py

own-entry-delay-proof:
	$(OWN_RUN) --name entry_delay_proof_stage12 --limit 0 --timeout 1800 -- $(OWN_PROOF) \
	    --name entry_delay_proof_stage12 --stage 12 --work $(OWN)/proof/stage12
	$(OWN_RUN) --name entry_delay_proof_stage17 --limit 0 --timeout 1800 -- $(OWN_PROOF) \
	    --name entry_delay_proof_stage17 --stage 17 --work $(OWN)/proof/stage17

# Scan shift through every chain
OWN_SCAN := python3 scripts/own/scan_shift.py --jobs $(OWN_JOBS) --cells $(OWN)/cells/asap7_liberty.v \
    --models sim/ICGx1_ASAP7_75t_L.sv $(OWN_MEMORY_MODELS)

own-scan-aligner: $(OWN)/cells/asap7_liberty.v
	$(call own_netlist,$(OWN_ALIGNER_SCAN_ODB),$(OWN)/netlist/ccs_aligner_scan.v)
	$(OWN_RUN) --name scan_ccs_aligner --limit 0 --timeout 1800 -- $(OWN_SCAN) --name scan_ccs_aligner \
	    --level aligner --netlist $(OWN)/netlist/ccs_aligner_scan.v --work $(OWN)/scan/ccs_aligner

own-scan-engine: $(OWN)/cells/asap7_liberty.v
	$(call own_netlist,$(OWN_ALIGNER_SCAN_ODB),$(OWN)/netlist/ccs_aligner_scan.v)
	$(call own_netlist,$(OWN_ENGINE_SCAN_ODB),$(OWN)/netlist/ccs_engine_scan.v)
	$(OWN_RUN) --name scan_ccs_engine --limit 0 --timeout 2400 -- $(OWN_SCAN) --name scan_ccs_engine \
	    --level engine --netlist $(OWN)/netlist/ccs_engine_scan.v --partition-netlist $(OWN)/netlist/ccs_aligner_scan.v \
	    --work $(OWN)/scan/ccs_engine

# SLVT share, utilization and channels on the final databases
own-slvt-aligner:
	$(OWN_RUN) --name slvt_ccs_aligner --limit 25% --timeout 600 -- env OWN_NAME=slvt_ccs_aligner \
	    OWN_ODB=$(OWN_ALIGNER_FINAL_ODB) $(OWN_OPENROAD) scripts/own/vt_share.tcl

own-slvt-engine:
	$(OWN_RUN) --name slvt_ccs_engine --limit 25% --timeout 600 -- env OWN_NAME=slvt_ccs_engine \
	    OWN_ODB=$(OWN_ENGINE_FINAL_ODB) $(OWN_OPENROAD) scripts/own/vt_share.tcl

own-utilization:
	$(OWN_RUN) --name utilization_ccs_aligner --limit 54% --timeout 600 -- env OWN_NAME=utilization_ccs_aligner \
	    OWN_ODB=$(OWN_ALIGNER_FINAL_ODB) $(OWN_OPENROAD) scripts/own/utilization.tcl

own-channels:
	$(OWN_RUN) --name channels_ccs_engine --limit 12um --timeout 600 -- env OWN_NAME=channels_ccs_engine \
	    OWN_ODB=$(OWN_ENGINE_FINAL_ODB) $(OWN_OPENROAD) scripts/own/channels.tcl

# Instances that the floorplan ECO adds or moves, against the base top
own-eco-share:
	$(OWN_RUN) --name eco_share_ccs_engine --limit 2% --timeout 600 -- env OWN_NAME=eco_share_ccs_engine \
	    OWN_BASE_ODB=$(OWN_ENGINE_BASE_ODB) OWN_ODB=$(OWN_ENGINE_ECO_ODB) $(OWN_OPENROAD) scripts/own/eco_share.tcl

# Flat timing and skew across the hierarchy
OWN_FLAT := python3 scripts/own/flat_timing.py --jobs $(OWN_JOBS) --sdc $(OWN_ENGINE_SDC)

own-flat-timing:
	$(OWN_RUN) --name flat_timing --limit 0ps --timeout 3600 -- $(OWN_FLAT) --check timing --name flat_timing \
	    --top-netlist $(OWN_ENGINE_FINAL_V) --partition-netlist $(OWN_ALIGNER_FINAL_V) \
	    --top-spef $(OWN_ENGINE_SPEF) --partition-spef $(OWN_ALIGNER_SPEF) --work $(OWN)/flat/final

own-flat-skew:
	$(OWN_RUN) --name flat_skew --limit 100ps --timeout 3600 -- $(OWN_FLAT) --check skew --name flat_skew \
	    --top-netlist $(OWN_ENGINE_FINAL_V) --partition-netlist $(OWN_ALIGNER_FINAL_V) \
	    --top-spef $(OWN_ENGINE_SPEF) --partition-spef $(OWN_ALIGNER_SPEF) --work $(OWN)/flat/final

# The same sessions on the placed netlists, without parasitics and before the tree. They
# exercise the scripts only: placement has no hold repair and no clock tree.
own-flat-timing-place:
	$(call own_netlist,$(OWN_ALIGNER_SCAN_ODB),$(OWN)/netlist/ccs_aligner_scan.v)
	$(call own_netlist,$(OWN_ENGINE_SCAN_ODB),$(OWN)/netlist/ccs_engine_scan.v)
	$(OWN_RUN) --name flat_timing --limit 0ps --timeout 3600 -- $(OWN_FLAT) --check timing --name flat_timing \
	    --top-netlist $(OWN)/netlist/ccs_engine_scan.v --partition-netlist $(OWN)/netlist/ccs_aligner_scan.v \
	    --no-spef --ideal-clocks --work $(OWN)/flat/place

own-flat-skew-place:
	$(call own_netlist,$(OWN_ALIGNER_SCAN_ODB),$(OWN)/netlist/ccs_aligner_scan.v)
	$(call own_netlist,$(OWN_ENGINE_SCAN_ODB),$(OWN)/netlist/ccs_engine_scan.v)
	$(OWN_RUN) --name flat_skew --limit 100ps --timeout 3600 -- $(OWN_FLAT) --check skew --name flat_skew \
	    --top-netlist $(OWN)/netlist/ccs_engine_scan.v --partition-netlist $(OWN)/netlist/ccs_aligner_scan.v \
	    --no-spef --work $(OWN)/flat/place_propagated

# Bad inputs
# Each target succeeds only when its check runs and fails on a measured figure.
OWN_CASES := $(OWN)/cases

own-bad-reset-x-aligner own-bad-reset-x-engine: own-bad-reset-x-%:
	rm -rf $(OWN_CASES)/reset_x_$* && mkdir -p $(OWN_CASES)/reset_x_$*
	cp -r rtl $(OWN_CASES)/reset_x_$*/
	patch -s -d $(OWN_CASES)/reset_x_$* -p1 < tests/cases/own/reset_x_$*_lost_reset.patch
	$(OWN_RUN) --expect-fail --name reset_x_ccs_$*_rtl --limit 0 --timeout 600 -- $(OWN_RESET_X) \
	    --name reset_x_ccs_$*_rtl --level $* --design $(if $(filter aligner,$*),$(OWN_ALIGNER_JSON),$(OWN_ENGINE_JSON)) \
	    --rtl-root $(OWN_CASES)/reset_x_$* --models $(wildcard sim/*.sv) --work $(OWN_CASES)/reset_x_$*/run

# Each patch breaks the property of one assertion, which must be the one that fails
OWN_BAD_ASSERTIONS := walker_length_written walker_length_loaded walk_tag_valid ring_one_direction entry_delay_clear reset_two_edges \
                      store_only_floor store_only_exit store_only_rows srl_spacing shift_write_slack shift_read_slack \
                      shift_write_done \
                      restart_toggles_equal
BAD_TEXT_walker_length_written := walker length changed
BAD_TEXT_walker_length_loaded := walker active with a length not loaded
BAD_TEXT_walk_tag_valid := selector holds a walk tag without walk_valid
BAD_TEXT_ring_one_direction := turns up and down in one cycle
BAD_TEXT_entry_delay_clear := entry delay stage
BAD_TEXT_reset_two_edges := partition reset lasted
BAD_TEXT_store_only_floor := store-only column meets
BAD_TEXT_store_only_exit := keep the exit of a store-only column
BAD_TEXT_store_only_rows := store-only column loads a row in range
BAD_TEXT_srl_spacing := srl_ writes in two cycles in a row
BAD_TEXT_shift_write_slack := before its half is reused
BAD_TEXT_shift_read_slack := before its first column
BAD_TEXT_shift_write_done := shift write still waiting at a pass start
BAD_TEXT_restart_toggles_equal := restart ends with written toggle
BAD_RUN_walker_length_written := +test=core_reset +seed=1
BAD_RUN_entry_delay_clear := +test=core_reset +seed=1
BAD_RUN_restart_toggles_equal := +test=both_resets +seed=3

own-bad-assertions: $(addprefix own-bad-assertion-,$(OWN_BAD_ASSERTIONS))

.PHONY: $(addprefix own-bad-assertion-,$(OWN_BAD_ASSERTIONS))
$(addprefix own-bad-assertion-,$(OWN_BAD_ASSERTIONS)): own-bad-assertion-%:
	rm -rf $(OWN_CASES)/assertion_$* && mkdir -p $(OWN_CASES)/assertion_$*
	cp -r rtl $(OWN_CASES)/assertion_$*/
	patch -s -d $(OWN_CASES)/assertion_$* -p1 < tests/cases/own/assertion_$*.patch
	$(OWN_RUN) --expect-fail --name assertions_ccs_engine_rtl --limit 0 --timeout 900 -- $(OWN_ASSERTIONS) \
	    --name assertions_ccs_engine_rtl --rtl-root $(OWN_CASES)/assertion_$* \
	    --runs "$(or $(BAD_RUN_$*),+test=workload)" --require "$(BAD_TEXT_$*)" --work $(OWN_CASES)/assertion_$*/run

# Without the reset's length the proof must find a difference
own-bad-entry-delay-proof:
	$(OWN_RUN) --expect-fail --name entry_delay_proof_stage17 --limit 0 --timeout 1800 -- $(OWN_PROOF) \
	    --name entry_delay_proof_stage17 --stage 17 --no-reset-length --work $(OWN_CASES)/proof_stage17

own-bad-scan: $(OWN)/cells/asap7_liberty.v
	$(call own_netlist,$(OWN_ALIGNER_SCAN_ODB),$(OWN)/netlist/ccs_aligner_scan.v)
	mkdir -p $(OWN_CASES)/scan
	python3 tests/cases/own/scan_enable_cut.py $(OWN)/netlist/ccs_aligner_scan.v $(OWN_CASES)/scan/ccs_aligner_cut.v
	$(OWN_RUN) --expect-fail --name scan_ccs_aligner --limit 0 --timeout 1800 -- $(OWN_SCAN) --name scan_ccs_aligner \
	    --level aligner --netlist $(OWN_CASES)/scan/ccs_aligner_cut.v --work $(OWN_CASES)/scan/run

own-bad-slvt:
	mkdir -p $(OWN_CASES)
	OWN_ODB=$(OWN_ALIGNER_SCAN_ODB) OWN_OUT=$(OWN_CASES)/slvt_heavy.odb $(OWN_OPENROAD) tests/cases/own/slvt_heavy.tcl
	$(OWN_RUN) --expect-fail --name slvt_ccs_aligner --limit 25% --timeout 600 -- env OWN_NAME=slvt_ccs_aligner \
	    OWN_ODB=$(OWN_CASES)/slvt_heavy.odb $(OWN_OPENROAD) scripts/own/vt_share.tcl

own-bad-utilization:
	mkdir -p $(OWN_CASES)
	OWN_ODB=$(OWN_ALIGNER_SCAN_ODB) OWN_OUT=$(OWN_CASES)/utilization_padded.odb $(OWN_OPENROAD) \
	    tests/cases/own/utilization_padded.tcl
	$(OWN_RUN) --expect-fail --name utilization_ccs_aligner --limit 54% --timeout 600 -- \
	    env OWN_NAME=utilization_ccs_aligner OWN_ODB=$(OWN_CASES)/utilization_padded.odb \
	    $(OWN_OPENROAD) scripts/own/utilization.tcl

own-bad-channels:
	mkdir -p $(OWN_CASES)
	OWN_ODB=$(OWN_ENGINE_SCAN_ODB) OWN_OUT=$(OWN_CASES)/channels_wide.odb $(OWN_OPENROAD) tests/cases/own/channels_wide.tcl
	$(OWN_RUN) --expect-fail --name channels_ccs_engine --limit 12um --timeout 600 -- env OWN_NAME=channels_ccs_engine \
	    OWN_ODB=$(OWN_CASES)/channels_wide.odb $(OWN_OPENROAD) scripts/own/channels.tcl

own-bad-eco-share:
	mkdir -p $(OWN_CASES)
	OWN_ODB=$(OWN_ENGINE_ECO_ODB) OWN_OUT=$(OWN_CASES)/eco_share_moved.odb $(OWN_OPENROAD) tests/cases/own/eco_share_moved.tcl
	$(OWN_RUN) --expect-fail --name eco_share_ccs_engine --limit 2% --timeout 600 -- env OWN_NAME=eco_share_ccs_engine \
	    OWN_BASE_ODB=$(OWN_ENGINE_BASE_ODB) OWN_ODB=$(OWN_CASES)/eco_share_moved.odb $(OWN_OPENROAD) scripts/own/eco_share.tcl

# Setup only, where the placed netlists pass without the bad constraint
own-bad-flat-timing:
	$(call own_netlist,$(OWN_ALIGNER_SCAN_ODB),$(OWN)/netlist/ccs_aligner_scan.v)
	$(call own_netlist,$(OWN_ENGINE_SCAN_ODB),$(OWN)/netlist/ccs_engine_scan.v)
	$(OWN_RUN) --expect-fail --name flat_timing --limit 0ps --timeout 3600 -- $(OWN_FLAT) --check timing \
	    --name flat_timing --top-netlist $(OWN)/netlist/ccs_engine_scan.v \
	    --partition-netlist $(OWN)/netlist/ccs_aligner_scan.v --no-spef --ideal-clocks --corners slow \
	    --extra-sdc tests/cases/own/flat_setup_margin.sdc --work $(OWN_CASES)/flat_timing

# A small top and partition: the reference passes, the late partition clock fails, and so
# does the early SRAM while the registers alone stay within the limit.
own-bad-flat-skew:
	$(OWN_RUN) --name flat_skew --limit 100ps --timeout 600 -- $(OWN_FLAT) --check skew --name flat_skew \
	    --top-netlist tests/cases/own/flat_skew_top.v --partition-netlist tests/cases/own/flat_skew_partition.v \
	    --no-spef --work $(OWN_CASES)/flat_skew_reference
	$(OWN_RUN) --expect-fail --name flat_skew --limit 100ps --timeout 600 -- $(OWN_FLAT) --check skew --name flat_skew \
	    --top-netlist tests/cases/own/flat_skew_top_late.v --partition-netlist tests/cases/own/flat_skew_partition.v \
	    --no-spef --work $(OWN_CASES)/flat_skew_late
	mkdir -p $(OWN_CASES)/flat_skew_memory_early
	set -o pipefail; $(OWN_RUN) --expect-fail --name flat_skew --limit 100ps --timeout 600 -- $(OWN_FLAT) --check skew \
	    --name flat_skew --top-netlist tests/cases/own/flat_skew_top_memory_early.v \
	    --partition-netlist tests/cases/own/flat_skew_partition.v --no-spef --work $(OWN_CASES)/flat_skew_memory_early \
	    | tee $(OWN_CASES)/flat_skew_memory_early/check.log
	awk '/registers alone/ { found = 1; over = $$8 > 100 } \
	    END { if (over) print "the registers alone miss the limit"; exit over || !found }' $(OWN_CASES)/flat_skew_memory_early/check.log
