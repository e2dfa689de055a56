`timescale 1ns/10ps

module four_state_tb;

    localparam real PERIOD = 8.680;

    reg         core_clk = 1'b0;
    reg  [3:0]  lane_clk = 4'b0;
    reg         rst_core_n = 1'b0;
    reg  [3:0]  rst_lane_n = 4'b0;
    reg  [23:0] lane_data [0:3];
    reg  [3:0]  lane_valid = 4'b0;
    reg  [3:0]  lane_frame = 4'b0;
    reg  [2:0]  lane_beat [0:3];
    wire [31:0] ul_data;
    wire        ul_valid;
    wire [7:0]  scan_out;

    // core clock, and lane clocks at four phases
    always #(PERIOD / 2) core_clk = ~core_clk;

    genvar n;

    generate
        for (n = 0; n < 4; n = n + 1) begin : lane
            initial begin
                lane_data[n] = 24'd0;
                lane_beat[n] = 3'd0;
                #(1.1 + 2.1 * n);
                forever #(PERIOD / 2) lane_clk[n] = ~lane_clk[n];
            end

            // contiguous frames, changed away from the sampling edge
            always @(negedge lane_clk[n]) begin
                lane_valid[n] <= 1'b1;
                lane_frame[n] <= lane_beat[n] == 3'd0;
                lane_data[n] <= {12'(16 * n + 2 * lane_beat[n] + 1), 12'(16 * n + 2 * lane_beat[n])};
                lane_beat[n] <= lane_beat[n] + 3'd1;
            end
        end
    endgenerate

    mbf_cluster dut (
        .CORE_CLK(core_clk),
        .rst_core_n(rst_core_n),
        .LCLK0(lane_clk[0]),
        .lane0_data(lane_data[0]),
        .lane0_valid(lane_valid[0]),
        .lane0_frame(lane_frame[0]),
        .rst_lane0_n(rst_lane_n[0]),
        .LCLK1(lane_clk[1]),
        .lane1_data(lane_data[1]),
        .lane1_valid(lane_valid[1]),
        .lane1_frame(lane_frame[1]),
        .rst_lane1_n(rst_lane_n[1]),
        .LCLK2(lane_clk[2]),
        .lane2_data(lane_data[2]),
        .lane2_valid(lane_valid[2]),
        .lane2_frame(lane_frame[2]),
        .rst_lane2_n(rst_lane_n[2]),
        .LCLK3(lane_clk[3]),
        .lane3_data(lane_data[3]),
        .lane3_valid(lane_valid[3]),
        .lane3_frame(lane_frame[3]),
        .rst_lane3_n(rst_lane_n[3]),
        .dl_data(8'd0),
        .dl_valid(1'b0),
        .dl_strobe(1'b0),
        .ul_data(ul_data),
        .ul_valid(ul_valid),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // Control outputs of the top and both directions of each partition boundary. The configuration
    // address and data go with cfg_valid and have no reset, so they are left out.
    wire [4*15-1:0] boundary = {
        dut.u_tile0.rst_core_n, dut.u_tile0.cfg_valid, dut.u_tile0.align_beat,
        dut.u_tile0.align_sched, dut.u_tile0.fire_load, dut.u_tile0.fire_code, dut.u_tile0.align_head0,
        dut.u_tile0.align_running, dut.u_tile0.beam_valid, dut.u_tile0.beam_first, dut.u_tile0.stat_running,
        dut.u_tile0.stat_dropped, dut.u_tile0.stat_level_high,
        dut.u_tile1.rst_core_n, dut.u_tile1.cfg_valid, dut.u_tile1.align_beat,
        dut.u_tile1.align_sched, dut.u_tile1.fire_load, dut.u_tile1.fire_code, dut.u_tile1.align_head0,
        dut.u_tile1.align_running, dut.u_tile1.beam_valid, dut.u_tile1.beam_first, dut.u_tile1.stat_running,
        dut.u_tile1.stat_dropped, dut.u_tile1.stat_level_high,
        dut.u_tile2.rst_core_n, dut.u_tile2.cfg_valid, dut.u_tile2.align_beat,
        dut.u_tile2.align_sched, dut.u_tile2.fire_load, dut.u_tile2.fire_code, dut.u_tile2.align_head0,
        dut.u_tile2.align_running, dut.u_tile2.beam_valid, dut.u_tile2.beam_first, dut.u_tile2.stat_running,
        dut.u_tile2.stat_dropped, dut.u_tile2.stat_level_high,
        dut.u_tile3.rst_core_n, dut.u_tile3.cfg_valid, dut.u_tile3.align_beat,
        dut.u_tile3.align_sched, dut.u_tile3.fire_load, dut.u_tile3.fire_code, dut.u_tile3.align_head0,
        dut.u_tile3.align_running, dut.u_tile3.beam_valid, dut.u_tile3.beam_first, dut.u_tile3.stat_running,
        dut.u_tile3.stat_dropped, dut.u_tile3.stat_level_high
    };

    integer cycle = 0;
    integer checked = 0;
    integer unknown = 0;
    reg     watch = 1'b0;

    // sampled mid-cycle, from the fourth core edge of the first reset on
    always @(negedge core_clk) begin
        cycle = cycle + 1;
        if (watch) begin
            checked = checked + 1;
            if (^{ul_valid, scan_out, boundary} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("cycle %0d: unknown control output, ul_valid %b scan_out %b boundary %b",
                             cycle, ul_valid, scan_out, boundary);
            end
        end
    end

    initial begin
        repeat (4) @(posedge core_clk);
        watch = 1'b1;

        // both resets at twice their minimum length, then traffic
        repeat (4) @(posedge core_clk);
        #1 rst_core_n = 1'b1;
        rst_lane_n = 4'b1111;
        repeat (200) @(posedge core_clk);

        // each lane reset alone in traffic, then the core reset
        for (integer m = 0; m < 4; m = m + 1) begin
            #2 rst_lane_n[m] = 1'b0;
            repeat (8) @(posedge core_clk);
            #3 rst_lane_n[m] = 1'b1;
            repeat (40) @(posedge core_clk);
        end
        #2 rst_core_n = 1'b0;
        repeat (8) @(posedge core_clk);
        #1 rst_core_n = 1'b1;
        repeat (200) @(posedge core_clk);

        if (unknown == 0)
            $display("PASS four_state: %0d cycles checked, no control output unknown", checked);
        else
            $display("FAIL four_state: %0d of %0d cycles with an unknown control output", unknown, checked);
        $finish;
    end

endmodule
