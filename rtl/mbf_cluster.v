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

    wire         core_reset_n;
    wire [3:0]   tile_reset_n;
    wire         strobe;
    wire         packet_error;
    wire [10:0]  setup_line_len;
    wire         setup_role;
    wire [3:0]   cfg_valid;
    wire [3:0]   cfg_addr;
    wire [6:0]   cfg_field;
    wire [2:0]   align_beat;
    wire         align_sched;
    wire         fire_load;
    wire         accept;
    wire         line_active;
    wire         strobe_error;
    wire         line_role;
    wire         line_unpaired;
    wire [4:0]   line_number;
    wire         frame_write;
    wire         frame_read;
    wire         frame_data;
    wire         frame_status;
    wire [10:0]  frame_index;
    wire [3:0]   frame_bank;
    wire         slot_data;
    wire         slot_status;
    wire [2:0]   slot_channel;
    wire [10:0]  slot_index;
    wire [16:0]  slot_sum;
    wire         status_sent;
    wire [3:0]   align_head0;
    wire [3:0]   align_running;
    wire [3:0]   beam_valid;
    wire [3:0]   beam_first;
    wire [127:0] beam_data;
    wire [3:0]   stat_running;
    wire [3:0]   stat_dropped;
    wire [3:0]   stat_level_high;

    wire [3:0]   tile_reset_q;

    // core reset, released to the partitions one cycle after the top
    mbf_reset_sync u_core_reset_sync (
        .clk(CORE_CLK),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_reset_n)
    );

    // one registered reset per partition, placed at its clock pin
    genvar tile;

    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : partition_reset
            mbf_reset_register u_register (
                .clk(CORE_CLK),
                .rst_n(core_reset_n),
                .q(tile_reset_q[tile])
            );
        end
    endgenerate

    // in test mode the partitions take the reset port, so that no scan
    // register drives their asynchronous resets during shift
    assign tile_reset_n = test_mode ? {4{core_reset_n}} : tile_reset_q;

    mbf_downlink u_downlink (
        .clk(CORE_CLK),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .dl_data(dl_data),
        .dl_valid(dl_valid),
        .dl_strobe(dl_strobe),
        .strobe(strobe),
        .packet_error(packet_error),
        .line_len(setup_line_len),
        .role(setup_role),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_field(cfg_field)
    );

    mbf_align_schedule u_align_schedule (
        .clk(CORE_CLK),
        .rst_n(core_reset_n),
        .head0(align_head0),
        .running(align_running),
        .line_active(line_active),
        .beat(align_beat),
        .sched(align_sched)
    );

    mbf_line_control u_line_control (
        .clk(CORE_CLK),
        .rst_n(core_reset_n),
        .strobe(strobe),
        .setup_role(setup_role),
        .setup_line_len(setup_line_len),
        .beam_valid(beam_valid),
        .beam_first(beam_first),
        .status_sent(status_sent),
        .accept(accept),
        .line_active(line_active),
        .strobe_error(strobe_error),
        .fire_load(fire_load),
        .line_role(line_role),
        .line_unpaired(line_unpaired),
        .line_number(line_number),
        .frame_write(frame_write),
        .frame_read(frame_read),
        .frame_data(frame_data),
        .frame_status(frame_status),
        .frame_index(frame_index),
        .frame_bank(frame_bank)
    );

    mbf_pair_combiner u_pair_combiner (
        .clk(CORE_CLK),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .beam_data(beam_data),
        .frame_write(frame_write),
        .frame_read(frame_read),
        .frame_data(frame_data),
        .frame_status(frame_status),
        .frame_index(frame_index),
        .frame_bank(frame_bank),
        .slot_data(slot_data),
        .slot_status(slot_status),
        .slot_channel(slot_channel),
        .slot_index(slot_index),
        .slot_sum(slot_sum)
    );

    mbf_uplink u_uplink (
        .clk(CORE_CLK),
        .rst_n(core_reset_n),
        .slot_data(slot_data),
        .slot_status(slot_status),
        .slot_channel(slot_channel),
        .slot_index(slot_index),
        .slot_sum(slot_sum),
        .line_start(accept),
        .line_role(line_role),
        .line_unpaired(line_unpaired),
        .line_number(line_number),
        .packet_error(packet_error),
        .strobe_error(strobe_error),
        .stat_running(stat_running),
        .stat_dropped(stat_dropped),
        .stat_level_high(stat_level_high),
        .ul_data(ul_data),
        .ul_valid(ul_valid),
        .status_sent(status_sent)
    );

    // partitions, west to east; channel 2n + beam of tile n
    mbf_tile u_tile0 (
        .LCLK(LCLK0),
        .lane_data(lane0_data),
        .lane_valid(lane0_valid),
        .lane_frame(lane0_frame),
        .rst_lane_n(rst_lane0_n),
        .CORE_CLK(CORE_CLK),
        .rst_core_n(tile_reset_n[0]),
        .cfg_valid(cfg_valid[0]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_field),
        .align_beat(align_beat),
        .align_sched(align_sched),
        .fire_load(fire_load),
        .fire_code(line_role),
        .align_head0(align_head0[0]),
        .align_running(align_running[0]),
        .beam_valid(beam_valid[0]),
        .beam_first(beam_first[0]),
        .beam_data0(beam_data[15:0]),
        .beam_data1(beam_data[31:16]),
        .stat_running(stat_running[0]),
        .stat_dropped(stat_dropped[0]),
        .stat_level_high(stat_level_high[0]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[1:0]),
        .scan_out(scan_out[1:0])
    );

    mbf_tile u_tile1 (
        .LCLK(LCLK1),
        .lane_data(lane1_data),
        .lane_valid(lane1_valid),
        .lane_frame(lane1_frame),
        .rst_lane_n(rst_lane1_n),
        .CORE_CLK(CORE_CLK),
        .rst_core_n(tile_reset_n[1]),
        .cfg_valid(cfg_valid[1]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_field),
        .align_beat(align_beat),
        .align_sched(align_sched),
        .fire_load(fire_load),
        .fire_code(line_role),
        .align_head0(align_head0[1]),
        .align_running(align_running[1]),
        .beam_valid(beam_valid[1]),
        .beam_first(beam_first[1]),
        .beam_data0(beam_data[47:32]),
        .beam_data1(beam_data[63:48]),
        .stat_running(stat_running[1]),
        .stat_dropped(stat_dropped[1]),
        .stat_level_high(stat_level_high[1]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:2]),
        .scan_out(scan_out[3:2])
    );

    mbf_tile u_tile2 (
        .LCLK(LCLK2),
        .lane_data(lane2_data),
        .lane_valid(lane2_valid),
        .lane_frame(lane2_frame),
        .rst_lane_n(rst_lane2_n),
        .CORE_CLK(CORE_CLK),
        .rst_core_n(tile_reset_n[2]),
        .cfg_valid(cfg_valid[2]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_field),
        .align_beat(align_beat),
        .align_sched(align_sched),
        .fire_load(fire_load),
        .fire_code(line_role),
        .align_head0(align_head0[2]),
        .align_running(align_running[2]),
        .beam_valid(beam_valid[2]),
        .beam_first(beam_first[2]),
        .beam_data0(beam_data[79:64]),
        .beam_data1(beam_data[95:80]),
        .stat_running(stat_running[2]),
        .stat_dropped(stat_dropped[2]),
        .stat_level_high(stat_level_high[2]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[5:4]),
        .scan_out(scan_out[5:4])
    );

    mbf_tile u_tile3 (
        .LCLK(LCLK3),
        .lane_data(lane3_data),
        .lane_valid(lane3_valid),
        .lane_frame(lane3_frame),
        .rst_lane_n(rst_lane3_n),
        .CORE_CLK(CORE_CLK),
        .rst_core_n(tile_reset_n[3]),
        .cfg_valid(cfg_valid[3]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_field),
        .align_beat(align_beat),
        .align_sched(align_sched),
        .fire_load(fire_load),
        .fire_code(line_role),
        .align_head0(align_head0[3]),
        .align_running(align_running[3]),
        .beam_valid(beam_valid[3]),
        .beam_first(beam_first[3]),
        .beam_data0(beam_data[111:96]),
        .beam_data1(beam_data[127:112]),
        .stat_running(stat_running[3]),
        .stat_dropped(stat_dropped[3]),
        .stat_level_high(stat_level_high[3]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:6]),
        .scan_out(scan_out[7:6])
    );

endmodule
