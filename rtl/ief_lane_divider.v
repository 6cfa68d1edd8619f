// Metric, second metric and excised fraction by restoring division
//
// Three divisions run in turn, one quotient bit a cycle, each after a setup
// cycle that loads the first remainder and decides the saturated or zero
// cases. The quotient bits shift into one register that ends up holding the
// metric, the second metric and the excised fraction of the result record.

module ief_lane_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [1:0]  sf,
    input  wire [31:0] kept,
    input  wire [31:0] input_energy,
    input  wire [31:0] peak_power,
    input  wire [31:0] second_power,
    output wire        finish,
    output reg  [39:0] quotient
);

    localparam METRIC = 2'd0;
    localparam SECOND = 2'd1;
    localparam EXCISED = 2'd2;

    reg        running;
    reg        setup;
    reg [1:0]  division;
    reg [4:0]  steps;
    reg        force_one;
    reg        force_zero;
    reg [31:0] remainder;

    // dividend of the metrics, P * 2^(SF-1), with 2^16 added by the steps
    wire [31:0] power = division == SECOND ? second_power : peak_power;
    wire [38:0] scaled_power = {7'd0, power} << ({1'b0, sf} + 3'd4);

    // one subtractor for setup and steps
    reg  [32:0] minuend;
    wire [31:0] divisor = division == EXCISED & ~setup ? input_energy : kept;

    always @(*) begin
        if (!setup) begin
            minuend = {remainder, 1'b0};
        end else if (division == EXCISED) begin
            minuend = {1'b0, input_energy};
        end else begin
            minuend = scaled_power[32:0];
        end
    end

    wire [33:0] difference = {1'b0, minuend} - {2'b0, divisor};
    wire        borrow = difference[33];
    wire        last_step = steps == 5'd1;

    assign finish = running & ~setup & last_step & (division == EXCISED);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            setup <= 1'b0;
            division <= METRIC;
            steps <= 5'd0;
        end else if (start) begin
            running <= 1'b1;
            setup <= 1'b1;
            division <= METRIC;
        end else if (running) begin
            if (setup) begin
                setup <= 1'b0;
                steps <= division == EXCISED ? 5'd8 : 5'd16;
            end else if (last_step) begin
                setup <= 1'b1;
                running <= division != EXCISED;
                division <= division + 2'd1;
            end else begin
                steps <= steps - 5'd1;
            end
        end
    end

    // remainder and special cases
    always @(posedge clk) begin
        if (running) begin
            if (setup) begin
                if (division == EXCISED) begin
                    force_zero <= borrow | (difference[31:0] == 32'd0);
                    force_one <= 1'b0;
                    remainder <= difference[31:0];
                end else begin
                    force_zero <= kept == 32'd0;
                    force_one <= (scaled_power[38:33] != 6'd0) | ~borrow;
                    remainder <= scaled_power[31:0];
                end
            end else begin
                remainder <= borrow ? minuend[31:0] : difference[31:0];
            end
        end
    end

    // quotient bits
    always @(posedge clk) begin
        if (running & ~setup) begin
            quotient <= {quotient[38:0], ~force_zero & (force_one | ~borrow)};
        end
    end

endmodule
