# Equivalence of the placed netlist with the RTL

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# Netlists of the build, WQ_DEPTH variants included; EQUIV_NETLIST and
# EQUIV_DIR name another netlist and folder
EQCHECK_NETLIST ?= $(or $(EQUIV_NETLIST),$(PLACED_V),build/flow/ilb_placed.v)
EQCHECK_SYNTH   ?= $(or $(SYN_DIR),build/syn)/ilb.v
EQCHECK_DIR     ?= $(or $(EQUIV_DIR),build/eqcheck$(VARIANT))
EQCHECK_DEPTH    = $(or $(WQ_DEPTH),2)

# RTL as design.json lists it
EQCHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Cell functions at the typical corner, every flavour the flow may use
EQCHECK_LIBDIR  = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
EQCHECK_LIBS    = $(foreach flavour,LVT SLVT RVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,\
                    $(wildcard $(EQCHECK_LIBDIR)/asap7sc7p5t_$(family)_$(flavour)_TT_nldm_2*.lib*))) \
                  $(EQCHECK_LIBDIR)/fakeram_256x128.lib
eqcheck_comma  := ,
eqcheck_space  := $(eval) $(eval)
EQCHECK_LIST    = $(subst $(eqcheck_space),$(eqcheck_comma)$(eqcheck_space),$(strip $(foreach lib,$(EQCHECK_LIBS),'$(lib)')))

.PHONY: equiv
.SECONDEXPANSION:

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with every input one folder below. It pairs
# no register behind a copy of a clock gate, so the tree builder's copies are
# merged back into their gate first, once tools/merge_gate_copies.py has
# found that each copy takes the gate's clock, enable and test inputs through
# buffers and inverter pairs alone.
equiv: $$(EQCHECK_NETLIST) $$(EQCHECK_SYNTH)
	@mkdir -p $(EQCHECK_DIR)
	@work=$$(cd $(EQCHECK_DIR) && pwd -P) && \
	rm -rf $$work/ref $$work/net $$work/stages $$work/job.yaml $$work/eqcheck.json $$work/eqcheck.log && \
	mkdir -p $$work/ref $$work/net && \
	echo "eqcheck: reference from the RTL at WQ_DEPTH $(EQCHECK_DEPTH), without scan_out" && \
	$(GATESYN) ref --top ilb -G WQ_DEPTH=$(EQCHECK_DEPTH) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --remove-port scan_out --findings $$work/ref/findings.txt -o $$work/ref/ilb_ref.v $(EQCHECK_RTL) && \
	echo "eqcheck: copy of $(EQCHECK_NETLIST) without scan_out, with clock gate copies merged" && \
	python3 tools/remove_ports.py $(EQCHECK_NETLIST) $$work/net/ilb_ports.v --top ilb --port scan_out && \
	python3 tools/merge_gate_copies.py $$work/net/ilb_ports.v $$work/net/ilb_placed.v && \
	rm $$work/net/ilb_ports.v && \
	cp -r $(dir $(EQCHECK_SYNTH))stages $$work/stages && \
	sed -e "s|@LIBERTY@|$(EQCHECK_LIST)|" tools/equiv_job.yaml > $$work/job.yaml && \
	echo "eqcheck: proving in $$work" && \
	cd $$work && $(EQCHECK) --config job.yaml

# Equivalence of an ECO round's netlist with the frozen base netlist. Both
# lose scan_out and have their clock gate copies merged as above; the RTL's
# reference is made only for its SRAM boxes.
EQUIV_BASE ?= build/final/ilb.v

.PHONY: equiv-base
equiv-base: $$(EQCHECK_NETLIST) $$(EQUIV_BASE)
	@mkdir -p $(EQCHECK_DIR)
	@work=$$(cd $(EQCHECK_DIR) && pwd -P) && \
	rm -rf $$work/ref $$work/base $$work/net $$work/job.yaml $$work/eqcheck.json $$work/eqcheck.log && \
	mkdir -p $$work/ref $$work/base $$work/net && \
	$(GATESYN) ref --top ilb -G WQ_DEPTH=$(EQCHECK_DEPTH) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --remove-port scan_out --findings $$work/ref/findings.txt -o $$work/ref/ilb_ref.v $(EQCHECK_RTL) && \
	echo "eqcheck: copy of the base $(EQUIV_BASE) without scan_out, with clock gate copies merged" && \
	python3 tools/remove_ports.py $(EQUIV_BASE) $$work/base/ilb_ports.v --top ilb --port scan_out && \
	python3 tools/merge_gate_copies.py $$work/base/ilb_ports.v $$work/base/ilb_base.v && \
	rm $$work/base/ilb_ports.v && \
	echo "eqcheck: copy of $(EQCHECK_NETLIST) without scan_out, with clock gate copies merged" && \
	python3 tools/remove_ports.py $(EQCHECK_NETLIST) $$work/net/ilb_ports.v --top ilb --port scan_out && \
	python3 tools/merge_gate_copies.py $$work/net/ilb_ports.v $$work/net/ilb_placed.v && \
	rm $$work/net/ilb_ports.v && \
	sed -e "s|@LIBERTY@|$(EQCHECK_LIST)|" tools/equiv_base_job.yaml > $$work/job.yaml && \
	echo "eqcheck: proving against the base in $$work" && \
	cd $$work && $(EQCHECK) --config job.yaml

# Case of the base comparison: a netlist with one inverter made a buffer
# must not pass
EQUIV_BASE_CASE_DIR = build/checks/equiv_base_case

.PHONY: equiv-base-case
equiv-base-case: $$(EQCHECK_NETLIST) $$(EQUIV_BASE)
	@mkdir -p $(EQUIV_BASE_CASE_DIR)
	@sed '0,/ INVx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_L /' $(EQCHECK_NETLIST) > $(EQUIV_BASE_CASE_DIR)/one_buffer.v
	@! cmp -s $(EQCHECK_NETLIST) $(EQUIV_BASE_CASE_DIR)/one_buffer.v || { echo "equiv-base-case: no inverter changed"; exit 1; }
	@echo "equiv-base-case: one inverter made a buffer, expecting 'NOT-EQUIVALENT'"
	@if $(MAKE) --no-print-directory equiv-base EQUIV_NETLIST=$(EQUIV_BASE_CASE_DIR)/one_buffer.v \
	  EQUIV_DIR=$(EQUIV_BASE_CASE_DIR)/proof > $(EQUIV_BASE_CASE_DIR)/proof.log 2>&1; then \
	  echo "equiv-base-case: the comparison passed a bad netlist"; exit 1; fi
	@grep -q "NOT-EQUIVALENT" $(EQUIV_BASE_CASE_DIR)/proof.log || \
	  { echo "equiv-base-case: failed without 'NOT-EQUIVALENT'"; tail -n 5 $(EQUIV_BASE_CASE_DIR)/proof.log; exit 1; }
	@echo "equiv-base-case: failed as expected"

# Cases of the merge: a copy that takes its gate's enable through two
# inverters is merged, and one that takes another enable is refused
GATE_COPY_CASE = tests/cases/gate_copies.v
GATE_COPY_DIR  = build/checks/gate_copies

.PHONY: equiv-merge-cases
equiv-merge-cases:
	@mkdir -p $(GATE_COPY_DIR)
	@echo "equiv-merge-cases: a copy on its gate's enable"
	@python3 tools/merge_gate_copies.py $(GATE_COPY_CASE) $(GATE_COPY_DIR)/merged.v
	@! grep -q clone_1_u_gate_u_icg $(GATE_COPY_DIR)/merged.v || { echo "equiv-merge-cases: the copy is still there"; exit 1; }
	@grep -q 'r1 (.CLK(gclk),' $(GATE_COPY_DIR)/merged.v || { echo "equiv-merge-cases: r1 is not on the gate"; exit 1; }
	@echo "equiv-merge-cases: a copy on another enable, expecting 'pin ENA comes from'"
	@sed 's/(.A(en),/(.A(other),/' $(GATE_COPY_CASE) > $(GATE_COPY_DIR)/other_enable.v
	@if python3 tools/merge_gate_copies.py $(GATE_COPY_DIR)/other_enable.v $(GATE_COPY_DIR)/unused.v \
	  > $(GATE_COPY_DIR)/other_enable.log 2>&1; then echo "equiv-merge-cases: the merge took a bad input"; exit 1; fi
	@grep -q "pin ENA comes from" $(GATE_COPY_DIR)/other_enable.log || \
	  { echo "equiv-merge-cases: failed without 'pin ENA comes from'"; cat $(GATE_COPY_DIR)/other_enable.log; exit 1; }
	@echo "equiv-merge-cases: failed as expected"

checks-selftest: equiv-merge-cases
