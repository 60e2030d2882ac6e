# Cells banned by the late kit update, derived from the kit's standard-cell Liberty (sta)

set platform_lib [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set out_dir $::env(KIT_UPDATE_DIR)
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# Liberty of each corner
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
  set path [file join $platform_lib sg13g2_stdcell_$suffix.lib]
  if { ![file readable $path] } {
    puts "ERROR no Liberty $path"
    exit 2
  }
  read_liberty -corner $corner $path
  dict set libraries $corner [get_name [lindex [get_libs sg13g2_stdcell_$suffix] 0]]
  dict set lib_files $corner $path
}

# The kit marks its delay cells by footprint (DLY1 and so on); OpenSTA does not keep the attribute,
# so it is read from the file
proc footprints { path } {
  set result [dict create]
  set stream [open $path]
  set cell ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name] } {
      set cell $name
    } elseif { $cell != "" && [regexp {^\s*cell_footprint\s*:\s*"?([A-Za-z0-9_]+)"?} $line -> print] } {
      dict set result $cell $print
      set cell ""
    }
  }
  close $stream
  return $result
}

proc drive_resistance { cell } {
  foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
    if { [get_property $port direction] == "output" } {
      return [get_property $port drive_resistance]
    }
  }
  return 0
}

# Buffer delays: each buffer of the kit drives 5 fF from a 0.1 ns edge in a small netlist
set slow_library [dict get $libraries slow]
set buffers {}
foreach cell [get_lib_cells $slow_library/*] {
  if { [$cell is_buffer] } {
    lappend buffers [get_name $cell]
  }
}
set buffers [lsort $buffers]
file mkdir $out_dir
set netlist [file join $out_dir buffer_delay.v]
set ports {}
set body ""
set index 0
foreach name $buffers {
  set cell [get_lib_cells $slow_library/$name]
  set input ""
  set output ""
  foreach port [get_lib_pins [get_full_name $cell]/*] {
    if { [get_property $port direction] == "input" } {
      set input [get_name $port]
    } elseif { [get_property $port direction] == "output" } {
      set output [get_name $port]
    }
  }
  lappend ports in$index out$index
  append body "  $name u$index (.${input}(in$index), .${output}(out$index));\n"
  incr index
}
set stream [open $netlist w]
puts $stream "module buffer_delay ([join $ports {, }]);"
foreach {in out} $ports {
  puts $stream "  input $in;\n  output $out;"
}
puts -nonewline $stream $body
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design buffer_delay
create_clock -name virtual -period 10
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition 0.1 [all_inputs]
set_load 0.005 [all_outputs]

# A buffer that takes 1.5 times the fastest buffer's delay or more is a delay cell. At 5 fF the
# kit's buffers lie within 1.3 times the fastest at every corner, its delay cells at 1.9 or more.
set delay_ratio 1.5
# Drive 1: the weakest drive of its function, within 25%
set drive_ratio 0.75

set failed 0
dict for {corner library} $libraries {
  set prints [footprints [dict get $lib_files $corner]]
  set delays [dict create]
  set index 0
  foreach name $buffers {
    set ends [find_timing_paths -from in$index -to out$index -corner $corner -path_delay max]
    dict set delays $name [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    incr index
  }
  set fastest [tcl::mathfunc::min {*}[dict values $delays]]

  set weakest [dict create buffer 0 inverter 0]
  foreach cell [get_lib_cells $library/*] {
    set kind [expr { [$cell is_buffer] ? "buffer" : ([$cell is_inverter] ? "inverter" : "") }]
    if { $kind != "" } {
      dict set weakest $kind [expr { max([dict get $weakest $kind], [drive_resistance $cell]) }]
    }
  }

  set reasons [dict create]
  foreach cell [get_lib_cells $library/*] {
    set name [get_name $cell]
    set print [expr { [dict exists $prints $name] ? [dict get $prints $name] : "" }]

    # Delay cells
    if { [$cell is_buffer] } {
      set delay [dict get $delays $name]
      set slow_buffer [expr { $delay >= $delay_ratio * $fastest }]
      set marked [string match DLY* $print]
      if { $slow_buffer || $marked } {
        dict lappend reasons $name [format "delay cell (buffer function, footprint %s, %.3f ns at 5 fF = %.2f x the fastest buffer)" \
          $print $delay [expr { $delay / $fastest }]]
      }
      if { $slow_buffer != $marked } {
        puts "ERROR $corner: $name is a delay cell by [expr { $marked ? "footprint" : "delay" }] only"
        set failed 1
      }
    }

    # Drive-1 buffers and inverters
    foreach kind {buffer inverter} {
      if { ![$cell is_$kind] } {
        continue
      }
      set resistance [drive_resistance $cell]
      set by_name [string match *_1 $name]
      set by_drive [expr { $resistance >= $drive_ratio * [dict get $weakest $kind] }]
      if { $by_name || $by_drive } {
        dict lappend reasons $name [format "drive-1 %s (name suffix _1, drive resistance %.2f kohm, weakest %s %.2f)" \
          $kind $resistance $kind [dict get $weakest $kind]]
      }
      if { $by_name != $by_drive } {
        puts "ERROR $corner: $name is drive 1 by [expr { $by_name ? "name" : "drive" }] only"
        set failed 1
      }
    }

    # Scan flop with asynchronous set and reset: a test cell with scan input and enable, and
    # set/clear arcs that drive its true output both high and low
    set test [$cell test_cell]
    if { $test == "NULL" } {
      continue
    }
    set scan [dict create]
    set iterator [$test liberty_port_iterator]
    while { [$iterator has_next] } {
      set port [$iterator next]
      dict set scan [$port scan_signal_type] [$port bus_name]
    }
    $iterator finish
    if { ![dict exists $scan input] || ![dict exists $scan enable] || ![dict exists $scan output] } {
      continue
    }
    set true_output [dict get $scan output]
    set preset {}
    set clear {}
    foreach arc_set [$cell timing_arc_sets] {
      if { [$arc_set role] != "Reg Set/Clr" || [[$arc_set to] bus_name] != $true_output } {
        continue
      }
      foreach arc [$arc_set timing_arcs] {
        if { [$arc to_edge_name] == "rise" } {
          lappend preset [[$arc_set from] bus_name]
        } else {
          lappend clear [[$arc_set from] bus_name]
        }
      }
    }
    if { $preset != {} && $clear != {} } {
      dict lappend reasons $name [format "scan flop with asynchronous set and reset (scan in %s, enable %s, set %s, reset %s)" \
        [dict get $scan input] [dict get $scan enable] [lindex $preset 0] [lindex $clear 0]]
    }
  }
  dict set banned $corner [lsort [dict keys $reasons]]
  dict set why $corner $reasons
}

# Corners agree
set reference [dict get $banned slow]
foreach corner {typ fast} {
  if { [dict get $banned $corner] != $reference } {
    puts "ERROR $corner bans [dict get $banned $corner], slow bans $reference"
    set failed 1
  }
}
if { $reference == {} } {
  puts "ERROR no cell banned"
  set failed 1
}

puts "Banned by the kit update ([llength $reference] cells, same at slow, typ and fast: [expr { $failed ? "no" : "yes" }])"
foreach name $reference {
  foreach reason [dict get [dict get $why slow] $name] {
    puts [format "  %-22s %s" $name $reason]
  }
}
if { $failed } {
  exit 1
}
set path [file join $out_dir banned.txt]
set stream [open $path w]
puts $stream [join $reference "\n"]
close $stream
puts "Written $path"
