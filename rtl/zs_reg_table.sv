// Draw-state table, one whole entry written per cycle
module zs_reg_table
  import zs_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     test_mode,
  input  logic                                     write_enable,
  input  logic [DRAW_W-1:0]                        write_entry,
  input  logic [STATE_W-1:0]                       write_state,
  output logic [(1<<DRAW_W)-1:0][STATE_W-1:0]      draw_state
);

  logic [(1<<DRAW_W)-1:0] entry_clk;

  // The gate opens during reset too, so the entries take the synchronous reset
  for (genvar entry = 0; entry < (1 << DRAW_W); entry++) begin : g_entry
    zs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (rst | (write_enable & (write_entry == DRAW_W'(entry)))),
      .test_mode (test_mode),
      .gated_clk (entry_clk[entry])
    );

    logic [STATE_W-1:0] state;

    always_ff @(posedge entry_clk[entry]) begin
      if (rst) begin
        state <= '0;
      end else begin
        state <= write_state;
      end
    end

    assign draw_state[entry] = state;
  end

endmodule
