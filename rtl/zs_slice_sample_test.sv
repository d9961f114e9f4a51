// Depth and stencil test of one sample, with its new stored state
module zs_slice_sample_test
  import zs_pkg::*;
(
  input  logic [SAMPLE_W-1:0]  stored_sample,
  input  logic [DEPTH_W-1:0]   incoming_depth,
  input  logic                 covered,

  input  logic [2:0]           depth_func,
  input  logic                 depth_write_en,
  input  logic [2:0]           stencil_func,
  input  logic [STENCIL_W-1:0] stencil_ref,
  input  logic [STENCIL_W-1:0] stencil_ref_masked,
  input  logic [STENCIL_W-1:0] stencil_read_mask,
  input  logic [STENCIL_W-1:0] stencil_write_mask,
  input  logic [2:0]           sfail_op,
  input  logic [2:0]           zfail_op,
  input  logic [2:0]           zpass_op,
  input  logic [2:0]           op_active,

  output logic [SAMPLE_W-1:0]  new_sample,
  output logic                 updated,
  output logic                 pass
);

  // The function codes are masks of the less, equal and greater outcomes,
  // so the select after the compare is a single AND-OR.
  function automatic logic compare_pass(
    input logic [2:0] func,
    input logic       less,
    input logic       equal
  );
    logic greater;
    greater = ~less & ~equal;
    return (func[0] & less) | (func[1] & equal) | (func[2] & greater);
  endfunction

  function automatic logic [STENCIL_W-1:0] stencil_result(
    input logic [2:0]           op,
    input logic [STENCIL_W-1:0] stored,
    input logic [STENCIL_W-1:0] reference,
    input logic [STENCIL_W-1:0] incremented,
    input logic [STENCIL_W-1:0] decremented
  );
    logic [STENCIL_W-1:0] result;
    case (op)
      OP_KEEP: result = stored;
      OP_ZERO: result = '0;
      OP_REPLACE: result = reference;
      OP_INCR_SAT: result = (&stored) ? stored : incremented;
      OP_DECR_SAT: result = (stored == '0) ? stored : decremented;
      OP_INVERT: result = ~stored;
      OP_INCR_WRAP: result = incremented;
      default: result = decremented;
    endcase
    return result;
  endfunction

  logic [DEPTH_W-1:0]   stored_depth;
  logic [STENCIL_W-1:0] stored_stencil;

  assign stored_depth = stored_sample[DEPTH_W-1:0];
  assign stored_stencil = stored_sample[SAMPLE_W-1:DEPTH_W];

  // Depth compare
  logic depth_less;
  logic depth_equal;
  logic depth_pass;

  assign depth_less = incoming_depth < stored_depth;
  assign depth_equal = incoming_depth == stored_depth;
  assign depth_pass = compare_pass(depth_func, depth_less, depth_equal);

  // Stencil compare
  logic [STENCIL_W-1:0] stored_masked;
  logic                 stencil_less;
  logic                 stencil_equal;
  logic                 stencil_pass;

  assign stored_masked = stored_stencil & stencil_read_mask;
  assign stencil_less = stencil_ref_masked < stored_masked;
  assign stencil_equal = stencil_ref_masked == stored_masked;
  assign stencil_pass = compare_pass(stencil_func, stencil_less, stencil_equal);

  // Stencil operations, one candidate per outcome
  logic [STENCIL_W-1:0] incremented;
  logic [STENCIL_W-1:0] decremented;
  logic [STENCIL_W-1:0] write_mask;
  logic [STENCIL_W-1:0] keep_bits;
  logic [STENCIL_W-1:0] sfail_stencil;
  logic [STENCIL_W-1:0] zfail_stencil;
  logic [STENCIL_W-1:0] zpass_stencil;

  assign incremented = stored_stencil + 1'b1;
  assign decremented = stored_stencil - 1'b1;
  assign write_mask = stencil_write_mask & {STENCIL_W{covered}};
  assign keep_bits = stored_stencil & ~write_mask;
  assign sfail_stencil = keep_bits | (stencil_result(sfail_op, stored_stencil, stencil_ref, incremented, decremented) & write_mask);
  assign zfail_stencil = keep_bits | (stencil_result(zfail_op, stored_stencil, stencil_ref, incremented, decremented) & write_mask);
  assign zpass_stencil = keep_bits | (stencil_result(zpass_op, stored_stencil, stencil_ref, incremented, decremented) & write_mask);

  // Outcome select
  logic [STENCIL_W-1:0] new_stencil;
  logic [DEPTH_W-1:0]   new_depth;
  logic                 depth_written;
  logic                 stencil_changed;

  assign new_stencil = !stencil_pass ? sfail_stencil : (!depth_pass ? zfail_stencil : zpass_stencil);
  assign stencil_changed = !stencil_pass ? op_active[0] : (!depth_pass ? op_active[1] : op_active[2]);
  assign depth_written = covered & depth_write_en & stencil_pass & depth_pass;
  assign new_depth = depth_written ? incoming_depth : stored_depth;

  assign new_sample = {new_stencil, new_depth};
  assign updated = depth_written | (covered & stencil_changed);
  assign pass = covered & stencil_pass & depth_pass;

endmodule
