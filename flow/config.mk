# Flow settings for ilb

export DESIGN_NAME     = ilb
export DESIGN_NICKNAME = ilb
export PLATFORM        = asap7

# Project folders
FLOW_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Libraries and corner
# LVT is the primary flavor (flops, clock buffers, taps). SLVT is open to
# repair and is held to its share by the placement check.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# DFFHQx4 has no scan twin, so it stays out of every step. RVT buffers are
# read only for the port driving cells of the constraints. The platform
# assigns this variable after the design's settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R

# Synthesis
# The netlist and constraints come from the project's own synthesis step.
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/syn/ilb.v

# Floorplan
# L-shaped outline. Die and core are polygons in um, counter-clockwise from
# the origin. The notch (x 165.24 to 325.08, y 143.1 to 298.89) is left out.
# The left arm's height gives 48% utilization over the L from the placed area
# at RTL freeze.
export DIE_AREA  = 0 0  325.08 0  325.08 143.1  165.24 143.1  165.24 298.89  0 298.89
export CORE_AREA = 1.08 1.08  324.0 1.08  324.0 142.02  164.16 142.02  164.16 297.81  1.08 297.81
export PLACE_SITE = asap7sc7p5t
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# Taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL     = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export DONT_BUFFER_PORTS    = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl

# Spare cells
# A kit of spare gates with its own tie cell goes into every 30 um tile that
# holds logic, and more kits where the tile holds more: 2% of each unit's cell
# area, and 4% for the units at the block's ports, whose function follows the
# neighbouring blocks. Every spare is LVT, the flavour that most paths use.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_TILE_PITCH      = 30
export SPARE_TILE_MIN_LOGIC  = 5
export SPARE_SHARE           = 2
export SPARE_PORT_SHARE      = 4
export SPARE_PORT_UNITS      = u_dec_port u_det_port u_apb_regs
export SPARE_TIE_CELL        = TIELOx1_ASAP7_75t_L
export SPARE_KIT             = 2 INVx2_ASAP7_75t_L  1 BUFx2_ASAP7_75t_L   1 BUFx4_ASAP7_75t_L \
                               1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L \
                               1 NAND3x1_ASAP7_75t_L 1 NOR3x1_ASAP7_75t_L \
                               1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO21x2_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L \
                               1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L
