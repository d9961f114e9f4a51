// One 64x64 1R1W macro, both ports on the core clock.
// Write enables are held low in test mode so scan shift cannot write the array.
module zs_sram_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic write_allowed;

  assign write_allowed = write_en & ~test_mode;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_allowed),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
