Clock power of route9 on the workload: clkpwr9
==============================================

The sign-off run full11 puts 44.7 of route9's 100.4 mW in its clock group,
which holds the tree buffers and the clock gates as instances. That figure
counts the switching of every clock wire and clock pin, but the internal
power that a flip-flop burns on each clock edge is booked under sequential
power. clkpwr9 splits the clock power by part on the same inputs and adds
the registers' own share.

Inputs and method
-----------------

``flow/clock_power.tcl`` runs in OpenROAD on route9's final DEF with the
typical libraries (1.20 V, 25 C), full11's typical extraction and the
workload activity that full11 made (a density and a duty for each of the
619,414 connected pins). The SRAMs are read with the typical views that
full11's power run used, in which the read data arc is combinational. In a
trial load with the kit's own views (rising_edge), 1,476 pins in the SRAMs'
read data cones kept no annotated activity. The script stops if any pin is
left without one.

The clock network is walked from clk_core and clk_pkt through buffers,
inverters and clock gates, and each sink keeps the nearest gate above it.
Power is attributed as follows:

======================== ===================================================================
part                     what it holds
======================== ===================================================================
tree buffers             their internal power and leakage, and the switching of the wires
                         they drive, of their own output pins and of the input pins of the
                         buffers below, split into the tree above the gates and below them
clock gates              their internal power and leakage, the switching of their GCLK
                         wires, and the switching of their own CLK pins
flip-flop clock pins     switching of the CLK pin capacitance, and the internal power left
                         when every other pin of the flip-flop keeps its duty but stops
                         toggling (the clock edges with the data held)
SRAM clock pins          switching of the A_CLK pin capacitance (the SRAMs' internal power
                         on clock edges is listed apart)
======================== ===================================================================

A net's switching power is divided in the shares of its wire and pin
capacitances, with the capacitances that the timer uses. The sum agrees
with 0.5 C V2 f at 1.2 V to within 0.01%, and the script stops above 1%. A gate's
enable is the probability that its GATE pin is 1 (SCE is 0 on the
workload), and the share of edges that it passes is GCLK's toggle rate over
CLK's.

Command and commit
------------------

At commit 038c3d1, with four threads, in about 4 minutes and 2.5 GB::

    PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram \
    MACROS="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist" \
    MACRO_LIBS="build/signoff/full11/power/macro0.lib build/signoff/full11/power/macro1.lib build/signoff/full11/power/macro2.lib" \
    STAGE_INPUT=build/flow9/final.def SPEF=build/signoff/full11/parasitics/typ_1p20V_25C.spef \
    ACTIVITY=build/signoff/full11/activity/activity.tcl REPORT=$SCRATCH/clkpwr9.txt THREADS=4 \
        openroad -no_init -no_splash -threads 4 -exit flow/clock_power.tcl

The report and a table of every gate (``clkpwr9.txt.gates.tsv``) went to a
scratch folder and are not kept.

Gating
------

::

    flip-flops behind a clock gate  26907 of 29685 (90.6 %)
    SRAMs behind a clock gate       0 of 12
    clock gates                     4689, 138 of them behind another gate
    tree buffers                    6814, 5551 of them below a gate
    mean enable over gates          0.019
    mean enable by registers        0.157 over 26907 registers
    mean share of edges passed      0.020

All gates are on clk_core. The 89 flip-flops of clk_pkt and 2,689 of
clk_core have no gate, and no SRAM has one, since the SRAMs' enables gate
their access inside. Of the 4,689 gates, 4,678 were inferred by synthesis
and hold 3 to 5 flip-flops each, and 4,188 gates are open less than 1% of
the time. The explicit gates carry most of the registers:

=============================== ========= ============== ==============
gate                            registers enable         edges passed
=============================== ========= ============== ==============
u_stft.u_step_gate              3,547     1.000          1.000
lanes[0].u_lane.transform_gate  251       0.560          0.560
lanes[1].u_lane.transform_gate  251       0.504          0.504
u_ring_port_0 to 7 capture gate 64 each   0.016 to 0.031 0.016 to 0.031
=============================== ========= ============== ==============

The step gate is open for the whole workload, so its 3,547 registers see
every edge, and it alone lifts the register-weighted enable from 0.029 to
0.157. With the 2,778 flip-flops without a gate, 6,325 flip-flops (21%)
are clocked at the full 130 MHz on this workload.

Power
-----

======================================== ======== ========= ======= ======
part (mW)                                internal switching leakage total
======================================== ======== ========= ======= ======
tree above the gates                     12.289   7.898     0.001   20.188
tree below the gates                     4.549    2.380     0.002   6.931
clock gates and their wires              9.384    4.380     0.002   13.766
flip-flop clock pins                     31.470   3.829     0.000   35.299
SRAM clock pins                          \-       0.009     0.000   0.009
clock power                                                         76.192
SRAM internal power on clock edges       3.852                      3.852
======================================== ======== ========= ======= ======

::

    tree and gate cells as instances  44.718 mW (the sign-off clock group)
    flip-flop internal power          40.704 mW on the workload, 31.470 mW of it on clock edges
      of it behind clock gates        18.611 mW
    SRAM internal power               4.922 mW on the workload, 3.852 mW of it on clock edges
    clock wire capacitance            88.5 pF
    wire switching                    5.845 mW above the gates, 1.663 mW below, 0.013 mW on GCLK nets
    clock port nets, driven outside   0.002 mW, not in the figures above

The tree and gate cells come to 44.718 mW, which is full11's clock figure
of 44.7 mW, so the inputs are the same. Moving the clock pins' switching
from those cells to the registers and adding the flip-flops' internal power
on clock edges (31.47 mW, which full11 counts as sequential) gives 76.2 mW
of clock power, 76% of the block's 100.4 mW. The tree is 27.1 mW (36%), the
gates 13.8 mW (18%) and the flip-flops' clock pins 35.3 mW (46%).

Of the flip-flops' 31.47 mW on clock edges, the 2,778 flip-flops without a
gate burn 12.86 mW, about 4.6 uW each, and the 26,907 behind gates 18.61
mW. At the ungated rate the step gate's 3,547 flip-flops would account for
about 16 mW of that, and all gated flip-flops together for about 125 mW if
they saw every edge (an estimate by scaling, not a run). Each gate's own CLK
pin toggles on every edge however seldom it opens, which is most of the
gates' 13.8 mW. Every gate drives one buffer at the root of its own small
tree (the tree builder's level 0), which then drives the gate's flip-flops.

Estimates
---------

Every figure here is an estimate from Liberty models and a zero-delay
simulation's activity, as at sign-off, so glitches are left out (the clock
nets have none). The split of a flip-flop's internal power into a clock
part and a data part rests on the held-data pass above, which takes what
the library's tables give for a clock edge with the data held. The SRAMs'
clock figures rest entirely on their Liberty models. By those models an
idle clock edge costs no internal energy, and the 3.85 mW on clock edges is
the access energy of reads and writes, which is why it is listed apart from
the clock power. The 1.2 V cross-check of switching power assumes the
typical library's nominal supply. Only route9 was analysed, not the flight
revision.

Seen to fail
------------

With the activity file copied and the GATE lines of the 11 explicit clock
gates taken out, the script stopped after loading::

    Error: clock_power.tcl, 45 clock power: 11 pins without activity from .../activity_no_enables.tcl

and openroad exited with status 1.

Second layout revision: clkpwr15
================================

The same breakdown on route15, the second layout revision with the gating
plan of the specification's clock power section, with the typical
extraction, SRAM views and workload activity that the sign-off run record15
wrote for it (``build/signoff/ief``).

The layout tool was tried first and stopped while reading sign-off's
activity file, which annotates each pin with a command of OpenROAD's static
timer that the layout tool does not have (its message is quoted in
tools/README.rst). OpenROAD therefore stands in for it, as for clkpwr9. At commit 5fb32a3,
with four threads::

    MACRO_LIBS="build/signoff/ief/power/macro0.lib build/signoff/ief/power/macro1.lib build/signoff/ief/power/macro2.lib" \
    STAGE_INPUT=build/flow/final.def SPEF=build/signoff/ief/parasitics/typ_1p20V_25C.spef \
    ACTIVITY=build/signoff/ief/activity/activity.tcl REPORT=$SCRATCH/clkpwr15.txt THREADS=4 \
        openroad -no_init -no_splash -threads 4 -exit flow/clock_power.tcl

with PLATFORM_DIR, SRAM_DIR and MACROS as for clkpwr9. Every pin was
annotated, and the switching agrees with 0.5 C V2 f to within 0.01%.

======================================== ========= =========
part (mW)                                clkpwr9   clkpwr15
======================================== ========= =========
tree above the gates                     20.188    15.773
tree below the gates                     6.931     4.367
clock gates and their wires              13.766    8.865
flip-flop clock pins                     35.299    20.133
SRAM clock pins                          0.009     0.009
clock power                              76.192    49.147
tree and gate cells (sign-off's clock)   44.718    31.144
flip-flop internal power on clock edges  31.470    17.999
flip-flops behind a gate                 26,907    27,753
clock gates                              4,689     3,014
tree buffers                             6,814     4,685
mean enable by registers                 0.157     0.073
clock wire capacitance (pF)              88.5      91.7
======================================== ========= =========

The clock power falls by 27.0 mW, which the plan put at about 26 mW. The
flip-flops' clock pins give 15.2 mW of it, mostly the step gate's registers
(enable 1.000 to 0.362) and the lane fill stages, the gates 4.9 mW and the
tree above them 4.4 mW, since 1,675 fewer gates and 846 fewer ungated
flip-flops load it. The tree below the gates falls by 2.6 mW, most of it
behind the step gate. The clock wire grew by 3.2 pF: the tree's buffers are
now sg13g2_buf_8 and sg13g2_buf_16 only, and the east column moved in by
20 um.

Final second revision: clkpwr17 and fclkpwr17
==============================================

route15 was given up for the equivalence check (runs/gating.rst), so the
breakdown was run again on route17 with record17's inputs
(``build/signoff/ief``), and on its flight ECO with the inputs of the
flight power run fpwr17 (``signoff run signoff/ief_flight.toml --only power
-D layout=build/flight -D base=build/flow``, power 73.06 mW, which passed),
both with OpenROAD at four threads and the same environment as above, at
commit ba96314.

======================================== ========= ========= =========
part (mW)                                clkpwr9   clkpwr17  fclkpwr17
======================================== ========= ========= =========
tree above the gates                     20.188    15.309    15.309
tree below the gates                     6.931     4.320     4.320
clock gates and their wires              13.766    8.713     8.713
flip-flop clock pins                     35.299    20.695    20.695
SRAM clock pins                          0.009     0.009     0.009
clock power                              76.192    49.046    49.046
tree and gate cells (sign-off's clock)   44.718    30.541    30.541
flip-flop internal power on clock edges  31.470    18.500    18.500
flip-flops behind a gate                 26,907    27,643    27,643
clock gates                              4,689     2,962     2,962
tree buffers                             6,814     4,611     4,611
mean enable by registers                 0.157     0.074     0.074
clock wire capacitance (pF)              88.5      91.7      91.8
======================================== ========= ========= =========

The flight ECO leaves the clock tree as it is, so both revisions have the
same clock power to the microwatt; its 1,664 added cells are on data nets.
Against release 1.0 the clock power falls by 27.1 mW, against the plan's
estimate of about 27 mW.

Layout with the corrected detector: clkpwr18 and fclkpwr18
===========================================================

The same script on route18 with record18's inputs (``build/signoff/ief``),
OpenROAD at four threads, at commit 4eddf61. Every pin was annotated, and
the switching agrees with 0.5 C V2 f (ratio 1.0000).

======================================== ========= =========
part (mW)                                clkpwr17  clkpwr18
======================================== ========= =========
tree above the gates                     15.309    15.472
tree below the gates                     4.320     4.392
clock gates and their wires              8.713     8.740
flip-flop clock pins                     20.695    20.718
SRAM clock pins                          0.009     0.009
clock power                              49.046    49.330
tree and gate cells (sign-off's clock)   30.541    30.798
flip-flop internal power on clock edges  18.500    18.528
flip-flops behind a gate                 27,643    27,691
clock gates                              2,962     2,971
tree buffers                             4,611     4,661
mean enable by registers                 0.074     0.074
clock wire capacitance (pF)              91.7      90.5
======================================== ========= =========

The new netlist has 40 more flip-flops (the detector's frame counts), 48
more behind a gate and nine more gates.

fclkpwr18 is the same on flight18 with frecord18's inputs
(``build/signoff/flight``), at commit 6df7b0d. Every figure of the table
above is the same to the microwatt, the clock wire capacitance included
(90.5 pF): the flight ECO leaves the clock tree as it is.

Layout with the finer bin power: clkpwr19
=========================================

The same script on route19 with record19's inputs (``build/signoff/ief``),
OpenROAD at four threads, at commit b76915e (the RTL and layout of
31b58a1). Every pin was annotated, and the switching agrees with
0.5 C V2 f (ratio 1.0000). The flight revision was not measured this
time; on route18 the flight ECO left every figure unchanged to the
microwatt (fclkpwr18).

======================================== ========= =========
part (mW)                                clkpwr18  clkpwr19
======================================== ========= =========
tree above the gates                     15.472    15.742
tree below the gates                     4.392     4.371
clock gates and their wires              8.740     8.739
flip-flop clock pins                     20.718    20.763
SRAM clock pins                          0.009     0.009
clock power                              49.330    49.623
tree and gate cells (sign-off's clock)   30.798    31.051
flip-flop internal power on clock edges  18.528    18.568
flip-flops behind a gate                 27,691    27,689
clock gates                              2,971     2,971
tree buffers                             4,661     4,641
mean enable by registers                 0.074     0.074
clock wire capacitance (pF)              90.5      91.5
======================================== ========= =========

The tree above the gates takes 0.27 mW more, with 1 pF more clock wire.

Layout with the coded bin powers: clkpwr20
==========================================

The same script on route20 with record20's inputs (copied from
``build/signoff/ief`` before the flight sign-off), OpenROAD at four
threads, at commit b67e7c3 (the RTL of d2459c6). Every pin was annotated,
and the switching agrees with 0.5 C V2 f (ratio 1.0000). The flight
revision was not measured.

======================================== ========= =========
part (mW)                                clkpwr19  clkpwr20
======================================== ========= =========
tree above the gates                     15.742    16.347
tree below the gates                     4.371     4.268
clock gates and their wires              8.739     8.840
flip-flop clock pins                     20.763    20.808
SRAM clock pins                          0.009     0.009
clock power                              49.623    50.272
tree and gate cells (sign-off's clock)   31.051    31.661
flip-flop internal power on clock edges  18.568    18.607
flip-flops behind a gate                 27,689    27,952
clock gates                              2,971     3,005
tree buffers                             4,641     4,696
mean enable by registers                 0.074     0.074
clock wire capacitance (pF)              91.5      91.1
======================================== ========= =========

The 257 flip-flops of the coded powers are all behind gates, and the tree
above the gates takes 0.6 mW more for its 55 more buffers.
