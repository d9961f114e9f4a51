// Register accesses on the clk side. A request level from the reg_clk side
// is synchronised here, the access is done once, and the acknowledge level
// stays high with the read data until the request falls. Either reset clears
// this half of the crossing.
module zs_reg_core
  import zs_pkg::*;
#(
  localparam int COUNT_W = 14
)
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     reg_rst_n,
  input  logic                                     test_mode,

  // Crossing from the reg_clk side
  input  logic                                     request,
  input  logic                                     held_write,
  input  logic [REG_ADDR_W-1:0]                    held_addr,
  input  logic [13:0]                              held_depth_word,
  input  logic                                     held_use_staged,
  input  logic [27:0]                              held_staged,
  output logic                                     acknowledge,
  output logic [REG_DATA_W-1:0]                    read_data,
  output logic                                     clk_up,

  // Draw-state table
  input  logic [(1<<DRAW_W)-1:0][STATE_W-1:0]      draw_state,
  output logic                                     table_write,
  output logic [DRAW_W-1:0]                        table_entry,
  output logic [STATE_W-1:0]                       table_state,

  // Status
  input  logic                                     init_done,
  input  logic [COUNT_W-1:0]                       flush_written
);

  logic                   reg_up;
  logic                   crossing_rst;
  logic                   request_sync;
  logic                   request_armed;
  logic                   access;
  logic                   read_clk;
  logic [STATE_W-1:0]     entry_state;
  logic [27:0]            stencil_word;
  logic [REG_DATA_W-1:0]  read_next;

  // reg_rst_n as seen from clk, synchronized on assertion as well, since
  // the draw-state table behind this crossing is not reset by it
  zs_sync u_reg_up_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (reg_rst_n),
    .sync_out (reg_up)
  );

  assign crossing_rst = rst | ~reg_up;

  zs_sync u_request_sync (
    .clk      (clk),
    .rst      (crossing_rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Handshake
  // After either reset a request counts only once it has been seen low. The
  // reg_clk side withdraws a request that met rst_n up to four of its cycles
  // after the fall, which can be after this side has left a short reset.
  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      request_armed <= 1'b0;
    end else if (!request_sync) begin
      request_armed <= 1'b1;
    end
  end

  assign access = request_sync & ~acknowledge & request_armed;

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clk_up <= 1'b0;
    end else begin
      clk_up <= 1'b1;
    end
  end

  // Entry write
  // A DEPTH word commits the staged STENCIL word of the same entry, or else
  // the entry's own first word.
  assign table_entry = held_addr[DRAW_W:1];
  assign entry_state = draw_state[table_entry];
  assign table_write = access & held_write & ~held_addr[REG_ADDR_W-1] & held_addr[0];
  assign stencil_word = held_use_staged ? held_staged : {entry_state[ST_STENCIL_TEST_EN], entry_state[ST_STENCIL_FUNC +: 3], entry_state[ST_STENCIL_WRITE_MASK +: 8], entry_state[ST_STENCIL_READ_MASK +: 8], entry_state[ST_STENCIL_REF +: 8]};

  always_comb begin
    table_state = '0;
    table_state[ST_DEPTH_FUNC +: 3] = held_depth_word[2:0];
    table_state[ST_DEPTH_TEST_EN] = held_depth_word[3];
    table_state[ST_DEPTH_WRITE_EN] = held_depth_word[4];
    table_state[ST_SFAIL_OP +: 3] = held_depth_word[7:5];
    table_state[ST_ZFAIL_OP +: 3] = held_depth_word[10:8];
    table_state[ST_ZPASS_OP +: 3] = held_depth_word[13:11];
    table_state[ST_STENCIL_REF +: 8] = stencil_word[7:0];
    table_state[ST_STENCIL_READ_MASK +: 8] = stencil_word[15:8];
    table_state[ST_STENCIL_WRITE_MASK +: 8] = stencil_word[23:16];
    table_state[ST_STENCIL_FUNC +: 3] = stencil_word[26:24];
    table_state[ST_STENCIL_TEST_EN] = stencil_word[27];
  end

  // Read data
  always_comb begin
    read_next = '0;
    if (!held_addr[REG_ADDR_W-1]) begin
      if (held_addr[0]) begin
        read_next[2:0] = entry_state[ST_DEPTH_FUNC +: 3];
        read_next[3] = entry_state[ST_DEPTH_TEST_EN];
        read_next[4] = entry_state[ST_DEPTH_WRITE_EN];
        read_next[7:5] = entry_state[ST_SFAIL_OP +: 3];
        read_next[10:8] = entry_state[ST_ZFAIL_OP +: 3];
        read_next[13:11] = entry_state[ST_ZPASS_OP +: 3];
      end else begin
        read_next[7:0] = entry_state[ST_STENCIL_REF +: 8];
        read_next[15:8] = entry_state[ST_STENCIL_READ_MASK +: 8];
        read_next[23:16] = entry_state[ST_STENCIL_WRITE_MASK +: 8];
        read_next[26:24] = entry_state[ST_STENCIL_FUNC +: 3];
        read_next[27] = entry_state[ST_STENCIL_TEST_EN];
      end
    end else if (held_addr == REG_STATUS) begin
      read_next[0] = init_done;
    end else if (held_addr == REG_FLUSH_WRITTEN) begin
      read_next[COUNT_W-1:0] = flush_written;
    end
  end

  zs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_next;
  end

endmodule
