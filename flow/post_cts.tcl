# ==============================================================================
# post_cts.tcl : SRAM clocks on the register tree, repair
# ==============================================================================

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The net above the clock buffers and inverters of the tree
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the nearest leaf of their own tree
# ------------------------------------------------------------------------------

set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend leaves [[tree_root $clock_net] getName] [list $x $y [$clock_net getName]]
}

dict for {name root_name} $::sram_clock_nets {
  set inst      [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best_net  $root_name
  set best      Inf
  if {[dict exists $leaves $root_name]} {
    foreach leaf [dict get $leaves $root_name] {
      lassign $leaf x y net_name
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set best_net $net_name
      }
    }
  } else {
    puts "Warning: no register shares the clock of $name, which stays on $root_name"
  }
  $clock_pin connect [$block findNet $best_net]
  puts "SRAM $name clocked from $best_net"
}

# ------------------------------------------------------------------------------
# Port budgets from the built tree, then repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(JBC_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
