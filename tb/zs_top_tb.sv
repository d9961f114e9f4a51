`timescale 1ns/1ps
// Self-checking testbench of zs_top against the reference model
module zs_top_tb;
  import zs_pkg::*;
  import zs_ref_pkg::*;

  localparam int MAX_LATENCY = 14;
  localparam int CLEAR_LIMIT = 200;
  localparam real RESET_NS = 40.0;
  localparam int REG_TIMEOUT = 400;
  localparam int CONTENDED_LIMIT = 4000;
  localparam real REG_DRIVE_NS = 1.0;
  localparam int RESET_ACK_EDGES = 2;

  typedef struct {
    bit mark;
    bit [POS_W-1:0] pos;
    bit [DRAW_W-1:0] draw;
    bit [NUM_SAMPLES-1:0] coverage;
    quad_depth_t depth;
    int idle_before;
  } port_beat_t;

  // Clocks, resets and test controls
  real clk_period;
  real reg_period;
  real reg_phase;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  wire [TOP_CHAINS-1:0] scan_out;

  // Quad ports and pass masks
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

  // Tile streams
  logic load_valid;
  wire load_ready;
  logic [BEAT_W-1:0] load_data;
  wire flush_valid;
  logic flush_ready;
  wire [BEAT_W-1:0] flush_data;

  // Register port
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

  zs_ref_model model;
  string test_name;
  int seed;
  bit [63:0] rng;
  longint cycle;
  bit finished;

  // Port drivers
  port_beat_t port_queue [NUM_PORTS][$];
  bit presenting [NUM_PORTS];
  int idle_count [NUM_PORTS];
  int port_gap [NUM_PORTS];
  bit junk_when_idle;

  // Stream drivers
  int load_gap;
  int load_style;
  bit load_presenting;
  int flush_ready_percent;
  int flush_hold_cycles;
  bit flush_was_stuck;

  // Reset windows
  bit checks_on;
  bit core_window;
  int core_rise_edges;
  bit ready_seen [NUM_PORTS];
  bit clear_late_reported;
  int clear_cycles_max;
  real core_fall_time;
  real reg_fall_time;
  real reg_edge_time;
  int reg_edges_after_fall;
  int reg_edges_after_reg_fall;
  int falls_on_reg_edge;
  int acks_after_fall [RESET_ACK_EDGES + 1];
  int resets_core;
  int resets_reg;

  // Reset edge sweep, quad ports then the load port
  localparam int EDGE_PORTS = NUM_PORTS + 1;
  bit edge_watch;
  bit edge_in_reset;
  bit edge_first;
  int edge_offset_ps;
  real edge_fall_time;
  longint edge_count;
  longint ready_edge [EDGE_PORTS];
  longint take_edge [EDGE_PORTS];
  longint pass_edge;
  longint flush_edge;
  int edge_takes_first [EDGE_PORTS];
  int edge_takes_later [EDGE_PORTS];
  int edge_idle [EDGE_PORTS];
  int edge_outputs_first;
  int edge_outputs_later;

  // Acceptance bookkeeping
  longint slice_free [NUM_SLICES];
  longint port_free [NUM_PORTS];
  bit after_marker [NUM_PORTS];
  longint last_touch_cycle [int];
  int last_touch_port [int];
  zs_ref_quad last_pass_quad [NUM_PORTS];
  longint last_pass_cycle [NUM_PORTS];
  bit flush_reported;
  bit load_reported;

  // Figures and coverage
  bit measure_on;
  longint tile_first [int];
  longint tile_last [int];
  int tile_quads [int];
  int max_latency;
  int max_gap;
  int gap_pairs;
  int stall_cycles;
  int quads_total;
  int contended_total;
  int conflict_edges;
  int same_edge_same_pos;
  int near_same_port [6];
  int near_cross_port [6];
  int marker_waits;
  int load_gaps_seen;
  int flush_stalls_seen;
  int flush_beats_total;
  int load_beats_total;
  int tiles_flushed;

  // Register requester
  bit reg_busy;
  bit reg_abort;
  bit reg_ack_seen;
  int reg_accesses;
  int reg_ack_low_errors;

  // Sequence state
  int recent_index [NUM_SLICES];
  bit mix_stop;
  bit background_on;
  bit background_registers;
  int background_draws;
  int sweep_points;
  real last_ack_rise;
  real last_ack_fall;
  real last_request_drop;

  // Random numbers

  function automatic bit [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic quad_depth_t random_depth_field();
    quad_depth_t value;
    for (int w = 0; w < QUAD_DEPTH_W / 32; w++) begin
      value[32*w +: 32] = random32();
    end
    return value;
  endfunction

  // Positions and beats

  function automatic bit [8:0] position(int slice, int index);
    bit [4:0] qx;
    bit [3:0] qy;
    qx = {index[2:0], slice[1:0]};
    qy = {index[5:3], slice[2]};
    return {qy, qx};
  endfunction

  function automatic int slice_of(bit [8:0] pos);
    return int'({pos[5], pos[1:0]});
  endfunction

  // Reporting

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic string ports_text();
    return $sformatf("ready %b%b%b%b valid %b%b%b%b", qin_ready[3], qin_ready[2], qin_ready[1],
                     qin_ready[0], qin_valid[3], qin_valid[2], qin_valid[1], qin_valid[0]);
  endfunction

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("summary: %0d quads (%0d contended), %0d conflict edges, %0d flush beats, %0d load beats, %0d register accesses",
             quads_total, contended_total, conflict_edges, flush_beats_total, load_beats_total,
             reg_accesses);
    $display("summary: %0d core resets, %0d register resets, slowest clear %0d cycles",
             resets_core, resets_reg, clear_cycles_max);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void require(bit condition, string text);
    if (!condition) begin
      fail($sformatf("test did not reach: %s", text));
    end
  endfunction

  // Clock-domain checks and drivers, in a fixed order at every edge

  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (!checks_on) begin
      drive_ports();
      drive_load(1'b0);
      drive_flush_ready();
    end else begin
      check_reset_window();
      take_beats();
      check_passes();
      check_flush();
      check_load();
      if (model.errors > model.max_reports) begin
        finish_bench();
      end
    end
  end

  function automatic void check_reset_window();
    bit any_ready = 1'b0;
    bit outputs_low = 1'b1;

    for (int k = 0; k < NUM_PORTS; k++) begin
      any_ready |= qin_ready[k];
      outputs_low &= !pass_valid[k];
    end
    outputs_low &= !load_ready && !flush_valid;

    if (core_window) begin
      if (!rst_n && (any_ready || !outputs_low)) begin
        fail($sformatf("output active during rst_n: %s load_ready %b flush_valid %b pass %b%b%b%b",
                       ports_text(), load_ready, flush_valid, pass_valid[3], pass_valid[2],
                       pass_valid[1], pass_valid[0]));
      end
      if (rst_n && any_ready) begin
        core_window = 1'b0;
        model.set_cleared();
        if (core_rise_edges > clear_cycles_max) begin
          clear_cycles_max = core_rise_edges;
        end
      end else if (rst_n && !outputs_low) begin
        fail("pass, flush or load active before the clear after rst_n finished");
      end
    end

    if (rst_n && core_rise_edges >= 0) begin
      core_rise_edges++;
      for (int k = 0; k < NUM_PORTS; k++) begin
        ready_seen[k] |= qin_ready[k];
      end
      if (core_rise_edges > CLEAR_LIMIT + 1 && !clear_late_reported) begin
        if (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3])) begin
          fail($sformatf("qinK_ready not up %0d cycles after rst_n rose (seen %b%b%b%b)",
                         CLEAR_LIMIT, ready_seen[3], ready_seen[2], ready_seen[1], ready_seen[0]));
          clear_late_reported = 1'b1;
        end
        core_rise_edges = -1;
      end
    end
  endfunction

  function automatic void take_beats();
    bit taken [NUM_PORTS];
    int per_slice [NUM_SLICES];
    int slice;
    int key;
    longint gap;
    longint issue;
    zs_ref_quad quad;
    bit waiting = 1'b0;

    for (int s = 0; s < NUM_SLICES; s++) begin
      per_slice[s] = 0;
    end
    for (int k = 0; k < NUM_PORTS; k++) begin
      taken[k] = qin_valid[k] && qin_ready[k];
      if (qin_ready[k] && !core_window && !model.port_may_accept(k)) begin
        fail($sformatf("qin%0d_ready high while tile %0d is not ready", k, model.port_tile[k]));
      end
      if (after_marker[k] && qin_valid[k] && !qin_ready[k]) begin
        waiting = 1'b1;
      end
      if (taken[k] && !qin_mark[k]) begin
        per_slice[slice_of(qin_pos[k])]++;
      end
    end
    if (waiting) begin
      marker_waits++;
      if (measure_on) begin
        stall_cycles++;
      end
    end

    for (int s = 0; s < NUM_SLICES; s++) begin
      if (per_slice[s] > 1) begin
        conflict_edges++;
      end
    end

    for (int k = 0; k < NUM_PORTS; k++) begin
      if (!taken[k]) begin
        continue;
      end
      if (core_window) begin
        fail($sformatf("port %0d took a beat before the clear after rst_n finished", k));
      end
      if (qin_mark[k]) begin
        model.accept_marker(k, qin_cover[k], qin_depth[k]);
        after_marker[k] = 1'b1;
        continue;
      end
      after_marker[k] = 1'b0;
      slice = slice_of(qin_pos[k]);
      quad = model.accept_quad(k, qin_pos[k], qin_draw[k], qin_cover[k], qin_depth[k]);

      // Issue without conflicts: a slice takes one quad a cycle and a port
      // issues in order, so a delay on either passes on to later quads.
      issue = cycle;
      if (slice_free[slice] > issue) begin
        issue = slice_free[slice];
      end
      if (port_free[k] > issue) begin
        issue = port_free[k];
      end
      slice_free[slice] = issue + 1;
      port_free[k] = issue + 1;
      quad.contended = (issue > cycle) || (per_slice[slice] > 1);
      quads_total++;
      if (quad.contended) begin
        contended_total++;
      end
      if (model.trace) begin
        $display("trace %0d: port %0d quad tile %0d pos %0d slice %0d draw %0d contended %0d", cycle,
                 k, quad.tile, quad.pos, slice, quad.draw, quad.contended);
      end

      key = quad.tile * 1024 + int'(qin_pos[k]);
      if (last_touch_cycle.exists(key)) begin
        gap = cycle - last_touch_cycle[key];
        if (gap <= 5) begin
          if (last_touch_port[key] == k) begin
            near_same_port[gap]++;
          end else begin
            near_cross_port[gap]++;
            if (gap == 0) begin
              same_edge_same_pos++;
            end
          end
        end
      end
      last_touch_cycle[key] = cycle;
      last_touch_port[key] = k;

      if (measure_on) begin
        if (!tile_first.exists(quad.tile)) begin
          tile_first[quad.tile] = cycle;
          tile_quads[quad.tile] = 0;
        end
        tile_last[quad.tile] = cycle;
        tile_quads[quad.tile]++;
      end
    end

    drive_ports_taken(taken);
  endfunction

  function automatic void check_passes();
    zs_ref_quad quad;
    longint latency;
    bit mask_ok;

    for (int k = 0; k < NUM_PORTS; k++) begin
      if (pass_valid[k]) begin
        if (model.expected[k].size() == 0) begin
          fail($sformatf("pass%0d valid with no quad due (tag %h mask %h)", k, pass_tag[k],
                         pass_mask[k]));
          continue;
        end
        quad = model.expected[k].pop_front();
        mask_ok = 1'b0;
        foreach (quad.masks[i]) begin
          if ((pass_mask[k] & quad.care) == (quad.masks[i] & quad.care)) begin
            mask_ok = 1'b1;
          end
        end
        if (mask_ok) begin
          model.resolve(quad, pass_mask[k]);
        end
        if (!mask_ok || pass_tag[k] != quad.tag) begin
          fail($sformatf("pass%0d mask %h tag %h, expected mask %h tag %h (tile %0d pos %0d draw %0d coverage %h accepted at %0d)",
                         k, pass_mask[k], pass_tag[k], quad.masks[0], quad.tag, quad.tile,
                         quad.pos, quad.draw, quad.coverage, quad.accept_cycle));
        end
        // Counted from the accepting edge to this one, which samples passK_valid
        latency = cycle - quad.accept_cycle;
        if (model.trace) begin
          $display("trace %0d: pass%0d pos %0d latency %0d", cycle, k, quad.pos, latency);
        end
        if (!quad.contended) begin
          if (latency > MAX_LATENCY && !quad.overdue_reported) begin
            fail($sformatf("pass%0d of uncontended quad accepted at %0d came after %0d cycles", k,
                           quad.accept_cycle, latency));
          end
          if (latency > max_latency) begin
            max_latency = int'(latency);
          end
        end
        if (last_pass_quad[k] != null && quad.accept_cycle == last_pass_quad[k].accept_cycle + 1
            && quad.pos == last_pass_quad[k].pos && quad.tile == last_pass_quad[k].tile
            && !quad.contended && !last_pass_quad[k].contended) begin
          gap_pairs++;
          if (cycle - last_pass_cycle[k] > max_gap) begin
            max_gap = int'(cycle - last_pass_cycle[k]);
          end
          if (cycle - last_pass_cycle[k] != 1) begin
            fail($sformatf("back-to-back quads at %0d on port %0d left %0d cycles apart", quad.pos,
                           k, cycle - last_pass_cycle[k]));
          end
        end
        last_pass_quad[k] = quad;
        last_pass_cycle[k] = cycle;
      end else if (model.expected[k].size() > 0) begin
        quad = model.expected[k][0];
        latency = cycle - quad.accept_cycle;
        if (!quad.overdue_reported && ((!quad.contended && latency > MAX_LATENCY)
            || latency > CONTENDED_LIMIT)) begin
          fail($sformatf("pass%0d missing for quad accepted at %0d (tile %0d pos %0d, contended %0d)",
                         k, quad.accept_cycle, quad.tile, quad.pos, quad.contended));
          quad.overdue_reported = 1'b1;
        end
      end
    end
  endfunction

  function automatic void check_flush();
    beat_t want;
    bit [15:0] care;

    if (flush_was_stuck && !flush_valid) begin
      fail("flush_valid fell before its beat was taken");
    end
    flush_was_stuck = flush_valid && !flush_ready;
    if (!flush_ready) begin
      flush_stalls_seen++;
    end

    if (flush_valid) begin
      if (!model.flush_due()) begin
        if (!flush_reported) begin
          fail("flush_valid high with no flush beat due");
          flush_reported = 1'b1;
        end
      end else begin
        want = model.flush_expected();
        care = model.flush_care();
        if (flush_data != want) begin
          for (int s = 0; s < NUM_SAMPLES; s++) begin
            if (care[s] && flush_data[32*s +: 32] != want[32*s +: 32]) begin
              fail($sformatf("flush beat %0d of tile %0d sample %0d is %h, expected %h",
                             model.flush_position, model.flush_tile(), s, flush_data[32*s +: 32],
                             want[32*s +: 32]));
              break;
            end
          end
        end
        if (flush_ready) begin
          flush_beats_total++;
          if (model.flush_position == TILE_POSITIONS - 1) begin
            tiles_flushed++;
          end
          model.flush_taken();
        end
      end
    end
    drive_flush_ready();
  endfunction

  function automatic void check_load();
    bit taken;

    if (load_ready && !model.load_due() && !load_reported) begin
      fail("load_ready high with no load due");
      load_reported = 1'b1;
    end
    taken = load_ready && load_valid;
    if (taken) begin
      load_beats_total++;
      model.load_beat(load_data);
    end
    if (load_ready && !load_valid) begin
      load_gaps_seen++;
    end
    drive_load(taken);
  endfunction

  // Drivers

  function automatic void drive_ports_taken(bit taken [NUM_PORTS]);
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (taken[k] && presenting[k]) begin
        void'(port_queue[k].pop_front());
        presenting[k] = 1'b0;
      end
    end
    drive_ports();
  endfunction

  function automatic void drive_ports();
    port_beat_t beat;

    for (int k = 0; k < NUM_PORTS; k++) begin
      if (!presenting[k] && port_queue[k].size() > 0) begin
        if (idle_count[k] < port_queue[k][0].idle_before || chance(port_gap[k])) begin
          idle_count[k]++;
        end else begin
          idle_count[k] = 0;
          presenting[k] = 1'b1;
        end
      end
      if (presenting[k]) begin
        beat = port_queue[k][0];
        qin_valid[k] <= 1'b1;
        qin_mark[k] <= beat.mark;
        qin_pos[k] <= beat.pos;
        qin_draw[k] <= beat.draw;
        qin_cover[k] <= beat.coverage;
        qin_depth[k] <= beat.depth;
      end else begin
        qin_valid[k] <= 1'b0;
        if (junk_when_idle) begin
          qin_mark[k] <= random32() % 2 == 0;
          qin_pos[k] <= 9'(random32());
          qin_draw[k] <= 4'(random32());
          qin_cover[k] <= 16'(random32());
          qin_depth[k][31:0] <= random32();
        end
      end
    end
  endfunction

  function automatic beat_t next_load_beat();
    beat_t beat;
    bit [7:0] stencil;
    bit [23:0] depth;
    for (int s = 0; s < NUM_SAMPLES; s++) begin
      case (load_style)
        0: begin
          stencil = 8'(random_below(4));
          depth = 24'h200000 + 24'(random32() % 24'hDFFFFF);
        end
        1: begin
          case (random_below(8))
            0: stencil = 8'h00;
            1: stencil = 8'h01;
            2: stencil = 8'h7F;
            3: stencil = 8'h80;
            4: stencil = 8'hFE;
            5: stencil = 8'hFF;
            default: stencil = 8'(random32());
          endcase
          depth = chance(30) ? 24'(24'h800000 + random_below(4)) : 24'(random32());
        end
        default: begin
          stencil = 8'(random32());
          depth = 24'(random32());
        end
      endcase
      beat[32*s +: 32] = {stencil, depth};
    end
    return beat;
  endfunction

  function automatic void drive_load(bit taken);
    if (taken) begin
      load_presenting = 1'b0;
    end
    if (!load_presenting && !chance(load_gap)) begin
      load_presenting = 1'b1;
      load_data <= next_load_beat();
    end
    load_valid <= load_presenting;
  endfunction

  function automatic void drive_flush_ready();
    if (flush_hold_cycles > 0) begin
      flush_hold_cycles--;
      flush_ready <= 1'b0;
    end else begin
      flush_ready <= chance(flush_ready_percent);
    end
  endfunction

  // Register port checks

  always @(posedge reg_clk) begin
    // Edges since each reset fell. An edge in the same time step as a fall
    // counts as the edge before it (number 0), whichever of the two the
    // simulator runs first.
    reg_edge_time = $realtime;
    if ($realtime > core_fall_time) begin
      reg_edges_after_fall++;
    end else if ($realtime == core_fall_time) begin
      falls_on_reg_edge++;
    end
    if ($realtime > reg_fall_time) begin
      reg_edges_after_reg_fall++;
    end

    if (!reg_rst_n) begin
      // reg_rst_n reaches the port through its synchronizer, so reg_ack may
      // still be high at the first edge
      if (reg_ack && checks_on && reg_edges_after_reg_fall > 1) begin
        reg_ack_low_errors++;
        if (reg_ack_low_errors == 1) begin
          fail("reg_ack high during reg_rst_n");
        end
      end
    end else if (checks_on && reg_ack && !reg_ack_seen && !reg_req) begin
      fail("reg_ack rose with no request");
    end
    reg_ack_seen = reg_ack;
  end

  always @(negedge reg_ack) begin
    last_ack_fall = $realtime;
  end

  always @(negedge reg_req) begin
    last_request_drop = $realtime;
  end

  always @(posedge reg_ack) begin
    last_ack_rise = $realtime;
    if (checks_on && model != null) begin
      if (!reg_rst_n && reg_edges_after_reg_fall > 0) begin
        fail("reg_ack rose while reg_rst_n was low");
      end
      if (rst_n) begin
        model.access_commit();
      end else if (reg_edges_after_fall <= RESET_ACK_EDGES) begin
        // The register port sees rst_n through two reg_clk stages, so this
        // access was done before the reset
        acks_after_fall[reg_edges_after_fall]++;
        model.access_before_reset();
      end else begin
        fail($sformatf("reg_ack rose while rst_n was low, at reg_clk edge %0d after the fall",
                       reg_edges_after_fall));
        model.access_commit();
      end
    end
  end

  // Resets

  function automatic void core_reset_fall();
    core_fall_time = $realtime;
    reg_edges_after_fall = 0;
    if (reg_edge_time == $realtime) begin
      falls_on_reg_edge++;
    end
    model.reset_core();
    core_window = 1'b1;
    core_rise_edges = -1;
    clear_late_reported = 1'b0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      port_queue[k].delete();
      presenting[k] = 1'b0;
      idle_count[k] = 0;
      after_marker[k] = 1'b0;
      ready_seen[k] = 1'b0;
      last_pass_quad[k] = null;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_free[s] = 0;
    end
    for (int k = 0; k < NUM_PORTS; k++) begin
      port_free[k] = 0;
    end
    last_touch_cycle.delete();
    last_touch_port.delete();
    load_presenting = 1'b0;
    flush_was_stuck = 1'b0;
    flush_reported = 1'b0;
    load_reported = 1'b0;
    resets_core++;
  endfunction

  function automatic void core_reset_rise();
    core_rise_edges = 0;
  endfunction

  // Reset edge sweep, from the first clk edge after each fall of rst_n, with
  // counts per port of what each edge showed

  function automatic string edge_port_name(int port);
    return (port < NUM_PORTS) ? $sformatf("qin%0d", port) : "load";
  endfunction

  function automatic bit edge_valid(int port);
    return (port < NUM_PORTS) ? qin_valid[port] : load_valid;
  endfunction

  function automatic bit edge_ready(int port);
    return (port < NUM_PORTS) ? qin_ready[port] : load_ready;
  endfunction

  function automatic bit all_passes_valid();
    bit all_valid = 1'b1;
    for (int k = 0; k < NUM_PORTS; k++) begin
      all_valid &= pass_valid[k];
    end
    return all_valid;
  endfunction

  function automatic void check_reset_edge();
    string when = edge_first ? "the first edge" : "a later edge";
    real offset_ps = ($realtime - edge_fall_time) * 1000.0;
    bit any_pass = 1'b0;

    if (edge_first && (offset_ps < edge_offset_ps - 0.5 || offset_ps > edge_offset_ps + 0.5)) begin
      fail($sformatf("rst_n fell %0.1f ps before the edge, not %0d ps", offset_ps, edge_offset_ps));
    end
    for (int p = 0; p < EDGE_PORTS; p++) begin
      if (!edge_valid(p)) begin
        edge_idle[p]++;
      end else if (edge_ready(p)) begin
        if (edge_first) begin
          edge_takes_first[p]++;
        end else begin
          edge_takes_later[p]++;
        end
        fail($sformatf("reset at offset %0d ps: %s took a beat at %0.3f ns, %s after rst_n fell",
                       edge_offset_ps, edge_port_name(p), $realtime, when));
      end
    end
    for (int k = 0; k < NUM_PORTS; k++) begin
      any_pass |= pass_valid[k];
    end
    if (any_pass || flush_valid) begin
      if (edge_first) begin
        edge_outputs_first++;
      end else begin
        edge_outputs_later++;
      end
      fail($sformatf("reset at offset %0d ps: pass %b%b%b%b flush_valid %b at %0.3f ns, %s after rst_n fell",
                     edge_offset_ps, pass_valid[3], pass_valid[2], pass_valid[1], pass_valid[0],
                     flush_valid, $realtime, when));
    end
    edge_first = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (edge_watch) begin
      edge_count++;
      for (int p = 0; p < EDGE_PORTS; p++) begin
        if (edge_ready(p)) begin
          ready_edge[p] = edge_count;
        end
        if (edge_ready(p) && edge_valid(p)) begin
          take_edge[p] = edge_count;
        end
      end
      if (all_passes_valid()) begin
        pass_edge = edge_count;
      end
      if (flush_valid) begin
        flush_edge = edge_count;
      end
      if (edge_in_reset && !rst_n) begin
        check_reset_edge();
      end else begin
        edge_in_reset = 1'b0;
      end
    end
  end

  function automatic void reg_reset_fall();
    model.reset_reg();
    reg_req = 1'b0;
    reg_abort = 1'b1;
    reg_fall_time = $realtime;
    reg_edges_after_reg_fall = 0;
    reg_ack_low_errors = 0;
    resets_reg++;
  endfunction

  // Stimulus and tests sit in a class because the simulator would otherwise
  // copy every task into each of its callers
  class zs_top_tests;

    function automatic quad_depth_t flat_depth(bit [23:0] depth);
      quad_depth_t value;
      for (int s = 0; s < NUM_SAMPLES; s++) begin
        value[24*s +: 24] = depth;
      end
      return value;
    endfunction

    function automatic quad_depth_t spread_depth(bit [23:0] base, int spread);
      quad_depth_t value;
      int offset;
      for (int s = 0; s < NUM_SAMPLES; s++) begin
        offset = random_below(2 * spread + 1) - spread;
        value[24*s +: 24] = base + 24'(offset);
      end
      return value;
    endfunction

    function automatic bit [15:0] random_cover();
      bit [15:0] coverage;
      if (chance(55)) begin
        return 16'hFFFF;
      end
      coverage = 16'(random32());
      return (coverage == 0) ? 16'h0001 : coverage;
    endfunction

    function automatic port_beat_t make_quad(bit [8:0] pos, bit [3:0] draw, bit [15:0] coverage,
                                             quad_depth_t depth, int idle = 0);
      port_beat_t beat;
      beat.mark = 1'b0;
      beat.pos = pos;
      beat.draw = draw;
      beat.coverage = coverage;
      beat.depth = depth;
      beat.idle_before = idle;
      return beat;
    endfunction

    // Port 0 carries the commands; every other field is noise that must be ignored
    function automatic port_beat_t make_marker(int port, bit flush, bit load, bit [31:0] clear_value,
                                               int idle = 0);
      port_beat_t beat;
      beat.mark = 1'b1;
      beat.pos = 9'(random32());
      beat.draw = 4'(random32());
      beat.coverage = 16'(random32());
      beat.depth = random_depth_field();
      beat.idle_before = idle;
      if (port == 0) begin
        beat.coverage[0] = flush;
        beat.coverage[1] = load;
        beat.depth[31:0] = clear_value;
      end
      return beat;
    endfunction

    function automatic void push(int port, port_beat_t beat);
      port_queue[port].push_back(beat);
    endfunction

    function automatic void push_markers(bit flush, bit load, bit [31:0] clear_value);
      for (int k = 0; k < NUM_PORTS; k++) begin
        push(k, make_marker(k, flush, load, clear_value));
      end
    endfunction

    function automatic bit [31:0] random_clear_value();
      case (random_below(4))
        0: return RESET_CLEAR_VALUE;
        1: return {8'hFF, 24'(random32())};
        2: return {8'(random32()), 24'h000000};
        default: return random32();
      endcase
    endfunction

    // Draw-state words

    function automatic bit [31:0] stencil_word(bit enable, bit [2:0] func, bit [7:0] reference,
                                               bit [7:0] read_mask, bit [7:0] write_mask);
      return {4'd0, enable, func, write_mask, read_mask, reference};
    endfunction

    function automatic bit [31:0] depth_word(bit enable, bit [2:0] func, bit write, bit [2:0] sfail,
                                             bit [2:0] zfail, bit [2:0] zpass);
      return {18'd0, zpass, zfail, sfail, write, enable, func};
    endfunction

    task automatic reg_access(input bit we, input bit [5:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata);
      int waited;
      bit acked;

      while (reg_busy || !reg_rst_n) begin
        @(posedge reg_clk);
      end
      reg_busy = 1'b1;
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      if (!reg_rst_n) begin
        reg_busy = 1'b0;
        return;
      end
      reg_abort = 1'b0;
      reg_req = 1'b1;
      reg_we = we;
      reg_addr = addr;
      reg_wdata = wdata;
      model.access_begin(we, addr, wdata);
      reg_accesses++;
      rdata = '0;
      acked = 1'b0;
      waited = 0;

      while (!reg_abort) begin
        @(posedge reg_clk);
        if (reg_abort) begin
          break;
        end
        if (reg_ack) begin
          rdata = reg_rdata;
          model.access_read(reg_rdata);
          acked = 1'b1;
          break;
        end
        waited++;
        if (waited == REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for access to 0x%02h", addr));
          finish_bench();
        end
      end

      #(REG_DRIVE_NS);
      if (!reg_abort) begin
        reg_req = 1'b0;
        reg_we = 1'(random32());
        reg_addr = 6'(random32());
        reg_wdata = random32();
      end
      waited = 0;
      while (acked && !reg_abort) begin
        @(posedge reg_clk);
        if (reg_abort || !reg_ack) begin
          break;
        end
        waited++;
        if (waited == REG_TIMEOUT) begin
          fail($sformatf("reg_ack stayed high after the request for 0x%02h fell", addr));
          finish_bench();
        end
      end
      if (!reg_abort) begin
        model.access_end();
      end
      reg_busy = 1'b0;
    endtask

    task automatic reg_write(bit [5:0] addr, bit [31:0] wdata);
      bit [31:0] rdata;
      reg_access(1'b1, addr, wdata, rdata);
    endtask

    task automatic reg_read(bit [5:0] addr);
      bit [31:0] rdata;
      reg_access(1'b0, addr, random32(), rdata);
    endtask

    // Unused bits carry noise, which reads must not return
    task automatic write_entry(int e, bit [31:0] stencil, bit [31:0] depth);
      bit [31:0] noise = random32();
      reg_write(6'(2 * e), stencil | {noise[31:28], 28'd0});
      reg_write(6'(2 * e + 1), depth | {noise[17:0], 14'd0});
    endtask

    task automatic read_entry(int e);
      reg_read(6'(2 * e));
      reg_read(6'(2 * e + 1));
    endtask

    // Moves to a point away from both clocks' edges
    task automatic off_edge(real fraction);
      @(posedge clk);
      #(clk_period * (0.15 + 0.6 * fraction));
    endtask

    // A quad per port waits through every core reset, for the first ready cycle
    task automatic pulse_resets(bit core, bit register, real length);
      if (core) begin
        rst_n = 1'b0;
        core_reset_fall();
        for (int k = 0; k < NUM_PORTS; k++) begin
          push(k, make_quad(position(2 * k + random_below(2), random_below(64)),
                            4'(random_below(10)), random_cover(),
                            spread_depth(24'(random32()), 4096)));
        end
      end
      if (register) begin
        reg_rst_n = 1'b0;
        reg_reset_fall();
      end
      #(length);
      if (core) begin
        rst_n = 1'b1;
        core_reset_rise();
      end
      if (register) begin
        reg_rst_n = 1'b1;
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) begin
        @(posedge clk);
      end
    endtask

    task automatic wait_cleared();
      int waited = 0;
      while (core_window || !rst_n) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          fail("clear after rst_n never finished");
          finish_bench();
        end
      end
    endtask

    task automatic wait_ports_below(int level, int limit = 15000);
      int waited = 0;
      bit low;
      forever begin
        low = 1'b1;
        for (int k = 0; k < NUM_PORTS; k++) begin
          if (port_queue[k].size() > level) begin
            low = 1'b0;
          end
        end
        if (low) begin
          break;
        end
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("ports stopped taking beats: queues %0d %0d %0d %0d, %s, tiles %0d %0d %0d %0d",
                         port_queue[0].size(), port_queue[1].size(), port_queue[2].size(),
                         port_queue[3].size(), ports_text(), model.port_tile[0],
                         model.port_tile[1], model.port_tile[2], model.port_tile[3]));
          finish_bench();
        end
      end
    endtask

    // Every beat taken and every result out
    task automatic wait_quiet(int limit = 15000);
      int waited = 0;
      wait_ports_below(0, limit);
      while (model.outstanding() > 0 || model.flush_due() || model.load_due()) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("unit did not drain: %0d results, flush due %0d, load due %0d",
                         model.outstanding(), model.flush_due(), model.load_due()));
          finish_bench();
        end
      end
      @(negedge clk);
    endtask

    task automatic wait_flushes(int limit = 15000);
      int waited = 0;
      while (model.flush_due()) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail("flush did not finish");
          finish_bench();
        end
      end
    endtask

    task automatic set_traffic(int gap, int load_percent_gap, int flush_percent);
      for (int k = 0; k < NUM_PORTS; k++) begin
        port_gap[k] = gap;
      end
      load_gap = load_percent_gap;
      flush_ready_percent = flush_percent;
    endtask

    // The start state is arbitrary and the resets are low from time zero,
    // with no falling edge, so outputs are judged from the release on
    task automatic power_on();
      checks_on = 1'b0;
      pulse_resets(1'b1, 1'b1, 50.0);
      checks_on = 1'b1;
      wait_cleared();
    endtask

    // Entry sets used by several tests

    task automatic program_basic_entries();
      write_entry(1, stencil_word(0, FUNC_ALWAYS, 0, 8'hFF, 8'hFF),
                  depth_word(1, FUNC_LESS, 1, OP_KEEP, OP_KEEP, OP_KEEP));
      write_entry(2, stencil_word(1, FUNC_ALWAYS, 8'h01, 8'hFF, 8'hFF),
                  depth_word(0, FUNC_LESS, 1, OP_INCR_WRAP, OP_INCR_WRAP, OP_INCR_WRAP));
      write_entry(3, stencil_word(1, FUNC_EQUAL, 8'h02, 8'hFF, 8'h03),
                  depth_word(1, FUNC_GEQUAL, 1, OP_KEEP, OP_INCR_SAT, OP_DECR_WRAP));
      write_entry(4, stencil_word(1, FUNC_ALWAYS, 8'h00, 8'hFF, 8'hFF),
                  depth_word(0, FUNC_NEVER, 0, OP_KEEP, OP_KEEP, OP_INVERT));
      write_entry(5, stencil_word(1, FUNC_LESS, 8'h05, 8'hFF, 8'hFF),
                  depth_word(1, FUNC_GREATER, 1, OP_INCR_SAT, OP_ZERO, OP_REPLACE));
      write_entry(6, stencil_word(1, FUNC_NOTEQUAL, 8'h03, 8'h0F, 8'hF0),
                  depth_word(1, FUNC_LEQUAL, 0, OP_DECR_SAT, OP_INVERT, OP_INCR_SAT));
      // Operations and a write mask with the stencil test off, which must not
      // touch the stencil
      write_entry(7, stencil_word(0, FUNC_NEVER, 8'h5A, 8'hFF, 8'hFF),
                  depth_word(1, FUNC_LEQUAL, 1, OP_INVERT, OP_REPLACE, OP_INCR_WRAP));
    endtask

    // Random quads over a few slices and positions
    function automatic port_beat_t random_quad(int slices, int positions, int first_draw,
                                               int draws, int idle = 0);
      int slice = random_below(slices);
      int index = random_below(positions);
      bit [23:0] base = 24'(random32());
      return make_quad(position(slice, index), 4'(first_draw + random_below(draws)), random_cover(),
                       spread_depth(base, 4096), idle);
    endfunction

    // Sustained workload and figures

    function automatic bit [8:0] workload_position(int slice);
      int index;
      int roll = random_below(100);
      if (roll < 30) begin
        index = recent_index[slice];
      end else if (roll < 70) begin
        index = (recent_index[slice] + random_below(7) - 3) & 63;
      end else begin
        index = random_below(64);
      end
      recent_index[slice] = index;
      return position(slice, index);
    endfunction

    task automatic test_workload();
      localparam int TILES = 6;
      localparam int QUADS_PER_PORT = 576;
      bit [8:0] pos;
      bit [23:0] base;
      int slice;
      real quads_per_cycle;
      real traffic_start;
      longint window;
      int quads;

      set_traffic(0, 0, 100);
      load_style = 0;
      write_entry(0, stencil_word(0, FUNC_ALWAYS, 8'h5A, 8'hFF, 8'hFF),
                  depth_word(1, FUNC_LESS, 1, OP_INVERT, OP_ZERO, OP_REPLACE));
      write_entry(1, stencil_word(0, FUNC_ALWAYS, 0, 8'hFF, 8'hFF),
                  depth_word(1, FUNC_LEQUAL, 0, OP_KEEP, OP_KEEP, OP_KEEP));
      write_entry(2, stencil_word(1, FUNC_ALWAYS, 8'h01, 8'hFF, 8'hFF),
                  depth_word(1, FUNC_LESS, 1, OP_KEEP, OP_KEEP, OP_INCR_WRAP));
      write_entry(3, stencil_word(1, FUNC_EQUAL, 8'h00, 8'hFF, 8'h00),
                  depth_word(1, FUNC_LESS, 1, OP_KEEP, OP_KEEP, OP_KEEP));
      write_entry(4, stencil_word(0, FUNC_ALWAYS, 0, 8'hFF, 8'hFF),
                  depth_word(1, FUNC_GEQUAL, 0, OP_KEEP, OP_KEEP, OP_KEEP));
      write_entry(5, stencil_word(0, FUNC_ALWAYS, 0, 8'hFF, 8'hFF),
                  depth_word(0, FUNC_NEVER, 1, OP_KEEP, OP_KEEP, OP_KEEP));
      write_entry(6, stencil_word(1, FUNC_NOTEQUAL, 8'h03, 8'hFF, 8'hFF),
                  depth_word(1, FUNC_LEQUAL, 1, OP_KEEP, OP_DECR_SAT, OP_REPLACE));
      write_entry(7, stencil_word(1, FUNC_GEQUAL, 8'h80, 8'hF0, 8'h0F),
                  depth_word(1, FUNC_NOTEQUAL, 0, OP_KEEP, OP_KEEP, OP_INVERT));

      // Each cycle's four quads go to four slices; pairs on a port share a slice
      for (int t = 0; t < TILES; t++) begin
        base = 24'h300000 + 24'(t * 24'h100000);
        for (int i = 0; i < QUADS_PER_PORT; i++) begin
          for (int k = 0; k < NUM_PORTS; k++) begin
            slice = (2 * k + i / 2) % NUM_SLICES;
            if (i % 2 == 1 && chance(25)) begin
              pos = port_queue[k][$].pos;
            end else begin
              pos = workload_position(slice);
            end
            push(k, make_quad(pos, 4'(random_below(8)), random_cover(),
                              spread_depth(base + 24'(random_below(24'h200000)), 65536)));
          end
        end
        push_markers(1'b1, 1'b1, RESET_CLEAR_VALUE);
      end

      measure_on = 1'b1;
      traffic_start = $realtime;
      wait_quiet(60000);
      measure_on = 1'b0;
      $display("workload traffic from %0.1f ns to %0.1f ns", traffic_start, $realtime);

      quads = 0;
      window = 0;
      for (int t = 0; t < TILES; t++) begin
        if (!tile_first.exists(t)) begin
          fail($sformatf("no quads measured in tile %0d", t));
          continue;
        end
        quads += tile_quads[t];
        window += tile_last[t] - tile_first[t] + 1;
      end
      quads_per_cycle = (window > 0) ? real'(quads) / real'(window) : 0.0;

      $display("FIGURE quads_per_cycle %0.3f", quads_per_cycle);
      $display("FIGURE max_latency_cycles %0d", max_latency);
      $display("FIGURE same_position_gap_cycles %0d", max_gap);
      $display("FIGURE tile_swap_stall_cycles %0d", stall_cycles);

      if (quads != TILES * QUADS_PER_PORT * NUM_PORTS) begin
        fail($sformatf("workload measured %0d quads", quads));
      end
      if (quads_per_cycle < 4.0) begin
        fail($sformatf("throughput %0.3f quads per cycle, below 4", quads_per_cycle));
      end
      if (max_latency > MAX_LATENCY || max_latency == 0) begin
        fail($sformatf("latency figure %0d", max_latency));
      end
      if (gap_pairs == 0 || max_gap > 1) begin
        fail($sformatf("same-position gap %0d over %0d pairs", max_gap, gap_pairs));
      end
      if (stall_cycles != 0) begin
        fail($sformatf("ports waited %0d cycles at markers", stall_cycles));
      end
      if (contended_total != 0) begin
        fail($sformatf("%0d workload quads met a slice conflict", contended_total));
      end
      require(tiles_flushed == TILES, "every workload tile flushed");
    endtask

    // Forwarding distances, port order and slice conflicts

    task automatic test_forward();
      int port;
      int other;
      int slice;
      bit [8:0] pos;
      int fill;

      set_traffic(0, 20, 90);
      program_basic_entries();

      // One port, the same position 1 to 5 cycles apart
      for (int round = 0; round < 30; round++) begin
        port = random_below(NUM_PORTS);
        slice = random_below(NUM_SLICES);
        pos = position(slice, random_below(64));
        for (int distance = 1; distance <= 5; distance++) begin
          push(port, make_quad(pos, 4'(1 + random_below(7)), random_cover(),
                               spread_depth(24'(random32()), 1 << 20)));
          for (int f = 1; f < distance; f++) begin
            fill = random_below(3);
            if (fill == 0) begin
              push(port, make_quad(position(random_below(NUM_SLICES), random_below(64)),
                                   4'(1 + random_below(7)), random_cover(),
                                   spread_depth(24'(random32()), 4096)));
            end else if (fill == 1) begin
              push(port, make_quad(position(slice, random_below(64)), 4'(1 + random_below(7)),
                                   random_cover(), spread_depth(24'(random32()), 4096)));
            end
          end
          push(port, make_quad(pos, 4'(1 + random_below(7)), random_cover(),
                               spread_depth(24'(random32()), 1 << 20),
                               (fill == 2) ? distance - 1 : 0));
        end
        wait_ports_below(0);
      end
      wait_quiet();

      // Two ports, the same position 0 to 5 cycles apart
      for (int round = 0; round < 48; round++) begin
        port = random_below(NUM_PORTS);
        other = (port + 1 + random_below(NUM_PORTS - 1)) % NUM_PORTS;
        pos = position(random_below(NUM_SLICES), random_below(64));
        push(port, make_quad(pos, 4'(1 + random_below(7)), random_cover(),
                             spread_depth(24'(random32()), 1 << 20)));
        push(other, make_quad(pos, 4'(1 + random_below(7)), random_cover(),
                              spread_depth(24'(random32()), 1 << 20), round % 6));
        wait_quiet();
      end

      // Three and four ports at one position in one cycle
      for (int round = 0; round < 20; round++) begin
        pos = position(random_below(NUM_SLICES), random_below(64));
        for (int k = 0; k < NUM_PORTS; k++) begin
          if (round % 2 == 0 || k != round % NUM_PORTS) begin
            push(k, make_quad(pos, 4'(1 + random_below(7)), random_cover(),
                              spread_depth(24'(random32()), 1 << 20)));
          end
        end
        wait_quiet();
      end

      // Several ports to one slice in one cycle, then back-to-back runs
      for (int round = 0; round < 14; round++) begin
        slice = random_below(NUM_SLICES);
        for (int i = 0; i < 8; i++) begin
          for (int k = 0; k < NUM_PORTS; k++) begin
            push(k, make_quad(position(slice, random_below(8)), 4'(1 + random_below(7)),
                              random_cover(), spread_depth(24'(random32()), 1 << 20)));
          end
        end
        port = random_below(NUM_PORTS);
        pos = position(random_below(NUM_SLICES), random_below(64));
        for (int i = 0; i < 12; i++) begin
          push(port, make_quad(pos, 4'(random_below(2) == 0 ? 2 : 1 + random_below(7)),
                               random_cover(), spread_depth(24'(random32()), 1 << 20)));
        end
        wait_quiet();
      end

      // Hot spot: four ports over six positions
      for (int i = 0; i < 160; i++) begin
        for (int k = 0; k < NUM_PORTS; k++) begin
          push(k, make_quad(position(random_below(3), random_below(2)), 4'(random_below(8)),
                            random_cover(), spread_depth(24'(random32()), 1 << 20)));
        end
      end
      wait_quiet();

      push_markers(1'b1, 1'b0, RESET_CLEAR_VALUE);
      wait_quiet();

      for (int d = 1; d <= 4; d++) begin
        require(near_same_port[d] > 0, $sformatf("same port, same position, %0d apart", d));
      end
      for (int d = 0; d <= 4; d++) begin
        require(near_cross_port[d] > 0, $sformatf("two ports, same position, %0d apart", d));
      end
      require(gap_pairs > 20, "back-to-back pairs at one position");
      require(conflict_edges > 50, "several ports to one slice in one cycle");
      require(contended_total > 100, "contended quads");
    endtask

    // Every function and operation

    // Slots 0 to 5 steer every sample down one path of the stencil operation,
    // two operations a phase, so four phases give every operation on every
    // path. Slots 6 and 7 take two depth and two stencil functions a phase,
    // with read masks, against the stored data.
    task automatic program_function_set(int phase, int first);
      bit [7:0] references [7] = '{8'h00, 8'h01, 8'h7F, 8'h80, 8'hFE, 8'hFF, 8'h02};
      bit [7:0] read_masks [5] = '{8'hFF, 8'h0F, 8'hF0, 8'h3C, 8'hFE};
      bit [7:0] write_masks [4] = '{8'hFF, 8'h3C, 8'h81, 8'hF0};
      bit [2:0] op;
      bit [2:0] func;
      bit [7:0] reference;
      bit [7:0] write_mask;
      bit [31:0] stencil;
      bit [31:0] depth;

      for (int slot = 0; slot < 8; slot++) begin
        op = 3'(2 * phase + slot);
        func = 3'(2 * phase + slot - 6);
        reference = references[(slot + phase) % 7];
        write_mask = write_masks[(slot + phase) % 4];
        case (slot / 2)
          0: begin
            stencil = stencil_word(1, FUNC_ALWAYS, reference, 8'hFF, write_mask);
            depth = depth_word(1, FUNC_NEVER, 1, OP_KEEP, op, OP_KEEP);
          end
          1: begin
            stencil = stencil_word(1, FUNC_NEVER, reference, 8'hFF, write_mask);
            depth = depth_word(1, 3'(phase + slot), 1, op, OP_KEEP, OP_KEEP);
          end
          2: begin
            // Slot 4 of phase 2 has KEEP for zpass, so it turns the stencil
            // test off instead, with operations that must then do nothing
            if (phase == 2 && slot == 4) begin
              stencil = stencil_word(0, FUNC_NEVER, reference, 8'hFF, 8'hFF);
              depth = depth_word(1, FUNC_ALWAYS, 1, OP_INVERT, OP_ZERO, OP_INCR_WRAP);
            end else begin
              stencil = stencil_word(1, FUNC_ALWAYS, reference, 8'hFF, write_mask);
              depth = depth_word(phase % 2, FUNC_ALWAYS, 1, OP_KEEP, OP_KEEP, op);
            end
          end
          default: begin
            // 5A and A5 stay inside the range of the stored values under every
            // mask, and 80 is a stored value for the equality tests
            if (3'(func + 3) == FUNC_EQUAL || 3'(func + 3) == FUNC_NOTEQUAL) begin
              reference = 8'h80;
            end else begin
              reference = (slot == 6) ? 8'h5A : 8'hA5;
            end
            stencil = stencil_word(1, 3'(func + 3), reference, read_masks[(slot + phase) % 5],
                                   write_mask);
            depth = depth_word(1, func, (phase + slot) % 2 == 1, 3'(phase + slot),
                               3'(phase + slot + 2), 3'(phase + slot + 4));
          end
        endcase
        write_entry(first + slot, stencil, depth);
      end
      for (int slot = 0; slot < 8; slot += 3) begin
        read_entry(first + slot);
      end
    endtask

    // Depths near what is stored, so that EQUAL and the edges of the orders hit
    function automatic quad_depth_t aimed_depth(int tile, bit [8:0] pos);
      quad_depth_t value;
      bit [23:0] stored;
      for (int s = 0; s < NUM_SAMPLES; s++) begin
        stored = model.peek(tile, int'(pos), s)[23:0];
        case (random_below(5))
          0: value[24*s +: 24] = stored;
          1: value[24*s +: 24] = stored + 24'd1;
          2: value[24*s +: 24] = stored - 24'd1;
          default: value[24*s +: 24] = 24'(random32());
        endcase
      end
      return value;
    endfunction

    task automatic test_functions();
      localparam int PHASES = 4;
      int first;
      int tile;
      bit [8:0] pos;
      bit done;

      set_traffic(30, 30, 70);
      load_style = 1;
      junk_when_idle = 1'b1;

      // Two empty tiles so that tile 2 onwards are loaded
      push_markers(1'b0, 1'b1, RESET_CLEAR_VALUE);
      push_markers(1'b1, 1'b1, RESET_CLEAR_VALUE);
      program_function_set(0, 0);

      for (int phase = 0; phase < PHASES; phase++) begin
        first = (phase % 2 == 0) ? 0 : 8;
        tile = phase + 2;
        done = 1'b0;
        fork
          begin
            if (phase + 1 < PHASES) begin
              program_function_set(phase + 1, 8 - first);
            end else begin
              wait_cycles(1500);
            end
            done = 1'b1;
          end
          begin
            while (!done) begin
              for (int i = 0; i < 16; i++) begin
                for (int k = 0; k < NUM_PORTS; k++) begin
                  pos = position(random_below(NUM_SLICES), random_below(16));
                  push(k, make_quad(pos, 4'(first + random_below(8)), random_cover(),
                                    aimed_depth(tile, pos)));
                end
              end
              wait_ports_below(4);
            end
          end
        join
        wait_ports_below(0);
        // Cleared tiles now and then, so cleared samples meet every test
        push_markers(1'b1, phase % 3 != 1, random_clear_value());
        wait_flushes();
        reg_read(6'(ADDR_FLUSH_WRITTEN));
      end
      wait_quiet();

      for (int f = 0; f < 8; f++) begin
        if (f != int'(FUNC_ALWAYS)) begin
          require(model.depth_outcomes[f][0] > 0, $sformatf("depth function %0d failing", f));
          require(model.stencil_outcomes[f][0] > 0, $sformatf("stencil function %0d failing", f));
        end
        if (f != int'(FUNC_NEVER)) begin
          require(model.depth_outcomes[f][1] > 0, $sformatf("depth function %0d passing", f));
          require(model.stencil_outcomes[f][1] > 0, $sformatf("stencil function %0d passing", f));
        end
      end
      for (int path = 0; path < 3; path++) begin
        for (int op = 1; op < 8; op++) begin
          require(model.op_changes[path][op] > 0,
                  $sformatf("stencil operation %0d on path %0d changing a value", op, path));
        end
      end
      require(model.saturations[0] > 0, "INCR at 255");
      require(model.saturations[1] > 0, "DECR at 0");
      require(model.read_mask_effects > 0, "read mask changing a stencil result");
      require(model.write_mask_effects > 0, "write mask keeping stencil bits");
      require(model.cleared_reads > 0, "tests against cleared samples");
    endtask

    // Tile clear, load and flush

    task automatic send_tile(int quads_per_port [NUM_PORTS], bit flush, bit load,
                             bit [31:0] clear_value, int draws);
      bit [8:0] pos;
      for (int k = 0; k < NUM_PORTS; k++) begin
        for (int i = 0; i < quads_per_port[k]; i++) begin
          pos = 9'(random32());
          push(k, make_quad(pos, 4'(random_below(draws)), random_cover(),
                            spread_depth(24'(random32()), 1 << 16)));
        end
        push(k, make_marker(k, flush, load, clear_value));
      end
    endtask

    task automatic test_tiles();
      int counts [NUM_PORTS];
      bit [31:0] clear_value;

      load_style = 2;
      set_traffic(20, 30, 60);
      junk_when_idle = 1'b1;
      program_basic_entries();

      // Tiles 0 and 1 with quads, tiles 2 and 3 loaded
      counts = '{120, 90, 60, 30};
      send_tile(counts, 1'b1, 1'b1, 0, 8);
      counts = '{30, 160, 10, 0};
      send_tile(counts, 1'b1, 1'b1, 0, 8);

      // Empty tiles, on some ports and on all
      counts = '{0, 0, 120, 0};
      send_tile(counts, 1'b1, 1'b0, random_clear_value(), 8);
      counts = '{0, 0, 0, 0};
      send_tile(counts, 1'b1, 1'b0, random_clear_value(), 8);
      counts = '{80, 80, 80, 80};
      send_tile(counts, 1'b0, 1'b1, 0, 8);
      wait_flushes(60000);
      reg_read(6'(ADDR_FLUSH_WRITTEN));

      // Flush held off for a long time, then released
      flush_hold_cycles = 300;
      counts = '{100, 0, 60, 200};
      send_tile(counts, 1'b1, 1'b1, 0, 8);
      counts = '{30, 30, 30, 30};
      send_tile(counts, 1'b1, 1'b0, random_clear_value(), 8);
      wait_ports_below(0, 60000);
      reg_read(6'(ADDR_FLUSH_WRITTEN));
      wait_flushes(60000);
      reg_read(6'(ADDR_FLUSH_WRITTEN));

      // One port lags: the others run a tile ahead and wait at the next marker
      port_gap[0] = 0;
      port_gap[1] = 0;
      port_gap[2] = 0;
      port_gap[3] = 85;
      for (int t = 0; t < 3; t++) begin
        counts = '{100, 100, 100, 100};
        clear_value = random_clear_value();
        send_tile(counts, t % 2 == 0, t % 3 == 0, clear_value, 8);
      end
      wait_ports_below(0, 60000);
      set_traffic(10, 0, 100);

      // Write-free tile, then a tile of writes, each flushed and counted
      counts = '{100, 100, 100, 100};
      send_tile(counts, 1'b1, 1'b0, random_clear_value(), 1);
      counts = '{160, 160, 160, 160};
      send_tile(counts, 1'b1, 1'b1, random_clear_value(), 8);
      wait_flushes(60000);
      reg_read(6'(ADDR_FLUSH_WRITTEN));
      counts = '{0, 0, 0, 0};
      send_tile(counts, 1'b1, 1'b0, random_clear_value(), 8);
      send_tile(counts, 1'b1, 1'b0, random_clear_value(), 8);
      wait_quiet(60000);
      reg_read(6'(ADDR_FLUSH_WRITTEN));
      reg_read(6'(ADDR_STATUS));

      require(tiles_flushed >= 10, "ten flushed tiles");
      require(model.written_flushed >= 3, "flushed tiles with written samples");
      require(marker_waits > 50, "ports waiting at markers");
      require(load_gaps_seen > 50, "gaps in the load stream");
      require(flush_stalls_seen > 300, "flush backpressure");
      require(model.cleared_reads > 0, "tests against cleared samples");
    endtask

    // Order across ports and tiles

    task automatic test_order();
      int older;
      int younger;
      int others [$];
      int slice;
      bit [8:0] pos;
      zs_ref_quad first;
      zs_ref_quad second;

      set_traffic(0, 0, 100);
      write_entry(1, stencil_word(0, FUNC_ALWAYS, 0, 8'hFF, 8'hFF),
                  depth_word(1, FUNC_LESS, 1, OP_KEEP, OP_KEEP, OP_KEEP));
      write_entry(2, stencil_word(1, FUNC_ALWAYS, 8'h01, 8'hFF, 8'hFF),
                  depth_word(0, FUNC_LESS, 1, OP_INCR_WRAP, OP_INCR_WRAP, OP_INCR_WRAP));

      // An older quad held by a slice conflict and a younger one at its position:
      // LESS with 0.3 then 0.5 gives FFFF then 0000 (port 1 then port 2 first)
      for (int round = 0; round < 32; round++) begin
        older = (round < 2) ? 1 : random_below(NUM_PORTS);
        younger = (round < 2) ? 2 : (older + 1 + random_below(NUM_PORTS - 1)) % NUM_PORTS;
        slice = random_below(NUM_SLICES);
        pos = position(slice, random_below(64));
        others.delete();
        for (int k = 0; k < NUM_PORTS; k++) begin
          if (k != older && k != younger) begin
            others.push_back(k);
          end
        end
        for (int i = 0; i < 1 + round % 4; i++) begin
          foreach (others[j]) begin
            push(others[j], make_quad(position(slice, (pos[4:2] + 1 + i) % 8), 4'd0, 16'hFFFF,
                                      flat_depth(24'h100000)));
          end
          if (i > 0) begin
            push(older, make_quad(position(slice, (pos[4:2] + 4 + i) % 8), 4'd0, 16'hFFFF,
                                  flat_depth(24'h100000)));
          end
        end
        push(older, make_quad(pos, round % 3 == 2 ? 4'd2 : 4'd1, 16'hFFFF,
                              flat_depth(24'h4CCCCC)));
        // The younger quad follows the older one, which waits behind round % 4
        // quads of its own port, by round % 4 cycles
        push(younger, make_quad(pos, round % 3 == 2 ? 4'd2 : 4'd1, 16'hFFFF,
                                flat_depth(24'h800000), 2 * (round % 4)));
        wait_ports_below(0);
        if (round < 2) begin
          first = model.expected[older][$];
          second = model.expected[younger][$];
          if (first == null || second == null || first.masks[0] != 16'hFFFF
              || second.masks[0] != 16'h0000 || second.accept_cycle != first.accept_cycle + round
              || !first.contended) begin
            fail("ordering case was not set up as intended");
          end
        end
        wait_quiet();
        // A fresh tile for the next round, so that 0.3 meets a cleared sample
        if (round % 8 == 7) begin
          push_markers(1'b0, 1'b0, RESET_CLEAR_VALUE);
          wait_quiet();
        end
      end

      // Busy slice from three ports while two ports meet at one position
      for (int round = 0; round < 3; round++) begin
        slice = random_below(NUM_SLICES);
        for (int i = 0; i < 40; i++) begin
          for (int k = 0; k < NUM_PORTS; k++) begin
            if (chance(50)) begin
              push(k, make_quad(position(slice, random_below(3)), 4'(1 + random_below(2)),
                                random_cover(), spread_depth(24'h800000 - 24'(i * 4096), 2048)));
            end else begin
              push(k, make_quad(position(slice, random_below(64)), 4'd0, random_cover(),
                                flat_depth(24'h100000)));
            end
          end
        end
        wait_quiet();
      end

      // Port 0 passes the marker and sends tile 1 to a slice that the other
      // ports still fill with tile 0, then reaches marker 1 before them
      for (int round = 0; round < 2; round++) begin
        slice = random_below(NUM_SLICES);
        push(0, make_marker(0, 1'b1, 1'b0, random_clear_value()));
        for (int i = 0; i < 60; i++) begin
          push(0, make_quad(position(slice, random_below(64)), 4'(1 + random_below(2)),
                            random_cover(), spread_depth(24'(random32()), 1 << 20)));
        end
        push(0, make_marker(0, 1'b1, 1'b0, random_clear_value()));
        for (int i = 0; i < 20; i++) begin
          push(0, make_quad(position(slice, random_below(64)), 4'(1 + random_below(2)),
                            random_cover(), spread_depth(24'(random32()), 1 << 20)));
        end
        for (int k = 1; k < NUM_PORTS; k++) begin
          for (int i = 0; i < 80; i++) begin
            push(k, make_quad(position(slice, random_below(64)), 4'(1 + random_below(2)),
                              random_cover(), spread_depth(24'(random32()), 1 << 20), i == 0 ? 6 : 0));
          end
          push(k, make_marker(k, 1'b0, 1'b0, 0));
          for (int i = 0; i < 30; i++) begin
            push(k, make_quad(position(slice, random_below(64)), 4'(1 + random_below(2)),
                              random_cover(), spread_depth(24'(random32()), 1 << 20)));
          end
          push(k, make_marker(k, 1'b0, 1'b0, 0));
        end
        wait_quiet();
      end

      // One port two tiles behind the others' quads, same slices
      port_gap[3] = 90;
      for (int t = 0; t < 3; t++) begin
        for (int k = 0; k < NUM_PORTS; k++) begin
          for (int i = 0; i < 60; i++) begin
            push(k, make_quad(position(i % 4, random_below(64)), 4'(1 + random_below(2)),
                              random_cover(), spread_depth(24'(random32()), 1 << 20)));
          end
          push(k, make_marker(k, 1'b1, t == 0, random_clear_value()));
        end
      end
      wait_quiet(60000);
      port_gap[3] = 0;

      require(same_edge_same_pos > 0 || near_cross_port[0] > 0, "same position on two ports at one edge");
      require(contended_total > 100, "contended quads");
      require(marker_waits > 20, "ports waiting at markers");
    endtask

    // Draw-state registers

    // Stored stencil is 10 on samples 0-7 and 200 on 8-15, and stored depth is
    // 0x400000 on even and 0xC00000 on odd samples. The old and new entries of
    // test_registers, and both mixes of their words, then give four different
    // masks (AA00, 0055, 00AA and 5500), while the old and new entries write
    // nothing.
    task automatic prepare_mix_positions(bit [8:0] positions [$]);
      quad_depth_t depth;
      for (int s = 0; s < NUM_SAMPLES; s++) begin
        depth[24*s +: 24] = (s % 2 == 0) ? 24'h400000 : 24'hC00000;
      end
      write_entry(14, stencil_word(1, FUNC_ALWAYS, 8'd10, 8'hFF, 8'hFF),
                  depth_word(0, FUNC_ALWAYS, 1, OP_REPLACE, OP_REPLACE, OP_REPLACE));
      write_entry(15, stencil_word(1, FUNC_ALWAYS, 8'd200, 8'hFF, 8'hFF),
                  depth_word(0, FUNC_ALWAYS, 1, OP_REPLACE, OP_REPLACE, OP_REPLACE));
      foreach (positions[i]) begin
        push(i % NUM_PORTS, make_quad(positions[i], 4'd14, 16'h00FF, depth));
        push(i % NUM_PORTS, make_quad(positions[i], 4'd15, 16'hFF00, depth));
      end
      wait_quiet();
    endtask

    task automatic mix_traffic(bit [8:0] positions [$]);
      while (!mix_stop) begin
        for (int k = 0; k < NUM_PORTS; k++) begin
          push(k, make_quad(positions[random_below(positions.size())], 4'd9, 16'hFFFF,
                            flat_depth(24'h800000)));
        end
        wait_ports_below(2);
      end
    endtask

    // Both versions write the stencil on every covered sample, 10 before and
    // 200 after the write, and their masks and both mixes differ (00FF, 5500,
    // 0055 and FF00 on the prepared samples). Each position takes one quad,
    // so its mask tells which stencil the flush must show.
    task automatic rewrite_writing_entry(bit [8:0] used [$]);
      localparam int FRESH = 160;
      bit [8:0] fresh [$];
      bit taken [TILE_POSITIONS];
      bit [8:0] pos;
      bit [31:0] old_stencil;
      bit [31:0] old_depth;
      bit [31:0] new_stencil;
      bit [31:0] new_depth;

      foreach (taken[p]) begin
        taken[p] = 1'b0;
      end
      foreach (used[i]) begin
        taken[used[i]] = 1'b1;
      end
      while (fresh.size() < FRESH) begin
        pos = 9'(random32());
        if (!taken[pos]) begin
          taken[pos] = 1'b1;
          fresh.push_back(pos);
        end
      end
      prepare_mix_positions(fresh);

      old_stencil = stencil_word(1, FUNC_EQUAL, 8'd10, 8'hFF, 8'hFF);
      old_depth = depth_word(0, FUNC_ALWAYS, 0, OP_REPLACE, OP_REPLACE, OP_REPLACE);
      new_stencil = stencil_word(1, FUNC_EQUAL, 8'd200, 8'hFF, 8'hFF);
      new_depth = depth_word(1, FUNC_GREATER, 0, OP_REPLACE, OP_REPLACE, OP_REPLACE);
      write_entry(13, old_stencil, old_depth);
      reg_write(6'(2 * 13), new_stencil);

      fork
        begin
          foreach (fresh[i]) begin
            push(i % NUM_PORTS, make_quad(fresh[i], 4'd13, 16'hFFFF, flat_depth(24'h800000)));
            wait_cycles(1);
          end
        end
        begin
          wait_cycles(40);
          reg_write(6'(2 * 13 + 1), new_depth);
        end
      join
      wait_quiet();
      read_entry(13);
      $display("writing rewrite: %0d quads in the window, %0d used the old entry, %0d the new one",
               model.unsure_quads, model.resolved_quads[0], model.resolved_quads[1]);
      require(model.resolved_quads[0] > 0 && model.resolved_quads[1] > 0,
              "quads of both versions in flight around a writing entry's rewrite");
    endtask

    task automatic test_registers();
      bit [5:0] reset_reads [6] = '{6'h00, 6'h1F, 6'h20, 6'h21, 6'h2A, 6'h3F};
      int spread_entries [8] = '{0, 1, 2, 4, 8, 15, 14, 11};
      bit [5:0] spread_reads [14] = '{6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h08, 6'h10, 6'h1F,
                                      6'h1E, 6'h1D, 6'h1C, 6'h17, 6'h0F, 6'h22};
      bit [31:0] old_stencil;
      bit [31:0] old_depth;
      bit [31:0] new_stencil;
      bit [31:0] new_depth;
      bit [8:0] positions [$];

      set_traffic(10, 0, 100);

      // Values after reset, then distinct entries read back with every
      // address bit both ways, and writes that must be ignored
      foreach (reset_reads[i]) begin
        reg_read(reset_reads[i]);
      end
      foreach (spread_entries[i]) begin
        write_entry(spread_entries[i], random32(), random32());
      end
      foreach (spread_reads[i]) begin
        reg_read(spread_reads[i]);
      end
      reg_write(6'(ADDR_STATUS), 32'hFFFF_FFFF);
      reg_write(6'(ADDR_FLUSH_WRITTEN), 32'hFFFF_FFFF);
      reg_write(6'h2A, random32());
      reg_write(6'h3F, random32());
      foreach (reset_reads[i]) begin
        reg_read(reset_reads[i]);
      end

      // Staging: a first word alone changes nothing, the last word commits both
      write_entry(3, stencil_word(1, FUNC_LESS, 8'h11, 8'h22, 8'h33),
                  depth_word(1, FUNC_GREATER, 1, OP_ZERO, OP_REPLACE, OP_INVERT));
      reg_write(6'(2 * 3), random32());
      reg_read(6'(ADDR_STATUS));
      read_entry(3);
      reg_write(6'(2 * 3 + 1), random32());
      reg_read(6'(ADDR_STATUS));
      read_entry(3);

      // Last word of another entry keeps that entry's own first word
      write_entry(7, random32(), random32());
      reg_write(6'(2 * 5), random32());
      reg_write(6'(2 * 7 + 1), random32());
      read_entry(7);
      reg_read(6'(ADDR_STATUS));
      read_entry(5);
      reg_write(6'(2 * 5 + 1), random32());
      read_entry(5);
      reg_read(6'(ADDR_STATUS));

      // A second first word replaces the first
      reg_write(6'(2 * 2), random32());
      reg_write(6'(2 * 4), random32());
      reg_write(6'(2 * 2 + 1), random32());
      read_entry(2);
      reg_read(6'(ADDR_STATUS));
      reg_write(6'(2 * 4 + 1), random32());
      read_entry(4);

      // rst_n between the words: the staged word survives and commits
      reg_write(6'(2 * 6), random32());
      off_edge(0.3);
      pulse_resets(1'b1, 1'b0, RESET_NS);
      wait_cleared();
      reg_read(6'(ADDR_STATUS));
      read_entry(6);
      read_entry(3);
      reg_write(6'(2 * 6 + 1), random32());
      read_entry(6);

      // reg_rst_n drops the staged word and keeps the entries
      write_entry(9, random32(), random32());
      reg_write(6'(2 * 9), random32());
      off_edge(0.6);
      pulse_resets(1'b0, 1'b1, RESET_NS);
      reg_read(6'(ADDR_STATUS));
      read_entry(9);
      reg_write(6'(2 * 9 + 1), random32());
      read_entry(9);
      read_entry(6);

      // Entry 9 rewritten while quads use it
      for (int i = 0; i < 24; i++) begin
        positions.push_back(position(i % NUM_SLICES, random_below(64)));
      end
      prepare_mix_positions(positions);
      old_stencil = stencil_word(1, FUNC_LESS, 8'd100, 8'hFF, 8'hFF);
      old_depth = depth_word(1, FUNC_LESS, 0, OP_KEEP, OP_KEEP, OP_KEEP);
      new_stencil = stencil_word(1, FUNC_GREATER, 8'd100, 8'hFF, 8'h00);
      new_depth = depth_word(1, FUNC_GREATER, 0, OP_INVERT, OP_ZERO, OP_REPLACE);
      write_entry(9, old_stencil, old_depth);
      for (int round = 0; round < 4; round++) begin
        mix_stop = 1'b0;
        fork
          mix_traffic(positions);
          begin
            wait_cycles(40);
            if (round % 3 == 2) begin
              // Another entry's first word waits in the stage meanwhile
              reg_write(6'(2 * 12), random32());
            end
            if (round % 2 == 0) begin
              reg_write(6'(2 * 9), new_stencil);
              wait_cycles(60);
              reg_write(6'(2 * 9 + 1), new_depth);
            end else begin
              reg_write(6'(2 * 9), old_stencil);
              wait_cycles(60);
              reg_write(6'(2 * 9 + 1), old_depth);
            end
            wait_cycles(60);
            mix_stop = 1'b1;
          end
        join
        wait_quiet();
        reg_read(6'(ADDR_STATUS));
        read_entry(9);
      end

      // Last word alone during traffic: the entry keeps its first word
      write_entry(9, new_stencil, new_depth);
      mix_stop = 1'b0;
      fork
        mix_traffic(positions);
        begin
          wait_cycles(30);
          reg_write(6'(2 * 9 + 1), old_depth);
          wait_cycles(60);
          mix_stop = 1'b1;
        end
      join
      wait_quiet();
      read_entry(9);

      // Entry 13 rewritten during traffic while both versions write
      rewrite_writing_entry(positions);

      // FLUSH_WRITTEN after a flushed tile, read while and after flushing
      push_markers(1'b1, 1'b0, RESET_CLEAR_VALUE);
      reg_read(6'(ADDR_FLUSH_WRITTEN));
      wait_flushes();
      reg_read(6'(ADDR_FLUSH_WRITTEN));
      reg_read(6'(ADDR_STATUS));

      require(model.alternative_masks > 0, "quads in flight around an entry write");
      $display("unknown samples left unchecked at flush: %0d", model.unknown_left);
    endtask

    // Resets

    task automatic background_traffic();
      int tile_quads_left;
      tile_quads_left = 100 + random_below(300);
      while (background_on) begin
        for (int k = 0; k < NUM_PORTS; k++) begin
          push(k, random_quad(NUM_SLICES, 64, 0, background_draws));
        end
        tile_quads_left--;
        if (tile_quads_left == 0) begin
          push_markers(chance(70), chance(60), random_clear_value());
          tile_quads_left = 50 + random_below(300);
        end
        wait_ports_below(3, 20000);
      end
    endtask

    task automatic background_register_traffic();
      while (background_registers) begin
        case (random_below(6))
          0: reg_read(6'(ADDR_STATUS));
          1: reg_read(6'(ADDR_FLUSH_WRITTEN));
          2: reg_read(6'(random_below(64)));
          3: reg_write(6'(2 * (10 + random_below(6))), random32());
          4: reg_write(6'(2 * (10 + random_below(6)) + 1), random32());
          default: reg_read(6'(2 * (10 + random_below(6)) + random_below(2)));
        endcase
      end
    endtask

    // One access with a reset started at a given time after its request.
    // Every other group of four points has a lead read, which puts each kind
    // of access after odd and after even access counts, and reads the other
    // word or register.
    task automatic interrupted_access(bit core, bit register, int point, real offset);
      int kind = point % 4;
      int e = 10 + point % 6;
      bit [31:0] rdata;

      if ((point / 4) % 2 == 1) begin
        reg_read(6'(ADDR_STATUS));
      end
      // A read meets an entry that a core reset clears
      if (kind == 2) begin
        write_entry(e, random32() | 32'd1, random32() | 32'd1);
      end
      fork
        begin
          case (kind)
            0: reg_access(1'b1, 6'(2 * e + 1), random32(), rdata);
            1: reg_access(1'b1, 6'(2 * e), random32(), rdata);
            2: reg_access(1'b0, 6'(2 * e + (point / 4) % 2), 0, rdata);
            default: reg_access(1'b0, 6'(ADDR_STATUS + (point / 4) % 2), 0, rdata);
          endcase
        end
        begin
          @(posedge reg_req);
          #(offset);
          pulse_resets(core, register, RESET_NS);
          // An access in the first cycle after the release, if the port is free
          if (!reg_busy) begin
            reg_read(6'(2 * e + 1));
          end
        end
      join

      // What the access left: the entry, or the staged word and its effect
      case (kind)
        0: reg_read(6'(2 * e + 1));
        1: begin
          reg_read(6'(ADDR_STATUS));
          reg_write(6'(2 * e + 1), random32());
          reg_read(6'(2 * e));
        end
        2: reg_read(6'(2 * e));
        default: ;
      endcase
      if (core) begin
        wait_cleared();
      end
    endtask

    // The reset's start swept over one access: every clk cycle while the
    // unit takes the request and while it takes its fall, and every reg_clk
    // cycle in between, at a clk phase that moves from point to point.
    task automatic sweep_access(bit core, bit register);
      real request_time;
      real rise_offset;
      real drop_offset;
      real fall_offset;
      int point = 0;

      request_time = $realtime + 1.0e9;
      fork
        reg_write(6'(2 * 10 + 1), random32());
        begin
          @(posedge reg_req);
          request_time = $realtime;
        end
      join
      rise_offset = last_ack_rise - request_time;
      drop_offset = last_request_drop - request_time;
      fall_offset = last_ack_fall - request_time;
      if (rise_offset <= 0.0 || drop_offset <= rise_offset || fall_offset <= drop_offset) begin
        fail("could not time a register access for the reset sweep");
        return;
      end
      $display("sweep: acknowledge %0.2f ns, request fall %0.2f ns, acknowledge fall %0.2f ns after the request",
               rise_offset, drop_offset, fall_offset);

      for (int i = -1; i < 10; i++) begin
        interrupted_access(core, register, point, reg_period - REG_DRIVE_NS + i * clk_period);
        point++;
      end
      for (real offset = 0.1; offset < fall_offset + reg_period; offset += reg_period * 0.96) begin
        interrupted_access(core, register, point, offset);
        point++;
      end
      for (int i = -1; i < 10; i++) begin
        interrupted_access(core, register, point, drop_offset + reg_period - REG_DRIVE_NS
                                                  + i * clk_period);
        point++;
      end

      // Falls on the acknowledge's edge and on each of the three edges
      // before it, and 1 ps ahead of each, with every kind of access
      for (int edges = 0; edges < 4; edges++) begin
        for (int early = 0; early < 2; early++) begin
          repeat (4) begin
            interrupted_access(core, register, point,
                               rise_offset - edges * reg_period - early * 0.001);
            point++;
          end
        end
      end
      sweep_points += point;
    endtask

    task automatic test_resets(bit core, bit register);
      set_traffic(20, 30, 60);
      load_style = 2;
      junk_when_idle = 1'b1;
      write_entry(1, stencil_word(0, FUNC_ALWAYS, 0, 8'hFF, 8'hFF),
                  depth_word(1, FUNC_LESS, 1, OP_KEEP, OP_KEEP, OP_KEEP));
      write_entry(2, stencil_word(1, FUNC_ALWAYS, 8'h01, 8'hFF, 8'hFF),
                  depth_word(0, FUNC_LESS, 1, OP_INCR_WRAP, OP_INCR_WRAP, OP_INCR_WRAP));
      background_draws = 3;

      // Resets in mid-traffic, with quads, tiles and accesses in flight
      for (int round = 0; round < 4; round++) begin
        background_on = 1'b1;
        background_registers = 1'b1;
        fork
          background_traffic();
          background_register_traffic();
          begin
            wait_cycles(200 + random_below(500));
            if (round % 2 == 1) begin
              flush_hold_cycles = random_below(100);
            end
            off_edge(real'(random_below(100)) / 100.0);
            pulse_resets(core, register,
                         RESET_NS + ((round % 2 == 0) ? 0.0 : 0.001 * random_below(5000)));
            if (!core) begin
              // The clk domain runs on through the register reset
              wait_cycles(200);
            end
            background_on = 1'b0;
            background_registers = 1'b0;
          end
        join
        if (core) begin
          wait_cleared();
          read_entry(1);
          reg_read(6'(ADDR_FLUSH_WRITTEN));
          write_entry(1, stencil_word(0, FUNC_ALWAYS, 0, 8'hFF, 8'hFF),
                      depth_word(1, FUNC_LESS, 1, OP_KEEP, OP_KEEP, OP_KEEP));
          write_entry(2, stencil_word(1, FUNC_ALWAYS, 8'h01, 8'hFF, 8'hFF),
                      depth_word(0, FUNC_LESS, 1, OP_INCR_WRAP, OP_INCR_WRAP, OP_INCR_WRAP));
        end else begin
          read_entry(2);
        end
        reg_read(6'(ADDR_STATUS));
      end
      wait_quiet(60000);

      // The staged word across the reset
      reg_write(6'(2 * 8), random32());
      off_edge(0.5);
      pulse_resets(core, register, RESET_NS);
      if (core) begin
        wait_cleared();
      end
      reg_read(6'(ADDR_STATUS));
      reg_write(6'(2 * 8 + 1), random32());
      read_entry(8);

      background_on = 1'b0;
      sweep_access(core, register);
      wait_quiet(60000);

      require(sweep_points > 25, "reset sweep points");
      if (core) begin
        $display("reset: reg_ack rose at reg_clk edge 0, 1, 2 after rst_n fell %0d, %0d, %0d times; rst_n fell on a reg_clk edge %0d times",
                 acks_after_fall[0], acks_after_fall[1], acks_after_fall[2], falls_on_reg_edge);
        require(resets_core > sweep_points, "core resets");
        require(falls_on_reg_edge > 0, "rst_n falling in the time step of a reg_clk edge");
      end
      if (core && !register) begin
        for (int number = 0; number <= RESET_ACK_EDGES; number++) begin
          require(acks_after_fall[number] > 0,
                  $sformatf("reg_ack rising at reg_clk edge %0d after rst_n fell", number));
        end
      end
      if (register) begin
        require(resets_reg > sweep_points, "register resets");
      end
    endtask

    // rst_n falls 20 to 340 ps ahead of a clk edge while every quad port
    // takes quads of tile 1 and tile 2 is being loaded

    function automatic port_beat_t edge_quad(int port, int index);
      return make_quad(position((2 * port + index / 2) % NUM_SLICES, random_below(64)),
                       4'(random_below(16)), random_cover(), spread_depth(24'(random32()), 4096));
    endfunction

    task automatic test_reset_edge();
      localparam int FIRST_OFFSET_PS = 20;
      localparam int LAST_OFFSET_PS = 340;
      localparam int STEP_PS = 20;
      localparam int TILE0_QUADS = 24;
      localparam int LOAD_BEATS_FIRST = 16;
      localparam int LOAD_BEATS_STEP = 23;
      localparam int OUTPUTS_WAIT = 400;
      localparam int FALL_WAIT_LIMIT = 3000;
      localparam int READY_WINDOW = 8;
      localparam int QUEUE_LEVEL = 12;
      int index [NUM_PORTS];
      int ready_before [EDGE_PORTS];
      int passes_before;
      int flushes_before;
      int resets;
      int load_start;
      int waited;
      bit all_taking;

      set_traffic(0, 0, 100);
      load_style = 0;
      // Up to six lines a reset, all of which must reach the log
      model.max_reports = 400;
      for (int p = 0; p < EDGE_PORTS; p++) begin
        ready_before[p] = 0;
      end
      passes_before = 0;
      flushes_before = 0;
      resets = 0;
      edge_watch = 1'b1;

      for (int offset = FIRST_OFFSET_PS; offset <= LAST_OFFSET_PS; offset += STEP_PS) begin
        wait_cleared();

        // Tile 0 flushed with tile 2 loaded; tile 1 runs on until the fall
        for (int k = 0; k < NUM_PORTS; k++) begin
          index[k] = port_queue[k].size();
          for (int i = 0; i < TILE0_QUADS; i++) begin
            push(k, edge_quad(k, index[k]));
            index[k]++;
          end
          push(k, make_marker(k, 1'b1, 1'b1, RESET_CLEAR_VALUE));
          index[k]++;
        end

        load_start = load_beats_total;
        waited = 0;
        forever begin
          @(posedge clk);
          #(clk_period - real'(offset) / 1000.0);
          for (int k = 0; k < NUM_PORTS; k++) begin
            while (port_queue[k].size() < QUEUE_LEVEL) begin
              push(k, edge_quad(k, index[k]));
              index[k]++;
            end
          end
          all_taking = 1'b1;
          for (int p = 0; p < EDGE_PORTS; p++) begin
            all_taking &= take_edge[p] == edge_count;
          end
          if (load_beats_total - load_start >= LOAD_BEATS_FIRST + LOAD_BEATS_STEP * resets
              && all_taking
              && ((pass_edge == edge_count && flush_edge == edge_count) || waited > OUTPUTS_WAIT)) begin
            break;
          end
          waited++;
          if (waited > FALL_WAIT_LIMIT) begin
            break;
          end
        end

        // What the edge before the fall showed
        for (int p = 0; p < EDGE_PORTS; p++) begin
          if (ready_edge[p] == edge_count) begin
            ready_before[p]++;
          end
          require(ready_edge[p] > 0 && edge_count - ready_edge[p] < READY_WINDOW,
                  $sformatf("%s_ready high in the %0d edges before the fall at offset %0d ps",
                            edge_port_name(p), READY_WINDOW, offset));
        end
        if (pass_edge == edge_count) begin
          passes_before++;
        end
        if (flush_edge == edge_count) begin
          flushes_before++;
        end

        rst_n = 1'b0;
        edge_fall_time = $realtime;
        edge_offset_ps = offset;
        edge_first = 1'b1;
        edge_in_reset = 1'b1;
        core_reset_fall();
        for (int k = 0; k < NUM_PORTS; k++) begin
          push(k, edge_quad(k, 0));
        end
        resets++;
        #(RESET_NS);
        rst_n = 1'b1;
        core_reset_rise();
      end

      // Traffic after the last reset
      wait_cleared();
      for (int k = 0; k < NUM_PORTS; k++) begin
        index[k] = port_queue[k].size();
        for (int i = 0; i < 200; i++) begin
          push(k, edge_quad(k, index[k]));
          index[k]++;
        end
      end
      push_markers(1'b1, 1'b0, RESET_CLEAR_VALUE);
      wait_quiet();
      edge_watch = 1'b0;

      $display("reset_edge: %0d resets, rst_n falling %0d to %0d ps before a clk edge in %0d ps steps",
               resets, FIRST_OFFSET_PS, LAST_OFFSET_PS, STEP_PS);
      $display("reset_edge: ready at the edge before the fall: qin0 %0d, qin1 %0d, qin2 %0d, qin3 %0d, load %0d",
               ready_before[0], ready_before[1], ready_before[2], ready_before[3], ready_before[4]);
      $display("reset_edge: all pass masks valid at the edge before the fall %0d, flush_valid %0d",
               passes_before, flushes_before);
      $display("reset_edge: takes at the first edge: qin0 %0d, qin1 %0d, qin2 %0d, qin3 %0d, load %0d",
               edge_takes_first[0], edge_takes_first[1], edge_takes_first[2], edge_takes_first[3],
               edge_takes_first[4]);
      $display("reset_edge: takes at later edges: qin0 %0d, qin1 %0d, qin2 %0d, qin3 %0d, load %0d",
               edge_takes_later[0], edge_takes_later[1], edge_takes_later[2], edge_takes_later[3],
               edge_takes_later[4]);
      $display("reset_edge: pass or flush valid at the first edge %0d times, at later edges %0d times",
               edge_outputs_first, edge_outputs_later);

      require(resets == (LAST_OFFSET_PS - FIRST_OFFSET_PS) / STEP_PS + 1, "a reset at every offset");
      for (int p = 0; p < EDGE_PORTS; p++) begin
        require(edge_idle[p] == 0, $sformatf("%s_valid high at every edge while rst_n was low",
                                             edge_port_name(p)));
      end
    endtask

    // Scan shift, then both resets, then traffic
    task automatic scan_then_traffic();
      checks_on = 1'b0;
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (200) begin
        @(negedge clk);
        scan_in = 6'(random32());
      end
      scan_en = 1'b0;
      test_mode = 1'b0;
      off_edge(0.4);
      checks_on = 1'b1;
      pulse_resets(1'b1, 1'b1, RESET_NS);
      wait_cleared();
      program_basic_entries();
      for (int i = 0; i < 200; i++) begin
        for (int k = 0; k < NUM_PORTS; k++) begin
          push(k, random_quad(NUM_SLICES, 64, 0, 7));
        end
      end
      push_markers(1'b1, 1'b0, RESET_CLEAR_VALUE);
      wait_quiet();
    endtask

    // Random mix

    task automatic test_random();
      int draws_in_use;
      set_traffic(random_below(40), random_below(60), 30 + random_below(70));
      load_style = random_below(3);
      junk_when_idle = 1'b1;
      program_basic_entries();
      background_draws = 8;
      for (int round = 0; round < 3; round++) begin
        background_on = 1'b1;
        background_registers = 1'b1;
        for (int k = 0; k < NUM_PORTS; k++) begin
          port_gap[k] = chance(25) ? 70 + random_below(25) : random_below(40);
        end
        flush_ready_percent = 20 + random_below(81);
        fork
          background_traffic();
          background_register_traffic();
          begin
            wait_cycles(600 + random_below(900));
            case (random_below(6))
              0: begin
                off_edge(real'(random_below(100)) / 100.0);
                pulse_resets(1'b1, 1'b0, RESET_NS);
              end
              1: begin
                off_edge(real'(random_below(100)) / 100.0);
                pulse_resets(1'b0, 1'b1, RESET_NS);
              end
              2: begin
                off_edge(real'(random_below(100)) / 100.0);
                pulse_resets(1'b1, 1'b1, RESET_NS);
              end
              default: ;
            endcase
            background_on = 1'b0;
            background_registers = 1'b0;
          end
        join
        wait_cleared();
        wait_quiet(60000);
        if (model.entries[1] == '0) begin
          program_basic_entries();
        end
      end
    endtask

  endclass

  zs_top_tests tests;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.69;
    end
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) begin
      rng = (rng << 5) ^ (rng >> 59) ^ 64'(test_name[i]);
    end
    void'(random32());
    reg_period = 10.0;
    reg_phase = 1.233 + 0.01 * (seed % 100);

    model = new();
    model.trace = $test$plusargs("trace");
    cycle = 0;
    finished = 1'b0;
    checks_on = 1'b1;
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    load_valid = 1'b0;
    load_data = '0;
    flush_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      qin_valid[k] = 1'b0;
      qin_depth[k] = '0;
      qin_cover[k] = '0;
      qin_pos[k] = '0;
      qin_draw[k] = '0;
      qin_mark[k] = 1'b0;
      presenting[k] = 1'b0;
      idle_count[k] = 0;
      port_gap[k] = 0;
      after_marker[k] = 1'b0;
      last_pass_quad[k] = null;
      last_pass_cycle[k] = 0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_free[s] = 0;
      recent_index[s] = random_below(64);
    end
    for (int k = 0; k < NUM_PORTS; k++) begin
      port_free[k] = 0;
    end
    junk_when_idle = 1'b0;
    load_gap = 0;
    load_style = 0;
    load_presenting = 1'b0;
    flush_ready_percent = 100;
    flush_hold_cycles = 0;
    flush_was_stuck = 1'b0;
    core_window = 1'b0;
    core_rise_edges = -1;
    clear_late_reported = 1'b0;
    clear_cycles_max = 0;
    core_fall_time = -1.0;
    reg_fall_time = -1.0;
    reg_edge_time = -1.0;
    reg_edges_after_fall = 0;
    reg_edges_after_reg_fall = 0;
    falls_on_reg_edge = 0;
    acks_after_fall = '{default: 0};
    resets_core = 0;
    resets_reg = 0;
    flush_reported = 1'b0;
    load_reported = 1'b0;
    measure_on = 1'b0;
    max_latency = 0;
    max_gap = 0;
    gap_pairs = 0;
    stall_cycles = 0;
    quads_total = 0;
    contended_total = 0;
    conflict_edges = 0;
    same_edge_same_pos = 0;
    near_same_port = '{0, 0, 0, 0, 0, 0};
    near_cross_port = '{0, 0, 0, 0, 0, 0};
    marker_waits = 0;
    load_gaps_seen = 0;
    flush_stalls_seen = 0;
    flush_beats_total = 0;
    load_beats_total = 0;
    tiles_flushed = 0;
    reg_busy = 1'b0;
    reg_abort = 1'b0;
    reg_ack_seen = 1'b0;
    reg_accesses = 0;
    reg_ack_low_errors = 0;
    background_on = 1'b0;
    background_registers = 1'b0;
    background_draws = 7;
    sweep_points = 0;
    edge_watch = 1'b0;
    edge_in_reset = 1'b0;
    edge_first = 1'b0;
    edge_offset_ps = 0;
    edge_fall_time = 0.0;
    edge_count = 0;
    pass_edge = 0;
    flush_edge = 0;
    edge_outputs_first = 0;
    edge_outputs_later = 0;
    for (int p = 0; p < EDGE_PORTS; p++) begin
      ready_edge[p] = 0;
      take_edge[p] = 0;
      edge_takes_first[p] = 0;
      edge_takes_later[p] = 0;
      edge_idle[p] = 0;
    end
    last_ack_rise = 0.0;
    last_ack_fall = 0.0;
    last_request_drop = 0.0;

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase);
        forever begin
          reg_clk = ~reg_clk;
          #(reg_period / 2.0);
        end
      end
    join_none

    $display("test %s seed %0d, clk %0.3f ns, reg_clk %0.1f ns", test_name, seed, clk_period,
             reg_period);
    #(clk_period * 0.3);
    tests = new();
    tests.power_on();

    case (test_name)
      "workload": tests.test_workload();
      "forward": tests.test_forward();
      "functions": tests.test_functions();
      "tiles": tests.test_tiles();
      "order": tests.test_order();
      "registers": tests.test_registers();
      "reset_core": begin
        tests.test_reset_edge();
        tests.test_resets(1'b1, 1'b0);
      end
      "reset_reg": tests.test_resets(1'b0, 1'b1);
      "reset_both": begin
        tests.test_resets(1'b1, 1'b1);
        tests.scan_then_traffic();
      end
      "random": tests.test_random();
      "reset_edge": tests.test_reset_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tests.wait_quiet(60000);
    finish_bench();
  end

  // Watchdog
  initial begin
    #50000.0;
    fail("watchdog: run took too long");
    finish_bench();
  end

endmodule
