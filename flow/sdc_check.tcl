# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read once more with their messages captured: a query that finds nothing
# leaves its command without effect and only warns, so it fails the flow here.
utl::teeStringBegin
read_sdc $::env(PROJECT_SDC)
set sdc_messages [utl::teeStringEnd]

set unmatched [regexp -all -inline -line {^.*(?:STA-0363|STA-0366|STA-0349|STA-0350|STA-0351|STA-0352|STA-047\d|not found|matches nothing).*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  utl::error FLW 910 "constraints that match nothing in $::env(PROJECT_SDC):\n[join $unmatched \n]"
}
utl::info FLW 911 "every constraint of $::env(PROJECT_SDC) matches"
