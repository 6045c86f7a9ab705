// Request intake: beat entries, tile mapping, grouping of lanes and the RL stage register.
module iau_intake
  import iau_pkg::*;
#(
  parameter int ALU_LANES = ALU_LANES_DEFAULT
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REQUEST CHANNEL
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [3:0]            req_op,
  input  logic [4:0]            req_rid,
  input  logic [7:0]            req_tag,
  input  logic [15:0]           req_mask,
  input  logic [511:0]          req_addr,
  input  logic [511:0]          req_operand,
  input  logic [511:0]          req_compare,

  // RESOURCE TABLE READ
  output logic [4:0]            table_entry,
  input  logic [16:0]           table_base,
  input  logic [16:0]           table_count,
  input  logic                  table_valid,

  // RESIDENCY
  output logic                  front_active,
  output logic [3:0]            lookup_enable,
  output logic [3:0][7:0]       lookup_row,
  input  logic [3:0][127:0]     bitmap_word,
  output logic                  map_load,
  output logic [9:0]            map_word_index,
  output logic [127:0]          map_word_data,
  output logic                  map_commit,
  output logic                  count_push,
  output logic [3:0]            count_valid,
  output logic [3:0][13:0]      count_group,
  output logic [3:0][4:0]       count_amount,
  input  logic                  count_room,
  input  logic                  core_ready,

  // GROUP RECORD TO THE CORE
  output logic                  fe_valid,
  output logic                  fe_first,
  output logic                  fe_last,
  output logic [3:0]            fe_op,
  output logic [7:0]            fe_tag,
  output logic [15:0]           fe_member,
  output logic [31:0]           fe_status,
  output logic [3:0][25:0]      fe_line,
  output logic [3:0]            fe_line_valid,
  output logic [15:0][1:0]      fe_lane_line,
  output logic [15:0][4:0]      fe_lane_dword,
  output logic [511:0]          fe_operand,
  output logic [511:0]          fe_compare,
  input  logic                  cl_take,
  input  logic                  core_idle,
  input  logic                  flush_done,
  input  logic                  hold_intake
);

  // Beat lanes that share one ALU lane
  localparam int LANE_SETS = (LANES + ALU_LANES - 1) / ALU_LANES;

  // Registers named *_n_q hold the complement of their value. The library's flip-flops
  // have an inverted output only, so this puts the inversion into the logic around them
  // instead of an inverter on every bit.

  // DECLARATIONS
  logic                   control_clk;
  logic                   control_enable;
  logic [1:0]             entry_clk;
  logic [1:0]             entry_load;
  logic                   head_clk;
  logic                   head_enable;
  logic                   head_load;
  logic                   spare_clk;
  logic                   rl_clk;
  logic                   rl_enable;
  logic                   beat_clk;
  logic                   beat_enable;

  logic                   ready_q;
  logic [3:0]             pace_q;           // cycles left with req_ready low
  logic [1:0]             entry_valid_q;
  logic                   write_select_q;   // entry that takes the next beat
  logic [1:0]             in_tm_q;          // one-hot: the entry in TM

  // Fields that TM works on, for the beat in TM (head) and for the beat behind it (spare)
  typedef struct packed {
    logic [3:0]        op;
    logic [15:0]       usable;        // active lanes that pass the checks without the table
    logic [15:0][15:0] offset;        // tile in the resource
    logic [15:0]       word_carry;    // carry of base and offset into the bitmap word
    logic [15:0][8:0]  line;
    logic [16:0]       base;
    logic [16:0]       count;
    logic              table_valid;
  } tm_fields_t;

  tm_fields_t             port_fields;
  tm_fields_t             spare_q;
  tm_fields_t             head_q;
  logic                   spare_select;     // the head loads the waiting beat

  // Fields of the two beat entries that only pass to RL, each zero unless its beat is in TM
  logic [1:0][7:0]        entry_tag;
  logic [1:0][15:0]       entry_mask;
  logic [1:0][15:0][4:0]  entry_dword;
  logic [1:0]             entry_word_high;    // MAP word number bit 9
  logic [1:0][511:0]      entry_operand;
  logic [1:0][511:0]      entry_compare;

  logic [15:0]            pending_q;        // lanes not yet carried by a group
  logic                   first_q;          // next group is the beat's first
  logic                   drain_q;          // a MAP or FLUSH is in the core
  logic                   drain_map_q;
  logic                   map_wait_q;       // bitmap word being written

  logic                   rl_valid_q;
  logic                   rl_first_q;
  logic                   rl_last_q;
  logic [15:0]            rl_member_q;
  logic [15:0]            rl_candidate_q;   // member lanes that take a residency status
  logic [3:0][25:0]       rl_line_n_q;
  logic [3:0]             rl_line_valid_q;
  logic [15:0][1:0]       rl_lane_line_q;
  logic                   rl_held_q;        // residency bits kept in rl_resident_q
  logic [3:0]             rl_resident_q;
  logic [3:0]             rl_op_n_q;
  logic [7:0]             rl_tag_n_q;
  logic [15:0]            rl_mask_n_q;
  logic [15:0][4:0]       rl_dword_n_q;
  logic [511:0]           rl_operand_n_q;
  logic [511:0]           rl_compare_n_q;

  logic                   accept;
  logic                   special_in;
  logic                   reserved_in;
  logic [LANE_SETS:0]     passes_at_least;
  logic [3:0]             pace_load;
  logic [3:0]             pace_next;
  logic [1:0]             entry_valid_next;

  logic                   tm_valid;
  logic [3:0]             tm_op;
  logic [15:0][10:0]      word_sum;         // bitmap word of the tile, and the overflow
  logic [15:0][6:0]       low_sum;
  logic [15:0][9:0]       word_offset;      // bitmap words past the word of the base
  logic [15:0]            beyond_count;
  logic [15:0]            tm_candidate;
  logic [15:0][16:0]      tm_tile;
  logic [15:0][8:0]       tm_line;
  logic                   special;
  logic                   is_map;
  logic [15:0]            pending_candidate;

  logic [15:0][15:0]      same_bank;        // lower lanes only
  logic [15:0][15:0]      other_row;        // same bank, another row, lower lanes only
  logic [15:0][15:0]      same_line;        // lower lanes only
  logic [15:0][15:0]      same_row;
  logic [15:0][15:0]      same_low;         // tile bits below the bank, and line in the tile
  logic [15:0]            line_first;
  logic [15:0][15:0]      leader_of;        // one-hot: the lowest candidate of the line
  logic [15:0]            first_in_bank;
  logic [3:0][7:0]        chosen_row;
  logic [3:0]             bank_used;
  logic [15:0]            eligible;
  logic [15:0]            leader;
  logic [3:0][4:0]        quad_count;       // counts in thermometer form
  logic [3:0][4:0]        quads_below;
  logic [15:0][4:0]       leaders_below;
  logic [15:0]            chosen;
  logic [15:0][1:0]       rank;
  logic [15:0]            member_candidate;
  logic [15:0][1:0]       lane_line;
  logic [3:0][25:0]       group_line;
  logic [3:0]             group_line_valid;
  logic [15:0]            member;
  logic                   one_class_per_bank;
  logic [3:0][4:0]        line_quad_count;
  logic [4:0]             line_total;
  logic                   tm_last;
  logic                   tm_open;
  logic                   rl_free;
  logic                   tm_advance;
  logic                   beat_leave;

  logic [3:0][25:0]       rl_line;
  logic [3:0]             live_resident;
  logic [3:0]             resident;
  logic [3:0][15:0]       on_line;

  // Sum of two counts in thermometer form, bit k set for more than k, saturated at the width
  function automatic logic [4:0] add_counts(input logic [4:0] left, input logic [4:0] right);
    logic [5:0] left_at_least;
    logic [5:0] right_at_least;
    logic [4:0] total;
    left_at_least = {left, 1'b1};
    right_at_least = {right, 1'b1};
    for (int k = 1; k <= 5; k++) begin
      total[k-1] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        total[k-1] = total[k-1] | (left_at_least[i] & right_at_least[k-i]);
      end
    end
    return total;
  endfunction

  // Carry out of a seven-bit sum, built as a prefix tree
  function automatic logic low_carry(input logic [6:0] left, input logic [6:0] right);
    logic [6:0] generate_bits;
    logic [6:0] propagate_bits;
    logic       generate_low;
    logic       generate_high;
    logic       propagate_high;
    generate_bits = left & right;
    propagate_bits = left | right;
    generate_low = generate_bits[3] | (propagate_bits[3] & generate_bits[2]) | (&propagate_bits[3:2] & (generate_bits[1] | (propagate_bits[1] & generate_bits[0])));
    generate_high = generate_bits[6] | (propagate_bits[6] & (generate_bits[5] | (propagate_bits[5] & generate_bits[4])));
    propagate_high = &propagate_bits[6:4];
    return generate_high | (propagate_high & generate_low);
  endfunction

  function automatic logic [4:0] count_quad(input logic [3:0] bits);
    logic [4:0] total;
    total[0] = |bits;
    total[1] = (bits[0] & (bits[1] | bits[2] | bits[3])) | (bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3]);
    total[2] = (bits[0] & bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3] & (bits[0] | bits[1]));
    total[3] = &bits;
    total[4] = 1'b0;
    return total;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int k = 0; k < 16; k++) begin
      total = total + {4'd0, bits[k]};
    end
    return total;
  endfunction

  // CLOCK GATES
  assign control_enable = ~rst_n | req_valid | ~ready_q | (|entry_valid_q) | rl_valid_q | drain_q | map_wait_q | hold_intake;
  assign rl_enable = tm_advance;
  assign beat_enable = tm_advance & first_q;

  iau_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  for (genvar e = 0; e < 2; e++) begin : g_entry_gate
    iau_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );
  end

  iau_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  iau_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  iau_clock_gate u_rl_gate (
    .clk         (clk),
    .enable      (rl_enable),
    .test_enable (scan_en),
    .gclk        (rl_clk)
  );

  iau_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  // ACCEPT
  assign accept = req_valid & ready_q;
  assign req_ready = ready_q;
  assign entry_load[0] = accept & ~write_select_q;
  assign entry_load[1] = accept & write_select_q;

  // CHECKS WITHOUT THE TABLE
  // The table entry is registered with the beat, together with the carry of each lane's
  // sum out of its low seven bits. The tile sums, the count check and the faults that
  // depend on the entry are made in TM.
  assign table_entry = req_rid;
  assign special_in = (req_op == OP_MAP) | (req_op == OP_FLUSH);
  assign reserved_in = req_op[3:2] == 2'b11;

  always_comb begin
    port_fields.op = req_op;
    port_fields.base = table_base;
    port_fields.count = table_count;
    port_fields.table_valid = table_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      port_fields.usable[lane] = req_mask[lane] & (req_addr[32*lane +: 2] == 2'b00) & ~special_in & ~reserved_in;
      port_fields.offset[lane] = req_addr[32*lane+16 +: 16];
      port_fields.word_carry[lane] = low_carry(table_base[6:0], req_addr[32*lane+16 +: 7]);
      port_fields.line[lane] = req_addr[32*lane+7 +: 9];
    end
  end

  // HEAD AND SPARE REGISTERS
  // The head always holds the beat in TM, so TM logic starts from a register and not from
  // a select between entries. It loads from the port, or from the spare when a beat waits
  // there. The spare takes every accepted beat and is read only when that beat had to wait.
  // beat_leave comes too late in the cycle for a clock gate's enable, so the head's gate
  // opens whenever a beat could move in, the load is a select in the data path, and the
  // register is kept as written so that synthesis does not turn that select into a gate.
  assign spare_select = |(entry_valid_q & ~in_tm_q);
  assign head_enable = accept | spare_select;
  assign head_load = ~tm_valid | beat_leave;

  always_ff @(posedge spare_clk) begin
    spare_q <= port_fields;
  end

  (* keep *)
  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_q <= spare_select ? spare_q : port_fields;
    end
  end

  // BEAT ENTRIES
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [7:0]        tag_q;
    logic [15:0]       mask_q;
    logic [15:0][4:0]  dword_q;
    logic              word_high_q;
    logic [511:0]      operand_q;
    logic [511:0]      compare_q;

    always_ff @(posedge entry_clk[e]) begin
      tag_q <= req_tag;
      mask_q <= req_mask;
      word_high_q <= req_addr[16];
      operand_q <= req_operand;
      compare_q <= req_compare;
      for (int lane = 0; lane < LANES; lane++) begin
        dword_q[lane] <= req_addr[32*lane+2 +: 5];
      end
    end

    // Each entry shows its beat only while the beat is in TM
    assign entry_tag[e] = tag_q & {8{in_tm_q[e]}};
    assign entry_mask[e] = mask_q & {16{in_tm_q[e]}};
    assign entry_dword[e] = dword_q & {80{in_tm_q[e]}};
    assign entry_word_high[e] = word_high_q & in_tm_q[e];
    assign entry_operand[e] = operand_q & {512{in_tm_q[e]}};
    assign entry_compare[e] = compare_q & {512{in_tm_q[e]}};
  end

  // PACING
  // A beat needs as many passes as the most active lanes on one ALU lane, so req_ready
  // stays low for the passes after the first. MAP, FLUSH and reserved opcodes issue at
  // most one pass.
  always_comb begin
    passes_at_least = '0;
    for (int alu = 0; alu < ALU_LANES; alu++) begin
      int active;
      active = 0;
      for (int lane = alu; lane < LANES; lane += ALU_LANES) begin
        active = active + int'(req_mask[lane]);
      end
      for (int count = 0; count <= LANE_SETS; count++) begin
        passes_at_least[count] = passes_at_least[count] | (active >= count);
      end
    end
    pace_load = '0;
    for (int count = 2; count <= LANE_SETS; count++) begin
      if (passes_at_least[count]) begin
        pace_load = 4'(count - 1);
      end
    end
  end

  always_comb begin
    if (accept && req_op < OP_MAP) begin
      pace_next = pace_load;
    end else if (pace_q != 4'd0) begin
      pace_next = pace_q - 4'd1;
    end else begin
      pace_next = 4'd0;
    end
  end

  // ENTRY CONTROL
  // An entry is free again once the last group of its beat has left TM. req_ready is high
  // only while one entry will be free after the edge, so the beat already on its way when
  // TM stalls still finds room.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_valid_next[e] = (entry_valid_q[e] & ~(beat_leave & in_tm_q[e])) | entry_load[e];
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pace_q <= 4'd0;
      entry_valid_q <= '0;
      write_select_q <= 1'b0;
      in_tm_q <= 2'b01;
    end else begin
      ready_q <= ~(&entry_valid_next) & core_ready & ~hold_intake & (pace_next == 4'd0);
      pace_q <= pace_next;
      entry_valid_q <= entry_valid_next;
      write_select_q <= write_select_q ^ accept;
      if (beat_leave) begin
        in_tm_q <= {in_tm_q[0], in_tm_q[1]};
      end
    end
  end

  // TM: CURRENT BEAT
  assign tm_valid = |(entry_valid_q & in_tm_q);
  assign tm_op = head_q.op;
  assign tm_line = head_q.line;
  assign special = (tm_op == OP_MAP) | (tm_op == OP_FLUSH);
  assign is_map = tm_op == OP_MAP;
  assign pending_candidate = pending_q & tm_candidate;

  // TILE MAPPING AND FAULTS
  // Lanes of a beat share the base, so their relations are taken from the offsets. The
  // bitmap word of a tile (bank and row) is the base word plus word_offset, and the
  // registered carry gives word_offset without waiting for a sum. The full sums only feed
  // the chosen rows, the group lines and the overflow fault.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      low_sum[lane] = head_q.base[6:0] + head_q.offset[lane][6:0];
      word_sum[lane] = {1'b0, head_q.base[16:7]} + {2'b00, head_q.offset[lane][15:7]} + {10'd0, head_q.word_carry[lane]};
      tm_tile[lane] = {word_sum[lane][9:0], low_sum[lane]};
      if (head_q.word_carry[lane]) begin
        word_offset[lane] = {1'b0, head_q.offset[lane][15:7]} + 10'd1;
      end else begin
        word_offset[lane] = {1'b0, head_q.offset[lane][15:7]};
      end
      beyond_count[lane] = {1'b0, head_q.offset[lane]} >= head_q.count;
      tm_candidate[lane] = head_q.usable[lane] & head_q.table_valid & ~beyond_count[lane] & ~word_sum[lane][10];
    end
  end

  // LANE RELATIONS
  // Candidates of one line share their state, so the lowest candidate of a line leads it
  // in every group, and a bank's row decides for all lanes of the line at once.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          same_bank[lane][other] = word_offset[lane][1:0] == word_offset[other][1:0];
          same_row[lane][other] = word_offset[lane][9:2] == word_offset[other][9:2];
          same_low[lane][other] = {head_q.offset[lane][6:0], tm_line[lane]} == {head_q.offset[other][6:0], tm_line[other]};
          other_row[lane][other] = same_bank[lane][other] & ~same_row[lane][other];
          same_line[lane][other] = same_bank[lane][other] & same_row[lane][other] & same_low[lane][other];
        end else begin
          same_bank[lane][other] = 1'b0;
          same_row[lane][other] = 1'b0;
          same_low[lane][other] = 1'b0;
          other_row[lane][other] = 1'b0;
          same_line[lane][other] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      line_first[lane] = 1'b1;
      for (int other = 0; other < lane; other++) begin
        line_first[lane] = line_first[lane] & ~(tm_candidate[other] & same_line[lane][other]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other == lane) begin
          leader_of[lane][other] = line_first[lane];
        end else if (other < lane) begin
          leader_of[lane][other] = same_line[lane][other] & line_first[other] & tm_candidate[other];
        end else begin
          leader_of[lane][other] = 1'b0;
        end
      end
    end
  end

  // ROW CHOICE PER BANK
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_in_bank[lane] = pending_candidate[lane];
      for (int other = 0; other < lane; other++) begin
        first_in_bank[lane] = first_in_bank[lane] & ~(pending_candidate[other] & same_bank[lane][other]);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      chosen_row[bank] = '0;
      bank_used[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (first_in_bank[lane] && tm_tile[lane][8:7] == bank[1:0]) begin
          chosen_row[bank] = chosen_row[bank] | tm_tile[lane][16:9];
          bank_used[bank] = 1'b1;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = pending_candidate[lane];
      for (int other = 0; other < lane; other++) begin
        eligible[lane] = eligible[lane] & ~(first_in_bank[other] & other_row[lane][other]);
      end
      leader[lane] = eligible[lane] & line_first[lane];
    end
  end

  // FIRST FOUR LINES
  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      quad_count[quad] = count_quad(leader[4*quad +: 4]);
    end
    quads_below[0] = '0;
    quads_below[1] = quad_count[0];
    quads_below[2] = add_counts(quad_count[0], quad_count[1]);
    quads_below[3] = add_counts(add_counts(quad_count[0], quad_count[1]), quad_count[2]);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] below;
      below = '0;
      for (int other = 4 * (lane / 4); other < lane; other++) begin
        below[other % 4] = leader[other];
      end
      leaders_below[lane] = add_counts(quads_below[lane / 4], count_quad(below));
      chosen[lane] = leader[lane] & ~leaders_below[lane][3];
      rank[lane][1] = leaders_below[lane][1];
      rank[lane][0] = (leaders_below[lane][0] & ~leaders_below[lane][1]) | leaders_below[lane][2];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      member_candidate[lane] = 1'b0;
      lane_line[lane] = 2'd0;
      for (int other = 0; other <= lane; other++) begin
        member_candidate[lane] = member_candidate[lane] | (leader_of[lane][other] & chosen[other]);
        lane_line[lane] = lane_line[lane] | ({2{leader_of[lane][other]}} & rank[other]);
      end
      member_candidate[lane] = member_candidate[lane] & pending_candidate[lane];
    end
    for (int slot = 0; slot < 4; slot++) begin
      group_line[slot] = '0;
      group_line_valid[slot] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (chosen[lane] && rank[lane] == slot[1:0]) begin
          group_line[slot] = group_line[slot] | {tm_tile[lane], tm_line[lane]};
          group_line_valid[slot] = 1'b1;
        end
      end
    end
  end

  // LAST GROUP
  // The beat ends with this group when every pending candidate shares its bank's row and
  // the candidates lie on at most four lines, which is known without the member choice.
  always_comb begin
    one_class_per_bank = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < lane; other++) begin
        one_class_per_bank = one_class_per_bank & ~(pending_candidate[lane] & pending_candidate[other] & other_row[lane][other]);
      end
    end
    for (int quad = 0; quad < 4; quad++) begin
      line_quad_count[quad] = count_quad(pending_candidate[4*quad +: 4] & line_first[4*quad +: 4]);
    end
  end

  assign line_total = add_counts(add_counts(line_quad_count[0], line_quad_count[1]), add_counts(line_quad_count[2], line_quad_count[3]));
  assign tm_last = one_class_per_bank & ~line_total[4];

  // GROUP ADVANCE
  // Dropped lanes ride on the first group, and MAP or FLUSH carries no lane
  assign member = special ? 16'd0 : (member_candidate | ({16{first_q}} & ~tm_candidate));
  assign tm_open = ~drain_q & ~map_wait_q;
  assign rl_free = ~rl_valid_q | cl_take;
  assign tm_advance = tm_valid & tm_open & rl_free & (special ? (~rl_valid_q & core_idle) : count_room);
  assign beat_leave = tm_advance & tm_last;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pending_q <= '1;
      first_q <= 1'b1;
    end else if (beat_leave) begin
      pending_q <= '1;
      first_q <= 1'b1;
    end else if (tm_advance) begin
      pending_q <= pending_q & ~member_candidate;
      first_q <= 1'b0;
    end
  end

  // BITMAP LOOKUP
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lookup_enable[bank] = tm_valid & tm_open & bank_used[bank];
      lookup_row[bank] = chosen_row[bank];
    end
  end

  assign front_active = (|entry_valid_q) | rl_valid_q | map_wait_q;

  // MAP AND FLUSH
  // The word number is taken when the MAP leaves TM, since its entry may then take a new
  // beat. The word itself stays in the RL operand register until the write, because TM
  // is closed until then.
  assign map_load = tm_advance & is_map;
  assign map_word_index = {|entry_word_high, tm_line[0]};
  assign map_word_data = fe_operand[127:0];
  assign map_commit = drain_q & drain_map_q & flush_done;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
      drain_map_q <= 1'b0;
      map_wait_q <= 1'b0;
    end else begin
      map_wait_q <= map_commit;
      if (tm_advance && special) begin
        drain_q <= 1'b1;
        drain_map_q <= is_map;
      end else if (flush_done) begin
        drain_q <= 1'b0;
      end
    end
  end

  // RL STAGE REGISTER
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      rl_valid_q <= 1'b0;
      rl_held_q <= 1'b0;
    end else begin
      rl_valid_q <= tm_advance | (rl_valid_q & ~cl_take);
      if (tm_advance) begin
        rl_held_q <= 1'b0;
      end else if (rl_valid_q && !cl_take) begin
        rl_held_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge rl_clk) begin
    rl_first_q <= first_q;
    rl_last_q <= tm_last;
    rl_member_q <= member;
    rl_candidate_q <= member_candidate;
    rl_line_valid_q <= group_line_valid;
    rl_lane_line_q <= lane_line;
    for (int slot = 0; slot < 4; slot++) begin
      rl_line_n_q[slot] <= ~group_line[slot];
    end
  end

  // Fields of the whole beat load with its first group and serve all its groups
  always_ff @(posedge beat_clk) begin
    rl_op_n_q <= ~tm_op;
    rl_tag_n_q <= ~(entry_tag[0] | entry_tag[1]);
    rl_mask_n_q <= ~(entry_mask[0] | entry_mask[1]);
    rl_dword_n_q <= ~(entry_dword[0] | entry_dword[1]);
    rl_operand_n_q <= ~(entry_operand[0] | entry_operand[1]);
    rl_compare_n_q <= ~(entry_compare[0] | entry_compare[1]);
  end

  // RESIDENCY PER LINE
  // The member lanes of a group lie on at most four lines, each in one tile, so four bitmap
  // bits give every lane its status. The macro word is only valid in the first RL cycle, so a
  // group that waits keeps its bits.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      rl_line[slot] = ~rl_line_n_q[slot];
      live_resident[slot] = bitmap_word[rl_line[slot][17:16]][rl_line[slot][15:9]];
      resident[slot] = rl_held_q ? rl_resident_q[slot] : live_resident[slot];
    end
  end

  always_ff @(posedge control_clk) begin
    if (rl_valid_q && !cl_take && !rl_held_q) begin
      rl_resident_q <= live_resident;
    end
  end

  // GROUP RECORD
  assign fe_valid = rl_valid_q;
  assign fe_first = rl_first_q;
  assign fe_last = rl_last_q;
  assign fe_op = ~rl_op_n_q;
  assign fe_tag = ~rl_tag_n_q;
  assign fe_member = rl_member_q;
  assign fe_line = rl_line;
  assign fe_line_valid = rl_line_valid_q;
  assign fe_lane_line = rl_lane_line_q;
  assign fe_lane_dword = ~rl_dword_n_q;
  assign fe_operand = ~rl_operand_n_q;
  assign fe_compare = ~rl_compare_n_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rl_candidate_q[lane]) begin
        fe_status[2*lane +: 2] = resident[rl_lane_line_q[lane]] ? ST_OK : ST_NONRESIDENT;
      end else begin
        fe_status[2*lane +: 2] = rl_mask_n_q[lane] ? ST_INACTIVE : ST_FAULT;
      end
    end
  end

  // COUNTER FEED
  assign count_push = rl_valid_q & cl_take;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      count_valid[slot] = rl_line_valid_q[slot] & ~resident[slot];
      count_group[slot] = rl_line[slot][25:12];
      for (int lane = 0; lane < LANES; lane++) begin
        on_line[slot][lane] = rl_candidate_q[lane] & (rl_lane_line_q[lane] == slot[1:0]);
      end
      count_amount[slot] = count_ones(on_line[slot]);
    end
  end

endmodule
