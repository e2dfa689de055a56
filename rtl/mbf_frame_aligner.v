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
    output       read_pop,
    output       read_force,
    output       read_skip,
    output       accept,
    output       align_head0,
    output reg   running,
    output reg   dropped
);

    wire join_cycle = align_sched && (align_beat == 3'd0);
    wire hold_window = align_sched && (align_beat >= 3'd3);
    wire head_beat0 = head_valid && head_frame && head_lap_ok;
    wire word_good = head_valid && head_lap_ok && (head_frame == join_cycle);

    // a running tile has read the word it tests, so a failing word is consumed even in the hold window
    wire keep = !running && !accept && head_beat0 && hold_window;

    assign accept = !clear && (running ? word_good : (head_beat0 && join_cycle));
    assign read_pop = head_valid && !keep;
    assign read_force = accept;

    // A tile that is not taking the word may discard two in a cycle. A dropped tile thereby catches up
    // with the words it left unread, so its head follows the lane again and a slipped lane can rejoin.
    assign read_skip = !accept;
    // A start counts only a head read in the cycle in which it became visible, so that the grid follows
    // the lane's phase and not a held head or a backlog. The clear takes effect at the next edge, so a
    // head in the clear cycle still counts.
    assign align_head0 = !running && head_beat0 && head_fresh;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            dropped <= 1'b0;
        end else begin
            running <= accept;
            dropped <= !clear && running && !word_good;
        end
    end

endmodule
