`timescale 1ns/1ps

module iau_tb;
  import iau_ref_pkg::*;
  import iau_tb_pkg::*;

  // CONSTANTS
  localparam int ALU_LANES = iau_pkg::ALU_LANES_DEFAULT;
  localparam int SYNC_CYCLES = 2;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_SETTLE = 4;                                 // edges after the port falls before outputs are judged
  localparam int READY_EARLIEST = SYNC_CYCLES + SWEEP_CYCLES - 2;  // edges after the port rises
  localparam int READY_LATEST = SYNC_CYCLES + SWEEP_CYCLES + 6;
  localparam int REPLAY_BOUND = 24;
  localparam int ISSUE_TO_ANSWER = 4;
  // No time is given for moving a fill into the line buffer, so the bench allows 16 cycles after the fill is sampled.
  localparam int FILL_MOVE_ALLOWANCE = 16;
  localparam int BEAT_TIMEOUT = 5000;
  localparam int MAX_CYCLES = 400000;
  localparam int SETTLE_CYCLES = 8;
  localparam int COUNTER_SETTLE = 80;                              // increments reach a counter by then

  typedef enum int {CORE_UNKNOWN, CORE_SETTLING, CORE_RESET, CORE_SWEEP, CORE_RUN} core_state_t;

  // PORTS
  logic          clk = 0;
  logic          rst_n = 0;
  logic          req_valid = 0;
  wire           req_ready;
  logic [3:0]    req_op = 0;
  logic [4:0]    req_rid = 0;
  logic [7:0]    req_tag = 0;
  logic [15:0]   req_mask = 0;
  logic [511:0]  req_addr = 0;
  logic [511:0]  req_operand = 0;
  logic [511:0]  req_compare = 0;
  wire           rsp_valid;
  wire  [7:0]    rsp_tag;
  wire  [31:0]   rsp_status;
  wire  [511:0]  rsp_data;
  logic          rsp_credit = 0;
  wire           l2_req_valid;
  wire           l2_req_write;
  wire  [5:0]    l2_req_id;
  wire  [25:0]   l2_req_line;
  wire  [1023:0] l2_req_data;
  wire           l2_req_credit;
  wire           l2_fill_valid;
  wire  [5:0]    l2_fill_id;
  wire  [1023:0] l2_fill_data;
  wire           l2_fill_credit;
  logic          ring_clk = 0;
  logic          ring_rst_n = 0;
  wire           ring_in_valid;
  wire  [15:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [15:0]   ring_out_data;
  logic [3:0]    ring_node_id = 4'd9;
  logic          test_mode = 0;
  logic          scan_en = 0;
  logic [15:0]   scan_in = 0;
  wire  [15:0]   scan_out;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.9;
  real ring_period_ns = 4.0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset, so its edges drift against the core clock.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.37 + 0.11 * (seed % 7));
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  iau dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_rid        (req_rid),
    .req_tag        (req_tag),
    .req_mask       (req_mask),
    .req_addr       (req_addr),
    .req_operand    (req_operand),
    .req_compare    (req_compare),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit),
    .l2_req_valid   (l2_req_valid),
    .l2_req_write   (l2_req_write),
    .l2_req_id      (l2_req_id),
    .l2_req_line    (l2_req_line),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FAR ENDS
  core_state_t core_state = CORE_UNKNOWN;
  logic core_judge;
  logic core_busy = 1;

  assign core_judge = core_state inside {CORE_RESET, CORE_SWEEP, CORE_RUN};

  iau_tb_l2 l2 (
    .clk            (clk),
    .far_reset      (!rst_n),
    .judge          (core_judge),
    .l2_req_valid   (l2_req_valid),
    .l2_req_write   (l2_req_write),
    .l2_req_id      (l2_req_id),
    .l2_req_line    (l2_req_line),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit)
  );

  iau_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_busy      (core_busy),
    .node_id        (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // MODEL AND SCOREBOARD
  iau_ref_model model = new(ALU_LANES);
  iau_tb_memory memory = new();
  iau_tb_scoreboard sb = new(model, memory);
  iau_tb_stimulus stim = new(1);
  iau_rng rng = new(1);
  iau_rng drive_rng = new(2);

  int low_edges = 0;
  longint fall_cycle = 0;
  longint rise_cycle = 0;
  longint ready_cycle = -1;
  bit offering = 0;
  int stall_cycles = 0;

  // requester behaviour
  int offer_percent = 100;
  int credit_percent = 100;
  bit hold_rsp_credits = 0;
  bit expect_quiet = 0;

  // CORE RESET TRACKING
  function automatic void track_reset();
    if (!rst_n) begin
      low_edges++;
      if (low_edges == 1) begin
        fall_cycle = cycle;
        if (core_state != CORE_UNKNOWN) core_state = CORE_SETTLING;
        sb.core_fall();
        stim.clear_intent();
      end
      core_busy = 1;
      if (low_edges >= RESET_SETTLE) core_state = CORE_RESET;
    end else begin
      low_edges = 0;
      if (core_state == CORE_SETTLING) fail("bench: the core reset was released before it had acted");
      if (core_state == CORE_RESET) begin
        core_state = CORE_SWEEP;
        rise_cycle = cycle;
      end
      if (core_state == CORE_SWEEP) begin
        if (req_ready === 1'b1) begin
          if (cycle - rise_cycle < READY_EARLIEST) begin
            fail($sformatf("req_ready rose %0d cycles after rst_n, before the %0d-cycle sweep could end", cycle - rise_cycle, SWEEP_CYCLES));
          end
          core_state = CORE_RUN;
          ready_cycle = cycle;
          sb.first_accept = -1;
          core_busy = 0;
        end else if (cycle - rise_cycle > READY_LATEST) begin
          fail($sformatf("req_ready still 0 %0d cycles after rst_n rose", cycle - rise_cycle));
          core_state = CORE_RUN;
          core_busy = 0;
        end
      end
    end
  endfunction

  // OUTPUT RULES
  function automatic void judge_outputs();
    if (!(core_state inside {CORE_RESET, CORE_SWEEP, CORE_RUN})) return;
    if ($isunknown({req_ready, rsp_valid, l2_req_valid, l2_fill_credit})) begin
      fail($sformatf("control output unknown after reset: req_ready %b rsp_valid %b l2_req_valid %b l2_fill_credit %b",
                     req_ready, rsp_valid, l2_req_valid, l2_fill_credit));
    end
    if (core_state != CORE_RUN) begin
      string when = $sformatf("%0d cycles after rst_n fell", cycle - fall_cycle);
      if (core_state == CORE_SWEEP) when = $sformatf("%0d cycles after rst_n rose", cycle - rise_cycle);
      if (req_ready === 1'b1) fail($sformatf("req_ready is 1 during the core reset, %s", when));
      if (rsp_valid === 1'b1) fail($sformatf("rsp_valid (tag %0d) during the core reset or sweep, %s", rsp_tag, when));
      if (l2_req_valid === 1'b1) fail($sformatf("l2_req_valid (line %07h) during the core reset or sweep, %s", l2_req_line, when));
      if (l2_fill_credit === 1'b1) fail($sformatf("fill credit returned during the core reset or sweep, %s", when));
    end else if (expect_quiet) begin
      if (req_ready !== 1'b1) fail("req_ready fell in the idle unit");
      if (rsp_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_fill_credit !== 1'b0) begin
        fail($sformatf("idle unit is not quiet: rsp_valid %b l2_req_valid %b l2_fill_credit %b", rsp_valid, l2_req_valid, l2_fill_credit));
      end
    end
  endfunction

  // REQUESTER
  task automatic drive_request();
    if (!offering && sb.queue.size() > 0 && core_state != CORE_UNKNOWN && core_state != CORE_SETTLING) begin
      if (sb.queue[0] == null) begin
        void'(sb.queue.pop_front());
      end else if (drive_rng.chance(offer_percent)) begin
        iau_beat beat = sb.queue[0];
        offering = 1;
        req_op <= beat.op;
        req_rid <= beat.rid;
        req_tag <= beat.tag;
        req_mask <= beat.mask;
        for (int lane = 0; lane < LANES; lane++) begin
          req_addr[32*lane +: 32] <= beat.addr[lane];
          req_operand[32*lane +: 32] <= beat.operand[lane];
          req_compare[32*lane +: 32] <= beat.compare[lane];
        end
      end
    end
    req_valid <= offering;
    if (!offering) begin
      req_op <= 4'(drive_rng.next());
      req_rid <= 5'(drive_rng.next());
      req_tag <= 8'(drive_rng.next());
      req_mask <= 16'(drive_rng.next());
      req_addr[31:0] <= drive_rng.next();
    end
  endtask

  task automatic return_credit();
    rsp_credit <= 1'b0;
    if (core_state == CORE_RUN && sb.rsp_owed > 0 && !hold_rsp_credits && drive_rng.chance(credit_percent)) begin
      rsp_credit <= 1'b1;
      sb.rsp_owed--;
    end
  endtask

  // CORE MONITOR
  always @(posedge clk) begin
    cycle++;
    track_reset();
    judge_outputs();
    if (core_state == CORE_RUN) begin
      if (rsp_valid === 1'b1) sb.take_response(rsp_tag, rsp_status, rsp_data, cycle);
      if (rsp_credit) sb.unit_rsp_credits++;
      if (req_valid && req_ready === 1'b1) begin
        sb.accept(req_tag, cycle);
        offering = 0;
      end else if (req_valid) begin
        stall_cycles++;
      end
    end else if (core_state == CORE_SETTLING && req_valid && req_ready === 1'b1) begin
      sb.lose_offered();
      offering = 0;
    end
    drive_request();
    return_credit();
    sb.watchdog(cycle, BEAT_TIMEOUT);
    if (cycle > MAX_CYCLES) begin
      $display("ERROR watchdog: run %s passed %0d cycles", test_name, MAX_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Images are compared half a cycle after the answer, once the slice has taken every write-back up to it.
  always @(negedge clk) sb.check_drains();

  // RING MASTER
  // One process runs every ring action, so the ring carries one request at a time.
  iau_ring_job ring_jobs[$];

  initial begin
    iau_ring_job job;
    forever begin
      @(negedge ring_clk);
      while (ring_jobs.size() > 0) begin
        job = ring_jobs.pop_front();
        case (job.action)
          RING_REQUEST: ring.request(job.kind, job.address, job.value, job.got, job.response);
          RING_SEND: ring.send_request(job.kind, job.address, job.value);
          RING_PASS: ring.pass_frame(job.header, job.data);
          RING_FRAME: ring.send_frame(job.header, job.data);
          RING_BEAT: ring.send_beat(job.header);
          RING_WAIT: ring.wait_cycles(job.cycles);
          default: begin
            // reset, then one more edge so that the next frame is sampled two edges after the port rises
            ring_rst_n = 0;
            ring.wait_cycles(job.cycles);
            ring_rst_n = 1;
            ring.wait_cycles(1);
            ring.discard_responses();
          end
        endcase
        job.done = 1;
      end
    end
  end

  function automatic iau_ring_job ring_job(ring_action_t action, bit [15:0] header = 0, bit [15:0] data = 0, int cycles = 0);
    iau_ring_job job = new(action);
    job.header = header;
    job.data = data;
    job.cycles = cycles;
    return job;
  endfunction

  function automatic iau_ring_job ring_request_job(bit write, bit [8:0] address, bit [15:0] value);
    iau_ring_job job = new(RING_REQUEST);
    job.kind = write ? KIND_WRITE : KIND_READ;
    job.address = address;
    job.value = value;
    return job;
  endfunction

  task automatic ring_wait(iau_ring_job job);
    while (!job.done) @(negedge ring_clk);
  endtask

  task automatic ring_run(iau_ring_job job);
    ring_jobs.push_back(job);
    ring_wait(job);
  endtask

  task automatic ring_access(input bit write, input bit [8:0] address, input bit [15:0] value, output bit judged);
    iau_ring_job job = ring_request_job(write, address, value);
    ring_run(job);
    sb.judge_ring(write, address, value, ring_node_id, job, judged);
  endtask

  task automatic ring_write(bit [8:0] address, bit [15:0] value);
    bit judged;
    ring_access(1, address, value, judged);
  endtask

  task automatic ring_check(bit [8:0] address);
    bit judged;
    ring_access(0, address, 0, judged);
  endtask

  task automatic set_entry(int entry, int base, int count, bit valid);
    ring_write(9'(4 * entry), 16'(base));
    ring_write(9'(4 * entry + 1), 16'(count));
    ring_write(9'(4 * entry + 2), {valid, 13'd0, 1'(count >> 16), 1'(base >> 16)});
  endtask

  task automatic check_counter(int group);
    ring_write(REG_CNT_INDEX, 16'(group));
    ring_check(REG_CNT_DATA);
  endtask

  // STIMULUS TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_run();
    while (core_state != CORE_RUN) @(negedge clk);
  endtask

  task automatic send(iau_beat beat, int rule = RULE_FLOOR);
    while (!sb.can_push()) @(negedge clk);
    sb.push(beat, rule, stim);
  endtask

  // One cycle with nothing offered between the beats around it.
  task automatic bubble();
    sb.queue.push_back(null);
  endtask

  task automatic wait_idle(int settle = SETTLE_CYCLES);
    longint start = cycle;
    while (!sb.idle() && cycle - start < BEAT_TIMEOUT + 2000) @(negedge clk);
    if (!sb.idle()) begin
      fail($sformatf("%0d beats queued and %0d outstanding after %0d cycles", sb.queue.size(), sb.outstanding.size(), cycle - start));
      sb.queue.delete();
    end
    repeat (settle) @(negedge clk);
  endtask

  task automatic wait_answered(iau_beat beat);
    longint start = cycle;
    while (!beat.answered && !beat.lost && cycle - start < BEAT_TIMEOUT + 2000) @(negedge clk);
    if (!beat.answered && !beat.lost) fail($sformatf("%s never answered", beat.describe()));
  endtask

  function automatic iau_beat new_beat(bit [3:0] op, bit [4:0] rid = 0);
    return stim.new_beat(op, rid);
  endfunction

  function automatic iau_beat line_beat(bit [3:0] op, line_addr_t line, int first = 0);
    return stim.line_beat(op, line, first);
  endfunction

  function automatic bit [3:0] random_atomic();
    return stim.random_atomic();
  endfunction

  task automatic map_word(int word, bit [127:0] bits);
    send(stim.map_beat(word, bits));
  endtask

  task automatic map_tiles(int first, int last, bit value);
    for (int word = first / 128; word <= last / 128; word++) map_word(word, stim.word_with(word, first, last, value));
  endtask

  task automatic flush();
    send(stim.flush_beat());
    wait_idle();
  endtask

  // STANDARD SET-UP
  // Entry 0 covers tiles 0 to 2047 from base 0, entry 1 sets both bit-16 fields, entry 2 is the wrap case,
  // entry 3 is not valid and entry 4 holds eight tiles.
  localparam int NONRESIDENT_TILES[6] = '{600, 608, 616, 624, 700, 1030};

  task automatic standard_setup();
    wait_run();
    set_entry(0, 0, 2048, 1);
    set_entry(1, 70536, 65636, 1);
    set_entry(2, 131000, 200, 1);
    set_entry(3, 300, 50, 0);
    set_entry(4, 4096, 8, 1);
    for (int word = 0; word < 16; word++) begin
      bit [127:0] bits = '1;
      foreach (NONRESIDENT_TILES[index]) begin
        if (NONRESIDENT_TILES[index] / 128 == word) bits[NONRESIDENT_TILES[index] % 128] = 1'b0;
      end
      map_word(word, bits);
    end
    map_word(32, '1);
    map_word(551, '1);
    map_word(1023, '1);
    wait_idle();
  endtask

  // Make lines buffered and dirty, one beat each.
  task automatic touch(line_addr_t lines[$]);
    foreach (lines[index]) send(line_beat(OP_ADD, lines[index], rng.below(32)));
    wait_idle();
  endtask

  // RANDOM TRAFFIC
  int drain_percent = 0;
  int bubble_percent = 10;
  bit stop_traffic = 0;

  task automatic random_traffic(int beats);
    for (int count = 0; count < beats && !stop_traffic; count++) begin
      if (rng.chance(drain_percent)) send(rng.chance(50) ? stim.toggle_beat() : stim.flush_beat());
      else send(stim.random_beat());
      if (rng.chance(bubble_percent)) bubble();
    end
  endtask

  // Ring reads that run beside core traffic, for crossings under load.
  task automatic ring_chatter();
    while (!stop_traffic) begin
      case (rng.below(4))
        0: ring_check(REG_NODE_ID);
        1: ring_check(9'(4 * rng.below(5) + rng.below(3)));
        2: ring_check(REG_CNT_INDEX);
        default: ring_run(ring_job(RING_PASS, {KIND_RESPONSE, 4'(rng.next()), 1'(rng.next()), 9'(rng.next())}, 16'(rng.next())));
      endcase
    end
  endtask

  task automatic check_pool_counters();
    wait_idle(COUNTER_SETTLE);
    foreach (NONRESIDENT_TILES[index]) check_counter(NONRESIDENT_TILES[index] / 8);
  endtask

  // CREDIT AUDIT
  // With every credit back at the unit, holding them must stop the unit after exactly its own count
  // on each channel, however much traffic came before. A FLUSH and a MAP wait at zero credits too.
  task automatic wait_credits_home();
    longint start = cycle;
    while ((sb.rsp_owed > 0 || l2.unit_credits != L2_REQ_CREDITS) && cycle - start < BEAT_TIMEOUT) @(negedge clk);
    if (sb.rsp_owed > 0 || l2.unit_credits != L2_REQ_CREDITS) begin
      fail($sformatf("credits not back after %0d cycles: %0d response credits owed, unit holds %0d request credits", cycle - start,
                     sb.rsp_owed, l2.unit_credits));
    end
  endtask

  task automatic audit_credits(string where);
    line_addr_t hot[$];
    int answered_before;
    int requests_before;
    for (int index = 0; index < 4; index++) hot.push_back(stim.fresh_line());
    touch(hot);
    wait_credits_home();

    // response channel
    answered_before = sb.answered;
    hold_rsp_credits = 1;
    for (int round = 0; round < RSP_CREDITS; round++) send(line_beat(random_atomic(), hot[round % 4], rng.below(32)));
    wait_cycles(100);
    send(stim.flush_beat());
    map_word(0, stim.intent[0]);
    for (int round = 0; round < 3; round++) send(line_beat(random_atomic(), hot[round % 4], rng.below(32)));
    wait_cycles(150);
    if (sb.answered - answered_before != RSP_CREDITS) begin
      fail($sformatf("%s: %0d responses with response credits held, expected %0d", where, sb.answered - answered_before, RSP_CREDITS));
    end
    hold_rsp_credits = 0;
    wait_idle();
    wait_credits_home();

    // request channel, from an empty line buffer
    requests_before = l2.fill_requests + l2.write_backs;
    l2.hold_credits = 1;
    for (int round = 0; round < L2_REQ_CREDITS + 4; round++) send(line_beat(OP_ADD, stim.fresh_line(), rng.below(32)));
    wait_cycles(250);
    if (l2.fill_requests + l2.write_backs - requests_before != L2_REQ_CREDITS) begin
      fail($sformatf("%s: %0d L2 requests with request credits held, expected %0d", where, l2.fill_requests + l2.write_backs - requests_before,
                     L2_REQ_CREDITS));
    end
    l2.hold_credits = 0;
    wait_idle();
    flush();
    $display("%s: credit audit done", where);
  endtask

  // TESTS
  `include "iau_tb_tests.svh"

  // RUN
  // Each test runs in a process of its own, which keeps the compiled bench small.
  localparam string TESTS[11] = '{"workload", "idle", "ops", "miss", "flush", "hold", "credits", "ring", "reset", "hits", "random"};
  bit started = 0;
  bit finished = 0;

  initial begin wait (started); if (test_name == "workload") begin test_workload(); finished = 1; end end
  initial begin wait (started); if (test_name == "idle") begin test_idle(); finished = 1; end end
  initial begin wait (started); if (test_name == "ops") begin test_ops(); finished = 1; end end
  initial begin wait (started); if (test_name == "miss") begin test_miss(); finished = 1; end end
  initial begin wait (started); if (test_name == "flush") begin test_flush(); finished = 1; end end
  initial begin wait (started); if (test_name == "hold") begin test_hold(); finished = 1; end end
  initial begin wait (started); if (test_name == "credits") begin test_credits(); finished = 1; end end
  initial begin wait (started); if (test_name == "ring") begin test_ring(); finished = 1; end end
  initial begin wait (started); if (test_name == "reset") begin test_reset(); finished = 1; end end
  initial begin wait (started); if (test_name == "hits") begin test_hits(); finished = 1; end end
  initial begin wait (started); if (test_name == "random") begin test_random(); finished = 1; end end

  initial begin
    l2.memory = memory;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    rng = new(seed * 1000 + test_name.len());
    stim = new(seed * 2000 + test_name.len());
    drive_rng = new(seed * 77 + 5);
    l2.reseed(seed * 31 + 3);
    if (test_name == "ring") ring_node_id = 4'd6;
    $display("run %s seed %0d period %0.3f ns, %0d ALU lanes", test_name, seed, period_ns, ALU_LANES);

    // both resets from time 0, released apart
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (12) @(negedge clk);
    rst_n = 1;

    started = 1;
    if (!(test_name inside {TESTS})) fail($sformatf("unknown test %s", test_name));
    else wait (finished);

    wait_idle();
    if (l2.outstanding_fills() != 0) fail($sformatf("%0d fill requests still open at the end", l2.outstanding_fills()));
    if (l2.fill_credits != FILL_DEPTH) fail($sformatf("the slice holds %0d fill credits at the end, not %0d", l2.fill_credits, FILL_DEPTH));
    repeat (20) @(negedge clk);
    $display("%0d beats accepted, %0d answered, %0d cycles", sb.accepted, sb.answered, cycle);
    $display("lanes: %0d OK, %0d non-resident, %0d fault, %0d inactive; L2: %0d fill requests, %0d write-backs",
             sb.lanes_by_status[ST_OK], sb.lanes_by_status[ST_NONRESIDENT], sb.lanes_by_status[ST_FAULT], sb.lanes_by_status[ST_INACTIVE],
             l2.fill_requests, l2.write_backs);
    if (errors == 0 && (sb.accepted > 0 || test_name == "idle")) begin
      $display("BENCH PASS");
    end else begin
      if (errors == 0) $display("ERROR no beat was accepted");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
