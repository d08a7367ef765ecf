# SRAM CLOCK BRANCHES
# Sourced after the tree is built, where the release's settings ask for it (SRAM_BRANCHES).
#
# The tree builder hangs each SRAM's clock pins on a leaf buffer of their own and its read-data
# registers behind their clock gate on another branch, so that the two parted three or more levels
# above the leaves. At the slow corner the 5% derate then fell on some 1.4 ns of tree on each
# side, and the macro came in after its registers: the read paths, the longest at 8.00 ns, lost
# both. Each macro's clock pins are moved here to the net that feeds its read-data registers'
# clock gate (or their leaf buffers, where no gate stands between), so that macro and registers
# share the tree down to the last buffers and the macro is clocked ahead of its registers by the
# gate and the leaf buffer. The pins stay behind the same clock gates as before, so the function
# is unchanged. Where that net already drives the library's fanout limit of 8, the net above it
# is taken.
#
# The advance is then set by buffers between that net and the macro's clock pins, added one at a
# time while the macro comes in earlier than its target: SRAM_ADVANCE_2P (ns) before the mean of
# its read-data registers for u_p0 and u_p1, whose reads are about 0.17 ns slower than the 1P
# macros', and SRAM_ADVANCE_1P for the others. Without the buffers the macros came in 0.24 to
# 0.65 ns ahead, which the skew over every sink does not allow. The skew is judged afterwards by
# the clock report.
set block [ord::get_db_block]

proc ::sram_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::sram_is_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc ::sram_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]
}

# The clock gates between a net and the clock's source, nearest first
proc ::sram_gates_above {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [sram_net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[sram_is_gate $inst]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[sram_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

proc ::sram_loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc ::sram_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

estimate_parasitics -placement
set moves {}
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set macro_name [$macro getName]
  set wrapper [string range $macro_name 0 end-7]
  set registers [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" "$wrapper.rdata_q*"]
  if {[llength $registers] == 0} {
    utl::error FLW 946 "$macro_name: no read-data registers under $wrapper"
  }
  set register_pins [get_pins -of_objects $registers -filter "lib_pin_name == CLK"]

  # The branch net: above the first register's leaf buffers and its clock gate, if any.
  set register [sta::sta_to_db_inst [lindex $registers 0]]
  set net [[$register findITerm CLK] getNet]
  set branch NULL
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [sram_net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[sram_is_gate $inst]} {
      set branch [[$inst findITerm CLK] getNet]
      break
    } elseif {[sram_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      if {$depth == 0} {
        set branch $net
      }
    } else {
      break
    }
  }
  if {$branch eq "NULL"} {
    utl::error FLW 947 "$macro_name: no clock branch found above [$register getName]"
  }

  set clock_iterms {}
  foreach iterm [$macro getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_iterms $iterm
    }
  }
  set old_nets {}
  foreach iterm $clock_iterms {
    if {[lsearch -exact $old_nets [$iterm getNet]] < 0} {
      lappend old_nets [$iterm getNet]
    }
  }
  set gates [sram_gates_above [lindex $old_nets 0]]
  # Up the branch while the net has no room for the macro's clock pins. Where the release sets
  # CLOCK_ROOM_BUFFER and no net up to the gate has room, loads of the first net go behind a new
  # buffer until it has.
  set room_buffer [expr {[info exists ::env(CLOCK_ROOM_BUFFER)] && $::env(CLOCK_ROOM_BUFFER)}]
  set first_branch $branch
  while {[sram_loads $branch] + [llength $clock_iterms] > 8} {
    set driver [sram_net_driver $branch]
    if {$driver eq "NULL" || ![sram_is_buffer [$driver getInst]]} {
      if {!$room_buffer} {
        utl::error FLW 948 "$macro_name: no net with room for its clock pins above [$register getName]"
      }
      set branch $first_branch
      set loads {}
      foreach iterm [$branch getITerms] {
        if {[$iterm isInputSignal] && [llength $loads] < [sram_loads $branch] + [llength $clock_iterms] - 7} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      set room [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name sram_room -net_name sram_room]
      utl::info FLW 954 "$macro_name: [llength $loads] loads of [$branch getName] behind [get_full_name $room]"
      break
    }
    set branch [[[$driver getInst] findITerm A] getNet]
  }
  if {[sram_gates_above $branch] ne $gates} {
    utl::error FLW 949 "$macro_name: [$branch getName] lies behind other clock gates ([sram_gates_above $branch]) than its clock pins ($gates)"
  }

  set macro_pins [get_pins $macro_name/?_CLK]
  set before [sram_mean_arrival $macro_pins]
  set registers_before [sram_mean_arrival $register_pins]
  foreach iterm $clock_iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  # A leaf buffer left without loads goes, with its net.
  foreach old $old_nets {
    if {[sram_loads $old] == 0} {
      set leaf [[sram_net_driver $old] getInst]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $old
    }
  }
  # Where the release sets SRAM_DELAY_AT_BRANCH, a first buffer goes between the branch and the
  # macro at once, beside the branch net's driver, so that the long wire to the macro hangs on that
  # buffer, an 8x one, since a 2x one put u_snapshot 0.33 ns behind its registers. Without it the
  # wire sat on the branch net while the other macros were tuned: on u_cg_rls's output it made the
  # whole RLS branch 0.48 ns later. The buffer is not counted below.
  set isolation ""
  if {[info exists ::env(SRAM_DELAY_AT_BRANCH)] && $::env(SRAM_DELAY_AT_BRANCH)} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $macro_name/?_CLK] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay]
    set_dont_touch $buffer
    lassign [[[sram_net_driver $branch] getInst] getLocation] x y
    [$block findInst [get_full_name $buffer]] setLocation $x $y
    set isolation [get_full_name $buffer]
  }
  lappend moves $macro_name $wrapper [$branch getName] $before $registers_before $isolation
}

estimate_parasitics -placement
proc ::sram_advance {macro_name wrapper} {
  set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" "$wrapper.rdata_q*"] \
    -filter "lib_pin_name == CLK"]
  return [expr {[sram_mean_arrival $register_pins] - [sram_mean_arrival [get_pins $macro_name/?_CLK]]}]
}

foreach {macro_name wrapper branch_name before registers_before isolation} $moves {
  if {[regexp {\.u_p[01]\.} $macro_name]} {
    set target $::env(SRAM_ADVANCE_2P)
  } else {
    set target $::env(SRAM_ADVANCE_1P)
  }
  set advance [sram_advance $macro_name $wrapper]
  # A macro that the first buffer leaves behind its registers gets a 16x one there.
  if {$isolation ne "" && $advance < 0.0} {
    set db_isolation [[ord::get_db_block] findInst $isolation]
    $db_isolation setDoNotTouch 0
    $db_isolation swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    $db_isolation setDoNotTouch 1
    estimate_parasitics -placement
    set advance [sram_advance $macro_name $wrapper]
  }
  set buffers 0
  while {$advance - $target > 0.05 && $buffers < 8} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $macro_name/?_CLK] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set last $advance
    set advance [sram_advance $macro_name $wrapper]
    incr buffers
    # The last buffer goes again if it took the macro further from its target, or behind its
    # read-data registers.
    if {abs($advance - $target) > abs($last - $target) || $advance < 0.0} {
      set db_buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
      $db_buffer setDoNotTouch 0
      set input_net [[$db_buffer findITerm A] getNet]
      set output_net [[$db_buffer findITerm X] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $db_buffer} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $db_buffer
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      set advance [sram_advance $macro_name $wrapper]
      incr buffers -1
      break
    }
  }
  set after [sram_mean_arrival [get_pins $macro_name/?_CLK]]
  utl::info FLW 951 [format "%s on %s with %d buffers: clock at %.3f ns (%.3f before), advance %.3f ns on its read registers (%.3f before), target %.3f" \
    $macro_name $branch_name $buffers $after $before $advance [expr {$registers_before - $before}] $target]
}
