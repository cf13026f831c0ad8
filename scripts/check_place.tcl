# ==============================================================================
# check_place.tcl : constraints, macros and supplies after placement
# ==============================================================================

# Reads the globally placed database of the flow's results (or CHECK_ODB)
# with the flow's libraries, prints one line per check with its figure and
# exits with 1 on any miss. Runs in the flow's environment (make run).

set results $::env(RESULTS_DIR)
set checked [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_3_place_gp.odb"}]
set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc report {name pass figure target} {
  puts [format "%-5s %-22s %s (target %s)" [expr {$pass ? "pass" : "FAIL"}] $name $figure $target]
  if {!$pass} {
    incr ::failures
  }
}

if {![file exists $checked]} {
  puts "FAIL  missing $checked"
  exit 1
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $checked
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# No unconstrained endpoint with the flow's own constraints
# ------------------------------------------------------------------------------

# The flow's SDC as the placement read it. Reset inputs have no input delay on
# purpose, so that check is left out.
read_sdc $results/2_floorplan.sdc
set report_file [file join $::env(REPORTS_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks -no_output_delay > $report_file
set stream [open $report_file]
set lines [lmap line [split [string trim [read $stream]] "\n"] {
  expr {[string trim $line] eq "" ? [continue] : $line}
}]
close $stream
report check_setup [expr {[llength $lines] == 0}] "[llength $lines] lines [lrange $lines 0 2]" "clean"

# ------------------------------------------------------------------------------
# Every object that the SDCs name exists
# ------------------------------------------------------------------------------

# The queries are wrapped so that an empty answer is recorded, then each
# mode's SDC is read, and the flow's own.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

set modes {}
foreach {mode sdc free} {func jauja_bc_func.sdc 0 flow jauja_bc_flow.sdc 1 shift jauja_bc_shift.sdc 0} {
  set ::scan_en_free $free
  set before [llength $::unmatched]
  if {[catch {source $project/constraints/$sdc} message]} {
    lappend ::unmatched "$mode: $message"
  }
  lappend modes "$mode [expr {[llength $::unmatched] - $before}]"
}
report sdc_matches [expr {[llength $::unmatched] == 0}] \
  "empty queries per mode {$modes} [lrange $::unmatched 0 2]" "none"

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
  rename ::$query {}
  rename ::sdc_$query ::$query
}

# ------------------------------------------------------------------------------
# Macros legal
# ------------------------------------------------------------------------------

set core [ord::get_db_core]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || $x % $grid || $y % $grid} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal [$inst getName]
    }
  }
}
report macros_legal [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros, illegal {[lsort -unique $illegal]}" "fixed, in the core, on grid, apart"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report supply_pins [expr {[llength $floating] == 0}] \
  "[llength $floating] supply pins on no net [lrange $floating 0 2]" 0

# Grid shapes, macros and taps (cells are not legal before detailed placement)
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  report supply_$net $connected [expr {$connected ? "connected" : $message}] "connected"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_place: [file tail $checked], $failures failed"
exit [expr {$failures > 0}]
