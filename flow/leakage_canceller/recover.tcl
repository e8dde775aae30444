# Hold buffer recovery

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/report.tcl
set block [ord::get_db_block]
set started [clock seconds]

# Add the typical corner
# The timer takes a library only into a scene that exists. These come in under func_slow, whose own
# list keeps it on the slow corner, and the two typical scenes then name them.
foreach file [corner_libraries TT] {
  read_liberty -scene func_slow $file
}
foreach mode {func shift} {
  define_scene ${mode}_typical -mode $mode -liberty [concat [corner_libraries TT] $macro_libraries]
}
set scenes {func_slow func_typical func_fast shift_slow shift_typical shift_fast}

# Worst setup and hold slack of each scene
proc scene_slacks {scenes} {
  set slacks {}
  foreach scene $scenes {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}

# Time the routed design
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
add_macro_hold_allowance
set slacks_before [scene_slacks $scenes]

# Find the hold buffers
# The hold repairs name every buffer they insert holdN, and nothing else has such a name.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    error "recover: [$inst getName] is a $master, not a buffer or delay cell"
  }
  lappend hold_buffers [$inst getName]
}
if {![llength $hold_buffers]} {
  error "recover: no hold buffer found"
}
set found [llength $hold_buffers]

# Nearest hold buffers upstream of a net through logic, each marked 1 where logic lies between
# The walk stops at registers, latches, clock gates, macros and ports.
proc upstream_holds {net} {
  set name [$net getName]
  if {[info exists ::upstream_memo($name)]} {
    return $::upstream_memo($name)
  }
  set ::upstream_memo($name) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict set found [$inst getName] 0
    } elseif {![$master isBlock] && ![regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach buffer [dict keys [upstream_holds [$input getNet]]] {
          dict set found $buffer 1
        }
      }
    }
  }
  set ::upstream_memo($name) $found
  return $found
}

# Link each buffer to its driver and to the hold buffers above it
set chains 0
foreach name $hold_buffers {
  set net [[[$block findInst $name] findITerm A] getNet]
  set driver($name) ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver($name) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver($name) [$bterm getName]
    }
  }
  if {$driver($name) eq ""} {
    error "recover: the input of $name has no driver"
  }
  set above($name) [upstream_holds $net]
  set below($name) {}
  if {0 ni [dict values $above($name)]} {
    incr chains
  }
}
foreach name $hold_buffers {
  foreach buffer [dict keys $above($name)] {
    lappend below($buffer) $name
  }
}
puts "recover: $found hold buffers in $chains chains"

# Measure each buffer's hold slack at its output and its delay, in every scene, rise and fall
# The delay runs from the driver's output, so that the wire into the buffer counts as well.
set no_check 1e30
foreach name $hold_buffers {
  set output [get_pins $name/Y]
  set source [expr {[string first / $driver($name)] < 0 ? [get_ports $driver($name)] : [get_pins $driver($name)]}]
  set slack($name) {}
  set delay($name) {}
  foreach scene $scenes {
    set least [list $no_check $no_check]
    dict for {clock values} [early_values report_slack $scene $output] {
      set least [lmap old $least new $values { expr {$new eq "" ? $old : min($old, $new)} }]
    }
    set arrivals [early_values report_arrival $scene $output]
    set starts [early_values report_arrival $scene $source]
    set most {0 0}
    dict for {clock values} $arrivals {
      if {![dict exists $starts $clock]} continue
      set most [lmap old $most end $values start [dict get $starts $clock] {
        expr {$end eq "" || $start eq "" ? $old : max($old, $end - $start)}
      }]
    }
    lappend slack($name) {*}$least
    lappend delay($name) {*}$most
  }
}

# Walk the chains from their upstream ends, across logic too
# A buffer goes if the slack at its output, less its own delay and the most that was taken out on
# any path into it, stays at the margin in every scene and edge. A buffer is judged once all above
# it are. Across logic the edge may turn, so the larger of rise and fall is carried.
set removable {}
set ready {}
foreach name $hold_buffers {
  set waiting($name) [dict size $above($name)]
  if {!$waiting($name)} {
    lappend ready $name
  }
}
set judged 0
while {[llength $ready]} {
  set ready [lassign $ready name]
  incr judged
  set upstream [lrepeat [expr {2 * [llength $scenes]}] 0.0]
  dict for {buffer across} $above($name) {
    set carried $taken($buffer)
    if {$across} {
      set carried [concat {*}[lmap {rise fall} $carried { list [expr {max($rise, $fall)}] [expr {max($rise, $fall)}] }]]
    }
    set upstream [lmap old $upstream new $carried { expr {max($old, $new)} }]
  }
  set with_own [lmap cut $upstream own $delay($name) { expr {$cut + $own} }]
  set left [lmap value $slack($name) cut $with_own { expr {$value - $cut} }]
  if {[tcl::mathfunc::min {*}$left] >= $recovery_hold_margin} {
    lappend removable $name
    set taken($name) $with_own
    set verdict($name) removed
  } else {
    set taken($name) $upstream
    set verdict($name) kept
  }
  foreach buffer $below($name) {
    if {[incr waiting($buffer) -1] == 0} {
      lappend ready $buffer
    }
  }
}
if {$judged != $found} {
  error "recover: [expr {$found - $judged}] hold buffers lie on a loop and were not judged"
}
puts "recover: [llength $removable] of $found hold buffers can go at a margin of $recovery_hold_margin ps"

# List every buffer with its verdict, slacks and delays
set listing [open $::env(STAGE_OUTPUT).hold_buffers.tsv w]
puts $listing [join [concat buffer master driver verdict [concat {*}[lmap scene $scenes {
  list ${scene}_slack_rise ${scene}_slack_fall ${scene}_delay_rise ${scene}_delay_fall
}]]] \t]
foreach name $hold_buffers {
  set columns [list $name [[[$block findInst $name] getMaster] getName] $driver($name) $verdict($name)]
  foreach {slack_rise slack_fall} $slack($name) {delay_rise delay_fall} $delay($name) {
    lappend columns {*}[lmap value [list $slack_rise $slack_fall] { expr {$value >= $no_check ? "-" : [format %.2f $value]} }]
    lappend columns [format %.2f $delay_rise] [format %.2f $delay_fall]
  }
  puts $listing [join $columns \t]
}
close $listing

# Check the list before removing
# remove_buffers strips every buffer of the design, the clock tree too, when it is given no instance.
set merged {}
foreach name $removable {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^hold\d+$} $name] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    error "recover: $name is no hold buffer of the design"
  }
  foreach pin {A Y} {
    lappend merged [[[$inst findITerm $pin] getNet] getName]
  }
}

# Repair slew on the extracted wires with the test and scan controls free
# Under case analysis their fanout carries no transition, so the timer checks no slew there, while
# sign-off does: an inverter of test_mode driving 90 um of wire ended at 344 ps against 320 ps.
set cells_before_repair {}
foreach inst [$block getInsts] {
  dict set cells_before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
set_mode shift
unset_case_analysis [get_ports test_mode]
set_mode func
repair_design -slew_margin $slew_margin
read_constraints
add_macro_hold_allowance

# Remove the buffers, unless none can go
set removed 0
if {![llength $removable]} {
  puts "recover: no hold buffer can go, so none is removed"
} else {
  set in_design [llength [$block getInsts]]
  remove_buffers {*}$removable
  set removed [expr {$in_design - [llength [$block getInsts]]}]
  if {$removed != [llength $removable]} {
    error "recover: remove_buffers took $removed instances for [llength $removable] hold buffers"
  }
  foreach name $removable {
    if {[$block findInst $name] ne "NULL"} {
      error "recover: $name is still in the design"
    }
  }
}
detailed_placement

# Reroute the nets that the buffers joined and those of new, resized or moved cells
set touched [lsort -unique $merged]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before_repair $name] &&
      [dict get $cells_before_repair $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "recover: removed $removed hold buffers, rerouting $rerouted nets"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1

# Time again, and repair any hold miss that is left
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set slacks_removed [scene_slacks $scenes]
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
unset_dont_use $hold_delay_cells
repair_routed_design $routed_setup_margin $routed_hold_margin $platform/rcx_patterns.rules
set_dont_use $hold_delay_cells
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]] && [regexp {^hold\d+$} [$inst getName]]} {
    incr added
  }
}

# Time the result on a fresh extraction, and check the wiring and the router's rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set slacks_after [scene_slacks $scenes]
set faults [check_routed_wiring]
drt::check_drc -output_file $::env(STAGE_OUTPUT).drc.rpt
set report [open $::env(STAGE_OUTPUT).drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report

# Write the stage reports and the recovery figures
# A scene's line gives its WNS before the removal, after it and after the repair.
report_stage $::env(STAGE_OUTPUT) $scenes
set summary [open $::env(STAGE_OUTPUT).summary.rpt a]
puts $summary "recovery_buffers found $found removed $removed added $added"
puts $summary "recovery_settings hold_margin $recovery_hold_margin setup_loss $recovery_setup_loss rerouted_nets $rerouted"
foreach scene $scenes {
  lassign [dict get $slacks_before $scene] setup_before hold_before
  lassign [dict get $slacks_removed $scene] setup_removed hold_removed
  lassign [dict get $slacks_after $scene] setup_after hold_after
  puts $summary [format "recovery_%s setup_wns %.1f %.1f %.1f hold_wns %.1f %.1f %.1f" \
    $scene $setup_before $setup_removed $setup_after $hold_before $hold_removed $hold_after]
}
puts $summary "recovery_checks router_violations $markers wiring_faults $faults"
puts $summary "recovery_run_time_s [expr {[clock seconds] - $started}]"
close $summary

# Stop on a hold miss, a setup loss or any router violation
set failures [recovery_failures $slacks_before $slacks_after $recovery_setup_loss $markers $faults]
save_stage $::env(STAGE_OUTPUT)
if {[llength $failures]} {
  error "recover: [join $failures {; }]"
}
