module mbf_clock_gate (
    input  clk,
    input  enable,
    input  scan_en,
    output gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .GATE(enable),
        .SCE(scan_en),
        .CLK(clk),
        .GCLK(gated_clk)
    );

endmodule
