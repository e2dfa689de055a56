module mbf_bank (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         access,
    input         write,
    input  [8:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    wire        input_clk;
    wire        capture_clk;
    wire [63:0] sram_dout;

    reg         memory_enable;
    reg         write_enable;
    reg         read_enable;
    reg         read_done;
    reg  [8:0]  address_q;
    reg  [63:0] data_q;
    reg  [63:0] capture;

    // access strobes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
            read_done <= 1'b0;
        end else begin
            memory_enable <= access;
            write_enable <= access & write;
            read_enable <= access & ~write;
            read_done <= read_enable;
        end
    end

    // address and data, loaded only for an access
    mbf_clock_gate u_input_gate (
        .clk(clk),
        .enable(access),
        .scan_en(scan_en),
        .gated_clk(input_clk)
    );

    always @(posedge input_clk) begin
        address_q <= address;
        data_q <= write_data;
    end

    // A_DLY tied high, BIST port inactive, every bit written
    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(memory_enable),
        .A_WEN(write_enable),
        .A_REN(read_enable),
        .A_ADDR(address_q),
        .A_DIN(data_q),
        .A_DLY(1'b1),
        .A_DOUT(sram_dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // read capture at the DOUT pins, clocked only by the edge after the read
    mbf_clock_gate u_capture_gate (
        .clk(clk),
        .enable(read_done),
        .scan_en(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        capture <= sram_dout;
    end

    assign read_data = capture;

endmodule
