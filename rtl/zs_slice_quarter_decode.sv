// Data macros of one quarter position: the first holds samples 4q and 4q+1,
// the next one up (mod 8) holds 4q+2 and 4q+3
module zs_slice_quarter_decode (
  input  logic [5:0] index,
  input  logic [1:0] quarter,
  output logic [7:0] first_macro,
  output logic [7:0] both_macros
);

  logic [2:0] rotation;
  logic [2:0] first;

  assign rotation = index[2:0] + index[5:3];
  assign first = {quarter, 1'b0} + rotation;
  assign first_macro = 8'b1 << first;
  assign both_macros = first_macro | {first_macro[6:0], first_macro[7]};

endmodule
