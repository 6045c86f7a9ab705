// Core of the image atomic unit, from the CL stage to the response.
module iau_core
  import iau_pkg::*;
#(
  parameter int ALU_LANES = iau_pkg::ALU_LANES_DEFAULT,
  parameter int L2_REQ_CREDITS = 8,
  parameter int RSP_CREDITS = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // FRONT END BOUNDARY
  input  logic                            fe_valid,
  input  logic                            fe_first,
  input  logic                            fe_last,
  input  logic [3:0]                      fe_op,
  input  logic [7:0]                      fe_tag,
  input  logic [LANES-1:0]                fe_member,
  input  logic [2*LANES-1:0]              fe_status,
  input  logic [3:0][LINE_ADDR_BITS-1:0]  fe_line,
  input  logic [3:0]                      fe_line_valid,
  input  logic [LANES-1:0][1:0]           fe_lane_line,
  input  logic [LANES-1:0][4:0]           fe_lane_dword,
  input  logic [32*LANES-1:0]             fe_operand,
  input  logic [32*LANES-1:0]             fe_compare,
  output logic                            cl_take,
  output logic                            core_idle,
  output logic                            flush_done,
  output logic                            hold_intake,

  // RESPONSE CHANNEL
  output logic                            rsp_valid,
  output logic [7:0]                      rsp_tag,
  output logic [2*LANES-1:0]              rsp_status,
  output logic [32*LANES-1:0]             rsp_data,
  input  logic                            rsp_credit,

  // L2 CHANNELS
  output logic                            l2_req_valid,
  output logic                            l2_req_write,
  output logic [SLOT_BITS-1:0]            l2_req_id,
  output logic [LINE_ADDR_BITS-1:0]       l2_req_line,
  output logic [LINE_BITS-1:0]            l2_req_data,
  input  logic                            l2_req_credit,
  input  logic                            l2_fill_valid,
  input  logic [SLOT_BITS-1:0]            l2_fill_id,
  input  logic [LINE_BITS-1:0]            l2_fill_data,
  output logic                            l2_fill_credit
);

  localparam int LANE_GROUPS = ALU_LANES / 4;

  // Eight ALU lanes change lines every four passes, which three working lines keep up with.
  localparam int WORKING = (ALU_LANES >= LANES) ? 4 : 3;

  // LINE TAGS
  logic [3:0]                          lookup_hit;
  logic [3:0][SLOT_BITS-1:0]           lookup_slot;
  logic [3:0][SLOTS-1:0]               lookup_onehot;
  logic [3:0]                          lookup_valid;
  logic [SLOTS-1:0]                    victim_onehot;
  logic [SLOTS-1:0]                    slot_valid;
  logic [SLOTS-1:0]                    slot_filling;
  logic [SLOTS-1:0]                    slot_dirty;
  logic [SLOTS-1:0]                    slot_parked;
  logic [SLOTS-1:0]                    hold_walk_onehot;
  logic [SLOTS-1:0]                    hold_line_onehot;
  logic                                hold_read_walk;
  logic [DWORDS-1:0]                   hold_read_mask;
  logic                                victim_found;
  logic [SLOT_BITS-1:0]                victim_slot;
  logic                                victim_dirty;
  logic [SLOTS-1:0]                    victim_exclude_group;
  logic [3:0]                          group_hit_valid;
  logic [3:0][SLOT_BITS-1:0]           group_hit_slot;
  logic [SLOT_BITS-1:0]                tag_read_slot;
  logic [LINE_ADDR_BITS-1:0]           tag_read_line;
  logic                                allocate;
  logic [LINE_ADDR_BITS-1:0]           allocate_line;
  logic [SLOTS-1:0]                    slot_busy;
  logic [SLOTS-1:0]                    assembly_slots;
  logic                                walk_busy;
  logic [SLOTS-1:0]                    pass_slot_mask;
  logic                                hold_set_valid;
  logic [SLOT_BITS-1:0]                hold_set_slot;
  logic [DWORDS-1:0]                   hold_set_mask;

  // COLLISION AND DECIDED BEAT
  logic                                job_space;
  logic                                job_push;
  logic [SLOT_BITS-1:0]                job_slot;
  logic [LINE_ADDR_BITS-1:0]           job_line;
  logic [LINE_ADDR_BITS-1:0]           job_old_line;
  logic                                job_writeback;
  logic                                cl_read_want;
  logic [SLOT_BITS-1:0]                cl_read_slot;
  logic [3:0]                          cl_load_valid;
  logic [3:0][SLOT_BITS-1:0]           cl_load_slot;
  logic [SLOTS-1:0]                    cl_pin_mask;
  logic                                queue_can_enqueue;
  logic                                queue_enqueue;
  logic                                queue_write;
  logic                                hold_set_confirm;
  logic                                direct_done;
  logic                                decided_valid;
  logic                                decided_parked;
  logic [7:0]                          decided_tag;
  logic [3:0]                          decided_op;
  logic [2*LANES-1:0]                  decided_status;
  logic [LANES-1:0][SLOT_BITS-1:0]     decided_slot;
  logic [LANES-1:0][4:0]               decided_dword;
  logic [32*LANES-1:0]                 decided_operand;
  logic [32*LANES-1:0]                 decided_compare;
  logic [SLOTS-1:0]                    decided_slot_mask;
  logic [LANES-1:0][LANES-1:0]         decided_same;
  logic [SLOT_BITS-1:0]                decided_first_slot;
  logic [LANES-1:0]                    decided_first_select;
  logic                                decided_single;
  logic [3:0]                          decided_line_valid;
  logic [3:0][SLOT_BITS-1:0]           decided_line_slot;
  logic                                flush_busy;
  logic                                flush_start;
  logic [7:0]                          flush_tag;
  logic                                collide_busy;

  // OP QUEUE
  logic                                replay_done;
  logic                                replay_start;
  logic                                hold_release_valid;
  logic                                hold_release_next;
  logic [SLOT_BITS-1:0]                hold_release_slot;
  logic [DWORDS-1:0]                   hold_release_mask;
  logic                                replay_valid;
  logic                                replay_ready;
  logic [7:0]                          replay_tag;
  logic [3:0]                          replay_op;
  logic [2*LANES-1:0]                  replay_status;
  logic [LANES-1:0][SLOT_BITS-1:0]     replay_slot;
  logic [LANES-1:0][4:0]               replay_dword;
  logic [32*LANES-1:0]                 replay_operand;
  logic [32*LANES-1:0]                 replay_compare;
  logic [SLOTS-1:0]                    replay_slot_mask;
  logic [LANES-1:0][LANES-1:0]         replay_same;
  logic [SLOT_BITS-1:0]                replay_first_slot;
  logic [LANES-1:0]                    replay_first_select;
  logic                                replay_single;
  logic                                queue_empty;

  // ISSUE AND PASS PIPELINE
  logic [WORKING-1:0]                 line_valid;
  logic [WORKING-1:0][SLOT_BITS-1:0]  line_slot;
  logic [WORKING-1:0]                 line_ready;
  logic [SLOTS-1:0]                         line_slot_mask;
  logic                                     load_request;
  logic [SLOT_BITS-1:0]                     load_slot;
  logic                                     load_urgent;
  logic                                     issue_pin_valid;
  logic [SLOT_BITS-1:0]                     issue_pin_slot;
  logic [SLOTS-1:0]                         issue_pin_mask;
  logic                                     credit_ok;
  logic                                     credit_take;
  logic [ALU_LANES-1:0]                     lane_valid;
  logic [3:0]                               lane_op;
  logic [ALU_LANES-1:0][31:0]               lane_operand;
  logic [ALU_LANES-1:0][31:0]               lane_compare;
  logic [ALU_LANES-1:0][4:0]                lane_dword;
  logic [ALU_LANES-1:0][3:0]                lane_index;
  logic                                     ex1_valid;
  logic [1:0]                               ex1_line;
  logic                                     ex2_valid;
  logic [1:0]                               ex2_line;
  logic                                     forward_ex2_same;
  logic                                     forward_result_same;
  logic                                     result_pass_valid;
  logic [1:0]                               result_line;
  logic [SLOT_BITS-1:0]                     result_slot;
  logic                                     result_first;
  logic                                     result_last;
  logic                                     result_empty;
  logic [7:0]                               result_tag;
  logic [2*LANES-1:0]                       result_status;
  logic                                     issue_busy;

  // LANES
  logic [LINE_BITS-1:0]                     ex1_data;
  logic [ALU_LANES-1:0]                     ex2_lane_valid;
  logic [ALU_LANES-1:0][4:0]                ex2_lane_dword;
  logic [ALU_LANES-1:0]                     result_lane_valid;
  logic [ALU_LANES-1:0][4:0]                result_lane_dword;
  logic [ALU_LANES-1:0][3:0]                result_lane_index;
  logic [ALU_LANES-1:0][31:0]               result_lane_old;
  logic [ALU_LANES-1:0][31:0]               result_lane_new;

  // LINE BUFFER AND L2 SIDE
  logic                                     fill_request;
  logic [SLOT_BITS-1:0]                     fill_slot;
  logic [LINE_BITS-1:0]                     fill_data;
  logic                                     fill_grant;
  logic                                     fill_done;
  logic [SLOT_BITS-1:0]                     fill_done_slot;
  logic                                     l2_read_request;
  logic [SLOT_BITS-1:0]                     l2_read_slot;
  logic                                     l2_read_grant;
  logic                                     l2_read_capture;
  logic [LINE_BITS-1:0]                     read_data;
  logic                                     l2_idle;
  logic                                     flush_writeback_valid;
  logic [SLOT_BITS-1:0]                     flush_writeback_slot;
  logic                                     flush_writeback_sent;
  logic                                     flush_clean;
  logic                                     flush_invalidate;
  logic                                     flush_response;
  logic [7:0]                               flush_response_tag;

  // LINE TAGS
  // Victim choice skips every slot that a beat between CL and its merge still needs. A replay
  // waits for the park walk, so that its release never comes before the walk has counted it.
  assign slot_busy = assembly_slots | (decided_valid ? decided_slot_mask : '0) | (replay_valid ? replay_slot_mask : '0) | pass_slot_mask;
  assign tag_read_slot = flush_busy ? flush_writeback_slot : victim_slot;

  iau_linetags u_linetags (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .table_active            (collide_busy | replay_valid | hold_release_valid),
    .lookup_line             (fe_line),
    .lookup_line_valid       (fe_line_valid),
    .lookup_hit              (lookup_hit),
    .lookup_slot             (lookup_slot),
    .lookup_onehot           (lookup_onehot),
    .lookup_valid            (lookup_valid),
    .slot_valid              (slot_valid),
    .slot_filling            (slot_filling),
    .slot_dirty              (slot_dirty),
    .slot_parked             (slot_parked),
    .hold_walk_onehot        (hold_walk_onehot),
    .hold_line_onehot        (hold_line_onehot),
    .hold_read_walk          (hold_read_walk),
    .hold_read_mask          (hold_read_mask),
    .victim_exclude_group    (victim_exclude_group),
    .group_hit_valid         (group_hit_valid),
    .group_hit_slot          (group_hit_slot),
    .victim_exclude_line     (line_slot_mask),
    .victim_found            (victim_found),
    .victim_slot             (victim_slot),
    .victim_onehot           (victim_onehot),
    .victim_dirty            (victim_dirty),
    .tag_read_slot           (tag_read_slot),
    .tag_read_line           (tag_read_line),
    .allocate                (allocate),
    .allocate_line           (allocate_line),
    .slot_busy               (slot_busy),
    .hold_set_valid          (hold_set_valid),
    .hold_set_slot           (hold_set_slot),
    .hold_set_mask           (hold_set_mask),
    .hold_set_confirm        (hold_set_confirm),
    .hold_release_valid      (hold_release_valid),
    .hold_release_slot       (hold_release_slot),
    .hold_release_mask       (hold_release_mask),
    .mark_dirty              (result_pass_valid & ~result_empty),
    .mark_dirty_slot         (result_slot),
    .mark_clean              (flush_clean),
    .mark_clean_slot         (flush_writeback_slot),
    .fill_done               (fill_done),
    .fill_done_slot          (fill_done_slot),
    .invalidate_all          (flush_invalidate)
  );

  // COLLISION
  iau_collide #(
    .ALU_LANES (ALU_LANES)
  ) u_collide (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .fe_valid             (fe_valid),
    .fe_first             (fe_first),
    .fe_last              (fe_last),
    .fe_op                (fe_op),
    .fe_tag               (fe_tag),
    .fe_member            (fe_member),
    .fe_status            (fe_status),
    .fe_line              (fe_line),
    .fe_line_valid        (fe_line_valid),
    .fe_lane_line         (fe_lane_line),
    .fe_lane_dword        (fe_lane_dword),
    .fe_operand           (fe_operand),
    .fe_compare           (fe_compare),
    .cl_take              (cl_take),
    .lookup_hit           (lookup_hit),
    .lookup_slot          (lookup_slot),
    .lookup_onehot        (lookup_onehot),
    .lookup_valid         (lookup_valid),
    .slot_filling         (slot_filling),
    .slot_parked          (slot_parked),
    .hold_walk_onehot     (hold_walk_onehot),
    .hold_line_onehot     (hold_line_onehot),
    .hold_read_walk       (hold_read_walk),
    .hold_read_mask       (hold_read_mask),
    .victim_found         (victim_found),
    .victim_slot          (victim_slot),
    .victim_onehot        (victim_onehot),
    .victim_dirty         (victim_dirty),
    .victim_line          (tag_read_line),
    .victim_exclude_group (victim_exclude_group),
    .group_hit_valid      (group_hit_valid),
    .group_hit_slot       (group_hit_slot),
    .allocate             (allocate),
    .allocate_line        (allocate_line),
    .job_space            (job_space),
    .job_push             (job_push),
    .job_slot             (job_slot),
    .job_line             (job_line),
    .job_old_line         (job_old_line),
    .job_writeback        (job_writeback),
    .assembly_slots       (assembly_slots),
    .walk_busy            (walk_busy),
    .hold_set_valid       (hold_set_valid),
    .hold_set_slot        (hold_set_slot),
    .hold_set_mask        (hold_set_mask),
    .hold_set_confirm     (hold_set_confirm),
    .hold_release_valid   (hold_release_valid),
    .hold_release_next    (hold_release_next),
    .cl_read_want         (cl_read_want),
    .cl_read_slot         (cl_read_slot),
    .cl_load_valid        (cl_load_valid),
    .cl_load_slot         (cl_load_slot),
    .cl_pin_mask          (cl_pin_mask),
    .queue_can_enqueue    (queue_can_enqueue),
    .queue_write          (queue_write),
    .queue_enqueue        (queue_enqueue),
    .direct_done          (direct_done),
    .decided_valid        (decided_valid),
    .decided_parked       (decided_parked),
    .decided_tag          (decided_tag),
    .decided_op           (decided_op),
    .decided_status       (decided_status),
    .decided_slot         (decided_slot),
    .decided_dword        (decided_dword),
    .decided_operand      (decided_operand),
    .decided_compare      (decided_compare),
    .decided_slot_mask    (decided_slot_mask),
    .decided_same         (decided_same),
    .decided_first_slot   (decided_first_slot),
    .decided_first_select (decided_first_select),
    .decided_single       (decided_single),
    .decided_line_valid   (decided_line_valid),
    .decided_line_slot    (decided_line_slot),
    .flush_busy           (flush_busy),
    .flush_start          (flush_start),
    .flush_tag            (flush_tag),
    .busy                 (collide_busy)
  );

  // OP QUEUE
  iau_opqueue u_opqueue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .enqueue_write        (queue_write),
    .enqueue              (queue_enqueue),
    .can_enqueue          (queue_can_enqueue),
    .decided_tag          (decided_tag),
    .decided_op           (decided_op),
    .decided_status       (decided_status),
    .decided_slot         (decided_slot),
    .decided_dword        (decided_dword),
    .decided_operand      (decided_operand),
    .decided_compare      (decided_compare),
    .decided_slot_mask    (decided_slot_mask),
    .decided_same         (decided_same),
    .decided_first_slot   (decided_first_slot),
    .decided_first_select (decided_first_select),
    .decided_single       (decided_single),
    .slot_valid           (slot_valid),
    .replay_start         (replay_start),
    .replay_done          (replay_done),
    .replay_valid         (replay_valid),
    .replay_ready         (replay_ready),
    .replay_tag           (replay_tag),
    .replay_op            (replay_op),
    .replay_status        (replay_status),
    .replay_slot          (replay_slot),
    .replay_dword         (replay_dword),
    .replay_operand       (replay_operand),
    .replay_compare       (replay_compare),
    .replay_slot_mask     (replay_slot_mask),
    .replay_same          (replay_same),
    .replay_first_slot    (replay_first_slot),
    .replay_first_select  (replay_first_select),
    .replay_single        (replay_single),
    .hold_release_valid   (hold_release_valid),
    .hold_release_next    (hold_release_next),
    .hold_release_slot    (hold_release_slot),
    .hold_release_mask    (hold_release_mask),
    .empty                (queue_empty)
  );

  // ISSUE
  iau_issue #(
    .ALU_LANES (ALU_LANES),
    .WORKING   (WORKING)
  ) u_issue (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .direct_valid            (decided_valid & ~decided_parked),
    .direct_tag              (decided_tag),
    .direct_op               (decided_op),
    .direct_status           (decided_status),
    .direct_slot             (decided_slot),
    .direct_dword            (decided_dword),
    .direct_operand          (decided_operand),
    .direct_compare          (decided_compare),
    .direct_slot_mask        (decided_slot_mask),
    .direct_same             (decided_same),
    .direct_first_slot       (decided_first_slot),
    .direct_first_select     (decided_first_select),
    .direct_single           (decided_single),
    .direct_line_valid       (decided_line_valid),
    .direct_line_slot        (decided_line_slot),
    .direct_done             (direct_done),
    .replay_valid            (replay_valid),
    .replay_ready            (replay_ready & ~walk_busy),
    .replay_tag              (replay_tag),
    .replay_op               (replay_op),
    .replay_status           (replay_status),
    .replay_slot             (replay_slot),
    .replay_dword            (replay_dword),
    .replay_operand          (replay_operand),
    .replay_compare          (replay_compare),
    .replay_slot_mask        (replay_slot_mask),
    .replay_same             (replay_same),
    .replay_first_slot       (replay_first_slot),
    .replay_first_select     (replay_first_select),
    .replay_single           (replay_single),
    .replay_start            (replay_start),
    .replay_done             (replay_done),
    .hold_intake             (hold_intake),
    .line_valid              (line_valid),
    .line_slot               (line_slot),
    .line_ready              (line_ready),
    .cl_load_valid           (cl_load_valid),
    .cl_load_slot            (cl_load_slot),
    .cl_read_want            (cl_read_want),
    .cl_read_slot            (cl_read_slot),
    .load_request            (load_request),
    .load_slot               (load_slot),
    .load_urgent             (load_urgent),
    .issue_pin_valid         (issue_pin_valid),
    .issue_pin_slot          (issue_pin_slot),
    .issue_pin_mask          (issue_pin_mask),
    .credit_ok               (credit_ok),
    .credit_take             (credit_take),
    .lane_valid              (lane_valid),
    .lane_op                 (lane_op),
    .lane_operand            (lane_operand),
    .lane_compare            (lane_compare),
    .lane_dword              (lane_dword),
    .lane_index              (lane_index),
    .ex1_valid               (ex1_valid),
    .ex1_line                (ex1_line),
    .ex2_valid               (ex2_valid),
    .ex2_line                (ex2_line),
    .forward_ex2_same        (forward_ex2_same),
    .forward_result_same     (forward_result_same),
    .result_valid            (result_pass_valid),
    .result_line             (result_line),
    .result_slot             (result_slot),
    .result_first            (result_first),
    .result_last             (result_last),
    .result_empty            (result_empty),
    .result_tag              (result_tag),
    .result_status           (result_status),
    .pass_slot_mask          (pass_slot_mask),
    .busy                    (issue_busy)
  );

  // ALU LANES
  logic [LANE_GROUPS-1:0] lane_clk;

  for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_lane_group
    iau_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (issue_busy | ex1_valid | ex2_valid),
      .test_enable (scan_en),
      .gclk        (lane_clk[g])
    );
  end

  for (genvar j = 0; j < ALU_LANES; j++) begin : g_lane
    iau_lane #(
      .ALU_LANES (ALU_LANES)
    ) u_lane (
      .clk                 (clk),
      .data_clk            (lane_clk[j/4]),
      .rst_n               (rst_n),
      .issue_valid         (lane_valid[j]),
      .issue_op            (lane_op),
      .issue_operand       (lane_operand[j]),
      .issue_compare       (lane_compare[j]),
      .issue_dword         (lane_dword[j]),
      .issue_index         (lane_index[j]),
      .line                (ex1_data),
      .forward_ex2_same    (forward_ex2_same),
      .ex2_valid_all       (ex2_lane_valid),
      .ex2_dword_all       (ex2_lane_dword),
      .result_new_all      (result_lane_new),
      .ex2_valid           (ex2_lane_valid[j]),
      .ex2_dword           (ex2_lane_dword[j]),
      .result_valid        (result_lane_valid[j]),
      .result_dword        (result_lane_dword[j]),
      .result_index        (result_lane_index[j]),
      .result_old          (result_lane_old[j]),
      .result_new          (result_lane_new[j])
    );
  end

  // LINE BUFFER
  iau_linebuf #(
    .ALU_LANES (ALU_LANES),
    .WORKING   (WORKING)
  ) u_linebuf (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .cl_read_want          (cl_read_want),
    .cl_read_slot          (cl_read_slot),
    .load_request          (load_request),
    .load_slot             (load_slot),
    .load_urgent           (load_urgent),
    .pin_mask              (issue_pin_mask | cl_pin_mask),
    .issue_pin_valid       (issue_pin_valid),
    .issue_pin_slot        (issue_pin_slot),
    .ex1_valid             (ex1_valid),
    .ex1_line              (ex1_line),
    .ex2_valid             (ex2_valid),
    .ex2_line              (ex2_line),
    .line_valid            (line_valid),
    .line_slot             (line_slot),
    .line_ready            (line_ready),
    .line_slot_mask        (line_slot_mask),
    .forward_result_same   (forward_result_same),
    .ex1_data              (ex1_data),
    .result_pass_valid     (result_pass_valid),
    .result_line           (result_line),
    .result_valid          (result_lane_valid),
    .result_dword          (result_lane_dword),
    .result_new            (result_lane_new),
    .fill_request          (fill_request),
    .fill_slot             (fill_slot),
    .fill_data             (fill_data),
    .fill_grant            (fill_grant),
    .fill_done             (fill_done),
    .fill_done_slot        (fill_done_slot),
    .l2_read_request       (l2_read_request),
    .l2_read_slot          (l2_read_slot),
    .l2_read_grant         (l2_read_grant),
    .l2_read_capture       (l2_read_capture),
    .read_data             (read_data),
    .flush_start           (flush_start),
    .flush_tag             (flush_tag),
    .slot_valid            (slot_valid),
    .slot_dirty            (slot_dirty),
    .l2_idle               (l2_idle),
    .flush_writeback_valid (flush_writeback_valid),
    .flush_writeback_slot  (flush_writeback_slot),
    .flush_writeback_sent  (flush_writeback_sent),
    .flush_clean           (flush_clean),
    .flush_invalidate      (flush_invalidate),
    .credit_ok             (credit_ok),
    .flush_response        (flush_response),
    .flush_response_tag    (flush_response_tag),
    .flush_done            (flush_done),
    .flush_busy            (flush_busy)
  );

  // RESPONSE
  iau_response #(
    .ALU_LANES   (ALU_LANES),
    .RSP_CREDITS (RSP_CREDITS)
  ) u_response (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass_valid     (result_pass_valid),
    .pass_first     (result_first),
    .pass_last      (result_last),
    .pass_tag       (result_tag),
    .pass_status    (result_status),
    .result_valid   (result_lane_valid),
    .result_index   (result_lane_index),
    .result_old     (result_lane_old),
    .flush_response (flush_response),
    .flush_tag      (flush_response_tag),
    .credit_take    (credit_take),
    .credit_ok      (credit_ok),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit)
  );

  // L2 SIDE
  iau_l2if #(
    .L2_REQ_CREDITS (L2_REQ_CREDITS)
  ) u_l2if (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .job_push              (job_push),
    .job_slot              (job_slot),
    .job_line              (job_line),
    .job_old_line          (job_old_line),
    .job_writeback         (job_writeback),
    .job_space             (job_space),
    .flush_writeback_valid (flush_writeback_valid),
    .flush_writeback_slot  (flush_writeback_slot),
    .flush_writeback_line  (tag_read_line),
    .flush_writeback_sent  (flush_writeback_sent),
    .l2_read_request       (l2_read_request),
    .l2_read_slot          (l2_read_slot),
    .l2_read_grant         (l2_read_grant),
    .l2_read_capture       (l2_read_capture),
    .read_data             (read_data),
    .fill_request          (fill_request),
    .fill_slot             (fill_slot),
    .fill_data             (fill_data),
    .fill_grant            (fill_grant),
    .fill_done             (fill_done),
    .l2_req_valid          (l2_req_valid),
    .l2_req_write          (l2_req_write),
    .l2_req_id             (l2_req_id),
    .l2_req_line           (l2_req_line),
    .l2_req_data           (l2_req_data),
    .l2_req_credit         (l2_req_credit),
    .l2_fill_valid         (l2_fill_valid),
    .l2_fill_id            (l2_fill_id),
    .l2_fill_data          (l2_fill_data),
    .l2_fill_credit        (l2_fill_credit),
    .idle                  (l2_idle)
  );

  // IDLE
  assign core_idle = ~collide_busy & ~decided_valid & ~issue_busy & ~ex1_valid & ~ex2_valid & ~result_pass_valid & queue_empty & ~rsp_valid & ~flush_busy;

endmodule
