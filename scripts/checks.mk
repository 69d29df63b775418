# Project checks: scan shift, four-state reset and stall figures

CHECKS_BUILD   := build/checks
CHECK_CASES    := $(CHECKS_BUILD)/cases
CHECK_TIMEOUT  ?= 1800

# Netlists and logs
CHECK_RTL      = $(if $(REVISION_TAG),$(REV_B_RTL),$(if $(RTL_FILES),$(RTL_FILES),$(sort $(wildcard rtl/*.sv))))
CHECK_SYN_V    = $(if $(REVISION_TAG),$(REV_B_SYN_DIR),$(if $(SYN_DIR),$(SYN_DIR),build/syn))/ilb.v
CHECK_PLACED_V = $(if $(PLACED_V),$(PLACED_V),build/flow/ilb_placed.v)
CHECK_FINAL_V ?= $(ROUTED_DIR)/ilb.v
SCAN_NETLIST  ?= $(if $(wildcard $(CHECK_FINAL_V)),$(CHECK_FINAL_V),$(CHECK_PLACED_V))
STALL_LOG     ?= $(if $(REVISION_TAG),build/tb_b,build/tb)/logs/test-workload.log

# Clocks and resets of the block
SCAN_SHIFT_OPTIONS = --clock clk --clock pclk --reset rst_n=low --reset presetn=low
SCAN_CHAIN_CLOCKS  = clk,clk,clk,clk,clk,clk,clk,pclk
RESET_X_OPTIONS    = --clock clk=0.9433 --clock pclk=5.0 --reset rst_n=low --reset presetn=low

check_tools = @test -n '$(CHECK_SIM)' || { echo "$@: CHECK_SIM is not defined with the tools"; exit 1; }

# Trace, shift and judge the chains of a netlist
# Arguments: netlist, top module, work folder, chain count, more options
scan_shift_steps = mkdir -p $(3) && rm -f $(3)/result.txt && \
  FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift/run.py prepare --netlist $(1) --top $(2) --chains $(4) $(SCAN_SHIFT_OPTIONS) $(5) --work $(3) && \
  echo "scan shift: simulating, log in $(3)/sim.log" && \
  { timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,$(3)/files.f,scan_shift_tb,$(3)/sim.log) || \
    { echo "scan shift: the simulation failed or timed out"; tail -n 20 $(3)/sim.log; false; }; } && \
  { python3 scripts/scan_shift/run.py check --work $(3) --log $(3)/sim.log > $(3)/result.txt; \
    status=$$?; cat $(3)/result.txt; test $$status -eq 0; }

# Simulate the resets from X and judge the control outputs
# Arguments: top module, file with its ports, design files, work folder
reset_x_steps = mkdir -p $(4) && rm -f $(4)/result.txt && \
  FLOW_HOME=$(FLOW_HOME) python3 scripts/reset_x/run.py prepare --top $(1) --ports-from $(2) --design $(3) --work $(4) $(RESET_X_OPTIONS) && \
  echo "reset x: simulating, log in $(4)/sim.log" && \
  { timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,$(4)/files.f,reset_x_tb,$(4)/sim.log) || \
    { echo "reset x: the simulation failed or timed out"; tail -n 20 $(4)/sim.log; false; }; } && \
  { python3 scripts/reset_x/run.py check --work $(4) --log $(4)/sim.log > $(4)/result.txt; \
    status=$$?; cat $(4)/result.txt; test $$status -eq 0; }

.PHONY: scan-shift scan-shift-selftest reset-x reset-x-rtl reset-x-syn reset-x-final reset-x-selftest
.PHONY: stall-figure stall-figure-selftest frozen-layout frozen-layout-selftest checks-selftest checks-ci

# Scan shift on the final netlist, or the placed one until that exists
scan-shift: $$(SCAN_NETLIST)
	$(check_tools)
	@$(call scan_shift_steps,$(SCAN_NETLIST),ilb,$(CHECKS_BUILD)/scan_shift,8,--chain-clocks $(SCAN_CHAIN_CLOCKS))

# Four-state reset on the RTL and the netlists
reset-x: reset-x-rtl reset-x-syn $$(if $$(wildcard $$(CHECK_FINAL_V)),reset-x-final)

reset-x-rtl: $$(CHECK_RTL)
	$(check_tools)
	@$(call reset_x_steps,ilb,rtl/ilb.sv,$(CHECK_RTL),$(CHECKS_BUILD)/reset_x/rtl)

reset-x-syn: $$(CHECK_SYN_V)
	$(check_tools)
	@$(call reset_x_steps,ilb,$(CHECK_SYN_V),$(CHECK_SYN_V),$(CHECKS_BUILD)/reset_x/syn)

reset-x-final: $$(CHECK_FINAL_V)
	$(check_tools)
	@$(call reset_x_steps,ilb,$(CHECK_FINAL_V),$(CHECK_FINAL_V),$(CHECKS_BUILD)/reset_x/final)

# Stall figures of the workload run
stall-figure:
	@python3 scripts/stall_figure.py $(STALL_LOG)

# Supply grid and macros of a revision against its base DEF
FROZEN_BASE_DEF     ?= $(GRADE_START_DIR)/ilb.def
FROZEN_REVISION_DEF ?= $(GRADE_DIR)/ilb.def
FROZEN_SKIP_LAYERS  ?= M8,M9,V8
FROZEN_MACROS       ?= 18
FROZEN_COMPARE       = python3 scripts/compare_frozen_layout.py

frozen-layout:
	@$(FROZEN_COMPARE) --base $(FROZEN_BASE_DEF) --revision $(FROZEN_REVISION_DEF) \
	  --skip-layers $(FROZEN_SKIP_LAYERS) --expect-macros $(FROZEN_MACROS)

# Test cases, synthesized from tests/cases
$(CHECK_CASES)/%.v: tests/cases/%.sv
	@test -n '$(CHECK_SYNTH)' || { echo "$@: CHECK_SYNTH is not defined with the tools"; exit 1; }
	@mkdir -p $(@D)
	@echo "checks: synthesizing $<"
	@$(call CHECK_SYNTH,$*,$<,$@.tmp) || { tail -n 20 $@.tmp.log; exit 1; }
	@mv $@.tmp $@

# Each self-test sees a good case pass and a bad one fail for the stated reason
SELFTEST := $(CHECKS_BUILD)/selftest

scan-shift-selftest: $(CHECK_CASES)/scan_pair.v $(CHECK_CASES)/scan_pair_broken.v
	$(check_tools)
	@echo "scan shift selftest: two intact chains must pass"
	@$(call scan_shift_steps,$(CHECK_CASES)/scan_pair.v,scan_pair,$(SELFTEST)/scan_pair,2)
	@echo "scan shift selftest: a chain cut by a flop out of shift must fail"
	@if $(call scan_shift_steps,$(CHECK_CASES)/scan_pair_broken.v,scan_pair_broken,$(SELFTEST)/scan_pair_broken,2); then \
	  echo "SCAN SHIFT SELFTEST FAIL: the broken chain passed"; exit 1; fi
	@grep -Eq '^ +0 .* PASS$$' $(SELFTEST)/scan_pair_broken/result.txt && \
	 grep -Eq '^ +1 .* FAIL broken' $(SELFTEST)/scan_pair_broken/result.txt || \
	 { echo "SCAN SHIFT SELFTEST FAIL: the broken case failed for another reason"; exit 1; }
	@echo "scan shift selftest: two chains where the netlist has three must fail"
	@if $(call scan_shift_steps,$(CHECK_CASES)/scan_pair.v,scan_pair,$(SELFTEST)/scan_pair_missing,3); then \
	  echo "SCAN SHIFT SELFTEST FAIL: the missing chain passed"; exit 1; fi
	@grep -Eq '^ +2 .* FAIL broken in the netlist: no port' $(SELFTEST)/scan_pair_missing/result.txt || \
	 { echo "SCAN SHIFT SELFTEST FAIL: the missing chain failed for another reason"; exit 1; }
	@echo "SCAN SHIFT SELFTEST PASS"

reset-x-selftest: $(CHECK_CASES)/reset_unreset.v
	$(check_tools)
	@echo "reset x selftest: an output flop without reset must fail"
	@if $(call reset_x_steps,reset_unreset,$<,$<,$(SELFTEST)/reset_unreset); then \
	  echo "RESET X SELFTEST FAIL: the unreset output passed"; exit 1; fi
	@grep -Eq '^out_valid .* FAIL$$' $(SELFTEST)/reset_unreset/result.txt && \
	 grep -Eq '^out_ready .* PASS$$' $(SELFTEST)/reset_unreset/result.txt && \
	 grep -Eq '^sts_irq .* PASS$$' $(SELFTEST)/reset_unreset/result.txt || \
	 { echo "RESET X SELFTEST FAIL: the case failed for another reason"; exit 1; }
	@echo "RESET X SELFTEST PASS"

stall-figure-selftest:
	@mkdir -p $(SELFTEST)
	@echo "stall figure selftest: figures at their limits must pass"
	@python3 scripts/stall_figure.py tests/cases/stall_within.log
	@echo "stall figure selftest: a read over its limit must fail"
	@if python3 scripts/stall_figure.py tests/cases/stall_over.log > $(SELFTEST)/stall_over.txt; then \
	  cat $(SELFTEST)/stall_over.txt; echo "STALL FIGURE SELFTEST FAIL: the stalled read passed"; exit 1; fi
	@cat $(SELFTEST)/stall_over.txt
	@grep -Eq '^dec_read_cycles +151 +144 +FAIL$$' $(SELFTEST)/stall_over.txt || \
	 { echo "STALL FIGURE SELFTEST FAIL: the stalled read failed for another reason"; exit 1; }
	@echo "stall figure selftest: an unreadable and a missing figure must fail"
	@if python3 scripts/stall_figure.py tests/cases/stall_unreadable.log > $(SELFTEST)/stall_unreadable.txt; then \
	  cat $(SELFTEST)/stall_unreadable.txt; echo "STALL FIGURE SELFTEST FAIL: the unreadable log passed"; exit 1; fi
	@cat $(SELFTEST)/stall_unreadable.txt
	@grep -Eq '^det_pass_cycles .* FAIL unreadable$$' $(SELFTEST)/stall_unreadable.txt && \
	 grep -Eq '^dec_read_cycles .* FAIL missing$$' $(SELFTEST)/stall_unreadable.txt || \
	 { echo "STALL FIGURE SELFTEST FAIL: the unreadable log failed for another reason"; exit 1; }
	@echo "STALL FIGURE SELFTEST PASS"

# Compare a revision case with the base case and expect an exit status and a line
# Arguments: case name, revision DEF, exit status, pattern of the line
FROZEN_CASE_BASE = tests/cases/frozen_layout_base.def
FROZEN_CASES     = $(SELFTEST)/frozen_layout
frozen_case = echo "frozen layout selftest: $(1) must exit with $(3)"; \
  $(FROZEN_COMPARE) --base $(FROZEN_CASE_BASE) --revision $(2) --skip-layers M8,M9,V8 --expect-macros 2 \
    > $(FROZEN_CASES)/$(1).txt 2>&1; status=$$?; \
  grep -Ev ' (equal|skipped)$$' $(FROZEN_CASES)/$(1).txt; \
  test $$status -eq $(3) || { echo "FROZEN LAYOUT SELFTEST FAIL: the $(1) case exited with $$status"; exit 1; }; \
  grep -Eq '$(4)' $(FROZEN_CASES)/$(1).txt || \
    { echo "FROZEN LAYOUT SELFTEST FAIL: the $(1) case ended for another reason"; exit 1; }

frozen-layout-selftest:
	@mkdir -p $(FROZEN_CASES)
	@for name in m5_moved via7_moved macro_moved m8_moved truncated; do \
	  sed -f tests/cases/frozen_layout_$$name.sed $(FROZEN_CASE_BASE) > $(FROZEN_CASES)/$$name.def || exit 1; done
	@$(call frozen_case,same,$(FROZEN_CASE_BASE),0,^compare_frozen_layout: PASS 28 shapes)
	@$(call frozen_case,m5_moved,$(FROZEN_CASES)/m5_moved.def,1,^compare_frozen_layout: FAIL .* in VDD M5$$)
	@$(call frozen_case,via7_moved,$(FROZEN_CASES)/via7_moved.def,1,^compare_frozen_layout: FAIL .* in VDD V7$$)
	@$(call frozen_case,macro_moved,$(FROZEN_CASES)/macro_moved.def,1,^compare_frozen_layout: FAIL .* in macros$$)
	@$(call frozen_case,m8_moved,$(FROZEN_CASES)/m8_moved.def,0,^compare_frozen_layout: PASS 28 shapes)
	@$(call frozen_case,truncated,$(FROZEN_CASES)/truncated.def,2,^compare_frozen_layout: ERROR .* ends inside SPECIALNETS)
	@echo "FROZEN LAYOUT SELFTEST PASS"

# The spare reading counts a rewiring's layers, and fails a metal-only change
# that moves a cell
SPARE_CASES = $(CHECKS_BUILD)/spare_cases
.PHONY: spare-reading-selftest
spare-reading-selftest:
	@mkdir -p $(SPARE_CASES)
	@for name in rewired moved; do \
	  sed -f tests/cases/spare_layers_$$name.sed tests/cases/spare_layers_base.def > $(SPARE_CASES)/$$name.def || exit 1; done
	@echo "spare reading selftest: a rewired spare must pass on M2 to M3"
	@python3 scripts/spare_reading.py layers --base tests/cases/spare_layers_base.def \
	  --revision $(SPARE_CASES)/rewired.def --metal-only > $(SPARE_CASES)/rewired.txt 2>&1 || \
	  { cat $(SPARE_CASES)/rewired.txt; echo "SPARE READING SELFTEST FAIL: the rewired case failed"; exit 1; }
	@grep -q "lowest layer changed M2, highest M3" $(SPARE_CASES)/rewired.txt || \
	  { cat $(SPARE_CASES)/rewired.txt; echo "SPARE READING SELFTEST FAIL: the rewired case read other layers"; exit 1; }
	@echo "spare reading selftest: a moved spare must fail"
	@if python3 scripts/spare_reading.py layers --base tests/cases/spare_layers_base.def \
	  --revision $(SPARE_CASES)/moved.def --metal-only > $(SPARE_CASES)/moved.txt 2>&1; then \
	  echo "SPARE READING SELFTEST FAIL: the moved case passed"; exit 1; fi
	@grep -q "FAIL 1 cells changed in a metal-only change, the first spare_00_00_0_nand2x1_0" $(SPARE_CASES)/moved.txt || \
	  { cat $(SPARE_CASES)/moved.txt; echo "SPARE READING SELFTEST FAIL: the moved case failed for another reason"; exit 1; }
	@echo "SPARE READING SELFTEST PASS"

checks-selftest: scan-shift-selftest reset-x-selftest stall-figure-selftest flow-vs-signoff-selftest frozen-layout-selftest \
                 spare-reading-selftest

# In CI the placed netlist stands in for the final one
checks-ci: checks-selftest reset-x scan-shift
