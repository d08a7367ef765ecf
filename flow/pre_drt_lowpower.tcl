# DECOUPLING CELLS
# Gaps of four sites or more take the kit's decap cells, and the 1- and 2-site fill cells close
# what is left, before detailed routing, which then routes round them. The placer stops on a
# gap that its cells cannot fill, so both go in one call, largest first.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_count 0
set decap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr decap_count
    set master [$inst getMaster]
    set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
utl::info FLW 960 [format "%d decap cells, %.0f um2" $decap_count $decap_area]

source $::env(PROJECT_DIR)/flow/pre_drt.tcl
