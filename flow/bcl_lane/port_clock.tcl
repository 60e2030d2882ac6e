# Lane port-register clock: the registers at the lane's data ports clock within a window of their
# median arrival, so that with the top's registers they stay within 0.3 ns (Kinnow-BCL design
# review, R10). No layer runs upright over an SRAM, so a tree wire between two points above and
# below an SRAM goes round it through a side channel: the tree builder's estimate misses that
# detour (clknet_1_1_0 took 880 um for 210 um, 0.25 ns late at slow after routing), and every
# register under such a wire comes late. Procedures only; flow/bcl_lane/post_cts.tcl runs them
# after the tree, before the SRAM clocks are hung on it.
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

namespace eval ::lane_port_clock {
  # Lane data ports (clock, reset, test and scan pins are no port registers' paths)
  variable prefixes {wf_ cl_ cfg_ lc_ ft_ st_}
  # Window around the median arrival at the slow corner (s) and the tries per moved load
  variable window 0.06e-9
  variable tries 20
  # A load on a crossed tap moves only to a tap that lands within this of the median (s)
  variable accept 0.10e-9
  # Wire delay per um of tap distance in the first ranking of the taps (s)
  variable wire_delay 0.3e-12
  # Taps further than this from the moved load are not tried (um): a leaf buffer's input may take a
  # long wire, a register's clock pin only a short one (clock-pin slew)
  variable reach_buffer 600.0
  variable reach_register 150.0
  variable fanout_limit 8
  variable corner slow
  variable dbu 1000.0
}

# SRAM outlines {x0 y0 x1 y1} in DBU
proc ::lane_port_clock::sram_boxes { } {
  set boxes {}
  foreach inst [dict values [lane_plan::find_banks]] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# A wire between two points that both lie over an SRAM's width, one below and one above it
proc ::lane_port_clock::crosses { boxes x0 y0 x1 y1 } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { min($y0, $y1) < $by0 && max($y0, $y1) > $by1 && $x0 > $bx0 && $x0 < $bx1 && $x1 > $bx0 && $x1 < $bx1 } {
      return 1
    }
  }
  return 0
}

proc ::lane_port_clock::location { iterm } {
  return [lane_sram_clock::centre [[$iterm getInst] getBBox]]
}

proc ::lane_port_clock::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc ::lane_port_clock::is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Tree nets below a root net through buffers: each net and whether a wire to it, or above it,
# crosses an SRAM ({net crossed})
proc ::lane_port_clock::tree_nets { root boxes } {
  set found {}
  set queue [list [list $root 0]]
  while { $queue != {} } {
    lassign [lindex $queue 0] net crossed
    set queue [lrange $queue 1 end]
    lappend found [list $net $crossed]
    set source [driver $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![is_buffer $inst] || [string match lane_sram_clock_* [$inst getName]] } {
        continue
      }
      set below $crossed
      if { $source != "" } {
        lassign [location $source] x0 y0
        lassign [location $iterm] x1 y1
        if { [crosses $boxes $x0 $y0 $x1 $y1] } {
          set below 1
        }
      }
      set out [[$inst findITerm X] getNet]
      if { $out != "NULL" } {
        lappend queue [list $out $below]
      }
    }
  }
  return $found
}

# Tree that the clock tree builder named a net for (clknet_LEVEL_..._TREE), empty for other nets
proc ::lane_port_clock::tree_name { net } {
  if { [regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+_[0-9]+)_(.+)$} [$net getName] -> tree] } {
    return $tree
  }
  return ""
}

# Root of a clock pin's branch: up through buffers to the net that a gate or a port drives
proc ::lane_port_clock::branch_root { net } {
  while { 1 } {
    set source [driver $net]
    if { $source == "" || ![is_buffer [$source getInst]] } {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

# Clock pins of the registers at the data ports (captured from an input, launching an output)
proc ::lane_port_clock::port_registers { } {
  variable prefixes
  set pins [dict create]
  foreach port [get_ports *] {
    set name [get_name $port]
    set data 0
    foreach prefix $prefixes {
      if { [string match $prefix* $name] } {
        set data 1
      }
    }
    if { !$data } {
      continue
    }
    if { [get_property $port direction] == "input" } {
      foreach end [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled] {
        set inst [sta::sta_to_db_inst [$end instance]]
        set clock [$inst findITerm CLK]
        if { $clock != "NULL" } {
          dict set pins [$inst getName] $clock
        }
      }
    } else {
      foreach start [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled] {
        if { [get_property $start is_register_clock] } {
          set inst [sta::sta_to_db_inst [$start instance]]
          dict set pins [$inst getName] [$inst findITerm CLK]
        }
      }
    }
  }
  return $pins
}

proc ::lane_port_clock::arrival { iterm } {
  variable corner
  return [lane_sram_clock::arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
}

proc ::lane_port_clock::mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [arrival $iterm] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

proc ::lane_port_clock::median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Taps that one load may move to, nearest in estimated arrival first: {rank net distance}
proc ::lane_port_clock::candidates { load registers target boxes below } {
  variable reach_buffer
  variable reach_register
  variable fanout_limit
  variable wire_delay
  variable dbu
  set reach [expr { [[$load getMTerm] getName] == "CLK" ? $reach_register : $reach_buffer }]
  set old [$load getNet]
  set tree [tree_name $old]
  lassign [location $load] x y
  # The load's own stage: from its tap's driver to the port registers below it
  set stage [expr { [mean_arrival $registers] - [arrival [driver $old]] }]
  set found {}
  foreach entry [tree_nets [branch_root $old] $boxes] {
    lassign $entry net crossed
    if { [dict exists $below [$net getName]] } {
      continue
    }
    set source [driver $net]
    # Only nets of the load's own tree
    if { $crossed || $source == "" || [tree_name $net] != $tree || $tree == ""
         || ($net != $old && [lane_sram_clock::load_count $net] >= $fanout_limit) } {
      continue
    }
    lassign [location $source] sx sy
    set distance [expr { (abs($sx - $x) + abs($sy - $y)) / $dbu }]
    if { $distance > $reach || [crosses $boxes $sx $sy $x $y] } {
      continue
    }
    lappend found [list [expr { abs([arrival $source] + $stage + $wire_delay * $distance - $target) }] $net $distance]
  }
  return [lsort -real -index 0 $found]
}

# Every load tried on its next candidate at once, one estimate a round; then each load keeps the
# tried tap that landed nearest the target, within the taps' fanout limit
proc ::lane_port_clock::move_all { loads load_iterm target boxes crossed } {
  variable tries
  variable accept
  variable fanout_limit
  # Never a net below any moved buffer: two moves in one round could close a loop
  set below [dict create]
  dict for {name load} $load_iterm {
    if { [is_buffer [$load getInst]] } {
      foreach entry [tree_nets [[[$load getInst] findITerm X] getNet] $boxes] {
        dict set below [[lindex $entry 0] getName] 1
      }
    }
  }
  set ranked [dict create]
  set tried [dict create]
  dict for {name registers} $loads {
    set load [dict get $load_iterm $name]
    dict set ranked $name [candidates $load $registers $target $boxes $below]
    # A crossed tap is no option: its lateness is not in the estimate
    if { [dict get $crossed [[$load getNet] getName]] } {
      dict set tried $name {}
    } else {
      dict set tried $name [list [list [expr { abs([mean_arrival $registers] - $target) }] [$load getNet] [mean_arrival $registers] 0]]
    }
    dict set origin $name [$load getNet]
  }
  for { set round 0 } { $round < $tries } { incr round } {
    set added [dict create]
    set moved {}
    dict for {name list} $ranked {
      set candidate [lindex $list $round]
      if { $candidate == {} } {
        continue
      }
      lassign $candidate rank net distance
      set count [expr { [lane_sram_clock::load_count $net] + ([dict exists $added [$net getName]] ? 1 : 0) }]
      if { $net != [dict get $origin $name] && $count >= $fanout_limit } {
        continue
      }
      dict incr added [$net getName]
      set load [dict get $load_iterm $name]
      $load disconnect
      $load connect $net
      lappend moved [list $name $net $distance]
    }
    if { $moved == {} } {
      break
    }
    estimate_parasitics -placement
    foreach entry $moved {
      lassign $entry name net distance
      set landed [mean_arrival [dict get $loads $name]]
      dict lappend tried $name [list [expr { abs($landed - $target) }] $net $landed $distance]
    }
  }
  # Back to the original taps, then the best tried tap of each load, best loads first
  dict for {name net} $origin {
    set load [dict get $load_iterm $name]
    $load disconnect
    $load connect $net
  }
  set order {}
  dict for {name options} $tried {
    set options [lsort -real -index 0 $options]
    if { $options != {} && [lindex $options 0 0] <= $accept } {
      lappend order [list $name [lindex $options 0 0]]
    }
  }
  set order [lsort -real -index 1 $order]
  set chosen [dict create]
  foreach name [dict keys $tried] {
    dict set chosen $name [list [[dict get $origin $name] getName] "kept (no tap)" 0 0]
  }
  foreach entry $order {
    set name [lindex $entry 0]
    set load [dict get $load_iterm $name]
    foreach option [lsort -real -index 0 [dict get $tried $name]] {
      lassign $option error net landed distance
      if { $error > $accept && $net != [dict get $origin $name] } {
        continue
      }
      if { $net == [dict get $origin $name] || [lane_sram_clock::load_count $net] < $fanout_limit } {
        $load disconnect
        $load connect $net
        dict set chosen $name [list [[dict get $origin $name] getName] [$net getName] $landed $distance]
        break
      }
    }
  }
  estimate_parasitics -placement
  return $chosen
}

# Loads to move for the port registers on crossed taps or outside the window: the leaf buffer when
# it drives registers only, else the register's clock pin ({loads load_iterm})
proc ::lane_port_clock::loads_outside { registers crossed target } {
  variable window
  set loads [dict create]
  set load_iterm [dict create]
  dict for {name iterm} $registers {
    set net [$iterm getNet]
    set time [arrival $iterm]
    set on_crossed [expr { [dict exists $crossed [$net getName]] && [dict get $crossed [$net getName]] }]
    if { !$on_crossed && abs($time - $target) <= $window } {
      continue
    }
    set load $iterm
    set source [driver $net]
    if { $source != "" && [is_buffer [$source getInst]] } {
      set leaf 1
      # The tree builder's dummy loads (clkload*) go with their leaf
      foreach other [$net getITerms] {
        if { [$other isInputSignal] && [[$other getMTerm] getName] != "CLK"
             && ![string match clkload* [[$other getInst] getName]] } {
          set leaf 0
        }
      }
      if { $leaf } {
        set load [[$source getInst] findITerm A]
      }
    }
    set key "[[$load getInst] getName]/[[$load getMTerm] getName]"
    dict lappend loads $key $iterm
    dict set load_iterm $key $load
  }
  return [list $loads $load_iterm]
}

# Port registers off crossed branches and into the window around the median of the others
proc ::lane_port_clock::balance { report } {
  variable window
  variable corner
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set boxes [sram_boxes]
  set registers [port_registers]
  # Nets below an SRAM crossing, over every branch that holds a port register
  set crossed [dict create]
  set roots [dict create]
  dict for {name iterm} $registers {
    dict set roots [[branch_root [$iterm getNet]] getName] [branch_root [$iterm getNet]]
  }
  dict for {name root} $roots {
    foreach entry [tree_nets $root $boxes] {
      lassign $entry net flag
      dict set crossed [$net getName] $flag
    }
  }
  set clear {}
  dict for {name iterm} $registers {
    if { ![dict get $crossed [[$iterm getNet] getName]] } {
      lappend clear [arrival $iterm]
    }
  }
  set target [median $clear]
  set stream [open $report w]
  puts $stream "# Generated by flow/bcl_lane/port_clock.tcl: port-register loads moved on the tree ($corner, estimated, ns)"
  puts $stream [format "# target %.3f ns (median of %d port registers on uncrossed branches), window %.3f ns" \
    [expr { $target * 1e9 }] [llength $clear] [expr { $window * 1e9 }]]
  puts $stream "pass\tload\tport_registers\tfrom\tto\tbefore\tafter\ttap_distance_um"
  # Two passes: the second takes the loads that the first one's moves together left outside
  set moves 0
  foreach pass {1 2} {
    lassign [loads_outside $registers $crossed $target] loads load_iterm
    if { [dict size $loads] == 0 } {
      break
    }
    set before [dict create]
    dict for {name pins} $loads {
      dict set before $name [mean_arrival $pins]
    }
    set chosen [move_all $loads $load_iterm $target $boxes $crossed]
    foreach name [lsort [dict keys $loads]] {
      lassign [dict get $chosen $name] from to planned distance
      puts $stream [format "%d\t%s\t%d\t%s\t%s\t%.3f\t%.3f\t%.0f" $pass $name [llength [dict get $loads $name]] $from $to \
        [expr { [dict get $before $name] * 1e9 }] [expr { [mean_arrival [dict get $loads $name]] * 1e9 }] $distance]
      if { $from != $to && $to != "kept (no tap)" } {
        incr moves
      }
    }
    # Moved loads sit on uncrossed taps now
    dict for {name pins} $loads {
      if { [lindex [dict get $chosen $name] 1] != "kept (no tap)" } {
        foreach pin $pins {
          dict set crossed [[$pin getNet] getName] 0
        }
      }
    }
  }
  foreach spread_corner [list $corner fast] {
    set times [lmap iterm [dict values $registers] {
      lane_sram_clock::arrival "[[$iterm getInst] getName]/CLK" $spread_corner
    }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $stream [format "# %d port registers at %s %.3f to %.3f ns after, spread %.3f ns (estimated, crossings not seen)" \
      [llength $times] $spread_corner [expr { $low * 1e9 }] [expr { $high * 1e9 }] [expr { ($high - $low) * 1e9 }]]
  }
  close $stream
  utl::info FLW 953 [format "Port-register clock: %d moves towards %.3f ns at %s (window %.3f ns)" \
    $moves [expr { $target * 1e9 }] $corner [expr { $window * 1e9 }]]
}

# Late port registers on the routed lane (route ECO): a register later than the median arrival by
# more than the window moves to the nearest clock net of its tree whose registers arrive within half
# the window of the median. The tree stage judges taps on the placement estimate; a leaf that found
# no tap on its own side stays late (clknet_leaf_108 under clknet_6_44_0: u_input.port_q[14] 0.23 ns
# after the median at slow, extracted, after the round final).
proc ::lane_port_clock::rehang_late { window reach } {
  variable fanout_limit
  variable dbu
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes [sram_boxes]
  set registers [port_registers]
  set times [dict create]
  dict for {name iterm} $registers {
    dict set times $name [lane_sram_clock::arrival "$name/CLK" slow]
  }
  set target [median [dict values $times]]
  # Clock nets that drive registers: {net {register clock pins}}
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [tree_name $net] == "" || [lane_sram_clock::load_count $net] >= $fanout_limit } {
      continue
    }
    set clocks [lmap iterm [$net getITerms] {
      expr { [[$iterm getMTerm] getName] == "CLK" && [$iterm isInputSignal] ? $iterm : [continue] }
    }]
    if { [llength $clocks] } {
      dict set nets $net $clocks
    }
  }
  set moves 0
  dict for {name iterm} $registers {
    set late [expr { [dict get $times $name] - $target }]
    if { $late <= $window } {
      continue
    }
    set old [$iterm getNet]
    lassign [location $iterm] x y
    set best {}
    dict for {net clocks} $nets {
      if { $net == $old || [tree_name $net] != [tree_name $old] } {
        continue
      }
      # Nearest register on the net, and the arrival there
      set near {}
      foreach clock $clocks {
        lassign [location $clock] cx cy
        set distance [expr { (abs($cx - $x) + abs($cy - $y)) / $dbu }]
        if { $near == "" || $distance < [lindex $near 1] } {
          set near [list $clock $distance $cx $cy]
        }
      }
      lassign $near clock distance cx cy
      if { $distance > $reach || ($best != "" && $distance >= [lindex $best 1])
           || [crosses $boxes $x $y $cx $cy] } {
        continue
      }
      set time [lane_sram_clock::arrival "[[$clock getInst] getName]/CLK" slow]
      if { abs($time - $target) <= $window / 2 } {
        set best [list $net $distance [[$clock getInst] getName] $time]
      }
    }
    if { $best == "" } {
      utl::warn FLW 993 [format "Port-register clock: %s %.3f ns late, no net within %.0f um" \
        $name [expr { $late * 1e9 }] $reach]
      continue
    }
    lassign $best net distance other time
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 994 [format "Port-register clock: %s %.3f ns late, from %s to %s (%s at %.3f ns, %.0f um)" \
      $name [expr { $late * 1e9 }] [$old getName] [$net getName] $other [expr { $time * 1e9 }] $distance]
    incr moves
  }
  utl::info FLW 995 [format "Port-register clock: %d late registers moved (median %.3f ns at slow, window %.3f ns)" \
    $moves [expr { $target * 1e9 }] [expr { $window * 1e9 }]]
  return $moves
}
