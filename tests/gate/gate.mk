# Netlist simulations: scan shift, four-state reset and TAP with BIST

GATE_DIR ?= build/gate
GATE_QUAD_DB ?= build/quad/6_final.odb
GATE_QUAD_CHAINS ?= build/quad/scan_chains.tsv
GATE_TOP_NETLIST ?= build/synth/swp_top.v
# The top's chains exist only in its layout, so its scan run takes a netlist written from the top's final database
GATE_TOP_DB ?= build/top/final.odb
GATE_TOP_SCAN_NETLIST := $(GATE_DIR)/swp_top_layout.v
GATE_TOP_CHAINS ?= build/top/scan_chains.tsv
GATE_QUAD_NETLIST := $(GATE_DIR)/swp_quad_final.v
GATE_PYTHON ?= python3
GATE_ENV = GATE_SIM="$(GATE_SIM)"

# A planted fault: macro 13 (partition 1 queues), word 200, bit 17 held at 1
GATE_FAULT ?= 13:200:17:1
GATE_FAULT_MACRO = $(firstword $(subst :, ,$(GATE_FAULT)))

.PHONY: gate gate-bad gate-final gate-netlist-quad gate-netlist-top gate-scan-quad gate-scan-top gate-scan-bad gate-scan-top-bad gate-xcheck-quad \
	gate-xcheck-top gate-xcheck-bad gate-bist gate-bist-fault gate-bist-final gate-bist-fault-final gate-bist-each \
	gate-bist-bad

gate: gate-scan-quad gate-scan-top gate-xcheck-quad gate-xcheck-top gate-bist gate-bist-fault

gate-bad: gate-scan-bad gate-scan-top-bad gate-xcheck-bad gate-bist-bad

# The runs on the top's final netlist
gate-final: gate-scan-top gate-bist-final gate-bist-fault-final

# Write the partition netlist from its routed database on every run, so that it never lags the database
gate-netlist-quad:
	@test -s $(GATE_QUAD_DB) || { echo "FAIL gate-netlist-quad: $(GATE_QUAD_DB) is missing"; exit 1; }
	@mkdir -p $(GATE_DIR)
	NETLIST_DB=$(GATE_QUAD_DB) NETLIST_OUT=$(GATE_QUAD_NETLIST) $(GATE_NETLIST_RUN) > $(GATE_DIR)/netlist_quad.log 2>&1 \
		|| { cat $(GATE_DIR)/netlist_quad.log; exit 1; }
	@tail -1 $(GATE_DIR)/netlist_quad.log

# Refuse a database older than the chain list, because it holds an earlier stitching
gate-netlist-top:
	@test -s $(GATE_TOP_DB) || { echo "FAIL gate-netlist-top: $(GATE_TOP_DB) is missing"; exit 1; }
	@test ! $(GATE_TOP_CHAINS) -nt $(GATE_TOP_DB) || \
		{ echo "FAIL gate-netlist-top: $(GATE_TOP_DB) is older than $(GATE_TOP_CHAINS)"; exit 1; }
	@mkdir -p $(GATE_DIR)
	NETLIST_DB=$(GATE_TOP_DB) NETLIST_OUT=$(GATE_TOP_SCAN_NETLIST) $(GATE_NETLIST_RUN) > $(GATE_DIR)/netlist_top.log 2>&1 \
		|| { cat $(GATE_DIR)/netlist_top.log; exit 1; }
	@tail -1 $(GATE_DIR)/netlist_top.log

# Scan shift

gate-scan-quad: gate-netlist-quad
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_scan.py --level quad --chains $(GATE_QUAD_CHAINS) \
		--netlist $(GATE_QUAD_NETLIST) --out $(GATE_DIR)/scan_quad

gate-scan-top: gate-netlist-quad gate-netlist-top
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_scan.py --level top --chains $(GATE_TOP_CHAINS) \
		--quad-chains $(GATE_QUAD_CHAINS) --netlist $(GATE_TOP_SCAN_NETLIST) --quad-netlist $(GATE_QUAD_NETLIST) \
		--out $(GATE_DIR)/scan_top

# See the scan run fail on a chain list with a flop moved to the next chain, one with 16 flops in reverse order, and one
# with a flop left out
GATE_SCAN_BAD := $(GATE_DIR)/scan_bad

gate-scan-bad: gate-netlist-quad
	@mkdir -p $(GATE_SCAN_BAD)
	$(GATE_PYTHON) scripts/gate_damage.py chains $(GATE_QUAD_CHAINS) $(GATE_SCAN_BAD)/moved.tsv --move 5
	$(GATE_PYTHON) scripts/gate_damage.py chains $(GATE_QUAD_CHAINS) $(GATE_SCAN_BAD)/reversed.tsv --reverse 7:300
	$(GATE_PYTHON) scripts/gate_damage.py chains $(GATE_QUAD_CHAINS) $(GATE_SCAN_BAD)/short.tsv --shorten 2
	for damage in moved reversed short; do \
		$(GATE_ENV) $(GATE_PYTHON) scripts/gate_scan.py --level quad --chains $(GATE_SCAN_BAD)/$$damage.tsv \
			--netlist $(GATE_QUAD_NETLIST) --out $(GATE_SCAN_BAD)/$$damage > $(GATE_SCAN_BAD)/$$damage.log 2>&1; \
		status=$$?; cat $(GATE_SCAN_BAD)/$$damage.log; test $$status -ne 0 || exit 1; \
	done
	grep -q "ERROR.*chain 5: scan_out does not repeat scan_in" $(GATE_SCAN_BAD)/moved.log
	grep -q "ERROR.*chain 6: scan_out does not repeat scan_in" $(GATE_SCAN_BAD)/moved.log
	grep -q "ERROR.*chain 7 position 3[01][0-9] " $(GATE_SCAN_BAD)/reversed.log
	grep -q "^FAIL gate-scan quad: the netlist holds" $(GATE_SCAN_BAD)/short.log
	@echo "PASS gate-scan-bad: the scan run failed on each damaged chain list, as it must"

# See the top's scan run fail on a chain list with 16 of the top's own flops in reverse order, behind the
# partition chain that leads the chain
gate-scan-top-bad: gate-netlist-quad gate-netlist-top
	@mkdir -p $(GATE_SCAN_BAD)
	$(GATE_PYTHON) scripts/gate_damage.py chains $(GATE_TOP_CHAINS) $(GATE_SCAN_BAD)/top_reversed.tsv --reverse 10:100
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_scan.py --level top --chains $(GATE_SCAN_BAD)/top_reversed.tsv \
		--quad-chains $(GATE_QUAD_CHAINS) --netlist $(GATE_TOP_SCAN_NETLIST) --quad-netlist $(GATE_QUAD_NETLIST) \
		--out $(GATE_SCAN_BAD)/top_reversed > $(GATE_SCAN_BAD)/top_reversed.log 2>&1; \
		status=$$?; cat $(GATE_SCAN_BAD)/top_reversed.log; test $$status -ne 0
	grep -q "ERROR.*chain 10 position " $(GATE_SCAN_BAD)/top_reversed.log
	@echo "PASS gate-scan-top-bad: the top's scan run failed on the damaged chain list, as it must"

# Four-state reset

gate-xcheck-quad: gate-netlist-quad
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_xcheck.py --level quad --netlist $(GATE_QUAD_NETLIST) \
		--out $(GATE_DIR)/xcheck_quad

gate-xcheck-top: gate-netlist-quad
	@test -s $(GATE_TOP_NETLIST) || { echo "FAIL gate-xcheck-top: $(GATE_TOP_NETLIST) is missing"; exit 1; }
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_xcheck.py --level top --netlist $(GATE_TOP_NETLIST) \
		--quad-netlist $(GATE_QUAD_NETLIST) --out $(GATE_DIR)/xcheck_top

# See the check fail on a partition netlist whose rb_ack buffer has its input cut, and on the top with partitions
# whose rx_tready[2] has its driver's inputs cut
GATE_XCHECK_BAD := $(GATE_DIR)/xcheck_bad

gate-xcheck-bad: gate-netlist-quad
	@mkdir -p $(GATE_XCHECK_BAD)
	$(GATE_PYTHON) scripts/gate_damage.py netlist $(GATE_QUAD_NETLIST) $(GATE_XCHECK_BAD)/quad_rb_ack.v --open rb_ack
	$(GATE_PYTHON) scripts/gate_damage.py netlist $(GATE_QUAD_NETLIST) $(GATE_XCHECK_BAD)/quad_rx_tready.v \
		--open 'rx_tready[2]'
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_xcheck.py --level quad --netlist $(GATE_XCHECK_BAD)/quad_rb_ack.v \
		--out $(GATE_XCHECK_BAD)/quad > $(GATE_XCHECK_BAD)/quad.log 2>&1; \
		status=$$?; cat $(GATE_XCHECK_BAD)/quad.log; test $$status -ne 0
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_xcheck.py --level top --netlist $(GATE_TOP_NETLIST) \
		--quad-netlist $(GATE_XCHECK_BAD)/quad_rx_tready.v --out $(GATE_XCHECK_BAD)/top > $(GATE_XCHECK_BAD)/top.log 2>&1; \
		status=$$?; cat $(GATE_XCHECK_BAD)/top.log; test $$status -ne 0
	grep -q "xcheck: rb_ack unknown at" $(GATE_XCHECK_BAD)/quad.log
	grep -q "xcheck: rx_tready\[8\] unknown at" $(GATE_XCHECK_BAD)/top.log
	@echo "PASS gate-xcheck-bad: the check failed on each damaged netlist, as it must"

# TAP and BIST of the top netlist with the four partitions

gate-bist: gate-netlist-quad
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_bist.py --netlist $(GATE_TOP_NETLIST) --quad-netlist $(GATE_QUAD_NETLIST) \
		--out $(GATE_DIR)/bist

# The same two runs on the top's final netlist, written flat from its routed database
gate-bist-final: gate-netlist-quad gate-netlist-top
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_bist.py --flat-top --netlist $(GATE_TOP_SCAN_NETLIST) \
		--quad-netlist $(GATE_QUAD_NETLIST) --out $(GATE_DIR)/bist_final

gate-bist-fault-final: gate-netlist-quad gate-netlist-top
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_bist.py --flat-top --netlist $(GATE_TOP_SCAN_NETLIST) \
		--quad-netlist $(GATE_QUAD_NETLIST) --out $(GATE_DIR)/bist_fault_final --fault $(GATE_FAULT) \
		--expect $(GATE_FAULT_MACRO)

gate-bist-fault: gate-netlist-quad
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_bist.py --netlist $(GATE_TOP_NETLIST) --quad-netlist $(GATE_QUAD_NETLIST) \
		--fault $(GATE_FAULT) --expect $(GATE_FAULT_MACRO) --out $(GATE_DIR)/bist_fault

# Plant a fault in each macro in turn, at a word and bit that move with it, and expect its flag alone
gate-bist-each: gate-netlist-quad
	for macro in $$(seq 0 17); do \
		words=512; bits=64; \
		if [ $$macro -eq 9 ]; then words=256; fi; \
		if [ $$macro -eq 8 ]; then bits=16; fi; \
		if [ $$macro -ge 10 ] && [ $$((macro % 2)) -eq 1 ]; then bits=32; fi; \
		fault=$$macro:$$((macro * 37 % words)):$$((macro * 7 % bits)):$$((macro % 2)); \
		$(GATE_ENV) $(GATE_PYTHON) scripts/gate_bist.py --netlist $(GATE_TOP_NETLIST) \
			--quad-netlist $(GATE_QUAD_NETLIST) --fault $$fault --expect $$macro \
			--out $(GATE_DIR)/bist_each/$$macro | tail -1 || exit 1; \
	done

# See the BIST run fail when the planted fault is expected to pass
gate-bist-bad: gate-netlist-quad
	@mkdir -p $(GATE_DIR)/bist_bad
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_bist.py --netlist $(GATE_TOP_NETLIST) --quad-netlist $(GATE_QUAD_NETLIST) \
		--fault $(GATE_FAULT) --expect pass --out $(GATE_DIR)/bist_bad > $(GATE_DIR)/bist_bad.log 2>&1; \
		status=$$?; cat $(GATE_DIR)/bist_bad.log; test $$status -ne 0
	grep -q "ERROR.*macro $(GATE_FAULT_MACRO) (.*) fail flag reads 1, expected 0" $(GATE_DIR)/bist_bad.log
	@echo "PASS gate-bist-bad: the BIST run failed with the planted fault expected to pass, as it must"
	$(GATE_PYTHON) scripts/gate_damage.py netlist $(GATE_TOP_NETLIST) $(GATE_DIR)/bist_bad/swp_top_enable.v \
		--enable-from-bist RM_IHPSG13_1P_256x64_c2_bm_bist
	$(GATE_ENV) $(GATE_PYTHON) scripts/gate_bist.py --netlist $(GATE_DIR)/bist_bad/swp_top_enable.v \
		--quad-netlist $(GATE_QUAD_NETLIST) --out $(GATE_DIR)/bist_bad_enable > $(GATE_DIR)/bist_bad_enable.log 2>&1; \
		status=$$?; cat $(GATE_DIR)/bist_bad_enable.log; test $$status -ne 0
	grep -q "u_watch_8.*BIST enable went 1 with a read or write beside it" $(GATE_DIR)/bist_bad_enable.log
	@echo "PASS gate-bist-bad: the BIST run failed on a memory enable driven from the BIST enable, as it must"
