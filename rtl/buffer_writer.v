// Reconstruction buffer writer

module buffer_writer (
  input              clk,
  input              core_reset,
  input              scan_en,
  input              re_valid,
  input              re_last,
  input        [3:0] re_antenna,
  input        [6:0] re_index,
  input       [31:0] re_data,
  input              write_set,
  input      [127:0] write_base,
  input        [1:0] clear_start,
  output reg         write_done,
  output       [1:0] clear_done,
  output      [15:0] bank_write_enable,
  output     [127:0] bank_write_address,
  output     [511:0] bank_write_data
);

  genvar s;
  genvar i;

  // Select the base of the antenna
  reg        select_valid;
  reg        select_last;
  reg  [7:0] select_base;
  reg  [2:0] select_bank;
  reg  [3:0] select_row;
  reg [31:0] select_data;
  wire       select_clock;

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (re_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (select_clock)
  );

  always @(posedge clk) begin
    if (core_reset)
      select_valid <= 1'b0;
    else
      select_valid <= re_valid;
  end

  always @(posedge select_clock) begin
    select_last <= re_last;
    select_base <= write_base[8 * re_antenna +: 8];
    select_bank <= re_index[2:0];
    select_row <= re_index[6:3];
    select_data <= re_data;
  end

  wire [7:0] row_address = select_base + {4'd0, select_row};

  // Clear engines, one for each set, both running after reset
  wire  [1:0] clear_active;
  wire [15:0] clear_count;

  generate
    for (s = 0; s < 2; s = s + 1) begin : clear_engine
      reg       active;
      reg [7:0] count;
      reg       finish;
      reg       done;
      wire      count_clock;

      clock_gate u_count_gate (
        .clk       (clk),
        .enable    (active | clear_start[s] | core_reset),
        .scan_en   (scan_en),
        .gated_clk (count_clock)
      );

      always @(posedge clk) begin
        if (core_reset)
          active <= 1'b1;
        else if (clear_start[s])
          active <= 1'b1;
        else if (count == 8'd255)
          active <= 1'b0;
      end

      always @(posedge count_clock) begin
        if (core_reset | clear_start[s])
          count <= 8'd0;
        else
          count <= count + 8'd1;
      end

      // Report the clear once the word at address 255 has been written
      always @(posedge clk) begin
        if (core_reset) begin
          finish <= 1'b0;
          done <= 1'b0;
        end else begin
          finish <= active & ~clear_start[s] & (count == 8'd255);
          done <= finish;
        end
      end

      assign clear_active[s] = active;
      assign clear_count[8 * s +: 8] = count;
      assign clear_done[s] = done;
    end
  endgenerate

  // Write bus to the bank macros
  generate
    for (i = 0; i < 16; i = i + 1) begin : bank_port
      localparam integer SET = i / 8;
      localparam integer BANK = i % 8;
      wire re_write = select_valid & (write_set == SET[0]) & (select_bank == BANK[2:0]);
      wire clearing = clear_active[SET];
      wire bank_enable = clearing | re_write;
      wire bank_clock;
      reg        enable;
      reg  [7:0] address;
      reg [31:0] data;

      clock_gate u_bank_gate (
        .clk       (clk),
        .enable    (bank_enable | core_reset),
        .scan_en   (scan_en),
        .gated_clk (bank_clock)
      );

      always @(posedge clk) begin
        if (core_reset)
          enable <= 1'b0;
        else
          enable <= bank_enable;
      end

      always @(posedge bank_clock) begin
        address <= clearing ? clear_count[8 * SET +: 8] : row_address;
        data <= clearing ? 32'd0 : select_data;
      end

      assign bank_write_enable[i] = enable;
      assign bank_write_address[8 * i +: 8] = address;
      assign bank_write_data[32 * i +: 32] = data;
    end
  endgenerate

  // Report the last write of an occasion after the macro has taken it
  reg last_issued;

  always @(posedge clk) begin
    if (core_reset) begin
      last_issued <= 1'b0;
      write_done <= 1'b0;
    end else begin
      last_issued <= select_valid & select_last;
      write_done <= last_issued;
    end
  end

endmodule
