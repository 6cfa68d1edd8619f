// Start state of the engine's step-clocked flags, written while the core
// reset is still low, as a run from a random start state sees them when the
// reset net starts low and never falls. The reset must clear them all.
module stft_start_state;

  initial begin
    #50.0;
    ief_tb.dut.u_stft.window_valid = 1'b1;
    ief_tb.dut.u_stft.u_stage0.out_valid = 1'b1;
    ief_tb.dut.u_stft.u_stage0.position = 5'd3;
    ief_tb.dut.u_stft.u_commutator1.valid_line = 16'h00a5;
    ief_tb.dut.u_stft.u_commutator1.position = 5'd9;
    ief_tb.dut.u_stft.output_position = 5'd7;
    ief_tb.dut.u_stft.tag_read = 1'b1;
  end

  always @(posedge ief_tb.dut.u_stft.rst_n) begin
    if (ief_tb.dut.u_stft.window_valid !== 1'b0 || ief_tb.dut.u_stft.u_commutator1.valid_line !== 16'h0000
        || ief_tb.dut.u_stft.output_position !== 5'd0 || ief_tb.dut.u_stft.tag_read !== 1'b0)
      $error("stft start state: flags left at reset release");
    else
      $display("stft start state: cleared by reset release at %0t", $realtime);
  end

endmodule
