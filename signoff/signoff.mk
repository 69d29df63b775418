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

signoff: build/syn/ilb.v build/final/ilb.def build/final/ilb.gds
	@echo "signoff: every check on the routed design"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/ilb
