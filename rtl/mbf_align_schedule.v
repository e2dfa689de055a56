module mbf_align_schedule (
    input            clk,
    input            rst_n,
    input      [3:0] head0,
    input      [3:0] running,
    input            line_active,
    output reg [2:0] beat,
    output reg       sched
);

    localparam IDLE     = 2'd0;
    localparam STARTING = 2'd1;
    localparam ARMED    = 2'd2;
    localparam RUNNING  = 2'd3;

    reg [3:0] head0_q;
    reg [3:0] running_q;
    reg [1:0] phase;
    reg [1:0] observed;
    reg       later;
    reg       sched_seen;
    reg       join_seen;

    // the registered tile outputs show the aligners' state of the previous cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head0_q <= 4'd0;
            running_q <= 4'd0;
        end else begin
            head0_q <= head0;
            running_q <= running;
        end
    end

    wire any_head0 = |head0_q;
    wire any_running = |running_q;
    wire join_cycle = sched & (beat == 3'd0);

    // schedule as the tiles saw it in the observed cycle, and joins not yet observed
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_seen <= 1'b0;
            join_seen <= 1'b0;
        end else begin
            sched_seen <= sched;
            join_seen <= join_cycle;
        end
    end

    wire start = (phase == IDLE) & any_head0 & ~any_running & ~sched_seen & ~line_active;

    // a join cycle that is not observed yet holds off the stop, so that a
    // tile joining in it is not left running without a schedule, and so does
    // a fresh beat-0 head in the cycle after it, with which a tile joins one
    // beat behind; an active line holds it off too, so that the line keeps
    // its frames to the end
    wire behind_seen = any_head0 & (beat == 3'd2);
    wire stop = (phase == RUNNING) & ~any_running & ~join_cycle & ~join_seen & ~behind_seen & ~line_active;

    // The start is decided in t = 2, and the beat is held off 0 until the grid is known, so that no line
    // can take the frame that spans the loads. Heads shown in t = 1 to 3 set the grid in t = 5: with one,
    // the first join is at t = 12, which takes lanes up to three cycles later than the first and two
    // earlier; with none, at t = 11, which takes lanes up to three cycles earlier and two later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            observed <= 2'd0;
            later <= 1'b0;
            sched <= 1'b0;
            beat <= 3'd0;
        end else begin
            beat <= beat + 3'd1;
            case (phase)
                IDLE:
                    if (start) begin
                        phase <= STARTING;
                        observed <= 2'd0;
                        later <= 1'b0;
                        beat <= 3'd1;
                    end
                STARTING:
                    if (observed != 2'd2) begin
                        observed <= observed + 2'd1;
                        later <= later | any_head0;
                    end else begin
                        phase <= ARMED;
                        sched <= 1'b1;
                        beat <= (later | any_head0) ? 3'd2 : 3'd3;
                    end
                ARMED:
                    if (join_cycle)
                        phase <= RUNNING;
                default:
                    if (stop) begin
                        phase <= IDLE;
                        sched <= 1'b0;
                    end
            endcase
        end
    end

endmodule
