module mbf_cluster (
    input         CORE_CLK,
    input         rst_core_n,
    input         LCLK0,
    input  [23:0] lane0_data,
    input         lane0_valid,
    input         lane0_frame,
    input         rst_lane0_n,
    input         LCLK1,
    input  [23:0] lane1_data,
    input         lane1_valid,
    input         lane1_frame,
    input         rst_lane1_n,
    input         LCLK2,
    input  [23:0] lane2_data,
    input         lane2_valid,
    input         lane2_frame,
    input         rst_lane2_n,
    input         LCLK3,
    input  [23:0] lane3_data,
    input         lane3_valid,
    input         lane3_frame,
    input         rst_lane3_n,
    input  [7:0]  dl_data,
    input         dl_valid,
    input         dl_strobe,
    output [31:0] ul_data,
    output        ul_valid,
    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    wire [31:0] mutant_ul_data;
    wire        mutant_ul_valid;
    wire [7:0]  mutant_scan_out;

    ref_mbf_cluster u_reference (
        .*
    );

    mut_mbf_cluster u_mutant (
        .*,
        .ul_data(mutant_ul_data),
        .ul_valid(mutant_ul_valid),
        .scan_out(mutant_scan_out)
    );

    // Both copies start from their own random state, so the outputs are compared only from the third
    // falling CORE_CLK edge inside the first core reset on.
    int reset_edges = 0;
    int compared = 0;
    int differences = 0;

    always @(negedge CORE_CLK) begin
        if (reset_edges < 3 && rst_core_n === 1'b0)
            reset_edges++;
        if (reset_edges >= 3) begin
            compared++;
            if ({mutant_ul_valid, mutant_ul_data, mutant_scan_out} !== {ul_valid, ul_data, scan_out}) begin
                differences++;
                if (differences <= 5)
                    $display("LOCKSTEP DIFF at %0.3f ns: ul_valid %b ul_data %08h, mutant %b %08h", $realtime,
                             ul_valid, ul_data, mutant_ul_valid, mutant_ul_data);
            end
        end
    end

    final
        $display("lockstep: %0d cycles compared, %0d differ", compared, differences);

endmodule
