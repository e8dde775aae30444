# Scan flops, chains and scan enable

set scan_chain_count 16
set scan_flop_pattern {^SDFHx[0-9]_ASAP7_75t_[LRS]+$}
set lockup_master DLLx1_ASAP7_75t_L
set scan_gate_master AND2x2_ASAP7_75t_L
set scan_buffer_master BUFx4_ASAP7_75t_L

# Net of a top-level port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Replace every plain flop by the scan flop of the same drive and pins
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan flops"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Instance that drives a net, seen through buffers and inverters
proc net_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return [list inst $driver]
  }
  return {}
}

# Tell whether a flop is the first stage of a synchronizer: its data comes straight from a reset port or another clock
proc synchronizer_first_stage {inst domains} {
  set source [net_source [[$inst findITerm D] getNet]]
  if {[llength $source] != 2} { return 0 }
  lassign $source kind object
  if {$kind eq "port"} {
    return [expr {$object in {rst_n presetn}}]
  }
  set name [$object getName]
  return [expr {[dict exists $domains $name] && [dict get $domains $name] ne [dict get $domains [$inst getName]]}]
}

# Order flops as a snake through bands of rows, from north to south
proc snake_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x [expr {-int($y / $band)}]]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap item $keyed { lindex $item 2 }]]
  set forward 1
  foreach row $rows {
    set members [lsearch -all -inline -index 2 -integer $keyed $row]
    set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members { lappend ordered [lindex $item 0] }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Stitch chains by location, the pclk flops first in one chain behind a lockup latch
proc stitch_scan_chains {} {
  global scan_chain_count scan_flop_pattern lockup_master scan_gate_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set scan_enable [port_net scan_en]

  set domains {}
  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    dict set domains [$inst getName] $root
    switch $root {
      clk  { lappend core_flops $inst }
      pclk { lappend apb_flops $inst }
      default { error "scan: [$inst getName] has no clock from clk or pclk" }
    }
  }
  set total [expr {[llength $core_flops] + [llength $apb_flops]}]

  # Cut the core flops into strips west to east, one a chain
  set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [$inst getLocation] 0] }]]
  set apb_x 0
  foreach inst $apb_flops { set apb_x [expr {$apb_x + [lindex [$inst getLocation] 0]}] }
  set apb_x [expr {[llength $apb_flops] ? $apb_x / [llength $apb_flops] : 0}]
  set apb_chain [expr {min($scan_chain_count - 1, int(double([lsearch -integer -sorted -bisect -index 1 $by_x $apb_x] + 1) / [llength $by_x] * $scan_chain_count))}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {($total * ($chain + 1)) / $scan_chain_count - ($total * $chain) / $scan_chain_count}]
    if {$chain == $apb_chain} { set length [expr {$length - [llength $apb_flops]}] }
    set strip [lmap item [lrange $by_x $start [expr {$start + $length - 1}]] { lindex $item 0 }]
    lappend chains [snake_order $strip [expr {10 * 0.27 * $units}]]
    set start [expr {$start + $length}]
  }

  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]

    # Gate scan in and out with scan enable, so that functional mode holds them still
    set gate [odb::dbInst_create $block [$db findMaster $scan_gate_master] "scan_in_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_in_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    set previous $gated

    # Lead the APB flops in through a latch that holds their data over the pclk high phase
    if {$chain == $apb_chain && [llength $apb_flops]} {
      foreach inst [snake_order $apb_flops [expr {10 * 0.27 * $units}]] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
      set latched [odb::dbNet_create $block "scan_lockup_out_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [port_net pclk]
      [$latch findITerm Q] connect $latched
      set previous $latched
    }

    # Keep a synchronizer's first stage off the chain's end
    if {[llength $flops] > 1 && [synchronizer_first_stage [lindex $flops end] $domains]} {
      set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Replace the tie on scan out by the gate
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set gate [odb::dbInst_create $block [$db findMaster $scan_gate_master] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    set length [expr {[llength $flops] + ($chain == $apb_chain ? [llength $apb_flops] : 0)}]
    puts "scan: chain $chain has $length flops"
  }
}

# Order flops leaf by leaf, the leaves as a snake through columns west to east
# Consecutive flops on one clock leaf see almost no skew, so their scan links need no hold padding.
proc leaf_order {flops columns die_width} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set column [expr {min($columns - 1, int($x * $columns / $die_width))}]
    lappend keyed [list $leaf $column [expr {$column % 2 ? $y : -$y}]]
  }
  # Sort by place in the column, then by column, which keeps that order
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  # Walk each leaf from the flop nearest the last one placed on the chain
  set ordered {}
  set last_x ""
  foreach item $keyed {
    set left [dict get $leaves [lindex $item 0]]
    if {$last_x eq ""} {
      lassign [[lindex $left 0] getLocation] last_x last_y
    }
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [[lindex $left $index] getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $inst
      lassign [$inst getLocation] last_x last_y
    }
  }
  return [list $ordered [dict size $leaves]]
}

# Remove buffers and inverters left driving nothing
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set loads [llength [$net getBTerms]]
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

# Stitch the chains again after the clock tree, in leaf order
# The gates, lockup latch and chain count stay as the placement stitched them. Spare flops stay off the
# chains with their scan inputs tied, until a metal change puts one to use.
proc restitch_scan_chains {} {
  global scan_chain_count scan_flop_pattern
  set block [ord::get_db_block]

  set domains {}
  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    dict set domains [$inst getName] $root
    switch $root {
      clk  { lappend core_flops $inst }
      pclk { lappend apb_flops $inst }
      default { error "scan: [$inst getName] has no clock from clk or pclk" }
    }
    [$inst findITerm SI] disconnect
  }
  set total [expr {[llength $core_flops] + [llength $apb_flops]}]

  # Find the chain of the lockup latch
  set apb_chain -1
  foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_([0-9]+)$} [$inst getName] -> chain]} {
      set apb_chain $chain
      set latch $inst
    }
  }
  if {[llength $apb_flops] && $apb_chain < 0} {
    error "scan: no lockup latch for the pclk flops"
  }
  set die_width [[$block getDieArea] dx]
  lassign [leaf_order $core_flops $scan_chain_count $die_width] core_order core_leaves
  lassign [leaf_order $apb_flops 1 $die_width] apb_order apb_leaves

  set start 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {($total * ($chain + 1)) / $scan_chain_count - ($total * $chain) / $scan_chain_count}]
    if {$chain == $apb_chain} { set length [expr {$length - [llength $apb_flops]}] }
    set flops [lrange $core_order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set previous [$block findNet "scan_in_gated_$chain"]
    if {$previous eq "NULL"} { error "scan: chain $chain has no scan in gate" }

    # Lead the APB flops in ahead of the latch
    if {$chain == $apb_chain} {
      foreach inst $apb_order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set latch_input [$latch findITerm D]
      $latch_input disconnect
      $latch_input connect $previous
      set previous [[$latch findITerm Q] getNet]
    }

    # Keep a synchronizer's first stage off the chain's end
    for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
      if {![synchronizer_first_stage [lindex $flops $index] $domains]} break
    }
    if {$index < [llength $flops] - 1} {
      set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_gate [$block findInst "scan_out_gate_$chain"]
    if {$out_gate eq "NULL"} { error "scan: chain $chain has no scan out gate" }
    set gate_input [$out_gate findITerm A]
    $gate_input disconnect
    $gate_input connect $previous
  }
  if {$start != [llength $core_flops]} {
    error "scan: $start of [llength $core_flops] core flops restitched"
  }
  puts "scan: restitched $total flops over $core_leaves core and $apb_leaves pclk clock leaves"
  puts "scan: removed [remove_idle_buffers] idle buffers"
}

# Build a buffer tree on scan enable by splitting its loads by place
proc split_by_place {iterms limit} {
  if {[llength $iterms] <= $limit} { return [list $iterms] }
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [[$iterm getInst] getLocation] [expr {$wide ? 0 : 1}]] }]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap item [lrange $keyed 0 [expr {$half - 1}]] { lindex $item 0 }]
  set high [lmap item [lrange $keyed $half end] { lindex $item 0 }]
  return [concat [split_by_place $low $limit] [split_by_place $high $limit]]
}

proc buffer_scan_enable {fanout} {
  global scan_buffer_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_buffer_master]
  set net [port_net scan_en]
  set level 0
  while {[llength [$net getITerms]] > $fanout} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set index 0
    foreach group [split_by_place $loads $fanout] {
      set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
      set branch [odb::dbNet_create $block scan_enable_${level}_$index]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "scan: scan enable level $level has $index buffers"
    incr level
  }
}

# Run the swap as a stage of its own
if {![info exists scan_procs_only]} {
  source $::env(FLOW_DIR)/setup.tcl
  swap_scan_flops
  save_stage $::env(STAGE_OUTPUT)
}
