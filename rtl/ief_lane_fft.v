// Symbol transform of one workspace half, in place, with the bin powers
//
// The transform runs SF stages of N + 8 cycles on its own gated clock, which
// stops whenever the fill takes the workspace port. Each 4-cycle period reads
// a pair of words, writes back the sums of the pair read one period earlier
// and the twiddled differences of the pair read two periods earlier. The last
// stage writes nothing and sends the power of each bin to the peak search.

module ief_lane_fft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  sf,
    output wire        done,
    output wire        port_enable,
    output wire        port_write,
    output wire [6:0]  port_address,
    output wire [63:0] port_wdata,
    input  wire [63:0] port_rdata,
    output wire        bin_valid,
    output wire        bin_clear,
    output wire [7:0]  bin_index,
    output wire [31:0] bin_power
);

    // stage and cycle count
    reg [8:0] count;
    reg [2:0] stage;

    wire [8:0] points = 9'd32 << sf;
    wire [2:0] last_stage = {1'b0, sf} + 3'd4;
    wire       last = stage == last_stage;
    wire       stage_end = count == points + 9'd7;

    assign done = last & stage_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 9'd0;
            stage <= 3'd0;
        end else if (stage_end) begin
            count <= 9'd0;
            stage <= last ? 3'd0 : stage + 3'd1;
        end else begin
            count <= count + 9'd1;
        end
    end

    wire [1:0] phase = count[1:0];
    wire [6:0] period = count[8:2];
    wire [6:0] pairs = 7'd8 << sf;

    // pair addresses
    wire [2:0] span = last ? 3'd0 : last_stage - 3'd1 - stage;
    wire [5:0] low_mask = ~(6'h3f << span);
    wire [6:0] pair_address = {(period[5:0] & ~low_mask), 1'b0} | {1'b0, period[5:0] & low_mask};
    wire [6:0] half_span = 7'd1 << span;

    reg [6:0] address_previous;
    reg [6:0] address_older;

    always @(posedge clk) begin
        if (phase == 2'd3) begin
            address_previous <= pair_address;
            address_older <= address_previous;
        end
    end

    // port schedule
    wire read_slot = ~phase[1] & (period < pairs);
    wire write_difference = (phase == 2'd2) & ~last & (period >= 7'd2) & (period < pairs + 7'd2);
    wire write_sum = (phase == 2'd3) & ~last & (period >= 7'd1) & (period < pairs + 7'd1);

    reg [63:0] collect;
    reg [63:0] sum_word;

    assign port_enable = read_slot | write_difference | write_sum;
    assign port_write = ~read_slot;
    assign port_address = read_slot ? (phase[0] ? pair_address | half_span : pair_address) :
                          phase[0] ? address_previous : address_older | half_span;
    assign port_wdata = phase[0] ? sum_word : {collect[31:0], collect[63:32]};

    // read data
    reg [63:0] read_word;
    reg [63:0] first_word;

    always @(posedge clk) begin
        read_word <= port_rdata;
    end

    always @(posedge clk) begin
        if (phase == 2'd2) begin
            first_word <= read_word;
        end
    end

    // butterflies
    wire [31:0] a0 = first_word[31:0];
    wire [31:0] b0 = last ? first_word[63:32] : read_word[31:0];
    wire [31:0] a1 = last ? read_word[31:0] : first_word[63:32];
    wire [31:0] b1 = read_word[63:32];

    wire [16:0] sum0_re = {a0[31], a0[31:16]} + {b0[31], b0[31:16]};
    wire [16:0] sum0_im = {a0[15], a0[15:0]} + {b0[15], b0[15:0]};
    wire [16:0] sum1_re = {a1[31], a1[31:16]} + {b1[31], b1[31:16]};
    wire [16:0] sum1_im = {a1[15], a1[15:0]} + {b1[15], b1[15:0]};
    wire [16:0] diff0_re = {a0[31], a0[31:16]} - {b0[31], b0[31:16]};
    wire [16:0] diff0_im = {a0[15], a0[15:0]} - {b0[15], b0[15:0]};
    wire [16:0] diff1_re = {a1[31], a1[31:16]} - {b1[31], b1[31:16]};
    wire [16:0] diff1_im = {a1[15], a1[15:0]} - {b1[15], b1[15:0]};

    reg [33:0] difference0;
    reg [33:0] difference1;

    // The last stage keeps the halved differences, which are its bin values.
    always @(posedge clk) begin
        if (phase == 2'd3) begin
            sum_word <= {sum1_re[16:1], sum1_im[16:1], sum0_re[16:1], sum0_im[16:1]};
            if (last) begin
                difference0 <= {diff0_re[16], diff0_re[16:1], diff0_im[16], diff0_im[16:1]};
                difference1 <= {diff1_re[16], diff1_re[16:1], diff1_im[16], diff1_im[16:1]};
            end else begin
                difference0 <= {diff0_re, diff0_im};
                difference1 <= {diff1_re, diff1_im};
            end
        end
    end

    // twiddle lookup, one table read a cycle
    wire [3:0]  twiddle_shift = {1'b0, stage} + 4'd4 - {2'b0, sf};
    wire [7:0]  twiddle_even = {1'b0, period} << (twiddle_shift + 4'd1);
    wire [7:0]  twiddle_step = 8'd1 << twiddle_shift;

    reg [7:0] twiddle_u;
    reg       twiddle_cos;

    always @(posedge clk) begin
        twiddle_cos <= phase[0];
        if (phase == 2'd1) begin
            twiddle_u <= twiddle_even;
        end else if (phase == 2'd3) begin
            twiddle_u <= twiddle_u | twiddle_step;
        end
    end

    wire [15:0] table_value;

    ief_lane_sine twiddle_table (
        .angle ({1'b0, twiddle_u} + {1'b0, twiddle_cos, 7'd0}),
        .value (table_value)
    );

    reg [15:0] cos_early;
    reg [15:0] cos_now;
    reg [15:0] sin_now;

    // The sine is negated in place for the imaginary part of each product.
    always @(posedge clk) begin
        if (phase[0]) begin
            cos_now <= cos_early;
            sin_now <= table_value;
        end else begin
            cos_early <= table_value;
            sin_now <= 16'd0 - sin_now;
        end
    end

    // product operands
    reg [33:0] operand;

    always @(*) begin
        case (phase)
            2'd0: operand = last ? {sum_word[31], sum_word[31:16], sum_word[15], sum_word[15:0]} : difference0;
            2'd1: operand = difference0;
            2'd2: operand = last ? {sum_word[63], sum_word[63:48], sum_word[47], sum_word[47:32]} : difference1;
            default: operand = difference1;
        endcase
    end

    wire swap = phase[0] & ~last;
    wire [16:0] operand_x = swap ? operand[16:0] : operand[33:17];
    wire [16:0] operand_y = swap ? operand[33:17] : operand[16:0];
    wire [15:0] operand_p = last ? operand[32:17] : cos_now;
    wire [15:0] operand_q = last ? operand[15:0] : sin_now;

    wire [33:0] product;

    ief_lane_mac #(
        .XW       (17),
        .PW       (16),
        .SUBTRACT (0)
    ) mac (
        .clk    (clk),
        .x      (operand_x),
        .y      (operand_y),
        .p      (operand_p),
        .q      (operand_q),
        .result (product)
    );

    // twiddled values, saturated
    wire        product_high = product[33:30] != {4{product[33]}};
    wire [15:0] product_sat = product_high ? {product[33], {15{~product[33]}}} : product[30:15];

    always @(posedge clk) begin
        collect <= {collect[47:0], product_sat};
    end

    // bin powers
    wire [7:0] position = count[7:0] - 8'd6;
    wire [7:0] reversed = {position[0], position[1], position[2], position[3],
                           position[4], position[5], position[6], position[7]};

    assign bin_clear = ~last;
    assign bin_valid = last & (count >= 9'd6) & (count < points + 9'd6);
    assign bin_index = reversed >> (2'd3 - sf);
    assign bin_power = product[31:0];

endmodule
