// Dechirp and kept energy of the incoming window samples

module ief_lane_fill (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  sf,
    input  wire        clear,
    input  wire        sample_valid,
    input  wire [7:0]  sample_index,
    input  wire [23:0] sample_data,
    output wire        write_valid,
    output wire [7:0]  write_index,
    output wire [31:0] write_data,
    output reg  [31:0] kept
);

    // input register
    reg        valid_in;
    reg [7:0]  index_in;
    reg [23:0] data_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_in <= 1'b0;
        end else begin
            valid_in <= sample_valid;
        end
    end

    // The data registers of each stage load only with a sample, so that
    // their clock is gated while the lane waits; nothing reads them without
    // the stage's valid.
    always @(posedge clk) begin
        if (sample_valid) begin
            index_in <= sample_index;
            data_in <= sample_data;
        end
    end

    // chirp phase and sample power
    wire [8:0]  index_square = {1'b0, index_in} * {1'b0, index_in};
    wire signed [11:0] re_in = data_in[23:12];
    wire signed [11:0] im_in = data_in[11:0];
    wire signed [23:0] re_square = re_in * re_in;
    wire signed [23:0] im_square = im_in * im_in;

    reg [8:0] phase;

    always @(*) begin
        case (sf)
            2'd0: phase = {index_square[5:0], 3'b0};
            2'd1: phase = {index_square[6:0], 2'b0};
            2'd2: phase = {index_square[7:0], 1'b0};
            default: phase = index_square[8:0];
        endcase
    end

    reg        valid_phase;
    reg [7:0]  index_phase;
    reg [23:0] data_phase;
    reg [8:0]  angle;
    reg [23:0] power;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_phase <= 1'b0;
        end else begin
            valid_phase <= valid_in;
        end
    end

    always @(posedge clk) begin
        if (valid_in) begin
            index_phase <= index_in;
            data_phase <= data_in;
            angle <= phase;
            power <= re_square + im_square;
        end
    end

    // kept energy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept <= 32'd0;
        end else if (clear) begin
            kept <= 32'd0;
        end else if (valid_phase) begin
            kept <= kept + {8'd0, power};
        end
    end

    // downchirp lookup
    wire [15:0] chirp_cos;
    wire [15:0] chirp_sin;

    ief_lane_sine cos_table (
        .angle (angle + 9'd128),
        .value (chirp_cos)
    );

    ief_lane_sine sin_table (
        .angle (angle),
        .value (chirp_sin)
    );

    // Three real products instead of four. C * (re + im) less im * (C - S)
    // is the real part and C * (re + im) plus re * (-S - C) the imaginary
    // part, exactly, before the shift.
    wire signed [11:0] re_phase = data_phase[23:12];
    wire signed [11:0] im_phase = data_phase[11:0];
    wire signed [15:0] cos_value = chirp_cos;
    wire signed [15:0] sin_value = chirp_sin;

    reg        valid_chirp;
    reg [7:0]  index_chirp;
    reg signed [11:0] re_chirp;
    reg signed [11:0] im_chirp;
    reg signed [12:0] sum_chirp;
    reg signed [15:0] cos_chirp;
    reg signed [15:0] cos_minus_sin;
    reg signed [15:0] minus_cos_sin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_chirp <= 1'b0;
        end else begin
            valid_chirp <= valid_phase;
        end
    end

    always @(posedge clk) begin
        if (valid_phase) begin
            index_chirp <= index_phase;
            re_chirp <= re_phase;
            im_chirp <= im_phase;
            sum_chirp <= re_phase + im_phase;
            cos_chirp <= cos_value;
            cos_minus_sin <= cos_value - sin_value;
            minus_cos_sin <= -cos_value - sin_value;
        end
    end

    // products
    reg        valid_product;
    reg [7:0]  index_product;
    reg signed [28:0] product_sum;
    reg signed [27:0] product_re;
    reg signed [27:0] product_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_product <= 1'b0;
        end else begin
            valid_product <= valid_chirp;
        end
    end

    always @(posedge clk) begin
        if (valid_chirp) begin
            index_product <= index_chirp;
            product_sum <= cos_chirp * sum_chirp;
            product_re <= re_chirp * minus_cos_sin;
            product_im <= im_chirp * cos_minus_sin;
        end
    end

    // dechirped sample
    wire [29:0] z_re = {product_sum[28], product_sum} - {{2{product_im[27]}}, product_im};
    wire [29:0] z_im = {product_sum[28], product_sum} + {{2{product_re[27]}}, product_re};

    reg        valid_z;
    reg [7:0]  index_z;
    reg [31:0] z;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_z <= 1'b0;
        end else begin
            valid_z <= valid_product;
        end
    end

    always @(posedge clk) begin
        if (valid_product) begin
            index_z <= index_product;
            z <= {z_re[29:14], z_im[29:14]};
        end
    end

    // workspace write
    assign write_valid = valid_z;
    assign write_index = index_z;
    assign write_data = z;

endmodule
