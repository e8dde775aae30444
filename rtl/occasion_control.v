// Occasion control

module occasion_control (
  input              clk,
  input              core_reset,
  input              scan_en,
  input              prach_start,
  input        [1:0] prach_start_tag,
  input      [127:0] base,
  input              pusch_request,
  input        [1:0] pusch_request_tag,
  output reg         pusch_claim,
  output reg         pusch_drop,
  output reg         write_set,
  output     [127:0] write_base,
  input              write_done,
  input        [1:0] clear_done,
  output       [1:0] clear_start,
  output reg         read_set,
  output reg         read_valid,
  output reg [127:0] read_base,
  output reg         occasion_bypassed,
  output reg         occasion_cancelled,
  output reg         set_unread,
  output       [5:0] status
);

  localparam SET_CLEARING = 3'd0;
  localparam SET_FREE = 3'd1;
  localparam SET_FILLING = 3'd2;
  localparam SET_READY = 3'd3;
  localparam SET_READING = 3'd4;
  localparam SET_RELEASING = 3'd5;

  // Free the old read set 16 cycles after the start, counted from the start cycle
  localparam RELEASE_LOAD = 4'd14;

  genvar s;

  reg  [1:0] prach_tag;
  reg        tag_known;
  reg        elder;
  wire [5:0] set_state;
  wire [3:0] set_tag;
  wire [255:0] set_base;

  // Match ready sets against the starting occasion
  wire [1:0] ready;
  wire [1:0] free;
  wire [1:0] filling;
  wire [1:0] match;
  wire [1:0] keep;
  wire [1:0] unread;

  generate
    for (s = 0; s < 2; s = s + 1) begin : set_match
      wire [1:0] distance = set_tag[2 * s +: 2] - prach_start_tag;
      assign ready[s] = set_state[3 * s +: 3] == SET_READY;
      assign free[s] = set_state[3 * s +: 3] == SET_FREE;
      assign filling[s] = set_state[3 * s +: 3] == SET_FILLING;
      assign match[s] = ready[s] & (distance == 2'd0);
      assign keep[s] = ready[s] & (distance == 2'd1);
    end
  endgenerate

  wire choice = (match == 2'b11) ? elder : match[1];

  // A ready set that an occasion start frees without reading it
  generate
    for (s = 0; s < 2; s = s + 1) begin : set_unread_match
      assign unread[s] = ready[s] & ~keep[s] & ~(match[s] & (choice == s));
    end
  endgenerate

  wire any_match = |match;

  // Decide on the first beat of a PUSCH occasion
  wire [1:0] request_distance = pusch_request_tag - prach_tag;
  wire decide = pusch_request & tag_known & ~prach_start & ~pusch_claim & ~pusch_drop;
  wire claim_now = decide & (request_distance == 2'd1) & (|free) & ~(|filling);
  wire drop_now = decide & ((request_distance == 2'd0) | (request_distance == 2'd3));
  wire claim_choice = ~free[0];

  always @(posedge clk) begin
    if (core_reset) begin
      pusch_claim <= 1'b0;
      pusch_drop <= 1'b0;
    end else begin
      pusch_claim <= claim_now;
      pusch_drop <= drop_now;
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      write_set <= 1'b0;
    else if (claim_now)
      write_set <= claim_choice;
  end

  // Set ownership
  generate
    for (s = 0; s < 2; s = s + 1) begin : set_owner
      reg   [2:0] state;
      reg   [1:0] tag;
      reg   [3:0] release_count;
      reg [127:0] captured_base;
      reg         clear;
      wire        claimed = claim_now & (claim_choice == s);
      wire        base_clock;

      always @(posedge clk) begin
        if (core_reset)
          state <= SET_CLEARING;
        else begin
          case (state)
            SET_CLEARING:
              if (clear_done[s])
                state <= SET_FREE;
            SET_FREE:
              if (claimed)
                state <= SET_FILLING;
            SET_FILLING:
              if (write_done)
                state <= SET_READY;
            SET_READY:
              if (prach_start && match[s] && choice == s)
                state <= SET_READING;
              else if (prach_start && !keep[s])
                state <= SET_CLEARING;
            SET_READING:
              if (prach_start)
                state <= SET_RELEASING;
            SET_RELEASING:
              if (release_count == 4'd0)
                state <= SET_CLEARING;
            default:
              state <= SET_CLEARING;
          endcase
        end
      end

      // Start the clear of a freed set
      always @(posedge clk) begin
        if (core_reset)
          clear <= 1'b0;
        else if (state == SET_READY)
          clear <= prach_start & ~keep[s] & ~(match[s] & (choice == s));
        else if (state == SET_RELEASING)
          clear <= release_count == 4'd0;
        else
          clear <= 1'b0;
      end

      always @(posedge clk) begin
        if (core_reset)
          release_count <= 4'd0;
        else if (state == SET_READING)
          release_count <= RELEASE_LOAD;
        else if (release_count != 4'd0)
          release_count <= release_count - 4'd1;
      end

      always @(posedge clk) begin
        if (core_reset)
          tag <= 2'd0;
        else if (claimed)
          tag <= pusch_request_tag;
      end

      // Capture the bases when the set is claimed
      clock_gate u_base_gate (
        .clk       (clk),
        .enable    (claimed | core_reset),
        .scan_en   (scan_en),
        .gated_clk (base_clock)
      );

      always @(posedge base_clock) begin
        if (core_reset)
          captured_base <= 128'd0;
        else
          captured_base <= base;
      end

      assign set_state[3 * s +: 3] = state;
      assign set_tag[2 * s +: 2] = tag;
      assign set_base[128 * s +: 128] = captured_base;
      assign clear_start[s] = clear;
    end
  endgenerate

  assign write_base = write_set ? set_base[255:128] : set_base[127:0];

  // Remember which set became ready first, for two ready copies of one occasion
  wire other_ready = write_set ? ready[0] : ready[1];

  always @(posedge clk) begin
    if (core_reset)
      elder <= 1'b0;
    else if (write_done)
      elder <= other_ready ? ~write_set : write_set;
  end

  // Current PRACH occasion
  always @(posedge clk) begin
    if (core_reset) begin
      prach_tag <= 2'd0;
      tag_known <= 1'b0;
    end else if (prach_start) begin
      prach_tag <= prach_start_tag;
      tag_known <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_set <= 1'b0;
    end else if (prach_start) begin
      read_valid <= any_match;
      read_set <= any_match ? choice : read_set;
    end
  end

  wire read_base_clock;

  clock_gate u_read_base_gate (
    .clk       (clk),
    .enable    ((prach_start & any_match) | core_reset),
    .scan_en   (scan_en),
    .gated_clk (read_base_clock)
  );

  always @(posedge read_base_clock) begin
    if (core_reset)
      read_base <= 128'd0;
    else
      read_base <= choice ? set_base[255:128] : set_base[127:0];
  end

  always @(posedge clk) begin
    if (core_reset) begin
      occasion_bypassed <= 1'b0;
      occasion_cancelled <= 1'b0;
    end else begin
      occasion_bypassed <= prach_start & ~any_match;
      occasion_cancelled <= prach_start & any_match;
    end
  end

  // Report a ready set freed unread, for ERROR.SET_UNREAD
  always @(posedge clk) begin
    if (core_reset)
      set_unread <= 1'b0;
    else
      set_unread <= prach_start & (|unread);
  end

  assign status = {prach_tag, 2'b00, tag_known, read_valid};

endmodule
