// Atomic function of one ALU lane.
module iau_alu
  import iau_pkg::*;
(
  input  logic [3:0]  op,
  input  logic [31:0] old_value,
  input  logic [31:0] operand,
  input  logic [31:0] compare,
  output logic [31:0] new_value
);

  logic [31:0] sum;
  logic        below_unsigned;
  logic        below_signed;
  logic        equal;

  assign sum = old_value + operand;
  assign below_unsigned = (old_value < operand);
  assign below_signed = (old_value[31] ^ operand[31]) ? old_value[31] : below_unsigned;
  assign equal = (old_value == compare);

  always_comb begin
    case (op)
      OP_ADD:     new_value = sum;
      OP_SMIN:    new_value = below_signed ? old_value : operand;
      OP_SMAX:    new_value = below_signed ? operand : old_value;
      OP_UMIN:    new_value = below_unsigned ? old_value : operand;
      OP_UMAX:    new_value = below_unsigned ? operand : old_value;
      OP_AND:     new_value = old_value & operand;
      OP_OR:      new_value = old_value | operand;
      OP_XOR:     new_value = old_value ^ operand;
      OP_XCHG:    new_value = operand;
      OP_CMPXCHG: new_value = equal ? operand : old_value;
      default:    new_value = old_value;
    endcase
  end

endmodule
