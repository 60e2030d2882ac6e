# Top rows: the strip only, cut under the SRAMs and around all macros by their halos
# (the kit has no tap or end-cap cells). Rows beside the lanes would hold cells in channels
# of 20 um and carry followpins that cannot reach the grid there.
source [file join [file dirname [info script]] outline.tcl]

proc top_remove_lane_band_rows { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr { round([dict get [outline::from_flow] strip] * $dbu) }]
  set removed 0
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] >= $strip } {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::info FLW 933 "Top rows: $removed removed from the lane band"
}

proc top_cut_rows { } {
  # The thin halo on the pin edges keeps capture registers at the SRAM and lane pins. Pieces
  # narrower than the TopMetal1 strap pitch could miss the grid's straps, so they go too.
  cut_rows -halo_width_x $outline::side_halo -halo_width_y $outline::pin_edge_halo \
    -row_min_width $outline::row_min_width
}

top_remove_lane_band_rows
top_cut_rows

# Keep-out under the edge pins. Cells in the row under a pin have no pin access beside its shape:
# the router left a Metal2 short at rd_data[7], under which three cells had been placed.
proc top_pin_keepout { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x1 [expr { [$die xMax] / double($dbu) }]
  # Depth from the edge (one row on the south edge) and margin beyond each pin along it (um)
  set depth [dict create south 3.78 west 2.4 east 2.4]
  set margin 1.0
  set spans [dict create south {} west {} east {}]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr { [$box xMin] / double($dbu) }]
        set y0 [expr { [$box yMin] / double($dbu) }]
        set x1 [expr { [$box xMax] / double($dbu) }]
        set y1 [expr { [$box yMax] / double($dbu) }]
        if { $y0 <= 0 } {
          dict lappend spans south [list $x0 $x1]
        } elseif { $x0 <= 0 } {
          dict lappend spans west [list $y0 $y1]
        } elseif { $x1 >= $die_x1 } {
          dict lappend spans east [list $y0 $y1]
        }
      }
    }
  }
  set count 0
  dict for {edge list} $spans {
    # Merge pins whose keep-outs touch into one run
    set runs {}
    foreach span [lsort -real -index 0 $list] {
      lassign $span lo hi
      set lo [expr { max(0.0, $lo - $margin) }]
      set hi [expr { $hi + $margin }]
      if { [llength $runs] && $lo <= [lindex $runs end 1] } {
        lset runs end 1 [expr { max([lindex $runs end 1], $hi) }]
      } else {
        lappend runs [list $lo $hi]
      }
    }
    set d [dict get $depth $edge]
    foreach run $runs {
      lassign $run lo hi
      switch $edge {
        south { set region [list $lo 0 $hi $d] }
        west  { set region [list 0 $lo $d $hi] }
        east  { set region [list [expr { $die_x1 - $d }] $lo $die_x1 $hi] }
      }
      create_blockage -region $region
      incr count
    }
    utl::info FLW 935 [format "Pin keep-out, %s edge: %d pins in %d runs, %.2f um deep" \
      $edge [llength $list] [llength $runs] $d]
  }
  if { !$count } {
    error "Pin keep-out: no placed pin on the south, west or east edge"
  }
}

top_pin_keepout
