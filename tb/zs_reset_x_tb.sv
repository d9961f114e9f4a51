`timescale 1ns/1ps
// Four-state reset run: no control output may stay unknown once the resets have acted
module zs_reset_x_tb;
  import zs_pkg::*;

  localparam real RESET_NS = 40.0;
  localparam real REG_HALF_NS = 5.0;

  real clk_half;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  wire [TOP_CHAINS-1:0] scan_out;

  logic qin_valid [NUM_PORTS];
  wire qin_ready [NUM_PORTS];
  logic [QUAD_DEPTH_W-1:0] qin_depth [NUM_PORTS];
  logic [NUM_SAMPLES-1:0] qin_cover [NUM_PORTS];
  logic [POS_W-1:0] qin_pos [NUM_PORTS];
  logic [DRAW_W-1:0] qin_draw [NUM_PORTS];
  logic qin_mark [NUM_PORTS];
  wire pass_valid [NUM_PORTS];
  wire [NUM_SAMPLES-1:0] pass_mask [NUM_PORTS];
  wire [TAG_W-1:0] pass_tag [NUM_PORTS];
  logic load_valid;
  wire load_ready;
  logic [BEAT_W-1:0] load_data;
  wire flush_valid;
  logic flush_ready;
  wire [BEAT_W-1:0] flush_data;
  logic reg_req;
  logic reg_we;
  logic [REG_ADDR_W-1:0] reg_addr;
  logic [REG_DATA_W-1:0] reg_wdata;
  wire reg_ack;
  wire [REG_DATA_W-1:0] reg_rdata;

  zs_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .qin0_valid (qin_valid[0]),
    .qin0_ready (qin_ready[0]),
    .qin0_depth (qin_depth[0]),
    .qin0_cover (qin_cover[0]),
    .qin0_pos   (qin_pos[0]),
    .qin0_draw  (qin_draw[0]),
    .qin0_mark  (qin_mark[0]),
    .qin1_valid (qin_valid[1]),
    .qin1_ready (qin_ready[1]),
    .qin1_depth (qin_depth[1]),
    .qin1_cover (qin_cover[1]),
    .qin1_pos   (qin_pos[1]),
    .qin1_draw  (qin_draw[1]),
    .qin1_mark  (qin_mark[1]),
    .qin2_valid (qin_valid[2]),
    .qin2_ready (qin_ready[2]),
    .qin2_depth (qin_depth[2]),
    .qin2_cover (qin_cover[2]),
    .qin2_pos   (qin_pos[2]),
    .qin2_draw  (qin_draw[2]),
    .qin2_mark  (qin_mark[2]),
    .qin3_valid (qin_valid[3]),
    .qin3_ready (qin_ready[3]),
    .qin3_depth (qin_depth[3]),
    .qin3_cover (qin_cover[3]),
    .qin3_pos   (qin_pos[3]),
    .qin3_draw  (qin_draw[3]),
    .qin3_mark  (qin_mark[3]),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_data  (load_data),
    .pass0_valid(pass_valid[0]),
    .pass0_mask (pass_mask[0]),
    .pass0_tag  (pass_tag[0]),
    .pass1_valid(pass_valid[1]),
    .pass1_mask (pass_mask[1]),
    .pass1_tag  (pass_tag[1]),
    .pass2_valid(pass_valid[2]),
    .pass2_mask (pass_mask[2]),
    .pass2_tag  (pass_tag[2]),
    .pass3_valid(pass_valid[3]),
    .pass3_mask (pass_mask[3]),
    .pass3_tag  (pass_tag[3]),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_data (flush_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  int errors;
  bit core_checks;
  bit reg_checks;
  int core_edges;
  int reg_edges;
  bit [NUM_SAMPLES-1:0] want_mask [NUM_PORTS][$];
  bit [TAG_W-1:0] want_tag [NUM_PORTS][$];
  int flush_beats;
  bit [31:0] flush_value;
  bit [31:0] read_data;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $error("cycle %0d: %s", core_edges, text);
    end
  endtask

  // Clocks start low and rise first half a period after time 0
  initial begin
    clk = 1'b0;
    clk_half = 0.345;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(1.233);
    forever begin
      #(REG_HALF_NS);
      reg_clk = ~reg_clk;
    end
  end

  // Control outputs known from the second edge after each reset fell
  always @(posedge clk) begin
    core_edges++;
    if (core_checks && core_edges >= 2) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        if ($isunknown(qin_ready[k]) || $isunknown(pass_valid[k])) begin
          fail($sformatf("port %0d: qin_ready %b pass_valid %b", k, qin_ready[k], pass_valid[k]));
        end
        if (!rst_n && (qin_ready[k] !== 1'b0 || pass_valid[k] !== 1'b0)) begin
          fail($sformatf("port %0d active during rst_n", k));
        end
        if (pass_valid[k] === 1'b1) begin
          if ($isunknown(pass_mask[k]) || $isunknown(pass_tag[k])) begin
            fail($sformatf("pass%0d mask %h tag %h unknown", k, pass_mask[k], pass_tag[k]));
          end else if (want_mask[k].size() == 0) begin
            fail($sformatf("pass%0d with no quad", k));
          end else begin
            if (pass_mask[k] !== want_mask[k][0] || pass_tag[k] !== want_tag[k][0]) begin
              fail($sformatf("pass%0d mask %h tag %h, expected %h %h", k, pass_mask[k],
                             pass_tag[k], want_mask[k][0], want_tag[k][0]));
            end
            void'(want_mask[k].pop_front());
            void'(want_tag[k].pop_front());
          end
        end
      end
      if ($isunknown(load_ready) || $isunknown(flush_valid)) begin
        fail($sformatf("load_ready %b flush_valid %b", load_ready, flush_valid));
      end
      if (!rst_n && (load_ready !== 1'b0 || flush_valid !== 1'b0)) begin
        fail("load_ready or flush_valid active during rst_n");
      end
      if (flush_valid === 1'b1 && flush_ready) begin
        for (int s = 0; s < NUM_SAMPLES; s++) begin
          if (flush_data[32*s +: 32] !== flush_value) begin
            fail($sformatf("flush beat %0d sample %0d is %h, expected %h", flush_beats, s,
                           flush_data[32*s +: 32], flush_value));
            break;
          end
        end
        flush_beats++;
      end
    end
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_checks && reg_edges >= 2 && $isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end
    if (reg_checks && reg_edges >= 2 && !reg_rst_n && reg_ack !== 1'b0) begin
      fail("reg_ack high during reg_rst_n");
    end
  end

  task automatic clear_inputs();
    for (int k = 0; k < NUM_PORTS; k++) begin
      qin_valid[k] = 1'b0;
      qin_depth[k] = '0;
      qin_cover[k] = '0;
      qin_pos[k] = '0;
      qin_draw[k] = '0;
      qin_mark[k] = 1'b0;
    end
    load_valid = 1'b0;
    load_data = '0;
    flush_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
  endtask

  task automatic both_resets(bit at_start);
    if (!at_start) begin
      @(posedge clk);
      #(clk_half * 0.6);
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_edges = 0;
    reg_edges = 0;
    core_checks = 1'b1;
    reg_checks = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // Beats are offered on the falling edge and taken at the next rising edge
  task automatic send(int k, bit mark, bit [8:0] pos, bit [3:0] draw, bit [15:0] coverage,
                      bit [23:0] depth, bit [31:0] command);
    int waited = 0;
    @(negedge clk);
    qin_valid[k] = 1'b1;
    qin_mark[k] = mark;
    qin_pos[k] = pos;
    qin_draw[k] = draw;
    qin_cover[k] = coverage;
    for (int s = 0; s < NUM_SAMPLES; s++) begin
      qin_depth[k][24*s +: 24] = depth;
    end
    if (mark) begin
      qin_depth[k][31:0] = command;
    end
    forever begin
      @(posedge clk);
      if (qin_ready[k] === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("port %0d never ready", k));
        break;
      end
    end
    @(negedge clk);
    qin_valid[k] = 1'b0;
  endtask

  task automatic reg_access(bit we, bit [5:0] addr, bit [31:0] wdata);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (waited >= 200) begin
      fail($sformatf("no reg_ack for 0x%02h", addr));
    end
    read_data = reg_rdata;
    if (!we && $isunknown(reg_rdata)) begin
      fail($sformatf("reg_rdata %h unknown for 0x%02h", reg_rdata, addr));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
  endtask

  task automatic expect_pass(int k, bit [15:0] mask, bit [8:0] pos, bit [3:0] draw);
    want_mask[k].push_back(mask);
    want_tag[k].push_back({pos, draw});
  endtask

  // Quads held from the release, a flush of the first tile, an entry and two quads
  task automatic traffic_after_reset();
    int waited;
    bit [8:0] pos;

    for (int k = 0; k < NUM_PORTS; k++) begin
      pos = 9'(37 * k + 5);
      expect_pass(k, 16'hA5C3 ^ 16'(k), pos, 4'(k + 3));
    end
    fork
      send(0, 1'b0, 9'(5), 4'd3, 16'hA5C3, 24'h123456, 0);
      send(1, 1'b0, 9'(42), 4'd4, 16'hA5C2, 24'h123456, 0);
      send(2, 1'b0, 9'(79), 4'd5, 16'hA5C1, 24'h123456, 0);
      send(3, 1'b0, 9'(116), 4'd6, 16'hA5C0, 24'h123456, 0);
    join
    flush_value = RESET_CLEAR_VALUE;
    flush_beats = 0;
    fork
      send(0, 1'b1, 0, 0, 16'h0001, 0, 32'h0012_3456);
      send(1, 1'b1, 0, 0, 16'h0000, 0, 0);
      send(2, 1'b1, 0, 0, 16'h0000, 0, 0);
      send(3, 1'b1, 0, 0, 16'h0000, 0, 0);
    join
    waited = 0;
    while (flush_beats < 512 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (flush_beats != 512) begin
      fail($sformatf("%0d flush beats after the first tile, expected 512", flush_beats));
    end

    reg_access(1'b1, 6'd2, {4'd0, 1'b0, 3'd7, 8'hFF, 8'hFF, 8'h00});
    reg_access(1'b1, 6'd3, {18'd0, 3'd0, 3'd0, 3'd0, 1'b1, 1'b1, 3'd1});
    reg_access(1'b0, 6'd3, 0);
    if (read_data !== 32'h0000_0019) begin
      fail($sformatf("DRAW[1].DEPTH read %h", read_data));
    end
    reg_access(1'b0, 6'h20, 0);
    if (read_data[1:0] !== 2'b01) begin
      fail($sformatf("STATUS read %h", read_data));
    end
    reg_access(1'b0, 6'h21, 0);
    if (read_data !== 32'd0) begin
      fail($sformatf("FLUSH_WRITTEN read %h", read_data));
    end

    expect_pass(2, 16'hFFFF, 9'd300, 4'd1);
    expect_pass(2, 16'h0000, 9'd300, 4'd1);
    send(2, 1'b0, 9'd300, 4'd1, 16'hFFFF, 24'h400000, 0);
    send(2, 1'b0, 9'd300, 4'd1, 16'hFFFF, 24'h500000, 0);
    repeat (40) @(posedge clk);
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (want_mask[k].size() != 0) begin
        fail($sformatf("port %0d: %0d pass masks missing", k, want_mask[k].size()));
        want_mask[k].delete();
        want_tag[k].delete();
      end
    end
  endtask

  initial begin
    errors = 0;
    core_checks = 1'b0;
    reg_checks = 1'b0;
    core_edges = 0;
    reg_edges = 0;
    flush_beats = 0;
    flush_value = RESET_CLEAR_VALUE;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    clear_inputs();

    // Unknown state with both resets low from the start, at their minimum length
    both_resets(1'b1);
    traffic_after_reset();

    // Scan shift with both clocks at 10 ns, then a reset and traffic again
    core_checks = 1'b0;
    reg_checks = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk_half = REG_HALF_NS;
    repeat (100) begin
      @(negedge clk);
      scan_in = 6'($urandom);
    end
    scan_en = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    clk_half = 0.345;
    repeat (5) @(posedge clk);
    both_resets(1'b0);
    traffic_after_reset();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #60000.0;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
