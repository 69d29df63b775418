# Revision B's layout: the change on the routed base database

CHANGE_VARIANT       := b
CHANGE_RESULTS        = $(FLOW_BUILD)/results/asap7/ilb/$(CHANGE_VARIANT)
CHANGE_DIR            = build/eco_b
CHANGE_SETUP_MARGIN  ?= 10
CHANGE_HOLD_MARGIN   ?= 2
CHANGE_INPUTS = $(FINAL_DIR)/ilb.odb $(FINAL_DIR)/ilb.def $(FLOW_SDC) eco/change.tcl eco/change.mk \
                flow/extract.tcl tools/pnr_timing.tcl

.PHONY: eco-b
eco-b: $(CHANGE_DIR)/ilb.gds

$(CHANGE_DIR)/inputs.sha256: $(CHANGE_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call update_stamp,change setup=$(CHANGE_SETUP_MARGIN) hold=$(CHANGE_HOLD_MARGIN) fill=$(ECO_FILL_CELLS))

$(CHANGE_DIR)/ilb.gds: $(CHANGE_DIR)/inputs.sha256
	rm -rf $(CHANGE_RESULTS) $(FLOW_BUILD)/logs/asap7/ilb/$(CHANGE_VARIANT) $(FLOW_BUILD)/objects/asap7/ilb/$(CHANGE_VARIANT)
	rm -rf $(CHANGE_DIR)/reports
	mkdir -p $(CHANGE_RESULTS) $(CHANGE_DIR)/reports
	$(call extract_layout,$(FINAL_DIR)/ilb.def,$(CHANGE_DIR)/start.spef,$(CHANGE_DIR)/start_extract.log)
	@echo "eco-b: the change on the routed base database"
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_SETUP_MARGIN=$(CHANGE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(CHANGE_HOLD_MARGIN) \
	ECO_START_DB=$(FINAL_DIR)/ilb.odb ECO_START_SPEF=$(CHANGE_DIR)/start.spef ECO_SDC=$(FLOW_SDC) \
	ECO_OUT_DB=$(CHANGE_RESULTS)/6_1_fill.odb ECO_REPORT_DIR=$(CHANGE_DIR)/reports \
	ECO_RECORD=$(CHANGE_DIR)/change.csv FILL_CELLS="$(ECO_FILL_CELLS)" \
	PNR_TIMING_TCL=$(PNR_TIMING_TCL) $(ECO_EXTRACT_ENV) \
	  $(PNR_CMD) -threads $(FLOW_THREADS) -exit eco/change.tcl > $(CHANGE_DIR)/change.log 2>&1 || \
	  { tail -n 30 $(CHANGE_DIR)/change.log; exit 1; }
	grep '^eco:' $(CHANGE_DIR)/change.log
	@echo "eco-b: final report and GDS of revision B"
	$(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/route_config.mk) FLOW_VARIANT=$(CHANGE_VARIANT) do-6_report do-gds
	for view in odb def v; do cp $(CHANGE_RESULTS)/6_final.$$view $(CHANGE_DIR)/ilb.$$view; done
	$(call extract_layout,$(CHANGE_DIR)/ilb.def,$(CHANGE_DIR)/ilb.spef,$(CHANGE_DIR)/extract.log)
	cp $(CHANGE_RESULTS)/6_final.gds $@

# The other views of revision B's layout come with its GDS
$(CHANGE_DIR)/ilb.odb $(CHANGE_DIR)/ilb.def $(CHANGE_DIR)/ilb.v $(CHANGE_DIR)/ilb.spef: $(CHANGE_DIR)/ilb.gds
	@test -f $@
