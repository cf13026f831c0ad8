# ==============================================================================
# eco_vt.tcl : threshold-voltage swaps on the routed database, no rerouting
# ==============================================================================

# A metal-free repair round on the routed database. The worst setup path
# is timed on the final extraction at both corners, and every LVT cell on
# it that has an SLVT twin of the same footprint is swapped to it, until
# the worst slack reaches the margin or the path has no LVT cell left. The
# driver of every pin over its slew limit is swapped alike, and so are the
# clock buffers above a hold miss's register, so that its clock comes
# earlier. Cells with slack to spare then go one threshold step higher to
# save leakage. The flavours share their layout except the threshold
# implant, so no wire, pin or placement changes and the router is not run.
# The round fails if any hold slack, the setup margin or a slew limit is
# missed.
#
# Runs in the flow's environment (make eco-vt) and writes 6_1_fill.odb of
# the flow variant in ECO_RESULTS_DIR, whose final report, extraction and
# GDS the flow then makes. JBC_ECO_SETUP_MARGIN_PS sets the setup margin
# of the repair, JBC_ECO_LEAKAGE_MARGIN_PS the one the leakage recovery keeps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set results $::env(RESULTS_DIR)
set margin  $::env(JBC_ECO_SETUP_MARGIN_PS)
file mkdir $::env(ECO_RESULTS_DIR)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
source $::env(JBC_SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_path {delay} {
  return [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
}

puts "Before the round:"
report_worst_slack -max
report_worst_slack -min

set swapped [dict create]
set rounds 0
while {$rounds < 500} {
  set path  [worst_path max]
  set slack [get_property $path slack]
  if {$slack >= $margin} {
    break
  }
  set changed 0
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst   [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    dict set swapped [$inst getName] [list $master $twin_name]
    incr changed
  }
  incr rounds
  puts [format "Round %d: worst setup %.2f ps at %s, %d cells swapped" $rounds $slack \
          [get_full_name [get_property $path endpoint]] $changed]
  if {$changed == 0} {
    break
  }
}

# Slew: the driver of every pin over its limit takes its SLVT twin, whose
# edges are faster on the same wire (run R5: three scan-out buffers drove
# the wire to their pins at up to 356.7 ps against 320 ps at SS)
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
foreach name [slew_violators] {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  }
  if {$pin eq ""} {
    continue
  }
  set inst   [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      dict set swapped [$inst getName] [list $master $twin_name]
      puts "Slew: $name, driver [$inst getName] to $twin_name"
    }
  }
}
set slew_left [llength [slew_violators]]

# Hold: the capture clock of a hold miss is made earlier by giving the
# clock buffers above its register, leaf first, their SLVT twins. A swap
# is kept only if the worst hold slack of the block rises and the setup
# margin still holds, since every register below the buffer moves (run R5:
# two array registers missed hold by up to 4.3 ps at FF, fed by the
# sequencer, whose branch is not below the array's delay buffers).
proc clock_buffers_above {inst} {
  set found {}
  set pin [$inst findITerm CLK]
  for {set step 0} {$step < 60 && $pin ne "NULL"} {incr step} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found $cell
      set pin [$cell findITerm A]
    } elseif {[string match ICG* $master]} {
      set pin [$cell findITerm CLK]
    } else {
      break
    }
  }
  return $found
}
set hold_margin 2.0
set tried [dict create]
for {set round 0} {$round < 100} {incr round} {
  set path [worst_path min]
  set hold [get_property $path slack]
  if {$hold >= $hold_margin} {
    break
  }
  set flop [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  set kept 0
  foreach buffer [clock_buffers_above $flop] {
    set master [[$buffer getMaster] getName]
    if {[dict exists $tried [$buffer getName]] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin_name]} {
      continue
    }
    dict set tried [$buffer getName] 1
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      continue
    }
    $buffer swapMaster $twin
    set new_hold  [get_property [worst_path min] slack]
    set new_setup [get_property [worst_path max] slack]
    if {$new_hold > $hold && $new_setup >= $margin} {
      dict set swapped [$buffer getName] [list $master $twin_name]
      puts [format "Hold: %s to %s, worst hold %.2f -> %.2f ps (setup %.2f ps)" \
              [$buffer getName] $twin_name $hold $new_hold $new_setup]
      set kept 1
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  if {!$kept} {
    puts [format "Hold: no clock buffer above %s raises the worst hold (%.2f ps)" [$flop getName] $hold]
    break
  }
}

# ------------------------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------------------------

# Cells with setup slack to spare take the twin one threshold step higher
# (SLVT to LVT, LVT to RVT), in rounds of falling slack. The power ratios
# are judged at SS 100 C, where an LVT cell leaks about seven times its RVT
# twin. After each round the swapped cells on every path below the setup
# margin, and the swapped drivers of slew misses, go back and are not tried
# again. Clock-tree cells, the cells swapped above and the scan-port line
# keep their flavour, because the tree and the port budgets were closed
# with them.
if {[[ord::get_db] findMaster INVx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
if {[get_lib_cells -quiet */INVx2_ASAP7_75t_R] eq ""} {
  puts "FAIL  eco_vt: no RVT Liberty is loaded (ASAP7_USE_VT must list RVT)"
  exit 1
}

# The kit's RVT library at FF describes the XOR and XNOR arcs other than
# its SS library does (STA-1111), so with both corners loaded this session
# may not time them at FF. Sign-off times each corner alone, and a slower
# twin only adds hold margin.
proc higher_twin {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    return $twin
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return $twin
  }
  return ""
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc leakage_mw {} {
  sta::redirect_string_begin
  report_power -corner slow
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq "Total"} {
      return [format %.4f [expr {[lindex $line 3] * 1e3}]]
    }
  }
  return "?"
}

# One step back, so that a cell taken from SLVT to RVT over two rounds
# keeps its LVT step
proc revert {name} {
  global recovered tried
  if {![dict exists $recovered $name]} {
    return
  }
  set masters [dict get $recovered $name]
  set inst [[[[ord::get_db] getChip] getBlock] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster [lindex $masters end-1]]
  if {[llength $masters] > 2} {
    dict set recovered $name [lrange $masters 0 end-1]
  } else {
    dict unset recovered $name
  }
  dict set tried $name 1
}

set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[dict exists $swapped $name] || [string match jbc_port_* $name] || [drives_clock $inst]
      || [get_pins -quiet -of_objects $cell] eq ""} {
    continue
  }
  if {[higher_twin [[$inst getMaster] getName]] ne ""} {
    lappend candidates $cell
  }
}
set hold_before [get_property [worst_path min] slack]
puts "Leakage: [llength $candidates] candidate cells, leakage [leakage_mw] mW at the slow corner"

# Setup keeps JBC_ECO_LEAKAGE_MARGIN_PS, or what it had if that was less,
# so that the recovery leaves the sign-off extraction some room
set leakage_margin [expr {min($::env(JBC_ECO_LEAKAGE_MARGIN_PS), [get_property [worst_path max] slack])}]
set leakage_margin [expr {max($leakage_margin, $margin)}]
set recovered [dict create]
set tried [dict create]
foreach threshold {300 200 140 100 70 50 35} {

  # Slacks first, swaps after, so that timing is updated once a round
  set chosen {}
  foreach cell $candidates {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $tried [$inst getName]]} {
      continue
    }
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst >= $threshold} {
      lappend chosen $inst
    }
  }

  set count 0
  foreach inst $chosen {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [higher_twin $master]]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    if {[dict exists $recovered $name]} {
      dict lappend recovered $name [$twin getName]
    } else {
      dict set recovered $name [list $master [$twin getName]]
    }
    incr count
  }

  set reverted 0
  for {set pass 0} {$pass < 50} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                 -slack_max [expr {$leakage_margin - 0.001}]]
    set names {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set name [[sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]] getName]
        if {[dict exists $recovered $name]} {
          dict set names $name 1
        }
      }
    }
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      }
      if {$pin ne ""} {
        set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        if {[dict exists $recovered $name]} {
          dict set names $name 1
        }
      }
    }
    if {[dict size $names] == 0} {
      break
    }
    foreach name [dict keys $names] {
      revert $name
      incr reverted
    }
  }
  puts [format "Leakage round at %d ps: %d cells up one step, %d back, setup %.2f ps, leakage %s mW" \
          $threshold $count $reverted [get_property [worst_path max] slack] [leakage_mw]]
}

# A flop's twin loads its clock pin a little differently, so hold is
# timed again and the swapped cells on a path below the hold that the
# round began with go back.
set hold_floor [expr {min($hold_before, $hold_margin)}]
for {set pass 0} {$pass < 50} {incr pass} {
  set path [worst_path min]
  if {[get_property $path slack] >= $hold_floor} {
    break
  }
  set names {}
  foreach point [get_property $path points] {
    set name [[sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]] getName]
    if {[dict exists $recovered $name]} {
      dict set names $name 1
    }
  }
  if {[dict size $names] == 0} {
    break
  }
  foreach name [dict keys $names] {
    revert $name
  }
}

set flavours [dict create]
dict for {name masters} $recovered {
  regexp {_ASAP7_75t_(\w+)$} [lindex $masters end] -> flavour
  dict incr flavours $flavour
}
puts "Leakage: [dict size $recovered] cells kept one step higher ($flavours)"

puts "After the round ([dict size $swapped] cells to SLVT):"
report_worst_slack -max
report_worst_slack -min
set listing [open $::env(REPORTS_DIR)/7_eco_vt_cells.txt w]
dict for {name masters} [dict merge $swapped $recovered] {
  puts $listing "$name [join $masters { -> }]"
}
close $listing

set setup [get_property [worst_path max] slack]
set hold  [get_property [worst_path min] slack]
set slew_left [llength [slew_violators]]
if {$setup < $margin || $hold < 0 || $slew_left > 0} {
  puts [format "FAIL  eco_vt: setup %.2f ps (margin %s), hold %.2f ps, %d pins over their slew limit" \
          $setup $margin $hold $slew_left]
  exit 1
}

write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
file copy -force $results/6_final.sdc $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
puts [format "pass  eco_vt: setup %.2f ps, hold %.2f ps, %d cells to SLVT, %d one step higher" $setup $hold \
        [dict size $swapped] [dict size $recovered]]
