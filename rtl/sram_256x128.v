// Kernel macro wrapper

module sram_256x128 (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         read_enable,
  input  wire [7:0]   read_address,
  input  wire         write_enable,
  input  wire [7:0]   write_address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  wire access = read_enable | write_enable;
  wire macro_clock;

  // Clock the macro only on an access, since every edge costs the macro energy
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access | core_reset),
    .scan_en   (scan_en),
    .gated_clk (macro_clock)
  );

  // Select the read port whenever it is used
  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (read_enable ? read_address : write_address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (access & ~test_mode)
  );

endmodule
