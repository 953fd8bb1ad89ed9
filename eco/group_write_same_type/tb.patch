--- a/tb/frm_bench_pkg.sv
+++ b/tb/frm_bench_pkg.sv
@@ -20,6 +20,7 @@
     frm_engine_model engines[4];
     real core_period;
     longint cycle;
+    real cycle_time;                 // time of the core edge that started this cycle
     int watchdog_cycles;
     int hunt_slots;
     int latency;
@@ -54,6 +55,7 @@
     int reframe_total [4];
     bit [15:0] data_word;
     int status_word;
+    int states_met [4];
 
     // items and egress kept for the model
     bit item_valid [4][HISTORY];
@@ -78,6 +80,7 @@
       events = new(bench_if);
       for (int e = 0; e < 4; e++) engines[e] = new(e);
       cycle = 0;
+      cycle_time = 0.0;
       watchdog_cycles = 400000;
       hunt_slots = 16;
       latency = 0;
@@ -266,6 +269,7 @@
                              bit event_ready);
       int slot;
       cycle++;
+      cycle_time = $realtime;
       report_cycle = cycle;
       // The core reset acts through each domain's two-flop synchronizer, so outputs are judged from the third
       // cycle in reset.
@@ -347,6 +351,7 @@
         "mass_lof": run_mass_lof();
         "modes": run_modes();
         "slot_leak": run_slot_leak();
+        "group_write_same_type": run_group_write_same_type();
         default: begin
           report_error($sformatf("no test named %s", test_name));
           finish();
@@ -622,6 +627,12 @@
 
     // Statistics of reframing and the event balance at the end of a run
     task end_of_test(input bit complete_events, input int drain_cycles);
+      end_of_part(complete_events, drain_cycles);
+      finish();
+    endtask
+
+    // The same at the end of one part of a run
+    task end_of_part(input bit complete_events, input int drain_cycles);
       lanes_off();
       events.set_pattern(0, 100, 0, 0);
       wait_cycles(drain_cycles);
@@ -644,7 +655,30 @@
         $display("NOTE engine %0d: %0d egress bytes, %0d events raised, %0d delivered, %0d reported dropped, %0d ESF false locks",
                  e, engines[e].egress_count, engines[e].raised_count, engines[e].delivered_count,
                  engines[e].overflow_reported, engines[e].false_locks);
-      finish();
+    endtask
+
+    // A later part of a run starts as a run of its own would, after a core and ring reset with the stimulus
+    // cleared and new models. The watchdog counts on from the reset.
+    task next_part(input int watchdog_more);
+      end_of_part(1, 300);
+      $display("NOTE cycle %0d: part ended with %0d errors", cycle, error_count);
+      for (int lane = 0; lane < 4; lane++) begin
+        schedule[lane].delete();
+        schedule_position[lane] = 0;
+        inject[lane].delete();
+        inject_from[lane] = 0;
+        idle_percent[lane] = 0;
+        repeat_percent[lane] = 0;
+        last_channel[lane] = -1;
+      end
+      watchdog_cycles = int'(cycle) + watchdog_more;
+      assert_core_reset();
+      bring_up();
+      core_reset_active = 0;
+      host.forget_nodes();
+      for (int lane = 0; lane < 4; lane++)
+        if (reset_cut_pending[lane]) report_error("bench: the models did not see the reset between the parts");
+      for (int e = 0; e < 4; e++) engines[e] = new(e);
     endtask
 
     // PEAK LOAD
@@ -1645,7 +1679,7 @@
     // holds the last slot and pauses as long as the others, but its next byte is in stage I in the cycle of the
     // tick that frees them, so it keeps its slot and its window. The model holds it to the handover byte of
     // that window, which a new window would move by at least two passes.
-    task run_slot_leak();
+    task slot_leak_cases();
       int channels [4][$];
       int held [4];
       int stopped [$];
@@ -1756,6 +1790,596 @@
       end
       e1_mass_reframe(channels, 1);
       for (int e = 0; e < 4; e++) check_slots(e, 0, "recovered from the second mass loss of frame");
+    endtask
+
+    task run_slot_leak();
+      slot_leak_cases();
+      end_of_test(1, 300);
+    endtask
+
+    // GROUP WRITES OF THE TYPE IN FORCE
+    // Status register of an engine: hunt slots in use, within the model's bound, and the ESF reservation
+    task check_status(input int engine, input int slots, input bit reserved, input string what);
+      bit [15:0] value;
+      int status;
+      reg_read(engine, 0, value, status);
+      if (status != ST_DONE) report_error($sformatf("%s: status read of engine %0d ended %0d", what, engine, status));
+      else if (value[12:8] != slots || value[13] != reserved)
+        report_error($sformatf("%s: engine %0d has %0d hunt slots in use and ESF reservation %0d, expected %0d and %0d",
+                               what, engine, value[12:8], value[13], slots, reserved));
+      else if (value[12:8] > engines[engine].slots_possible(cycle))
+        report_error($sformatf("%s: engine %0d has %0d hunt slots in use, the specification allows at most %0d", what,
+                               engine, value[12:8], engines[engine].slots_possible(cycle)));
+    endtask
+
+    // A group write, in a packet cut after word 1 for a length of 2. DONE, BUSY and ERROR settle the model at once.
+    // RESULT_BUSY and a result lost in a ring reset leave the write open until its outcome is found.
+    task group_write_status(input int engine, input int group, input bit e1, output int status, input int length = 4);
+      int argument;
+      bit [47:0] data;
+      engines[engine].group_write_begin(group, e1, cycle);
+      host.access(engine, OP_GROUP_WRITE, group, {15'h0000, e1}, 2000, status, argument, data, length);
+      if (status == ST_DONE) begin
+        engines[engine].group_write_end(group, cycle);
+        group_is_e1[engine][group] = e1;
+      end else if (status == ST_BUSY || status == ST_ERROR) engines[engine].group_write_refused(group);
+    endtask
+
+    // Group type from the illegal byte count, since only an E1 group makes the bytes of member 3 illegal. Member 3
+    // must be disabled. An open write of the group is settled by the type found.
+    task probe_group_type(input int engine, input int group, input string what, output bit e1);
+      bit [15:0] value;
+      int status;
+      bit written;
+      reg_read(engine, 2, value, status);
+      repeat (4) inject[engine].push_back(4 * group + 3);
+      wait_cycles(DELAY + 20);
+      reg_read(engine, 2, value, status);
+      if (status != ST_DONE || (value != 0 && value != 4))
+        report_error($sformatf("%s: engine %0d counted %0d illegal bytes of 4 sent for member 3 of group %0d (status %0d)",
+                               what, engine, value, group, status));
+      e1 = value != 0;
+      if (engines[engine].group_write_open(group, written)) begin
+        if (written == e1) engines[engine].group_write_end(group, cycle);
+        else engines[engine].group_write_refused(group);
+      end
+      engines[engine].illegal_bytes.clear();
+      group_is_e1[engine][group] = e1;
+    endtask
+
+    // Ring edges from the host's sending of a header to the edge at which an engine's node takes word 1 and raises
+    // its request. The ring passes engines 3 and 2, the shared node, and engines 1 and 0.
+    function int request_edges(int engine);
+      return engine == 3 ? 2 : engine == 2 ? 3 : engine == 1 ? 5 : 6;
+    endfunction
+
+    // Cycle in which an engine serves a request whose header the host sends at a ring edge, given as the cycle that
+    // drives the byte then in stage I, as for the idle tick. The node raises its request at the edge of word 1, the
+    // synchronizer passes it at the second core edge after that, and the core half starts the access at the third
+    // and hands it to the engine at the fourth.
+    function longint serve_cycle(int engine, real send_time, real ring_period);
+      return core_edge_after(send_time + request_edges(engine) * ring_period) + 2;
+    endfunction
+
+    // Cycle number of the first core edge after a time
+    function longint core_edge_after(real edge_time);
+      return cycle + longint'($floor((edge_time - cycle_time) / core_period)) + 1;
+    endfunction
+
+    // Time of the core edge that starts the stage I cycle of a byte driven in a cycle
+    function real stage_time(longint drive_cycle);
+      return cycle_time + (drive_cycle + 1 - cycle) * core_period;
+    endfunction
+
+    // Picks the first ring edge from which an engine would serve a request in a cycle from earliest on, once the
+    // ring is idle. A ring edge moves that cycle by two or three, so it is at most two cycles after earliest.
+    task plan_request(input int engine, input longint earliest, output longint serve, output int edges);
+      real edge_time;
+      real ring_period;
+      while (host.sending || host.send_queue.size() > 0) @(posedge vif.ring_clk);
+      @(posedge vif.ring_clk);
+      edge_time = $realtime;
+      @(posedge vif.ring_clk);
+      ring_period = $realtime - edge_time;
+      edge_time = $realtime;
+      edges = 1;
+      serve = serve_cycle(engine, edge_time + ring_period, ring_period);
+      while (serve < earliest) begin
+        edges++;
+        serve = serve_cycle(engine, edge_time + edges * ring_period, ring_period);
+      end
+    endtask
+
+    // Plans the burst that starts BIST: whole packets to engines 2, 3 and 1, then engine 0's cut after word 1, then
+    // the start, one invalid word after it. Its request reaches the shared node one ring edge after engine 0's, so
+    // the engines leave ready two or three cycles after engine 0 serves its write. The first ring edge from which
+    // that is two, with the write served from earliest on, is picked, and both cycles are returned. The engines stop
+    // in the cycle given for stop, as a drive cycle like the serve.
+    task plan_bist(input longint earliest, output longint serve, output longint stop, output int edges);
+      real edge_time;
+      real ring_period;
+      while (host.sending || host.send_queue.size() > 0) @(posedge vif.ring_clk);
+      @(posedge vif.ring_clk);
+      edge_time = $realtime;
+      @(posedge vif.ring_clk);
+      ring_period = $realtime - edge_time;
+      edge_time = $realtime;
+      edges = 0;
+      do begin
+        edges++;
+        serve = serve_cycle(0, edge_time + (edges + 15) * ring_period, ring_period);
+        stop = core_edge_after(edge_time + (edges + 18 + 4) * ring_period) + 3;
+      end while (serve < earliest || stop != serve + 3);
+    endtask
+
+    // Waits until the request planned this many ring edges ahead can be queued, with the host's gap cleared
+    task launch_request(input int edges);
+      repeat (edges - 1) @(posedge vif.ring_clk);
+      @(negedge vif.ring_clk);
+      host.gap_left = 0;
+    endtask
+
+    // Hunt state of a channel when the model is sure of it: 1 hunting, 2 confirming, 3 forwarding, else 0
+    function int hunt_state(int engine, int channel);
+      frm_channel_model model;
+      model = engines[engine].channels[channel];
+      if (model.hypotheses.size() != 1 || model.writes.size() != 0) return 0;
+      if (model.hypotheses[0].kind == KIND_HUNT && model.bytes_seen > 0) return 1;
+      if (model.hypotheses[0].kind == KIND_FRAME && model.hypotheses[0].state == STATE_CONFIRM) return 2;
+      if (model.all_forwarding()) return 3;
+      return 0;
+    endfunction
+
+    // Writes of group 10 as E1 while its members send a byte in every cycle, until they forward. A state counts as
+    // met by a write when a member is in it both before and after the write.
+    task dense_group_writes(input int engine);
+      for (int k = 0; k < 16; k++) begin
+        int seen_before [3];
+        for (int m = 0; m < 3; m++) seen_before[m] = hunt_state(engine, 40 + m);
+        group_write(engine, 10, 1);
+        for (int m = 0; m < 3; m++)
+          if (seen_before[m] != 0 && hunt_state(engine, 40 + m) == seen_before[m]) states_met[seen_before[m]]++;
+        if (framed(engine, 40) && framed(engine, 41) && framed(engine, 42)) break;
+      end
+    endtask
+
+    // Writes of groups 84 to 127, with argument bits 8:7 at 0 and set, end ERROR with the argument as sent. Groups
+    // 84, 89 and 91 share bits 5:0 with group 20, whose type the caller probes, and with groups 25 and 27, whose
+    // members hold the reservation and five slots. A write of group 25 with bits 8:7 set is the type in force and
+    // ends DONE.
+    task illegal_group_writes(input int engine);
+      int arguments[4] = '{84, 89, {2'b11, 7'd91}, {2'b10, 7'd127}};
+      bit types[4] = '{1, 1, 1, 0};
+      int status;
+      int argument;
+      bit [47:0] data;
+      foreach (arguments[i]) begin
+        ring_access(engine, OP_GROUP_WRITE, arguments[i], {15'h0000, types[i]}, 2000, status, argument, data);
+        if (status != ST_ERROR || argument != arguments[i])
+          report_error($sformatf("GROUP_WRITE of group field %0d (argument %03h) to engine %0d ended %0d with argument %03h, expected ERROR with the argument sent",
+                                 arguments[i] % 128, arguments[i], engine, status, argument));
+      end
+      engines[engine].group_write_begin(25, 0, cycle);
+      ring_access(engine, OP_GROUP_WRITE, {2'b10, 7'd25}, 16'h0000, 2000, status, argument, data);
+      if (status != ST_DONE)
+        report_error($sformatf("GROUP_WRITE of DS1 group 25 with argument bits 8:7 set to engine %0d ended %0d", engine,
+                               status));
+      engines[engine].group_write_end(25, cycle);
+    endtask
+
+    // A mode write to a channel that sends nothing, while a byte of another channel fills the lane in every cycle,
+    // ends RESULT_BUSY at the wait limit and has no effect. The handshake takes about 20 cycles, so the limit has
+    // passed 100 cycles after the request. The lane is then left idle until the poll, so that a write still
+    // pending in the engine would be served.
+    task mode_write_at_wait_limit(input int engine, input int channel, input bit [2:0] mode);
+      int status;
+      int argument;
+      int epoch;
+      bit lost;
+      bit [47:0] data;
+      longint start;
+      epoch = engines[engine].mode_write_begin(channel, mode, cycle);
+      host.request(engine, OP_MODE_WRITE, channel, {13'h0000, mode}, status, lost);
+      start = cycle;
+      if (lost || status != ST_ACCEPTED)
+        report_error($sformatf("MODE_WRITE engine %0d channel %0d at a full lane ended %0d, expected ACCEPTED", engine,
+                               channel, lost ? ST_LOST : status));
+      wait_cycles(WAIT_LIMIT + 100);
+      set_schedule(engine, '{});
+      wait_cycles(50);
+      do begin
+        host.poll(engine, status, argument, data, lost);
+        if (status == ST_PENDING) repeat (50) @(posedge vif.ring_clk);
+      end while (!lost && status == ST_PENDING && cycle - start < WAIT_LIMIT + 3000);
+      if (lost || status != ST_RESULT_BUSY || argument != channel)
+        report_error($sformatf("MODE_WRITE engine %0d channel %0d mode %b ended %0d with argument %0d at the wait limit, expected RESULT_BUSY",
+                               engine, channel, mode, lost ? ST_LOST : status, argument));
+      engines[engine].mode_write_end(channel, epoch, cycle, status == ST_DONE ? WRITE_APPLIED : WRITE_REFUSED);
+    endtask
+
+    // Every case where a GROUP_WRITE that keeps the type meets the hunt. Such a write must free no slot, end no
+    // reservation and move no handover, and one that changes the type behaves as before. The slot leak cases run
+    // first in this run, because the bench is held to twelve runs, and their errors fail it as well.
+    task run_group_write_same_type();
+      int held [4];
+      int handover;
+      int status;
+      string why;
+      longint serve [4];
+      longint tick;
+      longint release_byte;
+      bit e1;
+      int fillers[7] = '{101, 102, 108, 109, 110, 112, 104};
+      slot_leak_cases();
+      next_part(140000);
+      foreach (states_met[s]) states_met[s] = 0;
+      for (int e = 0; e < 4; e++) set_schedule(e, '{});
+
+      // members of DS1 group 10 take slots and pause, too early for a handover
+      for (int e = 0; e < 4; e++) begin
+        held[e] = 0;
+        for (int m = 0; m < 4; m++) begin
+          int format;
+          format = m == 1 && e < 2 ? FORMAT_ESF : FORMAT_SF;
+          start_channel(e, 40 + m, format, 0, 0);
+          engines[e].channels[40 + m].no_handover_within(hunt_least_bytes(format));
+          repeat (40) inject[e].push_back(40 + m);
+          held[e] += format == FORMAT_ESF ? 2 : 1;
+        end
+      end
+      wait_cycles(250);
+      for (int e = 0; e < 4; e++) check_status(e, held[e], 0, "members of group 10 hunting");
+
+      // a member disabled before the write gives its slot up at the mode write
+      for (int e = 0; e < 4; e++) begin
+        mode_write(e, 42, 3'b000, ST_DONE, 0);
+        held[e]--;
+        check_status(e, held[e], 0, "member 2 of group 10 disabled");
+      end
+
+      // the write of the type in force, then mode writes checked against that type
+      for (int e = 0; e < 4; e++) begin
+        group_write(e, 10, 0);
+        check_status(e, held[e], 0, "group 10 written DS1 again while its members hold slots");
+        mode_write(e, 40, mode_of(FORMAT_E1), ST_ERROR, 0);
+        reg_read_expect(e, 3, 16'(mode_errors[e]), "rejected mode writes after group 10 was written DS1 again");
+        mode_errors[e] = 0;
+        check_status(e, held[e], 0, "E1 mode write of a member of DS1 group 10 rejected");
+        mode_write(e, 43, mode_of(FORMAT_SF), ST_DONE, 0);
+        held[e]--;
+        check_status(e, held[e], 0, "member 3 of group 10 written SF again");
+
+        // en at 0 is not checked against the type, so the E1 type bit disables the member and frees its slot
+        mode_write(e, 40, 3'b011, ST_DONE, 0);
+        held[e]--;
+        check_status(e, held[e], 0, "member 0 of DS1 group 10 disabled by a mode with the E1 type bit");
+        repeat (4) inject[e].push_back(40);
+        wait_cycles(DELAY + 20);
+        check_status(e, held[e], 0, "bytes of the disabled member 0 of group 10");
+        reg_read_range(e, 2, engines[e].illegal_bytes.low, engines[e].illegal_bytes.high,
+                       "illegal bytes after bytes of a disabled member");
+        engines[e].illegal_bytes.clear();
+      end
+
+      // a write that changes the type at once followed by one of the new type: the first frees every slot of the
+      // group, the second nothing more, and member 3 is illegal, so its mode write ends ERROR even with en at 0
+      for (int e = 0; e < 4; e++) begin
+        group_write(e, 10, 1);
+        group_write(e, 10, 1);
+        check_status(e, 0, 0, "group 10 written E1 twice");
+        mode_write(e, 41, 3'b001, ST_DONE, 0);
+        mode_write(e, 43, 3'b010, ST_ERROR, 0);
+        reg_read_expect(e, 3, 16'(mode_errors[e]), "rejected mode writes with en at 0 after group 10 was written E1");
+        mode_errors[e] = 0;
+        repeat (3) begin
+          inject[e].push_back(40);
+          inject[e].push_back(41);
+          inject[e].push_back(43);
+        end
+      end
+      wait_cycles(DELAY + 20);
+      for (int e = 0; e < 4; e++) begin
+        check_status(e, 0, 0, "stale members of group 10 sent again");
+        reg_read_range(e, 2, engines[e].illegal_bytes.low, engines[e].illegal_bytes.high, "illegal bytes of member 3");
+        engines[e].illegal_bytes.clear();
+      end
+
+      // E1 members hunt with a byte of the group in every cycle while the group is written E1 again and again. Each
+      // hunt is held to the handover byte of its first window.
+      for (int e = 0; e < 4; e++) begin
+        for (int m = 0; m < 3; m++) begin
+          start_channel(e, 40 + m, m == 1 ? FORMAT_E1_CRC4 : FORMAT_E1, 0, 0);
+          handover = expected_handover(engines[e].channels[40 + m].stream, why);
+          if (handover < 0)
+            report_error($sformatf("bench: engine %0d channel %0d has no handover to expect: %s", e, 40 + m, why));
+          else engines[e].channels[40 + m].expect_handover(handover);
+        end
+      end
+      for (int e = 0; e < 4; e++) set_schedule(e, '{40, 41, 42});
+      fork
+        dense_group_writes(0);
+        dense_group_writes(1);
+        dense_group_writes(2);
+        dense_group_writes(3);
+      join
+      $display("NOTE same-type writes met %0d hunting members, %0d confirming and %0d forwarding", states_met[1],
+               states_met[2], states_met[3]);
+      if (states_met[1] == 0 || states_met[2] == 0 || states_met[3] == 0)
+        report_error("bench: the writes did not meet a hunting, a confirming and a forwarding member each");
+      for (int e = 0; e < 4; e++) begin
+        wait_framed(e, '{40, 41, 42}, 20000, "group 10 after writes of its own type");
+        check_status(e, 0, 0, "group 10 framed");
+        idle_percent[e] = 80;
+      end
+
+      // Seven single slots held by paused channels leave no aligned pair, so ESF member 0 of DS1 group 25 reserves.
+      // Members 1 and 2 of group 25 and member 0 of E1 group 26 are among the holders.
+      for (int e = 0; e < 4; e++) begin
+        group_write(e, 26, 1);
+        foreach (fillers[i]) begin
+          int format;
+          format = fillers[i] == 104 ? FORMAT_E1 : FORMAT_SF;
+          start_channel(e, fillers[i], format, 0, 0);
+          engines[e].channels[fillers[i]].no_handover_within(hunt_least_bytes(format));
+        end
+        start_channel(e, 100, FORMAT_ESF, 0, 0);
+        engines[e].channels[100].no_handover_within(hunt_least_bytes(FORMAT_ESF));
+      end
+      for (int e = 0; e < 4; e++) foreach (fillers[i]) repeat (40) inject[e].push_back(fillers[i]);
+      wait_cycles(7 * 40 + 50);
+      for (int e = 0; e < 4; e++) begin
+        check_status(e, 7, 0, "seven paused hunts");
+        repeat (8) inject[e].push_back(100);
+      end
+      wait_cycles(50);
+      for (int e = 0; e < 4; e++) begin
+        check_status(e, 7, 1, "ESF member 0 of group 25 finding no aligned pair");
+        illegal_group_writes(e);
+        check_status(e, 7, 1, "writes of groups 84 to 127 while group 25 holds the reservation and two slots");
+        reg_read_expect(e, 3, 16'(mode_errors[e]), "rejected mode writes after writes of illegal groups");
+        probe_group_type(e, 20, "group 20 after a write of group field 84", e1);
+        if (e1) report_error($sformatf("engine %0d: group 20 is E1 after a write of group field 84", e));
+        group_write(e, 25, 0);
+        check_status(e, 7, 1, "group 25 written DS1 again while its members hold the reservation and two slots");
+        group_write(e, 25, 0);
+        group_write(e, 25, 1);
+        check_status(e, 5, 0, "group 25 written DS1 and at once E1");
+      end
+
+      // In the cycles of a write of E1 group 26 the idle tick frees the slot of member 0 and the hunt of AIS member
+      // 2 ends, while member 1 hunts on. Engine 0 has all three in one cycle, the other engines the last two.
+      tick = tick_drive_cycle(engines[0].channels[104].last_byte_cycle + 1) + (IDLE_TICKS - 1) * IDLE_TICK_CYCLES;
+      for (int e = 0; e < 4; e++) begin
+        frm_stream stream;
+        if (engines[e].channels[104].last_byte_cycle != engines[0].channels[104].last_byte_cycle)
+          report_error("bench: the engines sent channel 104 last in different cycles");
+        start_channel(e, 105, FORMAT_E1, 0, 0);
+        handover = expected_handover(engines[e].channels[105].stream, why);
+        if (handover < 0) report_error($sformatf("bench: engine %0d channel 105 has no handover to expect: %s", e, why));
+        else engines[e].channels[105].expect_handover(handover);
+        stream = new(FORMAT_E1);
+        stream.ais = 1;
+        engines[e].channels[106].stream = stream;
+        mode_write(e, 106, mode_of(FORMAT_E1), ST_DONE, 0);
+        set_schedule(e, '{});
+      end
+
+      // While the tick is awaited, a mode write that would disable member 0 of DS1 group 28 ends RESULT_BUSY at its
+      // wait limit. The member keeps its slot through a write of the type in force, and a change of type frees it.
+      for (int e = 0; e < 4; e++) begin
+        idle_percent[e] = 0;
+        set_schedule(e, '{200, 201});
+      end
+      fork
+        mode_write_at_wait_limit(0, 112, 3'b000);
+        mode_write_at_wait_limit(1, 112, 3'b000);
+        mode_write_at_wait_limit(2, 112, 3'b000);
+        mode_write_at_wait_limit(3, 112, 3'b000);
+      join
+      for (int e = 0; e < 4; e++) begin
+        check_status(e, 5, 0, "member 0 of group 28 after a mode write that ended RESULT_BUSY at its wait limit");
+        group_write(e, 28, 0);
+        check_status(e, 5, 0, "group 28 written DS1 again after the mode write that ended RESULT_BUSY");
+        group_write(e, 28, 1);
+        check_status(e, 4, 0, "group 28 written E1 after the mode write that ended RESULT_BUSY");
+      end
+      if (cycle > tick - 600) report_error("bench: the cases before the idle tick ran past it");
+      wait_cycles(int'(tick - 600 - cycle));
+      for (int e = 0; e < 4; e++) begin
+        int edges;
+        plan_request(e, e == 0 ? tick - 3 : cycle + 500, serve[e], edges);
+
+        // An AIS hunt ends at stage U of the byte that takes offset 0 of pass 1. These bytes follow each other, so
+        // the window starts at byte 3, after the two that were past stage I at the grant, and byte 67 ends it.
+        release_byte = e == 0 ? tick - 2 : serve[e];
+        inject_from[e] = release_byte - 67;
+        repeat (68) inject[e].push_back(106);
+
+        // Member 1 hunts with a byte every third cycle and pauses for the write, so that a slot freed by it would
+        // show in the status.
+        fork
+          begin
+            launch_request(edges);
+            group_write(e, 26, 1);
+            check_status(e, 1, 0, "group 26 written E1 again while member 1 hunts and member 2 ends its hunt");
+            set_schedule(e, '{105, 200, 201});
+          end
+          begin
+            wait_cycles(int'(serve[e] - 150 - cycle));
+            set_schedule(e, '{105, 200, 201});
+            idle_percent[e] = 0;
+            wait_cycles(int'(serve[e] - 8 - cycle));
+            set_schedule(e, '{200, 201});
+          end
+        join
+        $display("NOTE engine %0d: group 26 written E1 again in cycle %0d, tick in cycle %0d, AIS release byte in cycle %0d",
+                 e, serve[e], tick, release_byte);
+      end
+      for (int e = 0; e < 4; e++) begin
+        wait_framed(e, '{105}, 20000, "member 1 of group 26");
+        inject_from[e] = 0;
+        check_status(e, 0, 0, "member 1 of group 26 framed");
+        set_schedule(e, '{40, 41, 42, 105});
+        idle_percent[e] = 50;
+      end
+
+      // Members 0 to 2 of DS1 group 30 take slots and pause. Member 3 stays disabled for the type probes.
+      for (int e = 0; e < 4; e++)
+        for (int m = 0; m < 3; m++) begin
+          start_channel(e, 120 + m, FORMAT_SF, 0, 0);
+          engines[e].channels[120 + m].no_handover_within(hunt_least_bytes(FORMAT_SF));
+        end
+      for (int e = 0; e < 4; e++) for (int m = 0; m < 3; m++) repeat (40) inject[e].push_back(120 + m);
+      wait_cycles(3 * 40 + 50);
+      for (int e = 0; e < 4; e++) check_status(e, 3, 0, "members of group 30 hunting");
+
+      // A ring reset in the cycles of a write of group 30. The DS1 write must leave the slots as they are in every
+      // case. The E1 write may be performed or dropped, depending on how far the core half had taken it, and its
+      // frees must follow from its outcome. A write sent in the first ring cycle after the reset gets BUSY.
+      for (int e = 0; e < 4; e++) begin
+        for (int step = 0; step < 2; step++) begin
+          int edges;
+          int offset;
+          int first_status;
+          int argument;
+          bit lost;
+          bit [47:0] data;
+          offset = step == 0 ? 2 : 2 * e - 4;
+          plan_request(e, cycle + 60, serve[e], edges);
+          fork
+            begin
+              launch_request(edges);
+              group_write_status(e, 30, step, status);
+            end
+            begin
+              #(stage_time(serve[e] + offset) + 1.0 - $realtime);
+              vif.ring_rst_n = 0;
+              repeat (2) @(posedge vif.ring_clk);
+              #(2.3);
+              vif.ring_rst_n = 1;
+              repeat (2) @(negedge vif.ring_clk);
+              host.gap_left = 0;
+              host.request(e, OP_GROUP_WRITE, 30, {15'h0000, !step[0]}, first_status, lost);
+              if (lost || first_status != ST_BUSY)
+                report_error($sformatf("GROUP_WRITE to engine %0d in the first ring cycle after a ring reset ended %0d, %s",
+                                       e, lost ? ST_LOST : first_status, "expected BUSY"));
+            end
+          join
+          repeat (8) @(posedge vif.ring_clk);
+          host.forget_nodes();
+          host.poll(e, status, argument, data, lost);
+          if (lost || status != ST_NONE)
+            report_error($sformatf("poll of engine %0d after a ring reset in a group write ended %0d, expected NONE", e,
+                                   lost ? ST_LOST : status));
+          probe_group_type(e, 30, "group 30 after a ring reset", e1);
+          $display("NOTE engine %0d: ring reset %0d cycles after the %s write of group 30 reached the engine, group now %s",
+                   e, offset, step ? "E1" : "DS1", e1 ? "E1" : "DS1");
+          if (step == 0 && e1) report_error($sformatf("engine %0d: a refused E1 write of group 30 took effect", e));
+          check_status(e, e1 ? 0 : 3, 0, "group 30 written across a ring reset");
+        end
+      end
+
+      // BIST started in traffic right after group writes. Engine 0's write of group 30 changes the type in a packet
+      // cut after word 1, and the start follows in the next packet, so that the engines stop in the last cycle of
+      // its window. The writes to the other engines come before it: engine 1 keeps the type of group 10, engine 2
+      // changes that of group 30 and engine 3 keeps it. A write may end RESULT_BUSY with its type written, since
+      // BIST leaves the group types, so the type is found again afterwards.
+      begin
+        int edges;
+        int statuses [4];
+        bit types [4];
+        longint bist_stop;
+        types[0] = !group_is_e1[0][30];
+        types[1] = group_is_e1[1][10];
+        types[2] = !group_is_e1[2][30];
+        types[3] = group_is_e1[3][30];
+        host.gap_random = 0;
+        plan_bist(cycle + 100, serve[0], bist_stop, edges);
+        launch_request(edges);
+        fork
+          group_write_status(2, 30, types[2], statuses[2]);
+          begin
+            #(0.1);
+            group_write_status(3, 30, types[3], statuses[3]);
+          end
+          begin
+            #(0.2);
+            group_write_status(1, 10, types[1], statuses[1]);
+          end
+          begin
+            #(0.3);
+            group_write_status(0, 30, types[0], statuses[0], 2);
+          end
+          begin
+            #(0.4);
+            bist_once(1);
+          end
+        join
+        host.gap_random = 1;
+        $display("NOTE engines stop for BIST in cycle %0d, engine 0 serves its write in cycle %0d", bist_stop, serve[0]);
+        for (int e = 0; e < 4; e++) begin
+          int group;
+          bit old_type;
+          group = e == 1 ? 10 : 30;
+          check_status(e, 0, 0, "BIST after group writes");
+          probe_group_type(e, group, "group type after BIST", e1);
+          $display("NOTE engine %0d: write of group %0d as %s ended %0d, group now %s", e, group, types[e] ? "E1" : "DS1",
+                   statuses[e], e1 ? "E1" : "DS1");
+          old_type = e == 0 || e == 2 ? !types[e] : types[e];
+          if ((statuses[e] == ST_DONE && e1 != types[e]) || (statuses[e] == ST_BUSY && e1 != old_type))
+            report_error($sformatf("engine %0d: group %0d is %s after a write that ended %0d", e, group,
+                                   e1 ? "E1" : "DS1", statuses[e]));
+          if (statuses[e] != ST_DONE && statuses[e] != ST_RESULT_BUSY && statuses[e] != ST_BUSY)
+            report_error($sformatf("engine %0d: group write across a BIST start ended %0d", e, statuses[e]));
+        end
+      end
+
+      // A core reset in the window of engine 0's write of group 40 to E1, engine 1 having written its DS1 group 40
+      // again in the packet before. The reset sets every group to DS1, and a write sent in the first ring cycle after
+      // the release gets BUSY.
+      begin
+        int edges;
+        int statuses [2];
+        int first_status;
+        int argument;
+        bit [47:0] data;
+        host.gap_random = 0;
+        plan_request(0, cycle + 100, serve[0], edges);
+        launch_request(edges - 5);
+        fork
+          group_write_status(1, 40, 0, statuses[1]);
+          begin
+            #(0.1);
+            group_write_status(0, 40, 1, statuses[0]);
+          end
+          begin
+            #(stage_time(serve[0] + 2) + 1.0 - $realtime);
+            assert_core_reset();
+            wait_cycles(4);
+            #(1.7);
+            vif.core_rst_n = 1;
+            core_reset_active = 0;
+            @(posedge vif.ring_clk);
+            ring_access(3, OP_GROUP_WRITE, 40, 16'h0001, 2000, first_status, argument, data);
+            if (first_status != ST_BUSY)
+              report_error($sformatf("GROUP_WRITE in the first ring cycle after a core reset ended %0d, expected BUSY",
+                                     first_status));
+          end
+        join
+        host.gap_random = 1;
+        $display("NOTE core reset in cycle %0d, engine 0 serves its write in cycle %0d, writes of engines 0 and 1 ended %0d and %0d",
+                 serve[0] + 2, serve[0], statuses[0], statuses[1]);
+        wait_ready(4000);
+        host.forget_nodes();
+        for (int e = 0; e < 4; e++) begin
+          group_is_e1[e][40] = 0;
+          probe_group_type(e, 40, "group 40 after a core reset", e1);
+          if (e1) report_error($sformatf("engine %0d: group 40 is E1 after a core reset", e));
+          check_status(e, 0, 0, "after a core reset in a group write");
+          group_write(e, 40, 0);
+          check_status(e, 0, 0, "group 40 written DS1 after a core reset");
+        end
+      end
       end_of_test(1, 300);
     endtask
   endclass
--- a/tb/frm_model_pkg.sv
+++ b/tb/frm_model_pkg.sv
@@ -656,6 +656,15 @@
     bit certain;
   } pending_write_t;
 
+  // A group write in flight, or one whose outcome the bench has still to find out
+  typedef struct {
+    int group;
+    bit e1;
+    longint start_cycle;
+    longint end_cycle;
+    bit ended;
+  } group_write_t;
+
   typedef struct {
     int id;
     longint start_cycle;
@@ -713,6 +722,12 @@
       last_byte_cycle = NEVER;
     endfunction
 
+    // A hunt whose slot is freed from outside has no handover byte to hold to
+    function void hunt_restarted();
+      handover_at = -1;
+      exact_hunt = 0;
+    endfunction
+
     // The hunt must hand over at byte index (counted from 0 at the next byte), and nowhere before
     function void expect_handover(int index);
       bytes_seen = 0;
@@ -843,11 +858,7 @@
     frm_channel_model channels[512];
     bit [31:0] signaling[1024];
     bit group_e1[84];
-    bit group_pending[84];
-    bit group_pending_type[84];
-    longint group_start[84];
-    longint group_end[84];
-    bit group_ended[84];
+    group_write_t group_writes[$];     // of every group, in the order they were accepted
     predicted_event_t predicted[$];
     bit [25:0] delivered[$];
     longint delivered_cycle[$];
@@ -878,14 +889,7 @@
       foreach (signaling_unknown[i]) signaling_unknown[i] = 0;
       tolerated_count = 0;
       false_locks = 0;
-      foreach (group_e1[g]) begin
-        group_e1[g] = 0;
-        group_pending[g] = 0;
-        group_pending_type[g] = 0;
-        group_start[g] = 0;
-        group_end[g] = 0;
-        group_ended[g] = 0;
-      end
+      foreach (group_e1[g]) group_e1[g] = 0;
       delivered_count = 0;
       matched_count = 0;
       skipped_count = 0;
@@ -914,34 +918,50 @@
       return signaling[word][4 * position +: 4];
     endfunction
 
-    // GROUP TYPE, possibly changing inside a write window
+    // GROUP TYPE, possibly changing inside the windows of the writes in flight, in the order they were accepted
     function void group_types(int group, longint cycle, output bit may_ds1, output bit may_e1);
       may_ds1 = !group_e1[group];
       may_e1 = group_e1[group];
-      if (group_pending[group] && cycle >= group_start[group]) begin
-        if (group_ended[group] && cycle >= group_end[group]) begin
-          may_ds1 = !group_pending_type[group];
-          may_e1 = group_pending_type[group];
-        end else begin
-          if (group_pending_type[group]) may_e1 = 1;
-          else may_ds1 = 1;
-        end
+      foreach (group_writes[w]) begin
+        group_write_t write;
+        write = group_writes[w];
+        if (write.group != group) continue;
+        if (cycle < write.start_cycle) break;
+        if (write.ended && cycle >= write.end_cycle) begin
+          may_ds1 = !write.e1;
+          may_e1 = write.e1;
+        end else if (write.e1) may_e1 = 1;
+        else may_ds1 = 1;
       end
     endfunction
 
-    // The same, settling a write once the items have passed its end
+    // The same, settling the writes that the items have passed
     function void group_types_at(int group, longint cycle, output bit may_ds1, output bit may_e1);
       group_types(group, cycle, may_ds1, may_e1);
-      if (group_pending[group] && group_ended[group] && cycle >= group_start[group] && cycle >= group_end[group]) begin
-        group_e1[group] = group_pending_type[group];
-        group_pending[group] = 0;
+      while (1) begin
+        int first;
+        first = first_group_write(group);
+        if (first < 0 || !group_writes[first].ended || cycle < group_writes[first].end_cycle) break;
+        group_e1[group] = group_writes[first].e1;
+        group_writes.delete(first);
       end
     endfunction
 
+    function int first_group_write(int group);
+      foreach (group_writes[w]) if (group_writes[w].group == group) return w;
+      return -1;
+    endfunction
+
+    function int last_group_write(int group);
+      for (int w = group_writes.size() - 1; w >= 0; w--) if (group_writes[w].group == group) return w;
+      return -1;
+    endfunction
+
     // HUNT SLOTS
     // Most slots the channels can hold at a cycle, two for an ESF channel. Only a channel that may hunt holds one.
-    // A group write frees the slots of its members, and then a member whose bytes are illegal or whose context is
-    // stale cannot take another. The idle bound frees the slot of a channel that has sent no byte for it.
+    // A group write that changes the type frees the slots of its members, and then a member whose bytes are illegal
+    // or whose context is stale cannot take another. A write of the type in force frees nothing. The idle bound
+    // frees the slot of a channel that has sent no byte for it.
     function int slots_possible(longint now);
       int count;
       count = 0;
@@ -967,16 +987,55 @@
       return count;
     endfunction
 
+    // GROUP WRITES
+    // Whether a write may change the type in force once the writes before it have taken effect
+    function bit group_write_changes(int group, bit e1);
+      bit may_ds1;
+      bit may_e1;
+      group_types(group, longint'(1) << 40, may_ds1, may_e1);
+      return e1 ? may_ds1 : may_e1;
+    endfunction
+
+    // A write that changes the type frees the hunt slots of all members, so their hunts lose the handover byte they
+    // were held to. A write of the type in force frees no slot and ends no reservation, so a member keeps its window.
     function void group_write_begin(int group, bit e1, longint cycle);
-      group_pending[group] = 1;
-      group_pending_type[group] = e1;
-      group_start[group] = cycle;
-      group_ended[group] = 0;
+      group_write_t write;
+      if (group_write_changes(group, e1))
+        for (int m = 0; m < 4; m++) channels[4 * group + m].hunt_restarted();
+      write.group = group;
+      write.e1 = e1;
+      write.start_cycle = cycle;
+      write.end_cycle = 0;
+      write.ended = 0;
+      group_writes.push_back(write);
     endfunction
 
+    // The last write begun took effect by this cycle
     function void group_write_end(int group, longint cycle);
-      group_ended[group] = 1;
-      group_end[group] = cycle;
+      int last;
+      group_write_t write;
+      last = last_group_write(group);
+      if (last < 0 || group_writes[last].ended) return;
+      write = group_writes[last];
+      write.ended = 1;
+      write.end_cycle = cycle;
+      group_writes[last] = write;
+    endfunction
+
+    // The last write begun had no effect
+    function void group_write_refused(int group);
+      int last;
+      last = last_group_write(group);
+      if (last < 0 || group_writes[last].ended) return;
+      group_writes.delete(last);
+    endfunction
+
+    // The type that the last write begun would give, and whether one is open
+    function bit group_write_open(int group, output bit e1);
+      int last;
+      last = last_group_write(group);
+      e1 = last >= 0 ? group_writes[last].e1 : group_e1[group];
+      return last >= 0 && !group_writes[last].ended;
     endfunction
 
     // Everything in the engine is lost: reset or BIST
@@ -1009,10 +1068,8 @@
       cut("core reset");
       match_events(0);
       predicted.delete();
-      foreach (group_e1[g]) begin
-        group_e1[g] = 0;
-        group_pending[g] = 0;
-      end
+      foreach (group_e1[g]) group_e1[g] = 0;
+      group_writes.delete();
       illegal_bytes.clear();
     endfunction
 
--- a/tb/frm_ring_pkg.sv
+++ b/tb/frm_ring_pkg.sv
@@ -25,6 +25,7 @@
   typedef struct {
     int id;
     bit [63:0] words;
+    int length;                        // words sent, fewer than 4 for a packet cut short
     int gap;
     bit tolerant;
     int sent_at;
@@ -96,7 +97,7 @@
       if (sending) begin
         data = current.words[63 - 16 * word_index -: 16];
         word_index++;
-        if (word_index == 4) begin
+        if (word_index == current.length) begin
           sending = 0;
           gap_left = current.gap;
         end
@@ -168,6 +169,16 @@
             complete(sent.id, words, 0);
           end
         end
+      end else if (receive_count > 0 && in_flight.size() > 0 && !in_flight[0].tolerant &&
+                   receive_count == in_flight[0].length) begin
+        bit [63:0] words;
+        packet_t sent;
+        words = 0;
+        for (int i = 0; i < receive_count; i++) words[63 - 16 * i -: 16] = receive_words[i];
+        receive_count = 0;
+        sent = in_flight.pop_front();
+        check_passing(sent, words);
+        complete(sent.id, words, 0);
       end else if (receive_count > 0) begin
         // the tail of a packet whose first words a reset release swallowed
         int found;
@@ -226,14 +237,17 @@
     endfunction
 
     // PACKET EXCHANGE
-    task exchange(input bit [63:0] words, output bit [63:0] response, output bit lost);
+    // A packet cut short is followed by at least one invalid word, so that the next word is a header.
+    task exchange(input bit [63:0] words, output bit [63:0] response, output bit lost, input int length = 4);
       packet_t packet;
       int id;
       id = next_id;
       next_id++;
       packet.id = id;
       packet.words = words;
+      packet.length = length;
       packet.gap = gap_random ? int'($urandom % 3) : 1;
+      if (length < 4 && packet.gap == 0) packet.gap = 1;
       packet.tolerant = 0;
       packet.sent_at = 0;
       send_queue.push_back(packet);
@@ -251,17 +265,19 @@
 
     // A request: ACCEPTED or BUSY, with the words passed on unchanged
     task request(input int node, input int op, input int argument, input bit [15:0] word1, output int status,
-                 output bit lost);
+                 output bit lost, input int length = 4);
       bit [63:0] words;
       bit [63:0] response;
+      bit [63:0] sent;
       words = packet_words(node, op, argument, word1);
-      exchange(words, response, lost);
+      exchange(words, response, lost, length);
       status = ST_LOST;
       if (lost) return;
       status = response[60:57];
       if (status != ST_ACCEPTED && status != ST_BUSY)
         report_error($sformatf("ring: request %016h answered with op %0d", words, status));
-      if (response[56:48] != words[56:48] || response[47:0] != words[47:0])
+      sent = words & ~(64'hffff_ffff_ffff_ffff >> (16 * length));
+      if (response[56:48] != sent[56:48] || response[47:0] != sent[47:0])
         report_error($sformatf("ring: request %016h came back as %016h", words, response));
       if (occupied[node] && status == ST_ACCEPTED)
         report_error($sformatf("ring: node %0d accepted a request while it held an access", node));
@@ -294,14 +310,14 @@
 
     // A whole access: request, then polls until a final status or the time limit
     task access(input int node, input int op, input int argument, input bit [15:0] word1, input int limit_cycles,
-                output int status, output int result_argument, output bit [47:0] data);
+                output int status, output int result_argument, output bit [47:0] data, input int length = 4);
       int start;
       int resets;
       bit lost;
       resets = reset_count;
       result_argument = 0;
       data = 0;
-      request(node, op, argument, word1, status, lost);
+      request(node, op, argument, word1, status, lost, length);
       if (lost || status != ST_ACCEPTED) return;
       start = ring_cycle;
       forever begin
