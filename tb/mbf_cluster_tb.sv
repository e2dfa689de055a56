`timescale 1ns / 1ps

module mbf_cluster_tb;

    // fixed latencies of the interface specification
    localparam int UPLINK_LATENCY = 26;
    localparam int STROBE_LEAD = 3;

    localparam int DELAY_DEPTH = 6;
    localparam int MAX_LATENCY = 10;
    localparam int MIN_LATENCY = 2;
    localparam int MAX_CLEARS = 256;

    // the latency bound is 9 cycles plus the write pointer's path to its first synchronizer stage
    localparam real POINTER_PATH = 4.0;

    localparam int MAX_CYCLES = 1 << 17;
    localparam int MAX_FRAMES = 1 << 14;
    localparam int MAX_LABELS = MAX_FRAMES * 8;
    localparam int MAX_LINES = 512;
    localparam int MAX_SETS = 512;
    localparam int MAX_BOUNDS = 4096;
    localparam int MAX_SEGMENTS = 512;
    localparam int MAX_CANDIDATES = 6;
    localparam int MAX_MISSES = 20;
    localparam int NEVER = 32'h3fffffff;

    localparam int ROLE_A = 0;
    localparam int ROLE_B = 1;

    localparam int MODE_RANDOM = 0;
    localparam int MODE_ECHO = 1;
    localparam int MODE_EXTREME = 2;
    localparam int MODE_CODE = 3;
    localparam int MODE_GOLDEN = 4;

    localparam int GOLDEN_MAX_FRAMES = 512;
    localparam int GOLDEN_MAX_EVENTS = 2048;
    localparam int GOLDEN_MAX_WORDS = 4096;

    // ports
    logic        CORE_CLK;
    logic        rst_core_n;
    logic [3:0]  lclk;
    logic [23:0] lane_data [4];
    logic [3:0]  lane_valid;
    logic [3:0]  lane_frame;
    logic [3:0]  rst_lane_n;
    logic [7:0]  dl_data;
    logic        dl_valid;
    logic        dl_strobe;
    wire  [31:0] ul_data;
    wire         ul_valid;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    mbf_cluster dut (
        .CORE_CLK   (CORE_CLK),
        .rst_core_n (rst_core_n),
        .LCLK0      (lclk[0]),
        .lane0_data (lane_data[0]),
        .lane0_valid(lane_valid[0]),
        .lane0_frame(lane_frame[0]),
        .rst_lane0_n(rst_lane_n[0]),
        .LCLK1      (lclk[1]),
        .lane1_data (lane_data[1]),
        .lane1_valid(lane_valid[1]),
        .lane1_frame(lane_frame[1]),
        .rst_lane1_n(rst_lane_n[1]),
        .LCLK2      (lclk[2]),
        .lane2_data (lane_data[2]),
        .lane2_valid(lane_valid[2]),
        .lane2_frame(lane_frame[2]),
        .rst_lane2_n(rst_lane_n[2]),
        .LCLK3      (lclk[3]),
        .lane3_data (lane_data[3]),
        .lane3_valid(lane_valid[3]),
        .lane3_frame(lane_frame[3]),
        .rst_lane3_n(rst_lane_n[3]),
        .dl_data    (dl_data),
        .dl_valid   (dl_valid),
        .dl_strobe  (dl_strobe),
        .ul_data    (ul_data),
        .ul_valid   (ul_valid),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // run settings
    string test_name;
    int    seed;
    real   period;
    real   core_origin;
    int    misses;
    int    rng_state;

    function automatic int unsigned mix(int unsigned value);
        value = value ^ (value >> 16);
        value = value * 32'h7feb352d;
        value = value ^ (value >> 15);
        value = value * 32'h846ca68b;
        value = value ^ (value >> 16);
        return value;
    endfunction

    function automatic int unsigned hash3(int unsigned a, int unsigned b, int unsigned c);
        return mix(a * 32'h9e3779b1 ^ mix(b * 32'h85ebca77 ^ mix(c + 32'h27d4eb2f)));
    endfunction

    function automatic int random_below(int limit);
        rng_state = rng_state + 1;
        return int'(hash3(seed, 32'h51ed270b, rng_state) % limit);
    endfunction

    task automatic miss(string what);
        misses++;
        if (misses <= MAX_MISSES)
            $display("MISS cycle %0d: %s", cycle, what);
        if (misses == MAX_MISSES)
            finish_run();
    endtask

    // core clock
    int  cycle;
    int  next_edge;
    bit  clocks_on;

    function automatic real edge_time(int number);
        return core_origin + number * period;
    endfunction

    initial begin : core_clock
        CORE_CLK = 1'b0;
        cycle = -1;
        next_edge = 0;
        wait (clocks_on);
        forever begin
            #(edge_time(next_edge) - $realtime);
            cycle = next_edge;
            next_edge++;
            CORE_CLK = 1'b1;
            #(period / 2.0);
            CORE_CLK = 1'b0;
        end
    end

    // lane clocks and words
    real lane_start [4];
    real lane_phase [4];
    real lane_walk_step [4];
    int  lane_walk_from [4];
    int  lane_walk_until [4];
    int  lane_stop_from [4];
    int  lane_stop_until [4];
    int  lane_invalid_from [4];
    int  lane_invalid_until [4];
    int  lane_slip_at [4];
    int  lane_skip_at [4];
    int  lane_burst_at [4];
    int  lane_burst_words [4];
    int  lane_early_from [4];
    int  lane_early_until [4];
    real lane_early_shift [4];
    int  lane_resume_label [4];
    bit  lane_join_alone [4];
    // the tile runs one beat behind the join cycles, so its words enter the delay lines a cycle later
    bit  lane_behind [4];
    // the tile's lane is stopped and its tile joins alone with the first whole frame that it reads after
    bit  lane_rejoin_on_resume [4];
    bit  lane_gap_seen [4];
    bit  lane_release_close [4];
    int  lane_edge [4];
    int  lane_offset [4];
    int  lane_high_edges [4];
    bit  lane_reset_alone [4];
    bit  lane_watch_resume [4];
    bit  lane_waits [4];
    bit  lane_held [4];
    bit  lane_started_late [4];
    int  lane_core_high [4];
    int  lane_core_low [4];
    int  clear_count [4];
    int  clear_edge [4][MAX_CLEARS];
    real clear_until [4][MAX_CLEARS];
    real lane_core_release [4];
    int  lane_lost_bound [4];
    int  lane_lost_label [4];
    int  lane_lost_offset [4];
    int  lane_last_written [4];
    real lane_last_rise [4];
    int  lane_last_index [4];
    int  lane_words [4];
    int  lane_write_count [4];
    bit  lanes_on_core_clock;
    real pin_time [4][MAX_LABELS];

    function automatic int word_sample(int tile, int label, int element);
        int frame;
        int value;
        int unsigned noise;
        real amplitude;
        real phase;
        frame = label >> 3;
        noise = hash3(seed + tile, frame, element);
        case (frame_mode[frame])
            MODE_ECHO: begin
                amplitude = 760.0 + 640.0 * $sin(frame * 0.011 + tile);
                phase = frame * 1.53 + 0.45 * (element % 4) + 0.3 * (element / 4) + 0.8 * tile;
                value = $rtoi(amplitude * $sin(phase)) + int'(noise % 129) - 64;
            end
            MODE_EXTREME: begin
                value = hash3(seed + tile, frame, 77) % 2 ? 2047 : -2048;
            end
            MODE_CODE: begin
                value = code_value(frame_code[frame], frame + frame_phase[frame])
                        * ((frame_sign[frame] >> tile) % 2 ? -1 : 1) > 0 ? 2047 : -2048;
            end
            MODE_GOLDEN: begin
                value = golden_lane_word(tile, frame, element / 2);
                value = element % 2 ? value >> 12 : value;
                value = value & 12'hfff;
                value = value >= 2048 ? value - 4096 : value;
            end
            default: begin
                value = int'(noise % 4096) - 2048;
            end
        endcase
        if (value > 2047)
            value = 2047;
        if (value < -2048)
            value = -2048;
        return value;
    endfunction

    function automatic logic [23:0] lane_word(int tile, int label);
        int low;
        int high;
        low = word_sample(tile, label, 2 * (label % 8));
        high = word_sample(tile, label, 2 * (label % 8) + 1);
        return {high[11:0], low[11:0]};
    endfunction

    // labels run with the edge count, so a lane keeps its sample numbers while its phase walks
    task automatic lane_driver(int n);
        real next_time;
        real high_time;
        real drive_delay;
        int  label;
        bit  valid;
        bit  toggled;
        bit  burst;
        lane_edge[n] = 0;
        next_time = core_origin + lane_start[n] * period;
        label = 0;
        valid = 1'b1;
        drive_lane(n, label, valid);
        forever begin
            #(next_time - $realtime);
            toggled = !(lane_edge[n] >= lane_stop_from[n] && lane_edge[n] < lane_stop_until[n]);
            burst = lane_edge[n] >= lane_burst_at[n] && lane_edge[n] < lane_burst_at[n] + 2 * lane_burst_words[n];
            lane_last_rise[n] = $realtime;
            lane_last_index[n] = lane_edge[n];
            if (toggled && !lanes_on_core_clock)
                lclk[n] = 1'b1;
            lane_sampled(n, label, toggled, valid);
            high_time = burst ? period / 4.0 : period / 2.0;
            drive_delay = burst ? 1.0 : 1.0 + 0.1 * random_below(29);
            #(drive_delay);
            lane_edge[n]++;
            if (lane_edge[n] == lane_slip_at[n]) begin
                lane_offset[n]--;
                lane_slipped(n, lane_edge[n] + lane_offset[n]);
            end
            if (lane_edge[n] == lane_skip_at[n]) begin
                lane_offset[n]++;
                lane_skipped(n, lane_edge[n] + lane_offset[n] - 1);
            end
            label = lane_edge[n] + lane_offset[n];
            valid = !(lane_edge[n] >= lane_invalid_from[n] && lane_edge[n] < lane_invalid_until[n]);
            drive_lane(n, label, valid);
            #(high_time - drive_delay);
            lclk[n] = 1'b0;
            if (burst)
                next_time = next_time + period / 2.0;
            else if (lane_edge[n] == lane_burst_at[n] + 2 * lane_burst_words[n] + 1)
                next_time = next_time + period * (lane_burst_words[n] + 1);
            else if (lane_edge[n] > lane_walk_from[n] && lane_edge[n] <= lane_walk_until[n]) begin
                next_time = next_time + period + lane_walk_step[n];
                lane_phase[n] += lane_walk_step[n] / period;
            end else
                next_time = next_time + period;

            // beat 1 early by the shift, beat 2 back on time
            if (label % 8 == 1 && lane_edge[n] >= lane_early_from[n] && lane_edge[n] < lane_early_until[n])
                next_time = next_time - lane_early_shift[n];
            if (label % 8 == 2 && lane_edge[n] > lane_early_from[n] && lane_edge[n] <= lane_early_until[n])
                next_time = next_time + lane_early_shift[n];
        end
    endtask

    task automatic drive_lane(int n, int label, bit valid);
        lane_valid[n] = valid;
        if (valid) begin
            lane_data[n] = lane_word(n, label);
            lane_frame[n] = label % 8 == 0;
        end else begin
            lane_data[n] = 24'(hash3(seed, n, label));
            lane_frame[n] = 1'(hash3(seed, n, label) >> 31);
        end
    endtask

    // core edges that have sampled each lane reset high, as the tile's synchronizer counts them
    always @(posedge CORE_CLK) begin
        for (int t = 0; t < 4; t++) begin
            if (!rst_lane_n[t]) begin
                lane_core_high[t] = 0;
                lane_core_low[t]++;

                // a word visible from edge 2 on is cleared before it is read, until the lane writes again
                if (lane_core_low[t] == 2 && clear_count[t] < MAX_CLEARS) begin
                    clear_edge[t][clear_count[t]] = cycle;
                    clear_until[t][clear_count[t]] = 1.0e30;
                    clear_count[t]++;
                end
            end else begin
                lane_core_low[t] = 0;
                if (lane_core_high[t] < 2) begin
                    lane_core_high[t]++;
                    lane_core_release[t] = $realtime;
                end
            end
        end
    end

    // time of a lane's rising edge, extrapolated from the last one
    function automatic real lane_edge_time(int n, int index);
        return lane_last_rise[n] + (index - lane_last_index[n]) * period;
    endfunction

    // frame data selection
    byte frame_mode [MAX_FRAMES];
    byte frame_code [MAX_FRAMES];
    byte frame_phase [MAX_FRAMES];
    byte frame_sign [MAX_FRAMES];

    function automatic int code_value(int role, int index);
        int code_a [8] = '{1, 1, 1, -1, 1, 1, -1, 1};
        int code_b [8] = '{1, 1, 1, -1, -1, -1, 1, -1};
        return role == ROLE_B ? code_b[index % 8] : code_a[index % 8];
    endfunction

    task automatic set_frames(int first, int count, int mode, int code, int phase, int signs);
        for (int k = first; k < first + count && k < MAX_FRAMES; k++) begin
            frame_mode[k] = byte'(mode);
            frame_code[k] = byte'(code);
            frame_phase[k] = byte'(phase);
            frame_sign[k] = byte'(signs);
        end
    endtask

    // golden case
    int unsigned golden_params [8];
    logic [23:0] golden_lanes [GOLDEN_MAX_FRAMES * 32];
    logic [31:0] golden_downlink [GOLDEN_MAX_EVENTS];
    logic [63:0] golden_uplink [GOLDEN_MAX_WORDS];
    int          golden_first_frame;
    int          golden_origin;
    bit          golden_active;
    int          golden_checked;

    function automatic int golden_lane_word(int tile, int frame, int beat);
        return int'(golden_lanes[((frame - golden_first_frame) * 4 + tile) * 8 + beat]);
    endfunction

    // segments: a tile runs from a start boundary to an end boundary, reading label = beat + offset
    int bound_count;
    int bound_size [MAX_BOUNDS];
    int bound_value [MAX_BOUNDS][MAX_CANDIDATES];
    int bound_trial [MAX_BOUNDS];
    bit bound_dropout [MAX_BOUNDS];
    int segment_count [4];
    int segment_start [4][MAX_SEGMENTS];
    int segment_end [4][MAX_SEGMENTS];
    int segment_offset [4][MAX_SEGMENTS];
    bit segment_loose [4][MAX_SEGMENTS];
    int open_segment [4];
    int floor_beat;

    function automatic int new_bound(int first, int count, int step, bit dropout);
        int id;
        id = bound_count++;
        bound_size[id] = count;
        for (int i = 0; i < count; i++)
            bound_value[id][i] = first + i * step;
        bound_trial[id] = 0;
        bound_dropout[id] = dropout;
        return id;
    endfunction

    function automatic int two_bound(int first, int second, bit dropout);
        if (first == second)
            return new_bound(first, 1, 1, dropout);
        if (first > second)
            return new_bound(second, 2, first - second, dropout);
        return new_bound(first, 2, second - first, dropout);
    endfunction

    function automatic int bound_at(int id);
        return id < 0 ? NEVER : bound_value[id][bound_trial[id]];
    endfunction

    function automatic int bound_low(int id);
        return id < 0 ? NEVER : bound_value[id][0];
    endfunction

    function automatic int bound_high(int id);
        return id < 0 ? NEVER : bound_value[id][bound_size[id] - 1];
    endfunction

    task automatic start_segment(int tile, int bound, int offset);
        int s;
        if (open_segment[tile] >= 0)
            end_segment(tile, new_bound(bound_low(bound), 1, 1, 1'b0));
        s = segment_count[tile]++;
        segment_start[tile][s] = bound;
        segment_end[tile][s] = -1;
        segment_offset[tile][s] = offset;
        segment_loose[tile][s] = 1'b0;
        open_segment[tile] = s;
    endtask

    task automatic end_segment(int tile, int bound);
        if (open_segment[tile] >= 0)
            segment_end[tile][open_segment[tile]] = bound;
        open_segment[tile] = -1;
    endtask

    // returns the label read by the tile's delay lines at beat j, or -1 for zeros
    function automatic int source_label(int tile, int j);
        if (j < floor_beat)
            return -1;
        for (int s = segment_count[tile] - 1; s >= 0; s--) begin
            if (j >= bound_at(segment_start[tile][s]) && j < bound_at(segment_end[tile][s]))
                return j + segment_offset[tile][s];
        end
        return -1;
    endfunction

    // words taken out of order after a lane stop, whose latency is not the lane's
    function automatic bit loose_beat(int tile, int j);
        for (int s = segment_count[tile] - 1; s >= 0; s--) begin
            if (j >= bound_at(segment_start[tile][s]) && j < bound_at(segment_end[tile][s]))
                return segment_loose[tile][s];
        end
        return 1'b0;
    endfunction

    // coefficient sets, one per accepted strobe, and the frame from which each is active
    int set_count;
    int set_coef [MAX_SETS][4][2][4];
    int set_shift [MAX_SETS];
    int set_role [MAX_SETS];
    int active_count;
    int active_frame [MAX_SETS];
    int active_set [MAX_SETS];

    function automatic int set_at(int frame);
        for (int i = active_count - 1; i >= 0; i--)
            if (active_frame[i] <= frame)
                return active_set[i];
        return 0;
    endfunction

    task automatic activate(int frame, int set);
        while (active_count > 0 && active_frame[active_count - 1] >= frame)
            active_count--;
        active_frame[active_count] = frame;
        active_set[active_count] = set;
        active_count++;
    endtask

    // reference arithmetic
    function automatic int signed_bits(int value, int bits);
        int masked;
        masked = value & ((1 << bits) - 1);
        return masked >= (1 << (bits - 1)) ? masked - (1 << bits) : masked;
    endfunction

    function automatic int delay_eighths(int set, int tile, int beam, int element);
        int u;
        int v;
        int d;
        u = 2 * (element % 4) - 3;
        v = 2 * (element / 4) - 3;
        d = (set_coef[set][tile][beam][0] & 127)
            + signed_bits(set_coef[set][tile][beam][1], 6) * u
            + signed_bits(set_coef[set][tile][beam][2], 6) * v
            + ((signed_bits(set_coef[set][tile][beam][3], 6) * (u * u + v * v)) >>> 2);
        if (d < 0)
            d = 0;
        if (d > 8 * DELAY_DEPTH - 9)
            d = 8 * DELAY_DEPTH - 9;
        return d;
    endfunction

    function automatic int element_value(int tile, int frame, int element);
        int label;
        if (frame < 0)
            return 0;
        label = source_label(tile, 8 * frame + element / 2);
        if (label < 0)
            return 0;
        return word_sample(tile, label, 2 * (label % 8) + element % 2);
    endfunction

    function automatic int beam_sum(int tile, int beam, int frame);
        int set;
        int total;
        int d;
        set = set_at(frame);
        total = 0;
        for (int e = 0; e < 16; e++) begin
            d = delay_eighths(set, tile, beam, e);
            total += element_value(tile, frame - d / 8, e) * (8 - d % 8)
                     + element_value(tile, frame - d / 8 - 1, e) * (d % 8);
        end
        return (total + 8) >>> 4;
    endfunction

    function automatic int partial(int tile, int beam, int frame);
        int set;
        int shift;
        int c;
        set = set_at(frame);
        shift = set_shift[set];
        c = 0;
        for (int j = 0; j < 8; j++)
            c += code_value(set_role[set], 7 - j) * beam_sum(tile, beam, frame - j);
        c = (c + (shift > 0 ? 1 << (shift - 1) : 0)) >>> shift;
        if (c > 32767)
            c = 32767;
        if (c < -32768)
            c = -32768;
        return c;
    endfunction

    // lines
    int  line_count;
    int  line_strobe [MAX_LINES];
    int  line_role [MAX_LINES];
    int  line_number [MAX_LINES];
    int  line_len [MAX_LINES];
    int  line_set [MAX_LINES];
    int  line_pair [MAX_LINES];
    bit  line_predicted [MAX_LINES];
    bit  line_known [MAX_LINES];
    int  line_first [MAX_LINES];
    int  line_start_cycle [MAX_LINES];
    bit  line_done [MAX_LINES];
    int  line_epoch [MAX_LINES];
    int  line_status_cycle [MAX_LINES];
    int  line_first_word [MAX_LINES];
    int  line_last_word [MAX_LINES];
    int  current_line;
    int  lines_since_reset;
    int  last_line_since_reset;

    // frame map: frame k's beat 0 enters the delay lines at edge map_cycle + 8 (k - map_frame)
    bit map_known;
    int map_cycle;
    int map_frame;
    int map_epoch;

    function automatic int frame_cycle(int frame);
        return map_cycle + 8 * (frame - map_frame);
    endfunction

    function automatic int first_frame_from(int earliest);
        int k;
        k = map_frame + (earliest - map_cycle) / 8 - 2;
        while (frame_cycle(k) < earliest)
            k++;
        return k;
    endfunction

    // downlink model
    bit [7:0] plan_byte [MAX_CYCLES];
    bit       plan_valid [MAX_CYCLES];
    bit       plan_strobe [MAX_CYCLES];
    int  accept_from;
    bit  core_reset_active;
    int  shadow_line_len;
    int  shadow_shift;
    int  shadow_coef [4][2][4];
    int  shadow_role;
    int  decoder_state;
    int  decoder_length;
    int  decoder_count;
    int  decoder_last;
    bit [7:0] decoder_bytes [264];
    int  pending_kind;
    int  pending_address;
    int  pending_data;
    int  packet_errors;
    int  strobe_errors;
    byte packet_error_log [MAX_CYCLES];
    byte strobe_error_log [MAX_CYCLES];
    int  counted_until;
    int  accepted_strobes;
    int  ignored_strobes;

    task automatic reset_control();
        shadow_line_len = 2047;
        shadow_shift = 3;
        shadow_role = ROLE_A;
        for (int t = 0; t < 4; t++)
            for (int k = 0; k < 2; k++)
                for (int f = 0; f < 4; f++)
                    shadow_coef[t][k][f] = 0;
        decoder_state = 0;
        pending_kind = 0;
        counted_until = cycle;
        lines_since_reset = 0;
        last_line_since_reset = -1;
    endtask

    function automatic bit line_active(int c);
        if (current_line < 0)
            return 1'b0;
        if (line_known[current_line])
            return c <= line_start_cycle[current_line] + UPLINK_LATENCY + 8 * (line_len[current_line] + 1);
        return 1'b1;
    endfunction

    task automatic accept_strobe(int c);
        int l;
        int s;
        l = line_count++;
        s = set_count++;
        lines_since_reset++;
        line_strobe[l] = c;
        line_epoch[l] = map_epoch;
        line_role[l] = shadow_role;
        line_number[l] = lines_since_reset % 32;
        line_len[l] = shadow_line_len;
        line_set[l] = s;
        set_shift[s] = shadow_shift;
        set_role[s] = shadow_role;
        for (int t = 0; t < 4; t++)
            for (int k = 0; k < 2; k++)
                for (int f = 0; f < 4; f++)
                    set_coef[s][t][k][f] = shadow_coef[t][k][f];
        line_pair[l] = -1;
        if (shadow_role == ROLE_B && last_line_since_reset >= 0 && line_role[last_line_since_reset] == ROLE_A
                && line_len[last_line_since_reset] == shadow_line_len)
            line_pair[l] = last_line_since_reset;
        line_done[l] = 1'b0;
        line_first_word[l] = -1;
        line_predicted[l] = map_known;
        line_blind[l] = 1'b0;
        line_due[l] = -1;

        // A strobe sampled in t = 2 to 5 of a start that the run placed takes the frame of the first join, and
        // one sampled from t = 6 on the first grid edge from S + 3.
        if (placed_start >= 0 && !map_known) begin
            if (c + 1 < placed_start + 2)
                miss($sformatf("bench: the strobe in cycle %0d holds off the start placed in cycle %0d", c, placed_start));
            line_due[l] = placed_grid;
            if (c + 1 >= placed_start + 6)
                line_due[l] = placed_grid + 8 * ((c + 1 + STROBE_LEAD - placed_grid + 7) / 8);
        end else if (c < blind_until)
            line_blind[l] = 1'b1;
        else if (c < sure_from)
            miss($sformatf("bench: the strobe in cycle %0d may meet the start of the schedule", c));
        line_known[l] = 1'b0;
        if (map_known) begin
            line_first[l] = first_frame_from(c + 1 + STROBE_LEAD);
            line_start_cycle[l] = frame_cycle(line_first[l]);
            line_known[l] = 1'b1;
            activate(line_first[l], s);
        end
        last_line_since_reset = l;
        current_line = l;
        accepted_strobes++;
    endtask

    task automatic apply_pending(int c);
        if (pending_kind == 1) begin
            if (pending_address == 8'h00)
                shadow_line_len = pending_data & 16'h7ff;
            else if (pending_address == 8'h01)
                shadow_shift = pending_data & 3;
            else if (pending_address >= 8'h10 && pending_address <= 8'h2f)
                shadow_coef[(pending_address - 16) / 8][((pending_address - 16) / 4) % 2][(pending_address - 16) % 4]
                    = pending_data & ((pending_address % 4) == 0 ? 16'h7f : 16'h3f);
            else
                packet_error_log[c]++;
        end else if (pending_kind == 2) begin
            shadow_role = pending_data & 1;
        end else if (pending_kind == 3) begin
            packet_error_log[c]++;
        end
        pending_kind = 0;
    endtask

    task automatic decoder_step(int c);
        bit [7:0] check;
        if (!plan_valid[c]) begin
            if (decoder_state == 1 && c - decoder_last >= 32) begin
                decoder_state = 0;
                packet_error_log[c + 1]++;
            end
            return;
        end
        if (decoder_state == 0) begin
            if (plan_byte[c] == 8'ha5) begin
                decoder_state = 1;
                decoder_count = 0;
                decoder_last = c;
            end
            return;
        end
        decoder_bytes[decoder_count] = plan_byte[c];
        decoder_count++;
        decoder_last = c;
        if (decoder_count < 2 || decoder_count < int'(decoder_bytes[1]) + 3)
            return;
        decoder_state = 0;
        check = 8'h00;
        for (int i = 0; i < decoder_count - 1; i++)
            check ^= decoder_bytes[i];
        if (check != decoder_bytes[decoder_count - 1])
            pending_kind = 3;
        else if (decoder_bytes[0] == 8'h01 && decoder_bytes[1] == 8'd3) begin
            pending_kind = 1;
            pending_address = decoder_bytes[2];
            pending_data = {decoder_bytes[3], decoder_bytes[4]};
        end else if (decoder_bytes[0] == 8'h02 && decoder_bytes[1] == 8'd1) begin
            pending_kind = 2;
            pending_data = decoder_bytes[2];
        end else
            pending_kind = 3;
    endtask

    // model of the cycle that ended at this edge
    always @(posedge CORE_CLK) begin
        int c;
        c = cycle - 1;
        if (c >= 0 && !core_reset_active && c >= accept_from) begin
            if (plan_strobe[c]) begin
                if (line_active(c))
                    strobe_error_log[c]++;
                else
                    accept_strobe(c);
            end
            apply_pending(c);
            decoder_step(c);
        end else if (c >= 0 && plan_strobe[c]) begin
            ignored_strobes++;
        end
    end

    // downlink driver
    initial begin : downlink_driver
        dl_valid = 1'b0;
        dl_data = 8'h00;
        dl_strobe = 1'b0;
        forever begin
            @(posedge CORE_CLK);
            #(2.0);
            dl_valid = plan_valid[cycle];
            dl_data = plan_valid[cycle] ? plan_byte[cycle] : 8'(hash3(seed, cycle, 5));
            dl_strobe = plan_strobe[cycle];
        end
    end

    int plan_cursor;
    byte packet_bytes [300];
    int packet_size;

    function automatic void build_packet(int command, int length, int payload0, int payload1, int payload2, int check_flip);
        bit [7:0] check;
        packet_size = 0;
        packet_bytes[packet_size++] = 8'ha5;
        packet_bytes[packet_size++] = byte'(command);
        packet_bytes[packet_size++] = byte'(length);
        for (int i = 0; i < length; i++)
            packet_bytes[packet_size++] = byte'(i == 0 ? payload0 : i == 1 ? payload1 : i == 2 ? payload2 : hash3(seed, i, 9));
        check = 8'h00;
        for (int i = 1; i < packet_size; i++)
            check ^= packet_bytes[i];
        packet_bytes[packet_size++] = check ^ byte'(check_flip);
    endfunction

    // places the packet from cycle at, one byte every gap + 1 cycles, and returns the cycle after it
    function automatic int place_packet(int at, int gap);
        for (int i = 0; i < packet_size; i++) begin
            plan_valid[at] = 1'b1;
            plan_byte[at] = packet_bytes[i];
            at += i == packet_size - 1 ? 1 : 1 + gap;
        end
        return at;
    endfunction

    function automatic int place_write(int at, int address, int data);
        build_packet(1, 3, address, data >> 8, data & 255, 0);
        return place_packet(at, 0);
    endfunction

    function automatic int place_setup(int at, int role);
        build_packet(2, 1, role | (hash3(seed, at, 3) & 8'hfe), 0, 0, 0);
        return place_packet(at, 0);
    endfunction

    function automatic int place_bytes(int at, byte value);
        plan_valid[at] = 1'b1;
        plan_byte[at] = value;
        return at + 1;
    endfunction

    task automatic place_strobe(int at);
        plan_strobe[at] = 1'b1;
    endtask

    function automatic int coef_address(int tile, int beam, int field);
        return 16 + 8 * tile + 4 * beam + field;
    endfunction

    // uplink checks
    int  max_latency_milli;
    int  latency_words;
    bit  latency_exempt [4];
    int  data_words;
    int  status_words;
    int  pending_first_join;
    real join_after;
    real join_sure;
    int  placed_start;
    int  placed_grid;
    int  line_due [MAX_LINES];
    int  join_first_offset;
    int  join_candidates;
    int  blind_until;
    int  sure_from;
    bit  line_blind [MAX_LINES];
    int  lane_resets;
    int  core_release_cycle;
    int  first_phase_checks;
    int  restarts;
    bit  storm_done;
    int  sums_at_top;
    int  sums_at_bottom;
    int  cycle_limit;

    function automatic int sum_of(int l, int s, int channel);
        int tile;
        int beam;
        int total;
        tile = channel / 2;
        beam = channel % 2;
        total = partial(tile, beam, line_first[l] + s);
        if (line_pair[l] >= 0)
            total += partial(tile, beam, line_first[line_pair[l]] + s);
        return total;
    endfunction

    // compares a sum with every allowed placement of the tile's open transitions, and narrows them
    task automatic check_sum(int l, int s, int channel, int seen);
        int tile;
        int near [3];
        int near_count;
        int combos;
        int matched;
        int expected;
        bit keep [3][MAX_CANDIDATES];
        int lo_b;
        int hi_b;
        int lo_a;
        int hi_a;
        tile = channel / 2;
        near_count = 0;
        lo_b = 8 * (line_first[l] + s - 16);
        hi_b = 8 * (line_first[l] + s) + 7;
        lo_a = line_pair[l] >= 0 ? 8 * (line_first[line_pair[l]] + s - 16) : lo_b;
        hi_a = line_pair[l] >= 0 ? 8 * (line_first[line_pair[l]] + s) + 7 : hi_b;
        for (int i = 0; i < segment_count[tile]; i++) begin
            int ends [2];
            ends[0] = segment_start[tile][i];
            ends[1] = segment_end[tile][i];
            for (int e = 0; e < 2; e++) begin
                int b;
                b = ends[e];
                if (b >= 0 && bound_size[b] > 1 && near_count < 3
                        && ((bound_high(b) >= lo_b && bound_low(b) <= hi_b)
                            || (bound_high(b) >= lo_a && bound_low(b) <= hi_a))) begin
                    near[near_count++] = b;
                end
            end
        end
        combos = 1;
        for (int i = 0; i < near_count; i++) begin
            combos *= bound_size[near[i]];
            for (int v = 0; v < MAX_CANDIDATES; v++)
                keep[i][v] = 1'b0;
        end
        matched = 0;
        expected = 0;
        for (int combo = 0; combo < combos; combo++) begin
            int rest;
            rest = combo;
            for (int i = 0; i < near_count; i++) begin
                bound_trial[near[i]] = rest % bound_size[near[i]];
                rest = rest / bound_size[near[i]];
            end
            expected = sum_of(l, s, channel);
            if (expected == seen) begin
                matched++;
                for (int i = 0; i < near_count; i++)
                    keep[i][bound_trial[near[i]]] = 1'b1;
            end
        end
        for (int i = 0; i < near_count; i++) begin
            int size;
            size = 0;
            if (matched > 0) begin
                for (int v = 0; v < bound_size[near[i]]; v++)
                    if (keep[i][v])
                        bound_value[near[i]][size++] = bound_value[near[i]][v];
                bound_size[near[i]] = size;
            end
            bound_trial[near[i]] = 0;
        end
        if (matched == 0)
            miss($sformatf("line %0d sample %0d channel %0d: sum %0d, expected %0d%s", l, s, channel, seen, expected,
                           near_count > 0 ? " (or another allowed transition)" : ""));
    endtask

    task automatic check_latency(int l, int s);
        int frames [2];
        frames[0] = line_first[l] + s;
        frames[1] = line_pair[l] >= 0 ? line_first[line_pair[l]] + s : -1;
        for (int f = 0; f < 2; f++) begin
            if (frames[f] < 0)
                continue;
            for (int t = 0; t < 4; t++) begin
                if (latency_exempt[t])
                    continue;
                for (int b = 0; b < 8; b++) begin
                    int j;
                    int label;
                    int milli;
                    j = 8 * frames[f] + b;
                    label = source_label(t, j);
                    if (label < 0 || pin_time[t][label] == 0.0 || loose_beat(t, j))
                        continue;
                    milli = $rtoi(1000.0 * (edge_time(frame_cycle(frames[f]) + b + lane_behind[t]) - pin_time[t][label]) / period);
                    latency_words++;
                    if (milli > max_latency_milli)
                        max_latency_milli = milli;
                    if (milli > 9000 + $rtoi(1000.0 * POINTER_PATH / period) || milli <= 1000 * MIN_LATENCY)
                        miss($sformatf("lane %0d word %0d latency %0.3f cycles", t, label, milli / 1000.0));
                end
            end
        end
    endtask

    // the frame whose beat 0 each lane wrote within the latency bounds before edge c
    function automatic int frame_by_latency(int c, output int lanes_agreeing, output int lanes_seen);
        int found;
        found = -1;
        lanes_agreeing = 0;
        lanes_seen = 0;
        for (int t = 0; t < 4; t++) begin
            int guess;
            if (map_known && (latency_exempt[t] || source_label(t, beat_of_cycle(c)) != beat_of_cycle(c)))
                continue;
            guess = $rtoi((edge_time(c) - core_origin - lane_start[t] * period) / (8.0 * period));
            for (int k = guess - 3; k <= guess + 2; k++) begin
                real latency;
                if (k < 0 || pin_time[t][8 * k] == 0.0)
                    continue;
                latency = (edge_time(c) - pin_time[t][8 * k]) / period;
                if (latency > MIN_LATENCY && latency <= MAX_LATENCY) begin
                    lanes_seen++;
                    if (found < 0)
                        found = k;
                    if (k == found)
                        lanes_agreeing++;
                end
            end
        end
        return found;
    endfunction

    // every line's first word gives the edge of its sample 0, whose frame the lanes name by the latency bounds
    task automatic learn_start(int l, int start);
        int k;
        int agreeing;
        int seen;
        if (line_known[l] && start != line_start_cycle[l])
            return;
        k = frame_by_latency(start, agreeing, seen);
        if (line_blind[l]) begin
            line_first[l] = k;
            line_start_cycle[l] = start;
            line_known[l] = 1'b1;
            activate(k, line_set[l]);
            return;
        end
        if (k < 0) begin
            miss($sformatf("line %0d: no lane frame within the latency bounds of its sample 0 at cycle %0d", l, start));
            k = 0;
        end else if (agreeing != seen) begin
            miss($sformatf("line %0d: lanes disagree on the frame of sample 0 at cycle %0d", l, start));
        end
        if (map_known) begin
            if ((start - map_cycle) % 8 != 0)
                miss($sformatf("line %0d starts at cycle %0d, off the frame schedule", l, start));
            else if (first_frame_from(start) != k)
                miss($sformatf("line %0d: sample 0 is frame %0d by the schedule, %0d by the lanes", l, first_frame_from(start), k));
        end else begin
            map_known = 1'b1;
            map_cycle = start;
            map_frame = k;
            check_first_phase(k, start);
            if (pending_first_join)
                place_first_join();
            for (int t = 0; t < 4; t++) begin
                if (rejoin_label[t] >= 0)
                    place_rejoin(t, rejoin_label[t], rejoin_low[t], rejoin_high[t]);
                rejoin_label[t] = -1;
            end
        end
        if (line_known[l])
            return;
        line_first[l] = first_frame_from(start);
        line_start_cycle[l] = start;
        line_known[l] = 1'b1;
        activate(line_first[l], line_set[l]);
        if (start < line_strobe[l] + 1 + STROBE_LEAD)
            miss($sformatf("line %0d: sample 0 at cycle %0d, within the strobe lead of its strobe in cycle %0d", l, start, line_strobe[l]));
        if (line_due[l] >= 0 && start != line_due[l])
            miss($sformatf("line %0d: strobe sampled at t = %0d of the start in cycle %0d, sample 0 at cycle %0d, expected %0d",
                           l, line_strobe[l] + 1 - placed_start, placed_start, start, line_due[l]));
    endtask

    // beat-0 words that can start the schedule: visible once it may start, and not a lane's first word after
    // a stop, which its tile has read past
    function automatic bit may_start(int t, int label);
        real pin;
        pin = pin_time[t][label];
        return pin != 0.0 && pin >= join_after && label != lane_resume_label[t] && !lane_started_late[t];
    endfunction

    // The cycles in which a beat-0 word that may start the schedule can become visible and be read at once,
    // so that it is a fresh head in the next cycle. A word visible from edge 2 of a lane reset on is cleared
    // before it is read. Returns 0 when the word is never a fresh head.
    function automatic bit fresh_cycles(int t, int label, output int low, output int high);
        real pin;
        low = NEVER;
        high = NEVER;
        if (label < 0 || label >= MAX_LABELS || !may_start(t, label))
            return 1'b0;
        pin = pin_time[t][label];
        visible_cycles(pin, low, high);
        for (int i = 0; i < clear_count[t]; i++) begin
            if (pin >= clear_until[t][i] || high < clear_edge[t][i])
                continue;
            if (low >= clear_edge[t][i])
                return 1'b0;
            high = clear_edge[t][i] - 1;
        end
        return 1'b1;
    endfunction

    // whether a start from a head visible in t = 0 can see, and can miss, a fresh beat-0 head of another
    // lane visible in t = 1 to 3
    task automatic later_heads(int first, int frame, output bit can_see, output bit can_miss);
        can_see = 1'b0;
        can_miss = 1'b1;
        for (int t = 0; t < 4; t++) begin
            for (int m = frame - 1; m <= frame + 1; m++) begin
                int low;
                int high;
                if (m < 0 || !fresh_cycles(t, 8 * m, low, high))
                    continue;
                if (high >= first + 1 && low <= first + 3)
                    can_see = 1'b1;
                if (low >= first + 1 && high <= first + 3)
                    can_miss = 1'b0;
            end
        end
    endtask

    // The lane that starts the schedule sets the frame grid: where its clock writes the beat-0 word in the
    // cycle from core edge Q, so that t = 0 is Q + 2, the first join is at t = 12 when another lane shows a
    // fresh beat-0 head in t = 1 to 3 and at t = 11 otherwise, and the grid edges are one later. The
    // starting word is the first that may start it, or any word before the first that is sure to be
    // written. Starts are left out where the lanes are more than three cycles apart.
    task automatic check_first_phase(int k, int start);
        int  latest;
        int  earliest;
        int  expected;
        bit  clear;
        bit  matched;
        real sure;
        clear = 1'b1;
        latest = -NEVER;
        earliest = NEVER;
        for (int t = 0; t < 4; t++) begin
            int q;
            if (lane_started_late[t])
                continue;
            if (pin_time[t][8 * k] == 0.0)
                clear = 1'b0;
            q = $rtoi($floor((pin_time[t][8 * k] - core_origin) / period));
            if (q < earliest)
                earliest = q;
            if (q > latest)
                latest = q;
        end
        sure = 1.0e30;
        for (int t = 0; t < 4; t++)
            for (int m = k - 32; m <= k; m++)
                if (m >= 0 && may_start(t, 8 * m) && pin_time[t][8 * m] >= join_sure && pin_time[t][8 * m] < sure)
                    sure = pin_time[t][8 * m];
        matched = 1'b0;
        expected = -1;
        for (int t = 0; t < 4; t++) begin
            for (int m = k - 32; m <= k; m++) begin
                int low;
                int high;
                if (m < 0 || !fresh_cycles(t, 8 * m, low, high) || pin_time[t][8 * m] > sure)
                    continue;
                for (int first = low; first <= high; first++) begin
                    bit can_see;
                    bit can_miss;
                    later_heads(first, m, can_see, can_miss);
                    if (expected < 0 || pin_time[t][8 * m] == sure)
                        expected = first + (can_see ? 13 : 12) + 8 * (k - m - 1);
                    if ((can_see && (start - first - 13) % 8 == 0) || (can_miss && (start - first - 12) % 8 == 0))
                        matched = 1'b1;
                end
            end
        end
        if (clear && expected >= 0 && latest - earliest <= 3) begin
            first_phase_checks++;
            if (!matched)
                miss($sformatf("schedule start: frame %0d entered the delay lines at cycle %0d, expected %0d", k, start, expected));
        end
    endtask

    // The schedule's first join takes the frame after the first beat-0 word that starts it, and every tile
    // within the lane spread joins with that frame, so the tiles share one bound. A lane that is absent
    // from the start joins alone.
    task automatic place_first_join();
        int  first;
        int  bound;
        real earliest;
        first = -1;
        earliest = 0.0;
        for (int t = 0; t < 4; t++) begin
            for (int k = 0; k < MAX_FRAMES; k++) begin
                int low;
                int high;
                if (fresh_cycles(t, 8 * k, low, high)) begin
                    if (first < 0 || pin_time[t][8 * k] < earliest) begin
                        first = k;
                        earliest = pin_time[t][8 * k];
                    end
                    break;
                end
            end
        end
        bound = new_bound(8 * (first + join_first_offset), join_candidates, 8, 1'b0);
        for (int t = 0; t < 4; t++)
            if (!lane_started_late[t] && !lane_join_alone[t]) begin
                lane_behind[t] = 1'b0;
                start_segment(t, bound, 0);
            end
        pending_first_join = 0;
    endtask

    task automatic check_status(int l, logic [31:0] word);
        int expected_running;
        int sticky_lo;
        int sticky_hi;
        int line_lo;
        int line_hi;
        int status_beat;
        bit bad;
        bad = 1'b0;
        packet_errors = 0;
        strobe_errors = 0;
        for (int c = counted_until + 1; c <= line_start_cycle[l] + UPLINK_LATENCY + 8 * (line_len[l] + 1) - 2; c++) begin
            packet_errors += packet_error_log[c];
            strobe_errors += strobe_error_log[c];
        end
        if (word[30] != line_role[l]) begin
            miss($sformatf("line %0d status role %0d, expected %0d", l, word[30], line_role[l]));
            bad = 1'b1;
        end
        if (word[29] != (line_role[l] == ROLE_B && line_pair[l] < 0)) begin
            miss($sformatf("line %0d status unpaired bit %0d", l, word[29]));
            bad = 1'b1;
        end
        if (word[12:9] != (packet_errors > 15 ? 15 : packet_errors)) begin
            miss($sformatf("line %0d status packet errors %0d, expected %0d", l, word[12:9], packet_errors > 15 ? 15 : packet_errors));
            bad = 1'b1;
        end
        if (word[8:5] != (strobe_errors > 15 ? 15 : strobe_errors)) begin
            miss($sformatf("line %0d status strobe errors %0d, expected %0d", l, word[8:5], strobe_errors > 15 ? 15 : strobe_errors));
            bad = 1'b1;
        end
        if (word[4:0] != 5'(line_number[l])) begin
            miss($sformatf("line %0d status line number %0d, expected %0d", l, word[4:0], line_number[l] % 32));
            bad = 1'b1;
        end
        status_beat = 8 * line_first[l] + 8 * (line_len[l] + 1) + UPLINK_LATENCY - 2;
        sticky_lo = 8 * line_first[l] - (line_start_cycle[l] - line_strobe[l]);
        sticky_hi = status_beat;
        line_lo = 8 * line_first[l];
        line_hi = 8 * (line_first[l] + line_len[l] + 1) - 1;
        for (int t = 0; t < 4; t++) begin
            bit run_lo;
            bit run_hi;
            bit idle_sticky [2];
            bit idle_line [2];
            bit dropped [2];
            for (int side = 0; side < 2; side++) begin
                for (int i = 0; i < segment_count[t]; i++) begin
                    bound_trial[segment_start[t][i]] = side == 0 || segment_start[t][i] < 0 ? 0 : bound_size[segment_start[t][i]] - 1;
                    if (segment_end[t][i] >= 0)
                        bound_trial[segment_end[t][i]] = side == 0 ? 0 : bound_size[segment_end[t][i]] - 1;
                end
                idle_sticky[side] = 1'b0;
                idle_line[side] = 1'b0;
                dropped[side] = 1'b0;
                for (int j = sticky_lo; j <= sticky_hi; j++) begin
                    if (source_label(t, j) < 0) begin
                        idle_sticky[side] = 1'b1;
                        if (j >= line_lo && j <= line_hi)
                            idle_line[side] = 1'b1;
                    end
                end
                for (int i = 0; i < segment_count[t]; i++) begin
                    int b;
                    b = segment_end[t][i];
                    if (b >= 0 && bound_dropout[b] && bound_at(b) >= sticky_lo && bound_at(b) <= sticky_hi)
                        dropped[side] = 1'b1;
                end
                if (side == 0)
                    run_lo = source_label(t, status_beat - 2) >= 0 && source_label(t, status_beat + 2) >= 0;
                else
                    run_hi = source_label(t, status_beat - 2) >= 0 || source_label(t, status_beat + 2) >= 0;
            end
            for (int i = 0; i < segment_count[t]; i++) begin
                if (segment_start[t][i] >= 0)
                    bound_trial[segment_start[t][i]] = 0;
                if (segment_end[t][i] >= 0)
                    bound_trial[segment_end[t][i]] = 0;
            end
            if (!(word[25 + t] == run_lo || word[25 + t] == run_hi)) begin
                miss($sformatf("line %0d status: tile %0d running %0d", l, t, word[25 + t]));
                bad = 1'b1;
            end
            if (!(word[21 + t] == idle_sticky[0] || word[21 + t] == idle_sticky[1]
                    || word[21 + t] == idle_line[0] || word[21 + t] == idle_line[1])) begin
                miss($sformatf("line %0d status: tile %0d not running for a sample %0d", l, t, word[21 + t]));
                bad = 1'b1;
            end
            if (!(word[17 + t] == dropped[0] || word[17 + t] == dropped[1])) begin
                miss($sformatf("line %0d status: tile %0d dropout %0d", l, t, word[17 + t]));
                bad = 1'b1;
            end
            if (word[13 + t] != level_expected[t]) begin
                miss($sformatf("line %0d status: tile %0d level warning %0d, expected %0d", l, t, word[13 + t], level_expected[t]));
                bad = 1'b1;
            end
        end
        if (bad)
            $display("  status word %08h", word);
    endtask

    bit level_expected [4];

    always @(negedge CORE_CLK) begin
        if (checking)
            check_uplink(cycle);
    end

    bit checking;

    task automatic check_uplink(int c);
        logic        valid;
        logic [31:0] word;
        int l;
        valid = ul_valid;
        word = ul_data;
        if (core_reset_active) begin
            if (valid !== 1'b0)
                miss("ul_valid during core reset");
            return;
        end
        if (valid !== 1'b1 && valid !== 1'b0) begin
            miss("ul_valid unknown");
            return;
        end
        l = current_line;
        if (valid == 1'b0) begin
            if (word !== 32'h0)
                miss($sformatf("ul_data %08h while ul_valid is 0", word));
            if (l >= 0 && !line_done[l]) begin
                if (line_known[l]) begin
                    int offset;
                    offset = c - line_start_cycle[l] - UPLINK_LATENCY;
                    if (offset == 8 * (line_len[l] + 1) || (line_role[l] == ROLE_B && offset >= 0 && offset < 8 * (line_len[l] + 1)))
                        miss($sformatf("line %0d: no uplink word at offset %0d", l, offset));
                    if (offset > 8 * (line_len[l] + 1)) begin
                        miss($sformatf("line %0d: no status word", l));
                        line_done[l] = 1'b1;
                    end
                end else if (map_known && c > line_strobe[l] + 1 + STROBE_LEAD + 7 + UPLINK_LATENCY
                                                + (line_role[l] == ROLE_A ? 8 * (line_len[l] + 1) : 0)) begin
                    miss($sformatf("line %0d: no uplink word by cycle %0d", l, c));
                    line_done[l] = 1'b1;
                end
            end
            return;
        end
        if (l < 0 || line_done[l]) begin
            miss($sformatf("uplink word %08h with no line", word));
            return;
        end
        if (word[31] == 1'b0) begin
            int offset;
            int s;
            int channel;
            if (line_role[l] != ROLE_B) begin
                miss($sformatf("data word %08h in an A line", word));
                return;
            end
            if (line_first_word[l] < 0)
                learn_start(l, c - UPLINK_LATENCY);
            offset = c - line_start_cycle[l] - UPLINK_LATENCY;
            s = offset / 8;
            channel = offset % 8;
            if (offset < 0 || s > line_len[l]) begin
                miss($sformatf("line %0d: data word %08h at offset %0d", l, word, offset));
                return;
            end
            if (line_first_word[l] < 0)
                line_first_word[l] = c;
            line_last_word[l] = c;
            data_words++;
            if (word[10:0] != 11'(s) || word[13:11] != 3'(channel))
                miss($sformatf("line %0d: data word %08h, expected sample %0d channel %0d", l, word, s, channel));
            if (channel == 0)
                check_latency(l, s);
            check_sum(l, s, channel, signed_bits(int'(word[30:14]), 17));
            if (word[30:14] == 17'h0fffe)
                sums_at_top++;
            if (word[30:14] == 17'h10000)
                sums_at_bottom++;
            if (golden_active)
                check_golden(c, word);
            return;
        end
        if (line_role[l] == ROLE_A)
            learn_start(l, c - UPLINK_LATENCY - 8 * (line_len[l] + 1));
        if (c != line_start_cycle[l] + UPLINK_LATENCY + 8 * (line_len[l] + 1)) begin
            miss($sformatf("line %0d: status word %08h at cycle %0d, expected %0d", l, word, c,
                           line_start_cycle[l] + UPLINK_LATENCY + 8 * (line_len[l] + 1)));
        end
        status_words++;
        check_status(l, word);
        check_coherence(l);
        if (golden_active)
            check_golden(c, word);
        line_done[l] = 1'b1;
        line_status_cycle[l] = c;
        counted_until = c - 2;
        if (line_blind[l]) begin
            map_known = 1'b0;
            map_epoch++;
            pending_first_join = 1;
            join_after = edge_time(c + 1) - 2.0 * period;
            join_sure = join_after;
            join_first_offset = 0;
            join_candidates = 3;
            blind_until = c + 1;
            sure_from = c + 40;
        end
        if (open_segment[0] < 0 && open_segment[1] < 0 && open_segment[2] < 0 && open_segment[3] < 0
                && (lane_watch_resume[0] || lane_waits[0]) && (lane_watch_resume[1] || lane_waits[1])
                && (lane_watch_resume[2] || lane_waits[2]) && (lane_watch_resume[3] || lane_waits[3]))
            schedule_stopped();
        for (int t = 0; t < 4; t++)
            level_expected[t] = 1'b0;
    endtask

    // strobes of a pair a multiple of 8 cycles apart, on one grid, put sample s of both equally far from them
    int coherent_pairs;

    task automatic check_coherence(int l);
        int a;
        a = line_pair[l];
        if (a < 0 || line_blind[l] || line_blind[a] || line_epoch[l] != line_epoch[a]
                || (line_strobe[l] - line_strobe[a]) % 8 != 0)
            return;
        coherent_pairs++;
        if (8 * (line_first[l] - line_first[a]) != line_strobe[l] - line_strobe[a])
            miss($sformatf("lines %0d and %0d: strobes %0d cycles apart, sample 0 %0d frames apart", a, l,
                           line_strobe[l] - line_strobe[a], line_first[l] - line_first[a]));
    endtask

    task automatic check_golden(int c, logic [31:0] word);
        int index;
        index = golden_checked;
        if (index >= int'(golden_params[2])) begin
            miss($sformatf("golden: word %08h beyond the case", word));
            return;
        end
        if (golden_uplink[index][31:0] !== word || int'(golden_uplink[index][63:32]) != c - golden_origin)
            miss($sformatf("golden: word %08h at offset %0d, the model gives %08h at %0d", word, c - golden_origin,
                           golden_uplink[index][31:0], golden_uplink[index][63:32]));
        golden_checked++;
    endtask

    // with every tile out and the line over, the schedule stops and starts again as after a reset
    task automatic schedule_stopped();
        for (int t = 0; t < 4; t++)
            lane_watch_resume[t] = 1'b0;
        map_known = 1'b0;
        map_epoch++;
        pending_first_join = 1;
        join_after = $realtime + 3.0 * period;
        join_sure = join_after;
        join_first_offset = 1;
        join_candidates = 2;
        blind_until = NEVER;
        sure_from = NEVER;
        for (int t = 0; t < 4; t++) begin
            int resume;
            int first;
            if (lane_waits[t]) begin
                lane_waits[t] = 1'b0;
                lane_resume_label[t] = -1;
                continue;
            end
            first = lane_stop_until[t];
            if (first == NEVER || first <= lane_last_index[t])
                first = lane_invalid_until[t];
            lane_resume_label[t] = first + lane_offset[t];
            resume = $rtoi((lane_edge_time(t, first) - core_origin) / period);
            if (blind_until == NEVER || resume < blind_until)
                blind_until = resume;
            if (sure_from == NEVER || resume + 32 > sure_from)
                sure_from = resume + 32;
        end
        restarts++;
    endtask

    // lane events seen by the drivers
    task automatic lane_sampled(int n, int label, bit toggled, bit valid);
        if (!rst_lane_n[n])
            lane_words[n] = 0;
        else if (toggled && valid)
            lane_words[n]++;
        if (!toggled || !valid) begin
            if (!lane_watch_resume[n] && open_segment[n] >= 0 && rst_lane_n[n] && !core_reset_active)
                lane_lost(n);
            if (lane_rejoin_on_resume[n])
                lane_gap_seen[n] = 1'b1;
            return;
        end
        if (label >= 0 && label < MAX_LABELS)
            pin_time[n][label] = $realtime;
        if (rst_lane_n[n] && lane_core_high[n] == 2 && $realtime > lane_core_release[n] && lane_high_edges[n] < 3) begin
            if (lane_high_edges[n] == 0)
                lane_release_close[n] = $realtime < lane_core_release[n] + 0.01 * period;
            lane_high_edges[n]++;
        end
        if (lane_high_edges[n] < 3)
            return;
        if (clear_count[n] > 0 && clear_until[n][clear_count[n] - 1] > $realtime)
            clear_until[n][clear_count[n] - 1] = $realtime;

        // an edge close to the synchronized release may count or not, which moves the first whole frame
        // only when the third edge is beat 0
        if (lane_reset_alone[n] && lane_release_close[n] && label % 8 == 0)
            miss($sformatf("bench: lane %0d edge too close to its synchronized reset release", n));
        lane_write_count[n]++;
        if (lane_reset_alone[n]) begin
            lane_reset_alone[n] = 1'b0;
            rejoin_alone(n, label);
        end else if (lane_gap_seen[n]) begin
            lane_gap_seen[n] = 1'b0;
            lane_rejoin_on_resume[n] = 1'b0;
            rejoin_after_stop(n, label);
        end else if (lane_watch_resume[n]) begin
            lane_watch_resume[n] = 1'b0;
            lane_resumed(n, label);
        end
        lane_last_written[n] = label;
    endtask

    // the cycles in which a word that a lane edge at time when writes can first be visible
    function automatic void visible_cycles(real when, output int low, output int high);
        real e;
        int  q;
        e = (when - core_origin) / period;
        q = $rtoi($floor(e));
        low = q + 2;
        high = q + 2;
        if (e - q > 0.97)
            high = q + 3;
        if (e - q < 0.0001)
            low = q + 1;
    endfunction

    // A tile that leaves its own reset joins with its lane's first whole frame when that frame's beat-0 word
    // becomes visible in J - 6 to J, J being the join cycle in which the running tiles take the same sample
    // index; from J itself it joins one beat behind. Otherwise it stays out, and a lane on a bound of the
    // window may go either way.
    task automatic rejoin_alone(int n, int label);
        int first;
        int low;
        int high;
        first = 8 * ((label + 7) / 8);
        visible_cycles(lane_edge_time(n, lane_last_index[n] + first - label), low, high);

        // before the first join the grid is not known yet, so the window is placed once it is
        if (!map_known) begin
            rejoin_label[n] = first;
            rejoin_low[n] = low;
            rejoin_high[n] = high;
            return;
        end
        place_rejoin(n, first, low, high);
    endtask

    // A waiting tile whose read pointer ran past the slot of its lane's first word after a stop never reads
    // that word, and joins alone with the first beat-0 word after it.
    task automatic rejoin_after_stop(int n, int label);
        int first;
        int low;
        int high;
        first = 8 * (label / 8 + 1);
        visible_cycles(lane_edge_time(n, lane_last_index[n] + first - label), low, high);
        if (!map_known) begin
            rejoin_label[n] = first;
            rejoin_low[n] = low;
            rejoin_high[n] = high;
            return;
        end
        place_rejoin(n, first, low, high);
    endtask

    task automatic place_rejoin(int n, int first, int low, int high);
        int join_cycle;
        bit in_window [2];
        join_cycle = frame_cycle(first / 8) - 1;
        in_window[0] = low >= join_cycle - 6 && low <= join_cycle;
        in_window[1] = high >= join_cycle - 6 && high <= join_cycle;
        // a beat-0 word that becomes visible in J itself joins one beat behind, at the same sample index
        lane_behind[n] = low == join_cycle;
        if (in_window[0] && in_window[1])
            start_segment(n, new_bound(first, 1, 1, 1'b0), 0);
        else if (in_window[0] || in_window[1])
            start_segment(n, two_bound(first, NEVER, 1'b0), 0);
        else
            $display("lane %0d: beat-0 word of label %0d visible in cycle %0d, outside the window of join cycle %0d",
                     n, first, low, join_cycle);
    endtask

    int rejoin_label [4];
    int rejoin_low [4];
    int rejoin_high [4];

    // a running tile reads the word after the lane's last one, finds a stale lap bit and drops out there
    task automatic lane_lost(int n);
        int j;
        lane_lost_label[n] = lane_last_written[n];
        lane_lost_offset[n] = segment_offset[n][open_segment[n]];
        j = lane_last_written[n] + 1 - lane_lost_offset[n];
        lane_lost_bound[n] = new_bound(j, 1, 1, 1'b1);
        end_segment(n, lane_lost_bound[n]);
        lane_watch_resume[n] = 1'b1;
    endtask

    // The tile reads the slot after the lane's last word one edge before that word's successor is due in
    // the delay lines. If the lane has written its next word there by then, the tile takes the words that
    // follow early by the gap until a beat-0 test fails. Otherwise it drops out on the stale lap bit and its
    // read pointer has passed the slot, so the lane's first word after the stop is never read.
    task automatic lane_resumed(int n, int label);
        int  gap;
        int  j;
        int  fail;
        int  s;
        int  rejoin;
        real read_time;
        bit  early;
        bit  late;
        gap = label - lane_lost_label[n] - 1;
        j = lane_lost_label[n] + 1 - lane_lost_offset[n];
        early = 1'b1;
        late = 1'b1;
        if (map_known) begin
            read_time = edge_time(map_cycle + j - 8 * map_frame - 1);
            early = $realtime < read_time + 0.02 * period;
            late = $realtime > read_time - 0.02 * period;
        end
        rejoin = 8 * (label / 8 + 1);
        if (early) begin
            fail = j;
            while (((fail % 8 == 0) == ((fail + lane_lost_offset[n] + gap) % 8 == 0)) && fail < j + 16)
                fail++;
            if (fail == j + 16)
                miss($sformatf("bench: lane %0d gap of %0d words passes every beat-0 test", n, gap));
            s = segment_count[n]++;
            segment_start[n][s] = lane_lost_bound[n];
            segment_end[n][s] = late ? two_bound(j, fail, 1'b1) : new_bound(fail, 1, 1, 1'b1);
            segment_offset[n][s] = lane_lost_offset[n] + gap;
            segment_loose[n][s] = 1'b1;
            bound_dropout[lane_lost_bound[n]] = 1'b0;
            rejoin = 8 * ((fail + lane_lost_offset[n] + gap) / 8 + 1);
            start_segment(n, late ? two_bound(8 * (label / 8 + 1), rejoin, 1'b0) : new_bound(rejoin, 1, 1, 1'b0), 0);
        end else begin
            start_segment(n, new_bound(rejoin, 1, 1, 1'b0), 0);
        end
    endtask

    // a repeated word shifts the tile's labels by one until the next beat-0 test fails
    task automatic lane_slipped(int n, int repeated);
        int j;
        int fail;
        if (open_segment[n] < 0)
            return;
        j = repeated + 1 - segment_offset[n][open_segment[n]];
        fail = j;
        while (fail % 8 != 0 && fail % 8 != 1)
            fail++;
        start_segment(n, new_bound(j, 1, 1, 1'b0), segment_offset[n][open_segment[n]] - 1);
        end_segment(n, new_bound(fail, 1, 1, 1'b1));
        start_segment(n, new_bound(8 * ((fail + 1) / 8 + 1), 1, 1, 1'b0), 0);
    endtask

    // a missing word shifts the labels the other way until a beat-0 test fails
    task automatic lane_skipped(int n, int missing);
        int j;
        int fail;
        if (open_segment[n] < 0)
            return;
        j = missing - segment_offset[n][open_segment[n]];
        fail = j;
        while (fail % 8 != 7 && fail % 8 != 0)
            fail++;
        start_segment(n, new_bound(j, 1, 1, 1'b0), segment_offset[n][open_segment[n]] + 1);
        end_segment(n, new_bound(fail, 1, 1, 1'b1));
        start_segment(n, new_bound(8 * ((fail + 1) / 8 + 1), 1, 1, 1'b0), 0);
    endtask

    // resets
    task automatic reset_all(real low_time, bit lanes_too);
        core_reset_active = 1'b1;
        rst_core_n = 1'b0;
        if (lanes_too)
            rst_lane_n = 4'b0000;
        floor_beat = 8 * ((lane_edge[0] + lane_offset[0]) / 8 + 1);
        for (int t = 0; t < 4; t++) begin
            end_segment(t, new_bound(floor_beat, 1, 1, 1'b0));
            lane_high_edges[t] = 0;
            lane_write_count[t] = 0;
            lane_reset_alone[t] = 1'b0;
            lane_watch_resume[t] = 1'b0;
            lane_resume_label[t] = -1;
            rejoin_label[t] = -1;
        end
        activate(floor_beat / 8, 0);
        current_line = -1;
        map_known = 1'b0;
        map_epoch++;
        reset_control();
        #(low_time);
        rst_core_n = 1'b1;
        for (int t = 0; t < 4; t++) begin
            rst_lane_n[t] = !lane_held[t];
            lane_started_late[t] = lane_held[t];
        end

        // in test mode the lane sides leave reset with the port, and write from the next core edge
        join_after = $realtime + (lanes_on_core_clock ? 0.0 : 3.0) * period;
        join_sure = $realtime + (lanes_on_core_clock ? 0.0 : 9.5) * period;
        join_first_offset = 1;
        join_candidates = 2;
        accept_from = cycle + 1 + 4;
        core_release_cycle = cycle;
        blind_until = accept_from + 2;
        sure_from = accept_from + 36;
        core_reset_active = 1'b0;
        pending_first_join = 1;
    endtask

    function automatic int beat_of_cycle(int c);
        return c - map_cycle + 8 * map_frame;
    endfunction

    // Lane n alone, released so that its first written word is beat release_beat. The tile's synchronizer
    // samples the lane reset on CORE_CLK: the delay lines take zeros from the second core edge after the
    // first that samples it low, and the lane side writes again from the third lane edge after the second
    // core edge that samples it high. assertion_phase places the assertion within its core cycle, and a
    // negative value gives a pulse of exactly the minimum length.
    task automatic lane_reset_pulse(int n, int release_beat, real assertion_phase);
        int third;
        third = lane_edge[n] + 16;
        while ((third + lane_offset[n]) % 8 != release_beat)
            third++;
        lane_reset_to(n, third, assertion_phase, 4.0);
    endtask

    // the same pulse, low_cycles long, with the lane's first written word on edge third
    task automatic lane_reset_to(int n, int third, real assertion_phase, real low_cycles);
        int  synced;
        real spread;
        real release_time;
        real assertion_time;
        real phase;
        synced = $rtoi($floor((lane_edge_time(n, third - 3) - core_origin) / period)) + 1;
        spread = 0.1 + 0.008 * random_below(100);
        release_time = edge_time(synced) - (1.0 + spread) * period;
        assertion_time = release_time - low_cycles * period;
        if (assertion_phase >= 0.0)
            assertion_time -= (1.0 - spread - assertion_phase - $floor(1.0 - spread - assertion_phase)) * period;
        #(assertion_time - $realtime);
        rst_lane_n[n] = 1'b0;
        lane_high_edges[n] = 0;
        lane_write_count[n] = 0;
        phase = ($realtime - core_origin) / period;
        phase = phase - $floor(phase);
        end_segment(n, new_bound(beat_of_cycle(cycle + 3), phase > 0.97 ? 2 : 1, 1, 1'b0));
        #(release_time - $realtime);
        rst_lane_n[n] = 1'b1;
        lane_reset_alone[n] = 1'b1;
        lane_resets++;
    endtask

    task automatic wait_schedule();
        if (sure_from > cycle)
            wait_cycles(sure_from - cycle);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge CORE_CLK);
    endtask

    task automatic wait_line(int l, int limit);
        int deadline;
        deadline = cycle + limit;
        while (!line_done[l] && cycle < deadline)
            @(posedge CORE_CLK);
        if (!line_done[l])
            miss($sformatf("line %0d did not end within %0d cycles", l, limit));
    endtask

    task automatic wait_idle(int limit);
        int deadline;
        deadline = cycle + limit;
        while (current_line >= 0 && !line_done[current_line] && cycle < deadline)
            @(posedge CORE_CLK);
        if (current_line >= 0 && !line_done[current_line])
            miss($sformatf("line %0d did not end within %0d cycles", current_line, limit));
    endtask

    // the cycle of a strobe that makes frame k sample 0, r cycles after the earliest
    function automatic int strobe_for(int k, int r);
        return frame_cycle(k) - 1 - STROBE_LEAD - r;
    endfunction

    task automatic place_coefficients(inout int at, input int style);
        for (int t = 0; t < 4; t++)
            for (int k = 0; k < 2; k++) begin
                int values [4];
                case (style)
                    0: values = '{0, 0, 0, 0};
                    1: values = '{24 + 4 * k, k ? 61 : 3, 2 + t, k ? 63 : 2};
                    default: values = '{random_below(128), random_below(64), random_below(64), random_below(64)};
                endcase
                for (int f = 0; f < 4; f++)
                    at = place_write(at, coef_address(t, k, f), values[f] | (random_below(512) << 7));
            end
    endtask

    // start of every run
    task automatic start_run(real phase0, real phase1, real phase2, real phase3, int mode);
        if (clocks_on) begin
            rephase('{phase0, phase1, phase2, phase3}, mode);
            return;
        end
        lane_start[0] = phase0;
        lane_start[1] = phase1;
        lane_start[2] = phase2;
        lane_start[3] = phase3;
        lane_phase = lane_start;
        set_frames(0, MAX_FRAMES, mode, 0, 0, 0);
        rst_core_n = 1'b0;
        rst_lane_n = 4'b0000;
        test_mode = lanes_on_core_clock;
        scan_en = 1'b0;
        scan_in = 8'h00;
        clocks_on = 1'b1;
        for (int n = 0; n < 4; n++) begin
            automatic int lane = n;
            fork
                lane_driver(lane);
            join_none
        end
        wait_cycles(6);
        #(period / 2.0);
        checking = 1'b1;
        reset_all(4.0 * period, 1'b1);
        wait_cycles(40);
    endtask

    // A run that follows another in one simulation walks the lanes to its own phases, all by one whole
    // number of cycles, while the core and the lanes are held in reset.
    task automatic rephase(real target [4], int mode);
        real shift;
        int  whole;
        wait_idle(20000);
        wait_cycles(20);
        shift = 0.0;
        for (int t = 0; t < 4; t++)
            shift += (lane_phase[t] - target[t]) / 4.0;
        whole = $rtoi($floor(shift + 0.5));
        for (int t = 0; t < 4; t++) begin
            walk(t, lane_edge[t] + 2, 64, target[t] + whole - lane_phase[t]);
            lane_start[t] = target[t] + whole;
        end
        set_frames((lane_edge[0] + lane_offset[0]) / 8 + 2, MAX_FRAMES, mode, 0, 0, 0);
        reset_all(80.0 * period, 1'b1);
        wait_cycles(40);
    endtask

    // runs
    task automatic setup_line(int role, int len, int shift, int style, int strobe_delay, output int l);
        int at;
        at = cycle + 2;
        if (style >= 0)
            place_coefficients(at, style);
        if (shift >= 0)
            at = place_write(at, 8'h01, shift | (random_below(256) << 8));
        at = place_write(at, 8'h00, len | (random_below(32) << 11));
        at = place_setup(at, role);
        place_strobe(at + 1 + strobe_delay);
        wait_cycles(at + 3 + strobe_delay - cycle);
        l = line_count - 1;
    endtask

    // an A line strobed onto a whole frame, and the B line of the same length right after its status
    task automatic pair_at(int len, int style, int gap, output int a, output int b);
        int at;
        int first;
        at = cycle + 2;
        if (style >= 0)
            place_coefficients(at, style);
        at = place_write(at, 8'h00, len);
        at = place_setup(at, ROLE_A);
        first = first_frame_from(at + 2 + STROBE_LEAD + gap);
        place_strobe(strobe_for(first, random_below(8)));
        wait_cycles(strobe_for(first, 0) + 2 - cycle);
        a = line_count - 1;
        at = place_setup(cycle + 2, ROLE_B);
        wait_line(a, 8 * len + 200);
        place_strobe(cycle + 1 + random_below(4));
        wait_cycles(6);
        b = line_count - 1;
    endtask

    task automatic run_workload();
        int at;
        int a;
        int b;
        cycle_limit = 36000;
        start_run(0.30, 0.55, 0.20, 0.70, MODE_ECHO);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        at = cycle + 2;
        place_coefficients(at, 1);
        at = place_write(at, 8'h01, 3);
        at = place_write(at, 8'h00, 2047);
        at = place_setup(at, ROLE_A);
        place_strobe(at + 2);
        wait_cycles(at + 4 - cycle);
        a = line_count - 1;
        at = place_setup(cycle + 100, ROLE_B);
        wait_line(a, 17000);
        place_strobe(cycle + 1);
        wait_cycles(3);
        b = line_count - 1;
        wait_line(b, 17000);
        if (line_role[b] != ROLE_B || line_pair[b] != a)
            miss("workload B line was not paired");
        $display("FIGURE cycles_per_sample %0.3f", real'(line_last_word[b] + 1 - line_first_word[b]) / real'(line_len[b] + 1));
    endtask

    task automatic walk(int n, int from, int edges, real periods);
        lane_walk_from[n] = from;
        lane_walk_until[n] = from + edges;
        lane_walk_step[n] = periods * period / edges;
    endtask

    task automatic run_drift();
        int a;
        int b;
        cycle_limit = 48000;
        walk(0, 1500, 30000, -1.0);
        walk(1, 2500, 34000, 1.0);
        walk(2, 1000, 38000, -1.0);
        walk(3, 600, 41000, 1.0);
        start_run(0.02, 0.98, 0.98, 0.02, MODE_ECHO);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        for (int pair = 0; pair < 5; pair++) begin
            set_frames(first_frame_from(cycle + 40), 1200, pair % 2 ? MODE_RANDOM : MODE_ECHO, 0, 0, 0);
            pair_at(511, pair == 0 ? 1 : 2, 10, a, b);
            wait_line(b, 8 * 512 + 200);
        end
        while (cycle < 42000)
            wait_cycles(100);
        for (int t = 0; t < 4; t++)
            if (lane_edge[t] < lane_walk_until[t])
                miss($sformatf("lane %0d walk did not end", t));
        $display("FIGURE max_lane_latency_cycles %0d.%03d", max_latency_milli / 1000, max_latency_milli % 1000);
        $display("latency monitor: %0d lane words behind data words", latency_words);
        if (latency_words < 100000)
            miss("latency monitor saw too few words");
    endtask

    task automatic reset_storm(int count, int spacing);
        for (int i = 0; i < count; i++) begin
            lane_reset_pulse(i % 4, (i / 4) % 8, i % 3 == 0 ? -1.0 : ((11 * i) % 32 + 0.5) / 32.0);
            wait_cycles(spacing);
        end
        storm_done = 1'b1;
    endtask

    int interrupt_origin;
    int interrupted;

    // 20 interruptions, each lane a quarter slot after the one before, so that never all four are out
    task automatic interrupt_lane(int n);
        for (int i = 0; i < 20; i++) begin
            int length;
            int from;
            length = 1 + (4 * (i % 10) + (i < 10 ? n : (n + 2) % 4)) % 40;
            wait_cycles(interrupt_origin + 100 * i + 25 * n - cycle);
            from = lane_edge[n] + 2 + random_below(8);

            // some lanes lose a beat-0 word first, some resume with one
            if (i % 4 == 1)
                while ((from + lane_offset[n]) % 8 != 0)
                    from++;
            if (i % 4 == 2)
                while ((from + length + lane_offset[n]) % 8 != 0)
                    from++;
            if (i < 10) begin
                lane_stop_from[n] = from;
                lane_stop_until[n] = from + length;
            end else begin
                lane_invalid_from[n] = from;
                lane_invalid_until[n] = from + length;
            end
        end
        interrupted++;
    endtask

    // Each lane's clock stops, and then its valid falls, for 1 to 40 cycles while it runs. The tile
    // drops out at the first failing test and rejoins at the same sample index.
    task automatic run_short_stop();
        int a;
        int b;
        cycle_limit = 3400;
        start_run(0.10, 0.90, 0.50, 0.30, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        interrupt_origin = cycle + 20;
        interrupted = 0;
        for (int t = 0; t < 4; t++) begin
            automatic int lane = t;
            fork
                interrupt_lane(lane);
            join_none
        end
        while (interrupted < 4) begin
            pair_at(63, 2, 10, a, b);
            wait_line(b, 8 * 64 + 200);
        end
    endtask

    task automatic rejoin_storm();
        for (int i = 0; i < 16; i++) begin
            lane_reset_pulse(1 + i % 2, i / 2, ((5 * i) % 16 + 0.5) / 16.0);
            wait_cycles(100);
        end
        storm_done = 1'b1;
    endtask

    // Lanes that start in one cycle and then walk a whole period late or two periods early rejoin after a
    // lane reset at the same sample index. The start puts the first join at t = 11, so that the lanes show
    // their beat-0 words in J - 3. Walked half a period later and one period earlier still, lane 1 shows its
    // beat-0 words in J - 2 or J - 1 and lane 2 in J - 6, the first cycle of the join window, and both
    // rejoin again.
    task automatic run_rejoin();
        int a;
        int b;
        cycle_limit = 4500;
        start_run(0.40, 0.50, 0.45, 0.55, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        walk(1, lane_edge[1] + 8, 200, 1.0);
        walk(2, lane_edge[2] + 8, 200, -2.0);
        wait_line(a, 400);
        wait_cycles(100);
        storm_done = 1'b0;
        fork
            rejoin_storm();
        join_none
        while (!storm_done) begin
            pair_at(63, 2, 10, a, b);
            wait_line(b, 8 * 64 + 200);
        end

        // lane 2 to the early end of the join window
        walk(1, lane_edge[1] + 8, 100, 0.5);
        walk(2, lane_edge[2] + 8, 100, -1.0);
        wait_cycles(120);
        lane_reset_pulse(1, 3, 0.5);
        lane_reset_pulse(2, 5, -1.0);
        pair_at(31, 2, 10, a, b);
        wait_line(b, 8 * 32 + 200);
    endtask

    task automatic swap_phases();
        walk(0, lane_edge[0] + 8, 500, 0.75);
        walk(1, lane_edge[1] + 8, 600, -0.75);
        walk(2, lane_edge[2] + 8, 700, 0.7);
        walk(3, lane_edge[3] + 8, 800, -0.7);
    endtask

    task automatic run_lane_reset();
        int a;
        int b;
        cycle_limit = 16000;
        start_run(0.10, 0.90, 0.15, 0.85, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        for (int half = 0; half < 2; half++) begin
            storm_done = 1'b0;
            fork
                reset_storm(32, 100);
            join_none
            while (!storm_done) begin
                pair_at(199, 2, 10, a, b);
                wait_line(b, 8 * 200 + 200);
            end
            if (half == 0) begin
                swap_phases();
                wait_cycles(900);
            end
        end
        pair_at(31, -1, 10, a, b);
        wait_line(b, 8 * 32 + 200);
        if (lane_resets != 64)
            miss($sformatf("%0d lane resets applied", lane_resets));
    endtask

    // a lane held in reset after the core release leaves it alone, half a period from its edges
    task automatic release_held_lane(int n);
        #(lane_edge_time(n, lane_last_index[n] + 1) + period / 2.0 - $realtime);
        rst_lane_n[n] = 1'b1;
        lane_held[n] = 1'b0;
        lane_reset_alone[n] = 1'b1;
    endtask

    // Lanes one cycle apart start the schedule while the others are still in reset, and those join it
    // alone 100 cycles later, from either side of the starting lanes' phases.
    task automatic run_late_lane();
        int a;
        int b;
        bit held [3][4] = '{'{0, 0, 1, 0}, '{1, 0, 0, 1}, '{0, 1, 1, 0}};
        cycle_limit = 4000;
        lane_held = held[0];
        start_run(0.30, 1.25, 1.10, 0.70, MODE_RANDOM);
        for (int round = 0; round < 3; round++) begin
            if (round > 0) begin
                lane_held = held[round];
                reset_all(4.0 * period, 1'b1);
                wait_cycles(40);
            end
            setup_line(ROLE_A, 15, -1, -1, 0, a);
            if (core_release_cycle + 100 > cycle)
                wait_cycles(core_release_cycle + 100 - cycle);
            for (int t = 0; t < 4; t++)
                if (held[round][t])
                    release_held_lane(t);
            wait_line(a, 400);
            pair_at(31, 2, 10, a, b);
            wait_line(b, 8 * 32 + 200);
        end
    endtask

    task automatic run_core_reset();
        int a;
        int b;
        int at;
        cycle_limit = 28000;
        start_run(0.25, 0.60, 0.45, 0.80, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);

        // reset in the middle of a paired B line, with a packet still arriving
        pair_at(40, 2, 10, a, b);
        wait_cycles(8 * (5 + random_below(30)));
        at = place_write(cycle + 1, 8'h00, 17);
        #(period * (0.1 + 0.1 * random_below(8)));
        reset_all(4.0 * period, 1'b1);
        plan_valid[accept_from - 1] = 1'b1;
        plan_byte[accept_from - 1] = 8'ha5;
        plan_strobe[accept_from - 1] = 1'b1;
        build_packet(1, 3, 8'h00, 0, 20, 0);
        at = place_packet(accept_from, 0);
        plan_strobe[accept_from] = 1'b1;
        wait_cycles(accept_from + 300 - cycle);
        a = line_count - 1;
        if (line_len[a] != 2047 || line_number[a] != 1 || ignored_strobes == 0)
            miss("the strobe of cycle 5 after the core reset was not the one accepted");
        place_strobe(cycle + 2);
        build_packet(7, 0, 0, 0, 0, 0);
        at = place_packet(cycle + 10, 0);
        wait_line(a, 17000);
        wait_schedule();
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);

        // reset in the middle of a long packet, then an unpaired B line across the join
        build_packet(9, 255, 1, 2, 3, 0);
        at = place_packet(cycle + 2, 0);
        wait_cycles(40 + random_below(100));
        #(period * (0.1 + 0.1 * random_below(8)));
        reset_all(4.0 * period, 1'b1);
        at = place_write(sure_from - 10, 8'h00, 30);
        at = place_setup(at, ROLE_B);
        place_strobe(at + 1);
        wait_cycles(at + 4 - cycle);
        b = line_count - 1;
        wait_line(b, 8 * 31 + 300);
        if (line_role[b] != ROLE_B || line_pair[b] >= 0)
            miss("the B line after the core reset was not unpaired");

        // a paired line after the reset, then a reset inside an A line
        pair_at(30, 2, 10, a, b);
        wait_line(b, 8 * 31 + 200);
        at = place_write(cycle + 2, 8'h00, 30);
        at = place_setup(at, ROLE_A);
        place_strobe(at + 1);
        wait_cycles(at + 3 - cycle + 8 * random_below(25));
        #(period * (0.1 + 0.1 * random_below(8)));
        reset_all(4.0 * period, 1'b1);
        at = place_write(sure_from - 10, 8'h00, 30);
        at = place_setup(at, ROLE_B);
        place_strobe(at + 1);
        wait_cycles(at + 4 - cycle);
        b = line_count - 1;
        wait_line(b, 8 * 31 + 300);
        if (line_role[b] != ROLE_B || line_pair[b] >= 0)
            miss("the B line after a reset inside an A line was not unpaired");

        // the core reset alone, with the lanes running, in the middle of B lines
        for (int i = 0; i < 3; i++) begin
            pair_at(30, 2, 10, a, b);
            wait_cycles(8 * (3 + random_below(25)));
            core_reset_between_frames();
            at = place_write(sure_from - 10, 8'h00, 30);
            at = place_setup(at, ROLE_B);
            place_strobe(at + 1);
            wait_cycles(at + 4 - cycle);
            b = line_count - 1;
            wait_line(b, 8 * 31 + 300);
        end

        // a B setup packet with its check byte in cycle k, then the core reset asserted in cycle k + 1, in which
        // the packet takes effect, or in cycle k + 2 or k + 3: the role returns to A (Interface specification,
        // Downlink and Resets), so the first line after the release, with no setup packet, is an A line
        for (int after = 1; after <= 3; after++) begin
            at = place_setup(cycle + 2, ROLE_B);
            #(edge_time(at - 1 + after) + 0.3 * period - $realtime);
            reset_all(4.0 * period, 1'b1);
            at = place_write(sure_from - 10, 8'h00, 30);
            place_strobe(sure_from + 1);
            wait_cycles(sure_from + 4 - cycle);
            a = line_count - 1;
            wait_line(a, 8 * 31 + 300);
            if (line_role[a] != ROLE_A || line_len[a] != 30)
                miss("bench: the line after the reset is not the A line of 30 samples");
        end
    endtask

    // released 1.5 periods before the lanes' beat 0, so that the first frame that the write sides can take
    // after the release is exactly the next one, whatever the reset synchronizers do within their bound
    task automatic core_reset_between_frames();
        int  index;
        real release_time;
        index = lane_edge[0] + 24;
        while ((index + lane_offset[0]) % 8 != 0)
            index++;
        release_time = lane_edge_time(0, index) - 1.5 * period;
        #(release_time - 4.0 * period - $realtime);
        reset_all(4.0 * period, 1'b0);
        join_candidates = 1;
    endtask

    task automatic bad_packet(inout int at, input int command, input int length, input int address, input int check_flip);
        build_packet(command, length, address, 8'h12, 8'h34, check_flip);
        at = place_packet(at, 0);
    endtask

    task automatic bad_packet_ending(int last);
        build_packet(7, 0, 0, 0, 0, 0);
        void'(place_packet(last - packet_size + 1, 0));
    endtask

    task automatic run_downlink();
        int a;
        int b;
        int at;
        int x;
        int l;
        cycle_limit = 14000;
        start_run(0.35, 0.65, 0.50, 0.20, MODE_RANDOM);
        setup_line(ROLE_A, 3, -1, -1, 0, a);
        wait_line(a, 400);

        // every kind of packet error in one status window, and framing after each
        at = cycle + 2;
        bad_packet(at, 1, 3, 8'h00, 8'h40);
        at = place_bytes(at, 8'h3c);
        at = place_bytes(at, 8'h00);
        bad_packet(at, 3, 1, 8'h11, 0);
        bad_packet(at, 1, 2, 8'h00, 0);
        bad_packet(at, 2, 0, 8'h00, 0);
        bad_packet(at, 2, 3, 8'h01, 0);
        bad_packet(at, 1, 3, 8'h02, 0);
        bad_packet(at, 1, 3, 8'h0f, 0);
        bad_packet(at, 1, 3, 8'h30, 0);
        bad_packet(at, 1, 3, 8'hff, 0);
        build_packet(7, 255, 8'ha5, 8'ha5, 8'h01, 0);
        at = place_packet(at, 0);
        build_packet(1, 3, 8'h00, 0, 9, 0);
        for (int i = 0; i < packet_size; i++)
            at = place_bytes(at + (i == 3 ? 32 : 0), packet_bytes[i]);
        build_packet(1, 3, 8'h00, 0, 6, 0);
        at = place_packet(at + 5, 31);
        at = place_setup(at, ROLE_A);
        place_strobe(at + 1);
        wait_cycles(at + 3 - cycle);
        a = line_count - 1;
        wait_line(a, 300);
        if (line_len[a] != 6)
            miss("a packet with gaps of 31 cycles did not take effect");

        // counters saturate at 15
        setup_line(ROLE_A, 40, -1, -1, 0, a);
        at = cycle + 4;
        for (int i = 0; i < 17; i++) begin
            place_strobe(at);
            bad_packet(at, 7, 0, 0, 0);
            at = at + 2;
        end
        wait_line(a, 600);

        // errors up to two cycles before a status word count in it, later ones in the next
        setup_line(ROLE_A, 10, -1, -1, 0, a);
        x = line_start_cycle[a] + UPLINK_LATENCY + 8 * 11;
        place_strobe(x - 2);
        bad_packet_ending(x - 3);
        place_strobe(x + 1);
        wait_cycles(x + 3 - cycle);
        b = line_count - 1;
        if (b != a + 1)
            miss("no line was accepted in the cycle after a status word");
        x = line_start_cycle[b] + UPLINK_LATENCY + 8 * 11;
        place_strobe(x - 1);
        place_strobe(x);
        bad_packet_ending(x - 2);
        place_strobe(x + 1);
        wait_cycles(x + 3 - cycle);
        l = line_count - 1;
        if (l != b + 1)
            miss("no line was accepted in the cycle after a status word");
        x = line_start_cycle[l] + UPLINK_LATENCY + 8 * 11;
        place_strobe(x);
        wait_cycles(x + 3 - cycle);
        if (line_count != l + 1)
            miss("a strobe in the cycle of a status word started a line");

        // a write in the cycle of a strobe is used from the next strobe on
        at = place_write(cycle + 2, 8'h00, 5);
        place_strobe(at);
        wait_cycles(at + 2 - cycle);
        a = line_count - 1;
        wait_line(a, 300);
        if (line_len[a] != 10)
            miss("a write in the cycle of the strobe changed the line");
        at = place_write(cycle + 2, 8'h00, 7);
        place_strobe(at + 1);
        wait_cycles(at + 3 - cycle);
        a = line_count - 1;
        wait_line(a, 300);
        if (line_len[a] != 7)
            miss("a write before the strobe was not used");

        // a strobe during a setup packet takes the role of the last completed one
        build_packet(2, 1, ROLE_B, 0, 0, 0);
        at = place_packet(cycle + 2, 0);
        place_strobe(at - 3);
        wait_cycles(at + 2 - cycle);
        a = line_count - 1;
        if (line_role[a] != ROLE_A)
            miss("a strobe during a setup packet took the new role");
        at = cycle + 2;
        place_coefficients(at, 2);
        at = place_write(at, 8'h01, 16'hfffe);
        wait_line(a, 300);
        wait_cycles(at - cycle);

        // A/B orders: paired, B after B, A after A, lengths that differ
        place_strobe(cycle + 2);
        wait_cycles(4);
        b = line_count - 1;
        if (line_role[b] != ROLE_B || line_pair[b] != a)
            miss("B after A of the same length was not paired");
        wait_line(b, 300);
        place_strobe(cycle + 2);
        wait_cycles(4);
        b = line_count - 1;
        if (line_pair[b] >= 0)
            miss("B after B was paired");
        wait_line(b, 300);
        setup_line(ROLE_A, 3, 1, -1, 0, a);
        wait_line(a, 300);
        setup_line(ROLE_A, 4, 0, -1, 0, a);
        wait_line(a, 300);
        setup_line(ROLE_B, 4, -1, 2, 0, b);
        if (line_pair[b] != a)
            miss("B after A after A was not paired");
        wait_line(b, 300);
        setup_line(ROLE_A, 5, -1, -1, 0, a);
        wait_line(a, 300);
        setup_line(ROLE_B, 6, 3, -1, 0, b);
        if (line_pair[b] >= 0)
            miss("B after an A line of another length was paired");
        wait_line(b, 300);

        // line numbers wrap at 32
        for (int i = 0; i < 34; i++) begin
            setup_line(ROLE_A, 0, -1, -1, random_below(3), a);
            wait_line(a, 200);
        end
        if (line_number[a] >= line_count)
            miss("line numbers did not wrap");
    endtask

    // Lane n is reset with its clock running, so that the bench knows its write pointer, and the clock
    // stops once the lane has written 44 words, 12 past a multiple of 32. When its tile has dropped out,
    // the lane reset is pulsed again at the minimum length. The write side must then be cleared without a
    // lane edge, because the read side leaves its reset first and would otherwise see the old words. The
    // clock returns 16 cycles after the read side's release.
    task automatic reset_stopped_lane(int n);
        int stop;
        int s;
        lane_reset_pulse(n, random_below(8), -1.0);
        while (lane_write_count[n] == 0)
            @(posedge CORE_CLK);
        s = open_segment[n];
        stop = lane_last_index[n] + 1 + 44 - lane_write_count[n];
        lane_stop_from[n] = stop;
        lane_stop_until[n] = NEVER;
        while (lane_last_index[n] < stop + MAX_LATENCY + 2)
            @(posedge CORE_CLK);
        if (s < 0 || segment_end[n][s] < 0 || bound_low(segment_end[n][s]) <= bound_high(segment_start[n][s]))
            miss($sformatf("bench: tile %0d was not running when its lane clock stopped", n));

        #(period * (0.1 + 0.008 * random_below(100)));
        rst_lane_n[n] = 1'b0;
        lane_high_edges[n] = 0;
        lane_write_count[n] = 0;
        lane_watch_resume[n] = 1'b0;
        #(4.0 * period);
        rst_lane_n[n] = 1'b1;
        lane_reset_alone[n] = 1'b1;
        lane_resets++;

        while (lane_core_high[n] < 2)
            @(posedge CORE_CLK);
        lane_stop_until[n] = lane_edge[n] + 16;
        $display("lane %0d reset with its clock stopped after edge %0d, clock back from edge %0d", n, stop - 1,
                 lane_stop_until[n]);
    endtask

    // a lane that stops, lanes held invalid, a slip and a skip, a burst that fills a buffer, and a lane
    // reset while the lane's clock is stopped
    task automatic run_stopped_lane();
        int a;
        int b;
        cycle_limit = 14000;
        start_run(0.95, 1.05, 0.55, 0.60, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);

        pair_at(127, 2, 10, a, b);
        wait_cycles(8 * 40);
        lane_stop_from[2] = lane_edge[2] + 3;
        lane_stop_until[2] = lane_stop_from[2] + 8 * 100 + 5;
        wait_line(b, 8 * 128 + 200);

        pair_at(127, 2, 10, a, b);
        wait_cycles(8 * 30);
        lane_invalid_from[3] = lane_edge[3] + 3;
        lane_invalid_until[3] = lane_invalid_from[3] + 8 * 20 + 3;
        wait_line(b, 8 * 128 + 200);

        setup_line(ROLE_A, 127, -1, 2, 0, a);
        wait_cycles(8 * 30);
        lane_invalid_from[1] = lane_edge[1] + 5;
        lane_invalid_until[1] = lane_invalid_from[1] + 8 * 25;
        void'(place_setup(cycle + 2, ROLE_B));
        wait_line(a, 8 * 128 + 200);
        place_strobe(cycle + 2);
        wait_cycles(4);
        b = line_count - 1;
        wait_cycles(8 * 20);
        lane_slip_at[0] = lane_edge[0] + 3;
        lane_skip_at[0] = lane_slip_at[0] + 8 * 30 + 5;
        wait_cycles(8 * 60);
        lane_burst_words[3] = 7;
        lane_burst_at[3] = lane_edge[3] + 4;
        latency_exempt[3] = 1'b1;
        level_expected[3] = 1'b1;
        wait_line(b, 8 * 128 + 200);

        // every lane stops inside a line, which runs to its end with zeros before the schedule stops
        pair_at(63, -1, 10, a, b);
        wait_cycles(8 * 20);
        for (int t = 0; t < 4; t++) begin
            lane_stop_from[t] = lane_edge[t] + 3 + 5 * t;
            lane_stop_until[t] = lane_edge[0] + 8 * 90;
        end
        wait_line(b, 8 * 64 + 200);
        if (restarts != 1)
            miss("the bench did not see the schedule stop");
        wait_schedule();
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        pair_at(31, -1, 10, a, b);
        reset_stopped_lane(2);
        wait_line(b, 8 * 32 + 200);
    endtask

    // partials at both saturation limits and sums at both 17-bit ends, for every shift
    task automatic run_saturation();
        int a;
        int b;
        int at;
        int first;
        int phase;
        int lead;
        int shifts [8] = '{0, 0, 1, 1, 2, 3, 3, 2};
        cycle_limit = 9000;
        start_run(0.45, 0.55, 0.35, 0.65, MODE_EXTREME);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        for (int p = 0; p < 4; p++) begin
            at = cycle + 2;
            for (int t = 0; t < 4; t++) begin
                at = place_write(at, coef_address(t, 0, 0), t < 2 ? 0 : random_below(128));
                at = place_write(at, coef_address(t, 0, 1), t < 2 ? 0 : random_below(64));
                at = place_write(at, coef_address(t, 0, 2), t < 2 ? 0 : random_below(64));
                at = place_write(at, coef_address(t, 0, 3), t < 2 ? 0 : random_below(64));
                at = place_write(at, coef_address(t, 1, 0), 16'hff80 | (120 + t));
                at = place_write(at, coef_address(t, 1, 1), random_below(64));
            end
            at = place_write(at, 8'h01, shifts[2 * p]);
            at = place_write(at, 8'h00, 47);
            at = place_setup(at, ROLE_A);

            // the A strobe, in any of the frame's strobe cycles, comes after the setup packet takes effect
            first = first_frame_from(at + 9 + STROBE_LEAD);
            phase = random_below(8);
            lead = random_below(8);
            set_frames(first - 16, 16 + 48 + 4, MODE_CODE, ROLE_A, phase, 4'b1010);
            place_strobe(strobe_for(first, lead));
            wait_cycles(strobe_for(first, 0) + 2 - cycle);
            a = line_count - 1;
            at = place_write(cycle + 2, 8'h01, shifts[2 * p + 1]);
            at = place_setup(at, ROLE_B);
            first = first_frame_from(line_start_cycle[a] + UPLINK_LATENCY + 8 * 49 + 1 + STROBE_LEAD + 8);
            set_frames(first - 16, 16 + 48 + 4, MODE_CODE, ROLE_B, (phase + line_first[a] - first) & 7, 4'b1010);

            // the B strobe in the A strobe's phase of the frame grid, so that the pair is coherent
            place_strobe(strobe_for(first, lead));
            wait_line(a, 8 * 49 + 200);
            wait_cycles(strobe_for(first, 0) + 2 - cycle);
            b = line_count - 1;
            wait_line(b, 8 * 49 + 200);
        end
        $display("sums at the 17-bit ends: %0d at 65534, %0d at -65536", sums_at_top, sums_at_bottom);
        if (sums_at_top == 0 || sums_at_bottom == 0)
            miss("the sums did not reach both 17-bit ends");
        if (coherent_pairs != 4)
            miss($sformatf("%0d of 4 pairs checked as strobed in one phase", coherent_pairs));
    endtask

    task automatic run_golden();
        int a;
        $readmemh("tests/cases/golden/params.hex", golden_params);
        if (golden_params[3] != UPLINK_LATENCY || golden_params[4] != STROBE_LEAD)
            miss("golden case was made for other latencies; run model/golden.py again");
        $readmemh("tests/cases/golden/lanes.hex", golden_lanes);
        $readmemh("tests/cases/golden/downlink.hex", golden_downlink);
        $readmemh("tests/cases/golden/uplink.hex", golden_uplink);
        cycle_limit = 4000;
        start_run(0.40, 0.60, 0.50, 0.70, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        golden_first_frame = first_frame_from(cycle + 40);
        golden_origin = frame_cycle(golden_first_frame);
        set_frames(golden_first_frame, golden_params[0], MODE_GOLDEN, 0, 0, 0);
        for (int i = 0; i < int'(golden_params[1]); i++) begin
            int when;
            when = golden_origin + int'(golden_downlink[i][31:12]);
            if (golden_downlink[i][8]) begin
                plan_valid[when] = 1'b1;
                plan_byte[when] = golden_downlink[i][7:0];
            end
            if (golden_downlink[i][9])
                plan_strobe[when] = 1'b1;
        end
        golden_checked = 0;
        golden_active = 1'b1;
        wait_cycles(golden_origin + int'(golden_params[5]) - cycle);
        golden_active = 1'b0;
        if (golden_checked != int'(golden_params[2]))
            miss($sformatf("golden: %0d of %0d words seen", golden_checked, golden_params[2]));
        $display("golden case: %0d uplink words matched the model", golden_checked);
    endtask

    // Test mode with every lane clock stopped, so that only CORE_CLK can write the buffers. The core
    // reset there leaves the lane sides alone, and a read pointer that it clears 17 words behind a stopped
    // lane is one that ran ahead, for the write side's level warning as for visibility. Lanes 2 and 3 both
    // stop there, and the warning of each of their tiles is checked.
    task automatic run_test_mode();
        int a;
        int b;
        int from [4];
        int settle;
        cycle_limit = 3000;
        lanes_on_core_clock = 1'b1;
        start_run(0.0, 0.0, 0.0, 0.0, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        pair_at(31, 2, 10, a, b);
        wait_line(b, 8 * 32 + 200);

        // lanes 2 and 3 go invalid 17 words past a multiple of 32
        #(period / 2.0);
        settle = 0;
        for (int n = 2; n < 4; n++) begin
            from[n] = lane_edge[n] + 2;
            while ((lane_words[n] + from[n] - lane_edge[n]) % 32 != 17)
                from[n]++;
            lane_invalid_from[n] = from[n];
            if (from[n] - lane_edge[n] + 20 > settle)
                settle = from[n] - lane_edge[n] + 20;
        end
        wait_cycles(settle);

        // core reset with lanes 0 and 1, then a line with tiles 2 and 3 waiting and no level warning
        rst_lane_n[1:0] = 2'b00;
        reset_all(4.0 * period, 1'b0);
        lane_started_late[2] = 1'b1;
        lane_started_late[3] = 1'b1;
        wait_schedule();
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        for (int n = 2; n < 4; n++)
            if (lane_words[n] % 32 != 17)
                miss($sformatf("bench: lane %0d wrote %0d words, not 17 past a multiple of 32", n, lane_words[n]));
    endtask

    // the first edge of lane n after time when
    function automatic int lane_index_after(int n, real when);
        int index;
        index = lane_last_index[n];
        while (lane_edge_time(n, index) <= when)
            index++;
        return index;
    endfunction

    // the first cycle in which a lane shows its word of this label as visible
    task automatic first_visible(int label, output int earliest);
        earliest = NEVER;
        for (int t = 0; t < 4; t++) begin
            int low;
            int high;
            visible_cycles(lane_edge_time(t, label - lane_offset[t]), low, high);
            if (low != high)
                miss($sformatf("bench: lane %0d word %0d too close to a core edge to place a start", t, label));
            if (low < earliest)
                earliest = low;
        end
    endtask

    // Every lane stops, by its clock or its valid, from its first edge after core edge from. It resumes
    // after words words, or with the first label from there on that is beat resume_beat, which is returned.
    function automatic int stop_every_lane(int from, int words, int resume_beat, bit clock);
        int first [4];
        int resume;
        resume = 0;
        for (int t = 0; t < 4; t++) begin
            first[t] = lane_index_after(t, edge_time(from));
            if (first[t] + lane_offset[t] + words > resume)
                resume = first[t] + lane_offset[t] + words;
        end
        while (resume_beat >= 0 && resume % 8 != resume_beat)
            resume++;
        for (int t = 0; t < 4; t++) begin
            int resume_edge;
            resume_edge = resume_beat >= 0 ? resume - lane_offset[t] : first[t] + words;
            if (clock) begin
                lane_stop_from[t] = first[t];
                lane_stop_until[t] = resume_edge;
            end else begin
                lane_invalid_from[t] = first[t];
                lane_invalid_until[t] = resume_edge;
            end
        end
        return resume;
    endfunction

    // every lane stops 20 cycles before the status word of line l, so that the schedule stops at its end
    task automatic stop_at_line_end(int l, int words, int resume_beat, bit clock, output int resume, input int lane3_more = 0);
        int stops;
        stops = restarts;
        resume = stop_every_lane(line_start_cycle[l] + UPLINK_LATENCY + 8 * (line_len[l] + 1) - 20, words, resume_beat, clock);
        if (clock)
            lane_stop_until[3] += lane3_more;
        else
            lane_invalid_until[3] += lane3_more;
        wait_line(l, 8 * (line_len[l] + 1) + 200);
        if (restarts != stops + 1)
            miss("bench: the schedule did not stop with every lane");
    endtask

    // lane n reset from 1 ns before core edge first, which is its edge 1, for low_cycles cycles
    task automatic lane_reset_from(int n, int first, real low_cycles);
        #(edge_time(first) - 1.0 - $realtime);
        rst_lane_n[n] = 1'b0;
        lane_high_edges[n] = 0;
        lane_write_count[n] = 0;
        if (open_segment[n] >= 0)
            end_segment(n, new_bound(beat_of_cycle(first + 2), 1, 1, 1'b0));
        #(low_cycles * period);
        rst_lane_n[n] = 1'b1;
        lane_reset_alone[n] = 1'b1;
        lane_resets++;
    endtask

    // after a schedule start, a line and a pair with every tile but those left out running at one sample index
    task automatic check_restart(string how, bit [3:0] left_out = 4'b0000);
        int a;
        int b;
        wait_schedule();
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        pair_at(31, 2, 10, a, b);
        wait_line(b, 8 * 32 + 200);
        for (int t = 0; t < 4; t++)
            if ((source_label(t, 8 * line_first[b]) < 0) != left_out[t])
                miss($sformatf("bench: tile %0d %sexpected to run after %s", t, left_out[t] ? "" : "not ", how));
    endtask

    // Lanes 0 and 2 walk a period early and lanes 1 and 3 a period late with every tile running, from one
    // cycle apart to three. The schedule then stops and starts again three ways: every lane invalid for 40
    // words, a core reset of the minimum length, and, with the lanes walked to new phases, every lane
    // stopped and lane 3 reset from 1 ns before t = 0 for five cycles. Each time every tile must run again
    // at one sample index. Last, lane 3 walks to exactly three cycles after lanes 0 to 2 and the stop and
    // reset are repeated. Lanes 0 to 2 start in one cycle without it, so the first join is at t = 11, where
    // lane 3's beat-0 word becomes visible, and tile 3 joins one beat behind at the same sample index.
    task automatic run_spread_restart();
        int  a;
        int  b;
        int  resume;
        int  start;
        int  finish;
        int  held_edge;
        real base;
        real target [4] = '{0.30, 0.35, 0.40, 2.20};
        cycle_limit = cycle + 38000;
        start_run(0.90, 1.05, 0.90, 1.05, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        walk(0, lane_edge[0] + 8, 20000, -1.0);
        walk(1, lane_edge[1] + 8, 20000, 1.0);
        walk(2, lane_edge[2] + 8, 20000, -1.0);
        walk(3, lane_edge[3] + 8, 20000, 1.0);
        while (lane_edge[3] < lane_walk_until[3]) begin
            pair_at(255, 2, 10, a, b);
            wait_line(b, 8 * 256 + 200);
        end

        // every lane invalid for 40 words
        pair_at(15, -1, 10, a, b);
        stop_at_line_end(b, 40, -1, 1'b0, resume);
        check_restart("every lane invalid");

        // a core reset of the minimum length
        #(period * (0.1 + 0.1 * random_below(8)));
        reset_all(4.0 * period, 1'b0);
        check_restart("a core reset");

        // lanes 0 to 2 within a tenth of a cycle and lane 3 1.9 cycles later, then stopped for 70 words
        base = lane_phase[0] + 0.10;
        for (int t = 0; t < 4; t++)
            walk(t, lane_edge[t] + 8, 400, base + target[t] - lane_phase[t]);
        wait_cycles(420);
        pair_at(15, -1, 10, a, b);
        lane_join_alone[3] = 1'b1;
        stop_at_line_end(b, 70, 0, 1'b1, resume);
        first_visible(resume + 8, start);
        lane_reset_from(3, start, 5.0);
        check_restart("lane 3 reset across the start");
        lane_join_alone[3] = 1'b0;

        // lane 3 three cycles after lanes 0 to 2
        walk(3, lane_edge[3] + 8, 300, 1.15);
        wait_cycles(320);
        pair_at(15, -1, 10, a, b);
        lane_join_alone[3] = 1'b1;
        stop_at_line_end(b, 70, 0, 1'b1, resume);
        first_visible(resume + 8, start);
        lane_reset_from(3, start, 5.0);
        check_restart("lane 3 reset across a start by lanes in one cycle, three cycles before it");
        lane_join_alone[3] = 1'b0;

        // Lane 3 still three cycles after lanes 0 to 2, with every tile running. From a line's end lanes 0
        // to 2 are invalid for 40 words and lane 3 for 120, so lanes 0 to 2 start the schedule alone in one
        // cycle, with the first join at t = 11, and lane 3's beat-0 words become visible in the join cycles
        // themselves. Tile 3 joins one beat behind at the same sample index.
        pair_at(15, -1, 10, a, b);
        lane_join_alone[3] = 1'b1;
        lane_rejoin_on_resume[3] = 1'b1;
        stop_at_line_end(b, 40, -1, 1'b0, resume, 80);
        check_restart("lanes 0 to 2 invalid for 40 words and lane 3 for 120, three cycles after them");
        lane_join_alone[3] = 1'b0;

        // Lane 3 three cycles before the others and held in reset, so that lanes 0 to 2 start the schedule
        // with the first join at t = 11 and lane 3's beat-0 words become visible in J - 6. Lanes 0 to 2 stop
        // before the end of a line, and lane 3 leaves its reset so that its first whole frame's beat-0 word
        // becomes visible in the cycle before the status word. Its tile holds that head while the schedule
        // stops, and a held head does not start it, so lane 3's next beat-0 word starts it alone. Lanes 0 to
        // 2 lose their first beat-0 word after the stop and are exactly three cycles later, so they join one
        // beat behind with the next.
        lane_held[3] = 1'b1;
        rephase('{0.35, 0.40, 0.30, -2.65}, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        pair_at(15, -1, 10, a, b);
        finish = line_start_cycle[b] + UPLINK_LATENCY + 8 * 16;
        held_edge = lane_index_after(3, edge_time(finish - 3));
        if ((held_edge + lane_offset[3]) % 8 != 0 || lane_edge_time(3, held_edge) > edge_time(finish - 2) - 0.05 * period)
            miss($sformatf("bench: lane 3 has no beat-0 edge early in cycle %0d", finish - 3));
        lane_reset_to(3, held_edge - 3, -1.0, 4.0);
        lane_reset_alone[3] = 1'b0;
        lane_held[3] = 1'b0;
        lane_started_late[3] = 1'b0;
        lane_waits[3] = 1'b1;
        for (int t = 0; t < 3; t++) begin
            lane_join_alone[t] = 1'b1;
            lane_rejoin_on_resume[t] = 1'b1;
            lane_stop_from[t] = lane_index_after(t, edge_time(finish - 20));
            lane_stop_until[t] = held_edge + lane_offset[3] + 8 * 9 - lane_offset[t];
        end
        wait_line(b, 8 * 16 + 200);
        check_restart("a lane reset that leaves a held head at the schedule's stop");
        for (int t = 0; t < 3; t++)
            lane_join_alone[t] = 1'b0;
    endtask

    // Lanes 0 to 2 at 0.30 to 0.32 cycles and lane 3 at 2.40. From a line's end lanes 0 to 2 are invalid for
    // 40 words and lane 3 for 120, so lanes 0 to 2 start the schedule alone in one cycle, with the first join
    // at t = 11, and lane 3's beat-0 words become visible in J - 1, where tile 3 joins on the join cycles.
    // Lane 3 then walks 0.85 of a period late over 20,000 edges, the others keeping their phase, so that its
    // words move from J - 1 into J, within the lane spread, while A/B pairs run. Tile 3 must keep running at
    // the same sample index with every word.
    task automatic run_join_walk();
        int a;
        int b;
        int resume;
        cycle_limit = cycle + 32000;
        start_run(0.30, 0.31, 0.32, 2.40, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        pair_at(15, -1, 10, a, b);
        lane_join_alone[3] = 1'b1;
        lane_rejoin_on_resume[3] = 1'b1;
        stop_at_line_end(b, 40, -1, 1'b0, resume, 80);
        check_restart("lanes 0 to 2 invalid for 40 words and lane 3 for 120, 2.1 cycles after them");
        lane_join_alone[3] = 1'b0;
        walk(3, lane_edge[3] + 8, 20000, 0.85);
        while (lane_edge[3] < lane_walk_until[3]) begin
            pair_at(255, 2, 10, a, b);
            wait_line(b, 8 * 256 + 200);
        end
        pair_at(31, 2, 10, a, b);
        wait_line(b, 8 * 32 + 200);
        if (source_label(3, 8 * line_first[b]) < 0)
            miss("bench: tile 3 not running after lane 3 walked from J - 1 into J");
    endtask

    // Every lane 30 ps after the core edges. With each lane in turn sending its beat-1 edge 60 ps early, so
    // that its beat-0 and beat-1 words become visible in one cycle, the lane is reset for 5 cycles inside a
    // B line and its tile must rejoin there. Then every lane does so across a core reset, and the schedule
    // must start. Last, lane 1 walks early by 4 ps an edge and leaves a lane reset so that the frame whose
    // beat-0 and beat-1 edges fall in one core cycle is its first whole frame, and joins with that frame.
    task automatic run_double_discard();
        int  a;
        int  b;
        int  from;
        int  third;
        real near;
        cycle_limit = cycle + 16000;
        near = 0.030 / period;
        start_run(near, near, near, near, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        for (int t = 0; t < 4; t++) begin
            pair_at(63, 2, 10, a, b);
            wait_cycles(line_start_cycle[b] + 40 - cycle);
            lane_early_from[t] = lane_edge[t] + 2;
            lane_early_until[t] = NEVER;
            lane_early_shift[t] = 0.060;
            third = lane_edge[t] + 16;
            while ((third + lane_offset[t]) % 8 != 3)
                third++;
            lane_reset_to(t, third, -1.0, 5.0);
            wait_line(b, 8 * 64 + 200);
            if (source_label(t, 8 * (line_first[b] + line_len[b])) < 0)
                miss($sformatf("bench: tile %0d not expected to rejoin", t));
            lane_early_until[t] = lane_edge[t] + 2;
        end

        // every lane so across a core reset
        for (int t = 0; t < 4; t++) begin
            lane_early_from[t] = lane_edge[t] + 2;
            lane_early_until[t] = NEVER;
        end
        wait_cycles(20);
        #(period * (0.1 + 0.1 * random_below(8)));
        reset_all(4.0 * period, 1'b0);
        check_restart("a core reset with beat-0 and beat-1 words visible in one cycle");
        for (int t = 0; t < 4; t++)
            lane_early_until[t] = lane_edge[t] + 2;

        // edge from + 7, beat 0, comes 2 ps after a core edge and edge from + 8 2 ps before the next
        pair_at(127, 2, 10, a, b);
        wait_cycles(line_start_cycle[b] + 40 - cycle);
        from = lane_edge[1] + 24;
        while ((from + 7 + lane_offset[1]) % 8 != 0)
            from++;
        walk(1, from, 200, -200.0 * 0.004 / period);
        lane_reset_to(1, from + 3, -1.0, 4.0);
        wait_line(b, 8 * 128 + 200);
        if (source_label(1, from + 7 + lane_offset[1]) != from + 7 + lane_offset[1])
            miss("bench: tile 1 not expected to join with the frame whose beat-0 and beat-1 edges share a cycle");
    endtask

    // Lane 3, a cycle ahead of the others, is reset so that its edges 1 to 3 meet the beat-0 word that
    // can start the schedule, and the grid shows by a cycle whether the word counted. Visible in the cycle
    // between edges 1 and 2, the word is the head in the clear cycle and starts the schedule. Visible in
    // the clear cycle, it is cleared before it is read, and lanes 0 to 2 start the schedule a cycle later.
    // Last, with lane 3 a cycle behind, its word becomes visible in t = 1, between its edges 1 and 2, and
    // its head in the clear cycle moves the first join to t = 12.
    task automatic run_reset_head();
        int a;
        int b;
        int resume;
        int start;
        cycle_limit = cycle + 9000;
        start_run(1.30, 1.35, 1.40, 0.30, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        for (int round = 0; round < 3; round++) begin
            if (round == 2) begin
                for (int t = 0; t < 4; t++)
                    walk(t, lane_edge[t] + 8, 300, t == 3 ? 1.0 : -1.0);
                wait_cycles(320);
            end
            pair_at(15, -1, 10, a, b);
            lane_join_alone[3] = 1'b1;
            stop_at_line_end(b, 70, 4, 1'b1, resume);
            first_visible(resume + 4, start);
            for (int t = 0; t < 4; t++) begin
                int low;
                int high;
                visible_cycles(lane_edge_time(t, resume + 4 - lane_offset[t]), low, high);
                if ((low == start) != (round < 2 ? t == 3 : t < 3))
                    miss($sformatf("bench: lane %0d shows its beat-0 word in cycle %0d, t = 0 is %0d", t, low, start));
            end
            lane_reset_from(3, round == 0 ? start : round == 1 ? start - 1 : start + 1, 4.0);
            check_restart(round == 0 ? "a start by a head visible before a lane reset's edge 2"
                          : round == 1 ? "a head visible in a lane reset's clear cycle" : "a lane reset from t = 1");
            lane_join_alone[3] = 1'b0;
        end
    endtask

    // The first schedule start after a core reset of the minimum length is placed in cycle start_cycle
    // after the reset, counted as in Resets. The lanes are invalid until the beat-0 word that makes t = 0,
    // or held in their resets until that frame. A strobe sampled at t takes sample 0 on the new grid. Lane 2
    // is a cycle ahead of the others, so that its word alone makes t = 0, and the others show theirs in
    // t = 1 unless they stay invalid up to beat 1 (alone), which moves the first join to t = 11.
    task automatic first_strobe_round(int start_cycle, int t, bit held, bit alone);
        int  label;
        int  first;
        int  start;
        int  synced;
        int  at;
        int  l;
        real release_time;
        wait_idle(2000);
        wait_cycles(4);
        label = 8 * ((lane_edge[0] + lane_offset[0]) / 8 + 1);
        do begin
            label += 8;
            first_visible(label, start);
            first = start + 1 - start_cycle;
            release_time = edge_time(first) - 0.5 * period;
        end while (release_time - 4.0 * period < $realtime + period);
        for (int n = 0; n < 4; n++) begin
            lane_held[n] = held;
            if (!held) begin
                lane_invalid_from[n] = lane_index_after(n, release_time - 4.0 * period);
                lane_invalid_until[n] = label - lane_offset[n] + (alone && n != 2 ? 1 : 0);
            end
        end
        #(release_time - 4.0 * period - $realtime);
        reset_all(4.0 * period, held);
        if (accept_from != first + 4)
            miss("bench: the core reset was not released before the planned edge");

        // the starting word and the next are the only ones that count
        join_after = NEVER;
        for (int n = 0; n < 4; n++) begin
            lane_started_late[n] = 1'b0;
            if (lane_edge_time(n, label - lane_offset[n]) - 0.5 * period < join_after)
                join_after = lane_edge_time(n, label - lane_offset[n]) - 0.5 * period;
        end
        join_sure = join_after;
        join_candidates = 1;
        placed_start = start;
        placed_grid = start + (alone ? 12 : 13);
        for (int n = 0; n < 4; n++) begin
            int low;
            int high;
            visible_cycles(lane_edge_time(n, label - lane_offset[n]), low, high);
            if ((low == start) != (n == 2))
                miss($sformatf("bench: lane %0d shows its beat-0 word in cycle %0d, t = 0 is %0d", n, low, start));
        end

        at = place_write(accept_from, 8'h00, held ? 3 : 2);
        if (held)
            at = place_setup(at, ROLE_B);
        place_strobe(start + t - 1);

        // the lanes' first written words are beat 5 of the frame before
        if (held) begin
            synced = $rtoi($floor((lane_edge_time(0, label - 6 - lane_offset[0]) - core_origin) / period)) + 1;
            #(edge_time(synced - 1) - 0.5 * period - $realtime);
            for (int n = 0; n < 4; n++) begin
                rst_lane_n[n] = 1'b1;
                lane_held[n] = 1'b0;
            end
        end
        wait_cycles(start + t + 1 - cycle);
        l = line_count - 1;
        if (line_strobe[l] != start + t - 1)
            miss($sformatf("bench: no line strobed at t = %0d of the start in cycle %0d", t, start));
        wait_line(l, 8 * 4 + 200);
        placed_start = -1;
    endtask

    task automatic run_first_strobe();
        int a;
        cycle_limit = cycle + 20000;
        start_run(1.35, 1.50, 0.45, 1.60, MODE_RANDOM);
        setup_line(ROLE_A, 15, -1, -1, 0, a);
        wait_line(a, 400);
        for (int held = 0; held < 2; held++)
            for (int p = 0; p < 8; p++)
                for (int t = 2; t <= 5; t++)
                    first_strobe_round(held ? 46 + p : 14 + p, t, held, !held && p % 2 == 1);
    endtask

    task automatic finish_run();
        if (current_line >= 0 && !line_done[current_line]) begin
            misses++;
            $display("MISS cycle %0d: line %0d still open at the end", cycle, current_line);
        end
        $display("run %s: %0d cycles, %0d lines, %0d data words, %0d status words, %0d schedule starts checked, %0d misses",
                 test_name, cycle, line_count, data_words, status_words, first_phase_checks, misses);
        if (misses > 0) begin
            $display("BENCH FAIL");
            $error("%0d checks missed", misses);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    initial begin : watchdog
        wait (clocks_on);
        wait (cycle >= cycle_limit);
        miss($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
        finish_run();
    end

    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period))
            period = 8.680;
        core_origin = 20.0;
        misses = 0;
        coherent_pairs = 0;
        rng_state = 0;
        clocks_on = 1'b0;
        checking = 1'b0;
        lclk = 4'b0000;
        lanes_on_core_clock = 1'b0;
        current_line = -1;
        line_count = 0;
        set_count = 1;
        set_shift[0] = 3;
        set_role[0] = ROLE_A;
        active_count = 0;
        bound_count = 0;
        floor_beat = 0;
        accept_from = NEVER;
        placed_start = -1;
        core_reset_active = 1'b1;
        for (int t = 0; t < 4; t++) begin
            segment_count[t] = 0;
            open_segment[t] = -1;
            lane_walk_from[t] = NEVER;
            lane_walk_until[t] = NEVER;
            lane_walk_step[t] = 0.0;
            lane_stop_from[t] = NEVER;
            lane_stop_until[t] = NEVER;
            lane_invalid_from[t] = NEVER;
            lane_invalid_until[t] = NEVER;
            lane_slip_at[t] = NEVER;
            lane_skip_at[t] = NEVER;
            lane_burst_at[t] = NEVER;
            lane_burst_words[t] = 0;
            lane_early_from[t] = NEVER;
            lane_early_until[t] = NEVER;
            lane_early_shift[t] = 0.0;
            lane_resume_label[t] = -1;
            lane_join_alone[t] = 1'b0;
            lane_behind[t] = 1'b0;
            lane_rejoin_on_resume[t] = 1'b0;
            lane_gap_seen[t] = 1'b0;
            lane_release_close[t] = 1'b0;
            lane_offset[t] = 0;
            lane_reset_alone[t] = 1'b0;
            lane_watch_resume[t] = 1'b0;
            lane_waits[t] = 1'b0;
            rejoin_label[t] = -1;
            lane_held[t] = 1'b0;
            lane_started_late[t] = 1'b0;
            lane_words[t] = 0;
            lane_core_low[t] = 0;
            clear_count[t] = 0;
            lane_write_count[t] = 0;
            latency_exempt[t] = 1'b0;
            level_expected[t] = 1'b0;
            for (int k = 0; k < 4; k++)
                for (int f = 0; f < 4; f++)
                    set_coef[0][t][k % 2][f] = 0;
        end
        reset_control();
        case (test_name)
            "workload": run_workload();
            "drift": run_drift();
            "lane_reset": run_lane_reset();
            "late_lane", "reset_head": begin
                if (test_name == "late_lane")
                    run_late_lane();
                run_reset_head();
            end
            "rejoin", "spread_restart", "join_walk": begin
                if (test_name == "rejoin")
                    run_rejoin();
                if (test_name != "join_walk")
                    run_spread_restart();
                if (test_name != "spread_restart")
                    run_join_walk();
            end
            "short_stop", "double_discard": begin
                if (test_name == "short_stop")
                    run_short_stop();
                run_double_discard();
            end
            "core_reset", "first_strobe": begin
                if (test_name == "core_reset")
                    run_core_reset();
                run_first_strobe();
            end
            "downlink": run_downlink();
            "stopped_lane": run_stopped_lane();
            "saturation": run_saturation();
            "golden": run_golden();
            "test_mode": run_test_mode();
            default: miss($sformatf("unknown run %s", test_name));
        endcase
        wait_idle(2000);
        wait_cycles(20);
        finish_run();
    end

endmodule
