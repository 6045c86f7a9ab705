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

  // HOLD READ IN CL
  input  logic [3:0][SLOTS-1:0]               hold_read_onehot,
  output logic [3:0][DWORDS-1:0]              hold_read_mask,

  // VICTIM CHOICE
  input  logic [SLOTS-1:0]                    victim_exclude_group,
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
  input  logic [SLOTS-1:0]                    use_increment,
  input  logic                                use_decrement,
  input  logic [SLOT_BITS-1:0]                use_decrement_slot,
  input  logic [SLOTS-1:0]                    parked_increment,
  input  logic [SLOTS-1:0]                    parked_decrement_decide,
  input  logic [SLOTS-1:0]                    parked_decrement_replay,
  input  logic [3:0]                          hold_set_valid,
  input  logic [3:0][SLOTS-1:0]               hold_set_onehot,
  input  logic [3:0][DWORDS-1:0]              hold_set_mask,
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
  logic [SLOTS-1:0][7:0]                use_count;
  logic [SLOTS-1:0][7:0]                parked_count;
  logic [SLOTS-1:0][LINE_ADDR_BITS-1:0] tag;
  logic [SLOTS-1:0][DWORDS-1:0]         hold;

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
        lookup_onehot[i][s] = lookup_line_valid[i] & ~slot_invalid[s] & (tag[s] == lookup_line[i]);
        if (lookup_onehot[i][s]) begin
          lookup_slot[i] = lookup_slot[i] | SLOT_BITS'(s);
        end
      end
      lookup_hit[i] = |lookup_onehot[i];
      lookup_valid[i] = |(lookup_onehot[i] & slot_valid);
    end
  end

  // HOLD AND TAG READS
  // A mask counts only while its slot has parked beats. Bits left from an earlier park then never
  // stop a beat, however late the clear below gets its clock.
  logic [SLOTS-1:0] parked_any;
  logic [SLOTS-1:0] use_zero;
  logic [SLOTS-1:0] use_pending;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hold_read_mask[i] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (hold_read_onehot[i][s] && parked_any[s]) begin
          hold_read_mask[i] = hold_read_mask[i] | hold[s];
        end
      end
    end
  end

  assign tag_read_line = tag[tag_read_slot];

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
  logic [SLOTS-1:0]      allocated_last;

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] seen;
    seen[0] = 1'b0;
    for (int s = 1; s < SLOTS; s++) begin
      seen[s] = seen[s-1] | vector[s-1];
    end
    return vector & ~seen;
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
      reusable[s] = slot_valid[s] & use_zero[s] & ~use_pending[s] & ~parked_any[s] & ~victim_exclude_group[s] & ~victim_exclude_line[s];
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
      allocated_last <= '0;
    end else begin
      candidate_valid <= pick_found;
      allocated_last <= allocate ? victim_onehot : '0;
    end
    for (int c = 0; c < 2; c++) begin
      candidate_onehot[c] <= pick[c];
      candidate_slot[c] <= encode(pick[c]);
      candidate_dirty[c] <= |(pick[c] & dirty & slot_valid);
    end
  end

  logic [1:0] candidate_ok;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      candidate_ok[c] = candidate_valid[c] & ~|(candidate_onehot[c] & (victim_exclude_group | allocated_last));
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

  // USE AND PARKED COUNTS
  // The late increments and decrements only select among values worked out from the registers.
  // The zero flags are kept in flops for victim choice and hold reads. A use increment lands one
  // cycle after its group leaves CL, and victim choice skips its slots meanwhile.
  logic [SLOTS-1:0] use_down;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      use_down[s] = use_decrement & (use_decrement_slot == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        use_count[s] <= 8'd0;
        use_zero[s] <= 1'b1;
        use_pending[s] <= 1'b0;
        parked_count[s] <= 8'd0;
        parked_any[s] <= 1'b0;
      end else begin
        use_pending[s] <= use_increment[s];
        if (use_pending[s] && !use_down[s]) begin
          use_count[s] <= use_count[s] + 8'd1;
          use_zero[s] <= 1'b0;
        end else if (!use_pending[s] && use_down[s]) begin
          use_count[s] <= use_count[s] - 8'd1;
          use_zero[s] <= (use_count[s] == 8'd1);
        end
        case ({parked_increment[s], parked_decrement_decide[s], parked_decrement_replay[s]})
          3'b100: begin
            parked_count[s] <= parked_count[s] + 8'd1;
            parked_any[s] <= 1'b1;
          end
          3'b010, 3'b001, 3'b111: begin
            parked_count[s] <= parked_count[s] - 8'd1;
            parked_any[s] <= (parked_count[s] != 8'd1);
          end
          3'b011: begin
            parked_count[s] <= parked_count[s] - 8'd2;
            parked_any[s] <= (parked_count[s] != 8'd2);
          end
          default: begin
          end
        endcase
      end
    end
  end

  // TAGS
  always_ff @(posedge table_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate && victim_slot == SLOT_BITS'(s)) begin
        tag[s] <= allocate_line;
      end
    end
  end

  // HOLD MASKS
  // Old bits are dropped while the parked count reads zero, which keeps the count's adder out of
  // the path and also serves as the reset. A replayed beat releases its own dwords unless two
  // parked beats of the slot have held one dword, which the overlap flag records; such a slot
  // keeps its mask until its parked count is zero.
  logic [SLOTS-1:0][DWORDS-1:0] hold_set;
  logic [SLOTS-1:0]             hold_overlap;
  logic [SLOTS-1:0]             release_here;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      hold_set[s] = '0;
      for (int r = 0; r < 4; r++) begin
        if (hold_set_valid[r] && hold_set_onehot[r][s]) begin
          hold_set[s] = hold_set[s] | hold_set_mask[r];
        end
      end
      release_here[s] = hold_release_valid & (hold_release_slot == SLOT_BITS'(s)) & ~hold_overlap[s];
    end
  end

  always_ff @(posedge table_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!parked_any[s]) begin
        hold[s] <= hold_set[s];
        hold_overlap[s] <= 1'b0;
      end else begin
        hold[s] <= (hold[s] & ~(release_here[s] ? hold_release_mask : '0)) | hold_set[s];
        hold_overlap[s] <= hold_overlap[s] | (|(hold[s] & hold_set[s]));
      end
    end
  end

endmodule
