# Clock tree and timing repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/report.tcl
set scan_procs_only 1
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]

# Detach the macro clock pins from their gates
# The tree builder would otherwise balance the macros on a tree of their own, apart from the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend macro_clocks [list $pin $net]
  $pin disconnect
}
puts "cts: detached [llength $macro_clocks] macro clock pins"

# Build the tree over the clock gates
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew $cts_max_skew \
  -max_slew $cts_max_slew \
  -apply_ndr half

# Let each register gate drive its group itself where the tree put one buffer behind it
# That buffer clocked its group a level after the other registers and switched with every edge of the
# gate. The gate takes the smallest size by the group's registers at which every register's clock slew
# stays within the limit at SS, else the buffer stays.
proc worst_clock_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc collapse_gate_buffers {} {
  global gate_sizes_by_load gate_collapse_slew
  set block [ord::get_db_block]
  set collapsed 0
  set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  foreach gate $gates {
    if {[string match spare_* [$gate getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]]} continue
    set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set registers [lmap sink $sinks { expr {[string match SDFH* [[[$sink getInst] getMaster] getName]] ? $sink : [continue]} }]
    if {[llength $registers] != [llength $sinks]} continue
    set sizes {}
    foreach {count master} $gate_sizes_by_load {
      if {[llength $sinks] <= $count} { lappend sizes $master }
    }
    if {![llength $sizes]} continue

    # Try the sizes from the smallest, with the registers on the gate's own net
    set original [[$gate getMaster] getName]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $gated
    }
    [lindex $loads 0] disconnect
    set kept ""
    foreach size $sizes {
      replace_cell [get_cells [$gate getName]] $size
      estimate_parasitics -placement
      if {[worst_clock_slew $gated] <= $gate_collapse_slew} {
        set kept $size
        break
      }
    }
    if {$kept eq ""} {
      foreach sink $sinks {
        $sink disconnect
        $sink connect $output
      }
      [$buffer findITerm A] connect $gated
      replace_cell [get_cells [$gate getName]] $original
      estimate_parasitics -placement
      continue
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr collapsed
  }
  return $collapsed
}
puts "cts: [collapse_gate_buffers] register gates drive their groups without a buffer"

# Reconnect the macros to the register tree behind their gates
# Each gate moves beside its macro's clock pin and is sized for the pin's 25 fF.
set units [$block getDbUnitsPerMicron]
set macro_gates {}
foreach entry $macro_clocks {
  lassign $entry pin net
  $pin connect $net
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    replace_cell [get_cells [$gate getName]] $macro_clock_gate
    set macro [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found x y
    set away [expr {abs($x - [$macro xMin]) < abs($x - [$macro xMax]) ? -2 * $units : 2 * $units}]
    $gate setLocation [expr {$x + $away}] $y
    lappend macro_gates [list $gate [$pin getInst]]
  }
}
detailed_placement
estimate_parasitics -placement

# Move a clock gate up the tree, a level at a time, while the pin that it clocks stays later than the target
proc raise_gate {gate probe target} {
  raise_clock_pin [$gate findITerm CLK] $probe $target
}

# Move a clock input up the tree, a level at a time, while the probe stays later than the target
# A level ends at a clock gate, whose output has no parent buffer.
proc raise_clock_pin {clock_pin probe target} {
  set arrival [get_property $probe arrival_max_rise]
  set start $arrival
  for {set level 0} {$level < 4 && $arrival > $target} {incr level} {
    set net [$clock_pin getNet]
    set parent ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL"} { set parent [$input getNet] }
      }
    }
    if {$parent eq "" || $parent eq "NULL"} break
    $clock_pin disconnect
    $clock_pin connect $parent
    estimate_parasitics -placement
    set moved [get_property $probe arrival_max_rise]
    if {abs($moved - $target) >= abs($arrival - $target)} {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
    set arrival $moved
  }
  puts [format "cts: %s clocked at %.1f ps, then %.1f ps, target %.1f ps, on %s" [get_full_name $probe] $start $arrival $target [[$clock_pin getNet] getName]]
  return $arrival
}

# Net that drives the clock tree buffer ahead of a net, or NULL at the root
# Neither the clock port's net nor the root buffer's is a level. A pad on the port's net would load the
# port's driver. One on the root net drove 120 um of wire to a macro's gate, whose estimate came out 45 ps
# too slow against the routed layout.
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL" || [llength [[$input getNet] getBTerms]]} { return NULL }
    set parent [$input getNet]
    foreach driver [$parent getITerms] {
      if {![$driver isOutputSignal]} continue
      set root_input [[$driver getInst] findITerm A]
      if {$root_input eq "NULL" || [llength [[$root_input getNet] getBTerms]]} { return NULL }
    }
    return $parent
  }
  return NULL
}

proc move_clock_pin {pin net} {
  $pin disconnect
  $pin connect $net
  estimate_parasitics -placement
}

# Mean latest rising arrival of a list of pins
proc mean_arrival {probes} {
  set total 0.0
  foreach probe $probes {
    set total [expr {$total + [get_property $probe arrival_max_rise]}]
  }
  return [expr {$total / [llength $probes]}]
}

# Clock a gate as near a target as the tree's levels and one pad buffer allow
# Each level from the gate's own net up to four levels higher is tried alone, and the two latest levels
# that come early are tried again through a pad of each size at a tenth and at 40% of the way from their
# tree buffer to the gate. A pad near its tree buffer adds little wire to the trunk, which clocks many
# registers. The nearest wins, and a pad only where it comes more than a picosecond nearer. No pad is
# placed farther from the gate than the pad reach.
proc tune_gate {gate probes target} {
  global pad_buffers gate_tolerance pad_reach pad_allowance
  set block [ord::get_db_block]
  set reach [expr {$pad_reach * [$block getDbUnitsPerMicron]}]
  set clock_pin [$gate findITerm CLK]
  set start [mean_arrival $probes]

  # Take out the pad of an earlier round
  set old_pad [$block findInst "[$gate getName]_pad"]
  if {$old_pad ne "NULL" && abs($start - $target) > $gate_tolerance} {
    set padded [[$old_pad findITerm Y] getNet]
    move_clock_pin $clock_pin [[$old_pad findITerm A] getNet]
    odb::dbInst_destroy $old_pad
    odb::dbNet_destroy $padded
    set start [mean_arrival $probes]
  }
  set start_net [$clock_pin getNet]
  if {abs($start - $target) <= $gate_tolerance} {
    puts [format "cts: %s clocked at %.1f ps, left on [$start_net getName], target %.1f ps" [$gate getName] $start $target]
    return [expr {$start - $target}]
  }

  # Tree levels above the gate
  set levels [list $start_net]
  for {set net $start_net} {[llength $levels] < 5} {} {
    set net [parent_net $net]
    if {$net eq "NULL"} break
    lappend levels $net
  }

  # Each level alone
  set best_net $start_net
  set best_gap [expr {abs($start - $target)}]
  set early {}
  foreach net $levels {
    move_clock_pin $clock_pin $net
    set arrival [mean_arrival $probes]
    if {abs($arrival - $target) < $best_gap} {
      set best_net $net
      set best_gap [expr {abs($arrival - $target)}]
    }
    if {$arrival < $target} { lappend early $net }
  }

  # Each early level through a pad
  set best_pad ""
  set pad_gap $best_gap
  lassign [$gate getLocation] gate_x gate_y
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $pad_buffers 0]] "[$gate getName]_pad"]
  set padded [odb::dbNet_create $block "[$gate getName]_pad_net"]
  [$pad findITerm Y] connect $padded
  $pad setPlacementStatus PLACED
  move_clock_pin $clock_pin $padded
  foreach net [lrange $early 0 1] {
    set driver_x $gate_x
    set driver_y $gate_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
      }
    }
    [$pad findITerm A] disconnect
    [$pad findITerm A] connect $net
    foreach share {0.1 0.4} {
      set x [expr {round($driver_x + $share * ($gate_x - $driver_x))}]
      set y [expr {round($driver_y + $share * ($gate_y - $driver_y))}]
      if {abs($gate_x - $x) + abs($gate_y - $y) > $reach} continue
      $pad setLocation $x $y
      foreach master $pad_buffers {
        replace_cell [get_cells [$pad getName]] $master
        estimate_parasitics -placement
        set gap [expr {abs([mean_arrival $probes] - $target)}]
        if {$gap < $pad_gap} {
          set best_pad [list $net $x $y $master]
          set pad_gap $gap
        }
      }
    }
  }

  # Keep the nearest, with a pad only where no level comes within the allowance and the pad gains more than a picosecond
  # A pad sits on a trunk net and switches with every edge.
  if {$best_pad ne "" && $best_gap > $pad_allowance && $pad_gap < $best_gap - 1.0} {
    lassign $best_pad net x y master
    [$pad findITerm A] disconnect
    [$pad findITerm A] connect $net
    $pad setLocation $x $y
    replace_cell [get_cells [$pad getName]] $master
    estimate_parasitics -placement
    set how "pad $master on [$net getName]"
  } else {
    move_clock_pin $clock_pin $best_net
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $padded
    set how "on [$best_net getName]"
  }
  set arrival [mean_arrival $probes]
  puts [format "cts: %s clocked at %.1f ps, then %.1f ps %s, target %.1f ps" [$gate getName] $start $arrival $how $target]
  return [expr {$arrival - $target}]
}

# Move and size a gate's pad along the line from its tree buffer to the gate, its level kept
# Later rounds use this, since a new level or pad for one macro would move the others on that trunk.
proc retune_pad {gate probes target} {
  global pad_buffers gate_tolerance pad_reach
  set block [ord::get_db_block]
  set reach [expr {$pad_reach * [$block getDbUnitsPerMicron]}]
  set pad [$block findInst "[$gate getName]_pad"]
  set start [mean_arrival $probes]
  if {$pad eq "NULL" || abs($start - $target) <= $gate_tolerance} {
    return [expr {$start - $target}]
  }
  set net [[$pad findITerm A] getNet]
  lassign [$gate getLocation] gate_x gate_y
  set driver_x $gate_x
  set driver_y $gate_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  set best [list [$pad getLocation] [[$pad getMaster] getName]]
  set best_gap [expr {abs($start - $target)}]
  foreach share {0.1 0.25 0.4 0.55 0.7} {
    set x [expr {round($driver_x + $share * ($gate_x - $driver_x))}]
    set y [expr {round($driver_y + $share * ($gate_y - $driver_y))}]
    if {abs($gate_x - $x) + abs($gate_y - $y) > $reach} continue
    $pad setLocation $x $y
    foreach master $pad_buffers {
      replace_cell [get_cells [$pad getName]] $master
      estimate_parasitics -placement
      set gap [expr {abs([mean_arrival $probes] - $target)}]
      if {$gap < $best_gap} {
        set best [list [$pad getLocation] $master]
        set best_gap $gap
      }
    }
  }
  lassign $best location master
  $pad setLocation {*}$location
  replace_cell [get_cells [$pad getName]] $master
  estimate_parasitics -placement
  set arrival [mean_arrival $probes]
  puts [format "cts: %s clocked at %.1f ps, then %.1f ps with pad %s moved, target %.1f ps" [$gate getName] $start $arrival $master $target]
  return [expr {$arrival - $target}]
}

# Size a macro's gate to trim what the tree levels and pads leave
# The smallest pad adds about 15 ps, so a macro can stay up to that far early on a level of its own.
proc trim_gate {gate probes target} {
  global macro_gate_sizes
  set start [mean_arrival $probes]
  set best [[$gate getMaster] getName]
  set best_gap [expr {abs($start - $target)}]
  foreach master $macro_gate_sizes {
    replace_cell [get_cells [$gate getName]] $master
    estimate_parasitics -placement
    set gap [expr {abs([mean_arrival $probes] - $target)}]
    if {$gap < $best_gap - 0.5} {
      set best $master
      set best_gap $gap
    }
  }
  replace_cell [get_cells [$gate getName]] $best
  estimate_parasitics -placement
  set arrival [mean_arrival $probes]
  puts [format "cts: %s clocked at %.1f ps, then %.1f ps as %s, target %.1f ps" [$gate getName] $start $arrival $best $target]
  return [expr {$arrival - $target}]
}

# Remove tree buffers that drive nothing, as a gate that climbed the tree can leave its old leaf
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# Register clock pins behind a gate, through the tree's buffers
proc gated_registers {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [get_pins [$inst getName]/CLK]
      } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Clock the register gates near the registers' mean arrival
# A gate's own delay, and the buffers that the tree builds behind it, would otherwise clock its group
# a tree level after the other registers. The gates of a lane's word, partial-product and product
# stages are clocked at the mean itself, so that the multiply stages between them see no skew. Every
# other gate only climbs the tree while its group comes more than an allowance late.
set register_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"]
set core_clocks {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set core_clocks [get_full_name $pin] 1
}
# The spare flops sit behind gates held off, so they have no arrival, and their gates stay where the tree put them
set register_clocks [lmap pin $register_clocks { expr {[dict exists $core_clocks [get_full_name $pin]] ? $pin : [continue]} }]
set register_clocks [lmap pin $register_clocks { expr {[string match spare_* [get_full_name $pin]] ? [continue] : $pin} }]
set register_mean [mean_arrival $register_clocks]
set macro_gate_names [lmap entry $macro_gates { [lindex $entry 0] getName }]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $macro_gate_names} continue
  if {[string match spare_* [$inst getName]]} continue
  set probes [gated_registers $inst]
  if {![llength $probes] || ![dict exists $core_clocks [get_full_name [lindex $probes 0]]]} continue
  if {[regexp {u_lane\.u_gate_(word|partial|product)\.} [$inst getName]]} {
    tune_gate $inst $probes $register_mean
  } else {
    raise_gate $inst [lindex $probes 0] [expr {$register_mean + $gate_skew_allowance}]
  }
}
detailed_placement
estimate_parasitics -placement

# Even out the tree again under the gates' new places
balance_clock_tree $cts_max_skew

# Stitch the chains again leaf by leaf, now that the leaves exist
restitch_scan_chains

# Keep the spare clock gates at their own size from here on
# The repairs would otherwise size them up on constant nets, in SLVT.
foreach inst [$block getInsts] {
  if {![string match spare_*_clockgate [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne $spare_clock_gate} {
    replace_cell [get_cells [$inst getName]] $spare_clock_gate
  }
  set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# Take out the tree buffers that clock one late register alone
# The tree builder can end a branch on a buffer with a single register. On the first release 3.0 layout of
# the 1474.56 MHz level, u_adder_tree.g_pair[2].node_valid came 50 ps after the registers' mean behind
# four leaf levels, the last with that register alone, and the skew reached 74.5 ps, where the next
# register came 26 ps after the mean. Such a register goes on its buffer's input net where that brings it
# nearer the mean, and the buffer goes. Moving registers or gates further up was tried and loaded the
# trunk nets, which took the skew up.
estimate_parasitics -placement
set register_mean [mean_arrival $register_clocks]
set lone 0
foreach pin $register_clocks {
  set start [get_property $pin arrival_max_rise]
  if {$start <= $register_mean + $register_late_allowance} continue
  set clock_pin [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
  set net [$clock_pin getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || [llength $drivers] != 1} continue
  set buffer [[lindex $drivers 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set parent [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  estimate_parasitics -placement
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival - $register_mean) < abs($start - $register_mean)} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr lone
    puts [format "cts: %s clocked at %.1f ps, then %.1f ps on %s, mean %.1f ps" [get_full_name $pin] $start $arrival [$parent getName] $register_mean]
  } else {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
  }
}
puts "cts: $lone late registers taken off a buffer of their own"

# Clock each macro a set time before the registers' mean, on the finished tree
# The macros need 50 ps of hold at every input, and their reads take 218 ps, so an early macro clock
# serves hold at the inputs and setup from the outputs.
# The pads load the trunk nets and so move the registers' mean a little: tune again until it stays.
estimate_parasitics -placement
set register_mean [mean_arrival $register_clocks]
for {set round 1} {$round <= 4} {incr round} {
  set macro_target [expr {$register_mean - $macro_clock_advance}]
  foreach entry $macro_gates {
    lassign $entry gate macro
    if {$round == 1} {
      tune_gate $gate [get_pins [$macro getName]/clk] $macro_target
    } elseif {abs([retune_pad $gate [get_pins [$macro getName]/clk] $macro_target]) > $gate_tolerance + 1.0} {
      tune_gate $gate [get_pins [$macro getName]/clk] $macro_target
    }
  }
  set moved [expr {[mean_arrival $register_clocks] - $register_mean}]
  set register_mean [expr {$register_mean + $moved}]
  set worst 0.0
  foreach entry $macro_gates {
    set error [expr {[get_property [get_pins [[lindex $entry 1] getName]/clk] arrival_max_rise] - $register_mean + $macro_clock_advance}]
    set worst [expr {max($worst, abs($error))}]
  }
  puts [format "cts: macro round %d moved the registers' mean by %.1f ps, worst macro %.1f ps off" $round $moved $worst]
  if {$worst <= $gate_tolerance + 1.0} break
}
foreach entry $macro_gates {
  lassign $entry gate macro
  set probe [get_pins [$macro getName]/clk]
  if {abs([get_property $probe arrival_max_rise] - $register_mean + $macro_clock_advance) > $gate_tolerance} {
    trim_gate $gate $probe [expr {$register_mean - $macro_clock_advance}]
  }
}

# Take out a tree buffer whose one load is the leaf buffer of late registers
# On the first release 3.1 layout of the 1720.32 MHz level, the enables of u_buffer_writer.bank_port[2], [8] and
# [10] and lane 2's tap_valid came 42 ps after the registers' mean on one leaf buffer, behind clkbuf_5_3__f_clk,
# which drove that leaf buffer alone, and the skew reached 60.9 ps. The leaf buffer goes on that buffer's input
# net where that brings its registers nearer the mean, and the buffer goes. The trunk net keeps one load for one.
# This comes after the macros' pads, which load the trunk nets and made these registers late.
estimate_parasitics -placement
set register_mean [mean_arrival $register_clocks]
set chained 0
set leaves_tried {}
set latest [lindex [lsort -real -decreasing [lmap pin $register_clocks { get_property $pin arrival_max_rise }]] 0]
puts [format "cts: latest register %.1f ps, mean %.1f ps" $latest $register_mean]
foreach pin $register_clocks {
  set start [get_property $pin arrival_max_rise]
  if {$start <= $register_mean + $register_late_allowance} continue
  set leaf_net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
  set leaf_drivers [lmap iterm [$leaf_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $leaf_drivers] != 1} continue
  set leaf [[lindex $leaf_drivers 0] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]] || [dict exists $leaves_tried [$leaf getName]]} continue
  dict set leaves_tried [$leaf getName] 1
  set leaf_input [$leaf findITerm A]
  set net [$leaf_input getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || [llength $drivers] != 1 || [llength [$net getBTerms]]} continue
  set buffer [[lindex $drivers 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set parent [[$buffer findITerm A] getNet]
  move_clock_pin $leaf_input $parent
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival - $register_mean) < abs($start - $register_mean)} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr chained
    puts [format "cts: %s and the rest of %s clocked at %.1f ps, then %.1f ps on %s, mean %.1f ps" \
      [get_full_name $pin] [$leaf getName] $start $arrival [$parent getName] $register_mean]
  } else {
    move_clock_pin $leaf_input $net
  }
}
puts "cts: $chained buffers that drove a late leaf buffer alone taken out"

puts "cts: removed [remove_idle_clock_buffers] idle clock buffers"

estimate_parasitics -placement
set register_mean [mean_arrival $register_clocks]
foreach entry $macro_gates {
  lassign $entry gate macro
  puts [format "cts: macro %s clocked %.1f ps before the registers' mean of %.1f ps" [$macro getName] \
    [expr {$register_mean - [get_property [get_pins [$macro getName]/clk] arrival_max_rise]}] $register_mean]
}

# Time with the built tree and the budgets from its mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew > $::env(STAGE_OUTPUT).skew.rpt

# Repair setup, then hold with the macros' margin, at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $::env(STAGE_OUTPUT)
report_clock_skew >> $::env(STAGE_OUTPUT).skew.rpt

save_stage $::env(STAGE_OUTPUT)
