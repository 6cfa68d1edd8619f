// Engine window table
//
// Entry n is round(16384 * 0.5 * (1 - cos(pi * (n + 0.5) / 16))), rounded half
// away from zero, for the rising edge n = 0..15 of the frame window. The case
// items are printed by model/gen_tables.py.

module ief_stft_window (
    input  wire [3:0]  index,
    output reg  [13:0] weight
);

    always @* begin
        case (index)
            4'd0: weight = 14'd39;
            4'd1: weight = 14'd353;
            4'd2: weight = 14'd967;
            4'd3: weight = 14'd1859;
            4'd4: weight = 14'd2995;
            4'd5: weight = 14'd4330;
            4'd6: weight = 14'd5814;
            4'd7: weight = 14'd7389;
            4'd8: weight = 14'd8995;
            4'd9: weight = 14'd10570;
            4'd10: weight = 14'd12054;
            4'd11: weight = 14'd13389;
            4'd12: weight = 14'd14525;
            4'd13: weight = 14'd15417;
            4'd14: weight = 14'd16031;
            4'd15: weight = 14'd16345;
        endcase
    end

endmodule
