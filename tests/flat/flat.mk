# Flat timing across the hierarchy, and utilization, skew and insertion delay of each level

FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_MODES ?= func shift capture bist
FLAT_CORNERS ?= slow fast
FLAT_QUAD_DIR ?= build/quad
FLAT_TOP_DIR ?= build/top
FLAT_RUN = $(PNR_RUN) -threads $(FLAT_THREADS)
FLAT_QUAD_NETLIST = $(FLAT_DIR)/swp_quad.v

# The routed builds are read where they stand and never named as prerequisites, so that these targets can't start
# a layout run. Each recipe checks its own inputs.

# Inputs of one flat session: corner, mode
flat_env = FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_MACROS="$(sort $(QUAD_MACROS) $(TOP_MACROS))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/final.v FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/final_$(1).spef FLAT_SDC=$(TOP_SDC)
flat_gates = FLAT_QUAD_NETLIST=$(FLAT_QUAD_NETLIST) FLAT_QUAD_SPEF=$(FLAT_QUAD_DIR)/6_final_$(1).spef

# Write the partition's netlist again whenever the routed database is newer
define flat_netlist
	@mkdir -p $(FLAT_DIR)
	@test -f $(FLAT_QUAD_DIR)/6_final.odb || { echo "flat: no $(FLAT_QUAD_DIR)/6_final.odb"; exit 1; }
	@test $(FLAT_QUAD_NETLIST) -nt $(FLAT_QUAD_DIR)/6_final.odb || \
		NETLIST_DB=$(FLAT_QUAD_DIR)/6_final.odb NETLIST_OUT=$(FLAT_QUAD_NETLIST) $(FLAT_RUN) scripts/partition_netlist.tcl
endef

# Flat sessions that the README lists as misses, each as SESSION=ENDPOINT,ENDPOINT: such a session must fail on setup
# at exactly those endpoints (tests/flat/listed_miss.sh), and any other outcome fails
FLAT_MISSES ?= shift_slow=scan_out[8]

.PHONY: flat flat-bad clock-report clock-report-bad clock-gates clock-gates-bad

# Time every mode at both corners, first with the partitions' timing views for comparison, then with their gates.
# A session on the views may miss timing, as the top's own timing does, but it must leave no endpoint unconstrained
# beyond those that tests/flat/unconstrained.awk allows. The flat sessions decide the timing.
flat:
	$(flat_netlist)
	@mkdir -p $(FLAT_DIR)/abstract
	@set -f; status=0; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        $(call flat_env,$$corner,$$mode) FLAT_OUT=$(FLAT_DIR)/abstract \
	            FLAT_QUAD_LIB=$(FLAT_QUAD_DIR)/swp_quad_$$corner.lib \
	            $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/abstract/$${mode}_$$corner.log 2>&1; \
	        grep "^flat: [a-z]* *[a-z]* setup\|FAIL" $(FLAT_DIR)/abstract/$${mode}_$$corner.log \
	            | grep -v "FAIL [a-z_]*: [0-9]* unconstrained endpoints" | sed 's/^flat:/abstract:/'; \
	        awk -v mode=$$mode -v session=$${mode}_$$corner -f tests/flat/unconstrained.awk \
	            $(FLAT_DIR)/abstract/$${mode}_$${corner}_unconstrained.rpt || status=1; \
	        session_status=0; \
	        $(call flat_env,$$corner,$$mode) $(call flat_gates,$$corner) FLAT_OUT=$(FLAT_DIR) \
	            FLAT_COMPARE=$(FLAT_DIR)/abstract/$${mode}_$${corner}_pins.tsv \
	            $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || session_status=1; \
	        grep "^flat: [a-z]* *[a-z]* setup\|moved most\|FAIL" $(FLAT_DIR)/$${mode}_$$corner.log; \
	        listed=""; \
	        for miss in $(FLAT_MISSES); do \
	            test "$${miss%%=*}" = "$${mode}_$$corner" && listed=$$(echo "$${miss#*=}" | tr , ' '); \
	        done; \
	        if [ -n "$$listed" ]; then \
	            sh tests/flat/listed_miss.sh $(FLAT_DIR)/$${mode}_$$corner.log $(FLAT_DIR)/$${mode}_$${corner}_setup.rpt \
	                $$listed || status=1; \
	        elif [ $$session_status -ne 0 ]; then \
	            status=1; \
	        fi; \
	    done; \
	done; \
	grep -h "^flat: [a-z]* *[a-z]* setup" $(FLAT_DIR)/*_{slow,fast}.log > $(FLAT_DIR)/flat_summary.txt; \
	test $$status -eq 0 && echo "flat: PASS in every mode at both corners$(if $(FLAT_MISSES), but the listed misses,)" || \
		{ echo "flat: FAIL"; exit 1; }

# See flat timing fail with clk 1 ns short, and with a tenth of the partition's nets left out of its extraction
flat-bad:
	$(flat_netlist)
	@mkdir -p $(FLAT_DIR)/bad
	$(call flat_env,slow,func) $(call flat_gates,slow) FLAT_SDC=tests/cases/swp_top_tight_clock.sdc \
		FLAT_OUT=$(FLAT_DIR)/bad/tight_clock $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/bad/tight_clock.log 2>&1; \
		status=$$?; grep "^flat:" $(FLAT_DIR)/bad/tight_clock.log; test $$status -ne 0
	grep -q "^flat: FAIL func_slow: setup slack -" $(FLAT_DIR)/bad/tight_clock.log
	awk -f tests/cases/swp_quad_spef_cut.awk $(FLAT_QUAD_DIR)/6_final_slow.spef > $(FLAT_DIR)/bad/swp_quad_cut.spef
	$(call flat_env,slow,func) FLAT_QUAD_NETLIST=$(FLAT_QUAD_NETLIST) FLAT_QUAD_SPEF=$(FLAT_DIR)/bad/swp_quad_cut.spef \
		FLAT_OUT=$(FLAT_DIR)/bad/spef_cut $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/bad/spef_cut.log 2>&1; \
		status=$$?; grep "^flat:" $(FLAT_DIR)/bad/spef_cut.log; test $$status -ne 0
	grep -q "^flat: FAIL func_slow: [0-9]* drivers without parasitics" $(FLAT_DIR)/bad/spef_cut.log
	$(call flat_env,slow,func) FLAT_SDC=tests/cases/swp_top_no_reg_clk.sdc FLAT_OUT=$(FLAT_DIR)/bad/no_reg_clk \
		FLAT_QUAD_LIB=$(FLAT_QUAD_DIR)/swp_quad_slow.lib $(FLAT_RUN) scripts/flat_timing.tcl \
		> $(FLAT_DIR)/bad/no_reg_clk_abstract.log 2>&1 || true
	awk -v mode=func -v session=func_slow -f tests/flat/unconstrained.awk \
		$(FLAT_DIR)/bad/no_reg_clk/func_slow_unconstrained.rpt > $(FLAT_DIR)/bad/no_reg_clk_unconstrained.txt; \
		status=$$?; head -3 $(FLAT_DIR)/bad/no_reg_clk_unconstrained.txt; test $$status -ne 0
	grep -q "^abstract: FAIL func_slow: unconstrained endpoint " $(FLAT_DIR)/bad/no_reg_clk_unconstrained.txt
	! sh tests/flat/listed_miss.sh $(FLAT_DIR)/func_slow.log $(FLAT_DIR)/func_slow_setup.rpt 'scan_out[8]'
	@echo "flat: failed on the short clock, on the cut extraction and on the views without reg_clk, and a passing" \
		"session listed as a miss failed, as it must"

# Inputs of one level's session: level, corner, mode
clock_env = SIGNOFF_MODE=$(3) CLOCK_CORNER=$(2) CLOCK_OUT=$(FLAT_DIR)/levels \
	$(if $(filter quad,$(1)),CLOCK_DB=$(FLAT_QUAD_DIR)/6_final.odb CLOCK_SPEF=$(FLAT_QUAD_DIR)/6_final_$(2).spef \
	    CLOCK_SDC=$(QUAD_SDC) CLOCK_MACROS="$(QUAD_MACROS)", \
	    CLOCK_DB=$(FLAT_TOP_DIR)/final.odb CLOCK_SPEF=$(FLAT_TOP_DIR)/final_$(2).spef CLOCK_SDC=$(TOP_SDC) \
	    CLOCK_MACROS="$(TOP_MACROS)" CLOCK_LIBS=$(FLAT_QUAD_DIR)/swp_quad_$(2).lib)

# Report utilization, skew and insertion delay of each routed level, in every mode at both corners
clock-report:
	@mkdir -p $(FLAT_DIR)/levels
	@status=0; \
	$(foreach level,quad top,for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        $(call clock_env,$(level),$$corner,$$mode) $(FLAT_RUN) scripts/clock_report.tcl \
	            > $(FLAT_DIR)/levels/$(level)_$${mode}_$$corner.log 2>&1 || status=1; \
	        grep "^clock_report: [a-z_]* *[a-z]* *[a-z]* [a-z_]* *latency\|FAIL" $(FLAT_DIR)/levels/$(level)_$${mode}_$$corner.log; \
	    done; \
	done;) \
	cat $(FLAT_DIR)/levels/swp_quad_utilization.txt $(FLAT_DIR)/levels/swp_top_utilization.txt; \
	test $$status -eq 0 && echo "clock_report: PASS at both levels" || { echo "clock_report: FAIL"; exit 1; }

# See the report fail on a copy of the routed partition whose clock tree is removed
clock-report-bad:
	@mkdir -p $(FLAT_DIR)/bad
	CLOCK_SOURCE_DB=$(FLAT_QUAD_DIR)/6_final.odb CLOCK_BAD_DB=$(FLAT_DIR)/bad/swp_quad_no_tree.odb \
		$(FLAT_RUN) tests/cases/swp_quad_no_clock_tree.tcl
	$(call clock_env,quad,slow,func) CLOCK_DB=$(FLAT_DIR)/bad/swp_quad_no_tree.odb CLOCK_OUT=$(FLAT_DIR)/bad/no_tree \
		$(FLAT_RUN) scripts/clock_report.tcl > $(FLAT_DIR)/bad/no_tree.log 2>&1; \
		status=$$?; grep "^clock_report:" $(FLAT_DIR)/bad/no_tree.log; test $$status -ne 0
	grep -q "^clock_report: FAIL swp_quad_func_slow: .* with them in part" $(FLAT_DIR)/bad/no_tree.log
	@echo "clock_report: failed on the partition without its clock tree, as it must"

# Inputs of one level's clock gate session: level, corner, mode
gating_env = SIGNOFF_MODE=$(3) GATING_CORNER=$(2) GATING_OUT=$(FLAT_DIR)/gates \
	$(if $(filter quad,$(1)),GATING_DB=$(FLAT_QUAD_DIR)/6_final.odb GATING_SPEF=$(FLAT_QUAD_DIR)/6_final_$(2).spef \
	    GATING_SDC=$(QUAD_SDC) GATING_MACROS="$(QUAD_MACROS)", \
	    GATING_DB=$(FLAT_TOP_DIR)/final.odb GATING_SPEF=$(FLAT_TOP_DIR)/final_$(2).spef GATING_SDC=$(TOP_SDC) \
	    GATING_MACROS="$(TOP_MACROS)" GATING_LIBS=$(FLAT_QUAD_DIR)/swp_quad_$(2).lib)

# Time the enable checks of every clock gate of each routed level, in every mode at both corners
clock-gates:
	@mkdir -p $(FLAT_DIR)/gates
	@status=0; \
	$(foreach level,quad top,for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        $(call gating_env,$(level),$$corner,$$mode) $(FLAT_RUN) scripts/clock_gate_timing.tcl \
	            > $(FLAT_DIR)/gates/$(level)_$${mode}_$$corner.log 2>&1 || status=1; \
	        grep "^gate_timing: [a-z]* *[a-z]* *\(swp_\|worst\)\|FAIL" $(FLAT_DIR)/gates/$(level)_$${mode}_$$corner.log; \
	    done; \
	done;) \
	test $$status -eq 0 && echo "gate_timing: PASS, every clock gate's enable is timed at both levels" \
	    || { echo "gate_timing: FAIL"; exit 1; }

# See the check fail on the top's constraints without reg_clk, which leaves the register port's gates untimed
clock-gates-bad:
	@mkdir -p $(FLAT_DIR)/bad
	$(call gating_env,top,slow,func) GATING_SDC=tests/cases/swp_top_no_reg_clk.sdc GATING_OUT=$(FLAT_DIR)/bad/no_reg_clk \
		$(FLAT_RUN) scripts/clock_gate_timing.tcl > $(FLAT_DIR)/bad/no_reg_clk.log 2>&1; \
		status=$$?; grep "^gate_timing:" $(FLAT_DIR)/bad/no_reg_clk.log; test $$status -ne 0
	grep -q "^gate_timing: FAIL swp_top_func_slow: u_regs/u_crossing/.*/GATE has no setup check" \
		$(FLAT_DIR)/bad/no_reg_clk.log
	@echo "gate_timing: failed on the constraints without reg_clk, as it must"
