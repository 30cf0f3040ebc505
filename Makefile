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
STAMPS     := $(FLOW_BUILD)/stamps

# Runs one stage script, keeps its log and records its stamp.
define stage
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
	@$(record_stamp)
endef

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan pdn place cts groute route skew gds ci-flow check-flow clean-flow \
        bench xcheck reset-cone reset-race final-reset-race early ci cases picture picture-routed scan-shift tree-report regfile-paths utilization \
        final-scan-shift signoff adopt-stamps check-stamps bench-random hold-buffers loop-report slot-matrix picture-loop FORCE

synth:     $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth_base.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan:      $(FLOW_BUILD)/3_scan.odb
pdn:       $(FLOW_BUILD)/4_pdn.odb
place:     $(FLOW_BUILD)/5_place.odb
cts:       $(FLOW_BUILD)/6_cts.odb
groute:    $(FLOW_BUILD)/7_groute.odb
route:     $(FLOW_BUILD)/8_route.odb
skew:      $(FLOW_BUILD)/8_skew.odb
gds:       $(FLOW_BUILD)/vdp.gds

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# ORFS keeps its own timestamps, so its synthesis outputs are cleared first
# to follow changes in the settings as well as in the sources. Arguments:
# ORFS work folder, RTL folder, log name, report name.
define orfs_synth
	@mkdir -p $(LOGS) $(FLOW_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(1)) \
	    RTL_DIR=$(abspath $(2)) NUM_CORES=$(THREADS) clean_synth
	nice $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(1)) \
	    RTL_DIR=$(abspath $(2)) NUM_CORES=$(THREADS) synth 2>&1 | tee $(LOGS)/$(3).log
	cp $(1)/results/ihp-sg13g2/vdp/base/1_2_yosys.v $@
	cp $(1)/reports/ihp-sg13g2/vdp/base/synth_stat.txt $(FLOW_BUILD)/reports/$(4).txt
	@$(record_stamp)
endef

SYNTH_TOOL_READS := Makefile platforms/ihp-sg13g2/config.mk \
    platforms/ihp-sg13g2/cells_clkgate.v platforms/ihp-sg13g2/cells_latch.v \
    $(addprefix scripts/,variables.mk variables.yaml util.tcl synth.sh synth.tcl synth_preamble.tcl \
        synth_canonicalize.tcl synth_stdcells.tcl synth_wrap_operators.tcl synth_wrap_operators-booth.v \
        abc_speed.script abc_speed_gia_only.script abc_area.script abc_retime.script)

# The current RTL, which sign-off proves the final netlist against
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/1_synth.v.hash
	$(call orfs_synth,$(ORFS_WORK),$(RTL_DIR),synth,synth_stat)
$(STAMPS)/1_synth.v.hash: private reads := $(RTL) flow/config.mk constraints/func.sdc
$(STAMPS)/1_synth.v.hash: private tool_reads := $(SYNTH_TOOL_READS)

# The layout is placed from the RTL before the SRAM reset mend, which
# flow/layout_base.patch takes back, and flow/reset_mend.tcl gives the placed
# netlist the mend.
BASE_RTL := $(FLOW_BUILD)/base_rtl

$(FLOW_BUILD)/1_synth_base.v: $(STAMPS)/1_synth_base.v.hash
	rm -rf $(BASE_RTL)
	mkdir -p $(BASE_RTL)
	cp $(RTL) $(BASE_RTL)/
	patch -s -p2 -d $(BASE_RTL) < flow/layout_base.patch
	$(call orfs_synth,$(ORFS_WORK)_base,$(BASE_RTL),synth_base,synth_stat_base)
$(STAMPS)/1_synth_base.v.hash: private reads := $(RTL) flow/layout_base.patch flow/config.mk constraints/func.sdc
$(STAMPS)/1_synth_base.v.hash: private tool_reads := $(SYNTH_TOOL_READS)

# -----------------------------------------------------------------------------
# Physical stages
# -----------------------------------------------------------------------------

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth_base.v $(STAMPS)/2_floorplan.odb.hash
	$(call stage,floorplan)
$(STAMPS)/2_floorplan.odb.hash: private reads := flow/floorplan.tcl flow/pins.py $(RTL_DIR)/vdp.sv $(SETUP)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb $(STAMPS)/3_scan.odb.hash
	$(call stage,scan_replace)
$(STAMPS)/3_scan.odb.hash: private reads := flow/scan_replace.tcl $(SETUP)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb $(STAMPS)/4_pdn.odb.hash
	$(call stage,pdn)
$(STAMPS)/4_pdn.odb.hash: private reads := flow/pdn.tcl $(SETUP)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/4_pdn.odb $(STAMPS)/5_place.odb.hash
	$(call stage,place)
$(STAMPS)/5_place.odb.hash: private reads := flow/place.tcl flow/cluster.tcl flow/scan_stitch.tcl flow/reset_mend.tcl \
    flow/tie_cells.tcl $(SETUP)

$(FLOW_BUILD)/6_tree.odb: $(FLOW_BUILD)/5_place.odb $(STAMPS)/6_tree.odb.hash
	$(call stage,cts)
$(STAMPS)/6_tree.odb.hash: private reads := flow/cts.tcl flow/operand_clock.tcl $(SETUP)

$(FLOW_BUILD)/6_hold.odb: $(FLOW_BUILD)/6_tree.odb $(STAMPS)/6_hold.odb.hash
	$(call stage,hold)
$(STAMPS)/6_hold.odb.hash: private reads := flow/hold.tcl $(SETUP)

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_hold.odb $(STAMPS)/6_cts.odb.hash
	$(call stage,hold_shift)
$(STAMPS)/6_cts.odb.hash: private reads := flow/hold_shift.tcl constraints/shift.sdc $(SETUP)

$(FLOW_BUILD)/7_groute.odb: $(FLOW_BUILD)/6_cts.odb $(STAMPS)/7_groute.odb.hash
	$(call stage,global_route)
$(STAMPS)/7_groute.odb.hash: private reads := flow/global_route.tcl $(SETUP)

$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/7_groute.odb $(STAMPS)/8_route.odb.hash
	$(call stage,detail_route)
$(STAMPS)/8_route.odb.hash: private reads := flow/detail_route.tcl flow/route_eco.tcl flow/area_recovery.tcl flow/extract.tcl flow/cut_resistances.tcl $(SETUP)

$(FLOW_BUILD)/8_skew.odb: $(FLOW_BUILD)/8_route.odb $(STAMPS)/8_skew.odb.hash
	$(call stage,skew_eco)
$(STAMPS)/8_skew.odb.hash: private reads := flow/skew_eco.tcl $(SETUP)

$(FLOW_BUILD)/9_final.odb: $(FLOW_BUILD)/8_skew.odb $(STAMPS)/9_final.odb.hash
	$(call stage,finish)
$(STAMPS)/9_final.odb.hash: private reads := flow/finish.tcl $(SETUP)

# klayout finds the LEFs relative to the DEF's folder, so the technology file
# is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The kit's SRAM GDS itself holds four empty edge and corner cells.
SRAM_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)$$
$(FLOW_BUILD)/vdp.gds: $(FLOW_BUILD)/9_final.odb $(STAMPS)/vdp.gds.hash
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_BUILD)/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
	    --lef-files $(FLOW_BUILD)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' nice klayout -zz -rd design_name=vdp -rd in_def=$(FLOW_BUILD)/9_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	@$(record_stamp)
$(STAMPS)/vdp.gds.hash: private tool_reads := util/def2stream.py util/generate_klayout_tech.py \
    platforms/ihp-sg13g2/sg13g2.lyt platforms/ihp-sg13g2/sg13g2.map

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

# No asynchronous clear may reach an SRAM pin, apart from the reset pin's
# gate on A_MEN
reset-cone:
	$(PYTHON) tests/reset_cone/check_reset_cone.py --out build/reset_cone

# A core reset at a sweep of offsets before the SRAM clock edge, in a
# simulation of the placed netlist with its delays
reset-race: $(FLOW_BUILD)/5_place.odb
	$(PYTHON) tests/reset_race/run_reset_race.py --odb $< --corner typ --out build/reset_race

# The RTL bench from random initial values, two seeds for every case
bench-random:
	$(PYTHON) tests/random_init/run_random_init.py --out build/random_init

early: $(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/1_synth.v
	signoff run signoff/vdp.toml --early $(FLOW_BUILD)/5_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

cases:
	$(PYTHON) model/generate_cases.py

check-stamps:
	bash tests/make/run_stamps.sh

ci: check-stamps bench xcheck reset-cone bench-random ci-flow early scan-shift reset-race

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
READBACK     := $(FLOW_BUILD)/reports/readback

.PHONY: views check-views pin-table readback $(addprefix views-,$(VIEW_CORNERS))
# The SPEFs are named here so that make does not take the typical one, which
# no other target names, for an intermediate file and delete it (r17, r18).
views: $(VIEWS)/vdp.lef $(VIEWS)/vdp.v $(VIEWS)/vdp_chains.txt $(VIEW_CORNERS:%=$(VIEWS)/vdp_%.lib) \
       $(VIEW_CORNERS:%=$(VIEWS)/vdp_%.spef) $(VIEW_CORNERS:%=$(VIEWS)/vdp_shift_%.lib) $(FLOW_BUILD)/vdp.gds

$(addprefix views-,$(VIEW_CORNERS)): views-%: $(VIEWS)/vdp_%.lib $(VIEWS)/vdp_shift_%.lib

$(VIEWS)/vdp_%.spef $(VIEWS)/vdp_%.lib $(VIEWS)/vdp_func_%.sdc $(VIEWS)/vdp_shift_%.sdc &: $(FINAL_DB) \
        $(STAMPS)/views/vdp_%.lib.hash
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log
	@$(record_stamp)

$(VIEWS)/vdp_shift_%.lib: $(VIEWS)/vdp_%.spef $(STAMPS)/views/vdp_shift_%.lib.hash
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* VIEW_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_shift_$*.log
	@$(record_stamp)

$(VIEWS)/vdp.lef $(VIEWS)/vdp.v $(VIEWS)/vdp_chains.txt &: $(FINAL_DB) $(STAMPS)/views/vdp.lef.hash
	@mkdir -p $(LOGS)
	VIEW_CORNER= $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views.log
	@$(record_stamp)

$(STAMPS)/views/%.hash: private reads := flow/views.tcl flow/cut_resistances.tcl constraints/func.sdc constraints/shift.sdc
$(STAMPS)/views/%.hash: private settings = THREADS=$(THREADS) VIEW_PARASITICS=$(or $(VIEW_PARASITICS),extract)

# The abstract against the database, the pin table of the integration notes,
# and the views read back as the chip reads them, each corner and mode
check-views: $(VIEWS)/vdp.lef $(FINAL_DB)
	$(PYTHON) scripts/check_lef.py $(VIEWS)/vdp.lef $(FLOW_BUILD)/9_final.def --report $(FLOW_BUILD)/reports/check_lef.txt

pin-table: $(FINAL_DB)
	$(PYTHON) scripts/pin_table.py $(FLOW_BUILD)/9_final.def --out doc/pins.rst

readback: $(VIEWS)/vdp.lef $(VIEW_CORNERS:%=$(VIEWS)/vdp_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/vdp_shift_%.lib)
	@mkdir -p $(LOGS) $(READBACK)
	status=0; \
	for corner in $(VIEW_CORNERS); do for mode in func shift; do \
	    for side in block model; do \
	        READBACK_SIDE=$$side READBACK_MODE=$$mode READBACK_CORNER=$$corner \
	        READBACK_OUT=$(READBACK)/$${side}_$${mode}_$$corner.txt \
	            $(OPENROAD) scripts/view_readback.tcl > $(LOGS)/readback_$${side}_$${mode}_$$corner.log 2>&1 || status=1; \
	    done; \
	    $(PYTHON) scripts/readback_compare.py $(READBACK)/block_$${mode}_$$corner.txt $(READBACK)/model_$${mode}_$$corner.txt \
	        --out $(READBACK)/compare_$${mode}_$$corner.txt || status=1; \
	done; done; \
	exit $$status

# -----------------------------------------------------------------------------
# Own sign-off scripts on the routed block
# -----------------------------------------------------------------------------

# Each corner is read in a session of its own, with the parasitics that the
# views step extracted.

tree-report: $(FINAL_DB) $(VIEW_CORNERS:%=$(VIEWS)/vdp_%.spef)
	@mkdir -p $(LOGS)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    TREE_DB=$(FINAL_DB) TREE_CORNER=$$corner TREE_SPEF=$(VIEWS)/vdp_$$corner.spef \
	    TREE_OUT=$(FLOW_BUILD)/reports/tree_$$corner.txt \
	        $(OPENROAD) scripts/clock_tree_report.tcl > $(LOGS)/tree_$$corner.log || status=1; \
	done; \
	exit $$status

# Every corner runs even when one fails.
regfile-paths: $(FINAL_DB) $(VIEW_CORNERS:%=$(VIEWS)/vdp_%.spef)
	@mkdir -p $(LOGS)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    PATHS_DB=$(FINAL_DB) PATHS_CORNER=$$corner PATHS_SPEF=$(VIEWS)/vdp_$$corner.spef \
	    PATHS_OUT=$(FLOW_BUILD)/reports/regfile_paths_$$corner.txt \
	        $(OPENROAD) scripts/regfile_paths.tcl > $(LOGS)/regfile_paths_$$corner.log || status=1; \
	done; \
	exit $$status

# Utilization as the specification defines it, of the placed design before
# the tree and again of the routed block, against the bounds derived in its
# section 10.1.
utilization: $(FLOW_BUILD)/5_place.odb $(FINAL_DB)
	@mkdir -p $(LOGS)
	status=0; \
	UTIL_DB=$(FLOW_BUILD)/5_place.odb UTIL_OUT=$(FLOW_BUILD)/reports/utilization_place.txt UTIL_MAX_PCT=43.5 \
	    $(OPENROAD) scripts/utilization.tcl > $(LOGS)/utilization_place.log || status=1; \
	UTIL_DB=$(FINAL_DB) UTIL_OUT=$(FLOW_BUILD)/reports/utilization_final.txt UTIL_MAX_PCT=46.5 \
	    $(OPENROAD) scripts/utilization.tcl > $(LOGS)/utilization_final.log || status=1; \
	exit $$status

# Hold buffers at the fast corner, where hold binds. None may sit on the
# register file read or forwarding paths.
hold-buffers: $(FINAL_DB) $(VIEWS)/vdp_fast.spef
	@mkdir -p $(LOGS)
	HOLD_DB=$(FINAL_DB) HOLD_CORNER=fast HOLD_SPEF=$(VIEWS)/vdp_fast.spef HOLD_OUT=$(FLOW_BUILD)/reports/hold_buffers.txt \
	    $(OPENROAD) scripts/hold_buffers.tcl > $(LOGS)/hold_buffers.log

# The forwarding loop's worst paths stage by stage at the slow corner, the
# spread of its cells, and a placement picture with them marked
loop-report: $(FINAL_DB) $(VIEWS)/vdp_slow.spef
	@mkdir -p $(LOGS)
	LOOP_DB=$(FINAL_DB) LOOP_CORNER=slow LOOP_SPEF=$(VIEWS)/vdp_slow.spef LOOP_OUT=$(FLOW_BUILD)/reports/loop_slow.txt \
	    LOOP_CELLS=$(FLOW_BUILD)/reports/loop_cells.txt $(OPENROAD) scripts/loop_report.tcl > $(LOGS)/loop_report.log

# Loop slack by slot, the operand clock groups and the worst paths
slot-matrix: $(FINAL_DB) $(VIEWS)/vdp_slow.spef
	@mkdir -p $(LOGS)
	MATRIX_DB=$(FINAL_DB) MATRIX_SPEF=$(VIEWS)/vdp_slow.spef MATRIX_OUT=$(FLOW_BUILD)/reports/slot_matrix.txt \
	    $(OPENROAD) scripts/slot_matrix.tcl > $(LOGS)/slot_matrix.log

picture-loop: loop-report
	$(PYTHON) scripts/layout_image.py --mark $(FLOW_BUILD)/reports/loop_cells.txt $(FLOW_BUILD)/9_final.def \
	    doc/layout_loop.png $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

final-scan-shift: $(FINAL_DB)
	$(PYTHON) tests/scan/run_scan.py $(FINAL_DB) --chains $(FLOW_BUILD)/reports/scan_chains.txt --out build/scan_final

# The core reset sweep on the final netlist with its extracted slow-corner
# parasitics
final-reset-race: $(FINAL_DB) $(VIEWS)/vdp_slow.spef
	$(PYTHON) tests/reset_race/run_reset_race.py --odb $(FINAL_DB) --spef $(VIEWS)/vdp_slow.spef \
	    --corner slow --out build/reset_race_final

# The whole sign-off from a clean checkout: every stage to GDS, the views,
# the command and the own scripts. Every script runs even when one fails.
signoff: $(FLOW_BUILD)/vdp.gds $(FLOW_BUILD)/1_synth.v views
	status=0; \
	signoff run signoff/vdp.toml -j $(THREADS) --out $(SIGNOFF_OUT)/vdp || status=1; \
	for target in final-scan-shift final-reset-race xcheck bench-random tree-report regfile-paths hold-buffers loop-report slot-matrix utilization; do \
	    $(MAKE) $$target || { echo "signoff: make $$target failed"; status=1; }; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A fresh checkout dates every script after a restored build folder, so the
# stages follow content instead of dates. Each stage depends on its input and
# on a stamp that lists the checksums of the files it reads, the settings that
# change its result and its input's stamp. flow/stamp.sh rewrites the stamp
# only when that list changes, and the leading + runs it under make -n and -q
# too, so that they still tell which stages would run.
#
# A stage keeps the list it was built from (.built). A stamp that returns to
# that list, after make -n at another THREADS or an edit undone, is dated like
# the stage's input so that the stage is not redone.
$(STAMPS)/%.hash: FORCE
	+@flow/stamp.sh $(FLOW_BUILD) $* "$(patsubst $(STAMPS)/%.hash,%,$(filter %.hash,$^))" \
	    "$(sort $(reads))" "$(tool_reads)" "$(settings)"

# Record of the list a stage was built from
record_stamp = cp $(filter $(STAMPS)/%.hash,$^) $(patsubst %.hash,%.built,$(filter $(STAMPS)/%.hash,$^))

# Placements differ between thread counts, so a stage built at one THREADS is
# redone at another.
$(STAMPS)/%.odb.hash: private settings = THREADS=$(THREADS)

# Stamped output                  Input stage
STAGE_CHAIN := 1_synth.v: \
               1_synth_base.v: \
               2_floorplan.odb:1_synth_base.v \
               3_scan.odb:2_floorplan.odb \
               4_pdn.odb:3_scan.odb \
               5_place.odb:4_pdn.odb \
               6_tree.odb:5_place.odb \
               6_hold.odb:6_tree.odb \
               6_cts.odb:6_hold.odb \
               7_groute.odb:6_cts.odb \
               8_route.odb:7_groute.odb \
               8_skew.odb:8_route.odb \
               9_final.odb:8_skew.odb \
               vdp.gds:9_final.odb \
               $(VIEW_CORNERS:%=views/vdp_%.lib:9_final.odb) \
               $(foreach corner,$(VIEW_CORNERS),views/vdp_shift_$(corner).lib:views/vdp_$(corner).lib) \
               views/vdp.lef:9_final.odb

$(foreach link,$(filter-out %:,$(STAGE_CHAIN)),$(eval \
    $(STAMPS)/$(firstword $(subst :, ,$(link))).hash: $(STAMPS)/$(lastword $(subst :, ,$(link))).hash))

# Stamps for a build made without them, recorded as the lists its outputs
# were built from and dated like their inputs, so that nothing is redone.
# Only a build of this checkout's flow, at the THREADS given, may be adopted.
# An output whose input stage is missing or newer stops the adoption.
ADOPTED_STAMPS := $(foreach link,$(STAGE_CHAIN),$(STAMPS)/$(firstword $(subst :, ,$(link))).hash)

ifneq ($(filter adopt-stamps,$(MAKECMDGOALS)),)
ifeq ($(origin THREADS),file)
$(error adopt-stamps: give THREADS, the count the build was made with)
endif
endif

adopt-stamps: $(ADOPTED_STAMPS)
	@status=0; adopted=""; \
	for link in $(STAGE_CHAIN); do \
	    output=$${link%%:*}; input=$${link#*:}; \
	    [ -e $(FLOW_BUILD)/$$output ] || continue; \
	    if [ -n "$$input" ] && [ ! -e $(FLOW_BUILD)/$$input ]; then \
	        echo "adopt-stamps: $$output is present but its input $$input is missing"; status=1; \
	    elif [ -n "$$input" ] && [ $(FLOW_BUILD)/$$input -nt $(FLOW_BUILD)/$$output ]; then \
	        echo "adopt-stamps: $$input is newer than $$output"; status=1; \
	    else \
	        adopted="$$adopted $$link"; fi; \
	done; \
	[ -n "$$adopted" ] || { echo "adopt-stamps: no stage output in $(FLOW_BUILD)"; status=1; }; \
	[ $$status -eq 0 ] || { echo "adopt-stamps: nothing adopted"; exit 1; }; \
	for link in $$adopted; do \
	    output=$${link%%:*}; input=$${link#*:}; \
	    cp $(STAMPS)/$$output.hash $(STAMPS)/$$output.built; \
	    touch -r $(FLOW_BUILD)/$${input:-$$output} $(STAMPS)/$$output.hash; \
	    echo "adopt-stamps: $$output at THREADS=$(THREADS)"; \
	done
