// Ring bus of one macro channel
//
// Four rings share one macro channel. Requests for them go out as one
// registered broadcast, and their gated read registers are ORed together and
// registered once more at the mouth of the channel.

module ief_ring_bus #(
    parameter GROUP = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         write_valid,
    input  wire [2:0]   write_ring,
    input  wire [8:0]   write_address,
    input  wire [63:0]  write_data,
    input  wire         read_valid,
    input  wire [2:0]   read_ring,
    input  wire [8:0]   read_address,
    output reg  [63:0]  read_data,

    output reg  [3:0]   ring_write_enable,
    output reg  [8:0]   ring_write_address,
    output reg  [63:0]  ring_write_data,
    output reg  [3:0]   ring_read_enable,
    output reg  [8:0]   ring_read_address,
    input  wire [255:0] ring_read_data
);

    wire write_here = write_valid && (write_ring[2] == GROUP);
    wire read_here  = read_valid && (read_ring[2] == GROUP);

    // Request broadcast
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_write_enable <= 4'd0;
            ring_read_enable <= 4'd0;
        end else begin
            ring_write_enable <= {4{write_here}} & (4'd1 << write_ring[1:0]);
            ring_read_enable <= {4{read_here}} & (4'd1 << read_ring[1:0]);
        end
    end

    always @(posedge clk) begin
        if (write_here) begin
            ring_write_address <= write_address;
            ring_write_data <= write_data;
        end
        if (read_here)
            ring_read_address <= read_address;
    end

    // Read return
    always @(posedge clk) begin
        read_data <= ring_read_data[63:0] | ring_read_data[127:64]
                   | ring_read_data[191:128] | ring_read_data[255:192];
    end

endmodule
