# Place-and-route hooks

# Even out a built clock tree within a skew bound, leaving timing repair to later steps
proc balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew -no_timing
}

# Repair setup before detailed routing on the cells of failing paths alone
proc repair_failing_setup {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells
}

# Repair setup and hold on the routed design from extracted wires, and route the changes
# Hold repair pads only the ends under the hold margin. With recover set, the first round also gives
# setup slack beyond the margin and 1% of the period back for area and power.
proc repair_routed_design {setup_margin hold_margin rules {recover 0}} {
  set options [list -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $rules]]
  if {$recover} {
    lappend options -recover
  }
  repair_routed_timing {*}$options
}

# Check that every routed net is connected
proc check_routed_wiring {} {
  check_wiring
}

# Stream out the layout with the cells' own layouts
proc stream_layout {technology cells empty_pattern output} {
  write_gds -tech $technology -cells $cells -allow_empty $empty_pattern $output
}

# Time each gate input switching alone, as the flat timing of the models does
# The tool's own timer by default speeds up a gate whose inputs share one source and switch together
# (sta_joint_inputs). Flat timing has no such model, and the top that reads the views times them flat,
# so the views must leave it out: with it, three reconvergent stream controls read 5 to 6 ps apart at SS.
proc time_inputs_alone {} {
  set ::sta_joint_inputs 0
}
