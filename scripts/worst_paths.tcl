# Worst paths of the routed layout at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(WORST_CORNER)
set delay $::env(WORST_DELAY)
set directory $platform/lib/NLDM
sta::set_thread_count $::env(THREADS)
puts "worst paths: corner $corner, $delay delay, mode constraints $::env(WORST_SDC)"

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
read_verilog $::env(WORST_NETLIST)
link_design $::env(WORST_DESIGN)
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
read_sdc $::env(WORST_SDC)

# Stop on a driver without parasitics that has a load; unused outputs are left unannotated by extraction
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    puts "worst paths: $name drives a load but has no parasitics"
    incr unannotated
  }
}
if {$unannotated > 0} {
  puts "worst paths: FAIL, $unannotated loaded drivers have no parasitics in $::env(WORST_SPEF)"
  exit 1
}

# Report the worst path of each endpoint in every group, worst first
set count $::env(WORST_COUNT)
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format json \
  > $::env(WORST_REPORT)
if {$delay eq "max"} {
  report_worst_slack -max -digits 2
} else {
  report_worst_slack -min -digits 2
}

# Write the constraints back, so that the table can split a port's budget from its clock
write_sdc -no_timestamp [file rootname $::env(WORST_REPORT)].sdc
puts "worst paths: written to $::env(WORST_REPORT)"
