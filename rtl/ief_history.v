// Sample history of four channels
//
// Each channel keeps its last 72 samples in flip-flops, 72 slots in a row of
// the array. Two read ports serve the two halves of a forward frame, each a
// full 288-way select followed by its output register.

module ief_history (
    input  wire        clk,

    input  wire        write_enable,
    input  wire [8:0]  write_index,
    input  wire [23:0] write_data,

    input  wire [8:0]  read_index_a,
    input  wire [8:0]  read_index_b,
    output reg  [23:0] read_data_a,
    output reg  [23:0] read_data_b
);

    localparam ENTRIES = 288;

    reg [23:0] samples [0:ENTRIES-1];

    // Write port
    always @(posedge clk) begin
        if (write_enable)
            samples[write_index] <= write_data;
    end

    // Read ports
    always @(posedge clk) begin
        read_data_a <= samples[read_index_a];
        read_data_b <= samples[read_index_b];
    end

endmodule
