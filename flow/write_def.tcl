read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)

# The placed netlist, with scan flops and the clock gates' test enables, for the equivalence check.
# Bond pads, corners and I/O fillers have no function and no Liberty view, so they are left out.
if {[info exists ::env(NETLIST_FILE)]} {
  set physical {}
  foreach master {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
                  sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} {
    if {[[ord::get_db] findMaster $master] ne "NULL"} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_FILE)
}
