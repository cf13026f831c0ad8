# ==============================================================================
# jauja_bc.toml : sign-off configuration of the jauja_bc engine
# ==============================================================================

include = "signoff/jauja_bc.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/jauja_bc/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/jauja_bc/base/6_final.odb"
gds   = "build/flow/results/asap7/jauja_bc/base/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jauja_bc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jauja_bc_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
