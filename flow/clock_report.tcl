# CLOCK TREE FIGURES
# Insertion from the clock pad at the slow corner, late arrivals, with placement parasitics or
# those of SPEF_FILE.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/flow/scan_exceptions.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend values $arrival
    }
  }
  return $values
}

proc summary {label values} {
  if {[llength $values] == 0} {
    puts [format "%-34s none" $label]
    return
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts [format "%-34s %6d pins  min %.3f  mean %.3f  max %.3f  spread %.3f ns" $label [llength $values] \
    [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# CLOCK PADS
# Extracted, the net between a clock port and its pad carries the pad's pin metal (about 1.5 pF),
# which the board's driving cell then charges; the arrival at the pad's output shows that part.
foreach pad {u_pad_core_clk u_pad_io_clk u_pad_spi_sclk} {
  puts [format "%-34s arrival %.3f ns" "$pad/p2c" [get_property [get_pins $pad/p2c] arrival_max_rise]]
}

# REGISTERS AND SRAMS BY CLOCK
foreach clock {core_clk io_clk spi_clk} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set flop_pins {}
  set sram_pins {}
  foreach pin $pins {
    # all_registers also lists registers that the clock reaches only through a test clock mux.
    if {[get_full_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    # Clock gates stand earlier in the tree than the registers behind them.
    if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[string match *u_sram/* [get_full_name $pin]]} {
      lappend sram_pins $pin
    } else {
      lappend flop_pins $pin
    }
  }
  summary "$clock registers" [arrivals $flop_pins]
  if {[llength $sram_pins] > 0} {
    summary "$clock SRAM clock pins" [arrivals $sram_pins]
    summary "$clock registers and SRAMs" [arrivals [concat $flop_pins $sram_pins]]
  }
}

# SRAMS AGAINST THEIR READ REGISTERS
foreach sram [get_cells -quiet u_core.*.u_sram] {
  set name [get_full_name $sram]
  set unit [string range $name 0 end-7]
  summary "$unit clock pins" [arrivals [get_pins -quiet $name/?_CLK]]
  summary "$unit read registers" [arrivals [get_pins -quiet $unit.rdata_q*/CLK]]
}

# IO_CLK INPUT CAPTURE REGISTERS
# Registers whose D input the io_clk input pads reach through a few cells of logic.
set block [ord::get_db_block]
set capture_pins {}
set pending {}
foreach pad [$block getInsts] {
  if {[regexp {^u_pad_(smp_data_\d|smp_valid|smp_first|llr_in_data_\d|llr_in_valid|llr_out_ready)$} [$pad getName]]} {
    lappend pending [list [[$pad findITerm p2c] getNet] 0]
  }
}
array set seen {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  if {[info exists seen([$net getName])] || $depth > 6} {
    continue
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      if {$pin eq "D"} {
        lappend capture_pins [get_pins [$inst getName]/CLK]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
}
summary "io_clk input capture registers" [arrivals [lsort -unique $capture_pins]]
set output_pins [get_pins -quiet u_core.u_llr_out_port.*/CLK]
summary "io_clk LLR output registers" [arrivals $output_pins]

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
