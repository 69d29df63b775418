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

early: $$(EARLY_INPUT)
	@echo "early: constraints and taps on $(EARLY_INPUT)"
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(SIGNOFF_THREADS) --out build/signoff/early

# The whole sign-off: the command on the routed base, the project's own
# checks of the targets that it does not measure, then the raised revision's
# ECO and its sign-off, and last the equivalence of both routed netlists,
# which can take the longest. Every step runs, and the target
# fails if any of them fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS ?= place clock-report slvt-share scan-shift reset-x bench stall-figure hold-buffers signoff-raised path-classes \
                 final-equiv eco-equiv

signoff: build/syn/ilb.v build/final/ilb.def build/final/ilb.gds
	@echo "signoff: every check on the routed base and the raised revision"
	@status=0; failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/ilb || { status=1; failed="signoff"; }; \
	for check in $(SIGNOFF_STEPS); do \
	  echo "signoff: step $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed"; \
	else echo "signoff: failed:$$failed"; fi; \
	exit $$status
