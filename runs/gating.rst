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
eight, so GATE_MAX_BITS is 8. synth11b still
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

======== ================================ =========== ============ ==========
run      setting                          after share added by     final tie
                                                      repair       cells
======== ================================ =========== ============ ==========
route13  16 pins, macro pins shared       2,918       3,682        6,600
route14  8 pins, macro pins shared        4,724       1,876        6,600
route15  8 pins, macro pins on their own  4,440       0            6,600
======== ================================ =========== ============ ==========

The layout's repair holds tie nets to the Liberty fanout limit of 8, which the library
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

Whole sign-off of route15: record15
-----------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` at commit 5fb32a3.
The base half passed all project checks (reset X-checks with 0 unknowns,
the engine start-state check, the scan flush through 16 chains) and
ended::

    SIGNOFF PASS ief: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with power 73.27 mW (goal at most 80), setup +0.087 ns, hold +0.084 ns,
IR drop 0.093%, lines 97.6% and branches 95.9%. The five worst paths in
its reports, from ``scripts/worst_paths.py`` on
``timing/func/slow_1p08V_125C/setup.rpt`` and
``timing/func/fast_1p32V_m40C/hold.rpt``:

========================= ========================== ========== =====
setup, slow corner        end                        slack (ns) depth
========================= ========================== ========== =====
u_ring_port_4.u_ram.macro u_ring_port_4.captured[50] +0.087     0
u_ring_port_4.u_ram.macro u_ring_port_4.captured[57] +0.104     0
u_ring_port_4.u_ram.macro u_ring_port_4.captured[55] +0.104     0
u_ring_port_4.u_ram.macro u_ring_port_4.captured[58] +0.107     0
u_ring_port_4.u_ram.macro u_ring_port_4.captured[44] +0.115     2
========================= ========================== ========== =====

================================== ========================= ========== =====
hold, fast corner                  end                       slack (ns) depth
================================== ========================= ========== =====
u_ring_bus_a.ring_read_address[2]  u_ring_port_3.u_ram.macro +0.084     3
u_ring_bus_a.ring_write_data[20]   u_ring_port_0.u_ram.macro +0.089     4
u_ring_bus_a.ring_write_address[3] u_ring_port_3.u_ram.macro +0.091     4
u_ring_bus_a.ring_write_data[45]   u_ring_port_3.u_ram.macro +0.092     4
u_ring_bus_a.ring_read_address[7]  u_ring_port_3.u_ram.macro +0.093     3
================================== ========================= ========== =====

Setup is limited by the ring SRAMs' read data, which leaves the macro 6.8
ns after its clock at the slow corner and goes straight into the capture
register; hold by the SRAMs' input hold times on the ring bus registers'
fast paths. The script failed on a report whose slack line had been
edited away, as it should.

The flight half built the ECO (472 of 155,034 cells, 0.30%), passed the
flight clock gate, the count, the equivalence with the base netlist, the
frozen macros and grid and the scan flush, and passed sign-off's slack,
electrical, corners, clocks and sdc checks. It was stopped during its DRC
when route15 was given up for the equivalence below.

Equivalence: ci16, eqv15, eqx, eqx_max
--------------------------------------

CI on a clean clone of 5fb32a3 (ci16) passed nine steps and failed at the
equivalence of the RTL with the synthesized netlist: the search for a
relation between the registers ran out of its 600 s, and with 2,400 s
(eqv15) it ran out again. The same RTL synthesized with the smallest group
left to synthesis was proved EQUIVALENT in 42 s without a largest group
(eqx) and in 53 s with only the largest group of 8 (eqx_max), so the smallest group
went back to synthesis's own (a7dec41). tools/README.rst holds the details.
route15 and record15 are therefore not the second revision's final
layout.

route16 and tim16
-----------------

route16 is the layout of a7dec41 (2,962 clock gates): insertion delay 2.833
ns, skew 0.376 ns, hold buffers 0.40%, global-route overflow 551 tracks,
no router marker, flow slack +0.01 ns setup and +0.07 ns hold. Sign-off's
slack check (tim16) failed::

    figures: period_ns=7.692 setup_slack_ns=-0.030997 hold_slack_ns=0.041811

on ring port 6's read of bit 5. The capture register sat 158 um from its
A_DOUT pin, so the net carried an antenna diode and a design-rule buffer
(``max_cap116181``), and the ECO's repair, which read the same -0.03 ns,
could not mend it. The timing budget asks for the ring read register
beside its macro, which placement does not enforce.

Ring read registers beside their pins: r17, tim17
-------------------------------------------------

``flow/capture_place.tcl`` moves each of the 512 ring read registers
(``u_ring_port_N.captured[k]``) to just outside the halo in front of its
A_DOUT pin before detailed placement, which legalizes them. On route16's
netlist the farthest had been 629 um from its pin::

    capture place: 512 ring read registers moved beside their pins, the farthest by 629.2 um

r17 (at ba96314, the layout that route17 rebuilds in the project's build
folder): insertion delay 2.887 ns, skew 0.401 ns, hold buffers 0.39%,
global-route overflow 434 tracks on 295 edges, no router marker, flow
slack +0.03 ns setup and +0.09 ns hold. Sign-off's slack check (tim17)
passed, 39 of 39 items::

    figures: period_ns=7.692 setup_slack_ns=0.010766 hold_slack_ns=0.069037

=============================== ===================================== ========== =====
setup, slow corner (tim17)      end                                   slack (ns) depth
=============================== ===================================== ========== =====
lanes[0].u_lane.back_sf[1]      lanes[0].u_lane.fft.mac.high_reg[25]  +0.011     33
u_ring_port_4.u_ram.macro       u_ring_port_4.captured[1]             +0.020     0
u_detect.context_channel[0][0]  u_detect.running_power[3][20]         +0.030     30
u_ring_port_4.u_ram.macro       u_ring_port_4.captured[2]             +0.032     0
u_detect.context_channel[0][0]  u_detect.running_power[7][20]         +0.037     30
=============================== ===================================== ========== =====

The ring reads now have no buffer on their nets and lead with no logic into
the register; what limits them is the SRAM's 6.8 ns read and the clock
skew between the macro's pin and the capture group. The lanes' transform
multiply-accumulate (33 cells deep) and the detector's running power (30)
are the logic paths that limit setup. The margin is thin: 11 ps.

route17: record17, flight17, fchk17, fpwr17, ci18
--------------------------------------------------

route17 is r17 rebuilt in the project's build folder at commit ba96314,
byte for byte (DEF sha256 187cb4e8...). CI on a clean clone of the same
commit (ci18) passed 11 of 11 steps in 12 min 27 s, the equivalence of the
RTL with the synthesized and the final netlist included, and rebuilt the
same DEF and GDS. ``make signoff-base SIGNOFF_ARGS=--record
SIGNOFF_JOBS=6`` (record17) passed its project checks and ended::

    SIGNOFF PASS ief: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=72.964 period_ns=7.692 setup_slack_ns=0.010766 hold_slack_ns=0.069037 ...

with IR drop 0.099%, 0 DRC markers, LVS 12 of 12, 0 of 158,287 nets open,
and the mutants as before. Its five worst paths:

============================== ==================================== ========== =====
setup, slow corner             end                                  slack (ns) depth
============================== ==================================== ========== =====
lanes[0].u_lane.back_sf[1]     lanes[0].u_lane.fft.mac.high_reg[25] +0.011     33
u_ring_port_4.u_ram.macro      u_ring_port_4.captured[1]            +0.020     0
u_detect.context_channel[0][0] u_detect.running_power[3][20]        +0.030     30
u_ring_port_4.u_ram.macro      u_ring_port_4.captured[2]            +0.032     0
u_detect.context_channel[0][0] u_detect.running_power[7][20]        +0.037     30
============================== ==================================== ========== =====

================================ =========================== ========== =====
hold, fast corner                end                         slack (ns) depth
================================ =========================== ========== =====
u_ring_bus_a.ring_write_data[30] u_ring_port_3.u_ram.macro   +0.069     3
u_detect.store_index[0]          u_detect.floor_memory.macro +0.086     3
u_ring_bus_a.ring_write_data[58] u_ring_port_3.u_ram.macro   +0.086     3
u_ring_bus_a.ring_write_data[62] u_ring_port_3.u_ram.macro   +0.089     6
u_ring_bus_a.ring_write_data[49] u_ring_port_3.u_ram.macro   +0.090     2
================================ =========================== ========== =====

Setup is limited by logic depth on the lanes' transform and the
detector's running power, and by the ring SRAMs' read time; hold by the
SRAMs' input hold times behind the ring bus and detector registers.

The flight ECO on route17 (flight17, four threads) added 1,664 cells and
resized one (1,665 of 157,535, 1.06%). The flight clock report gave an
insertion delay of 2.887 ns, skew 0.402 ns and 0.51% hold buffers. The
count, the equivalence with the base netlist (EQUIVALENT), the frozen
macros and grid, and the scan flush through 16 chains passed. Sign-off on
it with ``FLIGHT_CHECKS`` set to the eighteen checks lock, design, size,
equiv, structure, placement, macros, grid, antenna, frozen, parasitics,
corners, slack, electrical, clocks, sdc, constrained and exceptions
(fchk17) passed all eighteen, with setup +0.020 ns, hold +0.069 ns and the
worst slew 0.673 ns against 0.75 ns. Its power alone (fpwr17) read 73.06
mW and passed. The flight revision's whole run with ``--record``
(frecord17, ``make signoff-flight SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``
after record17, on the same layouts) passed its project checks again and
ended::

    SIGNOFF PASS ief_flight: 30 passed; not applicable: rebuilt, levels, faults, record

with power 73.06 mW, setup +0.020 ns, hold +0.069 ns, IR drop 0.099%, 0
DRC markers, LVS 12 of 12, no open net and the mutants as before; its
figures are in runs/signoff.csv.
