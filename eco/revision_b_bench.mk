# Revision B bench runs

REV_B_TB        = $(REV_B_DIR)/tb
REV_B_BENCH_DIR = build/tb_b
REV_B_BENCH     = $(REV_B_BENCH_DIR)/verilator/Vilb_tb
REV_B_RUNS      = $(TB_RUNS) test=saturation $(REV_B_RESET_RUNS)

# Resets of one domain alone: the iteration cap of the first sector after a
# core reset, and the counter snapshot under short core resets
REV_B_RESET_RUNS = test=ctrl_power_up test=ctrl_core_reset test=ctrl_pclk_stopped test=snapshot_reset

# Build a bench with Verilator, with its sources taken from a bench folder.
# The precompiled headers are deleted after the build, because they are most
# of the folder and serve only a rebuild.
# Arguments: object folder, bench folder, RTL files
define rev_b_verilate
	@mkdir -p $(1)
	@echo "bench: building $(1) from $(2) with Verilator"
	@$(VERILATOR) $(filter-out -Itb,$(TB_VERILATOR_FLAGS)) -I$(2) -Mdir $(1) $(3) \
	  $(patsubst tb/%,$(2)/%,$(TB_MODELS)) -v $(TB_CELLS) $(patsubst tb/%,$(2)/%,$(TB_SOURCES)) \
	  > $(1).log 2>&1 || { tail -n 30 $(1).log; exit 1; }
	@rm -f $(1)/*.gch
endef

$(REV_B_BENCH): $(REV_B_DIR)/patched.ok
	$(call rev_b_verilate,$(@D),$(REV_B_TB),$(REV_B_RTL))

# Sign-off's runs and their time budget, from revision B's design description
rev_b_signoff_runs = python3 -c "import json; bench = json.load(open('$(REV_B_DESIGN)'))['bench']; \
  print(' '.join(','.join(word.lstrip('+') for word in entry.split()) for entry in bench['plusargs']))"
rev_b_bench_seconds = python3 -c "import json; print(json.load(open('$(REV_B_DESIGN)'))['bench']['seconds'])"

.PHONY: bench-b bench-b-cases bench-b-reset-cases mutants-b model-b

bench-b: $(REV_B_BENCH)
	@echo "bench-b: revision B's bench on revision B's RTL"
	$(call tb_run_all,$(REV_B_BENCH),$(REV_B_BENCH_DIR)/logs,$(REV_B_RUNS))
	@budget=$$($(rev_b_bench_seconds)); total=0; \
	for run in $$($(rev_b_signoff_runs)); do \
	  log=$(REV_B_BENCH_DIR)/logs/$$(echo $$run | tr '=,' '-_').log; \
	  seconds=$$(sed -n 's/.* walltime \([0-9.]*\) s.*/\1/p' $$log 2>/dev/null); \
	  test -n "$$seconds" || { echo "bench-b: no Verilator time for the sign-off run $$run in $$log"; exit 1; }; \
	  total=$$(echo "$$total + $$seconds" | bc); \
	done; \
	if [ "$$(echo "$$total > $$budget" | bc)" -eq 1 ]; then \
	  echo "bench-b: the sign-off runs took $$total s of Verilator time, over the budget of $$budget s"; exit 1; fi; \
	echo "bench-b: the sign-off runs took $$total s of Verilator time, within the budget of $$budget s"

# Reference model tests of revision B
model-b: $(REV_B_DIR)/patched.ok
	@echo "model-b: revision B's reference model"
	python3 -m pytest -q $(REV_B_DIR)/tests/test_model.py

# Cases across the revisions
# Each bench must fail on the other revision's RTL, and every error that it
# prints must be a read of -8 where it expects -7, or the reverse. The checks
# bound into the design follow the handshakes of the RTL under them, which
# revision B's repair for resets of one domain alone changed, so each bench
# takes the checks of the RTL it runs on: revision B's bench without the
# checks patch of the repair, and the released bench with it.
REV_B_CASE_DIR     = build/rev_b_cases
REV_B_TB_ON_A      = $(REV_B_CASE_DIR)/b_bench_a_checks
REV_A_TB_ON_B      = $(REV_B_CASE_DIR)/a_bench_b_checks
REV_B_BENCH_ON_A   = $(REV_B_CASE_DIR)/b_bench_a_rtl/Vilb_tb
REV_A_BENCH_ON_B   = $(REV_B_CASE_DIR)/a_bench_b_rtl/Vilb_tb
REV_B_CASE_MESSAGE = ^ERROR saturation .*: saturation case LLR -8 ext 0: read 8, expected 9
REV_B_CASE_ERRORS  = read 8, expected 9
REV_A_MISMATCH     = ^ERROR single_sector .*: sector 0 .* iteration 1 beat [0-9]+ index [0-9]+: read 9, expected 8 \(LLR 8, extrinsic 0\)
REV_A_ERRORS       = read 9, expected 8

# Copy the released bench into a folder and apply patches to the copy
# Arguments: folder, patches
define rev_b_bench_copy
	rm -rf $(1)/tb $(1)/patched.ok
	mkdir -p $(1)
	cp -r tb $(1)/
	@for patch in $(2); do \
	  echo "bench copy $(1): applying $$patch"; \
	  patch -d $(1) -p1 --no-backup-if-mismatch --batch < $$patch > /dev/null || exit 1; done
	touch $(1)/patched.ok
endef

$(REV_B_TB_ON_A)/patched.ok: $(REV_B_DIR)/patched.ok
	$(call rev_b_bench_copy,$(REV_B_TB_ON_A),eco/revision_b/tb.patch)

$(REV_A_TB_ON_B)/patched.ok: $(REV_B_DIR)/patched.ok
	$(call rev_b_bench_copy,$(REV_A_TB_ON_B),eco/revision_b/tb_checks.patch)

$(REV_B_BENCH_ON_A): $(REV_B_TB_ON_A)/patched.ok $(TB_RTL)
	$(call rev_b_verilate,$(@D),$(REV_B_TB_ON_A)/tb,$(TB_RTL))

$(REV_A_BENCH_ON_B): $(REV_A_TB_ON_B)/patched.ok
	$(call rev_b_verilate,$(@D),$(REV_A_TB_ON_B)/tb,$(REV_B_RTL))

# Run a bench on the wrong revision; it must fail with the message, and
# every error must match the pattern
# Arguments: case, bench, test, message, pattern of every error
define rev_b_expect_failure
	@echo "case $(1): expecting '$(4)'"
	@$(2) +test=$(3) $(TB_CHECK_ARGS) +period_ns=$(TB_PERIOD_NS) > $(REV_B_CASE_DIR)/$(1).log 2>&1; \
	if grep -q '^BENCH PASS$$' $(REV_B_CASE_DIR)/$(1).log && ! grep -q '^BENCH FAIL$$' $(REV_B_CASE_DIR)/$(1).log; then \
	  echo "case $(1): the bench passed a bad input"; exit 1; fi
	@grep -Eq '$(4)' $(REV_B_CASE_DIR)/$(1).log || \
	  { echo "case $(1): failed without '$(4)'"; grep -m 5 '^ERROR' $(REV_B_CASE_DIR)/$(1).log; exit 1; }
	@errors=$$(grep -c '^ERROR' $(REV_B_CASE_DIR)/$(1).log); \
	expected=$$(grep -Ec '^ERROR .*$(5)' $(REV_B_CASE_DIR)/$(1).log); \
	test $$errors -eq $$expected || { echo "case $(1): $$((errors - expected)) errors other than '$(5)'"; \
	  grep '^ERROR' $(REV_B_CASE_DIR)/$(1).log | grep -Ev '$(5)' | head -n 3; exit 1; }
	@grep -E -m 1 '$(4)' $(REV_B_CASE_DIR)/$(1).log
	@echo "case $(1): failed as expected, $$(grep -c '^ERROR' $(REV_B_CASE_DIR)/$(1).log) errors"
endef

bench-b-cases: $(REV_B_BENCH_ON_A) $(REV_A_BENCH_ON_B)
	$(call rev_b_expect_failure,b_bench_a_rtl,$(REV_B_BENCH_ON_A),saturation,$(REV_B_CASE_MESSAGE),$(REV_B_CASE_ERRORS))
	$(call rev_b_expect_failure,a_bench_b_rtl,$(REV_A_BENCH_ON_B),single_sector,$(REV_A_MISMATCH),$(REV_A_ERRORS))

# Cases of the reset runs
# Each reset run must fail on revision B's handshakes as they stood before
# their repair for a reset of one domain alone. The case takes revision B's
# ilb_apb_regs.sv and ilb_sync.sv back with a reverse patch of the repair,
# and builds them with revision B's bench without the checks patch of the
# repair, as on revision A's RTL.
REV_B_RESET_CASE_DIR   = $(REV_B_CASE_DIR)/reset_unrepaired
REV_B_RESET_CASE_PATCH = tests/cases/handshakes_before_reset_repair.patch
REV_B_RESET_CASE_FILES = $(REV_B_DIR)/rtl/ilb_apb_regs.sv $(REV_B_DIR)/rtl/ilb_sync.sv
REV_B_RESET_CASE_RTL   = $(foreach file,$(REV_B_RTL),$(if $(filter $(REV_B_RESET_CASE_FILES),$(file)), \
                           $(REV_B_RESET_CASE_DIR)/rtl/$(notdir $(file)),$(file)))
REV_B_RESET_BENCH      = $(REV_B_RESET_CASE_DIR)/verilator/Vilb_tb

REV_B_RESET_CAP_A        = ^ERROR ctrl_power_up .*: the codewords of sector 0 retired as failed after 4 decodes, expected the cap of 2
REV_B_RESET_CAP_A_ALL    = first sector after power-up: .*the cap of 2
REV_B_RESET_CAP_B        = ^ERROR ctrl_core_reset .*: the codewords of sector 0 retired as failed after 2 decodes, expected the cap of 3
REV_B_RESET_CAP_B_ALL    = first sector after the core reset: .*the cap of 3
REV_B_RESET_PCLK         = ^ERROR ctrl_pclk_stopped .*: pass offered \(det_ext_new 1\) [0-9]+ cycles after rst_n rose, with pclk stopped
REV_B_RESET_PCLK_ALL     = with pclk stopped
REV_B_RESET_SNAPSHOT     = ^ERROR snapshot_reset .*: u_apb_regs\.u_snapshot\.q changed from [0-9a-f]+ to [0-9a-f]+ [0-9.]+ ns before a capture edge
REV_B_RESET_SNAPSHOT_ALL = u_snapshot\.q changed

$(REV_B_RESET_CASE_DIR)/patched.ok: $(REV_B_DIR)/patched.ok $(REV_B_RESET_CASE_PATCH)
	rm -rf $(REV_B_RESET_CASE_DIR)/rtl $@
	mkdir -p $(REV_B_RESET_CASE_DIR)/rtl
	cp $(REV_B_RESET_CASE_FILES) $(REV_B_RESET_CASE_DIR)/rtl/
	patch -d $(REV_B_RESET_CASE_DIR) -p1 --no-backup-if-mismatch --batch < $(REV_B_RESET_CASE_PATCH)
	touch $@

$(REV_B_RESET_BENCH): $(REV_B_RESET_CASE_DIR)/patched.ok $(REV_B_TB_ON_A)/patched.ok
	$(call rev_b_verilate,$(@D),$(REV_B_TB_ON_A)/tb,$(REV_B_RESET_CASE_RTL))

bench-b-reset-cases: $(REV_B_RESET_BENCH)
	$(call rev_b_expect_failure,reset_power_up,$(REV_B_RESET_BENCH),ctrl_power_up,$(REV_B_RESET_CAP_A),$(REV_B_RESET_CAP_A_ALL))
	$(call rev_b_expect_failure,reset_core,$(REV_B_RESET_BENCH),ctrl_core_reset,$(REV_B_RESET_CAP_B),$(REV_B_RESET_CAP_B_ALL))
	$(call rev_b_expect_failure,reset_pclk_stopped,$(REV_B_RESET_BENCH),ctrl_pclk_stopped,$(REV_B_RESET_PCLK),$(REV_B_RESET_PCLK_ALL))
	$(call rev_b_expect_failure,reset_snapshot,$(REV_B_RESET_BENCH),snapshot_reset,$(REV_B_RESET_SNAPSHOT),$(REV_B_RESET_SNAPSHOT_ALL))

# The cases run with the cases of the project's other checks.
checks-selftest: bench-b-cases bench-b-reset-cases

# Mutants of the clamp
# Each edit changes one line of revision B's ilb_dec_port.sv. A mutant is
# caught when one of its runs fails or hangs.
REV_B_MUTANT_DIR     = $(REV_B_BENCH_DIR)/mutants
REV_B_CLAMP_FILE     = $(REV_B_DIR)/rtl/ilb_dec_port.sv
REV_B_MUTANT_RUNS    = test=saturation test=single_sector test=workload
REV_B_MUTANT_TIMEOUT = 300
REV_B_MUTANTS        = match_bit0 match_bit1 match_bit2 match_bit3 value_bit0 value_bit1 value_bit2 value_bit3 \
                       not_equal stride neighbour no_clamp

rev_b_mutant_match_bit0 = s/== 4'b1000)/== 4'b1001)/
rev_b_mutant_match_bit1 = s/== 4'b1000)/== 4'b1010)/
rev_b_mutant_match_bit2 = s/== 4'b1000)/== 4'b1100)/
rev_b_mutant_match_bit3 = s/== 4'b1000)/== 4'b0000)/
rev_b_mutant_value_bit0 = s/? 4'b1001 :/? 4'b1000 :/
rev_b_mutant_value_bit1 = s/? 4'b1001 :/? 4'b1011 :/
rev_b_mutant_value_bit2 = s/? 4'b1001 :/? 4'b1101 :/
rev_b_mutant_value_bit3 = s/? 4'b1001 :/? 4'b0001 :/
rev_b_mutant_not_equal  = s/ == 4'b1000)/ != 4'b1000)/
rev_b_mutant_stride     = s/(lane_data\[4\*n +: 4\] ==/(lane_data[2*n +: 4] ==/
rev_b_mutant_neighbour  = s/(lane_data\[4\*n +: 4\] ==/(lane_data[4*(n^1) +: 4] ==/
rev_b_mutant_no_clamp   = s/{lane_clamped, meta_r3}/{lane_data, meta_r3}/

$(REV_B_MUTANT_DIR)/%.result: $(REV_B_DIR)/patched.ok eco/revision_b_bench.mk
	@rm -rf $(REV_B_MUTANT_DIR)/$* $@
	@mkdir -p $(REV_B_MUTANT_DIR)/$*
	@sed -e "$(rev_b_mutant_$*)" $(REV_B_CLAMP_FILE) > $(REV_B_MUTANT_DIR)/$*/ilb_dec_port.sv
	@test "$$(diff $(REV_B_CLAMP_FILE) $(REV_B_MUTANT_DIR)/$*/ilb_dec_port.sv | grep -c '^>')" -eq 1 || \
	  { echo "mutant $*: the edit does not change exactly one line of $(REV_B_CLAMP_FILE)"; exit 1; }
	@echo "mutant $*: $$(diff $(REV_B_CLAMP_FILE) $(REV_B_MUTANT_DIR)/$*/ilb_dec_port.sv | sed -n 's/^> *//p')"
	$(call rev_b_verilate,$(REV_B_MUTANT_DIR)/$*/verilator,$(REV_B_TB),$(patsubst $(REV_B_CLAMP_FILE),$(REV_B_MUTANT_DIR)/$*/ilb_dec_port.sv,$(REV_B_RTL)))
	@row="$*"; \
	for run in $(REV_B_MUTANT_RUNS); do \
	  log=$(REV_B_MUTANT_DIR)/$*/$$(echo $$run | tr '=,' '-_').log; \
	  timeout $(REV_B_MUTANT_TIMEOUT) $(REV_B_MUTANT_DIR)/$*/verilator/Vilb_tb +$$run $(TB_CHECK_ARGS) \
	    +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then verdict=hang; \
	  elif [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log; then verdict=pass; \
	  else verdict=fail; fi; \
	  echo "mutant $*: $$run $$verdict"; \
	  row="$$row $$verdict"; \
	done; \
	cases=no; grep -q ': saturation case ' $(REV_B_MUTANT_DIR)/$*/test-saturation.log && cases=yes; \
	echo "$$row $$cases" > $@
	@rm -rf $(REV_B_MUTANT_DIR)/$*/verilator

# The unchanged RTL must pass every run first.
mutants-b: bench-b $(addprefix $(REV_B_MUTANT_DIR)/,$(addsuffix .result,$(REV_B_MUTANTS)))
	@printf '%-12s %-11s %-14s %-9s %-16s %s\n' mutant saturation single_sector workload "case message" caught
	@survivors=""; \
	for mutant in $(REV_B_MUTANTS); do \
	  read name saturation single workload cases < $(REV_B_MUTANT_DIR)/$$mutant.result; \
	  caught=yes; \
	  if [ "$$saturation $$single $$workload" = "pass pass pass" ]; then caught=NO; survivors="$$survivors $$mutant"; fi; \
	  printf '%-12s %-11s %-14s %-9s %-16s %s\n' $$name $$saturation $$single $$workload $$cases $$caught; \
	done; \
	if [ -n "$$survivors" ]; then echo "mutants-b: survivors:$$survivors"; exit 1; fi; \
	echo "mutants-b: all $(words $(REV_B_MUTANTS)) mutants caught"
