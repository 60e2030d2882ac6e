# Top floorplan, pin, layer, utilization and scan targets, checked on a flow database (TOP_ODB,
# a path or a file in TOP_RESULTS). Prints each check; writes top_check.txt to TOP_REPORTS;
# exits 1 on a failed check, 2 if it cannot run. Also reads LANE_RESULTS (lane abstract),
# PROJECT_DIR, FLOW_HOME, PDK_ROOT.
source [file join $::env(PROJECT_DIR) flow kinnow_bcl outline.tcl]

namespace eval ::top_check {
  variable failures 0
  variable sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  variable memories {
    sums RM_IHPSG13_1P_256x64_c2_bm_bist
    centroid RM_IHPSG13_1P_256x32_c2_bm_bist
    fifo RM_IHPSG13_2P_512x32_c2_bm_bist
  }
  # Kinnow-BCL partition hand-off sheet, Targets: 54% of the top's free area, signals up to Metal5
  # (Metal2 to Metal5 in the specification, section Floorplan)
  variable utilization_limit 54.0
  # TOP_UTILIZATION_LIMIT may tighten it, never loosen it
  if { [info exists ::env(TOP_UTILIZATION_LIMIT)] } {
    set utilization_limit [expr { min($utilization_limit, $::env(TOP_UTILIZATION_LIMIT)) }]
  }
  variable routing_layers {Metal2 Metal5}
  # Port sides: Kinnow-BCL specification, section Floorplan
  variable sides {
    south Metal2 {rd_* clk}
    west Metal3 {s_axi_* axi_clk rst_n test_mode scan_en scan_in* scan_out*}
    east Metal3 {call_* link_clk}
  }
  # Top chains and their clocks: Kinnow-BCL interface, section Ports
  variable chains {4 clk 5 clk 6 axi_clk 7 link_clk}
  variable tolerance 0.001
}

proc ::top_check::say { line } {
  puts $line
  if { [info exists ::top_check::report] } {
    puts $::top_check::report $line
  }
}

proc ::top_check::result { ok what } {
  variable failures
  if { !$ok } {
    incr failures
  }
  say [format "%-4s %s" [expr { $ok ? "PASS" : "FAIL" }] $what]
}

proc ::top_check::um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc ::top_check::box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc ::top_check::near { a b } {
  variable tolerance
  return [expr { abs($a - $b) <= $tolerance }]
}

# Database at the slow corner, with the lane's abstract view so that its clock pin links
proc ::top_check::load { } {
  variable sram_dir
  variable memories
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach {role master} $memories {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
  read_liberty $::env(LANE_RESULTS)/bcl_lane_slow.lib
  set path $::env(TOP_ODB)
  if { [file pathtype $path] != "absolute" } {
    set path [file join $::env(TOP_RESULTS) $path]
  }
  if { ![file readable $path] } {
    error "no database $path"
  }
  read_db $path
  if { [info exists ::env(SDC_FREE_TEST_PORTS)] } {
    unset ::env(SDC_FREE_TEST_PORTS)
  }
  read_sdc $::env(PROJECT_DIR)/constraints/kinnow_bcl.func.sdc
  # The plan from the same LEF views that the flow reads
  set lefs {}
  foreach {role master} $memories {
    lappend lefs $sram_dir/lef/$master.lef
  }
  lappend lefs $::env(LANE_RESULTS)/bcl_lane.lef
  set ::env(ADDITIONAL_LEFS) $lefs
  return $path
}

proc ::top_check::instances_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Die 2:1 with its long edge south, the core filling it, a strip of at least strip_min
proc ::top_check::size { plan } {
  set block [ord::get_db_block]
  lassign [box_um [$block getDieArea]] x0 y0 x1 y1
  lassign [box_um [$block getCoreArea]] c0 d0 c1 d1
  set width [expr { $x1 - $x0 }]
  set height [expr { $y1 - $y0 }]
  say [format "INFO die %.2f x %.2f um, core (%.2f, %.2f) to (%.2f, %.2f)" $width $height $c0 $d0 $c1 $d1]
  result [expr { [near $width [dict get $plan width]] && [near $height [dict get $plan height]] }] \
    [format "die as planned (%.2f x %.2f um)" [dict get $plan width] [dict get $plan height]]
  result [expr { abs($width - 2.0 * $height) <= $outline::x_grid }] \
    [format "die 2:1 with the long edge south (width less twice the height %.2f um)" [expr { $width - 2.0 * $height }]]
  result [expr { [near $c0 $x0] && [near $d0 $y0] && [near $c1 $x1] && [near $d1 $y1] }] "core fills the die"
  set strip [dict get $plan strip]
  result [expr { $strip >= $outline::strip_min }] [format "strip %.2f um (at least %.0f)" $strip $outline::strip_min]
}

# Lanes R0 in one row along the north edge, lane 0 west, at the planned places and pitch, with
# channels no wider than the hand-off sheet's 20 um
proc ::top_check::lanes { plan } {
  set lane_gap [dict get $plan lane_gap]
  set lanes [instances_of bcl_lane]
  result [expr { [llength $lanes] == 4 }] "[llength $lanes] bcl_lane instances"
  set height [dict get $plan height]
  set previous ""
  foreach inst $lanes {
    if { ![regexp {^u_lane([0-3])$} [$inst getName] -> index] } {
      result 0 "lane instance [$inst getName] is not u_lane0 to u_lane3"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [dict get $plan lane$index] plan_x plan_y
    say [format "INFO %s (%.2f, %.2f) to (%.2f, %.2f) %s" [$inst getName] $x0 $y0 $x1 $y1 [$inst getOrient]]
    result [expr { [$inst getOrient] == "R0" }] "u_lane$index orientation [$inst getOrient] (plan R0)"
    result [expr { [$inst getPlacementStatus] == "FIRM" }] "u_lane$index fixed ([$inst getPlacementStatus])"
    result [expr { [near $x0 $plan_x] && [near $y0 $plan_y] }] \
      [format "u_lane%d at (%.2f, %.2f) (plan (%.2f, %.2f))" $index $x0 $y0 $plan_x $plan_y]
    result [expr { $height - $y1 >= 0 && $height - $y1 < 0.42 }] \
      [format "u_lane%d at the north edge (%.2f um below it)" $index [expr { $height - $y1 }]]
    if { $previous != "" } {
      lassign $previous before_x1 before_y0
      set gap [expr { $x0 - $before_x1 }]
      result [expr { [near $gap $lane_gap] && $gap <= $outline::lane_gap_max && [near $y0 $before_y0] }] \
        [format "u_lane%d %.2f um east of u_lane%d in the same row (plan %.2f, at most %.0f)" $index $gap \
          [expr { $index - 1 }] $lane_gap $outline::lane_gap_max]
    }
    set previous [list $x1 $y0]
  }
}

# East end of a lane's signal pins, from the placed instance
proc ::top_check::pins_east { inst } {
  set east 0.0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set east [expr { max($east, [um [[$iterm getBBox] xMax]]) }]
  }
  return $east
}

# SRAMs flush with the south edge, mirrored with their pins facing north into the logic
proc ::top_check::memories { plan } {
  variable memories
  set width [dict get $plan width]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach {role master} $memories {
    set insts [instances_of $master]
    if { [llength $insts] != 1 } {
      result 0 "$role SRAM: [llength $insts] instances of $master (plan 1)"
      continue
    }
    set inst [lindex $insts 0]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [dict get $plan $role origin] plan_x plan_y
    say [format "INFO %s SRAM %s (%.2f, %.2f) to (%.2f, %.2f) %s" $role [$inst getName] $x0 $y0 $x1 $y1 [$inst getOrient]]
    result [expr { [near $x0 $plan_x] && [near $y0 $plan_y] }] \
      [format "%s SRAM at (%.2f, %.2f) (plan (%.2f, %.2f))" $role $x0 $y0 $plan_x $plan_y]
    result [expr { [$inst getOrient] == "MX" }] "$role SRAM orientation [$inst getOrient] (plan MX)"
    result [expr { [$inst getPlacementStatus] == "FIRM" }] "$role SRAM fixed ([$inst getPlacementStatus])"
    set box [$inst getBBox]
    result [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }] "$role SRAM origin on the manufacturing grid"
    # Signal pins all lie on one edge: find it from the clock pin
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_y [um [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
    set face [expr { abs($pin_y - $y0) < abs($pin_y - $y1) ? "south" : "north" }]
    result [expr { $face == "north" }] "$role SRAM pins face $face (plan north)"
    if { $role == "fifo" } {
      result [expr { $width - $x1 < $outline::x_grid && [near $y0 0.0] }] \
        [format "FIFO in the south-east corner (%.2f um from the east edge)" [expr { $width - $x1 }]]
      set lane3 [lindex [instances_of bcl_lane] 3]
      if { $lane3 == "" } {
        result 0 "FIFO against lane 3's pin group: no lane 3"
        continue
      }
      set ports_east [pins_east $lane3]
      result [expr { $x0 >= $ports_east + $outline::port_group_clearance }] \
        [format "FIFO %.2f um east of lane 3's pin group, which ends at x %.2f (at least %.0f)" \
          [expr { $x0 - $ports_east }] $ports_east $outline::port_group_clearance]
    } else {
      result [expr { $x1 <= $width / 2.0 - $outline::centre_clearance + 0.001 }] \
        [format "%s SRAM ends %.2f um west of the die centre" $role [expr { $width / 2.0 - $x1 }]]
    }
  }
}

# Macro boxes grown by the row halos: side halo on the east and west, the thin one at the pin edges
proc ::top_check::keep_outs { } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend boxes [list [$inst getName] [expr { $x0 - $outline::side_halo }] [expr { $y0 - $outline::pin_edge_halo }] \
      [expr { $x1 + $outline::side_halo }] [expr { $y1 + $outline::pin_edge_halo }]]
  }
  return $boxes
}

proc ::top_check::overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001 }]
}

# Rows and placed cells only in the strip and outside every macro's halo
proc ::top_check::rows_and_cells { plan placed_stage } {
  set strip [dict get $plan strip]
  set halos [keep_outs]
  set high_rows 0
  set halo_rows 0
  set rows 0
  foreach row [[ord::get_db_block] getRows] {
    incr rows
    set box [box_um [$row getBBox]]
    if { [lindex $box 3] > $strip + 0.001 } {
      incr high_rows
    }
    foreach halo $halos {
      if { [overlaps $box [lrange $halo 1 4]] } {
        incr halo_rows
      }
    }
  }
  result [expr { $high_rows == 0 }] "$rows rows, $high_rows above the strip"
  result [expr { $halo_rows == 0 }] [format "rows clear of macro halos (%.0f um at the sides, %.0f at the pin edges): %d not" \
    $outline::side_halo $outline::pin_edge_halo $halo_rows]
  if { !$placed_stage } {
    say "INFO cells are placed at the placement stage: their places not checked"
    return
  }
  set outside {}
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    incr placed
    set box [box_um [$inst getBBox]]
    set bad [expr { [lindex $box 3] > $strip + 0.001 }]
    foreach halo $halos {
      if { [overlaps $box [lrange $halo 1 4]] } {
        set bad 1
      }
    }
    if { $bad } {
      lappend outside [$inst getName]
    }
  }
  result [expr { $outside == {} }] "$placed placed cells in the strip and clear of macro halos: [llength $outside] not [lrange $outside 0 4]"
}

# Free area of the strip as the floorplan counts it (strip less SRAMs and their halos)
proc ::top_check::strip_free_area { plan } {
  set memories 0.0
  foreach role {sums centroid fifo} {
    lassign [dict get $plan $role size] macro_width macro_height
    set memories [expr { $memories + ($macro_width + 2 * $outline::side_halo) * ($macro_height + $outline::pin_edge_halo) }]
  }
  return [expr { [dict get $plan width] * ([dict get $plan strip] - $outline::pin_edge_halo) - $memories }]
}

# The floorplan's measure: cells without buffers, over the free area, at most 54%.
# Buffers (synthesis, repair, tree, hold) are reported beside it.
proc ::top_check::utilization { plan } {
  variable utilization_limit
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set logic 0.0
  set buffers 0.0
  set ties 0.0
  set diodes 0.0
  set row_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]] } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
      set buffers [expr { $buffers + $area }]
    } elseif { [string match sg13g2_antenna* [$master getName]] } {
      # Antenna diodes come with routing and are no part of the floorplan's measure
      set diodes [expr { $diodes + $area }]
    } else {
      set logic [expr { $logic + $area }]
    }
    if { [string match sg13g2_tie* [$master getName]] } {
      set ties [expr { $ties + $area }]
    }
  }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr { $row_area + double([$box dx]) * [$box dy] / $dbu / $dbu }]
  }
  # Free area as the hand-off sheet counts it: core less lanes, SRAMs and halos, the channels
  # and margins beside the lanes included although they hold no rows
  set free [strip_free_area $plan]
  set whole [expr { [dict get $plan width] * [dict get $plan height] \
    - 4 * [dict get $plan lane_width] * ([dict get $plan lane_height] + $outline::pin_edge_halo) \
    - ([dict get $plan width] * ([dict get $plan strip] - $outline::pin_edge_halo) - $free) }]
  set percent [expr { 100.0 * $logic / $whole }]
  result [expr { $percent <= $utilization_limit }] [format \
    "utilization %.1f%% of the free area %.0f um2 (at most %.0f%%): cells %.0f um2 without buffers, %.0f of them ties" \
    $percent $whole $utilization_limit $logic $ties]
  say [format "INFO cells without buffers %.1f%% of the strip's free area (rows' reach less halos, %.0f um2)" \
    [expr { 100.0 * $logic / $free }] $free]
  set all [expr { $logic + $buffers + $diodes }]
  say [format "INFO with %.0f um2 of buffers and %.0f um2 of antenna diodes %.1f%% of the strip's free area, %.1f%% of the rows (%.0f um2)" \
    $buffers $diodes [expr { 100.0 * $all / $free }] [expr { 100.0 * $all / $row_area }] $row_area]
}

# Ports by prefix on their edges and layers, the readout group at the centre of the south edge
proc ::top_check::pins { plan } {
  variable sides
  set width [dict get $plan width]
  set height [dict get $plan height]
  set strip [dict get $plan strip]
  set groups {}
  set unplaced {}
  set unknown {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach {edge layer patterns} $sides {
      foreach pattern $patterns {
        if { $side == "" && [string match $pattern $name] } {
          set side $edge
        }
      }
    }
    if { $side == "" } {
      lappend unknown $name
      continue
    }
    set bpins [$bterm getBPins]
    if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
      lappend unplaced $name
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    dict lappend groups $side [list $name [[$box getTechLayer] getName] [expr { ($x0 + $x1) / 2 }] \
      [expr { ($y0 + $y1) / 2 }] $x0 $y0 $x1 $y1]
  }
  result [expr { $unknown == {} }] "every signal port has a planned side: [llength $unknown] not [lrange $unknown 0 4]"
  result [expr { $unplaced == {} }] "every signal port placed: [llength $unplaced] not [lrange $unplaced 0 4]"
  foreach {edge layer patterns} $sides {
    set wrong_edge {}
    set wrong_layer {}
    set list [expr { [dict exists $groups $edge] ? [dict get $groups $edge] : {} }]
    foreach pin $list {
      lassign $pin name pin_layer x y x0 y0 x1 y1
      set on_edge [dict get [dict create \
        south [expr { [near $y0 0.0] }] \
        west [expr { [near $x0 0.0] && $y <= $strip }] \
        east [expr { [near $x1 $width] && $y <= $strip }]] $edge]
      if { !$on_edge } {
        lappend wrong_edge $name
      }
      if { $pin_layer != $layer } {
        lappend wrong_layer $name
      }
    }
    result [expr { [llength $list] > 0 && $wrong_edge == {} }] \
      "[llength $list] ports [join $patterns { }] on the $edge edge[expr { $edge == "south" ? "" : " beside the strip" }]: [llength $wrong_edge] not [lrange $wrong_edge 0 4]"
    result [expr { $wrong_layer == {} }] "$edge ports on $layer: [llength $wrong_layer] not [lrange $wrong_layer 0 4]"
  }
  if { [dict exists $groups south] } {
    set xs [lmap pin [dict get $groups south] { lindex $pin 2 }]
    set centre [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
    result [expr { abs($centre - $width / 2.0) <= 1.0 }] \
      [format "readout group centred on the south edge (%.2f um off the centre)" [expr { $centre - $width / 2.0 }]]
  }
}

# Value of one variable in a flow makefile, empty if it sets none
proc ::top_check::make_variable { file name } {
  set stream [open $file r]
  set value ""
  foreach line [split [read $stream] "\n"] {
    if { [regexp "^\\s*(?:export\\s+)?(?:override\\s+)?(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\\S*)" $line -> found] } {
      set value $found
    }
  }
  close $stream
  return $value
}

# Signal routing on Metal2 to Metal5: the flow's settings, sign-off's limit and any routed wire
proc ::top_check::routing_layers { } {
  variable routing_layers
  lassign $routing_layers low high
  set common [file join $::env(PROJECT_DIR) flow common ihp.mk]
  set top [file join $::env(PROJECT_DIR) flow kinnow_bcl config.mk]
  foreach {name want} [list MIN_ROUTING_LAYER $low MAX_ROUTING_LAYER $high] {
    set value [make_variable $common $name]
    set override [make_variable $top $name]
    if { $override != "" } {
      set value $override
    }
    result [expr { $value == $want }] "flow $name $value (plan $want)"
  }
  set limits [open [file join $::env(PROJECT_DIR) signoff kinnow_bcl.limits.toml] r]
  set text [read $limits]
  close $limits
  set limit ""
  regexp {\ntop_layer\s*=\s*"([^"]+)"} $text -> limit
  result [expr { $limit == $high }] "sign-off top_layer $limit (plan $high)"
  # Routed wires: each signal net's shapes on the allowed layers
  set allowed {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getName] == $low } {
      set inside 1
    }
    if { $inside && [$layer getType] in {ROUTING CUT} } {
      lappend allowed [$layer getName]
    }
    if { [$layer getName] == $high } {
      set inside 0
    }
  }
  # Vias from the pins up
  lappend allowed Metal1 Cont Via1
  set routed 0
  set wrong {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    incr routed
    $decoder begin [$net getWire]
    set opcode [$decoder peek]
    while { $opcode != $odb::dbWireDecoder_END_DECODE } {
      set opcode [$decoder next]
      # A via moves the path to its top or bottom layer: judge its top
      set layer ""
      if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE] } {
        set layer [[$decoder getLayer] getName]
      } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      } elseif { $opcode == $odb::dbWireDecoder_VIA } {
        set layer [[[$decoder getVia] getTopLayer] getName]
      }
      if { $layer != "" && $layer ni $allowed } {
        lappend wrong [$net getName]
        break
      }
    }
  }
  if { $routed == 0 } {
    say "INFO no routed signal wires yet: layers from the flow settings only"
  } else {
    result [expr { $wrong == {} }] "$routed routed signal nets on $low to $high: [llength $wrong] not [lrange $wrong 0 4]"
  }
}

# Supplies: block pins on TopMetal2 and every supply shape connected
proc ::top_check::supplies { } {
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    if { $net == "NULL" } {
      result 0 "$name: no net"
      continue
    }
    set pins 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [[$box getTechLayer] getName] == "TopMetal2" } {
            incr pins
          }
        }
      }
    }
    result [expr { $pins > 0 }] "$name has $pins TopMetal2 pin shapes"
    result [expr { ![catch { check_power_grid -net $name }] }] "$name grid connected (check_power_grid)"
  }
}

# Driver of a net through buffers back to a port or an instance pin
proc ::top_check::source_of { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Scan-data pins and scan output ports reached from a net through buffers and delay cells
proc ::top_check::scan_sinks { net } {
  set found {}
  set nets [list $net]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SCD" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
        set out [[$inst findITerm X] getNet]
        if { $out != "NULL" } {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

# Chains 4 to 7 from scan_in[i] to scan_out[i], each in its one domain, all top scan flops once
proc ::top_check::scan { } {
  variable chains
  set block [ord::get_db_block]
  set scan_flops 0
  set plain 0
  set bad_enable 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_dfrbp* $master] || $master == "sg13g2_sdfbbp_1" } {
      incr plain
    } elseif { [string match sg13g2_sdfrbp* $master] } {
      incr scan_flops
      if { [source_of [[$inst findITerm SCE] getNet]] != {port scan_en} } {
        incr bad_enable
      }
    }
  }
  result [expr { $plain == 0 && $scan_flops > 0 }] "$scan_flops scan flops, $plain plain or barred flops"
  result [expr { $bad_enable == 0 }] "scan enable of every scan flop from scan_en ($bad_enable not)"
  set in_chains 0
  foreach {index want} $chains {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      result 0 "chain $index: no scan_in\[$index\] net"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set end ""
    set last ""
    set visited [dict create]
    while { 1 } {
      set sinks [scan_sinks $net]
      set flops [lsearch -all -inline -index 0 $sinks flop]
      set ports [lsearch -all -inline -index 0 $sinks port]
      if { [llength $flops] == 1 && $ports == {} } {
        set inst [lindex [lindex $flops 0] 1]
        if { [dict exists $visited [$inst getName]] } {
          set end "loop"
          break
        }
        dict set visited [$inst getName] 1
        incr length
        set last $inst
        foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
          lappend clocks [get_name $clock]
        }
        set net [[$inst findITerm Q] getNet]
      } elseif { $flops == {} && [llength $ports] == 1 } {
        set end [lindex [lindex $ports 0] 1]
        break
      } else {
        set end "fork ([llength $flops] flops, [llength $ports] ports)"
        break
      }
    }
    set clocks [lsort -unique $clocks]
    # No chain ends on a synchroniser's first stage
    set tail_ok [expr { $last == "" || ![string match *stage1_q* [$last getName]] }]
    result [expr { $end == "scan_out\[$index\]" && $clocks == $want && $length > 0 && $tail_ok }] \
      "chain $index: scan_in\[$index\] -> $length flops -> $end, clocks {$clocks} (plan $want)"
    incr in_chains $length
  }
  result [expr { $in_chains == $scan_flops }] "all $scan_flops top scan flops in chains 4 to 7 ($in_chains)"
}

proc ::top_check::run { } {
  variable failures
  set path [load]
  file mkdir $::env(TOP_REPORTS)
  set ::top_check::report [open [file join $::env(TOP_REPORTS) top_check.txt] w]
  puts $::top_check::report "Generated by scripts/check_top.tcl from [file tail $path] (make top-check)."
  say "Top checks on $path"
  set plan [outline::from_flow]
  size $plan
  lanes $plan
  memories $plan
  set placed_stage [regexp {^[3-6]_} [file tail $path]]
  rows_and_cells $plan $placed_stage
  utilization $plan
  pins $plan
  routing_layers
  if { $placed_stage } {
    supplies
    scan
  } else {
    say "INFO supplies reach the cells and scan chains are stitched at placement: not checked on [file tail $path]"
  }
  say "$failures checks failed"
  close $::top_check::report
  unset ::top_check::report
}

# A check that can't run fails
if { [catch { top_check::run } message] } {
  top_check::say "FAIL top checks did not run: $message"
  exit 2
}
if { $::top_check::failures } {
  exit 1
}
