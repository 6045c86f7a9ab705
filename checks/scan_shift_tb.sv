// Scan shift through all sixteen chains of the stitched iau netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_REPORTED = 20;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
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
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  int            length [CHAINS];
  logic          sent [CHAINS][MAX_LENGTH + MAX_LENGTH];
  logic [30:0]   lfsr [CHAINS];
  int            shortest;
  int            longest;
  int            cycles;
  int            checked;
  int            failures;

  iau dut (.*);

  // Both clocks at 200 MHz, in phase
  always #2.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // Each chain shifts out what entered it length cycles earlier, inverted
  // once for each flop, because the scan flops have only QN.
  function automatic logic expected(int chain, int cycle);
    return sent[chain][cycle - length[chain] + 1] ^ length[chain][0];
  endfunction

  initial begin
    string chain_file;
    int    stream;

    // CHAIN LENGTHS
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE with the chain lengths");
    end
    stream = $fopen(chain_file, "r");
    if (stream == 0) begin
      $fatal(1, "cannot open %s", chain_file);
    end
    shortest = MAX_LENGTH;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(stream, "%d", length[chain]) != 1 || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "%s: no valid length for chain %0d", chain_file, chain);
      end
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $fclose(stream);
    // Every chain is filled once with the pattern and then emptied, so each
    // output is checked for as many bits as its chain holds, and more.
    cycles = 2 * longest;

    // PATTERN
    // One maximal-length sequence per chain, each from its own seed.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1 + 31'(chain * 40503);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the shifting edge.
    checked = 0;
    failures = 0;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          checked++;
          if (scan_out[chain] !== expected(chain, cycle)) begin
            failures++;
            if (failures <= MAX_REPORTED) begin
              $error("scan_out[%0d] is %b at shift %0d, expected %b", chain, scan_out[chain], cycle, expected(chain, cycle));
            end
          end
        end
      end
    end

    if (failures == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d bits checked", CHAINS,
               shortest, longest, checked);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong", failures, checked);
    end
    $finish;
  end

endmodule
