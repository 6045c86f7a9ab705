// Stand-in for the top whose rsp_valid has no reset, to show that the four-state check fails.
module iau #(
  parameter int ALU_LANES = iau_pkg::ALU_LANES_DEFAULT,
  parameter int L2_REQ_CREDITS = 8,
  parameter int RSP_CREDITS = 16
) (
  // CORE CLOCK AND RESET
  input  logic          clk,
  input  logic          rst_n,

  // REQUEST CHANNEL
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [3:0]    req_op,
  input  logic [4:0]    req_rid,
  input  logic [7:0]    req_tag,
  input  logic [15:0]   req_mask,
  input  logic [511:0]  req_addr,
  input  logic [511:0]  req_operand,
  input  logic [511:0]  req_compare,

  // RESPONSE CHANNEL
  output logic          rsp_valid,
  output logic [7:0]    rsp_tag,
  output logic [31:0]   rsp_status,
  output logic [511:0]  rsp_data,
  input  logic          rsp_credit,

  // L2 REQUEST CHANNEL
  output logic          l2_req_valid,
  output logic          l2_req_write,
  output logic [5:0]    l2_req_id,
  output logic [25:0]   l2_req_line,
  output logic [1023:0] l2_req_data,
  input  logic          l2_req_credit,

  // L2 FILL CHANNEL
  input  logic          l2_fill_valid,
  input  logic [5:0]    l2_fill_id,
  input  logic [1023:0] l2_fill_data,
  output logic          l2_fill_credit,

  // REGISTER RING
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,
  input  logic [3:0]    ring_node_id,

  // TEST
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic unreset_q;

  // DELIBERATE FAULT: no reset on the response valid
  always_ff @(posedge clk) begin
    unreset_q <= unreset_q ^ req_valid;
  end

  assign req_ready = 1'b1;
  assign rsp_valid = unreset_q;
  assign rsp_tag = '0;
  assign rsp_status = '0;
  assign rsp_data = '0;
  assign l2_req_valid = '0;
  assign l2_req_write = '0;
  assign l2_req_id = '0;
  assign l2_req_line = '0;
  assign l2_req_data = '0;
  assign l2_fill_credit = '0;
  assign ring_out_valid = '0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
