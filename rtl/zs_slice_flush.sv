// Flush read-out: takes the quarter's two macros from the requested bank and
// returns the four samples in sample order, with the bank's clear value in
// place of every sample whose valid bit is clear.
module zs_slice_flush
  import zs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // SRAM read stage
  input  logic                   read_flush_valid,
  input  logic                   read_flush_bank,
  input  logic [7:0]             read_first_macro,
  input  logic [1:0][7:0][63:0]  bank_data,
  input  logic [1:0][31:0]       bank_flags,
  input  logic [1:0][SAMPLE_W-1:0] clear_value,

  // East-edge outputs
  output logic                   flush_valid,
  output logic [QUARTER_W-1:0]   flush_data,
  output logic [3:0]             flush_written
);

  // Bank select
  logic [7:0][63:0] macro_data;
  logic [31:0]      flags;

  assign macro_data = read_flush_bank ? bank_data[1] : bank_data[0];
  assign flags = read_flush_bank ? bank_flags[1] : bank_flags[0];

  // Quarter select
  logic [7:0]  second_macro;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [3:0]  sample_valid;
  logic [3:0]  sample_written;

  assign second_macro = {read_first_macro[6:0], read_first_macro[7]};

  always_comb begin
    first_word = '0;
    second_word = '0;
    sample_valid = '0;
    sample_written = '0;
    for (int m = 0; m < 8; m++) begin
      first_word = first_word | ({64{read_first_macro[m]}} & macro_data[m]);
      second_word = second_word | ({64{second_macro[m]}} & macro_data[m]);
      sample_valid = sample_valid | ({4{read_first_macro[m]}} & {2'b00, flags[2*m+1], flags[2*m]});
      sample_valid = sample_valid | ({4{second_macro[m]}} & {flags[2*m+1], flags[2*m], 2'b00});
      sample_written = sample_written | ({4{read_first_macro[m]}} & {2'b00, flags[16+2*m+1], flags[16+2*m]});
      sample_written = sample_written | ({4{second_macro[m]}} & {flags[16+2*m+1], flags[16+2*m], 2'b00});
    end
  end

  // Read data register
  logic                 data_flush_valid;
  logic                 data_clk;
  logic                 data_bank;
  logic [QUARTER_W-1:0] data_samples;
  logic [3:0]           data_sample_valid;
  logic [3:0]           data_written;

  zs_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (read_flush_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_bank <= read_flush_bank;
    data_samples <= {second_word, first_word};
    data_sample_valid <= sample_valid;
    data_written <= sample_written;
  end

  // Clear value substitution
  logic [SAMPLE_W-1:0]  bank_clear_value;
  logic [QUARTER_W-1:0] flush_samples;

  assign bank_clear_value = data_bank ? clear_value[1] : clear_value[0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      flush_samples[SAMPLE_W*k +: SAMPLE_W] = data_sample_valid[k] ? data_samples[SAMPLE_W*k +: SAMPLE_W] : bank_clear_value;
    end
  end

  // Output registers
  logic output_clk;

  zs_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (data_flush_valid),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_flush_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      data_flush_valid <= read_flush_valid;
      flush_valid <= data_flush_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    flush_data <= flush_samples;
    flush_written <= data_written;
  end

endmodule
