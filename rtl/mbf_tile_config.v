module mbf_tile_config (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             cfg_valid,
    input      [3:0]  cfg_addr,
    input      [6:0]  cfg_data,
    input             fire_load,
    input             fire_code,
    input             frame_start,
    output reg [13:0] frame_c0,
    output reg [11:0] frame_sx,
    output reg [11:0] frame_sy,
    output reg [11:0] frame_fc,
    output reg [1:0]  frame_shift,
    output reg        frame_code_b,
    output reg        frame_first
);

    // shadow registers
    reg [13:0] shadow_c0;
    reg [11:0] shadow_sx;
    reg [11:0] shadow_sy;
    reg [11:0] shadow_fc;
    reg [1:0]  shadow_shift;

    wire       field_write = cfg_valid && !cfg_addr[3];
    wire       beam = cfg_addr[2];
    wire       shadow_clk;

    // the gates also open in reset, so that the reset values reach the registers at a clock edge too
    mbf_clock_gate u_shadow_gate (
        .clk(clk),
        .enable(cfg_valid || !rst_n),
        .scan_en(scan_en),
        .gated_clk(shadow_clk)
    );

    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_c0 <= 14'd0;
            shadow_sx <= 12'd0;
            shadow_sy <= 12'd0;
            shadow_fc <= 12'd0;
            shadow_shift <= 2'd3;
        end else begin
            if (field_write && !beam && cfg_addr[1:0] == 2'd0)
                shadow_c0[6:0] <= cfg_data[6:0];
            if (field_write && beam && cfg_addr[1:0] == 2'd0)
                shadow_c0[13:7] <= cfg_data[6:0];
            if (field_write && !beam && cfg_addr[1:0] == 2'd1)
                shadow_sx[5:0] <= cfg_data[5:0];
            if (field_write && beam && cfg_addr[1:0] == 2'd1)
                shadow_sx[11:6] <= cfg_data[5:0];
            if (field_write && !beam && cfg_addr[1:0] == 2'd2)
                shadow_sy[5:0] <= cfg_data[5:0];
            if (field_write && beam && cfg_addr[1:0] == 2'd2)
                shadow_sy[11:6] <= cfg_data[5:0];
            if (field_write && !beam && cfg_addr[1:0] == 2'd3)
                shadow_fc[5:0] <= cfg_data[5:0];
            if (field_write && beam && cfg_addr[1:0] == 2'd3)
                shadow_fc[11:6] <= cfg_data[5:0];
            if (cfg_valid && cfg_addr == 4'd8)
                shadow_shift <= cfg_data[1:0];
        end
    end

    // active registers, copied on fire_load before a write of the same cycle lands
    reg [13:0] active_c0;
    reg [11:0] active_sx;
    reg [11:0] active_sy;
    reg [11:0] active_fc;
    reg [1:0]  active_shift;
    reg        active_code_b;
    reg        load_pending;
    wire       active_clk;

    mbf_clock_gate u_active_gate (
        .clk(clk),
        .enable(fire_load || !rst_n),
        .scan_en(scan_en),
        .gated_clk(active_clk)
    );

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_c0 <= 14'd0;
            active_sx <= 12'd0;
            active_sy <= 12'd0;
            active_fc <= 12'd0;
            active_shift <= 2'd3;
            active_code_b <= 1'b0;
        end else begin
            active_c0 <= shadow_c0;
            active_sx <= shadow_sx;
            active_sy <= shadow_sy;
            active_fc <= shadow_fc;
            active_shift <= shadow_shift;
            active_code_b <= fire_code;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            load_pending <= 1'b0;
        else if (fire_load)
            load_pending <= 1'b1;
        else if (frame_start)
            load_pending <= 1'b0;
    end

    // frame registers, taken with the frame's beat-0 delay-line write
    wire       frame_clk;

    mbf_clock_gate u_frame_gate (
        .clk(clk),
        .enable(frame_start || !rst_n),
        .scan_en(scan_en),
        .gated_clk(frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_c0 <= 14'd0;
            frame_sx <= 12'd0;
            frame_sy <= 12'd0;
            frame_fc <= 12'd0;
            frame_shift <= 2'd3;
            frame_code_b <= 1'b0;
            frame_first <= 1'b0;
        end else begin
            frame_c0 <= active_c0;
            frame_sx <= active_sx;
            frame_sy <= active_sy;
            frame_fc <= active_fc;
            frame_shift <= active_shift;
            frame_code_b <= active_code_b;
            frame_first <= load_pending;
        end
    end

endmodule
