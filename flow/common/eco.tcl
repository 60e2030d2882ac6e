# Timing ECO on a routed database: extract per corner, repair slew, fanout, clock leaves, setup and
# hold on the extracted parasitics, place only the new and resized cells, and release the wires of
# the nets whose pins changed, so that the router routes only those. Procedures only; each level's
# eco_repair.tcl and eco_route.tcl run them after detailed routing (make lane-eco). The route stage erases the flow's
# DONT_USE_CELLS and slack margins, so the ECO takes its own copies (ECO_DONT_USE, ECO_SETUP_MARGIN,
# ECO_HOLD_MARGIN, flow/common/ihp.mk): without them the first lane ECO chose banned delay cells.

namespace eval ::route_eco {
  variable spef ""
  variable fixed {}
  variable masters {}
  variable pins {}
  # Cut resistance per via layer (ohm), as the kit's documentation gives them; the platform's rules
  # leave vias without resistance
  variable cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  # The rules are nominal: the slow corner takes 1.12 times their capacitance, the fast 0.88
  variable cap_scale {slow 1.12 fast 0.88}
  # Whether free_spot may slide neighbouring cells along their row to open a gap
  variable make_room 0
  # Slides tried by make_room (um), and whether a leaf group, or a driver's buffer within the limit,
  # that finds no free place is left out rather than legalised wherever there is room (kit ECO)
  variable gap_slides {30 60 120}
  variable skip_unplaced_groups 0
  # A driver is left out only below this share of each of its limits: sign-off's extraction read
  # 302 fF on a register that the ECO's had left at 0.30 ns of slew and just under 300 fF
  variable leave_out_ratio 0.95
  # Whether the last free_spot found a place
  variable spot_found 0
  # Where settle_new set each new cell, for report_displaced
  variable settled {}
  # Buffer an SRAM read output over its limit (kit ECO only)
  variable buffer_macro_outputs 0
  # Timing repair resizes within a cell's footprint only
  variable match_footprint 1
}

# Extracted parasitics, one SPEF a corner, each read for its own corner
proc ::route_eco::extract { name } {
  variable spef
  variable cuts
  variable cap_scale
  dict for {layer ohms} $cuts {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if { $tech_layer != "NULL" } {
      $tech_layer setResistance $ohms
    }
  }
  if { ![info exists ::route_eco_corner_defined] } {
    define_process_corner -ext_model_index 0 X
    set ::route_eco_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The flow's corners, as load.tcl defined them. adjust_rc scales the extracted values, not the
  # last adjusted ones, so each corner gets its own factor.
  foreach corner $::env(CORNERS) {
    if { ![dict exists $cap_scale $corner] } {
      error "route_eco: no capacitance scale for corner $corner"
    }
    set scale [dict get $cap_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    set spef [file join $::env(RESULTS_DIR) ${name}_${corner}.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

# Parasitics of an earlier extraction session, one SPEF a corner. A round that keeps wires must not
# extract in its own session: extract_parasitics rewrites every net's wire encoding (all 35,312
# routed nets of the lane), and the router then read 16 of them back with diagonal segments
# (DRT-1010).
proc ::route_eco::read_extracted { name } {
  variable spef
  foreach corner $::env(CORNERS) {
    set spef [file join $::env(RESULTS_DIR) ${name}_${corner}.spef]
    if { ![file exists $spef] } {
      error "route_eco: no extracted parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
}

proc ::route_eco::slack { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 970 [format "%s: worst setup %.3f ns, worst hold %.3f ns (extracted)" $label $setup $hold]
  return [list $setup $hold]
}

# Every placed cell locked, with its master, so that legalisation moves only what the repair adds
proc ::route_eco::freeze { } {
  variable fixed
  variable masters
  set fixed {}
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
}

# Pins of every net, with each pin's cell master and place, before the repair: a net whose record
# differs afterwards loses its wires
proc ::route_eco::snapshot { } {
  variable pins
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [::route_eco::net_record $net]
    }
  }
}

proc ::route_eco::net_record { net } {
  set record {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend record [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend record [list PIN [$bterm getName]]
  }
  return [lsort $record]
}

# Cells that the repair resized keep their place but not their width: left locked, a grown cell
# overlapped its neighbour, and the router kept a Metal2 spacing fault there through every
# iteration (first lane ECOs, a21oi_1 to a21oi_2 under a scan flop). They are legalised with the
# new cells.
proc ::route_eco::unlock_resized { } {
  variable masters
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] != [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] == "LOCKED" } {
      # Into the nearest gap that holds its new width, or legalisation takes it far away (a
      # lane inv_2 grown to inv_16 in the full band between two banks went 290 um south)
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      lassign [::route_eco::free_spot [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
        [[$inst getMaster] getName] $inst] spot_x spot_y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr { round($spot_x * $dbu) }] [expr { round($spot_y * $dbu) }]
      incr count
    }
  }
  utl::info FLW 981 "Route ECO: $count resized cells free to move in legalisation"
  return $count
}

# Cells that the repair added go to the nearest free place before legalisation, one after another,
# so that legalisation has short moves only
proc ::route_eco::settle_new { } {
  variable masters
  variable settled
  set settled [dict create]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $masters [$inst getName]] || [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [::route_eco::free_spot [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
      [[$inst getMaster] getName] $inst] spot_x spot_y
    $inst setLocation [expr { round($spot_x * $dbu) }] [expr { round($spot_y * $dbu) }]
    dict set settled [$inst getName] [$inst getLocation]
    incr count
  }
  utl::info FLW 991 "Route ECO: $count new cells set at the nearest free place"
}

# New cells that legalisation took further than the limit (um) from where settle_new set them
proc ::route_eco::report_displaced { limit } {
  variable settled
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {name place} $settled {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr { (abs($new_x - $x) + abs($new_y - $y)) / double($dbu) }]
    if { $moved > $limit } {
      utl::warn FLW 996 [format "Route ECO: %s (%s) moved %.0f um in legalisation, to (%.1f, %.1f)" \
        $name [[$inst getMaster] getName] $moved [expr { $new_x / double($dbu) }] [expr { $new_y / double($dbu) }]]
      incr count
    }
  }
  utl::info FLW 997 "Route ECO: $count of [dict size $settled] new cells moved more than $limit um in legalisation"
  return $count
}

proc ::route_eco::thaw { } {
  variable fixed
  foreach inst $fixed {
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
}

# Cells that the repair added or resized, counted; then the wires of every net whose pins, their
# cells or their places changed go, so that the router takes those nets again from the updated
# guides and keeps the rest. A net kept with a pin moved or resized under it would keep wires that
# end beside the pin (DRT-1010 in the first lane ECO).
proc ::route_eco::release_wires { } {
  variable masters
  variable pins
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      incr added
    } elseif { [dict get $masters $name] != [[$inst getMaster] getName] } {
      incr resized
    }
  }
  set removed 0
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [dict exists $pins $name] && [dict get $pins $name] == [::route_eco::net_record $net] } {
      continue
    }
    incr changed
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  utl::info FLW 971 "Route ECO: $added cells added, $resized resized; $changed nets changed, wires of $removed released"
  return [expr { $added + $resized }]
}

proc ::route_eco::repair { } {
  foreach name {ECO_DONT_USE ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      error "route_eco: $name is not set"
    }
  }
  set_dont_use $::env(ECO_DONT_USE)
  # Slew, capacitance and fanout at the extracted loads: the flow skips repair at global route
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  set footprint [expr { $::route_eco::match_footprint ? "-match_cell_footprint" : "" }]
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -repair_tns 100 {*}$footprint -verbose
}

# Buffers that drive more loads than the kit's fanout limit (the tree builder left two clock buffers
# with 16 in the first lane sign-off run): a copy beside each takes the loads east of the median
proc ::route_eco::split_fanout { limit } {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] <= $limit || $driver == "" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { ![string match sg13g2_buf_* [$master getName]] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    # Names stay unique over rounds: a second ECO round finds the first round's copies
    set index $count
    while { [$block findInst "fanout_split_$index"] != "NULL" } {
      incr index
    }
    set name "fanout_split_$index"
    set copy [odb::dbInst_create $block $master $name]
    set box [$inst getBBox]
    $copy setLocation [$box xMin] [$box yMin]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType [$net getSigType]
    [$copy findITerm X] connect $out
    set sorted [lsort -command ::route_eco::by_x $loads]
    foreach iterm [lrange $sorted [expr { [llength $sorted] / 2 }] end] {
      $iterm disconnect
      $iterm connect $out
    }
    incr count
    utl::info FLW 973 "Route ECO: [$net getName] had [llength $loads] loads; half moved to $name"
  }
  return $count
}

proc ::route_eco::by_x { a b } {
  return [expr { [[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin] }]
}

# Clock leaves with a slow edge: the sinks of a tree net whose clock-pin slew at the slow corner is
# over the limit move to a buffer at their centroid, fed from the same net. A gated clock of about a
# hundred registers spread over the lane gets no sink clustering, and its last H-tree level drove
# flops up to 500 um away (607 ps of clock slew at typical in the first routed lane's sign-off run,
# against 150). Setup and hold repair follow, so the buffer's delay is timed.
proc ::route_eco::split_clock_leaves { limit master } {
  set count 0
  # Slow clock pins by net; nets are kept as timer objects, since the database and the timer escape
  # bus brackets in names differently
  set slow [dict create]
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew == "" || $slew <= $limit } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set key [[sta::sta_to_db_net $net] getName]
    dict set nets $key $net
    dict lappend slow $key $pin
  }
  dict for {key slow_pins} $slow {
    set net [dict get $nets $key]
    set driver ""
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      utl::warn FLW 974 "Route ECO: clock net $key has no driver; its leaves are left"
      continue
    }
    # The slow pins and every sink as far from the driver as the nearest of them
    set drive_box [[$driver getInst] getBBox]
    set reach 1e18
    foreach pin $slow_pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set reach [expr { min($reach, [::route_eco::distance $drive_box $box]) }]
    }
    set load_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || $iterm == "" || [$iterm isOutputSignal] } {
        continue
      }
      set box [[$iterm getInst] getBBox]
      if { [::route_eco::distance $drive_box $box] >= $reach } {
        lappend load_pins $pin
        set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
        set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
      }
    }
    set n [llength $load_pins]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr { $sum_x / $n / $dbu }] [expr { $sum_y / $n / $dbu }]]
    insert_buffer -buffer_cell $master -net $net -load_pins $load_pins \
      -location $location -buffer_name clock_leaf_$count -net_name clock_leaf_net_$count
    utl::info FLW 975 [format "Route ECO: %s: %d of its sinks (%d over %.0f ps) to clock_leaf_%d at (%.1f, %.1f) um" \
      $key $n [llength $slow_pins] [expr { $limit * 1e3 }] $count {*}$location]
    incr count
  }
  return $count
}

# Clock leaves with a slow edge, by groups: the sinks of such a net are grouped by place, and each
# group farther than the radius from the driver moves to a buffer of its own at its centroid. One
# buffer at the centroid of all far sinks (split_clock_leaves) sat between groups 500 um apart and
# left 263 ps at typical (lane sign-off, clock round of the route ECO).
proc ::route_eco::group_clock_leaves { limit radius master } {
  set count 0
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew == "" || $slew <= $limit } {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [[sta::sta_to_db_net $net] getName] $net
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {key net} $nets {
    set driver ""
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      utl::warn FLW 982 "Route ECO: clock net $key has no driver; its leaves are left"
      continue
    }
    set drive_box [[$driver getInst] getBBox]
    # Sinks outside the radius, farthest first; each opens a group of the sinks within the radius
    set far {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] != "CLK" } {
        continue
      }
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set reach [::route_eco::distance $drive_box $box]
      if { $reach > $radius } {
        lappend far [list $reach $pin $box]
      }
    }
    set far [lsort -real -decreasing -index 0 $far]
    set taken [dict create]
    foreach seed $far {
      set seed_name [get_full_name [lindex $seed 1]]
      if { [dict exists $taken $seed_name] } {
        continue
      }
      set group {}
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $far {
        set name [get_full_name [lindex $sink 1]]
        if { [dict exists $taken $name] || [::route_eco::distance [lindex $seed 2] [lindex $sink 2]] > $radius } {
          continue
        }
        dict set taken $name 1
        lappend group [lindex $sink 1]
        set box [lindex $sink 2]
        set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
        set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
      }
      set n [llength $group]
      set location [::route_eco::free_spot [expr { $sum_x / $n / $dbu }] [expr { $sum_y / $n / $dbu }] $master]
      if { !$::route_eco::spot_found && $::route_eco::skip_unplaced_groups } {
        utl::warn FLW 998 [format "Route ECO: %s: %d sinks left on their leaf, no free place near (%.1f, %.1f) um" \
          $key $n {*}$location]
        continue
      }
      set index $count
      while { [$block findInst "clock_group_$index"] != "NULL" } {
        incr index
      }
      insert_buffer -buffer_cell $master -net $net -load_pins $group \
        -location $location -buffer_name clock_group_$index -net_name clock_group_net_$index
      utl::info FLW 983 [format "Route ECO: %s: %d sinks (from %.0f um out) to clock_group_%d at (%.1f, %.1f) um" \
        $key $n [lindex $seed 0] $index {*}$location]
      incr count
    }
  }
  return $count
}

# Slew and capacitance misses at the extracted loads, fixed at their drivers: a buffer or inverter
# becomes the strongest of its kind, any other driver gets a buffer beside it that takes every
# load. repair_design cannot do this on a routed database, because it times the wires that the
# extraction annotated as having none (EST-0027): the lane's shared SRAM read enable, an inv_2 into
# 300 fF, kept 1.27 ns of slew through every ECO round that left it to repair_design.
proc ::route_eco::electrical_fix { corner ratio } {
  # The report's command is substituted here: with_output_to_variable does not see this proc's
  # variables, and it returned an empty report when it was given -corner $corner
  with_output_to_variable report \
    "report_check_types -max_slew -max_capacitance -max_count 5000 -corner $corner"
  set drivers [dict create]
  foreach line [split $report "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] < 4 || ![string is double -strict [lindex $fields 1]] \
      || ![string is double -strict [lindex $fields 2]] } {
      continue
    }
    lassign $fields name limit value
    if { $value <= $ratio * $limit } {
      continue
    }
    # Bus brackets in the report are literal, not a pattern
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin == "" } {
      # A bus bit of a macro pin (A_DIN[13]) is found only by its name as written
      set pin [get_pins -quiet $name]
    }
    if { $pin == "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" || [[sta::sta_to_db_net $net] getSigType] == "CLOCK" } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    # Worst share of a limit over every line of the driver, slew and capacitance alike
    set share [expr { $value / $limit }]
    set key [get_full_name $driver]
    if { ![dict exists $drivers $key] || $share > [lindex [dict get $drivers $key] 3] } {
      dict set drivers $key [list $driver $net "$name $value ($limit)" $share]
    }
  }
  set block [ord::get_db_block]
  set resized 0
  set buffered 0
  dict for {name entry} $drivers {
    lassign $entry driver net reason share
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set groups {}
    if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      # An SRAM read output: one buffer at the pin for all its loads. The read data's register
      # stands at the pins unless legalisation found no room there (bank 1's A_DOUT[3], 123 um
      # to its register, 68 fF against 64 with the updated rules); its path has 2 ns to spare.
      if { !$::route_eco::buffer_macro_outputs } {
        continue
      }
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found pin_x pin_y
      if { !$found } {
        continue
      }
      set groups [list [list [expr { $pin_x / double($dbu) }] [expr { $pin_y / double($dbu) }] \
        [get_pins -of_objects $net -filter "direction == input"]]]
    } elseif { [regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind drive] } {
      if { $drive < 16 } {
        replace_cell $cell sg13g2_${kind}_16
        incr resized
        utl::info FLW 984 "Route ECO: $name ($master) resized to sg13g2_${kind}_16, for $reason"
        continue
      }
      # Already the strongest: loads over 100 um away go behind a buffer beside it, so that it drives
      # the near loads and one short wire (the lane's read enable, whose far branch to banks 2 and 3
      # held the pins of banks 0 and 1 at 0.49 ns against 0.38 at fast)
      set drive_box [[sta::sta_to_db_inst $cell] getBBox]
      set others {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set box [[[sta::sta_to_db_pin $load] getInst] getBBox]
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found pin_x pin_y
        if { $found } {
          set box [odb::new_Rect $pin_x $pin_y $pin_x $pin_y]
        }
        if { [::route_eco::distance $drive_box $box] > 100 } {
          lappend others $load
        }
      }
      if { $others == {} } {
        continue
      }
      set loads $others
    } else {
      set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    # A weak driver gets one buffer beside it for all its loads. The far loads of a drive-16
    # buffer or inverter get a buffer among each group of them instead, so that the long wire ends
    # at one input: a buffer beside it left the lane's SRAM enables at 1.07 ns of slew, since the
    # driver had been legalised 290 um from the pins.
    if { $groups == {} && [regexp {^sg13g2_(buf|inv)_16$} $master] } {
      set groups [::route_eco::load_groups $loads 150.0]
    } elseif { $groups == {} } {
      set box [[sta::sta_to_db_inst $cell] getBBox]
      set groups [list [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] $loads]]
      if { $::route_eco::skip_unplaced_groups } {
        lassign [lindex $groups 0] group_x group_y group_loads
        ::route_eco::free_spot $group_x $group_y sg13g2_buf_8
      }
    }
    if { $::route_eco::skip_unplaced_groups && [regexp {^sg13g2_(buf|inv)_16$} $master] == 0 \
      && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      if { !$::route_eco::spot_found } {
        # No free place beside the driver: well within its limits it is left alone, since
        # legalisation would take a buffer anywhere; near a limit, its loads over 100 um away get a
        # buffer among each group of them, so that the driver keeps the near loads only
        if { $share <= $::route_eco::leave_out_ratio } {
          utl::warn FLW 999 [format "Route ECO: %s (%s) left unbuffered, no free place near (%.1f, %.1f) um, for %s" \
            $name $master $group_x $group_y $reason]
          continue
        }
        set drive_box [[sta::sta_to_db_inst $cell] getBBox]
        set far {}
        foreach load $group_loads {
          if { [::route_eco::distance $drive_box [[[sta::sta_to_db_pin $load] getInst] getBBox]] > 100 } {
            lappend far $load
          }
        }
        set groups [::route_eco::load_groups $far 150.0]
        utl::info FLW 1000 [format "Route ECO: %s (%s) at %.0f%% of a limit, no free place beside it: %d far loads in %d groups, for %s" \
          $name $master [expr { 100 * $share }] [llength $far] [llength $groups] $reason]
      }
    }
    foreach group $groups {
      lassign $group group_x group_y group_loads
      set location [::route_eco::free_spot $group_x $group_y sg13g2_buf_8]
      # No free place and within the limit: no buffer, which legalisation would take anywhere
      if { !$::route_eco::spot_found && $::route_eco::skip_unplaced_groups && $share <= 1.0 } {
        utl::warn FLW 999 [format "Route ECO: %s (%s) left unbuffered, no free place near (%.1f, %.1f) um, for %s" \
          $name $master {*}$location $reason]
        continue
      }
      set index $buffered
      while { [$block findInst "drive_$index"] != "NULL" } {
        incr index
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $group_loads -location $location \
        -buffer_name drive_$index -net_name drive_net_$index
      incr buffered
      utl::info FLW 985 [format "Route ECO: %s (%s) drives %d loads through drive_%d at (%.1f, %.1f), for %s" \
        $name $master [llength $group_loads] $index {*}$location $reason]
    }
  }
  utl::info FLW 986 "Route ECO: slew and capacitance at $corner over [expr { $ratio * 100 }]% of the limit: $resized drivers resized, $buffered buffered"
}

# Stages with a slow edge on the worst setup paths move up one drive strength. repair_timing left
# such paths where it could not buffer a net (RSZ-0075, an xor2_1 into 80 fF with a 1 ns edge on
# the lane's u_prepare photon count).
proc ::route_eco::upsize_slow_stages { margin slew } {
  set count 0
  set done [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" || [get_property $pin slew_max] <= $slew } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if { [dict exists $done $name] || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> stem drive] } {
        continue
      }
      dict set done $name 1
      set stronger ${stem}_[expr { $drive * 2 }]
      if { [get_lib_cells -quiet */$stronger] != "" } {
        replace_cell $cell $stronger
        utl::info FLW 988 [format "Route ECO: %s %s to %s, %.2f ns edge on a path of slack %.3f ns" \
          $name $master $stronger [get_property $pin slew_max] [get_property $path slack]]
      } else {
        # No stronger cell of its kind (xor2 and xnor2 come in drive 1 only): a buffer beside it
        set net [get_nets -of_objects $pin]
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [get_pins -of_objects $net -filter "direction == input"] \
          -location [::route_eco::free_spot [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] sg13g2_buf_4] \
          -buffer_name stage_$count -net_name stage_net_$count
        utl::info FLW 989 [format "Route ECO: %s %s buffered, %.2f ns edge on a path of slack %.3f ns" \
          $name $master [get_property $pin slew_max] [get_property $path slack]]
      }
      incr count
    }
  }
  return $count
}

# Clock nets with a slow register clock pin get the strongest buffer as their driver
proc ::route_eco::strengthen_clock_drivers { limit } {
  set count 0
  set done [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew == "" || $slew <= $limit } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if { [dict exists $done $name] || ![regexp {^sg13g2_buf_([0-9]+)$} $master -> drive] || $drive >= 16 } {
      continue
    }
    dict set done $name 1
    replace_cell $cell sg13g2_buf_16
    incr count
    utl::info FLW 987 [format "Route ECO: clock driver %s (%s) to sg13g2_buf_16, %.0f ps at %s" $name $master [expr { $slew * 1e3 }] [get_full_name $pin]]
  }
  return $count
}

# The free place nearest to (x, y) um, for a new cell of the given master, in the rows within
# 40 um of it, else 80 or 160 um: with every other cell locked, a buffer inserted at a full spot was
# moved up to 287 um by legalisation (a lane clock buffer, whose sink then got a 0.26 ns edge).
# A gap whose box with (x, y) touches a macro is skipped: in the full band between two lane banks,
# legalisation took a flop's new buffer 300 um south across bank 0, and its net round the SRAM.
# Gives (x, y) itself when no gap is found.
proc ::route_eco::free_spot { x y master_name { self "" } } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set width [expr { [$master getWidth] + 2 * $site_width }]
  set target_x [expr { round($x * $dbu) }]
  set target_y [expr { round($y * $dbu) }]
  # Macros 5 um inside their edges, where their pins lie
  set inset [expr { 5 * $dbu }]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set box [$inst getBBox]
      lappend macros [list [expr { [$box xMin] + $inset }] [expr { [$box xMax] - $inset }] \
        [expr { [$box yMin] + $inset }] [expr { [$box yMax] - $inset }]]
    }
  }
  foreach reach {40 room 80 160} {
    if { $reach eq "room" } {
      if { $::route_eco::make_room } {
        foreach slide $::route_eco::gap_slides {
          set best [::route_eco::open_gap $target_x $target_y $width $self $slide]
          if { $best ne {} } {
            set ::route_eco::spot_found 1
            return $best
          }
        }
      }
      continue
    }
    set window [expr { $reach * $dbu }]
    set x_low [expr { $target_x - $window }]
    set x_high [expr { $target_x + $window }]
    set y_low [expr { $target_y - $window }]
    set y_high [expr { $target_y + $window }]
    # Cells in the window
    set cells {}
    foreach inst [$block getInsts] {
      if { $inst == $self } {
        continue
      }
      set box [$inst getBBox]
      if { [$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high } {
        continue
      }
      lappend cells [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set best {}
    set best_cost 1e18
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_y [$box yMin]
      if { $row_y < $y_low || $row_y > $y_high || [$box xMax] < $x_low || [$box xMin] > $x_high } {
        continue
      }
      set intervals {}
      foreach cell $cells {
        lassign $cell left right bottom top
        if { $bottom <= $row_y && $top > $row_y } {
          lappend intervals [list $left $right]
        }
      }
      set intervals [lsort -integer -index 0 $intervals]
      set start [expr { max([$box xMin], $x_low) }]
      lappend intervals [list [expr { min([$box xMax], $x_high) }] [expr { min([$box xMax], $x_high) }]]
      foreach span $intervals {
        lassign $span left right
        if { $left - $start >= $width } {
          # Closest point of the gap to the target, on the site grid
          set gap_x [expr { max($start + $site_width, min($target_x, $left - $width + $site_width)) }]
          set gap_x [expr { [$box xMin] + (($gap_x - [$box xMin]) / $site_width) * $site_width }]
          set cost [expr { abs($gap_x - $target_x) + abs($row_y - $target_y) }]
          if { $cost < $best_cost && ![::route_eco::across_macro $macros $target_x $target_y $gap_x $row_y] } {
            set best_cost $cost
            set best [list [expr { $gap_x / double($dbu) }] [expr { $row_y / double($dbu) }]]
          }
        }
        set start [expr { max($start, $right) }]
      }
    }
    if { $best ne {} } {
      set ::route_eco::spot_found 1
      return $best
    }
  }
  set ::route_eco::spot_found 0
  return [list $x $y]
}

# A gap of the given width (dbu) at (x, y) dbu, opened by sliding the standard cells within reach
# um of x in one of the nearest rows apart, none past a tap, an SRAM or the row's end: the lane's
# band between banks 0 and 1 is 97% full around its enable pins, with no gap for a buf_8 within
# 160 um, and legalisation with the neighbours unlocked moved some by 81 um. Gives the gap's corner
# in um, or nothing. The slid cells' nets lose their wires (release_wires) and are routed again.
proc ::route_eco::open_gap { x y width self reach } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr { $reach * $dbu }]
  set best {}
  set best_cost 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if { abs($row_y - $y) > 8 * $dbu || $x < [$box xMin] || $x > [$box xMax] } {
      continue
    }
    # Cells of the row near x; taps and macros stay
    set low [expr { max([$box xMin], $x - $reach) }]
    set high [expr { min([$box xMax], $x + $reach) }]
    set movable {}
    foreach inst [$block getInsts] {
      if { $inst == $self } {
        continue
      }
      set cell [$inst getBBox]
      if { [$cell yMax] <= $row_y || [$cell yMin] > $row_y || [$cell xMax] <= $low || [$cell xMin] >= $high } {
        continue
      }
      set type [[$inst getMaster] getType]
      if { $type ni {CORE CORE_ANTENNACELL} || [$cell yMax] - [$cell yMin] != [$box dy] } {
        # An obstacle bounds the segment around x
        if { [$cell xMax] <= $x } {
          set low [expr { max($low, [$cell xMax]) }]
        } elseif { [$cell xMin] >= $x } {
          set high [expr { min($high, [$cell xMin]) }]
        } else {
          set low $high
        }
        continue
      }
      lappend movable [list [$cell xMin] [$cell xMax] $inst]
    }
    # A cell across either end of the segment bounds it too
    set bounded 1
    while { $bounded && $low < $high } {
      set bounded 0
      foreach cell $movable {
        lassign $cell cell_low cell_high inst
        if { $cell_low < $low && $cell_high > $low } {
          set low $cell_high
          set bounded 1
        }
        if { $cell_low < $high && $cell_high > $high } {
          set high $cell_low
          set bounded 1
        }
      }
    }
    if { $high - $low < $width } {
      continue
    }
    set inside {}
    foreach cell $movable {
      lassign $cell cell_low cell_high inst
      if { $cell_low >= $low && $cell_high <= $high } {
        lappend inside $cell
      }
    }
    # Each gap place on a grid of four sites: cells pushed out of it, left ones leftwards
    set first [expr { [$box xMin] + (($low - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
    for { set gap $first } { $gap + $width <= $high } { incr gap [expr { 4 * $site_width }] } {
      set centre [expr { $gap + $width / 2 }]
      set left {}
      set right {}
      foreach cell $inside {
        lassign $cell cell_low cell_high inst
        if { ($cell_low + $cell_high) / 2 < $centre } {
          lappend left $cell
        } else {
          lappend right $cell
        }
      }
      set moves {}
      set cost [expr { abs($gap - ($x - $width / 2)) + abs($row_y - $y) }]
      set edge $gap
      foreach cell [lsort -integer -decreasing -index 0 $left] {
        lassign $cell cell_low cell_high inst
        set new_low [expr { min($cell_low, $edge - ($cell_high - $cell_low)) }]
        # On the site grid, since a cell that the repair added may not be on it yet
        if { $new_low != $cell_low } {
          set new_low [expr { [$box xMin] + (($new_low - [$box xMin]) / $site_width) * $site_width }]
        }
        if { $new_low < $low } {
          set cost 1e18
          break
        }
        lappend moves [list $inst $new_low]
        set cost [expr { $cost + $cell_low - $new_low }]
        set edge $new_low
      }
      set edge [expr { $gap + $width }]
      foreach cell [lsort -integer -increasing -index 0 $right] {
        lassign $cell cell_low cell_high inst
        set new_low [expr { max($cell_low, $edge) }]
        if { $new_low != $cell_low } {
          set new_low [expr { [$box xMin] + (($new_low - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
        }
        if { $new_low + $cell_high - $cell_low > $high } {
          set cost 1e18
          break
        }
        lappend moves [list $inst $new_low]
        set cost [expr { $cost + $new_low - $cell_low }]
        set edge [expr { $new_low + $cell_high - $cell_low }]
      }
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $gap $row_y $moves]
      }
    }
  }
  if { $best eq {} } {
    return {}
  }
  lassign $best gap row_y moves
  set moved 0
  set slid 0
  foreach move $moves {
    lassign $move inst new_low
    lassign [$inst getLocation] old_x old_y
    set shift [expr { $new_low - [[$inst getBBox] xMin] }]
    set slid [expr { $slid + abs($shift) }]
    if { $shift != 0 } {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr { $old_x + $shift }] $old_y
      $inst setPlacementStatus $status
      incr moved
    }
  }
  utl::info FLW 992 [format "Route ECO: gap opened at (%.1f, %.1f), %d cells slid by %.1f um in all" \
    [expr { $gap / double($dbu) }] [expr { $row_y / double($dbu) }] $moved [expr { $slid / double($dbu) }]]
  return [list [expr { ($gap + $site_width) / double($dbu) }] [expr { $row_y / double($dbu) }]]
}

proc ::route_eco::across_macro { macros x1 y1 x2 y2 } {
  set left [expr { min($x1, $x2) }]
  set right [expr { max($x1, $x2) }]
  set bottom [expr { min($y1, $y2) }]
  set top [expr { max($y1, $y2) }]
  foreach macro $macros {
    lassign $macro m_left m_right m_bottom m_top
    if { $m_left < $right && $m_right > $left && $m_bottom < $top && $m_top > $bottom } {
      return 1
    }
  }
  return 0
}

# Load pins in groups no wider than span um (Manhattan, from the group's first pin), each as
# {x y pins} with the mean pin position in um. Pin shapes, not cell centres: an SRAM's pins lie
# on one edge, 100 um from its centre.
proc ::route_eco::load_groups { loads span } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set points {}
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    if { !$found } {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
    }
    lappend points [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $load]
  }
  set groups {}
  while { $points != {} } {
    lassign [lindex $points 0] seed_x seed_y
    set members {}
    set rest {}
    foreach point $points {
      lassign $point x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $span } {
        lappend members $point
      } else {
        lappend rest $point
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach point $members {
      lassign $point x y pin
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend pins $pin
    }
    set count [llength $members]
    lappend groups [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $pins]
    set points $rest
  }
  return $groups
}

proc ::route_eco::distance { a b } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ax [expr { ([$a xMin] + [$a xMax]) / 2 }]
  set ay [expr { ([$a yMin] + [$a yMax]) / 2 }]
  set bx [expr { ([$b xMin] + [$b xMax]) / 2 }]
  set by [expr { ([$b yMin] + [$b yMax]) / 2 }]
  return [expr { (abs($ax - $bx) + abs($ay - $by)) / double($dbu) }]
}

# Gated branches that the tree built late: port registers must sit within the specification's
# skew of the mean register clock arrival (0.5 ns at the slow corner with SRAMs, sign-off check
# clocks), and the tree builder padded the short branches of small clock gates with delay buffers
# up to 0.66 ns past it (first routed lane). The clock pin of each such gate moves up its chain of
# tree buffers to the net whose arrival is early enough; hold repair then follows.
proc ::route_eco::advance_late_gates { limit target } {
  set sum 0.0
  set n 0
  foreach pin [get_pins -hierarchical */CLK] {
    if { [::route_eco::is_gate $pin] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival == "INF" } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr n
  }
  set mean [expr { $sum / $n }]
  # Port registers, by the clock gate above each (timer objects throughout: the database and the
  # timer escape bus brackets in names differently)
  set late [dict create]
  set gates [dict create]
  foreach pin [::route_eco::port_register_clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival == "INF" || $arrival - $mean <= $limit } {
      continue
    }
    set gate [::route_eco::gate_above $pin]
    if { $gate == "" } {
      continue
    }
    set name [get_full_name $gate]
    set excess [expr { $arrival - $mean - $target }]
    dict set gates $name $gate
    if { ![dict exists $late $name] || [dict get $late $name] < $excess } {
      dict set late $name $excess
    }
  }
  set moved 0
  dict for {name excess} $late {
    set clock_pin [get_pins -of_objects [dict get $gates $name] -filter "lib_pin_name == CLK"]
    set gate_arrival [get_property $clock_pin arrival_max_rise]
    # Up the chain: each step goes to the input net of the net's driving buffer
    set chosen ""
    set gain 0.0
    set net [get_nets -of_objects $clock_pin]
    for { set depth 0 } { $depth < 20 } { incr depth } {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { [llength $driver] != 1 } {
        break
      }
      set cell [get_cells -of_objects $driver]
      if { ![string match sg13g2_buf_* [get_property $cell ref_name]] } {
        break
      }
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set net [get_nets -of_objects $input]
      set chosen $net
      set gain [expr { $gate_arrival - [get_property $input arrival_max_rise] }]
      if { $gain >= $excess } {
        break
      }
    }
    if { $chosen == "" } {
      utl::warn FLW 976 [format "Route ECO: gate %s is %.3f ns past the target, with no tree buffer above it" $name $excess]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $chosen]
    incr moved
    utl::info FLW 977 [format "Route ECO: gate %s (%.3f ns past the target) onto %s, about %.3f ns earlier" \
      $name $excess [get_full_name $chosen] $gain]
  }
  utl::info FLW 978 [format "Route ECO: mean register clock arrival %.3f ns; %d late gates moved" $mean $moved]
  return $moved
}

proc ::route_eco::is_gate { pin } {
  return [string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]
}

# The clock gate whose output tree drives a register's clock pin, through tree buffers
proc ::route_eco::gate_above { pin } {
  set net [get_nets -of_objects $pin]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if { [::route_eco::is_gate $driver] } {
      return $cell
    }
    if { ![string match sg13g2_buf_* [get_property $cell ref_name]] } {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# Clock pins of the registers that a port reaches or that reach a port
proc ::route_eco::port_register_clock_pins { } {
  set cells [dict create]
  foreach port [all_inputs] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set cells [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if { [get_property $pin direction] != "input" } {
        dict set cells [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
      }
    }
  }
  set pins {}
  dict for {name cell} $cells {
    set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if { $clock != "" && ![::route_eco::is_gate $clock] } {
      lappend pins $clock
    }
  }
  return $pins
}

# Every signal wire released before the ECO's detailed route, the guides kept. The router does not
# read back its own routing cleanly: on the first lane ECO it stopped on diagonal segments where a
# path ends in an extended point after a jog (DRT-1010, 1,578 such nets, none changed by the
# repair), and with those released too it counted 165,000 violations at 80% of its first pass.
# Routing the whole block again from the updated guides took as long as the first route.
proc ::route_eco::release_all_wires { } {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  utl::info FLW 979 "Route ECO: wires of all $removed routed signal nets released"
  return $removed
}

# Antenna repair after the ECO's routing: the route stage's own repair runs before the ECO, and the
# first lane ECO left 33 nets over the ratio (sign-off antenna check)
# Antenna repair on the routed database, one diode pass before each detailed route. With five
# passes (GRT-0121) the lane's kit ECO went from 0 router violations to 4,529 and stalled at 75.
proc ::route_eco::antennas { drc_report } {
  for { set index 0 } { $index < 3 } { incr index } {
    if { ![check_antennas] } {
      return
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  }
  if { [check_antennas] } {
    utl::warn FLW 972 "Route ECO: antenna violations left after three repairs"
  }
}
