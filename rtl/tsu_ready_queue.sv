module tsu_ready_queue
  import tsu_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             running,
  input  logic                             clear,
  input  logic                             test_mode,

  input  logic [BANKS-1:0]                 credit_request,
  output logic [BANKS-1:0]                 credit_grant,

  input  logic [BANKS-1:0]                 ready_valid,
  input  logic [BANKS-1:0][TASK_W-1:0]     ready_task,
  input  logic [BANKS-1:0][PRIORITY_W-1:0] ready_priority,
  input  logic [BANKS-1:0][COUNT_W-1:0]    ready_instances,
  input  logic [BANKS-1:0][KERNEL_W-1:0]   ready_kernel,
  input  logic [BANKS-1:0]                 ready_credit,
  output logic [BANKS-1:0]                 ready_ready,

  output logic [BANKS-1:0]                 park_valid,
  output logic [BANKS-1:0][INDEX_W-1:0]    park_index,
  output logic [BANKS-1:0][TASK_W-1:0]     park_link,
  input  logic [BANKS-1:0]                 park_ready,
  output logic [BANKS-1:0]                 pop_valid,
  output logic [BANKS-1:0][INDEX_W-1:0]    pop_index,
  input  logic [BANKS-1:0]                 pop_ready,
  input  logic [BANKS-1:0]                 pop_link_valid,
  input  logic [BANKS-1:0][TASK_W-1:0]     pop_link,

  output logic                             best_valid,
  output logic [TASK_W-1:0]                best_task,
  output logic [COUNT_W-1:0]               best_instance,
  output logic [KERNEL_W-1:0]              best_kernel,
  output logic [PRIORITY_W-1:0]            best_priority,
  input  logic                             issue_accept,

  output logic [6:0]                       occupancy,
  output logic                             idle
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int PORTS = 2;

  // order bit of entries i < j
  function automatic int pair(input int i, input int j);
    return i * (2 * DEPTH - i - 1) / 2 + j - i - 1;
  endfunction

  // entries
  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0]                 entry_dispatched;
  logic [DEPTH-1:0][TASK_W-1:0]     entry_task;
  logic [DEPTH-1:0][PRIORITY_W-1:0] entry_priority;
  logic [DEPTH-1:0][COUNT_W-1:0]    entry_instances;
  logic [DEPTH-1:0]                 entry_final;
  logic [DEPTH-1:0][KERNEL_W-1:0]   entry_kernel;
  logic [DEPTH-1:0][COUNT_W-1:0]    entry_next;
  logic [PAIRS-1:0]                 order;

  // counters
  logic [6:0] free_count;
  logic [6:0] pops_owed;

  // arrivals, lower bank first
  logic [PORTS-1:0]                 arrival_valid;
  logic [PORTS-1:0]                 arrival_credit;
  logic [PORTS-1:0][TASK_W-1:0]     arrival_task;
  logic [PORTS-1:0][PRIORITY_W-1:0] arrival_priority;
  logic [PORTS-1:0][COUNT_W-1:0]    arrival_instances;
  logic [PORTS-1:0][KERNEL_W-1:0]   arrival_kernel;
  logic [PORTS-1:0]                 arrival_upper;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      arrival_upper[port] = !ready_valid[2 * port];
      arrival_valid[port] = ready_valid[2 * port] | ready_valid[2 * port + 1];
      arrival_credit[port] = ready_credit[2 * port + arrival_upper[port]];
      arrival_task[port] = ready_task[2 * port + arrival_upper[port]];
      arrival_priority[port] = ready_priority[2 * port + arrival_upper[port]];
      arrival_kernel[port] = ready_kernel[2 * port + arrival_upper[port]];
      arrival_instances[port] = ready_instances[2 * port + arrival_upper[port]];
    end
  end

  // precedes[i][j] and preceded[j][i] when entry i goes before entry j
  logic [DEPTH-1:0][DEPTH-1:0] precedes;
  logic [DEPTH-1:0][DEPTH-1:0] preceded;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          precedes[i][j] = order[pair(i, j)];
        end else if (i > j) begin
          precedes[i][j] = !order[pair(j, i)];
        end else begin
          precedes[i][j] = 1'b0;
        end
        preceded[j][i] = precedes[i][j];
      end
    end
  end

  // An entry leaves the order as if it had gone last, and a new entry is
  // placed after no empty entry, so selection needs no valid mask per pair.
  logic [DEPTH-1:0] select;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] worst;

  assign candidate = entry_valid & ~entry_dispatched;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      select[j] = entry_valid[j] && !(|preceded[j]);
      worst[j] = candidate[j] && !(|(precedes[j] & candidate));
    end
  end

  // best and worst entries
  logic [COUNT_W-1:0]    best_instances;
  logic                  best_final;
  logic [TASK_W-1:0]     worst_task;
  logic [PRIORITY_W-1:0] worst_priority;

  always_comb begin
    best_task = '0;
    best_priority = '0;
    best_kernel = '0;
    best_instance = '0;
    best_instances = '0;
    best_final = 1'b0;
    worst_task = '0;
    worst_priority = '0;
    for (int i = 0; i < DEPTH; i++) begin
      best_task = best_task | (entry_task[i] & {TASK_W{select[i]}});
      best_priority = best_priority | (entry_priority[i] & {PRIORITY_W{select[i]}});
      best_kernel = best_kernel | (entry_kernel[i] & {KERNEL_W{select[i]}});
      best_instance = best_instance | (entry_next[i] & {COUNT_W{select[i]}});
      best_instances = best_instances | (entry_instances[i] & {COUNT_W{select[i]}});
      best_final = best_final | (entry_final[i] & select[i]);
      worst_task = worst_task | (entry_task[i] & {TASK_W{worst[i]}});
      worst_priority = worst_priority | (entry_priority[i] & {PRIORITY_W{worst[i]}});
    end
  end

  assign best_valid = running & (|entry_valid);

  // issue
  logic               finish;
  logic [COUNT_W-1:0] issue_next;
  logic               issue_final;
  logic [DEPTH-1:0]   entry_issue;
  logic [DEPTH-1:0]   entry_finish;

  // Each entry keeps a flag for its next instance being the last, so the
  // finish needs no compare. An entry that is not final holds at least two
  // instances, and the sum below cannot wrap.
  assign finish = issue_accept & best_final;
  assign issue_next = best_instance + 1'b1;
  assign issue_final = (best_instance + COUNT_W'(2)) == best_instances;
  assign entry_issue = select & {DEPTH{issue_accept}};
  assign entry_finish = select & {DEPTH{finish}};

  // parked tasks, on their way to a list or in one
  logic                  park_push;
  logic [TASK_W-1:0]     park_task;
  logic [PRIORITY_W-1:0] park_priority;
  logic                  park_room;
  logic                  parked_any;
  logic                  hold_settled;
  logic                  hold_first;
  logic                  parked_idle;

  // credits, in bank order, none while a list holds a task
  logic [7:0]       free_above;
  logic [BANKS-1:0] asking;
  logic [2:0]       asked;
  logic [2:0]       granted;

  always_comb begin
    for (int count = 0; count < 8; count++) begin
      free_above[count] = free_count > 7'(count);
    end
  end

  assign asking = credit_request & {BANKS{!parked_any && !clear}};

  // A request that finds no free entry leaves none for the banks after it, so
  // counting the requests ahead instead of the grants gives the same grants.
  always_comb begin
    asked = '0;
    granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_grant[bank] = asking[bank] & free_above[asked];
      asked = asked + 3'(asking[bank]);
      granted = granted + 3'(credit_grant[bank]);
    end
  end

  // A task without a credit that finds no free entry waits in the hold
  // register and is decided in a later cycle, from flops only: it takes a free
  // entry, takes an entry reserved for a pop, displaces the worst entry, or is
  // parked.
  logic                  hold_valid;
  logic                  hold_port;
  logic [TASK_W-1:0]     hold_task;
  logic [PRIORITY_W-1:0] hold_priority;
  logic [COUNT_W-1:0]    hold_instances;
  logic [KERNEL_W-1:0]   hold_kernel;

  logic                  hold_spare;
  logic                  hold_beats;
  logic                  worst_leaving;
  logic                  hold_take;
  logic                  hold_claim;
  logic                  hold_displace;
  logic                  hold_park;
  logic                  hold_free;
  logic [PORTS-1:0]      hold_owner;

  // worst entry as of this cycle, valid unless an entry was displaced at the last edge
  logic [DEPTH-1:0]      worst_q;
  logic                  worst_any_q;
  logic [PRIORITY_W-1:0] worst_priority_q;
  logic [TASK_W-1:0]     worst_task_q;
  logic                  worst_fresh_q;

  assign hold_spare = free_above[asked];
  assign hold_beats = worst_any_q & (hold_priority < worst_priority_q);

  // the victim cannot be the entry issuing its first instance this cycle
  assign worst_leaving = issue_accept & (|(worst_q & select));

  // A task that goes before every parked task would be the next one popped
  // if it were parked, since a list returns its newest task first. It takes a
  // reserved entry at once instead, so that a single list, read one link at a
  // time, does not set the dispatch rate while tasks are parked.
  logic reserve_spare;

  assign reserve_spare = pops_owed > 7'(|pop_valid);

  // The lowest parked priority value comes from a register that is a cycle
  // behind a change of the lists, so a task that might claim a reserved entry
  // waits for it to settle.
  logic hold_decide;

  assign hold_decide = hold_valid & !hold_spare & (hold_settled | !reserve_spare);
  assign hold_take = hold_valid & hold_spare;
  assign hold_claim = hold_decide & reserve_spare & hold_first;
  assign hold_displace = hold_decide & !hold_claim & worst_fresh_q & hold_beats & !worst_leaving & park_room;
  assign hold_park = hold_decide & !hold_claim & worst_fresh_q & !hold_beats & park_room;
  assign hold_free = !hold_valid | hold_take | hold_claim | hold_displace | hold_park;

  // The held task owns the port it came in on until it leaves, so that the
  // write selects and data multiplexers of that port come from flops.
  assign hold_owner[0] = hold_valid & !hold_port;
  assign hold_owner[1] = hold_valid & hold_port;

  // free entries for arrivals without a credit, after grants and the held task
  logic [2:0]       claimed;
  logic             spare_one;
  logic             spare_two;
  logic [PORTS-1:0] spare;
  logic [PORTS-1:0] take_arrival;
  logic [PORTS-1:0] take_free;
  logic [PORTS-1:0] overflow;
  logic [PORTS-1:0] enter;

  assign claimed = asked + 3'(hold_valid);
  assign spare_one = free_above[claimed];
  assign spare_two = free_above[claimed + 3'd1];

  assign spare[0] = spare_one;
  assign take_arrival[0] = arrival_valid[0] & !hold_owner[0] & (arrival_credit[0] | spare[0]);
  assign take_free[0] = take_arrival[0] & !arrival_credit[0];
  assign overflow[0] = arrival_valid[0] & !hold_owner[0] & !arrival_credit[0] & !spare[0];

  assign spare[1] = take_free[0] ? spare_two : spare_one;
  assign take_arrival[1] = arrival_valid[1] & !hold_owner[1] & (arrival_credit[1] | spare[1]);
  assign take_free[1] = take_arrival[1] & !arrival_credit[1];
  assign overflow[1] = arrival_valid[1] & !hold_owner[1] & !arrival_credit[1] & !spare[1];

  // one task enters the hold per cycle, port 0 first
  assign enter[0] = overflow[0] & hold_free;
  assign enter[1] = overflow[1] & hold_free & !overflow[0];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      int port;
      logic needs_entry;
      logic hold_turn;

      port = bank / 2;
      needs_entry = ready_credit[bank] | spare[port];
      hold_turn = hold_free & ((port == 0) | !overflow[0]);
      ready_ready[bank] = !hold_owner[port] & (needs_entry | hold_turn);
    end
    ready_ready[1] = ready_ready[1] & !ready_valid[0];
    ready_ready[3] = ready_ready[3] & !ready_valid[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & !hold_free) | (|enter);
    end
  end

  always_ff @(posedge clk) begin
    if (|enter) begin
      hold_port <= !enter[0];
      hold_task <= enter[0] ? arrival_task[0] : arrival_task[1];
      hold_priority <= enter[0] ? arrival_priority[0] : arrival_priority[1];
      hold_instances <= enter[0] ? arrival_instances[0] : arrival_instances[1];
      hold_kernel <= enter[0] ? arrival_kernel[0] : arrival_kernel[1];
    end
  end

  assign park_push = hold_displace | hold_park;
  assign park_task = hold_displace ? worst_task_q : hold_task;
  assign park_priority = hold_displace ? worst_priority_q : hold_priority;

  // what each port writes: the held task or the arrival
  logic [PORTS-1:0][TASK_W-1:0]     port_task;
  logic [PORTS-1:0][PRIORITY_W-1:0] port_priority;
  logic [PORTS-1:0][COUNT_W-1:0]    port_instances;
  logic [PORTS-1:0]                 port_single;
  logic [PORTS-1:0][KERNEL_W-1:0]   port_kernel;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      if (hold_owner[port]) begin
        port_task[port] = hold_task;
        port_priority[port] = hold_priority;
        port_instances[port] = hold_instances;
        port_kernel[port] = hold_kernel;
      end else begin
        port_task[port] = arrival_task[port];
        port_priority[port] = arrival_priority[port];
        port_instances[port] = arrival_instances[port];
        port_kernel[port] = arrival_kernel[port];
      end
      port_single[port] = port_instances[port] <= COUNT_W'(1);
    end
  end

  // entry written by each port: lowest and highest free entries, found a cycle ahead
  logic [DEPTH-1:0]            first_free_q;
  logic [DEPTH-1:0]            last_free_q;
  logic [PORTS-1:0]            take_entry;
  logic [PORTS-1:0]            overwrite;
  logic [PORTS-1:0][DEPTH-1:0] write;
  logic [DEPTH-1:0]            entry_write;

  assign take_entry = take_arrival | (hold_owner & {PORTS{hold_take | hold_claim}});
  assign overwrite = hold_owner & {PORTS{hold_displace}};
  assign write[0] = (first_free_q & {DEPTH{take_entry[0]}}) | (worst_q & {DEPTH{overwrite[0]}});
  assign write[1] = (last_free_q & {DEPTH{take_entry[1]}}) | (worst_q & {DEPTH{overwrite[1]}});
  assign entry_write = write[0] | write[1];

  logic [DEPTH-1:0] valid_next;

  assign valid_next = (entry_valid & ~entry_finish) | entry_write;

  // The free entries after the edge are found from the flops for every case
  // of the two takes and the finish, which pick one at the end. A take removes
  // the lowest or highest free entry, so the second lowest and second highest
  // cover every case, and a finish adds the selected entry.
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] second_first;
  logic [DEPTH-1:0] second_last;
  logic [DEPTH-1:0] below_select;
  logic [DEPTH-1:0] above_select;

  assign free = ~entry_valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [DEPTH-1:0] below;
      logic [DEPTH-1:0] above;

      below = (DEPTH'(1) << i) - 1'b1;
      above = ~((DEPTH'(2) << i) - 1'b1);
      second_first[i] = free[i] && !first_free_q[i] && !(|(free & ~first_free_q & below));
      second_last[i] = free[i] && !last_free_q[i] && !(|(free & ~last_free_q & above));
      below_select[i] = |(select & above);
      above_select[i] = |(select & below);
    end
  end

  logic one_free;
  logic two_free;
  logic select_first;
  logic select_second_first;
  logic select_last;
  logic select_second_last;

  assign one_free = |(first_free_q & last_free_q);
  assign two_free = |(second_first & last_free_q);
  assign select_first = !(|(free & below_select));
  assign select_second_first = !(|(free & ~first_free_q & below_select));
  assign select_last = !(|(free & above_select));
  assign select_second_last = !(|(free & ~last_free_q & above_select));

  // free entries that no take removes
  logic             keep_first;
  logic             keep_second_first;
  logic             keep_last;
  logic             keep_second_last;
  logic [DEPTH-1:0] first_kept;
  logic [DEPTH-1:0] last_kept;
  logic             select_before;
  logic             select_after;
  logic [DEPTH-1:0] first_free_next;
  logic [DEPTH-1:0] last_free_next;

  assign keep_first = !take_entry[0] & !(take_entry[1] & one_free);
  assign keep_second_first = take_entry[0] & !(take_entry[1] & two_free);
  assign keep_last = !take_entry[1] & !(take_entry[0] & one_free);
  assign keep_second_last = take_entry[1] & !(take_entry[0] & two_free);

  assign first_kept = (first_free_q & {DEPTH{keep_first}}) | (second_first & {DEPTH{keep_second_first}});
  assign last_kept = (last_free_q & {DEPTH{keep_last}}) | (second_last & {DEPTH{keep_second_last}});
  assign select_before = (keep_first & select_first) | (keep_second_first & select_second_first) | (!keep_first & !keep_second_first);
  assign select_after = (keep_last & select_last) | (keep_second_last & select_second_last) | (!keep_last & !keep_second_last);

  assign first_free_next = (finish & select_before) ? select : first_kept;
  assign last_free_next = (finish & select_after) ? select : last_kept;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      first_free_q <= DEPTH'(1);
      last_free_q <= {1'b1, {(DEPTH - 1){1'b0}}};
    end else begin
      first_free_q <= first_free_next;
      last_free_q <= last_free_next;
    end
  end

  // The banks' ready_valid arrives late, after the descriptor word's check,
  // so every source a port can write is compared with every entry and with
  // the other port's sources in parallel, and the results are selected last.
  logic [BANKS-1:0][DEPTH-1:0] bank_first;
  logic [DEPTH-1:0]            held_first;
  logic [PORTS-1:0][DEPTH-1:0] entry_first;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_first[bank][i] = entry_priority[i] <= ready_priority[bank];
      end
      held_first[i] = entry_priority[i] <= hold_priority;
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (hold_owner[port]) begin
          entry_first[port][i] = held_first[i];
        end else begin
          entry_first[port][i] = bank_first[2 * port + arrival_upper[port]][i];
        end
      end
    end
  end

  // A port-0 and a port-1 task written together take their mutual order
  // from here, so each port's compare vector is patched at the other's entry.
  logic [PORTS-1:0][DEPTH-1:0] ahead_of_new;
  logic                        first_before_second;
  logic [2:0][2:0]             source_before;

  // sources 0 and 1 are a port's two banks, source 2 the held task
  always_comb begin
    for (int first = 0; first < 3; first++) begin
      for (int second = 0; second < 3; second++) begin
        logic [PRIORITY_W-1:0] first_priority;
        logic [PRIORITY_W-1:0] second_priority;

        first_priority = (first == 2) ? hold_priority : ready_priority[first];
        second_priority = (second == 2) ? hold_priority : ready_priority[2 + second];
        source_before[first][second] = first_priority <= second_priority;
      end
    end
  end

  always_comb begin
    int first_source;
    int second_source;

    first_source = hold_owner[0] ? 2 : int'(arrival_upper[0]);
    second_source = hold_owner[1] ? 2 : int'(arrival_upper[1]);
    first_before_second = source_before[first_source][second_source];
  end

  logic [DEPTH-1:0] staying;

  assign staying = entry_valid & ~entry_finish;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_of_new[0][i] = write[1][i] ? !first_before_second : staying[i] & entry_first[0][i];
      ahead_of_new[1][i] = write[0][i] ? first_before_second : staying[i] & entry_first[1][i];
    end
  end

  // order matrix update
  logic [DEPTH-1:0] touched;
  logic [PAIRS-1:0] order_next;

  assign touched = entry_write | entry_finish;

  // For a pair of entries, the first term holds the new bit when the higher
  // entry is written or leaves, the second when the lower one does.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        logic higher_after;
        logic lower_after;

        higher_after = (write[0][j] & ahead_of_new[0][i]) | (write[1][j] & ahead_of_new[1][i]) | entry_finish[j];
        lower_after = (write[0][i] & ahead_of_new[0][j]) | (write[1][i] & ahead_of_new[1][j]) | entry_finish[i];
        order_next[pair(i, j)] = higher_after | (!touched[j] & !lower_after & (touched[i] | order[pair(i, j)]));
      end
    end
  end

  // Order bits, payload and instance numbers carry no reset: every reader
  // qualifies them with a valid bit, and an insertion rewrites every order
  // bit that pairs the new entry with a valid one.
  always_ff @(posedge clk) begin
    order <= order_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  // Worst entry after the edge: the worst of the entries that stay, or a
  // written entry that goes after it. The entry that a displacement removes
  // leaves the second worst unknown, so the register is stale for a cycle and
  // the held task waits.
  logic             base_stays;
  logic [PORTS-1:0] written;
  logic [PORTS-1:0] after_base;
  logic             base_last;
  logic [PORTS-1:0] port_last;

  assign base_stays = (|candidate) & !(issue_accept & (|(worst & select)));
  assign written = take_entry | overwrite;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      after_base[port] = !base_stays | (worst_priority <= port_priority[port]);
    end
  end

  assign port_last[0] = written[0] & after_base[0] & !(written[1] & first_before_second);
  assign port_last[1] = written[1] & after_base[1] & !(written[0] & !first_before_second);
  assign base_last = base_stays & !(written[0] & after_base[0]) & !(written[1] & after_base[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      worst_q <= '0;
      worst_any_q <= 1'b0;
      worst_fresh_q <= 1'b1;
    end else begin
      worst_q <= (worst & {DEPTH{base_last}}) | (write[0] & {DEPTH{port_last[0]}}) | (write[1] & {DEPTH{port_last[1]}});
      worst_any_q <= base_stays | (|written);
      worst_fresh_q <= !hold_displace;
    end
  end

  always_ff @(posedge clk) begin
    if (port_last[1]) begin
      worst_priority_q <= port_priority[1];
      worst_task_q <= port_task[1];
    end else if (port_last[0]) begin
      worst_priority_q <= port_priority[0];
      worst_task_q <= port_task[0];
    end else begin
      worst_priority_q <= worst_priority;
      worst_task_q <= worst_task;
    end
  end

  // entry payload, clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  payload_clk;
    logic                  progress_clk;
    logic [TASK_W-1:0]     task_q;
    logic [PRIORITY_W-1:0] priority_q;
    logic [COUNT_W-1:0]    instances_q;
    logic [KERNEL_W-1:0]   kernel_q;
    logic [COUNT_W-1:0]    next_q;
    logic                  dispatched_q;
    logic                  final_q;

    tsu_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .test_mode (test_mode),
      .gated_clk (payload_clk)
    );

    tsu_clock_gate u_progress_gate (
      .clk       (clk),
      .enable    (entry_write[i] | entry_issue[i]),
      .test_mode (test_mode),
      .gated_clk (progress_clk)
    );

    always_ff @(posedge payload_clk) begin
      if (write[1][i]) begin
        task_q <= port_task[1];
        priority_q <= port_priority[1];
        instances_q <= port_instances[1];
        kernel_q <= port_kernel[1];
      end else begin
        task_q <= port_task[0];
        priority_q <= port_priority[0];
        instances_q <= port_instances[0];
        kernel_q <= port_kernel[0];
      end
    end

    always_ff @(posedge progress_clk) begin
      next_q <= issue_next & {COUNT_W{!entry_write[i]}};
      dispatched_q <= !entry_write[i];
      if (write[1][i]) begin
        final_q <= port_single[1];
      end else if (write[0][i]) begin
        final_q <= port_single[0];
      end else begin
        final_q <= issue_final;
      end
    end

    assign entry_task[i] = task_q;
    assign entry_priority[i] = priority_q;
    assign entry_instances[i] = instances_q;
    assign entry_kernel[i] = kernel_q;
    assign entry_next[i] = next_q;
    assign entry_dispatched[i] = dispatched_q;
    assign entry_final[i] = final_q;
  end

  // parked lists, one per priority value
  logic             pop_wanted;
  logic [BANKS-1:0] pop_taken;

  assign pop_wanted = running & ((pops_owed > 7'd1) | ((pops_owed == 7'd1) & !hold_claim));
  assign pop_taken = pop_valid & pop_ready;

  tsu_ready_parked u_parked (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .test_mode      (test_mode),
    .push_valid     (park_push),
    .push_task      (park_task),
    .push_priority  (park_priority),
    .push_room      (park_room),
    .pop_wanted     (pop_wanted),
    .park_valid     (park_valid),
    .park_index     (park_index),
    .park_link      (park_link),
    .park_ready     (park_ready),
    .pop_valid      (pop_valid),
    .pop_index      (pop_index),
    .pop_ready      (pop_ready),
    .pop_link_valid (pop_link_valid),
    .pop_link       (pop_link),
    .probe_priority (hold_priority),
    .probe_valid    (hold_settled),
    .probe_first    (hold_first),
    .nonempty       (parked_any),
    .idle           (parked_idle)
  );

  // pops: one freed entry reserved per pop; a task parked at this edge
  // counts as parked already
  logic parked_now;
  logic reserve;
  logic release_reserve;

  assign parked_now = parked_any | park_push;
  assign reserve = finish & parked_now;
  assign release_reserve = (pops_owed != '0) & !(|pop_valid) & !parked_now & !hold_claim;

  // entry accounting
  logic [2:0] filled;
  logic [2:0] free_taken;
  logic [1:0] free_returned;

  assign filled = 3'(take_entry[0]) + 3'(take_entry[1]);
  assign free_taken = granted + 3'(take_free[0]) + 3'(take_free[1]) + 3'(hold_take);
  assign free_returned = 2'(finish & !parked_now) + 2'(release_reserve);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      free_count <= 7'(DEPTH);
      occupancy <= '0;
      pops_owed <= '0;
    end else begin
      free_count <= free_count - 7'(free_taken) + 7'(free_returned);
      occupancy <= occupancy + 7'(filled) - 7'(finish);
      pops_owed <= pops_owed + 7'(reserve) - 7'(release_reserve) - 7'(|pop_taken) - 7'(hold_claim);
    end
  end

  // No pop starts while halted, so the reserved entries wait for the start
  // command, which clears them.
  assign idle = parked_idle & !hold_valid & (!running | (pops_owed == '0));

endmodule
