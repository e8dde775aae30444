# Clock network cells, capacitance and net power

set platform $::env(PLATFORM_DIR)
set layout_def $::env(LAYOUT_DEF)
set layout_spef $::env(LAYOUT_SPEF)
set report_file $::env(CLOCK_REPORT)
set supply_volts 0.63

# Take the core clock from the level's period
source $::env(LEVEL_SDC)
set clock_hertz [list clk [expr {1e12 / $::clk_period}] pclk 100e6]
set faults 0
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}
file delete -force $report_file

proc fail {message} {
  global faults
  puts "clock network: FAIL, $message"
  incr faults
}

proc count_of {count noun} {
  return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}

proc stop_on_faults {} {
  global faults
  if {$faults} {
    puts "clock network: FAIL, [count_of $faults fault]"
    exit 1
  }
}

# Stop on a missing input
foreach file [list $layout_def $layout_spef] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
stop_on_faults

# Read the kit at SS, the corner of the supply above
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
set directory $platform/lib/NLDM
foreach vt {L R SL} {
  read_liberty $directory/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $directory/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $directory/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_liberty $directory/$macro.lib
}

# Read the layout and its extraction
puts "clock network: reading $layout_def"
if {[catch {read_def $layout_def} message]} {
  fail "cannot read $layout_def: $message"
}
stop_on_faults
puts "clock network: reading $layout_spef"
utl::teeStringBegin
set failed [catch {read_spef $layout_spef} message]
set spef_log [utl::teeStringEnd]
if {$failed} {
  fail "cannot read $layout_spef: $message"
}
stop_on_faults

# Fail on any warning of the extraction, since each one names a pin or net that the layout lacks
set mismatches [regexp -all -line {^\[WARNING STA-} $spef_log]
if {$mismatches} {
  fail "$layout_spef does not match $layout_def, [count_of $mismatches warning]"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc load_pins {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_load]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Walk one clock from its port through buffers, inverters and gates
# Every load on a clock net must be a buffer or inverter input, a gate's clock pin, or a register or macro
# clock pin. Anything else fails, so that no cell of the network is left out of the figures.
proc walk_clock {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $name with a net"
    return {}
  }
  set root [sta::find_net [[$bterm getNet] getName]]
  set nets [dict create $root [list ahead [sta::find_pin $name]]]
  set queue [list $root ahead]
  set cells {}
  set sinks {register 0 macro 0 gate 0}
  set strays {}
  while {[llength $queue]} {
    set queue [lassign $queue net place]
    foreach pin [load_pins $net] {
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      set cell [$inst liberty_cell]
      set next ""
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set role [expr {[$cell is_buffer] ? "tree buffer" : "tree inverter"}]
        if {[string match *_pad [get_full_name $inst]]} {
          set role "pad buffer"
        }
        lappend cells [list $inst $role $master]
        set next $place
      } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
        dict incr sinks gate
        lappend cells [list $inst "clock gate" $master]
        set next behind
      } elseif {[get_property $pin is_register_clock]} {
        dict incr sinks [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macro" : "register"}]
      } else {
        lappend strays [get_full_name $pin]
      }
      if {$next eq ""} continue
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set load [$output net]
        if {$load eq "NULL" || [dict exists $nets $load]} continue
        dict set nets $load [list $next $output]
        lappend queue $load $next
      }
    }
  }
  if {[llength $strays]} {
    fail "$name reaches [count_of [llength $strays] pin] other than clock inputs, such as [join [lrange $strays 0 4] {, }]"
  }
  if {[dict get $sinks register] + [dict get $sinks macro] == 0} {
    fail "$name reaches no register or macro clock pin"
  }
  return [list cells $cells sinks $sinks nets $nets]
}

# Sum the capacitance of a clock's nets, ahead of its gates and behind them
# A buffer whose net has no load has no extracted net either. It is listed and its net left out.
proc net_capacitance {name nets} {
  global scene
  set sums {ahead {0 0 0} behind {0 0 0} idle {}}
  set bare {}
  dict for {net entry} $nets {
    lassign $entry place driver
    if {![llength [load_pins $net]]} {
      dict lappend sums idle [get_full_name [$driver instance]]
      continue
    }
    if {![sta::parasitics_annotated $driver $scene]} {
      lappend bare [get_full_name $net]
      continue
    }
    lassign [dict get $sums $place] count wire pins
    set wire [expr {$wire + [$net wire_capacitance $scene max]}]
    set pins [expr {$pins + [$net pin_capacitance $scene max]}]
    dict set sums $place [list [incr count] $wire $pins]
  }
  if {[llength $bare]} {
    fail "$name has [count_of [llength $bare] {loaded net}] without parasitics, such as [join [lrange $bare 0 4] {, }]"
  }
  return $sums
}

# Walk every clock before writing anything
set results {}
dict for {name hertz} $clock_hertz {
  puts "clock network: walking $name"
  set walk [walk_clock $name]
  if {$walk eq ""} continue
  dict set walk capacitance [net_capacitance $name [dict get $walk nets]]
  dict set results $name $walk
}
stop_on_faults

# Write the tables of each clock
set report [open $report_file.new w]
puts $report "Clock network of $layout_def with $layout_spef"
puts $report ""
puts $report "Pin capacitance is the larger of rise and fall in the SS Liberty, and wire capacitance is the extraction's."
puts $report [format "Net power is an estimate of the nets' switching share only, C V^2 f at %.2f V with every net" $supply_volts]
puts $report "toggling in every cycle. It leaves out the internal power and leakage of the network's cells and of its"
puts $report "sinks, and it counts the nets behind the gates as if the gates were always open."
set summaries {}
dict for {name walk} $results {
  set hertz [dict get $clock_hertz $name]
  set milliwatts_per_farad [expr {$supply_volts * $supply_volts * $hertz * 1e3}]
  puts $report ""
  puts $report [format "Clock %s at %.2f MHz" $name [expr {$hertz / 1e6}]]
  puts $report ""

  # Cells by role and master
  set groups {}
  foreach entry [dict get $walk cells] {
    lassign $entry inst role master
    set master_object [[sta::sta_to_db_inst $inst] getMaster]
    set area [expr {double([$master_object getWidth]) * [$master_object getHeight] / $units / $units}]
    set key [list $role $master]
    if {![dict exists $groups $key]} {
      dict set groups $key {0 0.0}
    }
    lassign [dict get $groups $key] count sum
    dict set groups $key [list [incr count] [expr {$sum + $area}]]
  }
  puts $report [format "%-14s %-24s %6s %10s" role master count "area um2"]
  set total_count 0
  set total_area 0.0
  foreach role {"tree buffer" "tree inverter" "clock gate" "pad buffer"} {
    set role_count 0
    set role_area 0.0
    foreach key [lsort -index 1 [dict keys $groups]] {
      if {[lindex $key 0] ne $role} continue
      lassign [dict get $groups $key] count area
      puts $report [format "%-14s %-24s %6d %10.3f" $role [lindex $key 1] $count $area]
      incr role_count $count
      set role_area [expr {$role_area + $area}]
    }
    if {$role_count} {
      puts $report [format "%-14s %-24s %6d %10.3f" $role all $role_count $role_area]
    }
    incr total_count $role_count
    set total_area [expr {$total_area + $role_area}]
  }
  puts $report [format "%-14s %-24s %6d %10.3f" network all $total_count $total_area]
  puts $report ""

  # Sinks
  set sinks [dict get $walk sinks]
  puts $report [format "%-24s %6s" sink pins]
  puts $report [format "%-24s %6d" "register clock pins" [dict get $sinks register]]
  puts $report [format "%-24s %6d" "macro clock pins" [dict get $sinks macro]]
  puts $report [format "%-24s %6d" "gate clock pins" [dict get $sinks gate]]
  puts $report ""

  # Nets and their switching estimate
  set capacitance [dict get $walk capacitance]
  puts $report [format "%-14s %6s %10s %10s %10s %10s" nets count "wire fF" "pin fF" "total fF" "power mW"]
  set totals {0 0 0}
  foreach place {ahead behind} label {"ahead of gates" "behind gates"} {
    set sums [dict get $capacitance $place]
    lassign $sums count wire pins
    puts $report [format "%-14s %6d %10.1f %10.1f %10.1f %10.3f" $label $count [expr {$wire * 1e15}] [expr {$pins * 1e15}] \
      [expr {($wire + $pins) * 1e15}] [expr {($wire + $pins) * $milliwatts_per_farad}]]
    set totals [lmap total $totals part $sums { expr {$total + $part} }]
  }
  lassign $totals count wire pins
  set farads [expr {$wire + $pins}]
  puts $report [format "%-14s %6d %10.1f %10.1f %10.1f %10.3f" all $count [expr {$wire * 1e15}] [expr {$pins * 1e15}] \
    [expr {$farads * 1e15}] [expr {$farads * $milliwatts_per_farad}]]
  set idle [dict get $capacitance idle]
  if {[llength $idle]} {
    puts $report ""
    puts $report "Cells whose output drives no load: [join [lsort $idle] {, }]"
  }
  lappend summaries [format "clock network: %s %d cells, %.1f um2, %.1f fF, %.3f mW" $name $total_count $total_area \
    [expr {$farads * 1e15}] [expr {$farads * $milliwatts_per_farad}]]
}
puts $report ""
puts $report [join $summaries \n]
close $report
file rename -force $report_file.new $report_file

puts [join $summaries \n]
puts "clock network: PASS, report in $report_file"
