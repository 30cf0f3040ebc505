# =============================================================================
# Makefile : Synthesis and physical flow for vdp
# =============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# Eight threads suit a full run on a free machine; four while it is shared.
FLOW_BUILD ?= build/flow
RTL_DIR    ?= rtl
THREADS    ?= 4
PYTHON     ?= python3

ORFS_WORK  := $(FLOW_BUILD)/orfs
ORFS_OUT   := $(ORFS_WORK)/results/ihp-sg13g2/vdp/base
OPENROAD   := nice openroad -exit -no_init -threads $(THREADS)
LOGS       := $(FLOW_BUILD)/logs

export FLOW_BUILD THREADS PYTHON RTL_DIR

RTL        := $(wildcard $(RTL_DIR)/*.sv)
SETUP      := flow/setup.tcl flow/report.tcl constraints/func.sdc

# Runs one stage script and keeps its log.
define stage
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan pdn place cts groute route eco gds ci-flow check-flow clean-flow \
        bench xcheck early ci cases picture picture-routed scan-shift tree-report regfile-paths utilization \
        final-scan-shift signoff

synth:     $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan:      $(FLOW_BUILD)/3_scan.odb
pdn:       $(FLOW_BUILD)/4_pdn.odb
place:     $(FLOW_BUILD)/5_place.odb
cts:       $(FLOW_BUILD)/6_cts.odb
groute:    $(FLOW_BUILD)/7_groute.odb
route:     $(FLOW_BUILD)/8_route.odb
eco:       $(FLOW_BUILD)/8_eco.odb
gds:       $(FLOW_BUILD)/vdp.gds

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# ORFS keeps its own timestamps, so its synthesis outputs are cleared first
# to follow changes in the settings as well as in the sources.
$(FLOW_BUILD)/1_synth.v: $(RTL) flow/config.mk constraints/func.sdc
	@mkdir -p $(LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ORFS_WORK)) \
	    RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(THREADS) clean_synth
	nice $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ORFS_WORK)) \
	    RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(THREADS) synth 2>&1 | tee $(LOGS)/synth.log
	cp $(ORFS_OUT)/1_2_yosys.v $@
	@mkdir -p $(FLOW_BUILD)/reports
	cp $(ORFS_WORK)/reports/ihp-sg13g2/vdp/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

# -----------------------------------------------------------------------------
# Physical stages
# -----------------------------------------------------------------------------

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/pins.py $(RTL_DIR)/vdp.sv $(SETUP)
	$(call stage,floorplan)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb flow/scan_replace.tcl $(SETUP)
	$(call stage,scan_replace)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb flow/pdn.tcl $(SETUP)
	$(call stage,pdn)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/4_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(SETUP)
	$(call stage,place)

$(FLOW_BUILD)/6_tree.odb: $(FLOW_BUILD)/5_place.odb flow/cts.tcl $(SETUP)
	$(call stage,cts)

$(FLOW_BUILD)/6_hold.odb: $(FLOW_BUILD)/6_tree.odb flow/hold.tcl $(SETUP)
	$(call stage,hold)

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_hold.odb flow/hold_shift.tcl constraints/shift.sdc $(SETUP)
	$(call stage,hold_shift)

$(FLOW_BUILD)/7_groute.odb: $(FLOW_BUILD)/6_cts.odb flow/global_route.tcl $(SETUP)
	$(call stage,global_route)

$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/7_groute.odb flow/detail_route.tcl $(SETUP)
	$(call stage,detail_route)

# The timing ECO on the routed database is not yet part of the main line:
# its repair inside incremental routing has not finished in a trial (r11).
$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/8_route.odb flow/eco.tcl $(SETUP)
	$(call stage,eco)

$(FLOW_BUILD)/9_final.odb: $(FLOW_BUILD)/8_route.odb flow/finish.tcl $(SETUP)
	$(call stage,finish)

# klayout finds the LEFs relative to the DEF's folder, so the technology file
# is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The kit's SRAM GDS itself holds four empty edge and corner cells.
SRAM_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)$$
$(FLOW_BUILD)/vdp.gds: $(FLOW_BUILD)/9_final.odb
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_BUILD)/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
	    --lef-files $(FLOW_BUILD)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' nice klayout -zz -rd design_name=vdp -rd in_def=$(FLOW_BUILD)/9_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-flow: $(FLOW_BUILD)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The flow through global placement, failing on a constraint that matches
# nothing, an unconstrained endpoint, an illegal macro or an open supply pin.
ci-flow: $(FLOW_BUILD)/5_place.odb
	@if grep -E 'STA-[0-9]+\] .* not found' $(LOGS)/*.log; then \
	    echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@if [ -s $(FLOW_BUILD)/reports/place_unconstrained.txt ]; then cat $(FLOW_BUILD)/reports/place_unconstrained.txt; \
	    echo "ci-flow: unconstrained endpoints after placement"; exit 1; fi
	$(MAKE) check-flow

clean-flow:
	rm -rf $(FLOW_BUILD)

# -----------------------------------------------------------------------------
# Verification and continuous integration
# -----------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

bench:
	signoff run signoff/vdp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/bench

xcheck:
	$(PYTHON) tests/xcheck/run_xcheck.py --out build/xcheck

early: $(FLOW_BUILD)/5_place.odb
	signoff run signoff/vdp.toml --early $(FLOW_BUILD)/5_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

cases:
	$(PYTHON) model/generate_cases.py

ci: bench xcheck ci-flow early

# Placement picture for the README
picture: $(FLOW_BUILD)/5_place.odb
	STAGE_DB=$< STAGE_DEF=$(FLOW_BUILD)/5_place.def $(OPENROAD) scripts/write_def.tcl
	$(PYTHON) scripts/layout_image.py $(FLOW_BUILD)/5_place.def doc/layout_place.png \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Routed layout picture for the README, Metal2 to TopMetal1 from the GDS
picture-routed: $(FLOW_BUILD)/vdp.gds
	nice klayout -zz -r scripts/gds_image.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd out=doc/layout_routed.png -rd width=1200

# Scan shift through all eight chains of the placed netlist
scan-shift: $(FLOW_BUILD)/5_place.odb
	$(PYTHON) tests/scan/run_scan.py $(FLOW_BUILD)/5_place.odb --out build/scan

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Each corner's parasitics and timing model are written in a session of its
# own, since with several corners loaded the fast model takes the slow
# corner's clock-to-output.
FINAL_DB     := $(FLOW_BUILD)/9_final.odb
VIEWS        := $(FLOW_BUILD)/views
VIEW_CORNERS := slow typ fast

.PHONY: views $(addprefix views-,$(VIEW_CORNERS))
views: $(VIEWS)/vdp.lef $(VIEWS)/vdp.v $(VIEWS)/vdp.sdc $(VIEW_CORNERS:%=$(VIEWS)/vdp_%.lib) $(FLOW_BUILD)/vdp.gds

$(addprefix views-,$(VIEW_CORNERS)): views-%: $(VIEWS)/vdp_%.lib

$(VIEWS)/vdp_%.spef $(VIEWS)/vdp_%.lib &: $(FINAL_DB) flow/views.tcl constraints/func.sdc
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(VIEWS)/vdp.lef $(VIEWS)/vdp.v $(VIEWS)/vdp.sdc &: $(FINAL_DB) $(VIEWS)/vdp_slow.spef $(VIEWS)/vdp_fast.spef \
        flow/views.tcl constraints/func.sdc
	@mkdir -p $(LOGS)
	VIEW_CORNER= $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views.log

# -----------------------------------------------------------------------------
# Own sign-off scripts on the routed block
# -----------------------------------------------------------------------------

# Each corner is read in a session of its own, with the parasitics that the
# views step extracted.

tree-report: $(FINAL_DB) $(VIEWS)/vdp_slow.spef $(VIEWS)/vdp_fast.spef
	@mkdir -p $(LOGS)
	TREE_DB=$(FINAL_DB) TREE_CORNER=slow TREE_SPEF=$(VIEWS)/vdp_slow.spef TREE_OUT=$(FLOW_BUILD)/reports/tree_slow.txt \
	    $(OPENROAD) scripts/clock_tree_report.tcl > $(LOGS)/tree_slow.log
	TREE_DB=$(FINAL_DB) TREE_CORNER=fast TREE_SPEF=$(VIEWS)/vdp_fast.spef TREE_OUT=$(FLOW_BUILD)/reports/tree_fast.txt \
	    $(OPENROAD) scripts/clock_tree_report.tcl > $(LOGS)/tree_fast.log

regfile-paths: $(FINAL_DB) $(VIEWS)/vdp_slow.spef $(VIEWS)/vdp_fast.spef
	@mkdir -p $(LOGS)
	PATHS_DB=$(FINAL_DB) PATHS_CORNER=slow PATHS_SPEF=$(VIEWS)/vdp_slow.spef PATHS_OUT=$(FLOW_BUILD)/reports/regfile_paths_slow.txt \
	    $(OPENROAD) scripts/regfile_paths.tcl > $(LOGS)/regfile_paths_slow.log
	PATHS_DB=$(FINAL_DB) PATHS_CORNER=fast PATHS_SPEF=$(VIEWS)/vdp_fast.spef PATHS_OUT=$(FLOW_BUILD)/reports/regfile_paths_fast.txt \
	    $(OPENROAD) scripts/regfile_paths.tcl > $(LOGS)/regfile_paths_fast.log

# Utilization as the specification defines it, of the placed design before
# the tree and again of the routed block. The routed bound is the 46% target
# plus two points.
utilization: $(FLOW_BUILD)/5_place.odb $(FINAL_DB)
	@mkdir -p $(LOGS)
	UTIL_DB=$(FLOW_BUILD)/5_place.odb UTIL_OUT=$(FLOW_BUILD)/reports/utilization_place.txt UTIL_MAX_PCT=46 \
	    $(OPENROAD) scripts/utilization.tcl > $(LOGS)/utilization_place.log
	UTIL_DB=$(FINAL_DB) UTIL_OUT=$(FLOW_BUILD)/reports/utilization_final.txt UTIL_MAX_PCT=48 \
	    $(OPENROAD) scripts/utilization.tcl > $(LOGS)/utilization_final.log

final-scan-shift: $(FINAL_DB)
	$(PYTHON) tests/scan/run_scan.py $(FINAL_DB) --chains $(FLOW_BUILD)/reports/scan_chains.txt --out build/scan_final

# The whole sign-off from a clean checkout: every stage to GDS, the views,
# the command and the own scripts. Every script runs even when one fails.
signoff: $(FLOW_BUILD)/vdp.gds views
	status=0; \
	signoff run signoff/vdp.toml -j $(THREADS) --out $(SIGNOFF_OUT)/vdp || status=1; \
	for target in final-scan-shift xcheck tree-report regfile-paths utilization; do \
	    $(MAKE) $$target || { echo "signoff: make $$target failed"; status=1; }; \
	done; \
	exit $$status
