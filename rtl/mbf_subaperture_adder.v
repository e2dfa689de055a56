module mbf_subaperture_adder (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [59:0] samples,
    input      [2:0]  beat,
    input      [3:0]  settings,
    output reg [31:0] sums,
    output reg        sums_valid,
    output reg [3:0]  settings_out
);

    genvar beam;

    reg  [2:0] pair_beat;
    reg  [3:0] pair_settings;
    reg        frame_done;
    reg  [3:0] frame_settings;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_beat <= 3'd0;
            pair_settings <= 4'd0;
            frame_done <= 1'b0;
            frame_settings <= 4'd0;
            sums_valid <= 1'b0;
        end else begin
            pair_beat <= beat;
            pair_settings <= settings;
            frame_done <= pair_beat == 3'd7;
            if (pair_beat == 3'd0)
                frame_settings <= pair_settings;
            sums_valid <= frame_done;
        end
    end

    // frame outputs, loaded once a frame and in reset
    wire frame_clk;

    mbf_clock_gate u_frame_gate (
        .clk(clk),
        .enable(frame_done || !rst_n),
        .scan_en(scan_en),
        .gated_clk(frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n)
            settings_out <= 4'd0;
        else
            settings_out <= frame_settings;
    end

    generate
        for (beam = 0; beam < 2; beam = beam + 1) begin : accumulator
            wire [14:0] even = samples[15*(2*beam) +: 15];
            wire [14:0] odd = samples[15*(2*beam+1) +: 15];
            reg  [15:0] pair_sum;
            reg  [18:0] total;
            wire [18:0] total_start = (pair_beat == 3'd0) ? 19'd0 : total;
            wire [18:0] total_next = total_start + {{3{pair_sum[15]}}, pair_sum};
            wire [18:0] total_rounded = total + 19'd8;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair_sum <= 16'd0;
                    total <= 19'd0;
                end else begin
                    pair_sum <= {even[14], even} + {odd[14], odd};
                    total <= total_next;
                end
            end

            always @(posedge frame_clk or negedge rst_n) begin
                if (!rst_n)
                    sums[16*beam +: 16] <= 16'd0;
                else
                    sums[16*beam +: 16] <= {{1{total_rounded[18]}}, total_rounded[18:4]};
            end
        end
    endgenerate

endmodule
