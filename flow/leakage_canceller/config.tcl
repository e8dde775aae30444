# Flow settings of leakage_canceller

# Floorplan
# The outline is sized once, from the cell area of the first synthesis of the RTL (39,148 cells), and then stays.
set core_utilization 0.62
set sizing_cell_area 5559.9
set kernel_gap 0.540
set kernel_channel 10.0
set kernel_lift 2.70
set bank_channel 4.0
set lane_gap 0.5
set macro_halo 1.0
set pin_channel_depth 3.0
set pin_channel_density 50

# Supply straps, which pin placement keeps clear of
array set grid {
  M5 {offset 0.300 pitch 5.400 width 0.120 spacing 0.072}
  M6 {offset 0.513 pitch 5.400 width 0.288 spacing 0.096}
  M7 {offset 5.400 pitch 10.800 width 0.544 spacing 0.256}
}

# Placement
set place_density 0.60
set port_strip_width 6.0
set port_strip_height 51.0
set setup_margin 0
set port_buffer BUFx4_ASAP7_75t_L

# Slew kept in hand by the repairs before routing, in percent of each limit
# Extracted wires came out a little slower than the estimates, and one pin ended 0.2 ps over its 320 ps limit.
set slew_margin 10
set scan_enable_fanout 48

# Clock tree
# The leaves aim at 45 ps of slew at the registers at SS, against the libraries' 37.5 ps, so that fewer
# leaf buffers switch with every edge. An aim of 60 ps took 0.28 mW more off the clock network, but left
# register groups up to 90 ps behind the mean, where no gate move reached them.
set cts_max_skew 40
set cts_max_slew 45
set macro_clock_gate ICGx4_ASAP7_75t_L
set macro_gate_sizes {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_skew_allowance 10

# Arrival after the registers' mean, on the tree builder's estimate, beyond which a register moves up the tree
set register_late_allowance 20.0
set gate_sizes_by_load {8 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 24 ICGx4_ASAP7_75t_L 40 ICGx5_ASAP7_75t_L}

# Clock slew at SS up to which a register gate drives its group without a buffer
# Sign-off's limit is 60 ps at TT. A gate sized by count alone reached 63 ps there (97 ps at SS).
set gate_collapse_slew 60
# The macros are clocked 12 ps before the registers' mean. At 25 ps, as until release 1.3, the skew with
# the macros reached 67 ps once the register tree's mean came earlier against its late end.
set macro_clock_advance 12
set spare_clock_gate ICGx1_ASAP7_75t_L

# Longest wire from a macro gate's pad to the gate
# The placement estimate drifts from the routed layout with that wire. Against the registers, a BUFx2 pad
# 102 um from its gate came 22 ps earlier on the routed layout than estimated, and pads up to 61 um away
# within 8 ps.
set pad_reach 60.0
set pad_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Arrival error that the gate and macro tuning leaves alone, on the tree builder's estimate
# A gate only takes a pad buffer where no tree level comes within the pad allowance. The 26 pads of a layout
# tuned to 2 ps took 0.21 mW of the clock network's 2.26 mW.
set gate_tolerance 2.0
set pad_allowance 14.0

# Hold margin of the repair after the tree, on the placement estimate
# The constraints already hold 10 ps of uncertainty. What the estimate misses is settled on extracted wires
# by the routed repair, and what it overstates is taken out again by the recovery stage.
set hold_margin 0

# Routing
set routing_adjustment 0.10

# Setup margin of the routed repair on extracted wires
# At 5 ps and at 10 ps sign-off read +12.5 ps and +12.4 ps at SS, on a macro address path whose
# input carries a delay cell for hold, against the +12.6 ps of release 1.0.
set routed_setup_margin 15

# Hold margin of the routed repair on extracted wires
# Sign-off extracts on its own and read hold up to 1.9 ps worse than the flow's extraction, so the
# repair keeps 5 ps to leave at least 3 ps at sign-off. The macro inputs get more (see setup.tcl).
set routed_hold_margin 5
set macro_hold_allowance 6

# Hold buffer recovery on the routed design
# A hold buffer is removed only where every scene keeps this much hold slack without it, 1 ps above the
# routed repair's margin, since the merged wire that replaces the buffer changes the delay a little.
set recovery_hold_margin 6

# Setup WNS that a scene may lose to the recovery before the stage stops
set recovery_setup_loss 2

# Power and static IR drop
set supply_volts 0.63
set chip_m8_pitch 19.2
set chip_m8_width 1.6
set ir_drop_limit_pct 2.0

# Settings of the level, and its core period
source $::env(FLOW_DIR)/levels/$::env(LEVEL).tcl
source $::env(LEVEL_SDC)
