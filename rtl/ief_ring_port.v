// Ring port
//
// One ring macro with its read register. The register sits beside the macro
// and takes the macro output with no logic in front of it, on a clock that
// runs only in the cycle after a read. Its content is gated onto the macro
// channel's read bus in the following cycle.

module ief_ring_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [8:0]  read_address,

    output wire [63:0] read_data
);

    wire [63:0] macro_data;

    ief_sram_512x64 u_ram (
        .clk   (clk),
        .en    (write_enable | read_enable),
        .we    (write_enable),
        .addr  (write_enable ? write_address : read_address),
        .wdata (write_data),
        .rdata (macro_data)
    );

    // Read register
    reg read_pending;
    reg read_present;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_present <= 1'b0;
        end else begin
            read_pending <= read_enable;
            read_present <= read_pending;
        end
    end

    wire capture_clk;

    ief_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    reg [63:0] captured;

    always @(posedge capture_clk) begin
        captured <= macro_data;
    end

    assign read_data = captured & {64{read_present}};

endmodule
