# Raised revision: timing ECO on the routed database of the revision

ECO_PERIOD        ?= 909.0
ECO_SETUP_MARGIN  ?= 10
ECO_HOLD_MARGIN   ?= 2
# Revision B's raised revision stays metal-only on the spare base: its round
# fails where a repair would resize or add cells
ECO_METAL_ONLY    ?= $(if $(filter b,$(REVISION)),1,0)
ECO_START_DIR      = $(ROUTED_DIR)
ECO_VARIANT        = $(if $(REVISION_TAG),$(REVISION)_raised,raised)
ECO_RESULTS        = $(FLOW_BUILD)/results/asap7/ilb/$(ECO_VARIANT)
ECO_DIR            = $(RAISED_DIR)
# Fill again with the masters that the flow's fill step placed in the base:
# the flow's fillers and the platform's SLVT decaps, which it adds to them.
# Without the decaps a refill would replace every decap of the die.
ECO_FILL_CELLS    := $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/backend.mk) \
                     $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_SL)

# Round 1 starts from the revision's frozen database, with its wires
# extracted again from its DEF as sign-off extracts them
ECO_INPUTS = $(ECO_START_DIR)/ilb.odb $(ECO_START_DIR)/ilb.def $(FLOW_SDC) eco/round.tcl eco/eco.mk \
             flow/extract.tcl tools/pnr_timing.tcl
ECO_EXTRACT_ENV = EXTRACT_EXE=$(OPENROAD) EXTRACT_LEFS="$(EXTRACT_LEFS)" \
                  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_EXTRACT_TCL=flow/extract.tcl

.PHONY: eco
eco: $(ECO_DIR)/ilb.gds

$(ECO_DIR)/inputs.sha256: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call update_stamp,eco period=$(ECO_PERIOD) setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) metal_only=$(ECO_METAL_ONLY) fill=$(ECO_FILL_CELLS))

$(ECO_DIR)/ilb.gds: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_RESULTS) $(FLOW_BUILD)/logs/asap7/ilb/$(ECO_VARIANT) $(FLOW_BUILD)/objects/asap7/ilb/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)/reports
	$(call extract_layout,$(ECO_START_DIR)/ilb.def,$(ECO_DIR)/start.spef,$(ECO_DIR)/start_extract.log)
	@echo "eco: round 1 at $(ECO_PERIOD) ps"
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_ROUND=1 ECO_PERIOD=$(ECO_PERIOD) ECO_METAL_ONLY=$(ECO_METAL_ONLY) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_START_DB=$(ECO_START_DIR)/ilb.odb ECO_START_SPEF=$(ECO_DIR)/start.spef ECO_SDC=$(FLOW_SDC) \
	ECO_OUT_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORT_DIR=$(ECO_DIR)/reports \
	ECO_RECORD=$(ECO_DIR)/round1.csv FILL_CELLS="$(ECO_FILL_CELLS)" \
	PNR_TIMING_TCL=$(PNR_TIMING_TCL) $(ECO_EXTRACT_ENV) \
	  $(PNR_CMD) -threads $(FLOW_THREADS) -exit eco/round.tcl > $(ECO_DIR)/round1.log 2>&1 || \
	  { tail -n 30 $(ECO_DIR)/round1.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/round1.log
	@echo "eco: final report and GDS of the raised database"
	$(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/route_config.mk) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	for view in odb def v; do cp $(ECO_RESULTS)/6_final.$$view $(ECO_DIR)/ilb.$$view; done
	$(call extract_layout,$(ECO_DIR)/ilb.def,$(ECO_DIR)/ilb.spef,$(ECO_DIR)/extract.log)
	cp $(ECO_RESULTS)/6_final.gds $@

# Equivalence of the raised netlist with its start, after every round
.PHONY: eco-equiv signoff-raised
eco-equiv: $(ECO_DIR)/ilb.gds
	$(MAKE) --no-print-directory equiv-base EQUIV_NETLIST=$(ECO_DIR)/ilb.v EQUIV_BASE=$(ECO_START_DIR)/ilb.v \
	  EQUIV_DIR=build/equiv$(REVISION_TAG)_raised

# Sign-off of the raised revision
signoff-raised: $(ECO_DIR)/ilb.gds
	@echo "signoff-raised: every check on the raised database of revision $(REVISION)"
	signoff run signoff/ilb$(REVISION_TAG)_raised.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/ilb$(REVISION_TAG)_raised
