# Spare cells for metal-only changes

# Units that get spare groups: name, groups, instance prefixes
# The lanes come first, since they are the largest and each takes two groups.
set spare_units {
  lane0 2 {g_lane[0].}
  lane1 2 {g_lane[1].}
  lane2 2 {g_lane[2].}
  lane3 2 {g_lane[3].}
  lane4 2 {g_lane[4].}
  lane5 2 {g_lane[5].}
  lane6 2 {g_lane[6].}
  lane7 2 {g_lane[7].}
  adder 1 {u_adder_tree.}
  subtract 1 {u_align_subtract.}
  output 1 {u_output_buffer.}
  occasion 1 {u_occasion_control.}
  control 1 {u_control_registers. u_apb_bridge.}
  remodulator 1 {u_pusch_remodulator.}
  prach 1 {u_prach_input.}
}

# Cells of one group: kind, master, count, and the level on every input but a flop's clock
# Each gate's inputs sit at the level of its lowest leakage in the Liberty (NAND2x2 756 pW with both low
# against 1951 pW with both high). The flops keep scan in and scan enable low, off the chains.
set spare_mix {
  flop SDFHx1_ASAP7_75t_L 3 low
  nand2 NAND2x2_ASAP7_75t_L 6 low
  nor2 NOR2x2_ASAP7_75t_L 4 high
  inv INVx2_ASAP7_75t_L 5 high
  inv INVx4_ASAP7_75t_L 1 high
  buf BUFx4_ASAP7_75t_L 2 low
  aoi22 AOI22x1_ASAP7_75t_L 2 high
  aoi21 AOI21x1_ASAP7_75t_L 1 high
  oai22 OAI22x1_ASAP7_75t_L 2 high
  oai21 OAI21x1_ASAP7_75t_L 1 low
  xor2 XOR2x2_ASAP7_75t_L 3 low
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# Each group's flops sit behind one clock gate of the group (spare_clock_gate), whose enable and
# test enable the group's low tie holds off. A metal-only change that uses a flop opens the gate by
# moving its enable to the high tie. The gate is a leaf of the clk tree, and its flops hang on its output.

# Distance within which a group already serves a unit's cells, and the width of a group's block
set spare_reach 30.0
set spare_block_width 4.5
set spare_keepout 1.5

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Collect the placed cells of every unit by name
set unit_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set name [string map {\\ ""} [$inst getName]]
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  foreach {unit groups prefixes} $spare_units {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        dict lappend unit_points $unit [list $x $y]
      }
    }
  }
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Cluster points around a number of centres, each the median of its cluster
proc cluster_centres {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $members $index]
      if {![llength $group]} {
        lappend moved [lindex $centres $index]
        continue
      }
      lappend moved [list [median [lmap point $group { lindex $point 0 }]] [median [lmap point $group { lindex $point 1 }]]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $centres
}

# Move a group's block off the macros and out of the port register strips
proc free_spot {x y width height} {
  global block core spare_keepout units
  set keepout [expr {round($spare_keepout * $units)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}] vertical]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] - $keepout}] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax] horizontal]
    }
  }
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  for {set round 0} {$round < 8} {incr round} {
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
    set clear 1
    foreach box $boxes {
      lassign $box lx ly ux uy direction
      if {$x + $width <= $lx || $x >= $ux || $y + $height <= $ly || $y >= $uy} continue
      set clear 0
      if {$direction eq "vertical"} {
        set y [expr {$y + $height / 2 < $middle_y ? $uy : $ly - $height}]
      } else {
        set x [expr {$x + $width / 2 < $middle_x ? $ux : $lx - $width}]
      }
    }
    if {$clear} break
  }
  return [list $x $y]
}

# Place the groups unit by unit, each on the cells that no earlier group reaches
set reach [expr {$spare_reach * $units}]
set groups {}
foreach {unit count prefixes} $spare_units {
  if {![dict exists $unit_points $unit]} {
    error "spares: no placed cell of $unit ($prefixes)"
  }
  set points [dict get $unit_points $unit]
  set far {}
  foreach point $points {
    lassign $point x y
    set served 0
    foreach group $groups {
      lassign $group name gx gy
      if {hypot($x - $gx, $y - $gy) <= $reach} {
        set served 1
        break
      }
    }
    if {!$served} { lappend far $point }
  }
  set source [expr {[llength $far] >= 0.1 * [llength $points] ? $far : $points}]
  set index 0
  foreach centre [cluster_centres $source $count] {
    lappend groups [list spare_${unit}_$index {*}$centre]
    incr index
  }
}

# Make one tie net of a group
proc tie_net {group master pin} {
  global block db
  set kind [expr {$pin eq "H" ? "high" : "low"}]
  set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_tie$kind]
  set net [odb::dbNet_create $block ${group}_$kind]
  [$inst findITerm $pin] connect $net
  return [list $inst $net]
}

# Create each group's cells, tie their inputs and pack them in rows around the centre
set clock_net [[$block findBTerm clk] getNet]
set gates 0
set width [expr {round($spare_block_width * $units)}]
set created 0
set area 0.0
foreach group $groups {
  lassign $group name cx cy
  lassign [tie_net $name $spare_tie_low L] low_tie low_net
  lassign [tie_net $name $spare_tie_high H] high_tie high_net
  set cells [list $low_tie $high_tie]
  set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate] ${name}_clockgate]
  set gated_net [odb::dbNet_create $block ${name}_clock]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $low_net
  [$gate findITerm SE] connect $low_net
  [$gate findITerm GCLK] connect $gated_net
  $gated_net setSigType CLOCK
  lappend cells $gate
  incr gates
  set numbers {}
  foreach {kind master count drive} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
      dict set numbers $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $gated_net
        } else {
          $iterm connect [expr {$drive eq "high" ? $high_net : $low_net}]
        }
      }
      lappend cells $inst
    }
  }

  # Stack the cells in rows of the block width
  set rows 1
  set used 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$used + $cell_width > $width} {
      incr rows
      set used 0
    }
    set used [expr {$used + $cell_width}]
  }
  lassign [free_spot [expr {$cx - $width / 2}] [expr {$cy - $rows * $row_height / 2}] $width [expr {$rows * $row_height}]] left bottom
  set x $left
  set y $bottom
  foreach inst $cells {
    set master [$inst getMaster]
    if {$x + [$master getWidth] > $left + $width} {
      set x $left
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr created
  }

  # Keep the resizer off the gates and ties, but leave the flops and the clock gate to the tree builder
  set_dont_touch [get_cells [lmap inst $cells { expr {[string match SDF* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]] ? [continue] : [$inst getName]} }]]
  set_dont_touch [get_nets [list [$low_net getName] [$high_net getName]]]
  puts [format "spares: %s at (%.1f, %.1f) um" $name [expr {double($left + $width / 2) / $units}] [expr {double($bottom) / $units}]]
}
puts [format "spares: %d cells in %d groups, %.1f um2, with %d clock gates held off" $created [llength $groups] $area $gates]
