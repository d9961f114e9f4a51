// The slice tests one quad a cycle against its share of both tile buffers.
// A quad is rotated onto the sample columns, read from its bank, tested in
// each column and written back three cycles after its read, so the hazard
// stage points every quad at the newest result for its position that has not
// reached the macros yet. Load, flush and tile commands share the macro ports
// with the quads but never meet them on one bank.
module zs_slice
  import zs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // Quads, one a cycle
  input  logic                   quad_valid,
  input  logic                   quad_bank,
  input  logic [INDEX_W-1:0]     quad_index,
  input  logic [NUM_SAMPLES-1:0] quad_cover,
  input  logic [QUAD_DEPTH_W-1:0] quad_depth,
  input  logic [STATE_W-1:0]     quad_state,
  input  logic [SLICE_TAG_W-1:0] quad_tag,

  // Pass masks, SLICE_PASS_LATENCY cycles after the quad
  output logic                   pass_valid,
  output logic [NUM_SAMPLES-1:0] pass_mask,
  output logic [SLICE_TAG_W-1:0] pass_tag,

  // Tile load, one quarter position a transfer
  input  logic                   load_valid,
  input  logic                   load_bank,
  input  logic [INDEX_W-1:0]     load_index,
  input  logic [1:0]             load_quarter,
  input  logic [QUARTER_W-1:0]   load_data,

  // Tile flush requests and data, SLICE_FLUSH_LATENCY cycles apart
  input  logic                   flush_req_valid,
  input  logic                   flush_req_bank,
  input  logic [INDEX_W-1:0]     flush_req_index,
  input  logic [1:0]             flush_req_quarter,
  output logic                   flush_valid,
  output logic [QUARTER_W-1:0]   flush_data,
  output logic [3:0]             flush_written,

  // Tile commands: clear one position's flags, or set a bank's clear value
  input  logic                   tile_valid,
  input  logic                   tile_op,
  input  logic                   tile_bank,
  input  logic [INDEX_W-1:0]     tile_index,
  input  logic [SAMPLE_W-1:0]    tile_value
);

  localparam int COLUMNS = NUM_SAMPLES;
  localparam int DATA_MACROS = NUM_SAMPLES / 2;
  localparam int MACRO_W = 64;

  // Forward sources, one-hot with the quad
  localparam int FROM_MEMORY = 0;
  localparam int FROM_RESULT = 1;
  localparam int FROM_DELAY1 = 2;
  localparam int FROM_DELAY2 = 3;

  // Scan chains are stitched after synthesis
  // Assertion guard: the bank-port checks below judge the pipeline only
  // once a reset has acted on it. Before the first reset the registers hold
  // their power-up state, and at the top the slice's reset arrives through
  // distribution stages that are themselves unknown until the pin's reset
  // reaches them. Test mode clears the guard: scan shifting drives the
  // slice's inputs and reset from the top's chains, so the pipeline is
  // unknown again until the next functional reset. Read by the assertions
  // alone, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic unused_bits;

  assign scan_out = '0;

  // West-edge input registers
  logic                    in_quad_valid;
  logic                    in_quad_bank;
  logic [INDEX_W-1:0]      in_quad_index;
  logic [NUM_SAMPLES-1:0]  in_quad_cover;
  logic [QUAD_DEPTH_W-1:0] in_quad_depth;
  logic [STATE_W-1:0]      in_quad_state;
  logic [SLICE_TAG_W-1:0]  in_quad_tag;
  logic                    in_load_valid;
  logic                    in_load_bank;
  logic [INDEX_W-1:0]      in_load_index;
  logic [1:0]              in_load_quarter;
  logic [QUARTER_W-1:0]    in_load_data;
  logic                    in_flush_valid;
  logic                    in_flush_bank;
  logic [INDEX_W-1:0]      in_flush_index;
  logic [1:0]              in_flush_quarter;
  logic                    in_tile_valid;
  logic                    in_tile_op;
  logic                    in_tile_bank;
  logic [INDEX_W-1:0]      in_tile_index;
  logic [SAMPLE_W-1:0]     in_tile_value;
  logic                    quad_input_clk;
  logic                    load_input_clk;
  logic                    flush_input_clk;
  logic                    tile_input_clk;

  zs_clock_gate u_gate_quad_input (
    .clk       (clk),
    .enable    (quad_valid),
    .test_mode (test_mode),
    .gated_clk (quad_input_clk)
  );

  zs_clock_gate u_gate_load_input (
    .clk       (clk),
    .enable    (load_valid),
    .test_mode (test_mode),
    .gated_clk (load_input_clk)
  );

  zs_clock_gate u_gate_flush_input (
    .clk       (clk),
    .enable    (flush_req_valid),
    .test_mode (test_mode),
    .gated_clk (flush_input_clk)
  );

  zs_clock_gate u_gate_tile_input (
    .clk       (clk),
    .enable    (tile_valid),
    .test_mode (test_mode),
    .gated_clk (tile_input_clk)
  );

  always_ff @(posedge quad_input_clk) begin
    in_quad_bank <= quad_bank;
    in_quad_index <= quad_index;
    in_quad_cover <= quad_cover;
    in_quad_depth <= quad_depth;
    in_quad_state <= quad_state;
    in_quad_tag <= quad_tag;
  end

  always_ff @(posedge load_input_clk) begin
    in_load_bank <= load_bank;
    in_load_index <= load_index;
    in_load_quarter <= load_quarter;
    in_load_data <= load_data;
  end

  always_ff @(posedge flush_input_clk) begin
    in_flush_bank <= flush_req_bank;
    in_flush_index <= flush_req_index;
    in_flush_quarter <= flush_req_quarter;
  end

  always_ff @(posedge tile_input_clk) begin
    in_tile_op <= tile_op;
    in_tile_bank <= tile_bank;
    in_tile_index <= tile_index;
    in_tile_value <= tile_value;
  end

  // Rotation onto columns
  logic [2:0]              in_rotation;
  logic [QUAD_DEPTH_W-1:0] rotated_depth;
  logic [NUM_SAMPLES-1:0]  rotated_cover;

  assign in_rotation = in_quad_index[2:0] + in_quad_index[5:3];

  zs_slice_rotate #(
    .WIDTH (DEPTH_W)
  ) u_rotate_depth (
    .data_in  (in_quad_depth),
    .amount   (in_rotation),
    .data_out (rotated_depth)
  );

  zs_slice_rotate #(
    .WIDTH (1)
  ) u_rotate_cover (
    .data_in  (in_quad_cover),
    .amount   (in_rotation),
    .data_out (rotated_cover)
  );

  // Hazard check against the three older quads that have not written back
  logic                    addr_quad_valid;
  logic                    addr_quad_bank;
  logic [INDEX_W-1:0]      addr_quad_index;
  logic                    read_quad_valid;
  logic                    read_quad_bank;
  logic [INDEX_W-1:0]      read_quad_index;
  logic                    data_quad_valid;
  logic                    data_quad_bank;
  logic [INDEX_W-1:0]      data_quad_index;
  logic                    hit_addr;
  logic                    hit_read;
  logic                    hit_data;
  logic [3:0]              in_forward;

  assign hit_addr = addr_quad_valid & ({addr_quad_bank, addr_quad_index} == {in_quad_bank, in_quad_index});
  assign hit_read = read_quad_valid & ({read_quad_bank, read_quad_index} == {in_quad_bank, in_quad_index});
  assign hit_data = data_quad_valid & ({data_quad_bank, data_quad_index} == {in_quad_bank, in_quad_index});

  assign in_forward[FROM_RESULT] = hit_addr;
  assign in_forward[FROM_DELAY1] = hit_read & ~hit_addr;
  assign in_forward[FROM_DELAY2] = hit_data & ~hit_read & ~hit_addr;
  assign in_forward[FROM_MEMORY] = ~hit_data & ~hit_read & ~hit_addr;

  // Read address stage
  logic [NUM_SAMPLES-1:0]  addr_quad_cover;
  logic [QUAD_DEPTH_W-1:0] addr_quad_depth;
  logic [STATE_W-1:0]      addr_quad_state;
  logic [SLICE_TAG_W-1:0]  addr_quad_tag;
  logic [3:0]              addr_quad_forward;
  logic                    addr_quad_clk;

  zs_clock_gate u_gate_addr_quad (
    .clk       (clk),
    .enable    (in_quad_valid),
    .test_mode (test_mode),
    .gated_clk (addr_quad_clk)
  );

  always_ff @(posedge addr_quad_clk) begin
    addr_quad_bank <= in_quad_bank;
    addr_quad_index <= in_quad_index;
    addr_quad_cover <= rotated_cover;
    addr_quad_depth <= rotated_depth;
    addr_quad_state <= in_quad_state;
    addr_quad_tag <= in_quad_tag;
    addr_quad_forward <= in_forward;
  end

  // Load macros and write stage. Loads and clears write from this stage, at
  // the same edge as the read of a flush presented with them, so that flush
  // still gets the old data. Moving the write one stage earlier would break it.
  logic [7:0]           load_first_macro;
  logic [7:0]           load_macros;
  logic                 addr_load_valid;
  logic                 addr_load_bank;
  logic [INDEX_W-1:0]   addr_load_index;
  logic [7:0]           addr_load_first;
  logic [7:0]           addr_load_macros;
  logic [QUARTER_W-1:0] addr_load_data;
  logic [COLUMNS-1:0]   addr_load_columns;
  logic                 addr_load_clk;

  zs_slice_quarter_decode u_load_decode (
    .index       (in_load_index),
    .quarter     (in_load_quarter),
    .first_macro (load_first_macro),
    .both_macros (load_macros)
  );

  zs_clock_gate u_gate_addr_load (
    .clk       (clk),
    .enable    (in_load_valid),
    .test_mode (test_mode),
    .gated_clk (addr_load_clk)
  );

  always_ff @(posedge addr_load_clk) begin
    addr_load_bank <= in_load_bank;
    addr_load_index <= in_load_index;
    addr_load_first <= load_first_macro;
    addr_load_macros <= load_macros;
    addr_load_data <= in_load_data;
  end

  for (genvar m = 0; m < DATA_MACROS; m++) begin : g_load_column
    assign addr_load_columns[2*m] = addr_load_macros[m];
    assign addr_load_columns[2*m+1] = addr_load_macros[m];
  end

  // Flush macros and read stage
  logic [7:0]         flush_first_macro;
  logic [7:0]         flush_macros;
  logic               addr_flush_valid;
  logic               addr_flush_bank;
  logic [INDEX_W-1:0] addr_flush_index;
  logic [7:0]         addr_flush_first;
  logic [7:0]         addr_flush_macros;
  logic               addr_flush_clk;

  zs_slice_quarter_decode u_flush_decode (
    .index       (in_flush_index),
    .quarter     (in_flush_quarter),
    .first_macro (flush_first_macro),
    .both_macros (flush_macros)
  );

  zs_clock_gate u_gate_addr_flush (
    .clk       (clk),
    .enable    (in_flush_valid),
    .test_mode (test_mode),
    .gated_clk (addr_flush_clk)
  );

  always_ff @(posedge addr_flush_clk) begin
    addr_flush_bank <= in_flush_bank;
    addr_flush_index <= in_flush_index;
    addr_flush_first <= flush_first_macro;
    addr_flush_macros <= flush_macros;
  end

  // Tile clear write stage
  logic               addr_clear_valid;
  logic               addr_clear_bank;
  logic [INDEX_W-1:0] addr_clear_index;
  logic               addr_clear_clk;

  zs_clock_gate u_gate_addr_clear (
    .clk       (clk),
    .enable    (in_tile_valid),
    .test_mode (test_mode),
    .gated_clk (addr_clear_clk)
  );

  always_ff @(posedge addr_clear_clk) begin
    addr_clear_bank <= in_tile_bank;
    addr_clear_index <= in_tile_index;
  end

  // Clear values
  logic [1:0][SAMPLE_W-1:0] clear_value;

  for (genvar b = 0; b < 2; b++) begin : g_clear_value
    logic                set_value;
    logic                value_clk;
    logic [SAMPLE_W-1:0] value;

    assign set_value = in_tile_valid & (in_tile_op == TILE_OP_VALUE) & (in_tile_bank == 1'(b));

    zs_clock_gate u_gate_value (
      .clk       (clk),
      .enable    (set_value | ~rst_n),
      .test_mode (test_mode),
      .gated_clk (value_clk)
    );

    always_ff @(posedge value_clk) begin
      if (!rst_n) begin
        value <= RESET_CLEAR_VALUE;
      end else begin
        value <= in_tile_value;
      end
    end

    assign clear_value[b] = value;
  end

  // SRAM read stage
  logic [NUM_SAMPLES-1:0]  read_quad_cover;
  logic [QUAD_DEPTH_W-1:0] read_quad_depth;
  logic [STATE_W-1:0]      read_quad_state;
  logic [SLICE_TAG_W-1:0]  read_quad_tag;
  logic [3:0]              read_quad_forward;
  logic                    read_quad_clk;
  logic                    read_flush_valid;
  logic                    read_flush_bank;
  logic [7:0]              read_flush_first;
  logic                    read_flush_clk;

  zs_clock_gate u_gate_read_quad (
    .clk       (clk),
    .enable    (addr_quad_valid),
    .test_mode (test_mode),
    .gated_clk (read_quad_clk)
  );

  always_ff @(posedge read_quad_clk) begin
    read_quad_bank <= addr_quad_bank;
    read_quad_index <= addr_quad_index;
    read_quad_cover <= addr_quad_cover;
    read_quad_depth <= addr_quad_depth;
    read_quad_state <= addr_quad_state;
    read_quad_tag <= addr_quad_tag;
    read_quad_forward <= addr_quad_forward;
  end

  zs_clock_gate u_gate_read_flush (
    .clk       (clk),
    .enable    (addr_flush_valid),
    .test_mode (test_mode),
    .gated_clk (read_flush_clk)
  );

  always_ff @(posedge read_flush_clk) begin
    read_flush_bank <= addr_flush_bank;
    read_flush_first <= addr_flush_first;
  end

  // Draw state, reduced to what the columns test with
  logic [2:0]           state_depth_func;
  logic [2:0]           state_stencil_func;
  logic [STENCIL_W-1:0] state_ref;
  logic [STENCIL_W-1:0] state_read_mask;
  logic [STENCIL_W-1:0] state_write_mask;
  logic [2:0]           state_sfail_op;
  logic [2:0]           state_zfail_op;
  logic [2:0]           state_zpass_op;
  logic                 state_stencil_en;
  logic [2:0]           state_op_active;

  assign state_ref = read_quad_state[ST_STENCIL_REF +: STENCIL_W];
  assign state_read_mask = read_quad_state[ST_STENCIL_READ_MASK +: STENCIL_W];
  assign state_sfail_op = read_quad_state[ST_SFAIL_OP +: 3];
  assign state_zfail_op = read_quad_state[ST_ZFAIL_OP +: 3];
  assign state_zpass_op = read_quad_state[ST_ZPASS_OP +: 3];
  assign state_stencil_en = read_quad_state[ST_STENCIL_TEST_EN];
  assign state_depth_func = read_quad_state[ST_DEPTH_TEST_EN] ? read_quad_state[ST_DEPTH_FUNC +: 3] : FUNC_ALWAYS;
  assign state_stencil_func = state_stencil_en ? read_quad_state[ST_STENCIL_FUNC +: 3] : FUNC_ALWAYS;
  assign state_write_mask = state_stencil_en ? read_quad_state[ST_STENCIL_WRITE_MASK +: STENCIL_W] : '0;
  assign state_op_active[0] = (state_sfail_op != OP_KEEP) & (state_write_mask != '0);
  assign state_op_active[1] = (state_zfail_op != OP_KEEP) & (state_write_mask != '0);
  assign state_op_active[2] = (state_zpass_op != OP_KEEP) & (state_write_mask != '0);

  // Read data stage
  logic                   data_quad_clk;
  logic [SLICE_TAG_W-1:0] data_quad_tag;
  logic [2:0]             data_depth_func;
  logic                   data_depth_write_en;
  logic [2:0]             data_stencil_func;
  logic [STENCIL_W-1:0]   data_stencil_ref;
  logic [STENCIL_W-1:0]   data_stencil_ref_masked;
  logic [STENCIL_W-1:0]   data_stencil_read_mask;
  logic [STENCIL_W-1:0]   data_stencil_write_mask;
  logic [2:0]             data_sfail_op;
  logic [2:0]             data_zfail_op;
  logic [2:0]             data_zpass_op;
  logic [2:0]             data_op_active;

  zs_clock_gate u_gate_data_quad (
    .clk       (clk),
    .enable    (read_quad_valid),
    .test_mode (test_mode),
    .gated_clk (data_quad_clk)
  );

  always_ff @(posedge data_quad_clk) begin
    data_quad_bank <= read_quad_bank;
    data_quad_index <= read_quad_index;
    data_quad_tag <= read_quad_tag;
    data_depth_func <= state_depth_func;
    data_depth_write_en <= read_quad_state[ST_DEPTH_WRITE_EN];
    data_stencil_func <= state_stencil_func;
    data_stencil_ref <= state_ref;
    data_stencil_ref_masked <= state_ref & state_read_mask;
    data_stencil_read_mask <= state_read_mask;
    data_stencil_write_mask <= state_write_mask;
    data_sfail_op <= state_sfail_op;
    data_zfail_op <= state_zfail_op;
    data_zpass_op <= state_zpass_op;
    data_op_active <= state_op_active;
  end

  // SRAM banks
  logic [1:0][DATA_MACROS-1:0][MACRO_W-1:0] bank_data;
  logic [1:0][MACRO_W-1:0]                  bank_flags;
  logic                                     result_quad_valid;
  logic                                     result_quad_bank;
  logic [INDEX_W-1:0]                       result_quad_index;
  logic [COLUMNS-1:0][SAMPLE_W-1:0]         result_sample;
  logic [COLUMNS-1:0]                       result_updated;
  logic [COLUMNS-1:0]                       result_pass;
  logic                                     delay1_quad_valid;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic               quad_read;
    logic               flush_read;
    logic [INDEX_W-1:0] read_addr;
    logic               quad_write;
    logic               load_write;
    logic               clear_write;
    logic [INDEX_W-1:0] data_write_addr;
    logic               flag_write_en;
    logic [INDEX_W-1:0] flag_write_addr;
    logic [MACRO_W-1:0] flag_write_data;
    logic [MACRO_W-1:0] flag_write_mask;

    // Port sharing
    assign quad_read = addr_quad_valid & (addr_quad_bank == 1'(b));
    assign flush_read = addr_flush_valid & (addr_flush_bank == 1'(b));
    assign read_addr = flush_read ? addr_flush_index : addr_quad_index;
    assign quad_write = result_quad_valid & (result_quad_bank == 1'(b));
    assign load_write = addr_load_valid & (addr_load_bank == 1'(b));
    assign clear_write = addr_clear_valid & (addr_clear_bank == 1'(b));
    assign data_write_addr = load_write ? addr_load_index : result_quad_index;

    // One reader and one writer a cycle per bank, kept by the top, from the
    // first reset on
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(quad_read & flush_read));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(quad_write & (load_write | clear_write)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(load_write & clear_write));

    // Data macros, two columns each
    for (genvar m = 0; m < DATA_MACROS; m++) begin : g_data
      logic               read_en;
      logic               write_en;
      logic [MACRO_W-1:0] write_data;
      logic [MACRO_W-1:0] write_mask;

      assign read_en = quad_read | (flush_read & addr_flush_macros[m]);
      assign write_en = (quad_write & (result_updated[2*m] | result_updated[2*m+1])) | (load_write & addr_load_macros[m]);

      always_comb begin
        if (load_write) begin
          write_data = addr_load_first[m] ? addr_load_data[MACRO_W-1:0] : addr_load_data[QUARTER_W-1:MACRO_W];
          write_mask = '1;
        end else begin
          write_data = {result_sample[2*m+1], result_sample[2*m]};
          write_mask = {{SAMPLE_W{result_updated[2*m+1]}}, {SAMPLE_W{result_updated[2*m]}}};
        end
      end

      zs_sram_64x64 u_sram (
        .clk        (clk),
        .test_mode  (test_mode),
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data  (bank_data[b][m]),
        .write_en   (write_en),
        .write_addr (data_write_addr),
        .write_data (write_data),
        .write_mask (write_mask)
      );
    end

    // Flag macro: valid in bits 15:0, written in bits 31:16, upper half unused
    assign flag_write_en = (quad_write & (result_updated != '0)) | load_write | clear_write;

    always_comb begin
      if (clear_write) begin
        flag_write_addr = addr_clear_index;
        flag_write_data = '0;
        flag_write_mask = {32'b0, 32'hFFFF_FFFF};
      end else if (load_write) begin
        flag_write_addr = addr_load_index;
        flag_write_data = {48'b0, 16'hFFFF};
        flag_write_mask = {32'b0, addr_load_columns, addr_load_columns};
      end else begin
        flag_write_addr = result_quad_index;
        flag_write_data = {32'b0, 32'hFFFF_FFFF};
        flag_write_mask = {32'b0, result_updated, result_updated};
      end
    end

    zs_sram_64x64 u_flag (
      .clk        (clk),
      .test_mode  (test_mode),
      .read_en    (quad_read | flush_read),
      .read_addr  (read_addr),
      .read_data  (bank_flags[b]),
      .write_en   (flag_write_en),
      .write_addr (flag_write_addr),
      .write_data (flag_write_data),
      .write_mask (flag_write_mask)
    );
  end

  // Sample columns
  logic [SAMPLE_W-1:0] read_clear_value;

  assign read_clear_value = read_quad_bank ? clear_value[1] : clear_value[0];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    zs_slice_lane u_lane (
      .clk                (clk),
      .test_mode          (test_mode),
      .read_quad_valid    (read_quad_valid),
      .read_bank          (read_quad_bank),
      .bank0_sample       (bank_data[0][c/2][SAMPLE_W*(c%2) +: SAMPLE_W]),
      .bank0_valid        (bank_flags[0][c]),
      .bank1_sample       (bank_data[1][c/2][SAMPLE_W*(c%2) +: SAMPLE_W]),
      .bank1_valid        (bank_flags[1][c]),
      .read_clear_value   (read_clear_value),
      .read_depth         (read_quad_depth[DEPTH_W*c +: DEPTH_W]),
      .read_cover         (read_quad_cover[c]),
      .read_forward       (read_quad_forward),
      .data_quad_valid    (data_quad_valid),
      .depth_func         (data_depth_func),
      .depth_write_en     (data_depth_write_en),
      .stencil_func       (data_stencil_func),
      .stencil_ref        (data_stencil_ref),
      .stencil_ref_masked (data_stencil_ref_masked),
      .stencil_read_mask  (data_stencil_read_mask),
      .stencil_write_mask (data_stencil_write_mask),
      .sfail_op           (data_sfail_op),
      .zfail_op           (data_zfail_op),
      .zpass_op           (data_zpass_op),
      .op_active          (data_op_active),
      .result_quad_valid  (result_quad_valid),
      .delay1_quad_valid  (delay1_quad_valid),
      .result_sample      (result_sample[c]),
      .result_updated     (result_updated[c]),
      .result_pass        (result_pass[c])
    );
  end

  // Result stage
  logic                   result_quad_clk;
  logic [SLICE_TAG_W-1:0] result_quad_tag;

  zs_clock_gate u_gate_result_quad (
    .clk       (clk),
    .enable    (data_quad_valid),
    .test_mode (test_mode),
    .gated_clk (result_quad_clk)
  );

  always_ff @(posedge result_quad_clk) begin
    result_quad_bank <= data_quad_bank;
    result_quad_index <= data_quad_index;
    result_quad_tag <= data_quad_tag;
  end

  // Pass mask back to sample order
  logic [2:0]             result_rotation;
  logic [2:0]             result_unrotation;
  logic [NUM_SAMPLES-1:0] sample_pass;
  logic                   pass_clk;

  assign result_rotation = result_quad_index[2:0] + result_quad_index[5:3];
  assign result_unrotation = 3'd0 - result_rotation;

  zs_slice_rotate #(
    .WIDTH (1)
  ) u_rotate_pass (
    .data_in  (result_pass),
    .amount   (result_unrotation),
    .data_out (sample_pass)
  );

  // East-edge pass outputs
  zs_clock_gate u_gate_pass (
    .clk       (clk),
    .enable    (result_quad_valid),
    .test_mode (test_mode),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_mask <= sample_pass;
    pass_tag <= result_quad_tag;
  end

  // Flush read-out
  zs_slice_flush u_flush (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .read_flush_valid (read_flush_valid),
    .read_flush_bank  (read_flush_bank),
    .read_first_macro (read_flush_first),
    .bank_data        (bank_data),
    .bank_flags       ({bank_flags[1][31:0], bank_flags[0][31:0]}),
    .clear_value      (clear_value),
    .flush_valid      (flush_valid),
    .flush_data       (flush_data),
    .flush_written    (flush_written)
  );

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_quad_valid <= 1'b0;
      in_load_valid <= 1'b0;
      in_flush_valid <= 1'b0;
      in_tile_valid <= 1'b0;
      addr_quad_valid <= 1'b0;
      addr_load_valid <= 1'b0;
      addr_flush_valid <= 1'b0;
      addr_clear_valid <= 1'b0;
      read_quad_valid <= 1'b0;
      read_flush_valid <= 1'b0;
      data_quad_valid <= 1'b0;
      result_quad_valid <= 1'b0;
      delay1_quad_valid <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      in_quad_valid <= quad_valid;
      in_load_valid <= load_valid;
      in_flush_valid <= flush_req_valid;
      in_tile_valid <= tile_valid;
      addr_quad_valid <= in_quad_valid;
      addr_load_valid <= in_load_valid;
      addr_flush_valid <= in_flush_valid;
      addr_clear_valid <= in_tile_valid & (in_tile_op == TILE_OP_CLEAR);
      read_quad_valid <= addr_quad_valid;
      read_flush_valid <= addr_flush_valid;
      data_quad_valid <= read_quad_valid;
      result_quad_valid <= data_quad_valid;
      delay1_quad_valid <= result_quad_valid;
      pass_valid <= result_quad_valid;
    end
  end

  assign unused_bits = ^{scan_en, scan_in, bank_flags[0][MACRO_W-1:32], bank_flags[1][MACRO_W-1:32]};

endmodule
