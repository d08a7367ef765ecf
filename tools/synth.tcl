# Usage: gatesyn tools/synth.tcl OUT_DIR LANES SDC FILE_LIST [GATING_FILE]
lassign $argv out_dir lanes sdc_file file_list gating_file

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 8

# LIBRARIES
# The slow standard cells come first, since the first file sets the units, and the macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the library's wire load model roughly doubles the logic.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/sg13g2_io.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef -library $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# CELLS
# Input pads would otherwise be used as buffers. Scan flops are swapped in during layout, and
# delay cells are left to hold repair.
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1
  sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer -none

# REGISTERS
# Registers keep their RTL names and polarity, so that the sign-off's register-by-register check
# of the layout against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
read_rtl -top lofoten_tdfe -parameter LANES=$lanes {*}$sources
read_sdc $sdc_file

# CLOCK GATES
# Register enables of 16 bits or more become gates with a test enable, which the scan step ties
# to scan_en. The library has no enable flop, so each ungated enable costs a multiplexer.
# A release may give a gating file of its own: a line "min_bits N" sets the narrowest enable that
# gets a gate, and each line "except NAME" keeps a register's multiplexer.
set min_bits 16
set except_names {}
if {$gating_file ne ""} {
  foreach line [split [read [open $gating_file]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    switch -- [lindex $line 0] {
      min_bits {set min_bits [lindex $line 1]}
      except {lappend except_names [lindex $line 1]}
      default {error "$gating_file: unknown line: $line"}
    }
  }
}
if {[llength $except_names] > 0} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits $min_bits -except $except_names
} else {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits $min_bits
}

synthesize -stages $out_dir/stages

# The equivalence check needs the hints on gated registers beside the stages.
write_hints $out_dir/hints

# RESULTS
write_netlist $out_dir/lofoten_tdfe.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
