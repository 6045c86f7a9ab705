// Line slot table with its lookups, counts, hold masks and victim choice.
module iau_linetags
  import iau_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                table_active,   // CL or replay work in this cycle

  // LOOKUP IN RL
  input  logic [3:0][LINE_ADDR_BITS-1:0]      lookup_line,
  input  logic [3:0]                          lookup_line_valid,
  output logic [3:0]                          lookup_hit,
  output logic [3:0][SLOT_BITS-1:0]           lookup_slot,
  output logic [3:0][SLOTS-1:0]               lookup_onehot,
  output logic [3:0]                          lookup_valid,

  // SLOT STATE
  output logic [SLOTS-1:0]                    slot_valid,
  output logic [SLOTS-1:0]                    slot_filling,
  output logic [SLOTS-1:0]                    slot_dirty,
  output logic [SLOTS-1:0]                    slot_parked,

  // HOLD READ
  input  logic [SLOTS-1:0]                    hold_walk_onehot,  // slot of the park walk
  input  logic [SLOTS-1:0]                    hold_line_onehot,  // slot of the line in CL
  input  logic                                hold_read_walk,    // the walk reads, late in the cycle
  output logic [DWORDS-1:0]                   hold_read_mask,

  // VICTIM CHOICE
  input  logic [SLOTS-1:0]                    victim_exclude_group,
  input  logic [3:0]                          group_hit_valid,
  input  logic [3:0][SLOT_BITS-1:0]           group_hit_slot,
  input  logic [SLOTS-1:0]                    victim_exclude_line,
  output logic                                victim_found,
  output logic [SLOT_BITS-1:0]                victim_slot,
  output logic [SLOTS-1:0]                    victim_onehot,
  output logic                                victim_dirty,

  // TAG READ
  input  logic [SLOT_BITS-1:0]                tag_read_slot,
  output logic [LINE_ADDR_BITS-1:0]           tag_read_line,

  // ALLOCATION AND COUNTS
  input  logic                                allocate,
  input  logic [LINE_ADDR_BITS-1:0]           allocate_line,
  input  logic [SLOTS-1:0]                    slot_busy,      // slots of beats after CL and before their merge
  input  logic                                hold_set_valid,   // written at the next edge
  input  logic [SLOT_BITS-1:0]                hold_set_slot,
  input  logic [DWORDS-1:0]                   hold_set_mask,
  input  logic                                hold_set_confirm, // pending set goes ahead
  input  logic                                hold_release_valid,
  input  logic [SLOT_BITS-1:0]                hold_release_slot,
  input  logic [DWORDS-1:0]                   hold_release_mask,

  // DIRTY, FILLS AND FLUSH
  input  logic                                mark_dirty,
  input  logic [SLOT_BITS-1:0]                mark_dirty_slot,
  input  logic                                mark_clean,
  input  logic [SLOT_BITS-1:0]                mark_clean_slot,
  input  logic                                fill_done,
  input  logic [SLOT_BITS-1:0]                fill_done_slot,
  input  logic                                invalidate_all
);

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_FILLING = 2'd1;
  localparam logic [1:0] STATE_VALID = 2'd2;

  logic [SLOTS-1:0][1:0]                state;
  logic [SLOTS-1:0]                     dirty;
  logic [SLOTS-1:0][7:0]                parked_count;
  logic [SLOTS-1:0][LINE_ADDR_BITS-1:0] tag_n;
  logic [SLOTS-1:0][DWORDS-1:0]         hold_n;

  // GATED CLOCK FOR TAGS AND HOLDS
  logic table_clk;

  iau_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_active | ~rst_n),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  // STATE VECTORS
  logic [SLOTS-1:0] slot_invalid;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = (state[s] == STATE_VALID);
      slot_filling[s] = (state[s] == STATE_FILLING);
      slot_invalid[s] = (state[s] == STATE_INVALID);
    end
  end

  assign slot_dirty = dirty;

  // LOOKUP
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lookup_slot[i] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        lookup_onehot[i][s] = lookup_line_valid[i] & ~slot_invalid[s] & (~tag_n[s] == lookup_line[i]);
        if (lookup_onehot[i][s]) begin
          lookup_slot[i] = lookup_slot[i] | SLOT_BITS'(s);
        end
      end
      lookup_hit[i] = |lookup_onehot[i];
      lookup_valid[i] = |(lookup_onehot[i] & slot_valid);
    end
  end

  // PENDING HOLD SET
  // A set is registered and written a cycle later, when the caller confirms it, so the park
  // decision does not reach the 64 hold masks in its own cycle. Reads in that cycle see it through
  // the bypass below. The caller sets only when no release is written in this cycle or the next.
  logic                 set_pending;
  logic                 set_active;
  logic [SLOT_BITS-1:0] set_pending_slot;
  logic [DWORDS-1:0]    set_pending_mask;
  logic                 set_pending_overlap;
  logic [SLOTS-1:0]     set_pending_onehot;

  assign set_active = set_pending & hold_set_confirm;

  always_comb begin
    set_pending_onehot = '0;
    if (set_active) begin
      set_pending_onehot[set_pending_slot] = 1'b1;
    end
  end

  // HOLD AND TAG READS
  // A mask counts only while its slot has parked beats. Bits left from an earlier park then never
  // stop a beat, however late the clear below gets its clock.
  // Both candidate slots are read, and the walk's choice, which settles late in the cycle, only
  // selects between the two masks.
  logic [SLOTS-1:0]  parked_any;
  logic [DWORDS-1:0] walk_read_mask;
  logic [DWORDS-1:0] line_read_mask;

  always_comb begin
    walk_read_mask = (|(hold_walk_onehot & set_pending_onehot)) ? set_pending_mask : '0;
    line_read_mask = (|(hold_line_onehot & set_pending_onehot)) ? set_pending_mask : '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (hold_walk_onehot[s] && parked_any[s]) begin
        walk_read_mask = walk_read_mask | ~hold_n[s];
      end
      if (hold_line_onehot[s] && parked_any[s]) begin
        line_read_mask = line_read_mask | ~hold_n[s];
      end
    end
  end

  assign hold_read_mask = hold_read_walk ? walk_read_mask : line_read_mask;

  assign slot_parked = parked_any | set_pending_onehot;
  assign tag_read_line = ~tag_n[tag_read_slot];

  // VICTIM CHOICE
  // Two candidates are chosen from the registers a cycle ahead. In CL the first is taken unless the
  // group there hits it or it was allocated at the last edge, else the second. A slot only gains a
  // use, a park or a working line through the group in CL, which both checks cover.
  logic [SLOTS-1:0]      reusable;
  logic [SLOTS-1:0]      invalid_first;
  logic [SLOTS-1:0]      invalid_second;
  logic [SLOTS-1:0]      reusable_first;
  logic [SLOTS-1:0]      reusable_second;
  logic [1:0][SLOTS-1:0] pick;
  logic [1:0]            pick_found;
  logic [1:0][SLOTS-1:0] candidate_onehot;
  logic [1:0]            candidate_valid;
  logic [1:0]            candidate_dirty;
  logic [1:0][SLOT_BITS-1:0] candidate_slot;
  logic                  allocated_last;
  logic [SLOT_BITS-1:0]  allocated_last_slot;

  // The prefix OR is built in log depth, since a ripple over 64 slots misses the clock.
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] prefix;
    prefix = vector;
    for (int distance = 1; distance < SLOTS; distance = distance * 2) begin
      for (int s = SLOTS - 1; s >= distance; s--) begin
        prefix[s] = prefix[s] | prefix[s-distance];
      end
    end
    return vector & ~{prefix[SLOTS-2:0], 1'b0};
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [SLOTS-1:0] onehot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        index = index | SLOT_BITS'(s);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      reusable[s] = slot_valid[s] & ~slot_busy[s] & ~slot_parked[s] & ~victim_exclude_group[s] & ~victim_exclude_line[s];
    end
    invalid_first = lowest(slot_invalid);
    invalid_second = lowest(slot_invalid & ~invalid_first);
    reusable_first = lowest(reusable);
    reusable_second = lowest(reusable & ~reusable_first);
    if (|invalid_second) begin
      pick[0] = invalid_first;
      pick[1] = invalid_second;
    end else if (|invalid_first) begin
      pick[0] = invalid_first;
      pick[1] = reusable_first;
    end else begin
      pick[0] = reusable_first;
      pick[1] = reusable_second;
    end
    pick_found[0] = |pick[0];
    pick_found[1] = |pick[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 2'b00;
      allocated_last <= 1'b0;
    end else begin
      candidate_valid <= pick_found;
      allocated_last <= allocate;
    end
    for (int c = 0; c < 2; c++) begin
      candidate_onehot[c] <= pick[c];
      candidate_slot[c] <= encode(pick[c]);
      candidate_dirty[c] <= |(pick[c] & dirty & slot_valid);
    end
  end

  // The checks compare slot numbers, which is faster than the masks.
  logic [1:0] candidate_ok;

  always_ff @(posedge clk) begin
    allocated_last_slot <= victim_slot;
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      candidate_ok[c] = candidate_valid[c] & ~(allocated_last & (allocated_last_slot == candidate_slot[c]));
      for (int i = 0; i < 4; i++) begin
        if (group_hit_valid[i] && group_hit_slot[i] == candidate_slot[c]) begin
          candidate_ok[c] = 1'b0;
        end
      end
    end
  end

  assign victim_found = |candidate_ok;
  assign victim_slot = candidate_ok[0] ? candidate_slot[0] : candidate_slot[1];
  assign victim_onehot = candidate_ok[0] ? candidate_onehot[0] : (candidate_ok[1] ? candidate_onehot[1] : '0);
  assign victim_dirty = candidate_ok[0] ? candidate_dirty[0] : candidate_dirty[1];

  // STATE AND DIRTY
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || invalidate_all) begin
        state[s] <= STATE_INVALID;
        dirty[s] <= 1'b0;
      end else if (allocate && victim_slot == SLOT_BITS'(s)) begin
        state[s] <= STATE_FILLING;
        dirty[s] <= 1'b0;
      end else begin
        if (fill_done && fill_done_slot == SLOT_BITS'(s) && slot_filling[s]) begin
          state[s] <= STATE_VALID;
        end
        if (mark_dirty && mark_dirty_slot == SLOT_BITS'(s)) begin
          dirty[s] <= 1'b1;
        end else if (mark_clean && mark_clean_slot == SLOT_BITS'(s)) begin
          dirty[s] <= 1'b0;
        end
      end
    end
  end

  // PARKED COUNTS
  logic [SLOTS-1:0] parked_up;
  logic [SLOTS-1:0] parked_down;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      parked_up[s] = set_pending_onehot[s];
      parked_down[s] = hold_release_valid & (hold_release_slot == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        parked_count[s] <= 8'd0;
        parked_any[s] <= 1'b0;
      end else begin
        if (parked_up[s] && !parked_down[s]) begin
          parked_count[s] <= parked_count[s] + 8'd1;
          parked_any[s] <= 1'b1;
        end else if (!parked_up[s] && parked_down[s]) begin
          parked_count[s] <= parked_count[s] - 8'd1;
          parked_any[s] <= (parked_count[s] != 8'd1);
        end
      end
    end
  end

  // TAGS
  always_ff @(posedge table_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate && victim_slot == SLOT_BITS'(s)) begin
        tag_n[s] <= ~allocate_line;
      end
    end
  end

  // HOLD MASKS
  // One slot is written per cycle, pending set or release, so the new bits come from vectors shared
  // by all slots. Bits left from an earlier park are dropped when a set finds the parked count at
  // zero. A replayed beat releases its own dwords unless two parked beats of the slot have held
  // one dword, which the overlap flag records; such a slot keeps its mask until its parked count
  // is zero. The overlap test reads the set slot through the hold read port.
  logic [DWORDS-1:0] keep_vector;
  logic [DWORDS-1:0] add_vector;
  logic [SLOTS-1:0]  hold_overlap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_pending <= 1'b0;
    end else begin
      set_pending <= hold_set_valid;
    end
    set_pending_slot <= hold_set_slot;
    set_pending_mask <= hold_set_mask;
    set_pending_overlap <= |(hold_read_mask & hold_set_mask);
  end

  always_comb begin
    if (set_active) begin
      keep_vector = '1;
      add_vector = set_pending_mask;
    end else begin
      keep_vector = ~hold_release_mask;
      add_vector = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        hold_overlap[s] <= 1'b0;
      end else if (parked_up[s]) begin
        hold_overlap[s] <= parked_any[s] & (hold_overlap[s] | set_pending_overlap);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (parked_up[s] || (parked_down[s] && !hold_overlap[s])) begin
        hold_n[s] <= ~((~hold_n[s] & keep_vector & {DWORDS{parked_any[s] | ~parked_up[s]}}) | add_vector);
      end
    end
  end

endmodule
