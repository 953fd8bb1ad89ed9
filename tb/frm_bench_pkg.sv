package frm_bench_pkg;

  // Ingress byte sampled to egress byte launched, in core cycles (specification, section Engine pipeline)
  localparam int SPEC_LATENCY = 4;

  import frm_stream_pkg::*;
  import frm_model_pkg::*;
  import frm_ring_pkg::*;
  import frm_event_pkg::*;

  localparam int WAIT_LIMIT = 4096;
  localparam int DELAY = 9;
  localparam int HISTORY = 32;

  // Stimulus, checks and the runs of the top-level testbench
  class frm_bench;
    virtual frm_bench_if vif;
    frm_ring_host host;
    frm_event_monitor events;
    frm_engine_model engines[4];
    real core_period;
    longint cycle;
    int watchdog_cycles;
    int hunt_slots;
    int latency;
    int latency_max;
    int core_reset_cycles;
    longint core_release_cycle;

    // ingress schedule, one list of channels a lane
    int schedule [4][$];
    int schedule_position [4];
    int inject [4][$];
    longint inject_from [4];         // first cycle that may drive the injected bytes
    bit lane_on [4];
    int idle_percent [4];
    int repeat_percent [4];
    int last_channel [4];
    longint lane_bytes [4];
    longint lane_bytes_total [4];

    // core reset as the model sees it
    bit reset_cut_pending [4];
    longint reset_cut_cycle;
    bit core_reset_active;

    longint overflow_words;
    longint events_delivered;
    int events_since_overflow [4];
    int watch_id;
    int mode_errors [4];
    bit group_is_e1 [4][84];
    int reframe_max [4];
    int reframe_total [4];
    bit [15:0] data_word;
    int status_word;

    // items and egress kept for the model
    bit item_valid [4][HISTORY];
    bit [8:0] item_chan [4][HISTORY];
    bit [7:0] item_data [4][HISTORY];
    int item_frame [4][HISTORY];
    int item_bitpos [4][HISTORY];
    bit item_clean [4][HISTORY];
    egress_t egress_seen [4][HISTORY];
    bit egress_used [4][HISTORY];
    bit next_valid [4];
    bit [8:0] next_chan [4];
    bit [7:0] next_data [4];
    bit next_ready;
    longint first_unmatched;
    egress_t first_unmatched_egress;

    function new(virtual frm_bench_if bench_if, real period);
      vif = bench_if;
      core_period = period;
      host = new(bench_if);
      events = new(bench_if);
      for (int e = 0; e < 4; e++) engines[e] = new(e);
      cycle = 0;
      watchdog_cycles = 400000;
      hunt_slots = 16;
      latency = 0;
      latency_max = 0;
      for (int lane = 0; lane < 4; lane++) begin
        schedule_position[lane] = 0;
        inject_from[lane] = 0;
        lane_on[lane] = 0;
        idle_percent[lane] = 0;
        repeat_percent[lane] = 0;
        last_channel[lane] = -1;
        lane_bytes[lane] = 0;
        lane_bytes_total[lane] = 0;
        reset_cut_pending[lane] = 0;
        mode_errors[lane] = 0;
      end
      foreach (group_is_e1[e, g]) group_is_e1[e][g] = 0;
      foreach (reframe_max[f]) begin
        reframe_max[f] = 0;
        reframe_total[f] = 0;
      end
      reset_cut_cycle = 0;
      core_release_cycle = 0;
      core_reset_active = 0;
      overflow_words = 0;
      events_delivered = 0;
      foreach (events_since_overflow[e]) events_since_overflow[e] = 3;
      watch_id = 0;
      data_word = 0;
      status_word = 0;
      for (int lane = 0; lane < 4; lane++) begin
        next_valid[lane] = 0;
        next_chan[lane] = 0;
        next_data[lane] = 0;
        for (int i = 0; i < HISTORY; i++) begin
          item_valid[lane][i] = 0;
          item_chan[lane][i] = 0;
          item_data[lane][i] = 0;
          item_frame[lane][i] = 0;
          item_bitpos[lane][i] = 0;
          item_clean[lane][i] = 0;
          egress_seen[lane][i] = '0;
          egress_used[lane][i] = 1;
        end
      end
      next_ready = 1;
      first_unmatched = 0;
      first_unmatched_egress = '0;
    endfunction

    // CHANNEL SELECTION AND BYTES
    function int pick_channel(int lane);
      int size;
      if (!lane_on[lane]) return -1;
      if (inject[lane].size() > 0 && cycle >= inject_from[lane]) return inject[lane].pop_front();
      size = schedule[lane].size();
      if (size == 0) return -1;
      if (idle_percent[lane] > 0 && int'($urandom % 100) < idle_percent[lane]) return -1;
      if (repeat_percent[lane] > 0 && last_channel[lane] >= 0 &&
          int'($urandom % 100) < repeat_percent[lane])
        return last_channel[lane];
      schedule_position[lane] = (schedule_position[lane] + 1) % size;
      return schedule[lane][schedule_position[lane]];
    endfunction

    function void drive_lane(int lane);
      int channel;
      int slot;
      frm_stream stream;
      bit [7:0] data;
      slot = int'(cycle % HISTORY);
      channel = pick_channel(lane);
      last_channel[lane] = channel;
      item_valid[lane][slot] = channel >= 0;
      item_chan[lane][slot] = channel >= 0 ? 9'(channel) : 9'(0);
      item_clean[lane][slot] = 0;
      item_frame[lane][slot] = 0;
      item_bitpos[lane][slot] = 0;
      data = 8'($urandom);
      if (channel >= 0) begin
        stream = engines[lane].channels[channel].stream;
        if (stream != null) begin
          data = stream.next_byte();
          item_frame[lane][slot] = stream.byte_frame;
          item_bitpos[lane][slot] = stream.byte_bitpos;
          item_clean[lane][slot] = stream.byte_clean;
        end
        lane_bytes[lane]++;
        lane_bytes_total[lane]++;
        engines[lane].channels[channel].last_byte_cycle = cycle;
      end
      item_data[lane][slot] = data;
      if (verbose > 2 && channel >= 0)
        $display("NOTE cycle %0d: ingress%0d chan %0d data %02h frame %0d bitpos %0d", cycle, lane, channel, data,
                 item_frame[lane][slot], item_bitpos[lane][slot]);
      next_valid[lane] = channel >= 0;
      next_chan[lane] = channel >= 0 ? 9'(channel) : 9'($urandom);
      next_data[lane] = data;
    endfunction

    // Egress the model would have for an item, to find the pipeline latency from the first byte out
    function bit model_predicts(int lane, int slot, egress_t seen);
      frm_channel_model model;
      if (!seen.valid || !item_valid[lane][slot] || seen.channel != item_chan[lane][slot]) return 0;
      model = engines[lane].channels[item_chan[lane][slot]];
      foreach (model.hypotheses[h]) begin
        frm_hypothesis candidates[$];
        candidates.push_back(model.hypotheses[h].copy());
        if (model.hypotheses[h].kind == KIND_HUNT && item_clean[lane][slot]) begin
          frm_hypothesis trial;
          trial = model.hypotheses[h].copy();
          trial.handover(item_frame[lane][slot], item_bitpos[lane][slot]);
          candidates.push_back(trial);
        end
        foreach (candidates[c]) begin
          candidates[c].result = '{default: 0};
          for (int i = 7; i >= 0; i--) candidates[c].walk_bit(item_data[lane][slot][i]);
          if (candidates[c].result.forward && candidates[c].result.timeslot == seen.timeslot &&
              candidates[c].result.data == seen.data) return 1;
        end
      end
      return 0;
    endfunction

    // One item through the model, against the egress seen for it
    function void check_item(int lane, longint item_cycle);
      int slot;
      int seen_slot;
      int assumed;
      egress_t seen;
      bit consumed;
      slot = int'(item_cycle % HISTORY);
      // The latency is found from the first byte out and must then hold for every byte
      if (latency == 0) begin
        for (int trial = 3; trial <= 7 && latency == 0; trial++)
          if (model_predicts(lane, slot, egress_seen[lane][int'((item_cycle + 2 + trial) % HISTORY)]))
            latency = trial;
        if (latency != 0) begin
          $display("NOTE cycle %0d: ingress to egress latency is %0d cycles", cycle, latency);
          latency_max = latency;
          if (latency != SPEC_LATENCY)
            report_error($sformatf("egress comes %0d cycles after its ingress byte, the specification gives %0d",
                                   latency, SPEC_LATENCY));
        end
      end
      assumed = latency == 0 ? 6 : latency;
      if (reset_cut_pending[lane] && item_cycle + 2 + assumed > reset_cut_cycle) begin
        reset_cut_pending[lane] = 0;
        engines[lane].core_reset();
      end
      seen_slot = int'((item_cycle + 2 + assumed) % HISTORY);
      seen = latency == 0 ? egress_t'(0) : egress_seen[lane][seen_slot];
      if (!item_valid[lane][slot]) return;
      consumed = engines[lane].process_item(item_cycle, item_cycle, item_chan[lane][slot], item_data[lane][slot],
                                                  item_frame[lane][slot], item_bitpos[lane][slot],
                                                  item_clean[lane][slot], seen);
      if (consumed) egress_used[lane][seen_slot] = 1;
    endfunction

    function void deliver_event(bit [31:0] data);
      int engine;
      engine = data[31:30];
      events_delivered++;
      if (data[28:26] != 0) report_error($sformatf("event word %08h has bits 28:26 set", data));
      // An overflow word enters a FIFO of 4 words or fewer and the next one needs a drop at a full FIFO, so at
      // least 3 event words of the engine come between two of its overflow words.
      if (data[29]) begin
        if (events_since_overflow[engine] < 3)
          report_error($sformatf("engine %0d: overflow word with only %0d event words since the one before", engine,
                                 events_since_overflow[engine]));
        events_since_overflow[engine] = 0;
        overflow_words++;
        engines[engine].overflow_reported += data[15:0];
      end else begin
        if (engine == trace_engine && data[21:13] == trace_channel)
          $display("TRACE cycle %0d delivered %s", cycle, event_text(data[25:0]));
        engines[engine].delivered.push_back(data[25:0]);
        engines[engine].delivered_cycle.push_back(cycle);
        engines[engine].delivered_count++;
        events_since_overflow[engine]++;
      end
    endfunction

    // ONE CORE CYCLE: outputs as they stood before the edge, inputs for the next cycle
    function void core_cycle(egress_t egress_now[4], bit reset_n, logic event_valid, logic [31:0] event_data,
                             bit event_ready);
      int slot;
      cycle++;
      report_cycle = cycle;
      // The core reset acts through each domain's two-flop synchronizer, so outputs are judged from the third
      // cycle in reset.
      core_reset_cycles = reset_n ? 0 : core_reset_cycles + 1;
      if (!reset_n) foreach (events_since_overflow[e]) events_since_overflow[e] = 3;
      slot = int'(cycle % HISTORY);
      for (int lane = 0; lane < 4; lane++) begin
        egress_seen[lane][slot] = egress_now[lane];
        egress_used[lane][slot] = !egress_now[lane].valid;
        if (verbose > 1 && egress_now[lane].valid)
          $display("NOTE cycle %0d: egress%0d %s", cycle, lane, egress_text(egress_now[lane]));
        if (egress_now[lane].valid && core_reset_cycles > 2)
          report_error($sformatf("egress%0d_valid high in core reset", lane));
      end

      if (event_valid === 1'b1 && event_ready) deliver_event(event_data);
      if (event_valid === 1'b1 && core_reset_cycles > 2) report_error("event_valid high in core reset");
      next_ready = events.step(reset_n, event_valid, event_data, event_ready);

      if (cycle > DELAY) begin
        for (int lane = 0; lane < 4; lane++) begin
          check_item(lane, cycle - DELAY);
          if (latency != 0) begin
            int late_slot;
            late_slot = int'((cycle - DELAY + 2 + latency) % HISTORY);
            if (!egress_used[lane][late_slot]) begin
              report_error($sformatf("egress%0d: %s with no ingress byte %0d cycles before", lane,
                                     egress_text(egress_seen[lane][late_slot]), latency));
              egress_used[lane][late_slot] = 1;
            end
          end else if (first_unmatched == 0 && egress_seen[lane][int'((cycle - DELAY + 2 + 7) % HISTORY)].valid) begin
            first_unmatched = cycle;
            first_unmatched_egress = egress_seen[lane][int'((cycle - DELAY + 2 + 7) % HISTORY)];
          end
        end
        if (latency == 0 && first_unmatched != 0 && cycle > first_unmatched + 8) begin
          report_error($sformatf("egress %s matches no state of an ingress byte 3 to 7 cycles before it",
                                 egress_text(first_unmatched_egress)));
          first_unmatched = -1;
        end
        for (int e = 0; e < 4; e++) begin
          engines[e].resolve_writes(cycle - DELAY);
          engines[e].check_watches(cycle - DELAY);
          engines[e].match_events(cycle);
        end
      end

      for (int lane = 0; lane < 4; lane++) drive_lane(lane);
      if (error_count > error_limit) finish();
      if (cycle > watchdog_cycles) begin
        report_error($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
        finish();
      end
    endfunction

    // END OF RUN
    function void finish();
      $display("FIGURE latency_cycles %0d", latency_max);
      if (error_count == 0) $display("BENCH PASS");
      else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    task run(string test_name);
      wait_cycles(2);
      case (test_name)
        "workload": run_workload();
        "framing_ds1": run_framing_ds1();
        "framing_e1": run_framing_e1();
        "bypass": run_bypass();
        "core_reset": run_core_reset();
        "ring_reset": run_ring_reset();
        "bist": run_bist();
        "ring": run_ring();
        "events": run_events();
        "mass_lof": run_mass_lof();
        "modes": run_modes();
        "slot_leak": run_slot_leak();
        default: begin
          report_error($sformatf("no test named %s", test_name));
          finish();
        end
      endcase
    endtask


    // One timed wait rather than a wake-up every cycle
    task wait_cycles(input int count);
      longint target;
      target = cycle + count;
      if (count > 2) #((count - 2) * core_period);
      while (cycle < target) @(posedge vif.core_clk);
    endtask

    task ring_access(input int node, input int op, input int argument, input bit [15:0] word1,
                               input int limit, output int status, output int result_argument,
                               output bit [47:0] data);
      host.access(node, op, argument, word1, limit, status, result_argument, data);
    endtask

    task reg_read(input int node, input int register, output bit [15:0] value, output int status);
      int argument;
      bit [47:0] data;
      ring_access(node, OP_REG_READ, register, 16'h0000, 2000, status, argument, data);
      value = data[47:32];
    endtask

    task reg_read_expect(input int node, input int register, input bit [15:0] expected, input string what);
      bit [15:0] value;
      int status;
      reg_read(node, register, value, status);
      if (status != ST_DONE) report_error($sformatf("REG_READ %s at node %0d ended %0d", what, node, status));
      else if (value != expected)
        report_error($sformatf("REG_READ %s at node %0d gave %04h, expected %04h", what, node, value, expected));
    endtask

    task reg_read_range(input int node, input int register, input longint low, input longint high,
                                  input string what);
      bit [15:0] value;
      int status;
      reg_read(node, register, value, status);
      if (high > 65535) high = 65535;
      if (low > 65535) low = 65535;
      if (status != ST_DONE) report_error($sformatf("REG_READ %s at node %0d ended %0d", what, node, status));
      else if (value < low || value > high)
        report_error($sformatf("REG_READ %s at node %0d gave %0d, expected %0d to %0d", what, node, value, low,
                               high));
    endtask

    // Hunt slots in use against the most the model allows, and against an exact count where one is given
    task check_slots(input int engine, input int exact, input string what);
      bit [15:0] value;
      int status;
      int most;
      most = engines[engine].slots_possible(cycle);
      reg_read(engine, 0, value, status);
      if (status != ST_DONE) report_error($sformatf("%s: status read of engine %0d ended %0d", what, engine, status));
      else if (value[12:8] > most)
        report_error($sformatf("%s: engine %0d has %0d hunt slots in use, the specification allows at most %0d", what,
                               engine, value[12:8], most));
      else if (exact >= 0 && value[12:8] != exact)
        report_error($sformatf("%s: engine %0d has %0d hunt slots in use, expected %0d", what, engine, value[12:8],
                               exact));
    endtask

    // First cycle at or after this one whose byte is in stage I when the idle prescaler of the hunt ticks. The
    // prescaler leaves reset with the engine's reset synchronizer, two cycles after the release, and ticks at its
    // count of 16,383. So the first tick comes 16,385 cycles after the release, and a byte driven in one cycle is
    // in stage I in the next.
    function longint tick_drive_cycle(longint after);
      longint phase;
      phase = (after - core_release_cycle) % IDLE_TICK_CYCLES;
      return phase == 0 ? after : after + IDLE_TICK_CYCLES - phase;
    endfunction

    // Every slot of each engine in use, while more channels hunt than there are slots
    task wait_slots_full(input int limit_cycles, input string what);
      for (int e = 0; e < 4; e++) begin
        longint start;
        start = cycle;
        forever begin
          bit [15:0] value;
          int status;
          reg_read(e, 0, value, status);
          if (status == ST_DONE && value[12:8] == hunt_slots) break;
          if (cycle - start > limit_cycles) begin
            report_error($sformatf("%s: engine %0d never had all %0d hunt slots in use (last status %04h)", what, e,
                                   hunt_slots, value));
            break;
          end
          wait_cycles(50);
        end
      end
    endtask

    // Every engine reports ready: reset and initialization over
    task wait_ready(input int limit_cycles);
      longint start;
      start = cycle;
      for (int e = 0; e < 4; e++) begin
        forever begin
          bit [15:0] value;
          int status;
          reg_read(e, 0, value, status);
          if (status == ST_DONE && value[0] && !value[1] && !value[2]) break;
          if (status == ST_DONE && !value[0])
            report_error($sformatf("engine %0d answered REG_READ while not ready (status %04h)", e, value));
          if (cycle - start > limit_cycles) begin
            report_error($sformatf("engine %0d not ready %0d cycles after reset", e, limit_cycles));
            return;
          end
          wait_cycles(100);
        end
      end
    endtask

    task bring_up();
      bit [15:0] value;
      int status;
      vif.core_rst_n = 0;
      vif.ring_rst_n = 0;
      wait_cycles(10);
      #(1.3);
      vif.ring_rst_n = 1;
      #(3.1);
      vif.core_rst_n = 1;
      core_release_cycle = cycle;
      wait_cycles(20);
      wait_ready(3000);
      reg_read_expect(NODE_SHARED, 0, 16'h4652, "ID");
      reg_read(NODE_SHARED, 7, value, status);
      if (status != ST_DONE || value < 8 || value > 16 || value[0])
        report_error($sformatf("HUNT_SLOTS reads %0d (status %0d)", value, status));
      else hunt_slots = value;
      $display("NOTE HUNT_SLOTS %0d", hunt_slots);
    endtask

    // CHANNEL CONFIGURATION THROUGH THE RING
    task group_write(input int engine, input int group, input bit e1);
      int status;
      int argument;
      bit [47:0] data;
      engines[engine].group_write_begin(group, e1, cycle);
      ring_access(engine, OP_GROUP_WRITE, group, {15'h0000, e1}, 2000, status, argument, data);
      if (status != ST_DONE) report_error($sformatf("GROUP_WRITE engine %0d group %0d ended %0d", engine, group, status));
      engines[engine].group_write_end(group, cycle);
      group_is_e1[engine][group] = e1;
    endtask

    task mode_write(input int engine, input int channel, input bit [2:0] mode, input int expected,
                              input int bound);
      int status;
      int argument;
      int epoch;
      bit [47:0] data;
      bit legal;
      frm_channel_model model;
      legal = expected != ST_ERROR;
      epoch = 0;
      if (legal) epoch = engines[engine].mode_write_begin(channel, mode, cycle);
      ring_access(engine, OP_MODE_WRITE, channel, {13'h0000, mode}, 20000, status, argument, data);
      if (status == ST_ERROR) mode_errors[engine]++;
      if (expected >= 0 && status != expected)
        report_error($sformatf("MODE_WRITE engine %0d channel %0d mode %b ended %0d, expected %0d", engine, channel,
                               mode, status, expected));
      if (!legal) return;
      engines[engine].mode_write_end(channel, epoch, cycle, status == ST_DONE ? WRITE_APPLIED :
                                     status == ST_LOST ? WRITE_UNKNOWN : WRITE_REFUSED);
      model = engines[engine].channels[channel];
      if (status == ST_DONE && mode[2] && model.stream != null && !model.stream.ais && !model.stream.unframed &&
          engines[engine].format_compatible(mode, model.stream.format))
        model.arm(bound > 0 ? bound : reframe_bound_bytes(model.stream.format));
    endtask

    task ctx_read(input int engine, input int channel, input int expected, input int limit);
      int status;
      int argument;
      int id;
      bit [47:0] data;
      id = watch_id;
      watch_id++;
      if (channel < 512) engines[engine].watch_begin(channel % 512, id, cycle);
      ring_access(engine, OP_CTX_READ, channel, 16'h0000, limit, status, argument, data);
      if (verbose > 0)
        $display("NOTE cycle %0d: CTX_READ engine %0d channel %0d: status %0d context %012h", cycle, engine, channel,
                 status, data);
      if (expected >= 0 && status != expected)
        report_error($sformatf("CTX_READ engine %0d channel %0d ended %0d, expected %0d", engine, channel, status,
                               expected));
      engines[engine].watch_end(channel % 512, id, cycle, status == ST_DONE, data);
    endtask

    // A channel carrying its own line signal, configured and left to frame
    task start_channel(input int engine, input int channel, input int format, input bit signaling_changes,
                       input int bound, input int start_bit = -1);
      frm_stream stream;
      int group;
      group = channel / 4;
      stream = new(format);
      stream.change_signaling = signaling_changes;
      if (start_bit >= 0) stream.place(0, start_bit);
      engines[engine].channels[channel].stream = stream;
      if (group_is_e1[engine][group] != !is_ds1(format)) group_write(engine, group, !is_ds1(format));
      mode_write(engine, channel, mode_of(format), ST_DONE, bound);
    endtask

    function bit framed(int engine, int channel);
      return engines[engine].channels[channel].all_forwarding();
    endfunction

    task wait_framed(input int engine, input int channels[$], input int limit_cycles, input string what);
      longint start;
      start = cycle;
      forever begin
        bit all;
        all = 1;
        foreach (channels[i]) if (!framed(engine, channels[i])) all = 0;
        if (all) return;
        if (cycle - start > limit_cycles) begin
          foreach (channels[i])
            if (!framed(engine, channels[i]))
              report_error($sformatf("%s: engine %0d channel %0d not forwarding after %0d cycles:%s", what, engine,
                                     channels[i], limit_cycles, engines[engine].channels[channels[i]].describe_all()));
          return;
        end
        wait_cycles(50);
      end
    endtask

    task wait_all_framed(input int limit_cycles, input string what);
      for (int e = 0; e < 4; e++) begin
        int list[$];
        for (int i = 0; i < schedule[e].size(); i++) begin
          frm_channel_model model;
          model = engines[e].channels[schedule[e][i]];
          if (schedule[e][i] < 336 && model.stream != null && !model.stream.ais && !model.stream.unframed &&
              model.enabled_in_all()) begin
            bit listed;
            listed = 0;
            foreach (list[k]) if (list[k] == schedule[e][i]) listed = 1;
            if (!listed) list.push_back(schedule[e][i]);
          end
        end
        wait_framed(e, list, limit_cycles, what);
      end
    endtask

    function void set_schedule(int lane, int channels[$]);
      schedule[lane] = channels;
      schedule_position[lane] = 0;
      lane_on[lane] = 1;
    endfunction

    function void lanes_off();
      for (int lane = 0; lane < 4; lane++) lane_on[lane] = 0;
    endfunction

    function void lanes_on();
      for (int lane = 0; lane < 4; lane++) lane_on[lane] = 1;
    endfunction

    // CORE RESET AS THE MODEL SEES IT
    task assert_core_reset();
      vif.core_rst_n = 0;
      core_reset_active = 1;
      reset_cut_cycle = cycle;
      for (int lane = 0; lane < 4; lane++) reset_cut_pending[lane] = 1;
      foreach (group_is_e1[e, g]) group_is_e1[e][g] = 0;
      for (int e = 0; e < 4; e++) mode_errors[e] = 0;
    endtask

    // Statistics of reframing and the event balance at the end of a run
    task end_of_test(input bit complete_events, input int drain_cycles);
      lanes_off();
      events.set_pattern(0, 100, 0, 0);
      wait_cycles(drain_cycles);
      for (int e = 0; e < 4; e++) engines[e].final_event_check(complete_events);
      for (int e = 0; e < 4; e++) begin
        for (int c = 0; c < 512; c++) begin
          frm_channel_model model;
          model = engines[e].channels[c];
          if (model.stream == null || model.reframe_count == 0) continue;
          reframe_total[model.stream.format] += model.reframe_count;
          if (model.reframe_bytes_max > reframe_max[model.stream.format])
            reframe_max[model.stream.format] = model.reframe_bytes_max;
        end
      end
      for (int f = 0; f < 4; f++)
        if (reframe_total[f] > 0)
          $display("NOTE %s: %0d framings, longest %0d bytes of the channel, single-channel bound %0d", format_name(f),
                   reframe_total[f], reframe_max[f], reframe_bound_bytes(f));
      for (int e = 0; e < 4; e++)
        $display("NOTE engine %0d: %0d egress bytes, %0d events raised, %0d delivered, %0d reported dropped, %0d ESF false locks",
                 e, engines[e].egress_count, engines[e].raised_count, engines[e].delivered_count,
                 engines[e].overflow_reported, engines[e].false_locks);
      finish();
    endtask

    // PEAK LOAD
    task run_workload();
      longint window_start;
      longint window_cycles;
      longint smallest;
      real throughput;
      watchdog_cycles = 120000;
      bring_up();

      // framed channels with signaling changing in every timeslot
      for (int e = 0; e < 4; e++) begin
        int list[$];
        list = '{4, 5, 6, 8, 9, 10, 20, 21, 22, 23};
        set_schedule(e, list);
      end
      for (int e = 0; e < 4; e++) begin
        for (int m = 0; m < 3; m++) start_channel(e, 4 + m, FORMAT_E1, 1, 0);
        for (int m = 0; m < 3; m++) start_channel(e, 8 + m, FORMAT_E1_CRC4, 1, 0);
        for (int m = 0; m < 4; m++) start_channel(e, 20 + m, FORMAT_SF, 1, 0);
      end
      wait_all_framed(60000, "workload set-up");

      // every hunt slot busy with ESF pairs, more channels queued behind them
      for (int e = 0; e < 4; e++) begin
        for (int k = 0; k < hunt_slots / 2; k++) schedule[e].push_back(40 + k);
        for (int k = 0; k < 4; k++) schedule[e].push_back(80 + k);
      end
      for (int e = 0; e < 4; e++) begin
        for (int k = 0; k < hunt_slots / 2; k++) start_channel(e, 40 + k, FORMAT_ESF, 1, 0);
        for (int k = 0; k < 4; k++) start_channel(e, 80 + k, FORMAT_SF, 0, 0);
      end
      wait_cycles(500);

      // measurement window
      for (int lane = 0; lane < 4; lane++) lane_bytes[lane] = 0;
      window_start = cycle;
      wait_cycles(4000);
      for (int e = 0; e < 4; e++)
        reg_read_range(e, 0, 16'h0001 | (hunt_slots << 8), 16'h0001 | (hunt_slots << 8), "status in the peak window");
      wait_cycles(4000);
      window_cycles = cycle - window_start;
      smallest = lane_bytes[0];
      for (int lane = 1; lane < 4; lane++) if (lane_bytes[lane] < smallest) smallest = lane_bytes[lane];
      throughput = real'(smallest) / (real'(window_cycles) * core_period * 1.0e-9) * 8.0 / 1.0e6;
      $display("FIGURE throughput_mbps %0d", longint'($floor(throughput)));
      $display("NOTE window %0d cycles, %0d bytes on the slowest lane", window_cycles, smallest);
      if (smallest < window_cycles - 1)
        report_error($sformatf("peak window: a lane carried %0d bytes in %0d cycles", smallest, window_cycles));
      end_of_test(1, 300);
    endtask

    // DS1 FRAMING FROM EVERY BYTE PHASE, CRC-6 ERRORS AND LOSS OF FRAME
    task run_framing_ds1();
      int channels [4][$];
      watchdog_cycles = 150000;
      bring_up();
      channels[0] = '{0, 1, 330, 335};
      channels[1] = '{4, 9, 14, 19};
      channels[2] = '{0, 2, 331, 333};
      channels[3] = '{5, 10, 15, 20};
      for (int e = 0; e < 4; e++) set_schedule(e, channels[e]);
      for (int e = 0; e < 4; e++) begin
        for (int i = 0; i < channels[e].size(); i++) begin
          int format;
          int phase;
          format = e < 2 ? FORMAT_SF : FORMAT_ESF;
          phase = (e % 2) * 4 + i;
          start_channel(e, channels[e][i], format, i % 2, 0, phase + 8 * int'($urandom % 24));
        end
      end
      wait_all_framed(100000, "DS1 framing");
      for (int e = 0; e < 4; e++) for (int i = 0; i < channels[e].size(); i++) ctx_read(e, channels[e][i], ST_DONE, 20000);

      // CRC-6 errors on the ESF channels
      for (int e = 2; e < 4; e++) for (int i = 0; i < channels[e].size(); i++) engines[e].channels[channels[e][i]].stream.crc_errors = 2;
      wait_cycles(9000);

      // framing-bit errors to loss of frame and reframe
      for (int e = 0; e < 4; e++)
        for (int i = 0; i < 2; i++) engines[e].channels[channels[e][i]].stream.framing_errors = 2;
      wait_cycles(3000);
      wait_all_framed(100000, "DS1 reframing");
      for (int e = 0; e < 4; e++) ctx_read(e, channels[e][0], ST_DONE, 20000);
      placed_hunts();
      end_of_test(1, 300);
    endtask

    // HUNT OUTCOME
    // Byte index of the handover that the hunt rules give for a slot taken at the channel's next byte (index 0)
    // with its window starting at the byte after, or -1 for a release. A survivor below offset 384 in the byte
    // that ends an SF pass leaves the outcome open, so it counts as -1 too. An E1 window of 64 whole bytes has
    // no such case.
    function int expected_handover(frm_stream stream, output string why);
      int width;
      int half;
      int half_start;
      bit candidate[512];
      bit [2:0] history[386];
      int tally[64];
      bit e1;
      e1 = !is_ds1(stream.format);
      width = e1 ? 512 : stream.format == FORMAT_SF ? 386 : 772;
      half = 0;
      half_start = 0;
      foreach (tally[p]) tally[p] = 0;
      for (int k = 1; k < 8000; k++) begin
        int ending;
        int ending_period;
        bit undecided;
        ending = -1;
        ending_period = 0;
        undecided = 0;
        for (int j = 0; j < 8; j++) begin
          int x;
          int position;
          int offset;
          int pass;
          bit value;
          bit survive;
          bit [3:0] seen;
          x = 8 * (k - 1) + j;
          value = stream.peek_bit(8 * k + j);
          position = x % width;
          if (e1) begin
            bit [6:0] last;
            for (int i = 0; i < 7; i++) last[i] = stream.peek_bit(8 * k + j - i);
            if (position == 0 && x > 0) begin
              ending = x / width - 1;
              ending_period = x / width;
            end
            survive = last == 7'b0011011 && (x < width || candidate[position]);
            candidate[position] = survive;
            if (survive && x / width < 64) tally[x / width]++;
            continue;
          end
          if ((position >= 386) != half) continue;
          offset = position - 386 * half;
          pass = x / width - half_start;
          if (offset == 0 && pass > 0) begin
            ending = pass - 1;
            ending_period = x / width;
          end

          // SF: the bit differs from the last pass. ESF: four bits of 001011 from pass 3.
          seen = {history[offset], value};
          if (stream.format == FORMAT_SF) begin
            survive = pass == 0 || (candidate[offset] && value != history[offset][0]);
            history[offset] = {2'b00, value};
          end else begin
            survive = pass < 3 || (candidate[offset] && (seen == 4'b0010 || seen == 4'b0101 || seen == 4'b1011 ||
                                                        seen == 4'b0110 || seen == 4'b1100 || seen == 4'b1001));
            history[offset] = {history[offset][1:0], value};
          end
          candidate[offset] = survive;
          if (survive && pass < 64) tally[pass]++;
          if (survive && stream.format == FORMAT_SF && offset < 384 && pass >= 1 && offset > 376) undecided = 1;
        end
        if (ending < 0) continue;

        if (undecided && ending >= 1) begin
          why = $sformatf("a survivor below offset 384 in the byte that ends pass %0d", ending);
          return -1;
        end
        if (tally[ending] == 1 && ending >= (stream.format == FORMAT_ESF ? 16 : 1)) begin
          why = $sformatf("found at the end of pass %0d of half %0d", ending, half);
          return k + 1;
        end
        if (tally[ending] == 0 && stream.format == FORMAT_ESF && half == 0) begin
          half = 1;
          half_start = ending_period;
          foreach (tally[p]) tally[p] = 0;
          continue;
        end
        if (tally[ending] == 0 || ending == HOLD_PASSES - 1) begin
          why = $sformatf("released at the end of pass %0d of half %0d", ending, half);
          return -1;
        end
      end
      why = "no decision";
      return -1;
    endfunction

    // HUNT WINDOW EDGES
    // Framing bits at offsets 384 and 385 of an SF window and of either ESF half, with payload that repeats with
    // the window, so that the hunt rules fix the handover byte and the model holds each channel to it. A channel
    // gets no byte before its mode write is done, so its first byte takes the slot and the second starts the
    // window. One SF payload offset alternates up to pass 3, so the Ft is found by the byte at 384, which also
    // holds offset 0 of the next pass.
    task placed_hunts();
      int channels[5] = '{100, 101, 102, 103, 104};
      int formats[5] = '{FORMAT_SF, FORMAT_SF, FORMAT_ESF, FORMAT_ESF, FORMAT_ESF};
      int alternate_passes[3] = '{1, 3, 4};
      for (int e = 0; e < 4; e++) set_schedule(e, '{});
      wait_cycles(100);
      for (int e = 0; e < 4; e++) begin
        for (int i = 0; i < 5; i++) begin
          frm_stream stream;
          int offsets[5];
          int offset;
          int skip;
          string why;
          int expected;
          offsets = '{384, 385, 384, 770, e % 2 ? 771 : 385};
          offset = offsets[i];
          stream = new(formats[i]);
          stream.make_periodic();

          // framing bit at bit 8 + offset of the channel's stream (Ft of frame 2k, FPS of frame 4k + 3)
          if (formats[i] == FORMAT_SF) skip = 386 * (2 + e) - 8 - offset;
          else skip = 193 * (4 * (1 + e) + 3) - 8 - offset;
          stream.skip_bits(skip);
          if (formats[i] == FORMAT_SF)
            foreach (alternate_passes[k]) stream.inverted.push_back(stream.bits_sent + 8 + 386 * alternate_passes[k] + 100);
          engines[e].channels[channels[i]].stream = stream;
          if (group_is_e1[e][channels[i] / 4]) group_write(e, channels[i] / 4, 0);
          mode_write(e, channels[i], mode_of(formats[i]), ST_DONE, 0);
          expected = expected_handover(stream, why);
          if (expected < 0)
            report_error($sformatf("bench: engine %0d channel %0d (%s at offset %0d) has no handover to expect: %s", e,
                                   channels[i], format_name(formats[i]), offset, why));
          else begin
            engines[e].channels[channels[i]].expect_handover(expected);
            if (verbose > 0)
              $display("NOTE engine %0d channel %0d %s framing bit at offset %0d: handover at byte %0d, %s", e,
                       channels[i], format_name(formats[i]), offset, expected, why);
          end
        end
      end

      // SF first in the order of first bytes, so the ESF pairs stay aligned
      for (int e = 0; e < 4; e++) set_schedule(e, '{104, 100, 101, 102, 103});
      wait_all_framed(30000, "placed hunts");
    endtask

    // E1 FRAMING, CRC-4, CAS AND ERRORS CLOSE TOGETHER
    task run_framing_e1();
      int channels [4][$];
      watchdog_cycles = 100000;
      bring_up();
      for (int e = 0; e < 4; e++) channels[e] = '{4, 5, 6, 12, 13, 14};
      for (int e = 0; e < 4; e++) set_schedule(e, channels[e]);
      for (int e = 0; e < 4; e++) begin
        for (int i = 0; i < channels[e].size(); i++) begin
          int format;
          case (e)
            0: format = FORMAT_E1;
            1: format = FORMAT_E1_CRC4;
            2: format = i < 3 ? FORMAT_E1 : FORMAT_E1_CRC4;
            default: format = FORMAT_E1_CRC4;
          endcase
          start_channel(e, channels[e][i], format, e >= 2, 0);
        end
      end
      wait_all_framed(40000, "E1 framing");
      for (int e = 0; e < 4; e++) for (int i = 0; i < channels[e].size(); i++) ctx_read(e, channels[e][i], ST_DONE, 20000);

      // a CRC-4 error, a signaling change and a loss of frame within a few frames
      for (int i = 0; i < 3; i++) engines[3].channels[channels[3][i]].stream.crc_errors = 1;
      wait_cycles(6 * 256 / 8 * 6);
      for (int i = 0; i < 3; i++) engines[3].channels[channels[3][i]].stream.framing_errors = 3;
      for (int i = 0; i < 6; i++) engines[1].channels[channels[1][i]].stream.crc_errors = 3;

      // multiframe alignment lost and found again
      engines[1].channels[channels[1][4]].stream.mfas_errors = 1;
      engines[2].channels[channels[2][5]].stream.mfas_errors = 2;

      // loss of frame on basic frames
      engines[0].channels[channels[0][0]].stream.framing_errors = 3;
      engines[0].channels[channels[0][1]].stream.framing_errors = 2;
      wait_cycles(12000);
      wait_all_framed(40000, "E1 reframing");
      for (int e = 0; e < 4; e++) ctx_read(e, channels[e][0], ST_DONE, 20000);
      wait_cycles(3000);

      // eight channels an engine lose frame together, so every slot of a build of 8 hunts E1
      for (int e = 0; e < 4; e++) begin
        channels[e].push_back(8);
        channels[e].push_back(9);
        set_schedule(e, channels[e]);
        start_channel(e, 8, FORMAT_E1_CRC4, 0, 0);
        start_channel(e, 9, FORMAT_E1, 0, 0);
      end
      wait_all_framed(40000, "E1 framing of eight channels");
      e1_mass_reframe(channels);
      end_of_test(1, 300);
    endtask

    // Mass loss of frame within the slot count, bounded at 2 x ceil(N / S) x T plus the confirmation, with T the
    // E1 tenure of 0.52 ms (1,061 bits) and 3 frames to confirm. The bound runs from the byte that loses frame and
    // allows for the byte that takes the slot. Every slot is free before it, and no group or mode write comes during
    // it, so the bound needs no idle term.
    // With full_pool set, every slot must be seen in use during the recovery.
    task e1_mass_reframe(input int channels[4][$], input bit full_pool = 0);
      int bound;
      bound = 2 + (2 * ((channels[0].size() + hunt_slots - 1) / hunt_slots) * 1061 + 3 * 256) / 8;
      for (int e = 0; e < 4; e++)
        foreach (channels[e][i]) begin
          engines[e].channels[channels[e][i]].bound_bytes = bound;
          engines[e].channels[channels[e][i]].stream.framing_errors = 3;
        end
      if (full_pool) wait_slots_full(8 * 256 / 8 * channels[0].size(), "mass loss of frame");
      wait_cycles(6 * 256 / 8 * channels[0].size());
      wait_all_framed(20000, "E1 reframing in every slot");
      for (int e = 0; e < 4; e++) foreach (channels[e][i]) engines[e].channels[channels[e][i]].bound_bytes = 0;
    endtask

    // SAME CHANNEL 1, 2, 3 AND 4 CYCLES APART
    task run_bypass();
      watchdog_cycles = 120000;
      bring_up();
      set_schedule(0, '{6});
      set_schedule(1, '{8, 13});
      set_schedule(2, '{16, 20, 24});
      set_schedule(3, '{28, 32, 36, 41});
      repeat_percent[3] = 30;
      idle_percent[3] = 10;
      start_channel(0, 6, FORMAT_E1_CRC4, 1, 0);
      start_channel(1, 8, FORMAT_SF, 1, 0);
      start_channel(1, 13, FORMAT_E1, 1, 0);
      start_channel(2, 16, FORMAT_ESF, 1, 0);
      start_channel(2, 20, FORMAT_E1_CRC4, 1, 0);
      start_channel(2, 24, FORMAT_SF, 0, 0);
      start_channel(3, 28, FORMAT_E1, 1, 0);
      start_channel(3, 32, FORMAT_SF, 1, 0);
      start_channel(3, 36, FORMAT_ESF, 1, 0);
      start_channel(3, 41, FORMAT_E1_CRC4, 1, 0);
      wait_all_framed(60000, "bypass framing");

      // errors while the bypass carries every update
      engines[0].channels[6].stream.crc_errors = 2;
      engines[2].channels[16].stream.crc_errors = 2;
      engines[3].channels[36].stream.crc_errors = 1;
      engines[1].channels[8].stream.framing_errors = 2;
      engines[3].channels[28].stream.framing_errors = 3;
      fork
        ctx_read(0, 6, ST_DONE, 2000);
        ctx_read(1, 13, ST_DONE, 2000);
        ctx_read(2, 20, ST_DONE, 2000);
        ctx_read(3, 41, ST_DONE, 2000);
      join
      wait_cycles(6000);

      // a mode write merged with a visit every cycle
      mode_write(0, 6, mode_of(FORMAT_E1_CRC4), ST_DONE, 0);
      repeat_percent[1] = 50;
      repeat_percent[2] = 25;
      wait_all_framed(60000, "bypass reframing");
      wait_cycles(4000);
      end_of_test(1, 300);
    endtask

    // CORE RESET AT EVERY PHASE OF A RING HANDSHAKE
    task run_core_reset();
      int steps;
      watchdog_cycles = 200000;
      steps = 16;
      bring_up();
      for (int step = 0; step < steps; step++) begin
        real offset;
        longint release_cycle;
        longint assert_cycle;
        int status_read;
        int status_write;
        int status_first;
        bit [15:0] value;

        // traffic: two channels a lane, framed
        for (int e = 0; e < 4; e++) set_schedule(e, '{4, 9});
        for (int e = 0; e < 4; e++) begin
          start_channel(e, 4, step % 2 ? FORMAT_E1_CRC4 : FORMAT_E1, 0, 0);
          start_channel(e, 9, FORMAT_SF, 0, 0);
        end
        if (step == 0 || step == steps - 1) wait_all_framed(40000, "framing before a core reset");
        else wait_framed(0, '{4}, 40000, "framing before a core reset");

        // an access in flight when the reset comes
        offset = 20.0 + step * 25.0 + (step % 3) * 3.7;
        @(posedge vif.ring_clk);
        fork
          begin
            int id;
            int argument;
            bit [47:0] data;
            id = watch_id;
            watch_id++;
            engines[0].watch_begin(4, id, cycle);
            ring_access(0, OP_CTX_READ, 4, 0, 20000, status_read, argument, data);
            engines[0].watch_end(4, id, cycle, status_read == ST_DONE, data);
            if (status_read != ST_DONE && status_read != ST_RESULT_BUSY && status_read != ST_BUSY)
              report_error($sformatf("CTX_READ across a core reset ended %0d", status_read));
          end
          begin
            int argument;
            int epoch;
            bit [47:0] data;
            epoch = engines[1].mode_write_begin(9, mode_of(FORMAT_SF), cycle);
            ring_access(1, OP_MODE_WRITE, 9, {13'h0000, mode_of(FORMAT_SF)}, 20000, status_write, argument, data);
            engines[1].mode_write_end(9, epoch, cycle, status_write == ST_DONE ? WRITE_APPLIED :
                                      status_write == ST_LOST ? WRITE_UNKNOWN : WRITE_REFUSED);
            if (status_write != ST_DONE && status_write != ST_RESULT_BUSY && status_write != ST_BUSY)
              report_error($sformatf("MODE_WRITE across a core reset ended %0d", status_write));
          end
          begin
            int argument;
            bit [47:0] data;
            #(offset);
            assert_core_reset();
            assert_cycle = cycle;
            wait_cycles(3 + step % 5);
            #(1.7 * (step % 4));
            vif.core_rst_n = 1;
            core_reset_active = 0;
            release_cycle = cycle;

            // the first ring cycle after the release
            @(posedge vif.ring_clk);
            ring_access(2, OP_REG_READ, 0, 0, 2000, status_first, argument, data);
            if (status_first != ST_BUSY)
              report_error($sformatf("REG_READ in the first ring cycle after a core reset ended %0d, expected BUSY",
                                     status_first));
          end
        join

        // every lane carries a byte a cycle, so the drop count follows from the cycles
        wait_ready(4000);
        for (int e = 0; e < 4; e++) begin
          reg_read_range(e, 1, 1000, cycle - assert_cycle, "bytes dropped in reset and initialization");
          reg_read_expect(e, 2, 0, "illegal channel bytes after reset");
          reg_read_expect(e, 3, 0, "rejected mode writes after reset");
        end
        host.forget_nodes();
        for (int e = 0; e < 4; e++) ctx_read(e, 4, ST_DONE, 2000);
      end
      core_reset_counts();
      for (int e = 0; e < 4; e++) set_schedule(e, '{4, 9});
      for (int e = 0; e < 4; e++) begin
        start_channel(e, 4, FORMAT_E1_CRC4, 1, 0);
        start_channel(e, 9, FORMAT_SF, 1, 0);
      end
      wait_all_framed(40000, "framing after the last core reset");
      wait_cycles(2000);
      end_of_test(1, 300);
    endtask

    // Illegal bytes in every cycle across a core reset released clear of a clock edge. Each engine releases at
    // the second edge, sweeps in the 1,024 cycles from there and takes ingress from the edge after them, so the
    // byte of the release edge goes uncounted, 1,023 are dropped and the illegal count is exact.
    task core_reset_counts();
      longint release_edge;
      longint first_edge;
      longint last_edge;
      for (int e = 0; e < 4; e++) set_schedule(e, '{400});
      wait_cycles(20);
      @(posedge vif.core_clk);
      #(core_period * 0.3);
      assert_core_reset();
      wait_cycles(6);
      @(posedge vif.core_clk);
      #(core_period * 0.25);
      vif.core_rst_n = 1;
      core_reset_active = 0;
      release_edge = cycle + 2;
      first_edge = release_edge + 1024;
      while (cycle < first_edge + 60) @(posedge vif.core_clk);
      #(core_period * 0.25);
      lanes_off();
      last_edge = cycle + 1;
      wait_ready(3000);
      for (int e = 0; e < 4; e++) begin
        reg_read_expect(e, 1, 16'd1023, "bytes dropped in the sweep after a core reset");
        reg_read_expect(e, 2, 16'(last_edge - first_edge + 1), "illegal bytes from the first edge after the sweep");
        reg_read_expect(e, 3, 0, "rejected mode writes after reset");
        engines[e].illegal_bytes.clear();
      end
      host.forget_nodes();
    endtask

    // RING RESET AT EVERY PHASE OF A HANDSHAKE, FRAMING GOING ON
    task run_ring_reset();
      int steps;
      watchdog_cycles = 150000;
      steps = 40;
      bring_up();
      for (int e = 0; e < 4; e++) set_schedule(e, '{4, 5, 6, 9});
      for (int e = 0; e < 4; e++) begin
        start_channel(e, 4, FORMAT_E1, 1, 0);
        start_channel(e, 5, FORMAT_E1_CRC4, 1, 0);
        start_channel(e, 6, FORMAT_E1_CRC4, 0, 0);
        start_channel(e, 9, FORMAT_SF, 1, 0);
      end
      wait_all_framed(60000, "framing before ring resets");
      for (int step = 0; step < steps; step++) begin
        real offset;
        bit [2:0] mode;
        int epoch;
        int status_write;
        int status_read;
        mode = step % 2 ? mode_of(FORMAT_E1) : mode_of(FORMAT_E1_CRC4);
        offset = 5.0 + step * 9.3;
        @(posedge vif.ring_clk);
        fork
          begin
            int argument;
            bit [47:0] data;
            epoch = engines[2].mode_write_begin(6, mode, cycle);
            ring_access(2, OP_MODE_WRITE, 6, {13'h0000, mode}, 20000, status_write, argument, data);
            engines[2].mode_write_end(6, epoch, cycle, status_write == ST_DONE ? WRITE_APPLIED :
                                      status_write == ST_LOST ? WRITE_UNKNOWN : WRITE_REFUSED);
            if (verbose > 0) $display("NOTE cycle %0d: MODE_WRITE across a ring reset ended %0d", cycle, status_write);
            if (status_write == ST_DONE) engines[2].channels[6].arm(reframe_bound_bytes(FORMAT_E1));
          end
          begin
            int id;
            int argument;
            bit [47:0] data;
            id = watch_id;
            watch_id++;
            engines[0].watch_begin(5, id, cycle);
            ring_access(0, OP_CTX_READ, 5, 0, 20000, status_read, argument, data);
            engines[0].watch_end(5, id, cycle, status_read == ST_DONE, data);
          end
          begin
            #(offset);
            vif.ring_rst_n = 0;
            if (verbose > 0) $display("NOTE cycle %0d: ring reset asserted", cycle);
            repeat (1 + step % 3) @(posedge vif.ring_clk);
            #(2.3 + (step % 5) * 3.1);
            vif.ring_rst_n = 1;
          end
        join

        // the first ring cycle after the release, then the ring must work
        begin
          int status;
          int argument;
          bit [47:0] data;
          bit lost;
          bit [63:0] response;
          @(posedge vif.ring_clk);
          host.exchange({3'(0), 4'(OP_POLL), 9'h155, 16'he001, 16'he002, 16'he003}, response, lost);
          if (!lost && response[60:57] != ST_NONE)
            report_error($sformatf("first poll after a ring reset came back as %016h", response));
          repeat (6) @(posedge vif.ring_clk);
          host.forget_nodes();
          reg_read_expect(NODE_SHARED, 0, 16'h4652, "ID after a ring reset");
          for (int node = 0; node < 5; node++) begin
            host.poll(node, status, argument, data, lost);
            if (lost || status != ST_NONE)
              report_error($sformatf("poll of node %0d after a ring reset ended %0d, expected NONE", node, status));
          end
        end
        ctx_read(2, 6, ST_DONE, 20000);
      end
      ring_reset_settling();
      wait_cycles(3000);
      for (int e = 0; e < 4; e++) ctx_read(e, 4, ST_DONE, 20000);
      wait_all_framed(60000, "framing after ring resets");
      end_of_test(1, 300);
    endtask

    // Requests whose header reaches their node in the first 7 ring cycles after the ring reset synchronizer
    // releases, at the second ring edge after ring_rst_n rises. Each node passes the header on one edge later, in
    // the ring order 3, 2, shared, 1, 0.
    task ring_reset_settling();
      int order[5] = '{3, 2, NODE_SHARED, 1, 0};
      for (int position = 0; position < 5; position++) begin
        for (int late = 0; late + position < 7; late++) begin
          int status;
          int argument;
          bit lost;
          bit [47:0] data;
          @(posedge vif.ring_clk);
          #(3.0);
          vif.ring_rst_n = 0;
          repeat (2) @(posedge vif.ring_clk);
          #(2.3);
          vif.ring_rst_n = 1;

          // queued before edge 1 + late after the release, so node 3 samples the header at edge 2 + late
          repeat (2 + late) @(negedge vif.ring_clk);
          host.gap_left = 0;
          host.request(order[position], OP_REG_READ, 0, 16'h0000, status, lost);
          if (lost || status != ST_BUSY)
            report_error($sformatf("request to node %0d reaching it %0d ring cycles after the ring reset release ended %0d, expected BUSY",
                                   order[position], 1 + late + position, lost ? ST_LOST : status));
          if (!lost && status == ST_ACCEPTED) begin
            forever begin
              repeat (4) @(posedge vif.ring_clk);
              host.poll(order[position], status, argument, data, lost);
              if (lost || status != ST_PENDING) break;
            end
          end
          host.forget_nodes();
        end
      end
    endtask

    // MEMORY BIST IDLE AND IN TRAFFIC
    task bist_once(input bit in_traffic);
      bit [15:0] value;
      int status;
      int argument;
      bit [47:0] data;
      longint start;
      bit seen_running;
      if (in_traffic) for (int e = 0; e < 4; e++) engines[e].cut_window = 1;
      ring_access(NODE_SHARED, OP_REG_WRITE, 1, 16'h0001, 2000, status, argument, data);
      if (status != ST_DONE) report_error($sformatf("BIST start ended %0d", status));
      start = cycle;
      seen_running = 0;
      forever begin
        reg_read(NODE_SHARED, 1, value, status);
        if (status != ST_DONE) report_error($sformatf("BIST status read ended %0d", status));
        if (value[0] && !seen_running) begin
          seen_running = 1;
          wait_cycles(DELAY + 8);
          for (int e = 0; e < 4; e++) if (!engines[e].cut_done || engines[e].cut_window) engines[e].cut("BIST");
          for (int e = 0; e < 4; e++) begin
            int request_status;
            bit lost;
            host.request(e, OP_REG_READ, 0, 0, request_status, lost);
            if (request_status != ST_BUSY)
              report_error($sformatf("engine %0d accepted a request during BIST (%0d)", e, request_status));
          end
        end
        if (value[1]) break;
        if (cycle - start > 40000) begin
          report_error("BIST did not finish within 40000 cycles");
          break;
        end
        wait_cycles(500);
      end
      if (!seen_running) report_error("BIST status never showed running");
      if (!value[2]) report_error($sformatf("BIST failed (status %04h)", value));
      reg_read_expect(NODE_SHARED, 2, 16'h0000, "BIST fail flags");
      wait_ready(4000);
      for (int e = 0; e < 4; e++) engines[e].cut_done = 0;
    endtask

    task run_bist();
      watchdog_cycles = 150000;
      bring_up();
      bist_once(0);
      reg_read_expect(NODE_SHARED, 0, 16'h4652, "ID after BIST");
      reg_read_expect(NODE_SHARED, 7, 16'(hunt_slots), "HUNT_SLOTS after BIST");

      // traffic, framed, then BIST
      for (int e = 0; e < 4; e++) set_schedule(e, '{0, 4, 5, 10});
      for (int e = 0; e < 4; e++) begin
        start_channel(e, 0, FORMAT_SF, 1, 0);
        start_channel(e, 4, FORMAT_E1, 1, 0);
        start_channel(e, 5, FORMAT_E1_CRC4, 1, 0);
        start_channel(e, 10, FORMAT_ESF, 0, 0);
      end
      wait_all_framed(60000, "framing before BIST");
      bist_once(1);
      for (int e = 0; e < 4; e++) begin
        reg_read_range(e, 1, 1000, 65535, "bytes dropped during BIST");
        reg_read_expect(e, 2, 0, "illegal channel bytes after BIST");
      end

      // group types survive BIST, modes are written again
      for (int e = 0; e < 4; e++) begin
        mode_write(e, 0, mode_of(FORMAT_SF), ST_DONE, 0);
        mode_write(e, 4, mode_of(FORMAT_E1), ST_DONE, 0);
        mode_write(e, 5, mode_of(FORMAT_E1_CRC4), ST_DONE, 0);
        mode_write(e, 10, mode_of(FORMAT_ESF), ST_DONE, 0);
      end
      wait_all_framed(60000, "framing after BIST");
      reg_read(NODE_SHARED, 1, data_word, status_word);
      if (status_word != ST_DONE || data_word[2:0] != 3'b110)
        report_error($sformatf("BIST status after the run reads %04h", data_word));
      for (int e = 0; e < 4; e++) reg_read_expect(NODE_SHARED, 3 + e, 0, "event words dropped");
      end_of_test(1, 300);
    endtask

    // RING ACCESSES AT FULL INGRESS
    task run_ring();
      watchdog_cycles = 120000;
      bring_up();
      for (int e = 0; e < 4; e++) set_schedule(e, '{4, 5, 6, 12});
      for (int e = 0; e < 4; e++) begin
        start_channel(e, 4, FORMAT_E1, 1, 0);
        start_channel(e, 5, FORMAT_E1_CRC4, 1, 0);
        start_channel(e, 6, FORMAT_E1, 0, 0);
        start_channel(e, 12, FORMAT_SF, 1, 0);
      end
      wait_all_framed(60000, "framing before ring accesses");

      // every node in flight at once, repeatedly
      for (int round = 0; round < 6; round++) begin
        fork
          ctx_read(0, 4 + round % 3, ST_DONE, 3000);
          ctx_read(1, 12, ST_DONE, 3000);
          ctx_read(2, 5, ST_DONE, 3000);
          ctx_read(3, 6, ST_DONE, 3000);
          reg_read_expect(NODE_SHARED, 0, 16'h4652, "ID with every node busy");
        join
      end

      // a write merged with a visit, reads of engine registers
      mode_write(1, 12, mode_of(FORMAT_SF), ST_DONE, 0);
      for (int e = 0; e < 4; e++) begin
        int status;
        int argument;
        bit [47:0] data;
        reg_read_expect(e, 1, 0, "dropped bytes");
        reg_read_expect(e, 2, 0, "illegal bytes");
        reg_read_expect(e, 3, 0, "rejected writes");
        ring_access(e, OP_REG_WRITE, 2, 16'hffff, 2000, status, argument, data);
        if (status != ST_DONE) report_error($sformatf("REG_WRITE at engine %0d ended %0d", e, status));
        reg_read_expect(e, 2, 0, "illegal bytes after a REG_WRITE");
      end

      // a channel that no byte visits and no idle cycle: the wait limit, and BUSY meanwhile
      begin
        int status;
        int argument;
        bit [47:0] data;
        bit lost;
        longint start;
        longint finish;
        int id;
        id = watch_id;
        watch_id++;
        engines[2].watch_begin(100, id, cycle);
        start = cycle;
        host.request(2, OP_CTX_READ, 100, 0, status, lost);
        if (status != ST_ACCEPTED) report_error($sformatf("CTX_READ of an unvisited channel ended %0d", status));
        repeat (5) @(posedge vif.ring_clk);
        host.request(2, OP_CTX_READ, 4, 0, status, lost);
        if (status != ST_BUSY) report_error($sformatf("a second request to an occupied node ended %0d", status));
        reg_read_expect(NODE_SHARED, 7, 16'(hunt_slots), "HUNT_SLOTS while engine 2 waits");
        forever begin
          repeat (50) @(posedge vif.ring_clk);
          host.poll(2, status, argument, data, lost);
          if (status != ST_PENDING) break;
          if (cycle - start > WAIT_LIMIT + 3000) break;
        end
        finish = cycle;
        engines[2].watch_end(100, id, cycle, 0, data);
        if (status != ST_RESULT_BUSY)
          report_error($sformatf("access to an unvisited channel at full ingress ended %0d, expected RESULT_BUSY",
                                 status));
        if (finish - start < WAIT_LIMIT)
          report_error($sformatf("access ended RESULT_BUSY after %0d cycles, before the wait limit", finish - start));
        $display("NOTE wait limit: RESULT_BUSY seen %0d cycles after the request", finish - start);
      end

      // a write to an unvisited channel at full ingress is refused and leaves the channel alone
      mode_write(3, 101, mode_of(FORMAT_SF), ST_RESULT_BUSY, 0);

      // idle cycles serve accesses to unvisited channels
      idle_percent[3] = 20;
      mode_write(3, 101, mode_of(FORMAT_SF), ST_DONE, 0);
      ctx_read(3, 101, ST_DONE, 3000);
      ctx_read(3, 102, ST_DONE, 3000);
      mode_write(3, 101, 3'b000, ST_DONE, 0);
      ctx_read(3, 101, ST_DONE, 3000);
      idle_percent[3] = 0;

      // words the nodes must pass unchanged
      begin
        bit [63:0] response;
        bit lost;
        for (int k = 0; k < 8; k++) begin
          bit [63:0] words;
          words = {3'(5 + k % 3), 4'($urandom), 9'($urandom), 48'({$urandom, $urandom})};
          host.exchange(words, response, lost);
          if (lost || response != words) report_error($sformatf("packet %016h came back as %016h", words, response));
          words = {3'(k % 5), 4'(k % 2 ? 0 : 7 + k), 9'($urandom), 48'({$urandom, $urandom})};
          host.exchange(words, response, lost);
          if (lost || response != words) report_error($sformatf("packet %016h came back as %016h", words, response));
        end
      end
      end_of_test(1, 300);
    endtask

    // EVENT BACKPRESSURE AND SUSTAINED OVERLOAD
    task run_events();
      longint delivered_before;
      watchdog_cycles = 150000;
      bring_up();
      for (int e = 0; e < 4; e++) set_schedule(e, '{0, 1, 2, 3, 8, 9, 10, 11, 4, 5});
      // SF channels in phase: an event a cycle in every engine during frames 5 and 11
      for (int e = 0; e < 4; e++) begin
        for (int c = 0; c < 4; c++) start_channel(e, c, FORMAT_SF, 1, 0, 1);
        for (int c = 8; c < 12; c++) start_channel(e, c, FORMAT_SF, 1, 0, 1);
        start_channel(e, 4, FORMAT_E1, 1, 0);
        start_channel(e, 5, FORMAT_E1_CRC4, 1, 0);
      end
      wait_all_framed(80000, "framing before overload");
      for (int e = 0; e < 4; e++) engines[e].strict_events = 0;

      // long stretches with event_ready low
      delivered_before = events_delivered;
      events.set_pattern(2, 0, 2500, 400);
      wait_cycles(12000);
      events.set_pattern(1, 35, 0, 0);
      wait_cycles(5000);
      if (overflow_words == 0) report_error("no overflow word under sustained overload");
      if (events_delivered - delivered_before < 1000)
        report_error($sformatf("only %0d event words delivered under overload", events_delivered - delivered_before));
      events.set_pattern(0, 100, 0, 0);
      wait_cycles(3000);
      lanes_off();
      wait_cycles(500);
      for (int e = 0; e < 4; e++) begin
        engines[e].final_event_check(1);
        reg_read_range(NODE_SHARED, 3 + e, engines[e].overflow_reported, engines[e].overflow_reported,
                       "event words dropped");
        $display("NOTE engine %0d: %0d raised, %0d delivered, %0d dropped", e, engines[e].raised_count,
                 engines[e].delivered_count, engines[e].overflow_reported);
        if (engines[e].raised_count != engines[e].delivered_count + engines[e].overflow_reported)
          report_error($sformatf("engine %0d: %0d raised but %0d delivered and %0d dropped", e,
                                 engines[e].raised_count, engines[e].delivered_count, engines[e].overflow_reported));
      end
      end_of_test(0, 10);
    endtask

    // MASS LOSS OF FRAME WITH AIS CHANNELS, AND ESF BEHIND SF AND E1 HUNTS
    task run_mass_lof();
      int framed_set[$];
      int ais_set[$];
      int queue_set[$];
      int rounds;
      int bound;
      watchdog_cycles = 250000;
      bring_up();
      for (int k = 0; k < 20; k++) framed_set.push_back(4 * (k / 3) + k % 3);
      for (int k = 0; k < 16; k++) ais_set.push_back(100 + 4 * (k / 3) + k % 3);
      for (int e = 0; e < 4; e++) begin
        int list[$];
        foreach (framed_set[i]) begin
          list.push_back(framed_set[i]);
          list.push_back(framed_set[i]);
        end
        set_schedule(e, list);
      end
      for (int e = 0; e < 4; e++) foreach (framed_set[i]) start_channel(e, framed_set[i], i % 2 ? FORMAT_E1 : FORMAT_E1_CRC4, 1, 0);
      wait_all_framed(60000, "framing before the AIS channels");

      // AIS channels take slots and give them back
      for (int e = 0; e < 4; e++) begin
        foreach (ais_set[i]) schedule[e].push_back(ais_set[i]);
        foreach (ais_set[i]) begin
          frm_stream stream;
          stream = new(FORMAT_E1);
          stream.ais = 1;
          engines[e].channels[ais_set[i]].stream = stream;
          if (!group_is_e1[e][ais_set[i] / 4]) group_write(e, ais_set[i] / 4, 1);
          mode_write(e, ais_set[i], mode_of(FORMAT_E1), ST_DONE, 0);
        end
      end
      wait_cycles(2500);

      // mass loss of frame, with AIS channels still holding slots
      rounds = (framed_set.size() + hunt_slots - 1) / hunt_slots;
      bound = (rounds + 1) * hunt_bound_bytes(FORMAT_E1) + reframe_bound_bytes(FORMAT_E1) + 6 * 64;
      $display("NOTE mass loss of frame: %0d channels an engine, %0d slots, bound %0d bytes a channel",
               framed_set.size(), hunt_slots, bound);
      for (int e = 0; e < 4; e++)
        foreach (framed_set[i]) begin
          engines[e].channels[framed_set[i]].bound_bytes = bound;
          engines[e].channels[framed_set[i]].stream.framing_errors = 3;
        end
      wait_cycles(6000);
      wait_all_framed(100000, "recovery from mass loss of frame");
      for (int e = 0; e < 4; e++) foreach (framed_set[i]) engines[e].channels[framed_set[i]].bound_bytes = 0;

      // every slot taken by SF and E1 hunts on unframed payload, then an ESF channel; the framed channels rest
      for (int k = 0; k < hunt_slots + 4; k++) queue_set.push_back(k % 2 ? 200 + 4 * (k / 6) + (k / 2) % 3 : 240 + k / 2);
      for (int e = 0; e < 4; e++) begin
        set_schedule(e, queue_set);
        foreach (queue_set[i]) begin
          start_channel(e, queue_set[i], i % 2 ? FORMAT_E1 : FORMAT_SF, 0, 0);
          engines[e].channels[queue_set[i]].stream.unframed = 1;
          engines[e].channels[queue_set[i]].armed = 0;
        end
      end
      for (int e = 0; e < 4; e++) begin
        bit [15:0] value;
        int status;
        reg_read(e, 0, value, status);
        if (value[12:8] != hunt_slots) $display("NOTE engine %0d: %0d slots in use before the ESF channel", e, value[12:8]);
        for (int k = 0; k < 12; k++) schedule[e].push_back(333);
        start_channel(e, 333, FORMAT_ESF, 1, reframe_bound_bytes(FORMAT_ESF) + 12 * hunt_bound_bytes(FORMAT_E1));
      end
      for (int e = 0; e < 4; e++) begin
        bit [15:0] value;
        int status;
        reg_read(e, 0, value, status);
        if (!value[13] && !framed(e, 333))
          report_error($sformatf("engine %0d: no ESF reservation while every slot is busy (status %04h)", e, value));
      end
      wait_all_framed(150000, "ESF framing behind other hunts");
      end_of_test(1, 300);
    endtask

    // MODE CHANGES, ILLEGAL CHANNELS AND GROUP RECONFIGURATION
    task run_modes();
      watchdog_cycles = 150000;
      bring_up();
      for (int e = 0; e < 4; e++) set_schedule(e, '{0, 1, 4, 5, 6, 8, 9, 10});
      for (int e = 0; e < 4; e++) begin
        start_channel(e, 0, FORMAT_SF, 1, 0);
        start_channel(e, 1, FORMAT_SF, 0, 0);
        start_channel(e, 4, FORMAT_E1, 1, 0);
        start_channel(e, 5, FORMAT_E1_CRC4, 1, 0);
        start_channel(e, 6, FORMAT_E1, 0, 0);
        start_channel(e, 8, FORMAT_SF, 1, 0);
        start_channel(e, 9, FORMAT_SF, 0, 0);
        start_channel(e, 10, FORMAT_SF, 0, 0);
      end
      wait_all_framed(60000, "framing before mode changes");

      // illegal channel bytes and refused writes
      for (int e = 0; e < 4; e++) begin
        for (int k = 0; k < 20 + e; k++) inject[e].push_back(336 + int'($urandom % 176));
        for (int k = 0; k < 7; k++) inject[e].push_back(7);
      end
      for (int e = 0; e < 4; e++) begin
        mode_write(e, 1, mode_of(FORMAT_E1), ST_ERROR, 0);
        mode_write(e, 7, mode_of(FORMAT_E1), ST_ERROR, 0);
        mode_write(e, 400, mode_of(FORMAT_SF), ST_ERROR, 0);
        mode_write(e, 2, mode_of(FORMAT_E1), ST_ERROR, 0);
        ctx_read(e, 400, ST_ERROR, 2000);
        ctx_read(e, 7, ST_ERROR, 2000);
      end
      wait_cycles(200);
      for (int e = 0; e < 4; e++) begin
        reg_read_range(e, 2, engines[e].illegal_bytes.low, engines[e].illegal_bytes.high, "illegal channel bytes");
        engines[e].illegal_bytes.clear();
        reg_read_expect(e, 3, 16'(mode_errors[e]), "rejected mode writes");
        mode_errors[e] = 0;
      end

      // mode changes in traffic
      for (int e = 0; e < 4; e++) begin
        frm_stream stream;
        mode_write(e, 4, mode_of(FORMAT_E1_CRC4), ST_DONE, 0);
        stream = new(FORMAT_ESF);
        engines[e].channels[1].stream = stream;
        for (int k = 0; k < 6; k++) schedule[e].push_back(1);
        mode_write(e, 1, mode_of(FORMAT_ESF), ST_DONE, 0);
        mode_write(e, 5, 3'b000, ST_DONE, 0);
      end
      wait_cycles(2000);
      for (int e = 0; e < 4; e++) begin
        ctx_read(e, 5, ST_DONE, 3000);
        mode_write(e, 5, mode_of(FORMAT_E1), ST_DONE, 0);
      end
      wait_all_framed(80000, "framing after mode changes");

      // a configured DS1 group becomes E1 and DS1 again, without a core reset
      for (int e = 0; e < 4; e++) begin
        frm_stream stream;
        group_write(e, 2, 1);
        for (int m = 0; m < 3; m++) begin
          stream = new(m == 1 ? FORMAT_E1 : FORMAT_E1_CRC4);
          engines[e].channels[8 + m].stream = stream;
        end
      end
      wait_cycles(300);
      for (int e = 0; e < 4; e++) begin
        ctx_read(e, 8, ST_DONE, 3000);
        for (int m = 0; m < 3; m++) mode_write(e, 8 + m, mode_of(m == 1 ? FORMAT_E1 : FORMAT_E1_CRC4), ST_DONE, 0);
      end
      wait_all_framed(60000, "framing after the group became E1");
      for (int e = 0; e < 4; e++) begin
        frm_stream stream;
        group_write(e, 2, 0);
        for (int m = 0; m < 3; m++) begin
          stream = new(m == 2 ? FORMAT_ESF : FORMAT_SF);
          engines[e].channels[8 + m].stream = stream;
        end
      end
      wait_cycles(300);
      for (int e = 0; e < 4; e++) begin
        for (int k = 0; k < 6; k++) schedule[e].push_back(10);
        for (int m = 0; m < 3; m++) mode_write(e, 8 + m, mode_of(m == 2 ? FORMAT_ESF : FORMAT_SF), ST_DONE, 0);
      end
      wait_all_framed(100000, "framing after the group became DS1 again");
      for (int e = 0; e < 4; e++) begin
        reg_read_range(e, 2, engines[e].illegal_bytes.low, engines[e].illegal_bytes.high, "illegal channel bytes");
        reg_read_expect(e, 3, 0, "rejected mode writes");
      end
      end_of_test(1, 300);
    endtask

    // HUNT SLOTS OF A REWRITTEN GROUP AND OF CHANNELS NO LONGER SENT
    // Each case leaves every slot free for the mass loss of frame that follows. Engines 0 and 1 hunt ESF in the
    // first case and SF in the second, engines 2 and 3 the other way round, so that a pair and a single slot are
    // freed each way. The hunting channels send 40 bytes, too few for a handover, so the model keeps no framed
    // state of theirs open, which would hold back the event checks for good. In the second case channel 108
    // holds the last slot and pauses as long as the others, but its next byte is in stage I in the cycle of the
    // tick that frees them, so it keeps its slot and its window. The model holds it to the handover byte of
    // that window, which a new window would move by at least two passes.
    task run_slot_leak();
      int channels [4][$];
      int held [4];
      int stopped [$];
      int fillers [4];
      int handover [4];
      string why;
      longint first_tick;
      longint kept_tick;
      longint last_byte;
      watchdog_cycles = 220000;
      bring_up();
      for (int e = 0; e < 4; e++) begin
        channels[e] = '{40, 41, 42, 44, 45, 46, 48, 49, 50, 52, 53, 54};
        set_schedule(e, channels[e]);
        idle_percent[e] = 5;
      end
      for (int e = 0; e < 4; e++)
        foreach (channels[e][i]) start_channel(e, channels[e][i], i % 2 ? FORMAT_E1 : FORMAT_E1_CRC4, 0, 0);
      wait_all_framed(60000, "E1 framing");
      for (int e = 0; e < 4; e++) check_slots(e, 0, "every channel framed");

      // member 3 of DS1 group 0 takes a slot, then the group becomes E1 and its bytes are illegal
      for (int e = 0; e < 4; e++) begin
        held[e] = e < 2 ? 2 : 1;
        start_channel(e, 3, e < 2 ? FORMAT_ESF : FORMAT_SF, 0, 0);
        engines[e].channels[3].no_handover_within(hunt_least_bytes(e < 2 ? FORMAT_ESF : FORMAT_SF));
        repeat (40) inject[e].push_back(3);
      end
      wait_cycles(100);
      for (int e = 0; e < 4; e++) check_slots(e, held[e], "member 3 of group 0 hunting");
      for (int e = 0; e < 4; e++) group_write(e, 0, 1);
      for (int e = 0; e < 4; e++) begin
        if (cycle - engines[e].channels[3].last_byte_cycle >= IDLE_KEPT_CYCLES)
          report_error("bench: the group write came too late to tell it from the idle bound");
        check_slots(e, 0, "group 0 written to E1 while its member 3 hunts");
      end
      for (int e = 0; e < 4; e++) begin
        for (int m = 0; m < 3; m++) begin
          channels[e].push_back(m);
          schedule[e].push_back(m);
        end
        for (int m = 0; m < 3; m++) start_channel(e, m, m == 1 ? FORMAT_E1 : FORMAT_E1_CRC4, 0, 0);
      end
      wait_all_framed(40000, "group 0 framing as E1");
      for (int e = 0; e < 4; e++) check_slots(e, 0, "every channel framed after the group write");
      e1_mass_reframe(channels, 1);
      for (int e = 0; e < 4; e++) check_slots(e, 0, "recovered from the first mass loss of frame");

      // hunting channels that the demapper no longer sends, with little other traffic while the bound runs
      stopped = '{100, 102, 103, 104, 105, 106, 107, 112, 113, 114, 115, 116, 117, 118, 119};
      for (int e = 0; e < 4; e++) begin
        held[e] = 0;
        fillers[e] = 0;
        while (held[e] < hunt_slots - 1) begin
          int format;
          format = fillers[e] == 0 && e >= 2 ? FORMAT_ESF : FORMAT_SF;
          start_channel(e, stopped[fillers[e]], format, 0, 0);
          engines[e].channels[stopped[fillers[e]]].no_handover_within(hunt_least_bytes(format));
          held[e] += format == FORMAT_ESF ? 2 : 1;
          fillers[e]++;
        end
        start_channel(e, 108, FORMAT_E1, 0, 0);
        handover[e] = expected_handover(engines[e].channels[108].stream, why);
        if (handover[e] < 20) report_error($sformatf("bench: engine %0d channel 108 has no handover to expect: %s", e, why));
        engines[e].channels[108].expect_handover(handover[e]);
      end

      // every first byte in one tick period, the byte of channel 108 last, so that it takes the last slot
      first_tick = tick_drive_cycle(cycle + 16);
      wait_cycles(int'(first_tick + 1 - cycle));
      for (int e = 0; e < 4; e++) begin
        for (int i = 0; i < fillers[e]; i++) repeat (40) inject[e].push_back(stopped[i]);
        repeat (handover[e] - 10) inject[e].push_back(108);
      end
      wait_cycles(800);
      for (int e = 0; e < 4; e++) check_slots(e, hunt_slots, "the stopped channels and channel 108 hunting");
      last_byte = 0;
      for (int e = 0; e < 4; e++)
        if (engines[e].channels[108].last_byte_cycle > last_byte) last_byte = engines[e].channels[108].last_byte_cycle;
      if (last_byte >= first_tick + IDLE_TICK_CYCLES) report_error("bench: the hunting bytes ran past one tick period");
      for (int e = 0; e < 4; e++) idle_percent[e] = 90;
      wait_cycles(int'(last_byte + IDLE_KEPT_CYCLES - 8000 - cycle));
      for (int e = 0; e < 4; e++) check_slots(e, hunt_slots, "the stopped channels and channel 108 not sent for less than the idle bound");
      if (cycle - last_byte >= IDLE_KEPT_CYCLES) report_error("bench: the slot count came too late to show a kept slot");

      // the fourth tick frees every slot but that of channel 108, whose byte is in stage I then
      kept_tick = first_tick + IDLE_TICKS * IDLE_TICK_CYCLES;
      for (int e = 0; e < 4; e++) begin
        inject_from[e] = kept_tick;
        inject[e].push_back(108);
      end
      wait_cycles(int'(kept_tick + 200 - cycle));
      for (int e = 0; e < 4; e++) begin
        inject_from[e] = 0;
        if (engines[e].channels[108].last_byte_cycle != kept_tick)
          report_error($sformatf("bench: engine %0d sent channel 108 in cycle %0d, not at the tick", e,
                                 engines[e].channels[108].last_byte_cycle));
        check_slots(e, 1, "the stopped channels freed at the tick, channel 108 sent in its cycle");
      end
      for (int e = 0; e < 4; e++) begin
        idle_percent[e] = 5;
        repeat (4) schedule[e].push_back(108);
      end
      for (int e = 0; e < 4; e++) wait_framed(e, '{108}, 20000, "channel 108 after its pause");
      for (int e = 0; e < 4; e++) begin
        set_schedule(e, channels[e]);
        check_slots(e, 0, "the stopped channels not sent for longer than the idle bound, channel 108 framed");
      end
      e1_mass_reframe(channels, 1);
      for (int e = 0; e < 4; e++) check_slots(e, 0, "recovered from the second mass loss of frame");
      end_of_test(1, 300);
    endtask
  endclass

endpackage
