module mbf_tap_select #(
    parameter DELAY_DEPTH = 8
) (
    input                          clk,
    input                          rst_n,
    input  [16*DELAY_DEPTH*12-1:0] samples,
    input  [2:0]                   beat,
    input  [15:0]                  tap,
    input  [11:0]                  frac,
    output reg [47:0]              near,
    output reg [47:0]              far,
    output reg [11:0]              frac_out
);

    genvar lane;
    genvar pair;

    // lane 2*beam+parity takes element 2*beat+parity for its beam
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : interpolator
            wire [3:0]  lane_tap = tap[4*lane +: 4];
            wire [11:0] near_candidate [0:7];
            wire [11:0] far_candidate [0:7];

            for (pair = 0; pair < 8; pair = pair + 1) begin : element
                wire [12*DELAY_DEPTH-1:0] line = samples[(2*pair+lane%2)*DELAY_DEPTH*12 +: DELAY_DEPTH*12];

                assign near_candidate[pair] = line[lane_tap*12 +: 12];
                assign far_candidate[pair] = line[lane_tap*12+12 +: 12];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    near[12*lane +: 12] <= 12'd0;
                    far[12*lane +: 12] <= 12'd0;
                    frac_out[3*lane +: 3] <= 3'd0;
                end else begin
                    near[12*lane +: 12] <= near_candidate[beat];
                    far[12*lane +: 12] <= far_candidate[beat];
                    frac_out[3*lane +: 3] <= frac[3*lane +: 3];
                end
            end
        end
    endgenerate

endmodule
