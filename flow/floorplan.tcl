# ==============================================================================
# floorplan.tcl : scan flop swap and M7 reserved bands
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every plain flop becomes the scan flop of its drive and flavor (DFFHQN to
# SDFH, DFFLQN to SDFL). Both keep their output on QN with the same polarity,
# so the function is unchanged. The asynchronous reset flops of the reset
# synchronizers have no scan twin and stay.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> edge drive flavor]} {
    continue
  }
  set name      [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "Scan flops: $swapped swapped"

# New instances drop the exceptions that named the old ones, so the
# constraints are read again.
source $::env(JBC_SDC_FILE)

# ------------------------------------------------------------------------------
# M7 reserved bands
# ------------------------------------------------------------------------------

# Three vertical bands, each a ninth of the core width and centred on the
# sixths of it, keep a third of the M7 tracks free for top-level buses.
set core       [ord::get_db_core]
set die        [$block getDieArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set band_width [expr {int(round($core_width / 9.0))}]
set m7         [$tech findLayer M7]

foreach sixth {1 3 5} {
  set centre [expr {[$core xMin] + int(round($core_width * $sixth / 6.0))}]
  set left   [expr {$centre - $band_width / 2}]
  odb::dbObstruction_create $block $m7 $left [$die yMin] [expr {$left + $band_width}] [$die yMax]
}
puts "M7 bands: 3 of [expr {$band_width / double([$block getDbUnitsPerMicron])}] um"
