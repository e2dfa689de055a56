module mbf_delay_lines #(
    parameter DELAY_DEPTH = 8
) (
    input                            clk,
    input                            rst_n,
    input                            scan_en,
    input  [2:0]                     write_beat,
    input  [23:0]                    write_data,
    input                            write_hold,
    input                            write_zero_before,
    output [16*DELAY_DEPTH*12-1:0]   samples
);

    genvar beat;
    genvar age;

    // Element pair of each beat, clock-gated to its own write cycle. A held write leaves every pair as it
    // is, and a zero before the write enters a zero into the pair before the written one in the same cycle.
    generate
        for (beat = 0; beat < 8; beat = beat + 1) begin : pair
            wire                        gated_clk;
            reg  [24*DELAY_DEPTH-1:0]   line;
            wire                        take = (write_beat == beat) && !write_hold;
            wire [2:0]                  beat_after = beat + 1;
            wire                        zero = write_zero_before && (write_beat == beat_after);

            mbf_clock_gate u_clock_gate (
                .clk(clk),
                .enable(take || zero),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n)
                    line <= {24*DELAY_DEPTH{1'b0}};
                else
                    line <= {line[24*(DELAY_DEPTH-1)-1:0], zero ? 24'd0 : write_data};
            end

            for (age = 0; age < DELAY_DEPTH; age = age + 1) begin : tap
                assign samples[((2*beat)*DELAY_DEPTH+age)*12 +: 12] = line[24*age +: 12];
                assign samples[((2*beat+1)*DELAY_DEPTH+age)*12 +: 12] = line[24*age+12 +: 12];
            end
        end
    endgenerate

endmodule
