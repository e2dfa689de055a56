module sg13g2_slgcp_1 (
    output GCLK,
    input  CLK,
    input  GATE,
    input  SCE
);

    reg enable_latch;

    always @(*)
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
    output X,
    input  A0,
    input  A1,
    input  S
);

    assign X = S ? A1 : A0;

endmodule
