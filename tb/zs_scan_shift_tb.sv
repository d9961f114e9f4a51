`timescale 1ns/1ps
// Scan shift harness for a placed netlist behind the zs_scan_shift_dut shim
module zs_scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int FUNCTIONAL_WIDTH = 1
);

  logic shift_clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [FUNCTIONAL_WIDTH-1:0] functional_in;

  zs_scan_shift_dut u_dut (
    .shift_clock   (shift_clock),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .functional_in (functional_in)
  );

  // Shift clock, every clock pin of the design on it
  real half_period;
  int period_ps;

  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps) || period_ps <= 0) begin
      $fatal(1, "no +period_ps given");
    end
    half_period = period_ps / 2000.0;
    shift_clock = 1'b0;
    forever begin
      #(half_period);
      shift_clock = ~shift_clock;
    end
  end

  // Stimulus and record
  // Outputs are sampled and inputs changed at the falling edge, half a period away from the
  // capturing edge, so a record line holds the input of one cycle and the output seen just
  // before it. Functional inputs get new random values every cycle, since shift must not
  // depend on them.
  int cycles;
  string record_path;
  int record;
  logic [CHAINS-1:0] seen;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "no +cycles given");
    end
    if (!$value$plusargs("record=%s", record_path)) begin
      $fatal(1, "no +record given");
    end
    record = $fopen(record_path, "w");
    if (record == 0) begin
      $fatal(1, "cannot write %s", record_path);
    end
    $fwrite(record, "chains %0d cycles %0d\n", CHAINS, cycles);

    scan_in = '0;
    functional_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      for (int bit_index = 0; bit_index < FUNCTIONAL_WIDTH; bit_index++) begin
        functional_in[bit_index] = 1'($urandom);
      end
      $fwrite(record, "%b %b\n", scan_in, seen);
    end
    $fwrite(record, "end\n");
    $fclose(record);
    $finish;
  end

endmodule
