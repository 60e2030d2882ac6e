# Hand-off netlist, lane pin order and SPEF of one level's database (flow/common/handoff.mk)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HANDOFF_STEM).odb $::env(HANDOFF_STEM).sdc

set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
set parts $::env(HANDOFF_PARTS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Netlist
if { "netlist" in $parts } {
  write_verilog -remove_cells [find_physical_only_masters] [file join $out $design.v]
  puts "Netlist: [file join $out $design.v]"
}

# Pin order
# The file is checked pin for pin against this database, because the ECO variant takes the
# closed lane's file.
if { "pins" in $parts } {
  set order $::env(HANDOFF_PIN_ORDER)
  if { ![file isfile $order] } {
    error "handoff: no pin order file '$order'"
  }
  set stream [open $order]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set edge [[$block getDieArea] yMin]
  set rows 0
  set wrong {}
  foreach line $lines {
    if { [string match "#*" $line] || [string match "position*" $line] } {
      continue
    }
    lassign [split $line "\t"] position port layer x
    incr rows
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" } {
      lappend wrong "$port: no such port"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set at [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
    set on [[$box getTechLayer] getName]
    if { abs($at - $x) > 0.005 || $on ne $layer || [$box yMin] != $edge } {
      lappend wrong [format "%s: file %s at x %.2f, database %s at x %.3f, y %.3f" \
        $port $layer $x $on $at [expr { double([$box yMin]) / $micron }]]
    }
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni { POWER GROUND } } {
      incr signals
    }
  }
  if { $rows != $signals || $wrong != {} } {
    error "handoff: pin order $order against the database: $rows rows, $signals signal pins\n[join $wrong \n]"
  }
  file copy -force $order [file join $out $design.pin_order.tsv]
  puts "Pin order: $rows pins as in the database"
}

# SPEF, one a corner
# One extraction with the nominal rules and the kit's via resistances, then each corner's
# capacitance scale of the route ECO (flow/common/eco.tcl); typical is nominal. adjust_rc scales
# the extracted values, not the last adjusted ones, so each corner passes its own scale.
if { "spef" in $parts } {
  source [file join $::env(FLOW_COMMON) eco.tcl]
  dict for {layer ohms} $::route_eco::cuts {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if { $tech_layer != "NULL" } {
      $tech_layer setResistance $ohms
    }
  }
  set scales [dict merge {typ 1.0} $::route_eco::cap_scale]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  set summary {}
  foreach corner $::env(HANDOFF_CORNERS) {
    if { ![dict exists $scales $corner] } {
      error "handoff: no capacitance scale for corner $corner"
    }
    set scale [dict get $scales $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    set spef [file join $out ${design}_$corner.spef]
    write_spef $spef
    if { ![file isfile $spef] || [catch { exec grep -c {^\*D_NET} $spef } nets] || $nets == 0 } {
      error "handoff: no routed net in $spef"
    }
    lappend summary "$corner x$scale"
    puts "SPEF $corner: $spef, $nets nets, capacitance x$scale"
  }
  set stream [open [file join $out handoff.txt] a]
  puts $stream "Parasitics: $::env(RCX_RULES), one extraction, capacitance [join $summary {, }]"
  close $stream
}
