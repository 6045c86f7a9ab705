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

  // DECLARATIONS
  logic                    table_clk;
  logic                    table_enable;
  logic [ENTRIES-1:0][16:0] base_q;
  logic [ENTRIES-1:0][16:0] count_q;
  logic [ENTRIES-1:0]      valid_q;
  logic                    done_q;
  logic [15:0]             rdata_q;
  logic                    access;
  logic [4:0]              entry;
  logic [1:0]              field;
  logic [15:0]             field_value;

  // CLOCK GATE
  assign table_enable = ~rst_n | reg_request | done_q;

  iau_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  // READ PORT
  assign read_base = base_q[read_entry];
  assign read_count = count_q[read_entry];
  assign read_valid = valid_q[read_entry];

  // REGISTER ACCESS
  // Addresses 4i+3 never arrive here, because the ring node answers them with the error flag
  assign access = reg_request & (reg_address[8:7] == 2'b00) & ~done_q;
  assign entry = reg_address[6:2];
  assign field = reg_address[1:0];

  always_comb begin
    case (field)
      2'd0: field_value = base_q[entry][15:0];
      2'd1: field_value = count_q[entry][15:0];
      2'd2: field_value = {valid_q[entry], 13'd0, count_q[entry][16], base_q[entry][16]};
      default: field_value = 16'd0;
    endcase
  end

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      base_q <= '0;
      count_q <= '0;
      valid_q <= '0;
      done_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      done_q <= access;
      if (access) begin
        rdata_q <= field_value;
      end
      if (access && reg_write) begin
        case (field)
          2'd0: base_q[entry][15:0] <= reg_wdata;
          2'd1: count_q[entry][15:0] <= reg_wdata;
          2'd2: begin
            valid_q[entry] <= reg_wdata[15];
            count_q[entry][16] <= reg_wdata[1];
            base_q[entry][16] <= reg_wdata[0];
          end
          default: ;
        endcase
      end
    end
  end

  assign reg_done = done_q;
  assign reg_rdata = rdata_q;

endmodule
