// Notch decision and mask of the inverse frames
//
// Hit flags of every frame go into the mask memory, one half frame a word, and
// the blank flags into a register per channel and slot. A decision reads the
// hit words of the window's frames and counts the hits of each bin. The counts
// then decide the notches, which together with the blank flags zero the ring
// words on their way into the inverse.

module ief_excise (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hit_valid,
    output wire        hit_ready,
    input  wire [2:0]  hit_channel,
    input  wire [3:0]  hit_slot,
    input  wire        hit_half,
    input  wire [31:0] hit_bits,
    input  wire        done_valid,
    input  wire [2:0]  done_channel,
    input  wire [3:0]  done_slot,
    input  wire        done_blank,
    input  wire        dec_valid,
    output wire        dec_ready,
    input  wire [2:0]  dec_channel,
    input  wire [3:0]  dec_first_slot,
    input  wire [3:0]  dec_count,
    input  wire [2:0]  dec_notch_count,
    input  wire [1:0]  dec_mode,
    output reg         dec_done,
    input  wire        inv_valid,
    input  wire [4:0]  inv_index,
    input  wire [3:0]  inv_slot,
    input  wire [63:0] inv_data,
    output reg         msk_valid,
    output reg  [31:0] msk_a,
    output reg  [31:0] msk_b
);

    integer i;
    integer bin;

    // Blank flags

    reg [127:0] blank_flags;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            blank_flags <= 128'd0;
        else if (done_valid)
            blank_flags[{done_channel, done_slot}] <= done_blank;
    end

    // Decision

    reg        deciding;
    reg  [2:0] decision_channel;
    reg  [3:0] read_slot;
    reg        read_half;
    reg  [3:0] frames_left;
    reg  [2:0] notch_count;
    reg  [1:0] mode;
    reg        read_pending;
    reg        pending_half;
    reg        word_valid;
    reg        word_half;

    wire decision_start = dec_valid && !deciding;
    wire read_issue     = deciding && (frames_left != 4'd0) && !hit_valid;
    wire finishing      = deciding && (frames_left == 4'd0) && !read_pending;

    assign dec_ready = !deciding;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deciding         <= 1'b0;
            decision_channel <= 3'd0;
            read_slot        <= 4'd0;
            read_half        <= 1'b0;
            frames_left      <= 4'd0;
            notch_count      <= 3'd0;
            mode             <= 2'd0;
            read_pending     <= 1'b0;
            word_valid       <= 1'b0;
            dec_done         <= 1'b0;
        end else begin
            if (decision_start) begin
                deciding         <= 1'b1;
                decision_channel <= dec_channel;
                read_slot        <= dec_first_slot;
                read_half        <= 1'b0;
                frames_left      <= dec_count;
                notch_count      <= dec_notch_count;
                mode             <= dec_mode;
            end else if (finishing) begin
                deciding <= 1'b0;
            end

            if (read_issue) begin
                read_half <= !read_half;
                if (read_half) begin
                    read_slot   <= read_slot + 4'd1;
                    frames_left <= frames_left - 4'd1;
                end
            end

            read_pending <= read_issue;
            word_valid   <= read_pending;
            dec_done     <= finishing;
        end
    end

    always @(posedge clk) begin
        pending_half <= read_half;
        word_half    <= pending_half;
    end

    // Mask memory port, hit writes first

    wire [31:0] mask_data;

    wire       mask_enable  = hit_valid || read_issue;
    wire [7:0] mask_address = hit_valid ? {hit_channel, hit_slot, hit_half}
                                        : {decision_channel, read_slot, read_half};

    assign hit_ready = 1'b1;

    ief_sram_256x32 mask_memory (
        .clk   (clk),
        .en    (mask_enable),
        .we    (hit_valid),
        .addr  (mask_address),
        .wdata (hit_bits),
        .rdata (mask_data)
    );

    // Hit counts
    //
    // The memory holds its read data until the next read, so the capture
    // needs no enable and the data meets no logic on the way.
    reg [31:0] mask_word;
    reg [2:0]  hit_count [0:63];
    reg [63:0] notch;

    always @(posedge clk) begin
        mask_word <= mask_data;
    end

    // Counts stop at 7, which is enough for any notch count.
    always @(posedge clk) begin
        for (i = 0; i < 32; i = i + 1) begin
            if (decision_start) begin
                hit_count[i]      <= 3'd0;
                hit_count[i + 32] <= 3'd0;
            end else if (word_valid && mask_word[i]) begin
                if (!word_half && hit_count[i] != 3'd7)
                    hit_count[i] <= hit_count[i] + 3'd1;
                if (word_half && hit_count[i + 32] != 3'd7)
                    hit_count[i + 32] <= hit_count[i + 32] + 3'd1;
            end
        end
    end

    always @(*) begin
        for (bin = 0; bin < 64; bin = bin + 1)
            notch[bin] = mode[0] && (notch_count != 3'd0) && (hit_count[bin] >= notch_count);
    end

    // Mask

    wire notch_low  = notch[{1'b0, inv_index}];
    wire notch_high = notch[{1'b1, inv_index}];
    wire blanked    = mode[1] && blank_flags[{decision_channel, inv_slot}];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            msk_valid <= 1'b0;
        else
            msk_valid <= inv_valid;
    end

    always @(posedge clk) begin
        if (inv_valid) begin
            msk_a <= (notch_low || blanked) ? 32'd0 : inv_data[63:32];
            msk_b <= (notch_high || blanked) ? 32'd0 : inv_data[31:0];
        end
    end

endmodule
