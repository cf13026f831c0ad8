# ==============================================================================
# jauja_bc_func.sdc : functional mode constraints
# ==============================================================================

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 938  [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]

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
# Test mode
# ------------------------------------------------------------------------------

# The flow's own SDC sets scan_en_free, so that shift paths through the clock
# gates are timed and repaired there. Sign-off holds scan_en low.
set scan_en_free [expr {[info exists ::scan_en_free] && $::scan_en_free}]

if {!$scan_en_free} {
  # Functional mode: scan muxes select D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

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
# core_clk: patch stream (west) and calls (east)
# ------------------------------------------------------------------------------

set core_inputs  [get_ports {patch_tvalid patch_tdata[*] patch_tlast call_ready}]
set core_outputs [get_ports {patch_tready call_valid call_data[*]}]

set_input_delay  {*}$core_outside -max 420 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 375 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# ------------------------------------------------------------------------------
# cfg_clk: register port (south)
# ------------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]

set_input_delay  {*}$cfg_outside -max 2500 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 2500 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ------------------------------------------------------------------------------
# Scan ports (south), timed as ports of their chain's clock
# ------------------------------------------------------------------------------

# Chain 0 holds the cfg_clk registers, every other chain core_clk registers.
set scan_cfg_inputs   [get_ports {scan_in[0]}]
set scan_cfg_outputs  [get_ports {scan_out[0]}]
set scan_core_inputs  [get_ports scan_en]
set scan_core_outputs {}
set scan_chains       [llength [get_ports {scan_in[*]}]]
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  lappend scan_core_inputs  {*}[get_ports scan_in[$chain]]
  lappend scan_core_outputs {*}[get_ports scan_out[$chain]]
}

set_input_delay  {*}$core_outside -max 420 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0   $scan_core_inputs
set_output_delay {*}$core_outside -max 375 $scan_core_outputs
set_output_delay {*}$core_outside -min 0   $scan_core_outputs

set_input_delay  {*}$cfg_outside  -max 420 $scan_cfg_inputs
set_input_delay  {*}$cfg_outside  -min 0   $scan_cfg_inputs
set_output_delay {*}$cfg_outside  -max 375 $scan_cfg_outputs
set_output_delay {*}$cfg_outside  -min 0   $scan_cfg_outputs

if {$scan_en_free} {
  # Flow only: scan_en switches at the shift rate, where sign-off times its
  # setup, so here only its hold paths are repaired.
  set_false_path -setup -from [get_ports scan_en]
  # Flow only: its core_clk launch has no hold relation to cfg_clk registers.
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# ------------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ------------------------------------------------------------------------------

set core_registers [all_registers -clock core_clk]
set cfg_registers  [all_registers -clock cfg_clk]

# The clocks are asynchronous and every path from the registers of one into
# the other ends in a two-flop synchronizer or is sampled under a synchronized
# request, clock gate enables included. The bound keeps the data no older than
# one core clock at the synchronizer.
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
