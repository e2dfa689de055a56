module mbf_reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // bypass in test mode so the reset pins follow the port during scan
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
