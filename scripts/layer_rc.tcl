# Layer RC measured on routed databases against their sign-off SPEF (make layer-rc runs every step).

namespace eval ::layer_rc {
  # Nets this long or longer judge the fit's relative error (um)
  variable long_net 100.0
  # A fitted layer needs this share of the group's routed length, a via this many cuts
  variable least_share 0.01
  variable least_cuts 100
  variable listed 50
}

proc ::layer_rc::setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc ::layer_rc::inputs { name } {
  set paths [setting $name]
  foreach path $paths {
    if { ![file readable $path] } {
      error "$name: $path is missing or unreadable"
    }
  }
  return $paths
}

proc ::layer_rc::shown { path } {
  set root [string trimright $::env(PROJECT_DIR) /]/
  if { [string first $root $path] == 0 } {
    return [string range $path [string length $root] end]
  }
  if { [info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) != "" } {
    set flow [string trimright $::env(FLOW_HOME) /]/
    if { [string first $flow $path] == 0 } {
      return "\$FLOW_HOME/[string range $path [string length $flow] end]"
    }
  }
  return $path
}

# SPEF escapes and Tcl list quoting differ, so nets are matched on names without backslashes
proc ::layer_rc::net_key { name } {
  return [string map {\\ ""} $name]
}

# Extracted totals of each net: capacitance in fF (ground and coupling), resistance in ohm
proc ::layer_rc::spef_totals { path design } {
  set stream [open $path r]
  fconfigure $stream -buffersize 4194304
  set names [dict create]
  set totals [dict create]
  set spef_design ""
  set c_scale ""
  set r_scale ""
  set section header
  set number 0
  while { [gets $stream line] >= 0 } {
    incr number
    if { $section == "res" && [string index $line 0] != "*" } {
      if { ![regexp {^\d+ \S+ \S+ (\S+)\s*$} $line -> ohms] || ![string is double -strict $ohms] } {
        close $stream
        error "$path line $number: unparsed resistor '$line'"
      }
      set res [expr { $res + $ohms * $r_scale }]
      continue
    }
    if { $section == "map" && [regexp {^(\*\d+) (.+)$} $line -> id name] } {
      dict set names $id $name
      continue
    }
    switch -glob -- $line {
      {\*DESIGN *} {
        regexp {^\*DESIGN\s+"?([^"]*)"?} $line -> spef_design
        if { $spef_design != $design } {
          close $stream
          error "$path is the SPEF of design '$spef_design', the database holds '$design'"
        }
      }
      {\*C_UNIT *} {
        set c_scale [unit_scale $path $line {PF 1e3 FF 1.0}]
      }
      {\*R_UNIT *} {
        set r_scale [unit_scale $path $line {OHM 1.0 KOHM 1e3}]
      }
      {\*NAME_MAP*} {
        set section map
      }
      {\*D_NET *} {
        if { $c_scale == "" || $r_scale == "" } {
          close $stream
          error "$path: *D_NET before *C_UNIT and *R_UNIT"
        }
        if { ![regexp {^\*D_NET (\S+) (\S+)} $line -> id cap] || ![string is double -strict $cap] } {
          close $stream
          error "$path line $number: unparsed net header '$line'"
        }
        set net [net_key [expr { [dict exists $names $id] ? [dict get $names $id] : $id }]]
        set cap [expr { $cap * $c_scale }]
        set res 0.0
        set section net
      }
      {\*RES*} {
        set section res
      }
      {\*END*} {
        dict set totals $net [list $cap $res]
        set section between
      }
      {\*CONN*} - {\*CAP*} - {\*PORTS*} {
        if { $section != "header" && $section != "map" } {
          set section net
        }
      }
    }
  }
  close $stream
  if { $spef_design == "" } {
    error "$path has no *DESIGN line"
  }
  if { [dict size $totals] == 0 } {
    error "$path holds no *D_NET"
  }
  return $totals
}

proc ::layer_rc::unit_scale { path line units } {
  if { ![regexp {^\*[CR]_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]
       || ![dict exists $units [string toupper $unit]] || ![string is double -strict $value] } {
    error "$path: unparsed unit '$line'"
  }
  return [expr { $value * [dict get $units [string toupper $unit]] }]
}

# Routed length on each layer (um) and cut count on each via layer
proc ::layer_rc::wire_lengths { wire dbu } {
  set lengths [dict create]
  set cuts [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while { 1 } {
    set step [$decoder next]
    if { $step == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $step == $odb::dbWireDecoder_PATH || $step == $odb::dbWireDecoder_JUNCTION
         || $step == $odb::dbWireDecoder_SHORT || $step == $odb::dbWireDecoder_VWIRE } {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif { $step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT } {
      set point [$decoder getPoint]
      if { $previous != {} } {
        set step_length [expr { abs([lindex $point 0] - [lindex $previous 0])
                                + abs([lindex $point 1] - [lindex $previous 1]) }]
        dict incr lengths $layer $step_length
      }
      set previous $point
    } elseif { $step == $odb::dbWireDecoder_TECH_VIA || $step == $odb::dbWireDecoder_VIA } {
      if { $step == $odb::dbWireDecoder_TECH_VIA } {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      dict incr cuts [[[$via getBottomLayer] getUpperLayer] getName]
      set layer [[$decoder getLayer] getName]
    }
  }
  dict for {name length} $lengths {
    dict set lengths $name [expr { double($length) / $dbu }]
  }
  return [list $lengths $cuts]
}

# Wire capacitance of every net (fF, pin capacitance excluded) after one estimate
proc ::layer_rc::estimates { mode } {
  estimate_parasitics -$mode
  set scene [sta::cmd_scene]
  set caps [dict create]
  foreach net [get_nets *] {
    dict set caps [net_key [get_full_name $net]] [expr { [$net wire_capacitance $scene max] * 1e15 }]
  }
  return $caps
}

# Measure: one level, one RC file
proc ::layer_rc::measure { } {
  set odb [inputs LAYER_RC_ODB]
  set sdc [inputs LAYER_RC_SDC]
  set spef [inputs LAYER_RC_SPEF]
  set rc [inputs LAYER_RC_RC]
  set table [setting LAYER_RC_TABLE]
  foreach lib [inputs LAYER_RC_LIBS] {
    read_liberty $lib
  }
  read_db $odb
  read_sdc $sdc
  source $rc
  set block [ord::get_db_block]
  set design [$block getName]
  set dbu [$block getDbUnitsPerMicron]

  set extracted [spef_totals $spef $design]

  # Routed nets, matched to the SPEF
  set routed {}
  set unmatched {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    set key [net_key [$net getName]]
    if { ![dict exists $extracted $key] } {
      lappend unmatched [$net getName]
      continue
    }
    lappend routed [list $key [expr { [$net getSigType] == "CLOCK" ? "clock" : "signal" }] \
      {*}[wire_lengths [$net getWire] $dbu]]
  }
  set routed_count [expr { [llength $routed] + [llength $unmatched] }]
  if { $routed_count == 0 } {
    error "$odb holds no routed net"
  }
  if { [llength $unmatched] > 0.01 * $routed_count } {
    error "$spef lacks [llength $unmatched] of the $routed_count routed nets of $odb\
      (first: [lrange $unmatched 0 2]), so it was not extracted from this database"
  }

  if { ![grt::have_routes] } {
    error "$odb holds no global route guides, so there is no estimate_parasitics -global_routing"
  }
  set placement [estimates placement]
  set global [estimates global_routing]

  set stream [open $table w]
  puts $stream "# level $design odb [shown $odb] spef [shown $spef] rc [shown $rc]"
  foreach entry $routed {
    lassign $entry key kind lengths cuts
    foreach estimate [list $placement $global] {
      if { ![dict exists $estimate $key] } {
        close $stream
        error "net $key of $odb has no estimate"
      }
    }
    lassign [dict get $extracted $key] cap res
    puts $stream [join [list $key $kind $lengths $cuts $cap $res \
      [dict get $placement $key] [dict get $global $key]] "\t"]
  }
  close $stream
  puts "layer_rc: $design, [llength $routed] routed nets ([llength $unmatched] not in the SPEF) -> $table"
}

# Table of one measure session: header dict and rows
proc ::layer_rc::read_table { path } {
  set stream [open $path r]
  set header [gets $stream]
  if { ![regexp {^# level (.*)$} $header -> fields] || [llength $fields] != 7 } {
    close $stream
    error "$path: not a layer_rc table (first line '$header')"
  }
  set info [dict create level {*}$fields]
  set rows {}
  while { [gets $stream line] >= 0 } {
    set fields [split $line "\t"]
    if { [llength $fields] != 8 } {
      close $stream
      error "$path: unparsed line '$line'"
    }
    lappend rows $fields
  }
  close $stream
  if { [llength $rows] == 0 } {
    error "$path holds no net"
  }
  return [list $info $rows]
}

proc ::layer_rc::value_or { values key fallback } {
  if { [dict exists $values $key] } {
    return [dict get $values $key]
  }
  return $fallback
}

proc ::layer_rc::total_length { lengths } {
  set total 0.0
  dict for {layer length} $lengths {
    set total [expr { $total + $length }]
  }
  return $total
}

# Least squares without intercept, solved with the inverse of the normal matrix for the
# coefficients' standard errors. Samples are {x_list y}.
proc ::layer_rc::least_squares { samples } {
  set size [llength [lindex $samples 0 0]]
  set count [llength $samples]
  if { $count <= $size } {
    error "$count nets for $size unknowns"
  }
  for { set i 0 } { $i < $size } { incr i } {
    lappend normal [lrepeat $size 0.0]
    lappend moment 0.0
  }
  foreach sample $samples {
    lassign $sample x y
    for { set i 0 } { $i < $size } { incr i } {
      set xi [lindex $x $i]
      if { $xi == 0 } {
        continue
      }
      lset moment $i [expr { [lindex $moment $i] + $xi * $y }]
      for { set j 0 } { $j < $size } { incr j } {
        lset normal $i $j [expr { [lindex $normal $i $j] + $xi * [lindex $x $j] }]
      }
    }
  }
  set inverse [invert $normal]
  set coefficients {}
  for { set i 0 } { $i < $size } { incr i } {
    set sum 0.0
    for { set j 0 } { $j < $size } { incr j } {
      set sum [expr { $sum + [lindex $inverse $i $j] * [lindex $moment $j] }]
    }
    lappend coefficients $sum
  }
  set residual 0.0
  foreach sample $samples {
    set error [expr { [predict $coefficients [lindex $sample 0]] - [lindex $sample 1] }]
    set residual [expr { $residual + $error * $error }]
  }
  set variance [expr { $residual / ($count - $size) }]
  set errors {}
  for { set i 0 } { $i < $size } { incr i } {
    lappend errors [expr { sqrt($variance * [lindex $inverse $i $i]) }]
  }
  return [list $coefficients $errors]
}

proc ::layer_rc::predict { coefficients x } {
  set sum 0.0
  foreach b $coefficients xi $x {
    set sum [expr { $sum + $b * $xi }]
  }
  return $sum
}

# Gauss-Jordan with partial pivoting
proc ::layer_rc::invert { matrix } {
  set size [llength $matrix]
  set rows {}
  for { set i 0 } { $i < $size } { incr i } {
    set unit [lrepeat $size 0.0]
    lset unit $i 1.0
    lappend rows [concat [lindex $matrix $i] $unit]
  }
  for { set column 0 } { $column < $size } { incr column } {
    set pivot $column
    for { set i $column } { $i < $size } { incr i } {
      if { abs([lindex $rows $i $column]) > abs([lindex $rows $pivot $column]) } {
        set pivot $i
      }
    }
    set scale [lindex $rows $pivot $column]
    if { abs($scale) < 1e-12 } {
      error "singular normal matrix: the layers' lengths do not determine the figures"
    }
    set swap [lindex $rows $column]
    lset rows $column [lindex $rows $pivot]
    lset rows $pivot $swap
    set row {}
    foreach value [lindex $rows $column] {
      lappend row [expr { $value / $scale }]
    }
    lset rows $column $row
    for { set i 0 } { $i < $size } { incr i } {
      if { $i == $column } {
        continue
      }
      set factor [lindex $rows $i $column]
      set updated {}
      foreach value [lindex $rows $i] pivot_value $row {
        lappend updated [expr { $value - $factor * $pivot_value }]
      }
      lset rows $i $updated
    }
  }
  set inverse {}
  foreach row $rows {
    lappend inverse [lrange $row $size end]
  }
  return $inverse
}

# R squared over all nets and RMS relative error over the long nets
proc ::layer_rc::quality { coefficients samples lengths } {
  variable long_net
  set sum 0.0
  foreach sample $samples {
    set sum [expr { $sum + [lindex $sample 1] }]
  }
  set mean [expr { $sum / [llength $samples] }]
  set residual 0.0
  set spread 0.0
  set relative 0.0
  set long_count 0
  foreach sample $samples length $lengths {
    lassign $sample x y
    set error [expr { [predict $coefficients $x] - $y }]
    set residual [expr { $residual + $error * $error }]
    set spread [expr { $spread + ($y - $mean) * ($y - $mean) }]
    if { $length >= $long_net && $y > 0 } {
      set relative [expr { $relative + ($error / $y) ** 2 }]
      incr long_count
    }
  }
  set r_squared [expr { $spread > 0 ? 1.0 - $residual / $spread : 0.0 }]
  set rms [expr { $long_count ? 100.0 * sqrt($relative / $long_count) : 0.0 }]
  return [format "R2 %.4f, RMS error %4.1f%% on %d nets of %.0f um or more" $r_squared $rms $long_count $long_net]
}

# Rows of one kind from every table, as {level lengths cuts cap res}
proc ::layer_rc::group { tables kind } {
  set members {}
  foreach table $tables {
    lassign $table info rows
    foreach row $rows {
      lassign $row key row_kind lengths cuts cap res
      if { $row_kind == $kind && [total_length $lengths] > 0 } {
        lappend members [list [dict get $info level] $lengths $cuts $cap $res]
      }
    }
  }
  return $members
}

# Fit: layer RC from the signal nets of every table, wire RC for signal and clock nets
proc ::layer_rc::fit { } {
  variable least_share
  variable least_cuts
  set tables {}
  foreach path [inputs LAYER_RC_TABLES] {
    lappend tables [read_table $path]
  }
  set layers [setting LAYER_RC_LAYERS]
  set out [setting LAYER_RC_OUT]
  set summary [setting LAYER_RC_FIT]

  set signal [group $tables signal]
  set clock [group $tables clock]
  if { [llength $signal] == 0 } {
    error "no routed signal net in [setting LAYER_RC_TABLES]"
  }

  # Layers and vias present
  set layer_length [dict create]
  set via_count [dict create]
  set total 0.0
  foreach member $signal {
    lassign $member level lengths cuts
    dict for {layer length} $lengths {
      if { $layer ni $layers } {
        error "signal nets are routed on $layer, which LAYER_RC_LAYERS ($layers) leaves out"
      }
      dict set layer_length $layer [expr { [value_or $layer_length $layer 0.0] + $length }]
      set total [expr { $total + $length }]
    }
    dict for {via count} $cuts {
      dict incr via_count $via $count
    }
  }
  foreach layer $layers {
    set length [value_or $layer_length $layer 0.0]
    if { $length < $least_share * $total } {
      error [format "%s carries %.0f um of the signal nets' %.0f um of routing in the tables,\
        too little to fit (at least %.0f%% needed)" $layer $length $total [expr { 100 * $least_share }]]
    }
  }
  set vias [lsort [dict keys $via_count]]
  foreach via $vias {
    if { [dict get $via_count $via] < $least_cuts } {
      error "$via has [dict get $via_count $via] cuts on signal nets, too few to fit (at least $least_cuts)"
    }
  }

  # Samples: capacitance on layer lengths, resistance on layer lengths and cuts
  set cap_samples {}
  set res_samples {}
  set net_lengths {}
  foreach member $signal {
    lassign $member level lengths cuts cap res
    set x {}
    foreach layer $layers {
      lappend x [value_or $lengths $layer 0.0]
    }
    set n {}
    foreach via $vias {
      lappend n [value_or $cuts $via 0]
    }
    lappend cap_samples [list $x $cap]
    lappend res_samples [list [concat $x $n] $res]
    lappend net_lengths [total_length $lengths]
  }
  lassign [least_squares $cap_samples] cap_fit cap_errors
  lassign [least_squares $res_samples] res_fit res_errors
  foreach value [concat $cap_fit $res_fit] name [concat $layers $layers $vias] {
    if { !($value > 0) } {
      error "the fit gives $name a figure of $value, which is not positive"
    }
  }

  set lines {}
  lappend lines [format "Layer RC: %d signal nets of %s" [llength $signal] [levels $tables]]
  lappend lines [format "  %-8s %18s %18s %12s" layer "C (fF/um)" "R (ohm/um)" "routed (um)"]
  foreach layer $layers c $cap_fit ce $cap_errors r [lrange $res_fit 0 [llength $layers]-1] \
    re [lrange $res_errors 0 [llength $layers]-1] {
    lappend lines [format "  %-8s %8.4f +- %6.4f %8.4f +- %6.4f %12.0f" $layer $c $ce $r $re \
      [dict get $layer_length $layer]]
  }
  foreach via $vias r [lrange $res_fit [llength $layers] end] re [lrange $res_errors [llength $layers] end] {
    lappend lines [format "  %-8s %18s %8.3f +- %6.3f %12d cuts" $via "" $r $re [dict get $via_count $via]]
  }
  lappend lines "  C: [quality $cap_fit $cap_samples $net_lengths]"
  lappend lines "  R: [quality $res_fit $res_samples $net_lengths]"
  foreach table $tables {
    set level [dict get [lindex $table 0] level]
    lassign [level_samples $cap_samples $res_samples $net_lengths $signal $level] cap_level res_level lengths_level
    lappend lines "  $level C: [quality $cap_fit $cap_level $lengths_level]"
  }

  # Clock nets: layer figures for comparison only, since set_layer_rc holds one figure a layer
  if { [llength $clock] > 0 } {
    lappend lines [clock_layers $clock $layers $cap_fit]
  }

  # Wire RC: one figure per um of routed length, cuts included, for placement estimates
  set wire {}
  foreach kind {signal clock} members [list $signal $clock] {
    if { [llength $members] == 0 } {
      continue
    }
    set cap_samples {}
    set res_samples {}
    set net_lengths {}
    foreach member $members {
      lassign $member level lengths cuts cap res
      set length [total_length $lengths]
      lappend cap_samples [list [list $length] $cap]
      lappend res_samples [list [list $length] $res]
      lappend net_lengths $length
    }
    set c [lindex [least_squares $cap_samples] 0 0]
    set r [lindex [least_squares $res_samples] 0 0]
    dict set wire $kind [list $r $c]
    lappend lines [format "Wire RC, %d %s nets: C %.4f fF/um, R %.4f ohm/um (cuts included)" [llength $members] \
      $kind $c $r]
    lappend lines "  C: [quality [list $c] $cap_samples $net_lengths]"
    lappend lines "  R: [quality [list $r] $res_samples $net_lengths]"
  }
  if { ![dict exists $wire clock] } {
    error "no routed clock net in [setting LAYER_RC_TABLES]"
  }

  # Generated file, in the platform's units (kOhm and pF)
  set sources {}
  foreach table $tables {
    lappend sources "[dict get [lindex $table 0] odb] with [dict get [lindex $table 0] spef]"
  }
  set stream [open $out w]
  puts $stream "# Generated by scripts/layer_rc.tcl (make layer-rc) from [join $sources {, }]; do not edit."
  puts $stream "# Slow corner. Resistance in kOhm/um (kOhm a cut), capacitance in pF/um."
  foreach layer $layers c $cap_fit r [lrange $res_fit 0 [llength $layers]-1] {
    puts $stream [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer [expr { $r * 1e-3 }] \
      [expr { $c * 1e-3 }]]
  }
  foreach kind {signal clock} {
    lassign [dict get $wire $kind] r c
    puts $stream [format "set_wire_rc -%s -resistance %.5E -capacitance %.5E" $kind [expr { $r * 1e-3 }] \
      [expr { $c * 1e-3 }]]
  }
  puts $stream ""
  foreach via $vias r [lrange $res_fit [llength $layers] end] {
    puts $stream [format "set_layer_rc -via %s -resistance %.5E" $via [expr { $r * 1e-3 }]]
  }
  close $stream

  set stream [open $summary w]
  puts $stream [join $lines "\n"]
  close $stream
  puts [join $lines "\n"]
  puts "layer_rc: -> $out"
}

proc ::layer_rc::levels { tables } {
  set names {}
  foreach table $tables {
    lappend names [dict get [lindex $table 0] level]
  }
  return [join $names " and "]
}

proc ::layer_rc::level_samples { cap_samples res_samples net_lengths members level } {
  set cap_level {}
  set res_level {}
  set lengths_level {}
  foreach cap_sample $cap_samples res_sample $res_samples length $net_lengths member $members {
    if { [lindex $member 0] == $level } {
      lappend cap_level $cap_sample
      lappend res_level $res_sample
      lappend lengths_level $length
    }
  }
  return [list $cap_level $res_level $lengths_level]
}

proc ::layer_rc::clock_layers { clock layers signal_fit } {
  variable least_share
  set samples {}
  set net_lengths {}
  set sums [dict create]
  set total 0.0
  foreach member $clock {
    lassign $member level lengths cuts cap
    set x {}
    foreach layer $layers {
      set length [value_or $lengths $layer 0.0]
      lappend x $length
      dict set sums $layer [expr { [value_or $sums $layer 0.0] + $length }]
      set total [expr { $total + $length }]
    }
    lappend samples [list $x $cap]
    lappend net_lengths [total_length $lengths]
  }
  foreach layer $layers {
    if { [dict get $sums $layer] < $least_share * $total } {
      return "Clock nets alone, [llength $clock] nets: too little clock routing on $layer for layer figures"
    }
  }
  lassign [least_squares $samples] fit errors
  set lines [list "Clock nets alone, [llength $clock] nets (not written: set_layer_rc holds one figure a layer)"]
  foreach layer $layers c $fit ce $errors s $signal_fit {
    lappend lines [format "  %-8s %8.4f +- %6.4f fF/um (%+.0f%% on signal nets)" $layer $c $ce [expr { 100 * ($c / $s - 1) }]]
  }
  lappend lines "  C: [quality $fit $samples $net_lengths]"
  return [join $lines "\n"]
}

# Report: estimate against extraction on each level's longest nets, before and after
proc ::layer_rc::report { } {
  variable listed
  set before {}
  set after {}
  foreach path [inputs LAYER_RC_BEFORE] {
    lappend before [read_table $path]
  }
  foreach path [inputs LAYER_RC_AFTER] {
    lappend after [read_table $path]
  }
  if { [llength $before] != [llength $after] } {
    error "LAYER_RC_BEFORE and LAYER_RC_AFTER name different numbers of tables"
  }
  set summary [lindex [inputs LAYER_RC_FIT] 0]
  set path [setting LAYER_RC_REPORT]

  set stream [open $summary r]
  set fit_lines [read -nonewline $stream]
  close $stream

  set sources {}
  foreach table $before {
    lappend sources "[dict get [lindex $table 0] odb] with [dict get [lindex $table 0] spef]"
  }
  set old_rc [dict get [lindex $before 0 0] rc]
  set new_rc [dict get [lindex $after 0 0] rc]
  set lines {}
  lappend lines "Generated by scripts/layer_rc.tcl (make layer-rc) from [join $sources {, }]."
  lappend lines ""
  lappend lines "Extracted: the net's total capacitance in the sign-off SPEF (ground and coupling, no pin"
  lappend lines "capacitance) and the sum of its resistors. Estimated: the net's wire capacitance in STA after"
  lappend lines "estimate_parasitics on the same database, pin capacitance excluded."
  lappend lines "  platform: $old_rc"
  lappend lines "  fitted:   $new_rc"
  lappend lines "Placement estimates use set_wire_rc on Steiner trees, global-route estimates set_layer_rc on"
  lappend lines "the guides kept in the database. Ratios are estimated over extracted capacitance."
  lappend lines ""
  lappend lines $fit_lines
  lappend lines ""

  set table_lines {}
  lappend lines [format "%-10s %-14s %-9s %6s %6s  (%d longest nets)" level estimate rc mean worst $listed]
  foreach old $before new $after {
    lassign $old info rows
    lassign $new new_info new_rows
    set level [dict get $info level]
    if { [dict get $new_info level] != $level } {
      error "tables of $level and [dict get $new_info level] paired"
    }
    set new_caps [dict create]
    foreach row $new_rows {
      dict set new_caps [lindex $row 0] [lrange $row 6 7]
    }

    set ranked {}
    foreach row $rows {
      lappend ranked [list [total_length [lindex $row 2]] {*}$row]
    }
    set longest [lrange [lsort -real -decreasing -index 0 $ranked] 0 $listed-1]

    set per_um 0.0
    foreach entry $longest {
      set per_um [expr { $per_um + [lindex $entry 5] / [lindex $entry 0] / [llength $longest] }]
    }
    set ratios [dict create]
    lappend table_lines ""
    lappend table_lines [format "%s, %d longest nets (extracted %.3f fF per routed um on average):\
      estimated over extracted capacitance" $level [llength $longest] $per_um]
    lappend table_lines [format "%7s %7s %8s %8s %8s %8s  %s" "routed" "ext" "global" "global" "place" "place" net]
    lappend table_lines [format "%7s %7s %8s %8s %8s %8s" "um" "fF" "platform" "fitted" "platform" "fitted"]
    foreach entry $longest {
      lassign $entry length key kind lengths cuts cap res placement global
      if { ![dict exists $new_caps $key] } {
        error "net $key of $level is missing from the table with $new_rc"
      }
      lassign [dict get $new_caps $key] new_placement new_global
      set row [list]
      foreach name {gr_old gr_new pl_old pl_new} value [list $global $new_global $placement $new_placement] {
        set ratio [expr { $value / $cap }]
        dict lappend ratios $name $ratio
        lappend row $ratio
      }
      lappend table_lines [format "%7.0f %7.1f %8.2f %8.2f %8.2f %8.2f  %s%s" $length $cap {*}$row $key \
        [expr { $kind == "clock" ? " (clock)" : "" }]]
    }
    foreach name {gr_old gr_new pl_old pl_new} label {"global route" "global route" placement placement} \
      rc {platform fitted platform fitted} {
      set values [dict get $ratios $name]
      set sum 0.0
      set worst 1.0
      foreach value $values {
        set sum [expr { $sum + $value }]
        if { max($value, 1.0 / $value) > max($worst, 1.0 / $worst) } {
          set worst $value
        }
      }
      lappend lines [format "%-10s %-14s %-9s %6.2f %6.2f" $level $label $rc [expr { $sum / [llength $values] }] $worst]
    }
  }
  lappend lines "Worst: the ratio farthest from 1."
  set stream [open $path w]
  puts $stream [join [concat $lines $table_lines] "\n"]
  close $stream
  puts [join $lines "\n"]
  puts "layer_rc: -> $path"
}

if { [catch {
  switch -- [::layer_rc::setting LAYER_RC_STEP] {
    measure { ::layer_rc::measure }
    fit { ::layer_rc::fit }
    report { ::layer_rc::report }
    default { error "LAYER_RC_STEP must be measure, fit or report, not '$::env(LAYER_RC_STEP)'" }
  }
} message] } {
  puts stderr "layer_rc: ERROR: $message"
  exit 1
}
