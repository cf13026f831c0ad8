# ==============================================================================
# jauja_bc.limits.toml : specification limits of the jauja_bc engine
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[timing]
max_delay_ns = 0.938

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["patch_*", "call_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports outside shift are timed as core-clock ports
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power, and the static drop at that power, at the slow corner of the targets
[power]
corner                   = "SS"
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram_256x128 = 5.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Core clocks per 32 calls in the sustained workload (48 clocks a call)
[[goal]]
figure = "bench_batch_clocks"
max    = 1536

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Die 205.632 x 146.880 um (1.4:1, long side west to east)
[[goal]]
figure = "die_area_um2"
min    = 30203.0
max    = 30203.5
