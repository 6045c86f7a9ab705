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
  input  logic                  count_push,
  input  logic [3:0]            count_line_valid,
  input  logic [3:0][16:0]      count_line_tile,
  input  logic [3:0][4:0]       count_line_lanes,
  input  logic [3:0][7:0]       count_row,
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
  localparam logic [1:0] KIND_INCREMENT = 2'd0;
  localparam logic [1:0] KIND_RING_READ = 2'd1;
  localparam logic [1:0] KIND_RING_WRITE = 2'd2;

  // DECLARATIONS
  logic                  residency_clk;
  logic                  residency_enable;
  logic                  engine_busy;

  logic                  sweep_q;
  logic [7:0]            sweep_row_q;
  logic                  core_ready_q;

  logic [3:0]            bitmap_write_q;
  logic [7:0]            bitmap_row_q;
  logic [1:0]            bitmap_bank_q;
  logic [127:0]          bitmap_wdata_q;
  logic [3:0]            bitmap_ce;
  logic [3:0][7:0]       bitmap_address;

  logic [13:0]           index_q;          // CNT_INDEX
  logic                  reg_done_q;
  logic [15:0]           reg_rdata_q;
  logic                  ring_started_q;
  logic                  index_access;
  logic                  ring_want;

  // Per bank: a two-entry queue of up to four lines, the command registers on the macro pins
  // and two read stages
  logic [3:0][1:0]       queue_valid_q;
  logic [3:0][1:0][7:0]  queue_row_q;
  logic [3:0][1:0][3:0]  queue_lines_q;
  logic [3:0][1:0][15:0] queue_bytes_q;
  logic [3:0][1:0][19:0] queue_amounts_q;
  logic [3:0]            push;
  logic [3:0]            pop;
  logic [3:0][3:0]       push_lines;
  logic [15:0]           push_bytes;
  logic [19:0]           push_amounts;
  logic [3:0]            merge_first;
  logic [3:0][4:0]       merged_amount;

  logic [3:0]            counter_ce_q;
  logic [3:0]            counter_we_q;
  logic [3:0][7:0]       counter_row_q;
  logic [3:0][127:0]     wdata_q;
  logic [3:0][7:0]       write_row_q;      // row whose latest contents wdata_q holds
  logic [3:0]            forward_valid_q;
  logic [3:0]            write_pending_q;  // wdata_q still to be written

  logic [3:0]            read_valid_q;
  logic [3:0][1:0]       read_kind_q;
  logic [3:0][7:0]       read_row_q;
  logic [3:0][3:0]       read_lines_q;
  logic [3:0][15:0]      read_bytes_q;
  logic [3:0][19:0]      read_amounts_q;

  logic [3:0]            modify_valid_q;
  logic [3:0][1:0]       modify_kind_q;
  logic [3:0][7:0]       modify_row_q;
  logic [3:0][15:0][4:0] modify_counts_q;

  logic [3:0][127:0]     counter_word;
  logic [3:0][127:0]     base_word;
  logic [3:0][127:0]     new_word;
  logic [3:0][15:0][8:0] byte_sum;
  logic [3:0]            modify_writes;
  logic [3:0]            write_pending_next;
  logic [3:0][7:0]       write_row_next;
  logic [3:0]            force_write;
  logic [3:0]            ring_here;
  logic [3:0]            issue_ring;
  logic [3:0]            issue_write;
  logic [3:0][15:0][4:0] read_counts;
  logic [3:0]            ring_result_valid;
  logic [3:0][7:0]       ring_result;

  // CLOCK GATE
  assign engine_busy = (|queue_valid_q) | (|counter_ce_q) | (|modify_valid_q) | (|write_pending_q);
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
      bitmap_wdata_q <= '0;
    end else if (map_load) begin
      bitmap_row_q <= map_word_index[9:2];
      bitmap_bank_q <= map_word_index[1:0];
      bitmap_wdata_q <= map_word_data;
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
      .wdata (bitmap_wdata_q),
      .rdata (bitmap_word[bank])
    );
  end

  // COUNTER QUEUES
  // Lines of one counter are merged before the push, so the bytes of an entry are distinct
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      merge_first[slot] = count_line_valid[slot];
      merged_amount[slot] = count_line_lanes[slot];
      for (int other = 0; other < 4; other++) begin
        if (other < slot) begin
          merge_first[slot] = merge_first[slot] & ~(count_line_valid[other] & (count_line_tile[other][16:3] == count_line_tile[slot][16:3]));
        end else if (other > slot && count_line_valid[other] && count_line_tile[other][16:3] == count_line_tile[slot][16:3]) begin
          merged_amount[slot] = merged_amount[slot] + count_line_lanes[other];
        end
      end
      push_bytes[4*slot +: 4] = count_line_tile[slot][6:3];
      push_amounts[5*slot +: 5] = merged_amount[slot];
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        push_lines[bank][slot] = merge_first[slot] & (count_line_tile[slot][8:7] == bank[1:0]);
      end
      push[bank] = count_push & (|push_lines[bank]);
    end
  end

  // Two free entries in every bank leave room for the group in RL and the group entering it
  assign count_room = ~|queue_valid_q;

  always_ff @(posedge residency_clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (pop[bank]) begin
          queue_valid_q[bank][0] <= queue_valid_q[bank][1] | push[bank];
          queue_valid_q[bank][1] <= queue_valid_q[bank][1] & push[bank];
        end else if (push[bank]) begin
          queue_valid_q[bank][0] <= 1'b1;
          queue_valid_q[bank][1] <= queue_valid_q[bank][0];
        end
      end
    end
  end

  always_ff @(posedge residency_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (pop[bank] && queue_valid_q[bank][1]) begin
        queue_row_q[bank][0] <= queue_row_q[bank][1];
        queue_lines_q[bank][0] <= queue_lines_q[bank][1];
        queue_bytes_q[bank][0] <= queue_bytes_q[bank][1];
        queue_amounts_q[bank][0] <= queue_amounts_q[bank][1];
      end else if (push[bank] && (pop[bank] || !queue_valid_q[bank][0])) begin
        queue_row_q[bank][0] <= count_row[bank];
        queue_lines_q[bank][0] <= push_lines[bank];
        queue_bytes_q[bank][0] <= push_bytes;
        queue_amounts_q[bank][0] <= push_amounts;
      end
      if (push[bank] && ((pop[bank] && queue_valid_q[bank][1]) || (!pop[bank] && queue_valid_q[bank][0]))) begin
        queue_row_q[bank][1] <= count_row[bank];
        queue_lines_q[bank][1] <= push_lines[bank];
        queue_bytes_q[bank][1] <= push_bytes;
        queue_amounts_q[bank][1] <= push_amounts;
      end
    end
  end

  // COUNTER ENGINE
  // Reads and writes alternate on each macro, and a write is forced whenever a read in flight
  // would reload wdata_q before it has been written.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 16; slot++) begin
        read_counts[bank][slot] = '0;
        for (int line = 0; line < 4; line++) begin
          read_counts[bank][slot] = read_counts[bank][slot] | ({5{read_lines_q[bank][line] & (read_bytes_q[bank][4*line +: 4] == slot[3:0])}} & read_amounts_q[bank][5*line +: 5]);
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      base_word[bank] = (forward_valid_q[bank] && write_row_q[bank] == modify_row_q[bank]) ? wdata_q[bank] : counter_word[bank];
      for (int slot = 0; slot < 16; slot++) begin
        byte_sum[bank][slot] = {1'b0, base_word[bank][8*slot +: 8]} + {4'd0, modify_counts_q[bank][slot]};
        if (modify_kind_q[bank] == KIND_RING_WRITE) begin
          new_word[bank][8*slot +: 8] = (index_q[3:0] == slot[3:0]) ? reg_wdata[7:0] : base_word[bank][8*slot +: 8];
        end else begin
          new_word[bank][8*slot +: 8] = byte_sum[bank][slot][8] ? 8'hFF : byte_sum[bank][slot][7:0];
        end
      end
      modify_writes[bank] = modify_valid_q[bank] & (modify_kind_q[bank] != KIND_RING_READ);
      write_pending_next[bank] = modify_writes[bank] | write_pending_q[bank];
      write_row_next[bank] = modify_writes[bank] ? modify_row_q[bank] : write_row_q[bank];
      force_write[bank] = write_pending_next[bank] & read_valid_q[bank];
      ring_result_valid[bank] = modify_valid_q[bank] & (modify_kind_q[bank] != KIND_INCREMENT);
      ring_result[bank] = (modify_valid_q[bank] && modify_kind_q[bank] == KIND_RING_READ) ? base_word[bank][8*index_q[3:0] +: 8] : 8'd0;
    end
  end

  // COMMAND CHOICE
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      issue_ring[bank] = 1'b0;
      pop[bank] = 1'b0;
      issue_write[bank] = 1'b0;
      if (!sweep_q) begin
        if (force_write[bank]) begin
          issue_write[bank] = 1'b1;
        end else if (ring_here[bank]) begin
          issue_ring[bank] = 1'b1;
        end else if (queue_valid_q[bank][0]) begin
          pop[bank] = 1'b1;
        end else if (write_pending_next[bank]) begin
          issue_write[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge residency_clk) begin
    if (!rst_n) begin
      counter_ce_q <= '0;
      counter_we_q <= '0;
      forward_valid_q <= '0;
      write_pending_q <= '0;
      read_valid_q <= '0;
      modify_valid_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        counter_ce_q[bank] <= sweep_q | issue_write[bank] | issue_ring[bank] | pop[bank];
        counter_we_q[bank] <= sweep_q | issue_write[bank];
        forward_valid_q[bank] <= ~sweep_q & (forward_valid_q[bank] | modify_writes[bank]);
        write_pending_q[bank] <= ~sweep_q & write_pending_next[bank] & ~issue_write[bank];
        read_valid_q[bank] <= issue_ring[bank] | pop[bank];
        modify_valid_q[bank] <= read_valid_q[bank];
      end
    end
  end

  always_ff @(posedge residency_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (sweep_q) begin
        counter_row_q[bank] <= sweep_row_q;
      end else if (issue_write[bank]) begin
        counter_row_q[bank] <= write_row_next[bank];
      end else if (issue_ring[bank]) begin
        counter_row_q[bank] <= index_q[13:6];
      end else if (pop[bank]) begin
        counter_row_q[bank] <= queue_row_q[bank][0];
      end
      if (sweep_q) begin
        wdata_q[bank] <= '0;
      end else if (modify_writes[bank]) begin
        wdata_q[bank] <= new_word[bank];
        write_row_q[bank] <= modify_row_q[bank];
      end
      if (issue_ring[bank]) begin
        read_kind_q[bank] <= reg_write ? KIND_RING_WRITE : KIND_RING_READ;
        read_row_q[bank] <= index_q[13:6];
        read_lines_q[bank] <= '0;
      end else if (pop[bank]) begin
        read_kind_q[bank] <= KIND_INCREMENT;
        read_row_q[bank] <= queue_row_q[bank][0];
        read_lines_q[bank] <= queue_lines_q[bank][0];
        read_bytes_q[bank] <= queue_bytes_q[bank][0];
        read_amounts_q[bank] <= queue_amounts_q[bank][0];
      end
      if (read_valid_q[bank]) begin
        modify_kind_q[bank] <= read_kind_q[bank];
        modify_row_q[bank] <= read_row_q[bank];
        modify_counts_q[bank] <= read_counts[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_counter
    iau_sram_256x128 u_counter (
      .clk   (residency_clk),
      .ce    (counter_ce_q[bank]),
      .we    (counter_we_q[bank]),
      .addr  (counter_row_q[bank]),
      .wdata (wdata_q[bank]),
      .rdata (counter_word[bank])
    );
  end

  // REGISTER ACCESS
  // CNT_DATA goes to the bank engine named by CNT_INDEX, ahead of queued increments
  assign index_access = reg_request & (reg_address == CNT_INDEX_ADDRESS) & ~reg_done_q;
  assign ring_want = reg_request & (reg_address == CNT_DATA_ADDRESS) & ~ring_started_q & ~reg_done_q;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ring_here[bank] = ring_want & (index_q[5:4] == bank[1:0]);
    end
  end

  always_ff @(posedge residency_clk) begin
    if (!rst_n) begin
      index_q <= '0;
      reg_done_q <= 1'b0;
      reg_rdata_q <= '0;
      ring_started_q <= 1'b0;
    end else begin
      reg_done_q <= index_access | (|ring_result_valid);
      if (index_access) begin
        reg_rdata_q <= {2'b00, index_q};
        if (reg_write) begin
          index_q <= reg_wdata[13:0];
        end
      end else if (|ring_result_valid) begin
        reg_rdata_q <= {8'd0, ring_result[0] | ring_result[1] | ring_result[2] | ring_result[3]};
        index_q <= index_q + 14'd1;
      end
      if (|ring_result_valid) begin
        ring_started_q <= 1'b0;
      end else if (|issue_ring) begin
        ring_started_q <= 1'b1;
      end
    end
  end

  assign reg_done = reg_done_q;
  assign reg_started = ring_started_q;
  assign reg_rdata = reg_rdata_q;

endmodule
