module tsu_bank
  import tsu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  input  logic                  request_valid,
  input  logic [INDEX_W-1:0]    request_index,
  output logic                  request_ready,

  output logic                  list_valid,
  output logic [SLOT_W-1:0]     list_first_slot,
  output logic [COUNT_W-1:0]    list_count,
  input  logic                  list_ready,

  input  logic                  decrement_valid,
  input  logic [INDEX_W-1:0]    decrement_index,
  output logic                  decrement_ready,

  input  logic                  inject_valid,
  input  logic [INDEX_W-1:0]    inject_index,
  output logic                  inject_ready,

  output logic                  credit_request,
  input  logic                  credit_grant,

  output logic                  ready_valid,
  output logic [TASK_W-1:0]     ready_task,
  output logic [PRIORITY_W-1:0] ready_priority,
  output logic [COUNT_W-1:0]    ready_instances,
  output logic [KERNEL_W-1:0]   ready_kernel,
  output logic                  ready_credit,
  input  logic                  ready_ready,

  input  logic                  park_valid,
  input  logic [INDEX_W-1:0]    park_index,
  input  logic [TASK_W-1:0]     park_link,
  output logic                  park_ready,
  input  logic                  pop_valid,
  input  logic [INDEX_W-1:0]    pop_index,
  output logic                  pop_ready,
  output logic                  pop_link_valid,
  output logic [TASK_W-1:0]     pop_link,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [1:0]            cfg_kind,
  input  logic [INDEX_W-1:0]    cfg_index,
  input  logic [63:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [63:0]           cfg_rdata,

  output logic                  sbe,
  output logic                  dbe,
  output logic [1:0]            dbe_kind,
  output logic [INDEX_W-1:0]    dbe_index,

  input  logic                  bist_enable,
  input  logic                  bist_memory_enable,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [INDEX_W-1:0]    bist_address,
  input  logic                  bist_pattern,
  input  logic                  bist_compare,
  input  logic                  bist_expected,
  input  logic                  bist_clear,
  output logic [2:0]            bist_fail,

  output logic                  idle
);

  localparam int D_CODE_W = 64;
  localparam int C_CODE_W = 32;
  localparam int I_CODE_W = 16;

  // configuration access
  logic               cfg_access;
  logic               cfg_access_write;
  logic [1:0]         cfg_access_kind;
  logic [INDEX_W-1:0] cfg_access_index;
  logic               cfg_wait;
  logic [1:0]         cfg_wait_kind;
  logic [1:0]         cfg_done_kind;
  logic               cfg_d_access;
  logic               cfg_c_read;
  logic               cfg_c_write;
  logic               cfg_i_read;
  logic               cfg_i_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_access <= 1'b0;
      cfg_access_write <= 1'b0;
      cfg_access_kind <= '0;
      cfg_access_index <= '0;
      cfg_wait <= 1'b0;
      cfg_wait_kind <= '0;
      cfg_done <= 1'b0;
      cfg_done_kind <= '0;
    end else begin
      cfg_access <= cfg_valid;
      if (cfg_valid) begin
        cfg_access_write <= cfg_write;
        cfg_access_kind <= cfg_kind;
        cfg_access_index <= cfg_index;
      end
      cfg_wait <= cfg_access;
      cfg_wait_kind <= cfg_access_kind;
      cfg_done <= cfg_wait;
      cfg_done_kind <= cfg_wait_kind;
    end
  end

  assign cfg_d_access = cfg_access & (cfg_access_kind == MEM_D);
  assign cfg_c_read = cfg_access & ~cfg_access_write & (cfg_access_kind == MEM_C);
  assign cfg_c_write = cfg_access & cfg_access_write & (cfg_access_kind == MEM_C);
  assign cfg_i_read = cfg_access & ~cfg_access_write & (cfg_access_kind == MEM_I);
  assign cfg_i_write = cfg_access & cfg_access_write & (cfg_access_kind == MEM_I);

  // memories and their output registers
  logic                d_enable;
  logic                d_write;
  logic [INDEX_W-1:0]  d_address;
  logic [D_CODE_W-1:0] d_read_data;
  logic [D_CODE_W-1:0] d_read_word;

  logic                c_write_enable;
  logic [INDEX_W-1:0]  c_write_address;
  logic [C_CODE_W-1:0] c_write_data;
  logic                c_read_enable;
  logic [INDEX_W-1:0]  c_read_address;
  logic [C_CODE_W-1:0] c_read_data;
  logic [C_CODE_W-1:0] c_read_word;

  logic                i_write_enable;
  logic [INDEX_W-1:0]  i_write_address;
  logic [I_CODE_W-1:0] i_write_data;
  logic                i_read_enable;
  logic [INDEX_W-1:0]  i_read_address;
  logic [I_CODE_W-1:0] i_read_data;
  logic [I_CODE_W-1:0] i_read_word;

  tsu_sram_1p_512x64 u_descriptor (
    .clk                (clk),
    .enable             (d_enable),
    .write              (d_write),
    .address            (d_address),
    .write_data         (cfg_wdata),
    .read_data          (d_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    ({D_CODE_W{bist_pattern}})
  );

  tsu_sram_2p_512x32 u_dependency (
    .clk                (clk),
    .write_enable       (c_write_enable),
    .write_address      (c_write_address),
    .write_data         (c_write_data),
    .read_enable        (c_read_enable),
    .read_address       (c_read_address),
    .read_data          (c_read_data),
    .bist_enable        (bist_enable),
    .bist_write_enable  (bist_write),
    .bist_write_address (bist_address),
    .bist_write_data    ({C_CODE_W{bist_pattern}}),
    .bist_read_enable   (bist_read),
    .bist_read_address  (bist_address)
  );

  tsu_sram_2p_512x16 u_instance (
    .clk                (clk),
    .write_enable       (i_write_enable),
    .write_address      (i_write_address),
    .write_data         (i_write_data),
    .read_enable        (i_read_enable),
    .read_address       (i_read_address),
    .read_data          (i_read_data),
    .bist_enable        (bist_enable),
    .bist_write_enable  (bist_write),
    .bist_write_address (bist_address),
    .bist_write_data    ({I_CODE_W{bist_pattern}}),
    .bist_read_enable   (bist_read),
    .bist_read_address  (bist_address)
  );

  // the macro access takes most of the cycle, so its outputs go straight into
  // flops every cycle. These flops have no reset, because a reset gate would sit
  // in that path, and nothing reads them without a valid stage flag.
  always_ff @(posedge clk) begin
    d_read_word <= d_read_data;
    c_read_word <= c_read_data;
    i_read_word <= i_read_data;
  end

  // ready path
  logic                  count_access_valid;
  logic [INDEX_W-1:0]    count_access_index;
  logic                  count_decode_valid;
  logic [INDEX_W-1:0]    count_decode_index;
  logic                  count_zero;
  logic                  arrival_valid;
  logic                  arrival_pop;
  logic [INDEX_W-1:0]    arrival_index;
  logic                  arrival_room;
  logic                  arrival_waiting;
  logic                  descriptor_read_valid;
  logic [INDEX_W-1:0]    descriptor_read_index;
  logic                  descriptor_access_pop;
  logic                  descriptor_decode_valid;
  logic [INDEX_W-1:0]    descriptor_decode_index;
  logic                  restore_valid;
  logic [INDEX_W-1:0]    restore_index;
  logic [COUNT_W-1:0]    restore_count;
  logic                  ready_idle;

  logic [D_PAYLOAD_W-1:0] d_payload;
  logic [D_PAYLOAD_W-1:0] d_raw_payload;
  logic [D_INSTANCES_LSB-1:0] unused_d_raw_list;
  logic                   d_single;
  logic                   d_double;

  tsu_bank_ready #(
    .BANK (BANK)
  ) u_ready (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .count_access_valid (count_access_valid),
    .count_decode_valid (count_decode_valid),
    .count_zero         (count_zero),
    .count_index        (count_decode_index),
    .decrement_ready    (decrement_ready),
    .arrival_valid      (arrival_valid),
    .arrival_pop        (arrival_pop),
    .arrival_index      (arrival_index),
    .arrival_room       (arrival_room),
    .arrival_waiting    (arrival_waiting),
    .read_valid         (descriptor_read_valid),
    .read_index         (descriptor_read_index),
    .access_pop         (descriptor_access_pop),
    .credit_request     (credit_request),
    .credit_grant       (credit_grant),
    .decode_valid       (descriptor_decode_valid),
    .decode_index       (descriptor_decode_index),
    .decode_single      (d_single),
    .decode_double      (d_double),
    .raw_priority       (d_raw_payload[D_PRIORITY_LSB +: PRIORITY_W]),
    .raw_instances      (d_raw_payload[D_INSTANCES_LSB +: COUNT_W]),
    .raw_kernel         (d_raw_payload[D_KERNEL_LSB +: KERNEL_W]),
    .decode_priority    (d_payload[D_PRIORITY_LSB +: PRIORITY_W]),
    .decode_instances   (d_payload[D_INSTANCES_LSB +: COUNT_W]),
    .decode_kernel      (d_payload[D_KERNEL_LSB +: KERNEL_W]),
    .ready_valid        (ready_valid),
    .ready_task         (ready_task),
    .ready_priority     (ready_priority),
    .ready_instances    (ready_instances),
    .ready_kernel       (ready_kernel),
    .ready_credit       (ready_credit),
    .ready_ready        (ready_ready),
    .restore_valid      (restore_valid),
    .restore_index      (restore_index),
    .restore_count      (restore_count),
    .idle               (ready_idle)
  );

  // A popped task enters the ready path at once, and its link is read from I
  // a cycle later from a local register, so that pop_valid from the queue never
  // reaches the SRAM address pins.
  logic               pop_take;
  logic               link_read;
  logic [INDEX_W-1:0] link_index;
  logic               push_take;

  // pops and injections share the entry into the ready path, pops first
  assign pop_ready = arrival_room & ~link_read;
  assign pop_take = pop_valid & pop_ready;
  assign inject_ready = arrival_room & ~pop_take;
  assign arrival_valid = pop_take | (inject_valid & inject_ready);
  assign arrival_pop = pop_take;
  assign arrival_index = pop_take ? pop_index : inject_index;
  assign arrival_waiting = (pop_valid & ~pop_take) | (inject_valid & ~inject_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      link_read <= 1'b0;
    end else begin
      link_read <= pop_take;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_take) begin
      link_index <= pop_index;
    end
  end

  // list jobs
  logic       instance_access_valid;
  logic       instance_access_fetch;
  logic [INDEX_W-1:0] instance_access_index;
  logic       instance_decode_valid;
  logic       instance_decode_fetch;
  logic [INDEX_W-1:0] instance_decode_index;
  logic       completion_access;
  logic       completion_decode;
  logic       job_push;
  logic [1:0] job_occupancy;
  logic       job_room;

  tsu_bank_jobs u_jobs (
    .clk             (clk),
    .rst_n           (rst_n),
    .push            (job_push),
    .push_first_slot (d_payload[D_FIRST_SLOT_LSB +: SLOT_W]),
    .push_count      (d_payload[D_SUCCESSORS_LSB +: COUNT_W]),
    .list_valid      (list_valid),
    .list_first_slot (list_first_slot),
    .list_count      (list_count),
    .list_ready      (list_ready),
    .occupancy       (job_occupancy)
  );

  // every completion still in the I pipeline may yet produce a list job.
  assign completion_access = instance_access_valid & ~instance_access_fetch;
  assign job_room = (3'(job_occupancy) + 3'(completion_access) + 3'(completion_decode)) <= 3'd2;

  // completion requests
  // the ready task's descriptor read wins the D port. The cycle after a pop's read
  // is also refused, so that the pop's I restore never meets a completion write-back.
  logic request_take;

  assign request_ready = job_room & ~descriptor_read_valid & ~descriptor_access_pop & ~link_read & ~cfg_access;
  assign request_take = request_valid & request_ready;

  // D port
  assign d_enable = cfg_d_access | descriptor_read_valid | request_take;
  assign d_write = cfg_d_access & cfg_access_write;

  always_comb begin
    if (cfg_access) begin
      d_address = cfg_access_index;
    end else if (descriptor_read_valid) begin
      d_address = descriptor_read_index;
    end else begin
      d_address = request_index;
    end
  end

  tsu_secded_decode #(
    .DATA_W (D_PAYLOAD_W)
  ) u_descriptor_decode (
    .word         (d_read_word),
    .data         (d_payload),
    .single_error (d_single),
    .double_error (d_double)
  );

  // payload bits as read, in the order of the code
  always_comb begin
    int data_bit;
    d_raw_payload = '0;
    data_bit = 0;
    for (int position = 1; position < D_CODE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        d_raw_payload[data_bit] = d_read_word[position];
        data_bit = data_bit + 1;
      end
    end
  end

  assign unused_d_raw_list = d_raw_payload[D_INSTANCES_LSB-1:0];

  // instance count pipeline
  logic                   i_read_request;
  logic [I_PAYLOAD_W-1:0] i_payload;
  logic                   i_single;
  logic                   i_double;
  logic [1:0]             i_history_valid;
  logic [1:0][INDEX_W-1:0] i_history_index;
  logic [1:0][I_PAYLOAD_W-1:0] i_history_value;
  logic                   i_hit_newer;
  logic                   i_hit_older;
  logic                   i_forwarded;
  logic [I_PAYLOAD_W-1:0] i_value;
  logic [I_PAYLOAD_W-1:0] i_remaining;
  logic                   i_last;
  logic                   i_sbe;
  logic                   i_dbe;
  logic                   i_writeback;
  logic [I_PAYLOAD_W-1:0] i_write_value;
  logic [I_CODE_W-1:0]    i_write_code;
  logic                   i_functional_write;

  assign i_read_request = request_take | link_read | cfg_i_read;

  always_comb begin
    if (cfg_access) begin
      i_read_address = cfg_access_index;
    end else if (link_read) begin
      i_read_address = link_index;
    end else begin
      i_read_address = request_index;
    end
  end

  // silicon returns undefined data when port B reads the word port A writes in the
  // same cycle, so the read is dropped and the decode stage forwards the write.
  assign i_read_enable = i_read_request & ~(i_write_enable & (i_write_address == i_read_address));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instance_access_valid <= 1'b0;
      instance_access_fetch <= 1'b0;
      instance_access_index <= '0;
      instance_decode_valid <= 1'b0;
      instance_decode_fetch <= 1'b0;
      instance_decode_index <= '0;
    end else begin
      instance_access_valid <= request_take | link_read;
      instance_access_fetch <= link_read;
      instance_access_index <= i_read_address;
      instance_decode_valid <= instance_access_valid;
      instance_decode_fetch <= instance_access_fetch;
      instance_decode_index <= instance_access_index;
    end
  end

  tsu_secded_decode #(
    .DATA_W (I_PAYLOAD_W)
  ) u_instance_decode (
    .word         (i_read_word),
    .data         (i_payload),
    .single_error (i_single),
    .double_error (i_double)
  );

  // forwarding from the two newest writes, newest first
  assign i_hit_newer = i_history_valid[0] & (i_history_index[0] == instance_decode_index);
  assign i_hit_older = i_history_valid[1] & (i_history_index[1] == instance_decode_index);
  assign i_forwarded = i_hit_newer | i_hit_older;

  always_comb begin
    if (i_hit_newer) begin
      i_value = i_history_value[0];
    end else if (i_hit_older) begin
      i_value = i_history_value[1];
    end else begin
      i_value = i_payload;
    end
  end

  assign i_sbe = instance_decode_valid & ~i_forwarded & i_single;
  assign i_dbe = instance_decode_valid & ~i_forwarded & i_double;
  assign i_last = (i_value == I_PAYLOAD_W'(1));
  assign i_remaining = (i_value == '0) ? '0 : i_value - I_PAYLOAD_W'(1);
  assign completion_decode = instance_decode_valid & ~instance_decode_fetch;
  assign i_writeback = completion_decode & ~i_dbe;

  // A link lost to a double-bit error ends its list. The scheduler halts, and
  // the start command clears the lists.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_link_valid <= 1'b0;
      pop_link <= '0;
    end else begin
      pop_link_valid <= instance_decode_valid & instance_decode_fetch;
      pop_link <= i_dbe ? {instance_decode_index, 2'(BANK)} : i_value;
    end
  end

  // successor list job, dropped on an error in either word
  assign job_push = i_writeback & i_last & ~d_double & (d_payload[D_SUCCESSORS_LSB +: COUNT_W] != '0);

  // I port A: completion write-back and pop restore never meet, pushes wait
  assign park_ready = ~completion_decode & ~restore_valid;
  assign push_take = park_valid & park_ready;
  assign i_functional_write = i_writeback | restore_valid | push_take;
  assign i_write_enable = i_functional_write | cfg_i_write;

  always_comb begin
    if (completion_decode) begin
      i_write_value = i_remaining;
    end else if (restore_valid) begin
      i_write_value = restore_count;
    end else begin
      i_write_value = park_link;
    end
  end

  always_comb begin
    if (cfg_access) begin
      i_write_address = cfg_access_index;
    end else if (completion_decode) begin
      i_write_address = instance_decode_index;
    end else if (restore_valid) begin
      i_write_address = restore_index;
    end else begin
      i_write_address = park_index;
    end
  end

  tsu_secded_encode #(
    .DATA_W (I_PAYLOAD_W)
  ) u_instance_encode (
    .data (i_write_value),
    .word (i_write_code)
  );

  assign i_write_data = cfg_access ? cfg_wdata[I_CODE_W-1:0] : i_write_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_history_valid <= '0;
      i_history_index <= '0;
      i_history_value <= '0;
    end else begin
      i_history_valid <= {i_history_valid[0], i_functional_write};
      i_history_index <= {i_history_index[0], i_write_address};
      i_history_value <= {i_history_value[0], i_write_value};
    end
  end

  // dependency count pipeline
  logic                    decrement_take;
  logic [C_PAYLOAD_W-1:0]  c_payload;
  logic                    c_single;
  logic                    c_double;
  logic [2:0]              c_history_valid;
  logic [2:0][INDEX_W-1:0] c_history_index;
  logic [2:0][DEPENDENCY_W-1:0] c_history_value;
  logic                    c_hit_newest;
  logic                    c_hit_newer;
  logic                    c_hit_older;
  logic                    c_forwarded;
  logic [DEPENDENCY_W-1:0] c_value;
  logic [DEPENDENCY_W-1:0] c_remaining;
  logic                    c_sbe;
  logic                    c_dbe;
  logic                    c_writeback;
  logic [C_CODE_W-1:0]     c_write_code;
  logic [C_PAYLOAD_W-DEPENDENCY_W-1:0] unused_c_reserved;

  assign decrement_take = decrement_valid & decrement_ready;
  assign c_read_address = cfg_access ? cfg_access_index : decrement_index;

  // The write port is fed from registers one cycle after the decode stage, to
  // keep the decode, decrement and encode out of the macro's input setup. A read
  // that meets that write on the same edge is held off by comparing the raw index
  // with the write stage's index, whether or not that stage writes, to keep the
  // late error check off the read enable. The write it waits for is forwarded.
  logic                count_write_valid;
  logic [INDEX_W-1:0]  count_write_index;
  logic                c_hold_off;
  logic                count_access_held;
  logic                count_decode_held;

  assign c_hold_off = count_write_valid & (count_write_index == decrement_index);
  assign c_read_enable = cfg_c_read | (decrement_take & ~c_hold_off);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_access_valid <= 1'b0;
      count_access_index <= '0;
      count_access_held <= 1'b0;
      count_decode_valid <= 1'b0;
      count_decode_index <= '0;
      count_decode_held <= 1'b0;
      count_write_valid <= 1'b0;
      count_write_index <= '0;
    end else begin
      count_access_valid <= decrement_take;
      count_access_index <= decrement_index;
      count_access_held <= c_hold_off;
      count_decode_valid <= count_access_valid;
      count_decode_index <= count_access_index;
      count_decode_held <= count_access_held;
      count_write_valid <= count_decode_valid;
      count_write_index <= count_decode_index;
    end
  end

  tsu_secded_decode #(
    .DATA_W (C_PAYLOAD_W)
  ) u_dependency_decode (
    .word         (c_read_word),
    .data         (c_payload),
    .single_error (c_single),
    .double_error (c_double)
  );

  assign unused_c_reserved = c_payload[C_PAYLOAD_W-1:DEPENDENCY_W];

  assign c_hit_newest = c_history_valid[0] & (c_history_index[0] == count_decode_index);
  assign c_hit_newer = c_history_valid[1] & (c_history_index[1] == count_decode_index);
  assign c_hit_older = c_history_valid[2] & (c_history_index[2] == count_decode_index);
  assign c_forwarded = c_hit_newest | c_hit_newer | c_hit_older;

  always_comb begin
    if (c_hit_newest) begin
      c_value = c_history_value[0];
    end else if (c_hit_newer) begin
      c_value = c_history_value[1];
    end else if (c_hit_older) begin
      c_value = c_history_value[2];
    end else begin
      c_value = c_payload[DEPENDENCY_W-1:0];
    end
  end

  // a held-off read finds no write to forward only after a double-bit error on
  // the same count, which dropped that write, so it is dropped and reported too
  assign c_sbe = count_decode_valid & ~c_forwarded & ~count_decode_held & c_single;
  assign c_dbe = count_decode_valid & ~c_forwarded & (count_decode_held | c_double);
  assign c_remaining = (c_value == '0) ? '0 : c_value - DEPENDENCY_W'(1);
  assign c_writeback = count_decode_valid & ~c_dbe;
  assign count_zero = c_writeback & (c_value == DEPENDENCY_W'(1));

  tsu_secded_encode #(
    .DATA_W (C_PAYLOAD_W)
  ) u_dependency_encode (
    .data ({{(C_PAYLOAD_W - DEPENDENCY_W){1'b0}}, c_remaining}),
    .word (c_write_code)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_write_enable <= 1'b0;
      c_write_address <= '0;
      c_write_data <= '0;
    end else begin
      c_write_enable <= c_writeback | cfg_c_write;
      c_write_address <= cfg_access ? cfg_access_index : count_decode_index;
      c_write_data <= cfg_access ? cfg_wdata[C_CODE_W-1:0] : c_write_code;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_history_valid <= '0;
      c_history_index <= '0;
      c_history_value <= '0;
    end else begin
      c_history_valid <= {c_history_valid[1:0], c_writeback};
      c_history_index <= {c_history_index[1:0], count_decode_index};
      c_history_value <= {c_history_value[1:0], c_remaining};
    end
  end

  // memory errors
  logic d_checked;
  logic d_sbe;
  logic d_dbe;

  assign d_checked = completion_decode | descriptor_decode_valid;
  assign d_sbe = d_checked & d_single;
  assign d_dbe = d_checked & d_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sbe <= 1'b0;
      dbe <= 1'b0;
      dbe_kind <= '0;
      dbe_index <= '0;
    end else begin
      sbe <= i_sbe | c_sbe | d_sbe;
      dbe <= i_dbe | c_dbe | d_dbe;
      if (i_dbe) begin
        dbe_kind <= MEM_I;
        dbe_index <= instance_decode_index;
      end else if (c_dbe) begin
        dbe_kind <= MEM_C;
        dbe_index <= count_decode_index;
      end else if (d_dbe) begin
        dbe_kind <= MEM_D;
        dbe_index <= completion_decode ? instance_decode_index : descriptor_decode_index;
      end
    end
  end

  // configuration read data
  always_comb begin
    case (cfg_done_kind)
      MEM_D:   cfg_rdata = d_read_word;
      MEM_C:   cfg_rdata = {{(64 - C_CODE_W){1'b0}}, c_read_word};
      MEM_I:   cfg_rdata = {{(64 - I_CODE_W){1'b0}}, i_read_word};
      default: cfg_rdata = '0;
    endcase
  end

  // BIST collars
  logic bist_compare_delayed;
  logic bist_expected_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_compare_delayed <= 1'b0;
      bist_expected_delayed <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_compare_delayed <= bist_compare;
      bist_expected_delayed <= bist_expected;
      if (bist_clear) begin
        bist_fail <= '0;
      end else if (bist_compare_delayed) begin
        bist_fail[0] <= bist_fail[0] | (d_read_word != {D_CODE_W{bist_expected_delayed}});
        bist_fail[1] <= bist_fail[1] | (c_read_word != {C_CODE_W{bist_expected_delayed}});
        bist_fail[2] <= bist_fail[2] | (i_read_word != {I_CODE_W{bist_expected_delayed}});
      end
    end
  end

  assign idle = ~cfg_access & ~cfg_wait & ~cfg_done
              & ~instance_access_valid & ~instance_decode_valid
              & ~count_access_valid & ~count_decode_valid
              & (job_occupancy == 2'd0) & ready_idle & ~sbe & ~dbe;

endmodule
