module mbf_tap_select #(
    parameter DELAY_DEPTH = 8
) (
    input                          clk,
    input                          rst_n,
    input  [16*DELAY_DEPTH*12-1:0] samples,
    input  [2:0]                   table_beat,
    input  [15:0]                  tap,
    input  [11:0]                  frac,
    output reg [47:0]              near,
    output reg [47:0]              far,
    output reg [11:0]              frac_out
);

    genvar lane;
    genvar pair;

    // the beat is decoded a stage early, so the wide element select starts from flops
    reg [7:0] beat_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_select <= 8'd0;
        else
            beat_select <= 8'd1 << table_beat;
    end

    // lane 2*beam+parity takes element 2*beat+parity for its beam
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : interpolator
            wire [3:0]  lane_tap = tap[4*lane +: 4];
            wire [11:0] near_candidate [0:7];
            wire [11:0] far_candidate [0:7];
            reg  [11:0] near_selected;
            reg  [11:0] far_selected;
            integer     i;

            for (pair = 0; pair < 8; pair = pair + 1) begin : element
                wire [12*DELAY_DEPTH-1:0] line = samples[(2*pair+lane%2)*DELAY_DEPTH*12 +: DELAY_DEPTH*12];

                assign near_candidate[pair] = line[lane_tap*12 +: 12];
                assign far_candidate[pair] = line[lane_tap*12+12 +: 12];
            end

            always @(*) begin
                near_selected = 12'd0;
                far_selected = 12'd0;
                for (i = 0; i < 8; i = i + 1) begin
                    near_selected = near_selected | ({12{beat_select[i]}} & near_candidate[i]);
                    far_selected = far_selected | ({12{beat_select[i]}} & far_candidate[i]);
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    near[12*lane +: 12] <= 12'd0;
                    far[12*lane +: 12] <= 12'd0;
                    frac_out[3*lane +: 3] <= 3'd0;
                end else begin
                    near[12*lane +: 12] <= near_selected;
                    far[12*lane +: 12] <= far_selected;
                    frac_out[3*lane +: 3] <= frac[3*lane +: 3];
                end
            end
        end
    endgenerate

endmodule
