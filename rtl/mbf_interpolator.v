module mbf_interpolator (
    input             clk,
    input             rst_n,
    input      [11:0] near,
    input      [11:0] far,
    input      [2:0]  frac,
    output reg [14:0] sample
);

    // near*(8-frac) + far*frac, formed as 8*near + frac*(far-near)
    reg  [11:0] base;
    reg  [12:0] difference;
    reg  [2:0]  weight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= 12'd0;
            difference <= 13'd0;
            weight <= 3'd0;
        end else begin
            base <= near;
            difference <= {far[11], far} - {near[11], near};
            weight <= frac;
        end
    end

    wire signed [12:0] difference_signed = difference;
    wire signed [3:0]  weight_signed = {1'b0, weight};
    wire signed [14:0] product = difference_signed * weight_signed;
    wire        [14:0] sum = {base, 3'b000} + product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample <= 15'd0;
        else
            sample <= sum;
    end

endmodule
