# Before placement repair: a buffer tree on each domain's reset, and a driver at each lane's
# configuration pins. repair_design alone strings a high-fanout net into a chain of buf_2, each
# driving seven loads and the next buffer; on the core reset that chain was ten deep (4.7 ns at
# slow), which the shift mode's reset bypass cannot afford.
source [file join $::env(FLOW_COMMON) padding.tcl]

namespace eval ::top_trees {
  variable cluster_size 8
  variable leaf_buffer sg13g2_buf_4
  variable branch_buffer sg13g2_buf_8
  variable trunk_buffer sg13g2_buf_16
  variable lane_buffer sg13g2_buf_2
  variable lane_master bcl_lane
  variable count 0
}

proc ::top_trees::block { } {
  return [ord::get_db_block]
}

proc ::top_trees::microns { dbu } {
  return [expr { double($dbu) / [[block] getDbUnitsPerMicron] }]
}

# Pin position in microns, from its shapes or else its instance's origin
proc ::top_trees::position { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [microns $x] [microns $y]]
}

proc ::top_trees::sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ::top_trees::loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend result $iterm
    }
  }
  return $result
}

proc ::top_trees::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc ::top_trees::is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc ::top_trees::output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc ::top_trees::input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The driver behind any buffers on net, as {instance pin}
proc ::top_trees::source_of { net } {
  set source [driver $net]
  while { $source ne "" && [is_buffer [$source getInst]] } {
    set source [driver [input_net [$source getInst]]]
  }
  if { $source eq "" } {
    return ""
  }
  return [list [[$source getInst] getName] [[$source getMTerm] getName]]
}

proc ::top_trees::source_net { source } {
  lassign $source inst pin
  return [[[[block] findInst $inst] findITerm $pin] getNet]
}

# Loads behind any buffers on net
proc ::top_trees::fanout_loads { net } {
  set result {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set result [concat $result [fanout_loads [output_net $inst]]]
    } else {
      lappend result $iterm
    }
  }
  return $result
}

proc ::top_trees::fanout_buffers { net } {
  set result {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend result [$inst getName]
      set result [concat $result [fanout_buffers [output_net $inst]]]
    }
  }
  return $result
}

# The placer's repair strings buffers on these nets already: they go, and the tree is built afresh
proc ::top_trees::unbuffer { source } {
  set names [fanout_buffers [source_net $source]]
  if { [llength $names] > 0 } {
    remove_buffers {*}[lmap name $names { sta::find_instance $name }]
  }
  return [llength $names]
}

# Recursive median cut on the wider side until each group holds at most cluster_size sinks.
# A sink is {x y payload}.
proc ::top_trees::split_sinks { sinks } {
  variable cluster_size
  if { [llength $sinks] <= $cluster_size } {
    return [list $sinks]
  }
  set xs [lsort -real [lmap sink $sinks { lindex $sink 0 }]]
  set ys [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]]] \
                 [split_sinks [lrange $sorted $half end]]]
}

proc ::top_trees::centre { sinks } {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr { $x + [lindex $sink 0] }]
    set y [expr { $y + [lindex $sink 1] }]
  }
  set count [llength $sinks]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# One buffer on net, driving the given sinks' pins, at (x, y) in microns; returns its input pin
proc ::top_trees::buffer { net master sinks location prefix } {
  variable count
  set name "${prefix}_$count"
  incr count
  set pins [lmap sink $sinks { lindex $sink 2 }]
  set inst [insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] -load_pins $pins \
              -location $location -buffer_name $name -net_name "${name}_net"]
  return [sta::find_pin "[[sta::sta_to_db_inst $inst] getName]/A"]
}

# Cells that decide a reset: the driver and its fan-in up to the synchroniser flops, port
# buffers aside
proc ::top_trees::reset_cone { driver_inst depth } {
  set cone [list $driver_inst]
  if { $depth == 0 } {
    return $cone
  }
  foreach iterm [$driver_inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set source [driver $net]
    if { $source eq "" } {
      continue
    }
    set cone [concat $cone [reset_cone [$source getInst] [expr { $depth - 1 }]]]
  }
  return [lsort -unique $cone]
}

proc ::top_trees::move { inst location } {
  lassign $location x y
  set dbu [[block] getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# Synchroniser cones of the domains, moved to the middle of their registers; a cell that two
# domains share (the bypass gate on rst_n) goes beside the rst_n port
proc ::top_trees::place_synchronisers { nets } {
  set owner [dict create]
  set target [dict create]
  foreach name $nets {
    set net [[block] findNet $name]
    set sinks [lmap iterm [fanout_loads $net] { position $iterm }]
    dict set target $name [centre $sinks]
    foreach inst [reset_cone [[driver $net] getInst] 3] {
      dict lappend owner $inst $name
    }
  }
  set port [[block] findBTerm rst_n]
  set box [$port getBBox]
  set beside [list [expr { [microns [$box xMax]] + 20.0 }] [microns [$box yMin]]]
  dict for {inst names} $owner {
    if { [llength [lsort -unique $names]] > 1 } {
      move $inst $beside
    } else {
      move $inst [dict get $target [lindex $names 0]]
    }
  }
}

# A clock gate sits by its tree, often far from the logic that decodes its enable; the gate that
# drives the enable alone is moved beside it, so that the long wire is driven by the reset tree
# and the enable's register rather than by a drive-1 gate
proc ::top_trees::place_enable_drivers { } {
  set moved 0
  foreach gate [[block] getInsts] {
    if { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" } {
      continue
    }
    set net [[$gate findITerm GATE] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set source [source_of $net]
    if { $source eq "" || [llength [fanout_loads [source_net $source]]] != 1 } {
      continue
    }
    set driver [[block] findInst [lindex $source 0]]
    if { [[$driver getMaster] isSequential] } {
      continue
    }
    lassign [$gate getLocation] x y
    foreach name [concat [list [$driver getName]] [fanout_buffers [source_net $source]]] {
      [[block] findInst $name] setLocation $x $y
    }
    incr moved
  }
  utl::info FLW 964 "Clock gate enables: $moved drivers moved beside their gates"
}

# Bottom up: groups of at most cluster_size sinks, a buffer at each group's centre, then the
# buffers as the next level's sinks until the driver is left with cluster_size or fewer
proc ::top_trees::reset_tree { name } {
  variable leaf_buffer
  variable branch_buffer
  variable trunk_buffer
  variable cluster_size
  set source [source_of [[block] findNet $name]]
  set removed [unbuffer $source]
  set net [source_net $source]
  set sinks [lmap iterm [loads $net] { concat [position $iterm] [list [sta_pin $iterm]] }]
  set total [llength $sinks]
  set master $leaf_buffer
  set levels 0
  set buffers 0
  while { [llength $sinks] > $cluster_size } {
    set next {}
    foreach group [split_sinks $sinks] {
      set location [centre $group]
      set input [buffer $net $master $group $location reset_tree]
      lappend next [concat $location [list $input]]
      incr buffers
    }
    set sinks $next
    set master [expr { $levels == 0 ? $branch_buffer : $trunk_buffer }]
    incr levels
  }
  # The synchroniser's mux is a two-input gate: a strong buffer beside it drives the trunk
  buffer $net $trunk_buffer $sinks [position [driver $net]] reset_tree
  incr buffers
  utl::info FLW 962 "Reset tree on $name: $total loads, $buffers buffers in $levels levels ($removed placement buffers removed)"
}

# Nets into two lanes or more: a buffer below each lane pin, so that no driver sees the wire
# across the lanes, which the flow's wire estimate puts at about 60% of the extracted
proc ::top_trees::lane_drivers { skip } {
  variable lane_master
  variable lane_buffer
  set sources {}
  foreach lane [[block] getInsts] {
    if { [[$lane getMaster] getName] ne $lane_master } {
      continue
    }
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set source [source_of $net]
      if { $source eq "" || [lsearch -exact $skip [[source_net $source] getName]] >= 0 } {
        continue
      }
      if { [sta::is_clock [sta::find_pin [join $source /]]] } {
        continue
      }
      lappend sources $source
    }
  }
  set nets 0
  set buffers 0
  set removed 0
  foreach source [lsort -unique $sources] {
    set lane_pins {}
    foreach iterm [fanout_loads [source_net $source]] {
      if { [[[$iterm getInst] getMaster] getName] eq $lane_master } {
        lappend lane_pins $iterm
      }
    }
    if { [llength [lsort -unique [lmap iterm $lane_pins { [$iterm getInst] getName }]]] < 2 } {
      continue
    }
    incr removed [unbuffer $source]
    foreach iterm $lane_pins {
      lassign [position $iterm] x y
      set bottom [microns [[[$iterm getInst] getBBox] yMin]]
      set sink [list $x $y [sta_pin $iterm]]
      buffer [source_net $source] $lane_buffer [list $sink] [list $x [expr { $bottom - 8.0 }]] lane_driver
      incr buffers
    }
    incr nets
  }
  utl::info FLW 963 "Lane drivers: $buffers buffers on $nets nets into two lanes or more ($removed placement buffers removed)"
}

# Stage: synchronisers, clock gate enables, reset trees, lane drivers
set_dont_use $::env(DONT_USE_CELLS)
# A lane driver has one load, for which insert_buffer warns that it ignores -net
suppress_message RSZ 69
set top_reset_nets {core_rst_n axi_rst_n link_rst_n}
top_trees::place_synchronisers $top_reset_nets
top_trees::place_enable_drivers
foreach name $top_reset_nets {
  top_trees::reset_tree $name
}
top_trees::lane_drivers $top_reset_nets
unsuppress_message RSZ 69
