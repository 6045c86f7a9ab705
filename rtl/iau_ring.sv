// Register ring node and its request and acknowledge crossing into the core clock domain.
module iau_ring (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic [3:0]  ring_node_id,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        reg_request,
  output logic        reg_write,
  output logic [8:0]  reg_address,
  output logic [15:0] reg_wdata,
  input  logic        table_done,
  input  logic [15:0] table_rdata,
  input  logic        counter_done,
  input  logic        counter_started,
  input  logic [15:0] counter_rdata
);

  localparam logic [1:0] KIND_UNUSED = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;
  localparam logic [8:0] NODE_ID_ADDRESS = 9'h1FF;
  localparam logic [11:0] NODE_ID_CODE = 12'hA70;

  typedef enum logic [1:0] {
    MODE_PASS,
    MODE_TAKE,
    MODE_DROP
  } frame_mode_t;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_CORE_WAIT,
    NODE_CORE_REQUEST,
    NODE_SEND_HEADER,
    NODE_SEND_DATA
  } node_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  // DECLARATIONS
  logic        expect_data_q;
  frame_mode_t frame_mode_q;
  logic [15:0] header_q;
  logic        in_header;
  logic        in_data;
  frame_mode_t header_mode;
  logic        pass_beat;
  logic        frame_done;

  node_state_t node_state_q;
  logic        access_write_q;  // held for the core while the request is high
  logic [8:0]  access_address_q;
  logic [15:0] access_wdata_q;
  logic        request_q;
  logic        ack_clear_q;     // acknowledge seen low since the last request
  logic        response_error_q;
  logic [15:0] response_data_q;
  logic        out_valid_q;
  logic [15:0] out_data_q;
  logic        ack_n_sync;
  logic        ready_sync;
  logic        sync_rst_n_q;    // reset of the ring-side synchronizers, one cycle later

  logic        frame_write;
  logic [8:0]  frame_address;
  logic        frame_node_id;
  logic        frame_core;

  core_state_t core_state_q;
  logic        request_sync;
  logic        core_ack_n_q;    // acknowledge, active low
  logic        core_cancel_q;   // request fell while the access was under way
  logic        core_write_q;
  logic [8:0]  core_address_q;
  logic [15:0] core_wdata_q;
  logic [15:0] core_rdata_q;
  logic        core_done;

  // FRAME RECEIVE
  assign in_header = ring_in_valid & ~expect_data_q;
  assign in_data = ring_in_valid & expect_data_q;

  always_comb begin
    if (ring_in_data[15:14] == KIND_UNUSED) begin
      header_mode = MODE_DROP;
    end else if ((ring_in_data[15:14] == KIND_READ || ring_in_data[15:14] == KIND_WRITE) && ring_in_data[13:10] == ring_node_id) begin
      header_mode = MODE_TAKE;
    end else begin
      header_mode = MODE_PASS;
    end
  end

  assign pass_beat = (in_header & (header_mode == MODE_PASS)) | (in_data & (frame_mode_q == MODE_PASS));
  assign frame_done = in_data & (frame_mode_q == MODE_TAKE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data_q <= 1'b0;
      frame_mode_q <= MODE_DROP;
    end else begin
      expect_data_q <= in_header;
      if (in_header) begin
        frame_mode_q <= header_mode;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_header) begin
      header_q <= ring_in_data;
    end
  end

  // REQUEST DECODE
  assign frame_write = header_q[15:14] == KIND_WRITE;
  assign frame_address = header_q[8:0];
  assign frame_node_id = frame_address == NODE_ID_ADDRESS;
  assign frame_core = ((frame_address[8:7] == 2'b00) & (frame_address[1:0] != 2'b11)) | (frame_address[8:1] == 8'h40);

  // NODE STATE
  // The acknowledge crosses active low, so the synchronizer's reset value reads as a raised
  // acknowledge and the node waits for a real low after its own reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_state_q <= NODE_IDLE;
      request_q <= 1'b0;
      ack_clear_q <= 1'b0;
      response_error_q <= 1'b0;
      response_data_q <= '0;
    end else begin
      if (!request_q && ack_n_sync) begin
        ack_clear_q <= 1'b1;
      end
      case (node_state_q)
        NODE_IDLE: begin
          if (frame_done) begin
            if (frame_node_id) begin
              response_error_q <= frame_write;
              response_data_q <= frame_write ? 16'd0 : {NODE_ID_CODE, ring_node_id};
              node_state_q <= NODE_SEND_HEADER;
            end else if (frame_core) begin
              node_state_q <= NODE_CORE_WAIT;
            end else begin
              response_error_q <= 1'b1;
              response_data_q <= 16'd0;
              node_state_q <= NODE_SEND_HEADER;
            end
          end
        end
        NODE_CORE_WAIT: begin
          if (ack_clear_q) begin
            if (!ready_sync) begin
              response_error_q <= 1'b1;
              response_data_q <= 16'd0;
              node_state_q <= NODE_SEND_HEADER;
            end else begin
              request_q <= 1'b1;
              ack_clear_q <= 1'b0;
              node_state_q <= NODE_CORE_REQUEST;
            end
          end
        end
        NODE_CORE_REQUEST: begin
          if (!ready_sync) begin
            request_q <= 1'b0;
            response_error_q <= 1'b1;
            response_data_q <= 16'd0;
            node_state_q <= NODE_SEND_HEADER;
          end else if (!ack_n_sync) begin
            request_q <= 1'b0;
            response_error_q <= 1'b0;
            response_data_q <= access_write_q ? 16'd0 : core_rdata_q;
            node_state_q <= NODE_SEND_HEADER;
          end
        end
        NODE_SEND_HEADER: begin
          if (!pass_beat) begin
            node_state_q <= NODE_SEND_DATA;
          end
        end
        default: begin
          node_state_q <= NODE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (node_state_q == NODE_IDLE && frame_done) begin
      access_write_q <= frame_write;
      access_address_q <= frame_address;
      access_wdata_q <= ring_in_data;
    end
  end

  // FRAME SEND
  // A response data beat goes out right behind its header, because the master keeps only
  // one request on the ring and no other frame can arrive then.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else if (node_state_q == NODE_SEND_DATA) begin
      out_valid_q <= 1'b1;
      out_data_q <= response_data_q;
    end else if (pass_beat) begin
      out_valid_q <= 1'b1;
      out_data_q <= ring_in_data;
    end else if (node_state_q == NODE_SEND_HEADER) begin
      out_valid_q <= 1'b1;
      out_data_q <= {KIND_RESPONSE, ring_node_id, response_error_q, access_address_q};
    end else begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

  // SYNCHRONIZERS
  // The ring-side synchronizers take their reset from a register of their own, one cycle
  // after the node. Synthesis times every path into a pin against the tightest limit on
  // that pin, and the first stage carries the crossing's one-period limit, which would
  // otherwise hold the reset port too. The later release only delays the next core request.
  always_ff @(posedge ring_clk) begin
    sync_rst_n_q <= ring_rst_n;
  end

  iau_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (sync_rst_n_q),
    .async_in (core_ack_n_q),
    .sync_out (ack_n_sync)
  );

  iau_sync u_ready_sync (
    .clk      (ring_clk),
    .rst_n    (sync_rst_n_q),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  iau_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  // CORE SIDE
  // An access whose request falls is dropped, or finished without an acknowledge once a
  // counter access has started, so that no acknowledge can pair with a later request.
  assign core_done = table_done | counter_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state_q <= CORE_IDLE;
      core_ack_n_q <= 1'b1;
      core_cancel_q <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          core_cancel_q <= 1'b0;
          if (request_sync && core_ready) begin
            core_state_q <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (core_done) begin
            if (request_sync && !core_cancel_q) begin
              core_ack_n_q <= 1'b0;
              core_state_q <= CORE_ACK;
            end else begin
              core_state_q <= CORE_IDLE;
            end
          end else if (!request_sync) begin
            if (counter_started) begin
              core_cancel_q <= 1'b1;
            end else begin
              core_state_q <= CORE_IDLE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            core_ack_n_q <= 1'b1;
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state_q == CORE_IDLE && request_sync) begin
      core_write_q <= access_write_q;
      core_address_q <= access_address_q;
      core_wdata_q <= access_wdata_q;
    end
    if (core_state_q == CORE_BUSY && core_done) begin
      core_rdata_q <= table_done ? table_rdata : counter_rdata;
    end
  end

  assign reg_request = (core_state_q == CORE_BUSY) & request_sync & ~core_cancel_q;
  assign reg_write = core_write_q;
  assign reg_address = core_address_q;
  assign reg_wdata = core_wdata_q;

endmodule
