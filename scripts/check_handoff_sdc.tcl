# NETLIST
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Every message at warning level or above fails, since a query that finds nothing only warns and
# leaves its command without effect.
utl::teeStringBegin
read_verilog $::env(NETLIST_FILE)
link_design lofoten_tdfe

# CONSTRAINTS OF THE MODE
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(MODE_EXCEPTIONS)
set messages [utl::teeStringEnd]

set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error|not found|matches nothing).*$} $messages]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set summary "$::env(MODE_SDC) with $::env(MODE_EXCEPTIONS), clocks [lsort $clocks]"
if {[llength $faults] > 0} {
  puts [join $faults \n]
  puts "HANDOFF FAIL sdc: $summary, [llength $faults] faults"
  exit 1
}
puts "HANDOFF PASS sdc: $summary"
