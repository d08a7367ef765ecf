# Views of the routed chip for integration: LEF abstract, or the Liberty model of one corner with
# that corner's extracted parasitics. Each corner runs in a session of its own, so that no view
# takes another corner's delays.
read_db $::env(DB_FILE)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_FILE)
  exit
}

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
write_timing_model -library_name lofoten_tdfe_$::env(VIEW) $::env(OUT_FILE)
