module mbf_uplink (
    input             clk,
    input             rst_n,
    input             slot_data,
    input             slot_status,
    input      [2:0]  slot_channel,
    input      [10:0] slot_index,
    input      [16:0] slot_sum,
    input             line_start,
    input             line_role,
    input             line_unpaired,
    input      [4:0]  line_number,
    input             packet_error,
    input             strobe_error,
    input      [3:0]  stat_running,
    input      [3:0]  stat_dropped,
    input      [3:0]  stat_level_high,
    output reg [31:0] ul_data,
    output reg        ul_valid,
    output reg        status_sent
);

    reg [3:0] running;
    reg [3:0] dropped;
    reg [3:0] level_high;
    reg [3:0] idle_seen;
    reg [3:0] dropped_seen;
    reg [3:0] level_seen;
    reg [3:0] packet_errors;
    reg [3:0] strobe_errors;

    // partition status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 4'd0;
            dropped <= 4'd0;
            level_high <= 4'd0;
        end else begin
            running <= stat_running;
            dropped <= stat_dropped;
            level_high <= stat_level_high;
        end
    end

    // sticky over the line, restarted by the accepted strobe
    wire [3:0] idle_line = idle_seen | ~running;
    wire [3:0] dropped_line = dropped_seen | dropped;
    wire [3:0] level_line = level_seen | level_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_seen <= 4'd0;
            dropped_seen <= 4'd0;
            level_seen <= 4'd0;
        end else if (line_start) begin
            idle_seen <= ~running;
            dropped_seen <= dropped;
            level_seen <= level_high;
        end else begin
            idle_seen <= idle_line;
            dropped_seen <= dropped_line;
            level_seen <= level_line;
        end
    end

    // error counts, restarted after each status word
    wire [3:0] packet_total = (packet_errors == 4'd15) ? 4'd15 : packet_errors + {3'd0, packet_error};
    wire [3:0] strobe_total = (strobe_errors == 4'd15) ? 4'd15 : strobe_errors + {3'd0, strobe_error};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_errors <= 4'd0;
            strobe_errors <= 4'd0;
        end else if (slot_status) begin
            packet_errors <= 4'd0;
            strobe_errors <= 4'd0;
        end else begin
            packet_errors <= packet_total;
            strobe_errors <= strobe_total;
        end
    end

    // uplink register
    wire [31:0] status_word = {1'b1, line_role, line_unpaired, running, idle_line, dropped_line,
                               level_line, packet_total, strobe_total, line_number};
    wire [31:0] data_word = {1'b0, slot_sum, slot_channel, slot_index};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ul_data <= 32'd0;
            ul_valid <= 1'b0;
            status_sent <= 1'b0;
        end else begin
            ul_valid <= slot_data | slot_status;
            if (slot_status)
                ul_data <= status_word;
            else if (slot_data)
                ul_data <= data_word;
            else
                ul_data <= 32'd0;
            status_sent <= ul_valid & ul_data[31];
        end
    end

endmodule
