// Response assembly and the response channel.
module iau_response
  import iau_pkg::*;
#(
  parameter int ALU_LANES = 16,
  parameter int RSP_CREDITS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // PASS IN RS
  input  logic                       pass_valid,
  input  logic                       pass_first,
  input  logic                       pass_last,
  input  logic [7:0]                 pass_tag,
  input  logic [2*LANES-1:0]         pass_status,
  input  logic [ALU_LANES-1:0]       result_valid,
  input  logic [ALU_LANES-1:0][3:0]  result_index,
  input  logic [ALU_LANES-1:0][31:0] result_old,

  // FLUSH AND MAP ANSWER
  input  logic                       flush_response,
  input  logic [7:0]                 flush_tag,

  // CREDITS
  input  logic                       credit_take,
  output logic                       credit_ok,

  // RESPONSE CHANNEL
  output logic                       rsp_valid,
  output logic [7:0]                 rsp_tag,
  output logic [2*LANES-1:0]         rsp_status,
  output logic [32*LANES-1:0]        rsp_data,
  input  logic                       rsp_credit
);

  // CREDITS
  logic [5:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'(RSP_CREDITS);
    end else begin
      credits <= credits + {5'd0, rsp_credit} - {5'd0, credit_take} - {5'd0, flush_response};
    end
  end

  assign credit_ok = (credits != 6'd0);

  // LANE VALUES OF THIS PASS
  logic [LANES-1:0]        lane_hit;
  logic [LANES-1:0][31:0]  lane_value;

  generate
    if (ALU_LANES >= LANES) begin : g_direct
      always_comb begin
        for (int k = 0; k < LANES; k++) begin
          lane_hit[k] = result_valid[k];
          lane_value[k] = result_old[k];
        end
      end
    end else begin : g_shared
      always_comb begin
        for (int k = 0; k < LANES; k++) begin
          lane_hit[k] = result_valid[k % ALU_LANES] & (result_index[k % ALU_LANES] == 4'(k));
          lane_value[k] = result_old[k % ALU_LANES];
        end
      end
    end
  endgenerate

  // PORT REGISTERS
  logic response_clk;

  iau_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (pass_valid | flush_response | rsp_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= (pass_valid & pass_last) | flush_response;
    end
    if (flush_response) begin
      rsp_tag <= flush_tag;
      rsp_status <= '0;
      rsp_data <= '0;
    end else if (pass_valid) begin
      if (pass_first) begin
        rsp_tag <= pass_tag;
        rsp_status <= pass_status;
      end
      for (int k = 0; k < LANES; k++) begin
        if (lane_hit[k]) begin
          rsp_data[32*k +: 32] <= lane_value[k];
        end else if (pass_first) begin
          rsp_data[32*k +: 32] <= '0;
        end
      end
    end
  end

endmodule
