# Top, before global routing: layer capacities and padding (common hook), then an antenna diode
# beside each macro input pin and beside each gate that a macro output drives.
# The lane's abstract has no antenna values, so the router's check sees neither the gates behind a
# lane input nor the lane's drivers. An SRAM's LEF has them, but the antenna rule counts a driver
# or diode only from the metal that joins it, and a driver that the route joins above Metal2 leaves
# the SRAM's gate and its own wire (up to 41% of the limit) unprotected below. A diode beside the
# pin joins on Metal2.
source [file join $::env(FLOW_COMMON) pre_global_route.tcl]

# Stage: the router's reserve
source [file join [file dirname [info script]] pre_global_route_capacity.tcl]

namespace eval ::top_diodes {
  variable master sg13g2_antennanp
  variable lane_master bcl_lane
  variable count
  array set count {lane 0 sram 0}
}

proc ::top_diodes::block { } {
  return [ord::get_db_block]
}

# One diode on a net, placed at (x, y) in dbu; legalisation moves it to the nearest free site
proc ::top_diodes::add { kind net x y } {
  variable master
  variable count
  set name "top_${kind}_diode_$count($kind)"
  if { [[block] findInst $name] ne "NULL" } {
    error "top_diodes: $name exists already"
  }
  set diode [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count($kind)
}

# Signal nets on a macro's pins of one direction: {iterm net}
proc ::top_diodes::macro_pins { macro direction } {
  set result {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [[$iterm getMTerm] getIoType] ne $direction } {
      continue
    }
    lappend result [list $iterm $net]
  }
  return $result
}

# Macro inputs: a diode two rows out from the pin's edge, on the pin's x or y
proc ::top_diodes::at_inputs { kind macro } {
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set out [expr { 2 * $row_height }]
  set box [$macro getBBox]
  set added 0
  foreach entry [macro_pins $macro INPUT] {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      error "top_diodes: [$macro getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set edges [list \
      [expr { $y - [$box yMin] }] [list $x [expr { [$box yMin] - $out }]] \
      [expr { [$box yMax] - $y }] [list $x [expr { [$box yMax] + $out }]] \
      [expr { $x - [$box xMin] }] [list [expr { [$box xMin] - $out }] $y] \
      [expr { [$box xMax] - $x }] [list [expr { [$box xMax] + $out }] $y]]
    set nearest {}
    foreach {distance point} $edges {
      if { $nearest eq "" || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $point]
      }
    }
    add $kind $net {*}[lindex $nearest 1]
    incr added
  }
  return $added
}

# Macro outputs: a diode beside each standard cell that the net drives (once per cell and net)
proc ::top_diodes::at_loads { kind macro } {
  set added 0
  foreach entry [macro_pins $macro OUTPUT] {
    lassign $entry iterm net
    set seen {}
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [[$load getMTerm] getIoType] ne "INPUT" || [[$inst getMaster] isBlock] } {
        continue
      }
      if { [lsearch -exact $seen [$inst getName]] >= 0 } {
        continue
      }
      lappend seen [$inst getName]
      lassign [$inst getLocation] x y
      add $kind $net $x $y
      incr added
    }
  }
  return $added
}

proc ::top_diodes::place_all { } {
  variable lane_master
  array set inputs {lane 0 sram 0}
  array set loads {lane 0 sram 0}
  foreach macro [[block] getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set kind [expr { [[$macro getMaster] getName] eq $lane_master ? "lane" : "sram" }]
    incr inputs($kind) [at_inputs $kind $macro]
    incr loads($kind) [at_loads $kind $macro]
  }
  if { $inputs(lane) == 0 || $inputs(sram) == 0 } {
    error "top_diodes: no lane or no SRAM input found"
  }
  global_connect
  detailed_placement
  check_placement -verbose
  utl::info FLW 961 "Antenna diodes: $inputs(lane) at lane input pins, $loads(lane) beside gates that lanes drive"
  utl::info FLW 962 "Antenna diodes: $inputs(sram) at SRAM input pins, $loads(sram) beside gates that SRAMs drive"
}

# Stage: diodes, then legalisation
top_diodes::place_all
