// Pass mask merge, with a capture register beside each slice and a select per port
module zs_top_merge
  import zs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   port_enable,
  input  logic                                   test_mode,

  // Slice pass outputs
  input  logic [NUM_SLICES-1:0]                  slice_valid,
  input  logic [NUM_SLICES-1:0][NUM_SAMPLES-1:0] slice_mask,
  input  logic [NUM_SLICES-1:0][SLICE_TAG_W-1:0] slice_tag,

  // Pass ports
  output logic [NUM_PORTS-1:0]                   pass_valid,
  output logic [NUM_PORTS-1:0][NUM_SAMPLES-1:0]  pass_mask,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]        pass_tag
);

  logic [NUM_SLICES-1:0]                         capture_clk;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]          capture_port;
  logic [NUM_SLICES-1:0][NUM_SAMPLES-1:0]        capture_mask;
  logic [NUM_SLICES-1:0][TAG_W-1:0]              capture_tag;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]          port_decode;
  logic [NUM_PORTS-1:0]                          port_any;
  logic [NUM_PORTS-1:0][NUM_SAMPLES-1:0]         port_mask;
  logic [NUM_PORTS-1:0][TAG_W-1:0]               port_tag;
  logic [NUM_PORTS-1:0]                          output_clk;
  logic [NUM_PORTS-1:0]                          valid_reg;

  // Capture registers, with the port field decoded
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_capture
    always_comb begin
      port_decode[slice] = '0;
      port_decode[slice][slice_tag[slice][SLICE_TAG_W-1:TAG_W]] = slice_valid[slice];
    end

    zs_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (slice_valid[slice]),
      .test_mode (test_mode),
      .gated_clk (capture_clk[slice])
    );

    logic [NUM_SAMPLES-1:0] mask;
    logic [TAG_W-1:0]       tag;

    always_ff @(posedge capture_clk[slice]) begin
      mask <= slice_mask[slice];
      tag <= slice_tag[slice][TAG_W-1:0];
    end

    assign capture_mask[slice] = mask;
    assign capture_tag[slice] = tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_port <= '0;
    end else begin
      capture_port <= port_decode;
    end
  end

  // Port select
  // At most one slice carries a port's result in a cycle, because each port
  // issues at most one quad a cycle and every slice has the same latency.
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_any[port] = 1'b0;
      port_mask[port] = '0;
      port_tag[port] = '0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        port_any[port] = port_any[port] | capture_port[slice][port];
        port_mask[port] = port_mask[port] | ({NUM_SAMPLES{capture_port[slice][port]}} & capture_mask[slice]);
        port_tag[port] = port_tag[port] | ({TAG_W{capture_port[slice][port]}} & capture_tag[slice]);
      end
    end
  end

  // Output registers
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_output
    zs_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (port_any[port]),
      .test_mode (test_mode),
      .gated_clk (output_clk[port])
    );

    logic [NUM_SAMPLES-1:0] mask;
    logic [TAG_W-1:0]       tag;

    always_ff @(posedge output_clk[port]) begin
      mask <= port_mask[port];
      tag <= port_tag[port];
    end

    assign pass_mask[port] = mask;
    assign pass_tag[port] = tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_reg <= '0;
    end else begin
      valid_reg <= port_any;
    end
  end

  assign pass_valid = valid_reg & {NUM_PORTS{port_enable}};

endmodule
