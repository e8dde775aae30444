# Flat timing of chosen arcs at the model's index points

set platform $::env(PLATFORM_DIR)
set corner $::env(MODEL_CORNER)
set directory $platform/lib/NLDM
sta::set_thread_count $::env(THREADS)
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
# Read the extracted layout as the model check's flat timing does
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_DESIGN)
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
read_sdc $::env(MODEL_SDC)
source $::env(MODEL_DRIVE)
unset_timing_derate

# Convert a time of the timer to picoseconds
proc ps {time} { format %.2f [expr {$time * 1e12}] }

# Worst setup or hold value of one arc, as the model check's flat timing records it
proc arc_value {kind port edge} {
  set limit [expr {$kind eq "setup" ? "max" : "min"}]
  set path_end [lindex [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks clk] \
    -path_delay $limit -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} { return "none" }
  set target [$path_end target_clk_edge]
  set edge_time [$target time]
  if {$kind eq "setup"} {
    set edge_time [expr {$edge_time + [sta::time_ui_sta [get_property [$target clock] period]]}]
  }
  set required [expr {[$path_end data_required_time] - $edge_time}]
  set arrival [$path_end data_arrival_time]
  set value [expr {$kind eq "setup" ? $arrival - $required : $required - $arrival}]
  return "[ps $value] [get_full_name [$path_end pin]]"
}

proc set_slew {port slew} {
  set_input_transition $slew [get_ports $port]
}

# Time each arc at the flat run's slews, then at every pair of index points
foreach {kind port edge} $::env(PROBE_ARCS) {
  set limit [expr {$kind eq "setup" ? "max" : "min"}]
  puts "probe: $corner $kind $port $edge, flat run's slews"
  puts "probe: value [arc_value $kind $port $edge]"
  report_checks -${edge}_from [get_ports $port] -to [get_clocks clk] -path_delay $limit \
    -fields {slew cap input_pins} -digits 2 -format full_clock_expanded
  foreach clock_slew $::env(PROBE_CLOCK_SLEWS) {
    foreach data_slew $::env(PROBE_DATA_SLEWS) {
      set_slew clk $clock_slew
      set_slew $port $data_slew
      puts "probe: point $kind $port $edge clock $clock_slew data $data_slew value [arc_value $kind $port $edge]"
    }
  }
  source $::env(MODEL_DRIVE)
}
