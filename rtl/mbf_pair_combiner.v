module mbf_pair_combiner (
    input              clk,
    input              rst_n,
    input              scan_en,
    input      [127:0] beam_data,
    input              frame_write,
    input              frame_read,
    input              frame_data,
    input              frame_status,
    input      [10:0]  frame_index,
    input      [3:0]   frame_bank,
    output reg         slot_data,
    output reg         slot_status,
    output reg [2:0]   slot_channel,
    output reg [10:0]  slot_index,
    output     [16:0]  slot_sum
);

    wire [7:0]   bank_access;
    wire [511:0] captured;

    reg          read_2;
    reg          data_2;
    reg          status_2;
    reg  [10:0]  index_2;
    reg  [3:0]   bank_2;
    reg          read_3;
    reg          data_3;
    reg          status_3;
    reg  [10:0]  index_3;
    reg  [3:0]   bank_3;
    reg          next_data;
    reg          next_status;
    reg  [2:0]   next_channel;
    reg  [10:0]  next_index;
    reg  [31:0]  select;
    reg  [127:0] partial_b;
    reg  [15:0]  partial_a;
    reg  [15:0]  sum_a;
    reg  [15:0]  sum_b;

    integer      source;

    // bank 4h + s[10:9] holds channels 4h to 4h + 3 of sample s
    assign bank_access[3:0] = frame_bank & {4{frame_write | frame_read}};
    assign bank_access[7:4] = frame_bank & {4{frame_write | frame_read}};

    mbf_bank u_bank0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .access(bank_access[0]),
        .write(frame_write),
        .address(frame_index[8:0]),
        .write_data(beam_data[63:0]),
        .read_data(captured[63:0])
    );

    mbf_bank u_bank1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .access(bank_access[1]),
        .write(frame_write),
        .address(frame_index[8:0]),
        .write_data(beam_data[63:0]),
        .read_data(captured[127:64])
    );

    mbf_bank u_bank2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .access(bank_access[2]),
        .write(frame_write),
        .address(frame_index[8:0]),
        .write_data(beam_data[63:0]),
        .read_data(captured[191:128])
    );

    mbf_bank u_bank3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .access(bank_access[3]),
        .write(frame_write),
        .address(frame_index[8:0]),
        .write_data(beam_data[63:0]),
        .read_data(captured[255:192])
    );

    mbf_bank u_bank4 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .access(bank_access[4]),
        .write(frame_write),
        .address(frame_index[8:0]),
        .write_data(beam_data[127:64]),
        .read_data(captured[319:256])
    );

    mbf_bank u_bank5 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .access(bank_access[5]),
        .write(frame_write),
        .address(frame_index[8:0]),
        .write_data(beam_data[127:64]),
        .read_data(captured[383:320])
    );

    mbf_bank u_bank6 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .access(bank_access[6]),
        .write(frame_write),
        .address(frame_index[8:0]),
        .write_data(beam_data[127:64]),
        .read_data(captured[447:384])
    );

    mbf_bank u_bank7 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .access(bank_access[7]),
        .write(frame_write),
        .address(frame_index[8:0]),
        .write_data(beam_data[127:64]),
        .read_data(captured[511:448])
    );

    // frame pipeline while the banks are accessed and read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_2 <= 1'b0;
            data_2 <= 1'b0;
            status_2 <= 1'b0;
            read_3 <= 1'b0;
            data_3 <= 1'b0;
            status_3 <= 1'b0;
        end else begin
            read_2 <= frame_read;
            data_2 <= frame_data;
            status_2 <= frame_status;
            read_3 <= read_2;
            data_3 <= data_2;
            status_3 <= status_2;
        end
    end

    always @(posedge clk) begin
        index_2 <= frame_index;
        bank_2 <= frame_bank;
        index_3 <= index_2;
        bank_3 <= bank_2;
    end

    // eight slots per sample, channel 0 first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_data <= 1'b0;
            next_status <= 1'b0;
            next_channel <= 3'd0;
            next_index <= 11'd0;
        end else begin
            next_status <= status_3;
            if (data_3 | status_3) begin
                next_data <= data_3;
                next_channel <= 3'd0;
                next_index <= index_3;
            end else if (next_data) begin
                next_data <= next_channel != 3'd7;
                next_channel <= next_channel + 3'd1;
            end
        end
    end

    // one-hot over captured channel 4 x bank + lane, stepping from lane 3 of
    // a lower bank to lane 0 of the bank four above
    wire [3:0]  first_bank = bank_3 & {4{read_3}};
    wire [31:0] select_first = {16'd0, 3'd0, first_bank[3], 3'd0, first_bank[2], 3'd0, first_bank[1], 3'd0, first_bank[0]};
    wire [31:0] select_step = {select[30:28], select[15], select[26:24], select[11],
                               select[22:20], select[7], select[18:16], select[3],
                               select[14:12], 1'b0, select[10:8], 1'b0,
                               select[6:4], 1'b0, select[2:0], 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            select <= 32'd0;
        else if (data_3)
            select <= select_first;
        else
            select <= select_step;
    end

    // firing B's partials, channel of the current slot at the bottom
    always @(posedge clk) begin
        if (data_3)
            partial_b <= beam_data;
        else
            partial_b <= {16'd0, partial_b[127:16]};
    end

    // channel select
    always @(*) begin
        partial_a = 16'd0;
        for (source = 0; source < 32; source = source + 1)
            partial_a = partial_a | ({16{select[source]}} & captured[16*source +: 16]);
    end

    // The selected partials are registered ahead of the add, because the path from the far banks'
    // capture registers through the select and the add to the uplink register misses a cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_data <= 1'b0;
            slot_status <= 1'b0;
            slot_channel <= 3'd0;
            slot_index <= 11'd0;
        end else begin
            slot_data <= next_data;
            slot_status <= next_status;
            slot_channel <= next_channel;
            slot_index <= next_index;
        end
    end

    always @(posedge clk) begin
        sum_a <= partial_a;
        sum_b <= partial_b[15:0];
    end

    assign slot_sum = {sum_b[15], sum_b} + {sum_a[15], sum_a};

endmodule
