--- a/tb/mbf_cluster_tb.sv
+++ b/tb/mbf_cluster_tb.sv
@@ -523,6 +523,7 @@
     int  line_start_cycle [MAX_LINES];
     bit  line_done [MAX_LINES];
     int  line_epoch [MAX_LINES];
+    int  line_grid [MAX_LINES];
     int  line_status_cycle [MAX_LINES];
     int  line_first_word [MAX_LINES];
     int  line_last_word [MAX_LINES];
@@ -536,6 +537,11 @@
     int map_frame;
     int map_epoch;
 
+    // schedule starts that set the frame grid again; the last learned map holds until the next one
+    int grid_starts;
+    bit grid_pending;
+    bit grid_held;
+
     function automatic int frame_cycle(int frame);
         return map_cycle + 8 * (frame - map_frame);
     endfunction
@@ -597,9 +603,14 @@
         return 1'b1;
     endfunction
 
+    function automatic string pairing(bit paired);
+        return paired ? "paired" : "unpaired";
+    endfunction
+
     task automatic accept_strobe(int c);
         int l;
         int s;
+        int a;
         l = line_count++;
         s = set_count++;
         lines_since_reset++;
@@ -615,10 +626,6 @@
             for (int k = 0; k < 2; k++)
                 for (int f = 0; f < 4; f++)
                     set_coef[s][t][k][f] = shadow_coef[t][k][f];
-        line_pair[l] = -1;
-        if (shadow_role == ROLE_B && last_line_since_reset >= 0 && line_role[last_line_since_reset] == ROLE_A
-                && line_len[last_line_since_reset] == shadow_line_len)
-            line_pair[l] = last_line_since_reset;
         line_done[l] = 1'b0;
         line_first_word[l] = -1;
         line_predicted[l] = map_known;
@@ -627,8 +634,29 @@
             line_blind[l] = 1'b1;
         else if (c < sure_from)
             miss($sformatf("bench: the strobe in cycle %0d may meet the start of the schedule", c));
+
+        // a strobe past the blind cycles comes after the pending schedule start, which set a new grid
+        if (grid_pending && !line_blind[l]) begin
+            grid_starts++;
+            grid_pending = 1'b0;
+            grid_held = 1'b0;
+        end
+        line_grid[l] = grid_starts;
+
+        // pairing: an A line of the same length since the core reset, a whole number of frames back, on one grid
+        line_pair[l] = -1;
+        a = last_line_since_reset;
+        if (shadow_role == ROLE_B && a >= 0 && line_role[a] == ROLE_A && line_len[a] == shadow_line_len) begin
+            if ((c - line_strobe[a]) % 8 == 0 && line_grid[a] == grid_starts)
+                line_pair[l] = a;
+            $display("line %0d: B strobe %0d cycles after the A strobe of line %0d, phase %0d, %0d grid starts between, %s",
+                     l, c - line_strobe[a], a, (c - line_strobe[a]) % 8, grid_starts - line_grid[a],
+                     pairing(line_pair[l] >= 0));
+        end
+
+        // while the schedule is stopped the grid holds, so a blind line takes its frame from the last map
         line_known[l] = 1'b0;
-        if (map_known) begin
+        if (map_known || (line_blind[l] && grid_held)) begin
             line_first[l] = first_frame_from(c + 1 + STROBE_LEAD);
             line_start_cycle[l] = frame_cycle(line_first[l]);
             line_known[l] = 1'b1;
@@ -950,6 +978,8 @@
         int seen;
         if (line_known[l] && start != line_start_cycle[l])
             return;
+        if (line_known[l] && line_blind[l])
+            return;
         k = frame_by_latency(start, agreeing, seen);
         if (line_blind[l]) begin
             line_first[l] = k;
@@ -971,6 +1001,7 @@
                 miss($sformatf("line %0d: sample 0 is frame %0d by the schedule, %0d by the lanes", l, first_frame_from(start), k));
         end else begin
             map_known = 1'b1;
+            grid_held = 1'b1;
             map_cycle = start;
             map_frame = k;
             check_first_phase(k, start);
@@ -1290,6 +1321,7 @@
             lane_watch_resume[t] = 1'b0;
         map_known = 1'b0;
         map_epoch++;
+        grid_pending = 1'b1;
         pending_first_join = 1;
         join_after = $realtime + 3.0 * period;
         join_first_offset = 1;
@@ -1439,6 +1471,8 @@
         current_line = -1;
         map_known = 1'b0;
         map_epoch++;
+        grid_pending = 1'b1;
+        grid_held = 1'b0;
         reset_control();
         #(low_time);
         rst_core_n = 1'b1;
@@ -1626,8 +1660,9 @@
         wait_cycles(3);
         b = line_count - 1;
         wait_line(b, 17000);
-        if (line_role[b] != ROLE_B || line_pair[b] != a)
-            miss("workload B line was not paired");
+        if (line_role[b] != ROLE_B || (line_pair[b] == a) != ((line_strobe[b] - line_strobe[a]) % 8 == 0))
+            miss($sformatf("workload B line, strobed in phase %0d of the A line, was %s", (line_strobe[b] - line_strobe[a]) % 8,
+                           pairing(line_pair[b] == a)));
         $display("FIGURE cycles_per_sample %0.3f", real'(line_last_word[b] + 1 - line_first_word[b]) / real'(line_len[b] + 1));
     endtask
 
@@ -1640,6 +1675,7 @@
     task automatic run_drift();
         int a;
         int b;
+        int latency_floor;
         cycle_limit = 48000;
         walk(0, 1500, 30000, -1.0);
         walk(1, 2500, 34000, 1.0);
@@ -1660,8 +1696,14 @@
                 miss($sformatf("lane %0d walk did not end", t));
         $display("FIGURE max_lane_latency_cycles %0d.%03d", max_latency_milli / 1000, max_latency_milli % 1000);
         $display("latency monitor: %0d lane words behind data words", latency_words);
-        if (latency_words < 100000)
-            miss("latency monitor saw too few words");
+
+        // an unpaired B line puts only its own frames behind its data words
+        latency_floor = 0;
+        for (int l = 0; l < line_count; l++)
+            if (line_role[l] == ROLE_B)
+                latency_floor += (line_pair[l] >= 0 ? 2 : 1) * 32 * (line_len[l] + 1) * 3 / 5;
+        if (latency_words < latency_floor)
+            miss($sformatf("latency monitor saw too few words, %0d expected", latency_floor));
     endtask
 
     task automatic reset_storm(int count, int spacing);
@@ -2047,8 +2089,9 @@
         place_strobe(cycle + 2);
         wait_cycles(4);
         b = line_count - 1;
-        if (line_role[b] != ROLE_B || line_pair[b] != a)
-            miss("B after A of the same length was not paired");
+        if (line_role[b] != ROLE_B || (line_pair[b] == a) != ((line_strobe[b] - line_strobe[a]) % 8 == 0))
+            miss($sformatf("B after A of the same length, strobed in phase %0d, was %s", (line_strobe[b] - line_strobe[a]) % 8,
+                           pairing(line_pair[b] == a)));
         wait_line(b, 300);
         place_strobe(cycle + 2);
         wait_cycles(4);
@@ -2061,8 +2104,9 @@
         setup_line(ROLE_A, 4, 0, -1, 0, a);
         wait_line(a, 300);
         setup_line(ROLE_B, 4, -1, 2, 0, b);
-        if (line_pair[b] != a)
-            miss("B after A after A was not paired");
+        if ((line_pair[b] == a) != ((line_strobe[b] - line_strobe[a]) % 8 == 0))
+            miss($sformatf("B after A after A, strobed in phase %0d, was %s", (line_strobe[b] - line_strobe[a]) % 8,
+                           pairing(line_pair[b] == a)));
         wait_line(b, 300);
         setup_line(ROLE_A, 5, -1, -1, 0, a);
         wait_line(a, 300);
@@ -2307,6 +2351,154 @@
                 miss($sformatf("bench: lane %0d wrote %0d words, not 17 past a multiple of 32", n, lane_words[n]));
     endtask
 
+    // An A line, and a B line of the same length strobed offset cycles and whole frames after it, from the
+    // cycle after the A line's status word on. a_lead places the A strobe among its frame's strobe cycles,
+    // as in strobe_for.
+    task automatic pair_offset(int len, int style, int a_lead, int offset, output int a, output int b);
+        int at;
+        int first;
+        int strobe;
+        at = cycle + 2;
+        if (style >= 0)
+            place_coefficients(at, style);
+        at = place_write(at, 8'h00, len);
+        at = place_setup(at, ROLE_A);
+        first = first_frame_from(at + 2 + STROBE_LEAD + 10);
+        place_strobe(strobe_for(first, a_lead));
+        wait_cycles(strobe_for(first, 0) + 2 - cycle);
+        a = line_count - 1;
+        void'(place_setup(cycle + 2, ROLE_B));
+        strobe = line_strobe[a] + offset;
+        while (strobe <= line_start_cycle[a] + UPLINK_LATENCY + 8 * (len + 1))
+            strobe += 8;
+        place_strobe(strobe);
+        wait_cycles(strobe + 2 - cycle);
+        b = line_count - 1;
+    endtask
+
+    // B strobes in each of the eight phases after their A strobe, and only phase 0 pairs. The first sweep
+    // puts every B strobe in the cycle of a beat-0 delay-line write, the second every A strobe, and the
+    // third every B strobe in the cycle after the A line's status word.
+    task automatic run_strobe_phase(bit alone);
+        int a;
+        int b;
+        if (alone) begin
+            cycle_limit = 8000;
+            start_run(0.35, 0.65, 0.50, 0.20, MODE_RANDOM);
+            setup_line(ROLE_A, 15, -1, -1, 0, a);
+            wait_line(a, 400);
+        end else begin
+            cycle_limit = cycle + 8000;
+        end
+        for (int sweep = 0; sweep < 3; sweep++) begin
+            for (int p = 0; p < 8; p++) begin
+                pair_offset(7, p == 0 ? 2 : -1, sweep == 0 ? (5 + p) % 8 : sweep == 1 ? 5 : (1 + p) % 8, p, a, b);
+                if (sweep < 2 && (line_strobe[sweep == 0 ? b : a] + 1 - frame_cycle(0)) % 8 != 0)
+                    miss("bench: strobe not sampled on the edge of a beat-0 write");
+                if (sweep == 2 && line_strobe[b] != line_start_cycle[a] + UPLINK_LATENCY + 8 * 8 + 1)
+                    miss("bench: B strobe not in the cycle after the status word");
+                if ((line_pair[b] == a) != (p == 0))
+                    miss($sformatf("bench: B strobe in phase %0d taken as %s", p, pairing(line_pair[b] == a)));
+                wait_line(b, 8 * 8 + 200);
+            end
+        end
+    endtask
+
+    // Every lane stops inside an A line, so the schedule stops at its end. A B strobe in phase while it is
+    // stopped pairs with the A line, and its own samples are zeros. Once the schedule has started again, a
+    // B strobe in phase does not pair.
+    task automatic run_restart_pair(bit alone);
+        int a;
+        int b;
+        int at;
+        int first;
+        int strobe;
+        int stops;
+        if (alone) begin
+            cycle_limit = 4000;
+            start_run(0.95, 1.05, 0.55, 0.60, MODE_RANDOM);
+        end else begin
+            cycle_limit = cycle + 4000;
+        end
+        stops = restarts;
+        for (int round = 0; round < 2; round++) begin
+            if (!map_known) begin
+                wait_schedule();
+                setup_line(ROLE_A, 15, -1, -1, 0, a);
+                wait_line(a, 400);
+            end
+            at = cycle + 2;
+            place_coefficients(at, 2);
+            at = place_write(at, 8'h00, 31);
+            at = place_setup(at, ROLE_A);
+            first = first_frame_from(at + 2 + STROBE_LEAD + 10);
+            place_strobe(strobe_for(first, random_below(8)));
+            wait_cycles(strobe_for(first, 0) + 2 - cycle);
+            a = line_count - 1;
+            void'(place_setup(cycle + 2, ROLE_B));
+
+            // the lanes return inside the B line in the first round, and before the B strobe in the second
+            wait_cycles(8 * 6);
+            for (int t = 0; t < 4; t++) begin
+                lane_stop_from[t] = lane_edge[t] + 3 + 5 * t;
+                lane_stop_until[t] = lane_edge[0] + 8 * (round == 0 ? 50 : 40);
+            end
+            wait_line(a, 8 * 32 + 200);
+            if (restarts != stops + round + 1)
+                miss("bench: the schedule did not stop with every lane");
+
+            strobe = line_strobe[a] + 8 * ((cycle + 9 - line_strobe[a]) / 8);
+            while (round == 1 && strobe < sure_from)
+                strobe += 8;
+            place_strobe(strobe);
+            wait_cycles(strobe + 2 - cycle);
+            b = line_count - 1;
+            if ((line_pair[b] == a) != (round == 0))
+                miss($sformatf("bench: B strobe in phase %s a schedule restart taken as %s", round == 0 ? "before" : "after",
+                               pairing(line_pair[b] == a)));
+            wait_line(b, 8 * 32 + 200);
+        end
+    endtask
+
+    // A pair strobed in phase while every lane walks a period stays paired, and each B sample is summed
+    // with the A sample of its own index, about half a period of walk earlier. The line is long enough to
+    // reach the fourth row of every bank.
+    task automatic run_drift_pair(bit alone);
+        int  a;
+        int  b;
+        int  coherent;
+        real direction;
+        if (alone) begin
+            cycle_limit = 30000;
+            start_run(0.02, 0.98, 0.98, 0.02, MODE_ECHO);
+            setup_line(ROLE_A, 15, -1, -1, 0, a);
+            wait_line(a, 400);
+            direction = 1.0;
+        end else begin
+            cycle_limit = cycle + 30000;
+            direction = -1.0;
+        end
+
+        // after the drift run each lane is a period off its start, and walks back
+        walk(0, lane_edge[0] + 8, 23000, -direction);
+        walk(1, lane_edge[1] + 8, 24000, direction);
+        walk(2, lane_edge[2] + 8, 25000, -direction);
+        walk(3, lane_edge[3] + 8, 26000, direction);
+        coherent = coherent_pairs;
+        set_frames(first_frame_from(cycle + 40), 3400, MODE_RANDOM, 0, 0, 0);
+        pair_offset(1599, 2, random_below(8), 0, a, b);
+        if (line_pair[b] != a)
+            miss("bench: B line strobed in phase taken as unpaired");
+        wait_line(b, 8 * 1600 + 200);
+        while (lane_edge[3] < lane_walk_until[3])
+            wait_cycles(100);
+        for (int t = 0; t < 4; t++)
+            if (lane_edge[t] < lane_walk_until[t])
+                miss($sformatf("lane %0d walk did not end", t));
+        if (coherent_pairs != coherent + 1)
+            miss("the pair was not checked as strobed in one phase");
+    endtask
+
     task automatic finish_run();
         if (current_line >= 0 && !line_done[current_line]) begin
             misses++;
@@ -2355,6 +2547,9 @@
         floor_beat = 0;
         accept_from = NEVER;
         core_reset_active = 1'b1;
+        grid_starts = 0;
+        grid_pending = 1'b1;
+        grid_held = 1'b0;
         for (int t = 0; t < 4; t++) begin
             segment_count[t] = 0;
             open_segment[t] = -1;
@@ -2385,17 +2580,29 @@
         reset_control();
         case (test_name)
             "workload": run_workload();
-            "drift": run_drift();
+            "drift": begin
+                run_drift();
+                run_drift_pair(1'b0);
+            end
             "lane_reset": run_lane_reset();
             "late_lane": run_late_lane();
             "rejoin": run_rejoin();
             "short_stop": run_short_stop();
             "core_reset": run_core_reset();
-            "downlink": run_downlink();
-            "stopped_lane": run_stopped_lane();
+            "downlink": begin
+                run_downlink();
+                run_strobe_phase(1'b0);
+            end
+            "stopped_lane": begin
+                run_stopped_lane();
+                run_restart_pair(1'b0);
+            end
             "saturation": run_saturation();
             "golden": run_golden();
             "test_mode": run_test_mode();
+            "strobe_phase": run_strobe_phase(1'b1);
+            "restart_pair": run_restart_pair(1'b1);
+            "drift_pair": run_drift_pair(1'b1);
             default: miss($sformatf("unknown run %s", test_name));
         endcase
         wait_idle(2000);
