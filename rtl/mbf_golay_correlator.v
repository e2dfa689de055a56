module mbf_golay_correlator (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [31:0] sums,
    input             sums_valid,
    input             code_b,
    input      [1:0]  shift,
    input             first,
    output reg [31:0] results,
    output reg        result_valid,
    output reg        result_first
);

    genvar beam;

    // the token marks the pass of each stage that starts from a complete window
    reg [3:0] token;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token <= 4'd0;
            result_valid <= 1'b0;
            result_first <= 1'b0;
        end else begin
            token <= {token[2:0], sums_valid};
            result_valid <= token[3];
            result_first <= token[3] && first;
        end
    end

    // stage clocks, each gated to its stage's pass
    // Every gate also opens while reset is held, so that gated registers take their reset at a clock
    // edge too, as free ones do, wherever a simulation starts without a reset edge.
    wire stage2_clk;
    wire stage3_clk;
    wire stage4_clk;
    wire result_clk;

    mbf_clock_gate u_stage2_gate (
        .clk(clk),
        .enable(token[0] || !rst_n),
        .scan_en(scan_en),
        .gated_clk(stage2_clk)
    );

    mbf_clock_gate u_stage3_gate (
        .clk(clk),
        .enable(token[1] || !rst_n),
        .scan_en(scan_en),
        .gated_clk(stage3_clk)
    );

    mbf_clock_gate u_stage4_gate (
        .clk(clk),
        .enable(token[2] || !rst_n),
        .scan_en(scan_en),
        .gated_clk(stage4_clk)
    );

    mbf_clock_gate u_result_gate (
        .clk(clk),
        .enable(token[3] || !rst_n),
        .scan_en(scan_en),
        .gated_clk(result_clk)
    );

    wire [19:0] rounding = (shift == 2'd0) ? 20'd0 : (20'd1 << (shift - 2'd1));

    generate
        for (beam = 0; beam < 2; beam = beam + 1) begin : filter
            reg  [15:0] history [1:7];
            wire [15:0] newest = sums[16*beam +: 16];
            reg  [16:0] lead_difference;
            reg  [16:0] lead_sum;
            reg  [16:0] tail_difference;
            reg  [16:0] tail_sum;
            reg  [17:0] lead;
            reg  [17:0] tail;
            reg  [18:0] correlation;
            reg  [19:0] rounded;
            wire        sample_clk;
            integer     i;

            // history and first stage, loaded once a sample
            mbf_clock_gate u_sample_gate (
                .clk(clk),
                .enable(sums_valid || !rst_n),
                .scan_en(scan_en),
                .gated_clk(sample_clk)
            );

            always @(posedge sample_clk or negedge rst_n) begin
                if (!rst_n) begin
                    for (i = 1; i < 8; i = i + 1)
                        history[i] <= 16'd0;
                end else begin
                    history[1] <= newest;
                    for (i = 2; i < 8; i = i + 1)
                        history[i] <= history[i-1];
                end
            end

            // code a gives lead + tail and code b gives tail - lead, with
            // lead = h0 - h1 + h2 + h3 and tail = -h4 + h5 + h6 + h7
            always @(posedge sample_clk or negedge rst_n) begin
                if (!rst_n) begin
                    lead_difference <= 17'd0;
                    lead_sum <= 17'd0;
                    tail_difference <= 17'd0;
                    tail_sum <= 17'd0;
                end else begin
                    lead_difference <= {newest[15], newest} - {history[1][15], history[1]};
                    lead_sum <= {history[2][15], history[2]} + {history[3][15], history[3]};
                    tail_difference <= {history[5][15], history[5]} - {history[4][15], history[4]};
                    tail_sum <= {history[6][15], history[6]} + {history[7][15], history[7]};
                end
            end

            always @(posedge stage2_clk or negedge rst_n) begin
                if (!rst_n) begin
                    lead <= 18'd0;
                    tail <= 18'd0;
                end else begin
                    lead <= {lead_difference[16], lead_difference} + {lead_sum[16], lead_sum};
                    tail <= {tail_difference[16], tail_difference} + {tail_sum[16], tail_sum};
                end
            end

            always @(posedge stage3_clk or negedge rst_n) begin
                if (!rst_n)
                    correlation <= 19'd0;
                else if (code_b)
                    correlation <= {tail[17], tail} - {lead[17], lead};
                else
                    correlation <= {tail[17], tail} + {lead[17], lead};
            end

            always @(posedge stage4_clk or negedge rst_n) begin
                if (!rst_n)
                    rounded <= 20'd0;
                else
                    rounded <= {correlation[18], correlation} + rounding;
            end

            wire signed [19:0] rounded_signed = rounded;
            wire signed [19:0] scaled = rounded_signed >>> shift;
            wire               above = !scaled[19] && (scaled[18:15] != 4'b0000);
            wire               below = scaled[19] && (scaled[18:15] != 4'b1111);

            always @(posedge result_clk or negedge rst_n) begin
                if (!rst_n)
                    results[16*beam +: 16] <= 16'd0;
                else
                    results[16*beam +: 16] <= above ? 16'h7fff : below ? 16'h8000 : scaled[15:0];
            end
        end
    endgenerate

endmodule
