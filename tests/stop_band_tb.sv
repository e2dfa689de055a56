`timescale 1ns / 1ps

// One partition on a free-running schedule. Its lane's LCLK edges fall LEAD ns before the core edges and
// its write pointer reaches the first synchronizer stage POINTER_DELAY ns after them (tests/sync2_delayed.v),
// so each beat-0 word becomes visible in J - 6 and, with LEAD short of POINTER_DELAY, the running tile reads
// it more than eight cycles after its write; with the LCLK edges after the core edges (LEAD below 0) it
// reads it less than eight cycles after. The lane is then invalid for exactly eight words, so it writes the next frame's words into
// the slots of the lost ones just before the tile reads them. Every pair-0 word in the delay lines must be
// zero or the word of the sample that the tile's join set; the tile must drop out and run again.
module stop_band_tb;

    localparam real PERIOD = 8.68;
`ifdef LEAD
    localparam real LEAD = `LEAD;
`else
    localparam real LEAD = 0.4;
`endif

    logic        CORE_CLK = 1'b0;
    logic        LCLK = 1'b0;
    logic        rst_core_n = 1'b0;
    logic [23:0] lane_data = 24'd0;
    logic        lane_valid = 1'b0;
    logic        lane_frame = 1'b0;
    logic [2:0]  align_beat = 3'd0;
    logic        align_sched = 1'b0;
    wire         align_head0;
    wire         align_running;
    wire         beam_valid;
    wire         beam_first;
    wire  [15:0] beam_data0;
    wire  [15:0] beam_data1;
    wire         stat_running;
    wire         stat_dropped;
    wire         stat_level_high;
    wire  [1:0]  scan_out;

    mbf_tile dut (
        .LCLK(LCLK),
        .lane_data(lane_data),
        .lane_valid(lane_valid),
        .lane_frame(lane_frame),
        .rst_lane_n(1'b1),
        .CORE_CLK(CORE_CLK),
        .rst_core_n(rst_core_n),
        .cfg_valid(1'b0),
        .cfg_addr(4'd0),
        .cfg_data(7'd0),
        .align_beat(align_beat),
        .align_sched(align_sched),
        .fire_load(1'b0),
        .fire_code(1'b0),
        .align_head0(align_head0),
        .align_running(align_running),
        .beam_valid(beam_valid),
        .beam_first(beam_first),
        .beam_data0(beam_data0),
        .beam_data1(beam_data1),
        .stat_running(stat_running),
        .stat_dropped(stat_dropped),
        .stat_level_high(stat_level_high),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(2'b00),
        .scan_out(scan_out)
    );

    // core clock, rising at (k + 1/2) periods; LCLK is the core clock LEAD ns early
    initial forever begin
        #(PERIOD / 2) CORE_CLK = 1'b1;
        #(PERIOD / 2) CORE_CLK = 1'b0;
    end
    always @(CORE_CLK)
        LCLK <= #(PERIOD - LEAD) CORE_CLK;

    // the schedule: a beat counter, running from cycle 16
    int cycle = 0;
    int frame = 0;
    always @(posedge CORE_CLK) begin
        cycle <= cycle + 1;
        if (rst_core_n) begin
            align_beat <= align_beat + 3'd1;
            if (align_beat == 3'd7)
                frame <= frame + 1;
            if (cycle == 16)
                align_sched <= 1'b1;
        end
    end

    // The lane word written at the LCLK edge next to core edge E carries the beat of the cycle from E and
    // the number of its frame: {frame[15:0], beat, 5'b0}. Between the edges the next word is set up; an
    // edge before E finds the beat of the cycle before the last, one after E the beat of the last.
    int invalid_left = 0;
    int stop_frame = -1;
    always @(posedge LCLK) begin
        logic [2:0] next_beat;
        int         next_frame;
        if (LEAD > 0.0) begin
            next_beat = align_beat + 3'd2;
            next_frame = frame + ((align_beat == 3'd6 || align_beat == 3'd7) ? 1 : 0);
        end else begin
            next_beat = align_beat + 3'd1;
            next_frame = frame + (align_beat == 3'd7 ? 1 : 0);
        end
        lane_frame <= next_beat == 3'd0;
        lane_data <= {next_frame[15:0], next_beat, 5'b00000};
        if (next_beat == 3'd0 && next_frame == stop_frame)
            invalid_left = 8;
        lane_valid <= cycle > 4 && invalid_left == 0;
        if (invalid_left > 0)
            invalid_left--;
    end

    // checks: each frame's pair-0 word, three cycles into the frame
    int misses = 0;
    int offset = 0;
    bit offset_known = 1'b0;
    bit dropped_seen = 1'b0;
    int running_frames_after = 0;
    always @(posedge CORE_CLK) begin
        logic [23:0] word;
        word = dut.u_delay_lines.pair[0].line[23:0];
        if (stat_dropped && stop_frame >= 0)
            dropped_seen = 1'b1;
        if (align_sched && align_beat == 3'd3 && word != 24'd0) begin
            if (!offset_known) begin
                offset = word[23:8] - frame;
                offset_known = 1'b1;
            end else if (word[23:8] - frame != offset) begin
                misses++;
                $display("FAIL frame %0d: pair 0 holds sample %0d, expected %0d", frame, word[23:8], frame + offset);
            end
            if (stop_frame >= 0 && frame > stop_frame + 4)
                running_frames_after++;
        end
    end

    initial begin
        #(PERIOD * 400);
        $display("FAIL watchdog: the run did not finish in 400 cycles");
        $finish;
    end

    initial begin
        repeat (6) @(posedge CORE_CLK);
        rst_core_n = 1'b1;
        wait (align_running);
        repeat (8 * 8) @(posedge CORE_CLK);
        stop_frame = frame + 2;
        repeat (8 * 12) @(posedge CORE_CLK);
        if (!dropped_seen) begin
            misses++;
            $display("FAIL the tile did not drop out after the lane's stop of eight words");
        end
        if (running_frames_after < 4 || !align_running) begin
            misses++;
            $display("FAIL the tile did not run again after the stop (%0d frames)", running_frames_after);
        end
        $display("stop_band lead %.2f ns, pointer path %.2f ns: %0d misses", LEAD, `POINTER_DELAY, misses);
        if (misses == 0)
            $display("STOP BAND PASS");
        $finish;
    end

endmodule
