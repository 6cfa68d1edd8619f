// Unknown values on the control outputs after reset, RTL or netlist
`timescale 1ns/1ps

module ief_xcheck_tb;

  localparam real CORE_PERIOD = 7.692;
  localparam real PKT_PERIOD = 20.0;
  localparam real PKT_PHASE = 3.137;
  localparam real RESET_LENGTH = 300.0;
  localparam int CHANNELS = 8;

  // Synchronizer and floor sweep, with a few cycles to spare
  localparam int SETTLE_CYCLES = 2 + 256 + 8;
  localparam int IDLE_CYCLES = 400;
  localparam int PUSH_LIMIT = 20000;
  localparam int DRAIN_LIMIT = 40000;
  localparam int QUIET_CYCLES = 2000;
  localparam int SHOWN_ERRORS = 10;

  // Ports
  logic clk_core;
  logic clk_pkt;
  logic rst_core_n;
  logic rst_pkt_n;
  logic chan_valid;
  logic chan_ready;
  logic [31:0] chan_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ief dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .chan_valid (chan_valid),
    .chan_ready (chan_ready),
    .chan_data  (chan_data),
    .clk_pkt    (clk_pkt),
    .rst_pkt_n  (rst_pkt_n),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Every input starts unknown
  initial begin
    clk_core = 1'bx;
    clk_pkt = 1'bx;
    rst_core_n = 1'bx;
    rst_pkt_n = 1'bx;
    chan_valid = 1'bx;
    chan_data = 'x;
    res_ready = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
  end

  // Clocks
  bit clocks_on;

  initial begin
    wait (clocks_on);
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    clk_pkt = 1'b0;
    #(PKT_PHASE);
    forever #(PKT_PERIOD / 2) clk_pkt = ~clk_pkt;
  end

  // Unknown checks
  bit checking;
  int unsigned core_edges;
  int unsigned pkt_edges;
  int unsigned unknowns;

  function automatic void report_unknown(string port, logic [63:0] value);
    unknowns++;
    if (unknowns <= SHOWN_ERRORS)
      $error("%s is %0h at %0t", port, value, $realtime);
  endfunction

  always @(posedge clk_core or negedge clk_core) begin
    if (checking) begin
      core_edges++;
      if ($isunknown(chan_ready))
        report_unknown("chan_ready", chan_ready);
      if ($isunknown(scan_out[14:0]))
        report_unknown("scan_out[14:0]", scan_out[14:0]);
    end
  end

  always @(posedge clk_pkt or negedge clk_pkt) begin
    if (checking) begin
      pkt_edges++;
      if ($isunknown(res_valid))
        report_unknown("res_valid", res_valid);
      if (res_valid === 1'b1 && $isunknown(res_data))
        report_unknown("res_data", res_data);
      if ($isunknown(scan_out[15]))
        report_unknown("scan_out[15]", scan_out[15]);
    end
  end

  // Result port
  // Both sides of the result port are read and driven at the falling edge,
  // where they hold the values that the next rising edge takes.
  int unsigned ready_share;
  int unsigned status_records;
  int unsigned result_records;

  // res_ready stays low until the traffic starts, so that a result register
  // left unknown by reset is not flushed by a transfer.
  bit traffic;

  initial begin
    wait (traffic);
    forever begin
      @(negedge clk_pkt);
      res_ready = ($urandom % 100) < ready_share;
      if (res_valid === 1'b1 && res_ready) begin
        if (res_data[63])
          status_records++;
        else
          result_records++;
      end
    end
  end

  // Channelizer port
  task automatic push(input logic [31:0] word);
    int waited = 0;
    chan_valid = 1'b1;
    chan_data = word;
    while (chan_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited == PUSH_LIMIT)
        $fatal(1, "chan_ready stayed low for %0d cycles", PUSH_LIMIT);
    end
    @(negedge clk_core);
    chan_valid = 1'b0;
    chan_data = 'x;
  endtask

  function automatic logic [31:0] config_word(input int channel);
    // SF5, notching and blanking, ratios 4.0, notch count 2, look-back 2
    return {1'b1, 3'(channel), 2'd0, 2'd3, 5'd16, 5'd16, 3'd2, 3'd2, 8'(8'h40 + channel)};
  endfunction

  function automatic logic [31:0] sample_word(input int channel);
    return {1'b0, 3'(channel), 4'd0, 12'($urandom), 12'($urandom)};
  endfunction

  // Sequence
  int unsigned channels;
  int unsigned samples;

  initial begin
    if (!$value$plusargs("channels=%d", channels))
      channels = CHANNELS;
    if (!$value$plusargs("samples=%d", samples))
      samples = 160;
    if (!$value$plusargs("ready=%d", ready_share))
      ready_share = 70;

    $timeformat(-9, 1, " ns", 0);
    #5;
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    chan_valid = 1'b0;
    res_ready = 1'b0;
    clocks_on = 1'b1;

    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;
    $display("xcheck: resets released at %0t", $realtime);

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("xcheck: idle done at %0t, %0d unknowns", $realtime, unknowns);

    // Traffic
    traffic = 1'b1;
    @(negedge clk_core);
    for (int channel = 0; channel < CHANNELS; channel++)
      push(config_word(channel));
    for (int n = 0; n < samples; n++)
      for (int channel = 0; channel < channels; channel++)
        push(sample_word(channel));
    $display("xcheck: %0d words pushed by %0t", CHANNELS + samples * channels, $realtime);

    // Drain
    for (int cycle = 0; cycle < DRAIN_LIMIT && status_records < CHANNELS; cycle++)
      @(posedge clk_core);
    repeat (QUIET_CYCLES) @(posedge clk_core);

    $display("xcheck: %0d clk_core and %0d clk_pkt edges checked, %0d status and %0d result records, %0d unknowns",
             core_edges, pkt_edges, status_records, result_records, unknowns);
    if (status_records < CHANNELS)
      $error("only %0d of %0d status records came out", status_records, CHANNELS);
    if (unknowns != 0)
      $error("%0d unknown values on control outputs", unknowns);
    $finish;
  end

endmodule
