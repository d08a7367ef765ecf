set failures {}

# MODEL ARCS
# Setup and hold arcs of every input pin, as pin, clock pin and check.
set stream [open $::env(LIB_FILE)]
set model_arcs {}
set pin ""
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> name]} {
    set related $name
  } elseif {[regexp {timing_type : (setup|hold)_(?:rising|falling)} $line -> check]} {
    if {$related eq ""} {
      puts "HANDOFF FAIL arcs: $::env(LIB_FILE): $check arc of pin $pin without a related pin"
      exit 1
    }
    dict set model_arcs [list $pin $related $check] 1
  }
}
close $stream
if {[dict size $model_arcs] == 0} {
  puts "HANDOFF FAIL arcs: no setup or hold arc in $::env(LIB_FILE)"
  exit 1
}

# SIGN-OFF CONSTRAINTS
# Every message at warning level or above fails, as in the mode read-back.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
utl::teeStringBegin
read_verilog $::env(NETLIST_FILE)
link_design lofoten_tdfe
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDCS) {
  read_sdc $sdc
}
set messages [utl::teeStringEnd]
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages] {
  lappend failures "message: $line"
}

# TIMED PAIRS
# A pin is timed against a clock where the sign-off reaches a register or latch check from it on
# that clock's registers, outside every false path and bound. Bounds come back as path delays,
# false paths not at all.
proc timed {port clock delay} {
  foreach end [find_timing_paths -from [get_ports $port] -to $clock -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && ![$end is_output_delay] && ![$end is_unconstrained]} {
      return 1
    }
  }
  return 0
}

set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_pins [get_full_name $source] $clock
  }
}
set pairs 0
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {[dict exists $clock_pins $port_name]} {
    continue
  }
  dict for {clock_pin clocks} $clock_pins {
    foreach {check delay} {setup max hold min} {
      set signed 0
      foreach clock $clocks {
        set signed [expr {$signed || [timed $port_name $clock $delay]}]
      }
      set modelled [dict exists $model_arcs [list $port_name $clock_pin $check]]
      incr pairs
      if {$modelled && !$signed} {
        lappend failures "arc $port_name $check on $clock_pin: the sign-off excludes or bounds it, the model times it"
      } elseif {$signed && !$modelled} {
        lappend failures "arc $port_name $check on $clock_pin: the sign-off times it, the model lacks it"
      }
    }
  }
}

# Every model arc must have been compared, or it names a pin or clock that the netlist lacks.
dict for {arc value} $model_arcs {
  lassign $arc pin related check
  if {[llength [get_ports -quiet $pin]] == 0 || ![dict exists $clock_pins $related]} {
    lappend failures "arc $pin $check on $related: no such input or clock in the sign-off"
  }
}

set summary "$::env(LIB_FILE) against [join $::env(MODE_SDCS) { and }]: [dict size $model_arcs] model arcs, $pairs pairs compared"
if {[llength $failures] > 0} {
  puts [join $failures \n]
  puts "HANDOFF FAIL arcs: $summary, [llength $failures] faults"
  exit 1
}
puts "HANDOFF PASS arcs: $summary"
