module mbf_clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk
);

    sg13g2_mux2_2 u_cell (
        .A0(clk0),
        .A1(clk1),
        .S(select),
        .X(clk)
    );

endmodule
