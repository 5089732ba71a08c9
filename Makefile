# Stevensite-SWP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build
SYNTH_DIR := $(BUILD)/synth
QUAD_DIR := $(BUILD)/quad

# Mode of the constraints that synthesis and layout optimize
FLOW_MODE ?= func

# RTL of each level, as its design description lists it
read_files = import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))
design_files = $(if $(wildcard $(1)),$(shell python3 -c '$(read_files)' $(1)))
QUAD_RTL ?= $(call design_files,designs/swp_quad.json)
TOP_RTL ?= $(call design_files,design.json)

QUAD_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

QUAD_SDC := constraints/swp_quad.sdc
TOP_SDC := constraints/swp_top.sdc

.PHONY: all synth-quad floorplan-quad place-quad cts-quad groute-quad route-quad gds-quad views-quad check-quad \
	check-quad-bad synth-top clean-quad clean-synth
all: place-quad synth-top

# Synthesis

SYNTH_SCRIPTS := tools/synth.tcl flow/common/kit.tcl

synth-quad: $(SYNTH_DIR)/swp_quad.v

$(SYNTH_DIR)/swp_quad.v: $(QUAD_RTL) $(QUAD_SDC) $(SYNTH_SCRIPTS)
	@test -n "$(QUAD_RTL)" || { echo "synth-quad: no RTL listed in designs/swp_quad.json"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=swp_quad SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(QUAD_RTL)" SYNTH_SDC=$(QUAD_SDC) \
	SYNTH_MACROS="$(QUAD_MACROS)" SYNTH_BLACKBOXES= SYNTH_BLOCK_LIBS= THREADS=$(THREADS) SIGNOFF_MODE=$(FLOW_MODE) \
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/swp_quad.log
	@cat $(SYNTH_DIR)/swp_quad_summary.txt

synth-top: $(SYNTH_DIR)/swp_top.v

$(SYNTH_DIR)/swp_top.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPTS) $(QUAD_DIR)/swp_quad_slow.lib
	@test -n "$(TOP_RTL)" || { echo "synth-top: no RTL listed in design.json"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=swp_top SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_MACROS="$(TOP_MACROS)" SYNTH_BLACKBOXES=swp_quad SYNTH_BLOCK_LIBS=$(QUAD_DIR)/swp_quad_slow.lib \
	THREADS=$(THREADS) SIGNOFF_MODE=$(FLOW_MODE) \
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/swp_top.log
	@cat $(SYNTH_DIR)/swp_top_summary.txt

# Partition layout: each stage reads the database of the one before

QUAD_ENV = DESIGN_CONFIG=flow/swp_quad/config.tcl BUILD_DIR=$(QUAD_DIR) NETLIST=$(SYNTH_DIR)/swp_quad.v \
	SDC=$(QUAD_SDC) SIGNOFF_MODE=$(FLOW_MODE) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS)
QUAD_COMMON := flow/common/kit.tcl flow/common/stage.tcl flow/swp_quad/config.tcl $(QUAD_SDC) \
	$(wildcard $(PNR_HOOKS)/*.tcl)

floorplan-quad: $(QUAD_DIR)/2_3_grid.odb
place-quad: $(QUAD_DIR)/3_place.odb $(QUAD_DIR)/swp_quad_place.png
views-quad: $(foreach corner,slow typ fast,$(QUAD_DIR)/swp_quad_$(corner).lib) $(QUAD_DIR)/swp_quad.lef \
	$(QUAD_DIR)/6_final.gds $(QUAD_DIR)/swp_quad_final.png

$(QUAD_DIR)/2_1_floorplan.odb: $(SYNTH_DIR)/swp_quad.v flow/swp_quad/1_floorplan.tcl $(QUAD_COMMON)
	@mkdir -p $(QUAD_DIR)
	$(QUAD_ENV) $(PNR_RUN) flow/swp_quad/1_floorplan.tcl 2>&1 | tee $(QUAD_DIR)/2_1_floorplan.log

$(QUAD_DIR)/2_2_pins.odb: $(QUAD_DIR)/2_1_floorplan.odb flow/swp_quad/2_pins.tcl
	$(QUAD_ENV) $(PNR_RUN) flow/swp_quad/2_pins.tcl 2>&1 | tee $(QUAD_DIR)/2_2_pins.log

$(QUAD_DIR)/2_3_grid.odb: $(QUAD_DIR)/2_2_pins.odb flow/swp_quad/3_grid.tcl
	$(QUAD_ENV) $(PNR_RUN) flow/swp_quad/3_grid.tcl 2>&1 | tee $(QUAD_DIR)/2_3_grid.log

$(QUAD_DIR)/3_place.odb: $(QUAD_DIR)/2_3_grid.odb flow/swp_quad/4_place.tcl flow/common/scan.tcl flow/common/trees.tcl
	$(QUAD_ENV) $(PNR_RUN) flow/swp_quad/4_place.tcl 2>&1 | tee $(QUAD_DIR)/3_place.log
	@cat $(QUAD_DIR)/3_place_summary.txt

cts-quad: $(QUAD_DIR)/4_cts.odb

$(QUAD_DIR)/4_1_cts.odb: $(QUAD_DIR)/3_place.odb flow/swp_quad/5_cts.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
	$(QUAD_ENV) $(PNR_RUN) flow/swp_quad/5_cts.tcl 2>&1 | tee $(QUAD_DIR)/4_1_cts.log

# Scan paths and rst_n's path around the reset synchronizers are timed only in the test modes, so a shift-mode
# session repairs them
$(QUAD_DIR)/4_cts.odb: $(QUAD_DIR)/4_1_cts.odb flow/swp_quad/6_shift_hold.tcl
	$(QUAD_ENV) SIGNOFF_MODE=shift $(PNR_RUN) flow/swp_quad/6_shift_hold.tcl 2>&1 | tee $(QUAD_DIR)/4_2_shift_hold.log

groute-quad: $(QUAD_DIR)/5_1_grt.odb

$(QUAD_DIR)/5_1_grt.odb: $(QUAD_DIR)/4_cts.odb flow/swp_quad/7_groute.tcl
	$(QUAD_ENV) $(PNR_RUN) flow/swp_quad/7_groute.tcl 2>&1 | tee $(QUAD_DIR)/5_1_grt.log

route-quad: $(QUAD_DIR)/6_final.odb

$(QUAD_DIR)/6_final.odb $(QUAD_DIR)/6_final.def &: $(QUAD_DIR)/5_1_grt.odb flow/swp_quad/8_route.tcl
	$(QUAD_ENV) $(PNR_RUN) flow/swp_quad/8_route.tcl 2>&1 | tee $(QUAD_DIR)/6_final.log

# Stream the routed block with the cells' and macros' layouts
KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
QUAD_LEFS = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(QUAD_MACROS),$(KIT_SRAM)/lef/$(macro).lef)
QUAD_GDS = $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(QUAD_MACROS),$(KIT_SRAM)/gds/$(macro).gds)

gds-quad: $(QUAD_DIR)/6_final.gds

$(QUAD_DIR)/6_final.gds: $(QUAD_DIR)/6_final.def flow/common/stream.py
	$(STREAM_RUN) flow/common/stream.py -rd lyt=$(KIT_PLATFORM)/sg13g2.lyt -rd layer_map=$(KIT_PLATFORM)/sg13g2.map \
	-rd lefs="$(QUAD_LEFS)" -rd gds_files="$(QUAD_GDS)" -rd def_file=$< -rd out=$@ 2>&1 | tee $(QUAD_DIR)/6_final_gds.log

$(QUAD_DIR)/swp_quad_place.png: $(QUAD_DIR)/3_place.odb flow/common/picture.tcl
	DESIGN_CONFIG=flow/swp_quad/config.tcl PICTURE_DEF=$(QUAD_DIR)/3_place.def PICTURE=$@ PICTURE_WIDTH=400 \
	$(VIEW_RUN) flow/common/picture.tcl 2>&1 | tee $(QUAD_DIR)/picture.log

$(QUAD_DIR)/swp_quad_final.png: $(QUAD_DIR)/6_final.def flow/common/picture.tcl
	DESIGN_CONFIG=flow/swp_quad/config.tcl PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=600 \
	$(VIEW_RUN) flow/common/picture.tcl 2>&1 | tee $(QUAD_DIR)/picture_final.log

# Each corner's timing view is written in a session of its own, without the port drivers, which the top supplies
$(QUAD_DIR)/swp_quad_%.lib: $(QUAD_DIR)/6_final.odb flow/swp_quad/9_views.tcl flow/common/edge_wires.tcl
	$(QUAD_ENV) BLOCK_VIEWS=1 VIEW_STAGE=6_final FLOW_CORNER=$* $(PNR_RUN) flow/swp_quad/9_views.tcl 2>&1 \
	| tee $(QUAD_DIR)/views_$*.log

# Write the sign-off supply sources at the stripes' north ends, after the power grid stage
.PHONY: quad-power-sources
quad-power-sources: $(QUAD_DIR)/2_3_grid.odb scripts/power_sources.tcl
	tclsh scripts/power_sources.tcl $(QUAD_DIR)/2_3_stripes.txt signoff/swp_quad.toml

# Report the delay from rst_n to the latest clear and its slack in the test modes, where the synchronizers pass
# rst_n straight through, at both corners of the routed partition
.PHONY: reset-report-quad
reset-report-quad:
	@status=0; \
	for mode in shift capture; do \
	    RESET_DB=$(QUAD_DIR)/6_final.odb RESET_SPEF_ROOT=$(QUAD_DIR)/6_final RESET_SDC=$(QUAD_SDC) SIGNOFF_MODE=$$mode \
	        RESET_MACROS="$(QUAD_MACROS)" $(PNR_RUN) -threads $(THREADS) scripts/reset_report.tcl \
	        > $(QUAD_DIR)/reset_$$mode.log 2>&1 || status=1; \
	    grep "^reset_report:" $(QUAD_DIR)/reset_$$mode.log; \
	done; \
	test $$status -eq 0

# Hold the partition to its floorplan and scan targets, placed and routed
check-quad: $(QUAD_DIR)/3_place.odb $(QUAD_DIR)/6_final.odb scripts/check_quad.tcl
	QUAD_CHECK_DB=$(QUAD_DIR)/3_place.odb $(PNR_RUN) scripts/check_quad.tcl
	QUAD_CHECK_DB=$(QUAD_DIR)/6_final.odb $(PNR_RUN) scripts/check_quad.tcl

# See the check fail on a damaged copy of the placement, for each damage
check-quad-bad: $(QUAD_DIR)/3_place.odb scripts/check_quad.tcl tests/cases/swp_quad_floorplan_bad.tcl
	$(QUAD_ENV) $(PNR_RUN) tests/cases/swp_quad_floorplan_bad.tcl
	QUAD_CHECK_DB=$(QUAD_DIR)/check_bad.odb $(PNR_RUN) scripts/check_quad.tcl > $(QUAD_DIR)/check_bad.log 2>&1; \
		status=$$?; cat $(QUAD_DIR)/check_bad.log; test $$status -ne 0
	grep -q "^FAIL stream_pins" $(QUAD_DIR)/check_bad.log
	grep -q "^FAIL macro_orientation" $(QUAD_DIR)/check_bad.log
	grep -q "^FAIL chains" $(QUAD_DIR)/check_bad.log
	grep -q "^FAIL keep_outs" $(QUAD_DIR)/check_bad.log
	grep -q "^FAIL outline_utilization" $(QUAD_DIR)/check_bad.log
	grep -q "^FAIL grid_straps" $(QUAD_DIR)/check_bad.log
	@echo "check-quad: failed on the damaged placement, as it must"

# Top layout stages, kept with the top's floorplan, on the partition's views
TOP_BUILD := $(BUILD)/top
TOP_NETLIST := $(SYNTH_DIR)/swp_top.v
TOP_THREADS := $(THREADS)
# The slow corner's session writes the abstract and the wires near the edges, which replace the abstract's
# obstruction strips on the pins
$(QUAD_DIR)/swp_quad_abstract.lef $(QUAD_DIR)/swp_quad_edge_wires.txt: $(QUAD_DIR)/swp_quad_slow.lib

# The gates and diffusion behind each pin, from the routed database, for the abstract's antenna areas
$(QUAD_DIR)/swp_quad_pin_antennas.tsv: $(QUAD_DIR)/6_final.odb flow/common/pin_antennas.tcl
	ANTENNA_DB=$< ANTENNA_OUT=$@ $(PNR_RUN) -threads $(THREADS) flow/common/pin_antennas.tcl 2>&1 \
		| tee $(QUAD_DIR)/pin_antennas.log

$(QUAD_DIR)/swp_quad.lef: $(QUAD_DIR)/swp_quad_abstract.lef $(QUAD_DIR)/swp_quad_edge_wires.txt \
		$(QUAD_DIR)/swp_quad_pin_antennas.tsv flow/common/lef_trim.py flow/common/lef_antennas.py
	python3 flow/common/lef_trim.py $(QUAD_DIR)/swp_quad_abstract.lef $(QUAD_DIR)/swp_quad_edge_wires.txt \
		$(QUAD_DIR)/swp_quad_trimmed.lef
	python3 flow/common/lef_antennas.py $(QUAD_DIR)/swp_quad_trimmed.lef $(QUAD_DIR)/swp_quad_pin_antennas.tsv $@
-include flow/swp_top/stages.mk
include tests/flat/flat.mk
include tools/equiv.mk
include tools/sim.mk
include tests/gate/gate.mk
include flow/views.mk
include tests/views/views.mk

clean-quad:
	rm -f $(addprefix $(QUAD_DIR)/*.,odb def log rpt txt tsv png lib lef spef gds)

clean-synth:
	rm -rf $(SYNTH_DIR)

# Continuous integration

# Layout pictures for the documents, drawn by the flows' picture stages
.PHONY: images
images: $(QUAD_DIR)/swp_quad_final.png $(BUILD)/top/swp_top_final_small.png
	cp $(QUAD_DIR)/swp_quad_final.png doc/images/swp_quad.png
	cp $(BUILD)/top/swp_top_final_small.png doc/images/swp_top.png

# Summary of the scan chains and the memory BIST, from the chain lists, the RTL and the netlist runs' logs
SUMMARY_DIR ?= $(BUILD)/summary
CHAINS_SUMMARY = $(GATE_PYTHON) scripts/chain_summary.py --design design.json \
	--bist gate-bist-final=$(GATE_DIR)/bist_final --bist gate-bist-fault-final=$(GATE_DIR)/bist_fault_final \
	--bist gate-bist=$(GATE_DIR)/bist --bist gate-bist-fault=$(GATE_DIR)/bist_fault

.PHONY: chains-summary chains-summary-bad
chains-summary:
	$(CHAINS_SUMMARY) --quad-chains $(GATE_QUAD_CHAINS) --top-chains $(GATE_TOP_CHAINS) \
		--quad-scan $(GATE_DIR)/scan_quad/sim.log --top-scan $(GATE_DIR)/scan_top/sim.log --out doc/chains_bist.rst

# See the summary fail on a top chain list with a flop left out of chain 2, and without the top's scan run log
chains-summary-bad:
	@mkdir -p $(SUMMARY_DIR)
	$(GATE_PYTHON) scripts/gate_damage.py chains $(GATE_TOP_CHAINS) $(SUMMARY_DIR)/top_short.tsv --shorten 2
	$(CHAINS_SUMMARY) --quad-chains $(GATE_QUAD_CHAINS) --top-chains $(SUMMARY_DIR)/top_short.tsv \
		--quad-scan $(GATE_DIR)/scan_quad/sim.log --top-scan $(GATE_DIR)/scan_top/sim.log \
		--out $(SUMMARY_DIR)/short.rst > $(SUMMARY_DIR)/short.log 2>&1; \
		status=$$?; cat $(SUMMARY_DIR)/short.log; test $$status -ne 0
	grep -q "^FAIL chain_summary: top scan run log .* in chain 2, whose list has" $(SUMMARY_DIR)/short.log
	$(CHAINS_SUMMARY) --quad-chains $(GATE_QUAD_CHAINS) --top-chains $(GATE_TOP_CHAINS) \
		--quad-scan $(GATE_DIR)/scan_quad/sim.log --top-scan $(SUMMARY_DIR)/no_such_run.log \
		--out $(SUMMARY_DIR)/no_log.rst > $(SUMMARY_DIR)/no_log.log 2>&1; \
		status=$$?; cat $(SUMMARY_DIR)/no_log.log; test $$status -ne 0
	grep -q "^FAIL chain_summary: top scan run log .* is missing" $(SUMMARY_DIR)/no_log.log
	test ! -e $(SUMMARY_DIR)/short.rst -a ! -e $(SUMMARY_DIR)/no_log.rst
	@echo "chain_summary: failed on the shortened chain list and without the scan run log, as it must"

# Unit testbenches of the buffer manager, crossbar, ingress, egress, BIST engine and TAP
.PHONY: unit
unit:
	tests/unit/run.sh

# Each memory wrapper must report an access planted in the cycle before or after a change of the BIST enable
.PHONY: unit-bad
unit-bad:
	tests/unit/run.sh swp_sram_tb
	@for plant in before after fall; do \
		log=build/unit/swp_sram_tb_$$plant.log; \
		build/unit/swp_sram_tb/simv +plant=$$plant +verilator+error+limit+10 > $$log 2>&1; \
		for wrapper in u_two_port u_one_port; do \
			grep -q "Assertion failed in swp_sram_tb.$$wrapper:" $$log \
				|| { echo "unit-bad: $$wrapper did not report the access planted $$plant, see $$log"; exit 1; }; \
		done; \
		! grep -q "swp_sram_tb: PASS" $$log || { echo "unit-bad: the run with the access planted $$plant passed"; exit 1; }; \
		echo "unit-bad: both wrappers reported the access planted $$plant"; \
	done

SIGNOFF := signoff
CI_OUT := $(BUILD)/signoff

.PHONY: ci-bench-quad ci-bench-top ci-mutants-quad ci-mutants-top ci-coverage-quad ci-coverage-top ci-flow-quad ci-flow-top ci-layout-quad ci-layout-top ci-early-quad ci-early-top \
	ci-floorplan

# Each sign-off run gets a folder of its own, since a run empties it, and THREADS cores
ci-bench-quad:
	$(SIGNOFF) run signoff/swp_quad.toml -j $(THREADS) --only lock,design,bench --out $(CI_OUT)/quad_bench

ci-bench-top:
	$(SIGNOFF) run signoff/swp_top.toml -j $(THREADS) --only lock,design,bench --out $(CI_OUT)/top_bench

ci-mutants-quad:
	$(SIGNOFF) run signoff/swp_quad.toml -j $(THREADS) --only mutants --out $(CI_OUT)/quad_mutants

ci-mutants-top:
	$(SIGNOFF) run signoff/swp_top.toml -j $(THREADS) --only mutants --out $(CI_OUT)/top_mutants

# Coverage of the RTL by the bench, from RTL freeze on
ci-coverage-quad:
	$(SIGNOFF) run signoff/swp_quad.toml -j $(THREADS) --only coverage --out $(CI_OUT)/quad_coverage

ci-coverage-top:
	$(SIGNOFF) run signoff/swp_top.toml -j $(THREADS) --only coverage --out $(CI_OUT)/top_coverage

# The flow at full size, as far as each level goes so far
ci-flow-quad: views-quad

ci-flow-top: synth-top top-gds

# Slack, drive limits and router violations of the routed partition
ci-layout-quad: ci-flow-quad
	$(SIGNOFF) run signoff/swp_quad.toml -j $(THREADS) --only slack,electrical,routing --out $(CI_OUT)/quad_layout

# Slack, drive limits and router violations of the routed top
ci-layout-top: ci-flow-top
	$(SIGNOFF) run signoff/swp_top.toml -j $(THREADS) --only slack,electrical,routing --out $(CI_OUT)/top_layout

# Constraints and taps of each level before routing
ci-early-quad: ci-flow-quad
	$(SIGNOFF) run signoff/swp_quad.toml -j $(THREADS) --early $(QUAD_DIR)/3_place.def --out $(CI_OUT)/quad_early

ci-early-top: ci-flow-top
	$(SIGNOFF) run signoff/swp_top.toml -j $(THREADS) --early $(TOP_BUILD)/5_place.def --out $(CI_OUT)/top_early

# Floorplan, scan and antenna targets, and the checks seen to fail on bad inputs
ci-floorplan: ci-flow-quad ci-flow-top
	$(MAKE) check-quad check-quad-bad top-check-floorplan top-check-floorplan-bad \
		top-check-antennas top-check-antennas-bad

# Rebuild both levels to GDS, run the project's own checks, then sign off the partition and the top in that order,
# since the top's LVS takes the partition as a signed-off block. The views' read-back compares with the top's run.
.PHONY: signoff
signoff: views-quad synth-top top-gds
	$(MAKE) unit unit-bad check-quad check-quad-bad top-check-floorplan top-check-floorplan-bad top-check-antennas \
		top-check-antennas-bad flat flat-bad clock-report \
		clock-report-bad equiv-quad equiv-quad-bad equiv-top gate gate-final gate-bad
	$(SIGNOFF) run signoff/swp_quad.toml -j $(THREADS) --record --out $(CI_OUT)/swp_quad
	$(SIGNOFF) run signoff/swp_top.toml -j $(THREADS) --record --out $(CI_OUT)/swp_top
	$(MAKE) views views-check views-check-bad
