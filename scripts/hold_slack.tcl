# Hold slack and arrival of every pin

set platform $::env(PLATFORM_DIR)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set directory $platform/lib/NLDM
sta::set_thread_count $::env(THREADS)

# Stop on a missing input
foreach file [list $::env(HOLD_NETLIST) $::env(HOLD_SPEF) constraints/$mode.sdc constraints/common.sdc] {
  if {![file readable $file]} {
    puts "hold slack: FAIL, missing input $file"
    exit 1
  }
}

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

# Read the extracted layout and the mode's constraints
read_verilog $::env(HOLD_NETLIST)
link_design $::env(HOLD_DESIGN)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
read_sdc constraints/$mode.sdc
puts "hold slack: $::env(HOLD_NETLIST), mode $mode, corner $corner"

set_cmd_units -time ps

# Stop if a net with loads lacks extracted parasitics
# Outputs that drive nothing (the carry of some full adders) have no SPEF net, and are skipped.
with_output_to_variable annotation report_parasitic_annotation -report_unannotated
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "hold slack: FAIL, no parasitic annotation summary"
  exit 1
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
  if {$pin eq "NULL" || ($net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
    puts "hold slack: no parasitics on the net of $name"
    incr unannotated
  }
}
if {$unannotated > 0} {
  puts "hold slack: FAIL, $unannotated loaded nets have no extracted parasitics"
  exit 1
}

# Write every endpoint, then every pin and port with its earliest arrival and hold slack
set results [open $::env(HOLD_RESULTS).new w]
puts $results "scene ${mode}_$corner mode $mode corner $corner unit ps"
set endpoints 0
foreach pin [sta::endpoints] {
  puts $results "endpoint\t[get_full_name $pin]"
  incr endpoints
}
set pins 0
foreach pin [get_pins -of_objects [get_cells *]] {
  set net [$pin net]
  set net_name [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]
  set values [lmap property {arrival_min_rise arrival_min_fall slack_min_rise slack_min_fall} { get_property $pin $property }]
  puts $results "pin\t[get_full_name $pin]\t[get_property $pin direction]\t$net_name\t[join $values \t]"
  incr pins
}
set ports 0
foreach port [get_ports *] {
  set pin [sta::find_pin [get_full_name $port]]
  set values [lmap property {arrival_min_rise arrival_min_fall slack_min_rise slack_min_fall} { get_property $pin $property }]
  puts $results "port\t[get_full_name $port]\t[get_property $port direction]\t[join $values \t]"
  incr ports
}
puts $results "end endpoints $endpoints pins $pins ports $ports"
close $results
file rename -force $::env(HOLD_RESULTS).new $::env(HOLD_RESULTS)
puts "hold slack: $endpoints endpoints, $pins pins, $ports ports written to $::env(HOLD_RESULTS)"
