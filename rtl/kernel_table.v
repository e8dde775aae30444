// Kernel table

module kernel_table (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         test_mode,
  input  wire         scan_en,

  input  wire         kernel_read_enable,
  input  wire [7:0]   kernel_read_address,

  input  wire         kernel_command_valid,
  input  wire         kernel_command_read,
  input  wire [7:0]   kernel_command_word,
  input  wire [255:0] kernel_holding,
  output reg          kernel_command_done,

  output reg          kernel_load,
  output wire [255:0] kernel_data
);

  reg command_issued;

  // Run a command in a cycle with no bin read, once until it is done
  wire command_slot = kernel_command_valid & ~kernel_read_enable & ~command_issued & ~kernel_command_done;
  wire macro_read = kernel_read_enable | (command_slot & kernel_command_read);
  wire macro_write = command_slot & ~kernel_command_read;
  wire [7:0] macro_read_address = kernel_read_enable ? kernel_read_address : kernel_command_word;

  always @(posedge clk) begin
    if (core_reset) begin
      command_issued <= 1'b0;
      kernel_command_done <= 1'b0;
      kernel_load <= 1'b0;
    end else begin
      command_issued <= command_slot;
      kernel_command_done <= command_issued;
      kernel_load <= macro_read;
    end
  end

  // Entries 0 to 3 and 4 to 7
  // Each lane registers its own entries of the word, and a read command is answered from those registers.
  sram_256x128 u_kernel_0 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (macro_read),
    .read_address  (macro_read_address),
    .write_enable  (macro_write),
    .write_address (kernel_command_word),
    .write_data    (kernel_holding[127:0]),
    .read_data     (kernel_data[127:0])
  );

  sram_256x128 u_kernel_1 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (macro_read),
    .read_address  (macro_read_address),
    .write_enable  (macro_write),
    .write_address (kernel_command_word),
    .write_data    (kernel_holding[255:128]),
    .read_data     (kernel_data[255:128])
  );

endmodule
