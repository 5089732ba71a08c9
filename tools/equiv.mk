# Equivalence checks

# eqcheck refuses a path through a symbolic link, and build/ is one
EQUIV_DIR := $(shell realpath -m $(BUILD))/equiv
EQUIV_THREADS ?= $(THREADS)
EQUIV_BUDGET ?= 1800
EQUIV_JOB = python3 tools/equiv/job.py --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)
EQUIV_CHECK = EQUIV_TOOL=$(EQUIV_TOOL) tools/equiv/run.sh

# Stages of the synthesis runs, in another folder where synthesis ran with SYNTH_STAGES
EQUIV_QUAD_STAGES = $(or $(SYNTH_STAGES),$(SYNTH_DIR))/swp_quad_stages
EQUIV_TOP_STAGES = $(or $(SYNTH_STAGES),$(SYNTH_DIR))/swp_top_stages

# Slow-corner views, with the macros compared at their pins
EQUIV_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
equiv_libs = $(EQUIV_CELL_LIB) \
	$(foreach macro,$(1),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_QUAD_LIBS = $(call equiv_libs,$(QUAD_MACROS))
EQUIV_TOP_LIBS = $(call equiv_libs,$(TOP_MACROS))

.PHONY: equiv-quad equiv-quad-synth equiv-quad-routed equiv-top equiv-quad-bad equiv-mutant clean-equiv
equiv-quad: equiv-quad-synth equiv-quad-routed

# References from the RTL as synthesis reads it
$(EQUIV_DIR)/swp_quad_ref.v: $(QUAD_RTL)
	@mkdir -p $(EQUIV_DIR)
	$(SYNTH_TOOL) ref --top swp_quad $(addprefix --lib ,$(EQUIV_QUAD_LIBS)) --findings $@.findings -o $@ $(QUAD_RTL)

# The RTL ties the scan outputs off, and the chains drive them after scan insertion
$(EQUIV_DIR)/swp_quad_ref_noscan.v: $(QUAD_RTL)
	@mkdir -p $(EQUIV_DIR)
	$(SYNTH_TOOL) ref --top swp_quad $(addprefix --lib ,$(EQUIV_QUAD_LIBS)) --remove-port scan_out \
		--findings $@.findings -o $@ $(QUAD_RTL)

$(EQUIV_DIR)/swp_top_ref.v: $(TOP_RTL)
	@mkdir -p $(EQUIV_DIR)
	$(SYNTH_TOOL) ref --top swp_top --blackbox swp_quad $(addprefix --lib ,$(EQUIV_TOP_LIBS)) \
		--findings $@.findings -o $@ $(TOP_RTL)

# Routed partition, whole and without its scan outputs
$(EQUIV_DIR)/swp_quad_routed.v $(EQUIV_DIR)/swp_quad_routed_noscan.v &: $(QUAD_DIR)/6_final.odb tools/equiv/netlist.tcl
	@mkdir -p $(EQUIV_DIR)
	EQUIV_DB=$< EQUIV_NETLIST=$(EQUIV_DIR)/swp_quad_routed.v EQUIV_CHECKED=$(EQUIV_DIR)/swp_quad_routed_noscan.v \
	EQUIV_REMOVE_PORTS='scan_out*' $(PNR_RUN) tools/equiv/netlist.tcl 2>&1 | tee $(EQUIV_DIR)/swp_quad_routed.log

# Prove a partition netlist with the control rule on and test_mode held, once at each value. While test_mode may
# change, the reset synchronizers' bypass puts logic on the clears, and the rule can't pair the registers that reset
# to one, which hold their complement. Arguments: work folder, test_mode, reference, netlist, job options, exit code.
define equiv_quad_job
	$(EQUIV_JOB) --work $(EQUIV_DIR)/$(1)_test_mode_$(2) --top swp_quad --reference $(3) --netlist $(4) \
		--stages $(EQUIV_QUAD_STAGES) $(addprefix --lib ,$(EQUIV_QUAD_LIBS)) --clock clk --constant test_mode=$(2) $(5)
	$(EQUIV_CHECK) $(EQUIV_DIR)/$(1)_test_mode_$(2) $(6)
endef

# The partition's synthesized netlist against its RTL
equiv-quad-synth: $(EQUIV_DIR)/swp_quad_ref.v $(SYNTH_DIR)/swp_quad.v
	$(call equiv_quad_job,quad_synth,0,$<,$(SYNTH_DIR)/swp_quad.v)
	$(call equiv_quad_job,quad_synth,1,$<,$(SYNTH_DIR)/swp_quad.v)

# The routed partition in functional mode
equiv-quad-routed: $(EQUIV_DIR)/swp_quad_ref_noscan.v $(EQUIV_DIR)/swp_quad_routed_noscan.v
	$(call equiv_quad_job,quad_routed,0,$<,$(EQUIV_DIR)/swp_quad_routed_noscan.v,--constant scan_en=0)
	$(call equiv_quad_job,quad_routed,1,$<,$(EQUIV_DIR)/swp_quad_routed_noscan.v,--constant scan_en=0)

# The top with the partition and the SRAMs as boxes. The control rule is off here: test_mode comes from the TAP's
# register, which no job can hold, and tools/README.rst lists what the rule can't take.
equiv-top: $(EQUIV_DIR)/swp_top_ref.v $(SYNTH_DIR)/swp_top.v
	$(EQUIV_JOB) --work $(EQUIV_DIR)/top_synth --top swp_top --reference $< --netlist $(SYNTH_DIR)/swp_top.v \
		--stages $(EQUIV_TOP_STAGES) $(addprefix --lib ,$(EQUIV_TOP_LIBS)) \
		--clock clk --clock reg_clk --clock tck --control-rule off
	$(EQUIV_CHECK) $(EQUIV_DIR)/top_synth

# See both partition jobs fail on a copy of the partition with one AND gate made an OR. The gate is taken from the
# register decode, whose read data reaches rb_rdata within a few clocks. A gate in the policer's millisecond count
# ended with no answer (exit 2), because no run that shows the fault was found in the budget.
equiv-quad-bad: $(EQUIV_DIR)/swp_quad_ref.v $(SYNTH_DIR)/swp_quad.v tools/equiv/mutate.py
	python3 tools/equiv/mutate.py --netlist $(SYNTH_DIR)/swp_quad.v --out $(EQUIV_DIR)/swp_quad_bad.v \
		--module swp_ingress_regs --cell sg13g2_and2_1 --into sg13g2_or2_1
	$(call equiv_quad_job,quad_bad,0,$<,$(EQUIV_DIR)/swp_quad_bad.v,,1)
	$(call equiv_quad_job,quad_bad,1,$<,$(EQUIV_DIR)/swp_quad_bad.v,,1)
	grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_DIR)/quad_bad_test_mode_0/result.txt
	grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_DIR)/quad_bad_test_mode_1/result.txt
	grep -h "suspect:" $(EQUIV_DIR)/quad_bad_test_mode_*/run.log | sed 's/.*diagnosis: /equiv: /' || true
	@echo "equiv-quad-bad: the changed gate was found in both test modes, as it must be"

# A mutant of the top, given as a patch of rtl/ in MUTANT, against the RTL with the partitions in place and every
# SRAM compared at its pins. It passes only when no port or SRAM pin can tell the two apart.
EQUIV_MUTANT_LIBS = $(call equiv_libs,$(sort $(TOP_MACROS) $(QUAD_MACROS)))
EQUIV_MUTANT_BUDGET ?= 1500
equiv-mutant:
	@test -f "$(MUTANT)" || { echo "equiv-mutant: give MUTANT=tests/cases/NAME.patch"; exit 1; }
	TOP_RTL="$(TOP_RTL)" EQUIV_TOOL=$(EQUIV_TOOL) tools/equiv/mutant.sh $(EQUIV_DIR)/$(basename $(notdir $(MUTANT))) \
		$(MUTANT) $(EQUIV_MUTANT_BUDGET) $(EQUIV_MUTANT_LIBS)

clean-equiv:
	rm -rf $(EQUIV_DIR)
