`timescale 1ns/10ps

module scan_shift_tb;

`ifdef PARTITION
    localparam CHAINS = 2;
`else
    localparam CHAINS = 8;
`endif

    reg               clk = 1'b0;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    // test clock, 25 MHz
    always #20 clk = ~clk;

`ifdef PARTITION
    mbf_tile dut (
        .LCLK(1'b0),
        .lane_data(24'd0),
        .lane_valid(1'b0),
        .lane_frame(1'b0),
        .rst_lane_n(1'b1),
        .CORE_CLK(clk),
        .rst_core_n(1'b1),
        .cfg_valid(1'b0),
        .cfg_addr(4'd0),
        .cfg_data(7'd0),
        .align_beat(3'd0),
        .align_sched(1'b0),
        .fire_load(1'b0),
        .fire_code(1'b0),
        .align_head0(),
        .align_running(),
        .beam_valid(),
        .beam_first(),
        .beam_data0(),
        .beam_data1(),
        .stat_running(),
        .stat_dropped(),
        .stat_level_high(),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`else
    mbf_cluster dut (
        .CORE_CLK(clk),
        .rst_core_n(1'b1),
        .LCLK0(1'b0),
        .lane0_data(24'd0),
        .lane0_valid(1'b0),
        .lane0_frame(1'b0),
        .rst_lane0_n(1'b1),
        .LCLK1(1'b0),
        .lane1_data(24'd0),
        .lane1_valid(1'b0),
        .lane1_frame(1'b0),
        .rst_lane1_n(1'b1),
        .LCLK2(1'b0),
        .lane2_data(24'd0),
        .lane2_valid(1'b0),
        .lane2_frame(1'b0),
        .rst_lane2_n(1'b1),
        .LCLK3(1'b0),
        .lane3_data(24'd0),
        .lane3_valid(1'b0),
        .lane3_frame(1'b0),
        .rst_lane3_n(1'b1),
        .dl_data(8'd0),
        .dl_valid(1'b0),
        .dl_strobe(1'b0),
        .ul_data(),
        .ul_valid(),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`endif

    // Each chain takes five blocks of the longest expected length: random, all zero, all one,
    // random and a zero flush. The registers start unknown, so a chain of length L shows its first
    // known bit L edges after the start and must return the whole stream with that delay.
    integer block;
    integer registers;
    integer seed;
    integer cycles;
    integer t;
    integer c;
    integer length [0:CHAINS-1];
    integer total;
    integer failures;
    reg     sent [0:CHAINS-1][0:65535];
    reg     seen [0:CHAINS-1][0:65535];
    reg     intact;

    function stimulus(input integer step);
        begin
            case (step / block)
                0, 3: stimulus = $random(seed);
                2: stimulus = 1'b1;
                default: stimulus = 1'b0;
            endcase
        end
    endfunction

    initial begin
        if (!$value$plusargs("block=%d", block) || !$value$plusargs("registers=%d", registers)) begin
            $display("FAIL scan_shift: +block and +registers are required");
            $finish;
        end
        seed = 1;
        cycles = 5 * block;
        for (t = 0; t < cycles; t = t + 1) begin
            @(negedge clk);
            for (c = 0; c < CHAINS; c = c + 1) begin
                seen[c][t] = scan_out[c];
                sent[c][t] = stimulus(t);
                scan_in[c] = sent[c][t];
            end
        end

        total = 0;
        failures = 0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            length[c] = 0;
            for (t = 1; t <= block && length[c] == 0; t = t + 1)
                if (seen[c][t] !== 1'bx)
                    length[c] = t;
            intact = length[c] > 0;
            for (t = length[c]; t < cycles && intact; t = t + 1)
                intact = seen[c][t] === sent[c][t - length[c]];
            if (!intact) begin
                $display("chain %0d: FAIL, first known bit after %0d edges, stream broken at edge %0d", c, length[c], t - 1);
                failures = failures + 1;
            end else begin
                $display("chain %0d: %0d registers, random, all-zero and all-one blocks intact", c, length[c]);
            end
            total = total + length[c];
        end

        if (failures == 0 && total != registers) begin
            $display("chains hold %0d registers, the netlist has %0d scan registers", total, registers);
            failures = failures + 1;
        end
        if (failures == 0)
            $display("PASS scan_shift: %0d chains, %0d registers", CHAINS, total);
        else
            $display("FAIL scan_shift: %0d faults", failures);
        $finish;
    end

endmodule
