// Rotates 16 sample columns up by two columns per step of the amount
module zs_slice_rotate #(
  parameter int WIDTH = 1
) (
  input  logic [16*WIDTH-1:0] data_in,
  input  logic [2:0]          amount,
  output logic [16*WIDTH-1:0] data_out
);

  logic [16*WIDTH-1:0] by_two;
  logic [16*WIDTH-1:0] by_four;

  assign by_two = amount[0] ? {data_in[14*WIDTH-1:0], data_in[16*WIDTH-1:14*WIDTH]} : data_in;
  assign by_four = amount[1] ? {by_two[12*WIDTH-1:0], by_two[16*WIDTH-1:12*WIDTH]} : by_two;
  assign data_out = amount[2] ? {by_four[8*WIDTH-1:0], by_four[16*WIDTH-1:8*WIDTH]} : by_four;

endmodule
