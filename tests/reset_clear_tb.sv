`timescale 1ns / 1ps

module reset_clear_tb;

    localparam real PERIOD = 8.68;
    localparam real MINIMUM = 4.0 * PERIOD;

    logic        CORE_CLK = 1'b0;
    logic        rst_core_n = 1'b1;
    logic [3:0]  lclk = 4'b0000;
    logic [23:0] lane_data [4];
    logic [3:0]  lane_valid;
    logic [3:0]  lane_frame;
    logic [3:0]  rst_lane_n = 4'b1111;
    logic [7:0]  dl_data;
    logic        dl_valid;
    logic        dl_strobe;
    wire  [31:0] ul_data;
    wire         ul_valid;
    wire  [7:0]  scan_out;

    mbf_cluster dut (
        .CORE_CLK   (CORE_CLK),
        .rst_core_n (rst_core_n),
        .LCLK0      (lclk[0]),
        .lane0_data (lane_data[0]),
        .lane0_valid(lane_valid[0]),
        .lane0_frame(lane_frame[0]),
        .rst_lane0_n(rst_lane_n[0]),
        .LCLK1      (lclk[1]),
        .lane1_data (lane_data[1]),
        .lane1_valid(lane_valid[1]),
        .lane1_frame(lane_frame[1]),
        .rst_lane1_n(rst_lane_n[1]),
        .LCLK2      (lclk[2]),
        .lane2_data (lane_data[2]),
        .lane2_valid(lane_valid[2]),
        .lane2_frame(lane_frame[2]),
        .rst_lane2_n(rst_lane_n[2]),
        .LCLK3      (lclk[3]),
        .lane3_data (lane_data[3]),
        .lane3_valid(lane_valid[3]),
        .lane3_frame(lane_frame[3]),
        .rst_lane3_n(rst_lane_n[3]),
        .dl_data    (dl_data),
        .dl_valid   (dl_valid),
        .dl_strobe  (dl_strobe),
        .ul_data    (ul_data),
        .ul_valid   (ul_valid),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out)
    );

    int  seed;
    int  stop_lane;
    bit  lane_stopped [4];
    int  failures = 0;
    int  checks = 0;
    int  core_edges = 0;

    function automatic int unsigned mix(int unsigned value);
        value = value ^ (value >> 16);
        value = value * 32'h7feb352d;
        value = value ^ (value >> 15);
        value = value * 32'h846ca68b;
        return value ^ (value >> 16);
    endfunction

    function automatic real fraction(int unsigned a, int unsigned b);
        return real'(mix(mix(seed * 32'h9e3779b1 + a) + b) % 1000) / 1000.0;
    endfunction

    // clocks and random traffic
    initial begin : core_clock
        #(5.0);
        forever begin
            CORE_CLK = 1'b1;
            core_edges++;
            #(2.0);
            dl_valid = 1'(mix(seed + core_edges) >> 3);
            dl_data = 8'(mix(seed + core_edges) >> 8);
            dl_strobe = mix(seed + core_edges) % 16 == 0;
            #(PERIOD / 2.0 - 2.0);
            CORE_CLK = 1'b0;
            #(PERIOD / 2.0);
        end
    end

    task automatic lane_clock(int n);
        int edges;
        edges = 0;
        #(5.0 + PERIOD * fraction(n, 1));
        forever begin
            if (!lane_stopped[n])
                lclk[n] = 1'b1;
            edges++;
            #(1.0);
            lane_valid[n] = mix(seed + 100 * edges + n) % 8 != 0;
            lane_frame[n] = mix(seed + 100 * edges + n) % 8 == 1;
            lane_data[n] = 24'(mix(seed + 100 * edges + n) >> 4);
            #(PERIOD / 2.0 - 1.0);
            lclk[n] = 1'b0;
            #(PERIOD / 2.0);
        end
    endtask

    // registers that a drawn mutant leaves without their reset, checked at each release
    task automatic expect_zero(string what, longint value, int edges_low);
        checks++;
        if (value != 0) begin
            failures++;
            $display("FAIL %s is %0h at the release, after %0d core edges of reset", what, value, edges_low);
        end
    endtask

    function automatic int core_nonzero();
        int count;
        count = dut.u_line_control.frame != 0;
        for (int t = 0; t < 4; t++)
            count += (tile_load_pending(t) != 0) + (tile_frame_c0(t) != 0) + (tile_frame_done(t) != 0)
                     + (tile_sums_valid(t) != 0);
        return count;
    endfunction

    task automatic check_core(string reset);
        int edges_low;
        edges_low = core_edges - core_assert_edges;
        for (int t = 0; t < 4; t++) begin
            expect_zero($sformatf("%s: u_tile%0d.u_config.load_pending", reset, t), tile_load_pending(t), edges_low);
            expect_zero($sformatf("%s: u_tile%0d.u_config.frame_c0", reset, t), tile_frame_c0(t), edges_low);
            expect_zero($sformatf("%s: u_tile%0d.u_subaperture.frame_done", reset, t), tile_frame_done(t), edges_low);
            expect_zero($sformatf("%s: u_tile%0d.u_subaperture.sums_valid", reset, t), tile_sums_valid(t), edges_low);
        end
        expect_zero($sformatf("%s: u_line_control.frame", reset), dut.u_line_control.frame, edges_low);
        $display("%s: %0d of 17 checked registers set at the assertion, released after %0d core edges low", reset,
                 core_set_at_assertion, edges_low);
    endtask

    task automatic check_lane(string reset, int n, int edges_low);
        expect_zero($sformatf("%s: u_tile%0d.u_write_reset_sync.stage2", reset, n), tile_write_stage2(n), edges_low);
        expect_zero($sformatf("%s: u_tile%0d.u_fifo.write_pointer", reset, n), tile_write_pointer(n), edges_low);
    endtask

    function automatic longint tile_load_pending(int t);
        case (t)
            0: return dut.u_tile0.u_config.load_pending;
            1: return dut.u_tile1.u_config.load_pending;
            2: return dut.u_tile2.u_config.load_pending;
            default: return dut.u_tile3.u_config.load_pending;
        endcase
    endfunction

    function automatic longint tile_frame_c0(int t);
        case (t)
            0: return dut.u_tile0.u_config.frame_c0;
            1: return dut.u_tile1.u_config.frame_c0;
            2: return dut.u_tile2.u_config.frame_c0;
            default: return dut.u_tile3.u_config.frame_c0;
        endcase
    endfunction

    function automatic longint tile_frame_done(int t);
        case (t)
            0: return dut.u_tile0.u_subaperture.frame_done;
            1: return dut.u_tile1.u_subaperture.frame_done;
            2: return dut.u_tile2.u_subaperture.frame_done;
            default: return dut.u_tile3.u_subaperture.frame_done;
        endcase
    endfunction

    function automatic longint tile_sums_valid(int t);
        case (t)
            0: return dut.u_tile0.u_subaperture.sums_valid;
            1: return dut.u_tile1.u_subaperture.sums_valid;
            2: return dut.u_tile2.u_subaperture.sums_valid;
            default: return dut.u_tile3.u_subaperture.sums_valid;
        endcase
    endfunction

    function automatic longint tile_write_stage2(int t);
        case (t)
            0: return dut.u_tile0.u_write_reset_sync.stage2;
            1: return dut.u_tile1.u_write_reset_sync.stage2;
            2: return dut.u_tile2.u_write_reset_sync.stage2;
            default: return dut.u_tile3.u_write_reset_sync.stage2;
        endcase
    endfunction

    function automatic longint tile_write_pointer(int t);
        case (t)
            0: return dut.u_tile0.u_fifo.write_pointer;
            1: return dut.u_tile1.u_fifo.write_pointer;
            2: return dut.u_tile2.u_fifo.write_pointer;
            default: return dut.u_tile3.u_fifo.write_pointer;
        endcase
    endfunction

    // resets at their minimum length, asserted at a random point of the cycle
    int core_assert_edges;
    int core_set_at_assertion;

    task automatic core_reset(string reset);
        #(PERIOD * fraction(core_edges, 2));
        core_set_at_assertion = core_nonzero();
        rst_core_n = 1'b0;
        core_assert_edges = core_edges;
        #(MINIMUM);
        check_core(reset);
        rst_core_n = 1'b1;
    endtask

    task automatic lane_reset(string reset, int n);
        int edges;
        #(PERIOD * fraction(core_edges, 3));
        if (n == stop_lane) begin
            lane_stopped[n] = 1'b1;
            #(PERIOD);
        end
        $display("%s: stage2 %0d, write pointer %0d at the assertion", reset, tile_write_stage2(n),
                 tile_write_pointer(n));
        rst_lane_n[n] = 1'b0;
        edges = core_edges;
        #(MINIMUM);
        check_lane(reset, n, core_edges - edges);
        rst_lane_n[n] = 1'b1;
        #(20.0 * PERIOD);
        lane_stopped[n] = 1'b0;
    endtask

    task automatic lane_resets(string reset);
        for (int n = 0; n < 4; n++) begin
            lane_reset($sformatf("%s, lane %0d", reset, n), n);
            #(10.0 * PERIOD);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("stop_lane=%d", stop_lane))
            stop_lane = -1;
        for (int n = 0; n < 4; n++) begin
            automatic int lane = n;
            lane_stopped[n] = 1'b0;
            fork
                lane_clock(lane);
            join_none
        end

        // each reset alone from the random start, in an order given by the seed
        #(1.0);
        if (seed % 2) begin
            lane_resets("lane reset from the start");
            #(30.0 * PERIOD);
            core_reset("core reset");
        end else begin
            core_reset("core reset from the start");
            #(30.0 * PERIOD);
            lane_resets("lane reset");
        end
        #(100.0 * PERIOD);

        // both together, the lane reset of a random lane first
        fork
            core_reset("core and lane reset together");
            lane_reset("lane reset with the core reset", mix(seed) % 4);
        join
        #(40.0 * PERIOD);
        core_reset("core reset after traffic");

        $display("reset_clear seed %0d: %0d checks, %0d failed", seed, checks, failures);
        if (failures == 0)
            $display("RESET CLEAR PASS");
        else
            $display("RESET CLEAR FAIL");
        $finish;
    end

endmodule
