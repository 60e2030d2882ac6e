# Lane SRAM clock schedule: each SRAM clock pin hangs on a tree node about 1.1 ns ahead of the
# registers around that SRAM, through a buffer beside the pin, so that the SRAMs' input hold of 0.85
# to 1.0 ns at the slow corner is met by the schedule and not by delay cells (Kinnow-BCL design
# review, R14). Procedures only; flow/bcl_lane/post_cts.tcl runs them after the tree.
source [file join [file dirname [info script]] plan.tcl]
# Clock arrivals by corner (::clock_arrival), as the SDC's port budgets count them
source /opt/signoff/sdc.tcl

namespace eval ::lane_sram_clock {
  # Lead of the SRAM clock over the mean of the registers that drive its inputs, at the slow corner
  # (s). At the bank bus's slews the SRAM's data-in hold is 1.02 ns at slow and 0.40 ns at fast, the
  # registers' clock to output 0.29 and 0.12 ns, and the fast corner keeps about half the slow lead:
  # with the hold uncertainty (0.05 ns) and the flow's margin (0.08 ns), 0.86 ns over the earliest
  # register at slow, about 1.06 ns over the mean. A lead of 0.55 ns left 1,135 hold buffers on the
  # SRAM inputs (lane clock tree run with sram_clock.tcl at 0.55 ns, flow log 4_1_cts).
  variable early 1.1e-9
  if { [info exists ::env(LANE_SRAM_CLOCK_EARLY)] && $::env(LANE_SRAM_CLOCK_EARLY) != "" } {
    set early [expr { $::env(LANE_SRAM_CLOCK_EARLY) * 1e-9 }]
  }
  # Accept a tap this close to the target (s); otherwise the closest of the tried taps
  variable tolerance 0.05e-9
  # Taps further than this from the SRAM clock pin are not tried (um): their wire would slow the edge
  variable reach 350.0
  variable tries 8
  variable buffer_master sg13g2_buf_4
  variable fanout_limit 8
  variable corner_slow slow
  variable corner_fast fast
  variable dbu 1000.0
}

# Clock arrival of a pin (s) at a corner, the clk edge that reaches it upright
proc ::lane_sram_clock::arrival { pin_name corner } {
  # Paths exist only once timing is up to date
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $times clk $corner] } {
    error "lane_sram_clock: no clk arrival at $pin_name ($corner)"
  }
  return [dict get $times clk $corner]
}

# Flops that drive the SRAM's input pins (inputs) or take its outputs (outputs), through buffers
# (repair's too)
proc ::lane_sram_clock::neighbours { inst side } {
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] == "A_CLK" } {
      continue
    }
    if { [$iterm isInputSignal] != ($side == "inputs") } {
      continue
    }
    set nets [list $net]
    while { $nets != {} } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set master [[$cell getMaster] getName]
        if { $cell == $inst } {
          continue
        }
        if { [string match sg13g2_sdfrbp* $master] } {
          dict set found [$cell getName] 1
        } elseif { [string match sg13g2_buf_* $master] } {
          # Backward from an input, forward from an output
          set next [expr { [$iterm isInputSignal] ? [[$cell findITerm A] getNet] : [[$cell findITerm X] getNet] }]
          if { [$other isInputSignal] == [$iterm isOutputSignal] && $next != "NULL" && $next != $net } {
            lappend nets $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc ::lane_sram_clock::mean_arrival { flops corner } {
  set sum 0.0
  foreach name $flops {
    set sum [expr { $sum + [arrival "$name/CLK" $corner] }]
  }
  return [expr { $sum / [llength $flops] }]
}

# Tree nets reached from a net through buffers: {net driver_instance}
proc ::lane_sram_clock::tree_nets { root } {
  set found {}
  set queue [list $root]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      # Not through the SRAM clock buffers themselves
      if { [string match lane_sram_clock_* [$inst getName]] } {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if { $out != "NULL" } {
        lappend found [list $out $inst]
        lappend queue $out
      }
    }
  }
  return $found
}

proc ::lane_sram_clock::centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::lane_sram_clock::load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Hang one SRAM's clock pin on the tree: a buffer beside the pin, its input moved over the taps
# nearest in arrival until the SRAM clock lands within the tolerance of the target
proc ::lane_sram_clock::attach { index inst root } {
  variable early
  variable tolerance
  variable reach
  variable tries
  variable buffer_master
  variable fanout_limit
  variable corner_slow
  variable corner_fast
  variable dbu
  set block [ord::get_db_block]
  set flops [neighbours $inst inputs]
  set around [mean_arrival $flops $corner_slow]
  set target [expr { $around - $early }]
  lassign [centre [[$inst findITerm A_CLK] getBBox]] pin_x pin_y
  # Buffer beside the pin, in the band that the pins face; legalised with the repairs
  set face [dict get $lane_plan::pin_face $index]
  set offset [expr { int(6.0 * $dbu) * ($face == "south" ? -1 : 1) }]
  set name "lane_sram_clock_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  $buffer setLocation $pin_x [expr { $pin_y + $offset }]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$buffer findITerm X] connect $out
  [$inst findITerm A_CLK] connect $out
  # Taps ranked by their driver's arrival against the target less this buffer's own delay
  set candidates {}
  foreach entry [tree_nets $root] {
    lassign $entry net driver
    if { [load_count $net] >= $fanout_limit } {
      continue
    }
    lassign [centre [$driver getBBox]] x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / $dbu }]
    if { $distance > $reach } {
      continue
    }
    set time [arrival "[$driver getName]/X" $corner_slow]
    lappend candidates [list [expr { abs($time + 0.15e-9 - $target) }] $net $time $distance]
  }
  if { $candidates == {} } {
    error "lane_sram_clock: no tree net within $reach um of [$inst getName]/A_CLK has room for a load"
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr { $tries - 1 }]] {
    lassign $candidate rank net time distance
    set input [$buffer findITerm A]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set landed [arrival "[$inst getName]/A_CLK" $corner_slow]
    set error [expr { abs($landed - $target) }]
    utl::report [format "  SRAM %d tap %s (%.0f um): tap %.3f ns, SRAM clock %.3f ns, target %.3f ns" \
      $index [$net getName] $distance [expr { $time * 1e9 }] [expr { $landed * 1e9 }] [expr { $target * 1e9 }]]
    if { $best == {} || $error < [lindex $best 0] } {
      set best [list $error $net $landed $distance]
    }
    if { $error <= $tolerance } {
      break
    }
  }
  lassign $best error net landed distance
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  utl::info FLW 951 [format "SRAM %d clock on %s (%.0f um away) through %s: %.3f ns, input registers %.3f ns (%d), lead %.3f ns at %s" \
    $index [$net getName] $distance $name [expr { [arrival "[$inst getName]/A_CLK" $corner_slow] * 1e9 }] \
    [expr { $around * 1e9 }] [llength $flops] [expr { ($around - [arrival "[$inst getName]/A_CLK" $corner_slow]) * 1e9 }] $corner_slow]
}

# Each detached SRAM clock pin on the tree of the net it came off
proc ::lane_sram_clock::attach_all { } {
  if { ![info exists ::lane_sram_clocks] } {
    error "lane_sram_clock: the SRAM clock pins were not detached before the tree (PRE_CTS_TCL)"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set banks [lane_plan::find_banks]
  foreach entry $::lane_sram_clocks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set index [lindex [dict keys [dict filter $banks value $inst]] 0]
    attach $index $inst [$block findNet $net_name]
  }
}

# Lead of each SRAM clock over the registers at its inputs and outputs, both corners (ns)
proc ::lane_sram_clock::report { path } {
  variable corner_slow
  variable corner_fast
  set stream [open $path w]
  puts $stream "# Generated by flow/bcl_lane/sram_clock.tcl: SRAM clock arrival against the registers at its inputs and outputs (ns)"
  puts $stream "bank\tcorner\tsram_clock\tside\tregisters\tmean\tmin\tmax\tlead_over_mean\tlead_over_min"
  dict for {index inst} [lane_plan::find_banks] {
    foreach corner [list $corner_slow $corner_fast] {
      set sram [arrival "[$inst getName]/A_CLK" $corner]
      foreach side {inputs outputs} {
        set flops [neighbours $inst $side]
        set times [lmap name $flops { arrival "$name/CLK" $corner }]
        set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
        set low [tcl::mathfunc::min {*}$times]
        puts $stream [format "%d\t%s\t%.3f\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $index $corner \
          [expr { $sram * 1e9 }] $side [llength $flops] [expr { $mean * 1e9 }] [expr { $low * 1e9 }] \
          [expr { [tcl::mathfunc::max {*}$times] * 1e9 }] [expr { ($mean - $sram) * 1e9 }] [expr { ($low - $sram) * 1e9 }]]
      }
    }
  }
  close $stream
}

# Buffers between the registers and the SRAMs' input pins, all four SRAMs
proc ::lane_sram_clock::input_buffers { } {
  set buffers [dict create]
  foreach inst [dict values [lane_plan::find_banks]] {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "A_CLK" } {
        continue
      }
      set net [$iterm getNet]
      while { $net != "NULL" } {
        set driver ""
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driver [$other getInst]
          }
        }
        if { $driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
          break
        }
        dict set buffers [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return [dict size $buffers]
}

