// Sample history of four channels
//
// Each channel keeps its last 72 samples in flip-flops, 72 slots in a row of
// the array. Two read ports serve the two halves of a forward frame, each a
// full 288-way select followed by its output register. Each word has a clock
// gate of its own that opens only for its write, so that one gate clocks all
// 24 bits of a word.

module ief_history (
    input  wire        clk,

    input  wire        write_enable,
    input  wire [8:0]  write_index,
    input  wire [23:0] write_data,

    input  wire [8:0]  read_index_a,
    input  wire [8:0]  read_index_b,
    output reg  [23:0] read_data_a,
    output reg  [23:0] read_data_b,

    input  wire        scan_en
);

    localparam ENTRIES = 288;

    wire [23:0] samples [0:ENTRIES-1];

    // Write port
    genvar w;
    generate
        for (w = 0; w < ENTRIES; w = w + 1) begin : words
            wire       word_clk;
            reg [23:0] word;

            ief_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (write_enable && (write_index == w)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= write_data;
            end

            assign samples[w] = word;
        end
    endgenerate

    // Read ports
    always @(posedge clk) begin
        read_data_a <= samples[read_index_a];
        read_data_b <= samples[read_index_b];
    end

endmodule
