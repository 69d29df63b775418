# Revision B: symmetric saturation of the decoder read data
#
# Revision B's RTL, bench and reference model are release 1.3's with the
# patches below applied to a copy in the build. rtl/, tb/ and model/ stay as
# they are, so that the base database still builds from them.

REV_B_DIR      = build/rev_b
REV_B_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
REV_B_PATCHES := eco/revision_b/rtl.patch eco/revision_b/tb.patch eco/revision_b/tb_checks.patch eco/revision_b/model.patch
REV_B_SOURCES := $(REV_B_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*) model/ilb_model.py tests/test_model.py
REV_B_RTL      = $(addprefix $(REV_B_DIR)/,$(REV_B_FILES))
REV_B_DESIGN   = $(REV_B_DIR)/design.json

.PHONY: rev-b
rev-b: $(REV_B_DIR)/patched.ok

$(REV_B_DIR)/sources.sha256: $(REV_B_SOURCES) $(REV_B_PATCHES) design.json FORCE
	$(call update_stamp,revision b)

# Copy the sources, apply the patches and point a design description at them
$(REV_B_DIR)/patched.ok: $(REV_B_DIR)/sources.sha256
	rm -rf $(REV_B_DIR)/rtl $(REV_B_DIR)/tb $(REV_B_DIR)/model $(REV_B_DIR)/tests $@
	mkdir -p $(REV_B_DIR)
	cp -r rtl tb model tests $(REV_B_DIR)/
	for patch in $(REV_B_PATCHES); do \
	  echo "rev-b: applying $$patch"; \
	  patch -d $(REV_B_DIR) -p1 --no-backup-if-mismatch --batch < $$patch || exit 1; done
	python3 -c "import json, sys; \
	  d = json.load(open('design.json')); b = '$(REV_B_DIR)/'; \
	  d['files'] = [b + f for f in d['files']]; \
	  d['bench']['files'] = [b + f for f in d['bench']['files']]; \
	  d['bench']['inc'] = [b + f for f in d['bench']['inc']]; \
	  d['model'] = b + d['model']; \
	  json.dump(d, open('$(REV_B_DESIGN)', 'w'), indent=2)"
	touch $@

$(REV_B_RTL) $(REV_B_DESIGN): $(REV_B_DIR)/patched.ok
	@test -f $@

# Synthesis of revision B's RTL, as the base is synthesized
REV_B_SYN_DIR = build/syn_b

.PHONY: synth-b
synth-b: $(REV_B_SYN_DIR)/ilb.v

# The synthesis run below defines this rule itself
ifneq ($(SYN_DIR),$(REV_B_SYN_DIR))
$(REV_B_SYN_DIR)/ilb.v: $(REV_B_DIR)/patched.ok FORCE
	$(MAKE) --no-print-directory synth SYN_DIR=$(REV_B_SYN_DIR) RTL_FILES="$(REV_B_RTL)"
endif

# Setup slack at SS where the change can go, at the clock of each revision,
# on the routed base (CHANGE_READING_FROM=build/eco_b reads revision B)
CHANGE_READING_FROM    ?= $(FINAL_DIR)
CHANGE_READING_DIR      = build/reading/change_$(notdir $(CHANGE_READING_FROM))
CHANGE_READING_PERIODS := 943.3 909.0 800.0
CHANGE_READING_REACH   ?= 30

.PHONY: change-reading
change-reading: $(CHANGE_READING_FROM)/ilb.gds
	mkdir -p $(CHANGE_READING_DIR)
	status=0; pids=""; for period in $(CHANGE_READING_PERIODS); do \
	  READING_DESIGN=$(CHANGE_READING_FROM)/ilb.def READING_SPEF=$(CHANGE_READING_FROM)/ilb.spef \
	  READING_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) READING_PERIOD=$$period READING_REACH=$(CHANGE_READING_REACH) \
	  READING_REPORT=$(CHANGE_READING_DIR)/slack_$$period.csv \
	    $(OPENROAD) -threads 2 -exit scripts/change_reading.tcl > $(CHANGE_READING_DIR)/slack_$$period.log 2>&1 & \
	  pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for period in $(CHANGE_READING_PERIODS); do grep '^change_reading: .* bit ' $(CHANGE_READING_DIR)/slack_$$period.log \
	  | sed "s/^change_reading:/change_reading: $$period ps/"; done; \
	grep '^change_reading: .* spare kits' $(CHANGE_READING_DIR)/slack_943.3.log; \
	exit $$status

# Equivalence of revision B's routed netlist with revision B's RTL, in two
# proofs: the synthesized netlist against the RTL, and the routed netlist
# against the synthesized one. The routed netlist keeps base S's structure,
# synthesized from revision A, where revision B's own synthesis recodes the
# handshake registers, and a single proof with that synthesis's hints found
# no relation between the registers within its hour.
.PHONY: equiv-b frozen-layout-b
equiv-b: $(CHANGE_DIR)/ilb.gds $(REV_B_SYN_DIR)/ilb.v
	@echo "equiv-b: revision B's synthesized netlist against its RTL"
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(REV_B_SYN_DIR)/ilb.v EQUIV_DIR=build/equiv_b_synth \
	  EQCHECK_SYNTH=$(REV_B_SYN_DIR)/ilb.v EQCHECK_RTL="$(REV_B_RTL)"
	@echo "equiv-b: revision B's routed netlist against its synthesized netlist"
	$(MAKE) --no-print-directory equiv-base EQUIV_NETLIST=$(CHANGE_DIR)/ilb.v EQUIV_BASE=$(REV_B_SYN_DIR)/ilb.v \
	  EQUIV_DIR=build/equiv_b EQCHECK_RTL="$(REV_B_RTL)"

# Supply grid below M8 and macros of revision B against release 1.3's base
frozen-layout-b: $(CHANGE_DIR)/ilb.gds
	$(MAKE) --no-print-directory frozen-layout FROZEN_BASE_DEF=$(FINAL_DIR)/ilb.def FROZEN_REVISION_DEF=$(CHANGE_DIR)/ilb.def

# Spares of the base: the distance from the logic to each type, and what
# revision B's change used of them and changed in the layers
.PHONY: spare-reading
spare-reading: $(FINAL_DIR)/ilb.gds $(CHANGE_DIR)/ilb.gds
	python3 scripts/spare_reading.py plan $(FINAL_DIR)/ilb.def
	grep '^eco: spares used' $(CHANGE_DIR)/change.log
	python3 scripts/spare_reading.py layers --base $(FINAL_DIR)/ilb.def --revision $(CHANGE_DIR)/ilb.def --metal-only
