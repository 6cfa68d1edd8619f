// Bin power detector and noise floor update
//
// The bin powers of each forward frame go into a 32-entry queue as the engine
// delivers them, so that a second frame can arrive while the floors of the
// first are being updated. The queue drains through a read-modify-write of the
// floor memory, one word of two bins at a time, which gives each bin's hit flag
// against its old floor. Each floor moves toward its bin power by a step that
// shrinks from the whole gap to 1/32 of it over a channel's first 16 frames,
// so it averages the bin power. Powers and floors are 16-bit codes that keep
// the top 12 bits of the value, so the detector works from the faintest noise
// to full scale, and the arithmetic is done on the values. At the end of a
// frame the hit flags leave in two halves, and the frame power sets the blank
// flag and the running power of the channel.

module ief_detect (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fwd_valid,
    input  wire [4:0]  fwd_index,
    input  wire [31:0] fwd_a,
    input  wire [31:0] fwd_b,
    input  wire        fwd_last,
    input  wire [23:0] fwd_tag,
    output reg         det_ready,
    output reg         sweep_busy,
    output wire        hit_valid,
    input  wire        hit_ready,
    output wire [2:0]  hit_channel,
    output wire [3:0]  hit_slot,
    output wire        hit_half,
    output wire [31:0] hit_bits,
    output wire        done_valid,
    output wire [2:0]  done_channel,
    output wire [3:0]  done_slot,
    output wire        done_blank
);

    localparam RUN        = 3'd0;
    localparam DRAIN      = 3'd1;
    localparam OFFER_LOW  = 3'd2;
    localparam OFFER_HIGH = 3'd3;
    localparam DONE       = 3'd4;

    integer i;

    // Bin powers

    wire [15:0] power_low;
    wire [15:0] power_high;
    reg         power_load;
    reg         power_valid;
    reg  [4:0]  power_load_index;
    reg  [4:0]  power_index;

    ief_bin_power low_power (
        .clk         (clk),
        .enable      (fwd_valid),
        .sum_enable  (power_load),
        .coefficient (fwd_a),
        .power       (power_low)
    );

    ief_bin_power high_power (
        .clk         (clk),
        .enable      (fwd_valid),
        .sum_enable  (power_load),
        .coefficient (fwd_b),
        .power       (power_high)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_load  <= 1'b0;
            power_valid <= 1'b0;
        end else begin
            power_load  <= fwd_valid;
            power_valid <= power_load;
        end
    end

    always @(posedge clk) begin
        if (fwd_valid)
            power_load_index <= fwd_index;
        if (power_load)
            power_index <= power_load_index;
    end

    // Value of a 16-bit code. The floor sweep leaves codes above full scale,
    // which wrap here, but a channel's first frame takes the whole gap and
    // its result does not depend on the old floor.
    function [31:0] power_value;
        input [15:0] code;
        begin
            if (code[15:11] == 5'd0)
                power_value = {21'd0, code[10:0]};
            else
                power_value = {20'd0, 1'b1, code[10:0]} << (code[15:11] - 5'd1);
        end
    endfunction

    // Code of a value, truncated to its top 12 bits
    function [15:0] power_code;
        input [31:0] value;
        reg   [4:0]  shift;
        reg   [31:0] normal;
        integer      bit_index;
        begin
            shift = 5'd0;
            for (bit_index = 12; bit_index < 32; bit_index = bit_index + 1)
                if (value[bit_index])
                    shift = bit_index[4:0] - 5'd11;
            normal = value >> shift;
            power_code = {shift + {4'd0, normal[11]}, normal[10:0]};
        end
    endfunction

    // Frame contexts

    reg        receiving;
    reg  [1:0] context_count;
    reg        context_write;
    reg        context_read;
    reg  [2:0] context_channel     [0:1];
    reg  [3:0] context_slot        [0:1];
    reg        context_first       [0:1];
    reg  [4:0] context_hit_ratio   [0:1];
    reg  [4:0] context_blank_ratio [0:1];
    reg  [2:0] state;

    wire       frame_first    = fwd_valid && !receiving;
    wire       receiving_next = fwd_valid ? !fwd_last : receiving;
    wire       context_pop    = (state == DONE);
    wire [1:0] context_next   = context_count + {1'b0, frame_first} - {1'b0, context_pop};

    wire [2:0] head_channel     = context_channel[context_read];
    wire [3:0] head_slot        = context_slot[context_read];
    wire       head_first       = context_first[context_read];
    wire [4:0] head_hit_ratio   = context_hit_ratio[context_read];
    wire [4:0] head_blank_ratio = context_blank_ratio[context_read];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving     <= 1'b0;
            context_count <= 2'd0;
            context_write <= 1'b0;
            context_read  <= 1'b0;
        end else begin
            receiving     <= receiving_next;
            context_count <= context_next;
            if (frame_first)
                context_write <= !context_write;
            if (context_pop)
                context_read <= !context_read;
        end
    end

    // Frame context
    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (frame_first && context_write == i[0]) begin
                context_channel[i]     <= fwd_tag[2:0];
                context_slot[i]        <= fwd_tag[6:3];
                context_first[i]       <= fwd_tag[7];
                context_hit_ratio[i]   <= fwd_tag[12:8];
                context_blank_ratio[i] <= fwd_tag[17:13];
            end
        end
    end

    // Power queue

    reg  [36:0] queue_entry [0:31];
    reg  [4:0]  queue_write;
    reg  [4:0]  queue_read;
    reg  [5:0]  queue_count;
    reg         store_valid;

    // Every frame has 32 entries, so the read pointer tells the last one. A
    // read gives way to the write four cycles behind it, and the next frame
    // reads only after DONE, when every write of this one is in.
    wire [36:0] queue_head = queue_entry[queue_read];
    wire        head_last  = (queue_read == 5'd31);
    wire        queue_pop  = (state == RUN) && (queue_count != 6'd0) && !store_valid && !sweep_busy;
    wire [5:0]  queue_next = queue_count + {5'd0, power_valid} - {5'd0, queue_pop};

    always @(posedge clk) begin
        if (power_valid)
            queue_entry[queue_write] <= {power_index, power_high, power_low};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 5'd0;
            queue_read  <= 5'd0;
            queue_count <= 6'd0;
        end else begin
            if (power_valid)
                queue_write <= queue_write + 5'd1;
            if (queue_pop)
                queue_read <= queue_read + 5'd1;
            queue_count <= queue_next;
        end
    end

    // Floor sweep after reset

    reg [7:0] sweep_address;

    wire sweep_next = sweep_busy && (sweep_address != 8'hFF);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy    <= 1'b1;
            sweep_address <= 8'd0;
        end else begin
            sweep_busy <= sweep_next;
            if (sweep_busy)
                sweep_address <= sweep_address + 8'd1;
        end
    end

    // Floor memory port

    reg  [4:0]  store_index;
    reg  [31:0] store_floor;
    wire [31:0] floor_data;

    wire        floor_enable  = sweep_busy || queue_pop || store_valid;
    wire        floor_write   = sweep_busy || store_valid;
    wire [4:0]  floor_index   = store_valid ? store_index : queue_head[36:32];
    wire [7:0]  floor_address = sweep_busy ? sweep_address : {head_channel, floor_index};
    wire [31:0] floor_wdata   = store_floor | {32{sweep_busy}};

    ief_sram_256x32 floor_memory (
        .clk   (clk),
        .en    (floor_enable),
        .we    (floor_write),
        .addr  (floor_address),
        .wdata (floor_wdata),
        .rdata (floor_data)
    );

    // Floor age: frames of the channel since the core reset, up to 16

    reg  [4:0] floor_frames [0:7];

    wire [4:0] head_frames  = floor_frames[head_channel];
    wire       head_settled = (head_frames >= 5'd4);
    wire [2:0] head_shift   = head_frames[4] ? 3'd5
                            : head_frames[3] ? 3'd4
                            : head_frames[2] ? 3'd3
                            : head_frames[1] ? 3'd2
                            : head_frames[0] ? 3'd1
                            : 3'd0;

    // Read-modify-write pipeline

    reg         fetch_valid;
    reg         fetch_last;
    reg  [4:0]  fetch_index;
    reg  [31:0] fetch_power;
    reg         update_valid;
    reg         update_last;
    reg  [4:0]  update_index;
    reg  [31:0] update_power;
    reg  [31:0] update_floor;
    reg         step_valid;
    reg         step_last;
    reg  [4:0]  step_index;
    reg  [37:0] step_sum_low;
    reg  [37:0] step_sum_high;
    reg         step_hit_low;
    reg         step_hit_high;
    reg         store_last;
    reg         store_hit_low;
    reg         store_hit_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid  <= 1'b0;
            update_valid <= 1'b0;
            step_valid   <= 1'b0;
            store_valid  <= 1'b0;
        end else begin
            fetch_valid  <= queue_pop;
            update_valid <= fetch_valid;
            step_valid   <= update_valid;
            store_valid  <= step_valid;
        end
    end

    // Values of the fetched pair and its old floors
    wire [31:0] value_low       = power_value(update_power[15:0]);
    wire [31:0] value_high      = power_value(update_power[31:16]);
    wire [31:0] floor_low       = power_value(update_floor[15:0]);
    wire [31:0] floor_high      = power_value(update_floor[31:16]);
    wire [5:0]  step_round      = (6'd1 << head_shift) - 6'd1;
    wire        rising_low      = (update_power[15:0] >= update_floor[15:0]);
    wire        rising_high     = (update_power[31:16] >= update_floor[31:16]);
    wire [37:0] step_moved_low  = step_sum_low >> head_shift;
    wire [37:0] step_moved_high = step_sum_high >> head_shift;

    // The memory holds its read data until the next read, so the capture
    // needs no enable and the data meets no logic on the way.
    always @(posedge clk) begin
        update_floor <= floor_data;

        if (queue_pop) begin
            fetch_last  <= head_last;
            fetch_index <= queue_head[36:32];
            fetch_power <= queue_head[31:0];
        end

        if (fetch_valid) begin
            update_last  <= fetch_last;
            update_index <= fetch_index;
            update_power <= fetch_power;
        end

        // The floor moves by ceil(gap / 2^s) toward the power, which is
        // (floor * (2^s - 1) + power + 2^s - 1) >> s when rising and the same
        // without the rounding term when falling. Rounded down, a floor near
        // zero would stay there under noise of a few LSB.
        if (update_valid) begin
            step_last     <= update_last;
            step_index    <= update_index;
            step_sum_low  <= ({6'd0, floor_low} << head_shift) - {6'd0, floor_low} + {6'd0, value_low}
                           + {32'd0, rising_low ? step_round : 6'd0};
            step_sum_high <= ({6'd0, floor_high} << head_shift) - {6'd0, floor_high} + {6'd0, value_high}
                           + {32'd0, rising_high ? step_round : 6'd0};
            step_hit_low  <= head_settled && ({3'd0, value_low, 2'b00} > head_hit_ratio * {5'd0, floor_low});
            step_hit_high <= head_settled && ({3'd0, value_high, 2'b00} > head_hit_ratio * {5'd0, floor_high});
        end

        if (step_valid) begin
            store_last     <= step_last;
            store_index    <= step_index;
            store_floor    <= {power_code(step_moved_high[31:0]), power_code(step_moved_low[31:0])};
            store_hit_low  <= step_hit_low;
            store_hit_high <= step_hit_high;
        end
    end

    // Hit flags

    reg [63:0] hits;

    always @(posedge clk) begin
        if (store_valid) begin
            hits[{1'b0, store_index}] <= store_hit_low;
            hits[{1'b1, store_index}] <= store_hit_high;
        end
    end

    // Frame power and blank flag

    // 64 values of at most 2^31 need 38 bits.
    reg  [37:0] frame_power;
    reg  [42:0] blank_limit;
    reg  [37:0] running_power [0:7];
    reg  [7:0]  seeded;
    reg         blank;

    wire        frame_end     = store_valid && store_last;
    wire [37:0] head_running  = running_power[head_channel];
    wire        head_seeded   = seeded[head_channel] && !head_first;
    wire        blank_next    = head_seeded && ({3'd0, frame_power, 2'b00} > blank_limit);
    wire [38:0] power_step    = {1'b0, frame_power} - {1'b0, head_running};
    wire [37:0] running_moved = head_running + {{2{power_step[38]}}, power_step[38:3]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_power <= 38'd0;
        else if (context_pop)
            frame_power <= 38'd0;
        else if (fetch_valid)
            frame_power <= frame_power + {6'd0, power_value(fetch_power[15:0])}
                                       + {6'd0, power_value(fetch_power[31:16])};
    end

    always @(posedge clk) begin
        if (fetch_valid)
            blank_limit <= head_blank_ratio * head_running;
        if (frame_end)
            blank <= blank_next;
    end

    // The running power is not reset, because it is written when a channel
    // is seeded and read only after that. Frame 0 of a configuration seeds it
    // again, so a restart acts in frame order, whenever the frame is detected.
    always @(posedge clk) begin
        if (frame_end) begin
            if (!head_seeded)
                running_power[head_channel] <= frame_power;
            else
                running_power[head_channel] <= running_moved;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seeded <= 8'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (frame_end && head_channel == i[2:0])
                    seeded[i] <= 1'b1;
            end
        end
    end

    // Floor age count

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 8; i = i + 1)
                floor_frames[i] <= 5'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (frame_end && head_channel == i[2:0] && !floor_frames[i][4])
                    floor_frames[i] <= floor_frames[i] + 5'd1;
            end
        end
    end

    // Frame sequence

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= RUN;
        end else begin
            case (state)
                RUN:        if (queue_pop && head_last) state <= DRAIN;
                DRAIN:      if (frame_end) state <= OFFER_LOW;
                OFFER_LOW:  if (hit_ready) state <= OFFER_HIGH;
                OFFER_HIGH: if (hit_ready) state <= DONE;
                default:    state <= RUN;
            endcase
        end
    end

    // A new frame may start once the one before it is fully in and at most 15
    // of its entries wait, counting those still in the bin power. With one
    // forward frame in the engine at a time, the waiting entries leave at one
    // every other cycle while the new ones arrive, so the queue never holds
    // more than 32.
    wire [5:0] queue_taken = queue_next + {5'd0, power_load};
    wire       room_next   = (context_next == 2'd0)
                          || (context_next == 2'd1 && !receiving_next && queue_taken < 6'd16);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            det_ready <= 1'b0;
        else
            det_ready <= !sweep_next && room_next;
    end

    // Outputs

    assign hit_valid    = (state == OFFER_LOW) || (state == OFFER_HIGH);
    assign hit_half     = (state == OFFER_HIGH);
    assign hit_channel  = head_channel;
    assign hit_slot     = head_slot;
    assign hit_bits     = hit_half ? hits[63:32] : hits[31:0];
    assign done_valid   = (state == DONE);
    assign done_channel = head_channel;
    assign done_slot    = head_slot;
    assign done_blank   = blank;

endmodule
