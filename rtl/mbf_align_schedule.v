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
    reg       second;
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
    // tile joining in it is not left running without a schedule; an active
    // line holds it off too, so that the line keeps its frames to the end
    wire stop = (phase == RUNNING) & ~any_running & ~join_cycle & ~join_seen & ~line_active;

    // The start is decided in t = 2 and loads the beat at once, so that the new grid's first whole frame
    // begins at t = 4 and no line can take the frame that spans the load. The schedule runs from t = 5,
    // so the first join is at t = 12, when a lane up to three cycles later than the one that started it
    // still has its beat-0 word visible, and one up to three cycles earlier has it visible at the start
    // of the hold window.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            second <= 1'b0;
            sched <= 1'b0;
            beat <= 3'd0;
        end else begin
            beat <= beat + 3'd1;
            case (phase)
                IDLE:
                    if (start) begin
                        phase <= STARTING;
                        second <= 1'b0;
                        beat <= 3'd7;
                    end
                STARTING:
                    if (!second) begin
                        second <= 1'b1;
                    end else begin
                        phase <= ARMED;
                        sched <= 1'b1;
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
