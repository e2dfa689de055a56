module mbf_reset_register (
    input  clk,
    input  rst_n,
    output q
);

    // a kit cell, so that synthesis keeps one register per partition rather
    // than merging all of them with other registers of the same value
    sg13g2_dfrbp_1 u_cell (
        .CLK(clk),
        .RESET_B(rst_n),
        .D(1'b1),
        .Q(q),
        .Q_N()
    );

endmodule
