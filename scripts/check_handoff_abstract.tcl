set failures {}

# READ AND LINK
# Every message at warning level or above fails. A LEF pin that the Liberty model lacks is
# reported, but not one that both views lack, so the board netlist names every pin itself.
utl::teeStringBegin
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(LEF_FILE)
read_liberty $::env(LIB_FILE)
read_verilog $::env(BOARD_FILE)
link_design lofoten_tdfe_board
set messages [utl::teeStringEnd]
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages] {
  lappend failures "message: $line"
}

# LEF MACRO
set master [[ord::get_db] findMaster lofoten_tdfe]
if {$master eq "NULL" || $master eq ""} {
  puts "HANDOFF FAIL abstract: no macro lofoten_tdfe in $::env(LEF_FILE)"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  lappend failures "macro class [$master getType], not BLOCK"
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}

# LIBERTY CELL
# A bus is listed once by its own name and once by each bit: only the bits are compared.
set lib_cells [get_lib_cells -quiet */lofoten_tdfe]
if {[llength $lib_cells] != 1} {
  puts "HANDOFF FAIL abstract: [llength $lib_cells] Liberty cells lofoten_tdfe in $::env(LIB_FILE)"
  exit 1
}
set lib_names {}
foreach port [get_lib_pins -of_objects $lib_cells] {
  lappend lib_names [get_name $port]
}
set lib_pins {}
foreach name $lib_names {
  if {[lsearch -glob $lib_names "$name\\\[*"] < 0} {
    lappend lib_pins $name
  }
}

# BOARD INSTANCE
set board_pins {}
foreach pin [get_pins u_chip/*] {
  set name [get_property $pin lib_pin_name]
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
    lappend failures "pin $name of the chip is left open on the board"
  }
  lappend board_pins $name
}

# PIN LISTS
proc missing {from in} {
  set result {}
  foreach name $from {
    if {$name ni $in} {
      lappend result $name
    }
  }
  return $result
}
foreach {from from_name in in_name} [list $lef_pins LEF $lib_pins Liberty $lib_pins Liberty $lef_pins LEF \
                                          $lef_pins LEF $board_pins board $board_pins board $lef_pins LEF] {
  foreach name [missing $from $in] {
    lappend failures "pin $name in the $from_name view, not in the $in_name view"
  }
}

# TIMING ARCS
# Every board port is timed against each of the three clocks, so a model without setup or
# clock-to-output arcs reports no path.
create_clock -name core_clk -period 8.70 [get_ports core_clk]
create_clock -name io_clk -period 40.0 [get_ports io_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]
set data_inputs [delete_from_list [all_inputs] [get_ports {core_clk io_clk spi_sclk}]]
foreach clock {core_clk io_clk spi_clk} {
  set_input_delay 0.0 -clock $clock -add_delay $data_inputs
  set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  incr endpoints
}
if {$endpoints == 0} {
  lappend failures "no timed path through the Liberty model"
}

set summary "[llength $lef_pins] signal pins, supplies [lsort $lef_supplies], $endpoints paths timed"
if {[llength $failures] > 0} {
  puts [join $failures \n]
  puts "HANDOFF FAIL abstract: $::env(LEF_FILE) with $::env(LIB_FILE): [llength $failures] faults, $summary"
  exit 1
}
puts "HANDOFF PASS abstract: $::env(LEF_FILE) with $::env(LIB_FILE): $summary"
