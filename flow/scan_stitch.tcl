# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ==============================================================================

# Chain 0 takes the cfg_clk registers, chains 1 and up share the core_clk
# registers in equal parts. Registers are ordered by gated clock net, and
# along serpentine columns within each net and between nets. A
# synchronizer's first stage is followed by its own second stage, and no
# chain ends on a first stage.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set max_length $::env(SCAN_MAX_LENGTH)
set column     [expr {20 * $dbu}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set from [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $from]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The register that drives a data pin, through buffers and inverters
proc source_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Registers that a net reaches through buffers and inverters
proc load_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[load_registers [[$inst findITerm Y] getNet]]
    }
  }
  return [lsort -unique $found]
}

# Where a chain joins its scan ports, inside the port buffers if present
proc scan_in_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc scan_out_pin {bterm} {
  set driver [net_driver [$bterm getNet]]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

set domain [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    error "falling-edge scan flop [$inst getName] has no place in the chains"
  }
  if {[string match SDFH* $master]} {
    dict set domain [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
  }
}

# First stages of synchronizers, each paired with the stage it feeds
set first_stages {}
set second_stage [dict create]
dict for {name root} $domain {
  set inst [$block findInst $name]
  set source [source_register [$inst findITerm D]]
  if {$source eq "NULL" || ![dict exists $domain [$source getName]]
      || [dict get $domain [$source getName]] eq $root} {
    continue
  }
  lappend first_stages $name
  set loads {}
  foreach load [load_registers [[$inst findITerm QN] getNet]] {
    if {[dict exists $domain $load]} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 1} {
    dict set second_stage $name [lindex $loads 0]
  }
}
set paired [dict values $second_stage]

# ------------------------------------------------------------------------------
# Order of the units of each domain
# ------------------------------------------------------------------------------

# Items {x y item} along serpentine columns
proc serpentine {items column} {
  set keyed {}
  foreach entry $items {
    lassign $entry x y item
    set band [expr {int($x) / $column}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Flops on one gated clock net stay together, so that neighbours in a chain
# mostly share a branch of the tree and its skew.
set groups [dict create]
dict for {name root} $domain {
  if {$name in $paired} {
    continue
  }
  set unit [list $name]
  if {[dict exists $second_stage $name]} {
    lappend unit [dict get $second_stage $name]
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set gate [[[$inst findITerm CLK] getNet] getName]
  dict lappend groups [list $root $gate] [list $x $y $unit]
}

set orders [dict create]
foreach root [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  set centres {}
  dict for {key items} $groups {
    if {[lindex $key 0] eq $root} {
      set x [tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]]
      set y [tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]]
      lappend centres [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}] $key]
    }
  }
  set order {}
  foreach key [serpentine $centres $column] {
    foreach unit [serpentine [dict get $groups $key] $column] {
      lappend order {*}$unit
    }
  }
  dict set orders $root $order
}

set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  incr chain_count
}

foreach root [dict keys $orders] {
  if {$root ni {core_clk cfg_clk}} {
    error "scan flops clocked from '$root'"
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set chains [list [dict get $orders cfg_clk]]
set core_order  [dict get $orders core_clk]
set core_chains [expr {$chain_count - 1}]
set core_length [expr {int(ceil([llength $core_order] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_length}]
  lappend chains [lrange $core_order $first [expr {$first + $core_length - 1}]]
}

# A chain that would end on a first stage starts with it instead
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  for {set turn 0} {$turn < [llength $order] && [lindex $order end] in $first_stages} {incr turn} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  lset chains $chain $order
}

set scan_count 0
foreach order $chains {
  if {[llength $order] > $max_length} {
    error "a chain of [llength $order] flops exceeds $max_length: raise SCAN_CHAINS"
  }
  incr scan_count [llength $order]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [scan_in_net [$block findBTerm scan_in\[$chain\]]]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}_scan]
    }
    set previous [$output getNet]
    puts $report "$chain $name"
  }

  # The output was tied low: hand it the last flop and drop the tie.
  set out_pin [scan_out_pin [$block findBTerm scan_out\[$chain\]]]
  set tie_net [$out_pin getNet]
  $out_pin connect $previous
  set tie [net_driver $tie_net]
  if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}
close $report

puts "Scan chains: $chain_count, $scan_count flops, lengths [lmap order $chains {llength $order}]"
