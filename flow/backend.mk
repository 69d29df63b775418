# Clock tree, routing and finishing for ilb

BACKEND_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export BACKEND_FLOW_DIR = $(abspath $(BACKEND_DIR))

# Corners
# Repair sees the slow and the fast corner together. The SRAM has a typical
# view only, so both corners read that one. Each corner reads its own RVT
# buffer library for the port driving cell: the slow one at the fast corner
# hid hold misses at the inputs.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Margins, in the libraries' unit (ps)
# The flow's hold slack on extracted wires reads at most 1.7 ps over
# sign-off's at SS and 0.2 ps at FF, so hold is repaired to 2 ps, after the
# tree and after routing alike.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 2

# Clock tree
# flow/cts.tcl builds the tree before the stage's own call, which then only
# keeps it, and repairs timing against the port budgets. Every cell of the
# tree is SLVT, and the builder may copy clock gates to drive their
# registers without buffers below them. The SRAM lead is counted on early
# arrivals at the fast corner. An early branch is delayed by a buffer before
# routing when it lies the pad gap or more before the skew window.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BACKEND_DIR)/cts.tcl
export CTS_ARGS               = -keep_tree -apply_ndr none
export BACKEND_SDC_FILE       = $(SDC_FILE)
export CTS_CLOCK_BUFFERS      = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_PAIR_ROOT_BUFFER   = BUFx24_ASAP7_75t_SL
export CTS_PAIR_BRANCH_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_PAIR_SRAM_BUFFER   = BUFx8_ASAP7_75t_SL
export CTS_SRAM_LEAD_TARGET   = 65
export CTS_PAD_BUFFER         = BUFx4_ASAP7_75t_SL
export CTS_PAD_GAP            = 12
# Settings of the attempts for release 1.3 (run record "Clock tree attempts
# for release 1.3"); the release keeps the tree of 1.2. Clock gate copies are
# made by the builder (builder), not at all (none), or one to each group of
# registers within the span in um (spread). A pair's branch buffer stands in
# its channel (channel) or amid its loads (loads), behind a chain of delay
# stages. An empty skew limit leaves the builder its own. The SRAM driver
# stands at the SRAMs (srams) or beside the cell that drives its tap (tap).
export CTS_GATE_COPIES        = builder
export CTS_COPY_SPAN          = 60
export CTS_BRANCH_PLACE       = channel
export CTS_MAX_SKEW           =
export CTS_PAIR_DELAY_STAGES  = 0
export CTS_PAIR_DELAY_BUFFER  = BUFx2_ASAP7_75t_SL
export CTS_SRAM_DRIVER_PLACE  = srams
export SCAN_ENABLE_BUFFER     = BUFx12f_ASAP7_75t_L

# Routing
# M1 carries the cells' pins only, and M8 and M9 the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(BACKEND_DIR)/global_route_layers.tcl
# Clock nets whose spanning tree is this long or longer, in um, keep to
# these layers
export CLOCK_LONG_NET_LENGTH = 100
export CLOCK_LONG_NET_LAYERS = M6-M7
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/global_route_check.tcl

# After routing
# flow/route_repair.tcl evens out the clock tree to the skew target by cell
# size (late arrivals at the slow corner, which a tree of one flavour
# carries to the other corners), sizes up the drivers of data edges over
# 300 ps (20 ps under the library's limit), repairs hold below the floor, and
# recovers leakage down to the setup floor. The stock power recovery stays
# off. The target lies 2 ps under the plan's 30 ps, and no clock edge may pass the
# clock slew limit. The floor keeps the worst setup slack at SS above the
# 62.3 ps of release 1.2: at 40 ps, recovery took an input path to 47.8 ps.
export POST_DETAIL_ROUTE_TCL = $(BACKEND_DIR)/route_repair.tcl
export RECOVER_POWER         = 0
export CLOCK_SKEW_TARGET     = 28
export CLOCK_LEAF_SLEW_LIMIT = 60
export ROUTED_HOLD_FLOOR     = 2
export ROUTED_SLEW_LIMIT     = 300
export RECOVERY_SLACK_FLOOR  = 65
export RECOVERY_SLEW_LIMIT   = 200
export RECOVERY_SLVT_LIMIT   = 20

# Filler cells, without decaps
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# Final report
export PRE_FINAL_REPORT_TCL = $(BACKEND_DIR)/final_rc.tcl

# GDS
# The SRAM abstract has no layout, so the merge leaves it as an empty cell.
export GDS_ALLOW_EMPTY = fakeram.*
