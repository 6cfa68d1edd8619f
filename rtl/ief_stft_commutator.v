// Engine delay commutator
//
// Between two butterfly stages the commutator turns the sum and difference
// streams of one stage into the pairs (v[i], v[i + h]) of the next. The
// difference stream waits DEPTH - LAG steps (it already comes LAG steps
// late), the switch swaps the two streams in the second half of every group
// of 2 * DEPTH positions, and the pair leaves DEPTH steps after its first
// value came in. Empty steps between frames pass the switch unswapped.

module ief_stft_commutator #(
    parameter DEPTH_BITS = 4,
    parameter LAG        = 2,
    parameter WIDTH      = 36
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire             in_inverse,
    input  wire [WIDTH-1:0] in_sum,
    input  wire [WIDTH-1:0] in_rotated,
    output wire             out_valid,
    output wire             out_inverse,
    output wire [WIDTH-1:0] out_a,
    output wire [WIDTH-1:0] out_b,
    output wire             busy
);

    localparam DEPTH = 1 << DEPTH_BITS;
    localparam WAIT  = DEPTH - LAG;

    integer k;

    // Position of the sum stream
    reg [DEPTH_BITS:0] position;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= {(DEPTH_BITS + 1){1'b0}};
        end else if (in_valid) begin
            position <= position + 1'b1;
        end
    end

    wire swap = in_valid && position[DEPTH_BITS];

    // Difference delay
    reg [WIDTH-1:0] lower_line [0:WAIT-1];

    always @(posedge clk) begin
        lower_line[0] <= in_rotated;
        for (k = 1; k < WAIT; k = k + 1) begin
            lower_line[k] <= lower_line[k-1];
        end
    end

    wire [WIDTH-1:0] lower_delayed = lower_line[WAIT-1];

    // Switch and pair delay
    reg [WIDTH-1:0] upper_line [0:DEPTH-1];

    always @(posedge clk) begin
        upper_line[0] <= swap ? lower_delayed : in_sum;
        for (k = 1; k < DEPTH; k = k + 1) begin
            upper_line[k] <= upper_line[k-1];
        end
    end

    assign out_a = upper_line[DEPTH-1];
    assign out_b = swap ? in_sum : lower_delayed;

    // Valid and direction delay
    reg [DEPTH-1:0] valid_line;
    reg [DEPTH-1:0] inverse_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= {DEPTH{1'b0}};
        end else begin
            valid_line[0] <= in_valid;
            for (k = 1; k < DEPTH; k = k + 1) begin
                valid_line[k] <= valid_line[k-1];
            end
        end
    end

    always @(posedge clk) begin
        inverse_line[0] <= in_inverse;
        for (k = 1; k < DEPTH; k = k + 1) begin
            inverse_line[k] <= inverse_line[k-1];
        end
    end

    assign out_valid   = valid_line[DEPTH-1];
    assign busy        = |valid_line;
    assign out_inverse = inverse_line[DEPTH-1];

endmodule
