# Static IR drop with the chip's feeds

# Write the feed points where the chip's M8 straps cross the block's M7 straps of one net
# The chip is taken to run M8 straps of VDD and VSS in turn, each net at chip_m8_pitch.
proc write_feed_points {net_name offset file} {
  global chip_m8_pitch chip_m8_width
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set volts [expr {$net_name eq "VDD" ? $::supply_volts : 0.0}]
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
  }
  set points 0
  set channel [open $file w]
  foreach x [lsort -real -unique $columns] {
    for {set y $offset} {$y < [$die yMax] / double($units)} {set y [expr {$y + $chip_m8_pitch}]} {
      puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $chip_m8_width $volts]
      incr points
    }
  }
  close $channel
  puts [format "ir: %s fed at %d points on %d M7 straps" $net_name $points [llength [lsort -unique $columns]]]
}

# Charge each macro its free-running clock energy and the stated macro power
proc set_macro_power {} {
  global macro_extra_mw macro_clock_mw
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_extra_mw $master]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {([dict get $macro_extra_mw $master] + $macro_clock_mw) * 1e-3}]
  }
}

# Worst drop of a net from the voltages at its cells' pins, as a share of the supply
proc worst_drop {net file} {
  set channel [open $file]
  gets $channel
  set worst 0.0
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] 5]
    set drop [expr {$net eq "VDD" ? $::supply_volts - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  return [expr {100.0 * $worst / $::supply_volts}]
}

proc report_ir_drop {prefix} {
  global ir_drop_limit_pct
  set_power_activity -global -activity 0.1
  set_macro_power
  report_power -scene func_slow > $prefix.power.rpt
  set summary [open $prefix.ir.rpt w]
  set over {}
  foreach {net offset} [list VDD [expr {$::chip_m8_pitch / 4.0}] VSS [expr {3.0 * $::chip_m8_pitch / 4.0}]] {
    write_feed_points $net $offset $prefix.$net.feeds.csv
    analyze_power_grid -net $net -corner func_slow -vsrc $prefix.$net.feeds.csv -voltage_file $prefix.$net.voltage.csv
    set drop [worst_drop $net $prefix.$net.voltage.csv]
    puts $summary [format "%s drop_pct %.2f" $net $drop]
    puts [format "ir: %s drops %.2f%% at worst" $net $drop]
    if {$drop > $ir_drop_limit_pct} { lappend over $net }
  }
  close $summary
  if {[llength $over]} {
    error "ir: [join $over { and }] drop over $ir_drop_limit_pct%"
  }
}
