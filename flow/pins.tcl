# ==============================================================================
# pins.tcl : port placement on the die edges
# ==============================================================================

# West and east pins are on M4, south pins on M5. West pins stay below the
# history pair and south pins clear of the south macros, so that every pin
# is reached from standard-cell area.

set block [ord::get_db_block]
set core  [ord::get_db_core]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set die_left    [expr {[$die xMin] / double($dbu)}]
set die_bottom  [expr {[$die yMin] / double($dbu)}]
set die_right   [expr {[$die xMax] / double($dbu)}]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set clearance   2.0

# Spread pins evenly over the middle of a vertical or horizontal die edge
# segment, at most pitch apart
proc spread_pins {names layer edge position low high pitch} {
  set count [llength $names]
  set pitch [expr {min($pitch, ($high - $low) / double($count))}]
  set start [expr {($low + $high - $pitch * ($count - 1)) / 2.0}]
  foreach name $names {
    if {$edge eq "vertical"} {
      set location [list $position $start]
    } else {
      set location [list $start $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Extent of the macros along each edge
set north_macro_bottom $core_top
set south_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] >= [$core yMax]} {
    set north_macro_bottom [expr {min($north_macro_bottom, [$box yMin] / double($dbu))}]
  }
  if {[$box yMin] <= [$core yMin]} {
    lappend south_macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set south_macros [lsort -real -index 0 $south_macros]
set south_macro_left  [lindex $south_macros 0 0]
set south_macro_right [lindex $south_macros end 1]

# ------------------------------------------------------------------------------
# West: core clock, core reset and patch stream, below the history pair
# ------------------------------------------------------------------------------

set west_pins [port_names core_clk core_rst_n patch_tvalid patch_tready patch_tlast patch_tdata*]
spread_pins $west_pins M4 vertical $die_left [expr {$core_bottom + $clearance}] \
  [expr {$north_macro_bottom - $clearance}] 0.576

# ------------------------------------------------------------------------------
# East: calls, centred
# ------------------------------------------------------------------------------

set east_pins [port_names call_valid call_ready call_data*]
set east_middle [expr {($core_bottom + $core_top) / 2.0}]
spread_pins $east_pins M4 vertical $die_right [expr {$east_middle - 20.0}] [expr {$east_middle + 20.0}] 0.576

# ------------------------------------------------------------------------------
# South: scan west of the south macros, register port east of them
# ------------------------------------------------------------------------------

set scan_pins [port_names scan_en scan_in* scan_out*]
spread_pins $scan_pins M5 horizontal $die_bottom [expr {$core_left + $clearance}] \
  [expr {$south_macro_left - $clearance}] 0.576

set cfg_pins [port_names cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*]
spread_pins $cfg_pins M5 horizontal $die_bottom [expr {$south_macro_right + $clearance}] \
  [expr {$core_right - $clearance}] 0.576

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getBPins] eq ""} {
    error "port [$bterm getName] has no place"
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
