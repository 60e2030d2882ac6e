# Boundary clock window on the routed top (Kinnow-BCL design review, R10): each lane's port
# registers and the top's registers on that lane's ports within 0.3 ns of each other. Flat timing
# of run 5 put them 0.316 to 0.625 ns apart at slow: the lane pins' delay buffers had been set at
# the tree against the lane's views after its tree, whose port-register latency the lane's route ECO
# changed, and a few of the top's registers hang on leaves 0.3 ns later than the rest. The route
# ECO retunes each lane pin's delay buffers against the final lane, then moves the top's registers
# that fall outside the window onto a nearby leaf of the same tree.
source [file join [file dirname [info script]] clock_tree.tcl]

namespace eval ::top_port_clock {
  variable limit 0.3
  # Kept inside the limit on each side
  variable margin 0.04
  variable max_added 4
  # Each lane's port registers after the retuning: {lane {corner {low high}}}
  variable windows [dict create]
}

proc ::top_port_clock::median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

proc ::top_port_clock::arrivals { pins corner } {
  set values {}
  foreach pin $pins {
    set value [top_clock::arrival $pin $corner clk]
    if { $value ne "" } {
      lappend values $value
    }
  }
  return $values
}

# Delay buffers in front of a lane pin, the pin's own driver first
proc ::top_port_clock::delay_chain { pin } {
  set chain {}
  set net [[top_clock::iterm $pin] getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![string match clkdly_* [[$driver getInst] getName]] } {
      return $chain
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Port registers of the lane at one corner before any edit: {low high} of the lane pin's arrival
# plus the final lane's port-register latency
proc ::top_port_clock::lane_window { pin corner } {
  lassign [top_clock::lane_port_latency $corner] mean low high
  set at [top_clock::arrival $pin $corner clk]
  return [list [expr { $at + $low }] [expr { $at + $high }]]
}

# Each lane pin gets the number of delay buffers that brings the middle of its port registers
# nearest the median of the top's registers on its ports at both corners. The step of one buffer
# is measured on the buffers that the tree step put there. Sets each lane's window after the edit.
proc ::top_port_clock::retune_lanes { } {
  variable max_added
  variable windows
  lassign [top_clock::corners] slow fast
  set steps [dict create $slow {} $fast {}]
  foreach pin [lane_clock::pins] {
    foreach inst [delay_chain $pin] {
      foreach corner [list $slow $fast] {
        dict lappend steps $corner [expr { [top_clock::arrival [sta::find_pin "[$inst getName]/X"] $corner clk] \
          - [top_clock::arrival [sta::find_pin "[$inst getName]/A"] $corner clk] }]
      }
    }
  }
  if { [dict get $steps $slow] == {} } {
    error "top_port_clock: no delay buffer in front of any lane pin"
  }
  foreach corner [list $slow $fast] {
    set values [dict get $steps $corner]
    dict set step $corner [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  # Measured before any edit
  set plan {}
  foreach pin [lane_clock::pins] {
    set tops [top_clock::boundary_pins [get_cells -of_objects $pin]]
    set error [dict create]
    set window [dict create]
    foreach corner [list $slow $fast] {
      lassign [lane_window $pin $corner] low high
      dict set window $corner [list $low $high]
      dict set error $corner [expr { ($low + $high) / 2.0 - [median [arrivals $tops $corner]] }]
    }
    set chain [delay_chain $pin]
    set best 0
    set best_worst 1e9
    for { set count [expr { -[llength $chain] }] } { $count <= $max_added } { incr count } {
      set worst 0.0
      foreach corner [list $slow $fast] {
        set worst [tcl::mathfunc::max $worst \
          [expr { abs([dict get $error $corner] + $count * [dict get $step $corner]) }]]
      }
      if { $worst < $best_worst - 1e-6 } {
        set best $count
        set best_worst $worst
      }
    }
    lappend plan [list $pin $chain $best $error $window]
  }
  foreach item $plan {
    lassign $item pin chain best error window
    set lane [get_full_name [get_cells -of_objects $pin]]
    for { set index 0 } { $index < -$best } { incr index } {
      top_clock::undo_buffer [[lindex $chain $index] getName]
    }
    set name [string map {. _ / _} [get_full_name $pin]]
    for { set index 0 } { $index < $best } { incr index } {
      lassign [top_clock::location [top_clock::iterm $pin]] x y
      set suffix 0
      while { [[top_clock::block] findInst clkdly_${name}_eco$suffix] ne "NULL" } {
        incr suffix
      }
      set buffer [get_full_name [insert_buffer -buffer_cell $top_clock::lane_buffer -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $y - 8000 }]]] \
        -buffer_name clkdly_${name}_eco$suffix -net_name clkdly_${name}_eco${suffix}_net]]
      top_clock::mark_clock_output $buffer
    }
    foreach corner [list $slow $fast] {
      set moved [expr { $best * [dict get $step $corner] }]
      lassign [dict get $window $corner] low high
      dict set windows $lane $corner [list [expr { $low + $moved }] [expr { $high + $moved }]]
    }
    utl::info FLW 1001 [format "Lane clock %s: %+d delay buffers (%d before, %.3f / %.3f ns each); port registers %+.3f ns at %s and %+.3f at %s from the top's median, %+.3f and %+.3f after" \
      [get_full_name $pin] $best [llength $chain] [dict get $step $slow] [dict get $step $fast] \
      [dict get $error $slow] $slow [dict get $error $fast] $fast \
      [expr { [dict get $error $slow] + $best * [dict get $step $slow] }] \
      [expr { [dict get $error $fast] + $best * [dict get $step $fast] }]]
  }
}

# The clock net at the root of a net's buffer tree: a clock gate's output or the clock port
proc ::top_port_clock::tree_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Top registers on a lane's ports outside the range that keeps them within the limit of the lane's
# port registers, at either corner, move to the nearest leaf of the same tree within reach whose
# registers lie inside it at both corners
proc ::top_port_clock::rehang { reach } {
  variable limit
  variable margin
  variable windows
  lassign [top_clock::corners] slow fast
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # Leaves: {net {register clock pins}}, fewer loads than the fanout limit
  set leaves [dict create]
  foreach net [[top_clock::block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set clocks {}
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
        if { [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock] } {
          lappend clocks $iterm
        }
      }
    }
    if { $clocks != {} && $loads < $top_clock::max_fanout } {
      dict set leaves $net $clocks
    }
  }
  set moves 0
  set left 0
  foreach pin [lane_clock::pins] {
    set unplaced [dict create]
    set lane [get_full_name [get_cells -of_objects $pin]]
    set range [dict create]
    foreach corner [list $slow $fast] {
      lassign [dict get $windows $lane $corner] low high
      dict set range $corner [list [expr { $high - $limit + $margin }] [expr { $low + $limit - $margin }]]
    }
    foreach clock_pin [top_clock::boundary_pins [get_cells -of_objects $pin]] {
      set inside 1
      foreach corner [list $slow $fast] {
        set at [top_clock::arrival $clock_pin $corner clk]
        lassign [dict get $range $corner] low high
        if { $at eq "" || $at < $low || $at > $high } {
          set inside 0
        }
      }
      if { $inside } {
        continue
      }
      set iterm [top_clock::iterm $clock_pin]
      set old [$iterm getNet]
      set root [tree_root $old]
      lassign [top_clock::location $iterm] x y
      set best {}
      dict for {net clocks} $leaves {
        if { $net == $old || [llength [$net getITerms]] > $top_clock::max_fanout } {
          continue
        }
        set near {}
        foreach clock $clocks {
          lassign [top_clock::location $clock] cx cy
          set distance [expr { (abs($cx - $x) + abs($cy - $y)) / double($dbu) }]
          if { $near == {} || $distance < [lindex $near 1] } {
            set near [list $clock $distance]
          }
        }
        lassign $near clock distance
        if { $distance > $reach || ($best != {} && $distance >= [lindex $best 1]) } {
          continue
        }
        set fits 1
        foreach corner [list $slow $fast] {
          set at [top_clock::arrival [top_clock::sta_pin $clock] $corner clk]
          lassign [dict get $range $corner] low high
          if { $at eq "" || $at < $low || $at > $high } {
            set fits 0
          }
        }
        if { $fits && [tree_root $net] eq $root } {
          set best [list $net $distance [top_clock::arrival [top_clock::sta_pin $clock] $slow clk]]
        }
      }
      set name [get_full_name [get_cells -of_objects $clock_pin]]
      set was [top_clock::arrival $clock_pin $slow clk]
      if { $best == {} } {
        dict lappend unplaced $root $iterm
        continue
      }
      lassign $best net distance at
      $iterm disconnect
      $iterm connect $net
      utl::info FLW 1003 [format "Port window: %s from %s (%.3f ns) to %s (%.3f ns at %s, %.0f um)" \
        $name [$old getName] $was [$net getName] $at $slow $distance]
      incr moves
    }
    # Registers with no such leaf within reach: new leaves for them
    dict for {root iterms} $unplaced {
      incr left [new_leaves $iterms $range $root $leaves $reach]
    }
  }
  utl::info FLW 1004 "Port window: $moves top registers moved, $left left outside"
  return $moves
}

# Groups of registers get a leaf buffer of their own beside them, fed through one or two new
# buffers from the nearest net of their tree (within twice the reach) whose arrival, plus that many stages of a leaf
# buffer's delay, lies inside the range at both corners (the parents of the leaves in the range are
# mostly full). Returns the number of registers left outside.
proc ::top_port_clock::new_leaves { iterms range root leaves reach } {
  lassign [top_clock::corners] slow fast
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [top_clock::block]
  # A leaf buffer's delay at each corner: median over the leaves
  set delays [dict create $slow {} $fast {}]
  set master ""
  dict for {net clocks} $leaves {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        set name [[$iterm getInst] getName]
        set master [[[$iterm getInst] getMaster] getName]
        foreach corner [list $slow $fast] {
          set out [top_clock::arrival [sta::find_pin $name/X] $corner clk]
          set in [top_clock::arrival [sta::find_pin $name/A] $corner clk]
          if { $out ne "" && $in ne "" } {
            dict lappend delays $corner [expr { $out - $in }]
          }
        }
      }
    }
  }
  foreach corner [list $slow $fast] {
    dict set stage $corner [median [dict get $delays $corner]]
  }
  # Feeding nets of the tree with room: {net stages x y}
  set feeds {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $driver eq "" || $loads >= $top_clock::max_fanout - 1 } {
      continue
    }
    set pin [top_clock::sta_pin $driver]
    foreach stages {1 2} {
      set fits 1
      foreach corner [list $slow $fast] {
        set at [top_clock::arrival $pin $corner clk]
        lassign [dict get $range $corner] low high
        if { $at eq "" || $at + $stages * [dict get $stage $corner] < $low + 0.05
             || $at + $stages * [dict get $stage $corner] > $high - 0.05 } {
          set fits 0
        }
      }
      if { $fits && [tree_root $net] eq $root } {
        lassign [top_clock::location $driver] x y
        lappend feeds [list $net $stages $x $y]
        break
      }
    }
  }
  set left 0
  foreach group [top_clock::groups $iterms] {
    lassign [top_clock::centroid $group] gx gy
    set best {}
    foreach feed $feeds {
      lassign $feed net stages x y
      set distance [expr { (abs($x - $gx) + abs($y - $gy)) / double($dbu) }]
      set loads [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]]
      if { $distance <= 2 * $reach && $loads < $top_clock::max_fanout - 1 \
           && ($best == {} || $distance < [lindex $best 2]) } {
        set best [list $net $stages $distance]
      }
    }
    if { $best == {} } {
      foreach iterm $group {
        utl::warn FLW 1002 [format "Port window: %s, no leaf within %.0f um and no net of its tree within twice that to feed one" \
          [[$iterm getInst] getName] $reach]
      }
      incr left [llength $group]
      continue
    }
    lassign $best net stages distance
    set source $net
    set names {}
    for { set count 0 } { $count < $stages } { incr count } {
      set index 0
      while { [$block findInst clkwin_$index] ne "NULL" } {
        incr index
      }
      lassign [::route_eco::free_spot [expr { $gx / double($dbu) }] [expr { $gy / double($dbu) }] $master] x y
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkwin_$index]
      set output [odb::dbNet_create $block clkwin_${index}_net]
      $output setSigType CLOCK
      [$inst findITerm A] connect $source
      [$inst findITerm X] connect $output
      $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
      $inst setPlacementStatus PLACED
      set source $output
      lappend names clkwin_$index
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $source
    }
    utl::info FLW 1005 [format "Port window: %d registers on %s (%s) at (%.1f, %.1f), fed from %s through %d new buffers, %.0f um; %.3f / %.3f ns a stage" \
      [llength $group] [lindex $names end] $master $x $y [$net getName] $stages $distance \
      [dict get $stage $slow] [dict get $stage $fast]]
  }
  return $left
}
