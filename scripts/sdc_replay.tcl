# Hand-off constraints on the final netlist

set platform $::env(PLATFORM_DIR)
set corner $::env(REPLAY_CORNER)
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

# Read the netlist and its parasitics
read_verilog $::env(REPLAY_NETLIST)
link_design $::env(REPLAY_DESIGN)
read_spef $::env(REPLAY_SPEF)

# Read the hand-off constraints between two markers, so that their warnings can be told from the rest
puts "sdc replay: reading $::env(REPLAY_SDC)"
read_sdc $::env(REPLAY_SDC)
puts "sdc replay: constraints read"

# Time recovery, removal and clock gating checks as well, since sign-off's worst slack counts them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst setup and hold slack and where each ends
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set endpoint [expr {$path eq "" ? "-" : [get_full_name [$path pin]]}]
  puts [format "sdc replay: worst %s %.4f ps at %s" $word [expr {$worst * 1e12}] $endpoint]
}
