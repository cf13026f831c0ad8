# ==============================================================================
# handoff_check.tcl : abstract LEF and one timing model read back
# ==============================================================================

# Runs in the flow's environment (make run) on the views in HANDOFF_DIR and
# the model HANDOFF_MODEL (jauja_bc_func_ss and the like). Prints one line per
# item and exits with 1 on any miss, or when a file cannot be read.

set out    $::env(HANDOFF_DIR)
set model  $::env(HANDOFF_MODEL)
set design $::env(DESIGN_NAME)
set failures 0

# Checks, output arcs and latencies agree within the larger of 1 ps and 1%,
# loads within 1%. The output arcs are measured at the pins when the model
# is made (scripts/handoff_model.tcl), so the wire from the last driver to
# the pin is in them and they get no wider tolerance.
set tolerance_ps  1.0
set tolerance_pct 1.0
set output_ps     1.0
set output_pct    1.0

proc report {pass kind name figure} {
  puts [format "%-5s %-12s %-16s %s" [expr {$pass ? "pass" : "FAIL"}] $kind $name $figure]
  if {!$pass} {
    incr ::failures
  }
}

proc near {value reference floor {percent 1.0}} {
  return [expr {abs($value - $reference) <= max($floor, abs($reference) * $percent / 100.0)}]
}

set files [list $out/$design.lef $out/$model.lib $out/$design.v $out/check/lef_reference.tcl $out/check/$model.ref]
foreach file $files {
  if {![file readable $file]} {
    puts "FAIL  missing $file"
    exit 1
  }
}

source $out/check/lef_reference.tcl
source $out/check/$model.ref
if {![info exists figures] || ![info exists period]} {
  puts "FAIL  $out/check/$model.ref holds no figures"
  exit 1
}

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
if {[catch {read_lef $out/$design.lef} message]} {
  puts "FAIL  $design.lef unreadable: $message"
  exit 1
}
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  puts "FAIL  no macro $design in $design.lef"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [format %.10g [expr {$value / double($::dbu)}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc same_box {box reference} {
  foreach value [box_microns $box] expected $reference {
    if {abs($value - $expected) > 0.0015} {
      return 0
    }
  }
  return 1
}

lassign $die die_left die_bottom die_right die_top
set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
report [expr {[$master getType] eq "BLOCK" && [lindex $size 0] == $die_right - $die_left
              && [lindex $size 1] == $die_top - $die_bottom}] outline $design \
  "[$master getType] [join $size { x }] um (database [expr {$die_right - $die_left}] x [expr {$die_top - $die_bottom}])"

# Signal pins on their database layer and place, and no others
set missing {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set pin_name [$mterm getName]
  if {![dict exists $pins $pin_name]} {
    lappend missing "$pin_name (not in the database)"
    continue
  }
  lassign [dict get $pins $pin_name] direction shapes
  set matched [expr {[string tolower [$mterm getIoType]] eq $direction}]
  foreach shape $shapes {
    set found 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq [lindex $shape 0] && [same_box $box [lrange $shape 1 4]]} {
          set found 1
        }
      }
    }
    set matched [expr {$matched && $found}]
  }
  if {!$matched} {
    lappend missing $pin_name
  }
}
report [expr {[llength $missing] == 0 && $signal_pins == [dict size $pins]}] pins signal \
  "$signal_pins in the LEF, [dict size $pins] in the database, [llength $missing] differ [lrange $missing 0 3]"

# Every M8 and M9 strap as a supply pin
foreach net_name {VDD VSS} sig_type {POWER GROUND} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    report 0 supply $net_name "no pin"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  foreach layer {M8 M9} {
    set layer_straps [dict get $straps $net_name $layer]
    set layer_boxes [lmap box $boxes {expr {[[$box getTechLayer] getName] eq $layer ? $box : [continue]}}]
    set matched [expr {[$mterm getSigType] eq $sig_type && [llength $layer_boxes] == [llength $layer_straps]}]
    foreach strap $layer_straps {
      set found [lmap box $layer_boxes {expr {[same_box $box $strap] ? 1 : [continue]}}]
      set matched [expr {$matched && [llength $found] == 1}]
    }
    report $matched supply "$net_name $layer" \
      "[llength $layer_boxes] straps in the LEF, [llength $layer_straps] in the database"
  }
}

# Obstructions over M1 to M6 whole, over M7 but the bands, none above
set obstructed [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructed [[$box getTechLayer] getName] $box
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  set whole 0
  if {[dict exists $obstructed $layer]} {
    foreach box [dict get $obstructed $layer] {
      set whole [expr {$whole || [same_box $box $die]}]
    }
  }
  report $whole obstruction $layer [expr {$whole ? "whole outline" : "not the whole outline"}]
}
set covered 0.0
set crossing 0
if {[dict exists $obstructed M7]} {
  foreach box [dict get $obstructed M7] {
    lassign [box_microns $box] left bottom right top
    if {$bottom <= $die_bottom && $top >= $die_top} {
      set covered [expr {$covered + $right - $left}]
    }
    foreach band $bands {
      if {$right > [lindex $band 0] + 0.0005 && $left < [lindex $band 1] - 0.0005} {
        incr crossing
      }
    }
  }
}
set open_width [expr {$die_right - $die_left - $covered}]
set band_width [tcl::mathop::+ {*}[lmap band $bands {expr {[lindex $band 1] - [lindex $band 0]}}]]
report [expr {$crossing == 0 && abs($open_width - $band_width) < 0.002}] obstruction M7 \
  [format "%.3f um open of the outline's width, bands %.3f um, %d obstructions in a band" \
     $open_width $band_width $crossing]
set above [lmap layer [dict keys $obstructed] {expr {$layer in {M1 M2 M3 M4 M5 M6 M7} ? [continue] : $layer}}]
report [expr {[llength $above] == 0}] obstruction other "[llength $above] layers [join $above { }]"

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

suppress_message STA 1212
set corner [expr {[string match *_ss $model] ? "SLOW" : "FAST"}]
foreach lib $::env(${corner}_LIB_FILES) {
  if {[string match *INVBUF_LVT* $lib]} {
    read_liberty $lib
  }
}
if {[catch {read_liberty $out/$model.lib} message]} {
  puts "FAIL  $model.lib unreadable: $message"
  exit 1
}

# Supplies and area, which OpenSTA does not report
set stream [open $out/$model.lib]
set text [read $stream]
close $stream
set supplies [expr {[regexp {pg_pin \(VDD\) \{\s*pg_type : primary_power;} $text]
                    && [regexp {pg_pin \(VSS\) \{\s*pg_type : primary_ground;} $text]
                    && ![regexp {pin\("(VDD|VSS)"\)} $text]}]
report $supplies supply liberty [expr {$supplies ? "VDD and VSS as supply pins" : "VDD or VSS not a supply pin"}]
set outline_area [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]
set area [expr {[regexp {\n    area : ([0-9.]+);} $text -> found] ? $found : 0}]
report [expr {abs($area - $outline_area) < 0.01}] area liberty [format "%.3f um2, outline %.3f um2" $area $outline_area]

# A top that holds the block alone, with its ports from the netlist
set stream [open $out/$design.v]
set header ""
while {[gets $stream line] >= 0 && ![regexp {^\s*(wire|assign|[A-Za-z]\w*_ASAP7|fakeram|endmodule)} $line]} {
  append header $line "\n"
}
close $stream
set declarations [regexp -all -inline {(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $header]
if {[llength $declarations] == 0} {
  puts "FAIL  no port declarations in $design.v"
  exit 1
}
set ports {}
set body ""
foreach {match direction range port_name} $declarations {
  lappend ports $port_name
  append body "  $direction $range$port_name;\n"
}
set wrapper $out/check/${model}_top.v
set stream [open $wrapper w]
puts $stream "module handoff_top ([join $ports {, }]);"
puts -nonewline $stream $body
puts $stream "  $design u_block ([join [lmap port_name $ports {format ".%s(%s)" $port_name $port_name}] {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $wrapper
if {[catch {link_design handoff_top} message]} {
  puts "FAIL  the model does not link: $message"
  exit 1
}

# Liberty pins against the LEF
set lef_pins [lsort [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  list [$mterm getName] [string tolower [$mterm getIoType]]
}]]
set lib_pins {}
set lib_ports [get_lib_pins $model/$design/*]
set names [lmap port $lib_ports {get_name $port}]
foreach port $lib_ports name $names {
  if {[lsearch -glob $names "$name\\\[*"] < 0 && [get_property $port direction] in {input output}} {
    lappend lib_pins [list $name [get_property $port direction]]
  }
}
set lib_pins [lsort $lib_pins]
set differ [concat [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}] \
              [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]]
report [expr {[llength $differ] == 0}] pins liberty \
  "[llength $lib_pins] in $model.lib, [llength $lef_pins] in the LEF, [llength $differ] differ [lrange $differ 0 3]"

# Constraints as for the reference, each port at zero from its clock port
# and no driver at any input. Clocks are propagated, since with ideal clocks
# OpenSTA moves the capture edge by the model's clock tree path.
dict for {clock_name clock_period} $period {
  create_clock -name $clock_name -period $clock_period [get_ports $clock_name]
}
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]

proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc rise_latency {clock args} {
  sta::redirect_string_begin
  set failed [catch {report_clock_latency -clocks [get_clocks $clock] -digits 3 {*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
    puts "FAIL  no clock latency of $clock: $message"
    exit 1
  }
  return [list $early $late]
}

proc arc {kind clock slack} {
  if {$slack eq "none"} {
    return none
  }
  set clock_period [dict get $::period $clock]
  return [expr {$kind eq "hold" ? -$slack : $clock_period - $slack}]
}

foreach figure $figures {
  lassign $figure kind port_name clock reference
  switch $kind {
    latency {
      lassign [rise_latency $clock -include_internal_latency] early late
      lassign $reference early_reference late_reference
      report [expr {[near $early $early_reference $tolerance_ps $tolerance_pct]
                    && [near $late $late_reference $tolerance_ps $tolerance_pct]}] \
        latency $port_name \
        [format "%.2f to %.2f ps, block %.2f to %.2f ps" $early $late $early_reference $late_reference]
      continue
    }
    capacitance {
      set value [get_property [get_lib_pins $model/$design/$port_name] capacitance]
      report [near $value $reference 0.01 $tolerance_pct] capacitance $port_name \
        [format "%.4f fF, block %.4f fF" $value $reference]
      continue
    }
    setup - hold {
      set_input_delay -clock $clock 0 [get_ports $port_name]
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      set slack [worst_slack $delay -from [get_ports $port_name] -to [get_clocks $clock]]
    }
    output {
      set_output_delay -clock $clock 0 [get_ports $port_name]
      set slack [worst_slack max -to [get_ports $port_name]]
    }
    default {
      puts "FAIL  unknown figure $figure in $model.ref"
      exit 1
    }
  }
  set value [arc $kind $clock $slack]
  set expected [arc $kind $clock $reference]
  if {$value eq "none" || $expected eq "none"} {
    report [expr {$value eq $expected}] $kind $port_name "model $value, block $expected ($clock)"
  } else {
    set pass [expr {$kind eq "output" ? [near $value $expected $output_ps $output_pct]
                                      : [near $value $expected $tolerance_ps $tolerance_pct]}]
    report $pass $kind $port_name \
      [format "%.2f ps, block %.2f ps (%s)" $value $expected $clock]
  }
}

if {$failures > 0} {
  puts "CHECK handoff $model: $failures items FAIL"
  exit 1
}
puts "CHECK handoff $model: every item passes"
