// Older of two window offers, each {valid, stamp[7:0], queue[4:0]}
module ief_pick_older (
    input  wire [13:0] first,
    input  wire [13:0] second,
    output wire [13:0] older
);

    // Stamps count modulo 256, so the sign of the difference tells the order
    wire [7:0] age = first[12:5] - second[12:5];

    assign older = (first[13] && (!second[13] || age[7])) ? first : second;

endmodule
