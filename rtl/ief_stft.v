// Spectrogram engine
//
// A 64-point radix-2 decimation in frequency that streams two complex values
// a step through six butterfly stages joined by delay commutators. Forward
// frames are windowed on the way in and their bins scaled and saturated on
// the way out, inverse frames give the cleaned centre sample of each output
// pair. The pipeline runs on a gated clock that takes one step per cycle
// while it holds pairs, except while a frame has started at the input and its
// next pair has not come, so that pairs keep their places in the
// commutators. With no pair in it, it holds.

module ief_stft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire        in_inverse,
    input  wire [23:0] in_tag,
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    output reg         out_valid,
    output reg  [4:0]  out_index,
    output reg         out_inverse,
    output reg  [23:0] out_tag,
    output reg         out_last,
    output reg  [31:0] out_a,
    output reg  [31:0] out_b,
    input  wire        scan_en
);

    // Input register
    reg        held_valid;
    reg        held_first;
    reg        held_inverse;
    reg [23:0] held_tag;
    reg [31:0] held_a;
    reg [31:0] held_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= in_valid;
        end
    end

    // Loaded only with a pair, since nothing reads them without held_valid.
    always @(posedge clk) begin
        if (in_valid) begin
            held_first   <= in_first;
            held_inverse <= in_inverse;
            held_tag     <= in_tag;
            held_a       <= in_a;
            held_b       <= in_b;
        end
    end

    // Step control
    // The pipeline steps with every pair taken. Between frames it steps
    // only while a valid pair is left anywhere from the window register to
    // the last stage, so that an empty pipeline holds; the valid flags
    // themselves tell, so no count can disagree with them. Inside an input
    // frame it waits for the next pair, and the pairs of the frame before,
    // which may still be on their way out, wait with it.
    reg [4:0] input_position;
    wire      in_flight;

    wire step = held_valid || ((input_position == 5'd0) && in_flight);
    wire step_clk;

    ief_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_position <= 5'd0;
        end else if (held_valid) begin
            input_position <= input_position + 5'd1;
        end
    end

    // Frame direction
    reg frame_inverse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_inverse <= 1'b0;
        end else if (held_valid && held_first) begin
            frame_inverse <= held_inverse;
        end
    end

    wire pair_inverse = held_first ? held_inverse : frame_inverse;

    // Tag queue
    // Two entries are enough because a tag leaves with the first output pair,
    // 38 steps after the frame's first pair is taken, before the frame after
    // next can start.
    reg [23:0] tag_entry [0:1];
    reg        tag_write;
    reg        tag_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_write <= 1'b0;
        end else if (held_valid && held_first) begin
            tag_write <= !tag_write;
        end
    end

    always @(posedge clk) begin
        if (held_valid && held_first) begin
            tag_entry[tag_write] <= held_tag;
        end
    end

    // Window
    // Pair t holds x[t] and x[t + 32], so only one of the two lies on an edge
    // of the window: x[t] for t < 16 and x[t + 32] (weight w[31 - t]) above.
    wire        rising = !input_position[4];
    wire [3:0]  weight_index = input_position[3:0] ^ {4{input_position[4]}};
    wire [13:0] weight;

    ief_stft_window u_window (
        .index  (weight_index),
        .weight (weight)
    );

    wire [31:0]        edge_sample = rising ? held_a : held_b;
    wire signed [15:0] edge_re = edge_sample[31:16];
    wire signed [15:0] edge_im = edge_sample[15:0];
    wire signed [14:0] edge_weight = {1'b0, weight};
    wire signed [29:0] weighted_re = edge_re * edge_weight;
    wire signed [29:0] weighted_im = edge_im * edge_weight;

    wire [31:0] tapered = {weighted_re[29:14], weighted_im[29:14]};

    reg        window_valid;
    wire [4:0] pair_busy;
    reg        window_inverse;
    reg [31:0] window_a;
    reg [31:0] window_b;

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= held_valid;
        end
    end

    always @(posedge step_clk) begin
        window_inverse <= pair_inverse;
        window_a       <= (!pair_inverse && rising) ? tapered : held_a;
        window_b       <= (!pair_inverse && !rising) ? tapered : held_b;
    end

    // Stage 0
    wire        stage0_valid;
    wire        stage1_valid;
    wire        stage2_valid;
    wire        stage3_valid;
    wire        stage4_valid;

    assign in_flight = window_valid || stage0_valid || stage1_valid || stage2_valid ||
                       stage3_valid || stage4_valid || (|pair_busy);

    wire        stage0_inverse;
    wire [35:0] stage0_sum;
    wire [35:0] stage0_rotated;

    ief_stft_stage #(
        .STAGE     (0),
        .IN_WIDTH  (16),
        .OUT_WIDTH (18)
    ) u_stage0 (
        .clk         (step_clk),
        .rst_n       (rst_n),
        .in_valid    (window_valid),
        .in_inverse  (window_inverse),
        .in_a        (window_a),
        .in_b        (window_b),
        .out_valid   (stage0_valid),
        .out_inverse (stage0_inverse),
        .out_sum     (stage0_sum),
        .out_rotated (stage0_rotated)
    );

    // Stage 1
    wire        pair1_valid;
    wire        pair1_inverse;
    wire [35:0] pair1_a;
    wire [35:0] pair1_b;

    ief_stft_commutator #(
        .DEPTH_BITS (4),
        .LAG        (2),
        .WIDTH      (36)
    ) u_commutator1 (
        .clk         (step_clk),
        .rst_n       (rst_n),
        .in_valid    (stage0_valid),
        .in_inverse  (stage0_inverse),
        .in_sum      (stage0_sum),
        .in_rotated  (stage0_rotated),
        .out_valid   (pair1_valid),
        .out_inverse (pair1_inverse),
        .out_a       (pair1_a),
        .out_b       (pair1_b),
        .busy        (pair_busy[0])
    );

    wire        stage1_inverse;
    wire [37:0] stage1_sum;
    wire [37:0] stage1_rotated;

    ief_stft_stage #(
        .STAGE     (1),
        .IN_WIDTH  (18),
        .OUT_WIDTH (19)
    ) u_stage1 (
        .clk         (step_clk),
        .rst_n       (rst_n),
        .in_valid    (pair1_valid),
        .in_inverse  (pair1_inverse),
        .in_a        (pair1_a),
        .in_b        (pair1_b),
        .out_valid   (stage1_valid),
        .out_inverse (stage1_inverse),
        .out_sum     (stage1_sum),
        .out_rotated (stage1_rotated)
    );

    // Stage 2
    wire        pair2_valid;
    wire        pair2_inverse;
    wire [37:0] pair2_a;
    wire [37:0] pair2_b;

    ief_stft_commutator #(
        .DEPTH_BITS (3),
        .LAG        (2),
        .WIDTH      (38)
    ) u_commutator2 (
        .clk         (step_clk),
        .rst_n       (rst_n),
        .in_valid    (stage1_valid),
        .in_inverse  (stage1_inverse),
        .in_sum      (stage1_sum),
        .in_rotated  (stage1_rotated),
        .out_valid   (pair2_valid),
        .out_inverse (pair2_inverse),
        .out_a       (pair2_a),
        .out_b       (pair2_b),
        .busy        (pair_busy[1])
    );

    wire        stage2_inverse;
    wire [39:0] stage2_sum;
    wire [39:0] stage2_rotated;

    ief_stft_stage #(
        .STAGE     (2),
        .IN_WIDTH  (19),
        .OUT_WIDTH (20)
    ) u_stage2 (
        .clk         (step_clk),
        .rst_n       (rst_n),
        .in_valid    (pair2_valid),
        .in_inverse  (pair2_inverse),
        .in_a        (pair2_a),
        .in_b        (pair2_b),
        .out_valid   (stage2_valid),
        .out_inverse (stage2_inverse),
        .out_sum     (stage2_sum),
        .out_rotated (stage2_rotated)
    );

    // Stage 3
    wire        pair3_valid;
    wire        pair3_inverse;
    wire [39:0] pair3_a;
    wire [39:0] pair3_b;

    ief_stft_commutator #(
        .DEPTH_BITS (2),
        .LAG        (2),
        .WIDTH      (40)
    ) u_commutator3 (
        .clk         (step_clk),
        .rst_n       (rst_n),
        .in_valid    (stage2_valid),
        .in_inverse  (stage2_inverse),
        .in_sum      (stage2_sum),
        .in_rotated  (stage2_rotated),
        .out_valid   (pair3_valid),
        .out_inverse (pair3_inverse),
        .out_a       (pair3_a),
        .out_b       (pair3_b),
        .busy        (pair_busy[2])
    );

    wire        stage3_inverse;
    wire [41:0] stage3_sum;
    wire [41:0] stage3_rotated;

    ief_stft_stage #(
        .STAGE     (3),
        .IN_WIDTH  (20),
        .OUT_WIDTH (21)
    ) u_stage3 (
        .clk         (step_clk),
        .rst_n       (rst_n),
        .in_valid    (pair3_valid),
        .in_inverse  (pair3_inverse),
        .in_a        (pair3_a),
        .in_b        (pair3_b),
        .out_valid   (stage3_valid),
        .out_inverse (stage3_inverse),
        .out_sum     (stage3_sum),
        .out_rotated (stage3_rotated)
    );

    // Stage 4
    wire        pair4_valid;
    wire        pair4_inverse;
    wire [41:0] pair4_a;
    wire [41:0] pair4_b;

    ief_stft_commutator #(
        .DEPTH_BITS (1),
        .LAG        (1),
        .WIDTH      (42)
    ) u_commutator4 (
        .clk         (step_clk),
        .rst_n       (rst_n),
        .in_valid    (stage3_valid),
        .in_inverse  (stage3_inverse),
        .in_sum      (stage3_sum),
        .in_rotated  (stage3_rotated),
        .out_valid   (pair4_valid),
        .out_inverse (pair4_inverse),
        .out_a       (pair4_a),
        .out_b       (pair4_b),
        .busy        (pair_busy[3])
    );

    wire        stage4_inverse;
    wire [43:0] stage4_sum;
    wire [43:0] stage4_rotated;

    ief_stft_stage #(
        .STAGE     (4),
        .IN_WIDTH  (21),
        .OUT_WIDTH (22)
    ) u_stage4 (
        .clk         (step_clk),
        .rst_n       (rst_n),
        .in_valid    (pair4_valid),
        .in_inverse  (pair4_inverse),
        .in_a        (pair4_a),
        .in_b        (pair4_b),
        .out_valid   (stage4_valid),
        .out_inverse (stage4_inverse),
        .out_sum     (stage4_sum),
        .out_rotated (stage4_rotated)
    );

    // Stage 5 pairs
    wire        pair5_valid;
    wire        pair5_inverse;
    wire [43:0] pair5_a;
    wire [43:0] pair5_b;

    ief_stft_commutator #(
        .DEPTH_BITS (0),
        .LAG        (0),
        .WIDTH      (44)
    ) u_commutator5 (
        .clk         (step_clk),
        .rst_n       (rst_n),
        .in_valid    (stage4_valid),
        .in_inverse  (stage4_inverse),
        .in_sum      (stage4_sum),
        .in_rotated  (stage4_rotated),
        .out_valid   (pair5_valid),
        .out_inverse (pair5_inverse),
        .out_a       (pair5_a),
        .out_b       (pair5_b),
        .busy        (pair_busy[4])
    );

    // Stage 5 butterfly with the output rounding
    // Pair q of the last stage is (V[k], V[k + 32]) with k = bitrev5(q), or
    // (y[k], y[k + 32]) for an inverse frame. The centre sample is then the
    // second when k < 16 (q even) and the first otherwise.
    reg [4:0] output_position;

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_position <= 5'd0;
        end else if (pair5_valid) begin
            output_position <= output_position + 5'd1;
        end
    end

    wire signed [23:0] last_a_re = {{2{pair5_a[43]}}, pair5_a[43:22]};
    wire signed [23:0] last_a_im = {{2{pair5_a[21]}}, pair5_a[21:0]};
    wire signed [23:0] last_b_re = {{2{pair5_b[43]}}, pair5_b[43:22]};
    wire signed [23:0] last_b_im = {{2{pair5_b[21]}}, pair5_b[21:0]};
    wire signed [23:0] rounding  = pair5_inverse ? 24'sd8 : 24'sd2;

    wire signed [23:0] sum_re  = last_a_re + last_b_re + rounding;
    wire signed [23:0] sum_im  = last_a_im + last_b_im + rounding;
    wire signed [23:0] diff_re = last_a_re - last_b_re + rounding;
    wire signed [23:0] diff_im = last_a_im - last_b_im + rounding;

    wire [23:0] centre_re = output_position[0] ? sum_re : diff_re;
    wire [23:0] centre_im = output_position[0] ? sum_im : diff_im;

    wire [15:0] bin_sum_re  = saturate16(sum_re[23:2]);
    wire [15:0] bin_sum_im  = saturate16(sum_im[23:2]);
    wire [15:0] bin_diff_re = saturate16(diff_re[23:2]);
    wire [15:0] bin_diff_im = saturate16(diff_im[23:2]);
    wire [11:0] clean_re    = saturate12(centre_re[23:4]);
    wire [11:0] clean_im    = saturate12(centre_im[23:4]);

    // Output register
    // out_valid runs on the free clock so that it falls while the pipeline
    // waits.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= step && pair5_valid;
        end
    end

    always @(posedge step_clk) begin
        out_index   <= {output_position[0], output_position[1], output_position[2], output_position[3], output_position[4]};
        out_last    <= (output_position == 5'd31);
        out_inverse <= pair5_inverse;
        out_a       <= pair5_inverse ? {{4{clean_re[11]}}, clean_re, {4{clean_im[11]}}, clean_im} : {bin_sum_re, bin_sum_im};
        out_b       <= pair5_inverse ? 32'd0 : {bin_diff_re, bin_diff_im};
    end

    // Tag of the leaving frame
    wire frame_leaves = pair5_valid && (output_position == 5'd0);

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_read <= 1'b0;
        end else if (frame_leaves) begin
            tag_read <= !tag_read;
        end
    end

    always @(posedge step_clk) begin
        if (frame_leaves) begin
            out_tag <= tag_entry[tag_read];
        end
    end

    // Saturation
    function [15:0] saturate16;
        input [21:0] value;
        begin
            if (value[21:15] == {7{value[21]}}) begin
                saturate16 = value[15:0];
            end else begin
                saturate16 = {value[21], {15{!value[21]}}};
            end
        end
    endfunction

    function [11:0] saturate12;
        input [19:0] value;
        begin
            if (value[19:11] == {9{value[19]}}) begin
                saturate12 = value[11:0];
            end else begin
                saturate12 = {value[19], {11{!value[19]}}};
            end
        end
    endfunction

endmodule
