Clock gating, tie sharing and the second layout revision
========================================================

clkpwr9 put 76.2 of route9's 100.4 mW in the clock, and cells9 counted
30,004 tie cells. These runs carry out the specification's gating plan
(section Clock power), share the tie cells, try the east channel that cong9
named, and rebuild the clock tree. The RTL changes and their reasons are in
the commits a285591 to 0d7ba97 and b4bd401.

Enables in simulation: gate1
----------------------------

The ten bench runs in the simulator on the plan's RTL (working tree ahead
of 14113ac), with a probe module beside the testbench that counted the
engine's step, its input valid and lane 0's fill valid on every clk_core
cycle after reset. All ten passed. On the workload:

=================================== ======== ======
signal                              cycles   share
=================================== ======== ======
clk_core cycles after reset         82,354
engine step (step gate open)        29,777   0.362
engine input valid                  20,928   0.254
lane 0 fill valid                   6,464    0.078
=================================== ======== ======

The step count is the same with the count-based step of 14113ac and the
flag-based step of b4bd401. The probe is a scratch file and is not kept.

Synthesis trials: synth11a to synth11c
--------------------------------------

``scripts/gate_groups.py`` on each synthesized netlist:

======== =============================== ====== ======= ============ =======
trial    gate groups                     gates  largest ungated      cells
                                                group   flip-flops
======== =============================== ====== ======= ============ =======
route9   synthesis's own choice          4,689  5       2,778        124,818
synth11a 2 to 64, plan's RTL             3,017  8       1,928        122,721
synth11c 2 to 8, history word gates      1,864  24      1,930        122,582
synth11b 2 to 8, final RTL               3,017  8       1,928        122,709
======== =============================== ====== ======= ============ =======

Allowed 64 registers behind a gate, synthesis still split every set at
eight, with and without free trees, so GATE_MAX_BITS is 8. The 3,017 gates
of synth11b are 3,006 inferred (53 of 2 bits, 42 of 3 to 5, 2,911 of 6 to 8)
and the 11 of the RTL. synth11b's netlist is the one that route12 and
route13 place; the STFT's later change (b4bd401) moves no register.

History word gates and the east channel: r11, r11b, r11c
--------------------------------------------------------

Three layouts through global routing, all at six threads on the release 1.0
outline (an earlier try on the outline that the smaller netlist would have
given at 62% was stopped; the outline is now fixed):

========= ======================== ============ ========= ============= ==========
run       netlist                  east channel overflow  clock wire    insertion
                                                (tracks)  (mm, at CTS)  at CTS (ns)
========= ======================== ============ ========= ============= ==========
r11       synth11c, word gates     none         1,961     911           2.928
r11b      synth11c, word gates     20 um        1,538     902           2.961
r11c      synth11b                 20 um        721       688           2.819
r13z      synth11b                 none         709       692           2.885
route13   synth11b                 20 um        547       690           2.780
========= ======================== ============ ========= ============= ==========

Placement spreads each history word's 24 flip-flops over about 370 um
(median half-perimeter, the same as route9's), because they sit in the bit
slices of the 288-way read selects. A gate for each word therefore drags a
tree of its own across that span, and the word gates were dropped
(0d7ba97). The east channel lowered the overflow by a fifth on both
netlists (r11 to r11b, and r13z to route13 on the final netlist), so it
stays. r13z ran at 9dcbacb with EAST_GAP=0.0 on the command line.

Review of the plan
------------------

The faults are in the design review (G1 to G3). The engine start-state
check ``make stft-start-check`` passed on b4bd401, and on the count-based
step of 14113ac it failed as it should::

    ERROR: checks/stft_start_state.sv:20: stft start state: flags left at reset release
    SUMMARY test config: 429 words accepted (429 samples), 0 of 122 records received, ...
    BENCH FAIL: stalled: no word accepted and no record received for 200000 clk_core cycles ...

Bench on the final RTL: bench12
-------------------------------

``make bench`` at 0d7ba97 with the STFT of b4bd401: lock, design, bench,
coverage and mutants pass. The mutants are caught as in release 1.0, with
the same seven survivors (renumbered), none new.

Tie cells
---------

``flow/tie_share.tcl`` gathers the loads of each tie kind in 50 um tiles
and gives each tile one tie cell for every 16 loads, at their centre. On
route13's placement::

    tie share: sg13g2_tielo 1617 cells to 114 for 1617 pins, at most 16 pins each
    tie share: sg13g2_tiehi 28387 cells to 2804 for 28387 pins, at most 16 pins each

A tie net has no timing arc, so slew does not apply. Its wire stays inside
one tile, about 150 um of wire and 16 pins of 2 to 3 fF, well under the
library's default 300 fF. Sign-off's electrical check, whose fanout limit
is 8 on the kit, passed on route12 with these tie nets (tim12, 19 of 19
items); the timer counts no fanout on a tie cell's output.

Clock tree: route12, route13
----------------------------

route12 (9dcbacb with ECO_REROUTE_NETS emptied, since its net belonged to
route9's netlist) routed with no router marker, flow slack +0.14 ns setup
and +0.08 ns hold, but the clock report failed::

    clk_core insertion delay  3.071 ns  limit 3.000 ns
    clk_core skew             0.353 ns  limit 0.600 ns  over 29608 sinks
    hold buffers              0.42 %    limit 2.00 %  1288 cells, 13463 of 3176624 um2
    FAIL

The latest sinks were ring port 7's capture registers. Their path took
three sg13g2_buf_4 stages in the upper tree at 0.17 to 0.21 ns each, and
0.75 ns below the capture gate, whose 64 registers lie in two groups about
250 um apart. route13 builds the tree from sg13g2_buf_8 and sg13g2_buf_16
only::

    clk_core insertion delay  2.958 ns  limit 3.000 ns
    clk_core skew             0.369 ns  limit 0.600 ns  over 29608 sinks
    hold buffers              0.44 %    limit 2.00 %  1501 cells, 13956 of 3170239 um2
    PASS

The latest sink is still in ring port 7's capture group (2.958 ns). Its
clock runs from the root at the southwest corner out to the tree's centre
near the spine (0.89 ns at (2186, 1005)), back south-west to a leaf at
(1914, 238), to the capture gate at (1236, 227) at 2.161 ns, and then
through three buffers to (978, 223). The specification's 2.6 ns is not
reached: the balanced tree gives every sink the latency of the farthest
one from the centre, and the capture groups add their own 0.8 ns. The flow
slack of route13 is +0.03 ns setup and +0.10 ns hold.
