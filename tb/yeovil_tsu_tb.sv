`timescale 1ns/1ps

module yeovil_tsu_tb;
  import tsu_tb_pkg::*;

  // clocks and resets
  real clk_period;
  real ring_period;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // ports
  logic        cmp_valid;
  logic        cmp_ready;
  logic [31:0] cmp_data;
  logic        dsp_valid;
  logic        dsp_ready;
  logic [47:0] dsp_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  logic        test_mode;

  yeovil_tsu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_data       (dsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // run control
  longint deadline;
  string  deadline_message;
  bit     quiet_now;
  bit     cores_idle;
  longint ring_cycle;
  real    ring_normal_period;
  real    ring_bulk_period;
  bit     ring_follows_clk;
  bit     clk_paused;
  string  test_name;
  bit     trace_ring;
  int     errors;
  longint cycle;
  longint max_cycles;
  bit     finished;

  // shadow of the memories as the host loaded them
  logic [56:0] shadow_d [TASKS];
  bit          shadow_d_valid [TASKS];
  bit          shadow_d_bad [TASKS];
  logic [56:0] shadow_s [TASKS];
  bit          shadow_s_bad [TASKS];
  int          shadow_c [TASKS];
  bit          shadow_c_bad [TASKS];
  int          shadow_i [TASKS];
  bit          shadow_i_bad [TASKS];
  int          snapshot_c [TASKS];
  int          snapshot_i [TASKS];

  // progress of each task since the last accepted start
  bit     ready [TASKS];
  int     loaded [TASKS];
  int     dispatched [TASKS];
  longint completion_edge [TASKS];
  int     partial [$];
  int     backlog;
  int     backlog_peak;

  // scheduler state as the host knows it
  bit     running;
  longint halt_edge;

  // dispatch port and core load model
  bit          dispatch_previous_valid;
  bit          dispatch_previous_transfer;
  logic [47:0] dispatch_previous_data;
  int          loaded_to [CORES];
  int          completed_by [CORES];
  int          core_outstanding [CORES];
  longint      release_edge [$];
  int          release_core [$];
  longint      take_earliest;
  bit          offer_stalled;
  bit          completion_pending;
  int          pending_task;
  int          pending_core;
  bit          pending_bogus;
  longint      pending_edge;
  int          dispatch_total;
  int          completion_total;
  longint      last_activity;

  // cores: outstanding instances and their completion times
  bit     entry_valid [ENTRIES];
  int     entry_core [ENTRIES];
  int     entry_task [ENTRIES];
  int     entry_instance [ENTRIES];
  longint entry_due [ENTRIES];
  longint entry_sequence [ENTRIES];
  bit     entry_bogus [ENTRIES];
  longint sequence_next;
  bit     hold;
  int     latency;
  bit     latency_random;
  int     completion_entry;
  bit     completion_busy;
  int     underflow_core;
  bit     underflow_seen;
  int     discarded;

  // completions offered back to back from one core, paused while a ring
  // command that needs IDLE is in flight
  int     flood_count;
  int     flood_core;
  int     flood_task;
  bit     flood_paused;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // next values of the clk-domain inputs
  logic        cmp_valid_next;
  logic [31:0] cmp_data_next;
  logic        dsp_ready_next;

  // dispatch back-pressure
  int     stall_cycles;
  int     ready_low_percent;
  bit     ready_forced_low;
  longint reset_cycles;

  // tasks that would overfill the queue, injected later
  int     fill_count;
  int     fill_deferred [$];

  // order recording
  bit     order_recording;
  int     order_task [$];
  int     order_instance [$];
  int     depth;

  // latency measurement
  int     latency_predecessor [TASKS];
  int     latency_limit [TASKS];
  int     latency_position [TASKS];
  int     latency_peak;
  int     latency_count;

  // throughput measurement
  bit     measure_armed;
  int     measure_skip;
  longint window_start;
  int     window_completions;
  int     window_dispatches;
  bit     window_open;
  bit     window_done;
  real    window_start_ns;

  // ring receiver
  logic [63:0] receive_bytes;
  int          receive_count;
  logic [63:0] receive_frame;
  int          receive_frames;
  longint      receive_first_edge;
  bit          receive_expected;
  bit          receive_tolerant;
  longint      ring_reset_cycles;
  logic [7:0]  ring_tag;

  // host copies of clk-domain registers, to skip repeated writes
  bit          address_known;
  logic [12:0] address_register;
  bit          low_known;
  logic [31:0] low_register;
  bit          high_known;
  logic [31:0] high_register;

  // script and expected results
  logic [95:0] script [16384];
  logic [95:0] expected [16384];
  int          expected_count;
  bit          replay;
  bit          replayed;

  task automatic error(string message);
    if (finished) begin
      return;
    end
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
    if (errors == 40) begin
      $display("ERROR further errors are not printed");
    end
  endtask

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("bench %s: %0d errors, %0d cycles, %0d dispatches, %0d completions", test_name, errors, cycle, dispatch_total,
             completion_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string message);
    error(message);
    finish_bench();
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    clk_period = 8.695;
    ring_normal_period = 50.0;
    ring_bulk_period = 0.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_ns=%f", ring_normal_period));
    void'($value$plusargs("ring_bulk_ns=%f", ring_bulk_period));
    ring_period = ring_normal_period;
    ring_follows_clk = 0;
    clk_paused = 0;

    // for bulk transfers the ring clock copies clk edge for edge, which adds no time steps
    // to the simulation and still exercises the crossing
    fork
      forever begin
        #(clk_period / 2.0);
        if (!clk_paused || clk) begin
          clk = ~clk;
        end
        if (ring_follows_clk) begin
          ring_clk = clk;
        end
      end
      begin
        #(3.1);
        forever begin
          if (ring_follows_clk) begin
            wait (!ring_follows_clk);
          end
          #(ring_period / 2.0);
          if (!ring_follows_clk) begin
            ring_clk = ~ring_clk;
          end
        end
      end
    join
  end

  // shadow model of the scheduling rules

  function automatic int n_of(int task_id);
    return instances_of(shadow_d[task_id]);
  endfunction

  task automatic mark_ready(int task_id);
    if (!ready[task_id]) begin
      ready[task_id] = 1;
      if (dispatched[task_id] < n_of(task_id)) begin
        backlog++;
        if (backlog > backlog_peak) begin
          backlog_peak = backlog;
        end
      end
    end
  endtask

  task automatic walk_list(int task_id);
    int first;
    int count;
    int slot;
    int word;
    int successor;
    first = first_slot_of(shadow_d[task_id]);
    count = successors_of(shadow_d[task_id]);
    for (int offset = 0; offset < count; offset++) begin
      slot = (first + offset) % 8192;
      word = slot >> 2;

      // a double error in either word of a group drops the group and the rest of the list
      if (offset % 4 == 0) begin
        for (int ahead = offset; ahead < offset + 4 && ahead < count; ahead++) begin
          if (shadow_s_bad[((first + ahead) % 8192) >> 2]) begin
            return;
          end
        end
      end
      successor = int'((shadow_s[word] >> (11 * (slot % 4))) & 57'h7FF);
      if (shadow_c_bad[successor]) begin
        continue;
      end
      if (shadow_c[successor] > 0) begin
        shadow_c[successor]--;
        if (shadow_c[successor] == 0) begin
          mark_ready(successor);
        end
      end
    end
  endtask

  // A completion's load release is judged one edge after its transfer, when
  // every instance taken up to the transfer edge has been seen on the port.
  task automatic apply_completion(int task_id, int core, bit bogus, longint transfer_edge);
    int live;
    completion_total++;
    last_activity = cycle;
    live = loaded_to[core] - completed_by[core];
    if (live <= 0 && offer_stalled && dsp_valid === 1'b1) begin
      fatal($sformatf("completion from core %0d at zero load while an unseen instance may wait in the skid register", core));
    end
    if (live <= 0) begin
      if (!underflow_seen) begin
        underflow_seen = 1;
        underflow_core = core;
      end
      if (!running) begin
        discarded++;
      end
      return;
    end
    completed_by[core]++;
    release_edge.push_back(transfer_edge);
    release_core.push_back(core);
    if (!running) begin
      discarded++;
      return;
    end
    completion_edge[task_id] = transfer_edge;
    if (shadow_i_bad[task_id] || shadow_i[task_id] == 0) begin
      return;
    end

    // a double error in the descriptor still lets the count fall, but the list is not read
    shadow_i[task_id]--;
    if (shadow_i[task_id] == 0 && !shadow_d_bad[task_id]) begin
      walk_list(task_id);
    end
  endtask

  // load count of a core in the cycle that ends at edge "at", without the
  // instance being judged: every instance seen earlier was taken before it,
  // and a release counts from the second edge after its completion's transfer
  function automatic int load_at(int core, longint at);
    int load;
    load = loaded_to[core] - completed_by[core];
    foreach (release_edge[index]) begin
      if (release_core[index] == core && release_edge[index] > at - 2) begin
        load++;
      end
    end
    return load;
  endfunction

  // least-loaded core, lowest number among equals, or -1 with every core at three
  function automatic int choice_at(longint at);
    int best;
    int best_load;
    int load;
    best = -1;
    best_load = 3;
    for (int core = 0; core < CORES; core++) begin
      load = load_at(core, at);
      if (load < best_load) begin
        best = core;
        best_load = load;
      end
    end
    return best;
  endfunction

  function automatic string loads_at(longint at);
    string text;
    text = "";
    for (int core = 0; core < CORES; core++) begin
      text = {text, $sformatf("%0d", load_at(core, at))};
    end
    return text;
  endfunction

  task automatic new_dispatch(logic [47:0] data);
    int core;
    int task_id;
    int instance_number;
    int kernel;
    int priority_value;
    int n;
    longint first_free;
    longint latest;
    longint taken;
    int expected_core;
    core = int'(data[3:0]);
    task_id = int'(data[14:4]);
    instance_number = int'(data[25:15]);
    kernel = int'(data[39:26]);
    priority_value = int'(data[47:40]);
    last_activity = cycle;

    // Cycle of taking. After a cycle with dsp_valid low the instance was taken
    // in the cycle just ended. After a transfer it was taken in the cycle of
    // that transfer, or earlier while the previous instance waited, into the
    // skid register, so in a cycle from take_earliest on. No other instance is
    // taken in that span, so loads there only fall, and the take is the first
    // cycle in which a core was free and the queue held an entry.
    latest = cycle - 1;
    first_free = -1;
    for (longint at = take_earliest; at <= latest; at++) begin
      if (choice_at(at) >= 0) begin
        first_free = at;
        break;
      end
    end

    // halted scheduler
    if (!running && (first_free < 0 ? latest : first_free) > halt_edge) begin
      error($sformatf("task %0d instance %0d loaded for dispatch while halted", task_id, instance_number));
    end

    // fields against the descriptor
    if (!shadow_d_valid[task_id]) begin
      error($sformatf("dispatch of task %0d, which has no descriptor loaded", task_id));
      return;
    end
    n = n_of(task_id);
    if (kernel != kernel_of(shadow_d[task_id])) begin
      error($sformatf("task %0d dispatched with kernel %0h, descriptor holds %0h", task_id, kernel, kernel_of(shadow_d[task_id])));
    end
    if (priority_value != priority_of(shadow_d[task_id])) begin
      error($sformatf("task %0d dispatched with priority %0d, descriptor holds %0d", task_id, priority_value,
                      priority_of(shadow_d[task_id])));
    end

    // dependencies and instances
    if (!ready[task_id]) begin
      error($sformatf("task %0d dispatched before its dependency count reached zero (remaining %0d)", task_id,
                      shadow_c[task_id]));
    end
    if (instance_number != loaded[task_id]) begin
      error($sformatf("task %0d dispatched instance %0d, expected instance %0d", task_id, instance_number, loaded[task_id]));
    end
    if (loaded[task_id] >= n) begin
      error($sformatf("task %0d dispatched %0d times, it has %0d instances", task_id, loaded[task_id] + 1, n));
    end

    // a partly dispatched task goes before every task of the same or a larger priority value
    foreach (partial[index]) begin
      if (partial[index] != task_id && priority_of(shadow_d[partial[index]]) <= priority_value) begin
        error($sformatf("task %0d (priority %0d) dispatched while task %0d (priority %0d) still has instances in the queue",
                        task_id, priority_value, partial[index], priority_of(shadow_d[partial[index]])));
      end
    end

    // least-loaded core, lowest number among equals, never above three
    if (first_free < 0) begin
      error($sformatf("task %0d sent to core %0d while every core held three instances (loads %s)", task_id, core,
                      loads_at(latest)));
    end else if (partial.size() > 0 || first_free == latest) begin
      // A partly dispatched task keeps its entry, so the queue held one
      // throughout and the cycle of taking is known exactly.
      expected_core = choice_at(first_free);
      if (core != expected_core) begin
        error($sformatf("task %0d sent to core %0d, but core %0d was least loaded when it was taken at edge %0d (loads %s)",
                        task_id, core, expected_core, first_free, loads_at(first_free)));
      end
    end else begin
      // The ports do not show when the queue first held an entry, so the core
      // must be the exact choice of one cycle from the first with a free core.
      taken = -1;
      for (longint at = first_free; at <= latest; at++) begin
        if (choice_at(at) == core) begin
          taken = at;
          break;
        end
      end
      if (taken < 0) begin
        error($sformatf("task %0d sent to core %0d, which was not the least-loaded core in any cycle from edge %0d to %0d (loads %s to %s)",
                        task_id, core, first_free, latest, loads_at(first_free), loads_at(latest)));
      end
    end

    loaded_to[core]++;
    loaded[task_id]++;
    if (loaded[task_id] == 1 && n > 1) begin
      partial.push_back(task_id);
    end
    if (loaded[task_id] == n && n > 1) begin
      foreach (partial[index]) begin
        if (partial[index] == task_id) begin
          partial.delete(index);
          break;
        end
      end
    end
  endtask

  task automatic add_entry(int core, int task_id, int instance_number, bit bogus, longint due);
    for (int index = 0; index < ENTRIES; index++) begin
      if (!entry_valid[index]) begin
        entry_valid[index] = 1;
        entry_core[index] = core;
        entry_task[index] = task_id;
        entry_instance[index] = instance_number;
        entry_due[index] = due;
        entry_sequence[index] = sequence_next;
        entry_bogus[index] = bogus;
        sequence_next++;
        return;
      end
    end
    fatal("core model table is full");
  endtask

  function automatic longint due_after_dispatch();
    if (hold) begin
      return NEVER;
    end
    if (latency_random) begin
      return cycle + longint'($urandom_range(latency, 1));
    end
    return cycle + latency;
  endfunction

  task automatic transfer_dispatch(logic [47:0] data);
    int core;
    int task_id;
    int instance_number;
    int predecessor;
    int measured;
    core = int'(data[3:0]);
    task_id = int'(data[14:4]);
    instance_number = int'(data[25:15]);
    dispatch_total++;
    dispatched[task_id]++;
    if (ready[task_id] && dispatched[task_id] == n_of(task_id)) begin
      backlog--;
    end
    core_outstanding[core]++;
    if (core_outstanding[core] > 3) begin
      error($sformatf("core %0d holds %0d instances", core, core_outstanding[core]));
    end
    add_entry(core, task_id, instance_number, 0, due_after_dispatch());
    if (order_recording) begin
      order_task.push_back(task_id);
      order_instance.push_back(instance_number);
    end
    if (window_open && cycle > window_start) begin
      window_dispatches++;
    end
    predecessor = latency_predecessor[task_id];
    if (predecessor >= 0 && instance_number == 0) begin
      measured = int'(cycle - completion_edge[predecessor]);
      latency_count++;
      if (measured > latency_peak) begin
        latency_peak = measured;
      end
      $display("latency: task %0d in slot %0d of task %0d's list, %0d cycles", task_id, latency_position[task_id], predecessor,
               measured);
      if (measured > latency_limit[task_id]) begin
        error($sformatf("task %0d dispatched %0d cycles after its predecessor completed, limit %0d", task_id, measured,
                        latency_limit[task_id]));
      end
    end
  endtask

  // clk-domain monitor and drivers
  always @(posedge clk) begin
    int pick;
    logic [47:0] data;
    bit transferred;
    int transfer_task;
    int transfer_core;
    bit transfer_bogus;
    if (!finished) begin
      cycle = cycle + 1;

      // resets hold both ports shut
      if (rst_n !== 1'b1) begin
        reset_cycles++;
        if (reset_cycles > 2) begin
          if (cmp_ready !== 1'b0) begin
            error("cmp_ready is not low during rst_n");
          end
          if (dsp_valid !== 1'b0) begin
            error("dsp_valid is not low during rst_n");
          end
        end
        dispatch_previous_valid = 0;
        dispatch_previous_transfer = 0;
        take_earliest = cycle;
        offer_stalled = 0;
      end else begin
        reset_cycles = 0;

        // completion port
        if (cmp_ready !== 1'b0 && cmp_ready !== 1'b1) begin
          error("cmp_ready is unknown");
        end
        if (completion_busy && cmp_valid && cmp_ready === 1'b1) begin
          entry_valid[completion_entry] = 0;
          completion_busy = 0;
          if (!entry_bogus[completion_entry]) begin
            core_outstanding[entry_core[completion_entry]]--;
          end
          transferred = 1;
          transfer_task = entry_task[completion_entry];
          transfer_core = entry_core[completion_entry];
          transfer_bogus = entry_bogus[completion_entry];
          if (window_open && cycle > window_start) begin
            window_completions++;
          end
          if (measure_armed && running && !transfer_bogus && !window_open && !window_done) begin
            measure_skip--;
            if (measure_skip <= 0) begin
              window_open = 1;
              window_start = cycle;
              window_start_ns = $realtime;
              window_completions = 0;
              window_dispatches = 0;
            end
          end
        end

        // dispatch port
        data = dsp_data;
        if (dsp_valid === 1'b1) begin
          if (!dispatch_previous_valid || dispatch_previous_transfer) begin
            new_dispatch(data);
            take_earliest = cycle;
            offer_stalled = 0;
          end else if (data !== dispatch_previous_data) begin
            error($sformatf("dsp_data changed from %0h to %0h while dsp_ready was low", dispatch_previous_data, data));
          end
          if (dsp_ready) begin
            transfer_dispatch(data);
          end
        end else if (dsp_valid !== 1'b0) begin
          error("dsp_valid is unknown");
        end else if (dispatch_previous_valid && !dispatch_previous_transfer) begin
          error("dsp_valid fell without a transfer");
        end
        if (dsp_valid !== 1'b1) begin
          take_earliest = cycle;
          offer_stalled = 0;
        end
        dispatch_previous_valid = (dsp_valid === 1'b1);
        dispatch_previous_transfer = (dsp_valid === 1'b1) && dsp_ready;
        dispatch_previous_data = data;
      end

      // release of the completion transferred at the previous edge
      if (completion_pending) begin
        completion_pending = 0;
        apply_completion(pending_task, pending_core, pending_bogus, pending_edge);
      end
      if (transferred) begin
        transferred = 0;
        completion_pending = 1;
        pending_task = transfer_task;
        pending_core = transfer_core;
        pending_bogus = transfer_bogus;
        pending_edge = cycle;
      end
      if (dsp_valid === 1'b1 && dsp_ready !== 1'b1) begin
        offer_stalled = 1;
      end
      while (release_edge.size() > 0 && release_edge[0] <= take_earliest - 2) begin
        void'(release_edge.pop_front());
        void'(release_core.pop_front());
      end

      // next completion, the earliest due
      if (!completion_busy && flood_count > 0 && !flood_paused) begin
        add_entry(flood_core, flood_task, 0, 1, cycle);
        flood_count--;
      end
      if (!completion_busy) begin
        pick = -1;
        for (int index = 0; index < ENTRIES; index++) begin
          if (entry_valid[index] && entry_due[index] <= cycle) begin
            if (pick < 0 || entry_due[index] < entry_due[pick]
                || (entry_due[index] == entry_due[pick] && entry_sequence[index] < entry_sequence[pick])) begin
              pick = index;
            end
          end
        end
        if (pick >= 0) begin
          completion_busy = 1;
          completion_entry = pick;
          cmp_valid_next = 1'b1;
          cmp_data_next = {17'($urandom), entry_core[pick][3:0], entry_task[pick][10:0]};
        end else begin
          cmp_valid_next = 1'b0;
          cmp_data_next = $urandom;
        end
      end

      // dispatch back-pressure
      if (stall_cycles > 0) begin
        stall_cycles--;
        dsp_ready_next = 1'b0;
      end else if (ready_forced_low) begin
        dsp_ready_next = 1'b0;
      end else if (ready_low_percent > 0) begin
        dsp_ready_next = ($urandom_range(99, 0) >= ready_low_percent);
      end else begin
        dsp_ready_next = 1'b1;
      end

      // throughput window
      if (window_open && cycle >= window_start + 1000) begin
        window_open = 0;
        window_done = 1;
        measure_armed = 0;
        if (test_name == "workload") begin
          $display("FIGURE completions_per_kcycle %0d", window_completions);
          $display("FIGURE dispatches_per_kcycle %0d", window_dispatches);
          $display("FIGURE workload_window_start_ns %0.1f", window_start_ns);
          $display("FIGURE workload_window_end_ns %0.1f", $realtime);
        end
        $display("window of 1000 cycles from cycle %0d: %0d completions, %0d dispatches", window_start, window_completions,
                 window_dispatches);
        if (window_completions < 990 || window_dispatches < 990) begin
          error($sformatf("peak load sustained %0d completions and %0d dispatches in 1000 cycles, below 990", window_completions,
                          window_dispatches));
        end
      end

      // conditions that the host waits on, so it does not wake every cycle
      cores_idle = cores_empty();
      quiet_now = !completions_due() && !(dsp_valid === 1'b1) && cycle - last_activity >= 64;
      if (cycle > max_cycles) begin
        fatal("watchdog: the run took too many cycles");
      end
      if (deadline != 0 && cycle > deadline) begin
        fatal(deadline_message);
      end
      cmp_valid <= cmp_valid_next;
      cmp_data <= cmp_data_next;
      dsp_ready <= dsp_ready_next;
    end
  end


  // the reset pins close both ports at once
  always @(negedge rst_n) begin
    #0.5;
    if (cycle > 4) begin
      if (cmp_ready !== 1'b0) begin
        error("cmp_ready did not fall with rst_n");
      end
      if (dsp_valid !== 1'b0) begin
        error("dsp_valid did not fall with rst_n");
      end
    end
  end

  // ring receiver
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (trace_ring && (ring_in_valid || ring_out_valid)) begin
      $display("ring %0t: in %b %h out %b %h", $realtime, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    end
    if (!finished) begin
      if (ring_rst_n !== 1'b1) begin
        ring_reset_cycles++;
        if (ring_reset_cycles > 1 && ring_out_valid !== 1'b0) begin
          error("ring_out_valid is not low during ring_rst_n");
        end
        receive_count = 0;
      end else begin
        ring_reset_cycles = 0;
        if (ring_out_valid === 1'b1) begin
          if (receive_count >= 8) begin
            error("ring output frame longer than 8 bytes");
          end else begin
            receive_bytes = {receive_bytes[55:0], ring_out_data};
            receive_count++;
            if (receive_count == 1) begin
              receive_first_edge = ring_cycle;
            end
            flood_paused = 0;
            if (receive_count == 8) begin
              receive_frame = receive_bytes;
              receive_frames++;
              if (!receive_expected && !receive_tolerant) begin
                error($sformatf("ring frame %0h arrived while no frame was in flight", receive_bytes));
              end
            end
          end
        end else if (ring_out_valid !== 1'b0) begin
          error("ring_out_valid is unknown");
        end else begin
          if (receive_count != 0 && receive_count != 8) begin
            error($sformatf("ring output frame of %0d bytes", receive_count));
          end
          receive_count = 0;
        end
      end
    end
  end

  // ring host

  function automatic logic [63:0] frame_of(logic [7:0] header, logic [15:0] address, logic [31:0] data, logic [7:0] tag);
    return {header, address, data, tag};
  endfunction

  // one process drives the ring input and checks register responses, so each access inlines only a request
  localparam int HOST_FRAME = 0;
  localparam int HOST_SEND = 1;
  localparam int HOST_REGISTER = 2;
  int          host_mode;
  logic [63:0] host_frame;
  int          host_limit;
  bit          host_received;
  logic [63:0] host_reply;
  bit          host_write;
  logic [15:0] host_address;
  logic [31:0] host_data;
  bit          host_refused;
  logic [31:0] host_value;
  int          host_requests;
  int          host_completed;
  longint      host_last_edge;

  initial begin
    int frames_before;
    longint limit_cycle;
    logic [7:0] header;
    host_requests = 0;
    host_completed = 0;
    forever begin
      wait (host_requests != host_completed);
      if (host_mode == HOST_REGISTER) begin
        ring_tag++;
        header = {2'b00, 1'b0, host_write, 4'd0};
        host_frame = frame_of(header, host_address, host_data, ring_tag);
        host_limit = 2000;
      end
      frames_before = receive_frames;
      if (host_mode != HOST_SEND) begin
        receive_expected = 1;
      end
      // inputs change on falling edges, away from every sampling edge
      for (int index = 0; index < 8; index++) begin
        @(negedge ring_clk);

        // Memory commands, START and INJECT judge IDLE, which a completion in
        // flight holds low, so a flood stops four bytes before the frame ends.
        if (index == 4 && host_mode == HOST_REGISTER && host_write
            && (host_address == REG_MEM_COMMAND || host_address == REG_CONTROL || host_address == REG_INJECT)) begin
          flood_paused = 1;
        end
        ring_in_valid = 1'b1;
        ring_in_data = host_frame[63 - 8 * index -: 8];
      end
      @(negedge ring_clk);
      host_last_edge = ring_cycle;
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
      host_received = 0;
      host_reply = '0;
      if (host_mode != HOST_SEND) begin
        limit_cycle = ring_cycle + host_limit;
        wait (receive_frames > frames_before || ring_cycle >= limit_cycle);
        if (receive_frames > frames_before) begin
          host_received = 1;
          host_reply = receive_frame;
        end
        receive_expected = 0;
      end
      if (host_mode == HOST_REGISTER) begin
        if (!host_received) begin
          fatal($sformatf("no ring response to %s of register %0h", host_write ? "a write" : "a read", host_address));
        end
        host_value = host_reply[39:8];
        if (host_reply[63:56] !== {1'b1, host_refused, header[5:0]}) begin
          error($sformatf("%s of register %0h returned header %0h, expected %0h", host_write ? "write" : "read", host_address,
                          host_reply[63:56], {1'b1, host_refused, header[5:0]}));
        end
        if (host_reply[55:40] !== host_address || host_reply[7:0] !== ring_tag) begin
          error($sformatf("ring response %0h does not match its request %0h", host_reply, host_frame));
        end
        if (host_write && host_reply[39:8] !== host_data) begin
          error($sformatf("write response to register %0h changed its data to %0h", host_address, host_reply[39:8]));
        end
      end
      host_completed++;
    end
  end

  task automatic ring_exchange(logic [63:0] frame, int limit, output bit received, output logic [63:0] reply);
    host_mode = HOST_FRAME;
    host_frame = frame;
    host_limit = limit;
    host_requests++;
    wait (host_completed == host_requests);
    received = host_received;
    reply = host_reply;
  endtask

  // sends without waiting for the answer; ring_wait collects it
  task automatic ring_send(logic [63:0] frame);
    host_mode = HOST_SEND;
    host_frame = frame;
    host_requests++;
    wait (host_completed == host_requests);
  endtask

  task automatic ring_wait(int frames_before, int limit, output bit received, output logic [63:0] reply);
    longint limit_cycle;
    limit_cycle = ring_cycle + limit;
    wait (receive_frames > frames_before || ring_cycle >= limit_cycle);
    received = receive_frames > frames_before;
    reply = received ? receive_frame : '0;
  endtask

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, bit refused, output logic [31:0] value);
    host_mode = HOST_REGISTER;
    host_write = write;
    host_address = address;
    host_data = data;
    host_refused = refused;
    host_requests++;
    wait (host_completed == host_requests);
    value = host_value;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, bit refused = 0);
    logic [31:0] unused;
    register_access(1, address, data, refused, unused);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, input bit refused = 0);
    register_access(0, address, 32'h0, refused, value);
  endtask

  task automatic forget_registers();
    address_known = 0;
    low_known = 0;
    high_known = 0;
  endtask

  task automatic set_address(int kind, int index);
    logic [12:0] address;
    address = {kind[1:0], index[10:0]};
    if (!address_known || address_register != address) begin
      write_register(REG_MEM_ADDR, {19'd0, address});
      address_known = 1;
      address_register = address;
    end
  endtask

  task automatic advance_address();
    address_register[10:0] = address_register[10:0] + 11'd1;
  endtask

  task automatic shadow_store(int kind, int index, logic [63:0] word);
    logic single;
    logic double;
    logic [63:0] payload;
    payload = secded_decode(kind, word, single, double);
    case (kind)
      KIND_D: begin
        shadow_d[index] = payload[56:0];
        shadow_d_valid[index] = 1;
        shadow_d_bad[index] = double;
      end
      KIND_S: begin
        shadow_s[index] = payload[56:0];
        shadow_s_bad[index] = double;
      end
      KIND_C: begin
        shadow_c[index] = int'(payload[13:0]);
        shadow_c_bad[index] = double;
      end
      default: begin
        shadow_i[index] = int'(payload[10:0]);
        shadow_i_bad[index] = double;
      end
    endcase
  endtask

  task automatic memory_write(int kind, int index, logic [63:0] data, bit raw, bit refused = 0);
    logic [63:0] word;
    set_address(kind, index);
    if (!low_known || low_register != data[31:0]) begin
      write_register(REG_MEM_WDATA_LO, data[31:0]);
      low_known = 1;
      low_register = data[31:0];
    end
    if (kind <= KIND_S && (!high_known || high_register != data[63:32])) begin
      write_register(REG_MEM_WDATA_HI, data[63:32]);
      high_known = 1;
      high_register = data[63:32];
    end
    write_register(REG_MEM_COMMAND, COMMAND_WRITE | (raw ? COMMAND_RAW : 0) | COMMAND_INCREMENT, refused);
    if (!refused) begin
      advance_address();
      word = raw ? (data & word_mask(kind)) : secded_encode(kind, data);
      shadow_store(kind, index, word);
    end
  endtask

  task automatic memory_read(int kind, int index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    set_address(kind, index);
    write_register(REG_MEM_COMMAND, COMMAND_INCREMENT);
    advance_address();
    read_register(REG_MEM_RDATA_LO, low);
    high = '0;
    if (kind <= KIND_S) begin
      read_register(REG_MEM_RDATA_HI, high);
    end
    word = {high, low} & word_mask(kind);
  endtask

  // waiting on the clk domain

  task automatic wait_cycles(int count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  // memory loads and read-backs may run the ring faster, between frames only
  task automatic bulk_ring(bit bulk);
    if (ring_bulk_period <= 0.0) begin
      ring_follows_clk = bulk;
    end else begin
      ring_period = bulk ? ring_bulk_period : ring_normal_period;
    end
  endtask

  task automatic set_deadline(int cycles, string message);
    deadline_message = message;
    deadline = cycle + cycles;
  endtask

  function automatic bit cores_empty();
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index]) begin
        return 0;
      end
    end
    return !completion_busy;
  endfunction

  function automatic bit completions_due();
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && entry_due[index] != NEVER) begin
        return 1;
      end
    end
    return completion_busy;
  endfunction

  task automatic wait_quiet();
    logic [31:0] status;
    set_deadline(100000, "the scheduler never went quiet");
    forever begin
      wait_cycles(1);
      wait (quiet_now);
      if (!cores_idle || !running) begin
        break;
      end
      read_register(REG_STATUS, status);
      if (status[STATUS_IDLE] && quiet_now) begin
        break;
      end
      wait_cycles(16);
    end
    deadline = 0;
  endtask

  task automatic wait_dispatched(int task_id, int count);
    set_deadline(50000, $sformatf("task %0d never reached %0d dispatches", task_id, count));
    wait (dispatched[task_id] >= count);
    deadline = 0;
  endtask

  task automatic release_held(int spacing);
    longint due;
    int order [$];
    due = cycle + 1;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && entry_due[index] == NEVER) begin
        order.push_back(index);
      end
    end
    order.sort() with (entry_sequence[item]);
    foreach (order[position]) begin
      entry_due[order[position]] = due;
      due += spacing;
    end
  endtask

  task automatic release_task(int task_id, int spacing);
    longint due;
    due = cycle + 1;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && entry_due[index] == NEVER && entry_task[index] == task_id) begin
        entry_due[index] = due;
        due += spacing;
      end
    end
  endtask

  task automatic reset_progress();
    for (int task_id = 0; task_id < TASKS; task_id++) begin
      ready[task_id] = 0;
      loaded[task_id] = 0;
      dispatched[task_id] = 0;
    end
    partial.delete();
    backlog = 0;
    backlog_peak = 0;
  endtask

  task automatic note_halt();
    if (running) begin
      running = 0;
      halt_edge = cycle + 4;
    end
  endtask

  task automatic control(logic [31:0] command);
    write_register(REG_CONTROL, command);
    if (command & (CONTROL_STOP | CONTROL_BIST_START)) begin
      note_halt();
    end
  endtask

  task automatic start_scheduler(bit accepted);
    logic [31:0] status;
    write_register(REG_CONTROL, CONTROL_START, !accepted);
    read_register(REG_STATUS, status);
    if (status[STATUS_RUNNING] !== (accepted | running)) begin
      error($sformatf("START was %s, STATUS is %0h", accepted ? "expected to run the scheduler" : "expected to be refused",
                      status));
    end
    if (!accepted && !status[STATUS_START_REFUSED]) begin
      error($sformatf("refused START did not set START_REFUSED, STATUS is %0h", status));
    end
    if (accepted) begin
      reset_progress();
      running = 1;
    end
  endtask

  task automatic inject(int task_id, bit refused = 0);
    if (!refused) begin
      mark_ready(task_id);
    end
    write_register(REG_INJECT, task_id, refused);
  endtask

  // ring edge from which a response was sent, counted from the request's last byte
  function automatic int reply_edge();
    return int'(receive_first_edge - host_last_edge) - 1;
  endfunction

  task automatic inject_prompt(int task_id, int limit);
    logic [63:0] frame;
    logic [63:0] reply;
    bit received;
    mark_ready(task_id);
    ring_tag++;
    frame = frame_of(8'h10, REG_INJECT, task_id, ring_tag);
    ring_exchange(frame, 2000, received, reply);
    if (!received) begin
      fatal($sformatf("no ring response to the INJECT of task %0d", task_id));
    end else if (reply[63:56] !== 8'h90) begin
      error($sformatf("INJECT of task %0d came back from edge %0d with header %0h while counts of its bank reached zero",
                      task_id, reply_edge(), reply[63:56]));
    end else if (reply_edge() > limit) begin
      error($sformatf("INJECT of task %0d was answered from edge %0d, later than edge %0d, while counts of its bank reached zero",
                      task_id, reply_edge(), limit));
    end else begin
      $display("INJECT of task %0d answered from edge %0d", task_id, reply_edge());
    end
  endtask

  function automatic int occupancy_of(logic [31:0] status);
    return int'(status[14:8]);
  endfunction

  // with nothing in flight, every entry of the queue is taken
  task automatic check_full();
    logic [31:0] status;
    int attempts;
    attempts = 0;
    do begin
      if (attempts > 0) begin
        wait_cycles(8);
      end
      read_status(status);
      attempts++;
    end while (!status[STATUS_IDLE] && attempts < 200);
    if (!status[STATUS_IDLE]) begin
      error($sformatf("the scheduler never went idle with the queue full, STATUS %0h", status));
    end else if (occupancy_of(status) != depth) begin
      error($sformatf("STATUS reads IDLE with occupancy %0d of %0d, so an entry stays free while a ready task waits parked (STATUS %0h)",
                      occupancy_of(status), depth, status));
    end
  endtask

  // expected results

  task automatic check_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value, bit poll);
    logic [31:0] read_value;
    int attempts;
    attempts = 0;
    forever begin
      read_register(address, read_value);
      if (address == REG_STATUS && !read_value[STATUS_RUNNING]) begin
        note_halt();
      end
      if ((read_value & mask) == (value & mask)) begin
        return;
      end
      attempts++;
      if (!poll || attempts > 400) begin
        error($sformatf("register %0h reads %0h, expected %0h under mask %0h", address, read_value, value, mask));
        return;
      end
      wait_cycles(8);
    end
  endtask

  task automatic check_words(int phase);
    logic [95:0] line;
    logic [63:0] word;
    int kind;
    int index;
    int checked;
    checked = 0;
    for (int position = 0; position < expected_count; position++) begin
      line = expected[position];
      if (int'(line[95:88]) == phase && int'(line[87:80]) == EXPECT_WORD) begin
        kind = int'(line[76:75]);
        index = int'(line[74:64]);
        memory_read(kind, index, word);
        checked++;
        if (word !== (line[63:0] & word_mask(kind))) begin
          error($sformatf("memory kind %0d word %0d reads %0h, expected %0h", kind, index, word, line[63:0]));
        end
      end
    end
    $display("phase %0d: %0d memory words compared", phase, checked);
  endtask

  task automatic check_counts(int phase);
    logic [95:0] line;
    bit listed [TASKS];
    int task_id;
    int checked;
    checked = 0;
    for (int position = 0; position < expected_count; position++) begin
      line = expected[position];
      if (int'(line[95:88]) == phase && int'(line[87:80]) == EXPECT_COUNT) begin
        task_id = int'(line[74:64]);
        listed[task_id] = 1;
        checked++;
        if (dispatched[task_id] != int'(line[31:0])) begin
          error($sformatf("task %0d dispatched %0d times, expected %0d", task_id, dispatched[task_id], line[31:0]));
        end
      end
    end
    for (int task_number = 0; task_number < TASKS; task_number++) begin
      if (dispatched[task_number] != 0 && !listed[task_number]) begin
        error($sformatf("task %0d dispatched %0d times, expected none", task_number, dispatched[task_number]));
      end
    end
    $display("phase %0d: dispatch counts of %0d tasks compared", phase, checked);
  endtask

  task automatic check_order(int phase);
    logic [95:0] line;
    int wanted_task [$];
    int wanted_instance [$];
    int wanted_group [$];
    bit used [$];
    int first;
    int last;
    bit found;
    for (int position = 0; position < expected_count; position++) begin
      line = expected[position];
      if (int'(line[95:88]) == phase && int'(line[87:80]) == EXPECT_ORDER
          && (int'(line[55:48]) == 0 || int'(line[55:48]) == depth)) begin
        wanted_group.push_back(int'(line[47:32]));
        wanted_task.push_back(int'(line[31:16]));
        wanted_instance.push_back(int'(line[15:0]));
        used.push_back(0);
      end
    end
    if (wanted_task.size() == 0) begin
      error($sformatf("no expected order for phase %0d at queue depth %0d", phase, depth));
      return;
    end
    if (order_task.size() != wanted_task.size()) begin
      error($sformatf("order check: %0d dispatches recorded, %0d expected", order_task.size(), wanted_task.size()));
    end
    first = 0;
    for (int position = 0; position < order_task.size() && position < wanted_task.size(); position++) begin
      if (position > 0 && wanted_group[position] != wanted_group[position - 1]) begin
        first = position;
      end
      last = position;
      while (last + 1 < wanted_task.size() && wanted_group[last + 1] == wanted_group[position]) begin
        last++;
      end
      found = 0;
      for (int candidate = first; candidate <= last; candidate++) begin
        if (!used[candidate] && wanted_task[candidate] == order_task[position]
            && wanted_instance[candidate] == order_instance[position]) begin
          used[candidate] = 1;
          found = 1;
          break;
        end
      end
      if (!found) begin
        error($sformatf("dispatch %0d of the ordered sequence is task %0d instance %0d (priority %0d); expected one of group %0d, first task %0d (priority %0d)",
                        position, order_task[position], order_instance[position], priority_of(shadow_d[order_task[position]]),
                        wanted_group[position], wanted_task[first], priority_of(shadow_d[wanted_task[first]])));
        return;
      end
    end
    $display("phase %0d: order of %0d dispatches compared", phase, order_task.size());
  endtask

  task automatic load_latency_table();
    logic [95:0] line;
    int target;
    for (int position = 0; position < expected_count; position++) begin
      line = expected[position];
      if (int'(line[87:80]) == EXPECT_LATENCY) begin
        target = int'(line[74:64]);
        latency_predecessor[target] = int'(line[42:32]);
        latency_limit[target] = int'(line[31:16]);
        latency_position[target] = int'(line[15:0]);
      end
    end
  endtask

  // script interpreter

  task automatic run_script(string name);
    logic [95:0] line;
    int phase;
    int op;
    int key;
    logic [63:0] value;
    logic [31:0] read_value;
    int index;
    for (int position = 0; position < 16384; position++) begin
      script[position] = '0;
      expected[position] = '0;
    end
    $readmemh({"tests/cases/", name, "_script.hex"}, script);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expected);
    expected_count = 0;
    while (expected_count < 16384 && expected[expected_count] != 0) begin
      expected_count++;
    end
    load_latency_table();
    index = 0;
    forever begin
      line = script[index];
      phase = int'(line[95:88]);
      op = int'(line[87:80]);
      key = int'(line[79:64]);
      value = line[63:0];
      bulk_ring(op == OP_WRITE || op == OP_WRITE_RAW || op == OP_CHECK_WORDS);
      case (op)
        OP_WRITE: memory_write(key >> 11, key & 11'h7FF, value, 0);
        OP_WRITE_RAW: memory_write(key >> 11, key & 11'h7FF, value, 1);
        OP_START: start_scheduler(value[0]);
        OP_STOP: control(CONTROL_STOP);
        OP_INJECT: inject(key);
        OP_HOLD: begin
          if (!value[0]) begin
            release_held(int'(value[31:1]));
          end
          hold = value[0];
        end
        OP_LATENCY: begin
          latency = int'(value[15:0]);
          latency_random = value[16];
        end
        OP_WAIT_DISPATCHED: wait_dispatched(key, int'(value));
        OP_RELEASE: release_held(int'(value));
        OP_RELEASE_TASK: release_task(key, int'(value));
        OP_FLOOD: begin
          flood_task = key;
          flood_core = int'(value[35:32]);
          flood_count = int'(value[31:0]);
        end
        OP_FILL_START: begin
          check_register(REG_STATUS, 32'h2, 32'h2, 1);
          read_status(read_value);
          fill_count = occupancy_of(read_value);
          fill_deferred.delete();
        end
        OP_FILL: begin
          if (fill_count < depth) begin
            inject(key);
            fill_count++;
          end else begin
            fill_deferred.push_back(key);
          end
        end
        OP_FILL_REST: begin
          foreach (fill_deferred[position]) begin
            inject(fill_deferred[position]);
          end
          fill_deferred.delete();
        end
        OP_RELEASE_PAIR: begin
          release_task(key, 1);
          wait_cycles(int'(value[31:16]));
          release_task(int'(value[15:0]), 1);
        end
        OP_CHECK_FULL: check_full();
        OP_INJECT_PROMPT: inject_prompt(key, int'(value));
        OP_RING_TRIAL: ring_trial(key, int'(value[15:0]), value[43] ? int'(value[42:32]) : -1, value[16], value[17]);
        OP_FLOOD_END: begin
          set_deadline(200000, "the completion flood never ended");
          wait (flood_count == 0 && !completion_busy && !completion_pending);
          deadline = 0;
          wait_cycles(4);
        end
        OP_WAIT_QUIET: wait_quiet();
        OP_ORDER_START: begin
          order_task.delete();
          order_instance.delete();
          order_recording = 1;
        end
        OP_ORDER_CHECK: begin
          order_recording = 0;
          check_order(phase);
        end
        OP_DSP_STALL: stall_cycles = int'(value);
        OP_CHECK_REG: check_register(key, value[63:32], value[31:0], 0);
        OP_WAIT_REG: check_register(key, value[63:32], value[31:0], 1);
        OP_DEPTH_PROBE: begin
          read_register(REG_STATUS, read_value);
          depth = int'(read_value[14:8]);
          $display("ready queue depth %0d", depth);
          if (depth < 32 || depth > 64) begin
            error($sformatf("ready queue took %0d entries, outside 32 to 64", depth));
          end
        end
        OP_DSP_RANDOM: ready_low_percent = int'(value);
        OP_WAIT_CYCLES: wait_cycles(int'(value));
        OP_CHECK_WORDS: check_words(phase);
        OP_CHECK_COUNTS: check_counts(phase);
        OP_FLUSH: begin
          hold = 0;
          release_held(1);
          wait_quiet();
          hold = 1;
        end
        OP_WRITE_REG: begin
          if (key == REG_CONTROL) begin
            write_register(key, value[31:0], value[32]);
            if (value[31:0] & (CONTROL_STOP | CONTROL_BIST_START)) begin
              note_halt();
            end
            if (value[31:0] & CONTROL_CLEAR_ERRORS) begin
              underflow_seen = 0;
              discarded = 0;
            end
          end else begin
            write_register(key, value[31:0], value[32]);
          end
        end
        OP_DSP_READY: ready_forced_low = !value[0];
        OP_MEASURE: begin
          measure_armed = 1;
          measure_skip = int'(value);
        end
        OP_BOGUS: add_entry(int'(value[3:0]), key, 0, 1, cycle);
        OP_CHECK_BACKLOG: begin
          $display("phase %0d: at most %0d ready tasks waited at once", phase, backlog_peak);
          if (backlog_peak <= int'(value)) begin
            error($sformatf("only %0d ready tasks waited at once, so the queue never overflowed", backlog_peak));
          end
        end
        OP_STEP: begin
          if (!replayed) begin
            custom_step(int'(value));
          end
        end
        OP_END: begin
          bulk_ring(0);
          return;
        end
        default: begin
          fatal($sformatf("script line %0d holds unknown operation %0h", index, op));
          return;
        end
      endcase
      index++;
      if (replay) begin
        replay = 0;
        replayed = 1;
        index = 0;
      end
    end
  endtask

  // directed steps of the reset, ring and BIST runs

  task automatic custom_step(int step);
    case (test_name)
      "reset_clk": reset_clk_step();
      "reset_ring": begin
        if (step == 1) begin
          reset_ring_step();
        end else begin
          ring_station_step();
        end
      end
      "mbist": mbist_step();
      default: $display("step %0d has no action in run %s", step, test_name);
    endcase
  endtask

  task automatic wait_cores_empty(int limit);
    set_deadline(limit, "the cores never finished their instances");
    wait_cycles(1);
    wait (cores_idle);
    deadline = 0;
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic expect_bits(string what, logic [31:0] value, logic [31:0] mask, logic [31:0] wanted);
    if ((value & mask) !== (wanted & mask)) begin
      error($sformatf("%s reads %0h, expected %0h under mask %0h", what, value, wanted, mask));
    end
  endtask

  // every loaded word of the graph after a reset in mid-traffic
  task automatic check_graph_after_reset();
    logic [95:0] line;
    logic [63:0] word;
    logic [63:0] payload;
    logic single;
    logic double;
    int kind;
    int index;
    int value;
    int checked;
    checked = 0;
    bulk_ring(1);
    for (int position = 0; position < 16384; position++) begin
      line = script[position];
      if (int'(line[87:80]) == OP_END) begin
        break;
      end
      if (int'(line[87:80]) == OP_WRITE) begin
        kind = int'(line[76:75]);
        index = int'(line[74:64]);
        memory_read(kind, index, word);
        checked++;
        payload = secded_decode(kind, word, single, double);
        if (single || double) begin
          error($sformatf("memory kind %0d word %0d reads %0h, which is no clean code word after rst_n", kind, index, word));
          continue;
        end
        if (kind <= KIND_S) begin
          if (word !== secded_encode(kind, line[63:0])) begin
            error($sformatf("memory kind %0d word %0d changed across rst_n: %0h, loaded %0h", kind, index, word,
                            secded_encode(kind, line[63:0])));
          end
        end else if (kind == KIND_C) begin
          value = int'(payload[13:0]);
          if (value > snapshot_c[index] || value < shadow_c[index]) begin
            error($sformatf("dependency count of task %0d is %0d after rst_n, outside %0d to %0d", index, value, shadow_c[index],
                            snapshot_c[index]));
          end
        end else if (!(ready[index] && dispatched[index] == 0)) begin
          value = int'(payload[10:0]);
          if (value > snapshot_i[index] || value < shadow_i[index]) begin
            error($sformatf("instance count of task %0d is %0d after rst_n, outside %0d to %0d", index, value, shadow_i[index],
                            snapshot_i[index]));
          end
        end
      end
    end
    bulk_ring(0);
    $display("%0d loaded memory words read back after rst_n", checked);
  endtask

  task automatic assert_reset();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    note_halt();
    forget_registers();
  endtask

  task automatic release_reset();
    @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1'b1;
  endtask

  // the words beside a word that a reset met in its write
  task automatic check_neighbours(int task_id);
    logic [63:0] word;
    logic single;
    logic double;
    logic [63:0] payload;
    for (int index = task_id - 1; index <= task_id + 1; index += 2) begin
      if (index < 0 || index >= TASKS) begin
        continue;
      end
      for (int kind = 0; kind < 4; kind++) begin
        if (kind == KIND_S) begin
          continue;
        end
        memory_read(kind, index, word);
        payload = secded_decode(kind, word, single, double);
        if (kind == KIND_D && shadow_d_valid[index] && word !== secded_encode(KIND_D, {7'd0, shadow_d[index]})) begin
          error($sformatf("descriptor of task %0d changed to %0h across rst_n", index, word));
        end
        if (shadow_d_valid[index] && (single || double)) begin
          error($sformatf("memory kind %0d word %0d reads %0h, which is no clean code word after rst_n", kind, index, word));
        end
      end
    end
  endtask

  task automatic pulse_reset(int clk_cycles);
    assert_reset();
    repeat (clk_cycles) @(posedge clk);
    release_reset();
  endtask

  task automatic clear_core_model();
    for (int core = 0; core < CORES; core++) begin
      loaded_to[core] = 0;
      completed_by[core] = 0;
    end
    release_edge.delete();
    release_core.delete();
    completion_pending = 0;
    partial.delete();
    underflow_seen = 0;
    discarded = 0;
  endtask

  task automatic bist_sample(bit expect_zero);
    logic [63:0] word;
    logic [63:0] pattern [8];
    int addresses [8] = '{0, 511, 300, 1, 127, 256, 2, 510};
    bit seen [8];
    int index;
    bulk_ring(1);
    for (int sample = 0; sample < 4; sample++) begin
      seen[sample] = 0;
      for (int kind = 0; kind < 4; kind++) begin
        for (int bank = 0; bank < 4; bank++) begin
          index = addresses[sample] * 4 + bank;
          memory_read(kind, index, word);
          if (word !== 64'd0 && word !== word_mask(kind)) begin
            error($sformatf("memory kind %0d word %0d holds %0h, not a march background", kind, index, word));
          end else if (expect_zero && word !== 64'd0) begin
            error($sformatf("memory kind %0d word %0d holds %0h after the march, expected zero", kind, index, word));
          end else if (!seen[sample]) begin
            seen[sample] = 1;
            pattern[sample] = word & 64'd1;
          end else if ((word & 64'd1) !== pattern[sample]) begin
            error($sformatf("memory kind %0d word %0d holds %0h, out of step with the other memories", kind, index, word));
          end
        end
      end
    end
    bulk_ring(0);
  endtask

  task automatic run_bist(bit invert);
    logic [31:0] status;
    logic [31:0] value;
    longint started;
    bit busy_seen;
    write_register(REG_BIST_CONTROL, {31'd0, invert});
    read_register(REG_BIST_CONTROL, value);
    expect_bits("BIST_CONTROL", value, 32'h1, {31'd0, invert});
    control(CONTROL_BIST_START);
    started = cycle;
    busy_seen = 0;
    forever begin
      read_status(status);
      if (status[STATUS_BIST_BUSY]) begin
        if (!busy_seen) begin
          busy_seen = 1;
          write_register(REG_CONTROL, CONTROL_START, 1);
          write_register(REG_CONTROL, CONTROL_BIST_START, 1);
          write_register(REG_MEM_COMMAND, 32'h0, 1);
          forget_registers();
        end
      end else if (status[STATUS_BIST_DONE]) begin
        break;
      end
      if (cycle - started > 100000) begin
        fatal("the march never finished");
      end
      if (busy_seen) begin
        wait_cycles(1000);
      end
    end
    $display("march with expected data %s took about %0d cycles", invert ? "inverted" : "true", cycle - started);
    expect_bits("STATUS after the march", status, 32'hFD, invert ? 32'h88 : 32'h98);
    if (!busy_seen) begin
      error("BIST_BUSY was never seen during the march");
    end
    read_register(REG_BIST_FAIL, value);
    expect_bits("BIST_FAIL", value, 32'hFFFF, invert ? 32'hFFFF : 32'h0);
    write_register(REG_BIST_CONTROL, 32'h0);
    write_register(REG_CONTROL, CONTROL_CLEAR_ERRORS);
  endtask

  task automatic mbist_step();
    logic [31:0] status;

    // a march started under traffic halts the scheduler first
    wait_cycles(300);
    run_bist(0);
    read_status(status);
    expect_bits("STATUS after the march", status, 32'h1, 32'h0);
    bist_sample(1);
    run_bist(1);
    bist_sample(1);

    // the cores drain while halted, then the graph is loaded again and run to the end
    wait_cores_empty(100000);
    write_register(REG_CONTROL, CONTROL_CLEAR_ERRORS);
    replay = 1;
  endtask

  task automatic reset_clk_step();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [63:0] frame;
    logic [63:0] reply;
    bit received;
    int frames_before;
    int target;
    int first_core;
    int delays [3] = '{0, 3, 9};
    longint started;
    bit full_core;
    int completions_before;

    // rst_n in mid-traffic, with a completion offered in the first cycle after it
    full_core = 0;
    started = cycle;
    while (cycle - started < 3000 && !full_core) begin
      @(posedge clk);
      for (int core = 0; core < CORES; core++) begin
        if (core_outstanding[core] == 3) begin
          full_core = 1;
        end
      end
    end
    if (!full_core) begin
      error("no core reached three instances before rst_n");
    end
    // counts only fall, so a word must lie between its values now and at the reset
    for (int task_id = 0; task_id < TASKS; task_id++) begin
      snapshot_c[task_id] = shadow_c[task_id];
      snapshot_i[task_id] = shadow_i[task_id];
    end
    wait_cycles(100);
    hold = 1;
    assert_reset();
    repeat (4) @(posedge clk);
    clear_core_model();
    if (!completion_busy) begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (entry_valid[index] && !completion_busy) begin
          entry_due[index] = cycle;
          break;
        end
      end
    end
    repeat (2) @(posedge clk);
    if (!completion_busy) begin
      fatal("no core holds an instance at rst_n");
    end
    first_core = entry_core[completion_entry];
    release_reset();
    @(posedge clk);
    if (cmp_valid !== 1'b1) begin
      error("the bench offered no completion in the first cycle after rst_n");
    end
    started = cycle;
    completions_before = completion_total;
    wait (completion_total > completions_before);
    $display("rst_n released at cycle %0d; the completion offered from the first cycle was taken %0d edges later, from core %0d",
             started, cycle - started + 1, first_core);
    hold = 0;
    latency = 3;
    latency_random = 0;
    release_held(2);
    wait_cores_empty(20000);
    wait_cycles(20);
    read_status(status);
    expect_bits("STATUS after rst_n", status, 32'h43, 32'h42);
    read_register(REG_LOAD, value);
    expect_bits("LOAD after rst_n", value, 32'hFFFFFFFF, 32'h0);
    read_register(REG_UNDERFLOW, value);
    expect_bits("UNDERFLOW after rst_n", value, 32'h8000000F, {1'b1, 27'd0, underflow_core[3:0]});
    if (underflow_core != first_core) begin
      error($sformatf("the first completion after rst_n came from core %0d, not core %0d", underflow_core, first_core));
    end
    read_register(REG_DISCARDED, value);
    expect_bits("DISCARDED after rst_n", value, 32'hFFFF, discarded);
    check_graph_after_reset();
    write_register(REG_CONTROL, CONTROL_CLEAR_ERRORS);
    read_register(REG_UNDERFLOW, value);
    expect_bits("UNDERFLOW after CLEAR_ERRORS", value, 32'h80000000, 32'h0);

    // rst_n during a configuration write, before, while and after the command crosses
    target = int'(script[0][74:64]);
    for (int attempt = 0; attempt < 3; attempt++) begin
      bulk_ring(1);
      memory_read(KIND_C, target, old_word);
      new_word = secded_encode(KIND_C, 64'd1000 + attempt);
      set_address(KIND_C, target);
      write_register(REG_MEM_WDATA_LO, 32'd1000 + attempt);
      bulk_ring(0);
      ring_tag++;
      frame = frame_of(8'h10, REG_MEM_COMMAND, COMMAND_WRITE, ring_tag);
      frames_before = receive_frames;
      receive_expected = 1;
      receive_tolerant = 1;
      ring_send(frame);
      repeat (delays[attempt]) @(posedge ring_clk);
      pulse_reset(5);
      ring_wait(frames_before, 400, received, reply);
      receive_expected = 0;
      if (!received) begin
        error($sformatf("a memory write frame was lost when rst_n fell %0d ring cycles after it was sent", delays[attempt]));
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
      end else if (reply[63:56] !== 8'h90 && reply[63:56] !== 8'hD0) begin
        error($sformatf("memory write frame interrupted by rst_n returned %0h", reply));
      end else begin
        $display("memory write met by rst_n %0d ring cycles after its last byte returned header %0h", delays[attempt],
                 reply[63:56]);
      end
      receive_tolerant = 0;
      forget_registers();
      wait_cycles(10);
      bulk_ring(1);
      memory_read(KIND_C, target, word);
      if (word !== old_word && word !== new_word) begin
        error($sformatf("dependency count of task %0d reads %0h after rst_n in its write; old %0h, new %0h", target, word,
                        old_word, new_word));
      end
      check_neighbours(target);
      memory_write(KIND_C, target, old_word, 1);
      bulk_ring(0);
    end

    // a frame that meets a long rst_n returns with the error flag once the station stops waiting
    assert_reset();
    ring_tag++;
    frame = frame_of(8'h00, REG_STATUS, 32'h0, ring_tag);
    ring_exchange(frame, 400, received, reply);
    if (!received || reply !== frame_of(8'hC0, REG_STATUS, 32'h0, ring_tag)) begin
      error($sformatf("a status read sent during rst_n returned %0h", reply));
    end
    release_reset();
    wait_cycles(10);
    read_status(status);
    expect_bits("STATUS after a long rst_n", status, 32'hE1, 32'h0);

    // rst_n during the march
    control(CONTROL_BIST_START);
    started = cycle;
    do begin
      read_status(status);
      if (cycle - started > 20000) begin
        fatal("the march never started");
      end
    end while (!status[STATUS_BIST_BUSY]);
    wait_cycles(1700);
    pulse_reset(5);
    wait_cycles(10);
    read_status(status);
    expect_bits("STATUS after rst_n in the march", status, 32'h5, 32'h0);
    bist_sample(0);
    run_bist(0);

    // the graph is loaded again and runs to the end
    write_register(REG_CONTROL, CONTROL_CLEAR_ERRORS);
    replay = 1;
  endtask

  task automatic reset_ring_step();
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] frame;
    logic [63:0] reply;
    bit received;
    int frames_before;
    int dispatches_before;
    int completions_before;

    // ring_rst_n in the middle of an incoming frame, while the cores hand back held instances
    hold = 1;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && !(completion_busy && completion_entry == index)) begin
        entry_due[index] = NEVER;
      end
    end
    read_status(status);
    expect_bits("STATUS in traffic", status, 32'h1, 32'h1);
    ring_tag++;
    frame = frame_of(8'h10, REG_BIST_CONTROL, 32'h1, ring_tag);
    receive_tolerant = 1;
    fork
      ring_send(frame);
      begin
        repeat (4) @(posedge ring_clk);
        #(ring_period * 0.3);
        ring_rst_n = 1'b0;
      end
    join
    dispatches_before = dispatch_total;
    completions_before = completion_total;
    hold = 0;
    release_held(6);
    repeat (40) @(posedge ring_clk);
    $display("during ring_rst_n: %0d completions and %0d dispatches", completion_total - completions_before,
             dispatch_total - dispatches_before);
    if (completion_total == completions_before || (dispatch_total == dispatches_before && backlog > 0)) begin
      error("scheduling stopped during ring_rst_n");
    end

    // a frame whose first byte is sampled on the first ring edge after the reset ends
    ring_tag++;
    frame = frame_of(8'h00, REG_ID, 32'h0, ring_tag);
    frames_before = receive_frames;
    receive_expected = 1;
    @(posedge ring_clk);
    #(ring_period * 0.2);
    fork
      ring_send(frame);
      begin
        #(ring_period * 0.5);
        ring_rst_n = 1'b1;
      end
    join
    ring_wait(frames_before, 100, received, reply);
    receive_expected = 0;
    if (received) begin
      if (reply !== frame_of(8'h80, REG_ID, ID_VALUE, ring_tag)) begin
        error($sformatf("first frame after ring_rst_n returned %0h", reply));
      end
    end else begin
      $display("first frame after ring_rst_n was not answered");
    end
    repeat (30) @(posedge ring_clk);
    receive_tolerant = 0;
    read_register(REG_ID, value);
    expect_bits("ID after ring_rst_n", value, 32'hFFFFFFFF, ID_VALUE);
    read_register(REG_BIST_CONTROL, value);
    write_register(REG_BIST_CONTROL, 32'h0);
    read_register(REG_BIST_CONTROL, value);
    expect_bits("BIST_CONTROL", value, 32'h1, 32'h0);

    // ring_rst_n while a status read is crossing
    ring_tag++;
    frame = frame_of(8'h00, REG_STATUS, 32'h0, ring_tag);
    receive_tolerant = 1;
    ring_send(frame);
    #(ring_period * 0.2);
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
    repeat (30) @(posedge ring_clk);
    receive_tolerant = 0;
    read_status(status);
    expect_bits("STATUS after ring_rst_n", status, 32'h1, 32'h1);
    read_register(REG_ID, value);
    expect_bits("ID after ring_rst_n", value, 32'hFFFFFFFF, ID_VALUE);
  endtask

  // frames that reach a busy station, commands cut off by ring_rst_n, and test mode
  task automatic ring_station_step();
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] reply;
    bit received;
    int frames_before;
    bit memory;

    // a frame sent right behind another, before the answer, is dropped whole
    ring_tag++;
    first = frame_of(8'h00, REG_ID, 32'h0, ring_tag);
    ring_tag++;
    second = frame_of(8'h10, REG_BIST_CONTROL, 32'h1, ring_tag);
    frames_before = receive_frames;
    receive_expected = 1;
    ring_send(first);
    ring_send(second);
    ring_wait(frames_before, 200, received, reply);
    repeat (40) @(posedge ring_clk);
    receive_expected = 0;
    if (!received || reply !== frame_of(8'h80, REG_ID, ID_VALUE, first[7:0])) begin
      error($sformatf("a read followed at once by another frame returned %0h", reply));
    end
    if (receive_frames != frames_before + 1) begin
      error($sformatf("two frames sent back to back returned %0d frames, expected one", receive_frames - frames_before));
    end
    read_register(REG_BIST_CONTROL, value);
    expect_bits("BIST_CONTROL after a dropped frame", value, 32'h1, 32'h0);

    // ring_rst_n from 1 ns to 50 ns after the request rises, for a register read and a memory read
    for (int trial = 0; trial < 24; trial++) begin
      memory = trial >= 8;
      ring_tag++;
      first = frame_of(memory ? 8'h10 : 8'h00, memory ? REG_MEM_COMMAND : REG_ID, 32'h0, ring_tag);
      receive_tolerant = 1;
      ring_send(first);
      repeat (2) @(posedge ring_clk);
      #(memory ? 2.0 + 3.0 * (trial - 8) : 1.0 + trial);
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #(ring_period * 0.4);
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      receive_tolerant = 0;
      read_register(REG_ID, value);
      expect_bits("ID after ring_rst_n in a crossing", value, 32'hFFFFFFFF, ID_VALUE);
    end

    // The clk side keeps its acknowledge while clk is stopped, so the next
    // frame finds it still high and returns with the error flag.
    ring_tag++;
    first = frame_of(8'h00, REG_ID, 32'h0, ring_tag);
    frames_before = receive_frames;
    receive_expected = 1;
    ring_send(first);
    repeat (2) @(posedge ring_clk);
    wait_cycles(6);
    clk_paused = 1;
    ring_wait(frames_before, 100, received, reply);
    receive_expected = 0;
    if (!received || reply !== frame_of(8'h80, REG_ID, ID_VALUE, first[7:0])) begin
      error($sformatf("the read before clk stopped returned %0h", reply));
    end
    ring_tag++;
    second = frame_of(8'h00, REG_STATUS, 32'h0, ring_tag);
    ring_exchange(second, 200, received, reply);
    if (!received || reply !== frame_of(8'hC0, REG_STATUS, 32'h0, ring_tag)) begin
      error($sformatf("a read sent while clk was stopped returned %0h", reply));
    end
    clk_paused = 0;
    wait_cycles(10);
    read_register(REG_ID, value);
    expect_bits("ID after clk restarted", value, 32'hFFFFFFFF, ID_VALUE);

    // test mode, with the ring on clk and the reset synchronizers bypassed
    bulk_ring(1);
    repeat (4) @(posedge clk);
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    read_register(REG_ID, value);
    expect_bits("ID in test mode", value, 32'hFFFFFFFF, ID_VALUE);
    write_register(REG_BIST_CONTROL, 32'h1);
    pulse_reset(3);
    wait_cycles(4);
    read_register(REG_BIST_CONTROL, value);
    expect_bits("BIST_CONTROL after rst_n in test mode", value, 32'h1, 32'h0);
    read_status(status);
    expect_bits("STATUS after rst_n in test mode", status, 32'hFF, 32'h2);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    bulk_ring(0);
    read_register(REG_ID, value);
    expect_bits("ID after test mode", value, 32'hFFFFFFFF, ID_VALUE);
  endtask

  // An INJECT waits while a list makes counts of its bank reach zero, and
  // meets a time-out or ring_rst_n. The ring period is chosen so that the
  // next command's request is still up, not yet timed out, when the INJECT
  // ends: a fifth of clk's (the largest ratio allowed) for the time-out, and
  // for ring_rst_n 2.5 times as fast as clk with the burst of completions and
  // about as fast as clk without it. That command is sent again while it
  // comes back with the error flag, and the first answer without the flag
  // must be its own.
  task automatic ring_trial(int first, int task_id, int busy, bit cut, bit read);
    logic [63:0] frame;
    logic [63:0] reply;
    logic [31:0] value;
    logic [12:0] address;
    bit received;
    int frames_before;
    int attempts;
    string cause;
    cause = cut ? "ring_rst_n" : "time-out";
    address = cut ? 13'h0A5A : 13'h1650;
    write_register(REG_MEM_ADDR, 32'h1800);
    read_status(value);
    forget_registers();
    if (!cut) begin
      ring_period = clk_period / 5.0;
    end else if (busy >= 0) begin
      ring_period = clk_period / 2.5;
    end else begin
      ring_period = clk_period * 1.15;
    end
    @(posedge ring_clk);
    release_task(first, 1);
    wait_cycles(4);
    if (busy >= 0) begin
      release_task(busy, 1);
      wait_cycles(20);
    end
    wait_cycles(8);

    // the INJECT, cut off once the clk side has taken it
    mark_ready(task_id);
    ring_tag++;
    frame = frame_of(8'h10, REG_INJECT, task_id, ring_tag);
    frames_before = receive_frames;
    receive_expected = 1;
    receive_tolerant = cut;
    ring_send(frame);
    if (cut) begin
      repeat (2) @(posedge ring_clk);
      repeat (3) @(posedge clk);
      #(clk_period * 0.2);
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      #(ring_period * 0.4);
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
    end else begin
      ring_wait(frames_before, 400, received, reply);
      if (!received) begin
        fatal($sformatf("no ring response to the INJECT of task %0d", task_id));
      end
      $display("INJECT of task %0d answered from edge %0d with header %0h", task_id, reply_edge(), reply[63:56]);
    end
    receive_expected = 0;

    // the next command until it is answered without the error flag
    attempts = 0;
    do begin
      ring_tag++;
      frame = read ? frame_of(8'h00, REG_ID, 32'h0, ring_tag) : frame_of(8'h10, REG_MEM_ADDR, {19'd0, address}, ring_tag);
      ring_exchange(frame, 400, received, reply);
      attempts++;
    end while (received && reply[62] && attempts < 100);
    receive_tolerant = 0;
    ring_period = ring_normal_period;
    $display("%s after an INJECT that met a %s answered without the error flag at attempt %0d", read ? "read of ID" : "write of MEM_ADDR",
             cause, attempts);
    if (!received || reply[62]) begin
      error($sformatf("%s after an INJECT that met a %s was never answered without the error flag", read ? "read of ID" : "write of MEM_ADDR",
                      cause));
    end else if (reply[63:56] !== (read ? 8'h80 : 8'h90) || reply[55:40] !== (read ? REG_ID : REG_MEM_ADDR)
                 || reply[7:0] !== ring_tag) begin
      error($sformatf("ring response %0h does not match its request %0h", reply, frame));
    end else if (read) begin
      if (reply[39:8] !== ID_VALUE) begin
        error($sformatf("read of ID after an INJECT that met a %s returned %0h without the error flag, the data of another command",
                        cause, reply[39:8]));
      end
    end else begin
      read_register(REG_MEM_ADDR, value);
      if (value[12:0] !== address) begin
        error($sformatf("write of MEM_ADDR after an INJECT that met a %s was answered without the error flag and not done: MEM_ADDR reads %0h, written %0h",
                        cause, value, address));
      end
    end
  endtask

  // register map, ring framing and refusals
  task automatic register_checks();
    logic [31:0] value;
    logic [63:0] frame;
    logic [63:0] reply;
    bit received;
    logic [15:0] read_only [10] = '{REG_ID, REG_STATUS, REG_BIST_FAIL, REG_DBE_RECORD, REG_SBE_COUNT, REG_UNDERFLOW, REG_LOAD,
                                     REG_DISCARDED, REG_MEM_RDATA_LO, REG_MEM_RDATA_HI};
    logic [15:0] unknown [7] = '{16'h28, 16'h2C, 16'h4C, 16'h50, 16'h100, 16'h8008, 16'hFFFC};
    logic [15:0] writable [4] = '{REG_BIST_CONTROL, REG_MEM_ADDR, REG_MEM_WDATA_LO, REG_MEM_WDATA_HI};
    logic [31:0] held [4] = '{32'h0, 32'h1ABC, 32'hA5C3_0F96, 32'h5A3C_F069};

    read_register(REG_ID, value);
    expect_bits("ID", value, 32'hFFFFFFFF, ID_VALUE);
    read_register(REG_CONTROL, value);
    expect_bits("CONTROL", value, 32'hFFFFFFFF, 32'h0);
    read_status(value);
    expect_bits("STATUS after reset", value, 32'hFF | 32'h7F00, 32'h2);

    // read-only and unknown registers
    foreach (read_only[index]) begin
      write_register(read_only[index], 32'hFFFF_FFFF, 1);
    end
    read_register(REG_ID, value);
    expect_bits("ID after a refused write", value, 32'hFFFFFFFF, ID_VALUE);
    foreach (unknown[index]) begin
      read_register(unknown[index], value, 1);
      write_register(unknown[index], 32'h1234_5678, 1);
    end

    // reserved opcodes
    for (int opcode = 2; opcode < 4; opcode++) begin
      ring_tag++;
      frame = frame_of({2'b00, opcode[1:0], 4'd0}, REG_BIST_CONTROL, 32'h1, ring_tag);
      ring_exchange(frame, 2000, received, reply);
      if (!received || reply[63:56] !== {2'b11, opcode[1:0], 4'd0} || reply[55:40] !== REG_BIST_CONTROL || reply[7:0] !== ring_tag) begin
        error($sformatf("reserved opcode %0d returned %0h", opcode, reply));
      end
    end
    read_register(REG_BIST_CONTROL, value);
    expect_bits("BIST_CONTROL after reserved opcodes", value, 32'h1, 32'h0);

    // frames for other stations pass with the hop count decremented, responses pass unchanged
    ring_tag++;
    frame = frame_of(8'h13, REG_BIST_CONTROL, 32'h1, ring_tag);
    ring_exchange(frame, 2000, received, reply);
    if (!received || reply !== frame_of(8'h12, REG_BIST_CONTROL, 32'h1, ring_tag)) begin
      error($sformatf("frame with hop count 3 returned %0h", reply));
    end
    ring_tag++;
    frame = frame_of(8'h01, REG_ID, 32'hDEAD_BEEF, ring_tag);
    ring_exchange(frame, 2000, received, reply);
    if (!received || reply !== frame_of(8'h00, REG_ID, 32'hDEAD_BEEF, ring_tag)) begin
      error($sformatf("frame with hop count 1 returned %0h", reply));
    end
    ring_tag++;
    frame = frame_of(8'h90, REG_BIST_CONTROL, 32'h1, ring_tag);
    ring_exchange(frame, 2000, received, reply);
    if (!received || reply !== frame) begin
      error($sformatf("response frame %0h came back as %0h", frame, reply));
    end
    read_register(REG_BIST_CONTROL, value);
    expect_bits("BIST_CONTROL after passing frames", value, 32'h1, 32'h0);

    // read-write registers
    write_register(REG_BIST_CONTROL, 32'h1);
    read_register(REG_BIST_CONTROL, value);
    expect_bits("BIST_CONTROL", value, 32'h1, 32'h1);
    write_register(REG_BIST_CONTROL, 32'h0);
    write_register(REG_MEM_ADDR, 32'h1ABC);
    read_register(REG_MEM_ADDR, value);
    expect_bits("MEM_ADDR", value, 32'h1FFF, 32'h1ABC);
    write_register(REG_MEM_WDATA_LO, 32'hA5C3_0F96);
    write_register(REG_MEM_WDATA_HI, 32'h5A3C_F069);
    read_register(REG_MEM_WDATA_LO, value);
    expect_bits("MEM_WDATA_LO", value, 32'hFFFFFFFF, 32'hA5C3_0F96);
    read_register(REG_MEM_WDATA_HI, value);
    expect_bits("MEM_WDATA_HI", value, 32'hFFFFFFFF, 32'h5A3C_F069);
    read_register(REG_MEM_COMMAND, value);
    read_register(REG_INJECT, value);

    // the data field of a read frame changes nothing
    foreach (writable[index]) begin
      ring_tag++;
      frame = frame_of(8'h00, writable[index], ~held[index], ring_tag);
      ring_exchange(frame, 2000, received, reply);
      if (!received || reply !== frame_of(8'h80, writable[index], held[index], ring_tag)) begin
        error($sformatf("read of register %0h with data %0h returned %0h", writable[index], ~held[index], reply));
      end
      read_register(writable[index], value);
      expect_bits("register after a read frame with data", value, 32'hFFFFFFFF, held[index]);
    end
    forget_registers();

    // memory access with increment, raw and encoded, and refusals
    memory_write(KIND_I, 2047, 64'h5A5, 0);
    read_register(REG_MEM_ADDR, value);
    expect_bits("MEM_ADDR after an increment past 2047", value, 32'h1FFF, {19'd0, 2'd3, 11'd0});
    address_register = value[12:0];
    memory_write(KIND_D, 5, 64'h0123_4567_89AB_CDEF, 1);
    memory_write(KIND_S, 6, 64'h00FE_DCBA_9876_5432, 0);
    memory_write(KIND_C, 7, 64'h2AB_CDEF, 0);
    begin
      logic [63:0] word;
      memory_read(KIND_D, 5, word);
      expect_bits("raw descriptor word", word[31:0], 32'hFFFFFFFF, 32'h89AB_CDEF);
      expect_bits("raw descriptor word", word[63:32], 32'hFFFFFFFF, 32'h0123_4567);
      memory_read(KIND_S, 6, word);
      if (word !== secded_encode(KIND_S, 64'h00FE_DCBA_9876_5432)) begin
        error($sformatf("successor word reads %0h, expected %0h", word, secded_encode(KIND_S, 64'h00FE_DCBA_9876_5432)));
      end
      memory_read(KIND_C, 7, word);
      if (word !== secded_encode(KIND_C, 64'h2AB_CDEF)) begin
        error($sformatf("count word reads %0h, expected %0h", word, secded_encode(KIND_C, 64'h2AB_CDEF)));
      end
      memory_read(KIND_I, 2047, word);
      if (word !== secded_encode(KIND_I, 64'h5A5)) begin
        error($sformatf("instance word reads %0h, expected %0h", word, secded_encode(KIND_I, 64'h5A5)));
      end
    end
    inject(3, 1);
    write_register(REG_CONTROL, CONTROL_START);
    read_status(value);
    expect_bits("STATUS after START", value, 32'h81, 32'h1);
    running = 1;
    write_register(REG_MEM_COMMAND, COMMAND_WRITE, 1);
    write_register(REG_MEM_COMMAND, 32'h0, 1);
    control(CONTROL_STOP);
    read_status(value);
    expect_bits("STATUS after STOP", value, 32'h1, 32'h0);
    forget_registers();
  endtask

  // main sequence
  initial begin
    errors = 0;
    cycle = 0;
    deadline = 0;
    quiet_now = 0;
    cores_idle = 1;
    ring_cycle = 0;
    finished = 0;
    max_cycles = 600_000;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace_ring = $test$plusargs("trace_ring");
    for (int task_id = 0; task_id < TASKS; task_id++) begin
      shadow_d[task_id] = '0;
      shadow_d_valid[task_id] = 0;
      shadow_d_bad[task_id] = 0;
      shadow_s[task_id] = '0;
      shadow_s_bad[task_id] = 0;
      shadow_c[task_id] = 0;
      shadow_c_bad[task_id] = 0;
      shadow_i[task_id] = 0;
      shadow_i_bad[task_id] = 0;
      completion_edge[task_id] = 0;
      latency_predecessor[task_id] = -1;
    end
    for (int index = 0; index < ENTRIES; index++) begin
      entry_valid[index] = 0;
    end
    for (int core = 0; core < CORES; core++) begin
      core_outstanding[core] = 0;
    end
    reset_progress();
    take_earliest = 0;
    offer_stalled = 0;
    clear_core_model();
    dispatch_total = 0;
    completion_total = 0;
    last_activity = 0;
    sequence_next = 0;
    hold = 1;
    latency = 8;
    latency_random = 0;
    completion_busy = 0;
    completion_entry = 0;
    flood_count = 0;
    flood_core = 0;
    flood_task = 0;
    flood_paused = 0;
    stall_cycles = 0;
    ready_low_percent = 0;
    ready_forced_low = 0;
    reset_cycles = 0;
    ring_reset_cycles = 0;
    order_recording = 0;
    depth = 48;
    latency_peak = 0;
    latency_count = 0;
    measure_armed = 0;
    window_open = 0;
    window_done = 0;
    receive_count = 0;
    receive_frames = 0;
    receive_first_edge = 0;
    host_last_edge = 0;
    fill_count = 0;
    receive_expected = 0;
    receive_tolerant = 0;
    receive_bytes = '0;
    receive_frame = '0;
    ring_tag = 8'h40;
    running = 0;
    halt_edge = 0;
    replay = 0;
    replayed = 0;
    dispatch_previous_valid = 0;
    dispatch_previous_transfer = 0;
    dispatch_previous_data = '0;
    forget_registers();

    cmp_valid = 1'b0;
    cmp_data = '0;
    dsp_ready = 1'b1;
    cmp_valid_next = 1'b0;
    cmp_data_next = '0;
    dsp_ready_next = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    test_mode = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    case (test_name)
      "restart": begin
        register_checks();
        run_script(test_name);
      end
      default: run_script(test_name);
    endcase

    if (test_name == "latency") begin
      if (latency_count == 0) begin
        error("no latency was measured");
      end
      $display("FIGURE ready_latency_cycles %0d", latency_peak);
    end
    if (test_name == "workload" && !window_done) begin
      error("the throughput window never closed");
    end
    if (!cores_empty()) begin
      error("the cores still hold instances at the end of the run");
    end
    finish_bench();
  end

endmodule
