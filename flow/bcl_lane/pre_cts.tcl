# Lane, before the clock tree: padding, and the SRAM clock pins taken off the clock net. The tree
# builder would otherwise balance them with the registers; flow/bcl_lane/post_cts.tcl hangs them
# on the built tree about 1.1 ns early (Kinnow-BCL specification, section Clock structure).
source [file join $::env(FLOW_COMMON) padding.tcl]
source [file join [file dirname [info script]] plan.tcl]

# Clock pins taken off, {instance net}; read by the tree hook in the same session
proc lane_detach_sram_clocks { } {
  set ::lane_sram_clocks {}
  dict for {index inst} [lane_plan::find_banks] {
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "lane_detach_sram_clocks: [$inst getName]/A_CLK is on no net"
    }
    lappend ::lane_sram_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
    utl::info FLW 950 "SRAM clock [$inst getName]/A_CLK off [$net getName] for the tree"
  }
}

lane_detach_sram_clocks
