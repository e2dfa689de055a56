module mbf_frame_aligner (
    input        clk,
    input        rst_n,
    input        clear,
    input  [2:0] align_beat,
    input        align_sched,
    input        head_valid,
    input        head_frame,
    input        head_lap_ok,
    input        head_fresh,
    input        head_visible,
    output       read_pop,
    output       read_force,
    output       read_skip,
    output       accept,
    output       align_head0,
    output       write_late,
    output       write_hold,
    output       write_zero_before,
    output reg   running,
    output reg   dropped
);

    reg behind;

    wire join_cycle = align_sched && (align_beat == 3'd0);
    wire late_cycle = align_sched && (align_beat == 3'd1);
    wire hold_window = align_sched && (align_beat >= 3'd3);
    wire head_beat0 = head_valid && head_frame && head_lap_ok;

    // A tile runs on the join cycles, or one beat behind them when its beat-0 word became visible in the
    // join cycle itself. A running tile takes only a word that was visible when it read it or in the cycle
    // after, when it is the head, so that its lane may walk from the cycle before its read into the cycle
    // of its read, while a word that its lane wrote into an unread slot after a stop is never taken.
    wire own_join = behind ? late_cycle : join_cycle;
    wire word_good = head_valid && head_lap_ok && head_visible && (head_frame == own_join);
    wire join_now = head_beat0 && join_cycle;
    wire join_behind = head_beat0 && head_fresh && late_cycle;

    // a running tile has read the word it tests, so a failing word is consumed even in the hold window
    wire keep = !running && !accept && head_beat0 && hold_window;

    assign accept = !clear && (running ? word_good : (join_now || join_behind));
    assign read_pop = head_valid && !keep;
    assign read_force = accept;

    // A tile that is not taking the word may discard two in a cycle. A dropped tile thereby catches up
    // with the words it left unread, so its head follows the lane again and a slipped lane can rejoin.
    assign read_skip = !accept;
    // A start counts only a head read in the cycle in which it became visible, so that the grid follows
    // the lane's phase and not a held head or a backlog. The clear takes effect at the next edge, so a
    // head in the clear cycle still counts.
    assign align_head0 = !running && head_beat0 && head_fresh;

    // Delay-line writes: a tile running on the join cycles writes each word in its own beat, and every
    // other tile, waiting or behind, one beat late, so that each element pair is written once a frame. A
    // tile that joins on a join cycle therefore also writes the zero of the pair before, and one that
    // drops out from the join cycles leaves its failing word's zero to the next cycle.
    wire joining_now = !running && accept && join_cycle;
    assign write_late = running ? behind : !joining_now;
    assign write_hold = running && !behind && !accept;
    assign write_zero_before = joining_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            dropped <= 1'b0;
            behind <= 1'b0;
        end else begin
            running <= accept;
            dropped <= !clear && running && !word_good;
            behind <= accept && (running ? behind : join_behind);
        end
    end

endmodule
