module mbf_elastic_buffer (
    input         lane_clk,
    input         write_rst_n,
    input  [23:0] lane_data,
    input         lane_valid,
    input         lane_frame,
    input         core_clk,
    input         read_rst_n,
    input         read_clear,
    input         read_pop,
    input         read_force,
    input         read_skip,
    output        head_valid,
    output [23:0] head_data,
    output        head_frame,
    output        head_lap_ok,
    output        head_fresh,
    output        head_visible,
    output        level_high
);

    function [4:0] gray_to_binary;
        input [4:0] gray;
        integer i;
        begin
            gray_to_binary[4] = gray[4];
            for (i = 3; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    integer i;

    // read-side state
    reg  [4:0]  read_pointer;
    reg  [4:0]  rd_gray;
    reg  [25:0] read_word;
    reg         read_lap;
    reg         read_valid;
    reg         read_fresh;
    reg  [4:0]  write_pointer_seen;
    wire [4:0]  wr_gray_synced;
    wire [4:0]  write_pointer_synced = gray_to_binary(wr_gray_synced);
    wire [4:0]  read_level = write_pointer_synced - read_pointer;
    wire        visible = (read_level != 5'd0) && (read_level <= 5'd16);
    wire        load = (read_pop || !read_valid) && (visible || read_force);
    wire [4:0]  read_pointer_plus1 = read_pointer + 5'd1;
    wire [4:0]  read_pointer_plus2 = read_pointer + 5'd2;
    wire [25:0] word_at_pointer;
    wire [25:0] word_after_pointer;
    wire [15:0] slot_beat0_lap0;
    wire [15:0] slot_beat0_lap1;
    wire        pointer_word_beat0 = read_pointer[4] ? slot_beat0_lap1[read_pointer[3:0]] : slot_beat0_lap0[read_pointer[3:0]];

    // A double discard never takes a beat-0 word with a matching lap bit, which becomes the head instead.
    // Both words are read at once, so that the decision adds only a 2:1 mux to the storage paths. The
    // beat-0 test is made on every slot ahead of the slot mux, and the skip picks among values formed
    // without it, so that it comes last on the storage paths.
    wire        skip = read_skip && (read_level >= 5'd2) && (read_level <= 5'd16) && !pointer_word_beat0;
    wire [4:0]  read_gray_plus1 = read_pointer_plus1 ^ (read_pointer_plus1 >> 1);
    wire [4:0]  read_gray_plus2 = read_pointer_plus2 ^ (read_pointer_plus2 >> 1);

    // a word at or past the write pointer of the cycle before was not visible then
    wire [4:0]  age_at_pointer = read_pointer - write_pointer_seen;
    wire [4:0]  age_after_pointer = read_pointer_plus1 - write_pointer_seen;
    wire        load_fresh = skip ? !age_after_pointer[4] : !age_at_pointer[4];

    // write side
    reg  [25:0] storage [0:15];
    reg  [4:0]  write_pointer;
    reg  [4:0]  wr_gray;
    reg         write_level_high;
    wire [4:0]  write_pointer_next = write_pointer + 5'd1;
    wire [4:0]  rd_gray_synced;
    wire [4:0]  read_pointer_synced = gray_to_binary(rd_gray_synced);
    wire [4:0]  write_level = write_pointer - read_pointer_synced;

    // reset words carry lap 1, so a word never written since reset fails the lap check of the first lap
    always @(posedge lane_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            for (i = 0; i < 16; i = i + 1)
                storage[i] <= {1'b0, 1'b1, 24'd0};
            write_pointer <= 5'd0;
            wr_gray <= 5'd0;
        end else if (lane_valid) begin
            storage[write_pointer[3:0]] <= {lane_frame, write_pointer[4], lane_data};
            write_pointer <= write_pointer_next;
            wr_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    mbf_sync2 #(
        .WIDTH(5)
    ) u_rd_gray_sync (
        .clk(lane_clk),
        .rst_n(write_rst_n),
        .d(rd_gray),
        .q(rd_gray_synced)
    );

    // a level above 16 means the read side ran ahead of a stopped lane, which is not a full buffer
    always @(posedge lane_clk or negedge write_rst_n) begin
        if (!write_rst_n)
            write_level_high <= 1'b0;
        else
            write_level_high <= (write_level >= 5'd12) && (write_level <= 5'd16);
    end

    // read side
    assign word_at_pointer = storage[read_pointer[3:0]];
    assign word_after_pointer = storage[read_pointer_plus1[3:0]];

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : slot_test
            assign slot_beat0_lap0[slot] = storage[slot][25] && !storage[slot][24];
            assign slot_beat0_lap1[slot] = storage[slot][25] && storage[slot][24];
        end
    endgenerate

    mbf_sync2 #(
        .WIDTH(5)
    ) u_wr_gray_sync (
        .clk(core_clk),
        .rst_n(read_rst_n),
        .d(wr_gray),
        .q(wr_gray_synced)
    );

    always @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= 5'd0;
            rd_gray <= 5'd0;
            read_word <= 26'd0;
            read_lap <= 1'b0;
            read_valid <= 1'b0;
            read_fresh <= 1'b0;
            write_pointer_seen <= 5'd0;
        end else if (read_clear) begin
            read_pointer <= 5'd0;
            rd_gray <= 5'd0;
            read_word <= 26'd0;
            read_lap <= 1'b0;
            read_valid <= 1'b0;
            read_fresh <= 1'b0;
            write_pointer_seen <= 5'd0;
        end else begin
            if (load) begin
                read_word <= skip ? word_after_pointer : word_at_pointer;
                read_lap <= skip ? read_pointer_plus1[4] : read_pointer[4];
                read_pointer <= skip ? read_pointer_plus2 : read_pointer_plus1;
                rd_gray <= skip ? read_gray_plus2 : read_gray_plus1;
            end
            read_valid <= load || (read_valid && !read_pop);
            read_fresh <= load && load_fresh;
            write_pointer_seen <= write_pointer_synced;
        end
    end

    assign head_valid = read_valid;
    assign head_data = read_word[23:0];
    assign head_frame = read_word[25];
    assign head_lap_ok = read_word[24] == read_lap;
    assign head_fresh = read_fresh;
    // A forced read takes the word at the pointer whether or not the lane's pointer has passed it. The head
    // is visible when its word is visible in the cycle in which it is the head, the cycle after its read, and
    // so also when it was visible when read: the head's slot is the one before the read pointer, so it is
    // visible when the synchronized write pointer is 0 to 15 words ahead of the read pointer. A word visible
    // in that cycle was written more than a cycle before its read, since its pointer had reached the first
    // synchronizer stage by the edge that began the read's cycle.
    assign head_visible = !read_level[4];

    mbf_sync2 #(
        .WIDTH(1)
    ) u_level_sync (
        .clk(core_clk),
        .rst_n(read_rst_n),
        .d(write_level_high),
        .q(level_high)
    );

endmodule
