module mbf_downlink (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [7:0]  dl_data,
    input             dl_valid,
    input             dl_strobe,
    output reg        strobe,
    output reg        packet_error,
    output reg [10:0] line_len,
    output reg        role,
    output reg [3:0]  cfg_valid,
    output reg [3:0]  cfg_addr,
    output reg [6:0]  cfg_field
);

    localparam HUNT    = 3'd0;
    localparam COMMAND = 3'd1;
    localparam LENGTH  = 3'd2;
    localparam PAYLOAD = 3'd3;
    localparam CHECK   = 3'd4;

    reg  [2:0]  armed;
    reg         byte_valid;
    reg  [7:0]  byte_data;
    reg  [2:0]  state;
    reg  [7:0]  command;
    reg  [7:0]  length;
    reg  [7:0]  remaining;
    reg  [7:0]  checksum;
    reg  [23:0] payload;
    reg  [4:0]  gap;
    reg         write_request;
    reg         setup_request;
    reg  [7:0]  request_address;
    reg  [10:0] request_data;

    // bytes and strobes count from the fifth cycle after rst_core_n is released
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            armed <= 3'd0;
        else
            armed <= {armed[1:0], 1'b1};
    end

    // port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_valid <= 1'b0;
            strobe <= 1'b0;
        end else begin
            byte_valid <= dl_valid & armed[2];
            strobe <= dl_strobe & armed[2];
        end
    end

    always @(posedge clk) begin
        byte_data <= dl_data;
    end

    // packet framing, cut off at the 32nd empty cycle
    wire in_packet = state != HUNT;
    wire cut_off = in_packet & ~byte_valid & (gap == 5'd31);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
            gap <= 5'd0;
        end else begin
            if (byte_valid)
                gap <= 5'd0;
            else if (in_packet)
                gap <= gap + 5'd1;

            if (cut_off)
                state <= HUNT;
            else if (byte_valid) begin
                case (state)
                    HUNT:
                        if (byte_data == 8'hA5)
                            state <= COMMAND;
                    COMMAND:
                        state <= LENGTH;
                    LENGTH:
                        state <= (byte_data == 8'd0) ? CHECK : PAYLOAD;
                    PAYLOAD:
                        if (remaining == 8'd1)
                            state <= CHECK;
                    default:
                        state <= HUNT;
                endcase
            end
        end
    end

    // header, running check and the last three payload bytes, clocked on bytes only
    wire byte_clk;

    mbf_clock_gate u_byte_gate (
        .clk(clk),
        .enable(byte_valid),
        .scan_en(scan_en),
        .gated_clk(byte_clk)
    );

    always @(posedge byte_clk) begin
        case (state)
            COMMAND: begin
                command <= byte_data;
                checksum <= byte_data;
            end
            LENGTH: begin
                length <= byte_data;
                remaining <= byte_data;
                checksum <= checksum ^ byte_data;
            end
            PAYLOAD: begin
                payload <= {payload[15:0], byte_data};
                remaining <= remaining - 8'd1;
                checksum <= checksum ^ byte_data;
            end
            default: begin
            end
        endcase
    end

    // check byte
    wire [7:0] address = payload[23:16];
    wire address_known = (address[7:1] == 7'd0) | (address[7:6] == 2'd0 & (address[5] ^ address[4]));
    wire is_write = (command == 8'h01) & (length == 8'd3) & address_known;
    wire is_setup = (command == 8'h02) & (length == 8'd1);
    wire check_byte = (state == CHECK) & byte_valid;
    wire check_good = checksum == byte_data;
    wire write_good = check_byte & check_good & is_write;
    wire setup_good = check_byte & check_good & is_setup;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_request <= 1'b0;
            setup_request <= 1'b0;
            packet_error <= 1'b0;
        end else begin
            write_request <= write_good;
            setup_request <= setup_good;
            packet_error <= (check_byte & ~write_good & ~setup_good) | cut_off;
        end
    end

    wire request_clk;

    mbf_clock_gate u_request_gate (
        .clk(clk),
        .enable(write_good | setup_good),
        .scan_en(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        request_address <= address;
        request_data <= payload[10:0];
    end

    // shadow registers of the top and the tiles' configuration bus
    wire to_line_len = request_address == 8'h00;
    wire to_corr_shift = request_address == 8'h01;
    wire to_tile = request_address[5:4] != 2'd0;
    wire [1:0] tile = {request_address[5], request_address[3]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_len <= 11'd2047;
            role <= 1'b0;
            cfg_valid <= 4'd0;
        end else begin
            if (write_request & to_line_len)
                line_len <= request_data[10:0];
            if (setup_request)
                role <= request_data[0];
            cfg_valid[0] <= write_request & (to_corr_shift | (to_tile & tile == 2'd0));
            cfg_valid[1] <= write_request & (to_corr_shift | (to_tile & tile == 2'd1));
            cfg_valid[2] <= write_request & (to_corr_shift | (to_tile & tile == 2'd2));
            cfg_valid[3] <= write_request & (to_corr_shift | (to_tile & tile == 2'd3));
        end
    end

    // no field is wider than seven bits, so the upper data bits stay here
    wire field_clk;

    mbf_clock_gate u_field_gate (
        .clk(clk),
        .enable(write_request),
        .scan_en(scan_en),
        .gated_clk(field_clk)
    );

    always @(posedge field_clk) begin
        cfg_addr <= to_corr_shift ? 4'd8 : {1'b0, request_address[2:0]};
        cfg_field <= request_data[6:0];
    end

endmodule
