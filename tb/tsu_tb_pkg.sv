package tsu_tb_pkg;

  localparam int TASKS = 2048;
  localparam int CORES = 16;
  localparam int ENTRIES = 128;

  // memory kinds
  localparam int KIND_D = 0;
  localparam int KIND_S = 1;
  localparam int KIND_C = 2;
  localparam int KIND_I = 3;

  // registers
  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CONTROL = 16'h04;
  localparam logic [15:0] REG_STATUS = 16'h08;
  localparam logic [15:0] REG_BIST_CONTROL = 16'h0C;
  localparam logic [15:0] REG_BIST_FAIL = 16'h10;
  localparam logic [15:0] REG_DBE_RECORD = 16'h14;
  localparam logic [15:0] REG_SBE_COUNT = 16'h18;
  localparam logic [15:0] REG_UNDERFLOW = 16'h1C;
  localparam logic [15:0] REG_LOAD = 16'h20;
  localparam logic [15:0] REG_DISCARDED = 16'h24;
  localparam logic [15:0] REG_MEM_ADDR = 16'h30;
  localparam logic [15:0] REG_MEM_WDATA_LO = 16'h34;
  localparam logic [15:0] REG_MEM_WDATA_HI = 16'h38;
  localparam logic [15:0] REG_MEM_COMMAND = 16'h3C;
  localparam logic [15:0] REG_MEM_RDATA_LO = 16'h40;
  localparam logic [15:0] REG_MEM_RDATA_HI = 16'h44;
  localparam logic [15:0] REG_INJECT = 16'h48;

  localparam logic [31:0] ID_VALUE = 32'h5453_0001;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_STOP = 32'h2;
  localparam logic [31:0] CONTROL_BIST_START = 32'h4;
  localparam logic [31:0] CONTROL_CLEAR_ERRORS = 32'h8;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_PASS = 4;
  localparam int STATUS_DBE_HALT = 5;
  localparam int STATUS_UNDERFLOW = 6;
  localparam int STATUS_START_REFUSED = 7;

  localparam logic [31:0] COMMAND_WRITE = 32'h1;
  localparam logic [31:0] COMMAND_RAW = 32'h2;
  localparam logic [31:0] COMMAND_INCREMENT = 32'h4;

  // script operations, as written by the case generator
  localparam int OP_WRITE = 8'h01;
  localparam int OP_WRITE_RAW = 8'h02;
  localparam int OP_START = 8'h10;
  localparam int OP_STOP = 8'h11;
  localparam int OP_INJECT = 8'h12;
  localparam int OP_HOLD = 8'h13;
  localparam int OP_LATENCY = 8'h14;
  localparam int OP_WAIT_DISPATCHED = 8'h15;
  localparam int OP_RELEASE = 8'h16;
  localparam int OP_WAIT_QUIET = 8'h17;
  localparam int OP_ORDER_START = 8'h18;
  localparam int OP_ORDER_CHECK = 8'h19;
  localparam int OP_DSP_STALL = 8'h1A;
  localparam int OP_CHECK_REG = 8'h1B;
  localparam int OP_DEPTH_PROBE = 8'h1C;
  localparam int OP_DSP_RANDOM = 8'h1D;
  localparam int OP_WAIT_CYCLES = 8'h1E;
  localparam int OP_CHECK_WORDS = 8'h1F;
  localparam int OP_CHECK_COUNTS = 8'h20;
  localparam int OP_FLUSH = 8'h21;
  localparam int OP_WAIT_REG = 8'h22;
  localparam int OP_WRITE_REG = 8'h23;
  localparam int OP_DSP_READY = 8'h24;
  localparam int OP_MEASURE = 8'h25;
  localparam int OP_BOGUS = 8'h26;
  localparam int OP_CHECK_BACKLOG = 8'h27;
  localparam int OP_STEP = 8'h28;
  localparam int OP_RELEASE_TASK = 8'h29;
  localparam int OP_FLOOD = 8'h2A;
  localparam int OP_FLOOD_END = 8'h2B;
  localparam int OP_FILL_START = 8'h2C;
  localparam int OP_FILL = 8'h2D;
  localparam int OP_FILL_REST = 8'h2E;
  localparam int OP_RELEASE_PAIR = 8'h2F;
  localparam int OP_CHECK_FULL = 8'h30;
  localparam int OP_INJECT_PROMPT = 8'h31;
  localparam int OP_RING_TRIAL = 8'h32;
  localparam int OP_END = 8'h3F;

  localparam int EXPECT_WORD = 8'h11;
  localparam int EXPECT_COUNT = 8'h12;
  localparam int EXPECT_ORDER = 8'h14;
  localparam int EXPECT_LATENCY = 8'h15;

  localparam int RANDOM_LATENCY = 32'h10000;

  function automatic int word_bits(int kind);
    if (kind <= KIND_S) begin
      return 64;
    end
    return (kind == KIND_C) ? 32 : 16;
  endfunction

  function automatic int check_bits(int kind);
    if (kind <= KIND_S) begin
      return 6;
    end
    return (kind == KIND_C) ? 5 : 4;
  endfunction

  function automatic logic [63:0] word_mask(int kind);
    return (word_bits(kind) == 64) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << word_bits(kind)) - 64'd1);
  endfunction

  // extended hamming code: parity at bit 0, check bits at powers of two
  function automatic logic [63:0] secded_encode(int kind, logic [63:0] payload);
    logic [63:0] word;
    int data_bit;
    logic parity;
    word = '0;
    data_bit = 0;
    for (int position = 1; position < word_bits(kind); position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = payload[data_bit];
        data_bit++;
      end
    end
    for (int check = 0; check < check_bits(kind); check++) begin
      parity = 1'b0;
      for (int position = 1; position < word_bits(kind); position++) begin
        if (((position >> check) & 1) == 1 && position != (1 << check)) begin
          parity = parity ^ word[position];
        end
      end
      word[1 << check] = parity;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  // payload of a stored word, with the single and double error flags
  function automatic logic [63:0] secded_decode(int kind, logic [63:0] raw, output logic single_error, output logic double_error);
    logic [63:0] word;
    logic [5:0] syndrome;
    logic [63:0] payload;
    int data_bit;
    word = raw & word_mask(kind);
    syndrome = '0;
    for (int check = 0; check < check_bits(kind); check++) begin
      for (int position = 1; position < word_bits(kind); position++) begin
        if (((position >> check) & 1) == 1) begin
          syndrome[check] = syndrome[check] ^ word[position];
        end
      end
    end
    single_error = ^word;
    double_error = !single_error && syndrome != 0;
    if (single_error) begin
      word[syndrome] = ~word[syndrome];
    end
    payload = '0;
    data_bit = 0;
    for (int position = 1; position < word_bits(kind); position++) begin
      if ((position & (position - 1)) != 0) begin
        payload[data_bit] = word[position];
        data_bit++;
      end
    end
    return payload;
  endfunction

  // descriptor fields
  function automatic int first_slot_of(logic [56:0] payload);
    return int'(payload[12:0]);
  endfunction

  function automatic int successors_of(logic [56:0] payload);
    return int'(payload[23:13]);
  endfunction

  function automatic int instances_of(logic [56:0] payload);
    return (payload[34:24] == 0) ? 1 : int'(payload[34:24]);
  endfunction

  function automatic int priority_of(logic [56:0] payload);
    return int'(payload[42:35]);
  endfunction

  function automatic int kernel_of(logic [56:0] payload);
    return int'(payload[56:43]);
  endfunction

endpackage
