module tsu_registers
  import tsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          request,
  output logic                          acknowledge,
  input  logic                          command_write,
  input  logic [15:0]                   command_address,
  input  logic [31:0]                   command_wdata,
  output logic [31:0]                   reply_data,
  output logic                          reply_error,

  output logic                          running,
  output logic                          clear,
  input  logic                          pipeline_idle,
  input  logic [2*CORES-1:0]            core_load,
  input  logic [6:0]                    queue_occupancy,
  input  logic                          completion_discarded,
  input  logic                          underflow_valid,
  input  logic [CORE_W-1:0]             underflow_core,

  output logic [BANKS-1:0]              inject_valid,
  output logic [INDEX_W-1:0]            inject_index,
  input  logic [BANKS-1:0]              inject_ready,

  output logic [BANKS:0]                cfg_valid,
  output logic                          cfg_write,
  output logic [1:0]                    cfg_kind,
  output logic [TASK_W-1:0]             cfg_id,
  output logic [63:0]                   cfg_wdata,
  input  logic [BANKS:0]                cfg_done,
  input  logic [BANKS:0][63:0]          cfg_rdata,

  input  logic [BANKS:0]                sbe,
  input  logic [BANKS-1:0]              bank_dbe,
  input  logic [BANKS-1:0][1:0]         bank_dbe_kind,
  input  logic [BANKS-1:0][INDEX_W-1:0] bank_dbe_index,
  input  logic                          xbar_dbe,
  input  logic [TASK_W-1:0]             xbar_dbe_word,

  output logic                          bist_start,
  output logic                          bist_invert,
  input  logic                          bist_busy,
  input  logic                          bist_done,
  input  logic [15:0]                   bist_fail
);

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    EXECUTE,
    MEMORY,
    INJECT,
    REPLY
  } state_t;

  // register word addresses
  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_CONTROL = 5'h01;
  localparam logic [4:0] ADDRESS_STATUS = 5'h02;
  localparam logic [4:0] ADDRESS_BIST_CONTROL = 5'h03;
  localparam logic [4:0] ADDRESS_BIST_FAIL = 5'h04;
  localparam logic [4:0] ADDRESS_DBE_RECORD = 5'h05;
  localparam logic [4:0] ADDRESS_SBE_COUNT = 5'h06;
  localparam logic [4:0] ADDRESS_UNDERFLOW = 5'h07;
  localparam logic [4:0] ADDRESS_LOAD = 5'h08;
  localparam logic [4:0] ADDRESS_DISCARDED = 5'h09;
  localparam logic [4:0] ADDRESS_MEM_ADDR = 5'h0C;
  localparam logic [4:0] ADDRESS_MEM_WDATA_LO = 5'h0D;
  localparam logic [4:0] ADDRESS_MEM_WDATA_HI = 5'h0E;
  localparam logic [4:0] ADDRESS_MEM_COMMAND = 5'h0F;
  localparam logic [4:0] ADDRESS_MEM_RDATA_LO = 5'h10;
  localparam logic [4:0] ADDRESS_MEM_RDATA_HI = 5'h11;
  localparam logic [4:0] ADDRESS_INJECT = 5'h12;

  localparam logic [31:0] IDENTIFIER = 32'h5453_0001;

  logic                request_sync;
  state_t              state;
  logic                execute;
  logic                finish;
  logic                finish_error;
  logic                request_dropped;

  // command captured from the ring station
  logic                write;
  logic [15:0]         address;
  logic [31:0]         wdata;
  logic [4:0]          word;
  logic                known;
  logic                writable;
  logic                write_access;

  // control
  logic                control_write;
  logic                start_bit;
  logic                stop_bit;
  logic                bist_bit;
  logic                clear_errors;
  logic                bist_pending;
  logic                bist_active;
  logic                bist_accepted;
  logic                bist_refused;
  logic                start_refused;
  logic                start_accepted;
  logic                start_refused_flag;
  logic                bist_pass;

  // error records
  logic                dbe_event;
  logic                dbe_valid;
  logic [1:0]          dbe_kind;
  logic [TASK_W-1:0]   dbe_task;
  logic [1:0]          dbe_new_kind;
  logic [TASK_W-1:0]   dbe_new_task;
  logic [BANKS:0]      sbe_pulse;
  logic [2:0]          sbe_increment;
  logic [16:0]         sbe_sum;
  logic [15:0]         sbe_count;
  logic [16:0]         discarded_sum;
  logic [15:0]         discarded_count;
  logic                underflow_flag;
  logic [CORE_W-1:0]   underflow_record;

  // memory access
  logic [12:0]         mem_address;
  logic [31:0]         mem_wdata_lo;
  logic [31:0]         mem_wdata_hi;
  logic [63:0]         mem_wdata;
  logic [63:0]         mem_rdata;
  logic                memory_allowed;
  logic                memory_start;
  logic                memory_raw;
  logic                memory_increment;
  logic [BANKS:0]      memory_target;
  logic                memory_done;
  logic [63:0]         memory_rdata;
  logic [63:0]         encoded_64;
  logic [31:0]         encoded_32;
  logic [15:0]         encoded_16;

  // injection
  logic                inject_start;
  logic                inject_taken;

  logic [31:0]         read_value;

  // The request synchronizer has no reset, so it still follows the station
  // through rst_n and the first cycle after it sees the true request.
  tsu_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // command decode
  assign execute = state == EXECUTE;
  assign word = address[6:2];
  assign write_access = execute & write;

  always_comb begin
    known = 1'b0;
    writable = 1'b0;
    if (address[15:7] == '0 && address[1:0] == 2'b00) begin
      case (word)
        ADDRESS_ID,
        ADDRESS_STATUS,
        ADDRESS_BIST_FAIL,
        ADDRESS_DBE_RECORD,
        ADDRESS_SBE_COUNT,
        ADDRESS_UNDERFLOW,
        ADDRESS_LOAD,
        ADDRESS_DISCARDED,
        ADDRESS_MEM_RDATA_LO,
        ADDRESS_MEM_RDATA_HI: begin
          known = 1'b1;
        end
        ADDRESS_CONTROL,
        ADDRESS_BIST_CONTROL,
        ADDRESS_MEM_ADDR,
        ADDRESS_MEM_WDATA_LO,
        ADDRESS_MEM_WDATA_HI,
        ADDRESS_MEM_COMMAND,
        ADDRESS_INJECT: begin
          known = 1'b1;
          writable = 1'b1;
        end
        default: begin
          known = 1'b0;
        end
      endcase
    end
  end

  // control commands
  assign control_write = write_access & known & (word == ADDRESS_CONTROL);
  assign start_bit = control_write & wdata[0];
  assign stop_bit = control_write & wdata[1];
  assign bist_bit = control_write & wdata[2];
  assign clear_errors = control_write & wdata[3];

  assign bist_active = bist_pending | bist_start | bist_busy;
  assign bist_refused = bist_bit & bist_active;
  assign bist_accepted = bist_bit & ~bist_active;

  // CLEAR_ERRORS in the same write lifts the double-bit error halt first, and
  // STOP or BIST_START in the same write wins over START
  assign start_refused = start_bit & (running | ~pipeline_idle | (core_load != '0) | bist_active | (dbe_valid & ~clear_errors) | stop_bit | bist_bit);
  assign start_accepted = start_bit & ~start_refused;

  // memory commands and injection
  assign memory_allowed = ~running & pipeline_idle & ~bist_active;
  assign memory_start = write_access & known & (word == ADDRESS_MEM_COMMAND) & memory_allowed;
  assign inject_start = write_access & known & (word == ADDRESS_INJECT) & running;
  assign inject_taken = |(inject_valid & inject_ready);

  // sequence
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    case (state)
      EXECUTE: begin
        finish = ~memory_start & ~inject_start;
        finish_error = ~known | (write & ~writable) | start_refused | bist_refused;
        if (write && known && word == ADDRESS_MEM_COMMAND && !memory_allowed) begin
          finish_error = 1'b1;
        end
        if (write && known && word == ADDRESS_INJECT && !running) begin
          finish_error = 1'b1;
        end
      end
      MEMORY: begin
        finish = memory_done;
      end
      INJECT: begin
        finish = inject_taken | ~running;
        finish_error = ~inject_taken;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // A command still waiting when rst_n ends is answered with the error flag
  // and not executed, since the registers it may depend on were reset. A
  // command whose request has fallen at any time since it was taken, after a
  // ring reset or a time-out in the station, completes without a reply, and a
  // new request that has risen meanwhile is taken as a command of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (request_sync) begin
            acknowledge <= 1'b1;
            state <= REPLY;
          end else begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (memory_start) begin
            state <= MEMORY;
          end else if (inject_start) begin
            state <= INJECT;
          end else if (request_sync) begin
            acknowledge <= 1'b1;
            state <= REPLY;
          end else begin
            state <= IDLE;
          end
        end

        MEMORY,
        INJECT: begin
          if (finish && request_sync && !request_dropped) begin
            acknowledge <= 1'b1;
            state <= REPLY;
          end else if (finish) begin
            state <= IDLE;
          end
        end

        REPLY: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // set once the request falls during a memory command or an injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_dropped <= 1'b0;
    end else if (state == MEMORY || state == INJECT) begin
      request_dropped <= request_dropped | ~request_sync;
    end else begin
      request_dropped <= 1'b0;
    end
  end

  // command capture, enabled by the synchronized request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      address <= '0;
      wdata <= '0;
    end else if (state == IDLE && request_sync) begin
      write <= command_write;
      address <= command_address;
      wdata <= command_wdata;
    end
  end

  // The reply is held without reset, so that a reply the station is sampling
  // when rst_n asserts stays stable.
  always_ff @(posedge clk) begin
    if (state == SETTLE && request_sync) begin
      reply_error <= 1'b1;
    end else if (finish) begin
      reply_error <= finish_error;
    end
    if (execute && !write) begin
      reply_data <= read_value;
    end
  end

  // read data
  assign bist_pass = bist_done & ~(|bist_fail);

  always_comb begin
    case (word)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_STATUS: read_value = {17'd0, queue_occupancy, start_refused_flag, underflow_flag, dbe_valid, bist_pass, bist_done, bist_active, pipeline_idle, running};
      ADDRESS_BIST_CONTROL: read_value = {31'd0, bist_invert};
      ADDRESS_BIST_FAIL: read_value = {16'd0, bist_fail};
      ADDRESS_DBE_RECORD: read_value = {dbe_valid, 17'd0, dbe_kind, 1'b0, dbe_task};
      ADDRESS_SBE_COUNT: read_value = {16'd0, sbe_count};
      ADDRESS_UNDERFLOW: read_value = {underflow_flag, 27'd0, underflow_record};
      ADDRESS_LOAD: read_value = core_load;
      ADDRESS_DISCARDED: read_value = {16'd0, discarded_count};
      ADDRESS_MEM_ADDR: read_value = {19'd0, mem_address};
      ADDRESS_MEM_WDATA_LO: read_value = mem_wdata_lo;
      ADDRESS_MEM_WDATA_HI: read_value = mem_wdata_hi;
      ADDRESS_MEM_RDATA_LO: read_value = mem_rdata[31:0];
      ADDRESS_MEM_RDATA_HI: read_value = mem_rdata[63:32];
      default: read_value = '0;
    endcase
  end

  // running and halted, with the clear pulse in the last halted cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= start_accepted;
      if (dbe_event || stop_bit || bist_accepted) begin
        running <= 1'b0;
      end else if (clear) begin
        running <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_refused_flag <= 1'b0;
    end else if (start_refused) begin
      start_refused_flag <= 1'b1;
    end else if (clear_errors) begin
      start_refused_flag <= 1'b0;
    end
  end

  // BIST start waits for the pipeline to drain after the halt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      bist_start <= 1'b0;
      bist_invert <= 1'b0;
    end else begin
      bist_start <= bist_pending & pipeline_idle;
      if (bist_accepted) begin
        bist_pending <= 1'b1;
      end else if (pipeline_idle) begin
        bist_pending <= 1'b0;
      end
      if (write_access && known && word == ADDRESS_BIST_CONTROL) begin
        bist_invert <= wdata[0];
      end
    end
  end

  // first double-bit error, banks in order before the successor store
  assign dbe_event = (|bank_dbe) | xbar_dbe;

  always_comb begin
    dbe_new_kind = MEM_S;
    dbe_new_task = xbar_dbe_word;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (bank_dbe[bank]) begin
        dbe_new_kind = bank_dbe_kind[bank];
        dbe_new_task = {bank_dbe_index[bank], 2'(bank)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbe_valid <= 1'b0;
      dbe_kind <= '0;
      dbe_task <= '0;
    end else if (dbe_event && (!dbe_valid || clear_errors)) begin
      dbe_valid <= 1'b1;
      dbe_kind <= dbe_new_kind;
      dbe_task <= dbe_new_task;
    end else if (clear_errors) begin
      dbe_valid <= 1'b0;
      dbe_kind <= '0;
      dbe_task <= '0;
    end
  end

  // corrected errors, registered from the banks and the successor store
  always_comb begin
    sbe_increment = '0;
    for (int source = 0; source <= BANKS; source++) begin
      sbe_increment = sbe_increment + 3'(sbe_pulse[source]);
    end
  end

  assign sbe_sum = (clear_errors ? 17'd0 : {1'b0, sbe_count}) + 17'(sbe_increment);
  assign discarded_sum = (clear_errors ? 17'd0 : {1'b0, discarded_count}) + 17'(completion_discarded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sbe_pulse <= '0;
      sbe_count <= '0;
      discarded_count <= '0;
    end else begin
      sbe_pulse <= sbe;
      sbe_count <= sbe_sum[16] ? 16'hFFFF : sbe_sum[15:0];
      discarded_count <= discarded_sum[16] ? 16'hFFFF : discarded_sum[15:0];
    end
  end

  // first load underflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_flag <= 1'b0;
      underflow_record <= '0;
    end else if (underflow_valid && (!underflow_flag || clear_errors)) begin
      underflow_flag <= 1'b1;
      underflow_record <= underflow_core;
    end else if (clear_errors) begin
      underflow_flag <= 1'b0;
      underflow_record <= '0;
    end
  end

  // memory access registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_address <= '0;
      mem_wdata_lo <= '0;
      mem_wdata_hi <= '0;
      mem_rdata <= '0;
    end else begin
      if (write_access && known && word == ADDRESS_MEM_ADDR) begin
        mem_address <= wdata[12:0];
      end else if (state == MEMORY && memory_done && memory_increment) begin
        mem_address[10:0] <= mem_address[10:0] + 11'd1;
      end
      if (write_access && known && word == ADDRESS_MEM_WDATA_LO) begin
        mem_wdata_lo <= wdata;
      end
      if (write_access && known && word == ADDRESS_MEM_WDATA_HI) begin
        mem_wdata_hi <= wdata;
      end
      if (state == MEMORY && memory_done && !cfg_write) begin
        mem_rdata <= memory_rdata;
      end
    end
  end

  // The access fields come straight from registers that stay unchanged until
  // the access is done, since the next ring command waits for this one.
  assign cfg_write = wdata[0];
  assign memory_raw = wdata[1];
  assign memory_increment = wdata[2];
  assign cfg_kind = mem_address[12:11];
  assign cfg_id = mem_address[10:0];

  // check bits
  assign mem_wdata = {mem_wdata_hi, mem_wdata_lo};

  tsu_secded_encode #(
    .DATA_W (D_PAYLOAD_W)
  ) u_encode_64 (
    .data (mem_wdata[D_PAYLOAD_W-1:0]),
    .word (encoded_64)
  );

  tsu_secded_encode #(
    .DATA_W (C_PAYLOAD_W)
  ) u_encode_32 (
    .data (mem_wdata_lo[C_PAYLOAD_W-1:0]),
    .word (encoded_32)
  );

  tsu_secded_encode #(
    .DATA_W (I_PAYLOAD_W)
  ) u_encode_16 (
    .data (mem_wdata_lo[I_PAYLOAD_W-1:0]),
    .word (encoded_16)
  );

  always_comb begin
    if (memory_raw) begin
      cfg_wdata = mem_wdata;
    end else if (cfg_kind == MEM_C) begin
      cfg_wdata = {32'd0, encoded_32};
    end else if (cfg_kind == MEM_I) begin
      cfg_wdata = {48'd0, encoded_16};
    end else begin
      cfg_wdata = encoded_64;
    end
  end

  // target: the successor store for S, else the task's bank
  always_comb begin
    memory_target = '0;
    if (cfg_kind == MEM_S) begin
      memory_target[BANKS] = 1'b1;
    end else begin
      memory_target[{1'b0, cfg_id[1:0]}] = 1'b1;
    end
  end

  assign memory_done = |(cfg_done & memory_target);
  assign memory_rdata = (cfg_kind == MEM_S) ? cfg_rdata[BANKS] : cfg_rdata[cfg_id[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (memory_start) begin
      cfg_valid <= memory_target;
    end else begin
      cfg_valid <= '0;
    end
  end

  // injection into the task's bank
  assign inject_index = wdata[TASK_W-1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= '0;
    end else if (inject_start) begin
      inject_valid <= '0;
      inject_valid[wdata[1:0]] <= 1'b1;
    end else if (inject_taken || !running) begin
      inject_valid <= '0;
    end
  end

endmodule
