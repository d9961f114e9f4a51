// Issue logic for the heads of the four port buffers. Each cycle a head goes
// to its slice unless an older quad in another port's buffer, head or not,
// targets the same slice. Age orders by tile, then acceptance cycle, then
// port, and a quad of a later tile is never older. The oldest quad held can
// therefore always go, and the ports cannot deadlock.
module zs_top_issue
  import zs_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           test_mode,

  // Port buffers
  input  logic [NUM_PORTS-1:0][1:0]                      entry_valid,
  input  logic [NUM_PORTS-1:0][1:0]                      entry_mark,
  input  logic [NUM_PORTS-1:0][1:0][NUM_SLICES-1:0]      entry_slice,
  input  logic [NUM_PORTS-1:0][1:0][1:0]                 entry_tile,
  input  logic [NUM_PORTS-1:0]                           head_slot,
  input  logic [NUM_PORTS-1:0]                           push,
  input  logic [NUM_PORTS-1:0]                           push_slot,
  input  logic [NUM_PORTS-1:0][1:0]                      push_tile,
  input  logic [NUM_PORTS-1:0][DRAW_W-1:0]               head_draw,
  input  logic [33:0]                                    head_command,
  output logic [NUM_PORTS-1:0]                           pop,

  // Draw-state table
  input  logic [(1<<DRAW_W)-1:0][STATE_W-1:0]            draw_state,

  // Issue registers
  output logic [3:0][NUM_PORTS-1:0][NUM_SLICES-1:0]      issue_slice,
  output logic [NUM_PORTS-1:0][NUM_SLICES-1:0]           issue_target,
  output logic [NUM_PORTS-1:0]                           issue_slot,
  output logic [NUM_PORTS-1:0]                           issue_bank,
  output logic [NUM_PORTS-1:0][STATE_W-1:0]              issue_state,

  // Markers that left the buffers
  output logic [NUM_PORTS-1:0]                           marker_done,
  output logic [33:0]                                    marker_command
);

  localparam int PAIRS = 4 * NUM_PORTS * (NUM_PORTS - 1) / 2;

  // One bit per pair of entries in different ports, indexed with the lower
  // port first. It is set when the entry of the lower port is the older one.
  function automatic int pair_index(int first, int second, int first_slot, int second_slot);
    int base;
    base = first * (2 * NUM_PORTS - first - 3) / 2 + second - 1;
    return 4 * base + 2 * first_slot + second_slot;
  endfunction

  function automatic logic is_older(logic [PAIRS-1:0] pairs, int port, int slot, int other_port, int other_slot);
    if (port < other_port) begin
      return pairs[pair_index(port, other_port, slot, other_slot)];
    end
    return ~pairs[pair_index(other_port, port, other_slot, slot)];
  endfunction

  logic [PAIRS-1:0]                       older;
  logic [PAIRS-1:0]                       older_next;
  logic [NUM_PORTS-1:0][1:0]              pushed;
  logic [NUM_PORTS-1:0][1:0]              blocked;
  logic [NUM_PORTS-1:0]                   head_valid;
  logic [NUM_PORTS-1:0]                   head_mark;
  logic [NUM_PORTS-1:0]                   head_blocked;
  logic [NUM_PORTS-1:0]                   issue_now;
  logic [NUM_PORTS-1:0]                   issue_clk;
  logic                                   command_clk;

  // Age order update
  // A new entry is younger than every entry already held, unless that entry
  // belongs to the next tile. Entries written at the same edge order by tile,
  // then by port. The tile compares come from registers and the pushes, which
  // follow qin_valid, only select among them.
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        pushed[port][slot] = push[port] & (push_slot[port] == 1'(slot));
      end
    end
  end

  always_comb begin
    older_next = older;
    for (int first = 0; first < NUM_PORTS; first++) begin
      for (int second = first + 1; second < NUM_PORTS; second++) begin
        for (int first_slot = 0; first_slot < 2; first_slot++) begin
          for (int second_slot = 0; second_slot < 2; second_slot++) begin
            if (pushed[second][second_slot]) begin
              if (pushed[first][first_slot]) begin
                older_next[pair_index(first, second, first_slot, second_slot)] = (push_tile[first] != push_tile[second] + 2'd1);
              end else begin
                older_next[pair_index(first, second, first_slot, second_slot)] = (entry_tile[first][first_slot] != push_tile[second] + 2'd1);
              end
            end else if (pushed[first][first_slot]) begin
              older_next[pair_index(first, second, first_slot, second_slot)] = (entry_tile[second][second_slot] == push_tile[first] + 2'd1);
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '0;
    end else begin
      older <= older_next;
    end
  end

  // Slice conflicts against older entries of the other ports
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        blocked[port][slot] = 1'b0;
        for (int other = 0; other < NUM_PORTS; other++) begin
          for (int other_slot = 0; other_slot < 2; other_slot++) begin
            if (other != port) begin
              blocked[port][slot] = blocked[port][slot] | (entry_valid[other][other_slot] & ~entry_mark[other][other_slot] & is_older(older, other, other_slot, port, slot) & (|(entry_slice[other][other_slot] & entry_slice[port][slot])));
            end
          end
        end
      end
    end
  end

  // Head decisions
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_head
    assign head_valid[port] = entry_valid[port][head_slot[port]];
    assign head_mark[port] = entry_mark[port][head_slot[port]];
    assign head_blocked[port] = blocked[port][head_slot[port]];
    assign issue_now[port] = head_valid[port] & ~head_mark[port] & ~head_blocked[port];
    assign pop[port] = head_valid[port] & (head_mark[port] | ~head_blocked[port]);

    // Issue register, with the draw-state lookup of the head
    zs_clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (head_valid[port]),
      .test_mode (test_mode),
      .gated_clk (issue_clk[port])
    );

    logic               slot;
    logic               bank;
    logic [STATE_W-1:0] state;

    always_ff @(posedge issue_clk[port]) begin
      slot <= head_slot[port];
      bank <= entry_tile[port][head_slot[port]][0];
      state <= draw_state[head_draw[port]];
    end

    assign issue_slot[port] = slot;
    assign issue_bank[port] = bank;
    assign issue_state[port] = state;
  end

  // The select would fan out to every data bit of a feed register, so four
  // copies share the data bits and a fifth drives the feed's valid bit and
  // clock gate enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_slice <= '0;
      issue_target <= '0;
      marker_done <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int copy = 0; copy < 4; copy++) begin
          issue_slice[copy][port] <= issue_now[port] ? entry_slice[port][head_slot[port]] : '0;
        end
        issue_target[port] <= issue_now[port] ? entry_slice[port][head_slot[port]] : '0;
        marker_done[port] <= head_valid[port] & head_mark[port];
      end
    end
  end

  // Tile command of port 0's marker
  zs_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (head_valid[0] & head_mark[0]),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    marker_command <= head_command;
  end

endmodule
