# CLOCK TREE FIGURES
# Insertion from the clock pad at the slow corner, with placement parasitics or those of SPEF_FILE.
# Every line that starts with FIGURE is read by scripts/check_clock_report.py.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/constraints/scan_inputs.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# Figures are kept apart from the tables and listed at the end, one a line.
set figures {}
proc figure {name value unit} {
  lappend ::figures "FIGURE $name $value $unit"
}

# Insertion of each pin from its clock's pad pin, late and early, for rising edges. A pin that the
# clock does not reach, or reaches through no timed path, is counted as unreached.
proc insertions {clock pins} {
  set reference [get_pins $::pad_pin($clock)]
  set late_reference [get_property $reference arrival_max_rise]
  set early_reference [get_property $reference arrival_min_rise]
  set late {}
  set early {}
  set unreached 0
  foreach pin $pins {
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0
        || ![string is double -strict $late_arrival] || ![string is double -strict $early_arrival]
        || abs($late_arrival) > 1e6 || abs($early_arrival) > 1e6} {
      incr unreached
      continue
    }
    lappend late [expr {$late_arrival - $late_reference}]
    lappend early [expr {$early_arrival - $early_reference}]
  }
  return [list $late $early $unreached]
}

# One row of the table and its FIGURE lines. Skew is the spread of the late insertions, and the OCV
# skew the latest late insertion less the earliest early one, with no credit for the tree that the
# pins share.
proc group_figures {name clock pins} {
  lassign [insertions $clock $pins] late early unreached
  figure $name.pins [llength $pins] pins
  figure $name.unreached $unreached pins
  if {[llength $late] == 0} {
    puts [format "%-30s %6d  none" $name [llength $pins]]
    foreach quantity {insertion_min insertion_max skew skew_ocv} {
      figure $name.$quantity none ns
    }
    return
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set minimum [lindex $late 0]
  set maximum [lindex $late end]
  set skew [expr {$maximum - $minimum}]
  set skew_ocv [expr {$maximum - [lindex $early 0]}]
  puts [format "%-30s %6d %9.3f %9.3f %9.3f %9.3f %9d" $name [llength $pins] $minimum $maximum $skew \
    $skew_ocv $unreached]
  figure $name.insertion_min [format %.3f $minimum] ns
  figure $name.insertion_max [format %.3f $maximum] ns
  figure $name.skew [format %.3f $skew] ns
  figure $name.skew_ocv [format %.3f $skew_ocv] ns
}

proc table_header {title} {
  puts ""
  puts $title
  puts [format "%-30s %6s %9s %9s %9s %9s %9s" group pins "min ns" "max ns" "skew ns" "OCV ns" unreached]
}

# CLOCK PADS
# The board side of each clock pad is the SDC's driving cell charging the port net and the pad's
# pin metal, so insertion counts from the pad cell's input pin. The slow edge at that pin still
# sets the pad cell's own delay, which the insertion includes.
array set pad_pin {core_clk u_pad_core_clk/pad io_clk u_pad_io_clk/pad spi_clk u_pad_spi_sclk/pad}
set rows {}
foreach pad {u_pad_core_clk u_pad_io_clk u_pad_spi_sclk} {
  set pad_input [get_pins $pad/pad]
  set pad_output [get_pins $pad/p2c]
  set pad_delay [expr {[get_property $pad_output arrival_max_rise] - [get_property $pad_input arrival_max_rise]}]
  lappend rows [format "%-16s %10.3f %10.3f %10.3f %10.3f %10.3f" $pad [get_property $pad_input arrival_max_rise] \
    [get_property $pad_input arrival_min_rise] [get_property $pad_input slew_max_rise] \
    [get_property $pad_output arrival_max_rise] $pad_delay]
  figure $pad.pad_delay [format %.3f $pad_delay] ns
}
puts [format "%-16s %10s %10s %10s %10s %10s" pad "pad late" "pad early" "pad slew" "p2c late" "pad delay"]
puts [join $rows \n]

# REGISTERS AND SRAMS BY CLOCK
# Rising-edge registers only: the scan lockup latches are open while their clock is low and stand
# outside the functional tree.
table_header "Insertion from the clock pad, late arrivals, by clock"
foreach clock {core_clk io_clk spi_clk} {
  set flop_pins {}
  set sram_pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    # all_registers also lists registers that the clock reaches only through a test clock mux.
    if {[get_full_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    if {[string match *u_sram/* [get_full_name $pin]]} {
      lappend sram_pins $pin
    } else {
      lappend flop_pins $pin
    }
  }
  set clock_pins($clock) [concat $flop_pins $sram_pins]
  group_figures $clock.registers $clock $flop_pins
  if {[llength $sram_pins] > 0} {
    group_figures $clock.srams $clock $sram_pins
  }
}
group_figures core_clk.all core_clk $clock_pins(core_clk)

# MACRO GROUPS
# Each SRAM's clock pins with the registers that capture its read data.
table_header "Macro groups on core_clk"
set sram_count 0
foreach sram [get_cells -quiet u_core.*.u_sram] {
  incr sram_count
  set name [get_full_name $sram]
  set unit [string range $name 0 end-7]
  set sram_pins [get_pins -quiet $name/?_CLK]
  set read_pins [get_pins -quiet $unit.rdata_q*/CLK]
  figure $unit.sram_pins [llength $sram_pins] pins
  figure $unit.read_registers [llength $read_pins] pins
  group_figures $unit core_clk [concat $sram_pins $read_pins]
}
figure core_clk.sram_groups $sram_count groups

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
table_header "Port registers on io_clk"
group_figures io_clk.capture io_clk [lsort -unique $capture_pins]
group_figures io_clk.llr_out io_clk [get_pins -quiet u_core.u_llr_out_port.*/CLK]

puts ""
puts "Figures (insertion from the pad cell's input pin, late arrivals)"
puts [join $figures \n]

puts ""
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
