# CLOCK BRANCH BALANCE
# Sourced after the tree is built, where the release sets CLOCK_BRANCH_BALANCE (ns).
#
# With small tree buffers the tree builder left the branch behind u_cg_rls, with some 7,900
# registers behind 660 more gates, about 0.5 ns later than the other units' branches, and the skew
# over every sink at 0.85 ns. Each branch of core_clk is therefore taken as the registers behind
# one clock gate that hangs from the ungated tree, or behind one leaf buffer of the ungated tree,
# and a branch whose mean arrival lies more than CLOCK_BRANCH_BALANCE ahead of the latest branch's
# gets a buffer ahead of its gate, or ahead of its registers, in rounds until none does. It runs
# before the SRAM branches and the latch moves, which then measure the balanced tree.
set block [ord::get_db_block]
set tolerance $::env(CLOCK_BRANCH_BALANCE)

proc ::balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::balance_master {inst} {
  return [[$inst getMaster] getName]
}

# A register's name holds brackets, which a pin query would read as a pattern.
proc ::balance_pin {inst pin} {
  return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin]
}

# Register clock pins below a net, through buffers and clock gates
proc ::balance_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [balance_master $inst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_buf_} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
        lappend pins [balance_pin $inst CLK]
      }
    }
  }
  return $pins
}

proc ::balance_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# BRANCHES
# Entry pins of each branch: a gate's clock pin, or the register clock pins of a leaf net.
set root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set branches {}
set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [balance_master $inst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_buf_} $master] && $pin eq "A"} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
      set registers [balance_registers [[$inst findITerm GCLK] getNet]]
      if {[llength $registers] > 0} {
        lappend branches [list [balance_pin $inst CLK]] $registers
      }
    } elseif {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
      lappend leaf_pins [balance_pin $inst CLK]
    }
  }
  if {[llength $leaf_pins] > 0} {
    lappend branches $leaf_pins $leaf_pins
  }
}
set counted 0
foreach {entry registers} $branches {
  incr counted [llength $registers]
}
utl::info FLW 956 "[expr {[llength $branches] / 2}] branches of core_clk with $counted register clock pins"

# ROUNDS
estimate_parasitics -placement
set added 0
for {set round 1} {$round <= 8} {incr round} {
  set latest 0.0
  set means {}
  foreach {entry registers} $branches {
    set mean [balance_mean $registers]
    lappend means $mean
    if {$mean > $latest} {
      set latest $mean
    }
  }
  set early {}
  foreach {entry registers} $branches mean $means {
    if {$latest - $mean > $tolerance} {
      lappend early $entry
    }
  }
  utl::info FLW 957 [format "round %d: %d of %d branches more than %.2f ns ahead of the latest mean %.3f ns" \
    $round [llength $early] [expr {[llength $branches] / 2}] $tolerance $latest]
  if {[llength $early] == 0} {
    break
  }
  # A gate's clock pin takes a 2x buffer; the registers of a leaf net take an 8x one, since a 2x
  # one gave their clock pins 0.24 ns edges at the typical corner.
  foreach entry $early {
    set cell [expr {[llength $entry] == 1 && [string match *lgcp* [get_property [get_cells -of_objects $entry] ref_name]] ? "sg13g2_buf_2" : "sg13g2_buf_8"}]
    set delay [insert_buffer -buffer_cell $cell -load_pins $entry -buffer_name branch_delay \
      -net_name branch_delay]
    set_dont_touch $delay
    incr added
  }
  estimate_parasitics -placement
}
utl::info FLW 958 "$added branch delay buffers"
