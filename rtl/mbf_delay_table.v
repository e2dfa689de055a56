module mbf_delay_table #(
    parameter DELAY_DEPTH = 8
) (
    input             clk,
    input             rst_n,
    input      [2:0]  beat,
    input      [13:0] c0,
    input      [11:0] sx,
    input      [11:0] sy,
    input      [11:0] fc,
    output reg [15:0] tap,
    output reg [11:0] frac
);

    localparam DELAY_MAX = 8 * DELAY_DEPTH - 9;

    genvar beam;
    genvar parity;

    // element 2*beat+parity sits at column 2*beat[0]+parity and row beat[2:1]
    wire signed [3:0] v = {1'b0, beat[2:1], 1'b0} - 4'd3;
    wire              row_edge = (beat[2:1] == 2'd0) || (beat[2:1] == 2'd3);

    // terms are kept in quarter eighths, so the focus term is floored once, after the sum
    reg [23:0] row_terms;
    reg [47:0] column_terms;
    reg [47:0] focus_terms;

    generate
        for (beam = 0; beam < 2; beam = beam + 1) begin : row
            wire signed [11:0] base = {3'b000, c0[7*beam +: 7], 2'b00};
            wire signed [5:0]  steer_y = sy[6*beam +: 6];
            wire signed [11:0] product = steer_y * v;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    row_terms[12*beam +: 12] <= 12'd0;
                else
                    row_terms[12*beam +: 12] <= base + (product <<< 2);
            end
        end

        for (parity = 0; parity < 2; parity = parity + 1) begin : column
            wire signed [3:0] u = {1'b0, beat[0], 2'b00} + 4'd2 * parity[3:0] - 4'd3;
            wire              column_edge = beat[0] == parity[0];
            wire        [4:0] radius_squared = 5'd2 + (column_edge ? 5'd8 : 5'd0) + (row_edge ? 5'd8 : 5'd0);
            wire signed [5:0] radius = {1'b0, radius_squared};

            for (beam = 0; beam < 2; beam = beam + 1) begin : element
                wire signed [5:0]  steer_x = sx[6*beam +: 6];
                wire signed [5:0]  focus = fc[6*beam +: 6];
                wire signed [11:0] column_product = steer_x * u;
                wire signed [11:0] focus_product = focus * radius;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        column_terms[12*(2*beam+parity) +: 12] <= 12'd0;
                        focus_terms[12*(2*beam+parity) +: 12] <= 12'd0;
                    end else begin
                        column_terms[12*(2*beam+parity) +: 12] <= column_product <<< 2;
                        focus_terms[12*(2*beam+parity) +: 12] <= focus_product;
                    end
                end
            end
        end

        for (beam = 0; beam < 2; beam = beam + 1) begin : clamp
            for (parity = 0; parity < 2; parity = parity + 1) begin : element
                wire        [11:0] quarter_delay = row_terms[12*beam +: 12] + column_terms[12*(2*beam+parity) +: 12] + focus_terms[12*(2*beam+parity) +: 12];
                wire signed [9:0]  delay = quarter_delay[11:2];
                wire               above = delay > DELAY_MAX;
                wire        [6:0]  clamped = delay[9] ? 7'd0 : above ? DELAY_MAX : delay[6:0];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        tap[4*(2*beam+parity) +: 4] <= 4'd0;
                        frac[3*(2*beam+parity) +: 3] <= 3'd0;
                    end else begin
                        tap[4*(2*beam+parity) +: 4] <= clamped[6:3];
                        frac[3*(2*beam+parity) +: 3] <= clamped[2:0];
                    end
                end
            end
        end
    endgenerate

endmodule
