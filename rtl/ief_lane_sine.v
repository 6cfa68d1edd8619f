// Sine of a 512-step angle, 1.0 = 16384

module ief_lane_sine (
    input  wire [8:0]  angle,
    output wire [15:0] value
);

    // quarter-wave fold
    wire [6:0] offset = angle[6:0];
    wire [7:0] index = angle[7] ? 8'd128 - {1'b0, offset} : {1'b0, offset};

    reg [14:0] magnitude;

    // round(16384 * sin(2 * pi * index / 512)), index 0 to 128
    always @(*) begin
        case (index)
            8'd0: magnitude = 15'd0;
            8'd1: magnitude = 15'd201;
            8'd2: magnitude = 15'd402;
            8'd3: magnitude = 15'd603;
            8'd4: magnitude = 15'd804;
            8'd5: magnitude = 15'd1005;
            8'd6: magnitude = 15'd1205;
            8'd7: magnitude = 15'd1406;
            8'd8: magnitude = 15'd1606;
            8'd9: magnitude = 15'd1806;
            8'd10: magnitude = 15'd2006;
            8'd11: magnitude = 15'd2205;
            8'd12: magnitude = 15'd2404;
            8'd13: magnitude = 15'd2603;
            8'd14: magnitude = 15'd2801;
            8'd15: magnitude = 15'd2999;
            8'd16: magnitude = 15'd3196;
            8'd17: magnitude = 15'd3393;
            8'd18: magnitude = 15'd3590;
            8'd19: magnitude = 15'd3786;
            8'd20: magnitude = 15'd3981;
            8'd21: magnitude = 15'd4176;
            8'd22: magnitude = 15'd4370;
            8'd23: magnitude = 15'd4563;
            8'd24: magnitude = 15'd4756;
            8'd25: magnitude = 15'd4948;
            8'd26: magnitude = 15'd5139;
            8'd27: magnitude = 15'd5330;
            8'd28: magnitude = 15'd5520;
            8'd29: magnitude = 15'd5708;
            8'd30: magnitude = 15'd5897;
            8'd31: magnitude = 15'd6084;
            8'd32: magnitude = 15'd6270;
            8'd33: magnitude = 15'd6455;
            8'd34: magnitude = 15'd6639;
            8'd35: magnitude = 15'd6823;
            8'd36: magnitude = 15'd7005;
            8'd37: magnitude = 15'd7186;
            8'd38: magnitude = 15'd7366;
            8'd39: magnitude = 15'd7545;
            8'd40: magnitude = 15'd7723;
            8'd41: magnitude = 15'd7900;
            8'd42: magnitude = 15'd8076;
            8'd43: magnitude = 15'd8250;
            8'd44: magnitude = 15'd8423;
            8'd45: magnitude = 15'd8595;
            8'd46: magnitude = 15'd8765;
            8'd47: magnitude = 15'd8935;
            8'd48: magnitude = 15'd9102;
            8'd49: magnitude = 15'd9269;
            8'd50: magnitude = 15'd9434;
            8'd51: magnitude = 15'd9598;
            8'd52: magnitude = 15'd9760;
            8'd53: magnitude = 15'd9921;
            8'd54: magnitude = 15'd10080;
            8'd55: magnitude = 15'd10238;
            8'd56: magnitude = 15'd10394;
            8'd57: magnitude = 15'd10549;
            8'd58: magnitude = 15'd10702;
            8'd59: magnitude = 15'd10853;
            8'd60: magnitude = 15'd11003;
            8'd61: magnitude = 15'd11151;
            8'd62: magnitude = 15'd11297;
            8'd63: magnitude = 15'd11442;
            8'd64: magnitude = 15'd11585;
            8'd65: magnitude = 15'd11727;
            8'd66: magnitude = 15'd11866;
            8'd67: magnitude = 15'd12004;
            8'd68: magnitude = 15'd12140;
            8'd69: magnitude = 15'd12274;
            8'd70: magnitude = 15'd12406;
            8'd71: magnitude = 15'd12537;
            8'd72: magnitude = 15'd12665;
            8'd73: magnitude = 15'd12792;
            8'd74: magnitude = 15'd12916;
            8'd75: magnitude = 15'd13039;
            8'd76: magnitude = 15'd13160;
            8'd77: magnitude = 15'd13279;
            8'd78: magnitude = 15'd13395;
            8'd79: magnitude = 15'd13510;
            8'd80: magnitude = 15'd13623;
            8'd81: magnitude = 15'd13733;
            8'd82: magnitude = 15'd13842;
            8'd83: magnitude = 15'd13949;
            8'd84: magnitude = 15'd14053;
            8'd85: magnitude = 15'd14155;
            8'd86: magnitude = 15'd14256;
            8'd87: magnitude = 15'd14354;
            8'd88: magnitude = 15'd14449;
            8'd89: magnitude = 15'd14543;
            8'd90: magnitude = 15'd14635;
            8'd91: magnitude = 15'd14724;
            8'd92: magnitude = 15'd14811;
            8'd93: magnitude = 15'd14896;
            8'd94: magnitude = 15'd14978;
            8'd95: magnitude = 15'd15059;
            8'd96: magnitude = 15'd15137;
            8'd97: magnitude = 15'd15213;
            8'd98: magnitude = 15'd15286;
            8'd99: magnitude = 15'd15357;
            8'd100: magnitude = 15'd15426;
            8'd101: magnitude = 15'd15493;
            8'd102: magnitude = 15'd15557;
            8'd103: magnitude = 15'd15619;
            8'd104: magnitude = 15'd15679;
            8'd105: magnitude = 15'd15736;
            8'd106: magnitude = 15'd15791;
            8'd107: magnitude = 15'd15843;
            8'd108: magnitude = 15'd15893;
            8'd109: magnitude = 15'd15941;
            8'd110: magnitude = 15'd15986;
            8'd111: magnitude = 15'd16029;
            8'd112: magnitude = 15'd16069;
            8'd113: magnitude = 15'd16107;
            8'd114: magnitude = 15'd16143;
            8'd115: magnitude = 15'd16176;
            8'd116: magnitude = 15'd16207;
            8'd117: magnitude = 15'd16235;
            8'd118: magnitude = 15'd16261;
            8'd119: magnitude = 15'd16284;
            8'd120: magnitude = 15'd16305;
            8'd121: magnitude = 15'd16324;
            8'd122: magnitude = 15'd16340;
            8'd123: magnitude = 15'd16353;
            8'd124: magnitude = 15'd16364;
            8'd125: magnitude = 15'd16373;
            8'd126: magnitude = 15'd16379;
            8'd127: magnitude = 15'd16383;
            default: magnitude = 15'd16384;
        endcase
    end

    assign value = angle[8] ? 16'd0 - {1'b0, magnitude} : {1'b0, magnitude};

endmodule
