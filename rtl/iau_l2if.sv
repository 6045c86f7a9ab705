// L2 request and fill channels.
module iau_l2if
  import iau_pkg::*;
#(
  parameter int L2_REQ_CREDITS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // JOBS FROM CL
  input  logic                          job_push,
  input  logic [SLOT_BITS-1:0]          job_slot,
  input  logic [LINE_ADDR_BITS-1:0]     job_line,
  input  logic [LINE_ADDR_BITS-1:0]     job_old_line,
  input  logic                          job_writeback,
  output logic                          job_space,

  // FLUSH WRITE-BACKS
  input  logic                          flush_writeback_valid,
  input  logic [SLOT_BITS-1:0]          flush_writeback_slot,
  input  logic [LINE_ADDR_BITS-1:0]     flush_writeback_line,
  output logic                          flush_writeback_sent,

  // LINE MEMORY PORT
  output logic                          l2_read_request,
  output logic [SLOT_BITS-1:0]          l2_read_slot,
  input  logic                          l2_read_grant,
  input  logic                          l2_read_capture,
  input  logic [LINE_BITS-1:0]          read_data,
  output logic                          fill_request,
  output logic [SLOT_BITS-1:0]          fill_slot,
  output logic [LINE_BITS-1:0]          fill_data,
  input  logic                          fill_grant,
  input  logic                          fill_done,

  // L2 REQUEST CHANNEL
  output logic                          l2_req_valid,
  output logic                          l2_req_write,
  output logic [SLOT_BITS-1:0]          l2_req_id,
  output logic [LINE_ADDR_BITS-1:0]     l2_req_line,
  output logic [LINE_BITS-1:0]          l2_req_data,
  input  logic                          l2_req_credit,

  // L2 FILL CHANNEL
  input  logic                          l2_fill_valid,
  input  logic [SLOT_BITS-1:0]          l2_fill_id,
  input  logic [LINE_BITS-1:0]          l2_fill_data,
  output logic                          l2_fill_credit,

  output logic                          idle
);

  localparam int JOBS = 4;

  // JOB QUEUE
  logic [JOBS-1:0][SLOT_BITS-1:0]      queue_slot;
  logic [JOBS-1:0][LINE_ADDR_BITS-1:0] queue_line;
  logic [JOBS-1:0][LINE_ADDR_BITS-1:0] queue_old_line;
  logic [JOBS-1:0]                     queue_writeback;
  logic [1:0]                          queue_head;
  logic [1:0]                          queue_tail;
  logic [2:0]                          queue_count;
  logic                                queue_pop;

  assign job_space = (queue_count != 3'(JOBS));

  always_ff @(posedge clk) begin
    if (job_push) begin
      queue_slot[queue_tail] <= job_slot;
      queue_line[queue_tail] <= job_line;
      queue_old_line[queue_tail] <= job_old_line;
      queue_writeback[queue_tail] <= job_writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (job_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (job_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (!job_push && queue_pop) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // REQUEST CREDITS
  logic [4:0] request_credits;
  logic       request_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credits <= 5'(L2_REQ_CREDITS);
    end else begin
      request_credits <= request_credits + {4'd0, l2_req_credit} - {4'd0, request_send};
    end
  end

  // REQUEST SEQUENCE
  typedef enum logic [2:0] {
    REQUEST_IDLE,
    REQUEST_READ,
    REQUEST_WAIT,
    REQUEST_WRITEBACK,
    REQUEST_FILL
  } request_state_t;

  request_state_t              request_state;
  logic                        request_flush;
  logic [SLOT_BITS-1:0]        request_slot;
  logic [LINE_ADDR_BITS-1:0]   request_line;
  logic                        send_writeback;
  logic                        send_fill;

  assign request_send = send_writeback | send_fill;
  assign send_writeback = (request_state == REQUEST_WRITEBACK) & (request_credits != 5'd0);
  assign send_fill = (request_state == REQUEST_FILL) & (request_credits != 5'd0);
  assign queue_pop = send_fill;
  assign flush_writeback_sent = send_writeback & request_flush;
  assign l2_read_request = (request_state == REQUEST_READ);
  assign l2_read_slot = request_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_state <= REQUEST_IDLE;
      request_flush <= 1'b0;
      request_slot <= '0;
      request_line <= '0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (flush_writeback_valid) begin
            request_state <= REQUEST_READ;
            request_flush <= 1'b1;
            request_slot <= flush_writeback_slot;
            request_line <= flush_writeback_line;
          end else if (queue_count != 3'd0) begin
            request_state <= queue_writeback[queue_head] ? REQUEST_READ : REQUEST_FILL;
            request_flush <= 1'b0;
            request_slot <= queue_slot[queue_head];
            request_line <= queue_old_line[queue_head];
          end
        end
        REQUEST_READ: begin
          if (l2_read_grant) begin
            request_state <= REQUEST_WAIT;
          end
        end
        REQUEST_WAIT: begin
          if (l2_read_capture) begin
            request_state <= REQUEST_WRITEBACK;
          end
        end
        REQUEST_WRITEBACK: begin
          if (send_writeback) begin
            request_state <= request_flush ? REQUEST_IDLE : REQUEST_FILL;
          end
        end
        REQUEST_FILL: begin
          if (send_fill) begin
            request_state <= REQUEST_IDLE;
          end
        end
        default: begin
          request_state <= REQUEST_IDLE;
        end
      endcase
    end
  end

  // REQUEST PORT REGISTERS
  logic request_clk;

  iau_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((request_state != REQUEST_IDLE) | l2_req_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= request_send;
    end
    if (send_writeback) begin
      l2_req_write <= 1'b1;
      l2_req_id <= request_slot;
      l2_req_line <= request_line;
    end else if (send_fill) begin
      l2_req_write <= 1'b0;
      l2_req_id <= request_slot;
      l2_req_line <= queue_line[queue_head];
    end
  end

  // WRITE-BACK DATA
  logic data_clk;

  iau_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((request_state == REQUEST_WAIT) & l2_read_capture),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    l2_req_data <= read_data;
  end

  // OUTSTANDING FILLS
  logic [SLOTS-1:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (send_fill && request_slot == SLOT_BITS'(s)) begin
          outstanding[s] <= 1'b1;
        end else if (l2_fill_valid && l2_fill_id == SLOT_BITS'(s)) begin
          outstanding[s] <= 1'b0;
        end
      end
    end
  end

  // FILL BUFFER
  // A fill for a slot with no outstanding request is dropped, and its credit still returns.
  logic [1:0]                      buffer_valid;
  logic [1:0]                      buffer_drop;
  logic [1:0]                      buffer_granted;
  logic [1:0][SLOT_BITS-1:0]       buffer_slot;
  logic [1:0][LINE_BITS-1:0]       buffer_data;
  logic                            buffer_older;
  logic                            buffer_in;
  logic                            buffer_out;
  logic [1:0]                      buffer_ready;
  logic [1:0]                      credit_pending;
  logic [1:0]                      credit_events;
  logic [1:0]                      buffer_free;
  logic                            fill_clk;

  assign buffer_in = buffer_valid[0];

  iau_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (l2_fill_valid | (|buffer_valid) | (credit_pending != 2'd0) | l2_fill_credit | ~rst_n),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      buffer_ready[e] = buffer_valid[e] & ~buffer_drop[e] & ~buffer_granted[e];
    end
    if (buffer_ready[0] && buffer_ready[1]) begin
      buffer_out = buffer_older;
    end else begin
      buffer_out = buffer_ready[1];
    end
  end

  assign fill_request = |buffer_ready;
  assign fill_slot = buffer_slot[buffer_out];
  assign fill_data = buffer_data[buffer_out];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      buffer_free[e] = buffer_valid[e] & (buffer_drop[e] | (buffer_granted[e] & fill_done));
    end
    credit_events = {1'b0, buffer_free[0]} + {1'b0, buffer_free[1]};
  end

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
      buffer_drop <= 2'b00;
      buffer_granted <= 2'b00;
      buffer_older <= 1'b0;
      credit_pending <= 2'd0;
      l2_fill_credit <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (buffer_free[e]) begin
          buffer_valid[e] <= 1'b0;
          buffer_drop[e] <= 1'b0;
          buffer_granted[e] <= 1'b0;
        end
        if (fill_grant && buffer_out == 1'(e)) begin
          buffer_granted[e] <= 1'b1;
        end
        if (l2_fill_valid && buffer_in == 1'(e)) begin
          buffer_valid[e] <= 1'b1;
          buffer_drop[e] <= ~outstanding[l2_fill_id];
          buffer_granted[e] <= 1'b0;
          buffer_older <= ~buffer_in;
        end
      end
      l2_fill_credit <= (credit_pending != 2'd0);
      credit_pending <= credit_pending + credit_events - {1'b0, credit_pending != 2'd0};
    end
  end

  // FILL BUFFER DATA
  // Each entry has its own gate, which opens exactly when a fill lands in it.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    iau_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (l2_fill_valid & (buffer_in == 1'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [SLOT_BITS-1:0] slot;
    logic [LINE_BITS-1:0] data;

    always_ff @(posedge entry_clk) begin
      slot <= l2_fill_id;
      data <= l2_fill_data;
    end

    assign buffer_slot[e] = slot;
    assign buffer_data[e] = data;
  end

  assign idle = (request_state == REQUEST_IDLE) & (queue_count == 3'd0) & ~l2_req_valid & ~|buffer_valid;

endmodule
