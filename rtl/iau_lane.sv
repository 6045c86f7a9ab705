// One ALU lane through EX1 and EX2.
module iau_lane
  import iau_pkg::*;
#(
  parameter int ALU_LANES = 16
) (
  input  logic                       clk,
  input  logic                       data_clk,      // gated clock of this lane's group
  input  logic                       rst_n,

  // ISSUE
  input  logic                       issue_valid,
  input  logic [3:0]                 issue_op,
  input  logic [31:0]                issue_operand,
  input  logic [31:0]                issue_compare,
  input  logic [4:0]                 issue_dword,
  input  logic [3:0]                 issue_index,

  // EX1 LINE AND FORWARDING
  input  logic [LINE_BITS-1:0]       line,          // working line with the merge of pass p-2 applied
  input  logic                       forward_ex2_same,
  input  logic [ALU_LANES-1:0]       ex2_valid_all,
  input  logic [ALU_LANES-1:0][4:0]  ex2_dword_all,
  input  logic [ALU_LANES-1:0][31:0] result_new_all,

  // STAGE OUTPUTS
  output logic                       ex2_valid,
  output logic [4:0]                 ex2_dword,
  output logic                       result_valid,
  output logic [4:0]                 result_dword,
  output logic [3:0]                 result_index,
  output logic [31:0]                result_old,
  output logic [31:0]                result_new
);

  // EX1 REGISTERS
  logic        ex1_valid;
  logic [3:0]  ex1_op;
  logic [31:0] ex1_operand;
  logic [31:0] ex1_compare;
  logic [4:0]  ex1_dword;
  logic [3:0]  ex1_index;

  // EX2 REGISTERS
  logic [3:0]           ex2_op;
  logic [31:0]          ex2_operand;
  logic [31:0]          ex2_compare;
  logic [3:0]           ex2_index;
  logic [31:0]          ex2_value;
  logic [ALU_LANES-1:0] ex2_forward;

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex1_valid <= 1'b0;
      ex2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      ex1_valid <= issue_valid;
      ex2_valid <= ex1_valid;
      result_valid <= ex2_valid;
    end
  end

  // EX1
  logic [31:0]          ex1_value;
  logic [ALU_LANES-1:0] match_ex2;

  assign ex1_value = line[ex1_dword*32 +: 32];

  always_comb begin
    for (int j = 0; j < ALU_LANES; j++) begin
      match_ex2[j] = forward_ex2_same & ex2_valid_all[j] & (ex2_dword_all[j] == ex1_dword);
    end
  end

  // EX2
  logic [31:0] forwarded_previous;
  logic [31:0] old_value;
  logic [31:0] new_value;

  always_comb begin
    forwarded_previous = '0;
    for (int j = 0; j < ALU_LANES; j++) begin
      if (ex2_forward[j]) begin
        forwarded_previous = forwarded_previous | result_new_all[j];
      end
    end
  end

  assign old_value = (|ex2_forward) ? forwarded_previous : ex2_value;

  iau_alu u_alu (
    .op        (ex2_op),
    .old_value (old_value),
    .operand   (ex2_operand),
    .compare   (ex2_compare),
    .new_value (new_value)
  );

  // DATA REGISTERS
  // They load on every cycle of the group clock and are read only behind their valid bits, so
  // they need no enable.
  always_ff @(posedge data_clk) begin
    ex1_op <= issue_op;
    ex1_operand <= issue_operand;
    ex1_compare <= issue_compare;
    ex1_dword <= issue_dword;
    ex1_index <= issue_index;
    ex2_op <= ex1_op;
    ex2_operand <= ex1_operand;
    ex2_compare <= ex1_compare;
    ex2_dword <= ex1_dword;
    ex2_index <= ex1_index;
    ex2_value <= ex1_value;
    ex2_forward <= match_ex2;
    result_dword <= ex2_dword;
    result_index <= ex2_index;
    result_old <= old_value;
    result_new <= new_value;
  end

endmodule
