# ==============================================================================
# handoff_model.tcl : Liberty timing model of the block, one mode and corner
# ==============================================================================

# Runs in the flow's environment (make run) with HANDOFF_ODB, HANDOFF_DIR,
# HANDOFF_MODE (func or shift) and HANDOFF_CORNER (slow or fast).

set checked $::env(HANDOFF_ODB)
set out     $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set design  $::env(DESIGN_NAME)
set stem    [file rootname [file tail $checked]]
set project [file normalize [file join [file dirname [info script]] ..]]
set tag     [dict get {slow ss fast ff} $corner]
set name    ${design}_${mode}_$tag
set spef    $out/$design.spef

if {![file exists $checked]} {
  puts "FAIL  missing $checked"
  exit 1
}
if {![regexp {^([0-9])_} $stem -> stage]} {
  puts "FAIL  $stem.odb is not named by its flow stage"
  exit 1
}
if {$stage >= 5 && ![file exists $spef]} {
  puts "FAIL  missing $spef, which a database from stage 5 on is timed with"
  exit 1
}
file mkdir $out/check

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $checked
source $::env(LAYER_PARASITICS_FILE)

# Port budgets count from the built tree once there is one
if {$stage >= 4} {
  set ::clock_tree_built 1
}

# The model is timed from ideal edges at its pins. The SDC's BUFx2 driving
# cells would put their delay into every arc and clock tree path (about 72 ps
# at core_clk at SS), which the chip's own drivers then add again. They are
# kept aside while the SDC is read, and written back into its SDC view only.
set drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::drivers $args
}
source $project/constraints/jauja_bc_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {[llength $drivers] == 0} {
  puts "FAIL  jauja_bc_$mode.sdc sets no driving cell"
  exit 1
}

if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The port loads are taken into the parasitics when these are read, so they
# are read again whenever the loads change.
proc read_parasitics {} {
  if {$::stage >= 5} {
    read_spef $::spef
    return "extracted ([file tail $::spef])"
  }
  estimate_parasitics -placement
  return "placement estimate"
}
set parasitics [read_parasitics]

if {$corner eq "slow"} {
  set sdc_view $out/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc_view
  set stream [open $sdc_view a]
  puts $stream "# Driving cells of jauja_bc_$mode.sdc, kept out of the timing models"
  foreach call $drivers {
    set names [lmap port [lindex $call end] {get_full_name $port}]
    puts $stream "set_driving_cell [lrange $call 0 end-1] \[get_ports [list $names]\]"
  }
  close $stream
}

# ------------------------------------------------------------------------------
# Reference figures at the ports
# ------------------------------------------------------------------------------

# These are taken under the model's own conditions. The model is made
# without derates and port delays, so both go here too, and every port is
# timed from its clock port at zero. The check times the model alike.
set ports [dict get {
  func {
    input  {patch_tvalid core_clk patch_tdata[0] core_clk call_ready core_clk
            cfg_req cfg_clk cfg_wdata[0] cfg_clk}
    output {patch_tready core_clk call_valid core_clk call_data[0] core_clk
            cfg_ack cfg_clk cfg_rdata[0] cfg_clk}
  }
  shift {
    input  {scan_en core_clk scan_in[1] core_clk scan_in[0] cfg_clk patch_tvalid core_clk}
    output {scan_out[1] core_clk scan_out[0] cfg_clk call_valid core_clk}
  }
} $mode]

proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Insertion delay of each clock, rising edge, as the model's clock tree paths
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

set figures {}
foreach clock {core_clk cfg_clk} {
  sta::redirect_string_begin
  set failed [catch {report_net -digits 4 [[[[ord::get_db_block] findBTerm $clock] getNet] getName]} message]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp {Total capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> load]} {
    puts "FAIL  no total capacitance for the net of $clock: $message"
    exit 1
  }
  lappend figures [list capacitance $clock $clock [format %.4f $load]]
}

unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Mean register arrival, from which the port budgets count, and the port
# registers about it, without derates like the rest
set arrivals {}
foreach clock {core_clk cfg_clk} {
  if {[catch {mean_clock_arrival $clock} mean]} {
    puts "FAIL  no mean clock arrival of $clock: $mean"
    exit 1
  }
  lappend arrivals $clock [format %.1f $mean]
}

# Port registers, the first behind each data input and the last before each
# output, by the arrival of their clock about the mean
proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

set port_pins [dict create]
foreach port [get_ports -filter "direction==input"] {
  if {[get_full_name $port] in {core_clk cfg_clk core_rst_n cfg_rst_n}} {
    continue
  }
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne ""} {
      dict set port_pins [get_full_name $pin] $pin
    }
  }
}
foreach port [all_outputs] {
  foreach path [find_timing_paths -to $port -path_delay max] {
    set pin [clock_pin_of [get_property $path startpoint]]
    if {$pin ne ""} {
      dict set port_pins [get_full_name $pin] $pin
    }
  }
}

# Flops only, since SRAM clock pins and clock-gate enables end port paths too
set port_registers {}
foreach {clock mean} $arrivals {
  set offsets {}
  dict for {pin_name pin} $port_pins {
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^S?DFF|^SDF} $cell] && [get_full_name [get_property $pin clocks]] eq $clock} {
      lappend offsets [list [expr {[get_property $pin arrival_max_rise] - $mean}] $pin_name]
    }
  }
  if {[llength $offsets] == 0} {
    puts "FAIL  no port registers on $clock"
    exit 1
  }
  set offsets [lsort -real -index 0 $offsets]
  lappend port_registers $clock [list [llength $offsets] [format %.1f [lindex $offsets 0 0]] \
                                   [format %.1f [lindex $offsets end 0]] [lindex $offsets 0 1] [lindex $offsets end 1]]
}

foreach {port clock} [dict get $ports input] {
  unset_input_delay [get_ports $port]
  set_input_delay -clock $clock 0 [get_ports $port]
  lappend figures [list setup $port $clock [worst_slack max -from [get_ports $port] -to [get_clocks $clock]]]
  lappend figures [list hold $port $clock [worst_slack min -from [get_ports $port] -to [get_clocks $clock]]]
}
foreach {port clock} [dict get $ports output] {
  unset_output_delay [get_ports $port]
  set_output_delay -clock $clock 0 [get_ports $port]
  lappend figures [list output $port $clock [worst_slack max -to [get_ports $port]]]
}

# Before the tree the model still gives the unbuffered clock nets as its
# clock tree paths, so they are measured propagated here too.
set_propagated_clock [all_clocks]
foreach clock {core_clk cfg_clk} {
  lappend figures [list latency $clock $clock [rise_latency $clock]]
}
if {$stage < 4} {
  unset_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

# The model sets its own output loads aside, so they must not stay in the
# parasitics either. Without this step every output arc counts its 10 fF twice.
set_load 0 [all_outputs]
read_parasitics

set raw $out/check/$name.raw.lib
write_timing_model -library_name $name -cell_name $design $raw

set conditions [dict get {slow "SS 0.63 V 100 C" fast "FF 0.77 V 0 C"} $corner]
set stream [open $raw]
set text [read $stream]
close $stream

# ------------------------------------------------------------------------------
# Output arcs measured at the pins
# ------------------------------------------------------------------------------

# write_timing_model times each output arc at the pin's last driver, with the
# pin's net as one lumped load (given as the pin's capacitance, which a
# reader adds to the external load) and without the wire's resistance. A
# long wire from that driver to the pin is then too slow at the driver and
# missing after it: on the scan-out wires of run R5 the model was 8.6 ps (SS)
# and 13.9 ps (FF) short of the block, and its transition was the driver's.
# Each output table (clock-to-output delay and transition at the pin) is
# therefore measured again here at each load of its index, taken as the
# external load, and the output pins get no capacitance of their own. Loads
# enter the parasitics when these are read, so they are read once a load.
proc table_values {port clock timing_type table} {
  if {$timing_type ne "rising_edge"} {
    puts "FAIL  output arc of $port from $clock is $timing_type, which is not measured"
    exit 1
  }
  set to [expr {[string match *rise* $table] ? "-rise_to" : "-fall_to"}]
  set paths [find_timing_paths -path_delay max -rise_from [get_clocks $clock] $to [get_ports $port]]
  if {[llength $paths] == 0} {
    puts "FAIL  no path from $clock to $port for its $table table"
    exit 1
  }
  if {[string match cell_* $table]} {
    set point [lindex [get_property [lindex $paths 0] points] end]
    if {[get_full_name [get_property $point pin]] ne $port} {
      puts "FAIL  the path from $clock to $port does not end at the pin"
      exit 1
    }
    return [get_property $point arrival]
  }
  return [get_property [get_ports $port] [expr {$to eq "-rise_to" ? "slew_max_rise" : "slew_max_fall"}]]
}

set lines [split $text "\n"]
set requests {}
set port ""
set direction ""
set table ""
foreach line $lines number [lsearch -all $lines *] {
  if {[regexp {^\s*bus\(} $line]} {
    set port ""
    set direction ""
  } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> found]} {
    set port $found
    set direction ""
    set clock ""
    set table ""
  } elseif {[regexp {^\s*direction : (\w+);$} $line -> found] && $port ne ""} {
    set direction $found
  } elseif {[regexp {^(\s*)capacitance : [0-9.]+;$} $line -> indent] && $direction eq "output"} {
    lset lines $number "${indent}capacitance : 0.0000;"
    set pin_load($port) 0
  } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> found]} {
    set clock $found
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> found]} {
    set timing_type $found
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{$} $line -> found]} {
    set table $found
  } elseif {[regexp {^\s*index_2} $line] && $direction eq "output" && $table ne ""} {
    puts "FAIL  $name.raw.lib: the $table table of $port has a second index"
    exit 1
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> found] && $direction eq "output" && $table ne ""} {
    set index [lmap value [split $found ,] {string trim $value}]
  } elseif {[regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent found] && $direction eq "output" && $table ne ""} {
    if {$clock eq "" || ![info exists pin_load($port)] || [llength $index] != [llength [split $found ,]]} {
      puts "FAIL  $name.raw.lib: the $table table of $port has no clock, pin capacitance or matching index"
      exit 1
    }
    lappend requests [list $number $indent $port $clock $timing_type $table $index [split $found ,]]
    set table ""
  }
}
if {[llength $requests] == 0} {
  puts "FAIL  $name.raw.lib holds no output tables"
  exit 1
}

set loads [lsort -real -unique [concat {*}[lmap request $requests {lindex $request 6}]]]
set measured [dict create]
foreach total $loads {
  foreach output [all_outputs] {
    set port_name [get_full_name $output]
    if {[info exists pin_load($port_name)]} {
      set_load $total $output
    }
  }
  read_parasitics
  foreach request $requests {
    lassign $request number indent port_name clock timing_type table index
    if {$total in $index} {
      dict set measured [list $number $total] [table_values $port_name $clock $timing_type $table]
    }
  }
}
set_load 0 [all_outputs]
read_parasitics

foreach request $requests {
  lassign $request number indent port_name clock timing_type table index
  set fresh [lmap total $index {dict get $measured [list $number $total]}]
  lset lines $number "${indent}values(\"[join [lmap value $fresh {format %.5f $value}] ,]\");"
}
set text [join $lines "\n"]
puts "MODEL [llength $requests] output tables measured at the pins at [llength $loads] loads"

# write_timing_model gives the supplies as plain inputs and the cells' area.
# They become supply pins at the library's voltage, and the area that of the
# outline, as for any hard macro.
set die  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]
set edits 0
incr edits [regsub {(\n  nom_voltage\s*:\s*([0-9.]+);)} $text \
              "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0);" text]
incr edits [regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $area;\n" text]
foreach supply {VDD VSS} kind {primary_power primary_ground} {
  set plain      "\n    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}"
  set supply_pin "\n    pg_pin ($supply) {\n      pg_type : $kind;\n      voltage_name : \"$supply\";\n    }"
  incr edits [regsub $plain $text $supply_pin text]
}
if {$edits != 4} {
  puts "FAIL  $name.raw.lib no longer has the form that is edited ($edits of 4 edits)"
  exit 1
}
set stream [open $out/$name.lib w]
puts $stream "/* Generated by scripts/handoff_model.tcl from $stem.odb, mode $mode, $conditions, */"
puts $stream "/* parasitics $parasitics, no derates. */"
puts -nonewline $stream $text
close $stream

set stream [open $out/check/$name.ref w]
puts $stream "# Generated by scripts/handoff_model.tcl from $stem.odb, parasitics $parasitics"
puts $stream [list set period [dict create {*}[concat {*}[lmap clock [get_clocks *] {
  list [get_full_name $clock] [get_property $clock period]
}]]]]
puts $stream [list set figures $figures]
puts $stream [list set arrivals $arrivals]
puts $stream [list set port_registers $port_registers]
close $stream

foreach figure $figures {
  puts [format "REF   %-12s %-14s %-9s %s" {*}$figure]
}
foreach {clock mean} $arrivals {
  puts [format "REF   %-12s %-14s %-9s %s" arrival $clock $clock $mean]
}
foreach {clock spread} $port_registers {
  puts [format "REF   %-12s %-14s %-9s %s registers, %s to %s about the mean (%s, %s)" ports $clock $clock {*}$spread]
}
puts "MODEL $name.lib from $stem.odb, $conditions, parasitics $parasitics"
