# Sign-off targets

SIGNOFF_CONFIG  := signoff/ilb.toml
SIGNOFF_THREADS ?= 4

# Checks that run on every landing
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

# Placed design for the early check, WQ_DEPTH variants included
EARLY_INPUT ?= $(or $(PLACED_DEF),build/flow/ilb_placed.def)

.PHONY: signoff-ci early signoff
.SECONDEXPANSION:

signoff-ci:
	@echo "signoff-ci: $(SIGNOFF_CI_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_THREADS) --out build/signoff/ci

# Revision B's design description and bench, on its patched sources
.PHONY: signoff-ci-b
signoff-ci-b: $$(REV_B_DIR)/patched.ok
	@echo "signoff-ci-b: design and bench of revision B"
	signoff run signoff/ilb_b.toml --only design,bench -j $(SIGNOFF_THREADS) --out build/signoff/ci_b

early: $$(EARLY_INPUT)
	@echo "early: constraints and taps on $(EARLY_INPUT)"
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(SIGNOFF_THREADS) --out build/signoff/early

# The whole sign-off of a function revision (REVISION, b by default): first
# every layout (the base with its placement checks, revision B's change on
# it, and the revision's raised clock and fast grade), so that a stage which
# is redone shows at the start; then the command on the revision's routed
# base, the project's own checks of the targets that it does not measure,
# the sign-off of both ECO revisions, and last the equivalence of the routed
# netlists, which can take the longest. Every step runs, and the target
# fails if any of them fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_MAIN   = signoff/ilb$(REVISION_TAG).toml
SIGNOFF_STEPS_a = clock-report slvt-share scan-shift reset-x bench stall-figure hold-buffers signoff-raised signoff-grade \
                  slack-totals grade-cells path-classes frozen-layout final-equiv eco-equiv eco-grade-equiv
SIGNOFF_STEPS_b = signoff-base clock-report slvt-share scan-shift reset-x bench-b stall-figure hold-buffers signoff-raised signoff-grade \
                  slack-totals grade-cells path-classes frozen-layout frozen-layout-b final-equiv equiv-b eco-equiv \
                  eco-grade-equiv change-proof change-proof-case spare-reading
SIGNOFF_STEPS ?= $(SIGNOFF_STEPS_$(REVISION))
SIGNOFF_LAYOUTS_b = build/syn_b/ilb.v build/eco_b/ilb.gds

# Base S, with its spare cells unused, signed off with function A
.PHONY: signoff-base
signoff-base: build/final/ilb.gds
	@echo "signoff-base: every check on base S with function A"
	signoff run signoff/ilb.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/ilb

.PHONY: signoff-layouts
signoff-layouts: build/syn/ilb.v $$(FLOW_BUILD)/floorplan_check.ok build/final/ilb.def build/final/ilb.gds \
                 $$(SIGNOFF_LAYOUTS_$$(REVISION)) $$(ECO_DIR)/ilb.gds $$(GRADE_DIR)/ilb.gds
	@echo "signoff-layouts: every layout of revision $(REVISION) is up to date"

signoff:
	@echo "signoff: every layout, then every check on the routed base and both ECO revisions of revision $(REVISION)"
	@status=0; failed=""; \
	$(MAKE) --no-print-directory signoff-layouts || { status=1; failed="layouts"; }; \
	signoff run $(SIGNOFF_MAIN) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/ilb$(REVISION_TAG) || \
	  { status=1; failed="$$failed signoff"; }; \
	for check in $(SIGNOFF_STEPS); do \
	  echo "signoff: step $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed"; \
	else echo "signoff: failed:$$failed"; fi; \
	exit $$status
