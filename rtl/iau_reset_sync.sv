// Two-flop reset synchronizer, bypassed in test mode so scan controls the reset.
module iau_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Synchronous assertion as well as release, because ASAP7 scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
