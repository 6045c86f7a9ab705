// Op queue of parked beats and the replay register.
module iau_opqueue
  import iau_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // ENQUEUE
  input  logic                                enqueue_write,   // entry written, not yet counted
  input  logic                                enqueue,         // last written entry counted
  output logic                                can_enqueue,
  input  logic [7:0]                          decided_tag,
  input  logic [3:0]                          decided_op,
  input  logic [2*LANES-1:0]                  decided_status,
  input  logic [LANES-1:0][SLOT_BITS-1:0]     decided_slot,
  input  logic [LANES-1:0][4:0]               decided_dword,
  input  logic [32*LANES-1:0]                 decided_operand,
  input  logic [32*LANES-1:0]                 decided_compare,
  input  logic [SLOTS-1:0]                    decided_slot_mask,
  input  logic [LANES-1:0][LANES-1:0]         decided_same,
  input  logic [SLOT_BITS-1:0]                decided_first_slot,
  input  logic [LANES-1:0]                    decided_first_select,
  input  logic                                decided_single,

  // REPLAY REGISTER
  input  logic [SLOTS-1:0]                    slot_valid,
  input  logic                                replay_start,
  input  logic                                replay_done,
  output logic                                replay_valid,
  output logic                                replay_ready,
  output logic [7:0]                          replay_tag,
  output logic [3:0]                          replay_op,
  output logic [2*LANES-1:0]                  replay_status,
  output logic [LANES-1:0][SLOT_BITS-1:0]     replay_slot,
  output logic [LANES-1:0][4:0]               replay_dword,
  output logic [32*LANES-1:0]                 replay_operand,
  output logic [32*LANES-1:0]                 replay_compare,
  output logic [SLOTS-1:0]                    replay_slot_mask,
  output logic [LANES-1:0][LANES-1:0]         replay_same,
  output logic [SLOT_BITS-1:0]                replay_first_slot,
  output logic [LANES-1:0]                    replay_first_select,
  output logic                                replay_single,

  // HOLD RELEASE
  output logic                                hold_release_valid,
  output logic                                hold_release_next,
  output logic [SLOT_BITS-1:0]                hold_release_slot,
  output logic [DWORDS-1:0]                   hold_release_mask,

  output logic                                empty
);

  localparam int MACROS = 6;
  localparam int ENTRY_BITS = 256 * MACROS;
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // ENTRY LAYOUT
  localparam int AT_SLOT = 0;
  localparam int AT_DWORD = AT_SLOT + LANES * SLOT_BITS;
  localparam int AT_STATUS = AT_DWORD + LANES * 5;
  localparam int AT_OPERAND = AT_STATUS + 2 * LANES;
  localparam int AT_COMPARE = AT_OPERAND + 32 * LANES;
  localparam int AT_TAG = AT_COMPARE + 32 * LANES;
  localparam int AT_OP = AT_TAG + 8;
  localparam int AT_SLOT_MASK = AT_OP + 4;
  localparam int AT_SAME = AT_SLOT_MASK + SLOTS;
  localparam int AT_FIRST_SLOT = AT_SAME + PAIRS;
  localparam int AT_FIRST_SELECT = AT_FIRST_SLOT + SLOT_BITS;
  localparam int AT_SINGLE = AT_FIRST_SELECT + LANES;

  // ENTRY PACKING
  logic [ENTRY_BITS-1:0] write_entry;

  always_comb begin
    int pair;
    write_entry = '0;
    write_entry[AT_SLOT +: LANES*SLOT_BITS] = decided_slot;
    write_entry[AT_DWORD +: LANES*5] = decided_dword;
    write_entry[AT_STATUS +: 2*LANES] = decided_status;
    write_entry[AT_OPERAND +: 32*LANES] = decided_operand;
    write_entry[AT_COMPARE +: 32*LANES] = decided_compare;
    write_entry[AT_TAG +: 8] = decided_tag;
    write_entry[AT_OP +: 4] = decided_op;
    write_entry[AT_SLOT_MASK +: SLOTS] = decided_slot_mask;
    pair = 0;
    for (int m = 0; m < LANES; m++) begin
      for (int k = m + 1; k < LANES; k++) begin
        write_entry[AT_SAME + pair] = decided_same[m][k];
        pair = pair + 1;
      end
    end
    write_entry[AT_FIRST_SLOT +: SLOT_BITS] = decided_first_slot;
    write_entry[AT_FIRST_SELECT +: LANES] = decided_first_select;
    write_entry[AT_SINGLE] = decided_single;
  end

  // BANK POINTERS AND ORDER FIFO
  logic [1:0][5:0] write_pointer;
  logic [1:0][5:0] read_pointer;
  logic [1:0][6:0] bank_count;
  logic [127:0]    order;
  logic [6:0]      order_head;
  logic [6:0]      order_tail;
  logic [7:0]      order_count;

  // READ-AHEAD DECISION
  // Taken from registers alone, so the enqueue bank is known early in the CL cycle.
  logic read_in_flight;
  logic read_capture;
  logic read_start;
  logic read_bank;

  logic [LANES-1:0] release_pending;

  assign read_bank = order[order_head];
  assign read_start = ~replay_valid & ~read_in_flight & ~read_capture & ~|release_pending & (order_count != 8'd0);

  // ENQUEUE BANK CHOICE
  logic enqueue_bank;
  logic written_bank;
  logic [1:0] bank_has_room;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_has_room[b] = (bank_count[b] != 7'd64) & ~((bank_count[b] == 7'd63) & enqueue & (written_bank == 1'(b)));
    end
  end

  always_comb begin
    if (read_start) begin
      enqueue_bank = ~read_bank;
    end else if (bank_count[0] <= bank_count[1]) begin
      enqueue_bank = 1'b0;
    end else begin
      enqueue_bank = 1'b1;
    end
  end

  // Room in both banks, counting the entry confirmed in this cycle, so that the next write never
  // meets the oldest entry.
  assign can_enqueue = bank_has_room[0] & bank_has_room[1];

  // SRAM CONTROL REGISTERS
  logic [1:0]      bank_enable;
  logic [1:0]      bank_write;
  logic [1:0][5:0] bank_address;
  logic            write_pending;
  logic [1:0][5:0] write_address;

  // The entry counted in this cycle moves the write pointer of its bank only at the next edge.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_address[b] = write_pointer[b] + {5'd0, enqueue & (written_bank == 1'(b))};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 2'b00;
      bank_write <= 2'b00;
      bank_address <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      bank_count <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      read_in_flight <= 1'b0;
      read_capture <= 1'b0;
      replay_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      bank_enable <= 2'b00;
      bank_write <= 2'b00;
      write_pending <= enqueue_write;
      if (read_start) begin
        bank_enable[read_bank] <= 1'b1;
        bank_address[read_bank] <= read_pointer[read_bank];
        read_pointer[read_bank] <= read_pointer[read_bank] + 6'd1;
        order_head <= order_head + 7'd1;
      end
      if (enqueue_write) begin
        bank_enable[enqueue_bank] <= 1'b1;
        bank_write[enqueue_bank] <= 1'b1;
        bank_address[enqueue_bank] <= write_address[enqueue_bank];
      end
      if (enqueue) begin
        write_pointer[written_bank] <= write_pointer[written_bank] + 6'd1;
        order_tail <= order_tail + 7'd1;
      end
      if (enqueue && !read_start) begin
        order_count <= order_count + 8'd1;
      end else if (!enqueue && read_start) begin
        order_count <= order_count - 8'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (enqueue && written_bank == 1'(b) && !(read_start && read_bank == 1'(b))) begin
          bank_count[b] <= bank_count[b] + 7'd1;
        end else if (read_start && read_bank == 1'(b) && !(enqueue && written_bank == 1'(b))) begin
          bank_count[b] <= bank_count[b] - 7'd1;
        end
      end
      read_in_flight <= read_start;
      read_capture <= read_in_flight;
      if (read_capture) begin
        replay_valid <= 1'b1;
      end else if (replay_done) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_write) begin
      written_bank <= enqueue_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      order[order_tail] <= written_bank;
    end
  end

  // MACROS
  logic [1:0][ENTRY_BITS-1:0] bank_data;
  logic                       capture_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < MACROS; r++) begin : g_macro
      iau_sram_64x256 u_sram (
        .clk   (clk),
        .ce    (bank_enable[b]),
        .we    (bank_write[b]),
        .addr  (bank_address[b]),
        .wdata (write_entry[256*r +: 256]),
        .rdata (bank_data[b][256*r +: 256])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      capture_bank <= read_bank;
    end
  end

  // REPLAY REGISTER
  logic replay_clk;
  logic [ENTRY_BITS-1:0] read_entry;

  iau_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gclk        (replay_clk)
  );

  assign read_entry = bank_data[capture_bank];

  // Lane pair flags are kept for m < k only.
  logic [PAIRS-1:0] replay_same_q;

  always_comb begin
    int pair;
    pair = 0;
    for (int m = 0; m < LANES; m++) begin
      for (int k = 0; k < LANES; k++) begin
        if (k > m) begin
          replay_same[m][k] = replay_same_q[pair];
          pair = pair + 1;
        end else begin
          replay_same[m][k] = 1'b0;
        end
      end
    end
  end

  // The gate opens exactly on a capture, so the register needs no enable of its own.
  always_ff @(posedge replay_clk) begin
    replay_slot <= read_entry[AT_SLOT +: LANES*SLOT_BITS];
    replay_dword <= read_entry[AT_DWORD +: LANES*5];
    replay_status <= read_entry[AT_STATUS +: 2*LANES];
    replay_operand <= read_entry[AT_OPERAND +: 32*LANES];
    replay_compare <= read_entry[AT_COMPARE +: 32*LANES];
    replay_tag <= read_entry[AT_TAG +: 8];
    replay_op <= read_entry[AT_OP +: 4];
    replay_slot_mask <= read_entry[AT_SLOT_MASK +: SLOTS];
    replay_same_q <= read_entry[AT_SAME +: PAIRS];
    replay_first_slot <= read_entry[AT_FIRST_SLOT +: SLOT_BITS];
    replay_first_select <= read_entry[AT_FIRST_SELECT +: LANES];
    replay_single <= read_entry[AT_SINGLE];
  end

  // HOLD RELEASE
  // After a replay issues, its lines are walked one a cycle, each leaving its parked count and
  // releasing its dwords. The next head is not read until the walk ends, so the replay register
  // stays put.
  logic [SLOT_BITS-1:0] walk_slot;
  logic [LANES-1:0]     walk_lanes;
  logic [DWORDS-1:0]    walk_mask;

  always_comb begin
    walk_slot = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (release_pending[k]) begin
        walk_slot = replay_slot[k];
      end
    end
    walk_mask = '0;
    for (int k = 0; k < LANES; k++) begin
      walk_lanes[k] = release_pending[k] & (replay_slot[k] == walk_slot);
      if (walk_lanes[k]) begin
        walk_mask[replay_dword[k]] = 1'b1;
      end
    end
  end

  assign hold_release_next = |release_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= '0;
      hold_release_valid <= 1'b0;
    end else begin
      hold_release_valid <= |release_pending;
      if (replay_start) begin
        for (int k = 0; k < LANES; k++) begin
          release_pending[k] <= (replay_status[2*k +: 2] == ST_OK);
        end
      end else begin
        release_pending <= release_pending & ~walk_lanes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|release_pending) begin
      hold_release_slot <= walk_slot;
      hold_release_mask <= walk_mask;
    end
  end

  // READINESS
  // Registered, so a fill is seen one cycle after it lands. A slot of the head stays VALID once it
  // is, because the head holds use counts on all of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_ready <= 1'b0;
    end else begin
      replay_ready <= replay_valid & ~replay_done & ~|(replay_slot_mask & ~slot_valid);
    end
  end
  assign empty = (order_count == 8'd0) & ~read_in_flight & ~read_capture & ~replay_valid & ~write_pending & ~|release_pending & ~hold_release_valid;

endmodule
