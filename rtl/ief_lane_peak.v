// Largest and second largest bin power, lowest bin on a tie

module ief_lane_peak (
    input  wire        clk,
    input  wire        clear,
    input  wire        bin_valid,
    input  wire [7:0]  bin_index,
    input  wire [31:0] bin_power,
    output wire [31:0] peak_power,
    output wire [7:0]  peak_bin,
    output wire [31:0] second_power,
    output wire [7:0]  second_bin
);

    // The inverted bin makes a single compare also settle ties. The cleared
    // key reads as power 0 at bin 255 and is displaced by any other bin.
    reg [39:0] peak_key;
    reg [39:0] second_key;

    wire [39:0] key = {bin_power, ~bin_index};
    wire above_peak = key > peak_key;
    wire above_second = key > second_key;

    always @(posedge clk) begin
        if (clear) begin
            peak_key <= 40'd0;
            second_key <= 40'd0;
        end else if (bin_valid) begin
            if (above_peak) begin
                peak_key <= key;
                second_key <= peak_key;
            end else if (above_second) begin
                second_key <= key;
            end
        end
    end

    assign peak_power = peak_key[39:8];
    assign peak_bin = ~peak_key[7:0];
    assign second_power = second_key[39:8];
    assign second_bin = ~second_key[7:0];

endmodule
