# Libraries, netlist and timing setup

source $::env(FLOW_DIR)/config.tcl
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}

# Liberty views of one corner
proc corner_libraries {corner} {
  set directory $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt {L R SL} {
    lappend files $directory/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend files $directory/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $directory/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
  }
  return $files
}

# Liberty of both corners, slow first so that it links the design
foreach corner {SS FF} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}
set macro_libraries [lmap macro {fakeram7_256x32 fakeram_256x128} { file join $platform lib NLDM $macro.lib }]
foreach file $macro_libraries {
  read_liberty $file
}

# Read the design, or the database of the stage before
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_TOP)
} else {
  read_db $::env(STAGE_INPUT)
}

# Define modes and corners
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [concat [corner_libraries SS] $macro_libraries]
  define_scene ${mode}_fast -mode $mode -liberty [concat [corner_libraries FF] $macro_libraries]
}

# Wire parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Cells kept out of the layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DHL* ICG*DC* *x24*}

# Repair hold with the delay cells, which the fractional sizes above bar everywhere else
# One delay cell gives the delay of two or three small buffers in the area of one and a half. Left free,
# they also served the other repairs and the clock tree as small buffers.
set hold_delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
proc repair_hold {margin} {
  global hold_delay_cells
  hold_repair_begin
  repair_timing -hold -hold_margin $margin
  hold_repair_end
}

# Free the delay cells and hold the port buffers and port nets for a hold repair, and undo it after
# Left free, the repair turned 82 of the port buffers into delay cells, whose rising and falling
# edges differ, and the timing models of the stream control inputs then missed flat timing by 6 ps.
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk pclk}} continue
    lappend found [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend found [get_cells [$inst getName]]
      }
    }
  }
  return $found
}
proc hold_repair_begin {} {
  global hold_delay_cells held_port_buffers
  set held_port_buffers [port_buffers]
  set_dont_touch $held_port_buffers
  unset_dont_use $hold_delay_cells
}
proc hold_repair_end {} {
  global hold_delay_cells held_port_buffers
  set_dont_use $hold_delay_cells
  unset_dont_touch $held_port_buffers
}

# Route signals and clocks on M2 to M7 once tracks exist
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# Supply connections of every cell
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# Join every cell's supplies and save the stage
proc save_stage {prefix} {
  global_connect
  write_db $prefix.odb
  write_def $prefix.def
}

# Read both modes' constraints
proc read_constraints {} {
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  set_mode func
}
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  read_constraints
}

# Repair hold at the macros' inputs with more in hand than the constraints ask, on extracted wires
# Sign-off's extraction read hold there up to 5.3 ps worse than the flow's, behind the long wire from a
# trunk net to each macro's gate, where other ends differed by under 2 ps.
proc add_macro_hold_allowance {} {
  global macro_hold_allowance
  set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {10 + $macro_hold_allowance}] $macro_clocks
  }
  set_mode func
}
