# CLOCK TREE FIGURES
# One mode at one corner a session, with the routed parasitics of SPEF_FILE or placement estimates.
# The tables and FIGURE lines are appended to REPORT_FILE; scripts/check_clock_report.py reads the
# FIGURE lines.
set mode $::env(MODE)
set corner $::env(CORNER)
set prefix $mode.$corner
if {$corner eq "slow"} {
  set libs $::env(SLOW_LIBS)
} else {
  set libs $::env(FAST_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(MODE_EXCEPTIONS)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# PARASITICS
# The routed extraction gives every bond-pad net 1.5 pF and 3.3 kOhm of pad pin metal, which put
# a 3.9 ns edge on the clock pads' inputs and a 2.35 ns falling delay into the pad cell. The
# sign-off's extraction gives those pins a 0.53 ns edge, as do placement estimates. The bond-pad
# nets are therefore dropped from a copy of the SPEF, and the board driver sees pin loads only.
set parasitics "placement estimates"
set dropped 0
if {[info exists ::env(SPEF_FILE)]} {
  set parasitics $::env(SPEF_FILE)
  set filtered [file join [file dirname $::env(REPORT_FILE)] clock_report_$prefix.spef]
  set input [open $::env(SPEF_FILE)]
  set output [open $filtered w]
  set net_lines {}
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net_lines [list $line]
    } elseif {[llength $net_lines] > 0} {
      lappend net_lines $line
      if {$line eq "*END"} {
        if {[lsearch -glob $net_lines {*\*D bondpad_*}] >= 0} {
          incr dropped
        } else {
          puts $output [join $net_lines \n]
        }
        set net_lines {}
      }
    } else {
      puts $output $line
    }
  }
  close $input
  close $output
  read_spef $filtered
  file delete $filtered
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT_FILE) a]
set figures {}
proc figure {name value unit} {
  lappend ::figures "FIGURE $::prefix.$name $value $unit"
}

puts $report ""
puts $report "MODE $mode, CORNER $corner"
puts $report "Parasitics: $parasitics ($dropped bond-pad nets left to pin loads)"

# CLOCK PADS
# Insertion counts from the clock pad cell's input pin. Registers and SRAMs are timed by their
# rising edge. A lockup latch opens on the falling edge, which is taken half a period after the
# rising edge at the pad pin, so that it carries the pad cell's slower falling edge, as in the
# sign-off's sink figures.
set block [ord::get_db_block]
proc pad_of {clock} {
  foreach source [get_property [get_clocks $clock] sources] {
    set port [$::block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      continue
    }
    foreach iterm [[$port getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  utl::error FLW 950 "clock_report: no pad cell on the source of $clock"
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
puts $report [format "%-16s %-10s %9s %9s %9s %9s %9s" pad clock "pad late" "pad early" "pad slew" "rise ns" "fall ns"]
foreach clock $clocks {
  set pad [pad_of $clock]
  set pad_pin($clock) [get_pins $pad/pad]
  set period($clock) [get_property [get_clocks $clock] period]
  set pad_input $pad_pin($clock)
  set pad_output [get_pins $pad/p2c]
  set rise_delay [expr {[get_property $pad_output arrival_max_rise] - [get_property $pad_input arrival_max_rise]}]
  set fall_delay [expr {[get_property $pad_output arrival_max_fall] - [get_property $pad_input arrival_max_fall]}]
  puts $report [format "%-16s %-10s %9.3f %9.3f %9.3f %9.3f %9.3f" $pad $clock [get_property $pad_input arrival_max_rise] \
    [get_property $pad_input arrival_min_rise] [get_property $pad_input slew_max_rise] $rise_delay $fall_delay]
  figure $clock.pad_rise [format %.3f $rise_delay] ns
  figure $clock.pad_fall [format %.3f $fall_delay] ns
}

# Late and early insertion of each pin from its clock's pad pin, at the rising edge or, for
# pins in opening_fall, at the falling edge. A pin that the clock does not reach, or reaches
# through no timed path, is counted as unreached.
array set opening_fall {}
proc insertions {clock pins} {
  set late_reference [get_property $::pad_pin($clock) arrival_max_rise]
  set early_reference [get_property $::pad_pin($clock) arrival_min_rise]
  set late {}
  set early {}
  set unreached 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[info exists ::opening_fall($name)]} {
      set late_arrival [get_property $pin arrival_max_fall]
      set early_arrival [get_property $pin arrival_min_fall]
      set shift [expr {$::period($clock) / 2.0}]
    } else {
      set late_arrival [get_property $pin arrival_max_rise]
      set early_arrival [get_property $pin arrival_min_rise]
      set shift 0.0
    }
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0
        || ![string is double -strict $late_arrival] || ![string is double -strict $early_arrival]
        || abs($late_arrival) > 1e6 || abs($early_arrival) > 1e6} {
      incr unreached
      continue
    }
    lappend late [expr {$late_arrival - $shift - $late_reference}]
    lappend early [expr {$early_arrival - $shift - $early_reference}]
  }
  return [list $late $early $unreached]
}

# One row of a table and its FIGURE lines. Skew is the spread of the late insertions, as the
# sign-off gives it, and the OCV skew the latest late insertion less the earliest early one.
proc group_figures {name clock pins} {
  lassign [insertions $clock $pins] late early unreached
  figure $name.pins [llength $pins] pins
  figure $name.unreached $unreached pins
  if {[llength $late] == 0} {
    puts $::report [format "%-32s %6d  none" $name [llength $pins]]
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
  puts $::report [format "%-32s %6d %9.3f %9.3f %9.3f %9.3f %9d" $name [llength $pins] $minimum $maximum $skew \
    $skew_ocv $unreached]
  figure $name.insertion_min [format %.3f $minimum] ns
  figure $name.insertion_max [format %.3f $maximum] ns
  figure $name.skew [format %.3f $skew] ns
  figure $name.skew_ocv [format %.3f $skew_ocv] ns
}

proc table_header {title} {
  puts $::report ""
  puts $::report $title
  puts $::report [format "%-32s %6s %9s %9s %9s %9s %9s" group pins "min ns" "max ns" "skew ns" "OCV ns" unreached]
}

# SINKS BY CLOCK
# all_registers also lists registers that a clock reaches only through a test clock mux, so a
# pin counts for a clock only where that clock alone reaches it.
proc own_pins {clock pins} {
  set own {}
  foreach pin $pins {
    if {[get_full_name [get_property $pin clocks]] eq $clock} {
      lappend own $pin
    }
  }
  return $own
}

table_header "Insertion from the clock pad, late arrivals, by clock"
set latch_count 0
foreach clock $clocks {
  set flop_pins {}
  set sram_pins {}
  foreach pin [own_pins $clock [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]] {
    if {[string match *u_sram/* [get_full_name $pin]]} {
      lappend sram_pins $pin
    } else {
      lappend flop_pins $pin
    }
  }
  set latch_pins [own_pins $clock [all_registers -clock [get_clocks $clock] -level_sensitive -clock_pins]]
  foreach pin $latch_pins {
    if {[get_property $pin lib_pin_name] eq "GATE_N"} {
      set opening_fall([get_full_name $pin]) 1
    }
  }
  incr latch_count [llength $latch_pins]
  group_figures $clock.registers $clock $flop_pins
  if {[llength $sram_pins] > 0} {
    group_figures $clock.srams $clock $sram_pins
  }
  group_figures $clock.all $clock [concat $flop_pins $sram_pins]
  if {[llength $latch_pins] > 0} {
    group_figures $clock.latches $clock $latch_pins
  } else {
    figure $clock.latches.pins 0 pins
  }
  group_figures $clock.sinks $clock [concat $flop_pins $sram_pins $latch_pins]
}
figure latches $latch_count pins

# LOCKUP LATCHES
puts $report ""
puts $report "Lockup latches, opening edge"
puts $report [format "%-24s %-10s %9s %9s" latch clock "late ns" "early ns"]
foreach clock $clocks {
  foreach pin [own_pins $clock [all_registers -clock [get_clocks $clock] -level_sensitive -clock_pins]] {
    lassign [insertions $clock [list $pin]] late early
    if {[llength $late] == 1} {
      puts $report [format "%-24s %-10s %9.3f %9.3f" [get_full_name $pin] $clock $late $early]
    } else {
      puts $report [format "%-24s %-10s  unreached" [get_full_name $pin] $clock]
    }
  }
}

# MACRO GROUPS
# Each SRAM's clock pins with the registers that capture its read data.
table_header "Macro groups"
set sram_count 0
foreach sram [get_cells -quiet u_core.*.u_sram] {
  incr sram_count
  set name [get_full_name $sram]
  set unit [string range $name 0 end-7]
  set sram_pins [get_pins -quiet $name/?_CLK]
  set read_pins [get_pins -quiet $unit.rdata_q*/CLK]
  set clock [get_full_name [lindex [get_property [lindex $sram_pins 0] clocks] 0]]
  figure $unit.sram_pins [llength $sram_pins] pins
  figure $unit.read_registers [llength $read_pins] pins
  if {$clock eq ""} {
    figure $unit.unreached [llength [concat $sram_pins $read_pins]] pins
    puts $report [format "%-32s %6d  no clock" $unit [llength [concat $sram_pins $read_pins]]]
    continue
  }
  group_figures $unit $clock [concat $sram_pins $read_pins]
}
figure sram_groups $sram_count groups

# IO_CLK INPUT CAPTURE REGISTERS
# Registers whose D input the io_clk input pads reach through a few cells of logic, in func.
if {$mode eq "func"} {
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
}

puts $report ""
puts $report "Figures of $mode at the $corner corner"
puts $report [join $figures \n]
close $report
