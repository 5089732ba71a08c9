# Read-back of the top's hand-off views in a chip

VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_CHECK_CORNERS ?= slow fast
VIEWS_SIGNOFF ?= $(CI_OUT)/swp_top
VIEWS_CHECK_RUN = $(PNR_RUN) -threads 2

# Inputs of one read-back: corner, LEF, Liberty. Sign-off's run and the layout that it judged are read where they
# stand, so that this target can't start a layout run; the script fails without them.
views_check_env = VIEWS_CORNER=$(1) VIEWS_LEF=$(2) VIEWS_LIB=$(3) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
	VIEWS_LAYOUT=$(TOP_BUILD)/final.def

# Run one read-back into a log: log name, corner, LEF, Liberty; the shell's status is 0 only on its PASS line
define views_read_back
	$(call views_check_env,$(2),$(3),$(4)) $(VIEWS_CHECK_RUN) tests/views/read_back.tcl \
	    > $(VIEWS_CHECK_DIR)/$(1).log 2>&1 && grep -q "^views_check: PASS $(2)$$" $(VIEWS_CHECK_DIR)/$(1).log
endef

.PHONY: views-check views-check-bad

# Place the top's abstract in a chip and time a stream port each way from its Liberty, at each corner
views-check: $(TOP_VIEWS_DIR)/swp_top.lef $(foreach corner,$(VIEWS_CHECK_CORNERS),$(TOP_VIEWS_DIR)/swp_top_$(corner).lib)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	    $(call views_read_back,$$corner,$$corner,$(TOP_VIEWS_DIR)/swp_top.lef,$(TOP_VIEWS_DIR)/swp_top_$$corner.lib) \
	        || status=1; \
	    grep "^views_check:" $(VIEWS_CHECK_DIR)/$$corner.log; \
	done; \
	test $$status -eq 0 && echo "views_check: PASS at every corner" || { echo "views_check: FAIL"; exit 1; }

# See the read-back fail on an abstract without rx_tdata[0], on a Liberty without that pin's setup arc, and on the
# fast corner's Liberty given as the slow one
views-check-bad: $(TOP_VIEWS_DIR)/swp_top.lef $(TOP_VIEWS_DIR)/swp_top_slow.lib $(TOP_VIEWS_DIR)/swp_top_fast.lib
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	python3 tests/cases/views_damage.py lef-pin $(TOP_VIEWS_DIR)/swp_top.lef $(VIEWS_CHECK_DIR)/bad/no_pin.lef 'rx_tdata[0]'
	$(call views_read_back,bad/no_pin,slow,$(VIEWS_CHECK_DIR)/bad/no_pin.lef,$(TOP_VIEWS_DIR)/swp_top_slow.lib); \
		status=$$?; grep "^views_check:" $(VIEWS_CHECK_DIR)/bad/no_pin.log; test $$status -ne 0
	grep -q "^views_check: FAIL slow: the abstract has no pin rx_tdata\[0\]" $(VIEWS_CHECK_DIR)/bad/no_pin.log
	python3 tests/cases/views_damage.py lib-arc $(TOP_VIEWS_DIR)/swp_top_slow.lib $(VIEWS_CHECK_DIR)/bad/no_arc.lib \
		'rx_tdata[0]' setup_rising
	$(call views_read_back,bad/no_arc,slow,$(TOP_VIEWS_DIR)/swp_top.lef,$(VIEWS_CHECK_DIR)/bad/no_arc.lib); \
		status=$$?; grep "^views_check:" $(VIEWS_CHECK_DIR)/bad/no_arc.log; test $$status -ne 0
	grep -q "^views_check: FAIL slow: the timing view has no setup arc from clk to rx_tdata\[0\]" \
		$(VIEWS_CHECK_DIR)/bad/no_arc.log
	$(call views_read_back,bad/wrong_corner,slow,$(TOP_VIEWS_DIR)/swp_top.lef,$(TOP_VIEWS_DIR)/swp_top_fast.lib); \
		status=$$?; grep "^views_check:" $(VIEWS_CHECK_DIR)/bad/wrong_corner.log; test $$status -ne 0
	grep -q "^views_check: FAIL slow: .* slack is .* from sign-off's, over" $(VIEWS_CHECK_DIR)/bad/wrong_corner.log
	@echo "views_check: failed on the missing pin, the missing arc and the wrong corner, as it must"
