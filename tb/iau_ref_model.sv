package iau_ref_pkg;

  // INTERFACE CONSTANTS
  localparam int LANES = 16;
  localparam int LINE_DWORDS = 32;
  localparam int ENTRIES = 32;
  localparam int TILES = 131072;
  localparam int BITMAP_WORDS = 1024;
  localparam int COUNTERS = 16384;
  localparam int RSP_CREDITS = 16;
  localparam int L2_REQ_CREDITS = 8;
  localparam int FILL_DEPTH = 2;

  // OPCODES
  localparam bit [3:0] OP_ADD = 4'd0;
  localparam bit [3:0] OP_SMIN = 4'd1;
  localparam bit [3:0] OP_SMAX = 4'd2;
  localparam bit [3:0] OP_UMIN = 4'd3;
  localparam bit [3:0] OP_UMAX = 4'd4;
  localparam bit [3:0] OP_AND = 4'd5;
  localparam bit [3:0] OP_OR = 4'd6;
  localparam bit [3:0] OP_XOR = 4'd7;
  localparam bit [3:0] OP_XCHG = 4'd8;
  localparam bit [3:0] OP_CMPXCHG = 4'd9;
  localparam bit [3:0] OP_MAP = 4'd10;
  localparam bit [3:0] OP_FLUSH = 4'd11;

  // LANE STATUS
  localparam bit [1:0] ST_OK = 2'd0;
  localparam bit [1:0] ST_NONRESIDENT = 2'd1;
  localparam bit [1:0] ST_FAULT = 2'd2;
  localparam bit [1:0] ST_INACTIVE = 2'd3;

  // RING REGISTERS
  localparam bit [8:0] REG_CNT_INDEX = 9'h080;
  localparam bit [8:0] REG_CNT_DATA = 9'h081;
  localparam bit [8:0] REG_NODE_ID = 9'h1FF;
  localparam bit [1:0] KIND_READ = 2'd1;
  localparam bit [1:0] KIND_WRITE = 2'd2;
  localparam bit [1:0] KIND_RESPONSE = 2'd3;

  typedef bit [25:0] line_addr_t;
  typedef bit [1023:0] line_data_t;

  function automatic string op_name(bit [3:0] op);
    case (op)
      OP_ADD: return "ADD";
      OP_SMIN: return "SMIN";
      OP_SMAX: return "SMAX";
      OP_UMIN: return "UMIN";
      OP_UMAX: return "UMAX";
      OP_AND: return "AND";
      OP_OR: return "OR";
      OP_XOR: return "XOR";
      OP_XCHG: return "XCHG";
      OP_CMPXCHG: return "CMPXCHG";
      OP_MAP: return "MAP";
      OP_FLUSH: return "FLUSH";
      default: return $sformatf("RSVD%0d", op);
    endcase
  endfunction

  function automatic bit is_atomic(bit [3:0] op);
    return op <= OP_CMPXCHG;
  endfunction

  function automatic bit is_drain(bit [3:0] op);
    return op == OP_MAP || op == OP_FLUSH;
  endfunction

  // Contents of a line that no write has reached, the same in the slice and the model.
  function automatic bit [31:0] initial_dword(line_addr_t line, int dword);
    bit [31:0] x;
    x = 32'(line) * 32'h9E3779B1 ^ 32'(dword) * 32'h85EBCA6B ^ 32'h5bd1e995;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic line_data_t initial_line(line_addr_t line);
    line_data_t data;
    for (int dword = 0; dword < LINE_DWORDS; dword++) begin
      data[32*dword +: 32] = initial_dword(line, dword);
    end
    return data;
  endfunction

  function automatic bit [31:0] alu(bit [3:0] op, bit [31:0] old, bit [31:0] operand, bit [31:0] compare);
    case (op)
      OP_ADD: return old + operand;
      OP_SMIN: return ($signed(old) < $signed(operand)) ? old : operand;
      OP_SMAX: return ($signed(old) > $signed(operand)) ? old : operand;
      OP_UMIN: return (old < operand) ? old : operand;
      OP_UMAX: return (old > operand) ? old : operand;
      OP_AND: return old & operand;
      OP_OR: return old | operand;
      OP_XOR: return old ^ operand;
      OP_XCHG: return operand;
      OP_CMPXCHG: return (old == compare) ? operand : old;
      default: return old;
    endcase
  endfunction

  // BEAT
  class iau_beat;
    bit [3:0] op;
    bit [4:0] rid;
    bit [7:0] tag;
    bit [15:0] mask;
    bit [31:0] addr[LANES];
    bit [31:0] operand[LANES];
    bit [31:0] compare[LANES];

    // expected answer, set by the model at acceptance
    bit [1:0] status[LANES];
    bit [31:0] data[LANES];
    bit [16:0] tile[LANES];
    line_addr_t line[LANES];
    bit [4:0] dword[LANES];
    int groups;
    int passes;
    line_addr_t ok_lines[$];

    // bench bookkeeping
    int serial;
    int latency_rule;
    int epoch;
    bit sustained;
    longint accept_cycle;
    longint answer_cycle;
    bit answered;
    bit lost;

    function new();
      op = OP_ADD;
      rid = 0;
      tag = 0;
      mask = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        addr[lane] = 0;
        operand[lane] = 0;
        compare[lane] = 0;
        status[lane] = ST_INACTIVE;
        data[lane] = 0;
        tile[lane] = 0;
        line[lane] = 0;
        dword[lane] = 0;
      end
      groups = 1;
      passes = 1;
      serial = -1;
      latency_rule = 0;
      epoch = 0;
      sustained = 0;
      accept_cycle = 0;
      answer_cycle = 0;
      answered = 0;
      lost = 0;
    endfunction

    function void set_lane(int lane, bit [31:0] lane_addr, bit [31:0] lane_operand, bit [31:0] lane_compare = 0);
      mask[lane] = 1'b1;
      addr[lane] = lane_addr;
      operand[lane] = lane_operand;
      compare[lane] = lane_compare;
    endfunction

    function string describe();
      return $sformatf("beat #%0d tag %0d %s rid %0d mask %04h G %0d P %0d", serial, tag, op_name(op), rid, mask, groups, passes);
    endfunction
  endclass

  // A copy of the memory image, for a drain to be compared against
  class iau_image;
    line_data_t lines[line_addr_t];
  endclass

  // MODEL
  class iau_ref_model;
    int alu_lanes;

    bit [16:0] rt_base[ENTRIES];
    bit [16:0] rt_count[ENTRIES];
    bit rt_valid[ENTRIES];
    bit [13:0] cnt_index;
    bit [127:0] bitmap[BITMAP_WORDS];
    bit [7:0] counter[COUNTERS];

    // lines that an OK atomic has changed, all others hold initial_line()
    line_data_t image[line_addr_t];

    function new(int lanes);
      alu_lanes = lanes;
      core_reset();
    endfunction

    function void core_reset();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        rt_base[entry] = 0;
        rt_count[entry] = 0;
        rt_valid[entry] = 0;
      end
      cnt_index = 0;
      for (int word = 0; word < BITMAP_WORDS; word++) bitmap[word] = 0;
      for (int group = 0; group < COUNTERS; group++) counter[group] = 0;
    endfunction

    // MEMORY IMAGE
    function line_data_t line_image(line_addr_t line);
      return image.exists(line) ? image[line] : initial_line(line);
    endfunction

    function void set_line(line_addr_t line, line_data_t data);
      image[line] = data;
    endfunction

    function iau_image snapshot();
      iau_image copy = new();
      copy.lines = image;
      return copy;
    endfunction

    function bit [31:0] read_dword(line_addr_t line, int dword);
      line_data_t data = line_image(line);
      return data[32*dword +: 32];
    endfunction

    function void write_dword(line_addr_t line, int dword, bit [31:0] value);
      line_data_t data = line_image(line);
      data[32*dword +: 32] = value;
      image[line] = data;
    endfunction

    // RESIDENCY
    function bit resident(bit [16:0] tile);
      bit [127:0] word = bitmap[tile[16:7]];
      return word[tile[6:0]];
    endfunction

    // BEAT
    function void apply(iau_beat beat);
      beat.ok_lines.delete();
      if (is_drain(beat.op)) begin
        if (beat.op == OP_MAP) begin
          bit [9:0] word = beat.addr[0][16:7];
          bitmap[word] = {beat.operand[3], beat.operand[2], beat.operand[1], beat.operand[0]};
        end
        for (int lane = 0; lane < LANES; lane++) begin
          beat.status[lane] = ST_OK;
          beat.data[lane] = 0;
        end
        beat.groups = 1;
        beat.passes = 1;
        return;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        apply_lane(beat, lane);
      end
      beat.groups = count_groups(beat);
      beat.passes = count_passes(beat);
      for (int lane = 0; lane < LANES; lane++) begin
        if (beat.status[lane] == ST_OK && !(beat.line[lane] inside {beat.ok_lines})) begin
          beat.ok_lines.push_back(beat.line[lane]);
        end
      end
    endfunction

    function void apply_lane(iau_beat beat, int lane);
      bit [31:0] address = beat.addr[lane];
      bit [17:0] sum = 18'(rt_base[beat.rid]) + 18'(address[31:16]);
      bit [31:0] old;
      beat.data[lane] = 0;
      beat.tile[lane] = sum[16:0];
      beat.line[lane] = {sum[16:0], address[15:7]};
      beat.dword[lane] = address[6:2];
      if (!beat.mask[lane]) begin
        beat.status[lane] = ST_INACTIVE;
      end else if (!is_atomic(beat.op) || !rt_valid[beat.rid] || address[1:0] != 0 ||
                   17'(address[31:16]) >= rt_count[beat.rid] || sum >= 18'(TILES)) begin
        beat.status[lane] = ST_FAULT;
      end else if (!resident(sum[16:0])) begin
        beat.status[lane] = ST_NONRESIDENT;
        if (counter[sum[16:3]] != 8'd255) counter[sum[16:3]]++;
      end else begin
        beat.status[lane] = ST_OK;
        old = read_dword(beat.line[lane], beat.dword[lane]);
        write_dword(beat.line[lane], beat.dword[lane], alu(beat.op, old, beat.operand[lane], beat.compare[lane]));
        beat.data[lane] = old;
      end
    endfunction

    // Groups taken by the front end, one a cycle, each of one bitmap row per bank and at most four lines.
    function int count_groups(iau_beat beat);
      bit pending[LANES];
      int left = 0;
      int groups = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        pending[lane] = beat.status[lane] inside {ST_OK, ST_NONRESIDENT};
        if (pending[lane]) left++;
      end
      if (left == 0) return 1;
      while (left > 0) begin
        int row[4] = '{-1, -1, -1, -1};
        line_addr_t lines[$];
        for (int lane = 0; lane < LANES; lane++) begin
          if (pending[lane] && row[beat.tile[lane][8:7]] < 0) row[beat.tile[lane][8:7]] = int'(beat.tile[lane][16:9]);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (pending[lane] && row[beat.tile[lane][8:7]] == int'(beat.tile[lane][16:9]) &&
              !(beat.line[lane] inside {lines}) && lines.size() < 4) begin
            lines.push_back(beat.line[lane]);
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (pending[lane] && beat.line[lane] inside {lines}) begin
            pending[lane] = 0;
            left--;
          end
        end
        groups++;
      end
      return groups;
    endfunction

    // Passes of the OK lanes, one line each. Lane k is served by ALU lane k % alu_lanes, and a lane waits
    // behind a lower remaining lane on its dword or behind a lane already taken on its ALU lane.
    function int count_passes(iau_beat beat);
      bit remaining[LANES];
      int left = 0;
      int passes = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        remaining[lane] = beat.status[lane] == ST_OK;
        if (remaining[lane]) left++;
      end
      if (left == 0) return 1;
      while (left > 0) begin
        bit taken[LANES];
        bit busy[LANES];
        int first = 0;
        while (!remaining[first]) first++;
        for (int lane = 0; lane < LANES; lane++) busy[lane] = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          bit behind = 0;
          taken[lane] = 0;
          if (!remaining[lane] || beat.line[lane] != beat.line[first]) continue;
          for (int earlier = 0; earlier < lane; earlier++) begin
            if (remaining[earlier] && beat.line[earlier] == beat.line[lane] && beat.dword[earlier] == beat.dword[lane]) behind = 1;
          end
          if (!behind && !busy[lane % alu_lanes]) begin
            taken[lane] = 1;
            busy[lane % alu_lanes] = 1;
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (taken[lane]) begin
            remaining[lane] = 0;
            left--;
          end
        end
        passes++;
      end
      return passes;
    endfunction

    // REGISTER RING
    // Accesses that meet a core reset are judged by the bench, not here.
    function void ring_access(bit write, bit [8:0] address, bit [15:0] value, bit [3:0] node_id,
                              output bit [15:0] data, output bit error);
      int entry = address[6:2];
      data = 0;
      error = 0;
      if (address < 9'h080) begin
        case (address[1:0])
          2'd0: begin
            if (write) rt_base[entry][15:0] = value;
            else data = rt_base[entry][15:0];
          end
          2'd1: begin
            if (write) rt_count[entry][15:0] = value;
            else data = rt_count[entry][15:0];
          end
          2'd2: begin
            if (write) begin
              rt_valid[entry] = value[15];
              rt_count[entry][16] = value[1];
              rt_base[entry][16] = value[0];
            end else begin
              data = {rt_valid[entry], 13'd0, rt_count[entry][16], rt_base[entry][16]};
            end
          end
          default: error = 1;
        endcase
      end else if (address == REG_CNT_INDEX) begin
        if (write) cnt_index = value[13:0];
        else data = {2'd0, cnt_index};
      end else if (address == REG_CNT_DATA) begin
        if (write) counter[cnt_index] = value[7:0];
        else data = {8'd0, counter[cnt_index]};
        cnt_index++;
      end else if (address == REG_NODE_ID) begin
        if (write) error = 1;
        else data = {12'hA70, node_id};
      end else begin
        error = 1;
      end
      if (error) data = 0;
    endfunction

    // Whether an address is a core register, which a core reset makes answer with the error flag.
    static function bit core_register(bit [8:0] address);
      return (address < 9'h080 && address[1:0] != 2'd3) || address == REG_CNT_INDEX || address == REG_CNT_DATA;
    endfunction
  endclass

endpackage
