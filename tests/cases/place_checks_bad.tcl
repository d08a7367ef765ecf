# A placed database broken three ways: one SRAM loose, turned R90 onto its neighbour, and with
# its VDD! pin cut off. The placement checks must fail on it.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set sram [$block findInst u_core.u_p0.u_sram]
[$sram findITerm VDD!] disconnect
$sram setPlacementStatus PLACED
$sram setOrient R90

source flow/place_checks.tcl
