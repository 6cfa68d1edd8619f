// Engine twiddle table
//
// Twiddle t is T[8t] = (round(16384 * cos(pi * t / 32)), round(16384 * sin(pi * t / 32))),
// rounded half away from zero. With e = -sin forward and +sin inverse, the
// multiplier takes c, c + e and c - e, so the table holds cos + sin and
// cos - sin beside the cosine. The case items are printed by
// model/gen_tables.py.

module ief_stft_twiddle (
    input  wire [4:0]         index,
    input  wire               inverse,
    output reg  signed [15:0] cosine,
    output wire signed [15:0] re_factor,
    output wire signed [15:0] im_factor
);

    reg signed [15:0] plus;
    reg signed [15:0] minus;

    always @* begin
        case (index)
            5'd0: cosine = 16'sd16384;
            5'd1: cosine = 16'sd16305;
            5'd2: cosine = 16'sd16069;
            5'd3: cosine = 16'sd15679;
            5'd4: cosine = 16'sd15137;
            5'd5: cosine = 16'sd14449;
            5'd6: cosine = 16'sd13623;
            5'd7: cosine = 16'sd12665;
            5'd8: cosine = 16'sd11585;
            5'd9: cosine = 16'sd10394;
            5'd10: cosine = 16'sd9102;
            5'd11: cosine = 16'sd7723;
            5'd12: cosine = 16'sd6270;
            5'd13: cosine = 16'sd4756;
            5'd14: cosine = 16'sd3196;
            5'd15: cosine = 16'sd1606;
            5'd16: cosine = 16'sd0;
            5'd17: cosine = -16'sd1606;
            5'd18: cosine = -16'sd3196;
            5'd19: cosine = -16'sd4756;
            5'd20: cosine = -16'sd6270;
            5'd21: cosine = -16'sd7723;
            5'd22: cosine = -16'sd9102;
            5'd23: cosine = -16'sd10394;
            5'd24: cosine = -16'sd11585;
            5'd25: cosine = -16'sd12665;
            5'd26: cosine = -16'sd13623;
            5'd27: cosine = -16'sd14449;
            5'd28: cosine = -16'sd15137;
            5'd29: cosine = -16'sd15679;
            5'd30: cosine = -16'sd16069;
            5'd31: cosine = -16'sd16305;
        endcase
    end

    always @* begin
        case (index)
            5'd0: plus = 16'sd16384;
            5'd1: plus = 16'sd17911;
            5'd2: plus = 16'sd19265;
            5'd3: plus = 16'sd20435;
            5'd4: plus = 16'sd21407;
            5'd5: plus = 16'sd22172;
            5'd6: plus = 16'sd22725;
            5'd7: plus = 16'sd23059;
            5'd8: plus = 16'sd23170;
            5'd9: plus = 16'sd23059;
            5'd10: plus = 16'sd22725;
            5'd11: plus = 16'sd22172;
            5'd12: plus = 16'sd21407;
            5'd13: plus = 16'sd20435;
            5'd14: plus = 16'sd19265;
            5'd15: plus = 16'sd17911;
            5'd16: plus = 16'sd16384;
            5'd17: plus = 16'sd14699;
            5'd18: plus = 16'sd12873;
            5'd19: plus = 16'sd10923;
            5'd20: plus = 16'sd8867;
            5'd21: plus = 16'sd6726;
            5'd22: plus = 16'sd4521;
            5'd23: plus = 16'sd2271;
            5'd24: plus = 16'sd0;
            5'd25: plus = -16'sd2271;
            5'd26: plus = -16'sd4521;
            5'd27: plus = -16'sd6726;
            5'd28: plus = -16'sd8867;
            5'd29: plus = -16'sd10923;
            5'd30: plus = -16'sd12873;
            5'd31: plus = -16'sd14699;
        endcase
    end

    always @* begin
        case (index)
            5'd0: minus = 16'sd16384;
            5'd1: minus = 16'sd14699;
            5'd2: minus = 16'sd12873;
            5'd3: minus = 16'sd10923;
            5'd4: minus = 16'sd8867;
            5'd5: minus = 16'sd6726;
            5'd6: minus = 16'sd4521;
            5'd7: minus = 16'sd2271;
            5'd8: minus = 16'sd0;
            5'd9: minus = -16'sd2271;
            5'd10: minus = -16'sd4521;
            5'd11: minus = -16'sd6726;
            5'd12: minus = -16'sd8867;
            5'd13: minus = -16'sd10923;
            5'd14: minus = -16'sd12873;
            5'd15: minus = -16'sd14699;
            5'd16: minus = -16'sd16384;
            5'd17: minus = -16'sd17911;
            5'd18: minus = -16'sd19265;
            5'd19: minus = -16'sd20435;
            5'd20: minus = -16'sd21407;
            5'd21: minus = -16'sd22172;
            5'd22: minus = -16'sd22725;
            5'd23: minus = -16'sd23059;
            5'd24: minus = -16'sd23170;
            5'd25: minus = -16'sd23059;
            5'd26: minus = -16'sd22725;
            5'd27: minus = -16'sd22172;
            5'd28: minus = -16'sd21407;
            5'd29: minus = -16'sd20435;
            5'd30: minus = -16'sd19265;
            5'd31: minus = -16'sd17911;
        endcase
    end

    assign re_factor = inverse ? plus : minus;
    assign im_factor = inverse ? minus : plus;

endmodule
