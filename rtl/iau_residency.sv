// Residency bitmap and feedback counter banks with their clearing sweep and counter update engine.
module iau_residency
  import iau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  front_active,

  // LOOKUPS FROM TM
  input  logic [3:0]            lookup_enable,
  input  logic [3:0][7:0]       lookup_row,
  output logic [3:0][127:0]     bitmap_word,

  // MAP
  input  logic                  map_load,
  input  logic [9:0]            map_word_index,
  input  logic [127:0]          map_word_data,
  input  logic                  map_commit,

  // COUNTER FEED FROM RL
  input  logic                  group_in_rl,
  input  logic                  count_push,
  input  logic [3:0]            count_valid,
  input  logic [3:0][13:0]      count_group,
  input  logic [3:0][4:0]       count_amount,
  output logic                  count_room,
  output logic                  core_ready,

  // REGISTER ACCESS
  input  logic                  reg_request,
  input  logic                  reg_write,
  input  logic [8:0]            reg_address,
  input  logic [15:0]           reg_wdata,
  output logic                  reg_done,
  output logic                  reg_started,
  output logic [15:0]           reg_rdata
);

  localparam logic [8:0] CNT_INDEX_ADDRESS = 9'h080;
  localparam logic [8:0] CNT_DATA_ADDRESS = 9'h081;
  localparam int QUEUE_DEPTH = 3;

  typedef enum logic [1:0] {
    KIND_INCREMENT,
    KIND_RING_READ,
    KIND_RING_WRITE
  } job_kind_t;

  // One read-modify-write of a counter word: the bank, the row and up to four bytes
  typedef struct packed {
    logic [1:0]      bank;
    logic [7:0]      row;
    job_kind_t       kind;
    logic [3:0]      pair_valid;
    logic [3:0][3:0] pair_byte;
    logic [3:0][4:0] pair_amount;
  } job_t;

  // Registers named *_n_q hold the complement of their value. The library's flip-flops
  // have an inverted output only, so the macro pins and the modify logic then take that
  // output without an inverter on every bit.

  // DECLARATIONS
  logic                           residency_clk;
  logic                           residency_enable;
  logic [QUEUE_DEPTH-1:0]         queue_clk;
  logic [QUEUE_DEPTH-1:0]         queue_load;
  logic                           engine_busy;

  logic                           sweep_q;
  logic [7:0]                     sweep_row_q;
  logic                           core_ready_q;

  logic [3:0]                     bitmap_write_q;
  logic [7:0]                     bitmap_row_q;
  logic [1:0]                     bitmap_bank_q;
  logic [127:0]                   bitmap_wdata_n_q;
  logic [3:0]                     bitmap_ce;
  logic [3:0][7:0]                bitmap_address;

  // Queue of counter updates, one entry per group with non-resident lines
  logic [QUEUE_DEPTH-1:0][3:0]       queue_pending_q;
  logic [QUEUE_DEPTH-1:0][3:0][13:0] queue_group;
  logic [QUEUE_DEPTH-1:0][3:0][4:0]  queue_amount;
  logic [1:0]                        head_q;
  logic [1:0]                        tail_q;
  logic [1:0]                        used_q;

  logic [3:0]                     cmd_ce_q;
  logic [3:0]                     cmd_we_q;
  logic [3:0][7:0]                cmd_row_n_q;
  logic [127:0]                   wdata_n_q;
  logic                           read_valid_q;
  job_t                           read_job_q;
  logic                           modify_valid_q;
  job_t                           modify_job_n_q;
  job_t                           modify_job;
  logic                           write_valid_q;   // the word of wdata_n_q is written this cycle
  logic [1:0]                     write_bank_q;
  logic [7:0]                     write_row_q;

  logic [13:0]                    index_q;         // CNT_INDEX
  logic                           reg_done_q;
  logic [15:0]                    reg_rdata_q;
  logic                           ring_started_q;
  logic                           index_access;
  logic                           ring_want;

  logic                           push;
  logic                           pop;
  logic [3:0]                     head_pending;
  logic [3:0][13:0]               head_group;
  logic [3:0][4:0]                head_amount;
  logic [1:0]                     head_bank;
  logic [3:0]                     head_take;
  job_t                           queue_job;
  job_t                           ring_job;
  job_t                           issue_job;
  logic                           issue_ring;
  logic                           issue_queue;
  logic                           issue;
  logic                           modify_writes;

  logic [3:0][127:0]              counter_word;
  logic [127:0]                   base_word;
  logic [127:0]                   new_word;
  logic [15:0][4:0]               byte_amount;
  logic [15:0][8:0]               byte_sum;
  logic [7:0]                     ring_byte;

  // CLOCK GATE
  assign engine_busy = (used_q != 2'd0) | read_valid_q | modify_valid_q | write_valid_q | (|cmd_ce_q);
  assign residency_enable = ~rst_n | sweep_q | front_active | map_commit | (|bitmap_write_q) | engine_busy | reg_request | reg_done_q;

  iau_clock_gate u_residency_gate (
    .clk         (clk),
    .enable      (residency_enable),
    .test_enable (scan_en),
    .gclk        (residency_clk)
  );

  // CLEARING SWEEP
  always_ff @(posedge residency_clk) begin
    if (!rst_n) begin
      sweep_q <= 1'b1;
      sweep_row_q <= '0;
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= ~sweep_q;
      if (sweep_q) begin
        sweep_row_q <= sweep_row_q + 8'd1;
        sweep_q <= sweep_row_q != 8'd255;
      end
    end
  end

  assign core_ready = core_ready_q;

  // BITMAP WRITES
  always_ff @(posedge residency_clk) begin
    if (!rst_n) begin
      bitmap_write_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bitmap_write_q[bank] <= sweep_q | (map_commit & (bitmap_bank_q == bank[1:0]));
      end
    end
  end

  always_ff @(posedge residency_clk) begin
    if (sweep_q) begin
      bitmap_row_q <= sweep_row_q;
      bitmap_wdata_n_q <= '1;
    end else begin
      if (map_load) begin
        bitmap_row_q <= map_word_index[9:2];
        bitmap_bank_q <= map_word_index[1:0];
      end
      if (map_commit) begin
        bitmap_wdata_n_q <= ~map_word_data;
      end
    end
  end

  // BITMAP BANKS
  // A write and a TM read never meet, because TM is closed during the sweep and the MAP write
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bitmap_ce[bank] = bitmap_write_q[bank] | lookup_enable[bank];
      bitmap_address[bank] = bitmap_write_q[bank] ? bitmap_row_q : lookup_row[bank];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bitmap
    iau_sram_256x128 u_bitmap (
      .clk   (residency_clk),
      .ce    (bitmap_ce[bank]),
      .we    (bitmap_write_q[bank]),
      .addr  (bitmap_address[bank]),
      .wdata (~bitmap_wdata_n_q),
      .rdata (bitmap_word[bank])
    );
  end

  // COUNTER QUEUE
  assign push = count_push & (|count_valid);

  // Two free entries leave room for the group in RL and the group entering it
  assign count_room = used_q < 2'(QUEUE_DEPTH - 1);

  // The free entry at the tail takes the lines of the group in RL in every cycle, and a push
  // only moves the tail on. This keeps cl_take, which the core decides late, off the clock
  // gates.
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_load[entry] = group_in_rl & (tail_q == 2'(entry)) & (used_q != 2'(QUEUE_DEPTH));
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    iau_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (scan_en),
      .gclk        (queue_clk[entry])
    );

    logic [3:0][13:0] group_q;
    logic [3:0][4:0]  amount_q;

    always_ff @(posedge queue_clk[entry]) begin
      group_q <= count_group;
      amount_q <= count_amount;
    end

    assign queue_group[entry] = group_q;
    assign queue_amount[entry] = amount_q;
  end

  assign head_pending = queue_pending_q[head_q];
  assign head_group = queue_group[head_q];
  assign head_amount = queue_amount[head_q];

  // The head entry gives one word at a time: every pending line in the bank of its first
  // pending line, which all lie in one row. Lines of one tile group are merged into the
  // first of them, so that each byte of the word has one amount.
  always_comb begin
    head_bank = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (head_pending[slot]) begin
        head_bank = head_group[slot][5:4];
      end
    end
    queue_job.bank = head_bank;
    queue_job.row = '0;
    queue_job.kind = KIND_INCREMENT;
    for (int slot = 0; slot < 4; slot++) begin
      head_take[slot] = head_pending[slot] & (head_group[slot][5:4] == head_bank);
      if (head_take[slot]) begin
        queue_job.row = queue_job.row | head_group[slot][13:6];
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      queue_job.pair_valid[slot] = head_take[slot];
      queue_job.pair_byte[slot] = head_group[slot][3:0];
      queue_job.pair_amount[slot] = head_amount[slot];
      for (int other = 0; other < 4; other++) begin
        if (head_take[other] && head_group[other][3:0] == head_group[slot][3:0]) begin
          if (other < slot) begin
            queue_job.pair_valid[slot] = 1'b0;
          end else if (other > slot) begin
            queue_job.pair_amount[slot] = queue_job.pair_amount[slot] + head_amount[other];
          end
        end
      end
    end
  end

  // COMMAND CHOICE
  // A read may not go to the bank that the modify stage writes in the next cycle. The ring
  // goes first, so its wait is the two cycles of one blocked write at most.
  assign modify_job = job_t'(~modify_job_n_q);
  assign modify_writes = modify_valid_q & (modify_job.kind != KIND_RING_READ);

  always_comb begin
    ring_job.bank = index_q[5:4];
    ring_job.row = index_q[13:6];
    ring_job.kind = reg_write ? KIND_RING_WRITE : KIND_RING_READ;
    ring_job.pair_valid = 4'b0001;
    ring_job.pair_byte = {4{index_q[3:0]}};
    ring_job.pair_amount = '0;
  end

  assign issue_ring = ~sweep_q & ring_want & ~(modify_writes & (modify_job.bank == ring_job.bank));
  assign issue_queue = ~sweep_q & ~ring_want & (|head_pending) & ~(modify_writes & (modify_job.bank == head_bank));
  assign issue = issue_ring | issue_queue;
  assign issue_job = issue_ring ? ring_job : queue_job;
  assign pop = issue_queue & (head_pending == head_take);

  always_ff @(posedge residency_clk) begin
    if (!rst_n) begin
      queue_pending_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      used_q <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (push && tail_q == 2'(entry)) begin
          queue_pending_q[entry] <= count_valid;
        end else if (issue_queue && head_q == 2'(entry)) begin
          queue_pending_q[entry] <= queue_pending_q[entry] & ~head_take;
        end
      end
      if (push) begin
        tail_q <= (tail_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= (head_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : head_q + 2'd1;
      end
      used_q <= used_q + 2'(push) - 2'(pop);
    end
  end

  // COUNTER ENGINE
  // A job reads its word, modifies it in the cycle the word arrives and writes it in the
  // next. The word read may miss the write that happens in the cycle it arrives, so that
  // write is forwarded. The stage registers load in every cycle and are only read behind
  // their valid bits.
  always_ff @(posedge residency_clk) begin
    if (!rst_n) begin
      cmd_ce_q <= '0;
      cmd_we_q <= '0;
      read_valid_q <= 1'b0;
      modify_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        cmd_ce_q[bank] <= sweep_q | (modify_writes & (modify_job.bank == bank[1:0])) | (issue & (issue_job.bank == bank[1:0]));
        cmd_we_q[bank] <= sweep_q | (modify_writes & (modify_job.bank == bank[1:0]));
      end
      read_valid_q <= issue;
      modify_valid_q <= read_valid_q;
      write_valid_q <= modify_writes;
    end
  end

  always_ff @(posedge residency_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (sweep_q) begin
        cmd_row_n_q[bank] <= ~sweep_row_q;
      end else if (modify_writes && modify_job.bank == bank[1:0]) begin
        cmd_row_n_q[bank] <= ~modify_job.row;
      end else begin
        cmd_row_n_q[bank] <= ~issue_job.row;
      end
    end
    read_job_q <= issue_job;
    modify_job_n_q <= job_t'(~read_job_q);
    wdata_n_q <= sweep_q ? '1 : ~new_word;
    write_bank_q <= modify_job.bank;
    write_row_q <= modify_job.row;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_counter
    iau_sram_256x128 u_counter (
      .clk   (residency_clk),
      .ce    (cmd_ce_q[bank]),
      .we    (cmd_we_q[bank]),
      .addr  (~cmd_row_n_q[bank]),
      .wdata (~wdata_n_q),
      .rdata (counter_word[bank])
    );
  end

  // MODIFY
  always_comb begin
    if (write_valid_q && write_bank_q == modify_job.bank && write_row_q == modify_job.row) begin
      base_word = ~wdata_n_q;
    end else begin
      base_word = counter_word[modify_job.bank];
    end
    for (int slot = 0; slot < 16; slot++) begin
      byte_amount[slot] = '0;
      for (int pair = 0; pair < 4; pair++) begin
        if (modify_job.pair_valid[pair] && modify_job.pair_byte[pair] == slot[3:0]) begin
          byte_amount[slot] = byte_amount[slot] | modify_job.pair_amount[pair];
        end
      end
      byte_sum[slot] = {1'b0, base_word[8*slot +: 8]} + {4'd0, byte_amount[slot]};
      if (modify_job.kind == KIND_RING_WRITE && modify_job.pair_byte[0] == slot[3:0]) begin
        new_word[8*slot +: 8] = reg_wdata[7:0];
      end else begin
        new_word[8*slot +: 8] = byte_sum[slot][8] ? 8'hFF : byte_sum[slot][7:0];
      end
    end
    ring_byte = base_word[8*modify_job.pair_byte[0] +: 8];
  end

  // REGISTER ACCESS
  // CNT_DATA becomes a job of the engine ahead of queued increments
  assign index_access = reg_request & (reg_address == CNT_INDEX_ADDRESS) & ~reg_done_q;
  assign ring_want = reg_request & (reg_address == CNT_DATA_ADDRESS) & ~ring_started_q & ~reg_done_q;

  always_ff @(posedge residency_clk) begin
    if (!rst_n) begin
      index_q <= '0;
      reg_done_q <= 1'b0;
      reg_rdata_q <= '0;
      ring_started_q <= 1'b0;
    end else begin
      reg_done_q <= index_access | (modify_valid_q & (modify_job.kind != KIND_INCREMENT));
      if (index_access) begin
        reg_rdata_q <= {2'b00, index_q};
        if (reg_write) begin
          index_q <= reg_wdata[13:0];
        end
      end else if (modify_valid_q && modify_job.kind != KIND_INCREMENT) begin
        reg_rdata_q <= {8'd0, (modify_job.kind == KIND_RING_READ) ? ring_byte : 8'd0};
        index_q <= index_q + 14'd1;
      end
      if (modify_valid_q && modify_job.kind != KIND_INCREMENT) begin
        ring_started_q <= 1'b0;
      end else if (issue_ring) begin
        ring_started_q <= 1'b1;
      end
    end
  end

  assign reg_done = reg_done_q;
  assign reg_started = ring_started_q;
  assign reg_rdata = reg_rdata_q;

endmodule
