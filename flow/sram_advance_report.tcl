# Each SRAM's clock against its read-data registers, and the worst hold at its inputs, in one
# mode at one corner with that corner's parasitics (one session each). Lines:
#   SRAM NAME macro CLOCK_NS registers MEAN_NS advance ADVANCE_NS input_hold WORST_NS
# and a last line 'SRAMS DONE N'.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(MODE_EXCEPTIONS)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set count 0
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" u_core.*.u_sram] {
  set name [get_full_name $cell]
  set wrapper [string range $name 0 end-7]
  set macro_clock [mean_arrival [get_pins $name/?_CLK]]
  set registers [get_cells -filter "ref_name =~ sg13g2_*df*" "$wrapper.rdata_q*"]
  set register_clock [mean_arrival [get_pins -of_objects $registers -filter "lib_pin_name == CLK"]]
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match *_CLK [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts [format "SRAM %s macro %.3f registers %.3f advance %.3f input_hold %.3f" $wrapper $macro_clock $register_clock \
    [expr {$register_clock - $macro_clock}] $worst]
  incr count
}
puts "SRAMS DONE $count"
