// Engine butterfly stage
//
// Stage STAGE of the 64-point decimation in frequency takes the pair
// a = v[base + i], b = v[base + i + h] each step and returns a + b and the
// twiddled a - b, with twiddle i << STAGE. Stages 0 to 2 use the general
// multiplier, stage 3 needs only 11585 (cos 45 degrees) and stage 4 only
// twiddles 0 and 16. The sum leaves one step after the pair and the twiddled
// difference 2, 1 or 0 steps after the sum for the three kinds, which the
// next commutator absorbs as its LAG.

module ief_stft_stage #(
    parameter STAGE     = 0,
    parameter IN_WIDTH  = 16,
    parameter OUT_WIDTH = 18
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   in_valid,
    input  wire                   in_inverse,
    input  wire [2*IN_WIDTH-1:0]  in_a,
    input  wire [2*IN_WIDTH-1:0]  in_b,
    output reg                    out_valid,
    output reg                    out_inverse,
    output reg  [2*OUT_WIDTH-1:0] out_sum,
    output wire [2*OUT_WIDTH-1:0] out_rotated
);

    localparam INDEX_BITS = 5 - STAGE;
    localparam DIFF_WIDTH = IN_WIDTH + 1;
    localparam GROWTH     = OUT_WIDTH - IN_WIDTH;

    wire signed [IN_WIDTH-1:0] a_re = in_a[2*IN_WIDTH-1:IN_WIDTH];
    wire signed [IN_WIDTH-1:0] a_im = in_a[IN_WIDTH-1:0];
    wire signed [IN_WIDTH-1:0] b_re = in_b[2*IN_WIDTH-1:IN_WIDTH];
    wire signed [IN_WIDTH-1:0] b_im = in_b[IN_WIDTH-1:0];

    // Pair position within the group
    reg [INDEX_BITS-1:0] position;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= {INDEX_BITS{1'b0}};
        end else if (in_valid) begin
            position <= position + 1'b1;
        end
    end

    // Valid and direction
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        out_inverse <= in_inverse;
    end

    // Sum
    wire signed [OUT_WIDTH-1:0] sum_re = {{GROWTH{a_re[IN_WIDTH-1]}}, a_re} + {{GROWTH{b_re[IN_WIDTH-1]}}, b_re};
    wire signed [OUT_WIDTH-1:0] sum_im = {{GROWTH{a_im[IN_WIDTH-1]}}, a_im} + {{GROWTH{b_im[IN_WIDTH-1]}}, b_im};

    always @(posedge clk) begin
        out_sum <= {sum_re, sum_im};
    end

    // Difference and twiddle
    wire signed [DIFF_WIDTH-1:0] wide_a_re = {a_re[IN_WIDTH-1], a_re};
    wire signed [DIFF_WIDTH-1:0] wide_a_im = {a_im[IN_WIDTH-1], a_im};
    wire signed [DIFF_WIDTH-1:0] wide_b_re = {b_re[IN_WIDTH-1], b_re};
    wire signed [DIFF_WIDTH-1:0] wide_b_im = {b_im[IN_WIDTH-1], b_im};

    generate
        if (STAGE <= 2) begin : general

            wire [4:0] twiddle_index;

            if (STAGE == 0) begin : full_index
                assign twiddle_index = position;
            end else begin : even_index
                assign twiddle_index = {position, {STAGE{1'b0}}};
            end

            wire signed [15:0] table_cosine;
            wire signed [15:0] table_re_factor;
            wire signed [15:0] table_im_factor;

            ief_stft_twiddle u_twiddle (
                .index     (twiddle_index),
                .inverse   (in_inverse),
                .cosine    (table_cosine),
                .re_factor (table_re_factor),
                .im_factor (table_im_factor)
            );

            wire signed [DIFF_WIDTH-1:0] next_re = wide_a_re - wide_b_re;
            wire signed [DIFF_WIDTH-1:0] next_im = wide_a_im - wide_b_im;
            wire signed [DIFF_WIDTH:0]   next_sum = {next_re[DIFF_WIDTH-1], next_re} + {next_im[DIFF_WIDTH-1], next_im};

            reg signed [DIFF_WIDTH-1:0] diff_re;
            reg signed [DIFF_WIDTH-1:0] diff_im;
            reg signed [DIFF_WIDTH:0]   diff_sum;
            reg signed [15:0]           cosine;
            reg signed [15:0]           re_factor;
            reg signed [15:0]           im_factor;

            always @(posedge clk) begin
                diff_re   <= next_re;
                diff_im   <= next_im;
                diff_sum  <= next_sum;
                cosine    <= table_cosine;
                re_factor <= table_re_factor;
                im_factor <= table_im_factor;
            end

            wire signed [OUT_WIDTH-1:0] rotated_re;
            wire signed [OUT_WIDTH-1:0] rotated_im;

            ief_stft_rotate #(
                .DATA_WIDTH (DIFF_WIDTH),
                .OUT_WIDTH  (OUT_WIDTH)
            ) u_rotate (
                .clk       (clk),
                .data_re   (diff_re),
                .data_im   (diff_im),
                .data_sum  (diff_sum),
                .cosine    (cosine),
                .re_factor (re_factor),
                .im_factor (im_factor),
                .result_re (rotated_re),
                .result_im (rotated_im)
            );

            assign out_rotated = {rotated_re, rotated_im};

        end else if (STAGE == 3) begin : eighth

            // Twiddles 8 and 24 scale (+-re +-im) by 11585, twiddles 0 and 16
            // only move and negate parts.
            wire signed [DIFF_WIDTH-1:0] diff_re    = wide_a_re - wide_b_re;
            wire signed [DIFF_WIDTH-1:0] diff_im    = wide_a_im - wide_b_im;
            wire signed [DIFF_WIDTH-1:0] negated_re = wide_b_re - wide_a_re;
            wire signed [DIFF_WIDTH-1:0] negated_im = wide_b_im - wide_a_im;

            reg [1:0] re_from_re;
            reg [1:0] re_from_im;
            reg [1:0] im_from_re;
            reg [1:0] im_from_im;

            // Term selects: 0 none, 1 plus, 2 minus
            always @* begin
                case ({in_inverse, position})
                    3'b0_00: begin
                        re_from_re = 2'd1;
                        re_from_im = 2'd0;
                        im_from_re = 2'd0;
                        im_from_im = 2'd1;
                    end
                    3'b0_01: begin
                        re_from_re = 2'd1;
                        re_from_im = 2'd1;
                        im_from_re = 2'd2;
                        im_from_im = 2'd1;
                    end
                    3'b0_10: begin
                        re_from_re = 2'd0;
                        re_from_im = 2'd1;
                        im_from_re = 2'd2;
                        im_from_im = 2'd0;
                    end
                    3'b0_11: begin
                        re_from_re = 2'd2;
                        re_from_im = 2'd1;
                        im_from_re = 2'd2;
                        im_from_im = 2'd2;
                    end
                    3'b1_00: begin
                        re_from_re = 2'd1;
                        re_from_im = 2'd0;
                        im_from_re = 2'd0;
                        im_from_im = 2'd1;
                    end
                    3'b1_01: begin
                        re_from_re = 2'd1;
                        re_from_im = 2'd2;
                        im_from_re = 2'd1;
                        im_from_im = 2'd1;
                    end
                    3'b1_10: begin
                        re_from_re = 2'd0;
                        re_from_im = 2'd2;
                        im_from_re = 2'd1;
                        im_from_im = 2'd0;
                    end
                    default: begin
                        re_from_re = 2'd2;
                        re_from_im = 2'd2;
                        im_from_re = 2'd1;
                        im_from_im = 2'd2;
                    end
                endcase
            end

            wire signed [DIFF_WIDTH-1:0] re_term_re = (re_from_re == 2'd1) ? diff_re : (re_from_re == 2'd2) ? negated_re : {DIFF_WIDTH{1'b0}};
            wire signed [DIFF_WIDTH-1:0] re_term_im = (re_from_im == 2'd1) ? diff_im : (re_from_im == 2'd2) ? negated_im : {DIFF_WIDTH{1'b0}};
            wire signed [DIFF_WIDTH-1:0] im_term_re = (im_from_re == 2'd1) ? diff_re : (im_from_re == 2'd2) ? negated_re : {DIFF_WIDTH{1'b0}};
            wire signed [DIFF_WIDTH-1:0] im_term_im = (im_from_im == 2'd1) ? diff_im : (im_from_im == 2'd2) ? negated_im : {DIFF_WIDTH{1'b0}};

            reg signed [DIFF_WIDTH:0] mixed_re;
            reg signed [DIFF_WIDTH:0] mixed_im;
            reg                       scale;

            always @(posedge clk) begin
                mixed_re <= {re_term_re[DIFF_WIDTH-1], re_term_re} + {re_term_im[DIFF_WIDTH-1], re_term_im};
                mixed_im <= {im_term_re[DIFF_WIDTH-1], im_term_re} + {im_term_im[DIFF_WIDTH-1], im_term_im};
                scale    <= position[0];
            end

            wire signed [DIFF_WIDTH+15:0] scaled_re = mixed_re * 15'sd11585;
            wire signed [DIFF_WIDTH+15:0] scaled_im = mixed_im * 15'sd11585;

            reg signed [OUT_WIDTH-1:0] rotated_re;
            reg signed [OUT_WIDTH-1:0] rotated_im;

            always @(posedge clk) begin
                rotated_re <= scale ? scaled_re[14 +: OUT_WIDTH] : mixed_re[OUT_WIDTH-1:0];
                rotated_im <= scale ? scaled_im[14 +: OUT_WIDTH] : mixed_im[OUT_WIDTH-1:0];
            end

            assign out_rotated = {rotated_re, rotated_im};

        end else begin : quarter

            // Twiddle 16 is -j forward and +j inverse, so the subtraction
            // takes its operands swapped instead of negating the result.
            wire turn = position[0];

            wire signed [DIFF_WIDTH-1:0] re_left  = turn ? (in_inverse ? wide_b_im : wide_a_im) : wide_a_re;
            wire signed [DIFF_WIDTH-1:0] re_right = turn ? (in_inverse ? wide_a_im : wide_b_im) : wide_b_re;
            wire signed [DIFF_WIDTH-1:0] im_left  = turn ? (in_inverse ? wide_a_re : wide_b_re) : wide_a_im;
            wire signed [DIFF_WIDTH-1:0] im_right = turn ? (in_inverse ? wide_b_re : wide_a_re) : wide_b_im;

            reg signed [OUT_WIDTH-1:0] rotated_re;
            reg signed [OUT_WIDTH-1:0] rotated_im;

            always @(posedge clk) begin
                rotated_re <= re_left - re_right;
                rotated_im <= im_left - im_right;
            end

            assign out_rotated = {rotated_re, rotated_im};

        end
    endgenerate

endmodule
