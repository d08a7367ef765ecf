# Swap every flop for its scan twin. Scan enable joins the scan_en pad, and each flop's scan
# input takes its own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set scan_en_pad [$block findInst u_pad_scan_en]
if {$scan_en_pad eq "NULL"} {
  utl::error FLW 901 "scan_replace: no pad u_pad_scan_en"
}
set scan_en [[$scan_en_pad findITerm p2c] getNet]

# The scan twin has two more pins, so each flop is rebuilt under its own name and nets.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm Q] connect $q_net
  [$scan_flop findITerm SCE] connect $scan_en
  [$scan_flop findITerm SCD] connect $q_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0 || $swapped == 0} {
  utl::error FLW 902 "scan_replace: $swapped flops swapped, $left left without scan"
}
utl::info FLW 903 "scan_replace: $swapped flops swapped to scan flops"

# Clock gates from synthesis come with their test enable tied low. Joined to scan_en, every gate
# passes the clock while the chains shift.
set gates_joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_en} {
      $test_enable disconnect
      $test_enable connect $scan_en
      incr gates_joined
    }
  }
}
utl::info FLW 904 "scan_replace: $gates_joined clock gates joined to scan_en"

# The rebuilt flops lose the exceptions that named them, so the constraints are read again.
read_sdc $::env(PROJECT_SDC)
