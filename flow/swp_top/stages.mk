# swp_top place-and-route stages

TOP_FLOW := flow/swp_top
TOP_BUILD ?= build/top
TOP_NETLIST ?= build/synth/swp_top.v
TOP_SDC_FILE ?= constraints/swp_top.sdc
TOP_THREADS ?= 6

# An outline other than the release's, from flow/swp_top/outline_NAME.tcl, which the settings read last
TOP_OUTLINE ?=
TOP_OUTLINE_FILE := $(if $(TOP_OUTLINE),$(TOP_FLOW)/outline_$(TOP_OUTLINE).tcl)

# The top reads a snapshot of the partition's hand-off views, which top-quad-views takes anew
TOP_QUAD_DIR ?= build/quad
TOP_QUAD_VIEWS ?= $(TOP_BUILD)/quad_views
TOP_QUAD_FILES := swp_quad.lef swp_quad_slow.lib swp_quad_typ.lib swp_quad_fast.lib 6_final.gds scan_chains.tsv
TOP_QUAD_LEF := $(TOP_QUAD_VIEWS)/swp_quad.lef
TOP_QUAD_LIB := $(TOP_QUAD_VIEWS)/swp_quad_slow.lib

top_env = TOP_NETLIST=$(TOP_NETLIST) TOP_QUAD_LEF=$(TOP_QUAD_LEF) TOP_QUAD_LIB=$(TOP_QUAD_LIB) \
	TOP_QUAD_VIEWS=$(TOP_QUAD_VIEWS) TOP_SDC=$(TOP_SDC_FILE) TOP_RESULTS=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) \
	TOP_OUTLINE=$(TOP_OUTLINE) PNR_HOOKS=$(PNR_HOOKS)
top_common = $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/database.tcl flow/common/kit.tcl $(TOP_OUTLINE_FILE)

# Stages behind placement use the shared stage set-up
top_stage_env = $(top_env) DESIGN_CONFIG=$(TOP_FLOW)/config.tcl BUILD_DIR=$(TOP_BUILD) SDC=$(TOP_SDC_FILE) \
	THREADS=$(TOP_THREADS) SIGNOFF_MODE=func
top_stage_common = $(top_common) $(TOP_FLOW)/config.tcl $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/regions.tcl flow/common/stage.tcl $(TOP_SDC_FILE) \
	$(TOP_QUAD_VIEWS)/swp_quad_slow.lib $(TOP_QUAD_VIEWS)/swp_quad_fast.lib $(wildcard $(PNR_HOOKS)/*.tcl)

# Run a stage script, logging beside its database
define top_stage
	@mkdir -p $(TOP_BUILD)
	$(top_env) $(PNR) -exit -log $(TOP_BUILD)/$(1).log $(TOP_FLOW)/$(2)
endef

define top_shared_stage
	@mkdir -p $(TOP_BUILD)
	$(top_stage_env) $(3) $(PNR) -exit -log $(TOP_BUILD)/$(1).log $(TOP_FLOW)/$(2)
endef

# Time a saved stage in func and shift mode, with the ports of the half-cycle budgets
define top_report
	$(top_stage_env) SIGNOFF_MODE=func REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) \
		$(PNR) -exit -log $(TOP_BUILD)/$(1)_func_report.log $(TOP_FLOW)/report.tcl
	$(top_stage_env) SIGNOFF_MODE=shift REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) \
		$(PNR) -exit -log $(TOP_BUILD)/$(1)_shift_report.log $(TOP_FLOW)/report.tcl
endef

$(TOP_QUAD_VIEWS)/%: $(TOP_QUAD_DIR)/%
	@mkdir -p $(TOP_QUAD_VIEWS)
	cp -p $(TOP_QUAD_DIR)/$* $@

$(TOP_BUILD)/1_floorplan.odb: $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/strips.tcl $(TOP_FLOW)/scan.tcl $(top_common) $(TOP_NETLIST) $(TOP_QUAD_LEF)
	$(call top_stage,1_floorplan,floorplan.tcl)

$(TOP_BUILD)/2_pins.odb: $(TOP_FLOW)/pins.tcl $(top_common) $(TOP_BUILD)/1_floorplan.odb
	$(call top_stage,2_pins,pins.tcl)

$(TOP_BUILD)/3_macros.odb: $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/fences.tcl $(TOP_FLOW)/strips.tcl $(top_common) $(TOP_BUILD)/2_pins.odb
	$(call top_stage,3_macros,macros.tcl)

$(TOP_BUILD)/4_grid.odb $(TOP_BUILD)/4_grid.def &: $(TOP_FLOW)/grid.tcl $(top_common) $(TOP_BUILD)/3_macros.odb
	$(call top_stage,4_grid,grid.tcl)

# Placement swaps the flops for scan flops first and stitches the chains after global placement
$(TOP_BUILD)/5_place.odb $(TOP_BUILD)/5_place.def $(TOP_BUILD)/scan_chains.tsv &: $(TOP_FLOW)/place.tcl \
		$(TOP_FLOW)/regions.tcl $(TOP_FLOW)/scan.tcl flow/common/scan.tcl flow/common/trees.tcl $(top_common) $(TOP_BUILD)/4_grid.odb \
		$(TOP_SDC_FILE) $(TOP_QUAD_LIB) $(TOP_QUAD_VIEWS)/scan_chains.tsv $(wildcard $(PNR_HOOKS)/top_*.tcl)
	$(call top_stage,5_place,place.tcl)

$(TOP_BUILD)/6_groute.odb $(TOP_BUILD)/6_congestion.rpt $(TOP_BUILD)/6_crossing.tsv $(TOP_BUILD)/6_congestion.png &: $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/congestion.tcl \
		$(top_common) $(TOP_BUILD)/5_place.odb $(TOP_SDC_FILE) $(TOP_QUAD_LIB)
	$(call top_stage,6_groute,groute.tcl)

# Clock trees with repair at both corners, then hold repair of the chains in shift mode
$(TOP_BUILD)/7_1_cts.odb: $(TOP_FLOW)/cts.tcl $(top_stage_common) $(TOP_BUILD)/5_place.odb
	$(call top_shared_stage,7_1_cts,cts.tcl)

$(TOP_BUILD)/7_cts.odb $(TOP_BUILD)/7_cts.def &: $(TOP_FLOW)/shift_hold.tcl $(top_stage_common) $(TOP_BUILD)/7_1_cts.odb
	$(call top_shared_stage,7_2_shift_hold,shift_hold.tcl,SIGNOFF_MODE=shift)
	$(call top_report,7_cts,placement)

$(TOP_BUILD)/8_groute.odb $(TOP_BUILD)/8_groute.def &: $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/congestion.tcl \
		$(top_stage_common) $(TOP_BUILD)/7_cts.odb
	$(call top_shared_stage,8_groute,global_route.tcl)
	$(call top_report,8_groute,global_routing)

# Detailed route with fill, then the ECO on extracted wires, which writes the final database, netlist and
# each corner's parasitics
$(TOP_BUILD)/9_route.odb $(TOP_BUILD)/9_route.spef &: $(TOP_FLOW)/route.tcl $(top_stage_common) $(TOP_BUILD)/8_groute.odb
	$(call top_shared_stage,9_route,route.tcl)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_FLOW)/eco.tcl $(top_stage_common) \
		$(TOP_BUILD)/9_route.odb $(TOP_BUILD)/9_route.spef
	$(call top_shared_stage,10_eco,eco.tcl)
	$(call top_report,final,extracted)

# Stream the routed top with the cells', macros' and partition's layouts
TOP_KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_LEFS = $(TOP_KIT_PLATFORM)/lef/sg13g2_tech.lef $(TOP_KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(TOP_SRAMS),$(TOP_KIT_SRAM)/lef/$(macro).lef) $(abspath $(TOP_QUAD_LEF))
TOP_GDS = $(TOP_KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_SRAMS),$(TOP_KIT_SRAM)/gds/$(macro).gds)

$(TOP_BUILD)/swp_top.gds: $(TOP_BUILD)/final.def $(TOP_FLOW)/stream.py $(TOP_QUAD_VIEWS)/6_final.gds
	$(STREAM_RUN) $(TOP_FLOW)/stream.py -rd lyt=$(TOP_KIT_PLATFORM)/sg13g2.lyt \
	-rd layer_map=$(TOP_KIT_PLATFORM)/sg13g2.map -rd lefs="$(TOP_LEFS)" -rd gds_files="$(TOP_GDS)" \
	-rd block_gds_files=$(TOP_QUAD_VIEWS)/6_final.gds -rd def_file=$< -rd out=$@ 2>&1 | tee $(TOP_BUILD)/swp_top_gds.log

.PHONY: top-quad-views top-floorplan top-place top-groute top-cts top-route-global top-route top-gds top-pictures \
	top-pictures-final top-check-floorplan top-check-floorplan-bad top-check-antennas top-check-antennas-bad

# Take the partition's views anew
top-quad-views:
	@mkdir -p $(TOP_QUAD_VIEWS)
	cp -p $(addprefix $(TOP_QUAD_DIR)/,$(TOP_QUAD_FILES)) $(TOP_QUAD_VIEWS)/

top-floorplan: $(TOP_BUILD)/4_grid.odb
top-place: $(TOP_BUILD)/5_place.odb
top-groute: $(TOP_BUILD)/6_groute.odb
top-cts: $(TOP_BUILD)/7_cts.odb
top-route-global: $(TOP_BUILD)/8_groute.odb
top-route: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/swp_top.gds top-pictures-final

# Draw the placement and the grid from the placed DEF, and the routed top from the final DEF. The pictures are file
# targets, so that the CI steps that name top-gds after the flow do not draw them again.
top_pictures = $(foreach kind,$(1) $(1)_grid $(1)_small,$(TOP_BUILD)/swp_top_$(kind).png)

top-pictures: $(call top_pictures,place)
top-pictures-final: $(call top_pictures,final)

$(call top_pictures,place) &: $(TOP_BUILD)/5_place.def $(TOP_FLOW)/pictures.tcl
	$(top_env) QT_QPA_PLATFORM=offscreen $(GUI_TOOL) -no_init -exit $(TOP_FLOW)/pictures.tcl

$(call top_pictures,final) &: $(TOP_BUILD)/final.def $(TOP_FLOW)/pictures.tcl
	$(top_env) TOP_PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(GUI_TOOL) -no_init -exit $(TOP_FLOW)/pictures.tcl

# Hold the placed design to the floorplan and scan targets
top-check-floorplan: $(TOP_BUILD)/5_place.odb
	TOP_CHECK_DB=$< $(top_env) $(PNR) -exit scripts/check_floorplan.tcl

# See the check fail on a damaged copy of the placement, for each damage
$(TOP_BUILD)/floorplan_bad.odb: tests/cases/swp_top_floorplan_bad.tcl $(top_common) $(TOP_BUILD)/5_place.odb
	$(top_env) $(PNR) -exit -log $(TOP_BUILD)/floorplan_bad.log $<

top-check-floorplan-bad: $(TOP_BUILD)/floorplan_bad.odb
	TOP_CHECK_DB=$< $(top_env) $(PNR) -exit scripts/check_floorplan.tcl > $(TOP_BUILD)/check_floorplan_bad.log 2>&1; \
		status=$$?; cat $(TOP_BUILD)/check_floorplan_bad.log; test $$status -ne 0
	grep -q "^FAIL stream_pins" $(TOP_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL row_a:" $(TOP_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL keep_outs" $(TOP_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL chains" $(TOP_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL lockup_loads" $(TOP_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL taps_VDD" $(TOP_BUILD)/check_floorplan_bad.log
	@echo "floorplan check failed on the damaged placement, as it must"

# Check the final top's antennas with the partition's pin areas
top-check-antennas: $(TOP_BUILD)/final.odb scripts/check_antennas.tcl
	TOP_CHECK_DB=$< TOP_CHECK_REPORT=$(TOP_BUILD)/check_antennas.rpt $(top_env) $(PNR) -exit scripts/check_antennas.tcl

# See the check fail at the partition pins once the diodes beside them are removed from the routed top. The final
# top passes without them, because the ECO bridges every partition input that needs its diode.
$(TOP_BUILD)/antenna_bad.odb: tests/cases/swp_top_antenna_bad.tcl $(top_common) $(TOP_BUILD)/9_route.odb
	$(top_env) $(PNR) -exit -log $(TOP_BUILD)/antenna_bad.log $<

top-check-antennas-bad: $(TOP_BUILD)/antenna_bad.odb scripts/check_antennas.tcl
	TOP_CHECK_DB=$< TOP_CHECK_REPORT=$(TOP_BUILD)/check_antennas_bad.rpt $(top_env) $(PNR) -exit \
		scripts/check_antennas.tcl > $(TOP_BUILD)/check_antennas_bad.log 2>&1; \
		status=$$?; cat $(TOP_BUILD)/check_antennas_bad.log; test $$status -ne 0
	grep -q "^partition_pin: .* at u_quad[0-3]/" $(TOP_BUILD)/check_antennas_bad.log
	@echo "antenna check failed at the partition pins without their diodes, as it must"
