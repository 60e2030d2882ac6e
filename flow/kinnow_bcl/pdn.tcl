# Top-level power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 over the SRAMs

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Macro masters, found by what they are rather than by name
set lane_masters {}
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend memory_masters [$master getName]
  } else {
    lappend lane_masters [$master getName]
  }
}
set lane_masters [lsort -unique $lane_masters]
set memory_masters [lsort -unique $memory_masters]

# Core grid
# TopMetal2 straps span the die, lanes included, and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 6.0 -pitch 75.6 -offset 13.6

# One TopMetal1 pair down each channel between lanes ties the TopMetal2 straps over the lanes to
# the strip's grid; without them each lane and its straps would be an island fed only from outside.
# The pair is 3 um wide at 3 um apart, centred, so that each strap keeps 5 um from the lanes'
# obstructions: the routed lane's abstract blocks TopMetal1 to 0.335 um of its edge, and a 4 um pair
# at 4 um lost its VSS strap beside the lanes (the final report's supply check failed, PSM-0069).
proc top_channel_straps { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x [[$block getCoreArea] xMin]
  set lanes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "bcl_lane" } {
      lappend lanes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
    set centre [expr { ([lindex $west 1] + [lindex $east 0]) / 2.0 }]
    set offset [expr { ($centre - $core_x) / $dbu - 4.5 }]
    add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 75.6 -offset $offset \
      -number_of_straps 1
  }
}

top_channel_straps
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes
# A lane brings its own grid up to its TopMetal1 supply pins; the top only drops vias onto them
# from its TopMetal2 straps.
define_pdn_grid -name lanes -macro -cells $lane_masters -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supplies are upright Metal4 pins; Metal5 straps cross them and climb to TopMetal1.
# A 20 um pitch puts a strap of each net over both the periphery and the array supply pins.
define_pdn_grid -name memories -macro -cells $memory_masters -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
