# Constraints that name a synchronizer the design lacks: the constraint check must fail.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
source flow/sdc_check.tcl
