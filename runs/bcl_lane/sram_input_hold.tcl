# SRAM inputs driven by a hold buffer (repair's hold* cells): a count, then one line a pin.
# runs/bcl_lane/sram_input_hold.txt holds its output for the closed lane's stages and the ECO:
#   ODB=path/to/stage.odb LABEL=name openroad -no_splash -exit -threads 1 runs/bcl_lane/sram_input_hold.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

set inputs 0
set held {}
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    incr inputs
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]] } {
        lappend held "[$inst getName]/[[$iterm getMTerm] getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
      }
    }
  }
}

# Summary, then one line a pin
puts "$::env(LABEL): [llength $held] of $inputs SRAM signal inputs driven by a hold buffer"
foreach line [lsort $held] {
  puts "  $line"
}
