--- a/tb/frm_bench_pkg.sv
+++ b/tb/frm_bench_pkg.sv
@@ -56,6 +56,11 @@
     bit [15:0] data_word;
     int status_word;
     int states_met [4];
+    bit log_events;                  // keep every delivered event word in event_log
+    bit [31:0] event_log [$];
+    bit [25:0] words_expected [int][$];
+    string words_case [int][$];
+    bit alignment_met [2][8];
 
     // items and egress kept for the model
     bit item_valid [4][HISTORY];
@@ -258,6 +263,7 @@
         if (engine == trace_engine && data[21:13] == trace_channel)
           $display("TRACE cycle %0d delivered %s", cycle, event_text(data[25:0]));
         engines[engine].delivered.push_back(data[25:0]);
+        if (log_events) event_log.push_back(data);
         engines[engine].delivered_cycle.push_back(cycle);
         engines[engine].delivered_count++;
         events_since_overflow[engine]++;
@@ -659,8 +665,8 @@
 
     // A later part of a run starts as a run of its own would, after a core and ring reset with the stimulus
     // cleared and new models. The watchdog counts on from the reset.
-    task next_part(input int watchdog_more);
-      end_of_part(1, 300);
+    task next_part(input int watchdog_more, input bit complete_events = 1);
+      end_of_part(complete_events, 300);
       $display("NOTE cycle %0d: part ended with %0d errors", cycle, error_count);
       for (int lane = 0; lane < 4; lane++) begin
         schedule[lane].delete();
@@ -1498,7 +1504,9 @@
           report_error($sformatf("engine %0d: %0d raised but %0d delivered and %0d dropped", e,
                                  engines[e].raised_count, engines[e].delivered_count, engines[e].overflow_reported));
       end
-      end_of_test(0, 10);
+      next_part(100000, 0);
+      signaling_primed_cases();
+      finish();
     endtask
 
     // MASS LOSS OF FRAME WITH AIS CHANNELS, AND ESF BEHIND SF AND E1 HUNTS
@@ -2382,6 +2390,191 @@
       end
       end_of_test(1, 300);
     endtask
+
+    // SIGNALING WRITES IN THE BYTE THAT SETS PRIMED OR LOSES FRAME
+    // Multiframe wraps in MFRAMED that every model state of the channel has seen: 0, 1, or 2 once primed is set. -1
+    // while a state is out of MFRAMED or the states differ.
+    function int mframed_wraps(int engine, int channel);
+      int count;
+      count = -1;
+      foreach (engines[engine].channels[channel].hypotheses[h]) begin
+        frm_hypothesis state;
+        int wraps;
+        state = engines[engine].channels[channel].hypotheses[h];
+        if (state.kind != KIND_FRAME || state.state != STATE_MFRAMED) return -1;
+        wraps = state.primed ? 2 : int'(state.wrap_seen);
+        if (count >= 0 && wraps != count) return -1;
+        count = wraps;
+      end
+      return count;
+    endfunction
+
+    task wait_mframed_wraps(input int engine, input int channel, input int wraps, input int limit_cycles,
+                            input string what);
+      longint start;
+      start = cycle;
+      while (mframed_wraps(engine, channel) != wraps) begin
+        if (cycle - start > limit_cycles) begin
+          report_error($sformatf("%s: engine %0d channel %0d not at wrap %0d in MFRAMED after %0d cycles:%s", what,
+                                 engine, channel, wraps, limit_cycles, engines[engine].channels[channel].describe_all()));
+          return;
+        end
+        wait_cycles(1);
+      end
+    endtask
+
+    function void expect_word(int engine, int channel, bit [25:0] word, string what);
+      words_expected[engine * 512 + channel].push_back(word);
+      words_case[engine * 512 + channel].push_back(what);
+    endfunction
+
+    // A framing from the hunt. The robbed bit of timeslot 23 in the last signaling frame (B in SF, D in ESF) changes
+    // in the second multiframe in MFRAMED, so it is written by the byte whose wrap sets primed, which raises no
+    // signaling change. The model is a few bytes behind the stream, which must still be in frame 0.
+    task primed_framing(input int engine, input int channel, input string what);
+      frm_stream stream;
+      stream = engines[engine].channels[channel].stream;
+      expect_word(engine, channel, {4'b0010, 9'(channel), 13'd0}, {what, ", alignment change"});
+      wait_mframed_wraps(engine, channel, 1, 40000, what);
+      if (stream.frame != 0)
+        report_error($sformatf("bench: %s: engine %0d channel %0d: the stream is in frame %0d after the first wrap", what,
+                               engine, channel, stream.frame));
+      stream.signaling[23][stream.format == FORMAT_SF ? 2 : 0] ^= 1'b1;
+      wait_mframed_wraps(engine, channel, 2, 20000, what);
+    endtask
+
+    // An SF byte completes timeslot 23 of signaling frame 5 (A) or 11 (B) with a changed robbed bit, and then holds
+    // the Ft of the next frame, wrong for the second time in four F bits after the Ft two frames before. The phase is
+    // the bit of the byte that holds that Ft, so phases 1 to 7 put the timeslot's end and the Ft in one byte and
+    // phase 0 puts the Ft first in the next byte. The first multiframe, with primed set, whose phase differs from
+    // avoid is taken.
+    task primed_loss(input int engine, input int channel, input int signaling_frame, input int avoid, output int phase,
+                     input string what);
+      frm_stream stream;
+      longint first_error;
+      longint start;
+      bit [3:0] abcd;
+      string label;
+      stream = engines[engine].channels[channel].stream;
+      forever begin
+        while (stream.frame != 0) wait_cycles(1);
+        first_error = stream.bits_sent + 193 - stream.bitpos + 193 * (signaling_frame - 2);
+        phase = int'((first_error + 2 * 193) % 8);
+        if (phase != avoid) break;
+        while (stream.frame == 0) wait_cycles(1);
+      end
+      stream.signaling[23][signaling_frame == 5 ? 3 : 2] ^= 1'b1;
+      stream.inverted.push_back(first_error);
+      stream.inverted.push_back(first_error + 2 * 193);
+      abcd = {stream.signaling[23][3:2], 2'b00};
+      label = $sformatf("%s, Ft after frame %0d at phase %0d", what, signaling_frame, phase);
+      if (phase == 0) begin
+        expect_word(engine, channel, {4'b0001, 9'(channel), 5'd23, abcd, 4'd0}, {label, ", signaling change"});
+        expect_word(engine, channel, {4'b1000, 9'(channel), 13'd0}, {label, ", loss of frame"});
+      end else begin
+        expect_word(engine, channel, {4'b1001, 9'(channel), 5'd23, abcd, 4'd0},
+                    {label, ", loss of frame with the signaling change"});
+      end
+      alignment_met[signaling_frame == 5 ? 0 : 1][phase] = 1;
+      start = cycle;
+      while (engines[engine].channels[channel].any_forwarding()) begin
+        if (cycle - start > 4000) begin
+          report_error($sformatf("%s: engine %0d channel %0d still in frame", label, engine, channel));
+          return;
+        end
+        wait_cycles(1);
+      end
+    endtask
+
+    // Four losses of frame on the SF channel, in frame 5 and in frame 11 at both phases that its bit offset gives, and
+    // a framing from the hunt before and after each. The ESF channel frames once.
+    task primed_engine(input int engine);
+      fork
+        primed_framing(engine, 5, "ESF framing");
+        begin
+          int phase;
+          int avoid;
+          for (int round = 0; round < 4; round++) begin
+            string what;
+            what = $sformatf("SF round %0d", round);
+            primed_framing(engine, 4, what);
+            avoid = round % 2 == 1 ? phase : -1;
+            primed_loss(engine, 4, round < 2 ? 5 : 11, avoid, phase, what);
+          end
+          primed_framing(engine, 4, "SF round 4");
+        end
+      join
+    endtask
+
+    // The words delivered for each channel, in order, against those its cases expect
+    task check_case_words();
+      foreach (words_expected[key]) begin
+        bit [25:0] seen [$];
+        int engine;
+        int channel;
+        int next;
+        string last_case;
+        engine = key / 512;
+        channel = key % 512;
+        foreach (event_log[i])
+          if (event_log[i][31:30] == engine && event_log[i][21:13] == channel) seen.push_back(event_log[i][25:0]);
+        next = 0;
+        last_case = "the start";
+        foreach (words_expected[key][k]) begin
+          int found;
+          found = -1;
+          for (int i = next; i < seen.size() && found < 0; i++) if (seen[i] == words_expected[key][k]) found = i;
+          if (found < 0) begin
+            report_error($sformatf("engine %0d channel %0d, %s: word %s not delivered", engine, channel,
+                                   words_case[key][k], event_text(words_expected[key][k])));
+            continue;
+          end
+          for (int i = next; i < found; i++)
+            report_error($sformatf("engine %0d channel %0d: word %s delivered after that of %s, and no case raises it",
+                                   engine, channel, event_text(seen[i]), last_case));
+          next = found + 1;
+          last_case = words_case[key][k];
+        end
+        for (int i = next; i < seen.size(); i++)
+          report_error($sformatf("engine %0d channel %0d: word %s delivered after that of %s, and no case raises it",
+                                 engine, channel, event_text(seen[i]), last_case));
+        $display("NOTE engine %0d channel %0d: %0d event words delivered, %0d expected", engine, channel, seen.size(),
+                 words_expected[key].size());
+      end
+    endtask
+
+    // One SF and one ESF channel a lane, the SF channel's Ft of frame 6 at phase 0 to 3 and 4 to 7 of its bytes in
+    // alternate multiframes, so that the four lanes meet every phase in frame 5 and in frame 11. Lanes 1 and 3 repeat
+    // a channel in consecutive cycles and lanes 2 and 3 leave cycles idle.
+    task signaling_primed_cases();
+      log_events = 1;
+      for (int e = 0; e < 4; e++) begin
+        set_schedule(e, '{4, 5});
+        start_channel(e, 4, FORMAT_SF, 0, 0, 6 - e + 8 * int'($urandom % 23));
+        start_channel(e, 5, FORMAT_ESF, 0, 0);
+      end
+      repeat_percent[1] = 30;
+      repeat_percent[3] = 20;
+      idle_percent[2] = 30;
+      idle_percent[3] = 20;
+      fork
+        primed_engine(0);
+        primed_engine(1);
+        primed_engine(2);
+        primed_engine(3);
+      join
+      end_of_part(1, 300);
+      check_case_words();
+      for (int k = 0; k < 2; k++) begin
+        string met;
+        met = "";
+        for (int p = 0; p < 8; p++) begin
+          if (alignment_met[k][p]) met = {met, $sformatf(" %0d", p)};
+          else report_error($sformatf("bench: no loss of frame at the Ft after frame %0d at phase %0d", k ? 11 : 5, p));
+        end
+        $display("NOTE Ft after frame %0d met at phases%s", k ? 11 : 5, met);
+      end
+    endtask
   endclass
 
 endpackage
--- a/tb/frm_model_pkg.sv
+++ b/tb/frm_model_pkg.sv
@@ -112,6 +112,7 @@
     bit [4:0] sig_timeslot;
     bit [7:0] sig_mask;
     bit [7:0] sig_bits;
+    bit sig_primed;                    // primed when the signaling timeslot completed
   } step_result_t;
 
   typedef struct packed {
@@ -350,6 +351,7 @@
         result.sig_mask[position] = 1'b1;
         result.sig_bits = 8'h00;
         result.sig_bits[position] = data[0];
+        result.sig_primed = primed;
       end
     endfunction
 
@@ -516,6 +518,7 @@
               result.sig_timeslot = 5'(cas_pos);
               result.sig_mask = 8'hff;
               result.sig_bits = data;
+              result.sig_primed = primed;
             end
           end
         end
@@ -1275,9 +1278,7 @@
         bit [25:0] care;
         bit signaling_change;
         bit signaling_open;
-        bit primed_after;
         result = survivors[h].result;
-        primed_after = survivors[h].kind == KIND_FRAME && survivors[h].primed;
         signaling_change = 0;
         signaling_open = 0;
         word = 0;
@@ -1309,8 +1310,8 @@
             signaling_change = high != stored;
             signaling_open = (signaling_unknown[address][4 * (result.sig_timeslot % 8) +: 4] & result.sig_mask[7:4]) != 0;
           end
-          signaling_change = signaling_change && primed_after;
-          signaling_open = signaling_open && primed_after;
+          signaling_change = signaling_change && result.sig_primed;
+          signaling_open = signaling_open && result.sig_primed;
           word[12:8] = result.sig_timeslot;
           word[7:4] = high;
           word[3:0] = low;
