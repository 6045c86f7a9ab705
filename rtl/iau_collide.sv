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
  output logic [3:0][SLOTS-1:0]               hold_read_onehot,
  input  logic [3:0][DWORDS-1:0]              hold_read_mask,

  // VICTIM AND ALLOCATION
  input  logic                                victim_found,
  input  logic [SLOT_BITS-1:0]                victim_slot,
  input  logic [SLOTS-1:0]                    victim_onehot,
  input  logic                                victim_dirty,
  input  logic [LINE_ADDR_BITS-1:0]           victim_line,
  output logic [SLOTS-1:0]                    victim_exclude_group,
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
  output logic [SLOTS-1:0]                    use_increment,
  output logic [SLOTS-1:0]                    parked_increment,
  output logic [SLOTS-1:0]                    parked_decrement,
  output logic [3:0]                          hold_set_valid,
  output logic [3:0][SLOTS-1:0]               hold_set_onehot,
  output logic [3:0][DWORDS-1:0]              hold_set_mask,

  // LINE READS AND PINS
  output logic                                cl_read_want,
  output logic [SLOT_BITS-1:0]                cl_read_slot,
  output logic [3:0]                          cl_load_valid,
  output logic [3:0][SLOT_BITS-1:0]           cl_load_slot,
  output logic [SLOTS-1:0]                    cl_pin_mask,

  // OP QUEUE
  input  logic                                queue_can_enqueue,
  output logic                                queue_enqueue,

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

  // BEAT ASSEMBLY REGISTERS
  logic                                assembly_active;
  logic                                assembly_park;
  logic [SLOTS-1:0]                    assembly_slot_mask;
  logic [LANES-1:0][LANES-1:0]         assembly_same;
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
  logic [3:0]                  rl_evicted;
  logic [3:0]                  rl_loadable;
  logic [1:0]                  rl_first_line;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rl_allocated[i] = allocate & (fe_line[i] == allocate_line);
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

  // CL: PARK DECISION
  logic [3:0][SLOT_BITS-1:0]   slot_after;
  logic [3:0][SLOTS-1:0]       onehot_after;
  logic [3:0]                  line_filling;
  logic [3:0]                  line_held;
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
      line_held[i] = cl_needed[i] & cl_hit[i] & (|(hold_read_mask[i] & cl_dword_mask[i]));
    end
  end

  assign hold_read_onehot = cl_onehot;
  assign group_park = (|line_filling) | (|line_held);
  assign beat_park = assembly_park | group_park;
  assign decided_free = ~decided_valid | decided_parked | direct_done;
  assign beat_go = decided_free & (~beat_park | queue_can_enqueue);
  assign normal_leave = cl_valid & ~cl_special & slots_ready & (~cl_last | beat_go);
  assign flush_start = cl_valid & cl_special & ~flush_busy;
  assign flush_tag = cl_tag;
  assign cl_leave = normal_leave | flush_start;
  assign cl_take = ~cl_valid | cl_leave;

  // CL: COUNTS AND HOLDS
  logic [SLOTS-1:0] group_slot_mask;
  logic             hold_enable;

  always_comb begin
    group_slot_mask = '0;
    for (int i = 0; i < 4; i++) begin
      if (cl_needed[i]) begin
        group_slot_mask = group_slot_mask | onehot_after[i];
      end
    end
  end

  // Every group but the last sets its holds at once, because the beat may still park. A beat
  // that goes direct takes its parked counts back, which clears those holds.
  assign hold_enable = normal_leave & (~cl_last | beat_park);
  assign use_increment = normal_leave ? group_slot_mask : '0;
  assign parked_increment = hold_enable ? group_slot_mask : '0;
  assign parked_decrement = (normal_leave & cl_last & ~beat_park) ? assembly_slot_mask : '0;
  assign queue_enqueue = normal_leave & cl_last & beat_park;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hold_set_valid[i] = hold_enable & cl_needed[i];
      hold_set_onehot[i] = onehot_after[i];
      hold_set_mask[i] = cl_dword_mask[i];
    end
  end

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
      assembly_same <= '0;
      decided_valid <= 1'b0;
      decided_parked <= 1'b0;
    end else begin
      if (cl_take) begin
        cl_valid <= fe_valid;
      end
      if (normal_leave) begin
        if (cl_last) begin
          assembly_active <= 1'b0;
          assembly_park <= 1'b0;
          assembly_slot_mask <= '0;
          assembly_same <= '0;
        end else begin
          assembly_active <= 1'b1;
          assembly_park <= beat_park;
          assembly_slot_mask <= beat_slot_mask;
          assembly_same <= beat_same;
        end
      end
      if (normal_leave && cl_last) begin
        decided_valid <= 1'b1;
        decided_parked <= beat_park;
      end else if (decided_parked || direct_done) begin
        decided_valid <= 1'b0;
        decided_parked <= 1'b0;
      end
    end
  end

  // GROUP DATA
  always_ff @(posedge data_clk) begin
    if (cl_take && fe_valid) begin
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
      cl_loadable <= rl_loadable & {4{~rl_special}};
      cl_dword_mask <= rl_dword_mask;
      cl_pair_equal <= rl_pair_equal;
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

  // DECIDED BEAT DATA
  // Loaded whenever a last group sits in CL and the register is free, whether or not the group
  // leaves, so that the wide enable does not wait for the decision.
  logic decided_load;

  assign decided_load = cl_valid & cl_last & ~cl_special & decided_free;

  always_ff @(posedge data_clk) begin
    if (decided_load) begin
      decided_tag <= cl_tag;
      decided_op <= cl_op;
      decided_status <= beat_status;
      decided_slot <= beat_slot;
      decided_dword <= beat_dword;
      decided_operand <= cl_operand;
      decided_compare <= cl_compare;
      decided_slot_mask <= beat_slot_mask;
      decided_same <= beat_same;
      decided_first_slot <= beat_first_slot;
      decided_first_select <= beat_first_select;
      decided_single <= ~|(beat_ok & ~beat_first_select);
      decided_line_valid <= cl_loadable;
      decided_line_slot <= cl_slot;
    end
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
