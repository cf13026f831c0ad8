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

# Cells spread over the core, with a site of padding on each side for pin
# access on M2 (run R1: the cells sat at 0.62 with part of the core empty,
# and most of the router's work was on M2 and M3 next to cell pins)
export PLACE_DENSITY                      = 0.58
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export SCAN_MAX_LENGTH       = 500
# Longest stretch of wire from a chain's last flop to its scan_out pin
# between two of the port's buffers (flow/port_buffers.tcl): a BUFx4 and its
# 80 um of M2 to M5 wire switch well within the 320 ps output limit at SS
# (trial T3: slowest scan_out pin 69.3 ps at SS at global route and routed)
export JBC_SCAN_OUT_STRETCH_UM = 80

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder takes its first buffer for the latency-balancing delay
# buffers as well, which all run at every clock: R1 built 216 BUFx12 (1.52 mW
# at quarter load). BUFx8 at the root, no sink clustering and no dummy loads
# (trial G: 166 BUFx8 delay buffers, clock power 8.1 mW against 11.8 mW).
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
export CTS_ARGS               = -buf_list {$(CTS_BUF_LIST)} -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Port registers further than this from the mean clock arrival are moved
# after the tree (flow/port_clocks.tcl); sign-off allows 30 ps or 5% of the
# period, and the margin is for the routed clock wires.
export JBC_PORT_SKEW_PS = 25
# Buffers (BUFx4) below the array's clock gate (flow/post_cts.tcl). A probe
# on run R3's global-routed database, placement parasitics at SS: the worst
# weight-register path into the array -4.8 ps with none, +5.5 ps with one,
# +28.3 ps with two; the array's own launches kept more than 30 ps; hold into
# the array fell to -10.5 ps with two, before repair.
export JBC_ARRAY_CLOCK_DELAY = 2
# Clock pins slower than this at the slow corner get a local buffer after the
# tree (flow/clock_slew.tcl): sign-off allows 60 ps at the typical corner,
# about 71 ps at the slow one (R1: slow 1.19 times typical).
export JBC_CLOCK_SLEW_PS = 65

# Slew and capacitance repaired with 10% to spare (R1: nine pins at up to
# 329.5 ps against 320 ps after routing)
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

