# ==============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ==============================================================================

# M6 and M8 both run west to east, so they are joined through M7 straps. The
# M7 straps stay in the three gaps between the reserved M7 bands and the two
# margins outside them, found from the band obstructions of the floorplan.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.2   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.2   -pitch 10.8 -offset 2.0

# M7 straps between the bands
set block       [ord::get_db_block]
set core        [ord::get_db_core]
set dbu         [$block getDbUnitsPerMicron]
set m7_pitch    5.4
set m7_margin   0.6
set gap_left    [$core xMin]
set band_edges  {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend band_edges [list [$box xMin] [$box xMax]]
  }
}
lappend band_edges [list [$core xMax] [$core xMax]]

foreach band [lsort -integer -index 0 $band_edges] {
  set gap_right [lindex $band 0]
  set gap_width [expr {($gap_right - $gap_left) / double($dbu) - 2 * $m7_margin}]
  set straps    [expr {int(floor($gap_width / $m7_pitch))}]
  set offset    [expr {($gap_left - [$core xMin]) / double($dbu) + $m7_margin \
                       + ($gap_width - $m7_pitch * $straps) / 2.0}]
  if {$straps > 0} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
      -offset $offset -number_of_straps $straps -snap_to_grid
  }
  set gap_left [lindex $band 1]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The fakeram supply pins are M4 bars across the whole macro. M5 straps over
# each macro cross them and meet the core M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
