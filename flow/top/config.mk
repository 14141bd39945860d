# ---------------------------------------------------------------------------
# config.mk  Flow settings of the rast_top level
# ---------------------------------------------------------------------------

TOP_DIR     := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

export DESIGN_NAME     = rast_top
export DESIGN_NICKNAME = rast_top
export PLATFORM        = asap7
export FLOW_SCRIPTS    = $(PROJECT_DIR)/flow/scripts
export TOP_FLOW_DIR    = $(TOP_DIR)

# ===========================================================================
# Netlist and constraints
# ===========================================================================

# The netlist is synthesized before the flow starts, with the tile as a
# black box, and handed in as 1_2_yosys.v.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/top/rast_top.sv
export SDC_FILE      = $(PROJECT_DIR)/constraints/rast_top.sdc
export TOP_SDC       = $(SDC_FILE)

# ===========================================================================
# Tile abstract
# ===========================================================================

TILE_ABSTRACT ?= $(PROJECT_DIR)/build/tile/abstract
export TILE_LEF      = $(TILE_ABSTRACT)/rast_tile.lef
export ADDITIONAL_LEFS = $(TILE_LEF)

# The GDS merge takes the routed tile's own layout.
TILE_GDS ?= $(PROJECT_DIR)/build/tile/final/rast_tile.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# ===========================================================================
# Libraries and corners
# ===========================================================================

# LVT gives flops, clock buffers and fill. SLVT is there for repair only.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The constraints drive every port from an RVT buffer. Each corner reads the
# tile's own view of that corner.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                        $(TILE_ABSTRACT)/rast_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                        $(TILE_ABSTRACT)/rast_tile_fast.lib

# Flops stay DFFHQN or SDFH, and no RVT cell is placed.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# ===========================================================================
# Floorplan
# ===========================================================================

# The L outline, tile places, clone regions and pins are derived from the
# tile's LEF and the netlist's cell area by the floorplan generator.
export PRE_FLOORPLAN_TCL    = $(TOP_DIR)/floorplan.tcl
export TOP_FLOORPLAN_SCRIPT = $(PROJECT_DIR)/flow/floorplan/rast_floorplan.py
export TOP_CHANNEL          = 10.0
# The traverser's four-line engine, its span queue of 20 and the fourth
# triangle slot take the synthesized logic to 9,406 um2 (10,167 um2 with
# scan flops), which the frozen band holds at 59%; the floorplan fails when
# the logic needs more than this utilization
export TOP_BAND_UTILIZATION = 0.60
# Outline frozen at the RTL freeze: the band takes what the tiles leave of
# this width, and the floorplan fails if the logic no longer fits
export TOP_DIE_WIDTH        = 656.928
export TOP_SCAN_CHAINS      = 304
export TILE_SCAN_CHAINS     = 16

export FOOTPRINT_TCL      = $(TOP_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_swap.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Supply mesh on M8 and M9 over everything, with via stacks onto the tiles'
# M5 straps and onto the top's own M5 straps in the band, strip and channels
export PDN_TCL          = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL     = $(TOP_DIR)/bumps.tcl
export TOP_M5_PITCH     = 2.7
export TOP_STACK_ROWS   = 7
export TOP_M8_PITCH     = 20.0
export TOP_M8_WIDTH     = 1.6
export TOP_BUMP_PITCH   = 50.0
export TOP_BUMP_SIZE    = 16.0

# ===========================================================================
# Placement
# ===========================================================================

export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS     = 1
export PRE_GLOBAL_PLACE_TCL  = $(TOP_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_DIR)/dont_use.tcl
export CLONE_LOADS           = 4
export SCAN_MAX_LENGTH       = 250

# ===========================================================================
# Routing
# ===========================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Stages after placement have their own file, so that a change there
# reruns the flow from the clock tree on.
include $(TOP_DIR)/route.mk
