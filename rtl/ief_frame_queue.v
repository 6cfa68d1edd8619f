// Forward frame queue
//
// A channel has at most one complete frame waiting for the engine, because
// the history hold-off stops its next frame first. The queue therefore keeps
// the frame settings per channel and only the order of the channels in a
// small FIFO.

module ief_frame_queue (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       push,
    input  wire [2:0] push_channel,
    input  wire [3:0] push_slot,
    input  wire [6:0] push_base,
    input  wire       push_first,
    input  wire [4:0] push_hit_ratio,
    input  wire [4:0] push_blank_ratio,

    input  wire       pop,

    output wire       head_valid,
    output wire [2:0] head_channel,
    output wire [3:0] head_slot,
    output wire [6:0] head_base,
    output wire       head_first,
    output wire [4:0] head_hit_ratio,
    output wire [4:0] head_blank_ratio
);

    reg [2:0] order [0:7];
    reg [2:0] read_pointer;
    reg [2:0] write_pointer;
    reg [3:0] count;

    reg [3:0] slot        [0:7];
    reg [6:0] base        [0:7];
    reg [4:0] hit_ratio   [0:7];
    reg [4:0] blank_ratio [0:7];
    reg [7:0] first;

    // Channel order
    always @(posedge clk) begin
        if (push)
            order[write_pointer] <= push_channel;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    // Frame settings
    always @(posedge clk) begin
        if (push) begin
            slot[push_channel] <= push_slot;
            base[push_channel] <= push_base;
            first[push_channel] <= push_first;
            hit_ratio[push_channel] <= push_hit_ratio;
            blank_ratio[push_channel] <= push_blank_ratio;
        end
    end

    // Head
    assign head_valid = count != 4'd0;
    assign head_channel = order[read_pointer];
    assign head_slot = slot[head_channel];
    assign head_base = base[head_channel];
    assign head_first = first[head_channel];
    assign head_hit_ratio = hit_ratio[head_channel];
    assign head_blank_ratio = blank_ratio[head_channel];

endmodule
