// Line memory, working lines, port arbiter and flush engine.
module iau_linebuf
  import iau_pkg::*;
#(
  parameter int ALU_LANES = 16,
  parameter int WORKING = 4
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // LINE READ FROM CL
  input  logic                                    cl_read_want,
  input  logic [SLOT_BITS-1:0]                    cl_read_slot,

  // LOADS AND PINS
  input  logic                                    load_request,
  input  logic [SLOT_BITS-1:0]                    load_slot,
  input  logic                                    load_urgent,
  input  logic [SLOTS-1:0]                        pin_mask,
  input  logic                                    issue_pin_valid,
  input  logic [SLOT_BITS-1:0]                    issue_pin_slot,
  input  logic                                    ex1_valid,
  input  logic [1:0]                              ex1_line,
  input  logic                                    ex2_valid,
  input  logic [1:0]                              ex2_line,

  // WORKING LINE TABLE
  output logic [WORKING-1:0]                line_valid,
  output logic [WORKING-1:0][SLOT_BITS-1:0] line_slot,
  output logic [WORKING-1:0]                line_ready,
  output logic [SLOTS-1:0]                        line_slot_mask,

  // EX1 READ
  input  logic                                    forward_result_same,
  output logic [LINE_BITS-1:0]                    ex1_data,

  // MERGE
  input  logic                                    result_pass_valid,
  input  logic [1:0]                              result_line,
  input  logic [ALU_LANES-1:0]                    result_valid,
  input  logic [ALU_LANES-1:0][4:0]               result_dword,
  input  logic [ALU_LANES-1:0][31:0]              result_new,

  // FILL WRITES
  input  logic                                    fill_request,
  input  logic [SLOT_BITS-1:0]                    fill_slot,
  input  logic [LINE_BITS-1:0]                    fill_data,
  output logic                                    fill_grant,
  output logic                                    fill_done,
  output logic [SLOT_BITS-1:0]                    fill_done_slot,

  // READS FOR THE L2 SLICE
  input  logic                                    l2_read_request,
  input  logic [SLOT_BITS-1:0]                    l2_read_slot,
  output logic                                    l2_read_grant,
  output logic                                    l2_read_capture,
  output logic [LINE_BITS-1:0]                    read_data,

  // FLUSH
  input  logic                                    flush_start,
  input  logic [7:0]                              flush_tag,
  input  logic [SLOTS-1:0]                        slot_valid,
  input  logic [SLOTS-1:0]                        slot_dirty,
  input  logic                                    l2_idle,
  output logic                                    flush_writeback_valid,
  output logic [SLOT_BITS-1:0]                    flush_writeback_slot,
  input  logic                                    flush_writeback_sent,
  output logic                                    flush_clean,
  output logic                                    flush_invalidate,
  input  logic                                    credit_ok,
  output logic                                    flush_response,
  output logic [7:0]                              flush_response_tag,
  output logic                                    flush_done,
  output logic                                    flush_busy
);

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_WRITEBACK = 2'd2;
  localparam logic [1:0] KIND_L2_READ = 2'd3;

  // WORKING LINE TABLE
  logic [WORKING-1:0] line_loaded;
  logic [WORKING-1:0] line_capture;
  logic [WORKING-1:0] line_dirty;
  logic [WORKING-1:0] line_writeback_pending;
  logic [WORKING-1:0][LINE_BITS-1:0] line_data;

  assign line_ready = line_loaded | line_capture;

  always_comb begin
    line_slot_mask = '0;
    for (int w = 0; w < WORKING; w++) begin
      if (line_valid[w]) begin
        line_slot_mask[line_slot[w]] = 1'b1;
      end
    end
  end

  // WORKING LINE AVAILABILITY
  // A line is held hard while it loads, is dirty or being written back, or has a pass in flight
  // or about to issue. It is held soft while a beat that waits to issue uses its slot.
  logic [WORKING-1:0] pass_busy;
  logic [WORKING-1:0] held_hard;
  logic [WORKING-1:0] held_soft;
  logic [WORKING-1:0] free_strict;
  logic [WORKING-1:0] free_relaxed;

  always_comb begin
    for (int w = 0; w < WORKING; w++) begin
      pass_busy[w] = (ex1_valid & (ex1_line == 2'(w))) | (ex2_valid & (ex2_line == 2'(w))) | (result_pass_valid & (result_line == 2'(w)));
      held_hard[w] = ~line_loaded[w] | line_dirty[w] | line_writeback_pending[w] | pass_busy[w] | (issue_pin_valid & (line_slot[w] == issue_pin_slot));
      held_soft[w] = pin_mask[line_slot[w]];
      free_strict[w] = ~line_valid[w] | (~held_hard[w] & ~held_soft[w]);
      free_relaxed[w] = ~line_valid[w] | ~held_hard[w];
    end
  end

  function automatic logic [WORKING-1:0] pick_line(input logic [WORKING-1:0] free,
                                                         input logic [WORKING-1:0] empty);
    logic [WORKING-1:0] choice;
    choice = '0;
    for (int w = WORKING - 1; w >= 0; w--) begin
      if (free[w]) begin
        choice = '0;
        choice[w] = 1'b1;
      end
    end
    for (int w = WORKING - 1; w >= 0; w--) begin
      if (empty[w]) begin
        choice = '0;
        choice[w] = 1'b1;
      end
    end
    return choice;
  endfunction

  function automatic logic slot_in_line(input logic [SLOT_BITS-1:0] slot,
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

  // PORT REGISTER
  logic                 port_valid;
  logic                 port_write;
  logic [1:0]           port_kind;
  logic [SLOT_BITS-1:0] port_slot;
  logic [1:0]           port_line;
  logic [2:0]           port_wait;
  logic [LINE_BITS-1:0] port_data;

  // LINE READ FROM CL
  // It drives the macro pins from CL logic and defers the request held in the port register,
  // unless that request has waited more than 4 cycles.
  logic [WORKING-1:0] cl_choice;
  logic                     cl_read;
  logic                     port_free;
  logic                     port_done;

  assign cl_choice = pick_line(free_strict, ~line_valid);
  assign cl_read = cl_read_want & ~slot_in_line(cl_read_slot, line_valid, line_slot) & (|cl_choice) & ~(port_valid & (port_wait > 3'd4));
  assign port_free = ~port_valid | ~cl_read;
  assign port_done = port_valid & ~cl_read;

  // REQUESTS
  logic [WORKING-1:0] load_choice;
  logic                     load_ok;
  logic [WORKING-1:0] writeback_candidate;
  logic [WORKING-1:0] writeback_choice;
  logic                     writeback_request;

  always_comb begin
    logic [WORKING-1:0] free;
    free = load_urgent ? free_relaxed : free_strict;
    if (cl_read) begin
      free = free & ~cl_choice;
    end
    load_choice = pick_line(free, ~line_valid & ~(cl_read ? cl_choice : '0));
  end

  assign load_ok = load_request & ~slot_in_line(load_slot, line_valid, line_slot) & ~(cl_read & (cl_read_slot == load_slot)) & (|load_choice);

  always_comb begin
    writeback_choice = '0;
    for (int w = 0; w < WORKING; w++) begin
      writeback_candidate[w] = line_valid[w] & line_loaded[w] & line_dirty[w] & ~line_writeback_pending[w] & ~pass_busy[w] & ~(issue_pin_valid & (line_slot[w] == issue_pin_slot));
    end
    for (int w = WORKING - 1; w >= 0; w--) begin
      if (writeback_candidate[w]) begin
        writeback_choice = '0;
        writeback_choice[w] = 1'b1;
      end
    end
  end

  assign writeback_request = |writeback_candidate;

  // ARBITER
  // Loads go first, then fills, write-backs and reads for the L2 slice by age. A class that has
  // waited more than 4 cycles goes ahead of loads.
  logic [2:0] fill_wait;
  logic [2:0] writeback_wait;
  logic [2:0] l2_wait;
  logic       grant_load;
  logic       grant_fill;
  logic       grant_writeback;
  logic       grant_l2;
  logic       fill_aged;
  logic       writeback_aged;
  logic       l2_aged;

  assign fill_aged = fill_request & (fill_wait > 3'd4);
  assign writeback_aged = writeback_request & (writeback_wait > 3'd4);
  assign l2_aged = l2_read_request & (l2_wait > 3'd4);

  logic fill_first;
  logic writeback_first;

  always_comb begin
    fill_first = fill_request & (~writeback_request | (fill_wait >= writeback_wait)) & (~l2_read_request | (fill_wait >= l2_wait));
    writeback_first = writeback_request & ~fill_first & (~l2_read_request | (writeback_wait >= l2_wait));
    grant_load = 1'b0;
    grant_fill = 1'b0;
    grant_writeback = 1'b0;
    grant_l2 = 1'b0;
    if (port_free) begin
      if ((fill_aged | writeback_aged | l2_aged) || !load_ok) begin
        if (fill_first) begin
          grant_fill = 1'b1;
        end else if (writeback_first) begin
          grant_writeback = 1'b1;
        end else if (l2_read_request) begin
          grant_l2 = 1'b1;
        end else begin
          grant_load = load_ok;
        end
      end else begin
        grant_load = 1'b1;
      end
    end
  end

  assign fill_grant = grant_fill;
  assign l2_read_grant = grant_l2;

  // PORT REGISTER AND TABLE UPDATE
  logic [1:0] load_index;
  logic [1:0] cl_index;
  logic [1:0] writeback_index;
  logic       merge_any;

  always_comb begin
    load_index = 2'd0;
    cl_index = 2'd0;
    writeback_index = 2'd0;
    for (int w = 0; w < WORKING; w++) begin
      if (load_choice[w]) begin
        load_index = 2'(w);
      end
      if (cl_choice[w]) begin
        cl_index = 2'(w);
      end
      if (writeback_choice[w]) begin
        writeback_index = 2'(w);
      end
    end
  end

  assign merge_any = result_pass_valid & (|result_valid);

  // FLUSH ENGINE STATE
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_SCAN,
    FLUSH_WRITEBACK,
    FLUSH_INVALIDATE,
    FLUSH_RESPOND
  } flush_state_t;

  flush_state_t flush_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_write <= 1'b0;
      port_kind <= KIND_LOAD;
      port_slot <= '0;
      port_line <= '0;
      port_wait <= '0;
      line_valid <= '0;
      line_slot <= '0;
      line_loaded <= '0;
      line_capture <= '0;
      line_dirty <= '0;
      line_writeback_pending <= '0;
      l2_read_capture <= 1'b0;
      fill_wait <= '0;
      writeback_wait <= '0;
      l2_wait <= '0;
    end else begin
      // CLASS AGES
      if (!fill_request || grant_fill) begin
        fill_wait <= '0;
      end else if (fill_wait != 3'd7) begin
        fill_wait <= fill_wait + 3'd1;
      end
      if (!writeback_request || grant_writeback) begin
        writeback_wait <= '0;
      end else if (writeback_wait != 3'd7) begin
        writeback_wait <= writeback_wait + 3'd1;
      end
      if (!l2_read_request || grant_l2) begin
        l2_wait <= '0;
      end else if (l2_wait != 3'd7) begin
        l2_wait <= l2_wait + 3'd1;
      end

      // PORT REGISTER
      if (port_free) begin
        port_valid <= grant_load | grant_fill | grant_writeback | grant_l2;
        port_write <= grant_fill | grant_writeback;
        port_wait <= '0;
        if (grant_load) begin
          port_kind <= KIND_LOAD;
          port_slot <= load_slot;
          port_line <= load_index;
        end else if (grant_fill) begin
          port_kind <= KIND_FILL;
          port_slot <= fill_slot;
        end else if (grant_writeback) begin
          port_kind <= KIND_WRITEBACK;
          port_slot <= line_slot[writeback_index];
          port_line <= writeback_index;
        end else if (grant_l2) begin
          port_kind <= KIND_L2_READ;
          port_slot <= l2_read_slot;
        end
      end else if (port_wait != 3'd7) begin
        port_wait <= port_wait + 3'd1;
      end

      l2_read_capture <= port_done & (port_kind == KIND_L2_READ);

      // WORKING LINES
      for (int w = 0; w < WORKING; w++) begin
        if (line_capture[w]) begin
          line_capture[w] <= 1'b0;
          line_loaded[w] <= 1'b1;
        end
        if (port_done && port_kind == KIND_LOAD && port_line == 2'(w)) begin
          line_capture[w] <= 1'b1;
        end
        if (port_done && port_kind == KIND_WRITEBACK && port_line == 2'(w)) begin
          line_writeback_pending[w] <= 1'b0;
        end
        if (merge_any && result_line == 2'(w)) begin
          line_dirty[w] <= 1'b1;
        end
        if (grant_writeback && writeback_index == 2'(w)) begin
          line_dirty[w] <= 1'b0;
          line_writeback_pending[w] <= 1'b1;
        end
        if (cl_read && cl_index == 2'(w)) begin
          line_valid[w] <= 1'b1;
          line_slot[w] <= cl_read_slot;
          line_loaded[w] <= 1'b0;
          line_capture[w] <= 1'b1;
          line_dirty[w] <= 1'b0;
        end
        if (grant_load && load_index == 2'(w)) begin
          line_valid[w] <= 1'b1;
          line_slot[w] <= load_slot;
          line_loaded[w] <= 1'b0;
          line_capture[w] <= 1'b0;
          line_dirty[w] <= 1'b0;
        end
        if (flush_invalidate) begin
          line_valid[w] <= 1'b0;
          line_loaded[w] <= 1'b0;
        end
      end
    end
  end

  // PORT WRITE DATA
  logic port_data_clk;

  iau_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_free & (fill_request | writeback_request)),
    .test_enable (scan_en),
    .gclk        (port_data_clk)
  );

  logic [LINE_BITS-1:0] port_data_n;

  // The data follow the class that would win the port, so the grant itself stays off this path.
  always_ff @(posedge port_data_clk) begin
    if (fill_first) begin
      port_data_n <= ~fill_data;
    end else begin
      port_data_n <= ~line_data[writeback_index];
    end
  end

  assign port_data = ~port_data_n;

  // LINE MACROS
  logic                 macro_enable;
  logic                 macro_write;
  logic [SLOT_BITS-1:0] macro_address;

  assign macro_enable = cl_read | port_valid;
  assign macro_write = ~cl_read & port_write;
  assign macro_address = cl_read ? cl_read_slot : port_slot;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    iau_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (macro_enable),
      .we    (macro_write),
      .addr  (macro_address),
      .wdata (port_data[256*q +: 256]),
      .rdata (read_data[256*q +: 256])
    );
  end

  assign fill_done = port_done & (port_kind == KIND_FILL);
  assign fill_done_slot = port_slot;

  // MERGE BY DWORD
  logic [DWORDS-1:0]       merge_hit;
  logic [DWORDS-1:0][31:0] merge_value;

  always_comb begin
    for (int d = 0; d < DWORDS; d++) begin
      merge_hit[d] = 1'b0;
      merge_value[d] = '0;
      for (int j = 0; j < ALU_LANES; j++) begin
        if (result_valid[j] && result_dword[j] == 5'(d)) begin
          merge_hit[d] = 1'b1;
          merge_value[d] = merge_value[d] | result_new[j];
        end
      end
    end
  end

  // WORKING LINE DATA
  for (genvar w = 0; w < WORKING; w++) begin : g_line
    logic line_clk;
    logic merge_here;

    assign merge_here = result_pass_valid & (result_line == 2'(w));

    iau_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_capture[w] | merge_here),
      .test_enable (scan_en),
      .gclk        (line_clk)
    );

    logic [LINE_BITS-1:0] data_n;

    always_ff @(posedge line_clk) begin
      for (int d = 0; d < DWORDS; d++) begin
        if (line_capture[w]) begin
          data_n[32*d +: 32] <= ~read_data[32*d +: 32];
        end else if (merge_here && merge_hit[d]) begin
          data_n[32*d +: 32] <= ~merge_value[d];
        end
      end
    end

    assign line_data[w] = ~data_n;
  end

  // EX1 reads the line as the merge of pass p-2 will leave it, so a dword written two passes
  // earlier is seen before the merge lands.
  always_comb begin
    for (int d = 0; d < DWORDS; d++) begin
      if (forward_result_same && merge_hit[d]) begin
        ex1_data[32*d +: 32] = merge_value[d];
      end else begin
        ex1_data[32*d +: 32] = line_data[0][32*d +: 32];
        for (int w = 1; w < WORKING; w++) begin
          if (ex1_line == 2'(w)) begin
            ex1_data[32*d +: 32] = line_data[w][32*d +: 32];
          end
        end
      end
    end
  end

  // FLUSH ENGINE
  logic [SLOTS-1:0] flush_dirty;
  logic [7:0]       flush_tag_held;

  assign flush_dirty = slot_valid & slot_dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_writeback_slot <= '0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (~|line_dirty && ~|line_writeback_pending && !port_valid && l2_idle) begin
            flush_state <= FLUSH_SCAN;
          end
        end
        FLUSH_SCAN: begin
          if (|flush_dirty) begin
            flush_state <= FLUSH_WRITEBACK;
            for (int s = SLOTS - 1; s >= 0; s--) begin
              if (flush_dirty[s]) begin
                flush_writeback_slot <= SLOT_BITS'(s);
              end
            end
          end else begin
            flush_state <= FLUSH_INVALIDATE;
          end
        end
        FLUSH_WRITEBACK: begin
          if (flush_writeback_sent) begin
            flush_state <= FLUSH_SCAN;
          end
        end
        FLUSH_INVALIDATE: begin
          flush_state <= FLUSH_RESPOND;
        end
        FLUSH_RESPOND: begin
          if (credit_ok) begin
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      flush_tag_held <= flush_tag;
    end
  end

  assign flush_busy = (flush_state != FLUSH_IDLE);
  assign flush_writeback_valid = (flush_state == FLUSH_WRITEBACK);
  assign flush_clean = (flush_state == FLUSH_WRITEBACK) & flush_writeback_sent;
  assign flush_invalidate = (flush_state == FLUSH_INVALIDATE);
  assign flush_response = (flush_state == FLUSH_RESPOND) & credit_ok;
  assign flush_response_tag = flush_tag_held;
  assign flush_done = flush_response;

endmodule
