read_db $::env(DB_FILE)

# ROUTED NETS ONLY
# A pad's pad pin meets its bond pad and port by abutment, with no wire. The extraction counts the
# pad's pin shapes as metal (1.5 pF on the core_clk pad), which the pad's Liberty pin capacitance
# already holds, so a net without wires is left out and timed by its pin capacitance. Any other
# net without wires is an unrouted one, and stops the report.
set routed {}
set bare 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend routed [$net getName]
    continue
  }
  set cells 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]]} {
      incr cells
    }
  }
  if {$cells > 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 950 "net [$net getName] joins $cells cell pins and has no wire"
  }
  incr bare
}

# EXTRACTION
# Resistance is taken from the technology LEF. With the rules' own, the wire from a core buffer to
# the spi_miso pad read 622 ohms against 1,094 in the sign-off's extraction (996 from the LEF),
# and setup in the test modes came out 0.15 ns better than the sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res

puts "extraction: [llength $routed] routed nets, $bare without wires left out"
set nominal $::env(SPEF_DIR)/6_final_nominal.spef
write_spef -nets [get_nets $routed] $nominal

# CORNERS
# The slow corner takes the nominal capacitance times 1.12 and the fast corner times 0.88, as
# the sign-off's extraction does. Resistance stays nominal.
set channel [open $nominal]
set text [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
    utl::error FLW 951 "no *C_UNIT 1 PF line in $nominal"
  }
  set channel [open $::env(SPEF_DIR)/6_final_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
file delete $nominal
