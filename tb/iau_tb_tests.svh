// WORKLOAD
localparam int WARPS = 700;
localparam int WARM_CYCLES = 200;
localparam int WINDOW_CYCLES = 1024;

task automatic test_workload();
  line_addr_t lines[$];
  longint window_start = 0;
  longint window_end = 0;
  longint atomics_start = 0;
  longint atomics_end = 0;
  real start_ns = 0;
  real end_ns = 0;

  wait_run();
  set_entry(0, 0, 2048, 1);
  map_word(0, '1);
  wait_idle();

  // dirty the eight lines
  for (int index = 0; index < 8; index++) lines.push_back(line_at(9 * index + 2, 40 + 3 * index));
  foreach (lines[index]) begin
    send(line_beat(OP_ADD, lines[index], 0));
    send(line_beat(OP_ADD, lines[index], 16));
  end
  wait_idle();

  // sustained warps, two beats each on distinct dwords of its own line
  fork
    begin
      for (int warp = 0; warp < WARPS; warp++) begin
        line_addr_t line = lines[warp % 8];
        int order[LINE_DWORDS];
        for (int dword = 0; dword < LINE_DWORDS; dword++) order[dword] = dword;
        for (int dword = LINE_DWORDS - 1; dword > 0; dword--) begin
          int other = rng.below(dword + 1);
          int kept = order[dword];
          order[dword] = order[other];
          order[other] = kept;
        end
        for (int half = 0; half < 2; half++) begin
          iau_beat beat = new_beat(random_atomic());
          for (int lane = 0; lane < LANES; lane++) begin
            beat.set_lane(lane, addr_in(line, order[16 * half + lane]), rng.next(), rng.chance(50) ? 32'(rng.below(4)) : rng.next());
          end
          beat.sustained = 1;
          send(beat, RULE_EXACT);
        end
      end
    end
    begin
      wait_cycles(WARM_CYCLES);
      window_start = cycle;
      atomics_start = sb.atomics_answered;
      start_ns = $realtime;
      wait_cycles(WINDOW_CYCLES);
      window_end = cycle;
      atomics_end = sb.atomics_answered;
      end_ns = $realtime;
    end
  join
  wait_idle();
  flush();

  $display("FIGURE alu_lanes %0d", ALU_LANES);
  $display("FIGURE atomics_per_cycle %0.3f", real'(atomics_end - atomics_start) / real'(window_end - window_start));
  $display("FIGURE hit_latency_cycles %0d", sb.workload_worst);
  $display("FIGURE steady_start_ns %0.1f", start_ns);
  $display("FIGURE steady_end_ns %0.1f", end_ns);
  $display("workload: %0d atomics in %0d cycles, %0d stalled offers", atomics_end - atomics_start, window_end - window_start, stall_cycles);
endtask

// IDLE
task automatic test_idle();
  real start_ns;
  wait_run();
  wait_cycles(16);
  expect_quiet = 1;
  start_ns = $realtime;
  wait_cycles(3000);
  expect_quiet = 0;
  $display("FIGURE idle_start_ns %0.1f", start_ns);
  $display("FIGURE idle_end_ns %0.1f", $realtime);
endtask

// OPCODES, SAME-DWORD ORDER, FAULTS
localparam bit [31:0] EXTREMES[8] = '{32'h0000_0000, 32'h0000_0001, 32'h7FFF_FFFF, 32'h8000_0000,
                                      32'hFFFF_FFFF, 32'h8000_0001, 32'h7FFF_FFFE, 32'h1234_5678};

task automatic test_ops();
  line_addr_t line_a = line_at(5, 17);
  line_addr_t line_b = line_at(6, 3);
  line_addr_t line_c = line_at(7, 300);
  standard_setup();

  // every atomic against every pair of extremes, the set-up beat one cycle ahead
  for (int op = 0; op <= 9; op++) begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      iau_beat set_old = new_beat(OP_XCHG);
      iau_beat apply = new_beat(4'(op));
      for (int lane = 0; lane < LANES; lane++) begin
        int pair = 16 * chunk + lane;
        bit [31:0] old = EXTREMES[pair / 8];
        bit [31:0] compare = lane % 2 ? old : old ^ (32'h1 << (lane * 7 % 32));
        set_old.set_lane(lane, addr_in(line_a, lane), old);
        apply.set_lane(lane, addr_in(line_a, lane), EXTREMES[pair % 8], compare);
      end
      send(set_old);
      send(apply);
    end
  end
  wait_idle();

  // each opcode alone on an idle unit answers at edge 8
  for (int op = 0; op <= 9; op++) begin
    send(line_beat(4'(op), line_a, rng.below(32)), RULE_IDLE);
    wait_idle();
  end

  // reserved opcodes and empty masks
  for (int op = 12; op <= 15; op++) begin
    iau_beat beat = line_beat(4'(op), line_a, 0);
    beat.mask = 16'(rng.next()) | 16'h0001;
    send(beat, RULE_IDLE);
    wait_idle();
  end
  begin
    iau_beat beat = line_beat(OP_ADD, line_a, 0);
    beat.mask = 0;
    send(beat, RULE_IDLE);
    beat = line_beat(4'd13, line_a, 0);
    beat.mask = 0;
    wait_idle();
    send(beat, RULE_IDLE);
    wait_idle();
  end

  // lanes of one beat on one dword
  begin
    iau_beat beat;
    beat = new_beat(OP_ADD);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_in(line_a, 7), rng.next());
    send(beat, RULE_IDLE);
    wait_idle();
    beat = new_beat(OP_XCHG);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_in(line_a, 8), 32'(100 + lane));
    send(beat, RULE_IDLE);
    wait_idle();
    beat = new_beat(OP_XCHG);
    beat.set_lane(0, addr_in(line_a, 9), 0);
    send(beat);
    wait_idle();
    beat = new_beat(OP_CMPXCHG);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_in(line_a, 9), 32'(lane + 1), 32'(lane));
    send(beat, RULE_IDLE);
    wait_idle();
    beat = new_beat(OP_CMPXCHG);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_in(line_a, 9), 32'(lane + 100), lane % 3 == 0 ? 32'(16 + lane / 3) : 32'(7));
    send(beat, RULE_IDLE);
    wait_idle();
    beat = new_beat(OP_UMAX);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_in(line_a, lane < 8 ? 10 : 11 + lane), rng.next());
    send(beat, RULE_IDLE);
    wait_idle();
    beat = new_beat(OP_SMIN);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_in(line_a, 12 + lane % 2), EXTREMES[lane % 8]);
    send(beat, RULE_IDLE);
    wait_idle();
    for (int round = 0; round < 12; round++) begin
      beat = new_beat(random_atomic());
      for (int lane = 0; lane < LANES; lane++) begin
        if (rng.chance(80)) beat.set_lane(lane, addr_in(line_a, rng.below(4)), rng.chance(50) ? 32'(rng.below(4)) : rng.next(), 32'(rng.below(4)));
      end
      send(beat, RULE_IDLE);
      wait_idle();
    end
  end

  // same-dword successors across beats at distances one and two
  touch('{line_b, line_c});
  begin
    iau_beat beat = new_beat(OP_ADD);
    beat.set_lane(0, addr_in(line_b, 0), 1);
    beat.set_lane(1, addr_in(line_c, 0), 1);
    send(beat, RULE_IDLE);
    wait_idle();
  end
  for (int round = 0; round < 30; round++) begin
    int dwords[LANES];
    iau_beat first = new_beat(random_atomic());
    iau_beat second = new_beat(random_atomic());
    iau_beat third = new_beat(random_atomic());
    iau_beat between = line_beat(random_atomic(), line_c, rng.below(32));
    iau_beat fourth = new_beat(random_atomic());
    for (int lane = 0; lane < LANES; lane++) dwords[lane] = rng.below(round % 3 == 0 ? 32 : 6);
    for (int lane = 0; lane < LANES; lane++) begin
      first.set_lane(lane, addr_in(line_b, dwords[lane]), rng.chance(50) ? 32'(rng.below(4)) : rng.next(), 32'(rng.below(4)));
      second.set_lane(lane, addr_in(line_b, dwords[(lane + round) % LANES]), rng.chance(50) ? 32'(rng.below(4)) : rng.next(), 32'(rng.below(4)));
      third.set_lane(lane, addr_in(line_b, dwords[LANES - 1 - lane]), rng.next(), 32'(rng.below(4)));
      fourth.set_lane(lane, addr_in(line_b, dwords[lane]), rng.chance(50) ? 32'(rng.below(4)) : rng.next(), 32'(rng.below(4)));
    end
    send(first);
    send(second);
    bubble();
    send(third);
    send(between);
    send(fourth);
    if (round % 5 == 4) wait_idle();
  end
  wait_idle();

  // every fault cause beside OK, inactive and non-resident lanes
  begin
    iau_beat beat;
    beat = new_beat(OP_ADD, 0);
    beat.set_lane(0, addr_in(line_a, 1) | 32'h1, 1);
    beat.set_lane(1, addr_in(line_a, 2) | 32'h2, 1);
    beat.set_lane(2, addr_in(line_a, 3) | 32'h3, 1);
    beat.set_lane(3, addr_in(line_a, 4), 1);
    beat.set_lane(4, addr_at(2048, 0, 0), 1);
    beat.set_lane(5, addr_at(65535, 511, 31), 1);
    beat.set_lane(6, addr_at(700, 2, 5), 1);
    beat.set_lane(8, addr_in(line_a, 4), 1);
    send(beat);
    beat = new_beat(OP_ADD, 3);
    for (int lane = 0; lane < LANES; lane += 2) beat.set_lane(lane, addr_at(lane, lane, lane), 1);
    send(beat);
    beat = new_beat(OP_ADD, 17);
    for (int lane = 1; lane < LANES; lane += 2) beat.set_lane(lane, addr_at(lane, lane, lane), 1);
    send(beat);
    beat = new_beat(OP_XOR, 4);
    beat.set_lane(0, addr_at(7, 3, 3), 32'hFF);
    beat.set_lane(1, addr_at(8, 3, 3), 32'hFF);
    beat.set_lane(2, addr_at(9, 3, 3), 32'hFF);
    beat.set_lane(3, addr_at(65535, 3, 3), 32'hFF);
    beat.set_lane(4, addr_at(0, 3, 3), 32'hFF);
    send(beat);
    // the wrap case: base 131,000 and count 200
    beat = new_beat(OP_ADD, 2);
    beat.set_lane(0, addr_at(0, 1, 1), 5);
    beat.set_lane(1, addr_at(71, 1, 1), 5);
    beat.set_lane(2, addr_at(72, 1, 1), 5);
    beat.set_lane(3, addr_at(100, 1, 1), 5);
    beat.set_lane(4, addr_at(199, 1, 1), 5);
    beat.set_lane(5, addr_at(200, 1, 1), 5);
    beat.set_lane(6, addr_at(70, 1, 1), 5);
    send(beat);
    beat = new_beat(OP_ADD, 1);
    beat.set_lane(0, addr_at(0, 2, 2), 5);
    beat.set_lane(1, addr_at(60535, 2, 2), 5);
    beat.set_lane(2, addr_at(60536, 2, 2), 5);
    beat.set_lane(3, addr_at(65535, 2, 2), 5);
    beat.set_lane(4, addr_at(100, 2, 2), 5);
    send(beat);
    wait_idle();
    // the same beats again on an idle unit, now that their lines are buffered
    beat = new_beat(OP_ADD, 2);
    beat.set_lane(1, addr_at(71, 1, 1), 5);
    beat.set_lane(3, addr_at(100, 1, 1), 5);
    beat.set_lane(9, addr_at(0, 1, 2), 5);
    send(beat, RULE_IDLE);
    wait_idle();
    beat = new_beat(OP_SMAX, 1);
    beat.set_lane(0, addr_at(60535, 2, 2), 5);
    beat.set_lane(5, addr_at(60536, 2, 2), 5);
    beat.set_lane(15, addr_at(0, 2, 9), 5);
    send(beat, RULE_IDLE);
    wait_idle();
    beat = new_beat(OP_ADD, 0);
    beat.set_lane(0, addr_in(line_a, 1) | 32'h1, 1);
    beat.set_lane(4, addr_at(2048, 0, 0), 1);
    beat.set_lane(6, addr_at(700, 2, 5), 1);
    beat.set_lane(7, addr_in(line_a, 20), 1);
    beat.set_lane(8, addr_in(line_a, 4), 1);
    send(beat, RULE_IDLE);
    wait_idle();
  end
  flush();
endtask

// GROUPS AND PASSES
task automatic directed_groups();
  line_addr_t lines[$];
  int tiles[6] = '{512, 128, 256, 384, 640, 1};
  for (int index = 0; index < 16; index++) lines.push_back(line_at(0, 2 * index));
  foreach (tiles[index]) for (int line = 0; line < 4; line++) lines.push_back(line_at(tiles[index], line));
  touch(lines);

  // req_valid held through beats with a two-row bank conflict
  offer_percent = 100;
  begin
    int stalls_before = stall_cycles;
    for (int round = 0; round < 48; round++) begin
      iau_beat beat = new_beat(random_atomic());
      for (int lane = 0; lane < LANES; lane++) begin
        beat.set_lane(lane, addr_at(lane % 2 ? 512 : 0, rng.below(2), rng.below(32)), rng.next(), 32'(rng.below(4)));
      end
      send(beat);
      if (round % 4 == 3) send(line_beat(random_atomic(), lines[rng.below(lines.size())], 0));
    end
    wait_idle();
    $display("groups: %0d cycles with req_valid held against req_ready 0", stall_cycles - stalls_before);
    if (stall_cycles == stalls_before) fail("the two-row beats never held req_ready low, so the held case was not reached");
  end

  begin
    iau_beat beat;
    // eight lines of one row: two groups, eight passes
    beat = new_beat(OP_ADD);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_at(0, 2 * (lane / 2), lane), rng.next());
    send(beat, RULE_IDLE);
    wait_idle();
    // sixteen lines: four groups, sixteen passes
    beat = new_beat(OP_XOR);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_at(0, 2 * lane, 31 - lane), rng.next());
    send(beat, RULE_IDLE);
    wait_idle();
    // two rows of bank 0
    beat = new_beat(OP_UMIN);
    beat.set_lane(0, addr_at(0, 0, 3), rng.next());
    beat.set_lane(1, addr_at(512, 0, 3), rng.next());
    send(beat, RULE_IDLE);
    wait_idle();
    // the row of the lowest lane is taken first
    beat = new_beat(OP_OR);
    beat.set_lane(0, addr_at(512, 1, 0), rng.next());
    beat.set_lane(1, addr_at(0, 2, 0), rng.next());
    beat.set_lane(2, addr_at(512, 2, 0), rng.next());
    beat.set_lane(3, addr_at(0, 4, 1), rng.next());
    send(beat, RULE_IDLE);
    wait_idle();
    // three lines of one row
    beat = new_beat(OP_XCHG);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_at(0, 2 * (lane % 3), lane), rng.next());
    send(beat, RULE_IDLE);
    wait_idle();
    // four banks in one group
    beat = new_beat(OP_AND);
    beat.set_lane(0, addr_at(0, 0, 4), rng.next());
    beat.set_lane(5, addr_at(128, 0, 4), rng.next());
    beat.set_lane(9, addr_at(256, 0, 4), rng.next());
    beat.set_lane(15, addr_at(384, 0, 4), rng.next());
    send(beat, RULE_IDLE);
    wait_idle();
    // four banks and a second row
    beat = new_beat(OP_ADD);
    beat.set_lane(0, addr_at(0, 0, 5), 1);
    beat.set_lane(1, addr_at(128, 0, 5), 1);
    beat.set_lane(2, addr_at(256, 0, 5), 1);
    beat.set_lane(3, addr_at(384, 0, 5), 1);
    beat.set_lane(4, addr_at(512, 0, 5), 1);
    beat.set_lane(5, addr_at(640, 0, 5), 1);
    send(beat, RULE_IDLE);
    wait_idle();
    // five lines of one row
    beat = new_beat(OP_ADD);
    for (int lane = 0; lane < 10; lane++) beat.set_lane(lane, addr_at(0, 2 * (lane % 5), lane), 1);
    send(beat, RULE_IDLE);
    wait_idle();
    // non-resident lanes are candidates too
    beat = new_beat(OP_ADD);
    beat.set_lane(0, addr_at(0, 0, 6), 1);
    beat.set_lane(1, addr_at(600, 0, 6), 1);
    beat.set_lane(2, addr_at(0, 2, 6), 1);
    send(beat, RULE_IDLE);
    wait_idle();
    beat = new_beat(OP_ADD);
    beat.set_lane(0, addr_at(600, 0, 6), 1);
    beat.set_lane(1, addr_at(700, 0, 6), 1);
    beat.set_lane(2, addr_at(1030, 0, 6), 1);
    send(beat, RULE_IDLE);
    wait_idle();
    // tiles of one row that are not one line
    beat = new_beat(OP_ADD);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_at(lane % 2, lane % 4, lane), 1);
    send(beat, RULE_IDLE);
    wait_idle();
    // random beats over the buffered lines
    for (int round = 0; round < 40; round++) begin
      int count = 1 + rng.below(8);
      line_addr_t chosen[$];
      for (int index = 0; index < count; index++) chosen.push_back(lines[rng.below(lines.size())]);
      beat = new_beat(random_atomic());
      for (int lane = 0; lane < LANES; lane++) begin
        if (rng.chance(80)) beat.set_lane(lane, addr_in(chosen[rng.below(count)], rng.below(round % 2 ? 4 : 32)), rng.next(), 32'(rng.below(4)));
      end
      send(beat, RULE_IDLE);
      wait_idle();
    end
  end

  // lane 2 on row 1 and one higher lane on row 2 of bank 0
  // Row 3 (word 12) is unmapped, so a lookup of the two rows ORed together turns lane 2 NONRESIDENT.
  // The MAP empties the line buffer, so this comes after the exact-latency beats.
  map_word(12, '0);
  for (int lane = 3; lane < LANES; lane++) begin
    iau_beat beat = new_beat(OP_ADD);
    beat.set_lane(2, addr_at(512, 3, lane), 1);
    beat.set_lane(lane, addr_at(1024, 3, lane), 1);
    send(beat);
  end
  wait_idle();
  map_word(12, '1);

  flush();
endtask

// MISSES, PARKING AND REPLAY
task automatic check_parked_bound(iau_beat beat, line_addr_t line, string what);
  longint bound;
  wait_answered(beat);
  if (!l2.fill_sent.exists(line)) begin
    fail($sformatf("%s: the line %07h was never filled", what, line));
    return;
  end
  bound = l2.fill_sent[line] + 1 + FILL_MOVE_ALLOWANCE + REPLAY_BOUND + ISSUE_TO_ANSWER + beat.passes - 1;
  $display("%s: fill sampled at %0d, parked beat answered at %0d (bound %0d)", what, l2.fill_sent[line] + 1, beat.answer_cycle, bound);
  if (beat.answer_cycle > bound) fail($sformatf("%s: parked %s answered at %0d, after the bound %0d", what, beat.describe(), beat.answer_cycle, bound));
endtask

localparam int STRAY_SLOTS[3] = '{0, 21, 63};

task automatic test_miss();
  line_addr_t hot[$];
  standard_setup();

  // the first miss after reset
  begin
    iau_beat beat = line_beat(OP_ADD, line_at(2, 5), 0);
    send(beat);
    wait_answered(beat);
  end
  wait_idle();

  // thirty-two ADDs on a missing line, then FLUSH
  for (int variant = 0; variant < 4; variant++) begin
    line_addr_t line = stim.fresh_line();
    iau_beat beat;
    for (int index = 0; index < (variant == 3 ? 4 : 2); index++) begin
      beat = new_beat(OP_ADD);
      for (int lane = 0; lane < LANES; lane++) begin
        int dword = variant == 0 ? 16 * index + lane : variant == 1 ? lane : variant == 2 ? (lane * 5 + index) % 32 : rng.below(8);
        beat.set_lane(lane, addr_in(line, dword), rng.next());
      end
      send(beat);
    end
    wait_idle();
    flush();
  end

  // a hit on a line that a parked beat also uses, on other dwords and on its held dwords
  begin
    line_addr_t line = line_at(3, 40);
    line_addr_t missing = line_at(3, 41);
    iau_beat parked = new_beat(OP_ADD);
    iau_beat hit = new_beat(OP_XCHG);
    iau_beat held = new_beat(OP_ADD);
    iau_beat hit2 = new_beat(OP_UMAX);
    touch('{line});
    l2.latency_override[missing] = 150;
    for (int lane = 0; lane < 8; lane++) parked.set_lane(lane, addr_in(line, lane), rng.next());
    for (int lane = 8; lane < 16; lane++) parked.set_lane(lane, addr_in(missing, lane - 8), rng.next());
    for (int lane = 0; lane < LANES; lane++) hit.set_lane(lane, addr_in(line, 8 + lane), rng.next());
    for (int lane = 0; lane < 4; lane++) held.set_lane(lane, addr_in(line, lane), rng.next());
    for (int lane = 0; lane < 8; lane++) hit2.set_lane(lane, addr_in(line, 24 + lane), rng.next());
    send(parked);
    send(hit, RULE_EXACT);
    send(held);
    send(hit2, RULE_EXACT);
    wait_idle();
    if (held.answer_cycle <= parked.answer_cycle) fail("a beat on held dwords answered before the parked beat it waits on");
  end

  // fills out of order
  begin
    line_addr_t slow = stim.fresh_line();
    line_addr_t fast = stim.fresh_line();
    l2.latency_override[slow] = 90;
    l2.latency_override[fast] = 6;
    send(line_beat(OP_ADD, slow, 0));
    send(line_beat(OP_ADD, fast, 0));
    for (int index = 0; index < 6; index++) send(line_beat(random_atomic(), stim.fresh_line(), index));
    wait_idle();
    if (!(l2.fill_sent[fast] < l2.fill_sent[slow])) fail("the two fills were not both requested before the slow one returned, so they could not leave out of order");
  end

  // a fill under sustained hits, and hits beside a parked beat that is ready
  for (int index = 0; index < 8; index++) hot.push_back(line_at(4, 8 * index));
  touch(hot);
  for (int variant = 0; variant < 2; variant++) begin
    line_addr_t missing = stim.fresh_line();
    iau_beat parked = new_beat(OP_ADD);
    l2.latency_override[missing] = 30;
    for (int lane = 0; lane < (variant ? 8 : 16); lane++) parked.set_lane(lane, addr_in(missing, lane), rng.next());
    send(parked);
    for (int round = 0; round < 160; round++) begin
      line_addr_t line = (variant == 1 && round % 2) ? missing : hot[round % 8];
      send(line_beat(random_atomic(), line, line == missing ? 8 + rng.below(16) : 0));
    end
    wait_idle();
    check_parked_bound(parked, missing, variant ? "hits beside a ready parked beat" : "fill under sustained hits");
  end

  // every slot valid: a hit followed by misses, and a beat that hits one line and misses another
  flush();
  begin
    line_addr_t lines[$];
    for (int index = 0; index < 64; index++) lines.push_back(line_at(20 + index / 8, 64 * (index % 8) + index / 8));
    touch(lines);
    for (int round = 0; round < 16; round++) begin
      line_addr_t line = lines[rng.below(lines.size())];
      send(line_beat(random_atomic(), line, rng.below(32)));
      for (int index = 0; index < 3; index++) begin
        line_addr_t missing = stim.fresh_line();
        send(line_beat(OP_ADD, missing, 0));
        lines.push_back(missing);
      end
    end
    wait_idle();
    for (int round = 0; round < 8; round++) begin
      iau_beat beat = new_beat(OP_ADD);
      line_addr_t line = lines[lines.size() - 1 - rng.below(32)];
      line_addr_t missing = stim.fresh_line();
      for (int lane = 0; lane < 8; lane++) beat.set_lane(lane, addr_in(line, 3 * lane), rng.next());
      for (int lane = 8; lane < 16; lane++) beat.set_lane(lane, addr_in(missing, lane), rng.next());
      send(beat);
      lines.push_back(missing);
    end
    wait_idle();

    // stray fills for slots without a fill request are dropped and their credits returned
    foreach (STRAY_SLOTS[index]) begin
      int credits_before = l2.fill_credits_seen;
      l2.send_stray_fill(STRAY_SLOTS[index]);
      wait_cycles(40);
      if (l2.fill_credits_seen != credits_before + 1) fail($sformatf("no fill credit for the stray fill to slot %0d", STRAY_SLOTS[index]));
    end
    for (int index = lines.size() - 64; index < lines.size(); index++) send(line_beat(OP_OR, lines[index], 0));
    wait_idle();
  end
  flush();
  audit_credits("miss");
  victim_order();
endtask

// VICTIM ORDER
// Parked beats pin every slot below a chosen one in a full buffer, and two misses are then
// accepted in consecutive cycles. The second is decided while the first one's victim still
// looks free in the slot state, and must take the next free slot above it.
localparam int PIN_FILL_CYCLES = 300;

function automatic void expect_victim(line_addr_t line, int slot, int pinned, string what);
  int taken = -1;
  if (l2.slot_line[slot] == line) return;
  for (int other = 0; other < BUFFER_LINES; other++) begin
    if (l2.slot_line[other] == line) taken = other;
  end
  fail($sformatf("victim with %0d low slots pinned: %s (line %07h) took slot %0d, expected slot %0d", pinned, what, line, taken, slot));
endfunction

task automatic victim_round(int pinned);
  line_addr_t occupant[BUFFER_LINES];
  line_addr_t pins[$];
  int pin_slots[$];
  line_addr_t first_line = stim.fresh_line();
  line_addr_t second_line = stim.fresh_line();
  iau_beat first = new_beat(OP_XOR);
  iau_beat second = new_beat(OP_ADD);
  iau_beat beat;
  int held_base = pinned > WORKING_LINES ? 0 : BUFFER_LINES - WORKING_LINES;

  for (int slot = 0; slot < BUFFER_LINES; slot++) occupant[slot] = l2.slot_line[slot];

  // Working lines count as busy, so load them with slots that no victim here may take.
  beat = new_beat(OP_ADD);
  for (int lane = 0; lane < WORKING_LINES; lane++) beat.set_lane(lane, addr_in(occupant[held_base + lane], rng.below(LINE_DWORDS)), rng.next());
  send(beat);
  wait_idle();

  // one parked beat per sixteen pinned slots, hitting all but the top one, which its own miss takes
  for (int base = 0; base < pinned; base += LANES) begin
    int top = (base + LANES < pinned ? base + LANES : pinned) - 1;
    line_addr_t missing = stim.fresh_line();
    beat = new_beat(OP_ADD);
    for (int slot = base; slot < top; slot++) beat.set_lane(slot - base, addr_in(occupant[slot], rng.below(LINE_DWORDS)), rng.next());
    beat.set_lane(LANES - 1, addr_in(missing, rng.below(LINE_DWORDS)), rng.next());
    l2.latency_override[missing] = PIN_FILL_CYCLES;
    send(beat);
    pins.push_back(missing);
    pin_slots.push_back(top);
  end
  wait_cycles(100);

  // two misses of one pass each, accepted back to back
  for (int lane = 0; lane < 8; lane++) begin
    first.set_lane(lane, addr_in(first_line, 4 * lane), rng.next());
    second.set_lane(lane, addr_in(second_line, 4 * lane + 1), rng.next());
  end
  send(first);
  send(second);
  wait_idle();
  if (second.accept_cycle != first.accept_cycle + 1) begin
    fail($sformatf("bench: the two misses were accepted at %0d and %0d, not in consecutive cycles", first.accept_cycle, second.accept_cycle));
  end
  foreach (pins[index]) expect_victim(pins[index], pin_slots[index], pinned, "a parked beat's miss");
  expect_victim(first_line, pinned, pinned, "the first of two misses");
  expect_victim(second_line, pinned + 1, pinned, "the second of two misses");
endtask

task automatic victim_order();
  line_addr_t lines[$];
  flush();
  for (int index = 0; index < BUFFER_LINES; index++) lines.push_back(stim.fresh_line());
  touch(lines);
  foreach (lines[index]) begin
    bit found = 0;
    for (int slot = 0; slot < BUFFER_LINES; slot++) found |= l2.slot_line[slot] == lines[index];
    if (!found) fail($sformatf("bench: line %07h has no slot after filling the buffer", lines[index]));
  end
  for (int pinned = 0; pinned < BUFFER_LINES - 1; pinned++) victim_round(pinned);
  flush();
  $display("victim: %0d rounds of two misses in a full buffer", BUFFER_LINES - 1);
endtask

// FLUSH AND MAP
task automatic test_flush();
  line_addr_t hot[$];
  standard_setup();
  for (int index = 0; index < 8; index++) hot.push_back(line_at(4, 8 * index));
  touch(hot);
  flush();

  // the first miss after FLUSH
  begin
    iau_beat beat = line_beat(OP_XOR, stim.fresh_line(), 3);
    send(beat);
    wait_answered(beat);
  end
  wait_idle();


  // FLUSH behind parked beats whose fills are still out
  begin
    iau_beat drain = stim.flush_beat();
    iau_beat parked[$];
    for (int index = 0; index < 4; index++) begin
      line_addr_t line = stim.fresh_line();
      l2.latency_override[line] = 40 + 20 * index;
      parked.push_back(line_beat(OP_ADD, line, 0));
      send(parked[index]);
    end
    send(drain);
    send(line_beat(OP_XOR, hot[1], 0));
    wait_idle();
    foreach (parked[index]) begin
      if (!(parked[index].answer_cycle < drain.answer_cycle)) fail("a parked beat ahead of FLUSH answered after it");
    end
  end

  // FLUSH of a full buffer of dirty lines
  begin
    line_addr_t lines[$];
    for (int index = 0; index < 64; index++) lines.push_back(line_at(30 + index / 16, 31 * index % 512));
    touch(lines);
    l2.service_percent = 40;
    flush();
    l2.service_percent = 100;
  end

  // beats on either side of a MAP see the old and the new word
  begin
    line_addr_t line = line_at(8, 7);
    touch('{line});
    send(line_beat(OP_ADD, line, 0));
    map_tiles(8, 8, 0);
    send(line_beat(OP_ADD, line, 0));
    map_tiles(8, 8, 1);
    send(line_beat(OP_ADD, line, 0));
    wait_idle();
  end

  // beats on either side of FLUSH and MAP
  begin
    iau_beat ahead = line_beat(OP_ADD, stim.fresh_line(), 0);
    iau_beat drain = stim.flush_beat();
    iau_beat after = line_beat(OP_ADD, hot[0], 0);
    iau_beat after2 = line_beat(OP_ADD, stim.fresh_line(), 0);
    send(ahead);
    send(drain);
    send(after);
    send(after2);
    wait_idle();
    if (!(ahead.answer_cycle < drain.answer_cycle)) fail("a beat ahead of FLUSH answered after it");
    if (!(after.answer_cycle > drain.answer_cycle && after2.answer_cycle > drain.answer_cycle)) fail("a beat behind FLUSH answered before it");
  end

  // unmap a tile with a dirty line, rewrite its memory, map it again
  begin
    line_addr_t line = line_at(9, 100);
    line_addr_t other = line_at(9, 101);
    line_data_t fresh;
    iau_beat beat;
    touch('{line, other});
    map_tiles(9, 9, 0);
    beat = line_beat(OP_ADD, line, 0);
    send(beat);
    wait_idle();
    if (beat.status[0] != ST_NONRESIDENT) fail("bench: the unmapped tile is still resident in the model");
    for (int dword = 0; dword < LINE_DWORDS; dword++) fresh[32*dword +: 32] = rng.next();
    memory.write_line(line, fresh);
    model.set_line(line, fresh);
    fresh = ~fresh;
    memory.write_line(other, fresh);
    model.set_line(other, fresh);
    map_tiles(9, 9, 1);
    send(line_beat(OP_ADD, line, 0));
    send(line_beat(OP_XCHG, other, 0));
    send(line_beat(OP_ADD, line, 16));
    wait_idle();
  end
  flush();
  audit_credits("flush");
endtask

// HOLDS
// A dword whose parked atomic has replayed holds nothing, so a beat on it is a hit while
// another parked beat on the same line still waits for its fill.
task automatic test_hold();
  standard_setup();
  for (int round = 0; round < 3; round++) begin
    line_addr_t line = line_at(3, 60 + round);
    line_addr_t soon = stim.fresh_line();
    line_addr_t late = stim.fresh_line();
    iau_beat first = new_beat(OP_ADD);
    iau_beat second = new_beat(OP_ADD);
    iau_beat again = new_beat(OP_XOR);
    iau_beat other = new_beat(OP_OR);
    touch('{line});
    l2.latency_override[soon] = 30;
    l2.latency_override[late] = 300;
    first.set_lane(0, addr_in(line, 0), 1);
    first.set_lane(1, addr_in(soon, 0), 1);
    second.set_lane(0, addr_in(late, 0), 1);
    second.set_lane(1, addr_in(line, 5), 1);
    send(first);
    send(second);
    wait_answered(first);
    wait_cycles(8);
    for (int lane = 0; lane < 4; lane++) again.set_lane(lane, addr_in(line, lane), rng.next());
    for (int lane = 0; lane < 4; lane++) other.set_lane(lane, addr_in(line, 10 + lane), rng.next());
    send(other, RULE_EXACT);
    wait_answered(other);
    send(again, RULE_EXACT);
    wait_idle();
    if (!(again.answer_cycle < second.answer_cycle)) fail("a beat on a dword whose parked atomic had replayed waited for another fill");
  end
  flush();
  audit_credits("hold");
endtask

// CREDITS
task automatic test_credits();
  line_addr_t hot[$];
  standard_setup();
  for (int index = 0; index < 8; index++) hot.push_back(line_at(11, 3 * index));
  touch(hot);

  // response credits at zero
  begin
    int answered_before = sb.answered;
    hold_rsp_credits = 1;
    wait_cycles(4);
    for (int round = 0; round < 24; round++) send(line_beat(random_atomic(), hot[round % 8], 0));
    wait_cycles(300);
    if (sb.answered - answered_before != RSP_CREDITS) fail($sformatf("%0d responses with response credits held, expected %0d", sb.answered - answered_before, RSP_CREDITS));
    credit_percent = 15;
    hold_rsp_credits = 0;
    wait_idle();
    credit_percent = 100;
  end

  // L2 request credits at zero
  flush();
  begin
    int requests_before = l2.fill_requests;
    l2.hold_credits = 1;
    for (int round = 0; round < 12; round++) send(line_beat(OP_ADD, stim.fresh_line(), 0));
    wait_cycles(300);
    if (l2.fill_requests - requests_before != L2_REQ_CREDITS) begin
      fail($sformatf("%0d fill requests for 12 missing lines with request credits held, expected all %0d credits spent",
                     l2.fill_requests - requests_before, L2_REQ_CREDITS));
    end
    l2.hold_credits = 0;
    wait_idle();
  end

  // both at zero, with dirty victims, held fills and hits
  stim.pool_from('{12, 13, 129, 513, 700}, 20);
  hold_rsp_credits = 1;
  l2.hold_credits = 1;
  l2.hold_fills = 1;
  fork
    random_traffic(80);
    begin
      wait_cycles(400);
      l2.hold_fills = 0;
      wait_cycles(100);
      l2.hold_credits = 0;
      wait_cycles(100);
      hold_rsp_credits = 0;
    end
  join
  wait_idle();

  // slow and random credits everywhere
  credit_percent = 25;
  l2.service_percent = 30;
  l2.credit_delay_max = 12;
  l2.latency_min = 2;
  l2.latency_max = 90;
  stim.pool_from('{12, 14, 130, 514, 600, 1030, 385}, 16);
  random_traffic(300);
  wait_idle();
  credit_percent = 100;
  l2.service_percent = 100;
  flush();
  check_pool_counters();
  audit_credits("credits");
endtask

// REGISTER RING
localparam bit [8:0] ERROR_ADDRESSES[8] = '{9'h003, 9'h01F, 9'h07F, 9'h082, 9'h0FF, 9'h100, 9'h17F, 9'h1FE};

task automatic test_ring();
  bit judged;
  wait_run();

  ring_check(REG_NODE_ID);
  ring_write(REG_NODE_ID, 16'h1234);

  // resource table
  for (int entry = 0; entry < ENTRIES; entry++) begin
    bit full = entry == 0 || entry == 31 || rng.chance(30);
    if (full) begin
      ring_write(9'(4 * entry), 16'(rng.next()));
      ring_write(9'(4 * entry + 1), 16'(rng.next()));
    end
    ring_write(9'(4 * entry + 2), 16'(rng.next()));
    if (full) begin
      ring_check(9'(4 * entry));
      ring_check(9'(4 * entry + 1));
    end
    ring_check(9'(4 * entry + 2));
  end

  // addresses that answer with the error flag
  foreach (ERROR_ADDRESSES[index]) begin
    ring_access(0, ERROR_ADDRESSES[index], 0, judged);
    ring_access(1, ERROR_ADDRESSES[index], 16'(rng.next()), judged);
  end

  // frames for other nodes, and responses, pass unchanged
  for (int round = 0; round < 16; round++) begin
    bit [1:0] kind = 2'(1 + rng.below(3));
    bit [3:0] node = 4'(rng.next());
    if (kind != KIND_RESPONSE && node == ring_node_id) node = node + 1;
    ring_run(ring_job(RING_PASS, {kind, node, 1'(rng.next()), 9'(rng.next())}, 16'(rng.next())));
  end
  ring_run(ring_job(RING_PASS, {KIND_RESPONSE, ring_node_id, 1'b0, REG_NODE_ID}, 16'hA706));

  // unused frames and lone beats are dropped
  ring_run(ring_job(RING_FRAME, {2'd0, ring_node_id, 1'b0, REG_NODE_ID}, 16'h0));
  ring_run(ring_job(RING_FRAME, {2'd0, 4'd3, 1'b0, 9'h010}, 16'h5555));
  ring_run(ring_job(RING_WAIT, 0, 0, 10));
  ring_run(ring_job(RING_BEAT, {KIND_READ, ring_node_id, 1'b0, REG_NODE_ID}));
  ring_run(ring_job(RING_WAIT, 0, 0, 30));
  ring_run(ring_job(RING_BEAT, {KIND_WRITE, ring_node_id, 1'b0, 9'h000}));
  ring_run(ring_job(RING_WAIT, 0, 0, 30));
  ring_check(REG_NODE_ID);
  ring_check(9'h000);

  // counter index and data, with the index stepping and wrapping
  ring_write(REG_CNT_INDEX, 16'hFFFF);
  ring_check(REG_CNT_INDEX);
  ring_check(REG_CNT_DATA);
  ring_check(REG_CNT_INDEX);
  ring_write(REG_CNT_INDEX, 16'd5);
  ring_write(REG_CNT_DATA, 16'h1AB);
  ring_check(REG_CNT_INDEX);
  ring_write(REG_CNT_INDEX, 16'd5);
  ring_check(REG_CNT_DATA);
  ring_check(REG_CNT_DATA);

  // counters fed by non-resident lanes
  standard_setup();
  begin
    iau_beat beat = new_beat(OP_ADD);
    beat.set_lane(0, addr_at(600, 1, 1), 1);
    beat.set_lane(3, addr_at(601, 1, 1), 1);
    beat.set_lane(4, addr_at(607, 9, 1), 1);
    beat.set_lane(6, addr_at(700, 1, 1), 1);
    beat.set_lane(7, addr_at(5, 1, 1), 1);
    send(beat);
    for (int round = 0; round < 5; round++) send(line_beat(OP_ADD, line_at(700, round), 0));
  end
  wait_idle(COUNTER_SETTLE);
  check_counter(600 / 8);
  check_counter(700 / 8);
  ring_check(REG_CNT_INDEX);
  ring_write(REG_CNT_INDEX, 16'(600 / 8 - 1));
  for (int index = 0; index < 4; index++) ring_check(REG_CNT_DATA);

  // two whole counter words, one untouched since the sweep and one holding the group of tile 700
  ring_write(REG_CNT_INDEX, 16'd16);
  for (int index = 0; index < 16; index++) ring_check(REG_CNT_DATA);
  ring_write(REG_CNT_INDEX, 16'd80);
  for (int index = 0; index < 16; index++) ring_check(REG_CNT_DATA);

  // saturation at 255, then writes through the ring
  for (int round = 0; round < 20; round++) send(line_beat(OP_ADD, line_at(1030, round), 0));
  wait_idle(COUNTER_SETTLE);
  check_counter(1030 / 8);
  ring_write(REG_CNT_INDEX, 16'(1030 / 8));
  ring_write(REG_CNT_DATA, 16'd250);
  for (int round = 0; round < 3; round++) begin
    iau_beat beat = new_beat(OP_ADD);
    for (int lane = 0; lane < 4; lane++) beat.set_lane(lane, addr_at(1030, lane, lane), 1);
    send(beat);
  end
  wait_idle(COUNTER_SETTLE);
  check_counter(1030 / 8);
  ring_write(REG_CNT_INDEX, 16'(1030 / 8));
  ring_write(REG_CNT_DATA, 16'd0);
  begin
    iau_beat beat = new_beat(OP_ADD);
    for (int lane = 0; lane < 3; lane++) beat.set_lane(lane, addr_at(1030, 20 + lane, lane), 1);
    send(beat);
  end
  wait_idle(COUNTER_SETTLE);
  check_counter(1030 / 8);

  // map updates turn lanes resident and back
  for (int round = 0; round < 3; round++) begin
    map_tiles(600, 603, round % 2 == 0);
    for (int tile = 600; tile < 606; tile++) send(line_beat(OP_ADD, line_at(tile, round), 0));
    map_tiles(602, 602, 1);
    send(line_beat(OP_ADD, line_at(602, round), 0));
  end
  wait_idle(COUNTER_SETTLE);
  check_counter(600 / 8);

  // the table in use by beats after ring writes
  set_entry(6, 1000, 30, 1);
  begin
    iau_beat beat = new_beat(OP_ADD, 6);
    for (int lane = 0; lane < LANES; lane++) beat.set_lane(lane, addr_at(lane * 2, lane, lane), 1);
    send(beat);
  end
  wait_idle();
  set_entry(6, 1000, 30, 0);
  begin
    iau_beat beat = new_beat(OP_ADD, 6);
    beat.set_lane(0, addr_at(1, 1, 1), 1);
    send(beat);
  end
  wait_idle();

  // ring reads beside core traffic
  stim.pool_from('{0, 1, 130, 600, 700}, 8);
  stop_traffic = 0;
  fork
    begin
      random_traffic(300);
      wait_idle();
      stop_traffic = 1;
    end
    ring_chatter();
  join
  stop_traffic = 0;
  flush();
  check_pool_counters();
endtask

// RESETS
task automatic test_reset();
  core_reset_alone();
  ring_reset_alone();
endtask

// CORE RESET ALONE
task automatic core_reset_alone();
  bit released = 0;
  int errors_before = sb.ring_reset_answers;
  iau_beat first_after;
  standard_setup();
  stim.pool_from('{0, 1, 129, 258, 600, 700}, 12);
  l2.latency_min = 20;
  l2.latency_max = 60;
  stop_traffic = 0;

  fork
    random_traffic(100000);
    begin
      wait_cycles(600);
      stop_traffic = 1;
      rst_n = 0;
      wait_cycles(6);
      rst_n = 1;
      released = 1;
      // offered through the sweep, behind whatever was queued
      first_after = line_beat(OP_ADD, line_at(1, 1), 0);
      send(first_after);
    end
    begin
      // reads before, during and after the reset and its sweep
      while (!(released && core_state == CORE_RUN && cycle > ready_cycle + 100)) begin
        case (rng.below(3))
          0: ring_check(REG_NODE_ID);
          1: ring_check(REG_CNT_INDEX);
          default: ring_check(9'(4 * rng.below(5) + rng.below(3)));
        endcase
      end
    end
  join
  stop_traffic = 0;
  wait_answered(first_after);
  if (sb.first_accept != ready_cycle) begin
    fail($sformatf("the beat offered through the reset was accepted at %0d, not at the first ready edge %0d", sb.first_accept, ready_cycle));
  end
  $display("core reset: req_ready rose %0d cycles after rst_n, %0d ring accesses answered with the error flag inside the reset",
           ready_cycle - rise_cycle, sb.ring_reset_answers - errors_before);
  if (sb.ring_reset_answers == errors_before) fail("bench: no ring access fell inside the core reset");
  wait_idle();

  // Core resets that begin while a ring write waits for the core. The write must not land
  // after the reset has cleared its register.
  for (int round = 0; round < 6; round++) begin
    fork
      ring_write(round % 2 ? REG_CNT_INDEX : 9'(4 * 6), 16'(1 + rng.below(1000)));
      begin
        wait (ring_in_valid === 1'b1);
        repeat (1 + round / 2) @(posedge ring_clk);
        #(2.0 * (round % 2));
        @(negedge clk);
        rst_n = 0;
        wait_cycles(6);
        rst_n = 1;
      end
    join
    wait_run();
    ring_check(REG_CNT_INDEX);
    ring_check(9'(4 * 6));
  end

  // the unit starts again from nothing
  check_counter(600 / 8);
  ring_check(9'h000);
  standard_setup();
  begin
    iau_beat beat = line_beat(OP_ADD, line_at(2, 77), 0);
    send(beat);
    wait_answered(beat);
  end
  random_traffic(300);
  wait_idle();
  flush();
  check_pool_counters();
endtask

// RING RESET ALONE
task automatic ring_reset_alone();
  standard_setup();
  stim.pool_from('{600, 608, 616, 624, 0, 2, 131}, 6);
  stop_traffic = 0;
  fork
    begin
      random_traffic(100000);
    end
    begin
      for (int round = 0; round < 8; round++) begin
        bit [15:0] value = 16'(rng.next());
        bit judged;
        iau_ring_job pending = ring_request_job(0, REG_CNT_DATA, 0);
        iau_ring_job write = ring_request_job(1, 9'(4 * 5), value);
        ring_write(REG_CNT_INDEX, 16'(NONRESIDENT_TILES[round % 4] / 8));
        // a counter read under way, a ring reset of two cycles, and a write offered as soon as the reset ends
        pending.action = RING_SEND;
        ring_jobs.push_back(pending);
        ring_jobs.push_back(ring_job(RING_WAIT, 0, 0, round));
        ring_jobs.push_back(ring_job(RING_RESET, 0, 0, 2));
        ring_jobs.push_back(write);
        ring_wait(write);
        sb.judge_ring(1, 9'(4 * 5), value, ring_node_id, write, judged);
        ring_check(9'(4 * 5));
        // the lost read may or may not have stepped the index, so set it again
        ring_write(REG_CNT_INDEX, 16'd0);
        ring_check(REG_NODE_ID);
        ring_run(ring_job(RING_PASS, {KIND_WRITE, 4'(ring_node_id + 1), 1'b0, 9'h005}, value));
        ring_run(ring_job(RING_WAIT, 0, 0, rng.below(20)));
      end
      // ring resets that fall while the core is taking a counter read, at offsets across the frame,
      // with traffic on non-resident tiles so that the read waits for the counter memory
      stim.pool_from('{600, 608, 616, 624, 700, 1030}, 4);
      for (int round = 0; round < 24; round++) begin
        bit [15:0] value = 16'(rng.next());
        bit [15:0] index = 16'(rng.below(16384));
        bit judged;
        iau_ring_job pending = ring_request_job(0, REG_CNT_DATA, 0);
        iau_ring_job write = ring_request_job(1, 9'(4 * 5 + 1), value);
        ring_write(REG_CNT_INDEX, 16'(NONRESIDENT_TILES[round % 4] / 8));
        pending.action = RING_SEND;
        fork
          ring_run(pending);
          begin
            wait (ring_in_valid === 1'b1);
            repeat (1 + round % 3) @(posedge ring_clk);
            #(0.7 * (round / 3));
            ring_rst_n = 0;
          end
        join
        ring_jobs.push_back(ring_job(RING_RESET, 0, 0, 2));
        ring_jobs.push_back(write);
        ring_wait(write);
        sb.judge_ring(1, 9'(4 * 5 + 1), value, ring_node_id, write, judged);
        ring_check(9'(4 * 5 + 1));
        ring_write(REG_CNT_INDEX, index);
        ring_check(REG_CNT_INDEX);
      end
      ring_write(REG_CNT_INDEX, 16'd0);

      // a long reset with a frame in passage
      ring_jobs.push_back(ring_job(RING_FRAME, {KIND_READ, 4'(ring_node_id + 3), 1'b0, 9'h001}, 16'h0));
      ring_run(ring_job(RING_RESET, 0, 0, 10));
      stop_traffic = 1;
    end
  join
  stop_traffic = 0;
  wait_idle(COUNTER_SETTLE);

  // the table and counters kept their contents
  for (int entry = 0; entry < 6; entry++) begin
    ring_check(9'(4 * entry));
    ring_check(9'(4 * entry + 1));
    ring_check(9'(4 * entry + 2));
  end
  check_pool_counters();
  random_traffic(100);
  wait_idle();
  flush();
endtask

// RANDOM ALL-HIT TRAFFIC
task automatic test_hits();
  standard_setup();
  stim.pool_from('{0, 1, 128, 256, 384, 512, 640, 2, 129, 257, 385, 513}, 4);
  touch(stim.pool);
  for (int passes = 0; passes <= LANES; passes++) begin
    sb.worst_by_passes[passes] = 0;
    sb.count_by_passes[passes] = 0;
  end
  stim.fault_percent = 0;
  stim.reserved_percent = 0;
  bubble_percent = 0;
  for (int round = 0; round < 8; round++) begin
    stim.most_lines = 1 + round % 6;
    stim.distinct_dwords = round < 2;
    stim.dword_span = round % 2 ? 32 : 6;
    random_traffic(80);
  end
  stim.distinct_dwords = 0;
  wait_idle();
  for (int passes = 1; passes <= LANES; passes++) begin
    if (sb.count_by_passes[passes] > 0) begin
      $display("hits: %0d passes, %0d beats, worst latency %0d", passes, sb.count_by_passes[passes], sb.worst_by_passes[passes]);
    end
  end
  flush();
  directed_groups();
  $display("hits: %0d directed beats at the exact edge, %0d on more than %0d lines held to the bound", sb.exact_checked, sb.floor_checked, WORKING_LINES);
  if (sb.exact_checked == 0 || sb.floor_checked == 0) fail("hits: the directed beats did not reach both latency rules");
endtask

// RANDOM
task automatic test_random();
  standard_setup();
  credit_percent = 60;
  l2.service_percent = 70;
  l2.latency_min = 3;
  l2.latency_max = 80;
  l2.credit_delay_max = 6;
  drain_percent = seed % 2 ? 1 : 2;
  stim.most_lines = seed % 2 ? 4 : 8;
  if (seed % 2) stim.pool_from('{0, 1, 2, 129, 258, 387, 512, 600, 700, 1030, 1500, 2000}, 8);
  else stim.pool_from('{3, 4, 130, 259, 388, 513, 641, 608, 616, 1031, 1700, 2047}, 10);
  stop_traffic = 0;
  fork
    begin
      for (int round = 0; round < 8; round++) begin
        random_traffic(250);
        if (round == 3) begin
          hold_rsp_credits = 1;
          wait_cycles(150);
          hold_rsp_credits = 0;
        end
        if (round == 5) begin
          l2.hold_credits = 1;
          wait_cycles(150);
          l2.hold_credits = 0;
        end
      end
      wait_idle();
      stop_traffic = 1;
    end
    ring_chatter();
  join
  stop_traffic = 0;
  drain_percent = 0;
  flush();
  check_pool_counters();
  audit_credits("random");
endtask
