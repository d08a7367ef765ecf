# TEST CLOCK MUXES
set block [ord::get_db_block]
foreach {mux_name net_name} $::test_clock_inputs {
  unset_dont_touch [get_cells $mux_name]
}

# Timing repair inside the tree step can clone a mux while its test input is off. A clone shares
# the select net with its original, so every mux on that net whose A1 is open gets the test input
# back; the scan-out muxes on the same net keep their chain ends.
foreach {mux_name net_name} $::test_clock_inputs {
  set select_net [[[$block findInst $mux_name] findITerm S] getNet]
  foreach iterm [$select_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "S" && [string match sg13g2_mux2* [[$inst getMaster] getName]]
        && [[$inst findITerm A1] getNet] eq "NULL"} {
      [$inst findITerm A1] connect [$block findNet $net_name]
      utl::info FLW 941 "test clock input $net_name joined to [$inst getName]"
    }
  }
}

# IO_CLK TREE
# Where the release sets IO_CLOCK_BUFFER, every buffer of the io_clk tree behind its mux takes that
# cell, so that a tree built from smaller cells for power keeps release 2.0's io_clk buffers,
# which hold the input capture registers under the 2.0 ns insertion cap.
if {[info exists ::env(IO_CLOCK_BUFFER)]} {
  set io_master [[ord::get_db] findMaster $::env(IO_CLOCK_BUFFER)]
  set nets [list [[[$block findInst u_io_clk_mux.u_cell] findITerm X] getNet]]
  set swapped 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        if {[$inst getMaster] ne $io_master} {
          $inst swapMaster $io_master
          incr swapped
        }
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  utl::info FLW 955 "io_clk tree: $swapped buffers now $::env(IO_CLOCK_BUFFER)"
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PROJECT_DIR)/constraints/scan_inputs.sdc
# Hold at the SRAM inputs lost 0.11 ns from placement estimates to extracted parasitics, so the
# repair holds them to 0.1 ns more.
set_clock_uncertainty -hold 0.15 [get_pins u_core.*.u_sram/?_CLK]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH BALANCE
# Where the release asks for it, early branches of core_clk get delay buffers (flow/branch_balance.tcl).
if {[info exists ::env(CLOCK_BRANCH_BALANCE)]} {
  source $::env(PROJECT_DIR)/flow/branch_balance.tcl
}

# TEST CLOCK DELAY
# In the test modes the io_clk and spi_clk trees hang from the core_clk pad behind their muxes and
# came in 1.3 ns before the core tree's registers. That broke the port skew of the test modes and
# put hundreds of hold buffers on the paths between the trees, so buffers go before each mux's
# test input until its tree lines up with the core tree's mean insertion. In func the test inputs
# are not selected, and the buffers are kept from repair. Delay cells would take fewer cells, but
# each passes a falling edge about 0.03 ns later than a rising one, and the lockup latches on
# these trees open on the falling edge.
proc ::mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 942 "no clock arrival on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc ::own_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_full_name [get_property $pin clocks]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

set core_mean [mean_arrival [own_clock_pins core_clk]]
foreach {mux_name clock} {u_io_clk_mux.u_cell io_clk u_spi_clk_mux.u_cell spi_clk} {
  set tree [expr {[mean_arrival [own_clock_pins $clock]] - [get_property [get_pins $mux_name/A0] arrival_max_rise]}]
  for {set cells 0} {$cells < 24} {incr cells} {
    set test_arrival [expr {[get_property [get_pins $mux_name/A1] arrival_max_rise] + $tree}]
    if {$core_mean - $test_arrival < 0.2} {
      break
    }
    set delay [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $mux_name/A1] \
      -buffer_name test_clock_delay -net_name test_clock_delay]
    set_dont_touch $delay
    estimate_parasitics -placement
  }
  utl::info FLW 943 [format "%s: %d buffers, test tree at %.3f ns against a core mean of %.3f ns" \
    $mux_name $cells $test_arrival $core_mean]
}

# SRAM CLOCK BRANCHES
# Where the release asks for it, each SRAM shares its read-data registers' branch (flow/sram_branches.tcl).
if {[info exists ::env(SRAM_BRANCHES)] && $::env(SRAM_BRANCHES)} {
  source $::env(PROJECT_DIR)/flow/sram_branches.tcl
}

# SCAN LOCKUP LATCHES
# A lockup latch opens on the falling clock edge, and the clock pads pass a falling edge about
# 0.65 ns later than a rising one at the slow corner (0.86 against 0.17 ns in the pad cell). The
# tree builder gave each latch a leaf buffer of its own, balanced on rising edges, so the latches
# opened 0.55 to 0.77 ns after their neighbours' rising edge, and that set the skew of every mode.
# Each latch's GATE_N is moved up its branch to the net whose falling edge reaches it closest to
# the rising edge at the register that launches into it, and the leaf buffer is removed. Only
# nets driven from within 400 um are taken, so that the wire neither slows the branch nor the
# latch's edge. An earlier close only widens the latch's hold margin.
# Where the release sets LATCH_RELOCATE, a latch that still opens more than LATCH_RELOCATE ns
# from its target may also take a net further up, with room under the fanout limit of 8, and is
# then placed beside that net's driver, so that it gets no long clock wire; its scan wires, timed
# at the shift clock's 40 ns, grow instead.
set relocate_after [expr {[info exists ::env(LATCH_RELOCATE)] ? $::env(LATCH_RELOCATE) : ""}]
# Where the release sets LATCH_SHARED_LEAF, a latch that shares its leaf net with other sinks is
# taken off it too, and the leaf buffer stays for them. With CLOCK_ROOM_BUFFER, a near net that is
# best for the latch but already drives the fanout limit of 8 gets room: two of its loads go
# behind a new buffer.
set shared_leaf [expr {[info exists ::env(LATCH_SHARED_LEAF)] && $::env(LATCH_SHARED_LEAF)}]
set room_buffer [expr {[info exists ::env(CLOCK_ROOM_BUFFER)] && $::env(CLOCK_ROOM_BUFFER)}]
proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::driver_pin {net} {
  set driver [net_driver $net]
  return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc ::launching_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Where the release sets LATCH_MAX_SLEW (ns, slow corner), a latch takes no far net whose driver's
# edge is slower, and a latch whose clock pin still sees a slower edge gets a buffer beside it: a
# latch on a long io_clk net opened on a 174 ps edge at the typical corner, over the sign-off's
# 150 ps.
proc ::slew_ok {net} {
  if {![info exists ::env(LATCH_MAX_SLEW)]} {
    return 1
  }
  set pin [driver_pin $net]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::env(LATCH_MAX_SLEW)}]
}

proc ::falling_edge {pin} {
  set clock [lindex [get_property $pin clocks] 0]
  return [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
}

set latches {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
    lappend latches $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
set moved {}
set far_nets {}
foreach latch $latches {
  set latch_name [$latch getName]
  set gate [$latch findITerm GATE_N]
  set leaf_net [$gate getNet]
  set leaf_buffer [[net_driver $leaf_net] getInst]
  set register [launching_register [[$latch findITerm D] getNet]]
  set alone [expr {[llength [$leaf_net getITerms]] == 2}]
  if {$register eq "NULL" || (!$alone && !$shared_leaf) || [$leaf_buffer findITerm A] eq "NULL"} {
    utl::warn FLW 944 "$latch_name: not alone behind a leaf buffer or no register before it, left in place"
    continue
  }
  set target [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
  set opening [falling_edge [get_pins $latch_name/GATE_N]]
  set wire [expr {$opening - [falling_edge [driver_pin $leaf_net]]}]
  lassign [$latch getLocation] latch_x latch_y

  # Branch nets above the leaf buffer, up to the test clock mux, the clock pad or an inverter.
  set best_net NULL
  set best_error [expr {abs($opening - $target)}]
  set net $leaf_net
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    if {[net_driver $net] eq "NULL"} {
      break
    }
    lassign [[[net_driver $net] getInst] getLocation] x y
    if {(abs($x - $latch_x) + abs($y - $latch_y)) > 400 * $dbu} {
      if {$relocate_after ne "" && [llength [$net getITerms]] <= 8 && [slew_ok $net]} {
        lappend far_nets $net
      }
      continue
    }
    set estimate [expr {[falling_edge [driver_pin $net]] + $wire}]
    if {abs($estimate - $target) < $best_error} {
      set best_net $net
      set best_error [expr {abs($estimate - $target)}]
    }
  }
  set relocated 0
  if {$relocate_after ne "" && $best_error > $relocate_after} {
    foreach net $far_nets {
      set estimate [falling_edge [driver_pin $net]]
      if {abs($estimate - $target) < $best_error} {
        set best_net $net
        set best_error [expr {abs($estimate - $target)}]
        set relocated 1
      }
    }
  }
  set far_nets {}
  if {$best_net eq "NULL"} {
    continue
  }

  if {$room_buffer && [llength [$best_net getITerms]] > 8} {
    set loads {}
    foreach iterm [$best_net getITerms] {
      if {[$iterm isInputSignal] && [llength $loads] < 2} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set room [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name latch_room -net_name latch_room]
    utl::info FLW 953 "[$best_net getName] full: two loads behind [get_full_name $room] for $latch_name"
  }
  $gate disconnect
  $gate connect $best_net
  if {$alone} {
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
  }
  if {$relocated} {
    lassign [[[net_driver $best_net] getInst] getLocation] x y
    $latch setLocation $x $y
    utl::info FLW 952 "$latch_name placed beside the driver of [$best_net getName]"
  }
  lappend moved $latch_name $register [$best_net getName] $target $opening
}
estimate_parasitics -placement
if {[info exists ::env(LATCH_MAX_SLEW)]} {
  foreach {latch_name register net_name target opening} $moved {
    set pin [get_pins $latch_name/GATE_N]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::env(LATCH_MAX_SLEW)} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name latch_edge -net_name latch_edge]
      set_dont_touch $buffer
      lassign [[$block findInst $latch_name] getLocation] x y
      [$block findInst [get_full_name $buffer]] setLocation $x $y
      utl::info FLW 959 "$latch_name: a buffer beside it sharpens the edge from $net_name"
    }
  }
  estimate_parasitics -placement
}
foreach {latch_name register net_name target opening} $moved {
  utl::info FLW 945 [format "%s on %s: opens at %.3f ns (%.3f on its leaf), %s clocked at %.3f ns" \
    $latch_name $net_name [falling_edge [get_pins $latch_name/GATE_N]] $opening [$register getName] $target]
}

# REPAIR AFTER THE TREE
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
