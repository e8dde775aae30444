// Stage gates of the projection lane

  formal_clock u_formal_clock (
    .clk     (clk),
    .scan_en (scan_en)
  );

  // A word is entering or in the lane
  wire formal_word_in_lane = lane_valid | address_valid | word_valid | partial_valid | product_valid;

  // Open each gate exactly when its stage takes a valid word, and every gate during a core reset
  always @(posedge clk) begin
    if (!core_reset) begin
      base_gate_closed: assert (lane_load || !u_gate_base.enable);
      base_gate_open: assert (!lane_load || u_gate_base.enable);
      kernel_gate_closed: assert (kernel_load || !u_gate_kernel.enable);
      kernel_gate_open: assert (!kernel_load || u_gate_kernel.enable);
      address_gate_closed: assert (lane_valid || !u_gate_address.enable);
      address_gate_open: assert (!lane_valid || u_gate_address.enable);
      word_gate_closed: assert (address_valid || !u_gate_word.enable);
      word_gate_open: assert (!address_valid || u_gate_word.enable);
      partial_gate_closed: assert (word_valid || !u_gate_partial.enable);
      partial_gate_open: assert (!word_valid || u_gate_partial.enable);
      product_gate_closed: assert (partial_valid || !u_gate_product.enable);
      product_gate_open: assert (!partial_valid || u_gate_product.enable);
      valid_gate_closed: assert (formal_word_in_lane || !u_gate_valid.enable);
      valid_gate_open: assert (!formal_word_in_lane || u_gate_valid.enable);
    end else begin
      lane_gates_reset: assert (u_gate_base.enable && u_gate_kernel.enable && u_gate_address.enable && u_gate_word.enable && u_gate_partial.enable
                                && u_gate_product.enable && u_gate_valid.enable);
    end
  end
