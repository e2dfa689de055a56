--- a/tb/mbf_cluster_tb.sv
+++ b/tb/mbf_cluster_tb.sv
@@ -562,6 +562,8 @@
     int  line_start_cycle [MAX_LINES];
     bit  line_done [MAX_LINES];
     int  line_epoch [MAX_LINES];
+    int  line_grid [MAX_LINES];
+    int  line_expected_start [MAX_LINES];
     int  line_status_cycle [MAX_LINES];
     int  line_first_word [MAX_LINES];
     int  line_last_word [MAX_LINES];
@@ -575,6 +577,18 @@
     int map_frame;
     int map_epoch;
 
+    // schedule starts that set the frame grid again; the last learned map holds until the next one
+    int grid_starts;
+    bit grid_pending;
+    bit grid_held;
+
+    // the pending start where the bench can place it: its cycle t = 0, the cycles from there to the last lane,
+    // and the grid edge of its first join
+    bit start_exact;
+    int start_first;
+    int start_late;
+    int start_grid;
+
     function automatic int frame_cycle(int frame);
         return map_cycle + 8 * (frame - map_frame);
     endfunction
@@ -636,9 +650,15 @@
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
+        int early;
         l = line_count++;
         s = set_count++;
         lines_since_reset++;
@@ -654,15 +674,13 @@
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
         line_blind[l] = 1'b0;
         line_due[l] = -1;
+        line_expected_start[l] = -1;
+        early = 0;
 
         // A strobe sampled in t = 2 to 5 of a start that the run placed takes the frame of the first join, and
         // one sampled from t = 6 on the first grid edge from S + 3.
@@ -672,12 +690,55 @@
             line_due[l] = placed_grid;
             if (c + 1 >= placed_start + 6)
                 line_due[l] = placed_grid + 8 * ((c + 1 + STROBE_LEAD - placed_grid + 7) / 8);
-        end else if (c < blind_until)
+            else
+                early = c + 1 - placed_start;
+        end else if (start_exact) begin
+            if (c <= start_first)
+                line_blind[l] = 1'b1;
+            else if (c < start_first + 5)
+                early = c + 1 - start_first;
+        end else if (c < blind_until) begin
             line_blind[l] = 1'b1;
-        else if (c < sure_from)
+        end else if (c < sure_from) begin
             miss($sformatf("bench: the strobe in cycle %0d may meet the start of the schedule", c));
+        end
+
+        // The same for a start that the bench placed after a schedule stop. Strobes at t = 0 and 1 hold it off.
+        if (start_exact && !line_blind[l] && !map_known) begin
+            line_expected_start[l] = start_grid;
+            if (c + 1 >= start_first + 6)
+                line_expected_start[l] = start_grid + 8 * ((c + 1 + STROBE_LEAD - start_grid + 7) / 8);
+        end
+
+        // a strobe past the blind cycles comes after the pending schedule start, which set a new grid
+        if (grid_pending && !line_blind[l]) begin
+            grid_starts++;
+            grid_pending = 1'b0;
+            grid_held = 1'b0;
+        end
+        line_grid[l] = grid_starts;
+
+        // an A line strobed before R runs on the new grid but was strobed before it was set
+        if (early > 0 && shadow_role == ROLE_A)
+            line_grid[l] = grid_starts - 1;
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
+        if (start_exact && c >= start_first - 1 && c < start_first + 6)
+            $display("line %0d: %s strobe sampled in cycle t = %0d of the start in cycle %0d (lanes %0d cycles apart)", l,
+                     shadow_role == ROLE_B ? "B" : "A", c + 1 - start_first, start_first, start_late);
+
+        // while the schedule is stopped the grid holds, so a blind line takes its frame from the last map
         line_known[l] = 1'b0;
-        if (map_known) begin
+        if (map_known || (line_blind[l] && grid_held)) begin
             line_first[l] = first_frame_from(c + 1 + STROBE_LEAD);
             line_start_cycle[l] = frame_cycle(line_first[l]);
             line_known[l] = 1'b1;
@@ -1003,6 +1064,8 @@
         int seen;
         if (line_known[l] && start != line_start_cycle[l])
             return;
+        if (line_known[l] && line_blind[l])
+            return;
         k = frame_by_latency(start, agreeing, seen);
         if (line_blind[l]) begin
             line_first[l] = k;
@@ -1024,6 +1087,7 @@
                 miss($sformatf("line %0d: sample 0 is frame %0d by the schedule, %0d by the lanes", l, first_frame_from(start), k));
         end else begin
             map_known = 1'b1;
+            grid_held = 1'b1;
             map_cycle = start;
             map_frame = k;
             check_first_phase(k, start);
@@ -1043,6 +1107,9 @@
         activate(line_first[l], line_set[l]);
         if (start < line_strobe[l] + 1 + STROBE_LEAD)
             miss($sformatf("line %0d: sample 0 at cycle %0d, within the strobe lead of its strobe in cycle %0d", l, start, line_strobe[l]));
+        if (line_expected_start[l] >= 0 && start != line_expected_start[l])
+            miss($sformatf("line %0d: sample 0 at cycle %0d, expected %0d on the grid of the start in cycle %0d", l, start,
+                           line_expected_start[l], start_first));
         if (line_due[l] >= 0 && start != line_due[l])
             miss($sformatf("line %0d: strobe sampled at t = %0d of the start in cycle %0d, sample 0 at cycle %0d, expected %0d",
                            l, line_strobe[l] + 1 - placed_start, placed_start, start, line_due[l]));
@@ -1394,6 +1461,8 @@
             join_candidates = 3;
             blind_until = c + 1;
             sure_from = c + 40;
+            start_exact = place_start(c + 1, start_first, start_late);
+            start_grid = start_first + (start_late > 0 ? 13 : 12);
         end
         if (open_segment[0] < 0 && open_segment[1] < 0 && open_segment[2] < 0 && open_segment[3] < 0
                 && (lane_watch_resume[0] || lane_waits[0]) && (lane_watch_resume[1] || lane_waits[1])
@@ -1431,12 +1500,67 @@
         golden_checked++;
     endtask
 
+    // The next start from cycle from on, where the bench can place it. A word that a lane edge writes in
+    // the cycle from core edge Q is visible from cycle Q + 2, and t = 0 is the first cycle in which a beat-0
+    // head is. A tile that dropped out at a lane stop has read past the slot of the lane's first word after
+    // it, so that word is never visible. The start is placed only when every lane shows its head within
+    // cycles t = 0 to 3, no lane edge is close to the next core edge, and no lane walks, stops or leaves a
+    // reset before then.
+    function automatic bit place_start(int from, output int first, output int late);
+        int earliest;
+        int latest;
+        bit clear;
+        clear = !lanes_on_core_clock;
+        earliest = NEVER;
+        latest = -NEVER;
+        for (int t = 0; t < 4; t++) begin
+            int  label;
+            int  index;
+            int  q;
+            real e;
+            if (!rst_lane_n[t] || lane_held[t] || lane_reset_alone[t] || lane_high_edges[t] < 3)
+                clear = 1'b0;
+            label = lane_last_index[t] + lane_offset[t];
+            if (lane_stop_from[t] != NEVER && lane_stop_until[t] == NEVER)
+                clear = 1'b0;
+            else if (lane_stop_until[t] != NEVER && lane_stop_until[t] + lane_offset[t] + 1 > label)
+                label = lane_stop_until[t] + lane_offset[t] + 1;
+
+            // a tile that was waiting when its lane stopped sees the first word, so a beat-0 word there is left out
+            if (lane_stop_until[t] != NEVER && lane_stop_until[t] >= lane_last_index[t] && (lane_stop_until[t] + lane_offset[t]) % 8 == 0)
+                clear = 1'b0;
+            label = 8 * ((label + 7) / 8);
+            forever begin
+                index = label - lane_offset[t];
+                e = (lane_edge_time(t, index) - core_origin) / period;
+                q = $rtoi($floor(e));
+                if (q + 2 >= from)
+                    break;
+                label += 8;
+            end
+            if (e - q > 0.97 || lane_invalid_until[t] > lane_last_index[t] && lane_invalid_from[t] <= index
+                    || lane_walk_until[t] > lane_last_index[t] && lane_walk_from[t] < index
+                    || lane_burst_at[t] + 2 * lane_burst_words[t] + 1 > lane_last_index[t] && lane_burst_at[t] <= index
+                    || lane_slip_at[t] > lane_last_index[t] && lane_slip_at[t] <= index
+                    || lane_skip_at[t] > lane_last_index[t] && lane_skip_at[t] <= index)
+                clear = 1'b0;
+            if (q + 2 < earliest)
+                earliest = q + 2;
+            if (q + 2 > latest)
+                latest = q + 2;
+        end
+        first = earliest;
+        late = latest - earliest;
+        return clear && late <= 3 && earliest > from;
+    endfunction
+
     // with every tile out and the line over, the schedule stops and starts again as after a reset
     task automatic schedule_stopped();
         for (int t = 0; t < 4; t++)
             lane_watch_resume[t] = 1'b0;
         map_known = 1'b0;
         map_epoch++;
+        grid_pending = 1'b1;
         pending_first_join = 1;
         join_after = $realtime + 3.0 * period;
         join_sure = join_after;
@@ -1462,6 +1586,8 @@
             if (sure_from == NEVER || resume + 32 > sure_from)
                 sure_from = resume + 32;
         end
+        start_exact = place_start(cycle + 1, start_first, start_late);
+        start_grid = start_first + (start_late > 0 ? 13 : 12);
         restarts++;
     endtask
 
@@ -1685,6 +1811,9 @@
         current_line = -1;
         map_known = 1'b0;
         map_epoch++;
+        grid_pending = 1'b1;
+        grid_held = 1'b0;
+        start_exact = 1'b0;
         reset_control();
         #(low_time);
         rst_core_n = 1'b1;
@@ -1885,6 +2014,7 @@
         int at;
         int a;
         int b;
+        int strobe;
         cycle_limit = 36000;
         start_run(0.30, 0.55, 0.20, 0.70, MODE_ECHO);
         setup_line(ROLE_A, 15, -1, -1, 0, a);
@@ -1899,12 +2029,16 @@
         a = line_count - 1;
         at = place_setup(cycle + 100, ROLE_B);
         wait_line(a, 17000);
-        place_strobe(cycle + 1);
-        wait_cycles(3);
+
+        // a B strobe out of phase with the A strobe is unpaired, so it waits for the next cycle in phase
+        strobe = line_strobe[a] + 8 * ((cycle + 8 - line_strobe[a]) / 8);
+        place_strobe(strobe);
+        wait_cycles(strobe + 2 - cycle);
         b = line_count - 1;
         wait_line(b, 17000);
         if (line_role[b] != ROLE_B || line_pair[b] != a)
-            miss("workload B line was not paired");
+            miss($sformatf("workload B line, strobed in phase %0d of the A line, was %s", (line_strobe[b] - line_strobe[a]) % 8,
+                           pairing(line_pair[b] == a)));
         $display("FIGURE cycles_per_sample %0.3f", real'(line_last_word[b] + 1 - line_first_word[b]) / real'(line_len[b] + 1));
     endtask
 
@@ -1917,6 +2051,7 @@
     task automatic run_drift();
         int a;
         int b;
+        int latency_floor;
         cycle_limit = 48000;
         walk(0, 1500, 30000, -1.0);
         walk(1, 2500, 34000, 1.0);
@@ -1937,8 +2072,14 @@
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
@@ -2341,8 +2482,9 @@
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
@@ -2355,8 +2497,9 @@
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
@@ -2601,6 +2744,307 @@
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
+    // Every lane stops after the last frame of an A line, so the schedule stops at its status word, and
+    // the lanes return so that the bench can place the next start. A strobe is then sampled in cycle t of
+    // that start. A B strobe in phase with the A line pairs only at t = 0 and 1, where its line holds the
+    // start off. After an A strobe, a B strobe in phase once that line has ended pairs only from t = 6 (R) on.
+    task automatic start_strobe_round(int role, int t);
+        int x;
+        int y;
+        int b;
+        int at;
+        int first;
+        int finish;
+        int lead;
+        int from;
+        int strobe;
+        int stops;
+        int t0;
+        int late;
+        if (!map_known) begin
+            wait_schedule();
+            setup_line(ROLE_A, 15, -1, -1, 0, x);
+            wait_line(x, 400);
+        end
+        at = cycle + 2;
+        place_coefficients(at, 2);
+        at = place_write(at, 8'h00, 15);
+        at = place_setup(at, ROLE_A);
+        first = first_frame_from(at + 2 + STROBE_LEAD + 10);
+        finish = frame_cycle(first + 16) + UPLINK_LATENCY;
+
+        // Each lane stops after beat 1 of the frame after the line and returns at beat 4, so that its first
+        // visible beat-0 word is the next one. The frame that spans the start's beat loads and the frames
+        // before it have no sample index, so the stop lasts until the first samples reach back to zeros only.
+        for (int n = 0; n < 4; n++) begin
+            lane_stop_from[n] = 8 * (first + 16) + 2 - lane_offset[n];
+            lane_stop_until[n] = 8 * (first + 28) + 4 - lane_offset[n];
+        end
+        if (!place_start(finish + 1, t0, late))
+            miss("bench: the start after the lane stop cannot be placed");
+
+        // a B strobe in t is in phase with the A strobe
+        lead = random_below(8);
+        if (role == ROLE_B)
+            lead = ((strobe_for(first, 0) - (t0 + t - 1)) % 8 + 8) % 8;
+        place_strobe(strobe_for(first, lead));
+        wait_cycles(strobe_for(first, 0) + 2 - cycle);
+        x = line_count - 1;
+        if (role == ROLE_B)
+            void'(place_setup(cycle + 2, ROLE_B));
+        stops = restarts;
+        place_strobe(t0 + t - 1);
+        wait_cycles(t0 + t + 1 - cycle);
+        y = line_count - 1;
+        if (restarts != stops + 1 || !start_exact || start_first != t0 || start_late != late || y == x)
+            miss($sformatf("bench: the start was not placed in cycle %0d", t0));
+        $display("start in cycle %0d, lanes %0d cycles apart: %s strobe in t = %0d, line %0d", t0, late, role == ROLE_B ? "B" : "A", t, y);
+
+        if (role == ROLE_B) begin
+            if ((line_pair[y] == x) != (t <= 1))
+                miss($sformatf("bench: B strobe in t = %0d of a start taken as %s", t, pairing(line_pair[y] == x)));
+            wait_line(y, 8 * 16 + 300);
+            return;
+        end
+
+        // for t = 0 and 1 the start comes after the A line, and the B strobe after its R
+        void'(place_setup(cycle + 2, ROLE_B));
+        wait_line(y, 8 * 16 + 300);
+        from = cycle + 2;
+        if (t <= 1 && start_exact && from < start_first + 5)
+            from = start_first + 5;
+        else if (t <= 1 && !start_exact && from < sure_from)
+            from = sure_from;
+        strobe = line_strobe[y] + 8 * ((from - line_strobe[y] + 7) / 8);
+        place_strobe(strobe);
+        wait_cycles(strobe + 2 - cycle);
+        b = line_count - 1;
+        if ((line_pair[b] == y) != (t >= 6))
+            miss($sformatf("bench: B strobe after an A strobe in t = %0d of a start taken as %s", t, pairing(line_pair[b] == y)));
+        wait_line(b, 8 * 16 + 300);
+    endtask
+
+    task automatic run_start_strobe(bit alone);
+        if (alone) begin
+            cycle_limit = 16000;
+            start_run(0.95, 1.05, 0.55, 0.60, MODE_RANDOM);
+        end else begin
+            cycle_limit = cycle + 16000;
+        end
+        for (int t = 0; t < 7; t++)
+            start_strobe_round(ROLE_B, t);
+        for (int t = 0; t < 7; t++)
+            start_strobe_round(ROLE_A, t);
+    endtask
+
+    // Strobes that an A line ignores, in another phase and in the cycle of its status word, leave the B
+    // line in phase paired. Strobes in cycles 1 to 4 after a core reset start no line.
+    task automatic run_ignored_strobe(bit alone);
+        int a;
+        int b;
+        int at;
+        int first;
+        int finish;
+        int strobe;
+        int ignored;
+        if (alone) begin
+            cycle_limit = 4000;
+            start_run(0.25, 0.60, 0.45, 0.80, MODE_RANDOM);
+        end else begin
+            cycle_limit = cycle + 4000;
+        end
+        for (int p = 1; p < 8; p++) begin
+            if (!map_known) begin
+                wait_schedule();
+                setup_line(ROLE_A, 15, -1, -1, 0, a);
+                wait_line(a, 400);
+            end
+            at = cycle + 2;
+            if (p == 1)
+                place_coefficients(at, 2);
+            at = place_write(at, 8'h00, 7);
+            at = place_setup(at, ROLE_A);
+            first = first_frame_from(at + 2 + STROBE_LEAD + 10);
+            place_strobe(strobe_for(first, random_below(8)));
+            wait_cycles(strobe_for(first, 0) + 2 - cycle);
+            a = line_count - 1;
+            finish = line_start_cycle[a] + UPLINK_LATENCY + 8 * 8;
+            void'(place_setup(cycle + 2, ROLE_B));
+            place_strobe(line_strobe[a] + 24 + p);
+            place_strobe((finish - line_strobe[a]) % 8 != 0 ? finish : finish - p);
+            strobe = line_strobe[a] + 8 * ((finish + 1 - line_strobe[a] + 7) / 8);
+            place_strobe(strobe);
+            wait_cycles(strobe + 2 - cycle);
+            b = line_count - 1;
+            if (b != a + 1 || line_pair[b] != a)
+                miss($sformatf("bench: B strobe in phase after strobes ignored in phase %0d taken as %s", p, pairing(line_pair[b] == a)));
+            wait_line(b, 8 * 8 + 200);
+        end
+
+        core_reset_between_frames();
+        ignored = ignored_strobes;
+        for (int i = 1; i <= 4; i++)
+            place_strobe(accept_from - 5 + i);
+        wait_cycles(accept_from + 2 - cycle);
+        if (ignored_strobes != ignored + 4)
+            miss($sformatf("bench: %0d strobes in cycles 1 to 4 after the core reset ignored", ignored_strobes - ignored));
+        wait_schedule();
+        setup_line(ROLE_A, 15, -1, -1, 0, a);
+        wait_line(a, 400);
+        pair_offset(7, 2, random_below(8), 0, a, b);
+        if (line_pair[b] != a)
+            miss("bench: B line strobed in phase after the core reset taken as unpaired");
+        wait_line(b, 8 * 8 + 200);
+    endtask
+
     // the first edge of lane n after time when
     function automatic int lane_index_after(int n, real when);
         int index;
@@ -3063,6 +3507,10 @@
         accept_from = NEVER;
         placed_start = -1;
         core_reset_active = 1'b1;
+        grid_starts = 0;
+        grid_pending = 1'b1;
+        grid_held = 1'b0;
+        start_exact = 1'b0;
         for (int t = 0; t < 4; t++) begin
             segment_count[t] = 0;
             open_segment[t] = -1;
@@ -3106,7 +3554,10 @@
         reset_control();
         case (test_name)
             "workload": run_workload();
-            "drift": run_drift();
+            "drift": begin
+                run_drift();
+                run_drift_pair(1'b0);
+            end
             "lane_reset": run_lane_reset();
             "late_lane", "reset_head": begin
                 if (test_name == "late_lane")
@@ -3127,15 +3578,29 @@
                 run_double_discard();
             end
             "core_reset", "first_strobe": begin
-                if (test_name == "core_reset")
+                if (test_name == "core_reset") begin
                     run_core_reset();
+                    run_ignored_strobe(1'b0);
+                end
                 run_first_strobe();
             end
-            "downlink": run_downlink();
-            "stopped_lane": run_stopped_lane();
+            "downlink": begin
+                run_downlink();
+                run_strobe_phase(1'b0);
+            end
+            "stopped_lane": begin
+                run_stopped_lane();
+                run_restart_pair(1'b0);
+                run_start_strobe(1'b0);
+            end
             "saturation": run_saturation();
             "golden": run_golden();
             "test_mode": run_test_mode();
+            "strobe_phase": run_strobe_phase(1'b1);
+            "restart_pair": run_restart_pair(1'b1);
+            "drift_pair": run_drift_pair(1'b1);
+            "start_strobe": run_start_strobe(1'b1);
+            "ignored_strobe": run_ignored_strobe(1'b1);
             default: miss($sformatf("unknown run %s", test_name));
         endcase
         wait_idle(2000);
