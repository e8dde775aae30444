# Setup paths of a stage for the path classes

set platform $::env(PLATFORM_DIR)
set corner SS

# Read the kit at the slow corner and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
set directory $platform/lib/NLDM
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
read_def $::env(LAYOUT_DEF)
puts "path classes: $::env(LAYOUT_DEF), func at $corner"

# Time on estimated or extracted wires, with ideal clocks before the tree
set ::clock_tree_built [expr {$::env(CLOCK_TREE_BUILT) eq "1"}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}
source $::env(LEVEL_SDC)
read_sdc constraints/func.sdc
puts "path classes: clock tree built $::clock_tree_built, clk period $::clk_period ps"

# Write the worst path of every endpoint within the slack bound
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(SLACK_BOUND) \
  -fields {fanout cap slew} -format json > $::env(PATH_REPORT)
report_worst_slack -max -digits 2

# Write the worst setup slack of every timed port
set channel [open [file rootname $::env(PATH_REPORT)].ports w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
  }
  foreach path $paths {
    puts $channel [format "%s %s %.2f %s" $name $direction [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $channel
puts "path classes: written to $::env(PATH_REPORT)"
