read_db $::env(DB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir

# CLOCK TREES
# A register's tree is found by walking back from its clock pin through gates and buffers to
# the core_clk pad or one of the two test clock muxes.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_tree {net} {
  global tree_of_net
  set name [$net getName]
  if {[info exists tree_of_net($name)]} {
    return $tree_of_net($name)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set tree unknown
  } else {
    set inst [$driver getInst]
    set inst_name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$inst_name eq "u_pad_core_clk"} {
      set tree core_clk
    } elseif {[string match u_io_clk_mux.* $inst_name]} {
      set tree io_clk
    } elseif {[string match u_spi_clk_mux.* $inst_name]} {
      set tree spi_clk
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set tree [clock_tree [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set tree [clock_tree [[$inst findITerm A] getNet]]
    } else {
      set tree "unknown"
    }
  }
  set tree_of_net($name) $tree
  return $tree
}

# REGISTERS
set flops {}
set unknown {}
set channel [open $scan_dir/flops.txt w]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  if {$tree eq "unknown"} {
    lappend unknown [$inst getName]
  }
  puts $channel "[$inst getName] $x $y $tree"
  lappend flops $inst
}
close $channel
if {[llength $unknown] > 0} {
  utl::error FLW 930 "scan_stitch: [llength $unknown] registers on no known clock tree, e.g. [lrange $unknown 0 4]"
}

# ENDS OF THE CHAINS
set channel [open $scan_dir/ports.txt w]
for {set i 0} {$i < 8} {incr i} {
  set pad [$block findInst u_pad_llr_in_data_$i]
  set mux [$block findInst u_scan_out_mux$i.u_cell]
  if {$pad eq "NULL" || $mux eq "NULL"} {
    utl::error FLW 931 "scan_stitch: no pad u_pad_llr_in_data_$i or mux u_scan_out_mux$i.u_cell"
  }
  set in_box [[$pad findITerm p2c] getBBox]
  set out_box [$mux getBBox]
  puts $channel [format "%d %.2f %.2f %.2f %.2f" $i \
    [expr {([$in_box xMin] + [$in_box xMax]) / 2.0 / $dbu}] [expr {([$in_box yMin] + [$in_box yMax]) / 2.0 / $dbu}] \
    [expr {([$out_box xMin] + [$out_box xMax]) / 2.0 / $dbu}] [expr {([$out_box yMin] + [$out_box yMax]) / 2.0 / $dbu}]]
}
close $channel

# ORDER
exec python3 $::env(PROJECT_DIR)/flow/scan_order.py --flops $scan_dir/flops.txt --ports $scan_dir/ports.txt \
  --out $scan_dir/chains.txt >@ stdout 2>@ stderr

# WIRING
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_1]
set latches 0

proc place_beside {inst anchor} {
  set location [$anchor getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

set channel [open $scan_dir/chains.txt]
set chain_lines [split [string trim [read $channel]] \n]
close $channel

foreach line $chain_lines {
  set elements [lassign $line chain]
  set pad [$block findInst u_pad_llr_in_data_$chain]
  set previous_net [[$pad findITerm p2c] getNet]
  set previous_flop NULL
  foreach element $elements {
    if {$element eq "LOCKUP"} {
      # Lockup latch on the tree of the register before it, open while that clock is low, so
      # the next tree's first register samples half a shift cycle later.
      set latch [odb::dbInst_create $block $latch_master "u_scan_lockup_${chain}_$latches"]
      set tie [odb::dbInst_create $block $tie_master "u_scan_lockup_tie_${chain}_$latches"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_${chain}_$latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_q_${chain}_$latches"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      place_beside $latch $previous_flop
      place_beside $tie $previous_flop
      set previous_net $latch_net
      incr latches
      continue
    }
    set flop [$block findInst $element]
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$flop findITerm Q] getNet]
    set previous_flop $flop
  }

  # The kept tie that held the mux's scan input low gives way to a buffer from the chain's
  # last register. Synthesis renames both, so they are found from the mux.
  set mux [$block findInst u_scan_out_mux$chain.u_cell]
  set scan_out [[$mux findITerm A1] getNet]
  set tie [driver_of $scan_out]
  if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tielo"} {
    utl::error FLW 932 "scan_stitch: u_scan_out_mux$chain.u_cell/A1 is not held by a tie cell"
  }
  odb::dbInst_destroy [$tie getInst]
  $scan_out rename scan_out_$chain
  set buffer [odb::dbInst_create $block $buffer_master "u_scan_out_buf$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $scan_out
  place_beside $buffer $mux
}

# No register may keep its own output as scan input.
set loops 0
foreach flop $flops {
  if {[[$flop findITerm SCD] getNet] eq [[$flop findITerm Q] getNet]} {
    incr loops
  }
}
if {$loops > 0} {
  utl::error FLW 933 "scan_stitch: $loops registers left out of the chains"
}
utl::info FLW 934 "scan_stitch: [llength $flops] registers on [llength $chain_lines] chains, $latches lockup latches"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(OUT_DB_FILE)
