// Flush assembly. Each slice's flush quarters are captured beside it, and
// the quarter of each stream is written straight into its beat's FIFO
// entry, which follows the request order. Requests go out only against
// credits for free beats in the FIFO and the two output slots, because the
// slices cannot stall when flush_ready drops. The credits cover the round
// trip from a request to the take of its beat, so a steady flush_ready gives
// one beat a cycle.
module zs_top_flush
  import zs_pkg::*;
#(
  localparam int COUNT_W = 14
)
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   port_enable,
  input  logic                                   test_mode,

  // Slice flush outputs
  input  logic [NUM_SLICES-1:0]                  slice_valid,
  input  logic [NUM_SLICES-1:0][QUARTER_W-1:0]   slice_data,
  input  logic [NUM_SLICES-1:0][3:0]             slice_written,

  // Requests as launched by the sequencer
  input  logic                                   launch_valid,
  input  logic [NUM_SLICES-1:0]                  launch_slice,
  input  logic                                   launch_last,
  output logic                                   credit_ok,

  // Flush pins
  output logic                                   flush_valid,
  input  logic                                   flush_ready,
  output logic [BEAT_W-1:0]                      flush_data,

  // Written samples of the last tile taken
  output logic [COUNT_W-1:0]                     flush_written
);

  // Cycles from launch to quarter 0 in the capture registers, through the
  // feed register, the slice and the capture register
  localparam int CAPTURE_DELAY = SLICE_FLUSH_LATENCY + 2;
  localparam int CONTROL_STAGES = CAPTURE_DELAY + 3;
  localparam int DEPTH = CAPTURE_DELAY + 6;
  localparam int CREDITS = DEPTH + 2;
  localparam int POINTER_W = 4;
  localparam int CREDIT_W = 4;

  logic [NUM_SLICES-1:0]                             capture_clk;
  logic [NUM_SLICES-1:0][QUARTER_W-1:0]              capture_data;
  logic [NUM_SLICES-1:0][2:0]                        capture_count;
  logic [CONTROL_STAGES:1]                           control_valid;
  logic [CONTROL_STAGES:1][NUM_SLICES-1:0]           control_slice;
  logic [CONTROL_STAGES:1]                           control_last;
  logic [3:0]                                        quarter_valid;
  logic [3:0][QUARTER_W-1:0]                         quarter_data;
  logic [3:0][2:0]                                   quarter_count;
  logic [3:0][POINTER_W-1:0]                         write_pointer;
  logic [3:0][DEPTH-1:0]                             read_select;
  logic [3:0][QUARTER_W-1:0]                         head_data;
  logic [3:0][2:0]                                   head_quarter_count;
  logic                                              head_last;
  logic [DEPTH-1:0][3:0][QUARTER_W-1:0]              entry_data;
  logic [DEPTH-1:0][3:0][2:0]                        entry_count;
  logic [DEPTH-1:0]                                  entry_last;
  logic [DEPTH-1:0][3:0]                             entry_clk;
  logic [POINTER_W:0]                                filled;
  logic [POINTER_W:0]                                filled_hold;
  logic [POINTER_W:0]                                filled_drop;
  logic                                              not_empty;
  logic                                              move;
  logic                                              take;
  logic                                              output_last;
  logic [3:0][2:0]                                   output_quarter_count;
  logic [4:0]                                        output_count;
  logic [CREDIT_W-1:0]                               credits;
  logic [COUNT_W-1:0]                                written_sum;
  logic [COUNT_W-1:0]                                written_total;
  logic                                              taken;
  logic                                              taken_last;
  logic [4:0]                                        taken_count;
  logic [CREDIT_W-1:0]                               credits_now;
  logic                                              fill_shown;
  logic                                              fill_other;
  logic                                              fill_slot;
  logic                                              shown_valid;
  logic                                              other_valid;
  logic                                              sel;
  logic [1:0][BEAT_W-1:0]                            slot_data;
  logic [1:0]                                        slot_last;
  logic [1:0][3:0][2:0]                              slot_quarter_count;

  // Capture registers
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_capture
    zs_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (slice_valid[slice]),
      .test_mode (test_mode),
      .gated_clk (capture_clk[slice])
    );

    logic [QUARTER_W-1:0] data;
    logic [2:0]           count;

    always_ff @(posedge capture_clk[slice]) begin
      data <= slice_data[slice];
      count <= {2'b00, slice_written[slice][0]} + {2'b00, slice_written[slice][1]} + {2'b00, slice_written[slice][2]} + {2'b00, slice_written[slice][3]};
    end

    assign capture_data[slice] = data;
    assign capture_count[slice] = count;
  end

  // Request control, delayed to the capture registers
  always_ff @(posedge clk) begin
    if (rst) begin
      control_valid <= '0;
    end else begin
      control_valid <= {control_valid[CONTROL_STAGES-1:1], launch_valid};
    end
  end

  always_ff @(posedge clk) begin
    control_slice <= {control_slice[CONTROL_STAGES-1:1], launch_slice};
    control_last <= {control_last[CONTROL_STAGES-1:1], launch_last};
  end

  // Quarter streams
  // Quarter k of a request is captured k cycles after quarter 0, beside the
  // slice of its position.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_valid[quarter] = control_valid[CAPTURE_DELAY + quarter];
      quarter_data[quarter] = '0;
      quarter_count[quarter] = '0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        quarter_data[quarter] = quarter_data[quarter] | ({QUARTER_W{control_slice[CAPTURE_DELAY + quarter][slice]}} & capture_data[slice]);
        quarter_count[quarter] = quarter_count[quarter] | ({3{control_slice[CAPTURE_DELAY + quarter][slice]}} & capture_count[slice]);
      end
    end
  end

  // FIFO entries, written a quarter at a time
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      zs_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (quarter_valid[quarter] & (write_pointer[quarter] == POINTER_W'(entry))),
        .test_mode (test_mode),
        .gated_clk (entry_clk[entry][quarter])
      );

      logic [QUARTER_W-1:0] data;
      logic [2:0]           count;

      always_ff @(posedge entry_clk[entry][quarter]) begin
        data <= quarter_data[quarter];
        count <= quarter_count[quarter];
      end

      assign entry_data[entry][quarter] = data;
      assign entry_count[entry][quarter] = count;
    end

    logic last;

    always_ff @(posedge entry_clk[entry][3]) begin
      last <= control_last[CAPTURE_DELAY + 3];
    end

    assign entry_last[entry] = last;
  end

  // Output slots
  // Two output slots take beats from the FIFO, and flush_data shows the one
  // that sel points to. A beat moves from the FIFO into a free slot on
  // registered state alone, so flush_ready only decides which slot is shown
  // next and reaches four flops.
  assign flush_valid = shown_valid & port_enable;
  assign take = flush_valid & flush_ready;
  assign fill_shown = ~shown_valid & not_empty;
  assign fill_other = shown_valid & ~other_valid & not_empty;
  assign move = fill_shown | fill_other;
  assign fill_slot = fill_shown ? sel : ~sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      shown_valid <= 1'b0;
      other_valid <= 1'b0;
    end else if (take) begin
      shown_valid <= other_valid | fill_other;
      other_valid <= 1'b0;
    end else begin
      shown_valid <= shown_valid | fill_shown;
      other_valid <= other_valid | fill_other;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel <= 1'b0;
    end else if (take & (other_valid | fill_other)) begin
      sel <= ~sel;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (move & (fill_slot == 1'(slot))) begin
        slot_data[slot] <= head_data;
        slot_last[slot] <= head_last;
        slot_quarter_count[slot] <= head_quarter_count;
      end
    end
  end

  assign flush_data = sel ? slot_data[1] : slot_data[0];
  assign output_last = sel ? slot_last[1] : slot_last[0];
  assign output_quarter_count = sel ? slot_quarter_count[1] : slot_quarter_count[0];

  // FIFO pointers
  assign filled_hold = filled + {{POINTER_W{1'b0}}, quarter_valid[3]};
  assign filled_drop = filled_hold - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_select <= {4{DEPTH'(1)}};
      filled <= '0;
      not_empty <= 1'b0;
    end else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (quarter_valid[quarter]) begin
          write_pointer[quarter] <= (write_pointer[quarter] == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer[quarter] + 1'b1;
        end
      end
      if (move) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          read_select[quarter] <= {read_select[quarter][DEPTH-2:0], read_select[quarter][DEPTH-1]};
        end
      end
      if (move) begin
        filled <= filled_drop;
        not_empty <= filled_drop != '0;
      end else begin
        filled <= filled_hold;
        not_empty <= filled_hold != '0;
      end
    end
  end

  // FIFO head, read through a one-hot select
  // Each quarter of the beat has its own copy of the read select, which
  // would otherwise drive over 500 loads.
  always_comb begin
    head_data = '0;
    head_quarter_count = '0;
    head_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        head_data[quarter] = head_data[quarter] | ({QUARTER_W{read_select[quarter][entry]}} & entry_data[entry][quarter]);
        head_quarter_count[quarter] = head_quarter_count[quarter] | ({3{read_select[quarter][entry]}} & entry_count[entry][quarter]);
      end
      head_last = head_last | (read_select[3][entry] & entry_last[entry]);
    end
  end

  // Take, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  always_ff @(posedge clk) begin
    taken_last <= output_last;
    taken_count <= output_count;
  end

  // Credits for free beats
  // A credit comes back a cycle after its take, through the registered take,
  // and credit_ok counts that take in as well, so no credit is lost for the
  // cycle.
  assign credits_now = credits + {{(CREDIT_W-1){1'b0}}, taken};
  assign credit_ok = (credits_now > CREDIT_W'(1)) | ((credits_now == CREDIT_W'(1)) & ~launch_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits_now - {{(CREDIT_W-1){1'b0}}, launch_valid};
    end
  end

  // Written samples, counted a cycle after each beat is taken
  assign output_count = {2'b00, output_quarter_count[0]} + {2'b00, output_quarter_count[1]} + {2'b00, output_quarter_count[2]} + {2'b00, output_quarter_count[3]};
  assign written_total = written_sum + COUNT_W'(taken_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      written_sum <= '0;
    end else if (taken) begin
      written_sum <= taken_last ? '0 : written_total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_written <= '0;
    end else if (taken & taken_last) begin
      flush_written <= written_total;
    end
  end

endmodule
