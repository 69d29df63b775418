# Fast grade: timing ECO rounds on the routed database of the revision

GRADE_PERIOD        ?= 800.0
GRADE_SETUP_MARGIN  ?= 5
GRADE_HOLD_MARGIN   ?= 2
GRADE_START_DIR      = $(ROUTED_DIR)
GRADE_VARIANT        = $(if $(REVISION_TAG),$(REVISION)_fast,fast)
GRADE_RESULTS        = $(FLOW_BUILD)/results/asap7/ilb/$(GRADE_VARIANT)
GRADE_DIR            = $(FAST_DIR)
GRADE_REPORTS        = $(GRADE_DIR)/reports

# Rounds in order, each given as the setup moves that it may use, with
# commas between them
GRADE_ROUNDS        := vt_swap
GRADE_LAST           = $(words $(GRADE_ROUNDS))

# Each round starts from the one before, round 1 from the revision's frozen
# database with its wires extracted again as sign-off extracts them
GRADE_INPUTS = $(GRADE_START_DIR)/ilb.odb $(GRADE_START_DIR)/ilb.def $(FLOW_SDC) eco/grade_round.tcl eco/grade.mk \
               flow/extract.tcl tools/pnr_timing.tcl
GRADE_ENV    = PLATFORM_DIR=$(PLATFORM_DIR) ECO_PERIOD=$(GRADE_PERIOD) \
               ECO_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(GRADE_HOLD_MARGIN) \
               ECO_SDC=$(FLOW_SDC) ECO_REPORT_DIR=$(GRADE_REPORTS) ECO_BASE_CELLS=$(GRADE_REPORTS)/base_cells.txt \
               FILL_CELLS="$(ECO_FILL_CELLS)" PNR_TIMING_TCL=$(PNR_TIMING_TCL) $(ECO_EXTRACT_ENV)

.PHONY: eco-grade eco-grade-equiv signoff-grade grade-reading

eco-grade: $(GRADE_DIR)/ilb.gds

$(GRADE_DIR)/inputs.sha256: $(GRADE_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call update_stamp,grade period=$(GRADE_PERIOD) setup=$(GRADE_SETUP_MARGIN) hold=$(GRADE_HOLD_MARGIN) rounds=$(GRADE_ROUNDS) fill=$(ECO_FILL_CELLS))

$(GRADE_DIR)/ilb.gds: $(GRADE_DIR)/inputs.sha256
	rm -rf $(GRADE_RESULTS) $(FLOW_BUILD)/logs/asap7/ilb/$(GRADE_VARIANT) $(FLOW_BUILD)/objects/asap7/ilb/$(GRADE_VARIANT)
	rm -rf $(GRADE_REPORTS) $(GRADE_DIR)/round*
	mkdir -p $(GRADE_RESULTS) $(GRADE_REPORTS)
	$(call extract_layout,$(GRADE_START_DIR)/ilb.def,$(GRADE_REPORTS)/round0.spef,$(GRADE_REPORTS)/round0_extract.log)
	round=0; for moves in $(GRADE_ROUNDS); do \
	  previous=$$round; round=$$((round + 1)); \
	  start=$(GRADE_REPORTS)/round$$previous.odb; [ $$round -gt 1 ] || start=$(GRADE_START_DIR)/ilb.odb; \
	  echo "eco: grade round $$round at $(GRADE_PERIOD) ps from $$start, moves $${moves//,/ }"; \
	  $(GRADE_ENV) ECO_ROUND=$$round ECO_MOVES="$${moves//,/ }" ECO_START_DB=$$start \
	  ECO_START_SPEF=$(GRADE_REPORTS)/round$$previous.spef ECO_OUT_DB=$(GRADE_REPORTS)/round$$round.odb \
	  ECO_RECORD=$(GRADE_DIR)/round$$round.csv \
	    $(PNR_CMD) -threads $(FLOW_THREADS) -exit eco/grade_round.tcl > $(GRADE_DIR)/round$$round.log 2>&1 || \
	    { tail -n 30 $(GRADE_DIR)/round$$round.log; exit 1; }; \
	  grep '^eco:' $(GRADE_DIR)/round$$round.log; \
	done
	cp $(GRADE_REPORTS)/round$(GRADE_LAST).odb $(GRADE_RESULTS)/6_1_fill.odb
	cp $(GRADE_REPORTS)/round$(GRADE_LAST).sdc $(GRADE_RESULTS)/6_1_fill.sdc
	@echo "eco: final report and GDS of the fast grade"
	$(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/route_config.mk) FLOW_VARIANT=$(GRADE_VARIANT) do-6_report do-gds
	for view in odb def v; do cp $(GRADE_RESULTS)/6_final.$$view $(GRADE_DIR)/ilb.$$view; done
	$(call extract_layout,$(GRADE_DIR)/ilb.def,$(GRADE_DIR)/ilb.spef,$(GRADE_DIR)/extract.log)
	cp $(GRADE_RESULTS)/6_final.gds $@

# Equivalence of the grade's netlist, that of its last round, with the
# revision's frozen netlist
eco-grade-equiv: $(GRADE_DIR)/ilb.gds
	$(MAKE) --no-print-directory equiv-base EQUIV_NETLIST=$(GRADE_DIR)/ilb.v EQUIV_BASE=$(GRADE_START_DIR)/ilb.v \
	  EQUIV_DIR=build/equiv$(REVISION_TAG)_fast

# Sign-off of the fast grade
signoff-grade: $(GRADE_DIR)/ilb.gds
	@echo "signoff-grade: every check on the fast grade's database of revision $(REVISION)"
	signoff run signoff/ilb$(REVISION_TAG)_fast.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/ilb$(REVISION_TAG)_fast

# Setup slack of the base at the grade's period, by path class, with the
# endpoints under the round's margin and the cells on their paths
READING_DIR = build/reading/base$(REVISION_TAG)_$(GRADE_PERIOD)
grade-reading: $(GRADE_START_DIR)/ilb.gds
	mkdir -p $(READING_DIR)
	READING_DESIGN=$(GRADE_START_DIR)/ilb.def READING_SPEF=$(GRADE_START_DIR)/ilb.spef READING_SDC=$(FLOW_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) READING_DIR=$(READING_DIR) READING_MARGIN=$(GRADE_SETUP_MARGIN) \
	READING_PERIOD=$(GRADE_PERIOD) $(OPENROAD) -threads $(NUM_CORES) -exit scripts/slack_reading.tcl \
	  > $(READING_DIR).log 2>&1 || { tail -n 20 $(READING_DIR).log; exit 1; }
	grep '^slack_reading:' $(READING_DIR).log

# SLVT share and hold buffers of the grade's netlist
.PHONY: grade-cells
grade-cells: $(GRADE_DIR)/ilb.gds
	python3 scripts/slvt_share.py $(GRADE_DIR)/ilb.v --limit 25
	python3 scripts/hold_buffers.py $(GRADE_DIR)/ilb.v

# Setup and hold, worst and total, of each revision's sign-off run
.PHONY: slack-totals
slack-totals:
	status=0; for run in $(foreach kind,base _raised _fast,build/signoff/ilb$(REVISION_TAG)$(kind:base=)); do \
	  python3 scripts/slack_totals.py $$run || status=1; done; exit $$status
