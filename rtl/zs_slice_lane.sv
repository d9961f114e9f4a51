// One sample column, from the bank select to the result register and its two
// delayed copies. A quad takes its stored sample from memory or, when an older
// quad at the same position has not yet written back, from the result or one
// of the copies. The forwarding loop (result, forward select, sample test,
// result) stays inside this column.
//
// Only the sample value is forwarded, with the clear value already in place.
// An update always sets both flag bits and the flag write is masked to updated
// columns, so forwarded valid and written bits could never be seen.
module zs_slice_lane
  import zs_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,

  // SRAM read stage
  input  logic                 read_quad_valid,
  input  logic                 read_bank,
  input  logic [SAMPLE_W-1:0]  bank0_sample,
  input  logic                 bank0_valid,
  input  logic [SAMPLE_W-1:0]  bank1_sample,
  input  logic                 bank1_valid,
  input  logic [SAMPLE_W-1:0]  read_clear_value,
  input  logic [DEPTH_W-1:0]   read_depth,
  input  logic                 read_cover,
  input  logic [3:0]           read_forward,

  // Test stage, shared by all columns
  input  logic                 data_quad_valid,
  input  logic [2:0]           depth_func,
  input  logic                 depth_write_en,
  input  logic [2:0]           stencil_func,
  input  logic [STENCIL_W-1:0] stencil_ref,
  input  logic [STENCIL_W-1:0] stencil_ref_masked,
  input  logic [STENCIL_W-1:0] stencil_read_mask,
  input  logic [STENCIL_W-1:0] stencil_write_mask,
  input  logic [2:0]           sfail_op,
  input  logic [2:0]           zfail_op,
  input  logic [2:0]           zpass_op,
  input  logic [2:0]           op_active,

  // Result stage
  input  logic                 result_quad_valid,
  input  logic                 delay1_quad_valid,
  output logic [SAMPLE_W-1:0]  result_sample,
  output logic                 result_updated,
  output logic                 result_pass
);

  localparam int FROM_MEMORY = 0;
  localparam int FROM_RESULT = 1;
  localparam int FROM_DELAY1 = 2;
  localparam int FROM_DELAY2 = 3;

  // Bank select and clear value
  logic [SAMPLE_W-1:0] bank_sample;
  logic                bank_valid;
  logic [SAMPLE_W-1:0] memory_sample;

  assign bank_sample = read_bank ? bank1_sample : bank0_sample;
  assign bank_valid = read_bank ? bank1_valid : bank0_valid;
  assign memory_sample = bank_valid ? bank_sample : read_clear_value;

  // Read data register
  logic                data_clk;
  logic [SAMPLE_W-1:0] data_sample;
  logic [DEPTH_W-1:0]  data_depth;
  logic                data_cover;
  logic [3:0]          data_forward;

  zs_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (read_quad_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_sample <= memory_sample;
    data_depth <= read_depth;
    data_cover <= read_cover;
    data_forward <= read_forward;
  end

  // Forward select
  logic [SAMPLE_W-1:0] delay1_sample;
  logic [SAMPLE_W-1:0] delay2_sample;
  logic [SAMPLE_W-1:0] current_sample;

  assign current_sample = ({SAMPLE_W{data_forward[FROM_MEMORY]}} & data_sample)
                        | ({SAMPLE_W{data_forward[FROM_RESULT]}} & result_sample)
                        | ({SAMPLE_W{data_forward[FROM_DELAY1]}} & delay1_sample)
                        | ({SAMPLE_W{data_forward[FROM_DELAY2]}} & delay2_sample);

  // Sample test
  logic [SAMPLE_W-1:0] next_sample;
  logic                next_updated;
  logic                next_pass;

  zs_slice_sample_test u_test (
    .stored_sample      (current_sample),
    .incoming_depth     (data_depth),
    .covered            (data_cover),
    .depth_func         (depth_func),
    .depth_write_en     (depth_write_en),
    .stencil_func       (stencil_func),
    .stencil_ref        (stencil_ref),
    .stencil_ref_masked (stencil_ref_masked),
    .stencil_read_mask  (stencil_read_mask),
    .stencil_write_mask (stencil_write_mask),
    .sfail_op           (sfail_op),
    .zfail_op           (zfail_op),
    .zpass_op           (zpass_op),
    .op_active          (op_active),
    .new_sample         (next_sample),
    .updated            (next_updated),
    .pass               (next_pass)
  );

  // Result register
  logic result_clk;

  zs_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (data_quad_valid),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_sample <= next_sample;
    result_updated <= next_updated;
    result_pass <= next_pass;
  end

  // Delayed copies for quads two and three cycles behind
  logic delay1_clk;
  logic delay2_clk;

  zs_clock_gate u_gate_delay1 (
    .clk       (clk),
    .enable    (result_quad_valid),
    .test_mode (test_mode),
    .gated_clk (delay1_clk)
  );

  zs_clock_gate u_gate_delay2 (
    .clk       (clk),
    .enable    (delay1_quad_valid),
    .test_mode (test_mode),
    .gated_clk (delay2_clk)
  );

  always_ff @(posedge delay1_clk) begin
    delay1_sample <= result_sample;
  end

  always_ff @(posedge delay2_clk) begin
    delay2_sample <= delay1_sample;
  end

endmodule
