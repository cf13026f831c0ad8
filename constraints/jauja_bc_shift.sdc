# ==============================================================================
# jauja_bc_shift.sdc : scan shift mode constraints
# ==============================================================================

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram models have a typical view only, so their delays get twice the
# margin at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
# Output transition at the pins, into the 10 fF above: 320 ps, the largest
# input transition of the cell library at every corner, which a chip's cell
# at the pin must stay within. Without it neither the flow nor sign-off
# judged the pins: release 1.1's models gave scan_out[13] 703 ps at SS.
set_max_transition 320 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ------------------------------------------------------------------------------
# core_clk ports, scan chains 1 and up
# ------------------------------------------------------------------------------

# Chain 0 holds the cfg_clk registers, every other chain core_clk registers.
# scan_en reaches the cfg_clk registers too. Both clocks run at one rate in
# shift, so one launch clock covers it.
set core_inputs  [get_ports {patch_tvalid patch_tdata[*] patch_tlast call_ready scan_en}]
set core_outputs [get_ports {patch_tready call_valid call_data[*]}]
set scan_chains  [llength [get_ports {scan_in[*]}]]
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  lappend core_inputs  {*}[get_ports scan_in[$chain]]
  lappend core_outputs {*}[get_ports scan_out[$chain]]
}

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ------------------------------------------------------------------------------
# cfg_clk ports, scan chain 0
# ------------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[0]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[0]}]

set_input_delay  {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ------------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ------------------------------------------------------------------------------

set core_registers [all_registers -clock core_clk]
set cfg_registers  [all_registers -clock cfg_clk]

# The functional crossings stay in place while shifting. Every path from the
# registers of one clock into the other ends in a two-flop synchronizer or is
# sampled under a synchronized request, and no chain mixes the clocks.
set_max_delay -ignore_clock_latency 938 -from $core_registers -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 938 -from $cfg_registers  -to [get_clocks core_clk]
# The clocks have no phase relation, so these paths have no hold check.
set_false_path -hold -from $core_registers -to [get_clocks cfg_clk]
set_false_path -hold -from $cfg_registers  -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously at its reset synchronizer and released
# through it, so the pin has no clock. The bound keeps the assertion within
# one core clock of the synchronizer.
set_max_delay -ignore_clock_latency 938 -from [get_ports {core_rst_n cfg_rst_n}]
# Release is synchronized inside, so the pins have no hold relation.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
