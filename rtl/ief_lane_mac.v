// Two-stage x * p + y * q, or x * p - y * q with SUBTRACT set

module ief_lane_mac #(
    parameter XW = 17,
    parameter PW = 16,
    parameter SUBTRACT = 0
) (
    input  wire                   clk,
    input  wire signed [XW-1:0]   x,
    input  wire signed [XW-1:0]   y,
    input  wire signed [PW-1:0]   p,
    input  wire signed [PW-1:0]   q,
    output reg  signed [XW+PW:0]  result
);

    localparam LOW_WIDTH = XW + 9;
    localparam HIGH_WIDTH = XW + PW - 7;

    // coefficient bytes
    wire signed [8:0]    p_low = {1'b0, p[7:0]};
    wire signed [8:0]    q_low = {1'b0, q[7:0]};
    wire signed [PW-9:0] p_high = p[PW-1:8];
    wire signed [PW-9:0] q_high = q[PW-1:8];

    wire signed [LOW_WIDTH-1:0]  low_sum;
    wire signed [HIGH_WIDTH-1:0] high_sum;

    generate
        if (SUBTRACT != 0) begin : difference
            assign low_sum = x * p_low - y * q_low;
            assign high_sum = x * p_high - y * q_high;
        end else begin : sum
            assign low_sum = x * p_low + y * q_low;
            assign high_sum = x * p_high + y * q_high;
        end
    endgenerate

    // partial sums
    reg signed [LOW_WIDTH-1:0]  low_reg;
    reg signed [HIGH_WIDTH-1:0] high_reg;

    always @(posedge clk) begin
        low_reg <= low_sum;
        high_reg <= high_sum;
    end

    // final add
    wire [XW+PW:0] low_wide = {{(PW - 8){low_reg[LOW_WIDTH-1]}}, low_reg};

    always @(posedge clk) begin
        result <= {high_reg, 8'b0} + low_wide;
    end

endmodule
