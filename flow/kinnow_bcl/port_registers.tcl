# Lane port registers: one copy per lane
# Synthesis merges the four lane slices' equal registers (centroid load and configuration), so
# one register drove all four lanes across the die and its nets needed repeaters in the strip
# under the lanes. Each lane gets its slice's register back, driving only that lane's pins.
namespace eval ::port_registers {
  variable lane_master bcl_lane
}

proc ::port_registers::output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc ::port_registers::split { } {
  variable lane_master
  set block [ord::get_db_block]
  set copies 0
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] } {
      continue
    }
    set q [output_iterm $inst]
    if { $q eq "" || [$q getNet] eq "NULL" } {
      continue
    }
    # The register keeps its own lane if it has one
    set own -1
    regexp {^g_port\\\[(\d+)\\\]\.u_port\.(.*)$} [$inst getName] -> own reg
    # Lane pins on Q, by lane
    array unset loads
    foreach load [[$q getNet] getITerms] {
      set lane [$load getInst]
      if { [[$lane getMaster] getName] ne $lane_master } {
        continue
      }
      if { [regexp {^u_lane(\d+)$} [$lane getName] -> index] } {
        lappend loads($index) $load
      }
    }
    if { [array size loads] < 2 } {
      continue
    }
    set slice [info exists loads($own)]
    if { !$slice } {
      set own [lindex [lsort [array names loads]] 0]
      set reg [$inst getName]
    }
    unset loads($own)
    incr registers
    foreach index [lsort [array names loads]] {
      if { $slice } {
        set name "g_port\\\[$index\\\].u_port.$reg"
      } else {
        set name "${reg}_lane$index"
      }
      set copy [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set net [odb::dbNet_create $block "${name}_q"]
      [output_iterm $copy] connect $net
      foreach load $loads($index) {
        $load disconnect
        $load connect $net
      }
      incr copies
    }
  }
  puts "Lane port registers: $registers shared registers, $copies copies added"
  if { $registers == 0 } {
    error "Lane port registers: no shared register found"
  }
}

port_registers::split
