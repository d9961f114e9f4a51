// Load distribution, which splits each 512-bit beat into four quarter streams.
// Quarter k of a beat is delayed k cycles, so in any cycle the four streams
// carry four consecutive positions, which map to four different slices. A
// slice sees the beat of its next position at least four beats later, so
// the quarters of two beats never meet at one slice.
module zs_top_load
  import zs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 port_enable,
  input  logic                                 test_mode,

  // Load pins
  input  logic                                 load_valid,
  output logic                                 load_ready,
  input  logic [BEAT_W-1:0]                    load_data,

  // Pass control from the sequencer
  input  logic                                 load_enable,
  input  logic [POS_W:0]                       load_limit,
  output logic                                 load_done,

  // Quarter streams to the feed registers
  output logic [3:0][NUM_SLICES-1:0]           stream_slice,
  output logic [3:0][NUM_SLICES-1:0]           stream_target,
  output logic [3:0][INDEX_W-1:0]              stream_index,
  output logic [3:0][QUARTER_W-1:0]            stream_data
);

  logic [POS_W:0]          load_pos;
  logic [POS_W:0]          load_pos_next;
  logic                    accept;
  logic                    ready_if_accept;
  logic                    ready_if_idle;
  logic                    ready_next;
  logic                    ready_reg;
  logic                    beat_clk;
  logic                    first_clk;
  logic                    second_clk;
  logic                    third_clk;
  logic [2:0]              stage_valid;
  logic [NUM_SLICES-1:0]   load_slice;
  logic [INDEX_W-1:0]      beat_index;
  logic [INDEX_W-1:0]      first_index;
  logic [INDEX_W-1:0]      second_index;
  logic [INDEX_W-1:0]      third_index;
  logic [BEAT_W-1:0]       beat_data;
  logic [QUARTER_W-1:0]    quarter1;
  logic [QUARTER_W-1:0]    quarter2_early;
  logic [QUARTER_W-1:0]    quarter2;
  logic [QUARTER_W-1:0]    quarter3_early;
  logic [QUARTER_W-1:0]    quarter3_middle;
  logic [QUARTER_W-1:0]    quarter3;

  // Position counter and ready
  // A beat is taken only below the limit, which in a flush and load pass
  // is the number of positions whose flush requests have already gone out.
  assign load_ready = ready_reg & port_enable;
  assign accept = load_valid & load_ready;
  assign load_pos_next = accept ? load_pos + 1'b1 : load_pos;
  assign ready_if_accept = load_enable & (load_pos + 1'b1 < load_limit);
  assign ready_if_idle = load_enable & (load_pos < load_limit);
  assign ready_next = accept ? ready_if_accept : ready_if_idle;
  assign load_done = load_pos[POS_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pos <= '0;
    end else if (!load_enable) begin
      load_pos <= '0;
    end else begin
      load_pos <= load_pos_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ready_next;
    end
  end

  // Beat register, written in every ready cycle
  zs_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (ready_reg),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= load_data;
    beat_index <= {load_pos[8:6], load_pos[4:2]};
  end

  // Quarter delay lines
  zs_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    quarter1 <= beat_data[2*QUARTER_W-1:QUARTER_W];
    quarter2_early <= beat_data[3*QUARTER_W-1:2*QUARTER_W];
    quarter3_early <= beat_data[4*QUARTER_W-1:3*QUARTER_W];
    first_index <= beat_index;
  end

  zs_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .test_mode (test_mode),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    quarter2 <= quarter2_early;
    quarter3_middle <= quarter3_early;
    second_index <= first_index;
  end

  zs_clock_gate u_third_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .test_mode (test_mode),
    .gated_clk (third_clk)
  );

  always_ff @(posedge third_clk) begin
    quarter3 <= quarter3_middle;
    third_index <= second_index;
  end

  // Target slices, one-hot and zero when idle
  // The second copy drives the feed's valid bit and clock gate enable, and
  // the first one the data selects.
  always_comb begin
    load_slice = '0;
    load_slice[{load_pos[5], load_pos[1:0]}] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stream_slice <= '0;
      stream_target <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], accept};
      stream_slice <= {stream_slice[2:0], accept ? load_slice : {NUM_SLICES{1'b0}}};
      stream_target <= {stream_target[2:0], accept ? load_slice : {NUM_SLICES{1'b0}}};
    end
  end

  // Streams with slice {p[5], p[1:0]} and index {p[8:6], p[4:2]}
  assign stream_data[0] = beat_data[QUARTER_W-1:0];
  assign stream_data[1] = quarter1;
  assign stream_data[2] = quarter2;
  assign stream_data[3] = quarter3;

  assign stream_index = {third_index, second_index, first_index, beat_index};

endmodule
