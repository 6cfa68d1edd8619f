// Scan shift flush through every chain of the stitched netlist
`timescale 1ns/1ps

module ief_scan_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int OPENING = 16;
  localparam int TAIL = 64;
  localparam int SHOWN_ERRORS = 10;

  // Bit 31 of a chain word marks a chain that inverts, the rest is its length
  localparam logic [31:0] INVERTED = 32'h8000_0000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic chan_ready;
  logic res_valid;
  logic [63:0] res_data;

  ief dut (
    .clk_core   (clk),
    .rst_core_n (rst_n),
    .chan_valid (1'b0),
    .chan_ready (chan_ready),
    .chan_data  (32'd0),
    .clk_pkt    (clk),
    .rst_pkt_n  (rst_n),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Pattern
  // Chain i sees a single 1 at bit i of the opening, so that chains which are
  // swapped or joined show up, then 0110 repeated.
  function automatic logic stream(input int chain, input int step);
    if (step < OPENING)
      return step == chain;
    return 4'b0110 >> ((step - OPENING) % 4);
  endfunction

  // Flush
  logic [31:0] chain_word [CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  string chain_file;
  int longest;
  int failed;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no chain file: give +chains=FILE");
    for (int i = 0; i < CHAINS; i++)
      chain_word[i] = 'x;
    $readmemh(chain_file, chain_word);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_word[i]))
        $fatal(1, "chain %0d has no length in %s", i, chain_file);
      length[i] = chain_word[i] & ~INVERTED;
      inverted[i] = (chain_word[i] & INVERTED) != 0;
      if (length[i] > longest)
        longest = length[i];
    end

    // scan_in changes and scan_out is read at the falling edge, half a
    // period away from the shifting edge on both sides.
    for (int step = 0; step < longest + OPENING + TAIL; step++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] > 0 && step >= length[i]) begin
          logic expected;
          expected = stream(i, step - length[i]) ^ inverted[i];
          compared[i]++;
          if ($isunknown(scan_out[i]))
            unknowns[i]++;
          else if (scan_out[i] !== expected)
            mismatches[i]++;
          if (scan_out[i] !== expected && unknowns[i] + mismatches[i] <= SHOWN_ERRORS)
            $display("chain %0d: step %0d scan_out %b, expected %b", i, step, scan_out[i], expected);
        end
        scan_in[i] = stream(i, step);
      end
    end

    // Results
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string verdict;
      verdict = (length[i] > 0 && mismatches[i] == 0 && unknowns[i] == 0) ? "pass" : "FAIL";
      if (verdict != "pass")
        failed++;
      $display("chain %2d: length %5d%s, %5d bits compared, %0d mismatches, %0d unknown: %s",
               i, length[i], inverted[i] ? " inverted" : "", compared[i], mismatches[i], unknowns[i], verdict);
    end
    $display("scan flush: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0)
      $error("%0d of %0d scan chains failed the flush", failed, CHAINS);
    $finish;
  end

endmodule
