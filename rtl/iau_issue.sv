// IS stage and the pass pipeline behind it.
module iau_issue
  import iau_pkg::*;
#(
  parameter int ALU_LANES = 16,
  parameter int WORKING = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // DIRECT BEAT
  input  logic                                direct_valid,
  input  logic [7:0]                          direct_tag,
  input  logic [3:0]                          direct_op,
  input  logic [2*LANES-1:0]                  direct_status,
  input  logic [LANES-1:0][SLOT_BITS-1:0]     direct_slot,
  input  logic [LANES-1:0][4:0]               direct_dword,
  input  logic [32*LANES-1:0]                 direct_operand,
  input  logic [32*LANES-1:0]                 direct_compare,
  input  logic [SLOTS-1:0]                    direct_slot_mask,
  input  logic [LANES-1:0][LANES-1:0]         direct_same,
  input  logic [SLOT_BITS-1:0]                direct_first_slot,
  input  logic [LANES-1:0]                    direct_first_select,
  input  logic                                direct_single,
  input  logic [3:0]                          direct_line_valid,
  input  logic [3:0][SLOT_BITS-1:0]           direct_line_slot,
  output logic                                direct_done,

  // REPLAY BEAT
  input  logic                                replay_valid,
  input  logic                                replay_ready,
  input  logic [7:0]                          replay_tag,
  input  logic [3:0]                          replay_op,
  input  logic [2*LANES-1:0]                  replay_status,
  input  logic [LANES-1:0][SLOT_BITS-1:0]     replay_slot,
  input  logic [LANES-1:0][4:0]               replay_dword,
  input  logic [32*LANES-1:0]                 replay_operand,
  input  logic [32*LANES-1:0]                 replay_compare,
  input  logic [SLOTS-1:0]                    replay_slot_mask,
  input  logic [LANES-1:0][LANES-1:0]         replay_same,
  input  logic [SLOT_BITS-1:0]                replay_first_slot,
  input  logic [LANES-1:0]                    replay_first_select,
  input  logic                                replay_single,
  output logic                                replay_start,
  output logic                                replay_done,
  output logic                                hold_intake,

  // WORKING LINES
  input  logic [WORKING-1:0]            line_valid,
  input  logic [WORKING-1:0][SLOT_BITS-1:0] line_slot,
  input  logic [WORKING-1:0]            line_ready,
  input  logic [3:0]                          cl_load_valid,
  input  logic [3:0][SLOT_BITS-1:0]           cl_load_slot,
  input  logic                                cl_read_want,
  input  logic [SLOT_BITS-1:0]                cl_read_slot,
  output logic                                load_request,
  output logic [SLOT_BITS-1:0]                load_slot,
  output logic                                load_urgent,
  output logic                                issue_pin_valid,
  output logic [SLOT_BITS-1:0]                issue_pin_slot,
  output logic [SLOTS-1:0]                    issue_pin_mask,

  // RESPONSE CREDIT
  input  logic                                credit_ok,
  output logic                                credit_take,

  // LANE ISSUE
  output logic [ALU_LANES-1:0]                lane_valid,
  output logic [3:0]                          lane_op,
  output logic [ALU_LANES-1:0][31:0]          lane_operand,
  output logic [ALU_LANES-1:0][31:0]          lane_compare,
  output logic [ALU_LANES-1:0][4:0]           lane_dword,
  output logic [ALU_LANES-1:0][3:0]           lane_index,

  // PASS PIPELINE
  output logic                                ex1_valid,
  output logic [1:0]                          ex1_line,
  output logic                                ex2_valid,
  output logic [1:0]                          ex2_line,
  output logic                                forward_ex2_same,
  output logic                                forward_result_same,
  output logic                                result_valid,
  output logic [1:0]                          result_line,
  output logic [SLOT_BITS-1:0]                result_slot,
  output logic                                result_first,
  output logic                                result_last,
  output logic                                result_empty,
  output logic [7:0]                          result_tag,
  output logic [2*LANES-1:0]                  result_status,
  output logic [SLOTS-1:0]                    pass_slot_mask,

  output logic                                busy
);

  // BEAT IN PROGRESS
  logic                    active;
  logic                    active_replay;
  logic [LANES-1:0]        remaining;
  logic [LANES-1:0]        next_select;
  logic [SLOT_BITS-1:0]    next_slot;
  logic                    next_last;

  // SOURCE
  logic                                source_replay;
  logic                                source_valid;
  logic [7:0]                          source_tag;
  logic [3:0]                          source_op;
  logic [2*LANES-1:0]                  source_status;
  logic [LANES-1:0][SLOT_BITS-1:0]     source_slot;
  logic [LANES-1:0][4:0]               source_dword;
  logic [32*LANES-1:0]                 source_operand;
  logic [32*LANES-1:0]                 source_compare;
  logic [LANES-1:0][LANES-1:0]         source_same;
  logic [LANES-1:0]                    source_ok;

  assign source_replay = active ? active_replay : ~direct_valid;
  assign source_valid = active | direct_valid | replay_ready;

  always_comb begin
    if (source_replay) begin
      source_tag = replay_tag;
      source_op = replay_op;
      source_status = replay_status;
      source_slot = replay_slot;
      source_dword = replay_dword;
      source_operand = replay_operand;
      source_compare = replay_compare;
      source_same = replay_same;
    end else begin
      source_tag = direct_tag;
      source_op = direct_op;
      source_status = direct_status;
      source_slot = direct_slot;
      source_dword = direct_dword;
      source_operand = direct_operand;
      source_compare = direct_compare;
      source_same = direct_same;
    end
    for (int k = 0; k < LANES; k++) begin
      source_ok[k] = (source_status[2*k +: 2] == ST_OK);
    end
  end

  // THIS PASS
  logic [LANES-1:0]                 select_now;
  logic [LANES-1:0]                 remaining_now;
  logic [SLOT_BITS-1:0]             slot_now;
  logic                             empty_now;
  logic [WORKING-1:0]         line_match;
  logic [1:0]                       line_now;
  logic                             line_ok;
  logic                             issue;
  logic [LANES-1:0]                 remaining_after;
  logic                             last_now;

  always_comb begin
    if (active) begin
      select_now = next_select;
      remaining_now = remaining;
      slot_now = next_slot;
    end else if (source_replay) begin
      select_now = replay_first_select;
      remaining_now = source_ok;
      slot_now = replay_first_slot;
    end else begin
      select_now = direct_first_select;
      remaining_now = source_ok;
      slot_now = direct_first_slot;
    end
  end

  assign empty_now = ~active & ~|source_ok;

  always_comb begin
    line_now = 2'd0;
    for (int w = 0; w < WORKING; w++) begin
      line_match[w] = line_valid[w] & line_ready[w] & (line_slot[w] == slot_now);
      if (line_match[w]) begin
        line_now = 2'(w);
      end
    end
  end

  assign line_ok = empty_now | (|line_match);
  assign issue = source_valid & line_ok & (active | credit_ok);
  // Whether this pass is the beat's last comes from flags worked out when the pass was formed.
  assign remaining_after = remaining_now & ~select_now;
  assign last_now = active ? next_last : (source_replay ? replay_single : direct_single);


  // DIRECT BEAT DONE
  // The same condition as issue & last_now for a direct beat, with the working-line compares done
  // on each slot source apart, because it reaches cl_take and the front end.
  logic [WORKING-1:0] next_match;
  logic [WORKING-1:0] direct_match;
  logic [LANES-1:0]   direct_ok;

  always_comb begin
    for (int w = 0; w < WORKING; w++) begin
      next_match[w] = line_valid[w] & line_ready[w] & (line_slot[w] == next_slot);
      direct_match[w] = line_valid[w] & line_ready[w] & (line_slot[w] == direct_first_slot);
    end
    for (int k = 0; k < LANES; k++) begin
      direct_ok[k] = (direct_status[2*k +: 2] == ST_OK);
    end
  end

  assign direct_done = active ? (~active_replay & next_last & (|next_match)) : (direct_valid & direct_single & credit_ok & (~|direct_ok | (|direct_match)));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      direct_done_matches_issue: assert (direct_done == (issue & last_now & ~source_replay));
    end
  end
  assign replay_done = issue & last_now & source_replay;
  assign replay_start = issue & ~active & source_replay;
  assign credit_take = issue & ~active;

  // NEXT PASS FORMATION
  logic [SLOT_BITS-1:0] formed_slot;
  logic [LANES-1:0]     formed_candidate;
  logic [LANES-1:0]     formed_select;

  always_comb begin
    formed_slot = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (remaining_after[k]) begin
        formed_slot = source_slot[k];
      end
    end
    for (int k = 0; k < LANES; k++) begin
      formed_candidate[k] = remaining_after[k] & (source_slot[k] == formed_slot);
      for (int m = 0; m < k; m++) begin
        if (remaining_after[m] && source_same[m][k]) begin
          formed_candidate[k] = 1'b0;
        end
      end
    end
  end

  generate
    if (ALU_LANES >= LANES) begin : g_form_all
      assign formed_select = formed_candidate;
    end else begin : g_form_shared
      always_comb begin
        for (int k = 0; k < LANES; k++) begin
          formed_select[k] = formed_candidate[k];
          for (int m = k % ALU_LANES; m < k; m = m + ALU_LANES) begin
            if (formed_candidate[m]) begin
              formed_select[k] = 1'b0;
            end
          end
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_replay <= 1'b0;
      remaining <= '0;
      next_select <= '0;
      next_slot <= '0;
      next_last <= 1'b0;
    end else if (issue) begin
      active <= ~last_now;
      active_replay <= source_replay;
      remaining <= remaining_after;
      next_select <= formed_select;
      next_slot <= formed_slot;
      next_last <= ~|(remaining_after & ~formed_select);
    end
  end

  // LANE ASSIGNMENT
  assign lane_op = source_op;

  generate
    if (ALU_LANES >= LANES) begin : g_lanes_direct
      always_comb begin
        for (int j = 0; j < ALU_LANES; j++) begin
          lane_valid[j] = issue & select_now[j];
          lane_operand[j] = source_operand[32*j +: 32];
          lane_compare[j] = source_compare[32*j +: 32];
          lane_dword[j] = source_dword[j];
          lane_index[j] = 4'(j);
        end
      end
    end else begin : g_lanes_shared
      // Lane k is served by ALU lane k % ALU_LANES, and a pass never takes two lanes of one ALU lane.
      always_comb begin
        for (int j = 0; j < ALU_LANES; j++) begin
          lane_valid[j] = 1'b0;
          lane_operand[j] = source_operand[32*j +: 32];
          lane_compare[j] = source_compare[32*j +: 32];
          lane_dword[j] = source_dword[j];
          lane_index[j] = 4'(j);
          for (int k = j + ALU_LANES; k < LANES; k = k + ALU_LANES) begin
            if (select_now[k]) begin
              lane_operand[j] = source_operand[32*k +: 32];
              lane_compare[j] = source_compare[32*k +: 32];
              lane_dword[j] = source_dword[k];
              lane_index[j] = 4'(k);
            end
          end
          for (int k = j; k < LANES; k = k + ALU_LANES) begin
            if (select_now[k]) begin
              lane_valid[j] = issue;
            end
          end
        end
      end
    end
  endgenerate

  // PASS PIPELINE REGISTERS
  logic [SLOT_BITS-1:0] ex1_slot;
  logic                 ex1_first;
  logic                 ex1_last;
  logic                 ex1_empty;
  logic [7:0]           ex1_tag;
  logic [2*LANES-1:0]   ex1_status;
  logic [SLOT_BITS-1:0] ex2_slot;
  logic                 ex2_first;
  logic                 ex2_last;
  logic                 ex2_empty;
  logic [7:0]           ex2_tag;
  logic [2*LANES-1:0]   ex2_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex1_valid <= 1'b0;
      ex2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      ex1_valid <= issue;
      ex2_valid <= ex1_valid;
      result_valid <= ex2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ex1_line <= line_now;
      ex1_slot <= slot_now;
      ex1_first <= ~active;
      ex1_last <= last_now;
      ex1_empty <= empty_now;
      ex1_tag <= source_tag;
      ex1_status <= source_status;
    end
    if (ex1_valid) begin
      ex2_line <= ex1_line;
      ex2_slot <= ex1_slot;
      ex2_first <= ex1_first;
      ex2_last <= ex1_last;
      ex2_empty <= ex1_empty;
      ex2_tag <= ex1_tag;
      ex2_status <= ex1_status;
    end
    if (ex2_valid) begin
      result_line <= ex2_line;
      result_slot <= ex2_slot;
      result_first <= ex2_first;
      result_last <= ex2_last;
      result_empty <= ex2_empty;
      result_tag <= ex2_tag;
      result_status <= ex2_status;
    end
  end

  // SLOTS IN THE PASS PIPELINE
  always_comb begin
    pass_slot_mask = '0;
    pass_slot_mask[ex1_slot] = ex1_valid;
    pass_slot_mask[ex2_slot] = pass_slot_mask[ex2_slot] | ex2_valid;
    pass_slot_mask[result_slot] = pass_slot_mask[result_slot] | result_valid;
  end

  // FORWARDING
  assign forward_ex2_same = ex1_valid & ex2_valid & ~ex1_empty & ~ex2_empty & (ex1_slot == ex2_slot);
  assign forward_result_same = ex1_valid & result_valid & ~ex1_empty & ~result_empty & (ex1_slot == result_slot);

  // LINE LOAD REQUESTS
  logic [LANES-1:0] direct_missing;
  logic [LANES-1:0] replay_missing;
  logic [3:0]       cl_missing;
  logic [3:0]       line_missing;
  logic             now_missing;

  function automatic logic held_in_line(input logic [SLOT_BITS-1:0] slot,
                                        input logic [WORKING-1:0] valid,
                                        input logic [WORKING-1:0][SLOT_BITS-1:0] slots);
    logic found;
    found = 1'b0;
    for (int w = 0; w < WORKING; w++) begin
      if (valid[w] && slots[w] == slot) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  always_comb begin
    now_missing = source_valid & ~empty_now & ~held_in_line(slot_now, line_valid, line_slot);
    for (int k = 0; k < LANES; k++) begin
      direct_missing[k] = direct_valid & (direct_status[2*k +: 2] == ST_OK) & ~held_in_line(direct_slot[k], line_valid, line_slot);
      replay_missing[k] = replay_ready & (replay_status[2*k +: 2] == ST_OK) & ~held_in_line(replay_slot[k], line_valid, line_slot);
    end
    for (int i = 0; i < 4; i++) begin
      cl_missing[i] = cl_load_valid[i] & ~held_in_line(cl_load_slot[i], line_valid, line_slot) & ~(cl_read_want & (cl_load_slot[i] == cl_read_slot));
      line_missing[i] = direct_valid & direct_line_valid[i] & ~held_in_line(direct_line_slot[i], line_valid, line_slot);
    end
  end

  // The lines of waiting beats are looked for one cycle ahead. The line buffer drops a request
  // whose slot has been loaded meanwhile.
  logic                 lane_load_valid;
  logic [SLOT_BITS-1:0] lane_load_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_load_valid <= 1'b0;
    end else begin
      lane_load_valid <= (|direct_missing) | (|replay_missing);
    end
    if (|direct_missing) begin
      for (int k = LANES - 1; k >= 0; k--) begin
        if (direct_missing[k]) begin
          lane_load_slot <= direct_slot[k];
        end
      end
    end else begin
      for (int k = LANES - 1; k >= 0; k--) begin
        if (replay_missing[k]) begin
          lane_load_slot <= replay_slot[k];
        end
      end
    end
  end

  always_comb begin
    load_request = 1'b1;
    load_urgent = 1'b0;
    load_slot = slot_now;
    if (now_missing) begin
      load_urgent = 1'b1;
    end else if (|line_missing) begin
      for (int i = 3; i >= 0; i--) begin
        if (line_missing[i]) begin
          load_slot = direct_line_slot[i];
        end
      end
    end else if (|cl_missing) begin
      for (int i = 3; i >= 0; i--) begin
        if (cl_missing[i]) begin
          load_slot = cl_load_slot[i];
        end
      end
    end else if (lane_load_valid) begin
      load_slot = lane_load_slot;
    end else begin
      load_request = 1'b0;
    end
  end

  // WORKING LINE PINS
  assign issue_pin_valid = source_valid & ~empty_now;
  assign issue_pin_slot = slot_now;
  assign issue_pin_mask = (direct_valid ? direct_slot_mask : '0) | (replay_ready ? replay_slot_mask : '0);

  // REPLAY WAIT
  // A ready head that has waited 16 cycles stops the intake, so that bubbles reach IS.
  logic [4:0] replay_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || replay_start || !replay_ready) begin
      replay_wait <= 5'd0;
    end else if (replay_wait != 5'd16) begin
      replay_wait <= replay_wait + 5'd1;
    end
  end

  assign hold_intake = (replay_wait == 5'd16);
  assign busy = active | direct_valid | replay_valid;

endmodule
