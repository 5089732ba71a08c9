# swp_top place-and-route stages

TOP_FLOW := flow/swp_top
TOP_BUILD ?= build/top
TOP_NETLIST ?= build/synth/swp_top.v
TOP_QUAD_LEF ?= build/quad/swp_quad.lef
TOP_QUAD_LIB ?= build/quad/swp_quad_slow.lib
TOP_SDC_FILE ?= constraints/swp_top.sdc
TOP_THREADS ?= 6

top_env = TOP_NETLIST=$(TOP_NETLIST) TOP_QUAD_LEF=$(TOP_QUAD_LEF) TOP_QUAD_LIB=$(TOP_QUAD_LIB) \
	TOP_SDC=$(TOP_SDC_FILE) TOP_RESULTS=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS)
top_common = $(TOP_FLOW)/settings.tcl flow/common/kit.tcl

# Run a stage script, logging beside its database
define top_stage
	@mkdir -p $(TOP_BUILD)
	$(top_env) $(PNR) -exit -log $(TOP_BUILD)/$(1).log $(TOP_FLOW)/$(2)
endef

$(TOP_BUILD)/1_floorplan.odb: $(TOP_FLOW)/floorplan.tcl $(top_common) $(TOP_NETLIST) $(TOP_QUAD_LEF)
	$(call top_stage,1_floorplan,floorplan.tcl)

$(TOP_BUILD)/2_pins.odb: $(TOP_FLOW)/pins.tcl $(top_common) $(TOP_BUILD)/1_floorplan.odb
	$(call top_stage,2_pins,pins.tcl)

$(TOP_BUILD)/3_macros.odb: $(TOP_FLOW)/macros.tcl $(top_common) $(TOP_BUILD)/2_pins.odb
	$(call top_stage,3_macros,macros.tcl)

$(TOP_BUILD)/4_grid.odb $(TOP_BUILD)/4_grid.def &: $(TOP_FLOW)/grid.tcl $(top_common) $(TOP_BUILD)/3_macros.odb
	$(call top_stage,4_grid,grid.tcl)

$(TOP_BUILD)/5_place.odb $(TOP_BUILD)/5_place.def &: $(TOP_FLOW)/place.tcl $(top_common) $(TOP_BUILD)/4_grid.odb $(TOP_SDC_FILE) $(TOP_QUAD_LIB)
	$(call top_stage,5_place,place.tcl)

$(TOP_BUILD)/6_groute.odb $(TOP_BUILD)/6_congestion.rpt &: $(TOP_FLOW)/groute.tcl $(top_common) $(TOP_BUILD)/5_place.odb $(TOP_SDC_FILE) $(TOP_QUAD_LIB)
	$(call top_stage,6_groute,groute.tcl)

.PHONY: top-floorplan top-place top-groute top-pictures top-check-floorplan top-check-floorplan-bad

top-floorplan: $(TOP_BUILD)/4_grid.odb
top-place: $(TOP_BUILD)/5_place.odb
top-groute: $(TOP_BUILD)/6_groute.odb

# Draw the placement and the grid from the placed DEF
top-pictures: $(TOP_BUILD)/5_place.def
	$(top_env) QT_QPA_PLATFORM=offscreen $(GUI_TOOL) -no_init -exit $(TOP_FLOW)/pictures.tcl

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
	@echo "floorplan check failed on the damaged placement, as it must"
