# Clock latency of the lane's port registers at one corner, from the lane database that its views
# were written from (LANE_VIEW_ODB, LANE_VIEW_SDC, LANE_CORNER). The views carry only the shortest
# and longest clock path inside the lane (1.28 and 2.86 ns at slow after the lane's tree), while
# the top's tree must put the lane's port registers beside its own (Kinnow-BCL design review, R10).
# One corner a session. Prints one line: LANE_PORT_LATENCY corner count mean min max (ns).

namespace eval ::lane_latency {
  variable cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  # The SRAMs' fast view is characterised at -55 C, the cells' at -40 C
  variable memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  variable memory RM_IHPSG13_1P_512x64_c2_bm_bist
  # Lane data ports; clock, reset, test and scan pins carry no port registers' paths
  variable data_prefixes {wf_ cl_ cfg_ lc_ ft_ st_}
}

proc ::lane_latency::load { corner } {
  variable cell_corner
  variable memory_corner
  variable memory
  read_liberty [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib \
    sg13g2_stdcell_[dict get $cell_corner $corner].lib]
  read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib \
    ${memory}_[dict get $memory_corner $corner].lib]
  read_db $::env(LANE_VIEW_ODB)
  read_sdc $::env(LANE_VIEW_SDC)
  source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
  # The final lane's own SPEF of this corner where the views were timed on it
  set own [file join [file dirname $::env(LANE_VIEW_ODB)] bcl_lane_$corner.spef]
  if { [file exists $own] } {
    read_spef $own
  } elseif { [file exists [file rootname $::env(LANE_VIEW_ODB)].spef] } {
    read_spef [file rootname $::env(LANE_VIEW_ODB)].spef
  } else {
    estimate_parasitics -placement
  }
}

# Rising clock arrival at a clock pin (ns): midway between early and late
proc ::lane_latency::arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side { min max } {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [string match "*(clock*" [$path tag]] } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { $times == {} } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9 }]
}

# Clock pins of the registers right behind the data inputs and right before the data outputs
proc ::lane_latency::port_register_pins { } {
  variable data_prefixes
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if { ![regexp "^([join $data_prefixes |])" [get_name $port]] } {
      continue
    }
    if { [get_property $port direction] eq "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells [get_cells -quiet -of_objects [concat \
    [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]]]
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if { $pin ne "" } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc ::lane_latency::measure { corner } {
  load $corner
  sta::worst_slack_cmd max
  set values {}
  foreach pin [port_register_pins] {
    set value [arrival $pin]
    if { $value ne "" } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    error "lane_latency: no clocked port register"
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "LANE_PORT_LATENCY %s %d %.4f %.4f %.4f" $corner [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

lane_latency::measure $::env(LANE_CORNER)
