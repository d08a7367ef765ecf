read_db $::env(DB_FILE)
set_thread_count $::env(NUM_CORES)
source $::env(PROJECT_DIR)/flow/fastroute.tcl
set block [ord::get_db_block]

# CLAMP BITS
# Each register of llr_i and llr_q takes its bit of the clamped LLR through an enable mux (an
# AND-OR gate behind an inverter). The clamped bit is the one mux input that the llr_i and llr_q
# registers of the same bit share.
proc mux_inputs {block register} {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "no register $register"
  }
  set net [[$inst findITerm D] getNet]
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 961 "net [$net getName] into $register has no driving cell"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] > 1} {
      return [list $driver $inputs]
    }
    set net [lindex $inputs 0]
  }
}

set clamp_bits {}
set bit0_muxes {}
foreach bit {0 1 2 3 4 5 6 7} {
  lassign [mux_inputs $block "u_core.u_sic.llr_i\[$bit\]\$_DFFE_PP_"] mux_i inputs_i
  lassign [mux_inputs $block "u_core.u_sic.llr_q\[$bit\]\$_DFFE_PP_"] mux_q inputs_q
  set shared {}
  foreach net $inputs_i {
    if {$net in $inputs_q} {
      lappend shared $net
    }
  }
  if {[llength $shared] != 1} {
    utl::error FLW 962 "bit $bit of the clamped LLR: [llength $shared] nets shared by the llr_i and llr_q muxes"
  }
  lappend clamp_bits [lindex $shared 0]
  if {$bit == 0} {
    set bit0_muxes [list $mux_i $mux_q]
  }
}
puts "clamped LLR bits: [lmap net $clamp_bits {$net getName}]"

# NETLIST EDIT
# The clamp of release 1.0 gives 0x80 for every LLR at or below -128, the new one 0x81. Bit 0
# of both registers therefore takes bit 0 of the old clamp ORed with (clamp == 0x80).
global_route -start_incremental

proc add_gate {block name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set net_low [odb::dbNet_create $block u_core.u_sic.eco1_clamp_low]
set net_mid [odb::dbNet_create $block u_core.u_sic.eco1_clamp_mid]
set net_min [odb::dbNet_create $block u_core.u_sic.eco1_clamp_min]
set net_bit0 [odb::dbNet_create $block u_core.u_sic.eco1_clamp_bit0]
set prefix u_core.u_sic.eco1_gate
lassign $clamp_bits bit0 bit1 bit2 bit3 bit4 bit5 bit6 bit7
set new_cells [list \
  [add_gate $block ${prefix}_low sg13g2_nor4_1 [list A $bit1 B $bit2 C $bit3 D $bit4 Y $net_low]] \
  [add_gate $block ${prefix}_mid sg13g2_nor2_1 [list A $bit5 B $bit6 Y $net_mid]] \
  [add_gate $block ${prefix}_min sg13g2_and3_1 [list A $bit7 B $net_low C $net_mid X $net_min]] \
  [add_gate $block ${prefix}_bit0 sg13g2_or2_1 [list A $bit0 B $net_min X $net_bit0]]]
foreach mux $bit0_muxes {
  set iterm [$mux findITerm A1]
  if {[$iterm getNet] ne $bit0} {
    utl::error FLW 963 "pin A1 of [$mux getName] is not on bit 0 of the clamped LLR"
  }
  $iterm disconnect
  $iterm connect $net_bit0
}

# PLACEMENT
# Every cell of release 1.0 stays where it is. Each new cell goes into the nearest run of
# abutting fillers in one row whose width equals its own, so exactly those fillers are removed
# and no gap is left to fill.
proc filler_runs {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
    }
  }
  set runs {}
  dict for {y fillers} $rows {
    set run {}
    set end {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x width name
      if {$end ne "" && $x != $end} {
        lappend runs $y $run
        set run {}
      }
      lappend run [list $name $x $width]
      set end [expr {$x + $width}]
    }
    lappend runs $y $run
  }
  return $runs
}

proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_in_fillers {block inst runs_name used_name} {
  upvar $runs_name runs
  upvar $used_name used
  set width [[$inst getMaster] getWidth]
  lassign [pin_centre $inst] target_x target_y
  set best {}
  foreach {y run} $runs {
    set count [llength $run]
    for {set first 0} {$first < $count} {incr first} {
      set sum 0
      for {set last $first} {$last < $count && $sum < $width} {incr last} {
        lassign [lindex $run $last] name filler_x filler_width
        if {[dict exists $used $name]} {
          break
        }
        incr sum $filler_width
      }
      if {$sum != $width} {
        continue
      }
      set x [lindex $run $first 1]
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y [lrange $run $first [expr {$last - 1}]]]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "no run of fillers as wide as [$inst getName]"
  }
  lassign $best cost x y fillers
  set names [lmap filler $fillers {lindex $filler 0}]
  set orient [[$block findInst [lindex $names 0]] getOrient]
  foreach name $names {
    dict set used $name 1
    odb::dbInst_destroy [$block findInst $name]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "placed [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient, [format %.1f [expr {$cost / 1000.0}]] um from its pins, in place of $names"
  return [llength $fillers]
}

set runs [filler_runs $block]
set used {}
set removed 0
foreach inst $new_cells {
  incr removed [place_in_fillers $block $inst runs used]
}
global_connect
check_placement
puts "ECO cells: [llength $new_cells] added, $removed fillers removed"

# ROUTING
# Only nets with a new or a moved pin lose their wires. Where a neighbour's wire crosses a new
# gate's pin, the router moves it aside, and that net is routed anew as well.
foreach net $clamp_bits {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
check_antennas

# FILL CELLS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_DB_FILE)
