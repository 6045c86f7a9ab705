// Request intake: input registers, tile mapping, grouping of lanes and the RL stage register.
module iau_intake
  import iau_pkg::*;
(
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
  output logic [3:0]            count_line_valid,
  output logic [3:0][16:0]      count_line_tile,
  output logic [3:0][4:0]       count_line_lanes,
  output logic [3:0][7:0]       count_row,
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

  // DECLARATIONS
  logic                  control_clk;
  logic                  control_enable;
  logic                  second_clk;
  logic                  input_clk;
  logic                  rl_clk;
  logic                  rl_enable;
  logic                  operand_clk;
  logic                  operand_enable;

  logic                  ready_q;
  logic                  second_valid_q;
  logic [3:0]            second_op_q;
  logic [4:0]            second_rid_q;
  logic [7:0]            second_tag_q;
  logic [15:0]           second_mask_q;
  logic [511:0]          second_addr_q;
  logic [511:0]          second_operand_q;
  logic [511:0]          second_compare_q;

  logic                  input_valid_q;
  logic [3:0]            input_op_q;
  logic [7:0]            input_tag_q;
  logic [15:0]           input_mask_q;
  logic [15:0][31:0]     input_addr_q;
  logic [511:0]          input_operand_q;
  logic [511:0]          input_compare_q;
  logic [16:0]           input_base_q;
  logic [16:0]           input_count_q;
  logic                  input_entry_valid_q;
  logic [15:0]           input_pending_q;  // lanes not yet carried by a group
  logic                  input_first_q;    // next group is the beat's first

  logic                  drain_q;          // a MAP or FLUSH is in the core
  logic                  drain_map_q;
  logic                  map_wait_q;       // bitmap word being written

  logic                  rl_valid_q;
  logic                  rl_first_q;
  logic                  rl_last_q;
  logic [3:0]            rl_op_q;
  logic [7:0]            rl_tag_q;
  logic [15:0]           rl_member_q;
  logic [15:0]           rl_candidate_q;   // member lanes that take a residency status
  logic [15:0][1:0]      rl_static_q;      // status of dropped lanes
  logic [3:0][25:0]      rl_line_q;
  logic [3:0]            rl_line_valid_q;
  logic [15:0][1:0]      rl_lane_line_q;
  logic [15:0][4:0]      rl_lane_dword_q;
  logic [3:0][7:0]       rl_row_q;
  logic [511:0]          rl_operand_q;
  logic [511:0]          rl_compare_q;
  logic                  rl_held_q;        // residency bits kept in rl_resident_q
  logic [3:0]            rl_resident_q;

  logic                  accept;
  logic                  input_free;
  logic                  input_load;
  logic                  second_load;
  logic                  second_valid_next;
  logic                  ready_next;

  logic [3:0]            next_op;
  logic [7:0]            next_tag;
  logic [15:0]           next_mask;
  logic [511:0]          next_addr;
  logic [511:0]          next_operand;
  logic [511:0]          next_compare;

  logic                  special;
  logic                  is_map;
  logic                  beat_fault;
  logic [15:0][17:0]     tile_sum;
  logic [15:0]           fault;
  logic [15:0]           candidate;
  logic [15:0][1:0]      static_status;
  logic [15:0][1:0]      lane_bank;
  logic [15:0][7:0]      lane_row;
  logic [15:0]           pending_candidate;
  logic [15:0]           lane_ok;
  logic [3:0][15:0]      in_bank;
  logic [15:0]           first_in_bank;
  logic [3:0][7:0]       chosen_row;
  logic [15:0]           eligible;
  logic [15:0][15:0]     same_line;        // lower lanes only
  logic [15:0][15:0]     same_class;       // same bank and row, lower lanes only
  logic [15:0][15:0]     same_bank;
  logic [15:0][15:0]     leader_of;        // one-hot: the lowest lane of the line
  logic [15:0]           line_first;
  logic                  one_class_per_bank;
  logic [15:0]           leader;
  logic [15:0][2:0]      leader_rank;
  logic [3:0][4:0]       quad_count;       // counts in thermometer form
  logic [3:0][4:0]       quads_below;
  logic [15:0][4:0]      inside_quad;
  logic [15:0][4:0]      leaders_below;
  logic [3:0][4:0]       line_quad_count;
  logic [4:0]            line_total;
  logic [15:0]           chosen_leader;
  logic [15:0]           member_candidate;
  logic [15:0][1:0]      lane_line;
  logic [3:0][25:0]      group_line;
  logic [3:0]            group_line_valid;
  logic [15:0]           member;
  logic                  tm_last;
  logic                  tm_open;
  logic                  rl_free;
  logic                  tm_advance;
  logic                  beat_leave;

  logic [3:0]            live_resident;
  logic [3:0][15:0]      on_line;
  logic [3:0]            resident;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int p = 0; p < 8; p++) begin
      pairs[p] = {1'b0, bits[2*p]} + {1'b0, bits[2*p+1]};
    end
    for (int q = 0; q < 4; q++) begin
      quads[q] = {1'b0, pairs[2*q]} + {1'b0, pairs[2*q+1]};
    end
    for (int o = 0; o < 2; o++) begin
      octets[o] = {1'b0, quads[2*o]} + {1'b0, quads[2*o+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // Sum of two counts in thermometer form, bit k set for more than k, saturated at five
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

  function automatic logic [4:0] count_quad(input logic [3:0] bits);
    return add_counts(add_counts({4'b0000, bits[0]}, {4'b0000, bits[1]}), add_counts({4'b0000, bits[2]}, {4'b0000, bits[3]}));
  endfunction

  // CLOCK GATES
  // Each register group has its own gate in place of load enables, so the late group
  // decision ends at one gate instead of fanning out to every flop of a beat.
  assign control_enable = ~rst_n | req_valid | ~ready_q | second_valid_q | input_valid_q | rl_valid_q | drain_q | map_wait_q | hold_intake;
  assign rl_enable = tm_advance;
  assign operand_enable = tm_advance & input_first_q;

  iau_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  iau_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  iau_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  iau_clock_gate u_rl_gate (
    .clk         (clk),
    .enable      (rl_enable),
    .test_enable (scan_en),
    .gclk        (rl_clk)
  );

  iau_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  // ACCEPT
  assign accept = req_valid & ready_q;
  assign input_free = ~input_valid_q | beat_leave;
  assign input_load = input_free & (second_valid_q | accept);
  assign second_load = accept & ~input_free;
  assign second_valid_next = ~input_free & (second_valid_q | accept);
  assign ready_next = ~second_valid_next & core_ready & ~hold_intake;
  assign req_ready = ready_q;

  assign next_op = second_valid_q ? second_op_q : req_op;
  assign next_tag = second_valid_q ? second_tag_q : req_tag;
  assign next_mask = second_valid_q ? second_mask_q : req_mask;
  assign next_addr = second_valid_q ? second_addr_q : req_addr;
  assign next_operand = second_valid_q ? second_operand_q : req_operand;
  assign next_compare = second_valid_q ? second_compare_q : req_compare;

  // The table is read by the incoming beat's ID, so the entry arrives in TM from a register
  assign table_entry = second_valid_q ? second_rid_q : req_rid;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      second_valid_q <= 1'b0;
      input_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      second_valid_q <= second_valid_next;
      input_valid_q <= input_load | (input_valid_q & ~beat_leave);
    end
  end

  always_ff @(posedge second_clk) begin
    second_op_q <= req_op;
    second_rid_q <= req_rid;
    second_tag_q <= req_tag;
    second_mask_q <= req_mask;
    second_addr_q <= req_addr;
    second_operand_q <= req_operand;
    second_compare_q <= req_compare;
  end

  always_ff @(posedge input_clk) begin
    input_op_q <= next_op;
    input_tag_q <= next_tag;
    input_mask_q <= next_mask;
    input_addr_q <= next_addr;
    input_operand_q <= next_operand;
    input_compare_q <= next_compare;
    input_base_q <= table_base;
    input_count_q <= table_count;
    input_entry_valid_q <= table_valid;
  end

  // TILE MAPPING AND FAULTS
  assign special = (input_op_q == OP_MAP) | (input_op_q == OP_FLUSH);
  assign is_map = input_op_q == OP_MAP;
  assign beat_fault = ~input_entry_valid_q | (input_op_q[3:2] == 2'b11);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tile_sum[lane] = {1'b0, input_base_q} + {2'b00, input_addr_q[lane][31:16]};
      fault[lane] = beat_fault | (input_addr_q[lane][1:0] != 2'b00) | ({1'b0, input_addr_q[lane][31:16]} >= input_count_q) | tile_sum[lane][17];
      candidate[lane] = input_mask_q[lane] & ~fault[lane] & ~special;
      static_status[lane] = input_mask_q[lane] ? ST_FAULT : ST_INACTIVE;
      lane_bank[lane] = tile_sum[lane][8:7];
      lane_row[lane] = tile_sum[lane][16:9];
    end
  end

  assign pending_candidate = input_pending_q & candidate;

  // LANE RELATIONS
  // Lanes of one beat share the base tile, so equal offsets above the dword mean one line
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ok[lane] = input_mask_q[lane] & (input_addr_q[lane][1:0] == 2'b00);
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          same_line[lane][other] = input_addr_q[lane][31:7] == input_addr_q[other][31:7];
          same_class[lane][other] = tile_sum[lane][16:7] == tile_sum[other][16:7];
          same_bank[lane][other] = tile_sum[lane][8:7] == tile_sum[other][8:7];
        end else begin
          same_line[lane][other] = 1'b0;
          same_class[lane][other] = 1'b0;
          same_bank[lane][other] = 1'b0;
        end
      end
    end
  end

  // The lowest lane of a line that passes the lane checks is a candidate whenever any lane of
  // the line is, because tile faults and pending state are shared by the whole line.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      line_first[lane] = 1'b1;
      for (int other = 0; other < lane; other++) begin
        line_first[lane] = line_first[lane] & ~(lane_ok[other] & same_line[lane][other]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other == lane) begin
          leader_of[lane][other] = line_first[lane];
        end else if (other < lane) begin
          leader_of[lane][other] = same_line[lane][other] & line_first[other] & lane_ok[other];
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
      for (int lane = 0; lane < LANES; lane++) begin
        in_bank[bank][lane] = pending_candidate[lane] & (lane_bank[lane] == bank[1:0]);
        chosen_row[bank] = chosen_row[bank] | ({8{first_in_bank[lane] & (lane_bank[lane] == bank[1:0])}} & lane_row[lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = first_in_bank[lane];
      for (int other = 0; other < lane; other++) begin
        eligible[lane] = eligible[lane] | (first_in_bank[other] & same_class[lane][other]);
      end
      eligible[lane] = eligible[lane] & pending_candidate[lane];
    end
  end

  // FIRST FOUR LINES
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      leader[lane] = eligible[lane] & line_first[lane];
    end
    for (int quad = 0; quad < 4; quad++) begin
      quad_count[quad] = count_quad(leader[4*quad +: 4]);
    end
    quads_below[0] = '0;
    quads_below[1] = quad_count[0];
    quads_below[2] = add_counts(quad_count[0], quad_count[1]);
    quads_below[3] = add_counts(quads_below[2], quad_count[2]);
    for (int lane = 0; lane < LANES; lane++) begin
      inside_quad[lane] = '0;
      for (int other = 4 * (lane / 4); other < lane; other++) begin
        inside_quad[lane] = add_counts(inside_quad[lane], {4'b0000, leader[other]});
      end
      leaders_below[lane] = add_counts(quads_below[lane / 4], inside_quad[lane]);
      leader_rank[lane][2] = leaders_below[lane][3];
      leader_rank[lane][1] = leaders_below[lane][1] & ~leaders_below[lane][3];
      leader_rank[lane][0] = (leaders_below[lane][0] & ~leaders_below[lane][1]) | (leaders_below[lane][2] & ~leaders_below[lane][3]);
      chosen_leader[lane] = leader[lane] & ~leader_rank[lane][2];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      member_candidate[lane] = 1'b0;
      lane_line[lane] = 2'd0;
      for (int other = 0; other <= lane; other++) begin
        member_candidate[lane] = member_candidate[lane] | (leader_of[lane][other] & ~leader_rank[other][2]);
        lane_line[lane] = lane_line[lane] | ({2{leader_of[lane][other]}} & leader_rank[other][1:0]);
      end
      member_candidate[lane] = member_candidate[lane] & eligible[lane];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      group_line[slot] = '0;
      group_line_valid[slot] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (chosen_leader[lane] && leader_rank[lane][1:0] == slot[1:0]) begin
          group_line[slot] = group_line[slot] | {tile_sum[lane][16:0], input_addr_q[lane][15:7]};
          group_line_valid[slot] = 1'b1;
        end
      end
    end
  end

  // LAST GROUP
  // The beat ends with this group when every pending candidate shares its bank's row and the
  // candidates lie on at most four lines, which is known without the member choice.
  always_comb begin
    one_class_per_bank = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < lane; other++) begin
        one_class_per_bank = one_class_per_bank & ~(pending_candidate[lane] & pending_candidate[other] & same_bank[lane][other] & ~same_class[lane][other]);
      end
    end
  end

  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      line_quad_count[quad] = count_quad(pending_candidate[4*quad +: 4] & line_first[4*quad +: 4]);
    end
  end

  assign line_total = add_counts(add_counts(line_quad_count[0], line_quad_count[1]), add_counts(line_quad_count[2], line_quad_count[3]));
  assign tm_last = one_class_per_bank & ~line_total[4];

  // GROUP ADVANCE
  // Dropped lanes ride on the first group, and MAP or FLUSH carries no lane
  assign member = special ? 16'd0 : (member_candidate | ({16{input_first_q}} & ~candidate));
  assign tm_open = ~drain_q & ~map_wait_q;
  assign rl_free = ~rl_valid_q | cl_take;
  assign tm_advance = input_valid_q & tm_open & rl_free & (special ? (~rl_valid_q & core_idle) : count_room);
  assign beat_leave = tm_advance & tm_last;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      input_pending_q <= '0;
      input_first_q <= 1'b0;
    end else if (input_load) begin
      input_pending_q <= '1;
      input_first_q <= 1'b1;
    end else if (tm_advance) begin
      input_pending_q <= input_pending_q & ~member_candidate;
      input_first_q <= 1'b0;
    end
  end

  // BITMAP LOOKUP
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lookup_enable[bank] = input_valid_q & tm_open & (|in_bank[bank]);
      lookup_row[bank] = chosen_row[bank];
    end
  end

  assign front_active = input_valid_q | rl_valid_q | map_wait_q;

  // MAP AND FLUSH
  // A MAP word is written at flush_done, and TM stays closed for that write cycle
  assign map_load = tm_advance & is_map;
  assign map_word_index = input_addr_q[0][16:7];
  assign map_word_data = input_operand_q[127:0];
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
    rl_first_q <= input_first_q;
    rl_last_q <= tm_last;
    rl_op_q <= input_op_q;
    rl_tag_q <= input_tag_q;
    rl_member_q <= member;
    rl_candidate_q <= member_candidate;
    rl_static_q <= static_status;
    rl_line_q <= group_line;
    rl_line_valid_q <= group_line_valid;
    rl_lane_line_q <= lane_line;
    rl_row_q <= chosen_row;
    for (int lane = 0; lane < LANES; lane++) begin
      rl_lane_dword_q[lane] <= input_addr_q[lane][6:2];
    end
  end

  always_ff @(posedge operand_clk) begin
    rl_operand_q <= input_operand_q;
    rl_compare_q <= input_compare_q;
  end

  // RESIDENCY PER LINE
  // The member lanes of a group lie on at most four lines, each in one tile, so four bitmap
  // bits give every lane its status. The macro word is only valid in the first RL cycle, so a
  // group that waits keeps its bits.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      live_resident[slot] = bitmap_word[rl_line_q[slot][17:16]][rl_line_q[slot][15:9]];
      resident[slot] = rl_held_q ? rl_resident_q[slot] : live_resident[slot];
    end
  end

  always_ff @(posedge control_clk) begin
    if (rl_valid_q && !cl_take && !rl_held_q) begin
      rl_resident_q <= live_resident & rl_line_valid_q;
    end
  end

  // GROUP RECORD
  assign fe_valid = rl_valid_q;
  assign fe_first = rl_first_q;
  assign fe_last = rl_last_q;
  assign fe_op = rl_op_q;
  assign fe_tag = rl_tag_q;
  assign fe_member = rl_member_q;
  assign fe_line = rl_line_q;
  assign fe_line_valid = rl_line_valid_q;
  assign fe_lane_line = rl_lane_line_q;
  assign fe_lane_dword = rl_lane_dword_q;
  assign fe_operand = rl_operand_q;
  assign fe_compare = rl_compare_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fe_status[2*lane +: 2] = rl_candidate_q[lane] ? {1'b0, ~resident[rl_lane_line_q[lane]]} : rl_static_q[lane];
    end
  end

  // COUNTER FEED
  assign count_push = rl_valid_q & cl_take;
  assign count_line_valid = rl_line_valid_q & ~resident;
  assign count_row = rl_row_q;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      count_line_tile[slot] = rl_line_q[slot][25:9];
      for (int lane = 0; lane < LANES; lane++) begin
        on_line[slot][lane] = rl_candidate_q[lane] & (rl_lane_line_q[lane] == slot[1:0]);
      end
      count_line_lanes[slot] = count_ones(on_line[slot]);
    end
  end

endmodule
