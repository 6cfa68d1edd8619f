// Window queue of one channel and lane
//
// Up to three windows that have all their samples wait here in order, oldest
// at the head. An entry keeps the ring and mask slots of its frames until it
// is popped, after the lane has taken its last sample, against frames that
// come after its last one. A restart truncates
// the entries whose last frame was not yet complete and marks the rest as
// windows of the old settings.

module ief_window_queue #(
    parameter PAYLOAD = 43
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               push,
    input  wire [PAYLOAD-1:0] push_payload,
    input  wire [7:0]         push_stamp,
    input  wire [4:0]         push_last_frame,
    input  wire [3:0]         push_first_slot,
    input  wire [3:0]         push_frame_count,

    input  wire               start,
    input  wire               pop,
    input  wire               truncate,

    input  wire [4:0]         complete_count,
    input  wire [4:0]         detect_count,
    input  wire [3:0]         query_slot,
    input  wire [4:0]         query_frame,

    output wire               head_valid,
    output wire               head_started,
    output wire               head_detected,
    output wire               head_old,
    output wire [7:0]         head_stamp,
    output wire [PAYLOAD-1:0] head_payload,
    output wire [3:0]         head_first_slot,
    output wire [3:0]         head_frame_count,
    output wire               full,
    output wire               query_held,
    output wire [1:0]         drop_count
);

    reg [PAYLOAD-1:0] payload     [0:2];
    reg [7:0]         stamp       [0:2];
    reg [4:0]         last_frame  [0:2];
    reg [3:0]         first_slot  [0:2];
    reg [3:0]         frame_count [0:2];
    reg [2:0]         old;

    reg [1:0] head;
    reg [1:0] count;
    reg       started;

    // Entry positions
    wire [1:0] head_next = (head == 2'd2) ? 2'd0 : head + 1'b1;
    wire [2:0] tail_sum  = {1'b0, head} + {1'b0, count};
    wire [1:0] tail      = (tail_sum >= 3'd3) ? tail_sum[1:0] - 2'd3 : tail_sum[1:0];

    reg [1:0] age      [0:2];
    reg [2:0] valid;
    reg [2:0] complete;
    reg [2:0] held;
    integer p;

    always @(*) begin
        for (p = 0; p < 3; p = p + 1) begin
            age[p] = (p[1:0] >= head) ? p[1:0] - head : p[1:0] + 2'd3 - head;
            valid[p] = age[p] < count;
            complete[p] = (complete_count - last_frame[p] - 5'd1) < 5'd16;
            held[p] = (query_slot - first_slot[p]) < frame_count[p]
                   && (query_frame - last_frame[p] - 5'd1) < 5'd16;
        end
    end

    assign drop_count = {1'b0, valid[0] & !complete[0]}
                      + {1'b0, valid[1] & !complete[1]}
                      + {1'b0, valid[2] & !complete[2]};

    assign query_held = |(valid & held);

    // Storage
    always @(posedge clk) begin
        if (push) begin
            payload[tail] <= push_payload;
            stamp[tail] <= push_stamp;
            last_frame[tail] <= push_last_frame;
            first_slot[tail] <= push_first_slot;
            frame_count[tail] <= push_frame_count;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 2'd0;
            count <= 2'd0;
            started <= 1'b0;
            old <= 3'd0;
        end else begin
            if (pop)
                head <= head_next;

            count <= count + {1'b0, push} - {1'b0, pop} - (truncate ? drop_count : 2'd0);

            if (pop)
                started <= 1'b0;
            else if (start)
                started <= 1'b1;

            if (truncate)
                old <= valid;
            if (push)
                old[tail] <= 1'b0;
        end
    end

    // Head
    assign head_valid = count != 2'd0;
    assign head_started = started;
    assign head_detected = (detect_count - last_frame[head] - 5'd1) < 5'd16;
    assign head_old = old[head];
    assign head_stamp = stamp[head];
    assign head_payload = payload[head];
    assign head_first_slot = first_slot[head];
    assign head_frame_count = frame_count[head];
    assign full = count == 2'd3;

endmodule
