// Four-state check that no control output of iau is unknown once reset has acted.
`timescale 1ns/1ps
module iau_xcheck_tb;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [3:0]    req_op = '0;
  logic [4:0]    req_rid = '0;
  logic [7:0]    req_tag = '0;
  logic [15:0]   req_mask = '0;
  logic [511:0]  req_addr = '0;
  logic [511:0]  req_operand = '0;
  logic [511:0]  req_compare = '0;
  logic          rsp_valid;
  logic [7:0]    rsp_tag;
  logic [31:0]   rsp_status;
  logic [511:0]  rsp_data;
  logic          rsp_credit = 1'b0;
  logic          l2_req_valid;
  logic          l2_req_write;
  logic [5:0]    l2_req_id;
  logic [25:0]   l2_req_line;
  logic [1023:0] l2_req_data;
  logic          l2_req_credit = 1'b0;
  logic          l2_fill_valid = 1'b0;
  logic [5:0]    l2_fill_id = '0;
  logic [1023:0] l2_fill_data = '0;
  logic          l2_fill_credit;
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic [3:0]    ring_node_id = 4'd5;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  logic          core_checked = 1'b0;
  logic          ring_checked = 1'b0;
  int            failures = 0;
  int            waited;

  iau dut (.*);

  always #0.45 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  // CORE DOMAIN OUTPUTS
  always @(posedge clk) begin
    if (core_checked) begin
      if ($isunknown({req_ready, rsp_valid, l2_req_valid, l2_fill_credit, scan_out})) begin
        $display("XCHECK unknown core control output at %0t: req_ready=%b rsp_valid=%b l2_req_valid=%b l2_fill_credit=%b",
                 $time, req_ready, rsp_valid, l2_req_valid, l2_fill_credit);
        failures++;
      end
      if (rsp_valid === 1'b1 && $isunknown({rsp_tag, rsp_status})) begin
        $display("XCHECK unknown response tag or status at %0t", $time);
        failures++;
      end
      if (l2_req_valid === 1'b1 && $isunknown({l2_req_write, l2_req_id, l2_req_line})) begin
        $display("XCHECK unknown L2 request fields at %0t", $time);
        failures++;
      end
    end
  end

  // RING DOMAIN OUTPUTS
  always @(posedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_valid)) begin
        $display("XCHECK unknown ring_out_valid at %0t", $time);
        failures++;
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        $display("XCHECK unknown ring_out_data at %0t", $time);
        failures++;
      end
    end
  end

  task automatic ring_frame(input logic [15:0] header, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    // Both resets act three edges after they are applied
    repeat (4) @(posedge clk);
    core_checked = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Sweep, then a FLUSH beat and a ring read of NODE_ID and of a table entry
    repeat (300) @(posedge clk);
    waited = 0;
    while (req_ready !== 1'b1 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      $display("XCHECK req_ready did not rise after the sweep");
      failures++;
    end else begin
      @(negedge clk);
      req_valid = 1'b1;
      req_op = 4'd11;
      req_tag = 8'h42;
      @(posedge clk);
      @(negedge clk);
      req_valid = 1'b0;
    end
    ring_frame({2'd1, 4'd5, 1'b0, 9'h1FF}, 16'h0000);
    repeat (20) @(posedge ring_clk);
    ring_frame({2'd1, 4'd5, 1'b0, 9'h002}, 16'h0000);
    repeat (40) @(posedge ring_clk);
    repeat (50) @(posedge clk);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown control outputs", failures);
    end
    $finish;
  end

endmodule
