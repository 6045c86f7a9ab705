// CL stage, where each group and each beat is decided.
module iau_collide
  import iau_pkg::*;
#(
  parameter int ALU_LANES = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // FRONT END GROUP IN RL
  input  logic                                fe_valid,
  input  logic                                fe_first,
  input  logic                                fe_last,
  input  logic [3:0]                          fe_op,
  input  logic [7:0]                          fe_tag,
  input  logic [LANES-1:0]                    fe_member,
  input  logic [2*LANES-1:0]                  fe_status,
  input  logic [3:0][LINE_ADDR_BITS-1:0]      fe_line,
  input  logic [3:0]                          fe_line_valid,
  input  logic [LANES-1:0][1:0]               fe_lane_line,
  input  logic [LANES-1:0][4:0]               fe_lane_dword,
  input  logic [32*LANES-1:0]                 fe_operand,
  input  logic [32*LANES-1:0]                 fe_compare,
  output logic                                cl_take,

  // LOOKUP AND SLOT STATE
  input  logic [3:0]                          lookup_hit,
  input  logic [3:0][SLOT_BITS-1:0]           lookup_slot,
  input  logic [3:0][SLOTS-1:0]               lookup_onehot,
  input  logic [3:0]                          lookup_valid,
  input  logic [SLOTS-1:0]                    slot_filling,
  input  logic [SLOTS-1:0]                    slot_parked,
  output logic [SLOTS-1:0]                    hold_walk_onehot,
  output logic [SLOTS-1:0]                    hold_line_onehot,
  output logic                                hold_read_walk,
  input  logic [DWORDS-1:0]                   hold_read_mask,

  // VICTIM AND ALLOCATION
  input  logic                                victim_found,
  input  logic [SLOT_BITS-1:0]                victim_slot,
  input  logic [SLOTS-1:0]                    victim_onehot,
  input  logic                                victim_dirty,
  input  logic [LINE_ADDR_BITS-1:0]           victim_line,
  output logic [SLOTS-1:0]                    victim_exclude_group,
  output logic [3:0]                          group_hit_valid,
  output logic [3:0][SLOT_BITS-1:0]           group_hit_slot,
  output logic                                allocate,
  output logic [LINE_ADDR_BITS-1:0]           allocate_line,

  // L2 JOBS
  input  logic                                job_space,
  output logic                                job_push,
  output logic [SLOT_BITS-1:0]                job_slot,
  output logic [LINE_ADDR_BITS-1:0]           job_line,
  output logic [LINE_ADDR_BITS-1:0]           job_old_line,
  output logic                                job_writeback,

  // COUNTS AND HOLDS
  output logic [SLOTS-1:0]                    assembly_slots,
  output logic                                walk_busy,
  output logic                                hold_set_valid,
  output logic                                hold_set_confirm,
  output logic [SLOT_BITS-1:0]                hold_set_slot,
  output logic [DWORDS-1:0]                   hold_set_mask,
  input  logic                                hold_release_valid,
  input  logic                                hold_release_next,

  // LINE READS AND PINS
  output logic                                cl_read_want,
  output logic [SLOT_BITS-1:0]                cl_read_slot,
  output logic [3:0]                          cl_load_valid,
  output logic [3:0][SLOT_BITS-1:0]           cl_load_slot,
  output logic [SLOTS-1:0]                    cl_pin_mask,

  // OP QUEUE
  input  logic                                queue_can_enqueue,
  output logic                                queue_write,      // possible park, entry written ahead
  output logic                                queue_enqueue,    // park confirmed a cycle after the decision

  // DECIDED BEAT
  input  logic                                direct_done,
  output logic                                decided_valid,
  output logic                                decided_parked,
  output logic [7:0]                          decided_tag,
  output logic [3:0]                          decided_op,
  output logic [2*LANES-1:0]                  decided_status,
  output logic [LANES-1:0][SLOT_BITS-1:0]     decided_slot,
  output logic [LANES-1:0][4:0]               decided_dword,
  output logic [32*LANES-1:0]                 decided_operand,
  output logic [32*LANES-1:0]                 decided_compare,
  output logic [SLOTS-1:0]                    decided_slot_mask,
  output logic [LANES-1:0][LANES-1:0]         decided_same,
  output logic [SLOT_BITS-1:0]                decided_first_slot,
  output logic [LANES-1:0]                    decided_first_select,
  output logic                                decided_single,
  output logic [3:0]                          decided_line_valid,
  output logic [3:0][SLOT_BITS-1:0]           decided_line_slot,

  // FLUSH AND MAP
  input  logic                                flush_busy,
  output logic                                flush_start,
  output logic [7:0]                          flush_tag,

  output logic                                busy
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // Lane pair flags are kept for m < k only.
  function automatic logic [PAIRS-1:0] pack_pairs(input logic [LANES-1:0][LANES-1:0] full);
    logic [PAIRS-1:0] pairs;
    int p;
    p = 0;
    for (int m = 0; m < LANES; m++) begin
      for (int k = m + 1; k < LANES; k++) begin
        pairs[p] = full[m][k];
        p = p + 1;
      end
    end
    return pairs;
  endfunction

  function automatic logic [LANES-1:0][LANES-1:0] unpack_pairs(input logic [PAIRS-1:0] pairs);
    logic [LANES-1:0][LANES-1:0] full;
    int p;
    p = 0;
    full = '0;
    for (int m = 0; m < LANES; m++) begin
      for (int k = m + 1; k < LANES; k++) begin
        full[m][k] = pairs[p];
        p = p + 1;
      end
    end
    return full;
  endfunction

  // CL GROUP REGISTERS
  logic                                cl_valid;
  logic                                cl_last;
  logic                                cl_special;
  logic [3:0]                          cl_op;
  logic [7:0]                          cl_tag;
  logic [LANES-1:0]                    cl_member;
  logic [LANES-1:0]                    cl_ok;
  logic [2*LANES-1:0]                  cl_status;
  logic [3:0][LINE_ADDR_BITS-1:0]      cl_line;
  logic [LANES-1:0][1:0]               cl_lane_line;
  logic [LANES-1:0][4:0]               cl_lane_dword;
  logic [32*LANES-1:0]                 cl_operand;
  logic [32*LANES-1:0]                 cl_compare;
  logic [3:0]                          cl_hit;
  logic [3:0][SLOT_BITS-1:0]           cl_slot;
  logic [3:0][SLOTS-1:0]               cl_onehot;
  logic [3:0]                          cl_needed;
  logic [1:0]                          cl_first_line;
  logic [3:0]                          cl_loadable;
  logic [3:0][DWORDS-1:0]              cl_dword_mask;
  logic [LANES-1:0][LANES-1:0]         cl_pair_equal;
  logic [PAIRS-1:0]                    cl_pair_equal_q;

  // BEAT ASSEMBLY REGISTERS
  logic                                assembly_active;
  logic                                assembly_park;
  logic [SLOTS-1:0]                    assembly_slot_mask;
  logic [LANES-1:0][LANES-1:0]         assembly_same;
  logic [PAIRS-1:0]                    assembly_same_q;
  logic [LANES-1:0][SLOT_BITS-1:0]     assembly_slot;
  logic [LANES-1:0][4:0]               assembly_dword;
  logic [2*LANES-1:0]                  assembly_status;

  // GATED CLOCK FOR GROUP, ASSEMBLY AND DECIDED DATA
  logic data_clk;

  iau_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fe_valid | cl_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // RL: INCOMING GROUP
  logic [LANES-1:0]                    rl_ok;
  logic [3:0]                          rl_needed;
  logic [3:0][DWORDS-1:0]              rl_dword_mask;
  logic [LANES-1:0][LANES-1:0]         rl_pair_equal;
  logic                                rl_special;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      rl_ok[k] = fe_member[k] & (fe_status[2*k +: 2] == ST_OK);
    end
    for (int i = 0; i < 4; i++) begin
      rl_needed[i] = 1'b0;
      rl_dword_mask[i] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (rl_ok[k] && fe_lane_line[k] == 2'(i)) begin
          rl_needed[i] = fe_line_valid[i];
          rl_dword_mask[i][fe_lane_dword[k]] = 1'b1;
        end
      end
    end
    for (int m = 0; m < LANES; m++) begin
      for (int k = 0; k < LANES; k++) begin
        if (m < k) begin
          rl_pair_equal[m][k] = (fe_lane_line[m] == fe_lane_line[k]) & (fe_lane_dword[m] == fe_lane_dword[k]);
        end else begin
          rl_pair_equal[m][k] = 1'b0;
        end
      end
    end
  end

  assign rl_special = (fe_op == OP_FLUSH) | (fe_op == OP_MAP);

  // CL: ALLOCATION
  logic [3:0]  missing;
  logic [1:0]  allocate_index;
  logic [3:0]  allocate_onehot;
  logic [3:0]  missing_after;
  logic        slots_ready;

  assign missing = cl_needed & ~cl_hit;

  always_comb begin
    allocate_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (missing[i]) begin
        allocate_index = 2'(i);
      end
    end
  end

  assign allocate = cl_valid & ~cl_special & (|missing) & victim_found & job_space;
  assign allocate_line = cl_line[allocate_index];
  assign allocate_onehot = allocate ? (4'd1 << allocate_index) : 4'd0;
  assign missing_after = missing & ~allocate_onehot;
  assign slots_ready = ~|missing_after;

  assign job_push = allocate;
  assign job_slot = victim_slot;
  assign job_line = allocate_line;
  assign job_old_line = victim_line;
  assign job_writeback = victim_dirty;

  // RL: LOOKUP CORRECTION
  // A line is loadable when it hits a VALID slot. The flag is not refreshed while the group waits
  // in CL, so a fill that lands meanwhile only costs a later load.
  logic [3:0]                  rl_hit;
  logic [3:0][SLOT_BITS-1:0]   rl_slot;
  logic [3:0][SLOTS-1:0]       rl_onehot;
  logic [3:0]                  rl_allocated;
  logic [3:0][3:0]             line_equal;

  // The incoming lines are compared with every CL line, so that the allocated one is picked
  // after the compare.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        line_equal[i][j] = (fe_line[i] == cl_line[j]);
      end
    end
  end
  logic [3:0]                  rl_evicted;
  logic [3:0]                  rl_loadable;
  logic [1:0]                  rl_first_line;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rl_allocated[i] = allocate & (|(line_equal[i] & allocate_onehot));
      rl_evicted[i] = allocate & (|(lookup_onehot[i] & victim_onehot));
      if (rl_allocated[i]) begin
        rl_hit[i] = 1'b1;
        rl_slot[i] = victim_slot;
        rl_onehot[i] = victim_onehot;
      end else begin
        rl_hit[i] = lookup_hit[i] & ~rl_evicted[i];
        rl_slot[i] = lookup_slot[i];
        rl_onehot[i] = rl_evicted[i] ? '0 : lookup_onehot[i];
      end
      rl_loadable[i] = rl_needed[i] & lookup_valid[i] & ~rl_allocated[i] & ~rl_evicted[i];
    end
    rl_first_line = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (rl_needed[i]) begin
        rl_first_line = 2'(i);
      end
    end
  end

  // CL: HOLD READS
  // The hold masks have one read port. Only lines whose slot has parked beats need it, and the
  // group stays in CL one cycle for each such line beyond the first. With none left to read, the
  // port points at the lowest needed line, which a parked beat sets at its decision.
  logic [3:0]       hold_done;
  logic             held_seen;
  logic [3:0]       parked_line;
  logic [3:0]       hold_pending;
  logic [1:0]       hold_index;
  logic [3:0]       hold_index_onehot;
  logic             hold_more;
  logic [DWORDS-1:0] line_held_bits;
  logic [SLOTS-1:0] walk_onehot;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      parked_line[i] = |(cl_onehot[i] & slot_parked);
    end
    hold_pending = cl_needed & cl_hit & parked_line & ~hold_done;
    hold_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if ((|hold_pending) ? hold_pending[i] : cl_needed[i]) begin
        hold_index = 2'(i);
      end
    end
    hold_index_onehot = 4'd1 << hold_index;
  end

  assign hold_more = |(hold_pending & ~hold_index_onehot);
  assign line_held_bits = (|hold_pending) ? (hold_read_mask & cl_dword_mask[hold_index]) : '0;
  assign hold_walk_onehot = walk_onehot;
  assign hold_line_onehot = cl_onehot[hold_index];
  assign hold_read_walk = walk_busy;

  // CL: PARK DECISION
  // Leaving CL does not wait for the park decision, so that cl_take comes early. Every last
  // group therefore needs room in the op queue.
  logic [3:0][SLOT_BITS-1:0]   slot_after;
  logic [3:0][SLOTS-1:0]       onehot_after;
  logic [3:0]                  line_filling;
  logic                        group_park;
  logic                        beat_park;
  logic                        decided_free;
  logic                        beat_go;
  logic                        normal_leave;
  logic                        cl_leave;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_after[i] = allocate_onehot[i] ? victim_slot : cl_slot[i];
      onehot_after[i] = allocate_onehot[i] ? victim_onehot : cl_onehot[i];
      line_filling[i] = cl_needed[i] & (allocate_onehot[i] | (cl_hit[i] & (|(cl_onehot[i] & slot_filling))));
    end
  end

  // The hold read of this cycle counts a cycle later, through held_late, so the park decision of
  // a beat is complete only in the cycle after it leaves CL. Until then the op queue and the hold
  // set of the decision are only prepared, and are confirmed by decided_parked.
  logic [3:0]        held_bits;        // held dwords seen, by quarter of the line
  logic              held_late;
  logic              held_to_group;
  logic              held_to_assembly;
  logic              held_to_decided;
  logic              held_seen_now;
  logic              assembly_park_now;
  logic              decided_park_base;
  logic              park_possible;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      held_bits[q] <= |line_held_bits[8*q +: 8];
    end
  end

  assign held_late = |held_bits;
  assign held_seen_now = held_seen | (held_to_group & held_late);
  assign assembly_park_now = assembly_park | (held_to_assembly & held_late);
  assign decided_parked = decided_park_base | (held_to_decided & held_late);

  assign group_park = (|line_filling) | held_seen_now;
  assign beat_park = assembly_park_now | group_park;
  assign park_possible = beat_park | (|hold_pending);
  assign decided_free = ~decided_valid | (decided_parked & ~walk_busy) | direct_done;
  assign beat_go = decided_free & queue_can_enqueue;
  assign normal_leave = cl_valid & ~cl_special & slots_ready & ~hold_more & ~walk_busy & (~cl_last | beat_go);
  assign flush_start = cl_valid & cl_special & ~flush_busy;
  assign flush_tag = cl_tag;
  assign cl_leave = normal_leave | flush_start;
  assign cl_take = ~cl_valid | cl_leave;

  // CL: COUNTS
  logic [SLOTS-1:0] group_slot_mask;

  always_comb begin
    group_slot_mask = '0;
    for (int i = 0; i < 4; i++) begin
      if (cl_needed[i]) begin
        group_slot_mask = group_slot_mask | onehot_after[i];
      end
    end
  end

  assign assembly_slots = assembly_slot_mask;
  assign queue_write = normal_leave & cl_last & park_possible;
  assign queue_enqueue = held_to_decided & decided_parked;

  // PARK WALK
  // A parked beat sets the holds and parked count of one line at its decision, and those of its
  // other slots from the decided register, one slot a cycle, while CL waits. A set is written at
  // the next edge, so it waits for a cycle with no release now or next. No line is in two groups
  // of a beat, so the line set at the decision holds every lane of the beat on its slot.
  logic                 decision_set;
  logic [LANES-1:0]     decision_lanes;
  logic [LANES-1:0]     walk_pending;
  logic [SLOT_BITS-1:0] walk_slot;
  logic [LANES-1:0]     walk_lanes;
  logic [DWORDS-1:0]    walk_mask;
  logic                 walk_step;

  assign walk_busy = (|walk_pending) & (~held_to_decided | decided_parked);
  logic hold_port_free;

  assign hold_port_free = ~hold_release_valid & ~hold_release_next;
  assign walk_step = walk_busy & hold_port_free;

  always_comb begin
    walk_slot = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (walk_pending[k]) begin
        walk_slot = decided_slot[k];
      end
    end
    walk_mask = '0;
    for (int k = 0; k < LANES; k++) begin
      walk_lanes[k] = walk_pending[k] & (decided_slot[k] == walk_slot);
      if (walk_lanes[k]) begin
        walk_mask[decided_dword[k]] = 1'b1;
      end
    end
    walk_onehot = '0;
    walk_onehot[walk_slot] = 1'b1;
  end

  assign decision_set = queue_write & hold_port_free & cl_needed[hold_index];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      decision_lanes[k] = decision_set & cl_member[k] & (cl_lane_line[k] == hold_index);
    end
  end

  logic decision_set_q;

  assign hold_set_valid = walk_step | decision_set;
  assign hold_set_confirm = ~decision_set_q | decided_parked;
  assign hold_set_slot = walk_busy ? walk_slot : slot_after[hold_index];
  assign hold_set_mask = walk_busy ? walk_mask : cl_dword_mask[hold_index];

  // CL: LINE READS AND PINS
  assign cl_read_slot = cl_slot[cl_first_line];
  assign cl_read_want = cl_valid & cl_loadable[cl_first_line];

  always_comb begin
    cl_pin_mask = assembly_slot_mask;
    victim_exclude_group = '0;
    for (int i = 0; i < 4; i++) begin
      cl_load_valid[i] = cl_valid & cl_loadable[i];
      cl_load_slot[i] = cl_slot[i];
      if (cl_load_valid[i]) begin
        cl_pin_mask = cl_pin_mask | cl_onehot[i];
      end
      if (cl_valid && cl_hit[i]) begin
        victim_exclude_group = victim_exclude_group | cl_onehot[i];
      end
      group_hit_valid[i] = cl_valid & cl_hit[i];
      group_hit_slot[i] = cl_slot[i];
    end
  end

  // CL: WHOLE BEAT AND FIRST PASS
  logic [LANES-1:0][SLOT_BITS-1:0]   beat_slot;
  logic [LANES-1:0][4:0]             beat_dword;
  logic [2*LANES-1:0]                beat_status;
  logic [LANES-1:0]                  beat_ok;
  logic [LANES-1:0][LANES-1:0]       group_same;
  logic [LANES-1:0][LANES-1:0]       beat_same;
  logic [SLOTS-1:0]                  beat_slot_mask;
  logic [SLOT_BITS-1:0]              beat_first_slot;
  logic [LANES-1:0]                  beat_candidate;
  logic [LANES-1:0]                  beat_first_select;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (cl_member[k]) begin
        beat_slot[k] = slot_after[cl_lane_line[k]];
        beat_dword[k] = cl_lane_dword[k];
        beat_status[2*k +: 2] = cl_status[2*k +: 2];
      end else begin
        beat_slot[k] = assembly_slot[k];
        beat_dword[k] = assembly_dword[k];
        beat_status[2*k +: 2] = assembly_status[2*k +: 2];
      end
      beat_ok[k] = (beat_status[2*k +: 2] == ST_OK);
    end
    for (int m = 0; m < LANES; m++) begin
      for (int k = 0; k < LANES; k++) begin
        group_same[m][k] = cl_pair_equal[m][k] & cl_ok[m] & cl_ok[k];
        beat_same[m][k] = assembly_same[m][k] | group_same[m][k];
      end
    end
  end

  assign beat_slot_mask = assembly_slot_mask | group_slot_mask;

  // The first pass is found by line index within this group and by slot among earlier groups,
  // since no line is in two groups. This keeps the victim out of the path.
  logic [LANES-1:0]     first_onehot;
  logic                 first_here;
  logic [1:0]           first_line_index;
  logic [SLOT_BITS-1:0] first_assembly_slot;
  logic [LANES-1:0]     seen_ok;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      seen_ok[k] = 1'b0;
      for (int m = 0; m < k; m++) begin
        seen_ok[k] = seen_ok[k] | beat_ok[m];
      end
    end
    first_onehot = beat_ok & ~seen_ok;
    first_here = |(first_onehot & cl_member);
    first_line_index = '0;
    first_assembly_slot = '0;
    for (int k = 0; k < LANES; k++) begin
      if (first_onehot[k]) begin
        first_line_index = first_line_index | cl_lane_line[k];
        first_assembly_slot = first_assembly_slot | assembly_slot[k];
      end
    end
    beat_first_slot = first_here ? slot_after[first_line_index] : first_assembly_slot;
    for (int k = 0; k < LANES; k++) begin
      if (first_here) begin
        beat_candidate[k] = beat_ok[k] & cl_member[k] & (cl_lane_line[k] == first_line_index);
      end else begin
        beat_candidate[k] = beat_ok[k] & ~cl_member[k] & (assembly_slot[k] == first_assembly_slot);
      end
      for (int m = 0; m < k; m++) begin
        if (beat_ok[m] && beat_same[m][k]) begin
          beat_candidate[k] = 1'b0;
        end
      end
    end
  end

  generate
    if (ALU_LANES >= LANES) begin : g_first_all
      assign beat_first_select = beat_candidate;
    end else begin : g_first_shared
      // Lane k is served by ALU lane k % ALU_LANES, so a lane waits while a lower one of its ALU
      // lane is taken.
      always_comb begin
        for (int k = 0; k < LANES; k++) begin
          beat_first_select[k] = beat_candidate[k];
          for (int m = k % ALU_LANES; m < k; m = m + ALU_LANES) begin
            if (beat_candidate[m]) begin
              beat_first_select[k] = 1'b0;
            end
          end
        end
      end
    end
  endgenerate

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_valid <= 1'b0;
      assembly_active <= 1'b0;
      assembly_park <= 1'b0;
      assembly_slot_mask <= '0;
      assembly_same_q <= '0;
      decided_valid <= 1'b0;
      decided_park_base <= 1'b0;
      walk_pending <= '0;
      held_to_group <= 1'b0;
      held_to_assembly <= 1'b0;
      held_to_decided <= 1'b0;
      decision_set_q <= 1'b0;
      hold_done <= '0;
      held_seen <= 1'b0;
    end else begin
      decision_set_q <= decision_set;
      held_to_group <= cl_valid & ~cl_take & ~walk_busy;
      held_to_assembly <= normal_leave & ~cl_last;
      held_to_decided <= normal_leave & cl_last;
      if (cl_take) begin
        cl_valid <= fe_valid;
        hold_done <= '0;
        held_seen <= 1'b0;
      end else begin
        held_seen <= held_seen_now;
        if (!walk_busy) begin
          hold_done <= hold_done | (hold_pending & hold_index_onehot);
        end
      end
      if (queue_write) begin
        for (int k = 0; k < LANES; k++) begin
          walk_pending[k] <= beat_ok[k] & ~decision_lanes[k];
        end
      end else if (held_to_decided && !decided_parked) begin
        walk_pending <= '0;
      end else if (walk_step) begin
        walk_pending <= walk_pending & ~walk_lanes;
      end
      if (normal_leave) begin
        if (cl_last) begin
          assembly_active <= 1'b0;
          assembly_park <= 1'b0;
          assembly_slot_mask <= '0;
          assembly_same_q <= '0;
        end else begin
          assembly_active <= 1'b1;
          assembly_park <= beat_park;
          assembly_slot_mask <= beat_slot_mask;
          assembly_same_q <= pack_pairs(beat_same);
        end
      end else begin
        assembly_park <= assembly_park_now;
      end
      if (normal_leave && cl_last) begin
        decided_valid <= 1'b1;
        decided_park_base <= beat_park;
      end else if ((decided_parked && !walk_busy) || direct_done) begin
        decided_valid <= 1'b0;
        decided_park_base <= 1'b0;
      end else begin
        decided_park_base <= decided_parked;
      end
    end
  end

  // GROUP DATA
  // The group and decided registers hang on gates that open exactly when they load, so they
  // need no enables of their own.
  logic group_clk;
  logic decided_clk;
  logic group_load;

  assign group_load = cl_take & fe_valid;

  iau_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    cl_last <= fe_last;
    cl_special <= rl_special;
    cl_op <= fe_op;
    cl_tag <= fe_tag;
    cl_member <= fe_member;
    cl_ok <= rl_ok;
    cl_status <= fe_status;
    cl_line <= fe_line;
    cl_lane_line <= fe_lane_line;
    cl_lane_dword <= fe_lane_dword;
    cl_operand <= fe_operand;
    cl_compare <= fe_compare;
    cl_needed <= rl_needed & {4{~rl_special}};
    cl_first_line <= rl_first_line;
    cl_dword_mask <= rl_dword_mask;
    cl_pair_equal_q <= pack_pairs(rl_pair_equal);
  end

  always_ff @(posedge data_clk) begin
    if (group_load) begin
      cl_loadable <= rl_loadable & {4{~rl_special}};
      cl_hit <= rl_hit;
      cl_slot <= rl_slot;
      cl_onehot <= rl_onehot;
    end else if (allocate) begin
      cl_hit[allocate_index] <= 1'b1;
      cl_slot[allocate_index] <= victim_slot;
      cl_onehot[allocate_index] <= victim_onehot;
      cl_loadable[allocate_index] <= 1'b0;
    end
  end

  // ASSEMBLY DATA
  always_ff @(posedge data_clk) begin
    if (normal_leave && !cl_last) begin
      for (int k = 0; k < LANES; k++) begin
        if (cl_member[k]) begin
          assembly_slot[k] <= beat_slot[k];
          assembly_dword[k] <= beat_dword[k];
          assembly_status[2*k +: 2] <= beat_status[2*k +: 2];
        end
      end
    end
  end

  // PAIR AND OPERAND VIEWS
  logic [PAIRS-1:0]    decided_same_q;
  logic [32*LANES-1:0] decided_operand_n;
  logic [32*LANES-1:0] decided_compare_n;

  assign cl_pair_equal = unpack_pairs(cl_pair_equal_q);
  assign assembly_same = unpack_pairs(assembly_same_q);
  assign decided_same = unpack_pairs(decided_same_q);
  assign decided_operand = ~decided_operand_n;
  assign decided_compare = ~decided_compare_n;

  // DECIDED BEAT DATA
  // Loaded whenever a last group sits in CL and the register is free, whether or not the group
  // leaves, so that the wide enable does not wait for the decision.
  logic decided_load;

  assign decided_load = cl_valid & cl_last & ~cl_special & decided_free;

  iau_clock_gate u_decided_gate (
    .clk         (clk),
    .enable      (decided_load),
    .test_enable (scan_en),
    .gclk        (decided_clk)
  );

  always_ff @(posedge decided_clk) begin
    decided_tag <= cl_tag;
    decided_op <= cl_op;
    decided_status <= beat_status;
    decided_slot <= beat_slot;
    decided_dword <= beat_dword;
    decided_operand_n <= ~cl_operand;
    decided_compare_n <= ~cl_compare;
    decided_slot_mask <= beat_slot_mask;
    decided_same_q <= pack_pairs(beat_same);
    decided_first_slot <= beat_first_slot;
    decided_first_select <= beat_first_select;
    decided_single <= ~|(beat_ok & ~beat_first_select);
    decided_line_valid <= cl_loadable;
    decided_line_slot <= cl_slot;
  end

  assign busy = cl_valid | assembly_active;

  // FRONT END CONTRACT
  logic beat_open_next;

  assign beat_open_next = normal_leave ? ~cl_last : assembly_active;

  always_ff @(posedge clk) begin
    if (rst_n && fe_valid && cl_take) begin
      first_group_starts_beat: assert (fe_first == !beat_open_next);
    end
  end

endmodule
