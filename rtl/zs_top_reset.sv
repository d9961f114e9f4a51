// Core reset synchronizer and its pipelined distribution
module zs_top_reset
  import zs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  output logic                  west_rst,
  output logic                  east_rst,
  output logic                  north_rst,
  output logic [NUM_SLICES-1:0] slice_rst_n
);

  logic sync_rst_n;
  logic root_rst_n;
  logic west_rst_n;
  logic east_rst_n;
  logic east_late_rst_n;
  logic north_rst_n;

  zs_reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sync_rst_n)
  );

  // Distribution stages
  always_ff @(posedge clk) begin
    root_rst_n <= sync_rst_n;
  end

  always_ff @(posedge clk) begin
    west_rst_n <= root_rst_n;
    east_rst_n <= root_rst_n;
    north_rst_n <= root_rst_n;
    slice_rst_n <= {NUM_SLICES{root_rst_n}};
  end

  // The east strip's units span the column's height, so their reset takes
  // one more stage, which stands among them.
  always_ff @(posedge clk) begin
    east_late_rst_n <= east_rst_n;
  end

  assign west_rst = ~west_rst_n;
  assign east_rst = ~east_late_rst_n;
  assign north_rst = ~north_rst_n;

endmodule
