// Scheduler
//
// The engine takes one frame at a time, two values a cycle, and a complete
// forward frame always goes ahead of the next inverse frame. One window at a
// time gets its lane descriptor, its notch decision and then its inverse
// frames, while the engine output is routed to the rings, the detector and
// the lanes by the frame tag. The scheduler also keeps the window queues and
// places each status record behind the results that its configuration word
// let finish.

module ief_sched #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // Ingress events
    input  wire                 frame_push,
    input  wire [2:0]           frame_channel,
    input  wire [3:0]           frame_slot,
    input  wire [6:0]           frame_base,
    input  wire                 frame_first,
    input  wire [4:0]           frame_hit_ratio,
    input  wire [4:0]           frame_blank_ratio,
    output reg                  frame_release,
    output reg  [2:0]           frame_release_channel,

    input  wire                 window_push,
    input  wire [2:0]           window_channel,
    input  wire [1:0]           window_lane,
    input  wire [31:0]          window_input,
    input  wire [1:0]           window_seq,
    input  wire [1:0]           window_phase,
    input  wire [3:0]           window_first_slot,
    input  wire [3:0]           window_frame_count,
    input  wire [4:0]           window_last_frame,
    input  wire [1:0]           window_sf,
    input  wire [1:0]           window_mode,
    input  wire [2:0]           window_notch_count,

    input  wire                 restart_push,
    input  wire [2:0]           restart_channel,
    input  wire [8*28-1:0]      channel_settings,

    input  wire [2:0]           query_channel,
    input  wire [3:0]           query_slot,
    input  wire [4:0]           query_frame,
    output reg                  query_held,
    output wire [8*LANES-1:0]   window_full,
    output wire [7:0]           status_busy,

    // History
    output wire [8:0]           history_read_index_a,
    output wire [8:0]           history_read_index_b,
    input  wire [23:0]          history_data_a0,
    input  wire [23:0]          history_data_b0,
    input  wire [23:0]          history_data_a1,
    input  wire [23:0]          history_data_b1,

    // Engine
    output wire                 in_valid,
    output wire                 in_first,
    output wire                 in_inverse,
    output wire [23:0]          in_tag,
    output wire [31:0]          in_a,
    output wire [31:0]          in_b,
    input  wire                 out_valid,
    input  wire [4:0]           out_index,
    input  wire                 out_inverse,
    input  wire [23:0]          out_tag,
    input  wire                 out_last,
    input  wire [31:0]          out_a,
    input  wire [31:0]          out_b,

    // Detector
    input  wire                 det_ready,
    input  wire                 done_valid,
    input  wire [2:0]           done_channel,

    // Excision
    output wire                 dec_valid,
    input  wire                 dec_ready,
    output wire [2:0]           dec_channel,
    output wire [3:0]           dec_first_slot,
    output wire [3:0]           dec_count,
    output wire [2:0]           dec_notch_count,
    output wire [1:0]           dec_mode,
    input  wire                 dec_done,
    output wire                 inv_valid,
    output wire [4:0]           inv_index,
    output wire [3:0]           inv_slot,
    output wire [63:0]          inv_data,
    input  wire                 msk_valid,
    input  wire [31:0]          msk_a,
    input  wire [31:0]          msk_b,

    // Rings
    output wire                 ring_write_valid,
    output wire [2:0]           ring_write_ring,
    output wire [8:0]           ring_write_address,
    output wire [63:0]          ring_write_data,
    output wire                 ring_read_valid,
    output wire [2:0]           ring_read_ring,
    output wire [8:0]           ring_read_address,
    input  wire [63:0]          ring_read_data_a,
    input  wire [63:0]          ring_read_data_b,

    // Lanes
    output wire [LANES-1:0]     win_valid,
    input  wire [LANES-1:0]     win_ready,
    output wire [2:0]           win_channel,
    output wire [1:0]           win_sf,
    output wire [1:0]           win_seq,
    output wire [31:0]          win_input,
    output reg  [LANES-1:0]     smp_valid,
    output reg  [7:0]           smp_index,
    output reg  [23:0]          smp_data,
    input  wire [LANES-1:0]     rec_valid,
    input  wire [LANES-1:0]     rec_ready,
    input  wire [3*LANES-1:0]   rec_channel,

    // Status records
    output reg                  sts_valid,
    input  wire                 sts_ready,
    output reg  [63:0]          sts_data
);

    localparam QUEUES = 8 * LANES;
    localparam PAYLOAD = 43;

    // Queues are numbered channel-major, queue = channel * LANES + lane.
    // Plain expressions stand here in place of functions, because one
    // function shared by clocked and combinational blocks read back wrongly
    // in the mutation tools' netlist.

    integer c;
    integer l;

    // Frame counts per channel
    reg [4:0] complete_count [0:7];
    reg [4:0] detect_count   [0:7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (c = 0; c < 8; c = c + 1) begin
                complete_count[c] <= 5'd0;
                detect_count[c] <= 5'd0;
            end
        end else begin
            if (frame_push)
                complete_count[frame_channel] <= complete_count[frame_channel] + 1'b1;
            if (done_valid)
                detect_count[done_channel] <= detect_count[done_channel] + 1'b1;
        end
    end

    // Forward frame queue
    wire       forward_start;
    wire       head_valid;
    wire [2:0] head_channel;
    wire [3:0] head_slot;
    wire [6:0] head_base;
    wire       head_first;
    wire [4:0] head_hit_ratio;
    wire [4:0] head_blank_ratio;

    ief_frame_queue u_frame_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .push             (frame_push),
        .push_channel     (frame_channel),
        .push_slot        (frame_slot),
        .push_base        (frame_base),
        .push_first       (frame_first),
        .push_hit_ratio   (frame_hit_ratio),
        .push_blank_ratio (frame_blank_ratio),
        .pop              (forward_start),
        .head_valid       (head_valid),
        .head_channel     (head_channel),
        .head_slot        (head_slot),
        .head_base        (head_base),
        .head_first       (head_first),
        .head_hit_ratio   (head_hit_ratio),
        .head_blank_ratio (head_blank_ratio)
    );

    // Window queues
    reg  [7:0]  window_stamp;
    reg         start_pulse;
    reg  [4:0]  start_queue;
    reg         pop_pulse;
    reg  [4:0]  pop_queue;

    wire [QUEUES-1:0]         queue_valid;
    wire [QUEUES-1:0]         queue_started;
    wire [QUEUES-1:0]         queue_detected;
    wire [QUEUES-1:0]         queue_old;
    wire [QUEUES*8-1:0]       queue_stamp;
    wire [QUEUES*PAYLOAD-1:0] queue_payload;
    wire [QUEUES*4-1:0]       queue_first_slot;
    wire [QUEUES*4-1:0]       queue_frame_count;
    wire [QUEUES-1:0]         queue_held;
    wire [QUEUES*2-1:0]       queue_drops;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_stamp <= 8'd0;
        else if (window_push)
            window_stamp <= window_stamp + 1'b1;
    end

    wire [4:0] window_queue_index = (LANES == 4) ? {window_channel, window_lane} : {1'b0, window_channel, window_lane[0]};

    genvar q;
    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : lane_queue
            localparam [4:0] INDEX = q;
            localparam integer CHANNEL_NUMBER = q / LANES;
            localparam [2:0] CHANNEL = CHANNEL_NUMBER[2:0];

            ief_window_queue #(
                .PAYLOAD (PAYLOAD)
            ) u_queue (
                .clk              (clk),
                .rst_n            (rst_n),
                .push             (window_push && window_queue_index == INDEX),
                .push_payload     ({window_input, window_seq, window_phase, window_sf,
                                    window_mode, window_notch_count}),
                .push_stamp       (window_stamp),
                .push_last_frame  (window_last_frame),
                .push_first_slot  (window_first_slot),
                .push_frame_count (window_frame_count),
                .start            (start_pulse && start_queue == INDEX),
                .pop              (pop_pulse && pop_queue == INDEX),
                .truncate         (restart_push && restart_channel == CHANNEL),
                .complete_count   (complete_count[CHANNEL]),
                .detect_count     (detect_count[CHANNEL]),
                .query_slot       (query_slot),
                .query_frame      (query_frame),
                .head_valid       (queue_valid[q]),
                .head_started     (queue_started[q]),
                .head_detected    (queue_detected[q]),
                .head_old         (queue_old[q]),
                .head_stamp       (queue_stamp[8*q +: 8]),
                .head_payload     (queue_payload[PAYLOAD*q +: PAYLOAD]),
                .head_first_slot  (queue_first_slot[4*q +: 4]),
                .head_frame_count (queue_frame_count[4*q +: 4]),
                .full             (window_full[q]),
                .query_held       (queue_held[q]),
                .drop_count       (queue_drops[2*q +: 2])
            );
        end
    endgenerate

    // Slot hold query
    wire [4:0] query_queue_base = (LANES == 4) ? {query_channel, 2'b00} : {1'b0, query_channel, 1'b0};

    always @(posedge clk) begin
        query_held <= |queue_held[query_queue_base +: LANES];
    end

    // Restarts and status records
    reg [7:0] status_pending;
    reg [5:0] outstanding [0:7];
    reg [5:0] status_mark [0:7];
    reg [2:0] status_channel;

    assign status_busy = status_pending;

    reg [3:0] restart_drops;
    reg [2:0] accepts [0:7];

    always @(*) begin
        restart_drops = 4'd0;
        for (l = 0; l < LANES; l = l + 1)
            restart_drops = restart_drops + {2'd0, queue_drops[2 * (restart_channel * LANES + l) +: 2]};
        for (c = 0; c < 8; c = c + 1) begin
            accepts[c] = 3'd0;
            for (l = 0; l < LANES; l = l + 1)
                if (rec_valid[l] && rec_ready[l] && rec_channel[3*l +: 3] == c[2:0])
                    accepts[c] = accepts[c] + 1'b1;
        end
    end

    reg       status_found;
    reg [2:0] status_next;

    always @(*) begin
        status_found = 1'b0;
        status_next = 3'd0;
        for (c = 7; c >= 0; c = c - 1) begin
            if (status_pending[c] && status_mark[c] == 6'd0) begin
                status_found = 1'b1;
                status_next = c[2:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (c = 0; c < 8; c = c + 1) begin
                outstanding[c] <= 6'd0;
                status_mark[c] <= 6'd0;
            end
            status_pending <= 8'd0;
            sts_valid <= 1'b0;
            status_channel <= 3'd0;
        end else begin
            for (c = 0; c < 8; c = c + 1) begin
                outstanding[c] <= outstanding[c]
                                + {5'd0, window_push && window_channel == c[2:0]}
                                - {2'd0, (restart_push && restart_channel == c[2:0]) ? restart_drops : 4'd0}
                                - {3'd0, accepts[c]};
                if (restart_push && restart_channel == c[2:0])
                    status_mark[c] <= outstanding[c] - {2'd0, restart_drops} - {3'd0, accepts[c]};
                else if (status_pending[c])
                    status_mark[c] <= status_mark[c] - {3'd0, accepts[c]};
            end

            if (sts_valid && sts_ready) begin
                sts_valid <= 1'b0;
                status_pending[status_channel] <= 1'b0;
            end else if (!sts_valid && status_found && !(restart_push && restart_channel == status_next)) begin
                sts_valid <= 1'b1;
                status_channel <= status_next;
            end

            if (restart_push)
                status_pending[restart_channel] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!sts_valid)
            sts_data <= {1'b1, status_next, channel_settings[28*status_next +: 28], 32'd0};
    end

    // Window choice
    reg [QUEUES-1:0] candidate;

    always @(*) begin
        for (c = 0; c < QUEUES; c = c + 1)
            candidate[c] = queue_valid[c] && !queue_started[c] && queue_detected[c]
                        && win_ready[c % LANES]
                        && (queue_old[c] || !status_pending[c / LANES]);
    end

    // Oldest ready window, a tree of comparisons over two cycles
    wire [13:0] offer      [0:QUEUES-1];
    wire [13:0] group_next [0:2*LANES-1];
    reg  [13:0] group_best [0:2*LANES-1];
    wire [13:0] lane_best  [0:LANES-1];
    wire [13:0] best;
    integer g;

    genvar o;
    genvar m;
    generate
        for (o = 0; o < QUEUES; o = o + 1) begin : offers
            assign offer[o] = {candidate[o], queue_stamp[8*o +: 8], o[4:0]};
        end

        for (m = 0; m < 2 * LANES; m = m + 1) begin : groups
            localparam integer LANE  = m / 2;
            localparam integer GROUP = m % 2;
            wire [13:0] low;
            wire [13:0] high;

            ief_pick_older u_low (
                .first  (offer[(4*GROUP + 0) * LANES + LANE]),
                .second (offer[(4*GROUP + 1) * LANES + LANE]),
                .older  (low)
            );

            ief_pick_older u_high (
                .first  (offer[(4*GROUP + 2) * LANES + LANE]),
                .second (offer[(4*GROUP + 3) * LANES + LANE]),
                .older  (high)
            );

            ief_pick_older u_group (
                .first  (low),
                .second (high),
                .older  (group_next[m])
            );
        end

        for (m = 0; m < LANES; m = m + 1) begin : lanes
            ief_pick_older u_lane (
                .first  (group_best[2*m]),
                .second (group_best[2*m + 1]),
                .older  (lane_best[m])
            );
        end

        if (LANES == 4) begin : four
            wire [13:0] low;
            wire [13:0] high;

            ief_pick_older u_low (
                .first  (lane_best[0]),
                .second (lane_best[1]),
                .older  (low)
            );

            ief_pick_older u_high (
                .first  (lane_best[2]),
                .second (lane_best[3]),
                .older  (high)
            );

            ief_pick_older u_best (
                .first  (low),
                .second (high),
                .older  (best)
            );
        end else begin : two
            ief_pick_older u_best (
                .first  (lane_best[0]),
                .second (lane_best[1]),
                .older  (best)
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (g = 0; g < 2 * LANES; g = g + 1)
                group_best[g] <= 14'd0;
        end else begin
            for (g = 0; g < 2 * LANES; g = g + 1)
                group_best[g] <= group_next[g];
        end
    end

    reg       choice_valid;
    reg [4:0] choice_queue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choice_valid <= 1'b0;
            choice_queue <= 5'd0;
        end else begin
            choice_valid <= best[13];
            choice_queue <= best[4:0];
        end
    end

    // Window sequence
    localparam W_IDLE = 3'd0;
    localparam W_LOAD = 3'd1;
    localparam W_DESC = 3'd2;
    localparam W_DEC = 3'd3;
    localparam W_DONE = 3'd4;
    localparam W_RUN = 3'd5;

    reg  [2:0]  window_state;
    reg  [4:0]  window_queue;
    reg  [3:0]  frame_number;
    reg  [5:0]  mask_quiet;

    reg  [31:0] run_input;
    reg  [1:0]  run_seq;
    reg  [1:0]  run_phase;
    reg  [1:0]  run_sf;
    reg  [1:0]  run_mode;
    reg  [2:0]  run_notch_count;
    reg  [3:0]  run_first_slot;
    reg  [3:0]  run_frame_count;

    wire [2:0]  run_channel = (LANES == 4) ? window_queue[4:2] : window_queue[3:1];
    wire [1:0]  run_lane = (LANES == 4) ? window_queue[1:0] : {1'b0, window_queue[0]};
    wire [3:0]  run_frames = (4'd1 << run_sf) + {3'd0, run_phase != 2'd0};
    wire [3:0]  run_start_slot = run_first_slot + run_frame_count - run_frames;
    wire        run_last = frame_number == run_frames - 1'b1;

    wire        inverse_request = window_state == W_RUN;
    wire        inverse_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_state <= W_IDLE;
            window_queue <= 5'd0;
            frame_number <= 4'd0;
            mask_quiet <= 6'd0;
            start_pulse <= 1'b0;
            start_queue <= 5'd0;
        end else begin
            start_pulse <= 1'b0;
            if (mask_quiet != 6'd0)
                mask_quiet <= mask_quiet - 1'b1;

            case (window_state)
                W_IDLE: begin
                    if (choice_valid && candidate[choice_queue]) begin
                        window_queue <= choice_queue;
                        start_pulse <= 1'b1;
                        start_queue <= choice_queue;
                        window_state <= W_LOAD;
                    end
                end
                W_LOAD: begin
                    window_state <= W_DESC;
                end
                W_DESC: begin
                    if (win_ready[run_lane])
                        window_state <= W_DEC;
                end
                W_DEC: begin
                    if (dec_valid && dec_ready)
                        window_state <= W_DONE;
                end
                W_DONE: begin
                    if (dec_done) begin
                        frame_number <= 4'd0;
                        window_state <= W_RUN;
                    end
                end
                default: begin
                    if (inverse_start) begin
                        frame_number <= frame_number + 1'b1;
                        if (run_last) begin
                            mask_quiet <= 6'd40;
                            window_state <= W_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (window_state == W_LOAD) begin
            {run_input, run_seq, run_phase, run_sf, run_mode, run_notch_count}
                <= queue_payload[PAYLOAD*window_queue +: PAYLOAD];
            run_first_slot <= queue_first_slot[4*window_queue +: 4];
            run_frame_count <= queue_frame_count[4*window_queue +: 4];
        end
    end

    // Lane descriptor and decision
    assign win_valid = (window_state == W_DESC) ? ({{(LANES-1){1'b0}}, 1'b1} << run_lane) : {LANES{1'b0}};
    assign win_channel = run_channel;
    assign win_sf = run_sf;
    assign win_seq = run_seq;
    assign win_input = run_input;

    assign dec_valid = window_state == W_DEC && mask_quiet == 6'd0;
    assign dec_channel = run_channel;
    assign dec_first_slot = run_first_slot;
    assign dec_count = run_frame_count;
    assign dec_notch_count = run_notch_count;
    assign dec_mode = run_mode;

    // Engine feed
    reg        feed_active;
    reg        feed_inverse;
    reg [4:0]  feed_pair;
    reg [2:0]  feed_channel;
    reg [3:0]  feed_slot;
    reg [23:0] feed_tag;
    reg        feed_zero;
    reg [6:0]  feed_slot_a;
    reg [6:0]  feed_slot_b;
    reg        forward_busy;
    reg [7:0]  write_busy;

    wire feed_free = !feed_active || feed_pair == 5'd31;

    assign forward_start = feed_free && head_valid && det_ready && !forward_busy;
    assign inverse_start = feed_free && !forward_start && inverse_request && !write_busy[run_channel];

    wire [6:0] head_base_b = (head_base >= 7'd40) ? head_base - 7'd40 : head_base + 7'd32;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_active <= 1'b0;
            feed_inverse <= 1'b0;
            feed_pair <= 5'd0;
        end else begin
            if (forward_start || inverse_start) begin
                feed_active <= 1'b1;
                feed_inverse <= inverse_start;
                feed_pair <= 5'd0;
            end else if (feed_active) begin
                if (feed_pair == 5'd31)
                    feed_active <= 1'b0;
                feed_pair <= feed_pair + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (forward_start) begin
            feed_channel <= head_channel;
            feed_tag <= {6'd0, head_blank_ratio, head_hit_ratio, head_first, head_slot, head_channel};
            feed_zero <= head_first;
            feed_slot_a <= head_base;
            feed_slot_b <= head_base_b;
        end else if (inverse_start) begin
            feed_channel <= run_channel;
            feed_slot <= run_start_slot + frame_number;
            feed_tag <= {10'd0, run_last, run_sf, run_phase, frame_number, run_lane, run_channel};
        end else if (feed_active) begin
            feed_slot_a <= (feed_slot_a == 7'd71) ? 7'd0 : feed_slot_a + 1'b1;
            feed_slot_b <= (feed_slot_b == 7'd71) ? 7'd0 : feed_slot_b + 1'b1;
        end
    end

    // Frames in flight
    wire forward_end = out_valid && !out_inverse && out_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_busy <= 1'b0;
            write_busy <= 8'd0;
        end else begin
            if (forward_end) begin
                forward_busy <= 1'b0;
                write_busy[out_tag[2:0]] <= 1'b0;
            end
            if (forward_start) begin
                forward_busy <= 1'b1;
                write_busy[head_channel] <= 1'b1;
            end
        end
    end

    // Forward pairs from the history
    wire [8:0] channel_offset = {1'b0, feed_channel[1:0], 6'd0} + {4'd0, feed_channel[1:0], 3'd0};

    reg [2:0]  forward_valid;
    reg [2:0]  forward_first;
    reg [2:0]  forward_last;
    reg [2:0]  forward_zero;
    reg [8:0]  forward_index_a [0:2];
    reg [8:0]  forward_index_b [0:2];
    reg [2:0]  forward_channel [0:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            forward_valid <= 3'd0;
        else
            forward_valid <= {forward_valid[1:0], feed_active && !feed_inverse};
    end

    always @(posedge clk) begin
        forward_first <= {forward_first[1:0], feed_pair == 5'd0};
        forward_last <= {forward_last[1:0], feed_pair == 5'd31};
        forward_zero <= {forward_zero[1:0], feed_zero && !feed_pair[4]};
        forward_index_a[0] <= channel_offset + {2'd0, feed_slot_a};
        forward_index_b[0] <= channel_offset + {2'd0, feed_slot_b};
        forward_channel[0] <= feed_channel;
        for (c = 1; c < 3; c = c + 1) begin
            forward_index_a[c] <= forward_index_a[c-1];
            forward_index_b[c] <= forward_index_b[c-1];
            forward_channel[c] <= forward_channel[c-1];
        end
    end

    assign history_read_index_a = forward_index_a[2];
    assign history_read_index_b = forward_index_b[2];

    reg       read_valid;
    reg       read_first;
    reg       read_last;
    reg       read_zero;
    reg [2:0] read_channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= forward_valid[2];
    end

    always @(posedge clk) begin
        read_first <= forward_first[2];
        read_last <= forward_last[2];
        read_zero <= forward_zero[2];
        read_channel <= forward_channel[2];
    end

    wire [23:0] sample_a = read_channel[2] ? history_data_a1 : history_data_a0;
    wire [23:0] sample_b = read_channel[2] ? history_data_b1 : history_data_b0;

    reg        engine_forward;
    reg        engine_forward_first;
    reg [31:0] engine_a;
    reg [31:0] engine_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_forward <= 1'b0;
            frame_release <= 1'b0;
        end else begin
            engine_forward <= read_valid;
            frame_release <= read_valid && read_last;
        end
    end

    always @(posedge clk) begin
        engine_forward_first <= read_first;
        frame_release_channel <= read_channel;
        engine_a <= read_zero ? 32'd0 : {{4{sample_a[23]}}, sample_a[23:12], {4{sample_a[11]}}, sample_a[11:0]};
        engine_b <= {{4{sample_b[23]}}, sample_b[23:12], {4{sample_b[11]}}, sample_b[11:0]};
    end

    // Inverse pairs from the rings
    assign ring_read_valid = feed_active && feed_inverse;
    assign ring_read_ring = feed_channel;
    assign ring_read_address = {feed_slot, feed_pair};

    reg [3:0] ring_valid;
    reg [3:0] ring_first;
    reg [4:0] ring_index [0:3];
    reg [3:0] ring_slot  [0:3];
    reg [3:0] ring_group;
    reg       mask_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ring_valid <= 4'd0;
        else
            ring_valid <= {ring_valid[2:0], ring_read_valid};
    end

    always @(posedge clk) begin
        ring_first <= {ring_first[2:0], feed_pair == 5'd0};
        ring_group <= {ring_group[2:0], feed_channel[2]};
        ring_index[0] <= feed_pair;
        ring_slot[0] <= feed_slot;
        for (c = 1; c < 4; c = c + 1) begin
            ring_index[c] <= ring_index[c-1];
            ring_slot[c] <= ring_slot[c-1];
        end
        mask_first <= ring_first[3];
    end

    assign inv_valid = ring_valid[3];
    assign inv_index = ring_index[3];
    assign inv_slot = ring_slot[3];
    assign inv_data = ring_group[3] ? ring_read_data_b : ring_read_data_a;

    // Engine input
    assign in_valid = engine_forward || msk_valid;
    assign in_first = engine_forward ? engine_forward_first : mask_first;
    assign in_inverse = !engine_forward;
    assign in_tag = feed_tag;
    assign in_a = engine_forward ? engine_a : msk_a;
    assign in_b = engine_forward ? engine_b : msk_b;

    // Forward output to the rings
    assign ring_write_valid = out_valid && !out_inverse;
    assign ring_write_ring = out_tag[2:0];
    assign ring_write_address = {out_tag[6:3], out_index};
    assign ring_write_data = {out_a, out_b};

    // Inverse output to the lanes
    wire [2:0] sample_channel = out_tag[2:0];
    wire [1:0] sample_lane = out_tag[4:3];
    wire [3:0] sample_frame = out_tag[8:5];
    wire [1:0] sample_phase = out_tag[10:9];
    wire [1:0] sample_sf = out_tag[12:11];
    wire       sample_window_end = out_tag[13];

    wire [9:0] sample_position = {1'b0, sample_frame, 5'd0} + {5'd0, !out_index[4], out_index[3:0]}
                               - {5'd0, sample_phase, 3'd0};
    wire [9:0] symbol_length = 10'd32 << sample_sf;
    wire       sample_inside = !sample_position[9] && sample_position < symbol_length;
    wire [4:0] sample_queue = (LANES == 4) ? {sample_channel, sample_lane} : {1'b0, sample_channel, sample_lane[0]};
    wire       inverse_out = out_valid && out_inverse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= {LANES{1'b0}};
            pop_pulse <= 1'b0;
            pop_queue <= 5'd0;
        end else begin
            for (l = 0; l < LANES; l = l + 1)
                smp_valid[l] <= inverse_out && sample_inside && sample_lane == l[1:0];
            pop_pulse <= inverse_out && out_last && sample_window_end;
            pop_queue <= sample_queue;
        end
    end

    always @(posedge clk) begin
        if (inverse_out) begin
            smp_index <= sample_position[7:0];
            smp_data <= {out_a[27:16], out_a[11:0]};
        end
    end

endmodule
