# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DEF)
set stage $::env(CHECK_STAGE)
set flow_dir $::env(FLOW_DIR)
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL: $text"
}

# Read the kit and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $layout
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::units}] }
puts "floorplan check: $layout at stage $stage"

# Flow settings
source $flow_dir/config.tcl
if {abs($core_utilization - 0.62) > 1e-6} {
  fault "starting utilization is set to $core_utilization, not 0.62"
}
set setup_text [read [open $flow_dir/setup.tcl]]
if {![regexp {set_routing_layers -signal M2-M7 -clock M2-M7} $setup_text]} {
  fault "the flow does not route signals and clocks on M2 to M7"
}

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "floorplan check: die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect - 2.5) > 0.0125} {
  fault [format "die aspect %.3f is not 2.5:1 east-west" $aspect]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization of cells, taps and macros over the core
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "floorplan check: utilization %.1f%% of %.1f um2" $utilization $core_area]
set outline_sized_here [expr {$::env(OUTLINE_SIZED_HERE) eq "1"}]
if {$stage eq "floorplan" && $outline_sized_here && abs($utilization - 62.0) > 1.5} {
  fault [format "starting utilization %.1f%% is not 62%%" $utilization]
}
if {$stage eq "floorplan" && !$outline_sized_here} {
  puts "floorplan check: the outline is sized at another level, so the starting utilization is not held to 62%"
}
if {$stage ne "floorplan" && $utilization > 75.0} {
  fault [format "placed utilization %.1f%% is over 75%%" $utilization]
}

# Macros inside the core, on the grid, flush to an edge or above the kernel channel, staggered and facing the centre
if {[llength $macros] != 18} {
  fault "[llength $macros] macros, not 18"
}
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set buffer_spans {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  if {$x % 1 != 0 || $y % 1 != 0} {
    fault "$name is off the manufacturing grid"
  }
  set track [expr {0.048 * $units}]
  if {[string match *u_kernel_* $name]} {
    if {abs([$box yMin] - [$core yMin] - round($kernel_lift * $units)) >= $track} {
      fault "$name does not stand $kernel_lift um above the south core edge"
    }
  } elseif {abs([$box yMin] - [$core yMin]) >= $track && abs([$box yMax] - [$core yMax]) >= $track} {
    fault "$name is not flush to the north or south core edge"
  }

  # Find the side of its signal pins and of its read data
  set pins_x 0.0
  set pins 0
  set read_y 0.0
  set reads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found px py
    if {!$found} continue
    set pins_x [expr {$pins_x + $px}]
    incr pins
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      set read_y [expr {$read_y + $py}]
      incr reads
    }
  }
  set pins_x [expr {$pins_x / $pins}]
  set read_y [expr {$read_y / $reads}]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set macro_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pins_east [expr {$pins_x > $macro_x}]

  if {[regexp {u_kernel_(\d)} $name -> index]} {
    set wanted [expr {$index == 0 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      fault "$name is [$inst getOrient], not $wanted"
    }
    if {$index == 0 && ([$box xMax] != round($centre) && abs([$box xMax] - $centre) > $units)} {
      fault "$name does not end at the centre"
    }
    continue
  }
  if {($macro_x < $centre) != $pins_east} {
    fault "$name faces its pins away from the centre"
  }
  if {($macro_y > $middle) != ($read_y < $macro_y)} {
    fault "$name faces its read data away from the middle"
  }
  if {[regexp {u_buffer_\d_(\d)} $name -> bank]} {
    set north [expr {abs([$box yMax] - [$core yMax]) < $track}]
    if {$north != ($bank % 2 == 0)} {
      fault "$name of lane $bank is on the wrong edge"
    }
    if {($macro_x < $centre) != ($bank < 4)} {
      fault "$name of lane $bank is on the wrong side of the centre"
    }
  }
  lappend buffer_spans [list $name [$box xMin] [$box xMax]]
}
foreach first $buffer_spans {
  foreach second $buffer_spans {
    lassign $first name_a low_a high_a
    lassign $second name_b low_b high_b
    if {$name_a < $name_b && $low_a < $high_b && $low_b < $high_a} {
      fault "$name_a and $name_b share a column"
    }
  }
}

# Keep-outs round the macros
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    set halo [expr {round($macro_halo * $units)}]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      if {[incr intruders] <= 5} {
        fault "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
puts "floorplan check: $intruders cells in macro keep-outs"

# Pin sides and layers
set north_names {clk rst_n pclk presetn psel penable pwrite pready pslverr scan_en test_mode}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fault "$name is not placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[regexp {^(s_prach|s_pusch)_} $name]} {
    set edge west
    set layers {M4 M6}
  } elseif {[regexp {^m_clean_} $name]} {
    set edge east
    set layers {M4 M6}
  } elseif {[regexp {^(paddr|pwdata|prdata|scan_in|scan_out)} $name] || $name in $north_names} {
    set edge north
    set layers {M5 M7}
  } else {
    fault "$name belongs to no interface"
    continue
  }
  switch $edge {
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
  }
  if {!$on_edge} {
    fault "$name is not on the $edge edge"
  }
  if {$layer ni $layers} {
    fault "$name is on $layer, not on [join $layers { or }]"
  }
  if {$name eq "clk" && abs($x - ([$die xMin] + [$die xMax]) / 2.0) > $units} {
    fault "clk is not at the north centre"
  }
}

# Signal wires stay on M7 and below
set channel [open $layout]
set text [read $channel]
close $channel
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start >= 0 && $nets_end > $nets_start} {
  set high [regexp -all -- {(ROUTED|NEW) (M8|M9|Pad) } [string range $text $nets_start $nets_end]]
  if {$high} {
    fault "$high signal wire pieces lie above M7"
  }
} else {
  fault "$layout has no NETS section"
}

# Port that a net drives, seen through buffers and inverters
proc output_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Follow a scan path from a net through buffers to the next scan element
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match AND2* $master] && [string match scan_out* [output_port [[$inst findITerm Y] getNet]]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Clock port behind a clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

# Source of a data pin through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return {} }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return [list inst $driver] }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set scan_flops [lmap inst $cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
puts "floorplan check: [llength $scan_flops] scan flops, $stitched with scan in connected"
set plain [lmap inst $cells { expr {[regexp {^DFF} [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {$stage ne "floorplan" && [llength $plain]} {
  fault "[llength $plain] flops have no scan, such as [[lindex $plain 0] getName]"
}

# Trace the 16 chains
if {$stage ne "floorplan"} {
  set on_chain {}
  set lengths {}
  set lockups 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      fault "scan_in\[$chain\] drives nothing"
      continue
    }
    set gate ""
    set queue [list $net]
    for {set hops 0} {$gate eq "" && [llength $queue] && $hops < 16} {incr hops} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match AND2* $master]} {
          set gate [$iterm getInst]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {$gate eq ""} {
      fault "scan_in\[$chain\] reaches no scan enable gate"
      continue
    }
    set net [[$gate findITerm Y] getNet]
    set length 0
    set domains {}
    set last ""
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set after [expr {$last eq "" ? "its scan in" : [$last getName]}]
        fault "chain $chain splits or stops after $length flops, at $after ([llength $loads] next elements)"
        break
      }
      set iterm [lindex $loads 0]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match AND2* $master]} {
        set out [output_port [[$inst findITerm Y] getNet]]
        if {$out ne "scan_out\[$chain\]"} {
          fault "chain $chain ends on $out"
        }
        set ended 1
        break
      }
      if {[string match DLL* $master]} {
        incr lockups
        lappend domains lockup
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[dict exists $on_chain [$inst getName]]} {
        fault "[$inst getName] is on two chains"
        break
      }
      dict set on_chain [$inst getName] $chain
      lappend domains [clock_root [$inst findITerm CLK]]
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} continue
    lappend lengths $length

    # The pclk flops come first, behind one lockup latch
    set pattern [join [lsort -unique $domains] ,]
    if {"lockup" in $domains} {
      set at [lsearch $domains lockup]
      if {[lsort -unique [lrange $domains 0 [expr {$at - 1}]]] ne "pclk" || [lsort -unique [lrange $domains [expr {$at + 1}] end]] ne "clk"} {
        fault "chain $chain does not hold its pclk flops ahead of the lockup latch"
      }
    } elseif {[lsort -unique $domains] ne "clk"} {
      fault "chain $chain mixes clocks without a lockup latch"
    }

    # No chain ends on a synchronizer's first stage
    set source [data_source [$last findITerm D]]
    if {[llength $source] == 2} {
      lassign $source kind object
      set first_stage [expr {$kind eq "port" ? [string match *reset* $object] || $object in {rst_n presetn} : 0}]
      if {$kind eq "inst" && [regexp {^SDFH} [[$object getMaster] getName]]} {
        set first_stage [expr {[clock_root [$object findITerm CLK]] ne [clock_root [$last findITerm CLK]]}]
      }
      if {$first_stage} {
        fault "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
  }
  puts "floorplan check: chain lengths $lengths, $lockups lockup latches"
  if {[llength $lengths] == 16} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > 0.05 * $longest} {
      fault "chains range from $shortest to $longest flops, over 5% apart"
    }
  } else {
    fault "[llength $lengths] chains traced, not 16"
  }
  if {$lockups != 1} {
    fault "$lockups lockup latches, not 1"
  }
  # Spare flops stay off the chains while their scan in and scan enable are tied low
  set parked 0
  foreach inst $scan_flops {
    if {[dict exists $on_chain [$inst getName]] || ![string match spare_* [$inst getName]]} continue
    set tied 1
    foreach pin {SE SI} {
      set source [data_source [$inst findITerm $pin]]
      if {[llength $source] != 2 || [lindex $source 0] ne "inst" || ![string match TIELO* [[[lindex $source 1] getMaster] getName]]} {
        set tied 0
      }
    }
    if {$tied} {
      incr parked
    } else {
      fault "spare flop [$inst getName] is on no chain, but its scan in or scan enable is not tied low"
    }
  }
  puts "floorplan check: $parked spare flops parked off the chains"
  if {[dict size $on_chain] + $parked != [llength $scan_flops]} {
    fault "[expr {[llength $scan_flops] - [dict size $on_chain] - $parked}] scan flops are on no chain"
  }
}

if {[llength $faults]} {
  puts "floorplan check: FAIL, [llength $faults] faults"
  exit 1
}
puts "floorplan check: PASS"
