// Resource table of 32 entries in flops, read by the intake and written from the register ring.
module iau_restable (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // READ PORT FOR THE INTAKE
  input  logic [4:0]  read_entry,
  output logic [16:0] read_base,
  output logic [16:0] read_count,
  output logic        read_valid,

  // REGISTER ACCESS
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [8:0]  reg_address,
  input  logic [15:0] reg_wdata,
  output logic        reg_done,
  output logic [15:0] reg_rdata
);

  localparam int ENTRIES = 32;

  typedef struct packed {
    logic        valid;
    logic [16:0] count;
    logic [16:0] base;
  } entry_t;

  // DECLARATIONS
  logic                      access_clk;
  logic                      access_enable;
  logic [ENTRIES-1:0]        entry_clk;
  logic [ENTRIES-1:0]        entry_write;
  entry_t [ENTRIES-1:0]      entry_value;
  logic                      done_q;
  logic [15:0]               rdata_q;

  logic                      access;
  logic [4:0]                entry;
  logic [1:0]                field;
  entry_t                    old_entry;
  entry_t                    new_entry;
  entry_t                    write_entry;
  logic [15:0]               field_value;

  // REGISTER ACCESS
  // Addresses 4i+3 never arrive here, because the ring node answers them with the error flag
  assign access = reg_request & (reg_address[8:7] == 2'b00) & ~done_q;
  assign entry = reg_address[6:2];
  assign field = reg_address[1:0];
  assign old_entry = entry_value[entry];

  always_comb begin
    new_entry = old_entry;
    field_value = 16'd0;
    case (field)
      2'd0: begin
        new_entry.base[15:0] = reg_wdata;
        field_value = old_entry.base[15:0];
      end
      2'd1: begin
        new_entry.count[15:0] = reg_wdata;
        field_value = old_entry.count[15:0];
      end
      2'd2: begin
        new_entry.valid = reg_wdata[15];
        new_entry.count[16] = reg_wdata[1];
        new_entry.base[16] = reg_wdata[0];
        field_value = {old_entry.valid, 13'd0, old_entry.count[16], old_entry.base[16]};
      end
      default: ;
    endcase
  end

  // ENTRY WRITES
  // A write rebuilds the whole entry from its old value and clocks only that entry, so the
  // table needs no load enable per bit. Core reset clears every entry the same way.
  assign write_entry = rst_n ? new_entry : '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e] = ~rst_n | (access & reg_write & (entry == 5'(e)));
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    iau_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    entry_t value_q;

    always_ff @(posedge entry_clk[e]) begin
      value_q <= write_entry;
    end

    assign entry_value[e] = value_q;
  end

  // READ PORT
  assign read_base = entry_value[read_entry].base;
  assign read_count = entry_value[read_entry].count;
  assign read_valid = entry_value[read_entry].valid;

  // ACCESS RESULT
  assign access_enable = ~rst_n | reg_request | done_q;

  iau_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      done_q <= access;
      if (access) begin
        rdata_q <= field_value;
      end
    end
  end

  assign reg_done = done_q;
  assign reg_rdata = rdata_q;

endmodule
