# ==============================================================================
# macros.tcl : SRAM placement in pairs along the core edges
# ==============================================================================

# Each pair faces a shared channel with its pin edges, so the west macro of a
# pair is mirrored (MY) and the east one upright (R0). The fakeram pins all
# sit on the left edge on M4.

set block [ord::get_db_block]
set core  [ord::get_db_core]
set dbu   [$block getDbUnitsPerMicron]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set channel     14.0

proc instances_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Find the banks
# ------------------------------------------------------------------------------

set history  [instances_of fakeram_256x128]
set features [instances_of fakeram_256x64 *feature*]
set params   [instances_of fakeram_256x64 *param*]
set weights  {}
foreach name [instances_of fakeram_256x64] {
  if {$name ni $features && $name ni $params} {
    lappend weights $name
  }
}

if {[llength $history] != 2 || [llength $features] != 2 || [llength $weights] != 1 || [llength $params] != 1} {
  error "expected 2 history, 2 feature, 1 weight and 1 parameter bank, found\
    [llength $history], [llength $features], [llength $weights] and [llength $params]"
}

# ------------------------------------------------------------------------------
# History pair: north-west corner, flush with the north and west edges
# ------------------------------------------------------------------------------

set history_west [lindex $history 0]
set history_east [lindex $history 1]
set history_y    [expr {$core_top - [macro_height $history_west]}]
set history_x    [expr {$core_left + [macro_width $history_west] + $channel}]

place_macro -macro_name $history_west -location [list $core_left $history_y] -orientation MY -exact
place_macro -macro_name $history_east -location [list $history_x $history_y] -orientation R0 -exact

# ------------------------------------------------------------------------------
# Feature pair: south edge, under the west end of the array
# ------------------------------------------------------------------------------

set feature_west   [lindex $features 0]
set feature_east   [lindex $features 1]
set feature_x      [expr {$history_x + [macro_width $history_east]}]
set feature_east_x [expr {$feature_x + [macro_width $feature_west] + $channel}]

place_macro -macro_name $feature_west -location [list $feature_x $core_bottom] -orientation MY -exact
place_macro -macro_name $feature_east -location [list $feature_east_x $core_bottom] -orientation R0 -exact

# ------------------------------------------------------------------------------
# Weight and parameter pair: south edge, back to back with the feature pair
# ------------------------------------------------------------------------------

set weight [lindex $weights 0]
set param  [lindex $params 0]
set weight_x [expr {$feature_east_x + [macro_width $feature_east]}]
set param_x  [expr {$weight_x + [macro_width $weight] + $channel}]

place_macro -macro_name $weight -location [list $weight_x $core_bottom] -orientation MY -exact
place_macro -macro_name $param  -location [list $param_x $core_bottom] -orientation R0 -exact

foreach name [concat $history $features $weights $params] {
  [$block findInst $name] setPlacementStatus FIRM
}
