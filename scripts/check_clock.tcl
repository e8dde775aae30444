# Clock insertion and skew check

set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set insertion_limit 380.0
set skew_limit 60.0
set port_share 0.05
set port_floor 30.0
set faults 0

# Read the kit at one corner and the layout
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
puts "clock check: $::env(LAYOUT_DEF), mode $mode, corner $corner"

# Time the built tree on estimated or extracted wires
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}
source $::env(LEVEL_SDC)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Measure without derates, since these limits are on the tree itself
unset_timing_derate

# Registers within a few gates of a port
proc port_registers {net direction {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 4} { return $found }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend found $inst
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend found {*}[port_registers [$out getNet] $direction [expr {$depth + 1}]] }
        }
      }
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend found $inst
      } else {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal]} { lappend found {*}[port_registers [$in getNet] $direction [expr {$depth + 1}]] }
        }
      }
    }
  }
  return $found
}

# Latency of every register and macro clock pin of each clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -clock_pins]
  set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
  set latencies {}
  foreach pin [concat $pins $macro_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} continue
    dict set latencies [get_full_name $pin] $arrival
  }
  if {$name eq "pclk"} {
    set latencies [dict filter $latencies script {pin time} { expr {![string match *fakeram* $pin] && [lsearch -exact [lmap item $macro_pins { get_full_name $item }] $pin] < 0} }]
  }
  if {![dict size $latencies]} {
    puts "FAIL: clock $name reaches no register"
    incr faults
    continue
  }
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock check: %s %d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $name [dict size $latencies] $low $high $mean [expr {$high - $low}]]
  if {$high > $insertion_limit} {
    set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
    puts [format "FAIL: %s insertion %.1f ps is over %.0f ps at %s" $name $high $insertion_limit $latest]
    incr faults
  }
  if {$high - $low > $skew_limit} {
    set sorted [lsort -real -stride 2 -index 1 $latencies]
    puts [format "FAIL: %s skew %.1f ps is over %.0f ps, from %s to %s" $name [expr {$high - $low}] $skew_limit [lindex $sorted 0] [lindex $sorted end-1]]
    incr faults
  }

  # Report how far ahead of the registers' mean the macros are clocked
  if {$name eq "clk"} {
    set register_values [lmap pin $pins { expr {[dict exists $latencies [get_full_name $pin]] ? [dict get $latencies [get_full_name $pin]] : [continue]} }]
    set register_mean [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}]
    set offsets [lmap pin $macro_pins { expr {$register_mean - [dict get $latencies [get_full_name $pin]]} }]
    if {[llength $offsets]} {
      puts [format "clock check: %d macros clocked %.1f to %.1f ps before the registers' mean of %.1f ps" \
        [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $register_mean]
    }
  }

  # Port registers stay near the mean arrival
  if {$name eq "clk" && $mode eq "func"} {
    set port_pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {![regexp {^(s_prach|s_pusch|m_clean)_} [$bterm getName]]} continue
      foreach flop [port_registers [$bterm getNet] [$bterm getIoType]] {
        dict set port_pins "[$flop getName]/CLK" 1
      }
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [dict keys $port_pins] {
      if {![dict exists $latencies $pin]} continue
      set gap [expr {abs([dict get $latencies $pin] - $mean)}]
      if {$gap > $worst} {
        set worst $gap
        set worst_pin $pin
      }
    }
    set port_limit [expr {max($port_floor, $port_share * [get_property $clock period])}]
    puts [format "clock check: %d port registers, farthest %.1f ps from the mean, limit %.1f ps" [dict size $port_pins] $worst $port_limit]
    if {$worst > $port_limit} {
      puts [format "FAIL: port register %s is %.1f ps from the mean arrival" $worst_pin $worst]
      incr faults
    }
  }
}

if {$faults} {
  puts "clock check: FAIL, $faults faults"
  exit 1
}
puts "clock check: PASS"
