# Flow timing against sign-off

COMPARE_DIR         ?= build/flow_vs_signoff
COMPARE_SIGNOFF     ?= build/signoff/ilb_raised
COMPARE_DB          ?= $(FINAL_DIR)/ilb.odb
COMPARE_DEF         ?= $(FINAL_DIR)/ilb.def
COMPARE_ROUTER_SPEF ?= $(ORFS_RESULTS)/6_final.spef
COMPARE_PERIOD      ?= 909.0
COMPARE_JOBS        ?= 4
# Most hold slack, in ps, that the flow may read over sign-off at FF
COMPARE_HOLD_LIMIT  ?= 1.0
# --reuse keeps the views whose reports and asked endpoints are unchanged
COMPARE_FLAGS       ?=

.PHONY: flow-vs-signoff flow-vs-signoff-selftest

# Extract the database as the flow now does
$(COMPARE_DIR)/rcx.spef: $(COMPARE_DEF) flow/extract.tcl
	mkdir -p $(COMPARE_DIR)
	$(call extract_layout,$(COMPARE_DEF),$@,$(COMPARE_DIR)/extract.log)

# Time one database in the flow's views and in sign-off's, endpoint by endpoint
flow-vs-signoff: $(COMPARE_DIR)/rcx.spef
	python3 scripts/flow_vs_signoff.py --router "$(PNR_CMD)" --openroad "$(OPENROAD)" \
	  --signoff $(COMPARE_SIGNOFF) --db $(COMPARE_DB) --router-spef $(COMPARE_ROUTER_SPEF) \
	  --rcx-spef $(COMPARE_DIR)/rcx.spef --platform $(PLATFORM_DIR) --period $(COMPARE_PERIOD) \
	  --jobs $(COMPARE_JOBS) --out $(COMPARE_DIR) $(COMPARE_FLAGS)
	@echo "flow-vs-signoff: hold at FF, the ECO round against sign-off"
	python3 scripts/path_compare.py gap --below 50 --limit $(COMPARE_HOLD_LIMIT) \
	  $(COMPARE_DIR)/eco_after/min_fast.tsv $(COMPARE_DIR)/signoff_func_FF/min_FF.tsv

# Failure cases of the comparison
COMPARE_SELFTEST = build/checks/selftest
flow-vs-signoff-selftest:
	@mkdir -p $(COMPARE_SELFTEST)
	@echo "flow vs signoff selftest: a flow within the limit must pass"
	@python3 scripts/path_compare.py gap --limit 1.0 tests/cases/slack_flow_close.tsv tests/cases/slack_signoff.tsv
	@echo "flow vs signoff selftest: a flow that reads 3 ps more hold slack must fail"
	@if python3 scripts/path_compare.py gap --limit 1.0 tests/cases/slack_flow_over.tsv tests/cases/slack_signoff.tsv \
	  > $(COMPARE_SELFTEST)/slack_over.txt; then \
	  cat $(COMPARE_SELFTEST)/slack_over.txt; echo "FLOW VS SIGNOFF SELFTEST FAIL: the optimistic flow passed"; exit 1; fi
	@cat $(COMPARE_SELFTEST)/slack_over.txt
	@grep -q '^FAIL: the first view reads 3.00 ps more slack' $(COMPARE_SELFTEST)/slack_over.txt || \
	 { echo "FLOW VS SIGNOFF SELFTEST FAIL: the optimistic flow failed for another reason"; exit 1; }
	@echo "flow vs signoff selftest: a cut path report must fail"
	@if python3 scripts/path_compare.py paths --side min tests/cases/path_cut.rpt tests/cases/path_cut.rpt \
	  > $(COMPARE_SELFTEST)/path_cut.txt 2>&1; then \
	  cat $(COMPARE_SELFTEST)/path_cut.txt; echo "FLOW VS SIGNOFF SELFTEST FAIL: the cut report passed"; exit 1; fi
	@cat $(COMPARE_SELFTEST)/path_cut.txt
	@grep -q 'unreadable capture half' $(COMPARE_SELFTEST)/path_cut.txt || \
	 { echo "FLOW VS SIGNOFF SELFTEST FAIL: the cut report failed for another reason"; exit 1; }
	@echo "FLOW VS SIGNOFF SELFTEST PASS"
