// Stage gates of the PUSCH re-modulator

  formal_clock u_formal_clock (
    .clk     (clk),
    .scan_en (scan_en)
  );

  // Open each gate exactly when its stage takes a valid RE, and every gate during a core reset
  // The port registers load on ready alone, so that TVALID stays off their gate's enable.
  always @(posedge clk) begin
    if (!core_reset) begin
      port_gate_closed: assert (s_pusch_tready || !u_port_gate.enable);
      port_gate_open: assert (!s_pusch_tready || u_port_gate.enable);
      map_gate_closed: assert (beat_fill || !u_map_gate.enable);
      map_gate_open: assert (!beat_fill || u_map_gate.enable);
      part_gate_closed: assert (map_valid || !u_part_gate.enable);
      part_gate_open: assert (!map_valid || u_part_gate.enable);
      product_gate_closed: assert (part_valid || !u_product_gate.enable);
      product_gate_open: assert (!part_valid || u_product_gate.enable);
      re_gate_closed: assert (product_valid || !u_re_gate.enable);
      re_gate_open: assert (!product_valid || u_re_gate.enable);
    end else begin
      remodulator_gates_reset: assert (u_port_gate.enable && u_map_gate.enable && u_part_gate.enable
                                       && u_product_gate.enable && u_re_gate.enable);
    end
  end
