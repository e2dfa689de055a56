module mbf_tile #(
    parameter DELAY_DEPTH = 6
) (
    input         LCLK,
    input  [23:0] lane_data,
    input         lane_valid,
    input         lane_frame,
    input         rst_lane_n,
    input         CORE_CLK,
    input         rst_core_n,
    input         cfg_valid,
    input  [3:0]  cfg_addr,
    input  [6:0]  cfg_data,
    input  [2:0]  align_beat,
    input         align_sched,
    input         fire_load,
    input         fire_code,
    output        align_head0,
    output        align_running,
    output        beam_valid,
    output        beam_first,
    output [15:0] beam_data0,
    output [15:0] beam_data1,
    output        stat_running,
    output        stat_dropped,
    output        stat_level_high,
    input         test_mode,
    input         scan_en,
    input  [1:0]  scan_in,
    output [1:0]  scan_out
);

    // lane clock and resets
    wire lane_clk;
    wire write_rst_n;
    wire lane_reset_core_n;
    wire read_clear = !lane_reset_core_n;

    mbf_clock_mux u_lane_clock_mux (
        .clk0(LCLK),
        .clk1(CORE_CLK),
        .select(test_mode),
        .clk(lane_clk)
    );

    // The lane reset enters the core domain through a plain synchronizer and clears the read side only at
    // a clock edge, because the other tiles run on. The lane side takes the synchronized reset, so its
    // storage and pointers are cleared in the cycle in which the read side's clear already ignores them.
    mbf_sync2 #(
        .WIDTH(1)
    ) u_lane_reset_sync (
        .clk(CORE_CLK),
        .rst_n(1'b1),
        .d(rst_lane_n),
        .q(lane_reset_core_n)
    );

    mbf_reset_sync u_write_reset_sync (
        .clk(lane_clk),
        .rst_in_n(test_mode ? rst_lane_n : lane_reset_core_n && rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(write_rst_n)
    );

    // elastic buffer and frame aligner
    wire        head_valid;
    wire [23:0] head_data;
    wire        head_frame;
    wire        head_lap_ok;
    wire        head_fresh;
    wire        head_visible;
    wire        read_pop;
    wire        read_force;
    wire        read_skip;
    wire        accept;
    wire        running;
    wire        write_late;
    wire        write_hold;
    wire        write_zero_before;

    mbf_elastic_buffer u_fifo (
        .lane_clk(lane_clk),
        .write_rst_n(write_rst_n),
        .lane_data(lane_data),
        .lane_valid(lane_valid),
        .lane_frame(lane_frame),
        .core_clk(CORE_CLK),
        .read_rst_n(rst_core_n),
        .read_clear(read_clear),
        .read_pop(read_pop),
        .read_force(read_force),
        .read_skip(read_skip),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_frame(head_frame),
        .head_lap_ok(head_lap_ok),
        .head_fresh(head_fresh),
        .head_visible(head_visible),
        .level_high(stat_level_high)
    );

    mbf_frame_aligner u_aligner (
        .clk(CORE_CLK),
        .rst_n(rst_core_n),
        .clear(read_clear),
        .align_beat(align_beat),
        .align_sched(align_sched),
        .head_valid(head_valid),
        .head_frame(head_frame),
        .head_lap_ok(head_lap_ok),
        .head_fresh(head_fresh),
        .head_visible(head_visible),
        .read_pop(read_pop),
        .read_force(read_force),
        .read_skip(read_skip),
        .accept(accept),
        .align_head0(align_head0),
        .write_late(write_late),
        .write_hold(write_hold),
        .write_zero_before(write_zero_before),
        .running(running),
        .dropped(stat_dropped)
    );

    assign align_running = running;
    assign stat_running = running;

    // delay lines, written in every cycle with zeros unless the word is accepted
    wire [16*DELAY_DEPTH*12-1:0] samples;

    mbf_delay_lines #(
        .DELAY_DEPTH(DELAY_DEPTH)
    ) u_delay_lines (
        .clk(CORE_CLK),
        .rst_n(rst_core_n),
        .scan_en(scan_en),
        .write_beat(align_beat - {2'b00, write_late}),
        .write_data(accept ? head_data : 24'd0),
        .write_hold(write_hold),
        .write_zero_before(write_zero_before),
        .samples(samples)
    );

    // beat and frame settings of the pair in each stage after its delay-line write
    wire [3:0] frame_settings;
    reg  [2:0] written_beat;
    reg  [2:0] table_beat;
    reg  [2:0] select_beat;
    reg  [2:0] tap_beat;
    reg  [2:0] difference_beat;
    reg  [2:0] sample_beat;
    reg  [3:0] table_settings;
    reg  [3:0] select_settings;
    reg  [3:0] tap_settings;
    reg  [3:0] difference_settings;
    reg  [3:0] sample_settings;

    always @(posedge CORE_CLK or negedge rst_core_n) begin
        if (!rst_core_n) begin
            written_beat <= 3'd0;
            table_beat <= 3'd0;
            select_beat <= 3'd0;
            tap_beat <= 3'd0;
            difference_beat <= 3'd0;
            sample_beat <= 3'd0;
            table_settings <= 4'd0;
            select_settings <= 4'd0;
            tap_settings <= 4'd0;
            difference_settings <= 4'd0;
            sample_settings <= 4'd0;
        end else begin
            written_beat <= align_beat;
            table_beat <= written_beat;
            select_beat <= table_beat;
            tap_beat <= select_beat;
            difference_beat <= tap_beat;
            sample_beat <= difference_beat;
            table_settings <= frame_settings;
            select_settings <= table_settings;
            tap_settings <= select_settings;
            difference_settings <= tap_settings;
            sample_settings <= difference_settings;
        end
    end

    // tile configuration
    wire [13:0] frame_c0;
    wire [11:0] frame_sx;
    wire [11:0] frame_sy;
    wire [11:0] frame_fc;
    wire [1:0]  frame_shift;
    wire        frame_code_b;
    wire        frame_first;

    assign frame_settings = {frame_first, frame_code_b, frame_shift};

    mbf_tile_config u_config (
        .clk(CORE_CLK),
        .rst_n(rst_core_n),
        .scan_en(scan_en),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .fire_load(fire_load),
        .fire_code(fire_code),
        .frame_start(align_beat == 3'd0),
        .frame_c0(frame_c0),
        .frame_sx(frame_sx),
        .frame_sy(frame_sy),
        .frame_fc(frame_fc),
        .frame_shift(frame_shift),
        .frame_code_b(frame_code_b),
        .frame_first(frame_first)
    );

    // delay table, tap select and interpolators
    wire [15:0] tap;
    wire [11:0] frac;
    wire [47:0] near;
    wire [47:0] far;
    wire [11:0] tap_frac;
    wire [59:0] interpolated;

    mbf_delay_table #(
        .DELAY_DEPTH(DELAY_DEPTH)
    ) u_delay_table (
        .clk(CORE_CLK),
        .rst_n(rst_core_n),
        .beat(written_beat),
        .c0(frame_c0),
        .sx(frame_sx),
        .sy(frame_sy),
        .fc(frame_fc),
        .tap(tap),
        .frac(frac)
    );

    mbf_tap_select #(
        .DELAY_DEPTH(DELAY_DEPTH)
    ) u_tap_select (
        .clk(CORE_CLK),
        .rst_n(rst_core_n),
        .samples(samples),
        .beat(select_beat),
        .tap(tap),
        .frac(frac),
        .near(near),
        .far(far),
        .frac_out(tap_frac)
    );

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : interpolator
            mbf_interpolator u_interpolator (
                .clk(CORE_CLK),
                .rst_n(rst_core_n),
                .near(near[12*lane +: 12]),
                .far(far[12*lane +: 12]),
                .frac(tap_frac[3*lane +: 3]),
                .sample(interpolated[15*lane +: 15])
            );
        end
    endgenerate

    // subaperture adders and correlators
    wire [31:0] sums;
    wire        sums_valid;
    wire [3:0]  sum_settings;
    wire [31:0] results;

    mbf_subaperture_adder u_subaperture (
        .clk(CORE_CLK),
        .rst_n(rst_core_n),
        .scan_en(scan_en),
        .samples(interpolated),
        .beat(sample_beat),
        .settings(sample_settings),
        .sums(sums),
        .sums_valid(sums_valid),
        .settings_out(sum_settings)
    );

    mbf_golay_correlator u_correlator (
        .clk(CORE_CLK),
        .rst_n(rst_core_n),
        .scan_en(scan_en),
        .sums(sums),
        .sums_valid(sums_valid),
        .code_b(sum_settings[2]),
        .shift(sum_settings[1:0]),
        .first(sum_settings[3]),
        .results(results),
        .result_valid(beam_valid),
        .result_first(beam_first)
    );

    assign beam_data0 = results[15:0];
    assign beam_data1 = results[31:16];

    // chains are stitched by the scan insertion step
    assign scan_out = 2'b00;

endmodule
