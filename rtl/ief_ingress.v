// Ingress
//
// Every channelizer word is looked at before it is taken: chan_ready rises
// for one cycle only when the word can be taken without losing anything, and
// a taken word then runs through a short pipeline that updates the channel
// before the next word is looked at. Samples go into the channel history and
// the running input power, complete frames go to the forward queue and
// complete windows to their lane queue, and a configuration word restarts
// its channel.

module ief_ingress #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 chan_valid,
    output reg                  chan_ready,
    input  wire [31:0]          chan_data,

    input  wire                 sweep_busy,
    output reg  [2:0]           query_channel,
    output reg  [3:0]           query_slot,
    output reg  [4:0]           query_frame,
    input  wire                 query_held,
    input  wire [8*LANES-1:0]   window_full,
    input  wire [7:0]           status_busy,

    output reg                  frame_push,
    output reg  [2:0]           frame_channel,
    output reg  [3:0]           frame_slot,
    output reg  [6:0]           frame_base,
    output reg                  frame_first,
    output reg  [4:0]           frame_hit_ratio,
    output reg  [4:0]           frame_blank_ratio,
    input  wire                 frame_release,
    input  wire [2:0]           frame_release_channel,

    output reg                  window_push,
    output reg  [2:0]           window_channel,
    output reg  [1:0]           window_lane,
    output reg  [31:0]          window_input,
    output reg  [1:0]           window_seq,
    output reg  [1:0]           window_phase,
    output reg  [3:0]           window_first_slot,
    output reg  [3:0]           window_frame_count,
    output reg  [4:0]           window_last_frame,
    output reg  [1:0]           window_sf,
    output reg  [1:0]           window_mode,
    output reg  [2:0]           window_notch_count,

    output reg                  restart_push,
    output reg  [2:0]           restart_channel,
    output wire [8*28-1:0]      channel_settings,

    input  wire [8:0]           history_read_index_a,
    input  wire [8:0]           history_read_index_b,
    output wire [23:0]          history_data_a0,
    output wire [23:0]          history_data_b0,
    output wire [23:0]          history_data_a1,
    output wire [23:0]          history_data_b1
);

    localparam LANE_SHIFT = (LANES == 4) ? 3 : 4;

    // Input register
    reg        input_valid;
    reg        input_taken;
    reg [31:0] input_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_taken <= 1'b0;
        end else begin
            input_valid <= chan_valid;
            input_taken <= chan_ready;
        end
    end

    always @(posedge clk) begin
        input_word <= chan_data;
    end

    // Channel state
    reg [1:0]  sf          [0:7];
    reg [1:0]  mode        [0:7];
    reg [4:0]  hit_ratio   [0:7];
    reg [4:0]  blank_ratio [0:7];
    reg [2:0]  notch_count [0:7];
    reg [2:0]  lookback    [0:7];
    reg [7:0]  tag         [0:7];

    reg [8:0]  sample_count  [0:7];
    reg [7:0]  sample_long;
    reg [6:0]  write_slot    [0:7];
    reg [7:0]  write_abs     [0:7];
    reg [4:0]  frame_abs     [0:7];
    reg [7:0]  frame_pending;
    reg [7:0]  pending_base  [0:7];
    reg [7:0]  next_base     [0:7];
    reg [LANES-1:0] collecting [0:7];
    reg [1:0]  seq           [0:8*LANES-1];
    reg [31:0] power         [0:7];
    reg [31:0] snapshot      [0:8*LANES-1];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : settings_out
            assign channel_settings[28*g +: 28] = {sf[g], mode[g], hit_ratio[g], blank_ratio[g],
                                                   notch_count[g], lookback[g], tag[g]};
        end
    endgenerate

    // Frame and window positions of a sample
    function completes_frame;
        input [8:0] count;
        input       long;
        begin
            completes_frame = (count[4:0] == 5'd15) && (long || count[8:5] != 4'd0);
        end
    endfunction

    function [8:0] lane_offset;
        input [1:0] lane;
        input [1:0] sf_code;
        begin
            lane_offset = {7'd0, lane} << (sf_code + LANE_SHIFT);
        end
    endfunction

    function [8:0] symbol_mask;
        input [1:0] sf_code;
        begin
            symbol_mask = (9'd32 << sf_code) - 1'b1;
        end
    endfunction

    // Hold-off check
    localparam WAIT = 3'd0;
    localparam QUERY = 3'd1;
    localparam DECIDE = 3'd2;
    localparam OFFER = 3'd3;
    localparam PROCESS = 3'd4;

    reg [2:0] state;
    reg [2:0] process_step;

    wire [2:0] look_channel = input_word[30:28];
    wire [8:0] look_count = sample_count[look_channel];
    wire [1:0] look_sf = sf[look_channel];
    wire [7:0] look_oldest = frame_pending[look_channel] ? pending_base[look_channel]
                                                         : next_base[look_channel];
    wire [7:0] look_distance = write_abs[look_channel] - look_oldest;

    reg [LANES-1:0] look_ends;
    reg [1:0]       look_lane;
    integer k;

    always @(*) begin
        look_lane = 2'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            look_ends[k] = collecting[look_channel][k]
                        && (((look_count + 1'b1) & symbol_mask(look_sf)) == lane_offset(k[1:0], look_sf));
            if (look_ends[k])
                look_lane = k[1:0];
        end
    end

    reg       check_config;
    reg [2:0] check_channel;
    reg       check_history;
    reg       check_frame;
    reg       check_window;
    reg [1:0] check_lane;

    wire window_room = !window_full[check_channel * LANES + check_lane];

    wire word_fits = check_config ? !status_busy[check_channel]
                                  : check_history && !(check_frame && query_held)
                                                  && !(check_window && !window_room);

    always @(posedge clk) begin
        if (state == WAIT) begin
            check_config <= input_word[31];
            check_channel <= look_channel;
            check_history <= look_distance < 8'd72;
            check_frame <= completes_frame(look_count, sample_long[look_channel]);
            check_window <= |look_ends;
            check_lane <= look_lane;
            query_channel <= look_channel;
            query_slot <= look_count[8:5] - 1'b1;
            query_frame <= frame_abs[look_channel];
        end
    end

    wire moved = input_valid && input_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT;
            process_step <= 3'd0;
            chan_ready <= 1'b0;
        end else begin
            case (state)
                WAIT: begin
                    if (input_valid)
                        state <= QUERY;
                end
                QUERY: begin
                    state <= DECIDE;
                end
                DECIDE: begin
                    if (word_fits && !sweep_busy) begin
                        chan_ready <= 1'b1;
                        state <= OFFER;
                    end else begin
                        state <= WAIT;
                    end
                end
                OFFER: begin
                    chan_ready <= 1'b0;
                    process_step <= 3'd0;
                    state <= PROCESS;
                end
                default: begin
                    if (process_step == 3'd0 && !moved)
                        state <= WAIT;
                    else if (process_step == 3'd6)
                        state <= WAIT;
                    process_step <= process_step + 1'b1;
                end
            endcase
        end
    end

    // Taken word
    reg        word_valid;
    reg [31:0] word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= state == PROCESS && process_step == 3'd0 && moved;
    end

    always @(posedge clk) begin
        if (state == PROCESS && process_step == 3'd0)
            word <= input_word;
    end

    wire [2:0] channel = word[30:28];
    wire       is_sample = word_valid && !word[31];
    wire       is_config = word_valid && word[31];

    wire [8:0] count = sample_count[channel];
    wire       long = sample_long[channel];
    wire [3:0] hop = count[8:5];
    wire [6:0] slot = write_slot[channel];
    wire [7:0] abs_index = write_abs[channel];
    wire [1:0] channel_sf = sf[channel];
    wire       frame_done = completes_frame(count, long);

    // Lane events of the sample
    reg [LANES-1:0] starts;
    reg [LANES-1:0] ends;
    reg [1:0]       end_lane;

    always @(*) begin
        end_lane = 2'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            starts[k] = (count & symbol_mask(channel_sf)) == lane_offset(k[1:0], channel_sf);
            ends[k] = collecting[channel][k]
                   && (((count + 1'b1) & symbol_mask(channel_sf)) == lane_offset(k[1:0], channel_sf));
            if (ends[k])
                end_lane = k[1:0];
        end
    end

    // Window frames
    wire [8:0] next_count = count + 1'b1;
    wire [1:0] phase = next_count[4:3];
    wire [3:0] window_frames = (4'd1 << channel_sf) + {3'd0, phase != 2'd0};
    wire [4:0] first_frame = {1'b0, hop} + 5'd1 - {1'b0, window_frames};
    wire [2:0] channel_lookback = lookback[channel];
    wire       clamped = !long && (first_frame < {2'd0, channel_lookback});
    wire [3:0] look_back_slot = first_frame[3:0] - {1'b0, channel_lookback};

    // Channel updates
    integer c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (c = 0; c < 8; c = c + 1) begin
                sf[c] <= 2'd0;
                mode[c] <= 2'd3;
                hit_ratio[c] <= 5'd31;
                blank_ratio[c] <= 5'd16;
                notch_count[c] <= 3'd2;
                lookback[c] <= 3'd2;
                tag[c] <= 8'd0;
                sample_count[c] <= 9'd0;
                write_slot[c] <= 7'd0;
                write_abs[c] <= 8'd0;
                frame_abs[c] <= 5'd0;
                pending_base[c] <= 8'd0;
                next_base[c] <= 8'd0;
                collecting[c] <= {LANES{1'b0}};
            end
            for (c = 0; c < 8 * LANES; c = c + 1)
                seq[c] <= 2'd0;
            sample_long <= 8'd0;
            frame_pending <= 8'd0;
        end else begin
            if (frame_release)
                frame_pending[frame_release_channel] <= 1'b0;

            if (is_config) begin
                sf[channel] <= word[27:26];
                mode[channel] <= word[25:24];
                hit_ratio[channel] <= word[23:19];
                blank_ratio[channel] <= word[18:14];
                notch_count[channel] <= word[13:11];
                lookback[channel] <= (word[10:8] > 3'd4) ? 3'd4 : word[10:8];
                tag[channel] <= word[7:0];
                sample_count[channel] <= 9'd0;
                sample_long[channel] <= 1'b0;
                next_base[channel] <= abs_index;
                collecting[channel] <= {LANES{1'b0}};
                for (k = 0; k < LANES; k = k + 1)
                    seq[channel * LANES + k] <= 2'd0;
            end

            if (is_sample) begin
                sample_count[channel] <= next_count;
                if (count == 9'd511)
                    sample_long[channel] <= 1'b1;
                write_slot[channel] <= (slot == 7'd71) ? 7'd0 : slot + 1'b1;
                write_abs[channel] <= abs_index + 1'b1;
                collecting[channel] <= collecting[channel] | starts;
                if (|ends)
                    seq[channel * LANES + end_lane] <= seq[channel * LANES + end_lane] + 1'b1;
                if (frame_done) begin
                    frame_abs[channel] <= frame_abs[channel] + 1'b1;
                    frame_pending[channel] <= 1'b1;
                    pending_base[channel] <= abs_index - 8'd63;
                    next_base[channel] <= abs_index - 8'd31;
                end
            end
        end
    end

    // Forward frame push
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_push <= 1'b0;
        else
            frame_push <= is_sample && frame_done;
    end

    always @(posedge clk) begin
        if (is_sample && frame_done) begin
            frame_channel <= channel;
            frame_slot <= hop - 1'b1;
            frame_base <= (slot >= 7'd63) ? slot - 7'd63 : slot + 7'd9;
            frame_first <= !long && hop == 4'd1;
            frame_hit_ratio <= hit_ratio[channel];
            frame_blank_ratio <= blank_ratio[channel];
        end
    end

    // Restart push
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            restart_push <= 1'b0;
        else
            restart_push <= is_config;
    end

    always @(posedge clk) begin
        if (is_config)
            restart_channel <= channel;
    end

    // History write
    reg        history_write;
    reg        history_group;
    reg [8:0]  history_index;
    reg [23:0] history_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            history_write <= 1'b0;
        else
            history_write <= is_sample;
    end

    always @(posedge clk) begin
        if (is_sample) begin
            history_group <= channel[2];
            history_index <= {1'b0, channel[1:0], 6'd0} + {4'd0, channel[1:0], 3'd0} + {2'd0, slot};
            history_sample <= word[23:0];
        end
    end

    ief_history u_history_0 (
        .clk          (clk),
        .write_enable (history_write && !history_group),
        .write_index  (history_index),
        .write_data   (history_sample),
        .read_index_a (history_read_index_a),
        .read_index_b (history_read_index_b),
        .read_data_a  (history_data_a0),
        .read_data_b  (history_data_b0)
    );

    ief_history u_history_1 (
        .clk          (clk),
        .write_enable (history_write && history_group),
        .write_index  (history_index),
        .write_data   (history_sample),
        .read_index_a (history_read_index_a),
        .read_index_b (history_read_index_b),
        .read_data_a  (history_data_a1),
        .read_data_b  (history_data_b1)
    );

    // Input power
    reg                    square_valid;
    reg [2:0]              square_channel;
    reg [31:0]             square_total;
    reg signed [22:0]      square_i;
    reg signed [22:0]      square_q;
    reg [LANES-1:0]        square_starts;
    reg                    square_window;
    reg [1:0]              square_lane;

    wire signed [11:0] sample_i = word[23:12];
    wire signed [11:0] sample_q = word[11:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            square_valid <= 1'b0;
        else
            square_valid <= is_sample;
    end

    always @(posedge clk) begin
        if (is_sample) begin
            square_channel <= channel;
            square_total <= power[channel];
            square_i <= sample_i * sample_i;
            square_q <= sample_q * sample_q;
            square_starts <= starts;
            square_window <= |ends;
            square_lane <= end_lane;
        end
    end

    reg             sum_valid;
    reg [2:0]       sum_channel;
    reg [31:0]      sum_total;
    reg [23:0]      sum_power;
    reg [LANES-1:0] sum_starts;
    reg             sum_window;
    reg [1:0]       sum_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= square_valid;
    end

    always @(posedge clk) begin
        if (square_valid) begin
            sum_channel <= square_channel;
            sum_total <= square_total;
            sum_power <= {1'b0, square_i} + {1'b0, square_q};
            sum_starts <= square_starts;
            sum_window <= square_window;
            sum_lane <= square_lane;
        end
    end

    reg        total_valid;
    reg [31:0] total_power;
    reg [31:0] total_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (c = 0; c < 8; c = c + 1)
                power[c] <= 32'd0;
            total_valid <= 1'b0;
        end else begin
            total_valid <= sum_valid && sum_window;
            if (sum_valid)
                power[sum_channel] <= sum_total + {8'd0, sum_power};
        end
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            for (k = 0; k < LANES; k = k + 1)
                if (sum_starts[k])
                    snapshot[sum_channel * LANES + k] <= sum_total;
            total_power <= sum_total + {8'd0, sum_power};
            total_start <= snapshot[sum_channel * LANES + sum_lane];
        end
    end

    // Window push
    reg [2:0] pending_channel;
    reg [1:0] pending_lane;
    reg [1:0] pending_seq;
    reg [1:0] pending_phase;
    reg [3:0] pending_first_slot;
    reg [3:0] pending_frame_count;
    reg [4:0] pending_last_frame;
    reg [1:0] pending_sf;
    reg [1:0] pending_mode;
    reg [2:0] pending_notch_count;

    always @(posedge clk) begin
        if (is_sample && |ends) begin
            pending_channel <= channel;
            pending_lane <= end_lane;
            pending_seq <= seq[channel * LANES + end_lane];
            pending_phase <= phase;
            pending_first_slot <= clamped ? 4'd0 : look_back_slot;
            pending_frame_count <= clamped ? hop + 1'b1 : window_frames + {1'b0, channel_lookback};
            pending_last_frame <= frame_abs[channel] + {4'd0, count[4:0] <= 5'd15};
            pending_sf <= channel_sf;
            pending_mode <= mode[channel];
            pending_notch_count <= notch_count[channel];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_push <= 1'b0;
        else
            window_push <= total_valid;
    end

    always @(posedge clk) begin
        if (total_valid) begin
            window_channel <= pending_channel;
            window_lane <= pending_lane;
            window_input <= total_power - total_start;
            window_seq <= pending_seq;
            window_phase <= pending_phase;
            window_first_slot <= pending_first_slot;
            window_frame_count <= pending_frame_count;
            window_last_frame <= pending_last_frame;
            window_sf <= pending_sf;
            window_mode <= pending_mode;
            window_notch_count <= pending_notch_count;
        end
    end

endmodule
