# ==============================================================================
# config.mk : ORFS settings for jauja_bc on ASAP7
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = jauja_bc
export DESIGN_NICKNAME = jauja_bc
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

export VERILOG_FILES          = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_DIR)/constraints/jauja_bc_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 938

# Read again after the scan swap and after the tree, when SDC_FILE is gone
export JBC_SDC_FILE = $(SDC_FILE)
export JBC_FUNC_SDC = $(PROJECT_DIR)/constraints/jauja_bc_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# DONT_USE_CELLS is set on the make command line (see the Makefile), since the
# platform overwrites it here.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline from the first synthesis (make floorplan-size)
export DIE_AREA  = 0 0 205.632 146.880
export CORE_AREA = 2.160 2.160 203.472 144.720

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export SCAN_MAX_LENGTH       = 500

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

