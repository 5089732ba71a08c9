# Hand-off views of both levels

VIEWS_DIR ?= $(BUILD)/views
QUAD_VIEWS_DIR := $(VIEWS_DIR)/swp_quad
TOP_VIEWS_DIR := $(VIEWS_DIR)/swp_top
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture bist

# Files of one level: name, folder
view_files = $(addprefix $(2)/$(1),.gds .lef .v _physical.v) \
	$(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(2)/$(1)_$(mode).sdc)
QUAD_VIEW_FILES := $(call view_files,swp_quad,$(QUAD_VIEWS_DIR))
TOP_VIEW_FILES := $(call view_files,swp_top,$(TOP_VIEWS_DIR))

.PHONY: views
views: $(QUAD_VIEW_FILES) $(TOP_VIEW_FILES)
	@ls -lL $^
	@echo "views: $(words $^) files in $(VIEWS_DIR)"

define copy_view
	@mkdir -p $(@D)
	cp -p $< $@
endef

# Partition: the layout, abstract and timing views that the partition's stages write for the top
$(QUAD_VIEWS_DIR)/swp_quad.gds: $(QUAD_DIR)/6_final.gds
	$(copy_view)

$(QUAD_VIEWS_DIR)/swp_quad.lef: $(QUAD_DIR)/swp_quad.lef
	$(copy_view)

$(QUAD_VIEWS_DIR)/swp_quad_%.lib: $(QUAD_DIR)/swp_quad_%.lib
	$(copy_view)

# Each corner's extraction as the session of that corner's timing view spread it
$(QUAD_VIEWS_DIR)/swp_quad_%.spef: $(QUAD_DIR)/swp_quad_%.lib
	@test -f $(QUAD_DIR)/6_final_$*.spef || { echo "views: no $(QUAD_DIR)/6_final_$*.spef"; exit 1; }
	@mkdir -p $(@D)
	cp $(QUAD_DIR)/6_final_$*.spef $@

$(QUAD_VIEWS_DIR)/swp_quad.v $(QUAD_VIEWS_DIR)/swp_quad_physical.v &: $(QUAD_DIR)/6_final.odb flow/common/netlists.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_OUT=$(QUAD_VIEWS_DIR)/swp_quad $(PNR_RUN) -threads $(THREADS) flow/common/netlists.tcl 2>&1 \
		| tee $(QUAD_DIR)/views_netlists.log

# Each mode's constraints, read after the timing views so that no session rewrites an extraction that this one reads
$(QUAD_VIEWS_DIR)/swp_quad_%.sdc: $(QUAD_DIR)/6_final.odb $(QUAD_SDC) flow/common/mode_sdc.tcl flow/common/stage.tcl \
		$(foreach corner,$(VIEW_CORNERS),$(QUAD_DIR)/swp_quad_$(corner).lib)
	@mkdir -p $(@D)
	$(QUAD_ENV) SIGNOFF_MODE=$* VIEW_SETUP=flow/common/stage.tcl VIEW_STAGE=6_final VIEW_SDC=$@ \
		$(PNR_RUN) flow/common/mode_sdc.tcl 2>&1 | tee $(QUAD_DIR)/views_$*_sdc.log

# Top: each corner's timing view in a session of its own, and the abstract with the slow one
$(TOP_BUILD)/swp_top_%.lib: $(TOP_BUILD)/final.odb flow/swp_top/views.tcl flow/common/edge_wires.tcl \
		$(top_stage_common) $(TOP_QUAD_VIEWS)/swp_quad_%.lib
	$(call top_shared_stage,views_$*,views.tcl,BLOCK_VIEWS=1 FLOW_CORNER=$*)

$(TOP_BUILD)/swp_top_abstract.lef $(TOP_BUILD)/swp_top_edge_wires.txt: $(TOP_BUILD)/swp_top_slow.lib

# Keep the timing views that only pattern rules name, which make would delete as intermediate files
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/swp_top_$(corner).lib $(TOP_QUAD_VIEWS)/swp_quad_$(corner).lib)

# The chip's router checks antennas at the block's pins with the areas that the final database gives behind them
$(TOP_BUILD)/swp_top_pin_antennas.tsv: $(TOP_BUILD)/final.odb flow/common/pin_antennas.tcl
	ANTENNA_DB=$< ANTENNA_OUT=$@ $(PNR_RUN) -threads $(TOP_THREADS) flow/common/pin_antennas.tcl 2>&1 \
		| tee $(TOP_BUILD)/pin_antennas.log

$(TOP_BUILD)/swp_top.lef: $(TOP_BUILD)/swp_top_abstract.lef $(TOP_BUILD)/swp_top_edge_wires.txt \
		$(TOP_BUILD)/swp_top_pin_antennas.tsv flow/common/lef_trim.py flow/common/lef_antennas.py
	python3 flow/common/lef_trim.py $(TOP_BUILD)/swp_top_abstract.lef $(TOP_BUILD)/swp_top_edge_wires.txt \
		$(TOP_BUILD)/swp_top_trimmed.lef
	python3 flow/common/lef_antennas.py $(TOP_BUILD)/swp_top_trimmed.lef $(TOP_BUILD)/swp_top_pin_antennas.tsv $@

$(TOP_VIEWS_DIR)/swp_top.gds: $(TOP_BUILD)/swp_top.gds
	$(copy_view)

$(TOP_VIEWS_DIR)/swp_top.lef: $(TOP_BUILD)/swp_top.lef
	$(copy_view)

$(TOP_VIEWS_DIR)/swp_top_%.lib: $(TOP_BUILD)/swp_top_%.lib
	$(copy_view)

# Each corner's extraction as the ECO stage wrote it
$(TOP_VIEWS_DIR)/swp_top_%.spef: $(TOP_BUILD)/final.odb
	@test -f $(TOP_BUILD)/final_$*.spef || { echo "views: no $(TOP_BUILD)/final_$*.spef"; exit 1; }
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final_$*.spef $@

$(TOP_VIEWS_DIR)/swp_top.v $(TOP_VIEWS_DIR)/swp_top_physical.v &: $(TOP_BUILD)/final.odb flow/common/netlists.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_OUT=$(TOP_VIEWS_DIR)/swp_top $(PNR_RUN) -threads $(TOP_THREADS) flow/common/netlists.tcl 2>&1 \
		| tee $(TOP_BUILD)/views_netlists.log

$(TOP_VIEWS_DIR)/swp_top_%.sdc: $(TOP_BUILD)/final.odb $(TOP_SDC_FILE) flow/common/mode_sdc.tcl $(top_stage_common) \
		$(TOP_QUAD_VIEWS)/swp_quad_typ.lib
	@mkdir -p $(@D)
	$(top_stage_env) SIGNOFF_MODE=$* VIEW_SETUP=$(TOP_FLOW)/stage.tcl VIEW_STAGE=final VIEW_SDC=$@ \
		$(PNR) -exit -log $(TOP_BUILD)/views_$*_sdc.log flow/common/mode_sdc.tcl
