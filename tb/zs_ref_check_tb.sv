// Reference model against cases worked out by hand
module zs_ref_check_tb;
  import zs_pkg::*;
  import zs_ref_pkg::*;

  int errors;
  int checks;

  function automatic void expect_value(string what, longint seen, longint want);
    checks++;
    if (seen != want) begin
      errors++;
      $display("ERROR %s: %0h, expected %0h", what, seen, want);
    end
  endfunction

  function automatic entry_t make_entry(bit stencil_enable, bit [2:0] stencil_func,
                                        bit [7:0] reference, bit [7:0] read_mask,
                                        bit [7:0] write_mask, bit depth_enable,
                                        bit [2:0] depth_func, bit depth_write, bit [2:0] sfail,
                                        bit [2:0] zfail, bit [2:0] zpass);
    entry_t entry;
    entry.stencil_word = {stencil_enable, stencil_func, write_mask, read_mask, reference};
    entry.depth_word = {zpass, zfail, sfail, depth_write, depth_enable, depth_func};
    return entry;
  endfunction

  function automatic quad_depth_t flat(bit [23:0] depth);
    quad_depth_t value;
    for (int s = 0; s < NUM_SAMPLES; s++) begin
      value[24*s +: 24] = depth;
    end
    return value;
  endfunction

  // Register access as the bench drives it: request, acknowledge, data
  function automatic void access(zs_ref_model model, bit we, bit [5:0] addr, bit [31:0] data);
    model.access_begin(we, addr, data);
    model.access_commit();
    if (!we) begin
      model.access_read(data);
    end
    model.access_end();
  endfunction

  task automatic check_functions();
    // Compare functions with the left side 1, 2 and 3 against 2
    // Bits are {3 > 2, 2 == 2, 1 < 2}: NEVER 000, LESS 001, EQUAL 010, LEQUAL 011,
    // GREATER 100, NOTEQUAL 101, GEQUAL 110, ALWAYS 111
    bit [2:0] seen;
    for (int f = 0; f < 8; f++) begin
      seen = {compare(3'(f), 24'd3, 24'd2), compare(3'(f), 24'd2, 24'd2),
              compare(3'(f), 24'd1, 24'd2)};
      expect_value($sformatf("compare function %0d", f), seen, f);
    end
    // Unsigned depths: 0x800000 is greater than 0x7FFFFF
    expect_value("unsigned depth", compare(FUNC_GREATER, 24'h800000, 24'h7FFFFF), 1);

    // Operations on 0x00, 0x01 and 0xFF with reference 0x5A
    expect_value("KEEP", stencil_result(OP_KEEP, 8'h01, 8'h5A), 8'h01);
    expect_value("ZERO", stencil_result(OP_ZERO, 8'hFF, 8'h5A), 8'h00);
    expect_value("REPLACE", stencil_result(OP_REPLACE, 8'h01, 8'h5A), 8'h5A);
    expect_value("INCR at 1", stencil_result(OP_INCR_SAT, 8'h01, 8'h5A), 8'h02);
    expect_value("INCR at 255", stencil_result(OP_INCR_SAT, 8'hFF, 8'h5A), 8'hFF);
    expect_value("DECR at 1", stencil_result(OP_DECR_SAT, 8'h01, 8'h5A), 8'h00);
    expect_value("DECR at 0", stencil_result(OP_DECR_SAT, 8'h00, 8'h5A), 8'h00);
    expect_value("INVERT", stencil_result(OP_INVERT, 8'h01, 8'h5A), 8'hFE);
    expect_value("INCR_WRAP at 255", stencil_result(OP_INCR_WRAP, 8'hFF, 8'h5A), 8'h00);
    expect_value("DECR_WRAP at 0", stencil_result(OP_DECR_WRAP, 8'h00, 8'h5A), 8'hFF);
  endtask

  task automatic check_samples();
    sample_result_t result;
    entry_t entry;

    // Entry zero: both tests off, nothing written
    result = test_sample('0, 1'b1, 32'h00FF_FFFF, 24'h123456);
    expect_value("zero entry pass", result.pass, 1);
    expect_value("zero entry update", result.updated, 0);

    // LESS with writes: 0.3 against 1.0 passes and is written, 0.5 against 0.3 fails
    entry = make_entry(0, 0, 0, 0, 0, 1, FUNC_LESS, 1, OP_KEEP, OP_KEEP, OP_KEEP);
    result = test_sample(entry, 1'b1, 32'h00FF_FFFF, 24'h4CCCCC);
    expect_value("LESS pass", {result.pass, result.updated, result.value}, {2'b11, 32'h004C_CCCC});
    result = test_sample(entry, 1'b1, 32'h004C_CCCC, 24'h800000);
    expect_value("LESS fail", {result.pass, result.updated, result.value}, {2'b00, 32'h004C_CCCC});

    // EQUAL under read mask F0: (0x12 & F0) == (0x1F & F0). INCR gives 0x20, of
    // which write mask 0F keeps the low nibble 0, so the stencil becomes 0x10.
    entry = make_entry(1, FUNC_EQUAL, 8'h12, 8'hF0, 8'h0F, 0, 0, 0, OP_KEEP, OP_KEEP, OP_INCR_SAT);
    result = test_sample(entry, 1'b1, 32'h1F00_0100, 24'h000005);
    expect_value("masked EQUAL", {result.pass, result.updated, result.value},
                 {2'b11, 32'h1000_0100});

    // Stencil fails: sfail DECR, no depth write although enabled
    entry = make_entry(1, FUNC_LESS, 8'h05, 8'hFF, 8'hFF, 1, FUNC_ALWAYS, 1, OP_DECR_SAT, OP_KEEP,
                       OP_KEEP);
    result = test_sample(entry, 1'b1, 32'h0300_0010, 24'h000001);
    expect_value("sfail", {result.pass, result.updated, result.value}, {2'b01, 32'h0200_0010});

    // Stencil passes (5 <= 15), depth fails: zfail INVERT
    entry = make_entry(1, FUNC_LEQUAL, 8'h05, 8'hFF, 8'hFF, 1, FUNC_LESS, 1, OP_KEEP, OP_INVERT,
                       OP_ZERO);
    result = test_sample(entry, 1'b1, 32'h0F00_0010, 24'h000020);
    expect_value("zfail", {result.pass, result.updated, result.value}, {2'b01, 32'hF000_0010});

    // Both pass: zpass ZERO and the depth written
    result = test_sample(entry, 1'b1, 32'h0F00_0010, 24'h000008);
    expect_value("zpass", {result.pass, result.updated, result.value}, {2'b11, 32'h0000_0008});

    // Uncovered sample never changes and never passes
    result = test_sample(entry, 1'b0, 32'h0F00_0010, 24'h000008);
    expect_value("uncovered", {result.pass, result.updated, result.value}, {2'b00, 32'h0F00_0010});

    // KEEP, or a write mask of zero, is no update
    entry = make_entry(1, FUNC_ALWAYS, 8'h05, 8'hFF, 8'h00, 0, 0, 0, OP_INVERT, OP_INVERT,
                       OP_INVERT);
    result = test_sample(entry, 1'b1, 32'h0F00_0010, 24'h000008);
    expect_value("write mask zero", {result.pass, result.updated}, 2'b10);

    // REPLACE with the same value still counts as written
    entry = make_entry(1, FUNC_ALWAYS, 8'h0F, 8'hFF, 8'hFF, 0, 0, 0, OP_KEEP, OP_KEEP, OP_REPLACE);
    result = test_sample(entry, 1'b1, 32'h0F00_0010, 24'h000008);
    expect_value("REPLACE same value", {result.pass, result.updated, result.value},
                 {2'b11, 32'h0F00_0010});
  endtask

  task automatic check_tiles();
    zs_ref_model model = new();
    zs_ref_quad quad;
    beat_t beat;
    beat_t loaded;

    model.set_cleared();
    model.max_reports = 0;

    // Two ports at one position, LESS 0.3 then 0.5: FFFF then 0000
    access(model, 1'b1, 6'd2, {4'd0, 1'b0, 3'd7, 24'hFFFFFF});
    access(model, 1'b1, 6'd3, 32'h0000_0019);
    quad = model.accept_quad(1, 9'd77, 4'd1, 16'hFFFF, flat(24'h4CCCCC));
    expect_value("older quad", quad.masks[0], 16'hFFFF);
    quad = model.accept_quad(2, 9'd77, 4'd1, 16'hFFFF, flat(24'h800000));
    expect_value("younger quad", quad.masks[0], 16'h0000);
    quad = model.accept_quad(3, 9'd77, 4'd1, 16'h00F0, flat(24'h100000));
    expect_value("partial coverage", quad.masks[0], 16'h00F0);

    // Tile 0 flushed, tile 2 loaded: flush after the fourth marker
    for (int k = 1; k < NUM_PORTS; k++) begin
      model.accept_marker(k, 16'h0000, '0);
      expect_value("flush before port 0's marker", model.flush_due(), 0);
    end
    model.accept_marker(0, 16'h0003, {352'd0, 32'h1122_3344});
    expect_value("flush due", model.flush_due(), 1);
    expect_value("load due", model.load_due(), 1);
    expect_value("tile 1 ready", model.port_may_accept(0), 1);
    beat = model.flush_expected();
    expect_value("untouched sample", beat[31:0], 32'h00FF_FFFF);
    for (int p = 0; p < 77; p++) begin
      model.flush_taken();
    end
    beat = model.flush_expected();
    expect_value("sample 3 at 77", beat[127:96], 32'h004C_CCCC);
    expect_value("sample 4 at 77", beat[159:128], 32'h0010_0000);
    expect_value("sample 0 at 77", beat[31:0], 32'h004C_CCCC);
    for (int p = 77; p < 512; p++) begin
      model.flush_taken();
    end
    expect_value("flush done", model.flush_due(), 0);
    // 16 samples written by the first quad, 4 of them again by the third
    expect_value("FLUSH_WRITTEN", model.flush_written, 16);

    // Tile 1 ends; tile 2 takes quads only once its 512 beats are in
    for (int k = 0; k < NUM_PORTS; k++) begin
      model.accept_marker(k, 16'h0000, '0);
    end
    expect_value("tile 2 before load", model.port_may_accept(0), 0);
    for (int p = 0; p < 512; p++) begin
      loaded = '0;
      for (int s = 0; s < NUM_SAMPLES; s++) begin
        loaded[32*s +: 32] = {8'(p), 24'(p * 16 + s)};
      end
      model.load_beat(loaded);
    end
    expect_value("tile 2 after load", model.port_may_accept(0), 1);
    expect_value("load done", model.load_due(), 0);
    // Stored depth at position 5 sample s is 80 + s: depth 85 passes LESS on samples 6 to 15
    quad = model.accept_quad(0, 9'd5, 4'd1, 16'hFFFF, flat(24'd85));
    expect_value("loaded tile", quad.masks[0], 16'hFFC0);
    expect_value("no errors in the model", model.errors, 0);

    // Tile 3 was set up by tile 1's marker as a clear to 0
    for (int k = 0; k < NUM_PORTS; k++) begin
      model.accept_marker(k, 16'h0001, '0);
    end
    expect_value("tile 2 flush due", model.flush_due(), 1);
    beat = model.flush_expected();
    expect_value("loaded sample flushed", beat[63:32], 32'h0000_0001);
    quad = model.accept_quad(1, 9'd5, 4'd1, 16'hFFFF, flat(24'd85));
    expect_value("cleared to zero: LESS fails", quad.masks[0], 16'h0000);
  endtask

  task automatic check_registers();
    zs_ref_model model = new();
    zs_ref_quad quad;
    zs_ref_quad first;
    zs_ref_quad later;
    zs_ref_quad last;

    model.set_cleared();
    model.max_reports = 0;

    // Staging and the reads that show it
    access(model, 1'b1, 6'd6, 32'hF123_4567);
    access(model, 1'b0, 6'd6, 32'h0000_0000);
    access(model, 1'b0, 6'h20, 32'h0000_000F);
    expect_value("reads so far", model.errors, 0);
    access(model, 1'b1, 6'd7, 32'hFFFF_C019);
    access(model, 1'b0, 6'd6, 32'h0123_4567);
    access(model, 1'b0, 6'd7, 32'h0000_0019);
    access(model, 1'b0, 6'h20, 32'h0000_0001);
    expect_value("commit", model.errors, 0);

    // Last word of entry 5 while entry 3's first word is staged
    access(model, 1'b1, 6'd10, 32'h0000_00AB);
    access(model, 1'b1, 6'd11, 32'h0000_0001);
    access(model, 1'b1, 6'd6, 32'h0000_00CD);
    access(model, 1'b1, 6'd11, 32'h0000_0002);
    access(model, 1'b0, 6'd10, 32'h0000_00AB);
    access(model, 1'b0, 6'h20, 32'h0000_000F);
    expect_value("other entry keeps its first word", model.errors, 0);

    // rst_n keeps the staged word and clears the entries
    model.reset_core();
    model.set_cleared();
    access(model, 1'b0, 6'd10, 32'h0000_0000);
    access(model, 1'b0, 6'h20, 32'h0000_000F);
    access(model, 1'b1, 6'd7, 32'h0000_0003);
    access(model, 1'b0, 6'd6, 32'h0000_00CD);
    expect_value("staged word across rst_n", model.errors, 0);

    // reg_rst_n drops it
    access(model, 1'b1, 6'd8, 32'h0000_00EE);
    model.reset_reg();
    access(model, 1'b0, 6'h20, 32'h0000_0001);
    access(model, 1'b1, 6'd9, 32'h0000_0004);
    access(model, 1'b0, 6'd8, 32'h0000_0000);
    expect_value("staged word dropped", model.errors, 0);

    // Reserved space reads zero, STATUS and FLUSH_WRITTEN ignore writes
    access(model, 1'b1, 6'h21, 32'h0000_1234);
    access(model, 1'b0, 6'h21, 32'h0000_0000);
    access(model, 1'b0, 6'h2A, 32'h0000_0000);
    expect_value("reserved", model.errors, 0);
    access(model, 1'b0, 6'h2A, 32'h0000_0001);
    expect_value("a wrong read is caught", model.errors, 1);

    // A quad in flight sees the entry before or after a last-word write
    access(model, 1'b1, 6'd2, {4'd0, 1'b0, 3'd7, 24'hFFFFFF});
    access(model, 1'b1, 6'd3, 32'h0000_0009);
    quad = model.accept_quad(0, 9'd3, 4'd1, 16'hFFFF, flat(24'h100000));
    model.access_begin(1'b1, 6'd3, 32'h0000_0008);
    expect_value("in flight: two masks", quad.masks.size(), 2);
    expect_value("in flight: LESS", quad.masks[0], 16'hFFFF);
    expect_value("in flight: NEVER", quad.masks[1], 16'h0000);
    model.access_commit();
    model.access_end();
    access(model, 1'b1, 6'd3, 32'h0000_000C);
    model.access_begin(1'b1, 6'd3, 32'h0000_000B);
    quad = model.accept_quad(0, 9'd3, 4'd1, 16'hFFFF, flat(24'h100000));
    expect_value("during the write: two masks", quad.masks.size(), 2);
    expect_value("during the write: GREATER", quad.masks[0], 16'h0000);
    expect_value("during the write: LEQUAL", quad.masks[1], 16'hFFFF);
    model.access_commit();
    model.access_end();
    quad = model.accept_quad(0, 9'd3, 4'd1, 16'hFFFF, flat(24'h100000));
    expect_value("after the write", quad.masks.size(), 1);

    // Both versions write: ALWAYS with REPLACE 10, or NEVER with REPLACE 200
    access(model, 1'b1, 6'd4, {4'd0, 1'b1, 3'd7, 24'hFFFF0A});
    access(model, 1'b1, 6'd5, 32'h0000_1240);
    access(model, 1'b1, 6'd4, {4'd0, 1'b1, 3'd0, 24'hFFFFC8});
    first = model.accept_quad(0, 9'd20, 4'd2, 16'hFFFF, flat(24'h100000));
    model.access_begin(1'b1, 6'd5, 32'h0000_1240);
    later = model.accept_quad(1, 9'd20, 4'd2, 16'h00FF, flat(24'h100000));
    last = model.accept_quad(2, 9'd21, 4'd2, 16'hFFFF, flat(24'h100000));
    model.access_commit();
    model.access_end();
    expect_value("writing versions: two masks", first.masks.size(), 2);
    expect_value("writing versions: unknown samples", first.unsure, 16'hFFFF);
    expect_value("writing versions: later quad skips them", later.care, 16'hFF00);
    expect_value("writing versions: during the write", last.unsure, 16'hFFFF);
    model.resolve(first, 16'h0000);
    expect_value("overwritten position stays unknown", model.tiles[first.tile].unknown[20], 16'hFFFF);
    model.resolve(last, 16'h0000);
    expect_value("mask names the version", model.tiles[last.tile].unknown[21], 16'h0000);
    expect_value("value of that version", model.peek(last.tile, 21, 5), 32'hC8FF_FFFF);
    expect_value("writing versions", model.errors, 1);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    check_functions();
    check_samples();
    check_tiles();
    check_registers();
    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
