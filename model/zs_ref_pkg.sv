// Reference model of zs_top at its ports and registers
package zs_ref_pkg;
  import zs_pkg::*;

  localparam int TILE_POSITIONS = 512;
  localparam int NUM_ENTRIES = 16;
  localparam int ADDR_STATUS = 32;
  localparam int ADDR_FLUSH_WRITTEN = 33;

  typedef bit [BEAT_W-1:0] beat_t;
  typedef bit [QUAD_DEPTH_W-1:0] quad_depth_t;

  typedef struct packed {
    bit [27:0] stencil_word;
    bit [13:0] depth_word;
  } entry_t;

  typedef struct packed {
    bit pass;
    bit updated;
    bit stencil_pass;
    bit depth_pass;
    bit [2:0] op;
    bit [SAMPLE_W-1:0] value;
  } sample_result_t;

  // Entry fields
  function automatic bit [7:0] entry_reference(entry_t entry);
    return entry.stencil_word[7:0];
  endfunction

  function automatic bit [7:0] entry_read_mask(entry_t entry);
    return entry.stencil_word[15:8];
  endfunction

  function automatic bit [7:0] entry_write_mask(entry_t entry);
    return entry.stencil_word[23:16];
  endfunction

  function automatic bit [2:0] entry_stencil_func(entry_t entry);
    return entry.stencil_word[26:24];
  endfunction

  function automatic bit entry_stencil_enable(entry_t entry);
    return entry.stencil_word[27];
  endfunction

  function automatic bit [2:0] entry_depth_func(entry_t entry);
    return entry.depth_word[2:0];
  endfunction

  function automatic bit entry_depth_enable(entry_t entry);
    return entry.depth_word[3];
  endfunction

  function automatic bit entry_depth_write(entry_t entry);
    return entry.depth_word[4];
  endfunction

  function automatic bit [2:0] entry_sfail_op(entry_t entry);
    return entry.depth_word[7:5];
  endfunction

  function automatic bit [2:0] entry_zfail_op(entry_t entry);
    return entry.depth_word[10:8];
  endfunction

  function automatic bit [2:0] entry_zpass_op(entry_t entry);
    return entry.depth_word[13:11];
  endfunction

  function automatic bit compare(bit [2:0] func, bit [23:0] left, bit [23:0] right);
    case (func)
      FUNC_NEVER: return 1'b0;
      FUNC_LESS: return left < right;
      FUNC_EQUAL: return left == right;
      FUNC_LEQUAL: return left <= right;
      FUNC_GREATER: return left > right;
      FUNC_NOTEQUAL: return left != right;
      FUNC_GEQUAL: return left >= right;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit [7:0] stencil_result(bit [2:0] op, bit [7:0] old, bit [7:0] reference);
    case (op)
      OP_KEEP: return old;
      OP_ZERO: return 8'd0;
      OP_REPLACE: return reference;
      OP_INCR_SAT: return (old == 8'hFF) ? old : old + 8'd1;
      OP_DECR_SAT: return (old == 8'h00) ? old : old - 8'd1;
      OP_INVERT: return ~old;
      OP_INCR_WRAP: return old + 8'd1;
      default: return old - 8'd1;
    endcase
  endfunction

  // One covered or uncovered sample against its stored value
  function automatic sample_result_t test_sample(entry_t entry, bit covered, bit [31:0] stored,
                                                 bit [23:0] depth);
    sample_result_t result;
    bit [7:0] read_mask;
    bit [7:0] write_mask;
    bit [7:0] old_stencil;
    bit [7:0] new_stencil;
    bit [23:0] new_depth;
    bit depth_written;
    bit stencil_written;

    read_mask = entry_read_mask(entry);
    write_mask = entry_write_mask(entry);
    old_stencil = stored[31:24];
    result = '0;
    result.value = stored;

    result.stencil_pass = !entry_stencil_enable(entry)
        || compare(entry_stencil_func(entry), {16'd0, entry_reference(entry) & read_mask},
                   {16'd0, old_stencil & read_mask});
    result.depth_pass = !entry_depth_enable(entry)
        || compare(entry_depth_func(entry), depth, stored[23:0]);
    result.pass = covered && result.stencil_pass && result.depth_pass;
    if (!covered) begin
      return result;
    end

    if (!result.stencil_pass) begin
      result.op = entry_sfail_op(entry);
    end else if (!result.depth_pass) begin
      result.op = entry_zfail_op(entry);
    end else begin
      result.op = entry_zpass_op(entry);
    end

    new_stencil = old_stencil;
    stencil_written = 1'b0;
    if (entry_stencil_enable(entry)) begin
      new_stencil = (old_stencil & ~write_mask)
          | (stencil_result(result.op, old_stencil, entry_reference(entry)) & write_mask);
      stencil_written = (result.op != OP_KEEP) && (write_mask != 8'd0);
    end

    depth_written = result.stencil_pass && result.depth_pass && entry_depth_write(entry);
    new_depth = depth_written ? depth : stored[23:0];

    result.updated = depth_written || stencil_written;
    result.value = {new_stencil, new_depth};
    return result;
  endfunction

  // Tile buffer contents of one tile
  class zs_ref_tile;
    int index;
    bit is_load;
    bit [31:0] clear_value;
    int loaded_beats;
    int markers_seen;
    bit flush;
    bit closed;
    beat_t data [TILE_POSITIONS];
    bit [15:0] valid [TILE_POSITIONS];
    bit [15:0] written [TILE_POSITIONS];
    bit [15:0] unknown [TILE_POSITIONS];
    int last_serial [TILE_POSITIONS];

    function new(int index, bit is_load, bit [31:0] clear_value);
      this.index = index;
      this.is_load = is_load;
      this.clear_value = clear_value;
      loaded_beats = 0;
      markers_seen = 0;
      flush = 1'b0;
      closed = 1'b0;
      for (int p = 0; p < TILE_POSITIONS; p++) begin
        data[p] = '0;
        valid[p] = '0;
        written[p] = '0;
        unknown[p] = '0;
        last_serial[p] = 0;
      end
    endfunction

    function beat_t read_beat(int position);
      beat_t beat;
      for (int s = 0; s < NUM_SAMPLES; s++) begin
        beat[32*s +: 32] = valid[position][s] ? data[position][32*s +: 32] : clear_value;
      end
      return beat;
    endfunction

    function int written_count();
      int count = 0;
      for (int p = 0; p < TILE_POSITIONS; p++) begin
        count += $countones(written[p]);
      end
      return count;
    endfunction
  endclass

  // One accepted quad and the results that the unit may give for it
  class zs_ref_quad;
    int port;
    int tile;
    bit [8:0] pos;
    bit [3:0] draw;
    bit [15:0] coverage;
    quad_depth_t depth;
    beat_t prior;
    bit [15:0] updated;
    beat_t after;
    bit [15:0] masks [$];
    beat_t afters [$];
    bit [15:0] care;
    bit [15:0] unsure;
    int serial;
    bit [12:0] tag;
    longint accept_cycle;
    bit contended;
    bit overdue_reported;
  endclass

  class zs_ref_model;
    longint cycle;
    int errors;
    int max_reports;
    bit trace;

    // Draw-state table and staging register
    entry_t entries [NUM_ENTRIES];
    entry_t entry_choices [NUM_ENTRIES][$];
    bit staged_valid;
    bit [3:0] staged_entry;
    bit [27:0] staged_word;

    // Register access between request and acknowledge
    bit access_active;
    bit access_we;
    bit [5:0] access_addr;
    bit [31:0] access_wdata;
    bit access_committed;
    bit access_split;
    bit access_at_reset;
    bit read_snapshot;
    bit [31:0] read_values [$];
    bit [31:0] read_care [$];
    bit [31:0] reset_read_values [$];
    bit [31:0] reset_read_care [$];
    int flush_written_start;
    int cleared_start;
    bit [31:0] flush_written_history [$];
    bit cleared_history [$];

    // Tiles, ports and streams
    zs_ref_tile tiles [int];
    int port_tile [NUM_PORTS];
    int closed_count;
    zs_ref_quad expected [NUM_PORTS][$];
    int load_queue [$];
    int flush_queue [$];
    int flush_position;
    bit [31:0] flush_written;
    bit cleared;

    // Coverage of the sample test
    int depth_outcomes [8][2];
    int stencil_outcomes [8][2];
    int op_changes [3][8];
    int saturations [2];
    int read_mask_effects;
    int write_mask_effects;
    int cleared_reads;
    int written_flushed;
    int alternative_masks;
    int quad_serial;
    int unsure_quads;
    int resolved_quads [2];
    int unknown_left;

    function new();
      cycle = 0;
      errors = 0;
      max_reports = 30;
      staged_valid = 1'b0;
      staged_entry = '0;
      staged_word = '0;
      access_active = 1'b0;
      access_committed = 1'b0;
      access_split = 1'b0;
      access_at_reset = 1'b0;
      foreach (depth_outcomes[f]) begin
        depth_outcomes[f] = '{0, 0};
        stencil_outcomes[f] = '{0, 0};
      end
      foreach (op_changes[path]) begin
        foreach (op_changes[path][op]) begin
          op_changes[path][op] = 0;
        end
      end
      saturations = '{0, 0};
      read_mask_effects = 0;
      write_mask_effects = 0;
      cleared_reads = 0;
      written_flushed = 0;
      alternative_masks = 0;
      quad_serial = 0;
      unsure_quads = 0;
      resolved_quads = '{0, 0};
      unknown_left = 0;
      reset_core();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_reports) begin
        $display("ERROR cycle %0d time %0t: %s", cycle, $realtime, text);
      end
    endfunction

    // Resets

    function void reset_core();
      // A read under way may still be acknowledged with the values from
      // before the fall, so they are kept until the acknowledge
      access_at_reset = access_active && !access_committed;
      if (access_at_reset && !access_we) begin
        snapshot_read();
        reset_read_values = read_values;
        reset_read_care = read_care;
        read_snapshot = 1'b0;
      end

      tiles.delete();
      tiles[0] = new(0, 1'b0, RESET_CLEAR_VALUE);
      tiles[1] = new(1, 1'b0, RESET_CLEAR_VALUE);
      closed_count = 0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        port_tile[k] = 0;
        expected[k].delete();
      end
      load_queue.delete();
      flush_queue.delete();
      flush_position = 0;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        entries[e] = '0;
        entry_choices[e].delete();
      end
      flush_written = 0;
      flush_written_history.delete();
      flush_written_history.push_back(0);
      cleared = 1'b0;
      cleared_history.delete();
      cleared_history.push_back(1'b0);

      // An access still waiting for its acknowledge is done after the reset,
      // and a last word that had met its staged word may then meet none.
      // An acknowledge that the requester has not seen yet may come again.
      if (access_active) begin
        flush_written_start = 0;
        cleared_start = 0;
        if (!access_committed && is_depth_write(access_we, access_addr) && staged_valid
            && staged_entry == access_addr[4:1]) begin
          access_split = 1'b1;
        end
        access_committed = 1'b0;
      end
    endfunction

    // An unfinished last word may or may not have been done, and a first
    // word that was staged for its entry is allowed as its partner.
    function void reset_reg();
      bit [3:0] e;

      if (access_active && !access_committed && is_depth_write(access_we, access_addr)) begin
        e = access_addr[4:1];
        entry_choices[e].delete();
        entry_choices[e].push_back(entries[e]);
        add_choice(e, {entries[e].stencil_word, access_wdata[13:0]});
        if (staged_valid && staged_entry == e) begin
          add_choice(e, {staged_word, access_wdata[13:0]});
        end
      end
      staged_valid = 1'b0;
      access_active = 1'b0;
      access_committed = 1'b0;
      access_split = 1'b0;
      access_at_reset = 1'b0;
    endfunction

    function void set_cleared();
      if (!cleared) begin
        cleared = 1'b1;
        cleared_history.push_back(1'b1);
      end
    endfunction

    // Draw-state table

    function bit is_depth_write(bit we, bit [5:0] addr);
      return we && addr < 6'd32 && addr[0];
    endfunction

    function entry_t pending_entry(bit [3:0] e, bit [13:0] depth_word);
      entry_t entry;
      entry.stencil_word = (staged_valid && staged_entry == e) ? staged_word
                                                             : entries[e].stencil_word;
      entry.depth_word = depth_word;
      return entry;
    endfunction

    function void add_choice(bit [3:0] e, entry_t entry);
      foreach (entry_choices[e][i]) begin
        if (entry_choices[e][i] == entry) begin
          return;
        end
      end
      entry_choices[e].push_back(entry);
    endfunction

    function bit entry_uncertain(bit [3:0] e);
      return entry_choices[e].size() > 1;
    endfunction

    // The entries that a quad of entry e may use now
    function void usable_entries(bit [3:0] e, ref entry_t list [$]);
      list.delete();
      list.push_back(entries[e]);
      if (access_active && !access_committed && is_depth_write(access_we, access_addr)
          && access_addr[4:1] == e) begin
        list.push_back(pending_entry(e, access_wdata[13:0]));
        if (access_split) begin
          list.push_back({28'd0, access_wdata[13:0]});
        end
      end
    endfunction

    // Request raised: quads of the entry in flight may see either version
    function void access_begin(bit we, bit [5:0] addr, bit [31:0] wdata);
      entry_t alternative;

      access_active = 1'b1;
      access_we = we;
      access_addr = addr;
      access_wdata = wdata;
      access_committed = 1'b0;
      access_split = 1'b0;
      access_at_reset = 1'b0;
      read_snapshot = 1'b0;
      flush_written_start = flush_written_history.size() - 1;
      cleared_start = cleared_history.size() - 1;
      if (is_depth_write(we, addr)) begin
        alternative = pending_entry(addr[4:1], wdata[13:0]);
        for (int k = 0; k < NUM_PORTS; k++) begin
          foreach (expected[k][i]) begin
            if (expected[k][i].draw == addr[4:1]) begin
              add_alternative(expected[k][i], alternative);
            end
          end
        end
      end
    endfunction

    // Acknowledge risen: a write takes effect for every later quad
    function void access_commit();
      bit [3:0] e;
      entry_t entry;

      if (!access_active || access_committed) begin
        return;
      end
      access_committed = 1'b1;
      if (!access_we) begin
        snapshot_read();
        return;
      end
      if (access_addr >= 6'd32) begin
        return;
      end
      e = access_addr[4:1];
      if (!access_addr[0]) begin
        staged_valid = 1'b1;
        staged_entry = e;
        staged_word = access_wdata[27:0];
        return;
      end
      entry = pending_entry(e, access_wdata[13:0]);
      entry_choices[e].delete();
      if (access_split) begin
        entry_choices[e].push_back(entry);
        entry_choices[e].push_back({28'd0, access_wdata[13:0]});
      end
      entries[e] = entry;
      if (staged_valid && staged_entry == e) begin
        staged_valid = 1'b0;
      end
    endfunction

    // Acknowledge risen while rst_n is low, before the register port has
    // seen the fall: the access was done before the reset. A read returns
    // what it held then, and a write leaves only its effect on the staged
    // word, because the reset cleared the entries after it.
    function void access_before_reset();
      if (!access_active || access_committed) begin
        return;
      end
      if (!access_at_reset) begin
        fail($sformatf("reg_ack rose during rst_n for an access to 0x%02h that was not waiting for it at the fall",
                       access_addr));
        return;
      end
      access_split = 1'b0;
      if (!access_we) begin
        access_committed = 1'b1;
        read_values = reset_read_values;
        read_care = reset_read_care;
        read_snapshot = 1'b1;
        return;
      end
      access_commit();
      if (access_addr < 6'd32) begin
        entries[access_addr[4:1]] = '0;
        entry_choices[access_addr[4:1]].delete();
      end
    endfunction

    // Read data as the unit held it when the acknowledge rose
    function void snapshot_read();
      bit [3:0] e = access_addr[4:1];
      bit [31:0] care;

      read_values.delete();
      read_care.delete();
      read_snapshot = 1'b1;
      if (access_addr < 6'd32) begin
        if (entry_choices[e].size() > 1) begin
          foreach (entry_choices[e][i]) begin
            read_values.push_back(entry_word(entry_choices[e][i], access_addr[0]));
            read_care.push_back('1);
          end
        end else begin
          read_values.push_back(entry_word(entries[e], access_addr[0]));
          read_care.push_back('1);
        end
      end else if (access_addr == 6'(ADDR_STATUS)) begin
        care = staged_valid ? 32'hFFFF_FFFF : 32'hFFFF_FFC3;
        for (int i = cleared_start; i < cleared_history.size(); i++) begin
          read_values.push_back({26'd0, staged_entry, staged_valid, cleared_history[i]});
          read_care.push_back(care);
        end
      end else if (access_addr == 6'(ADDR_FLUSH_WRITTEN)) begin
        for (int i = flush_written_start; i < flush_written_history.size(); i++) begin
          read_values.push_back(flush_written_history[i]);
          read_care.push_back('1);
        end
      end else begin
        read_values.push_back('0);
        read_care.push_back('1);
      end
    endfunction

    function bit [31:0] entry_word(entry_t entry, bit last);
      return last ? {18'd0, entry.depth_word} : {4'd0, entry.stencil_word};
    endfunction

    // Read data sampled with the acknowledge
    function void access_read(bit [31:0] rdata);
      bit [3:0] e = access_addr[4:1];
      bit found = 1'b0;
      entry_t kept [$];
      string allowed = "";

      if (!access_active || access_we) begin
        return;
      end
      if (!read_snapshot) begin
        snapshot_read();
      end
      access_active = 1'b0;
      foreach (read_values[i]) begin
        if ((rdata & read_care[i]) == (read_values[i] & read_care[i])) begin
          found = 1'b1;
        end
        allowed = {allowed, $sformatf(" %08h", read_values[i])};
      end
      if (!found) begin
        fail($sformatf("register 0x%02h read 0x%08h, expected one of%s", access_addr, rdata,
                       allowed));
        return;
      end

      // A read settles which version an uncertain entry holds
      if (access_addr < 6'd32 && entry_choices[e].size() > 1) begin
        foreach (entry_choices[e][i]) begin
          if (entry_word(entry_choices[e][i], access_addr[0]) == rdata) begin
            kept.push_back(entry_choices[e][i]);
          end
        end
        entry_choices[e] = kept;
        entries[e] = kept[0];
        if (kept.size() == 1) begin
          entry_choices[e].delete();
        end
      end
    endfunction

    function void access_end();
      access_active = 1'b0;
      access_committed = 1'b0;
      access_split = 1'b0;
      access_at_reset = 1'b0;
    endfunction

    // Tiles

    function bit tile_ready(int n);
      if (!tiles.exists(n)) begin
        return 1'b0;
      end
      if (n < 2) begin
        return cleared;
      end
      if (closed_count < n - 1) begin
        return 1'b0;
      end
      return !tiles[n].is_load || tiles[n].loaded_beats == TILE_POSITIONS;
    endfunction

    function bit port_may_accept(int port);
      return tile_ready(port_tile[port]);
    endfunction

    function void close_tile(int n);
      zs_ref_tile tile = tiles[n];

      if (n != closed_count) begin
        fail($sformatf("model: tile %0d closed out of order", n));
      end
      tile.closed = 1'b1;
      closed_count = n + 1;
      if (trace) begin
        $display("trace %0d: tile %0d closed, flush %0d, tile %0d %s", cycle, n, tile.flush, n + 2,
                 (tiles.exists(n + 2) && tiles[n + 2].is_load) ? "loaded" : "cleared");
      end
      if (tile.flush) begin
        flush_queue.push_back(n);
      end
      if (tiles.exists(n + 2) && tiles[n + 2].is_load) begin
        load_queue.push_back(n + 2);
      end
      if (!tile.flush) begin
        tiles.delete(n);
      end
    endfunction

    function void accept_marker(int port, bit [15:0] coverage, quad_depth_t depth);
      int n = port_tile[port];
      zs_ref_tile tile;
      // The load flag goes through a variable because a bit-select passed
      // straight to a constructor arrives unmasked in Verilator 5.046.
      bit load_next = coverage[1];

      if (!tile_ready(n)) begin
        fail($sformatf("port %0d took the marker of tile %0d before the tile was ready", port, n));
        return;
      end
      tile = tiles[n];
      if (port == 0) begin
        tile.flush = coverage[0];
        tiles[n + 2] = new(n + 2, load_next, depth[31:0]);
      end
      tile.markers_seen++;
      port_tile[port] = n + 1;
      if (trace) begin
        $display("trace %0d: port %0d marker of tile %0d, command %h %h", cycle, port, n, coverage,
                 depth[31:0]);
      end
      if (tile.markers_seen == NUM_PORTS) begin
        close_tile(n);
      end
    endfunction

    function zs_ref_quad accept_quad(int port, bit [8:0] pos, bit [3:0] draw, bit [15:0] coverage,
                                     quad_depth_t depth);
      int n = port_tile[port];
      zs_ref_quad quad;
      zs_ref_tile tile;
      entry_t list [$];
      sample_result_t result;

      quad = new();
      quad.port = port;
      quad.tile = n;
      quad.pos = pos;
      quad.draw = draw;
      quad.coverage = coverage;
      quad.depth = depth;
      quad.tag = {pos, draw};
      quad.accept_cycle = cycle;
      quad.contended = 1'b0;
      quad.overdue_reported = 1'b0;
      quad.updated = '0;
      quad.care = '1;
      quad.unsure = '0;
      quad_serial++;
      quad.serial = quad_serial;
      if (!tile_ready(n)) begin
        fail($sformatf("port %0d took a quad of tile %0d before the tile was ready", port, n));
        quad.masks.push_back('0);
        quad.prior = '0;
        quad.after = '0;
        quad.afters.push_back('0);
        expected[port].push_back(quad);
        return quad;
      end
      if (entry_uncertain(draw)) begin
        fail($sformatf("bench: quad on port %0d uses entry %0d whose value is not known", port,
                       draw));
      end
      tile = tiles[n];
      quad.prior = tile.read_beat(pos);
      quad.after = quad.prior;
      quad.care = ~(tile.unknown[pos] & coverage);
      tile.last_serial[pos] = quad.serial;
      for (int s = 0; s < NUM_SAMPLES; s++) begin
        result = test_sample(entries[draw], coverage[s], quad.prior[32*s +: 32], depth[24*s +: 24]);
        note_coverage(entries[draw], coverage[s], quad.prior[32*s +: 32], tile.valid[pos][s],
                      result);
        if (result.updated) begin
          quad.updated[s] = 1'b1;
          quad.after[32*s +: 32] = result.value;
          tile.data[pos][32*s +: 32] = result.value;
          tile.valid[pos][s] = 1'b1;
          tile.written[pos][s] = 1'b1;
        end
      end
      quad.masks.push_back(mask_of(entries[draw], quad));
      quad.afters.push_back(quad.after);
      usable_entries(draw, list);
      for (int i = 1; i < list.size(); i++) begin
        add_alternative(quad, list[i]);
      end
      expected[port].push_back(quad);
      return quad;
    endfunction

    function bit [15:0] mask_of(entry_t entry, zs_ref_quad quad);
      bit [15:0] mask = '0;
      sample_result_t result;
      for (int s = 0; s < NUM_SAMPLES; s++) begin
        result = test_sample(entry, quad.coverage[s], quad.prior[32*s +: 32],
                             quad.depth[24*s +: 24]);
        mask[s] = result.pass;
      end
      return mask;
    endfunction

    // Adds the mask and the written samples under another version of the
    // entry. Both versions must update the same samples. Where they write
    // different values, the samples stay unknown until the pass mask shows
    // which version the quad used.
    function void add_alternative(zs_ref_quad quad, entry_t entry);
      bit [15:0] mask = '0;
      bit [15:0] differs = '0;
      beat_t after = quad.after;
      sample_result_t result;
      bit known = 1'b0;

      for (int s = 0; s < NUM_SAMPLES; s++) begin
        result = test_sample(entry, quad.coverage[s], quad.prior[32*s +: 32],
                             quad.depth[24*s +: 24]);
        mask[s] = result.pass;
        if (!quad.care[s]) begin
          continue;
        end
        if (result.updated != quad.updated[s]) begin
          fail($sformatf("bench: quad on port %0d at %0d updates other samples under both versions of entry %0d",
                         quad.port, quad.pos, quad.draw));
          return;
        end
        if (result.updated && result.value != quad.after[32*s +: 32]) begin
          differs[s] = 1'b1;
          after[32*s +: 32] = result.value;
        end
      end
      if (differs != '0) begin
        mark_unknown(quad, differs);
      end
      foreach (quad.masks[i]) begin
        if ((quad.masks[i] & quad.care) == (mask & quad.care) && quad.afters[i] == after) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        quad.masks.push_back(mask);
        quad.afters.push_back(after);
        alternative_masks++;
      end
    endfunction

    // Samples whose value depends on the version of the entry: later quads
    // at the position do not check them, nor does the flush
    function void mark_unknown(zs_ref_quad quad, bit [15:0] samples);
      zs_ref_tile tile;

      if (quad.unsure == '0) begin
        unsure_quads++;
      end
      quad.unsure |= samples;
      if (!tiles.exists(quad.tile)) begin
        return;
      end
      tile = tiles[quad.tile];
      tile.unknown[quad.pos] |= samples;
      for (int k = 0; k < NUM_PORTS; k++) begin
        foreach (expected[k][i]) begin
          if (expected[k][i].tile == quad.tile && expected[k][i].pos == quad.pos
              && expected[k][i].serial > quad.serial) begin
            expected[k][i].care &= ~(samples & expected[k][i].coverage);
            expected[k][i].unsure &= ~samples;
          end
        end
      end
    endfunction

    // The pass mask of a quad with unknown samples names the version it
    // used. If no later quad wrote the position, the tile takes the values
    // of that version.
    function void resolve(zs_ref_quad quad, bit [15:0] mask);
      zs_ref_tile tile;
      int chosen = -1;

      if (quad.unsure == '0) begin
        return;
      end
      foreach (quad.masks[i]) begin
        if ((quad.masks[i] & quad.care) != (mask & quad.care)) begin
          continue;
        end
        if (chosen >= 0) begin
          for (int s = 0; s < NUM_SAMPLES; s++) begin
            if (quad.unsure[s]
                && quad.afters[i][32*s +: 32] != quad.afters[chosen][32*s +: 32]) begin
              return;
            end
          end
        end else begin
          chosen = i;
        end
      end
      if (chosen < 0 || !tiles.exists(quad.tile)) begin
        return;
      end
      tile = tiles[quad.tile];
      if (tile.last_serial[quad.pos] != quad.serial) begin
        return;
      end
      for (int s = 0; s < NUM_SAMPLES; s++) begin
        if (quad.unsure[s]) begin
          tile.data[quad.pos][32*s +: 32] = quad.afters[chosen][32*s +: 32];
          tile.unknown[quad.pos][s] = 1'b0;
        end
      end
      resolved_quads[chosen == 0 ? 0 : 1]++;
    endfunction

    function void note_coverage(entry_t entry, bit covered, bit [31:0] stored, bit stored_valid,
                                sample_result_t result);
      bit [7:0] old_stencil = stored[31:24];
      bit [7:0] reference = entry_reference(entry);
      int path;

      if (!covered) begin
        return;
      end
      if (!stored_valid) begin
        cleared_reads++;
      end
      if (entry_depth_enable(entry)) begin
        depth_outcomes[entry_depth_func(entry)][result.depth_pass]++;
      end
      if (entry_stencil_enable(entry)) begin
        stencil_outcomes[entry_stencil_func(entry)][result.stencil_pass]++;
        if (compare(entry_stencil_func(entry), {16'd0, reference}, {16'd0, old_stencil})
            != result.stencil_pass) begin
          read_mask_effects++;
        end
        path = !result.stencil_pass ? 0 : (!result.depth_pass ? 1 : 2);
        if (result.value[31:24] != old_stencil) begin
          op_changes[path][result.op]++;
          if (result.value[31:24] != stencil_result(result.op, old_stencil, reference)) begin
            write_mask_effects++;
          end
        end
        if (result.op == OP_INCR_SAT && old_stencil == 8'hFF && entry_write_mask(entry) != 0) begin
          saturations[0]++;
        end
        if (result.op == OP_DECR_SAT && old_stencil == 8'h00 && entry_write_mask(entry) != 0) begin
          saturations[1]++;
        end
      end
    endfunction

    // Load stream

    function bit load_due();
      return load_queue.size() > 0;
    endfunction

    function void load_beat(beat_t beat);
      zs_ref_tile tile;

      if (!load_due()) begin
        fail("load beat taken with no load due");
        return;
      end
      if (!tiles.exists(load_queue[0])) begin
        fail($sformatf("model: loaded tile %0d is gone", load_queue[0]));
        void'(load_queue.pop_front());
        return;
      end
      tile = tiles[load_queue[0]];
      tile.data[tile.loaded_beats] = beat;
      tile.valid[tile.loaded_beats] = '1;
      tile.written[tile.loaded_beats] = '0;
      tile.loaded_beats++;
      if (tile.loaded_beats == TILE_POSITIONS) begin
        void'(load_queue.pop_front());
      end
    endfunction

    // Flush stream

    function bit flush_due();
      return flush_queue.size() > 0;
    endfunction

    function beat_t flush_expected();
      return tiles[flush_queue[0]].read_beat(flush_position);
    endfunction

    function bit [15:0] flush_care();
      return ~tiles[flush_queue[0]].unknown[flush_position];
    endfunction

    function int flush_tile();
      return flush_queue[0];
    endfunction

    function void flush_taken();
      int n = flush_queue[0];

      flush_position++;
      if (flush_position == TILE_POSITIONS) begin
        for (int p = 0; p < TILE_POSITIONS; p++) begin
          unknown_left += $countones(tiles[n].unknown[p]);
        end
        flush_written = tiles[n].written_count();
        flush_written_history.push_back(flush_written);
        if (flush_written != 0) begin
          written_flushed++;
        end
        tiles.delete(n);
        void'(flush_queue.pop_front());
        flush_position = 0;
      end
    endfunction

    // Stored sample as the tests see it, for stimulus that aims at it
    function bit [31:0] peek(int n, int pos, int sample);
      if (!tiles.exists(n)) begin
        return RESET_CLEAR_VALUE;
      end
      return tiles[n].read_beat(pos)[32*sample +: 32];
    endfunction

    function int outstanding();
      int count = 0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        count += expected[k].size();
      end
      return count;
    endfunction
  endclass

endpackage
