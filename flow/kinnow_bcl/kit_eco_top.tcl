# Top kit ECO hook (ECO_GRT_TCL of kit_eco_repair.tcl): the top's router reserve, and stronger
# cells on near-critical paths ahead of the repair
source [file join [file dirname [info script]] pre_global_route_capacity.tcl]

# The repair judges a net that it changes by the global route's estimate, which came out 0.06 to
# 0.17 ns kinder than extraction after routing on u_update's divider (pin swaps on nets of 30 to
# 40 fF). Three rounds that each estimated above 0 ended at -0.050 ns in sign-off. Outputs slower
# than 0.2 ns on paths within 0.1 ns of a miss therefore get a stronger cell first, judged on the
# extracted parasitics, which a cell swap keeps.
rename ::route_eco::repair ::route_eco::repair_estimated
proc ::route_eco::repair { } {
  route_eco::upsize_slow_stages 0.1 0.2
  route_eco::repair_estimated
}
