# Flat timing of the boundary arcs

set platform $::env(PLATFORM_DIR)
set corner $::env(MODEL_CORNER)
set directory $platform/lib/NLDM
sta::set_thread_count $::env(THREADS)

# Read the libraries of this corner
foreach vt {L R SL} {
  read_liberty $directory/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $directory/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $directory/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_liberty $directory/$macro.lib
}

# Read the extracted layout
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_DESIGN)
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
read_sdc $::env(MODEL_SDC)
set phase $::env(MODEL_PHASE)
puts "flat timing: $corner, phase $phase, constraints $::env(MODEL_SDC)"

# Convert a time of the timer to picoseconds
proc ps {time} {
  format %.4f [expr {$time * 1e12}]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]

# Phase one: the slew that each driving cell gives its port, and the clock that launches the port's data
# The arcs are then timed without driving cells, at these slews, so that every time starts at a port pin.
if {$phase eq "drive"} {
  set drive [open $::env(MODEL_DRIVE) w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach limit {max min} {
        set slew [get_property $port slew_${limit}_$edge]
        puts $drive "set_input_transition -$edge -$limit $slew \[get_ports {$name}\]"
      }
    }
    if {$name in $clock_ports} continue
    set clocks {}
    foreach path_end [find_timing_paths -from $port -path_delay min_max -group_path_count 100 -endpoint_path_count 1] {
      set clock [get_property $path_end startpoint_clock]
      if {$clock ne "" && [get_name $clock] ni $clocks} {
        lappend clocks [get_name $clock]
      }
    }
    if {[llength $clocks] > 1} {
      puts "flat timing: FAIL, $name is launched by more than one clock ($clocks)"
      exit 1
    }
    foreach clock $clocks {
      puts $drive "set_input_delay 0 -clock $clock \[get_ports {$name}\]"
    }
  }

  # Give each output a zero delay on the clock that launches it, so that its arcs end at the port
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set clocks {}
    foreach path_end [find_timing_paths -to $port -path_delay min_max -group_path_count 100 -endpoint_path_count 1] {
      set clock [get_property $path_end startpoint_clock]
      if {$clock ne "" && [get_name $clock] ni $clocks} {
        lappend clocks [get_name $clock]
      }
    }
    if {[llength $clocks] > 1} {
      puts "flat timing: FAIL, $name is launched by more than one clock ($clocks)"
      exit 1
    }
    foreach clock $clocks {
      puts $drive "set_output_delay 0 -clock $clock \[get_ports {$name}\]"
    }
  }
  close $drive
  puts "flat timing: drive conditions written to $::env(MODEL_DRIVE)"
  exit
}

# Phase two: time every arc from the port pins
source $::env(MODEL_DRIVE)

# Drop any derate, because the model carries none and the top derates the model's arcs itself
unset_timing_derate
set results [open $::env(MODEL_RESULTS) w]
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  puts $results "clock [get_name $clock] [get_full_name $source] [get_property $clock period]"
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set capacitance [expr {$direction eq "output" ? [sta::port_ext_pin_cap $port max] : 0}]
  foreach edge {rise fall} {
    puts $results "port $name $direction $edge [get_property $port slew_max_$edge] [get_property $port slew_min_$edge] [format %.4f [expr {$capacitance * 1e15}]]"
  }
}

# Record the worst path of one arc
proc record_arc {kind port clock edge path_end} {
  global results
  set name [get_full_name $port]
  set endpoint [get_full_name [$path_end pin]]
  set arrival [$path_end data_arrival_time]
  # Setup is checked one capture period after the launch at the port
  set target [$path_end target_clk_edge]
  set edge_time [$target time]
  if {$kind eq "setup"} {
    set edge_time [expr {$edge_time + [sta::time_ui_sta [get_property [$target clock] period]]}]
  }
  set required [expr {[$path_end data_required_time] - $edge_time}]
  switch $kind {
    setup { set value [expr {$arrival - $required}] }
    hold { set value [expr {$required - $arrival}] }
    default { set value $arrival }
  }
  puts $results "arc $kind $name $clock $edge [ps $value] $endpoint"
}

# Setup and hold at every input, against the clock of its data
set arcs 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach {kind limit} {setup max hold min} {
        set path_end [lindex [find_timing_paths -${edge}_from $port -to $clock -path_delay $limit -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} continue
        if {[$path_end is_check] || [$path_end is_path_delay]} {
          record_arc $kind $port [get_name $clock] $edge $path_end
          incr arcs
        } elseif {[$path_end is_output_delay]} {
          record_arc combinational_$limit $port [get_full_name [$path_end pin]] $edge $path_end
          incr arcs
        }
      }
    }
  }
}

# Clock to output at every output, latest and earliest
foreach port [all_outputs] {
  foreach edge {rise fall} {
    foreach {kind limit} {output_max max output_min min} {
      set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $limit -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq ""} continue
      set clock [get_property $path_end startpoint_clock]
      if {$clock eq ""} continue
      record_arc $kind $port [get_name $clock] $edge $path_end
      incr arcs
    }
  }
}
close $results
puts "flat timing: $arcs arcs written to $::env(MODEL_RESULTS)"
