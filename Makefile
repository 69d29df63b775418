# Interleave buffer build

.DEFAULT_GOAL := place
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include signoff/signoff.mk
-include tools/equiv.mk
-include scripts/checks.mk
-include scripts/timing.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Design size
# WQ_DEPTH other than the default builds into folders of its own.
DEFAULT_WQ_DEPTH := 3
WQ_DEPTH         ?= $(DEFAULT_WQ_DEPTH)
VARIANT          := $(if $(filter $(DEFAULT_WQ_DEPTH),$(WQ_DEPTH)),,_wq$(WQ_DEPTH))

# Inputs: the RTL in the order that design.json lists it
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
FLOW_SDC  ?= constraints/func.sdc

# The constraints take a helper from the sign-off installation
SDC_HELPER_DIR ?= /opt/signoff

# Outputs
SYN_DIR     := build/syn$(VARIANT)
FLOW_BUILD  := build/flow$(VARIANT)
ORFS_RESULTS = $(FLOW_BUILD)/results/asap7/ilb/base
CHECK_DIR    = $(FLOW_BUILD)/checks
PLACED_DEF   = $(FLOW_BUILD)/ilb_placed.def
PLACED_V     = $(FLOW_BUILD)/ilb_placed.v
PICTURE      = doc/images/ilb_placed.png

# Synthesis libraries at the slow corner: LVT first, SLVT, then the macro
SYN_LIBS := $(foreach vt,LVT SLVT, \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/fakeram_256x128.lib
SYN_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin.
# RVT buffers are read only for the port driving cells of the constraints.
SYN_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* *_ASAP7_75t_R

# Flow call
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) SYNTH_NETLIST_FILES=$(abspath $(SYN_DIR)/ilb.v) \
  $(FLOW_TOOL_VARS)

# Write a stamp with the sha256 of a stage's inputs. Its date moves only when
# their content changes, so a stage is redone for new content, not new dates.
define update_stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
.PHONY: synth
synth: $(SYN_DIR)/ilb.v

$(SYN_DIR)/inputs.sha256: $(RTL_FILES) $(FLOW_SDC) $(SYN_SCRIPT) FORCE
	$(call update_stamp,wq_depth=$(WQ_DEPTH) tool=$(SYNTH_CMD) libs=$(SYN_LIBS) dont_use=$(SYN_DONT_USE))

$(SYN_DIR)/ilb.v: $(SYN_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	rm -rf $(SYN_DIR)/stages $(SYN_DIR)/reports
	mkdir -p $(SYN_DIR)/stages $(SYN_DIR)/reports
	DESIGN_NAME=ilb WQ_DEPTH=$(WQ_DEPTH) \
	SYN_NETLIST=$(abspath $@.tmp) SYN_STAGES=$(abspath $(SYN_DIR)/stages) \
	SYN_REPORTS=$(abspath $(SYN_DIR)/reports) SYN_SDC=$(abspath $(FLOW_SDC)) SYN_SDC_DIR=$(SDC_HELPER_DIR) \
	SYN_RTL_FILES="$(abspath $(RTL_FILES))" SYN_LIB_FILES="$(SYN_LIBS)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYN_LEF_FILES="$(SYN_LEFS)" \
	SYN_DONT_USE="$(SYN_DONT_USE)" SYN_THREADS=$(SYN_THREADS) \
	$(SYNTH_CMD) $(SYN_SCRIPT) > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -E "$(SYN_SUMMARY)" $(SYN_DIR)/synth.log || true
	mv $@.tmp $@

# Floorplan: outline, macros, taps, power grid and scan flop swap
FLOORPLAN_INPUTS = flow/config.mk flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl

.PHONY: floorplan
floorplan: $(ORFS_RESULTS)/2_floorplan.odb

$(FLOW_BUILD)/floorplan.sha256: $(SYN_DIR)/ilb.v $(FLOW_SDC) $(FLOORPLAN_INPUTS) $(FLOW_TOOL_FILES) FORCE
	$(call update_stamp,floorplan $(FLOW_TOOL_STAMP))

$(ORFS_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.sha256
	mkdir -p $(ORFS_RESULTS)
	cp $(SYN_DIR)/ilb.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

# Placement: scan stitching, pins, global and legal placement, then checks
PLACE_INPUTS = flow/pins.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/spares.tcl

.PHONY: place
place: $(FLOW_BUILD)/floorplan_check.ok

$(FLOW_BUILD)/place.sha256: $(ORFS_RESULTS)/2_floorplan.odb $(PLACE_INPUTS) $(FLOW_TOOL_FILES) FORCE
	$(call update_stamp,place $(FLOW_TOOL_STAMP))

$(ORFS_RESULTS)/3_place.odb: $(FLOW_BUILD)/place.sha256
	$(FLOW_MAKE) do-place

$(FLOW_BUILD)/check.sha256: $(ORFS_RESULTS)/3_place.odb $(FLOW_SDC) flow/check_place.tcl FORCE
	$(call update_stamp,check)

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(SYN_LIBS)"

$(PLACED_DEF) $(PLACED_V) &: $(FLOW_BUILD)/check.sha256
	rm -f $(PLACED_DEF) $(PLACED_V)
	$(CHECK_ENV) PLACED_ODB=$(ORFS_RESULTS)/3_place.odb CHECK_SDC=$(FLOW_SDC) \
	CHECK_REPORTS=$(CHECK_DIR) PLACED_DEF=$(PLACED_DEF) PLACED_V=$(PLACED_V) \
	$(PNR_CMD) -threads $(FLOW_THREADS) -exit flow/check_place.tcl 2>&1 | tee $(CHECK_DIR).log

$(FLOW_BUILD)/floorplan_check.sha256: $(PLACED_DEF) scripts/check_floorplan.py flow/config.mk FORCE
	$(call update_stamp,floorplan check)

$(FLOW_BUILD)/floorplan_check.ok: $(FLOW_BUILD)/floorplan_check.sha256
	rm -f $@
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --lef-dir $(PLATFORM_DIR)/lef
	touch $@

# Failure cases of the placement checks
CASES    = tests/cases
CASE_DIR = $(FLOW_BUILD)/check_cases
CHECK_PLACE = $(CHECK_ENV) PLACED_ODB=$(ORFS_RESULTS)/3_place.odb CHECK_SDC=$(FLOW_SDC) \
  CHECK_REPORTS=$(CASE_DIR)/reports PLACED_DEF=$(CASE_DIR)/unused.def PLACED_V=$(CASE_DIR)/unused.v \
  $(PNR_CMD) -threads $(NUM_CORES) -exit flow/check_place.tcl
CHECK_PLAN = python3 scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef

# Run a check on a bad input; it must fail, and with the expected message
define expect_failure
	@echo "case $(1): expecting '$(3)'"
	@if $(2) > $(CASE_DIR)/$(1).log 2>&1; then echo "case $(1): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(CASE_DIR)/$(1).log || { echo "case $(1): failed without '$(3)'"; tail -5 $(CASE_DIR)/$(1).log; exit 1; }
	@echo "case $(1): failed as expected"
endef

.PHONY: check-cases
check-cases: $(ORFS_RESULTS)/3_place.odb $(PLACED_DEF)
	@mkdir -p $(CASE_DIR)
	$(call expect_failure,unconstrained_port,CHECK_FAULT_TCL=$(CASES)/place_unconstrained_port.tcl $(CHECK_PLACE),FAIL: 1 unconstrained endpoints)
	$(call expect_failure,unmatched_constraint,CHECK_EXTRA_SDC=$(CASES)/place_unmatched.sdc $(CHECK_PLACE),constraint warnings while reading)
	$(call expect_failure,illegal_macro,CHECK_FAULT_TCL=$(CASES)/place_illegal_macro.tcl $(CHECK_PLACE),FAIL: macro .* overlaps)
	$(call expect_failure,unconnected_supply,CHECK_FAULT_TCL=$(CASES)/place_unconnected_supply.tcl $(CHECK_PLACE),FAIL: 1 supply pins)
	$(call expect_failure,notch_cell,$(CHECK_PLAN) --def $(CASES)/floorplan_notch_cell.def --config flow/config.mk,FAIL: no cell in the notch)
	$(call expect_failure,signal_layers,$(CHECK_PLAN) --def $(PLACED_DEF) --config $(CASES)/floorplan_m9_signals.mk,FAIL: signal routing within M1 to M7)

# Extract a routed DEF as sign-off does: $(call extract_layout,def,spef,log).
# The flow's own final report keeps the router's extraction, which reads more
# capacitance, so the final SPEF is extracted again from the final DEF.
EXTRACT_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYN_LEFS)
extract_layout = @echo "extract: $(2) from $(1)"; \
  EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  $(OPENROAD) -exit -no_init flow/extract.tcl > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# Clock tree, routing, fill and GDS
BACKEND_INPUTS = flow/route_config.mk flow/backend.mk flow/cts.tcl flow/clock_balance.tcl flow/test_ports.tcl \
                 flow/global_route_layers.tcl flow/global_route_check.tcl flow/route_repair.tcl \
                 flow/extract.tcl flow/final_rc.tcl
FINAL_DIR      = build/final

# Function revision that the reports, the timing ECOs, hand-off and sign-off
# take: b (release 1.4, the change on the base database) or a (releases 1.0
# to 1.3, the base database itself)
REVISION     ?= b
REVISION_TAG  = $(if $(filter a,$(REVISION)),,_$(REVISION))
ROUTED_DIR    = $(if $(REVISION_TAG),build/eco$(REVISION_TAG),$(FINAL_DIR))
RAISED_DIR    = build/eco$(if $(REVISION_TAG),$(REVISION_TAG)_raised)
FAST_DIR      = build/eco$(REVISION_TAG)_fast
ifeq ($(filter a b,$(REVISION)),)
$(error REVISION is a or b, not $(REVISION))
endif
CLOCK_CORNERS  = SS TT FF

.PHONY: final clock-report slvt-share routed-picture
final: $(FINAL_DIR)/ilb.gds

$(FLOW_BUILD)/route.sha256: $(ORFS_RESULTS)/3_place.odb $(FLOW_SDC) $(BACKEND_INPUTS) $(FLOW_TOOL_FILES) FORCE
	$(call update_stamp,route $(FLOW_TOOL_STAMP))

$(ORFS_RESULTS)/6_final.gds: $(FLOW_BUILD)/route.sha256
	$(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/route_config.mk) do-cts do-route do-finish do-gds

$(FINAL_DIR)/ilb.gds: $(ORFS_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	for view in odb def v; do cp $(ORFS_RESULTS)/6_final.$$view $(FINAL_DIR)/ilb.$$view; done
	$(call extract_layout,$(FINAL_DIR)/ilb.def,$(FINAL_DIR)/ilb.spef,$(FINAL_DIR)/extract.log)
	cp $< $@

# The other views of the final layout come with its GDS
$(FINAL_DIR)/ilb.odb $(FINAL_DIR)/ilb.def $(FINAL_DIR)/ilb.v $(FINAL_DIR)/ilb.spef: $(FINAL_DIR)/ilb.gds
	@test -f $@

# Equivalence of the routed netlist with the RTL, before the hour of
# sign-off: the chains are ordered again after the tree, inside the flow
.PHONY: final-equiv
final-equiv: $(FINAL_DIR)/ilb.gds
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_DIR)/ilb.v EQUIV_DIR=build/equiv_final

# Clock skew, insertion delay and SRAM lead at each corner
clock-report: $(ROUTED_DIR)/ilb.gds
	status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DESIGN=$(ROUTED_DIR)/ilb.def CLOCK_SPEF=$(ROUTED_DIR)/ilb.spef \
	  CLOCK_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_REPORT=$(ROUTED_DIR)/clock_$$corner.txt \
	  $(OPENROAD) -exit scripts/clock_report.tcl > $(ROUTED_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  cat $(ROUTED_DIR)/clock_$$corner.txt; done; exit $$status

# Clock leaves of the routed design at each corner, by pair and branch
.PHONY: clock-leaves
clock-leaves: $(ROUTED_DIR)/ilb.gds
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DESIGN=$(ROUTED_DIR)/ilb.def CLOCK_SPEF=$(ROUTED_DIR)/ilb.spef \
	  CLOCK_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_LEAVES_REPORT=$(ROUTED_DIR)/clock_leaves_$$corner.txt \
	  $(OPENROAD) -exit scripts/clock_leaves.tcl > $(ROUTED_DIR)/clock_leaves_$$corner.log 2>&1 || exit 1; \
	  head -n 24 $(ROUTED_DIR)/clock_leaves_$$corner.txt; done

# Worst setup slack at SS by path class, of the three revisions: registers,
# SRAM inputs, SRAM outputs and ports
PATHS_ENV = PATHS_CORNER=SS PATHS_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: path-classes
path-classes: $(ROUTED_DIR)/ilb.gds eco eco-grade
	status=0; \
	$(PATHS_ENV) PATHS_DESIGN=$(ROUTED_DIR)/ilb.def PATHS_SPEF=$(ROUTED_DIR)/ilb.spef \
	  PATHS_REPORT=$(ROUTED_DIR)/paths_SS.csv $(OPENROAD) -exit scripts/path_classes.tcl > $(ROUTED_DIR)/paths_SS.log 2>&1 & \
	base=$$!; \
	$(PATHS_ENV) PATHS_DESIGN=$(ECO_DIR)/ilb.def PATHS_SPEF=$(ECO_DIR)/ilb.spef PATHS_PERIOD=$(ECO_PERIOD) \
	  PATHS_REPORT=$(ECO_DIR)/paths_SS.csv $(OPENROAD) -exit scripts/path_classes.tcl > $(ECO_DIR)/paths_SS.log 2>&1 & \
	raised=$$!; \
	$(PATHS_ENV) PATHS_DESIGN=$(GRADE_DIR)/ilb.def PATHS_SPEF=$(GRADE_DIR)/ilb.spef PATHS_PERIOD=$(GRADE_PERIOD) \
	  PATHS_REPORT=$(GRADE_DIR)/paths_SS.csv $(OPENROAD) -exit scripts/path_classes.tcl > $(GRADE_DIR)/paths_SS.log 2>&1 || status=1; \
	wait $$base || status=1; wait $$raised || status=1; \
	for log in $(ROUTED_DIR)/paths_SS.log $(ECO_DIR)/paths_SS.log $(GRADE_DIR)/paths_SS.log; do grep '^path_classes:' $$log; done; \
	exit $$status

# Clock power of the routed base by part of the tree, from the power table
# of the base's sign-off run (SIGNOFF_BASE=build/signoff/ilb_fast: of the
# fast grade's)
SIGNOFF_BASE      ?= build/signoff/ilb$(REVISION_TAG)
CLOCK_POWER_REPORT = build/clock_power_$(notdir $(SIGNOFF_BASE))
.PHONY: clock-power gate-spread tree-reading
clock-power: $(FINAL_DIR)/ilb.gds
	POWER_DESIGN=$(SIGNOFF_BASE)/layout/final.odb POWER_SPEF=$(SIGNOFF_BASE)/parasitics/TT.spef \
	POWER_TABLE=$(SIGNOFF_BASE)/power/instances.tsv POWER_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	POWER_REPORT=$(CLOCK_POWER_REPORT).txt $(OPENROAD) -exit scripts/clock_power.tcl > $(CLOCK_POWER_REPORT).log 2>&1 || \
	  { tail -n 20 $(CLOCK_POWER_REPORT).log; exit 1; }
	cat $(CLOCK_POWER_REPORT).txt

# Span of each clock gate's registers in the routed base
gate-spread: $(ROUTED_DIR)/ilb.gds
	SPREAD_DESIGN=$(ROUTED_DIR)/ilb.def PLATFORM_DIR=$(PLATFORM_DIR) SPREAD_REPORT=$(ROUTED_DIR)/gate_spread.txt \
	  $(OPENROAD) -exit scripts/gate_spread.tcl > $(ROUTED_DIR)/gate_spread.log 2>&1 || \
	  { tail -n 20 $(ROUTED_DIR)/gate_spread.log; exit 1; }
	head -n 20 $(ROUTED_DIR)/gate_spread.txt

# The tree after global routing, on the router's estimate of the global
# routes: clock report at each corner, setup by path class at SS, hold
# buffers, and clock power estimated with a workload's activity
TREE_DIR      = $(FLOW_BUILD)/tree_reading
TREE_ACTIVITY ?= $(SIGNOFF_BASE)/activity/activity.tcl
tree-reading: $(FINAL_DIR)/ilb.gds
	rm -rf $(TREE_DIR)
	mkdir -p $(TREE_DIR)
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DESIGN=$(ORFS_RESULTS)/5_1_grt.odb CLOCK_SPEF=global_route CLOCK_SDC=$(FLOW_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) ESTIMATE_RULES_TCL=$(ESTIMATE_RULES_TCL) CLOCK_REPORT=$(TREE_DIR)/clock_$$corner.txt \
	  $(PNR_CMD) -threads 1 -exit scripts/clock_report.tcl > $(TREE_DIR)/clock_$$corner.log 2>&1; \
	  test -s $(TREE_DIR)/clock_$$corner.txt || { tail -n 20 $(TREE_DIR)/clock_$$corner.log; exit 1; }; \
	  sed -n 4p $(TREE_DIR)/clock_$$corner.txt; done
	PATHS_CORNER=SS PATHS_DESIGN=$(ORFS_RESULTS)/5_1_grt.odb PATHS_SPEF=global_route PATHS_SDC=$(FLOW_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) ESTIMATE_RULES_TCL=$(ESTIMATE_RULES_TCL) PATHS_REPORT=$(TREE_DIR)/paths_SS.csv \
	  $(PNR_CMD) -threads $(NUM_CORES) -exit scripts/path_classes.tcl > $(TREE_DIR)/paths_SS.log 2>&1 || \
	  { tail -n 20 $(TREE_DIR)/paths_SS.log; exit 1; }
	grep '^path_classes: [a-z_]* ' $(TREE_DIR)/paths_SS.log
	DEF_DB=$(ORFS_RESULTS)/5_1_grt.odb DEF_FILE=$(TREE_DIR)/5_1_grt.def $(PNR_CMD) -exit scripts/write_def.tcl \
	  > $(TREE_DIR)/write_def.log 2>&1 || { tail -n 20 $(TREE_DIR)/write_def.log; exit 1; }
	@echo "tree-reading: hold buffers after global routing: $$(grep -cE '^ *- hold[0-9]+ ' $(TREE_DIR)/5_1_grt.def)"
	POWER_DESIGN=$(TREE_DIR)/5_1_grt.def POWER_SPEF=estimate POWER_ACTIVITY=$(TREE_ACTIVITY) POWER_SDC=$(FLOW_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_REPORT=$(TREE_DIR)/clock_power.txt \
	  $(OPENROAD) -exit scripts/clock_power.tcl > $(TREE_DIR)/clock_power.log 2>&1 || \
	  { tail -n 20 $(TREE_DIR)/clock_power.log; exit 1; }
	grep '^total' $(TREE_DIR)/clock_power.txt

# Hold buffers off the scan links by the class of path that they repair, at
# FF on the base's extraction, with the endpoints checked against sign-off's
# hold slack where the base's sign-off run has them
HOLD_DIR   = $(ROUTED_DIR)/hold_classes
HOLD_FACTS = $(SIGNOFF_BASE)/timing/func/FF/sta.tsv
.PHONY: hold-classes
hold-classes: $(ROUTED_DIR)/ilb.gds
	mkdir -p $(HOLD_DIR)
	HOLD_CORNER=FF HOLD_DESIGN=$(ROUTED_DIR)/ilb.def HOLD_SPEF=$(ROUTED_DIR)/ilb.spef HOLD_SDC=$(FLOW_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) HOLD_DIR=$(HOLD_DIR) HOLD_SIGNOFF_FACTS=$(if $(wildcard $(HOLD_FACTS)),$(HOLD_FACTS),none) \
	  $(OPENROAD) -threads $(NUM_CORES) -exit scripts/hold_classes.tcl > $(HOLD_DIR).log 2>&1 || \
	  { tail -n 20 $(HOLD_DIR).log; exit 1; }
	grep '^hold_classes: scan links' $(HOLD_DIR).log
	sed -n 1,40p $(HOLD_DIR)/hold_classes.txt

# Hold buffers of the routed netlist, and those on scan links
.PHONY: hold-buffers
hold-buffers: $(ROUTED_DIR)/ilb.gds
	python3 scripts/hold_buffers.py $(ROUTED_DIR)/ilb.v

# SLVT share of the routed netlist
slvt-share: $(ROUTED_DIR)/ilb.gds
	python3 scripts/slvt_share.py $(ROUTED_DIR)/ilb.v --limit 20

# Picture of the revision's routed design, with its spare kits marked: white
# where unused, yellow where the change drives a load from them
ROUTED_PICTURE = doc/images/ilb_routed.png
DIE_SIZE      := $(shell sed -n 's/^export DIE_AREA *= *0 0 *\([0-9.]*\) 0 .* 0 \([0-9.]*\)$$/\1 \2/p' flow/config.mk)
routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(ROUTED_DIR)/ilb.gds flow/routed_picture.tcl scripts/mark_spares.py
	mkdir -p build/picture
	PLATFORM_DIR=$(PLATFORM_DIR) ROUTED_DEF=$(ROUTED_DIR)/ilb.def PICTURE=build/picture/routed.png PICTURE_WIDTH=1300 \
	SPARE_LIST=build/picture/kits.txt QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/routed_picture.tcl \
	  > build/picture/routed.log 2>&1 || { tail -n 20 build/picture/routed.log; exit 1; }
	python3 scripts/mark_spares.py build/picture/routed.png build/picture/kits.txt --die $(DIE_SIZE) --output $@

# Hand-off views: GDS, LEF, Liberty and constraints at each corner, netlist,
# SPEF and DEF, of one revision: base, raised or fast
HANDOFF_REVISION ?= base
HANDOFF_CORNERS   = SS TT FF
HANDOFF_MODES     = func shift
HANDOFF_JOBS     ?= 3

# Each revision's period is the one that its sign-off gives func.sdc.
handoff_source_base   = $(ROUTED_DIR)
handoff_source_raised = $(RAISED_DIR)
handoff_source_fast   = $(FAST_DIR)
handoff_period_raised = 909.0
handoff_period_fast   = 800.0
HANDOFF_SOURCE  = $(handoff_source_$(HANDOFF_REVISION))
HANDOFF_PERIOD  = $(handoff_period_$(HANDOFF_REVISION))
HANDOFF_SUFFIX  = $(if $(filter base,$(HANDOFF_REVISION)),,_$(HANDOFF_REVISION))
HANDOFF_DIR     = build/handoff$(REVISION_TAG)$(HANDOFF_SUFFIX)
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(mode)-$(corner)))

ifeq ($(HANDOFF_SOURCE),)
$(error HANDOFF_REVISION is base, raised or fast, not $(HANDOFF_REVISION))
endif

# The base takes the constraints' own period, so a CORE_PERIOD from the shell
# is taken out of its sessions.
HANDOFF_ENV = $(if $(HANDOFF_PERIOD),CORE_PERIOD=$(HANDOFF_PERIOD),env -u CORE_PERIOD) \
              PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(HANDOFF_SOURCE)/ilb.spef

.PHONY: handoff handoff-constraints
handoff: $(HANDOFF_SOURCE)/ilb.gds
	@echo "handoff: $(HANDOFF_REVISION) revision from $(HANDOFF_SOURCE) into $(HANDOFF_DIR)"
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-constraints
	for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: timing view at $$corner"; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_STEP=views HANDOFF_SDC=constraints/func.sdc \
	    HANDOFF_DB=$(HANDOFF_SOURCE)/ilb.odb PNR_TIMING_TCL=$(PNR_TIMING_TCL) \
	    $(PNR_CMD) -threads $(NUM_CORES) -exit flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  grep '^handoff: ' $(HANDOFF_DIR)/$$corner.log; done
	python3 scripts/clip_lef.py $(HANDOFF_DIR)/ilb_box.lef --config flow/config.mk --output $(HANDOFF_DIR)/ilb.lef
	for view in gds v spef def; do cp $(HANDOFF_SOURCE)/ilb.$$view $(HANDOFF_DIR)/ilb.$$view; done
	rm -rf $(HANDOFF_DIR)/*_read.sdc $(HANDOFF_DIR)/ilb_box.lef $(HANDOFF_DIR)/liberty_*
	ls -l $(HANDOFF_DIR)

# Constraints of each mode and corner, each in an open timer session of its
# own as sign-off times them, one thread each
handoff-constraints: $(HANDOFF_SESSIONS)

handoff-sdc-%:
	@echo "handoff: $(subst -, constraints at ,$*), in the open timer"
	@$(HANDOFF_ENV) HANDOFF_MODE=$(firstword $(subst -, ,$*)) HANDOFF_CORNER=$(lastword $(subst -, ,$*)) \
	  HANDOFF_STEP=constraints HANDOFF_SDC=constraints/$(firstword $(subst -, ,$*)).sdc \
	  HANDOFF_DEF=$(HANDOFF_SOURCE)/ilb.def \
	  $(OPENROAD) -threads 1 -exit flow/handoff.tcl > $(HANDOFF_DIR)/$(subst -,_,$*).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_DIR)/$(subst -,_,$*).log; exit 1; }
	@grep '^handoff: ' $(HANDOFF_DIR)/$(subst -,_,$*).log

# Comparison of the hand-off views with the block
-include scripts/views.mk

# Picture of the placed design, and a small copy of the routed one for the
# README
SMALL_PICTURE = doc/images/ilb_small.png

.PHONY: picture
picture: $(PICTURE) $(SMALL_PICTURE)

$(SMALL_PICTURE): $(ROUTED_PICTURE)
	convert $< -resize 420x $@

$(FLOW_BUILD)/picture.sha256: $(PLACED_DEF) flow/picture.tcl FORCE
	$(call update_stamp,picture)

$(PICTURE): $(FLOW_BUILD)/picture.sha256
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(PLACED_DEF) PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl

.PHONY: clean
clean:
	rm -rf build/syn build/syn_wq* build/flow build/flow_wq*

# Reference model tests
.PHONY: test-model
test-model:
	@echo "test-model: reference model"
	python3 -m pytest -q tests/test_model.py

# Continuous integration: the sign-off groups on the sources, the flow
# through placement with its checks and their failure cases, equivalence of
# the placed netlist, the early sign-off on the placed design, the project's
# own checks, the bench with the pointer bounds on the RTL, and revision B's
# model, bench and sign-off groups on its patched sources
.PHONY: ci
ci:
	$(MAKE) test-model
	$(MAKE) model-b
	$(MAKE) signoff-ci
	$(MAKE) place
	$(MAKE) check-cases
	$(MAKE) checks-selftest
	$(MAKE) bench-bounds
	$(MAKE) bench-b
	$(MAKE) signoff-ci-b
	$(MAKE) reset-x-rtl REVISION=a
	$(MAKE) reset-x-rtl
	$(MAKE) scan-shift
	$(MAKE) early
	$(MAKE) equiv
	@echo "ci: every step passed"

# Raised revision by timing ECO
include eco/eco.mk
include eco/grade.mk

# Revision B by functional ECO
include eco/change.mk
include eco/revision_b.mk
include eco/revision_b_bench.mk
