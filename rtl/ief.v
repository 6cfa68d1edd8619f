// Interference excision front end
//
// Top level of the block. The ingress and the scheduler form the control
// core, the eight rings hang off two macro channels of four, and the engine,
// detector, excision, lanes and egress sit on the spine between them.

module ief #(
    parameter LANES = 2
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        chan_valid,
    output wire        chan_ready,
    input  wire [31:0] chan_data,
    input  wire        clk_pkt,
    input  wire        rst_pkt_n,
    output wire        res_valid,
    input  wire        res_ready,
    output wire [63:0] res_data,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // Resets
    wire core_rst_n;
    wire pkt_rst_n;

    ief_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    ief_reset_sync u_pkt_reset_sync (
        .clk       (clk_pkt),
        .rst_in_n  (rst_pkt_n),
        .test_mode (test_mode),
        .rst_out_n (pkt_rst_n)
    );

    // Ingress to scheduler
    wire                 sweep_busy;
    wire [2:0]           query_channel;
    wire [3:0]           query_slot;
    wire [4:0]           query_frame;
    wire                 query_held;
    wire [8*LANES-1:0]   window_full;
    wire [7:0]           status_busy;

    wire                 frame_push;
    wire [2:0]           frame_channel;
    wire [3:0]           frame_slot;
    wire [6:0]           frame_base;
    wire                 frame_first;
    wire [4:0]           frame_hit_ratio;
    wire [4:0]           frame_blank_ratio;
    wire                 frame_release;
    wire [2:0]           frame_release_channel;

    wire                 window_push;
    wire [2:0]           window_channel;
    wire [1:0]           window_lane;
    wire [31:0]          window_input;
    wire [1:0]           window_seq;
    wire [1:0]           window_phase;
    wire [3:0]           window_first_slot;
    wire [3:0]           window_frame_count;
    wire [4:0]           window_last_frame;
    wire [1:0]           window_sf;
    wire [1:0]           window_mode;
    wire [2:0]           window_notch_count;

    wire                 restart_push;
    wire [2:0]           restart_channel;
    wire [8*28-1:0]      channel_settings;

    wire [8:0]           history_read_index_a;
    wire [8:0]           history_read_index_b;
    wire [23:0]          history_data_a0;
    wire [23:0]          history_data_b0;
    wire [23:0]          history_data_a1;
    wire [23:0]          history_data_b1;

    ief_ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk                   (clk_core),
        .rst_n                 (core_rst_n),
        .chan_valid            (chan_valid),
        .chan_ready            (chan_ready),
        .chan_data             (chan_data),
        .sweep_busy            (sweep_busy),
        .query_channel         (query_channel),
        .query_slot            (query_slot),
        .query_frame           (query_frame),
        .query_held            (query_held),
        .window_full           (window_full),
        .status_busy           (status_busy),
        .frame_push            (frame_push),
        .frame_channel         (frame_channel),
        .frame_slot            (frame_slot),
        .frame_base            (frame_base),
        .frame_first           (frame_first),
        .frame_hit_ratio       (frame_hit_ratio),
        .frame_blank_ratio     (frame_blank_ratio),
        .frame_release         (frame_release),
        .frame_release_channel (frame_release_channel),
        .window_push           (window_push),
        .window_channel        (window_channel),
        .window_lane           (window_lane),
        .window_input          (window_input),
        .window_seq            (window_seq),
        .window_phase          (window_phase),
        .window_first_slot     (window_first_slot),
        .window_frame_count    (window_frame_count),
        .window_last_frame     (window_last_frame),
        .window_sf             (window_sf),
        .window_mode           (window_mode),
        .window_notch_count    (window_notch_count),
        .restart_push          (restart_push),
        .restart_channel       (restart_channel),
        .channel_settings      (channel_settings),
        .history_read_index_a  (history_read_index_a),
        .history_read_index_b  (history_read_index_b),
        .history_data_a0       (history_data_a0),
        .history_data_b0       (history_data_b0),
        .history_data_a1       (history_data_a1),
        .history_data_b1       (history_data_b1)
    );

    // Scheduler
    wire                 in_valid;
    wire                 in_first;
    wire                 in_inverse;
    wire [23:0]          in_tag;
    wire [31:0]          in_a;
    wire [31:0]          in_b;
    wire                 out_valid;
    wire [4:0]           out_index;
    wire                 out_inverse;
    wire [23:0]          out_tag;
    wire                 out_last;
    wire [31:0]          out_a;
    wire [31:0]          out_b;

    wire                 det_ready;
    wire                 done_valid;
    wire [2:0]           done_channel;
    wire [3:0]           done_slot;
    wire                 done_blank;

    wire                 dec_valid;
    wire                 dec_ready;
    wire [2:0]           dec_channel;
    wire [3:0]           dec_first_slot;
    wire [3:0]           dec_count;
    wire [2:0]           dec_notch_count;
    wire [1:0]           dec_mode;
    wire                 dec_done;
    wire                 inv_valid;
    wire [4:0]           inv_index;
    wire [3:0]           inv_slot;
    wire [63:0]          inv_data;
    wire                 msk_valid;
    wire [31:0]          msk_a;
    wire [31:0]          msk_b;

    wire                 ring_write_valid;
    wire [2:0]           ring_write_ring;
    wire [8:0]           ring_write_address;
    wire [63:0]          ring_write_data;
    wire                 ring_read_valid;
    wire [2:0]           ring_read_ring;
    wire [8:0]           ring_read_address;
    wire [63:0]          ring_read_data_a;
    wire [63:0]          ring_read_data_b;

    wire [LANES-1:0]     win_valid;
    wire [LANES-1:0]     win_ready;
    wire [2:0]           win_channel;
    wire [1:0]           win_sf;
    wire [1:0]           win_seq;
    wire [31:0]          win_input;
    wire [LANES-1:0]     smp_valid;
    wire [7:0]           smp_index;
    wire [23:0]          smp_data;
    wire [LANES-1:0]     rec_valid;
    wire [LANES-1:0]     rec_ready;
    wire [64*LANES-1:0]  rec_data;
    wire [3*LANES-1:0]   rec_channel;

    wire                 sts_valid;
    wire                 sts_ready;
    wire [63:0]          sts_data;

    ief_sched #(
        .LANES (LANES)
    ) u_sched (
        .clk                   (clk_core),
        .rst_n                 (core_rst_n),
        .frame_push            (frame_push),
        .frame_channel         (frame_channel),
        .frame_slot            (frame_slot),
        .frame_base            (frame_base),
        .frame_first           (frame_first),
        .frame_hit_ratio       (frame_hit_ratio),
        .frame_blank_ratio     (frame_blank_ratio),
        .frame_release         (frame_release),
        .frame_release_channel (frame_release_channel),
        .window_push           (window_push),
        .window_channel        (window_channel),
        .window_lane           (window_lane),
        .window_input          (window_input),
        .window_seq            (window_seq),
        .window_phase          (window_phase),
        .window_first_slot     (window_first_slot),
        .window_frame_count    (window_frame_count),
        .window_last_frame     (window_last_frame),
        .window_sf             (window_sf),
        .window_mode           (window_mode),
        .window_notch_count    (window_notch_count),
        .restart_push          (restart_push),
        .restart_channel       (restart_channel),
        .channel_settings      (channel_settings),
        .query_channel         (query_channel),
        .query_slot            (query_slot),
        .query_frame           (query_frame),
        .query_held            (query_held),
        .window_full           (window_full),
        .status_busy           (status_busy),
        .history_read_index_a  (history_read_index_a),
        .history_read_index_b  (history_read_index_b),
        .history_data_a0       (history_data_a0),
        .history_data_b0       (history_data_b0),
        .history_data_a1       (history_data_a1),
        .history_data_b1       (history_data_b1),
        .in_valid              (in_valid),
        .in_first              (in_first),
        .in_inverse            (in_inverse),
        .in_tag                (in_tag),
        .in_a                  (in_a),
        .in_b                  (in_b),
        .out_valid             (out_valid),
        .out_index             (out_index),
        .out_inverse           (out_inverse),
        .out_tag               (out_tag),
        .out_last              (out_last),
        .out_a                 (out_a),
        .out_b                 (out_b),
        .det_ready             (det_ready),
        .done_valid            (done_valid),
        .done_channel          (done_channel),
        .dec_valid             (dec_valid),
        .dec_ready             (dec_ready),
        .dec_channel           (dec_channel),
        .dec_first_slot        (dec_first_slot),
        .dec_count             (dec_count),
        .dec_notch_count       (dec_notch_count),
        .dec_mode              (dec_mode),
        .dec_done              (dec_done),
        .inv_valid             (inv_valid),
        .inv_index             (inv_index),
        .inv_slot              (inv_slot),
        .inv_data              (inv_data),
        .msk_valid             (msk_valid),
        .msk_a                 (msk_a),
        .msk_b                 (msk_b),
        .ring_write_valid      (ring_write_valid),
        .ring_write_ring       (ring_write_ring),
        .ring_write_address    (ring_write_address),
        .ring_write_data       (ring_write_data),
        .ring_read_valid       (ring_read_valid),
        .ring_read_ring        (ring_read_ring),
        .ring_read_address     (ring_read_address),
        .ring_read_data_a      (ring_read_data_a),
        .ring_read_data_b      (ring_read_data_b),
        .win_valid             (win_valid),
        .win_ready             (win_ready),
        .win_channel           (win_channel),
        .win_sf                (win_sf),
        .win_seq               (win_seq),
        .win_input             (win_input),
        .smp_valid             (smp_valid),
        .smp_index             (smp_index),
        .smp_data              (smp_data),
        .rec_valid             (rec_valid),
        .rec_ready             (rec_ready),
        .rec_channel           (rec_channel),
        .sts_valid             (sts_valid),
        .sts_ready             (sts_ready),
        .sts_data              (sts_data)
    );

    // Spectrogram engine
    ief_stft u_stft (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .in_valid    (in_valid),
        .in_first    (in_first),
        .in_inverse  (in_inverse),
        .in_tag      (in_tag),
        .in_a        (in_a),
        .in_b        (in_b),
        .out_valid   (out_valid),
        .out_index   (out_index),
        .out_inverse (out_inverse),
        .out_tag     (out_tag),
        .out_last    (out_last),
        .out_a       (out_a),
        .out_b       (out_b),
        .scan_en     (scan_en)
    );

    // Detector
    wire        hit_valid;
    wire        hit_ready;
    wire [2:0]  hit_channel;
    wire [3:0]  hit_slot;
    wire        hit_half;
    wire [31:0] hit_bits;

    ief_detect u_detect (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .fwd_valid       (out_valid && !out_inverse),
        .fwd_index       (out_index),
        .fwd_a           (out_a),
        .fwd_b           (out_b),
        .fwd_last        (out_last),
        .fwd_tag         (out_tag),
        .det_ready       (det_ready),
        .sweep_busy      (sweep_busy),
        .hit_valid       (hit_valid),
        .hit_ready       (hit_ready),
        .hit_channel     (hit_channel),
        .hit_slot        (hit_slot),
        .hit_half        (hit_half),
        .hit_bits        (hit_bits),
        .done_valid      (done_valid),
        .done_channel    (done_channel),
        .done_slot       (done_slot),
        .done_blank      (done_blank)
    );

    // Excision
    ief_excise u_excise (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .hit_valid       (hit_valid),
        .hit_ready       (hit_ready),
        .hit_channel     (hit_channel),
        .hit_slot        (hit_slot),
        .hit_half        (hit_half),
        .hit_bits        (hit_bits),
        .done_valid      (done_valid),
        .done_channel    (done_channel),
        .done_slot       (done_slot),
        .done_blank      (done_blank),
        .dec_valid       (dec_valid),
        .dec_ready       (dec_ready),
        .dec_channel     (dec_channel),
        .dec_first_slot  (dec_first_slot),
        .dec_count       (dec_count),
        .dec_notch_count (dec_notch_count),
        .dec_mode        (dec_mode),
        .dec_done        (dec_done),
        .inv_valid       (inv_valid),
        .inv_index       (inv_index),
        .inv_slot        (inv_slot),
        .inv_data        (inv_data),
        .msk_valid       (msk_valid),
        .msk_a           (msk_a),
        .msk_b           (msk_b)
    );

    // Lanes
    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : lanes
            ief_lane #(
                .LANE (i)
            ) u_lane (
                .clk         (clk_core),
                .rst_n       (core_rst_n),
                .scan_en     (scan_en),
                .win_valid   (win_valid[i]),
                .win_ready   (win_ready[i]),
                .win_channel (win_channel),
                .win_sf      (win_sf),
                .win_seq     (win_seq),
                .win_input   (win_input),
                .smp_valid   (smp_valid[i]),
                .smp_index   (smp_index),
                .smp_data    (smp_data),
                .rec_valid   (rec_valid[i]),
                .rec_ready   (rec_ready[i]),
                .rec_data    (rec_data[64*i +: 64])
            );

            assign rec_channel[3*i +: 3] = rec_data[64*i + 60 +: 3];
        end
    endgenerate

    // Egress
    ief_egress #(
        .LANES (LANES)
    ) u_egress (
        .clk_core   (clk_core),
        .core_rst_n (core_rst_n),
        .clk_pkt    (clk_pkt),
        .pkt_rst_n  (pkt_rst_n),
        .test_mode  (test_mode),
        .rec_valid  (rec_valid),
        .rec_ready  (rec_ready),
        .rec_data   (rec_data),
        .sts_valid  (sts_valid),
        .sts_ready  (sts_ready),
        .sts_data   (sts_data),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data)
    );

    // Macro channel A: rings 0 to 3
    wire [3:0]   ring_write_enable_a;
    wire [8:0]   ring_write_address_a;
    wire [63:0]  ring_write_data_a;
    wire [3:0]   ring_read_enable_a;
    wire [8:0]   ring_read_address_a;
    wire [255:0] ring_data_a;

    ief_ring_bus #(
        .GROUP (0)
    ) u_ring_bus_a (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .write_valid        (ring_write_valid),
        .write_ring         (ring_write_ring),
        .write_address      (ring_write_address),
        .write_data         (ring_write_data),
        .read_valid         (ring_read_valid),
        .read_ring          (ring_read_ring),
        .read_address       (ring_read_address),
        .read_data          (ring_read_data_a),
        .ring_write_enable  (ring_write_enable_a),
        .ring_write_address (ring_write_address_a),
        .ring_write_data    (ring_write_data_a),
        .ring_read_enable   (ring_read_enable_a),
        .ring_read_address  (ring_read_address_a),
        .ring_read_data     (ring_data_a)
    );

    ief_ring_port u_ring_port_0 (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_enable  (ring_write_enable_a[0]),
        .write_address (ring_write_address_a),
        .write_data    (ring_write_data_a),
        .read_enable   (ring_read_enable_a[0]),
        .read_address  (ring_read_address_a),
        .read_data     (ring_data_a[63:0])
    );

    ief_ring_port u_ring_port_1 (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_enable  (ring_write_enable_a[1]),
        .write_address (ring_write_address_a),
        .write_data    (ring_write_data_a),
        .read_enable   (ring_read_enable_a[1]),
        .read_address  (ring_read_address_a),
        .read_data     (ring_data_a[127:64])
    );

    ief_ring_port u_ring_port_2 (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_enable  (ring_write_enable_a[2]),
        .write_address (ring_write_address_a),
        .write_data    (ring_write_data_a),
        .read_enable   (ring_read_enable_a[2]),
        .read_address  (ring_read_address_a),
        .read_data     (ring_data_a[191:128])
    );

    ief_ring_port u_ring_port_3 (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_enable  (ring_write_enable_a[3]),
        .write_address (ring_write_address_a),
        .write_data    (ring_write_data_a),
        .read_enable   (ring_read_enable_a[3]),
        .read_address  (ring_read_address_a),
        .read_data     (ring_data_a[255:192])
    );

    // Macro channel B: rings 4 to 7
    wire [3:0]   ring_write_enable_b;
    wire [8:0]   ring_write_address_b;
    wire [63:0]  ring_write_data_b;
    wire [3:0]   ring_read_enable_b;
    wire [8:0]   ring_read_address_b;
    wire [255:0] ring_data_b;

    ief_ring_bus #(
        .GROUP (1)
    ) u_ring_bus_b (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .write_valid        (ring_write_valid),
        .write_ring         (ring_write_ring),
        .write_address      (ring_write_address),
        .write_data         (ring_write_data),
        .read_valid         (ring_read_valid),
        .read_ring          (ring_read_ring),
        .read_address       (ring_read_address),
        .read_data          (ring_read_data_b),
        .ring_write_enable  (ring_write_enable_b),
        .ring_write_address (ring_write_address_b),
        .ring_write_data    (ring_write_data_b),
        .ring_read_enable   (ring_read_enable_b),
        .ring_read_address  (ring_read_address_b),
        .ring_read_data     (ring_data_b)
    );

    ief_ring_port u_ring_port_4 (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_enable  (ring_write_enable_b[0]),
        .write_address (ring_write_address_b),
        .write_data    (ring_write_data_b),
        .read_enable   (ring_read_enable_b[0]),
        .read_address  (ring_read_address_b),
        .read_data     (ring_data_b[63:0])
    );

    ief_ring_port u_ring_port_5 (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_enable  (ring_write_enable_b[1]),
        .write_address (ring_write_address_b),
        .write_data    (ring_write_data_b),
        .read_enable   (ring_read_enable_b[1]),
        .read_address  (ring_read_address_b),
        .read_data     (ring_data_b[127:64])
    );

    ief_ring_port u_ring_port_6 (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_enable  (ring_write_enable_b[2]),
        .write_address (ring_write_address_b),
        .write_data    (ring_write_data_b),
        .read_enable   (ring_read_enable_b[2]),
        .read_address  (ring_read_address_b),
        .read_data     (ring_data_b[191:128])
    );

    ief_ring_port u_ring_port_7 (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_enable  (ring_write_enable_b[3]),
        .write_address (ring_write_address_b),
        .write_data    (ring_write_data_b),
        .read_enable   (ring_read_enable_b[3]),
        .read_address  (ring_read_address_b),
        .read_data     (ring_data_b[255:192])
    );

endmodule
