source $::env(PROJECT_DIR)/constraints/scan_inputs.sdc

# REGISTERS BEHIND THE TEST CLOCK MUXES

# The tree step may have cloned a mux: every mux on the same select net and test clock counts.
set block [ord::get_db_block]
set pending {}
foreach mux_name {u_io_clk_mux.u_cell u_spi_clk_mux.u_cell} {
  set mux [$block findInst $mux_name]
  set test_clock [[$mux findITerm A1] getNet]
  foreach iterm [[[$mux findITerm S] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "S" && [[$inst findITerm A1] getNet] eq $test_clock} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
set crossing_pins {}
set launch_nets {}
array set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      lappend crossing_pins [get_pins [$inst getName]/CLK]
      lappend launch_nets [list [[$inst findITerm Q] getNet] 0]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] || [string match sg13g2_*lgcp* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Core registers that these registers reach through a few cells of logic.
array unset seen
set pending $launch_nets
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [info exists seen([$net getName])] || $depth > 8} {
    continue
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend crossing_pins [get_pins [$inst getName]/CLK]
      }
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE" || [string match sg13g2_*lgcp* $master] || [string match sg13g2_dllrq* $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [string match *sync_q1* [$inst getName]]} {
    lappend crossing_pins [get_pins [$inst getName]/CLK]
  }
}
# Hold between the trees lost up to 0.57 ns from placement estimates to extracted parasitics
# (SPI registers into the register file), so registers that capture from another tree get 0.6 ns
# more hold uncertainty for the repair. A margin on every path put in 3,832 buffers.
set_clock_uncertainty -hold 0.65 [lsort -unique $crossing_pins]
puts "capture repair: 0.65 ns hold uncertainty on [llength [lsort -unique $crossing_pins]] register clock pins"
