package iau_tb_pkg;
  import iau_ref_pkg::*;

  // RUN STATE
  longint cycle = 0;
  longint ring_cycle = 0;
  int errors = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (ring %0d): %s", cycle, ring_cycle, message);
    if (errors >= error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // LATENCY RULES
  localparam int RULE_FLOOR = 0;   // at or after 8 + (G-1) + (P-1)
  localparam int RULE_IDLE = 1;    // exactly then, on an idle unit with every line buffered
  localparam int RULE_EXACT = 2;   // exactly then, with nothing ahead of it
  localparam int HIT_LATENCY = 8;
  localparam int BUFFER_LINES = 64;
  localparam int WORKING_LINES = (iau_pkg::ALU_LANES_DEFAULT < 16) ? 3 : 4;  // a hit beat on more lines also waits for the line memory port

  // ADDRESSES (resource 0 has base 0, so its tile offset is the global tile)
  function automatic line_addr_t line_at(int tile, int index);
    return {17'(tile), 9'(index)};
  endfunction

  function automatic bit [31:0] addr_at(int tile, int index, int dword);
    return {16'(tile), 9'(index), 5'(dword), 2'b00};
  endfunction

  function automatic bit [31:0] addr_in(line_addr_t line, int dword);
    return {16'(line[25:9]), line[8:0], 5'(dword), 2'b00};
  endfunction

  // RING FRAMES
  typedef struct {
    bit [15:0] header;
    bit [15:0] data;
    longint edge_number;
    bit busy_any;    // the core was in reset or sweep at some ring edge of the access
    bit busy_all;    // and at every one
  } ring_frame_t;

  typedef enum int {RING_REQUEST, RING_SEND, RING_PASS, RING_FRAME, RING_BEAT, RING_WAIT, RING_RESET} ring_action_t;

  class iau_ring_job;
    ring_action_t action;
    bit [1:0] kind;
    bit [8:0] address;
    bit [15:0] value;
    bit [15:0] header;
    bit [15:0] data;
    int cycles;
    bit got;
    ring_frame_t response;
    bit done;

    function new(ring_action_t what);
      action = what;
      kind = 0;
      address = 0;
      value = 0;
      header = 0;
      data = 0;
      cycles = 0;
      got = 0;
      done = 0;
    endfunction
  endclass

  // RANDOM NUMBERS
  // A generator of its own keeps every run the same in the RTL and in gate-level starts.
  class iau_rng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // L2 LINE MEMORY
  class iau_tb_memory;
    line_data_t lines[line_addr_t];

    function line_data_t read_line(line_addr_t line);
      return lines.exists(line) ? lines[line] : initial_line(line);
    endfunction

    function void write_line(line_addr_t line, line_data_t data);
      lines[line] = data;
    endfunction
  endclass

  // STIMULUS
  class iau_tb_stimulus;
    iau_rng rng;
    line_addr_t pool[$];
    int most_lines = 4;
    int dword_span = 32;
    int fault_percent = 4;
    int reserved_percent = 1;
    int mask_percent = 85;
    bit distinct_dwords = 0;
    int fresh_count = 0;
    bit [127:0] intent[BITMAP_WORDS];

    function new(longint seed);
      rng = new(seed);
      clear_intent();
    endfunction

    function void clear_intent();
      for (int word = 0; word < BITMAP_WORDS; word++) intent[word] = 0;
    endfunction

    function bit [31:0] operand();
      return rng.chance(40) ? 32'(rng.below(4)) : rng.next();
    endfunction

    function bit [3:0] random_atomic();
      return 4'(rng.below(10));
    endfunction

    function iau_beat new_beat(bit [3:0] op, bit [4:0] rid = 0);
      iau_beat beat = new();
      beat.op = op;
      beat.rid = rid;
      return beat;
    endfunction

    // Sixteen lanes on dwords first to first+15 of one line.
    function iau_beat line_beat(bit [3:0] op, line_addr_t line, int first = 0);
      iau_beat beat = new_beat(op);
      for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_in(line, (first + lane) % LINE_DWORDS), rng.next(), rng.next());
      return beat;
    endfunction

    // Lanes that take no part carry noise, which the unit must ignore.
    function void scramble(iau_beat beat);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!beat.mask[lane] && is_atomic(beat.op)) begin
          beat.addr[lane] = rng.next();
          beat.operand[lane] = rng.next();
          beat.compare[lane] = rng.next();
        end else if (beat.op != OP_CMPXCHG && !is_drain(beat.op)) begin
          beat.compare[lane] = rng.next();
        end
      end
    endfunction

    function iau_beat noise_beat(bit [3:0] op);
      iau_beat beat = new_beat(op, 5'(rng.next()));
      beat.mask = 16'(rng.next());
      for (int lane = 0; lane < LANES; lane++) begin
        beat.addr[lane] = rng.next();
        beat.operand[lane] = rng.next();
        beat.compare[lane] = rng.next();
      end
      return beat;
    endfunction

    function iau_beat flush_beat();
      return noise_beat(OP_FLUSH);
    endfunction

    function iau_beat map_beat(int word, bit [127:0] bits);
      iau_beat beat = noise_beat(OP_MAP);
      beat.addr[0] = {15'(rng.next()), 10'(word), 7'(rng.next())};
      for (int lane = 0; lane < 4; lane++) beat.operand[lane] = bits[32*lane +: 32];
      intent[word] = bits;
      return beat;
    endfunction

    function bit [127:0] word_with(int word, int first, int last, bit value);
      bit [127:0] bits = intent[word];
      for (int index = 0; index < 128; index++) begin
        if (word * 128 + index >= first && word * 128 + index <= last) bits[index] = value;
      end
      return bits;
    endfunction

    // A MAP that turns one pool tile on or off, leaving the rest of its word.
    function iau_beat toggle_beat();
      line_addr_t line = pool[rng.below(pool.size())];
      int tile = int'(line[25:9]);
      bit [127:0] bits = intent[tile / 128];
      bits[tile % 128] = ~bits[tile % 128];
      return map_beat(tile / 128, bits);
    endfunction

    function iau_beat random_beat();
      iau_beat beat = new_beat(rng.chance(reserved_percent) ? 4'(12 + rng.below(4)) : random_atomic());
      line_addr_t chosen[$];
      int count = 1 + rng.below(most_lines);
      int first = rng.below(LINE_DWORDS);
      for (int index = 0; index < count; index++) chosen.push_back(pool[rng.below(pool.size())]);
      if (rng.chance(fault_percent)) beat.rid = rng.chance(50) ? 5'd3 : 5'd9;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rng.chance(mask_percent)) begin
          bit [31:0] address = addr_in(chosen[rng.below(count)], (first + (distinct_dwords ? lane : rng.below(dword_span))) % LINE_DWORDS);
          if (rng.chance(fault_percent)) begin
            if (rng.chance(50)) address[1:0] = 2'(1 + rng.below(3));
            else address[31:16] = 16'(2048 + rng.below(4000));
          end
          beat.set_lane(lane, address, operand(), 32'(rng.below(4)));
        end
      end
      return beat;
    endfunction

    function void pool_from(int tiles[$], int lines_per_tile);
      pool.delete();
      foreach (tiles[index]) begin
        for (int line = 0; line < lines_per_tile; line++) pool.push_back(line_at(tiles[index], rng.below(512)));
      end
    endfunction

    // A line that no earlier part of the run has used.
    function line_addr_t fresh_line();
      fresh_count++;
      return line_at(10 + fresh_count % 100, (fresh_count * 37 + 450) % 512);
    endfunction
  endclass

  // SCOREBOARD
  class iau_tb_scoreboard;
    iau_ref_model model;
    iau_tb_memory memory;
    iau_beat queue[$];                   // beats still to be offered, null for a bubble
    iau_beat outstanding[bit [7:0]];
    bit [7:0] free_tags[$];
    iau_image drain_image[int];
    iau_beat drain_checks[$];
    bit buffered[line_addr_t];           // lines that a beat has answered on since the buffer was last emptied
    bit distinct_lines[line_addr_t];     // lines used since then
    int epoch = 0;
    int next_serial = 0;
    int unit_rsp_credits = RSP_CREDITS;
    int rsp_owed = 0;
    int accepted = 0;
    int answered = 0;
    longint atomics_answered = 0;
    int lanes_by_status[4];
    int worst_by_passes[LANES + 1];
    int count_by_passes[LANES + 1];
    int workload_worst = 0;
    int exact_checked = 0;               // hit beats held to the exact edge
    int floor_checked = 0;               // hit beats on more lines, held to the bound
    longint first_accept = -1;
    int ring_reset_answers = 0;

    function new(iau_ref_model reference, iau_tb_memory slice);
      model = reference;
      memory = slice;
      for (int tag = 0; tag < 256; tag++) free_tags.push_back(8'(tag));
      for (int passes = 0; passes <= LANES; passes++) begin
        worst_by_passes[passes] = 0;
        count_by_passes[passes] = 0;
      end
      for (int code = 0; code < 4; code++) lanes_by_status[code] = 0;
    endfunction

    // QUEUE
    function bit can_push();
      return free_tags.size() > 0 && queue.size() < 16;
    endfunction

    function void push(iau_beat beat, int rule, iau_tb_stimulus stimulus);
      stimulus.scramble(beat);
      beat.tag = free_tags.pop_front();
      beat.serial = next_serial++;
      beat.latency_rule = rule;
      queue.push_back(beat);
    endfunction

    function bit idle();
      return queue.size() == 0 && outstanding.size() == 0;
    endfunction

    // CORE RESET
    // Once the port has fallen, beats in the unit are lost and the line buffer is emptied without
    // write-back, so the slice holds the truth again.
    function void core_fall();
      foreach (outstanding[tag]) outstanding[tag].lost = 1;
      outstanding.delete();
      drain_checks.delete();
      free_tags.delete();
      for (int tag = 0; tag < 256; tag++) begin
        bit queued = 0;
        foreach (queue[index]) begin
          if (queue[index] != null && queue[index].tag == 8'(tag)) queued = 1;
        end
        if (!queued) free_tags.push_back(8'(tag));
      end
      model.core_reset();
      foreach (model.image[line]) model.image[line] = memory.read_line(line);
      buffered.delete();
      distinct_lines.delete();
      epoch++;
      rsp_owed = 0;
      unit_rsp_credits = RSP_CREDITS;
    endfunction

    // ACCEPTANCE
    function void accept(bit [7:0] offered_tag, longint now);
      iau_beat beat = queue.pop_front();
      bit was_idle = outstanding.size() == 0;
      if (beat == null || beat.tag != offered_tag) begin
        fail("bench: the offered beat is not the head of the queue");
        return;
      end
      beat.accept_cycle = now;
      if (first_accept < 0) first_accept = now;
      model.apply(beat);
      if (is_drain(beat.op)) begin
        drain_image[beat.serial] = model.snapshot();
        epoch++;
        buffered.delete();
        distinct_lines.delete();
      end else begin
        foreach (beat.ok_lines[index]) distinct_lines[beat.ok_lines[index]] = 1;
      end
      beat.epoch = epoch;
      if (beat.latency_rule == RULE_IDLE) begin
        if (!was_idle) fail($sformatf("bench: directed %s offered while beats were outstanding", beat.describe()));
        foreach (beat.ok_lines[index]) begin
          if (!buffered.exists(beat.ok_lines[index])) fail($sformatf("bench: directed %s on line %07h, which is not buffered", beat.describe(), beat.ok_lines[index]));
        end
        if (distinct_lines.size() > BUFFER_LINES) fail($sformatf("bench: directed %s after %0d lines", beat.describe(), distinct_lines.size()));
      end
      outstanding[beat.tag] = beat;
      accepted++;
    endfunction

    function void lose_offered();
      iau_beat beat = queue.pop_front();
      if (beat != null) begin
        beat.lost = 1;
        free_tags.push_back(beat.tag);
      end
    endfunction

    // RESPONSES
    function void take_response(logic [7:0] tag, logic [31:0] status, logic [511:0] data, longint now);
      iau_beat beat;
      int latency;
      int least;
      int wrong = 0;
      string detail = "";
      if ($isunknown({tag, status})) begin
        fail($sformatf("rsp_tag %b or rsp_status %b unknown", tag, status));
        return;
      end
      if (unit_rsp_credits <= 0) fail($sformatf("response for tag %0d sent without a response credit", tag));
      else unit_rsp_credits--;
      rsp_owed++;
      if (!outstanding.exists(tag)) begin
        fail($sformatf("response for tag %0d, which has no beat outstanding", tag));
        return;
      end
      beat = outstanding[tag];
      outstanding.delete(tag);
      free_tags.push_back(tag);
      beat.answered = 1;
      beat.answer_cycle = now;
      answered++;

      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] lane_status = status[2*lane +: 2];
        logic [31:0] lane_data = data[32*lane +: 32];
        if (lane_status !== beat.status[lane] || lane_data !== beat.data[lane]) begin
          wrong++;
          if (wrong <= 3) begin
            detail = {detail, $sformatf(" lane %0d (address %08h) status %0d data %08h, expected %0d %08h;", lane, beat.addr[lane],
                                        lane_status, lane_data, beat.status[lane], beat.data[lane])};
          end
        end
        if (is_atomic(beat.op) && beat.status[lane] == ST_OK) atomics_answered++;
        if (!is_drain(beat.op)) lanes_by_status[beat.status[lane]]++;
      end
      if (wrong > 0) fail($sformatf("%s accepted at %0d: %0d lanes mismatch:%s", beat.describe(), beat.accept_cycle, wrong, detail));

      latency = int'(now - beat.accept_cycle);
      if (is_drain(beat.op)) begin
        drain_checks.push_back(beat);
      end else begin
        least = HIT_LATENCY + (beat.groups - 1) + (beat.passes - 1);
        if (latency < least) begin
          fail($sformatf("%s answered at edge %0d, earlier than the %0d that its groups and passes allow", beat.describe(), latency, least));
        end else if (beat.latency_rule != RULE_FLOOR && beat.ok_lines.size() <= WORKING_LINES && latency != least) begin
          fail($sformatf("hit %s on %0d lines answered at edge %0d, expected exactly edge %0d", beat.describe(), beat.ok_lines.size(), latency, least));
        end
        if (beat.latency_rule != RULE_FLOOR) begin
          if (beat.ok_lines.size() <= WORKING_LINES) exact_checked++;
          else floor_checked++;
        end
        if (latency > worst_by_passes[beat.passes]) worst_by_passes[beat.passes] = latency;
        count_by_passes[beat.passes]++;
        if (beat.sustained && latency > workload_worst) workload_worst = latency;
      end
      if (beat.epoch == epoch) begin
        foreach (beat.ok_lines[index]) buffered[beat.ok_lines[index]] = 1;
      end
    endfunction

    // After a FLUSH or MAP has answered, the slice holds every line as the model had it at acceptance.
    function void check_drains();
      while (drain_checks.size() > 0) begin
        iau_beat beat = drain_checks.pop_front();
        iau_image expected = drain_image[beat.serial];
        int wrong = 0;
        drain_image.delete(beat.serial);
        foreach (expected.lines[line]) begin
          line_data_t seen = memory.read_line(line);
          if (seen != expected.lines[line]) begin
            wrong++;
            for (int dword = 0; dword < LINE_DWORDS && wrong <= 3; dword++) begin
              if (seen[32*dword +: 32] != expected.lines[line][32*dword +: 32]) begin
                fail($sformatf("after %s: L2 line %07h dword %0d holds %08h, expected %08h", beat.describe(), line, dword,
                               seen[32*dword +: 32], expected.lines[line][32*dword +: 32]));
                break;
              end
            end
          end
        end
        if (wrong > 3) fail($sformatf("after %s: %0d lines differ in the L2 slice", beat.describe(), wrong));
      end
    endfunction

    function void watchdog(longint now, int timeout);
      foreach (outstanding[tag]) begin
        if (now - outstanding[tag].accept_cycle == timeout) begin
          fail($sformatf("watchdog: %s accepted at %0d has no response after %0d cycles", outstanding[tag].describe(),
                         outstanding[tag].accept_cycle, timeout));
        end
      end
    endfunction

    // RING ANSWERS
    // judged is 1 when the model decided the answer, 0 when the access met a core reset.
    function void judge_ring(bit write, bit [8:0] address, bit [15:0] value, bit [3:0] node, iau_ring_job job, output bit judged);
      string access = $sformatf("ring %s of %03h", write ? "write" : "read", address);
      bit error = job.response.header[9];
      bit [15:0] data = job.response.data;
      bit [15:0] expected_data;
      bit expected_error;
      judged = 0;
      if (!job.got) begin
        fail($sformatf("no response to %s", access));
        return;
      end
      if (job.response.header[15:14] != KIND_RESPONSE || job.response.header[13:10] != node || job.response.header[8:0] != address) begin
        fail($sformatf("%s answered with header %04h", access, job.response.header));
      end
      if (error && data != 0) fail($sformatf("%s answered with the error flag and data %04h", access, data));
      if (iau_ref_model::core_register(address) && job.response.busy_all) begin
        if (error) ring_reset_answers++;
        else fail($sformatf("%s during the core reset answered without the error flag", access));
      end else if (iau_ref_model::core_register(address) && job.response.busy_any) begin
        // The access met the start or end of a core reset, so either answer is allowed.
      end else begin
        model.ring_access(write, address, value, node, expected_data, expected_error);
        judged = 1;
        if (error != expected_error || data != expected_data) begin
          fail($sformatf("%s (%04h) answered at ring edge %0d with error %0d data %04h, expected error %0d data %04h", access, value,
                         job.response.edge_number, error, data, expected_error, expected_data));
        end
      end
    endfunction
  endclass

endpackage
