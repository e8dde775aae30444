# Stage reports

proc report_stage {prefix {scenes {func_slow func_fast shift_slow shift_fast}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Count cells by threshold voltage
  set counts {L 0 R 0 SL 0}
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }

  set summary [open $prefix.summary.rpt w]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cell_area_um2 %.1f" $area]
  dict for {vt count} $counts {
    puts $summary [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  foreach scene $scenes {
    puts $summary [format "%s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $summary

  # Worst paths of each clock at the slow corner
  report_checks -path_delay max -scenes func_slow -group_path_count 20 -format end > $prefix.setup_ends.rpt
  report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew cap fanout} > $prefix.setup_paths.rpt
  report_checks -path_delay min -scenes func_fast -group_path_count 20 -format end > $prefix.hold_ends.rpt
  report_wns > $prefix.wns.rpt
  report_tns >> $prefix.wns.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
}

# Early rise and fall values at a pin in one scene, by clock edge, from report_slack or report_arrival
# An edge that no early check reaches reads ---, and is left empty.
proc early_values {command scene pin} {
  with_output_to_variable text { $command -scene $scene -digits 3 $pin }
  set values {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\([^)]*\))?\s*r (-?\d+\.\d+|---):\S+ f (-?\d+\.\d+|---):\S+\s*$} $line -> clock rise fall]} {
      error "early_values: cannot read '$line' from $command of [get_full_name $pin] in $scene"
    }
    dict set values $clock [lmap value [list $rise $fall] { expr {$value eq "---" ? "" : $value} }]
  }
  return $values
}

# Failures of a recovery: a hold miss, a setup loss beyond the allowance, router violations or wiring faults
# Both slack dictionaries map each scene to its setup and hold WNS. A scene that keeps 50 ps of setup
# slack may lose more, since setup binds only at the slow corner.
proc recovery_failures {before after allowance markers faults} {
  set failures {}
  dict for {scene slacks} $after {
    lassign [dict get $before $scene] setup_before
    lassign $slacks setup_after hold_after
    if {$hold_after < 0} {
      lappend failures [format "%s hold WNS %.1f ps" $scene $hold_after]
    }
    if {$setup_after < $setup_before - $allowance && $setup_after < 50.0} {
      lappend failures [format "%s setup WNS %.1f ps from %.1f ps" $scene $setup_after $setup_before]
    }
  }
  if {$markers || $faults} {
    lappend failures "$markers router violations and $faults wiring faults"
  }
  return $failures
}
