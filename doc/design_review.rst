Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan later added S1 to S5. Each row gives the failing case,
its severity, the fix now in the plan, and the test or run that covers it.
The runs named here are the testbench runs of the verification plan and the
flow's runs recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 5 lanes, SF8, lane 2 starts at offset 102 and ends 6 samples into a
       hop. It waits 42 samples (6,720 cycles) for its last frame, and with
       nine inverse frames and the 256-point transform it needs about 9,400
       cycles. 3 lanes give about 8,800.
     - serious
     - LANES is 2 or 4, where every SF7 and SF8 window starts on a hop boundary.
     - latency run over every SF and lane; latency table in the plan
   * - R2
     - A Tukey frame carries 44 sample-units of power for 32 samples, and a
       misaligned window uses two frames. At SF5 lane 1 reported half the
       metric of lane 0 on the same noise, and a burst inside lane 1's second
       frame but outside its window gave an excised fraction near 98%.
     - serious
     - Kept energy is summed over the window's cleaned samples in the lane,
       input energy over the same samples from the ingress's running sum.
     - excision run (equal noise on every lane, burst just outside one window)
   * - R3
     - With eight aligned channels, frames complete 20 cycles apart and the
       floor update takes 64 port cycles a frame, so channel 7's frame started
       about 310 cycles late, past the 160 cycles a 64-sample history allows.
     - minor
     - 72 samples of history per channel, and forward frames ahead of inverse
       frames.
     - workload run with aligned channels
   * - R4
     - The mask memory shares the ring's 16 slots, but the hold-off protected
       only ring slots. A 13-hop result stall at SF5 with a look-back of 3 let
       new frames overwrite the look-back flags of a waiting window.
     - serious
     - Look-back of at most four frames; the hold-off covers ring and mask
       slots back to the oldest waiting window's first frame less its look-back.
     - stall run, every record compared with the model
   * - R5
     - After the core reset the floors were zero, so every bin was hit; a
       running frame power of zero blanked the first frame; the first window's
       look-back read slots never written.
     - serious
     - The floor is swept to 0xFFFF, above any power, the first frame sets it and no bin
       is hit in a channel's first four frames; blanking waits for the first
       frame to seed the running power; frames from before the last reset or
       restart never count; no kept energy gives metric 0.
     - startup run; gate-level runs from random start states
   * - R6
     - rst_core_n falling 0.2 ns before a clk_pkt edge during a transfer
       cleared the FIFO's read side mid-cycle, so res_valid or res_data changed
       inside the 9 ns output budget.
     - serious
     - Each peer reset enters through a synchronizer that asserts and releases
       on the local clock; FIFO records are dropped; the minimum reset length
       covers it.
     - reset_core, reset_pkt and reset_both runs with the result-port
       stability assertion
   * - R7
     - At the estimate the die is 2,886 um wide while the row of macros, strip,
       spine and halos summed to 2,893 to 2,913 um, and the 416.64 um floor and
       mask macros did not fit the spine.
     - serious
     - Floor and mask move to the east column beside the egress; the spine is
       what the outline leaves; the first synthesis checks the width.
     - floorplan check in CI; first placement's picture
   * - R8
     - The whole history (0.78 mm2 of flip-flops) sat in macro channel A, 138%
       of its west half, while channel B held only ring ports.
     - serious
     - Channels 0 to 3 in macro channel A, 4 to 7 in B.
     - density map of the first placement
   * - R9
     - Clocking the macros 0.7 ns ahead of the flip-flops spans about 0.9 ns of
       sinks, past the 0.6 ns skew limit.
     - serious
     - The macros are sinks of the balanced tree and count in its skew; ring
       read data is registered beside the macro; input hold is met by delay
       cells.
     - clock tree report over all clk_core sinks; hold-buffer share
   * - R10
     - The stage budget of 6.4 ns left out the skew between branches and the
       derate on the unshared clock path.
     - minor
     - The RTL budget is 5.8 ns of logic per stage.
     - placed timing before RTL freeze
   * - S1
     - All channels at SF5 with the result port stalled: about 384 windows
       would wait, each with its own input energy, which had no storage and no
       stall condition.
     - serious
     - One collecting window per channel and lane, and a queue of three
       complete windows. chan_ready falls when the next sample would complete
       a window whose queue is full. Three is the least that cannot deadlock.
     - stall and workload runs
   * - S2
     - A hopper that stops just before an SF5 window leaves 16 samples under
       the taper of the window's frame. Notching its bin subtracts a tone from
       the clean centre, so kept energy exceeds input energy and the excised
       fraction went negative.
     - serious
     - The fraction saturates at zero, and is zero for zero input.
     - excision run (hopper that stops before a window)
   * - S3
     - After rst_core_n alone, the read side could see the cleared write
       pointer one clk_pkt edge before the peer clear, read a stale entry and
       send it. A waiting record could also be withdrawn without a handshake.
     - serious
     - The read side takes the synchronized write pointer two clk_pkt edges
       later than the peer clear and treats the FIFO as empty while the clear
       is active; a record in the port register stays until it is taken.
     - reset_core run with the result-port assertions
   * - S4
     - Whether a completed symbol survived a configuration word depended on the
       order in which the lanes served the channels.
     - serious
     - Windows whose last frame was complete before the word finish with their
       old settings, the others are dropped, and the status record follows the
       finished results.
     - config run
   * - S5
     - A frame whose last sample came just before a configuration word, but
       that the engine took after it, counted as the new configuration's first
       frame, seeding the running power and the look-back with old data.
     - serious
     - The running power is cleared by frame 0 of the new configuration, not
       by the word, so the old frame is detected with the old running power
       however late it runs, and new windows never count it.
     - config run (word right after a frame's last sample)

Gating plan
-----------

The gating plan of the specification's clock power section was reviewed
against the requirements and the plan alone, by working concrete cases
through it: channels at the sustained rate and in bursts, a long result
stall, each reset alone and both in mid-traffic, a configuration word
during a symbol and a restart, scan shift and test_mode with the new
gates, and hold into the newly gated registers. The engine's outputs, the
lanes' fill writes, the engine's input pairs and the history reads were
compared cycle by cycle with the release 1.0 RTL in the workload, stall,
reset_core and config runs and were identical. Every gate has its test
enable on scan_en. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The engine's step gate was shut during reset, where the old step
       condition held it open. A simulation from a random start state whose
       reset is low from time zero kept the start values of the step-clocked
       valid flags and positions, and the config run stalled with 0 of 122
       records.
     - minor
     - The step condition reads the valid flags themselves (G2), so a flag
       left at 1 opens the gate and the reset clears it.
     - ``make stft-start-check`` (config run from a written start state)
   * - G2
     - The engine held on a count of pairs in flight. A count that disagrees
       with the valid flags, from a start state or an upset, stalled the
       engine until the next core reset (latency, config and workload runs
       with the count offset by four).
     - minor
     - Hold on the OR of the 37 valid flags, which cannot disagree with
       themselves.
     - ``make stft-start-check``; workload and latency runs for the enable
   * - G3
     - Lane fill stages and the engine's input register are flip-flop to
       flip-flop paths with no logic between them, and each end now sits
       behind a different gate, so hold at the fast corner gets tighter (on
       route9 these paths had 0.12 to 0.21 ns). The flight revision adds
       20 ps of hold uncertainty on a frozen tree.
     - minor
     - Hold repair at the fast corner with the base's hold margin, as before.
     - sign-off hold at every corner on both revisions
