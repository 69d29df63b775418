# Testbench runs

TB_BUILD     := build/tb
TB_BINARY    := $(TB_BUILD)/verilator/Vilb_tb
TB_SOURCES   := tb/ilb_tb.sv tb/ilb_tb_checks.sv
TB_INCLUDES  := $(wildcard tb/*.svh)
TB_MODELS    := tb/models/fakeram_256x128.sv tb/asap7_icg_lvt.sv tb/asap7_ao22_lvt.sv
TB_CELLS      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RTL        = $(if $(RTL_FILES),$(RTL_FILES),$(wildcard rtl/*.sv))
TB_PERIOD_NS ?= 0.9433
TB_THREADS   ?= 4
VERILATOR    ?= verilator

# The sign-off configuration's runs, with commas between plusargs, and the
# write-queue load run, which its limit of twelve runs leaves out
TB_RUNS ?= test=workload test=stragglers test=prefetch_load test=backpressure test=complement \
           test=core_reset test=apb_reset test=wr_errors test=iter_cap test=apb_regs \
           test=single_sector test=backpressure,seed=2 test=queue_load

TB_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                      --timescale 1ns/1ps -Itb --top-module ilb_tb -j $(TB_THREADS)

# Sign-off's bench is tb/ilb_tb.sv alone and judges the design by its ports.
# These runs add the checks that tb/ilb_tb_checks.sv binds into the design,
# and the plusarg makes a run fail if it finds any of them missing.
TB_CHECK_ARGS := +bound_checks

# Run every entry of TB_RUNS, or of a list given, with COMMAND, one log each,
# and close with the count.
# Arguments: command, log folder, runs
define tb_run_all
	@mkdir -p $(2); \
	passed=0; failed=0; \
	for run in $(or $(3),$(TB_RUNS)); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(2)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args $(TB_CHECK_ARGS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL$$' $$log; then \
	    passed=$$((passed + 1)); printf '%-28s pass  %6.1f s\n' "$$run" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-28s FAIL  %6.1f s  (%s)\n' "$$run" $$seconds $$log; \
	    grep -m 5 '^ERROR' $$log | sed 's/^/    /'; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

$(TB_BINARY): $(TB_SOURCES) $(TB_INCLUDES) $(TB_MODELS) $(TB_RTL)
	@mkdir -p $(@D)
	@echo "bench: building with Verilator"
	@$(VERILATOR) $(TB_VERILATOR_FLAGS) -Mdir $(@D) $(TB_RTL) $(TB_MODELS) -v $(TB_CELLS) $(TB_SOURCES) \
	  > $(TB_BUILD)/verilator.log 2>&1 || { tail -n 30 $(TB_BUILD)/verilator.log; exit 1; }

.PHONY: bench bench-sim

bench: $(TB_BINARY)
	$(call tb_run_all,$(TB_BINARY),$(TB_BUILD)/logs)

# Four-state runs in the simulator named by SIM_CMD (defined with the tools)
bench-sim:
	@test -n "$(SIM_CMD)" || { echo "bench-sim: SIM_CMD is not defined"; exit 1; }
	$(call tb_run_all,$(SIM_CMD) -Itb --top ilb_tb $(TB_RTL) $(TB_MODELS) -v $(TB_CELLS) $(TB_SOURCES),$(TB_BUILD)/sim-logs)

# Runs at each write-queue depth. The bench may not override the design's
# parameters, so each depth builds a copy of the top with the default of
# WQ_DEPTH changed. The workload runs against the stall budget that the
# specification gives depth 1, and the queue load run reports the peak of
# every queue and the detector's stall cycles.
TB_DEPTHS       := 1 2 3
TB_DEPTH_RUNS   := test=workload test=queue_load
TB_DEPTH_BUDGET := 2

# Keep each depth's copy of the top, which make would delete as an intermediate
.SECONDARY: $(foreach depth,$(TB_DEPTHS),$(TB_BUILD)/verilator_wq$(depth)/ilb.sv)

$(TB_BUILD)/verilator_wq%/ilb.sv: rtl/ilb.sv
	@mkdir -p $(@D)
	@sed -E 's/^( *parameter int WQ_DEPTH *= *)[0-9]+/\1$*/' $< > $@
	@grep -Eq '^ *parameter int WQ_DEPTH *= *$*,' $@ || { echo "bench-depth$*: no WQ_DEPTH default in $<"; rm -f $@; exit 1; }

$(TB_BUILD)/verilator_wq%/Vilb_tb: $(TB_SOURCES) $(TB_INCLUDES) $(TB_MODELS) $(TB_RTL) $(TB_BUILD)/verilator_wq%/ilb.sv
	@echo "bench: building with Verilator at WQ_DEPTH $*"
	@$(VERILATOR) $(TB_VERILATOR_FLAGS) -Mdir $(@D) $(patsubst rtl/ilb.sv,$(@D)/ilb.sv,$(TB_RTL)) $(TB_MODELS) \
	  -v $(TB_CELLS) $(TB_SOURCES) > $(TB_BUILD)/verilator_wq$*.log 2>&1 || { tail -n 30 $(TB_BUILD)/verilator_wq$*.log; exit 1; }

.PHONY: bench-depths $(addprefix bench-depth,$(TB_DEPTHS))

$(addprefix bench-depth,$(TB_DEPTHS)): bench-depth%: $(TB_BUILD)/verilator_wq%/Vilb_tb
	@echo "bench-depth$*: WQ_DEPTH $*, detector stall budget $(TB_DEPTH_BUDGET)%"
	$(call tb_run_all,$< +stall_budget_pct=$(TB_DEPTH_BUDGET),$(TB_BUILD)/logs/depth$*,$(TB_DEPTH_RUNS))

bench-depths: $(addprefix bench-depth,$(TB_DEPTHS))

# Cases of the bench's own checks
# Each case copies one RTL file with a fault that a check of the bench must
# see, and the bench must fail on it with that check's message. The simulator
# starts every register unknown, so a register that misses its reset shows at
# the first edge of reset even without traffic to carry a value into it.
TB_CASE_DIR := $(TB_BUILD)/cases

# Bypass of every synchronizer selected in functional mode
$(TB_CASE_DIR)/sync_bypass/ilb_sync.sv: rtl/ilb_sync.sv
	@mkdir -p $(@D)
	@sed "s/\.A1 (scan_mode)/.A1 (1'b1)/" $< > $@
	@test "$$(grep -c "A1 (1'b1)" $@)" -eq 1 || { echo "bench case sync_bypass: no bypass select in $<"; rm -f $@; exit 1; }

# First prefetch return flag without its reset
$(TB_CASE_DIR)/reset_dropped/ilb_det_port.sv: rtl/ilb_det_port.sv
	@mkdir -p $(@D)
	@sed "s/return_valid_1 <= 1'b0;/return_valid_1 <= prefetch_granted;/" $< > $@
	@test "$$(grep -c 'return_valid_1 <= prefetch_granted;' $@)" -eq 2 || \
	  { echo "bench case reset_dropped: no reset of return_valid_1 in $<"; rm -f $@; exit 1; }

# Extrinsic output register loaded in every other cycle at most
$(TB_CASE_DIR)/detector_stall/ilb_det_port.sv: rtl/ilb_det_port.sv
	@mkdir -p $(@D)
	@sed "s/assign output_free = !det_ext_valid || det_ext_ready;/assign output_free = !det_ext_valid;/" $< > $@
	@test "$$(grep -c 'assign output_free = !det_ext_valid;' $@)" -eq 1 || \
	  { echo "bench case detector_stall: no output_free in $<"; rm -f $@; exit 1; }

# Extrinsic field of QUEUE_PEAK stuck at one entry
$(TB_CASE_DIR)/queue_peak_stuck/ilb_sched.sv: rtl/ilb_sched.sv
	@mkdir -p $(@D)
	@sed "s/queue_peak\[7:4\] <= {2'd0, extrinsic_level};/queue_peak[7:4] <= 4'd1;/" $< > $@
	@test "$$(grep -c "queue_peak\[7:4\] <= 4'd1;" $@)" -eq 1 || \
	  { echo "bench case queue_peak_stuck: no extrinsic peak in $<"; rm -f $@; exit 1; }

# Run the bench on the RTL with one file replaced; it must fail with the message.
# Arguments: case, RTL file, test and plusargs, message
define tb_case
	@echo "bench case $(1): expecting '$(4)'"
	@mkdir -p $(TB_CASE_DIR)
	@$(SIM_CMD) -Itb --top ilb_tb $(patsubst $(2),$(TB_CASE_DIR)/$(1)/$(notdir $(2)),$(TB_RTL)) $(TB_MODELS) \
	  -v $(TB_CELLS) $(TB_SOURCES) +test=$(3) $(TB_CHECK_ARGS) +period_ns=$(TB_PERIOD_NS) > $(TB_CASE_DIR)/$(1).log 2>&1; \
	if grep -q '^BENCH PASS$$' $(TB_CASE_DIR)/$(1).log && ! grep -q '^BENCH FAIL$$' $(TB_CASE_DIR)/$(1).log; then \
	  echo "bench case $(1): the bench passed a bad input"; exit 1; fi
	@grep -Eq '$(4)' $(TB_CASE_DIR)/$(1).log || \
	  { echo "bench case $(1): failed without '$(4)'"; grep -m 5 '^ERROR' $(TB_CASE_DIR)/$(1).log; exit 1; }
	@echo "bench case $(1): failed as expected"
endef

.PHONY: bench-cases

bench-cases: $(TB_CASE_DIR)/sync_bypass/ilb_sync.sv $(TB_CASE_DIR)/reset_dropped/ilb_det_port.sv \
             $(TB_CASE_DIR)/detector_stall/ilb_det_port.sv $(TB_CASE_DIR)/queue_peak_stuck/ilb_sched.sv
	@test -n "$(SIM_CMD)" || { echo "bench-cases: SIM_CMD is not defined"; exit 1; }
	$(call tb_case,sync_bypass,rtl/ilb_sync.sv,apb_regs,^ERROR .*: synchronizer u_apb_regs\.u_[a-z_]+_sync\.u_bypass output)
	$(call tb_case,reset_dropped,rtl/ilb_det_port.sv,apb_regs,^ERROR .*: detector port u_det_port: )
	$(call tb_case,detector_stall,rtl/ilb_det_port.sv,queue_load +stall_budget_pct=2,^ERROR .*: detector stalls in [0-9]+ of [0-9]+ cycles. over the budget)
	$(call tb_case,queue_peak_stuck,rtl/ilb_sched.sv,queue_load,^ERROR .*: QUEUE_PEAK reads [0-9a-f]+. the queues held at most)

# The bench's cases run with the cases of the project's other checks.
checks-selftest: bench-cases

# Pointer bounds
# These runs bind a bound on the decoder port's FIFO read pointer and on the
# two read pointers of every write queue into the RTL, in four states. The
# bench does not count a bound that fires, so such a run can still print its
# pass. It fails on the simulator's exit status and on the message instead.
TB_BOUNDS     := tests/bounds/ilb_pointer_bounds.sv
TB_BOUNDS_DIR := $(TB_BUILD)/bounds
TB_BOUNDS_SIM  = $(SIM_CMD) -Itb --top ilb_tb $(TB_RTL) $(TB_MODELS) -v $(TB_CELLS) $(TB_SOURCES) $(TB_BOUNDS)

.PHONY: bench-bounds bench-bounds-case

bench-bounds:
	@test -n "$(SIM_CMD)" || { echo "bench-bounds: SIM_CMD is not defined"; exit 1; }
	@rm -rf $(TB_BOUNDS_DIR)/logs
	@echo "bench-bounds: every run with the pointer bounds bound in"
	$(call tb_run_all,$(TB_BOUNDS_SIM),$(TB_BOUNDS_DIR)/logs)
	@! grep -H -m 1 'pointer bound:' $(TB_BOUNDS_DIR)/logs/*.log || { echo "bench-bounds: a pointer bound fired"; exit 1; }

# Every bound one entry short. The backpressure run takes the FIFO read
# pointer to 4 and each queue pointer to 2, so both kinds of bound must fire.
TB_BOUNDS_CASE_LOG := $(TB_BOUNDS_DIR)/bounds_low.log

bench-bounds-case:
	@test -n "$(SIM_CMD)" || { echo "bench-bounds-case: SIM_CMD is not defined"; exit 1; }
	@mkdir -p $(TB_BOUNDS_DIR)
	@echo "bench-bounds-case: bounds one entry short, expecting the FIFO and write-queue bounds to fire"
	@if $(TB_BOUNDS_SIM) -DPOINTER_BOUNDS_LOW +test=backpressure $(TB_CHECK_ARGS) +period_ns=$(TB_PERIOD_NS) \
	  > $(TB_BOUNDS_CASE_LOG) 2>&1; then echo "bench-bounds-case: the run passed with the bounds too low"; exit 1; fi
	@grep -Eq 'pointer bound: .*\.u_dec_port\.u_fifo_read_bound: fifo_read_pointer is 4, past the last entry 3' \
	  $(TB_BOUNDS_CASE_LOG) || { echo "bench-bounds-case: no FIFO bound failure"; tail -n 5 $(TB_BOUNDS_CASE_LOG); exit 1; }
	@grep -Eq 'pointer bound: .*_queue\.u_(head|release)_bound: [a-z]+_pointer is 2, past the last entry 1' \
	  $(TB_BOUNDS_CASE_LOG) || { echo "bench-bounds-case: no write-queue bound failure"; tail -n 5 $(TB_BOUNDS_CASE_LOG); exit 1; }
	@grep -m 1 'fifo_read_pointer is' $(TB_BOUNDS_CASE_LOG)
	@echo "bench-bounds-case: $$(grep -c 'pointer bound:' $(TB_BOUNDS_CASE_LOG)) pointers past their bound, failed as expected"

# The case runs with the cases of the project's other checks.
checks-selftest: bench-bounds-case
