# Scan hops and the hold buffers on them, by whether the hop's two flops share a clock gate;
# tie cells and their loads. Used by the scan chain and tie cell study:
#   ODB=path/to/database.odb openroad -no_splash -exit -threads 1 runs/bcl_lane/scan_hold_count.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Clock gate ahead of a flop's clock pin through the tree, or root for an ungated flop
proc gate_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set hops 0 } { $hops < 60 } { incr hops } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return root
    }
    set cell [$driver getInst]
    if { [string match *lgcp* [[$cell getMaster] getName]] } {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if { $input == "NULL" } {
      return root
    }
    set net [$input getNet]
  }
  return deep
}

# Scan hops
set same 0
set cross 0
set same_hold 0
set cross_hold 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SCD] getNet]
  if { $net == "NULL" } {
    continue
  }
  set hold 0
  set source "NULL"
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { [string match hold* [$cell getName]] || [string match sg13g2_buf* [[$cell getMaster] getName]] } {
      if { [string match hold* [$cell getName]] } {
        incr hold
      }
      set net [[$cell findITerm A] getNet]
      continue
    }
    set source $cell
    break
  }
  if { $source == "NULL" || ![string match sg13g2_sdf* [[$source getMaster] getName]] } {
    continue
  }
  if { [gate_of $source] eq [gate_of $inst] } {
    incr same
    incr same_hold $hold
  } else {
    incr cross
    incr cross_hold $hold
  }
}
puts "scan hops on one clock gate: $same (hold buffers $same_hold); across clock gates: $cross (hold buffers $cross_hold)"

# Wire into scan data pins
set length 0.0
foreach net [$block getNets] {
  set xs {}
  set ys {}
  set scan 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      set scan 1
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { !$scan || [llength $xs] < 2 } {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr { $length + ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0 }]
}
puts [format "half-perimeter wire into SCD pins: %.0f um" $length]

# Hold buffers and tie cells
set hold_buffers 0
set ties 0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
  if { [string match sg13g2_tie* [$master getName]] } {
    incr ties
    set tie_area [expr { $tie_area + [$master getWidth] * [$master getHeight] / 1e6 }]
  }
}
puts [format "hold buffers: %d; tie cells: %d (%.0f um2)" $hold_buffers $ties $tie_area]
