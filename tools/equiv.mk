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
# runs in the real build folder with every input one folder below.
equiv: $$(EQCHECK_NETLIST) $$(EQCHECK_SYNTH)
	@mkdir -p $(EQCHECK_DIR)
	@work=$$(cd $(EQCHECK_DIR) && pwd -P) && \
	rm -rf $$work/ref $$work/net $$work/stages $$work/job.yaml $$work/eqcheck.json $$work/eqcheck.log && \
	mkdir -p $$work/ref $$work/net && \
	echo "eqcheck: reference from the RTL at WQ_DEPTH $(EQCHECK_DEPTH), without scan_out" && \
	$(GATESYN) ref --top ilb -G WQ_DEPTH=$(EQCHECK_DEPTH) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --remove-port scan_out --findings $$work/ref/findings.txt -o $$work/ref/ilb_ref.v $(EQCHECK_RTL) && \
	echo "eqcheck: copy of $(EQCHECK_NETLIST) without scan_out" && \
	python3 tools/remove_ports.py $(EQCHECK_NETLIST) $$work/net/ilb_placed.v --top ilb --port scan_out && \
	cp -r $(dir $(EQCHECK_SYNTH))stages $$work/stages && \
	sed -e "s|@LIBERTY@|$(EQCHECK_LIST)|" tools/equiv_job.yaml > $$work/job.yaml && \
	echo "eqcheck: proving in $$work" && \
	cd $$work && $(EQCHECK) --config job.yaml
