# Recovery figures self-test

source [file join [lindex $argv 0] report.tcl]
set passed 0
set failed 0

# Compare a result with what is expected
proc expect {label got want} {
  if {$got eq $want} {
    puts "recovery figures: $label as expected"
    incr ::passed
  } else {
    puts "recovery figures: $label NOT as expected, '$got' where '$want' was expected"
    incr ::failed
  }
}

# Judge clean and spoiled figures
set before {func_slow {6.3 29.2} func_fast {158.2 10.2}}
expect clean [recovery_failures $before {func_slow {5.8 13.8} func_fast {158.2 3.3}} 2 0 0] {}
expect hold_miss [llength [recovery_failures $before {func_slow {5.8 13.8} func_fast {158.2 -0.1}} 2 0 0]] 1
expect setup_loss [llength [recovery_failures $before {func_slow {4.2 13.8} func_fast {158.2 3.3}} 2 0 0]] 1
expect setup_within [llength [recovery_failures $before {func_slow {4.4 13.8} func_fast {158.2 3.3}} 2 0 0]] 0
expect setup_loss_ample [llength [recovery_failures $before {func_slow {5.8 13.8} func_fast {150.0 3.3}} 2 0 0]] 0
expect setup_loss_below_floor [llength [recovery_failures {func_slow {55.0 13.8}} {func_slow {49.0 13.8}} 2 0 0]] 1
expect router_violation [llength [recovery_failures $before {func_slow {5.8 13.8} func_fast {158.2 3.3}} 2 1 0]] 1
expect wiring_fault [llength [recovery_failures $before {func_slow {5.8 13.8} func_fast {158.2 3.3}} 2 0 1]] 1

# Read the timer's lines, and refuse a spoiled one
proc with_output_to_variable {name script} {
  upvar 1 $name text
  set text $::report
}
proc get_full_name {pin} {
  return $pin
}
set report "(clk ^) r 30.520:485.420 f 32.620:483.030\n(pclk ^) r ---:228.668 f ---:222.186\n\n"
expect read_lines [early_values report_slack func_fast hold1/Y] {{(clk ^)} {30.52 32.62} {(pclk ^)} {{} {}}}
set report " r -4.100:12.000 f 3.000:9.000\n"
expect read_unclocked [early_values report_arrival func_fast hold1/Y] {{} {-4.1 3.0}}
set report "(clk ^) r 30:485 f 32:483\n"
expect spoiled_line [catch {early_values report_slack func_fast hold1/Y}] 1

puts "recovery figures: $passed passed, $failed failed"
puts "recovery figures: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed > 0}]
