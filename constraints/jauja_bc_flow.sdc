# ==============================================================================
# jauja_bc_flow.sdc : functional constraints as the flow reads them
# ==============================================================================

# The flow leaves scan_en free, so that shift paths through the clock gates
# are timed and get hold repair. Sign-off reads jauja_bc_func.sdc alone.
set ::scan_en_free 1
source $::env(JBC_FUNC_SDC)
