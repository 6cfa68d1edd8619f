// Engine complex multiplier
//
// The difference d of a butterfly is turned by the twiddle (c, e) with three
// products, k1 = c * (d.re + d.im), k2 = d.re * (c - e) and k3 = d.im * (c + e),
// so that re = k1 - k3 and im = k1 - k2 are the exact sums of the definition
// before the floor by 2^14. Each coefficient is cut into a signed high byte
// and an unsigned low byte. The first register holds the six narrow products
// and the second the joined and floored result.

module ief_stft_rotate #(
    parameter DATA_WIDTH = 17,
    parameter OUT_WIDTH  = 18
) (
    input  wire                         clk,
    input  wire signed [DATA_WIDTH-1:0] data_re,
    input  wire signed [DATA_WIDTH-1:0] data_im,
    input  wire signed [DATA_WIDTH:0]   data_sum,
    input  wire signed [15:0]           cosine,
    input  wire signed [15:0]           re_factor,
    input  wire signed [15:0]           im_factor,
    output reg  signed [OUT_WIDTH-1:0]  result_re,
    output reg  signed [OUT_WIDTH-1:0]  result_im
);

    localparam PART_WIDTH = DATA_WIDTH + 10;

    // Coefficient bytes
    wire signed [8:0] cosine_low     = {1'b0, cosine[7:0]};
    wire signed [8:0] re_factor_low  = {1'b0, re_factor[7:0]};
    wire signed [8:0] im_factor_low  = {1'b0, im_factor[7:0]};
    wire signed [7:0] cosine_high    = cosine[15:8];
    wire signed [7:0] re_factor_high = re_factor[15:8];
    wire signed [7:0] im_factor_high = im_factor[15:8];

    // Narrow products
    reg signed [DATA_WIDTH+9:0] common_low;
    reg signed [DATA_WIDTH+8:0] common_high;
    reg signed [DATA_WIDTH+8:0] re_low;
    reg signed [DATA_WIDTH+7:0] re_high;
    reg signed [DATA_WIDTH+8:0] im_low;
    reg signed [DATA_WIDTH+7:0] im_high;

    always @(posedge clk) begin
        common_low  <= data_sum * cosine_low;
        common_high <= data_sum * cosine_high;
        re_low      <= data_im * re_factor_low;
        re_high     <= data_im * re_factor_high;
        im_low      <= data_re * im_factor_low;
        im_high     <= data_re * im_factor_high;
    end

    // Join and floor
    wire signed [PART_WIDTH-1:0] re_low_part  = common_low - {re_low[DATA_WIDTH+8], re_low};
    wire signed [PART_WIDTH-1:0] im_low_part  = common_low - {im_low[DATA_WIDTH+8], im_low};
    wire signed [PART_WIDTH-1:0] re_high_part = {common_high[DATA_WIDTH+8], common_high} - {{2{re_high[DATA_WIDTH+7]}}, re_high};
    wire signed [PART_WIDTH-1:0] im_high_part = {common_high[DATA_WIDTH+8], common_high} - {{2{im_high[DATA_WIDTH+7]}}, im_high};

    wire signed [PART_WIDTH+7:0] re_full = {re_high_part, 8'd0} + {{8{re_low_part[PART_WIDTH-1]}}, re_low_part};
    wire signed [PART_WIDTH+7:0] im_full = {im_high_part, 8'd0} + {{8{im_low_part[PART_WIDTH-1]}}, im_low_part};

    always @(posedge clk) begin
        result_re <= re_full[14 +: OUT_WIDTH];
        result_im <= im_full[14 +: OUT_WIDTH];
    end

endmodule
