# Floorplan, macros and pins

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 2.5:1 die for the starting utilization
puts [format "floorplan: netlist cells %.1f um2, outline sized for %.1f um2" $cell_area $sizing_cell_area]
set cell_area $sizing_cell_area
set aspect 2.5
set margin 1.08
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set die_height [expr {(2.0 * $margin * ($aspect + 1.0) + sqrt(pow(2.0 * $margin * ($aspect + 1.0), 2) - 4.0 * $aspect * (4.0 * $margin * $margin - $core_target))) / (2.0 * $aspect)}]
set core_rows [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {round($aspect * $die_height * 500.0) / 500.0}]
set core_sites [expr {int(($die_width - 2.0 * $margin) / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set core_left [expr {round(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
set core_right [expr {$core_left + $core_width}]
set core_bottom $margin
set core_top [expr {$core_bottom + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Snap a coordinate to the placement grid
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Move a macro inward until its M4 pins lie on M4 tracks
# The router reaches no pin that sits between tracks.
proc on_pin_tracks {inst y orientation inward} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {double([$master getHeight]) / $units}]
  set box [[lindex [[$master findMTerm "rd_out\[0\]"] getMPins] 0] getBBox]
  set offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set pin [expr {$orientation in {MX R180} ? $y + $height - $offset : $y + $offset}]
  set shift [expr {fmod($pin - 0.012 + 1000 * 0.048, 0.048)}]
  if {$shift < 1e-6 || $shift > 0.048 - 1e-6} { return $y }
  return [expr {$inward > 0 ? $y + 0.048 - $shift : $y - $shift}]
}

# Kernel macros back to back at the centre, a routing channel above the south edge
# A gap of a few sites between them keeps their obstructions apart for the router. Their obstructions
# cover M1 to M4 over 84 um of the core's height, so wires from one half to the other cross them on M6
# alone, and they crowd at the foot of the pair; the channel gives those wires M2 and M4.
set centre [snap [expr {($core_left + $core_right) / 2.0}] $site_width]
set kernel_width 16.720
set buffer_width 8.360
set buffer_height 42.000
foreach inst [get_cells -filter "ref_name == fakeram_256x128" *] {
  set name [get_full_name $inst]
  regexp {u_kernel_(\d)} $name -> index
  set orientation [expr {$index == 0 ? "R0" : "MY"}]
  set y [on_pin_tracks [odb::dbBlock_findInst $block $name] [expr {$core_bottom + $kernel_lift}] $orientation 1]
  set x [expr {$index == 0 ? $centre - $kernel_gap / 2.0 - $kernel_width : $centre + $kernel_gap / 2.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Buffer macros by lane, outward from the kernels
# The channel facing the kernel pins takes both kernel and bank pins with their hold buffers.
set buffers {}
foreach inst [get_cells -filter "ref_name == fakeram7_256x32" *] {
  set name [get_full_name $inst]
  regexp {u_buffer_(\d)_(\d)} $name -> set bank
  lappend buffers [list $bank $set $name]
}
set west_edge [expr {$centre - $kernel_gap / 2.0 - $kernel_width - $kernel_channel}]
set east_edge [expr {$centre + $kernel_gap / 2.0 + $kernel_width + $kernel_channel}]
set last_lane -1
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $buffers]] {
  lassign $entry bank set name
  set west [expr {$bank < 4}]
  set north [expr {$bank % 2 == 0}]
  set side [expr {$west ? "west" : "east"}]
  set step [expr {($bank == 0 || $bank == 4) && $set == 0 ? 0.0 : ($set == 0 ? $lane_gap : $bank_channel)}]

  # Face the pins to the centre and the read data to the middle
  if {$west} {
    set west_edge [expr {$west_edge - $step}]
    set x [snap [expr {$west_edge - $buffer_width}] $site_width]
    set west_edge $x
    set orientation [expr {$north ? "MY" : "R180"}]
  } else {
    set east_edge [expr {$east_edge + $step}]
    set x [snap $east_edge $site_width]
    set east_edge [expr {$x + $buffer_width}]
    set orientation [expr {$north ? "R0" : "MX"}]
  }
  set y [expr {$north ? $core_top - $buffer_height : $core_bottom}]
  set y [on_pin_tracks [odb::dbBlock_findInst $block $name] $y $orientation [expr {$north ? -1 : 1}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
puts [format "floorplan: west macros start at %.3f um, east macros end at %.3f um" $west_edge $east_edge]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Take the rows out of the channel under the kernels, which carries wires only
set kernels [lmap inst [get_cells -filter "ref_name == fakeram_256x128" *] { odb::dbBlock_findInst $block [get_full_name $inst] }]
set channel_left [expr {[tcl::mathfunc::min {*}[lmap inst $kernels { [$inst getBBox] xMin }]] - round($macro_halo * $units)}]
set channel_right [expr {[tcl::mathfunc::max {*}[lmap inst $kernels { [$inst getBBox] xMax }]] + round($macro_halo * $units)}]
set channel_top [tcl::mathfunc::min {*}[lmap inst $kernels { [$inst getBBox] yMin }]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_top || [$box xMax] <= $channel_left || [$box xMin] >= $channel_right} continue
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set row_right [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($channel_left - $row_x) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$row_x + (($channel_right - $row_x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($row_right - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $pitch
  }
}

# Cut rows around macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep a placement halo round every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set lx [expr {max($core_left, double([$box xMin]) / $units - $macro_halo)}]
    set ly [expr {max($core_bottom, double([$box yMin]) / $units - $macro_halo)}]
    set ux [expr {min($core_right, double([$box xMax]) / $units + $macro_halo)}]
    set uy [expr {min($core_top, double([$box yMax]) / $units + $macro_halo)}]
    create_blockage -region [list $lx $ly $ux $uy]
  }
}

source $::env(FLOW_DIR)/pins.tcl

save_stage $::env(STAGE_OUTPUT)
