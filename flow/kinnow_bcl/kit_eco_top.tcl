# Top kit ECO hook (ECO_GRT_TCL of kit_eco_repair.tcl): the top's router reserve, stronger delay
# buffers at three lane clock pins, and stronger cells on near-critical paths ahead of the repair
source [file join [file dirname [info script]] pre_global_route_capacity.tcl]

# Delay buffers in front of a lane's clock pin, the pin's driver first
proc ::kit_eco_lane_chain { lane } {
  set chain {}
  set net [[[ord::get_db_block] findInst $lane] findITerm clk]
  set net [$net getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match clkdly_* [$driver getName]] } {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

# The repair judges a net that it changes by the global route's estimate, which came out 0.06 to
# 0.17 ns kinder than extraction after routing on u_update's divider (pin swaps on nets of 30 to
# 40 fF). Three rounds that each estimated above 0 ended at -0.050 ns in sign-off. Outputs slower
# than 0.2 ns on paths within 0.1 ns of a miss therefore get a stronger cell first, judged on the
# extracted parasitics, which a cell swap keeps.
rename ::route_eco::repair ::route_eco::repair_estimated
proc ::route_eco::repair { } {
  # Boundary clock window (R10), round 1 only. The lane's kit ECO puts its port registers about
  # 0.1 ns later at slow, and flat timing of the ECO put u_lane1 to u_lane3 0.328, 0.329 and
  # 0.317 ns from the top's registers on their ports. Chosen by flat timing on the ECO's sign-off
  # parasitics: sg13g2_buf_8 as the pin's driver moves a lane 0.215 ns earlier at slow (u_lane1
  # 0.268, u_lane3 0.254 ns), too far for u_lane2, whose two buffers ahead of the driver move it
  # 0.063 ns (0.266 ns); fast stays within 0.17 ns and flat hold at fast at +0.050 ns.
  if { $::env(ECO_ROUND) == 1 } {
    foreach { lane positions } { u_lane1 {0} u_lane2 {1 2} u_lane3 {0} } {
      set chain [::kit_eco_lane_chain $lane]
      foreach position $positions {
        set inst [lindex $chain $position]
        if { $inst eq "" || [[$inst getMaster] getName] ne "sg13g2_buf_4" } {
          error "Kit ECO: $lane has no sg13g2_buf_4 delay buffer at position $position"
        }
        replace_cell [get_cells [$inst getName]] sg13g2_buf_8
        utl::info FLW 992 "Kit ECO: [$inst getName] at $lane/clk to sg13g2_buf_8"
      }
    }
  }
  route_eco::upsize_slow_stages 0.1 0.2
  route_eco::repair_estimated
}
