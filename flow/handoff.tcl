# Views of the routed chip for integration: LEF abstract, or the Liberty model of one corner with
# that corner's extracted parasitics. Each corner runs in a session of its own, so that no view
# takes another corner's delays.
read_db $::env(DB_FILE)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_FILE)
  exit
}

# OUTPUT PAD LIMITS
# The board's 10 pF lies inside the output pads' delay tables but above their Liberty limits, and
# the sign-off holds the pad pins to the SDC's limits instead. The model writer takes an output's
# limits from the pad's own Liberty, so it reads a copy of the I/O library in which the pad pin of
# each output pad cell carries the SDC's 12 pF and 5 ns.
set pad_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      set master [[$iterm getInst] getMaster]
      dict set pad_pins [$master getName] [[$iterm getMTerm] getName]
    }
  }
}

proc lift_pad_limits {text cell pin} {
  if {![regexp -indices "\n *cell \\($cell\\)" $text cell_at]} {
    error "no cell $cell"
  }
  set cell_start [lindex $cell_at 1]
  if {![regexp -start $cell_start -indices "\n *pin \\($pin\\)" $text pin_at]} {
    error "no pin $pin in cell $cell"
  }
  set pin_start [lindex $pin_at 1]
  set pin_end [string length $text]
  regexp -start $pin_start -indices {\n *(?:pin|cell) \(} $text next_at
  if {[info exists next_at]} {
    set pin_end [lindex $next_at 0]
  }
  set body [string range $text $pin_start [expr {$pin_end - 1}]]
  if {[string first max_transition $body] >= 0} {
    error "pin $pin of $cell has its own max_transition"
  }
  if {[regsub {(\n *)max_capacitance : [0-9.]+;} $body {\1max_capacitance : 12.0;\1max_transition : 5.0;} body] != 1} {
    error "pin $pin of $cell has no single max_capacitance"
  }
  return [string replace $text $pin_start [expr {$pin_end - 1}] $body]
}

file mkdir $::env(WORK_DIR)
foreach lib $::env(CORNER_LIBS) {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set lifted 0
  dict for {cell pin} $pad_pins {
    if {[string first "cell ($cell)" $text] >= 0} {
      set text [lift_pad_limits $text $cell $pin]
      incr lifted
    }
  }
  if {$lifted > 0} {
    set lib [file join $::env(WORK_DIR) [file tail $lib]]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
    puts "output pad limits lifted in $lifted cells: $lib"
  }
  read_liberty $lib
}

# CONSTRAINTS OF THE FUNCTIONAL MODE
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# EXCEPTIONS THE MODEL KEEPS
# The model writer leaves out every exception with -to or -through, so the two that reach ports
# are given again in a form that it keeps. rst_n reaches only the first stages of the two reset
# synchronizers, whose bound of one core_clk period holds inside the chip and which have no hold
# check. Its paths are therefore taken out from the port, and an asynchronous reset gets no arc.
set_false_path -from [get_ports rst_n]
# No register selects its scan input in functional operation, and the sign-off only bounds the
# paths into SCD, without hold. The scan flops' SCD checks are cut, so that the scan-in pads on
# llr_in_data are not timed against the first flop of each chain.
set_disable_timing -from CLK -to SCD [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *]

write_timing_model -library_name lofoten_tdfe_$::env(VIEW) $::env(OUT_FILE)
