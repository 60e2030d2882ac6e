# Top clock schedule around the stock tree builder (Kinnow-BCL specification, section Clock
# structure; design review, R10). The builder drives the lanes' clock pins from a macro tree, early
# by the lanes' insertion delay, and delays the top's clk register tree to match. These procedures
# keep the SRAMs off that tree while it is built and hang them on taps of their own afterwards,
# bring axi_clk's registers onto clk's, set each lane pin so that the lane's port registers tick
# with the top's, and measure every schedule at each corner. attach_readout (a tap for the readout
# capture registers) is kept for studies; the flow leaves those registers on the register tree.
source [file join [file dirname [info script]] lane_clock.tcl]

namespace eval ::top_clock {
  # This file's folder: the lane latency script lies beside it
  variable directory [file dirname [file normalize [info script]]]
  # SRAM clock pins ahead of the registers around them: pays the SRAMs' input hold, 0.85 ns at
  # slow. At 0.5 ns the hold repair at global route put 194 buffers at the centroid SRAM's inputs,
  # and the route overflowed there (GRT-0116). The lane leads its SRAMs by 1.1 ns.
  variable memory_lead 1.0
  # Readout capture registers ahead of the mean: pays hold at the readout inputs (0 ns minimum).
  # At 0.25 ns they came out 0.56 ns ahead on the routed top (sign-off clocks, port skew limit 0.5)
  variable readout_lead 0.1
  # Accepted error of a tap against its target (slow corner)
  variable tap_tolerance 0.08
  # The kit's fanout limit binds clock nets too
  variable max_fanout 8
  variable tap_master sg13g2_buf_8
  # SRAM clock pins taken off the tree while it is built: {instance pin clock}. Kept when this file
  # is sourced again later in the same session (the tree hooks are).
  variable detached
  if { ![info exists detached] } {
    set detached {}
  }
  # Lane data ports: clock, reset, test and scan pins carry no port registers' paths
  variable data_prefixes {wf_ cl_ cfg_ lc_ ft_ st_}
  # Buffers in front of a lane's clock pin, and at a divided clock's root
  variable lane_buffer sg13g2_buf_4
  variable max_lane_buffers 8
  variable root_buffer sg13g2_buf_4
  variable root_tolerance 0.05
  variable max_root_buffers 60
  # Lane port-register latency per corner, measured once a session
  variable port_latency
  if { ![info exists port_latency] } {
    set port_latency [dict create]
  }
}

proc ::top_clock::block { } {
  return [ord::get_db_block]
}

proc ::top_clock::corners { } {
  return $::env(CORNERS)
}

# Rising clock arrival at a pin at one corner (ns): midway between early and late
proc ::top_clock::arrival { pin corner {clock ""} } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side { min max } {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner path_clock] } {
        continue
      }
      if { $path_corner ne $corner || ($clock ne "" && $path_clock ne $clock) } {
        continue
      }
      lappend times [$path arrival]
    }
    $paths finish
  }
  if { $times == {} } {
    return ""
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [sta::time_sta_ui [expr { ($early + $late) / 2.0 }]]
}

# Clock pins of the top's own registers of one clock (no SRAM, no lane)
proc ::top_clock::register_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { $cell eq $::lane_clock::master || [string match RM_IHPSG13_* $cell] } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# {mean min max count} of the arrivals at a set of pins
proc ::top_clock::spread { pins corner {clock ""} } {
  # Arrivals are searched on demand
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set value [arrival $pin $corner $clock]
    if { $value ne "" } {
      lappend values $value
    }
  }
  if { $values == {} } {
    return {}
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# The lane's insertion delay at one corner from its view: {min max} of the rising tree path
proc ::top_clock::lane_insertion { corner } {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if { [string match "${::lane_clock::master}_*.lib" [file tail $file]] } {
      set channel [open $file]
      set text [read $channel]
      close $channel
      return [lane_clock::tree_path $text]
    }
  }
  error "top_clock: no lane view at corner $corner"
}

# First register stage behind the readout inputs: their clock pins
proc ::top_clock::readout_pins { } {
  set pins {}
  foreach port [get_ports {rd_valid rd_sof rd_data[*]}] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 16 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [get_property $path endpoint]]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
      if { $clock_pin ne "" } {
        lappend pins $clock_pin
      }
    }
  }
  return [lsort -unique $pins]
}

# Clock pins of the top's registers on the lanes' data ports: those that drive a lane input and
# those that a lane output reaches (the top's side of Kinnow-BCL design review, R10)
proc ::top_clock::boundary_pins { {lanes ""} } {
  variable data_prefixes
  if { $lanes eq "" } {
    set lanes [get_cells -filter "ref_name == $::lane_clock::master" *]
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $lanes] {
    if { ![regexp "^([join $data_prefixes |])" [get_property $pin lib_pin_name]] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set cells [get_cells -quiet -of_objects [concat \
    [get_fanin -to $inputs -startpoints_only -flat] \
    [get_fanout -from $outputs -endpoints_only -flat]]]
  set pins {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if { $master eq $::lane_clock::master || [string match RM_IHPSG13_* $master] } {
      continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if { $pin ne "" } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# SRAM clock pins of the functional clocks
proc ::top_clock::memory_pins { } {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach name { A_CLK B_CLK } {
      set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
      if { $pin ne "" } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc ::top_clock::iterm { pin } {
  return [sta::sta_to_db_pin $pin]
}

proc ::top_clock::sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Arguments of the tree builder. A lane view written after the lane's tree carries the lane's
# insertion delay in its arcs and as its clock tree path, and the builder then drives the lanes'
# pins early by that path and delays the register tree to match (Kinnow-BCL design review, R10).
# A view of the placed lane has no tree in its arcs, and its clock tree path is that of the
# unbuffered clock net (4.7 to 21 ns at slow): balancing against it would delay every top register
# by as much, so the lanes are then plain sinks of the register tree, and R10 is not judged.
proc ::top_clock::choose_tree_arguments { } {
  if { [lane_clock::ideal_latency] == {} } {
    utl::info FLW 953 "Clock tree: the lanes' views carry their tree; lane pins driven early by it"
    return
  }
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
  utl::warn FLW 954 "Clock tree: lane views of the placed lane, without its tree; lanes are plain sinks, R10 not judged"
}

# Before the tree: the SRAMs leave the clock nets, so that the builder puts only the lanes on
# its macro tree
proc ::top_clock::detach_memories { } {
  variable detached
  set detached {}
  foreach pin [memory_pins] {
    set iterm [iterm $pin]
    if { [$iterm getNet] eq "NULL" } {
      continue
    }
    set clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if { [llength $clocks] != 1 } {
      error "top_clock: [get_full_name $pin] has clocks {$clocks}, not one"
    }
    lappend detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [lindex $clocks 0]]
    $iterm disconnect
  }
  utl::info FLW 950 "Clock tree: [llength $detached] SRAM clock pins off their nets until the tree is built"
}

# Nets of one clock's tree that a tap can hang on: driven by a buffer, with a load to spare
proc ::top_clock::tap_sources { clock } {
  variable max_fanout
  set sources {}
  foreach net [[block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set loads [expr { [llength [$net getITerms]] - 1 }]
    if { $loads >= $max_fanout } {
      continue
    }
    if { ![ungated $net] } {
      continue
    }
    set pin [sta_pin $driver]
    set clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if { [lsearch -exact $clocks $clock] < 0 } {
      continue
    }
    lappend sources [list $net $pin]
  }
  return $sources
}

# True if only buffers and inverters lie between a clock net and its port: a net behind a clock
# gate stops when the gate is off, and no SRAM or register outside that gate may hang on it
proc ::top_clock::ungated { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [expr { [llength [$net getBTerms]] > 0 }]
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      return 0
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# A pin's position (dbu): an SRAM's clock pin lies far from the macro's centre
proc ::top_clock::location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { $found } {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::top_clock::centroid { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

proc ::top_clock::new_buffer { name net location } {
  variable tap_master
  set master [[ord::get_db] findMaster $tap_master]
  set inst [odb::dbInst_create [block] $master $name]
  set output [odb::dbNet_create [block] "${name}_clock"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Groups of at most max_fanout clock pins, in order along x
proc ::top_clock::groups { iterms } {
  variable max_fanout
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [location $iterm] 0] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set count [expr { int(ceil(double([llength $sorted]) / $max_fanout)) }]
  set result {}
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * [llength $sorted] / $count }]
    set last [expr { ($index + 1) * [llength $sorted] / $count - 1 }]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

# A tap: one head buffer on a source net, and below it leaf buffers of at most max_fanout pins
# each (or the pins themselves when they fit under the head). Returns the head instance.
proc ::top_clock::build_tap { name iterms source_net } {
  variable max_fanout
  foreach iterm $iterms {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
  }
  set head [new_buffer ${name}_head $source_net [centroid $iterms]]
  set head_net [[$head findITerm X] getNet]
  if { [llength $iterms] <= $max_fanout } {
    foreach iterm $iterms {
      $iterm connect $head_net
    }
    return $head
  }
  set index 0
  foreach group [groups $iterms] {
    set leaf [new_buffer ${name}_leaf$index $head_net [centroid $group]]
    set leaf_net [[$leaf findITerm X] getNet]
    foreach iterm $group {
      $iterm connect $leaf_net
    }
    incr index
  }
  if { $index > $max_fanout } {
    error "top_clock: tap $name needs $index leaves, more than one head can drive"
  }
  return $head
}

# Remove a tap built by build_tap and leave its pins unconnected
proc ::top_clock::remove_tap { head } {
  set head_net [[$head findITerm X] getNet]
  # Leaves are named after the tap: NAME_head drives NAME_leaf0, NAME_leaf1, ...
  set leaf_prefix "[string range [$head getName] 0 end-5]_leaf"
  foreach iterm [$head_net getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $head } {
      continue
    }
    if { [string match "${leaf_prefix}*" [$inst getName]] } {
      set leaf_net [[$inst findITerm X] getNet]
      foreach load [$leaf_net getITerms] {
        if { [$load getInst] ne $inst } {
          $load disconnect
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $leaf_net
    } else {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $head_net
}

# Hang pins on a tap whose arrival at the slow corner is target (ns). Source nets are tried in
# order of the estimate (source arrival plus the tap's own delay) until one lands within the
# tolerance; the tap's delay is learned from each trial.
proc ::top_clock::hang { name pins clock target } {
  variable tap_tolerance
  set slow [lindex [corners] 0]
  set iterms [lmap pin $pins { iterm $pin }]
  set sources {}
  foreach entry [tap_sources $clock] {
    lassign $entry net pin
    set value [arrival $pin $slow $clock]
    if { $value ne "" } {
      lappend sources [list $value $net]
    }
  }
  if { $sources == {} } {
    error "top_clock: no clock net of $clock with a load to spare"
  }
  set tap_delay 0.3
  set tried {}
  set best {}
  for { set round 0 } { $round < 6 } { incr round } {
    set ranked {}
    foreach source $sources {
      lassign $source value net
      if { [lsearch -exact $tried [$net getName]] >= 0 } {
        continue
      }
      lappend ranked [list [expr { abs($value + $tap_delay - $target) }] $value $net]
    }
    if { $ranked == {} } {
      break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] error value net
    lappend tried [$net getName]
    set head [build_tap $name $iterms $net]
    estimate_parasitics -placement
    set landed [lindex [spread $pins $slow $clock] 0]
    set miss [expr { $landed - $target }]
    if { $best == {} || abs($miss) < abs([lindex $best 0]) } {
      set best [list $miss [$net getName]]
    }
    if { abs($miss) <= $tap_tolerance } {
      utl::info FLW 951 [format "Clock tap %s: %d pins from %s, %.3f ns at %s (target %.3f)" \
        $name [llength $pins] [$net getName] $landed $slow $target]
      return $head
    }
    set tap_delay [expr { $landed - $value }]
    remove_tap $head
  }
  # None within the tolerance: take the nearest tried
  set net [[block] findNet [lindex $best 1]]
  set head [build_tap $name $iterms $net]
  estimate_parasitics -placement
  set landed [lindex [spread $pins $slow $clock] 0]
  utl::warn FLW 952 [format "Clock tap %s: %d pins from %s, %.3f ns at %s, %.3f from the target %.3f" \
    $name [llength $pins] [$net getName] $landed $slow [expr { $landed - $target }] $target]
  return $head
}

# After the tree: each SRAM clock pin on a tap memory_lead ahead of its clock's register mean
proc ::top_clock::attach_memories { } {
  variable detached
  variable memory_lead
  set slow [lindex [corners] 0]
  foreach entry $detached {
    lassign $entry inst_name pin_name clock
    set pin [sta::find_pin $inst_name/$pin_name]
    set mean [lindex [spread [register_pins $clock] $slow $clock] 0]
    set name "clktap_[string map {. _ / _} $inst_name]_$pin_name"
    hang $name [list $pin] $clock [expr { $mean - $memory_lead }]
  }
  set detached {}
}

# After the tree: the readout capture registers on a tap readout_lead ahead of the mean
# One head drives at most max_fanout leaves of max_fanout pins, so a larger set hangs on several
# taps, split along x.
proc ::top_clock::attach_readout { } {
  variable readout_lead
  variable max_fanout
  set slow [lindex [corners] 0]
  set pins [readout_pins]
  set mean [lindex [spread [register_pins clk] $slow clk] 0]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [location [iterm $pin]] 0] $pin]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set per_tap [expr { $max_fanout * $max_fanout }]
  set count [expr { int(ceil(double([llength $sorted]) / $per_tap)) }]
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * [llength $sorted] / $count }]
    set last [expr { ($index + 1) * [llength $sorted] / $count - 1 }]
    hang clktap_readout$index [lrange $sorted $first $last] clk [expr { $mean - $readout_lead }]
  }
  utl::info FLW 955 "Readout capture registers: [llength $pins] on $count taps"
}

# The lane database that the views were written from (make lane-abstract, lane-abstract-cts put
# STAGE_views.odb and .sdc beside them); empty for the placed lane's views
proc ::top_clock::lane_view_database { } {
  set found [lsort [glob -nocomplain -directory $::env(LANE_ABSTRACT_DIR) {[0-9]_views.odb}]]
  return [lindex $found end]
}

# Clock latency of the lane's port registers at one corner: {mean min max} in ns, measured on the
# lane database in a session of its own (lane_latency.tcl), once per corner
proc ::top_clock::lane_port_latency { corner } {
  variable port_latency
  if { [dict exists $port_latency $corner] } {
    return [dict get $port_latency $corner]
  }
  set database [lane_view_database]
  if { $database eq "" } {
    error "top_clock: no lane database beside the views in $::env(LANE_ABSTRACT_DIR)"
  }
  set ::env(LANE_VIEW_ODB) $database
  set ::env(LANE_VIEW_SDC) [file rootname $database].sdc
  set ::env(LANE_CORNER) $corner
  set program [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
  set output [exec $program -no_init -no_splash -threads 1 -exit \
    [file join $::top_clock::directory lane_latency.tcl] 2>@1]
  if { ![regexp -line {^LANE_PORT_LATENCY (\S+) (\d+) (\S+) (\S+) (\S+)$} $output -> name count mean low high] } {
    error "top_clock: lane port latency at $corner not measured:\n$output"
  }
  utl::info FLW 957 [format "Lane port registers at %s (%s): %d, clock latency %.3f ns, %.3f to %.3f" \
    $corner [file tail $database] $count $mean $low $high]
  dict set port_latency $corner [list $mean $low $high]
  return [list $mean $low $high]
}

# Error of one lane's port registers against the top's registers on that lane's ports at one
# corner (ns): the lane pin's arrival plus the lane's port-register latency, less the top's mean
proc ::top_clock::lane_error { pin corner } {
  set lane [get_cells -of_objects $pin]
  set edge [lindex [spread [boundary_pins $lane] $corner clk] 0]
  return [expr { [arrival $pin $corner clk] + [lindex [lane_port_latency $corner] 0] - $edge }]
}

# After the tree: the builder drove each lane's pin early by the view's longest clock path (2.9 ns
# at slow), half a nanosecond more than the lane's port registers need, and by about the right
# amount at fast. Buffers are added in front of each lane pin, one at a time, while the larger of
# the two corners' errors falls (Kinnow-BCL design review, R10).
proc ::top_clock::tune_lanes { } {
  variable lane_buffer
  variable max_lane_buffers
  lassign [corners] slow fast
  foreach pin [lane_clock::pins] {
    set name [string map {. _ / _} [get_full_name $pin]]
    set worst [tcl::mathfunc::max [expr { abs([lane_error $pin $slow]) }] [expr { abs([lane_error $pin $fast]) }]]
    set added 0
    while { $added < $max_lane_buffers } {
      set iterm [iterm $pin]
      lassign [location $iterm] x y
      set net [[$iterm getNet] getName]
      set buffer [get_full_name [insert_buffer -buffer_cell $lane_buffer -load_pins [list $pin] -location \
        [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $y - 8000 }]]] \
        -buffer_name clkdly_${name}_$added -net_name clkdly_${name}_${added}_net]]
      mark_clock_output $buffer
      estimate_parasitics -placement
      set now [tcl::mathfunc::max [expr { abs([lane_error $pin $slow]) }] [expr { abs([lane_error $pin $fast]) }]]
      if { $now >= $worst } {
        # Worse than without it: take it out again
        undo_buffer $buffer
        estimate_parasitics -placement
        break
      }
      set worst $now
      incr added
    }
    utl::info FLW 958 [format "Lane clock %s: %d buffers in front, port registers %+.3f ns at %s and %+.3f at %s from the top's" \
      [get_full_name $pin] $added [lane_error $pin $slow] $slow [lane_error $pin $fast] $fast]
  }
}

# The net that a buffer added by insert_buffer drives is a clock net (insert_buffer numbers the
# names it is given, so the net is found through the buffer)
proc ::top_clock::mark_clock_output { name } {
  set inst [[block] findInst $name]
  if { $inst eq "NULL" } {
    error "top_clock: insert_buffer made no instance $name"
  }
  [[$inst findITerm X] getNet] setSigType CLOCK
}

# Take out one buffer added by insert_buffer: its loads go back to its input's net
proc ::top_clock::undo_buffer { name } {
  set inst [[block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# After the tree: axi_clk is clk divided by two outside, its edges on clk's, so its registers
# must tick with clk's. The builder delayed only clk's register tree (by the lanes' insertion
# delay), so a chain of buffers at axi_clk's root brings its registers to clk's mean at slow.
proc ::top_clock::delay_divided_clock { clock reference } {
  variable root_buffer
  variable root_tolerance
  variable max_root_buffers
  set slow [lindex [corners] 0]
  set target [lindex [spread [register_pins $reference] $slow $reference] 0]
  set bterm [[block] findBTerm $clock]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set core [[block] getCoreArea]
  set x [expr { min(max($x, [ord::dbu_to_microns [$core xMin]] + 20), [ord::dbu_to_microns [$core xMax]] - 20) }]
  set y [expr { min(max($y, [ord::dbu_to_microns [$core yMin]] + 20), 280) }]
  set added 0
  while { $added < $max_root_buffers } {
    set mean [lindex [spread [register_pins $clock] $slow $clock] 0]
    if { $mean >= $target - $root_tolerance } {
      break
    }
    # Each new buffer goes between the port's net and the previous one
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { sta_pin $iterm }]
    set buffer [get_full_name [insert_buffer -buffer_cell $root_buffer -load_pins $loads \
      -location [list $x $y] -buffer_name clkdly_${clock}_$added -net_name clkdly_${clock}_${added}_net]]
    mark_clock_output $buffer
    estimate_parasitics -placement
    incr added
  }
  set mean [lindex [spread [register_pins $clock] $slow $clock] 0]
  utl::info FLW 959 [format "Clock %s: %d buffers at its root, register mean %.3f ns at %s against %s's %.3f" \
    $clock $added $mean $slow $reference $target]
}

# Every schedule at each corner: register spread per clock, the top's lane-port registers, lanes (pin,
# and pin plus the view's insertion delay), SRAM clock pins against their clock's register mean,
# readout registers against the clk mean
proc ::top_clock::report { title } {
  estimate_parasitics -placement
  set lines [list "Clock schedule, $title"]
  set placed_views [expr { [lane_clock::ideal_latency] != {} }]
  foreach corner [corners] {
    lassign [spread [register_pins clk] $corner clk] mean low high count
    lappend lines [format "%-5s clk registers %d: mean %.3f ns, %.3f to %.3f" $corner $count $mean $low $high]
    foreach clock { axi_clk link_clk } {
      lassign [spread [register_pins $clock] $corner $clock] other other_low other_high other_count
      lappend lines [format "%-5s %s registers %d: mean %.3f ns, %.3f to %.3f" $corner $clock $other_count $other $other_low $other_high]
    }
    lassign [spread [boundary_pins] $corner clk] edge edge_low edge_high edge_count
    lappend lines [format "%-5s lane-port registers %d: mean %.3f ns (%+.3f), %.3f to %.3f" \
      $corner $edge_count $edge [expr { $edge - $mean }] $edge_low $edge_high]
    if { !$placed_views } {
      lassign [lane_port_latency $corner] inside inside_low inside_high
      lassign [lane_insertion $corner] tree_early tree_late
    }
    foreach pin [lane_clock::pins] {
      set at [arrival $pin $corner clk]
      if { $placed_views } {
        lappend lines [format "%-5s %s pin %.3f ns (%+.3f from the lane-port registers); placed view, no tree inside" \
          $corner [get_full_name $pin] $at [expr { $at - $edge }]]
        continue
      }
      lappend lines [format "%-5s %s pin %.3f ns; its port registers %.3f (%.3f to %.3f), %+.3f from the top's; its tree %.3f to %.3f" \
        $corner [get_full_name $pin] $at [expr { $at + $inside }] [expr { $at + $inside_low }] \
        [expr { $at + $inside_high }] [expr { $at + $inside - $edge }] [expr { $at + $tree_early }] \
        [expr { $at + $tree_late }]]
    }
    foreach pin [memory_pins] {
      set at [arrival $pin $corner]
      set clock [lindex [lmap item [get_property $pin clocks] { get_name $item }] 0]
      if { $at eq "" || $clock eq "" } {
        lappend lines [format "%-5s %s not clocked" $corner [get_full_name $pin]]
        continue
      }
      set own [lindex [spread [register_pins $clock] $corner $clock] 0]
      lappend lines [format "%-5s %s %.3f ns (%+.3f from the %s register mean)" \
        $corner [get_full_name $pin] $at [expr { $at - $own }] $clock]
    }
    lassign [spread [readout_pins] $corner clk] readout readout_low readout_high readout_count
    lappend lines [format "%-5s readout registers %d: mean %.3f ns (%+.3f), %.3f to %.3f" \
      $corner $readout_count $readout [expr { $readout - $mean }] $readout_low $readout_high]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Buffers that hold repair added: the resizer names them hold<N>
proc ::top_clock::hold_buffers { } {
  set count 0
  foreach inst [[block] getInsts] {
    if { [string match hold* [$inst getName]] } {
      incr count
    }
  }
  return $count
}
