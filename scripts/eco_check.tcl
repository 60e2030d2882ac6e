# Kit-update ECO against the closed database: banned cells, kept placement, macros, pins, outline

proc cannot_run { message } {
  puts "ERROR $message"
  exit 2
}

foreach name {ECO_CLOSED_ODB ECO_ODB ECO_BANNED} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    cannot_run "$name is not set"
  }
  if { ![file readable $::env($name)] } {
    cannot_run "$name: no file $::env($name)"
  }
}
set label [expr { [info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "ECO" }]
set min_kept 0.95

set stream [open $::env(ECO_BANNED)]
set banned [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] ""]
close $stream
if { $banned == {} } {
  cannot_run "no cell in $::env(ECO_BANNED)"
}

proc load_block { path } {
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] || [$db getChip] == "NULL" } {
    cannot_run "cannot read $path: $message"
  }
  return [[$db getChip] getBlock]
}

set closed [load_block $::env(ECO_CLOSED_ODB)]
set eco [load_block $::env(ECO_ODB)]
puts "$label: $::env(ECO_ODB) against $::env(ECO_CLOSED_ODB)"

# Logic, tie and antenna cells; fill is rebuilt after every ECO
proc is_standard_cell { master } {
  set type [$master getType]
  return [expr { [string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP} && ![$master isFiller] }]
}

proc is_macro { master } {
  return [string match BLOCK* [$master getType]]
}

proc box { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Instances by name: master, location, orientation, box
proc instances { block filter } {
  set result [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$filter $master] } {
      dict set result [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
        [box [$inst getBBox]]]
    }
  }
  return $result
}

proc pins { block } {
  set result [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach rect [$bpin getBoxes] {
        lappend shapes [list [[$rect getTechLayer] getName] {*}[box $rect]]
      }
    }
    dict set result [$bterm getName] [lsort $shapes]
  }
  return $result
}

set failures 0
proc verdict { pass text } {
  puts "[expr { $pass ? "PASS" : "FAIL" }] $text"
  if { !$pass } {
    incr ::failures
  }
}

proc first { items } {
  set shown [lrange $items 0 4]
  return "[join $shown {, }][expr { [llength $items] > 5 ? ", ..." : "" }]"
}

# Banned cells
set counts [dict create]
foreach inst [$eco getInsts] {
  set master [[$inst getMaster] getName]
  if { $master in $banned } {
    dict incr counts $master
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
verdict [expr { $total == 0 }] "banned instances: $total ([llength $banned] masters banned[expr { $total ? "; $counts" : "" }])"

# Standard cells kept in name, place and orientation
set before [instances $closed is_standard_cell]
set after [instances $eco is_standard_cell]
set kept 0
set moved {}
set removed {}
set resized 0
dict for {name record} $before {
  if { ![dict exists $after $name] } {
    lappend removed $name
    continue
  }
  lassign $record master location orient
  lassign [dict get $after $name] new_master new_location new_orient
  if { $location == $new_location && $orient == $new_orient } {
    incr kept
    if { $master != $new_master } {
      incr resized
    }
  } else {
    lappend moved $name
  }
}
set added 0
foreach name [dict keys $after] {
  if { ![dict exists $before $name] } {
    incr added
  }
}
set fraction [expr { [dict size $before] ? double($kept) / [dict size $before] : 0.0 }]
verdict [expr { [dict size $before] > 0 && $fraction >= $min_kept }] [format \
  "standard cells in place: %d of %d (%.2f%%, at least %.0f%%); %d resized in place, %d moved, %d removed, %d added" \
  $kept [dict size $before] [expr { 100.0 * $fraction }] [expr { 100.0 * $min_kept }] $resized \
  [llength $moved] [llength $removed] $added]

# Macros
set before [instances $closed is_macro]
set after [instances $eco is_macro]
set changed {}
dict for {name record} $before {
  if { ![dict exists $after $name] || [dict get $after $name] != $record } {
    lappend changed $name
  }
}
foreach name [dict keys $after] {
  if { ![dict exists $before $name] } {
    lappend changed $name
  }
}
verdict [expr { [dict size $before] > 0 && $changed == {} }] \
  "macros unchanged: [dict size $before] in the closed database[expr { $changed == {} ? "" : "; moved, changed, removed or added: [first $changed]" }]"

# Pins
set before [pins $closed]
set after [pins $eco]
set changed {}
dict for {name shapes} $before {
  if { ![dict exists $after $name] || [dict get $after $name] != $shapes } {
    lappend changed $name
  }
}
foreach name [dict keys $after] {
  if { ![dict exists $before $name] } {
    lappend changed $name
  }
}
verdict [expr { [dict size $before] > 0 && $changed == {} }] \
  "pins unchanged: [dict size $before][expr { $changed == {} ? "" : "; moved, changed, removed or added: [first $changed]" }]"

# Outline
set die_before [box [$closed getDieArea]]
set die_after [box [$eco getDieArea]]
set core_before [box [$closed getCoreArea]]
set core_after [box [$eco getCoreArea]]
verdict [expr { $die_before == $die_after && $core_before == $core_after }] \
  "outline unchanged: die {$die_before} core {$core_before} (ECO: die {$die_after} core {$core_after})"

exit [expr { $failures ? 1 : 0 }]
