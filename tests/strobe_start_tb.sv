`timescale 1ns / 1ps

// strobes in every cycle around the start of the schedule after a core reset, in each phase of the beat
module strobe_start_tb;

    localparam real PERIOD = 8.68;
    localparam int FIRST_STROBE = 18;
    localparam int OFFSETS = 40;
    localparam int LANE_RELEASE = 22;

    logic        CORE_CLK = 1'b0;
    logic        rst_core_n = 1'b1;
    logic [3:0]  lclk = 4'b0000;
    logic [23:0] lane_data [4];
    logic [3:0]  lane_valid = 4'b1111;
    logic [3:0]  lane_frame = 4'b0000;
    logic [3:0]  rst_lane_n = 4'b1111;
    logic [7:0]  dl_data = 8'h00;
    logic        dl_valid = 1'b0;
    logic        dl_strobe = 1'b0;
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

    int cycle = 0;
    real lane_phase [4];

    always #(PERIOD / 2.0) CORE_CLK = !CORE_CLK;

    always @(posedge CORE_CLK)
        cycle++;

    // lanes write contiguous frames of random words
    task automatic lane_driver(int n);
        int label;
        label = 0;
        #(lane_phase[n] * PERIOD);
        forever begin
            lclk[n] = 1'b1;
            #(1.0);
            label++;
            lane_data[n] = 24'($urandom);
            lane_frame[n] = label % 8 == 0;
            #(PERIOD / 2.0 - 1.0);
            lclk[n] = 1'b0;
            #(PERIOD / 2.0);
        end
    endtask

    // downlink bytes and strobes, 2 ns after the core edge that starts their cycle
    byte plan_byte [256];
    bit  plan_valid [256];
    bit  plan_strobe [256];

    always @(posedge CORE_CLK) begin
        #(2.0);
        dl_valid = cycle < 256 && plan_valid[cycle];
        dl_data = dl_valid ? plan_byte[cycle] : 8'($urandom);
        dl_strobe = cycle < 256 && plan_strobe[cycle];
    end

    function automatic int place(int at, byte bytes [$]);
        byte check;
        check = 8'h00;
        foreach (bytes[i]) begin
            plan_valid[at] = 1'b1;
            plan_byte[at] = bytes[i];
            if (i > 0)
                check ^= bytes[i];
            at++;
        end
        plan_valid[at] = 1'b1;
        plan_byte[at] = check;
        return at + 1;
    endfunction

    // one episode: a core reset, a line length and role, lanes released late, and one strobe
    int status_words;

    always @(negedge CORE_CLK)
        if (ul_valid && ul_data[31])
            status_words++;

    task automatic episode(int strobe_cycle, int line_len, int role, int lane_delay);
        int at;
        foreach (plan_valid[i]) begin
            plan_valid[i] = 1'b0;
            plan_strobe[i] = 1'b0;
        end
        @(posedge CORE_CLK);
        #(PERIOD * 0.3);
        rst_core_n = 1'b0;
        rst_lane_n = 4'b0000;
        #(PERIOD * 4.0);
        rst_core_n = 1'b1;
        cycle = 0;
        at = place(5, '{8'ha5, 8'h01, 8'h03, 8'h00, 8'h00, byte'(line_len)});
        at = place(at, '{8'ha5, 8'h02, 8'h01, byte'(role)});
        plan_strobe[strobe_cycle] = 1'b1;
        wait (cycle == LANE_RELEASE + lane_delay);
        #(PERIOD * 0.5);
        rst_lane_n = 4'b1111;
        wait (cycle == 200);
    endtask

    initial begin
        int episodes;
        for (int n = 0; n < 4; n++)
            lane_phase[n] = 0.15 + 0.2 * n;
        for (int n = 0; n < 4; n++) begin
            automatic int lane = n;
            fork
                lane_driver(lane);
            join_none
        end
        episodes = 0;
        for (int role = 0; role < 2; role++)
            for (int line_len = 0; line_len < 3; line_len++)
                for (int offset = 0; offset < OFFSETS; offset++)
                    for (int lane_delay = 0; lane_delay < 8; lane_delay++) begin
                        episode(FIRST_STROBE + offset, line_len, role, lane_delay);
                        episodes++;
                    end
        $display("strobe_start: %0d episodes, %0d status words", episodes, status_words);
        $finish;
    end

endmodule
