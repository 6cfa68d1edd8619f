// Bin power of one coefficient as a 16-bit code that keeps its top 12 bits

module ief_bin_power (
    input  wire        clk,
    input  wire        enable,
    input  wire        sum_enable,
    input  wire [31:0] coefficient,
    output wire [15:0] power
);

    // Each part x = 256 * high + low, with a signed high byte and an
    // unsigned low byte, so x^2 = high^2 * 2^16 + low^2 + high * low * 2^9.
    // The first stage takes the byte products, the second the sum.
    wire signed [7:0] re_high = coefficient[31:24];
    wire        [7:0] re_low  = coefficient[23:16];
    wire signed [7:0] im_high = coefficient[15:8];
    wire        [7:0] im_low  = coefficient[7:0];
    wire signed [8:0] re_low_signed = {1'b0, re_low};
    wire signed [8:0] im_low_signed = {1'b0, im_low};

    // byte products
    wire        [15:0] re_high_square = re_high * re_high;
    wire        [15:0] im_high_square = im_high * im_high;
    wire        [15:0] re_low_square  = re_low * re_low;
    wire        [15:0] im_low_square  = im_low * im_low;
    wire signed [16:0] re_cross = re_high * re_low_signed;
    wire signed [16:0] im_cross = im_high * im_low_signed;

    reg        [31:0] square_sum;
    reg signed [17:0] cross_sum;

    always @(posedge clk) begin
        if (enable) begin
            square_sum <= {re_high_square, re_low_square} + {im_high_square, im_low_square};
            cross_sum  <= re_cross + im_cross;
        end
    end

    // sum
    wire signed [32:0] square_scaled = {1'b0, square_sum};
    wire signed [32:0] cross_scaled  = {{6{cross_sum[17]}}, cross_sum, 9'd0};
    wire signed [32:0] sum = square_scaled + cross_scaled;

    // The sum of two squares of 16-bit parts is at most 2^31, so bit 32 is
    // always clear.
    reg [31:0] bin_power;

    always @(posedge clk) begin
        if (sum_enable)
            bin_power <= sum[31:0];
    end

    // code: exponent of the leading one above bit 11, then the 11 bits below it
    reg     [4:0]  shift;
    integer        i;

    always @(*) begin
        shift = 5'd0;
        for (i = 12; i < 32; i = i + 1)
            if (bin_power[i])
                shift = i[4:0] - 5'd11;
    end

    wire [31:0] normal = bin_power >> shift;

    assign power = {shift + {4'd0, normal[11]}, normal[10:0]};

endmodule
