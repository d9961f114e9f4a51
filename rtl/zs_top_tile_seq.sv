// Tile sequencer. After reset it clears both banks and opens the ports for
// tiles 0 and 1. Once every port has passed marker N and the last quad of
// tile N has written back, one pass over positions 0 to 511 flushes bank
// N mod 2 if marked, then loads or clears it for tile N+2, sets the bank's
// clear value and opens the ports for tile N+2.
module zs_top_tile_seq
  import zs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_mode,

  // Markers that left the port buffers, with port 0's command
  input  logic [NUM_PORTS-1:0]                 marker_done,
  input  logic [33:0]                          marker_command,

  // Port gating
  output logic                                 init_done,
  output logic [1:0]                           ready_tile,

  // Load control
  output logic                                 load_enable,
  output logic [POS_W:0]                       load_limit,
  input  logic                                 load_done,

  // Flush requests and their credits
  input  logic                                 credit_ok,
  output logic [3:0][NUM_SLICES-1:0]           flush_slice,
  output logic [3:0][INDEX_W-1:0]              flush_index,
  output logic                                 flush_clear,
  output logic                                 launch_valid,
  output logic [NUM_SLICES-1:0]                launch_slice,
  output logic                                 launch_last,

  // Tile commands
  output logic                                 setup_bank,
  output logic                                 command_valid,
  output logic                                 command_op,
  output logic                                 command_bank,
  output logic [INDEX_W-1:0]                   command_index,
  output logic [SAMPLE_W-1:0]                  command_value
);

  // Wait from the last marker to the pass, covering the write-back of the
  // last quad of the tile in the slice
  localparam logic [3:0] WRITEBACK_WAIT = 4'(SLICE_PASS_LATENCY + 2);
  // Wait from the last flush request to the clear value change, covering
  // the request skew and SLICE_FLUSH_LATENCY
  localparam logic [3:0] DRAIN_WAIT = 4'd8;
  // Wait from the clear value change to the ports opening
  localparam logic [3:0] SETTLE_WAIT = 4'd3;

  typedef enum logic [2:0] {
    INIT_CLEAR,
    INIT_WAIT,
    IDLE,
    WRITEBACK,
    PASS,
    DRAIN,
    SETTLE
  } state_t;

  state_t                           state;
  logic [3:0]                       timer;
  logic [INDEX_W:0]                 init_count;
  logic [NUM_PORTS-1:0][1:0]        pending;
  logic                             all_passed;
  logic [1:0][33:0]                 command_queue;
  logic                             queue_write;
  logic                             queue_read;
  logic                             queue_clk;
  logic                             queue_write_slot;
  logic                             queue_read_slot;
  logic                             pass_flush;
  logic                             pass_load;
  logic [SAMPLE_W-1:0]              pass_value;
  logic                             pass_clk;
  logic                             consume;
  logic [POS_W:0]                   flush_pos;
  logic [INDEX_W:0]                 clear_pos;
  logic                             launch;
  logic                             pass_end;
  logic [3:0]                       stream_valid;
  logic [3:0][POS_W-1:0]            stream_pos;
  logic [3:0]                       stream_clear;

  // Markers passed by each port and not yet sequenced
  assign consume = (state == IDLE) & all_passed;

  always_comb begin
    all_passed = 1'b1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      all_passed = all_passed & (pending[port] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        pending[port] <= pending[port] + {1'b0, marker_done[port]} - {1'b0, consume};
      end
    end
  end

  // Commands of port 0's markers
  // Port 0 can pass two markers before the first is sequenced, so the
  // queue has two entries.
  assign queue_write = marker_done[0];
  assign queue_read = consume;

  zs_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_write),
    .test_mode (test_mode),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    command_queue[queue_write_slot] <= marker_command;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
    end else begin
      queue_write_slot <= queue_write_slot ^ queue_write;
      queue_read_slot <= queue_read_slot ^ queue_read;
    end
  end

  // Pass settings
  zs_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (consume),
    .test_mode (test_mode),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_flush <= command_queue[queue_read_slot][32];
    pass_load <= command_queue[queue_read_slot][33];
    pass_value <= command_queue[queue_read_slot][31:0];
  end

  // Pass progress
  assign launch = (state == PASS) & pass_flush & ~flush_pos[POS_W] & credit_ok;
  assign pass_end = (~pass_flush | flush_pos[POS_W]) & (~pass_load | load_done) & (pass_flush | pass_load | clear_pos[INDEX_W]);

  assign load_enable = (state == PASS) & pass_load;
  assign load_limit = pass_flush ? flush_pos : {1'b1, {POS_W{1'b0}}};

  // Sequencer state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT_CLEAR;
      timer <= '0;
      init_count <= '0;
      init_done <= 1'b0;
      ready_tile <= '0;
      setup_bank <= 1'b0;
      flush_pos <= '0;
      clear_pos <= '0;
      command_valid <= 1'b0;
      command_op <= TILE_OP_CLEAR;
      command_bank <= 1'b0;
      command_index <= '0;
    end else begin
      command_valid <= 1'b0;
      command_op <= TILE_OP_CLEAR;
      case (state)
        INIT_CLEAR: begin
          command_valid <= 1'b1;
          command_bank <= init_count[INDEX_W];
          command_index <= init_count[INDEX_W-1:0];
          init_count <= init_count + 1'b1;
          if (init_count[INDEX_W]) begin
            if (init_count[INDEX_W-1:0] == '1) begin
              state <= INIT_WAIT;
              timer <= DRAIN_WAIT;
            end
          end
        end
        INIT_WAIT: begin
          timer <= timer - 4'd1;
          if (timer == '0) begin
            state <= IDLE;
            init_done <= 1'b1;
            ready_tile <= 2'd1;
          end
        end
        IDLE: begin
          if (all_passed) begin
            state <= WRITEBACK;
            timer <= WRITEBACK_WAIT;
          end
        end
        WRITEBACK: begin
          timer <= timer - 4'd1;
          flush_pos <= '0;
          clear_pos <= '0;
          if (timer == '0) begin
            state <= PASS;
          end
        end
        PASS: begin
          if (launch) begin
            flush_pos <= flush_pos + 1'b1;
          end
          if (!pass_flush && !pass_load && !clear_pos[INDEX_W]) begin
            command_valid <= 1'b1;
            command_bank <= setup_bank;
            command_index <= clear_pos[INDEX_W-1:0];
            clear_pos <= clear_pos + 1'b1;
          end
          if (pass_end) begin
            state <= DRAIN;
            timer <= DRAIN_WAIT;
          end
        end
        DRAIN: begin
          timer <= timer - 4'd1;
          if (timer == '0) begin
            command_valid <= 1'b1;
            command_op <= TILE_OP_VALUE;
            command_bank <= setup_bank;
            state <= SETTLE;
            timer <= SETTLE_WAIT;
          end
        end
        SETTLE: begin
          timer <= timer - 4'd1;
          if (timer == '0) begin
            state <= IDLE;
            ready_tile <= ready_tile + 2'd1;
            setup_bank <= ~setup_bank;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign command_value = pass_value;

  // Flush request streams
  // Quarter k of a position goes out k cycles after quarter 0, and in a
  // clear pass the clear of the position rides with quarter 3.
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= '0;
    end else begin
      stream_valid <= {stream_valid[2:0], launch};
    end
  end

  always_ff @(posedge clk) begin
    stream_pos <= {stream_pos[2:0], flush_pos[POS_W-1:0]};
    stream_clear <= {stream_clear[2:0], ~pass_load};
  end

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      flush_slice[quarter] = '0;
      flush_slice[quarter][{stream_pos[quarter][5], stream_pos[quarter][1:0]}] = stream_valid[quarter];
      flush_index[quarter] = {stream_pos[quarter][8:6], stream_pos[quarter][4:2]};
    end
  end

  assign flush_clear = stream_clear[3];
  assign launch_valid = stream_valid[0];
  assign launch_slice = flush_slice[0];
  assign launch_last = stream_pos[0] == '1;

endmodule
