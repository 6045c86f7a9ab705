module iau_tb_l2 (
  input  logic          clk,
  input  logic          far_reset,      // held in reset with the core
  input  logic          judge,          // the unit's reset has acted
  input  logic          l2_req_valid,
  input  logic          l2_req_write,
  input  logic [5:0]    l2_req_id,
  input  logic [25:0]   l2_req_line,
  input  logic [1023:0] l2_req_data,
  output logic          l2_req_credit,
  output logic          l2_fill_valid,
  output logic [5:0]    l2_fill_id,
  output logic [1023:0] l2_fill_data,
  input  logic          l2_fill_credit
);
  import iau_ref_pkg::*;
  import iau_tb_pkg::*;

  typedef struct {
    bit write;
    bit [5:0] id;
    line_addr_t line;
    line_data_t data;
  } request_t;

  typedef struct {
    bit [5:0] id;
    line_addr_t line;
    line_data_t data;
    longint due;
  } fill_t;

  // SETTINGS
  int service_percent = 100;
  bit hold_credits = 0;
  int credit_delay_max = 3;
  int latency_min = 12;
  int latency_max = 48;
  bit hold_fills = 0;
  int latency_override[line_addr_t];

  // RECORDS
  iau_tb_memory memory;
  longint fill_sent[line_addr_t];
  int fill_requests = 0;
  int write_backs = 0;
  int fill_credits_seen = 0;

  // STATE
  iau_rng rng = new(7);
  longint edges = 0;
  request_t queue[$];
  fill_t fills[$];
  longint credit_due[$];
  int unit_credits = L2_REQ_CREDITS;
  int fill_credits = FILL_DEPTH;
  bit slot_waiting[64];
  bit slot_known[64];
  line_addr_t slot_line[64];
  int stray_slot = -1;

  initial begin
    l2_req_credit = 0;
    l2_fill_valid = 0;
    l2_fill_id = 0;
    l2_fill_data = 0;
    for (int slot = 0; slot < 64; slot++) begin
      slot_waiting[slot] = 0;
      slot_known[slot] = 0;
      slot_line[slot] = 0;
    end
  end

  // BACKDOOR
  function automatic line_data_t read_line(line_addr_t line);
    return memory.read_line(line);
  endfunction

  function automatic void reseed(longint seed);
    rng = new(seed);
  endfunction

  function automatic int outstanding_fills();
    int count = 0;
    for (int slot = 0; slot < 64; slot++) count += int'(slot_waiting[slot]);
    return count;
  endfunction

  // A fill for a slot with no fill request outstanding, which the unit must drop.
  function automatic void send_stray_fill(int slot);
    if (slot_waiting[slot]) fail($sformatf("bench: stray fill asked for slot %0d, which waits for a fill", slot));
    stray_slot = slot;
  endfunction

  // CHANNELS
  request_t taken;
  fill_t chosen;
  int latency;
  int ready[$];
  int pick;

  always @(posedge clk) begin
    edges++;
    l2_fill_valid <= 1'b0;
    l2_fill_id <= 6'(rng.next());
    l2_fill_data <= {32{32'hDEADBEEF}};
    l2_req_credit <= 1'b0;

    if (far_reset) begin
      queue.delete();
      fills.delete();
      credit_due.delete();
      unit_credits = L2_REQ_CREDITS;
      fill_credits = FILL_DEPTH;
      stray_slot = -1;
      for (int slot = 0; slot < 64; slot++) begin
        slot_waiting[slot] = 0;
        slot_known[slot] = 0;
      end
    end else if (judge) begin
      // requests from the unit
      if ($isunknown(l2_req_valid)) fail("l2_req_valid is unknown");
      if (l2_req_valid) begin
        if ($isunknown({l2_req_write, l2_req_id, l2_req_line})) fail("L2 request fields unknown");
        if (unit_credits == 0) fail($sformatf("L2 request (line %07h slot %0d) sent without a request credit", l2_req_line, l2_req_id));
        else unit_credits--;
        if (!l2_req_write) begin
          if (slot_waiting[l2_req_id]) fail($sformatf("second fill request for slot %0d (line %07h) while one is outstanding", l2_req_id, l2_req_line));
          slot_waiting[l2_req_id] = 1;
          slot_known[l2_req_id] = 1;
          slot_line[l2_req_id] = l2_req_line;
          fill_requests++;
          // A fill returns the line as it stands at its place in the ordered stream.
          queue.push_back('{0, l2_req_id, l2_req_line, read_line(l2_req_line)});
        end else begin
          if ($isunknown(l2_req_data)) fail($sformatf("write-back of line %07h carries unknown data", l2_req_line));
          if (!slot_known[l2_req_id] || slot_line[l2_req_id] != l2_req_line) begin
            fail($sformatf("write-back of line %07h from slot %0d, whose last fill request was for line %07h%s", l2_req_line, l2_req_id,
                           slot_line[l2_req_id], slot_known[l2_req_id] ? "" : " (none since reset)"));
          end
          memory.write_line(l2_req_line, l2_req_data);
          write_backs++;
          queue.push_back('{1, l2_req_id, l2_req_line, l2_req_data});
        end
      end
      if (l2_req_credit) unit_credits++;

      // ordered queue
      if (queue.size() > 0 && !hold_credits && rng.chance(service_percent)) begin
        taken = queue.pop_front();
        credit_due.push_back(edges + longint'(rng.range(0, credit_delay_max)));
        if (!taken.write) begin
          latency = rng.range(latency_min, latency_max);
          if (latency_override.exists(taken.line)) begin
            latency = latency_override[taken.line];
            latency_override.delete(taken.line);
          end
          fills.push_back('{taken.id, taken.line, taken.data, edges + longint'(latency)});
        end
      end
      if (credit_due.size() > 0 && credit_due[0] <= edges) begin
        void'(credit_due.pop_front());
        l2_req_credit <= 1'b1;
      end

      // fill credits
      if ($isunknown(l2_fill_credit)) fail("l2_fill_credit is unknown");
      if (l2_fill_credit) begin
        fill_credits++;
        fill_credits_seen++;
        if (fill_credits > FILL_DEPTH) begin
          fail("l2_fill_credit returned a fill credit that the slice had not spent");
          fill_credits = FILL_DEPTH;
        end
      end

      // fills, the ready one picked at random so that they leave out of order
      if (fill_credits > 0 && stray_slot >= 0) begin
        l2_fill_valid <= 1'b1;
        l2_fill_id <= 6'(stray_slot);
        l2_fill_data <= ~initial_line(26'(stray_slot));
        fill_credits--;
        stray_slot = -1;
      end else if (fill_credits > 0 && !hold_fills) begin
        ready.delete();
        for (int index = 0; index < fills.size(); index++) begin
          if (fills[index].due <= edges) ready.push_back(index);
        end
        if (ready.size() > 0) begin
          pick = ready[rng.below(ready.size())];
          chosen = fills[pick];
          fills.delete(pick);
          l2_fill_valid <= 1'b1;
          l2_fill_id <= chosen.id;
          l2_fill_data <= chosen.data;
          slot_waiting[chosen.id] = 0;
          fill_sent[chosen.line] = edges;
          fill_credits--;
        end
      end
    end
  end

endmodule
