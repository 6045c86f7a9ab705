module iau_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_busy,       // core in reset or in its sweep
  input  logic [3:0]  node_id,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);
  import iau_ref_pkg::*;
  import iau_tb_pkg::*;

  localparam int RESET_SETTLE = 3;
  localparam int RESPONSE_TIMEOUT = 200;
  // No time is given for the end of the sweep to reach the ring side. The bench allows a two-flop synchronizer
  // and a register, and take either answer from an access that begins that close to it.
  localparam int SWEEP_END_ALLOWANCE = 3;

  iau_rng rng = new(11);
  longint edges = 0;
  int low_edges = 0;
  longint fall_edge = 0;

  bit in_open = 0;
  bit [15:0] in_header = 0;
  longint in_edge = 0;
  bit out_open = 0;
  bit [15:0] out_header = 0;
  longint out_edge = 0;

  ring_frame_t passing[$];
  ring_frame_t responses[$];
  bit request_open = 0;
  bit busy_any = 0;
  bit busy_all = 0;
  bit was_busy = 1;
  longint busy_end_edge = -100;
  int frames_passed = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  // MONITOR
  task automatic take_input(bit [15:0] header, bit [15:0] data, longint header_edge);
    bit [1:0] kind = header[15:14];
    if (kind == 2'd0) return;
    if (kind != KIND_RESPONSE && header[13:10] == node_id) begin
      if (request_open) fail("bench: a second request was put on the ring");
      request_open = 1;
      busy_any = core_busy || edges - busy_end_edge <= SWEEP_END_ALLOWANCE;
      busy_all = core_busy;
    end else begin
      passing.push_back('{header, data, header_edge, 0, 0});
    end
  endtask

  task automatic take_output(bit [15:0] header, bit [15:0] data, longint header_edge);
    if (passing.size() > 0 && passing[0].edge_number + 1 == header_edge) begin
      ring_frame_t expected = passing.pop_front();
      if (expected.header != header || expected.data != data) begin
        fail($sformatf("frame passed on as %04h %04h, expected %04h %04h unchanged", header, data, expected.header, expected.data));
      end
      frames_passed++;
    end else if (request_open && header[15:14] == KIND_RESPONSE && header[13:10] == node_id) begin
      request_open = 0;
      responses.push_back('{header, data, header_edge, busy_any, busy_all});
    end else begin
      fail($sformatf("unexpected frame %04h %04h on ring_out", header, data));
    end
  endtask

  always @(posedge ring_clk) begin
    edges++;
    ring_cycle = edges;
    if (!ring_rst_n) begin
      low_edges++;
      if (low_edges == 1) fall_edge = edges;
    end else begin
      low_edges = 0;
    end
    // A frame in passage may leave half-sent until the reset has acted.
    if (edges - fall_edge < RESET_SETTLE) begin
      in_open = 0;
      out_open = 0;
      passing.delete();
      request_open = 0;
    end else if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid is not 0 during a ring reset");
    end else begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (was_busy && !core_busy) busy_end_edge = edges;
      was_busy = core_busy;
      if (request_open) begin
        busy_any |= core_busy || edges - busy_end_edge <= SWEEP_END_ALLOWANCE;
        busy_all &= core_busy;
      end

      if (ring_in_valid) begin
        if (in_open) begin
          in_open = 0;
          take_input(in_header, ring_in_data, in_edge);
        end else begin
          in_open = 1;
          in_header = ring_in_data;
          in_edge = edges;
        end
      end else begin
        in_open = 0;
      end

      if (ring_out_valid) begin
        if ($isunknown(ring_out_data)) fail("ring_out_data is unknown while valid");
        if (out_open) begin
          out_open = 0;
          take_output(out_header, ring_out_data, out_edge);
        end else begin
          out_open = 1;
          out_header = ring_out_data;
          out_edge = edges;
        end
      end else if (out_open) begin
        fail($sformatf("lone beat %04h on ring_out", out_header));
        out_open = 0;
      end

      if (passing.size() > 0 && edges > passing[0].edge_number + 2) begin
        fail($sformatf("frame %04h %04h for another node was not passed on one cycle later", passing[0].header, passing[0].data));
        void'(passing.pop_front());
      end
    end
  end

  // MASTER
  task automatic send_frame(bit [15:0] header, bit [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'(rng.next());
  endtask

  task automatic send_beat(bit [15:0] beat);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = beat;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'(rng.next());
  endtask

  // One request to this node. got is 0 when no response came.
  task automatic request(input bit [1:0] kind, input bit [8:0] address, input bit [15:0] value,
                         output bit got, output ring_frame_t response);
    send_frame({kind, node_id, 1'b0, address}, value);
    got = 0;
    for (int waited = 0; waited < RESPONSE_TIMEOUT && !got; waited++) begin
      if (responses.size() > 0) begin
        response = responses.pop_front();
        got = 1;
      end else begin
        @(negedge ring_clk);
      end
    end
  endtask

  // A request whose answer is not waited for, for a ring reset to meet.
  task automatic send_request(bit [1:0] kind, bit [8:0] address, bit [15:0] value);
    send_frame({kind, node_id, 1'b0, address}, value);
  endtask

  function automatic void discard_responses();
    responses.delete();
  endfunction

  // A frame that is not a request to this node, checked by the monitor.
  task automatic pass_frame(bit [15:0] header, bit [15:0] data);
    int earlier = frames_passed;
    send_frame(header, data);
    repeat (3) @(negedge ring_clk);
    if (frames_passed != earlier + 1) fail($sformatf("frame %04h %04h did not come out of the node", header, data));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

endmodule
