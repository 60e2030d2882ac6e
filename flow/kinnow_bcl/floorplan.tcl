# Top-level die from the outline plan
# The lanes set the width of the die and most of its height. The strip below them is at least
# 280 um and tall enough for the top's cells, with their scan twins, to fill 54% of it.
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join $::env(FLOW_COMMON) scan.tcl]

namespace eval ::top_floorplan {
  variable target_utilization 0.54
}

# Synthesized standard-cell area with the scan twins that replace the flops, without the
# synthesis buffers that the floorplan removes
proc ::top_floorplan::cell_area { } {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match sg13g2_buf_* [$master getName]] } {
      continue
    }
    if { [dict exists $scan::twins [$master getName]] } {
      set master [$db findMaster [dict get $scan::twins [$master getName]]]
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    incr count
  }
  return [list $area $count]
}

# Areas of a plan: the whole free area as the plan counts it (core less lanes, SRAMs and halos),
# and the strip's part of it, which alone can hold cells
proc ::top_floorplan::free_areas { plan } {
  set width [dict get $plan width]
  set height [dict get $plan height]
  set lanes [expr { 4 * [dict get $plan lane_width] * ([dict get $plan lane_height] + $outline::pin_edge_halo) }]
  set memories 0.0
  foreach role {sums centroid fifo} {
    lassign [dict get $plan $role size] macro_width macro_height
    set memories [expr { $memories + ($macro_width + 2 * $outline::side_halo) * ($macro_height + $outline::pin_edge_halo) }]
  }
  set free [expr { $width * $height - $lanes - $memories }]
  set strip [expr { $width * ([dict get $plan strip] - $outline::pin_edge_halo) - $memories }]
  return [list $free $strip]
}

proc ::top_floorplan::set_size { } {
  variable target_utilization
  lassign [cell_area] cell_area cell_count

  # Grow the strip a row at a time until its share of the free area is enough
  set strip $outline::strip_min
  while { 1 } {
    set plan [outline::from_flow $strip]
    lassign [free_areas $plan] free strip_free
    if { $cell_area <= $target_utilization * $strip_free } {
      break
    }
    set strip [expr { [dict get $plan strip] + $outline::y_grid }]
  }

  set width [dict get $plan width]
  set height [dict get $plan height]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
  set ::env(CORE_AREA) $::env(DIE_AREA)
  utl::info FLW 930 [format "Top die %.2f x %.2f um, strip %.2f um, lanes %.2f um apart" \
    $width $height [dict get $plan strip] [dict get $plan lane_gap]]
  utl::info FLW 931 [format "Top cells %d, area %.0f um2 with scan flops (without synthesis buffers)" \
    $cell_count $cell_area]
  utl::info FLW 932 [format "Free area %.0f um2, %.1f%% used; strip alone %.0f um2, %.1f%% used" \
    $free [expr { 100.0 * $cell_area / $free }] $strip_free [expr { 100.0 * $cell_area / $strip_free }]]
}

top_floorplan::set_size

# Lane clock pins until the tree is built (lane_clock.tcl); the latency rides in the SDC that the
# floorplan writes, through placement, and the tree stage removes it
source [file join [file dirname [info script]] lane_clock.tcl]
lane_clock::apply
