# ==============================================================================
# port_buffers.tcl : buffers at each scan port
# ==============================================================================

# The flow buffers the data ports before placement, when the scan ports still
# lead nowhere (inputs unused, outputs tied low), so the chains reach their
# ports without a buffer (run R1: 8 scan ports). After stitching, each scan
# port gets cells of its own:
#  - an input a delay cell (HB4) at the chain's first flop;
#  - an output a BUFx4 beside the chain's last flop, BUFx4 repeaters on the
#    straight line to the pin so that no stretch of wire is longer than
#    JBC_SCAN_OUT_STRETCH_UM (Manhattan), and a BUFx2 at the pin.
# Legalization moves each cell to a free site. An input port's net must
# reach one buffer alone, an output port's net must hold its driving buffer
# alone. Sourced after stitching in the placement stage, and by the ECO round.
#
# Why outputs are buffered along the line (doc/plan.rst, section 6.1): the
# stitch joins chains to ports by index, and the last flop of a chain lies
# up to 273 um from its pin. Release 1.1 drove that wire from one BUFx2
# beside the flop, and its models gave 14 of the 20 scan_out pins more than
# 320 ps of transition into 10 fF at SS (703 ps at worst).

namespace eval ::jbc {}

# Places an instance at a point (database units) for legalization to move
proc ::jbc::place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# A new cell named NAME of master CELL between net IN (its A) and a new net
# OUT_NAME (its Y); returns the instance
proc ::jbc::place_cell {cell name in out_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "port_buffers: no master $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set out  [odb::dbNet_create $block $out_name]
  [$inst findITerm A] connect $in
  [$inst findITerm Y] connect $out
  return $inst
}

# The first instance on NET whose pin has direction SIDE (INPUT or OUTPUT),
# other than SKIP; NULL if none
proc ::jbc::first_inst {net side skip} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq $side && [$iterm getInst] ne $skip} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ::jbc::port_buffer {bterm} {
  set block [ord::get_db_block]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return 0
  }
  set name   [$bterm getName]
  set tag    [regsub -all {\W} $name _]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set px     [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set py     [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$bterm getIoType] eq "INPUT"} {
    # An input gets a delay cell: scan_in drives a chain's first flop
    # directly, and that flop may get delay buffers on its clock pin to stay
    # near the mean arrival (flow/port_clocks.tcl). The shift-in paths keep
    # more than 400 ps of setup in the func mode, while their hold, measured
    # against a reference register that sign-off picks after routing, missed
    # by 16.4 ps at SS in run R3 with a BUFx2 and the flow's 10 ps margin.
    # It sits at its first load, so that the weak delay cell drives a short
    # wire and the port's driver the long one.
    set new    [odb::dbNet_create $block "jbc_port_net_$tag"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new
    }
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "jbc_port_buffer_$tag"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new
    set load [::jbc::first_inst $new INPUT $buffer]
    if {$load ne "NULL"} {
      lassign [$load getLocation] px py
    }
    ::jbc::place_at $buffer $px $py
    puts "Port buffer at $name (INPUT)"
    return 1
  }
  # An output: the chain's last flop drives a BUFx4 beside it, repeaters
  # carry the line, and a BUFx2 at the pin drives the port. Run R3 had one
  # BUFx2 at the pin (83 um of wire on an SDFHx1, 345.8 ps at SS); R5 one
  # BUFx2 at the flop (up to 703 ps at the pin in the models).
  set flop [::jbc::first_inst $net OUTPUT NULL]
  if {$flop eq "NULL"} {
    error "port_buffers: $name has no driver"
  }
  lassign [$flop getLocation] fx fy
  set stretch [expr {$::env(JBC_SCAN_OUT_STRETCH_UM) * [$block getDbUnitsPerMicron]}]
  set length  [expr {abs($px - $fx) + abs($py - $fy)}]
  set stages  [expr {max(1, int(ceil($length / $stretch)))}]
  $bterm disconnect
  set drive [::jbc::place_cell BUFx4_ASAP7_75t_L "jbc_port_drive_$tag" $net "jbc_port_line_${tag}_0"]
  ::jbc::place_at $drive $fx $fy
  set line [[$drive findITerm Y] getNet]
  for {set k 1} {$k < $stages} {incr k} {
    set repeater [::jbc::place_cell BUFx4_ASAP7_75t_L "jbc_port_repeater_${tag}_$k" $line "jbc_port_line_${tag}_$k"]
    ::jbc::place_at $repeater [expr {$fx + ($px - $fx) * $k / $stages}] [expr {$fy + ($py - $fy) * $k / $stages}]
    set line [[$repeater findITerm Y] getNet]
  }
  set buffer [::jbc::place_cell BUFx2_ASAP7_75t_L "jbc_port_buffer_$tag" $line "jbc_port_net_$tag"]
  $bterm connect [[$buffer findITerm Y] getNet]
  ::jbc::place_at $buffer $px $py
  puts "Port buffers at $name (OUTPUT): [format %.1f [expr {$length / [$block getDbUnitsPerMicron]}]] um, [expr {$stages - 1}] repeaters"
  return 1
}

# Buffers every scan port that lacks one; returns the count
proc ::jbc::buffer_scan_ports {} {
  set buffered 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
      incr buffered [::jbc::port_buffer $bterm]
    }
  }
  global_connect
  return $buffered
}
