// Image atomic unit beside one L2 slice: front end, line-buffer core and register ring node.
module iau #(
  parameter int ALU_LANES = iau_pkg::ALU_LANES_DEFAULT,
  parameter int L2_REQ_CREDITS = 8,
  parameter int RSP_CREDITS = 16
) (
  // CORE CLOCK AND RESET
  input  logic          clk,
  input  logic          rst_n,

  // REQUEST CHANNEL
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [3:0]    req_op,
  input  logic [4:0]    req_rid,
  input  logic [7:0]    req_tag,
  input  logic [15:0]   req_mask,
  input  logic [511:0]  req_addr,
  input  logic [511:0]  req_operand,
  input  logic [511:0]  req_compare,

  // RESPONSE CHANNEL
  output logic          rsp_valid,
  output logic [7:0]    rsp_tag,
  output logic [31:0]   rsp_status,
  output logic [511:0]  rsp_data,
  input  logic          rsp_credit,

  // L2 REQUEST CHANNEL
  output logic          l2_req_valid,
  output logic          l2_req_write,
  output logic [5:0]    l2_req_id,
  output logic [25:0]   l2_req_line,
  output logic [1023:0] l2_req_data,
  input  logic          l2_req_credit,

  // L2 FILL CHANNEL
  input  logic          l2_fill_valid,
  input  logic [5:0]    l2_fill_id,
  input  logic [1023:0] l2_fill_data,
  output logic          l2_fill_credit,

  // REGISTER RING
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,
  input  logic [3:0]    ring_node_id,

  // TEST
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_side_rst_n;

  iau_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  iau_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n)
  );

  // FRONT END TO CORE BOUNDARY
  logic                  fe_valid;
  logic                  fe_first;
  logic                  fe_last;
  logic [3:0]            fe_op;
  logic [7:0]            fe_tag;
  logic [15:0]           fe_member;
  logic [31:0]           fe_status;
  logic [3:0][25:0]      fe_line;
  logic [3:0]            fe_line_valid;
  logic [15:0][1:0]      fe_lane_line;
  logic [15:0][4:0]      fe_lane_dword;
  logic [511:0]          fe_operand;
  logic [511:0]          fe_compare;
  logic                  cl_take;
  logic                  core_idle;
  logic                  flush_done;
  logic                  hold_intake;

  // RESOURCE TABLE READ
  logic [4:0]            table_entry;
  logic [16:0]           table_base;
  logic [16:0]           table_count;
  logic                  table_valid;

  // RESIDENCY
  logic                  front_active;
  logic [3:0]            lookup_enable;
  logic [3:0][7:0]       lookup_row;
  logic [3:0][127:0]     bitmap_word;
  logic                  map_load;
  logic [9:0]            map_word_index;
  logic [127:0]          map_word_data;
  logic                  map_commit;
  logic                  count_push;
  logic [3:0]            count_valid;
  logic [3:0][13:0]      count_group;
  logic [3:0][4:0]       count_amount;
  logic                  count_room;
  logic                  core_ready;

  // REGISTER ACCESS FROM THE RING
  logic                  reg_request;
  logic                  reg_write;
  logic [8:0]            reg_address;
  logic [15:0]           reg_wdata;
  logic                  table_done;
  logic [15:0]           table_rdata;
  logic                  counter_done;
  logic                  counter_started;
  logic [15:0]           counter_rdata;

  iau_intake #(
    .ALU_LANES (ALU_LANES)
  ) u_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (req_op),
    .req_rid          (req_rid),
    .req_tag          (req_tag),
    .req_mask         (req_mask),
    .req_addr         (req_addr),
    .req_operand      (req_operand),
    .req_compare      (req_compare),
    .table_entry      (table_entry),
    .table_base       (table_base),
    .table_count      (table_count),
    .table_valid      (table_valid),
    .front_active     (front_active),
    .lookup_enable    (lookup_enable),
    .lookup_row       (lookup_row),
    .bitmap_word      (bitmap_word),
    .map_load         (map_load),
    .map_word_index   (map_word_index),
    .map_word_data    (map_word_data),
    .map_commit       (map_commit),
    .count_push       (count_push),
    .count_valid      (count_valid),
    .count_group      (count_group),
    .count_amount     (count_amount),
    .count_room       (count_room),
    .core_ready       (core_ready),
    .fe_valid         (fe_valid),
    .fe_first         (fe_first),
    .fe_last          (fe_last),
    .fe_op            (fe_op),
    .fe_tag           (fe_tag),
    .fe_member        (fe_member),
    .fe_status        (fe_status),
    .fe_line          (fe_line),
    .fe_line_valid    (fe_line_valid),
    .fe_lane_line     (fe_lane_line),
    .fe_lane_dword    (fe_lane_dword),
    .fe_operand       (fe_operand),
    .fe_compare       (fe_compare),
    .cl_take          (cl_take),
    .core_idle        (core_idle),
    .flush_done       (flush_done),
    .hold_intake      (hold_intake)
  );

  iau_restable u_restable (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .read_entry  (table_entry),
    .read_base   (table_base),
    .read_count  (table_count),
    .read_valid  (table_valid),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_done    (table_done),
    .reg_rdata   (table_rdata)
  );

  iau_residency u_residency (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .front_active     (front_active),
    .lookup_enable    (lookup_enable),
    .lookup_row       (lookup_row),
    .bitmap_word      (bitmap_word),
    .map_load         (map_load),
    .map_word_index   (map_word_index),
    .map_word_data    (map_word_data),
    .map_commit       (map_commit),
    .group_in_rl      (fe_valid),
    .count_push       (count_push),
    .count_valid      (count_valid),
    .count_group      (count_group),
    .count_amount     (count_amount),
    .count_room       (count_room),
    .core_ready       (core_ready),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_wdata        (reg_wdata),
    .reg_done         (counter_done),
    .reg_started      (counter_started),
    .reg_rdata        (counter_rdata)
  );

  iau_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_node_id    (ring_node_id),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_ready      (core_ready),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata),
    .counter_done    (counter_done),
    .counter_started (counter_started),
    .counter_rdata   (counter_rdata)
  );

  iau_core #(
    .ALU_LANES      (ALU_LANES),
    .L2_REQ_CREDITS (L2_REQ_CREDITS),
    .RSP_CREDITS    (RSP_CREDITS)
  ) u_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fe_valid       (fe_valid),
    .fe_first       (fe_first),
    .fe_last        (fe_last),
    .fe_op          (fe_op),
    .fe_tag         (fe_tag),
    .fe_member      (fe_member),
    .fe_status      (fe_status),
    .fe_line        (fe_line),
    .fe_line_valid  (fe_line_valid),
    .fe_lane_line   (fe_lane_line),
    .fe_lane_dword  (fe_lane_dword),
    .fe_operand     (fe_operand),
    .fe_compare     (fe_compare),
    .cl_take        (cl_take),
    .core_idle      (core_idle),
    .flush_done     (flush_done),
    .hold_intake    (hold_intake),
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
    .l2_fill_credit (l2_fill_credit)
  );

  // Chains are stitched after synthesis, so the RTL drives the scan outputs low
  assign scan_out = '0;

endmodule
