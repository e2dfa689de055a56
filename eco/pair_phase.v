module mbf_pair_phase (
    input  clk,
    input  rst_n,
    input  strobe,
    input  active,
    input  role,
    input  line_role,
    input  [2:0] beat,
    input  sched,
    input  sched_seen,
    input  unpaired_next,
    output unpaired_d
);

    reg [2:0] strobe_beat;
    reg       grid_kept;

    wire accept = strobe & ~active;
    wire grid_set = sched & ~sched_seen;
    wire same_grid = grid_kept & ~grid_set & (strobe_beat == beat);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_beat <= 3'd0;
            grid_kept <= 1'b0;
        end else if (accept) begin
            strobe_beat <= beat;
            grid_kept <= 1'b1;
        end else if (grid_set) begin
            grid_kept <= 1'b0;
        end
    end

    // the base's next state of line_unpaired, which holds in every cycle without an accepted strobe,
    // and a B line accepted while a schedule start was pending, unpaired when that start sets its grid
    assign unpaired_d = unpaired_next | (accept & role & ~same_grid) | (grid_set & active & line_role);

endmodule
