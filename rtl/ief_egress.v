// Result egress
//
// Lane and status records are picked round-robin into an 8-entry FIFO that is
// written on clk_core and read on clk_pkt, and the read side drives the result
// port from its own register. The pointers cross as Gray codes. Each side
// clears its pointers while the other side's reset, brought over by a local
// synchronizer, is active, and treats the FIFO as unusable meanwhile.

module ief_egress #(
    parameter LANES = 4
) (
    input  wire                clk_core,
    input  wire                core_rst_n,
    input  wire                clk_pkt,
    input  wire                pkt_rst_n,
    input  wire                test_mode,
    input  wire [LANES-1:0]    rec_valid,
    output wire [LANES-1:0]    rec_ready,
    input  wire [64*LANES-1:0] rec_data,
    input  wire                sts_valid,
    output wire                sts_ready,
    input  wire [63:0]         sts_data,
    output reg                 res_valid,
    input  wire                res_ready,
    output reg  [63:0]         res_data
);

    localparam REQUESTERS = LANES + 1;

    function [3:0] to_binary;
        input [3:0] gray;
        integer i;
        begin
            to_binary[3] = gray[3];
            for (i = 2; i >= 0; i = i - 1)
                to_binary[i] = to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // Peer resets
    wire pkt_reset_seen_n;
    wire core_reset_seen_n;

    ief_sync u_pkt_reset_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (pkt_rst_n),
        .q     (pkt_reset_seen_n)
    );

    ief_sync u_core_reset_sync (
        .clk   (clk_pkt),
        .rst_n (pkt_rst_n),
        .d     (core_rst_n),
        .q     (core_reset_seen_n)
    );

    wire core_clear = test_mode ? !pkt_rst_n : !pkt_reset_seen_n;
    wire pkt_clear  = test_mode ? !core_rst_n : !core_reset_seen_n;

    // Arbitration
    wire [REQUESTERS-1:0] request = {sts_valid, rec_valid};
    reg  [REQUESTERS-2:0] last_grant;

    // requesters above the last grant go first
    wire [REQUESTERS-1:0] priority_mask  = ~({last_grant, 1'b0} - 1'b1);
    wire [REQUESTERS-1:0] masked_request = request & priority_mask;
    wire [REQUESTERS-1:0] masked_grant   = masked_request & (~masked_request + 1'b1);
    wire [REQUESTERS-1:0] plain_grant    = request & (~request + 1'b1);
    wire [REQUESTERS-1:0] grant          = (|masked_request) ? masked_grant : plain_grant;

    reg  [3:0] write_gray;
    reg  [3:0] read_gray_seen;

    wire full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
    wire open = !full && !core_clear;
    wire accept = open && (|request);

    assign rec_ready = grant[LANES-1:0] & {LANES{open}};
    assign sts_ready = grant[LANES] & open;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            last_grant <= {REQUESTERS-1{1'b0}};
        else if (accept)
            last_grant <= grant[REQUESTERS-2:0];
    end

    // Selected record
    wire [64*REQUESTERS-1:0] candidates = {sts_data, rec_data};
    reg  [63:0] selected;
    integer r;

    always @(*) begin
        selected = 64'd0;
        for (r = 0; r < REQUESTERS; r = r + 1)
            selected = selected | (candidates[64*r +: 64] & {64{grant[r]}});
    end

    // Write side
    reg  [63:0] entries [0:7];
    wire [3:0] write_binary = to_binary(write_gray);
    wire [3:0] write_binary_next = write_binary + 1'b1;

    always @(posedge clk_core) begin
        if (accept)
            entries[write_binary[2:0]] <= selected;
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            write_gray <= 4'd0;
        else if (core_clear)
            write_gray <= 4'd0;
        else if (accept)
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end

    // Pointer crossings
    reg  [3:0] read_gray;
    wire [3:0] write_gray_synced;
    wire [3:0] read_gray_synced;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : pointer_sync
            ief_sync u_write_sync (
                .clk   (clk_pkt),
                .rst_n (pkt_rst_n),
                .d     (write_gray[b]),
                .q     (write_gray_synced[b])
            );

            ief_sync u_read_sync (
                .clk   (clk_core),
                .rst_n (core_rst_n),
                .d     (read_gray[b]),
                .q     (read_gray_synced[b])
            );
        end
    endgenerate

    // A reset moves the peer's pointer without a Gray step, and the synchronizer
    // may pass that before the peer clear. Two more flops let the clear arrive first.
    reg [3:0] write_gray_delay1;
    reg [3:0] write_gray_seen;
    reg [3:0] read_gray_delay1;

    always @(posedge clk_pkt or negedge pkt_rst_n) begin
        if (!pkt_rst_n) begin
            write_gray_delay1 <= 4'd0;
            write_gray_seen <= 4'd0;
        end else begin
            write_gray_delay1 <= write_gray_synced;
            write_gray_seen <= write_gray_delay1;
        end
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_gray_delay1 <= 4'd0;
            read_gray_seen <= 4'd0;
        end else begin
            read_gray_delay1 <= read_gray_synced;
            read_gray_seen <= read_gray_delay1;
        end
    end

    // Read side
    wire empty = read_gray == write_gray_seen;
    wire load = !empty && !pkt_clear && (!res_valid || res_ready);
    wire [3:0] read_binary = to_binary(read_gray);
    wire [3:0] read_binary_next = read_binary + 1'b1;

    always @(posedge clk_pkt or negedge pkt_rst_n) begin
        if (!pkt_rst_n)
            read_gray <= 4'd0;
        else if (pkt_clear)
            read_gray <= 4'd0;
        else if (load)
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end

    // Result register
    always @(posedge clk_pkt or negedge pkt_rst_n) begin
        if (!pkt_rst_n)
            res_valid <= 1'b0;
        else if (load)
            res_valid <= 1'b1;
        else if (res_ready)
            res_valid <= 1'b0;
    end

    always @(posedge clk_pkt) begin
        if (load)
            res_data <= entries[read_binary[2:0]];
    end

endmodule
