# Revision B's layout: the change on the routed base database
# From release 1.5 the change is metal-only, on the base's spare cells
# (eco/spare_change.tcl). eco/change.tcl makes it as release 1.4 did, with
# new cells and larger drivers: CHANGE_SCRIPT=eco/change.tcl.

CHANGE_VARIANT       := b
CHANGE_RESULTS        = $(FLOW_BUILD)/results/asap7/ilb/$(CHANGE_VARIANT)
CHANGE_DIR            = build/eco_b
CHANGE_SETUP_MARGIN  ?= 10
CHANGE_HOLD_MARGIN   ?= 2
# A driver whose edge at SS passes 250 ps, with room under the library's
# 320 ps, gets a spare buffer within 20 um
CHANGE_SLEW_LIMIT    ?= 250
CHANGE_BUFFER_REACH  ?= 20
CHANGE_SCRIPT        ?= eco/spare_change.tcl
CHANGE_INPUTS = $(FINAL_DIR)/ilb.odb $(FINAL_DIR)/ilb.def $(FLOW_SDC) $(CHANGE_SCRIPT) eco/change.mk \
                flow/extract.tcl tools/pnr_timing.tcl

.PHONY: eco-b
eco-b: $(CHANGE_DIR)/ilb.gds

$(CHANGE_DIR)/inputs.sha256: $(CHANGE_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call update_stamp,change script=$(CHANGE_SCRIPT) setup=$(CHANGE_SETUP_MARGIN) hold=$(CHANGE_HOLD_MARGIN) slew=$(CHANGE_SLEW_LIMIT) reach=$(CHANGE_BUFFER_REACH) fill=$(ECO_FILL_CELLS))

$(CHANGE_DIR)/ilb.gds: $(CHANGE_DIR)/inputs.sha256
	rm -rf $(CHANGE_RESULTS) $(FLOW_BUILD)/logs/asap7/ilb/$(CHANGE_VARIANT) $(FLOW_BUILD)/objects/asap7/ilb/$(CHANGE_VARIANT)
	rm -rf $(CHANGE_DIR)/reports
	mkdir -p $(CHANGE_RESULTS) $(CHANGE_DIR)/reports
	$(call extract_layout,$(FINAL_DIR)/ilb.def,$(CHANGE_DIR)/start.spef,$(CHANGE_DIR)/start_extract.log)
	@echo "eco-b: the change on the routed base database"
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_SETUP_MARGIN=$(CHANGE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(CHANGE_HOLD_MARGIN) \
	ECO_SLEW_LIMIT=$(CHANGE_SLEW_LIMIT) ECO_BUFFER_REACH=$(CHANGE_BUFFER_REACH) \
	ECO_START_DB=$(FINAL_DIR)/ilb.odb ECO_START_SPEF=$(CHANGE_DIR)/start.spef ECO_SDC=$(FLOW_SDC) \
	ECO_OUT_DB=$(CHANGE_RESULTS)/6_1_fill.odb ECO_REPORT_DIR=$(CHANGE_DIR)/reports \
	ECO_RECORD=$(CHANGE_DIR)/change.csv FILL_CELLS="$(ECO_FILL_CELLS)" \
	PNR_TIMING_TCL=$(PNR_TIMING_TCL) $(ECO_EXTRACT_ENV) \
	  $(PNR_CMD) -threads $(FLOW_THREADS) -exit $(CHANGE_SCRIPT) > $(CHANGE_DIR)/change.log 2>&1 || \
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
