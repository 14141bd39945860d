# ---------------------------------------------------------------------------
# config.mk  Flow settings of the rast_tile partition
# ---------------------------------------------------------------------------

TILE_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TILE_DIR)/../..)

export DESIGN_NAME     = rast_tile
export DESIGN_NICKNAME = rast_tile
export PLATFORM        = asap7
export FLOW_SCRIPTS    = $(PROJECT_DIR)/flow/scripts

# ===========================================================================
# Netlist and constraints
# ===========================================================================

# The netlist is synthesized before the flow starts and handed in as
# 1_2_yosys.v, so the flow's own synthesis step never runs.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/tile/rast_tile.sv
export SDC_FILE      = $(PROJECT_DIR)/constraints/rast_tile.sdc
export TILE_SDC      = $(SDC_FILE)

# ===========================================================================
# Libraries and corners
# ===========================================================================

# LVT gives flops, clock buffers and fill. SLVT is there for repair only.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The constraints drive every port from an RVT buffer.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Flops stay DFFHQN or SDFH, and no RVT cell is placed.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# ===========================================================================
# Floorplan
# ===========================================================================

# Buffers of the netlist are taken out here and built again by placement.
# Otherwise the flow sizes cells up against wire-load models at this step.
export REMOVE_ABC_BUFFERS = 1

# The routed cells and taps came to 7.9% over the scan netlist, and 8% of
# growth gives the 87.48 um die (81 steps) that holds them at 57.4%.
export PRE_FLOORPLAN_TCL  = $(TILE_DIR)/floorplan.tcl
export TILE_UTILIZATION   = 58
export TILE_GROWTH        = 8
export TILE_GRID          = 1.08
export TILE_MARGIN        = 1.08

export FOOTPRINT_TCL      = $(TILE_DIR)/pins.tcl
export TILE_PIN_TRACKS    = 3
export TILE_PIN_CORNER    = 1.0

export POST_FLOORPLAN_TCL = $(TILE_DIR)/scan_swap.tcl

# The top feeds each strap only every 20 um, where its M8 crosses. With
# 0.12 um straps every 5.4 um the drop at the pin corner was 1.7%, and
# these straps bring it under the tile's 0.5%.
export PDN_TCL            = $(TILE_DIR)/pdn.tcl
export TILE_STRAP_WIDTH   = 0.216
export TILE_STRAP_SPACING = 0.072
export TILE_STRAP_PITCH   = 2.7
export TILE_STRAP_OFFSET  = 1.35

# ===========================================================================
# Placement
# ===========================================================================

export PLACE_DENSITY         = 0.60
export DONT_BUFFER_PORTS     = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/scan_stitch.tcl
export TILE_PORT_BUFFER      = BUFx2_ASAP7_75t_L
export TILE_SCAN_CHAINS      = 16
export SCAN_MAX_LENGTH       = 250

# ===========================================================================
# Routing layers
# ===========================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Stages after placement have their own file, so that a change there
# reruns the flow from the clock tree on.
include $(TILE_DIR)/route.mk
