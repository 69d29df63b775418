# Hand-off views against the routed block

# The revision is the one that HANDOFF_REVISION selects for make handoff, and
# the block is the layout and parasitics that the hand-off copied from it.
VIEWS_BUILD    = build/views$(REVISION_TAG)$(HANDOFF_SUFFIX)
VIEWS_DIR     ?= $(HANDOFF_DIR)
VIEWS_DEF     ?= $(VIEWS_DIR)/ilb.def
VIEWS_SPEF    ?= $(VIEWS_DIR)/ilb.spef
VIEWS_LEF     ?= $(VIEWS_DIR)/ilb.lef
VIEWS_CORNERS ?= $(HANDOFF_CORNERS)
VIEWS_LIMIT   ?= 5
VIEWS_SCRIPTS  = scripts/compare_views

# Constraints of each corner, with % for the corner
VIEWS_SDC     ?= $(VIEWS_DIR)/ilb_func_%.sdc
views_sdc      = $(subst %,$(1),$(VIEWS_SDC))

# The sign-off command's port budget procedures, which the constraints source
VIEWS_ARRIVAL_TCL ?= /opt/signoff/sdc.tcl

# Each corner's port delays must count from a register at that corner's mean
# clock arrival. On the base, the registers that the other corners take sit
# 0.4 to 2.1 ps away.
VIEWS_REFERENCE_LIMIT ?= 0.25

# Sessions: the three flat ones and the layout side by side, one thread each
VIEWS_JOBS    ?= 4
VIEWS_THREADS ?= 1

VIEWS_TABLES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/flat_$(corner).txt $(VIEWS_BUILD)/view_$(corner).txt)
VIEWS_LIBS   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ilb_$(corner).lib)

# Fail on a warning while the parasitics, constraints or abstract were read: $(call views_read_clean,log)
views_read_clean = awk '/^views: reading / { on = 1 } /^views: finished reading/ { on = 0 } \
  on && /WARNING|Error/ { print; bad = 1 } END { exit bad }' $(1)

# Time the flat block's ports and measure its reference pins
# Arguments: corner, constraints, work folder
views_flat_steps = mkdir -p $(3) && \
  { PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_CORNER=$(1) VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$(VIEWS_SPEF) \
    VIEWS_SDC=$(2) VIEWS_ARRIVAL_TCL=$(VIEWS_ARRIVAL_TCL) VIEWS_LATENCY=$(3)/latency_$(1).txt \
    VIEWS_TABLE=$(3)/flat_$(1).txt \
    $(OPENROAD) -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/flat_ports.tcl > $(3)/flat_$(1).log 2>&1 || \
    { tail -n 20 $(3)/flat_$(1).log; false; }; } && \
  { $(call views_read_clean,$(3)/flat_$(1).log) || { echo "views: warnings while reading"; false; }; }

# Time a Liberty view in a top of its own, against the flat block's reference latencies
# Arguments: corner, Liberty view, abstract, work folder
views_view_steps = mkdir -p $(4) && \
  python3 $(VIEWS_SCRIPTS)/timing.py wrapper --lib $(2) --output $(4)/top_$(1).v && \
  python3 $(VIEWS_SCRIPTS)/timing.py boundary-sdc --sdc $(call views_sdc,$(1)) --lib $(2) \
    --latency $(VIEWS_BUILD)/latency_$(1).txt --corner $(1) --output $(4)/top_$(1).sdc && \
  { PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_CORNER=$(1) VIEWS_LIB=$(2) VIEWS_LEF=$(3) VIEWS_TOP=ilb_view \
    VIEWS_WRAPPER=$(4)/top_$(1).v VIEWS_SDC=$(4)/top_$(1).sdc VIEWS_TABLE=$(4)/view_$(1).txt \
    $(OPENROAD) -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/view_ports.tcl > $(4)/view_$(1).log 2>&1 || \
    { tail -n 20 $(4)/view_$(1).log; false; }; } && \
  ! grep -E 'WARNING|Error' $(4)/view_$(1).log

# Set the port slacks of the views beside the block's, and judge the reference pins
# Arguments: flat folder, view folder, corners, Liberty views
views_timing_steps = python3 $(VIEWS_SCRIPTS)/timing.py compare --flat $(1) --work $(2) \
  --sdcs $(foreach corner,$(3),$(call views_sdc,$(corner))) --corners $(3) --libs $(4) \
  --limit $(VIEWS_LIMIT) --reference-limit $(VIEWS_REFERENCE_LIMIT)

# Read an abstract back against the layout
# Arguments: abstract, work folder
views_lef_steps = mkdir -p $(2) && \
  { PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DEF=$(VIEWS_DEF) VIEWS_LEF=$(1) VIEWS_DUMP=$(2)/layout.txt \
    $(OPENROAD) -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/layout_dump.tcl > $(2)/layout.log 2>&1 || \
    { tail -n 20 $(2)/layout.log; false; }; } && \
  $(call views_read_clean,$(2)/layout.log) && \
  python3 $(VIEWS_SCRIPTS)/lef.py --dump $(2)/layout.txt --lef $(1) --layout $(VIEWS_DEF)

.PHONY: views-compare views-sessions views-cases

# Time the ports through each view and the flat block, read the abstract back,
# and judge both; either comparison failing fails the target
views-compare:
	@echo "views: $(HANDOFF_REVISION) revision, views in $(VIEWS_DIR), results in $(VIEWS_BUILD)"
	@echo "views: sessions for $(VIEWS_CORNERS), $(VIEWS_JOBS) at a time"
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-sessions
	@status=0; \
	$(call views_timing_steps,$(VIEWS_BUILD),$(VIEWS_BUILD),$(VIEWS_CORNERS),$(VIEWS_LIBS)) \
	  | tee $(VIEWS_BUILD)/timing.txt || status=1; \
	echo; python3 $(VIEWS_SCRIPTS)/lef.py --dump $(VIEWS_BUILD)/layout.txt --lef $(VIEWS_LEF) --layout $(VIEWS_DEF) \
	  | tee $(VIEWS_BUILD)/lef.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "views-compare: FAIL"; exit 1; fi; echo "views-compare: PASS"

views-sessions: $(VIEWS_TABLES) $(VIEWS_BUILD)/layout.txt

# Flat block: port slacks and the reference pins' latencies of one corner
$(VIEWS_BUILD)/flat_%.txt: $(VIEWS_DEF) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_SCRIPTS)/flat_ports.tcl \
                           $(VIEWS_SCRIPTS)/port_table.tcl
	@echo "views: flat block at $*, log in $(VIEWS_BUILD)/flat_$*.log"
	@rm -f $@
	@$(call views_flat_steps,$*,$(call views_sdc,$*),$(VIEWS_BUILD)) || { rm -f $@; exit 1; }
	@grep "^views: " $(VIEWS_BUILD)/flat_$*.log

# Liberty view: the same ports in a top that holds the view as one cell
$(VIEWS_BUILD)/view_%.txt: $(VIEWS_BUILD)/flat_%.txt $(VIEWS_DIR)/ilb_%.lib $(VIEWS_LEF) $(VIEWS_SDC) \
                           $(VIEWS_SCRIPTS)/view_ports.tcl $(VIEWS_SCRIPTS)/port_table.tcl $(VIEWS_SCRIPTS)/timing.py
	@echo "views: Liberty view at $*"
	@rm -f $@
	@$(call views_view_steps,$*,$(VIEWS_DIR)/ilb_$*.lib,$(VIEWS_LEF),$(VIEWS_BUILD)) || { rm -f $@; exit 1; }

# Layout and abstract: pins, outline and obstructions
$(VIEWS_BUILD)/layout.txt: $(VIEWS_DEF) $(VIEWS_LEF) $(VIEWS_SCRIPTS)/layout_dump.tcl
	@mkdir -p $(@D)
	@echo "views: layout and abstract, log in $(VIEWS_BUILD)/layout.log"
	@rm -f $@
	@PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DEF=$(VIEWS_DEF) VIEWS_LEF=$(VIEWS_LEF) VIEWS_DUMP=$@.tmp \
	  $(OPENROAD) -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/layout_dump.tcl > $(VIEWS_BUILD)/layout.log 2>&1 || \
	  { tail -n 20 $(VIEWS_BUILD)/layout.log; exit 1; }
	@$(call views_read_clean,$(VIEWS_BUILD)/layout.log) || { echo "views: warnings while reading $(VIEWS_LEF)"; exit 1; }
	@mv $@.tmp $@

# Failure cases of the comparison: each bad view must fail with the expected message
# They need the routed block and its views, which CI does not build, so they
# run by hand beside views-compare.
VIEWS_CASE_CORNER = TT
VIEWS_CASE_LIB    = $(VIEWS_DIR)/ilb_$(VIEWS_CASE_CORNER).lib
# The other corner's case times the fast corner with the typical corner's constraints.
VIEWS_CASE_OTHER  = FF

views-cases: CASE_DIR = $(VIEWS_BUILD)/cases
views-cases: $(VIEWS_BUILD)/flat_$(VIEWS_CASE_CORNER).txt $(VIEWS_BUILD)/view_$(VIEWS_CASE_OTHER).txt
	@mkdir -p $(CASE_DIR)/slow_arc $(CASE_DIR)/short_lib $(CASE_DIR)/moved_pin $(CASE_DIR)/notch_obstruction \
	  $(CASE_DIR)/short_lef $(CASE_DIR)/other_corner
	@python3 tests/cases/views_slow_arc.py $(VIEWS_CASE_LIB) --pin det_ext_valid --add 10 \
	  --output $(CASE_DIR)/slow_arc/ilb_$(VIEWS_CASE_CORNER).lib
	$(call expect_failure,slow_arc,( $(call views_view_steps,$(VIEWS_CASE_CORNER),$(CASE_DIR)/slow_arc/ilb_$(VIEWS_CASE_CORNER).lib,$(VIEWS_LEF),$(CASE_DIR)/slow_arc) && $(call views_timing_steps,$(VIEWS_BUILD),$(CASE_DIR)/slow_arc,$(VIEWS_CASE_CORNER),$(CASE_DIR)/slow_arc/ilb_$(VIEWS_CASE_CORNER).lib) ),det_ext_valid: setup slack)
	@head -c $$(( $$(stat -c %s $(VIEWS_CASE_LIB)) / 2 )) $(VIEWS_CASE_LIB) > $(CASE_DIR)/short_lib/ilb_$(VIEWS_CASE_CORNER).lib
	$(call expect_failure,short_lib,( $(call views_view_steps,$(VIEWS_CASE_CORNER),$(CASE_DIR)/short_lib/ilb_$(VIEWS_CASE_CORNER).lib,$(VIEWS_LEF),$(CASE_DIR)/short_lib) ),is cut short)
	@python3 tests/cases/views_moved_pin.py $(VIEWS_LEF) --pin dec_wr_valid --dx 0.048 --output $(CASE_DIR)/moved_pin/ilb.lef
	$(call expect_failure,moved_pin,( $(call views_lef_steps,$(CASE_DIR)/moved_pin/ilb.lef,$(CASE_DIR)/moved_pin) ),FAIL: each pin's layers and shapes)
	@sed -f tests/cases/views_notch_obstruction.sed $(VIEWS_LEF) > $(CASE_DIR)/notch_obstruction/ilb.lef
	$(call expect_failure,notch_obstruction,( $(call views_lef_steps,$(CASE_DIR)/notch_obstruction/ilb.lef,$(CASE_DIR)/notch_obstruction) ),FAIL: no obstruction or pin shape in the notch)
	@head -c $$(( $$(stat -c %s $(VIEWS_LEF)) / 2 )) $(VIEWS_LEF) > $(CASE_DIR)/short_lef/ilb.lef
	$(call expect_failure,short_lef,( $(call views_lef_steps,$(CASE_DIR)/short_lef/ilb.lef,$(CASE_DIR)/short_lef) ),is discarded due to errors)
	@cp $(VIEWS_BUILD)/view_$(VIEWS_CASE_OTHER).txt $(CASE_DIR)/other_corner/
	$(call expect_failure,other_corner,( $(call views_flat_steps,$(VIEWS_CASE_OTHER),$(call views_sdc,$(VIEWS_CASE_CORNER)),$(CASE_DIR)/other_corner) && $(call views_timing_steps,$(CASE_DIR)/other_corner,$(CASE_DIR)/other_corner,$(VIEWS_CASE_OTHER),$(VIEWS_DIR)/ilb_$(VIEWS_CASE_OTHER).lib) ),FF core_clk: the reference)
	@echo "views-cases: every bad view failed as expected"
