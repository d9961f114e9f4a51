// Register port on reg_clk. An access is captured, then handed to the clk
// side as a request level with held address and data, and acknowledged
// once the clk side's acknowledge level comes back. While the clk side is
// in reset the request is withdrawn and raised again afterwards, so the
// access is done exactly once after that reset. The first STENCIL word of
// an entry is staged here and travels with the entry's DEPTH write.
module zs_reg_port
  import zs_pkg::*;
(
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Register pins
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_ADDR_W-1:0]    reg_addr,
  input  logic [REG_DATA_W-1:0]    reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_W-1:0]    reg_rdata,

  // Crossing to the clk side
  output logic                     request,
  output logic                     held_write,
  output logic [REG_ADDR_W-1:0]    held_addr,
  output logic [13:0]              held_depth_word,
  output logic                     held_use_staged,
  output logic [27:0]              held_staged,
  input  logic                     acknowledge,
  input  logic [REG_DATA_W-1:0]    read_data,
  input  logic                     clk_up
);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT,
    DONE
  } state_t;

  state_t                   state;
  logic                     port_sync_n;
  logic                     port_stage_n;
  logic                     port_rst;
  logic                     core_up;
  logic                     view_rst;
  logic                     acknowledge_sync;
  logic                     clk_up_sync;
  logic                     capture;
  logic                     capture_clk;
  logic                     staged_valid;
  logic [DRAW_W-1:0]        staged_entry;
  logic [27:0]              staged_word;
  logic [27:0]              held_word;
  logic [REG_DATA_W-1:28]   unused_wdata_high;
  logic                     stage_write;
  logic                     stage_clk;
  logic [REG_DATA_W-1:0]    status_bits;

  // Own reset, synchronised and then registered
  zs_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    port_stage_n <= port_sync_n;
  end

  assign port_rst = ~port_sync_n | ~port_stage_n;

  // rst_n as seen from reg_clk
  // Every decision on the clk side's reset reads this one synchronized
  // level, which falls two or three edges after the pin, so that no two
  // flops can see the fall at different edges.
  zs_sync u_core_up_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (core_up)
  );

  assign view_rst = port_rst | ~core_up;

  // Levels from the clk side
  zs_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst      (view_rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  zs_sync u_clk_up_sync (
    .clk      (reg_clk),
    .rst      (view_rst),
    .async_in (clk_up),
    .sync_out (clk_up_sync)
  );

  // Access capture
  assign capture = (state == IDLE) & reg_req;

  zs_clock_gate u_capture_gate (
    .clk       (reg_clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_write <= reg_we;
    held_addr <= reg_addr;
    held_word <= reg_wdata[27:0];
    held_use_staged <= staged_valid & (staged_entry == reg_addr[DRAW_W:1]);
    held_staged <= staged_word;
  end

  assign held_depth_word = held_word[13:0];
  assign unused_wdata_high = reg_wdata[REG_DATA_W-1:28];

  // Handshake
  always_ff @(posedge reg_clk) begin
    if (port_rst) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (core_up && clk_up_sync && !acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_up) begin
            request <= 1'b0;
            state <= SEND;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data, with the staging bits of STATUS filled in here
  assign status_bits = {{(REG_DATA_W-6){1'b0}}, staged_valid ? staged_entry : {DRAW_W{1'b0}}, staged_valid, 1'b0};

  always_ff @(posedge reg_clk) begin
    if (port_rst) begin
      reg_rdata <= '0;
    end else if (state == WAIT && core_up && acknowledge_sync) begin
      reg_rdata <= read_data | ((held_addr == REG_STATUS) ? status_bits : '0);
    end
  end

  // Staged first word
  // A STENCIL write is staged when it completes, and a DEPTH write that took
  // the staged word drops it.
  assign stage_write = (state == WAIT) & core_up & acknowledge_sync & held_write & ~held_addr[REG_ADDR_W-1] & ~held_addr[0];

  zs_clock_gate u_stage_gate (
    .clk       (reg_clk),
    .enable    (stage_write),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_entry <= held_addr[DRAW_W:1];
    staged_word <= held_word;
  end

  always_ff @(posedge reg_clk) begin
    if (port_rst) begin
      staged_valid <= 1'b0;
    end else if (state == WAIT && core_up && acknowledge_sync && held_write && !held_addr[REG_ADDR_W-1]) begin
      staged_valid <= ~held_addr[0] | (staged_valid & ~held_use_staged);
    end
  end

endmodule
