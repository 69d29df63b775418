# Tool commands and options

# Synthesis
SYNTH_CMD      ?= gatesyn
SYN_SCRIPT     := tools/synth.tcl
SYN_THREADS    ?= 8
# Lines of the synthesis log that give cells, slack and the latest path
SYN_SUMMARY    := FLOW-04[0-6]

# Place and route, run by the flow as its OpenROAD
PNR_CMD        ?= /usr/local/bin/laypnr
NUM_CORES      ?= 8
# The layout's stages and ECO rounds run on a thread count of their own, so
# that a layout repeats exactly whatever NUM_CORES a check is given
FLOW_THREADS   := 8
# The router's settings for timing that stands in for sign-off's, and for
# estimates made from the extraction rules
PNR_TIMING_TCL     := $(abspath tools/pnr_timing.tcl)
ESTIMATE_RULES_TCL := $(abspath tools/estimate_rules.tcl)

# Pictures, parasitic extraction and other open steps
OPENROAD       ?= openroad

# The flow times with the router and extracts as sign-off does
FLOW_TOOL_VARS  = OPENROAD_EXE=$(PNR_CMD) NUM_CORES=$(FLOW_THREADS) PNR_TIMING_TCL=$(PNR_TIMING_TCL) \
                  ESTIMATE_RULES_TCL=$(ESTIMATE_RULES_TCL) EXTRACT_EXE=$(OPENROAD)
# What a stage's stamp records of the tools: their names, the thread count
# and the content of their settings, with no path of the checkout
FLOW_TOOL_STAMP = router=$(notdir $(PNR_CMD)) threads=$(FLOW_THREADS) extraction=$(notdir $(OPENROAD))
FLOW_TOOL_FILES = tools/pnr_timing.tcl tools/estimate_rules.tcl

# Simulation, in four states: sources, then options and plusargs
SIM_TOOL       ?= poppy
SIM_CMD        ?= $(SIM_TOOL) sim --threads 1 --timescale 1ns/1ps --cache build/tb/sim-cache
# Simulation of a file list with a top, into a log, without cell timing:
# $(call CHECK_SIM,list,top,log)
CHECK_SIM_THREADS ?= 4
CHECK_SIM       = $(SIM_TOOL) sim -nospecify --threads $(CHECK_SIM_THREADS) -f $(1) --top $(2) > $(3) 2>&1

# Synthesis of a small test case of the checks to the slow-corner cells:
# $(call CHECK_SYNTH,top,source,netlist); its log goes beside the netlist
CHECK_SYNTH     = $(SYNTH_CMD) --top $(1) $(addprefix --lib ,$(SYN_LIBS)) --threads 2 --same-polarity \
  -o $(3) $(2) > $(3).log 2>&1

# Equivalence
EQUIV_CMD      ?= eqcheck

# Proof of revision B against its base
include tools/change_proof.mk
