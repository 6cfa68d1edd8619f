// Dechirp lane: one window offset of every channel
//
// Samples of a window are dechirped into one half of the workspace while the
// other half holds the previous window for its symbol transform. The halves
// swap once the fill is complete and the transform, peak search and division
// of the previous window are done. The division waits for the record
// register, so a stalled record holds back the next division but not the
// next fill or transform.

module ief_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        win_valid,
    output wire        win_ready,
    input  wire [2:0]  win_channel,
    input  wire [1:0]  win_sf,
    input  wire [1:0]  win_seq,
    input  wire [31:0] win_input,
    input  wire        smp_valid,
    input  wire [7:0]  smp_index,
    input  wire [23:0] smp_data,
    output reg         rec_valid,
    input  wire        rec_ready,
    output wire [63:0] rec_data
);

    localparam [1:0] LANE_NUMBER = LANE;

    localparam IDLE = 2'd0;
    localparam TRANSFORM = 2'd1;
    localparam WAIT_RECORD = 2'd2;
    localparam DIVIDE = 2'd3;

    // fill window
    reg        fill_open;
    reg        fill_half;
    reg [2:0]  fill_channel;
    reg [1:0]  fill_sf;
    reg [1:0]  fill_seq;
    reg [31:0] fill_input;
    reg [8:0]  fill_count;

    wire        take_window = win_valid & ~fill_open;
    wire        fill_write;
    wire [7:0]  fill_index;
    wire [31:0] fill_data;
    wire [31:0] fill_kept;
    wire        fill_complete = fill_open & (fill_count == (9'd32 << fill_sf));

    assign win_ready = ~fill_open;

    ief_lane_fill fill (
        .clk          (clk),
        .rst_n        (rst_n),
        .sf           (fill_sf),
        .clear        (take_window),
        .sample_valid (smp_valid),
        .sample_index (smp_index),
        .sample_data  (smp_data),
        .write_valid  (fill_write),
        .write_index  (fill_index),
        .write_data   (fill_data),
        .kept         (fill_kept)
    );

    // transform window
    reg [1:0]  back_state;
    reg        back_half;
    reg [2:0]  back_channel;
    reg [1:0]  back_sf;
    reg [1:0]  back_seq;
    reg [31:0] back_input;
    reg [31:0] back_kept;

    wire swap = fill_complete & (back_state == IDLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_open <= 1'b0;
            fill_half <= 1'b0;
            fill_count <= 9'd0;
        end else if (take_window) begin
            fill_open <= 1'b1;
            fill_count <= 9'd0;
        end else if (swap) begin
            fill_open <= 1'b0;
            fill_half <= ~fill_half;
        end else if (fill_write) begin
            fill_count <= fill_count + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (take_window) begin
            fill_channel <= win_channel;
            fill_sf <= win_sf;
            fill_seq <= win_seq;
            fill_input <= win_input;
        end
    end

    always @(posedge clk) begin
        if (swap) begin
            back_half <= fill_half;
            back_channel <= fill_channel;
            back_sf <= fill_sf;
            back_seq <= fill_seq;
            back_input <= fill_input;
            back_kept <= fill_kept;
        end
    end

    // transform clock, stopped while idle and while the fill owns the port
    // The gate also opens during reset, so the transform's counters are
    // clocked while reset is asserted. A simulation whose reset net starts
    // low sees no reset edge, and they would keep their random start value.
    wire transform_enable = (back_state == TRANSFORM) & ~fill_write;
    wire transform_clk;

    ief_clock_gate transform_gate (
        .clk         (clk),
        .enable      (transform_enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (transform_clk)
    );

    wire        transform_done;
    wire        transform_port_enable;
    wire        transform_port_write;
    wire [6:0]  transform_port_address;
    wire [63:0] transform_port_wdata;
    wire [63:0] workspace_rdata;
    wire        bin_valid;
    wire        bin_clear;
    wire [7:0]  bin_index;
    wire [31:0] bin_power;

    ief_lane_fft fft (
        .clk          (transform_clk),
        .rst_n        (rst_n),
        .sf           (back_sf),
        .done         (transform_done),
        .port_enable  (transform_port_enable),
        .port_write   (transform_port_write),
        .port_address (transform_port_address),
        .port_wdata   (transform_port_wdata),
        .port_rdata   (workspace_rdata),
        .bin_valid    (bin_valid),
        .bin_clear    (bin_clear),
        .bin_index    (bin_index),
        .bin_power    (bin_power)
    );

    wire [31:0] peak_power;
    wire [7:0]  peak_bin;
    wire [31:0] second_power;
    wire [7:0]  second_bin;

    ief_lane_peak peak (
        .clk          (transform_clk),
        .clear        (bin_clear),
        .bin_valid    (bin_valid),
        .bin_index    (bin_index),
        .bin_power    (bin_power),
        .peak_power   (peak_power),
        .peak_bin     (peak_bin),
        .second_power (second_power),
        .second_bin   (second_bin)
    );

    // workspace port, fill first
    // A fill write stops the transform clock for that cycle instead of
    // queueing the sample, because the fill has no back-pressure and a queue
    // deep enough for a whole inverse frame would cost more than the stall.
    // The workspace read data holds through the fill write, since rdata only
    // changes on a read.
    wire        transform_access = (back_state == TRANSFORM) & transform_port_enable;
    wire        workspace_enable = fill_write | transform_access;
    wire        workspace_write = fill_write | transform_port_write;
    wire [7:0]  workspace_address = fill_write ? {fill_half, fill_index[7:1]} : {back_half, transform_port_address};
    wire [63:0] workspace_wdata = fill_write ? {fill_data, fill_data} : transform_port_wdata;
    wire [63:0] workspace_wmask = ~fill_write ? {64{1'b1}} : fill_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    ief_sram_256x64 workspace (
        .clk   (clk),
        .en    (workspace_enable),
        .we    (workspace_write),
        .addr  (workspace_address),
        .wdata (workspace_wdata),
        .wmask (workspace_wmask),
        .rdata (workspace_rdata)
    );

    // division and record
    wire        divider_start = (back_state == WAIT_RECORD) & ~rec_valid;
    wire        divider_finish;
    wire [39:0] divider_quotient;

    ief_lane_divider divider (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (divider_start),
        .sf           (back_sf),
        .kept         (back_kept),
        .input_energy (back_input),
        .peak_power   (peak_power),
        .second_power (second_power),
        .finish       (divider_finish),
        .quotient     (divider_quotient)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_state <= IDLE;
        end else begin
            case (back_state)
                IDLE: begin
                    if (swap) begin
                        back_state <= TRANSFORM;
                    end
                end
                TRANSFORM: begin
                    if (transform_enable & transform_done) begin
                        back_state <= WAIT_RECORD;
                    end
                end
                WAIT_RECORD: begin
                    if (divider_start) begin
                        back_state <= DIVIDE;
                    end
                end
                default: begin
                    if (divider_finish) begin
                        back_state <= IDLE;
                    end
                end
            endcase
        end
    end

    reg [2:0] record_channel;
    reg [1:0] record_seq;
    reg [7:0] record_peak_bin;
    reg [7:0] record_second_bin;

    always @(posedge clk) begin
        if (divider_start) begin
            record_channel <= back_channel;
            record_seq <= back_seq;
            record_peak_bin <= peak_bin;
            record_second_bin <= second_bin;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
        end else if (divider_finish) begin
            rec_valid <= 1'b1;
        end else if (rec_ready) begin
            rec_valid <= 1'b0;
        end
    end

    assign rec_data = {1'b0, record_channel, LANE_NUMBER, record_seq, record_peak_bin, record_second_bin, divider_quotient};

endmodule
