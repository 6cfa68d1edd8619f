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
synth11b 2 to 8, without word gates      3,017  8       1,928        122,709
synth15  2 to 8, final RTL (b4bd401)     3,014  8       1,932        123,056
======== =============================== ====== ======= ============ =======

Allowed 64 registers behind a gate, synthesis still split every set at
eight, with and without free trees, so GATE_MAX_BITS is 8. synth11b still
had the count-based step (six more flip-flops); it is the netlist of r11c.
synth15 is the netlist of r13z and route12 to route15: 3,003 inferred gates
(51 of 2 bits, 42 of 3 to 5, 2,910 of 6 to 8) and the 11 of the RTL, with
27,753 of 29,685 flip-flops (93.5%) behind a gate.

Gates by size, before and after
-------------------------------

``python3 scripts/gate_groups.py build/synth/ief.v`` on route9's synthesized
netlist (commit b70c58c) and on synth15 (commit b4bd401):

============================ ================= =================
flip-flops behind one gate   route9            synth15
============================ ================= =================
1 to 2                       0                 51 gates
3 to 5                       4,678 gates       42 gates
6 to 8                       0                 2,910 gates
gates of the RTL             11                11
all gates                    4,689             3,014
flip-flops behind a gate     26,907 (90.6%)    27,753 (93.5%)
flip-flops on no gate        2,778             1,932
============================ ================= =================

The RTL's gates are the step gate (3,547 flip-flops), the two lanes'
transform gates (251 each) and the eight ring ports' capture gates (64
each), as before.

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
r13z      synth15                  none         709       692           2.885
route13   synth15                  20 um        547       690           2.780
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
and gives each tile one tie cell for every TIE_FANOUT loads, at their
centre. Three settings were tried:

======== ================================ =========== ============= ===========
run      setting                          after share added by     final tie
                                                      repair        cells
======== ================================ =========== ============= ===========
route13  16 pins, macro pins shared       2,918       3,682         6,600
route14  8 pins, macro pins shared        4,724       1,876         6,600
route15  8 pins, macro pins on their own  4,440       0             6,600
======== ================================ =========== ============= ===========

The layout's repair (RSZ-9912, "Tie cells held too many pins or too much
wire") holds tie nets to the Liberty fanout limit of 8, which the library
sets as a default for every output, and gives every tied SRAM pin a tie
cell of its own, placed at the pin. Of route14's 1,876 added ties, the
single-load nets went to the SRAMs' test inputs (A_BIST_ADDR, A_BIST_BM and
others, 157 to 180 pins a macro). route15 leaves those 2,160 pins on their
own ties and shares the other 27,844 pins of cells, so repair adds none.
The tiles leave partial groups, 6.3 pins a tie on average. The least any
sharing can reach under these two rules is 2,160 + 27,799 / 8 + 45 / 8, about
5,640 tie cells, so the target of 3,000 is out of reach at the fanout limit
of 8; it is listed in signoff/pending. A tie net has no timing arc and stays
inside one tile, about 150 um of wire and at most 8 pins of 2 to 3 fF.

On route13's placement::

    tie share: sg13g2_tielo 1617 cells to 114 for 1617 pins, at most 16 pins each
    tie share: sg13g2_tiehi 28387 cells to 2804 for 28387 pins, at most 16 pins each
    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 3682, ...

On route15's::

    tie share: sg13g2_tielo 45 cells to 14 for 45 pins, at most 8 pins each; 1572 kept at macro pins
    tie share: sg13g2_tiehi 27799 cells to 4426 for 27799 pins, at most 8 pins each; 588 kept at macro pins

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
through three buffers to (978, 223). The balanced tree gives every sink the
latency of the farthest one from the centre, and the capture groups add
their own 0.8 ns. The flow slack of route13 is +0.03 ns setup and +0.10 ns
hold.

route15, the layout that is signed off, has the tie setting of c970453 and
the same tree settings; its placement differs from route13's by the tie
cells alone::

    clk_core insertion delay  2.781 ns  limit 3.000 ns
    clk_core skew             0.414 ns  limit 0.600 ns  over 29608 sinks
    hold buffers              0.43 %    limit 2.00 %  1392 cells, 13684 of 3162942 um2
    PASS

with flow slack +0.11 ns setup and +0.11 ns hold, global-route overflow of
435 tracks on 332 edges (route9: 448 on 334), and no router marker. The
specification's 2.6 ns is missed by 181 ps and its skew target of 0.45 ns
is met.

Cells: cells15
--------------

At commit 563150b, on route15::

    D=build/flow
    STAGES="$D/1_floorplan.def $D/2_scan_swap.def $D/3_power_grid.def $D/4_global_place.def \
        $D/5_scan_stitch.def $D/6_detail_place.def $D/7_cts.def $D/8_post_cts.def \
        $D/9_global_route.def $D/10_detail_route.def $D/11_eco.def"
    python3 scripts/cell_kinds.py $D/final.v --synth build/synth/ief.v --def $D/final.def \
        --run cells15 --stages $STAGES $D/final.def

It printed PASS with 155,034 cells (route9: 182,440), by kind in the
specification's sizing section. Before 563150b the script stopped on five
buffers of the routed clock repair (``clkbuf_own*``) that no rule named, as
it should.
