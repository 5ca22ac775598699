module tsu_bank_ready
  import tsu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  input  logic                  count_access_valid,
  input  logic                  count_decode_valid,
  input  logic                  count_zero,
  input  logic [INDEX_W-1:0]    count_index,
  output logic                  decrement_ready,

  input  logic                  arrival_valid,
  input  logic                  arrival_pop,
  input  logic [INDEX_W-1:0]    arrival_index,
  output logic                  arrival_room,
  input  logic                  arrival_waiting,

  output logic                  read_valid,
  output logic [INDEX_W-1:0]    read_index,
  output logic                  access_pop,
  output logic                  credit_request,
  input  logic                  credit_grant,

  output logic                  decode_valid,
  output logic [INDEX_W-1:0]    decode_index,
  input  logic                  decode_single,
  input  logic                  decode_double,
  input  logic [PRIORITY_W-1:0] raw_priority,
  input  logic [COUNT_W-1:0]    raw_instances,
  input  logic [KERNEL_W-1:0]   raw_kernel,
  input  logic [PRIORITY_W-1:0] decode_priority,
  input  logic [COUNT_W-1:0]    decode_instances,
  input  logic [KERNEL_W-1:0]   decode_kernel,

  output logic                  ready_valid,
  output logic [TASK_W-1:0]     ready_task,
  output logic [PRIORITY_W-1:0] ready_priority,
  output logic [COUNT_W-1:0]    ready_instances,
  output logic [KERNEL_W-1:0]   ready_kernel,
  output logic                  ready_credit,
  input  logic                  ready_ready,

  output logic                  restore_valid,
  output logic [INDEX_W-1:0]    restore_index,
  output logic [COUNT_W-1:0]    restore_count,

  output logic                  idle
);

  localparam int WAIT_DEPTH = 4;
  localparam int HOLD_DEPTH = 2;

  // tasks waiting for their descriptor read, in a ring
  logic [WAIT_DEPTH-1:0][INDEX_W-1:0] wait_index;
  logic [WAIT_DEPTH-1:0]              wait_pop;
  logic [1:0]                         wait_head;
  logic [1:0]                         wait_tail;
  logic [2:0]                         wait_count;

  // descriptor read stages
  logic                               access_valid;
  logic [INDEX_W-1:0]                 access_index;
  logic                               access_credit;
  logic                               read_pop;
  logic                               decode_pop;
  logic                               decode_credit;

  // ready hold, filled as a thermometer so that the port multiplexer's select
  // comes straight from a flop
  logic [HOLD_DEPTH-1:0][INDEX_W-1:0]    hold_index;
  logic [HOLD_DEPTH-1:0][PRIORITY_W-1:0] hold_priority;
  logic [HOLD_DEPTH-1:0][COUNT_W-1:0]    hold_instances;
  logic [HOLD_DEPTH-1:0][KERNEL_W-1:0]   hold_kernel;
  logic [HOLD_DEPTH-1:0]                 hold_credit;
  logic                                  hold_head;
  logic                                  hold_tail;
  logic [1:0]                            hold_fill;

  // arrivals in order: a pop or injection, then the counter's task
  logic       wait_nonempty;
  logic       issue_allowed;
  logic       issue_waiting;
  logic       bypass;
  logic       store_arrival;
  logic       store_zero;
  logic [2:0] wait_bound;
  logic [3:0] load;

  assign wait_nonempty = wait_count != 3'd0;

  // a read is issued only when the hold can take every descriptor already in flight
  // plus this one, because a read cannot be stopped once it is issued.
  assign issue_allowed = (2'(read_valid) + 2'(access_valid) + 2'(decode_valid) + 2'(hold_fill[0]) + 2'(hold_fill[1])) <= 2'd1;

  // the oldest waiting task goes first. With none waiting, the first arrival goes
  // straight to the read.
  assign issue_waiting = issue_allowed & wait_nonempty;
  assign bypass = issue_allowed & ~wait_nonempty;
  assign store_arrival = arrival_valid & ~bypass;
  assign store_zero = count_zero & ~(bypass & ~arrival_valid);

  // each counter stage may still produce a ready task, so it keeps a wait entry
  // reserved until its zero test is done. No decrement is taken while a pop
  // or injection waits for room, so that it goes before every count that
  // reaches zero after it.
  assign load = 4'(wait_count) + 4'(count_access_valid) + 4'(count_decode_valid) + 4'(decrement_ready);
  assign arrival_room = load < 4'(WAIT_DEPTH);
  assign wait_bound = wait_count + 3'(count_decode_valid) + 3'(arrival_valid) - 3'(issue_waiting);

  // the candidates are written into the free slots at the tail every cycle, so that
  // the zero test, which settles late, only moves the tail.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_index <= '0;
      wait_pop <= '0;
      wait_head <= '0;
      wait_tail <= '0;
      wait_count <= '0;
      decrement_ready <= 1'b0;
    end else if (clear) begin
      wait_head <= '0;
      wait_tail <= '0;
      wait_count <= '0;
      decrement_ready <= 1'b0;
    end else begin
      if (wait_count <= 3'd3) begin
        wait_index[wait_tail] <= store_arrival ? arrival_index : count_index;
        wait_pop[wait_tail] <= store_arrival & arrival_pop;
      end
      if (wait_count <= 3'd2) begin
        wait_index[wait_tail + 2'd1] <= count_index;
        wait_pop[wait_tail + 2'd1] <= 1'b0;
      end
      wait_tail <= wait_tail + 2'(store_arrival) + 2'(store_zero);
      wait_head <= wait_head + 2'(issue_waiting);
      wait_count <= wait_count + 3'(store_arrival) + 3'(store_zero) - 3'(issue_waiting);
      decrement_ready <= ((4'(wait_bound) + 4'(count_access_valid) + 4'(decrement_ready)) < 4'(WAIT_DEPTH))
                         & ~arrival_waiting;
    end
  end

  // descriptor read, access and decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_pop <= 1'b0;
      credit_request <= 1'b0;
      access_valid <= 1'b0;
      access_index <= '0;
      access_pop <= 1'b0;
      access_credit <= 1'b0;
      decode_valid <= 1'b0;
      decode_index <= '0;
      decode_pop <= 1'b0;
      decode_credit <= 1'b0;
    end else if (clear) begin
      read_valid <= 1'b0;
      credit_request <= 1'b0;
      access_valid <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      read_valid <= issue_waiting | (bypass & (arrival_valid | count_zero));
      read_index <= wait_nonempty ? wait_index[wait_head] : (arrival_valid ? arrival_index : count_index);
      read_pop <= wait_nonempty ? wait_pop[wait_head] : arrival_valid & arrival_pop;
      credit_request <= issue_waiting ? ~wait_pop[wait_head] : bypass & (arrival_valid ? ~arrival_pop : count_zero);

      access_valid <= read_valid;
      access_index <= read_index;
      access_pop <= read_valid & read_pop;
      access_credit <= read_pop | credit_grant;

      decode_valid <= access_valid;
      decode_index <= access_index;
      decode_pop <= access_pop;
      decode_credit <= access_credit;
    end
  end

  // hold and queue port
  logic hold_nonempty;
  logic hold_take;
  logic hold_put;
  logic decode_good;
  logic decode_clean;

  assign decode_good = decode_valid & ~decode_double;
  assign decode_clean = decode_good & ~decode_single;
  assign hold_nonempty = hold_fill[0];
  assign hold_take = hold_nonempty & ready_ready;
  assign hold_put = decode_good & (decode_single | hold_nonempty | ~ready_ready);

  // The fields leave straight from the captured word, and the correction only
  // feeds the hold. A word with a single-bit error therefore waits in the hold
  // and goes out corrected a cycle later.
  assign ready_valid = hold_nonempty | decode_clean;
  assign ready_task = {(hold_nonempty ? hold_index[hold_head] : decode_index), 2'(BANK)};
  assign ready_priority = hold_nonempty ? hold_priority[hold_head] : raw_priority;
  assign ready_instances = hold_nonempty ? hold_instances[hold_head] : raw_instances;
  assign ready_kernel = hold_nonempty ? hold_kernel[hold_head] : raw_kernel;
  assign ready_credit = hold_nonempty ? hold_credit[hold_head] : decode_credit;

  // the issue rule keeps a new task away from a full hold, so the corrected fields
  // are written at the tail whenever the hold is not full. The error check and
  // ready_ready only move the pointers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_index <= '0;
      hold_priority <= '0;
      hold_instances <= '0;
      hold_kernel <= '0;
      hold_credit <= '0;
      hold_head <= 1'b0;
      hold_tail <= 1'b0;
      hold_fill <= '0;
    end else if (clear) begin
      hold_head <= 1'b0;
      hold_tail <= 1'b0;
      hold_fill <= '0;
    end else begin
      if (!hold_fill[1]) begin
        hold_index[hold_tail] <= decode_index;
        hold_priority[hold_tail] <= decode_priority;
        hold_instances[hold_tail] <= decode_instances;
        hold_kernel[hold_tail] <= decode_kernel;
        hold_credit[hold_tail] <= decode_credit;
      end
      hold_head <= hold_head ^ hold_take;
      hold_tail <= hold_tail ^ hold_put;
      if (hold_put && !hold_take) begin
        hold_fill <= {hold_fill[0], 1'b1};
      end else if (hold_take && !hold_put) begin
        hold_fill <= {1'b0, hold_fill[1]};
      end
    end
  end

  // a popped task's I word gets its instance count back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_valid <= 1'b0;
      restore_index <= '0;
      restore_count <= '0;
    end else if (clear) begin
      restore_valid <= 1'b0;
    end else begin
      restore_valid <= decode_good & decode_pop;
      restore_index <= decode_index;
      restore_count <= decode_instances;
    end
  end

  assign idle = ~wait_nonempty & ~read_valid & ~access_valid & ~decode_valid & ~hold_nonempty & ~restore_valid;

endmodule
