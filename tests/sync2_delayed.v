`timescale 1ns / 1ps
// Test model of mbf_sync2 for tests/stop_band.sh: the synchronizer of rtl/mbf_sync2.v with its input
// delayed by POINTER_DELAY ns, standing for a write pointer's path to the first stage at its bound.
`ifndef POINTER_DELAY
`define POINTER_DELAY 3.8
`endif

module mbf_sync2 #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    // each bit changes at most once a lane period, longer than the delay, so no change is lost
    wire [WIDTH-1:0] d_late;
    reg  [WIDTH-1:0] stage1;
    reg  [WIDTH-1:0] stage2;

    assign #(`POINTER_DELAY) d_late = d;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= {WIDTH{1'b0}};
            stage2 <= {WIDTH{1'b0}};
        end else begin
            stage1 <= d_late;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
