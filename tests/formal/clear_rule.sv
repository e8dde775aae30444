// Clearing-write rule of ERROR

  // Track the first cycle
  reg formal_started = 1'b0;
  always @(posedge clk)
    formal_started <= 1'b1;

  // Events, clearing writes and the three bits
  wire [2:0] formal_events = {set_unread, pusch_late, bin_range_error};
  wire [2:0] formal_clears = {3{execute & access_write & (access_address == ADDRESS_ERROR)}} & access_data[2:0];
  wire [2:0] formal_bits = {error_set_unread, error_pusch_late, error_bin_range};
  wire formal_error_read = execute & ~access_write & (access_address == ADDRESS_ERROR);

  // An event sets its bit, also in the cycle of a clearing write, a clearing write alone
  // clears it, the bit holds otherwise, and a core reset clears it
  // BIN_RANGE
  always @(posedge clk) begin
    if (formal_started && !$past(core_reset)) begin
      if ($past(formal_events[0]))
        clear_rule_event_0: assert (formal_bits[0]);
      if ($past(!formal_events[0] && formal_clears[0]))
        clear_rule_clear_0: assert (!formal_bits[0]);
      if ($past(!formal_events[0] && !formal_clears[0]))
        clear_rule_hold_0: assert (formal_bits[0] == $past(formal_bits[0]));
    end
    if (formal_started && $past(core_reset))
      clear_rule_reset_0: assert (!formal_bits[0]);
  end

  // PUSCH_LATE
  always @(posedge clk) begin
    if (formal_started && !$past(core_reset)) begin
      if ($past(formal_events[1]))
        clear_rule_event_1: assert (formal_bits[1]);
      if ($past(!formal_events[1] && formal_clears[1]))
        clear_rule_clear_1: assert (!formal_bits[1]);
      if ($past(!formal_events[1] && !formal_clears[1]))
        clear_rule_hold_1: assert (formal_bits[1] == $past(formal_bits[1]));
    end
    if (formal_started && $past(core_reset))
      clear_rule_reset_1: assert (!formal_bits[1]);
  end

  // SET_UNREAD
  always @(posedge clk) begin
    if (formal_started && !$past(core_reset)) begin
      if ($past(formal_events[2]))
        clear_rule_event_2: assert (formal_bits[2]);
      if ($past(!formal_events[2] && formal_clears[2]))
        clear_rule_clear_2: assert (!formal_bits[2]);
      if ($past(!formal_events[2] && !formal_clears[2]))
        clear_rule_hold_2: assert (formal_bits[2] == $past(formal_bits[2]));
    end
    if (formal_started && $past(core_reset))
      clear_rule_reset_2: assert (!formal_bits[2]);
  end

  // A read of ERROR returns the bits as they stood
  always @(posedge clk)
    if (formal_started && $past(formal_error_read))
      clear_rule_read: assert (response_data == {29'd0, $past(formal_bits)});
