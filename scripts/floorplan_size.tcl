# ==============================================================================
# floorplan_size.tcl : die and core outline from the synthesized netlist
# ==============================================================================

# Standard cells plus macros fill 52% of the core. The die is 1.4 times as
# wide as high, with a 2.16 um margin around the core. The core height is a
# multiple of 2.16 um, which is whole 0.27 um rows and whole 0.048 um M4
# tracks, so that macros flush with the top edge keep their pins on track.

set utilization 0.52
set aspect      1.4
set margin      2.16
set row_step    2.16
set site_width  0.054

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# (W + 2m) = aspect (H + 2m) and W H = core area
set height [expr {(-(2 * $aspect - 2) * $margin
                   + sqrt(pow((2 * $aspect - 2) * $margin, 2) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set height [expr {round($height / $row_step) * $row_step}]
set width  [expr {$aspect * ($height + 2 * $margin) - 2 * $margin}]
set width  [expr {round($width / $site_width) * $site_width}]

puts [format "Cells %.1f um2, macros %.1f um2, utilization %.1f %%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "export DIE_AREA  = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
