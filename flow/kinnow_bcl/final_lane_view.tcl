# Top, before the final report: the lanes take the final lane's LEF (LANE_FINAL_LEF).
# The top is placed and routed on the lane's views after its tree, whose obstructions end 2.4 um
# inside the lane's sides; the routed lane's end 0.335 um inside them. Sign-off compares the
# lane master in the database with the final LEF. The pins are the same in both.
# (a copy under the objects folder: KLayout reads every LEF beside the DEF when it merges the GDS)
set lane_lef [file join $::env(OBJECTS_DIR) bcl_lane_$::env(FLOW_VARIANT).lef]
file copy -force $::env(LANE_FINAL_LEF) $lane_lef
set lane_lib_name [file rootname [file tail $lane_lef]]
# Already swapped by the top's route ECO: every lane on that library's master
set lanes_on_final 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "bcl_lane" && [[[$inst getMaster] getLib] getName] eq $lane_lib_name } {
    incr lanes_on_final
  }
}
if { $lanes_on_final == 4 } {
  utl::info FLW 967 "Lanes on the final lane LEF already ($lane_lib_name)"
  return
}
if { [[ord::get_db] findLib $lane_lib_name] ne "NULL" } {
  error "final_lane_view: library $lane_lib_name is in the database already"
}
set old_lane [[ord::get_db] findMaster bcl_lane]
read_lef -library $lane_lef
set new_lane [[[ord::get_db] findLib $lane_lib_name] findMaster bcl_lane]

# Lanes onto the final master
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getMaster] eq $old_lane } {
    if { ![$inst swapMaster $new_lane] } {
      error "final_lane_view: [$inst getName] does not take the final lane LEF"
    }
    incr swapped
  }
}
if { $swapped != 4 } {
  error "final_lane_view: $swapped lanes swapped, 4 expected"
}

# Old library out, so that bcl_lane names one master
odb::dbLib_destroy [$old_lane getLib]
utl::info FLW 960 "Lanes on the final lane LEF [file tail $::env(LANE_FINAL_LEF)]: $swapped swapped"
