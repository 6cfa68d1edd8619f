Flight ECO: flight1 to flight12
===============================

The flight revision is ``make flight`` on the base revision's routed
database (``11_eco.odb``, before fill), with the flight constraints
(0.75 ns maximum transition, 60 ps hold uncertainty) and
``flow/flight_eco.tcl``. Each ECO run took about 90 s at four threads. Its
sign-off configuration is ``signoff/ief_flight.toml``, whose [frozen] table
starts from the base revision's final DEF. The script was worked out on
route8 (flight1 to flight3) and then run unchanged on route9, the base
after the clock tree lost its sg13g2_buf_2 stages (flight4 to flight6).

The base under flight limits
----------------------------

Read at the flight limits, route8 already met hold and setup but not slew.
tim8, at the base limits, read the worst slew at rebuffer33471/A, 0.868 ns,
and the worst hold at the fast corner, +0.079 ns with 40 ps of uncertainty,
which leaves about +0.059 ns with 60 ps. The flow's own readings of route8
under the flight constraints:

================================ ================= =================
figure                           ECO extraction    nominal
================================ ================= =================
pins over 0.75 ns                15                5
worst slew (ns)                  0.80              0.78
pins over 0.60 ns                359               \-
setup / hold (ns)                +0.01 / +0.06     +0.16 / +0.08
================================ ================= =================

Sign-off reads the worst slew pins 10 to 14% above the flow's nominal
extraction (0.868 against 0.77 ns on route8, 0.845 against 0.74 ns on
flight1), so the ECO repairs to 80% of the limit (a slew margin of 20%).

flight1
-------

The first version repaired slew, load, setup and hold on the ECO's
extraction, legalized the new and resized cells alone and routed their
nets again. Two faults showed up before sign-off.

The repair commands shift neighbouring cells aside to fit new buffers,
whatever the cells' dont_touch. A try moved 13 cells, and the script's own
check stopped it on one of them::

    Error: flight_eco.tcl, 209 clock tree cell lanes\[1\].u_lane.fft.first_word\[20\]$_DFF_PP_ differs from the base layout

The script now locks every cell while the repairs run, so that new cells
take free sites.

The first round's buffers are placed along estimated wires. Between the
result registers and the east-edge result ports the detector's floor
memory (x 2633.8 to 3050.4 um, y 496.8 to 615.6 um) lies across the way,
and the router led some of the new nets round it. load_slew121433 at
(3037.0, 767.3) um drives load_slew121434 at (3048.5, 476.3) um, 0.3 mm
apart, over 2.7 mm of wire, and read 1.37 ns. Another round of buffering
on the routed wires made the same kind of net again. A second round now
gives the drivers of such nets ``sg13g2_buf_16`` on the routed wires.

flight1 is the sign-off run on that layout (829 cells disturbed). Frozen,
slack, sdc, constrained and exceptions passed, and electrical failed on
four pins at the slow corner::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer30943/A 0.8452 ns (at most 0.75), rebuffer67154/A 0.7625 ns (at most 0.75)

The flow had read rebuffer30943/A at 0.74 ns on the nominal extraction and
at 0.68 ns on the ECO's, so its second round, which took only the pins over
the limit on the ECO's extraction, did not see it.

flight2 and flight3
-------------------

The ECO now runs three rounds. The first repairs slew, load, setup and hold
on the ECO's extraction. The second and third read the nominal extraction,
give every buffer or inverter that drives a pin above 0.6 ns the largest
size (15 drivers, then 1), repair slew again (20 buffers) and mend hold
behind that (6 buffers). Setup repair found nothing to do.

flight2 ran frozen, slack, electrical, sdc, constrained and exceptions on
that layout. The first three passed. The run was then stopped by the
kernel for memory, while another sign-off job on the machine took most of
it, and sdc, constrained and exceptions gave no verdict there. flight3 ran
them again with the other checks that fit beside that job.

=============================== ============ ============ ============
figure                          route8       flight1      flight2
=============================== ============ ============ ============
cells added                     \-           828          776
cells resized                   \-           1            4
cells moved                     \-           0            0
share of 183,435 cells          \-           0.45%        0.43%
worst slew, sign-off (ns)       0.868        0.845        0.674
setup, slow corner (ns)         +0.152       +0.152       +0.152
hold, fast corner (ns)          +0.079 (40)  +0.059       +0.059
worst slew, flow nominal (ns)   0.78         0.74         0.60
hold buffers (clock report)     0.39%        \-           0.52%
=============================== ============ ============ ============

Hold is with 60 ps of uncertainty unless marked. The cell counts are
``scripts/eco_count.py`` on the two final DEFs, fill and macros left out.
The count fails as it should on bad input. With a limit of 0.01% on
flight1's layout it exits 1 (``disturbed 829 of 183435 (0.45 %), limit
0.01 %: FAIL``), on a copy of route8's DEF with every 20th standard cell
moved by one site it exits 1 (``moved 9171``, ``5.00 %``), and on a DEF cut
short inside its components it exits 1 (``no complete COMPONENTS
section``). The sign-off
frozen check counted 828 added, 1 resized and 1 moved on flight1's layout.
flight2's worst slew pin is u_ring_bus_b.ring_read_enable[1]/SCD at the slow
corner. The clock report on that layout reads route8's tree unchanged,
3.059 ns of insertion delay (over the 3.0 ns limit, as on route8) and
0.464 ns of skew.

flight3 passed all thirteen checks it ran: equiv, structure, crossings,
placement, macros, grid, antenna, corners, parasitics, clocks, sdc,
constrained and exceptions. The base and flight netlists are also
equivalent in the project's own job (``make flight-equivalence``, 165,726
compare points, EQUIVALENT), and the scan flush passes on the flight
netlist (``scan flush: 16 passed, 0 failed``).

route9: flight4 to flight6
--------------------------

On route9's database the same script (``make flight FLOW_BUILD=build/flow9``)
disturbed 848 of 182,440 cells (847 added, 1 resized, 0.46%). Its rounds
added 163 slew buffers and 664 hold buffers, then resized 10 drivers and
added 11 more buffers, and the third round found no driver left over
0.6 ns. route9's hold was closer than route8's (flow +0.07 ns at 40 ps), so
the first round added more hold buffers. tim9 had read route9's hold at
+0.040 ns with 40 ps, which would be a miss with 60 ps, and its worst slew
at output101288/A, 0.982 ns.

=============================== ============ ============
figure                          route9       flight4
=============================== ============ ============
cells disturbed                 \-           848 (0.46%)
worst slew, sign-off (ns)       0.982        0.683
setup, slow corner (ns)         +0.195       +0.205
hold, fast corner (ns)          +0.040 (40)  +0.078
worst slew, flow nominal (ns)   \-           0.60
clk_core insertion delay (ns)   2.855        2.855
clk_core skew (ns)              0.326        0.329
hold buffers (clock report)     0.34%        0.49%
=============================== ============ ============

flight4 passed frozen (6 of 6: ports, logic, clock tree, pins, pin order,
outline; it counted 847 cells added, 1 resized, 1 moved and 1,870 nets
routed again), slack (39 of 39), electrical (19 of 19), sdc, constrained and
exceptions. The worst slew pin is _122891_/A at the slow corner. The
clock report passes on the flight layout, the project's equivalence job
reads 165,727 compare points as EQUIVALENT, and the scan flush passes.
flight5 ran the other checks that fit beside another sign-off job on the
machine (equiv, structure, crossings, placement, macros, grid, antenna,
corners, parasitics, clocks), and all ten passed. A last short run (flight6)
passed lock, design and size.

Power and IR drop: flight7
--------------------------

flight7 ran the power and IR checks of the flight configuration on
flight4's layout, and both passed::

    PASS  power        4 of 4 items passed, 1048 s
    PASS  ir           2 of 2 items passed, 1528 s
    figures: power_mw=100.41

That is 0.02 mW over route9 (100.39 mW, pwr9), with clock power 44.72 mW
as there, and a worst static drop of 0.057% (0.688 mV).

Gate-level simulation: flight8
------------------------------

flight8 ran the gate-level check of the flight configuration on flight4's
layout with four jobs, with the bench of commit a5dff7f: all 80 runs on
the synthesized and the flight netlist passed::

    PASS  gatesim      20 of 20 items passed, 1678 s

Mutants: fmut9
--------------

fmut9 ran the mutation check of the flight configuration at commit
ec4f175 with four jobs. The flight revision has the base RTL, and the
check drew and caught the same mutants as bench11 did on the base, with the
same seven survivors (runs/mutants.rst)::

    PASS  mutants      2 of 2 items passed, 114 s

The whole run: flight12
-----------------------

flight12 is ``make signoff-flight FLOW_BUILD=build/flow9
FLIGHT_DIR=build/flight9 SIGNOFF_ARGS=--record`` at commit adb0e1a, alone
on the machine but for short layout and timing runs of two to four
threads. It ran the project's checks first, all passing: the clock report
at the base limits (2.855 ns, 0.329 ns skew, hold buffers 0.49%), the cell
count (848 of 182,440, 0.46%), the equivalence job with the base netlist
(EQUIVALENT), the macros and grid check below and the scan flush (16 of
16). Then the sign-off command ran every check, in about 62 minutes::

    PASS  frozen       6 of 6 items passed, 1228 s
    PASS  lvs          12 of 12 items passed, 2175 s
    PASS  drc          3 of 3 items passed, 3148 s
    PASS  ir           2 of 2 items passed, 3161 s
    PASS  mutants      2 of 2 items passed, 3673 s
    PASS  routing      6 of 6 items passed, 3685 s
    PASS  gatesim      20 of 20 items passed, 3690 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ief_flight: 30 passed; not applicable: rebuilt, levels, faults, record

Record had nothing to compare, because ``--record`` wrote the run's 15
figures to ``runs/signoff.csv`` (commit e13bc01). DRC ran 590 rules of the
kit's main deck with no marker, the SRAMs as black boxes equal to the
kit's files. Routing read 0 of 184,038 signal nets open, no short and no
rule violation. The goal on the die area reads 7,218,820 um2 against at
most 7,219,000.

============================== ======================= =======================
figure                         route9 (full11)         flight12
============================== ======================= =======================
setup slack (ns)               +0.195                  +0.205
hold slack (ns)                +0.040 (40 ps)          +0.078 (60 ps)
worst slew (ns)                0.982 (limit 1.0)       0.683 (limit 0.75)
power (mW)                     100.39                  100.41
static IR drop, worst rail     0.057% (0.687 mV)       0.057% (0.688 mV)
DRC markers                    0                       0
LVS items                      12 of 12                12 of 12
mutants caught                 28 of 30, 15 of 20      28 of 30, 15 of 20
wire length (m)                9.783                   9.786
============================== ======================= =======================

What is held to the base
------------------------

Sign-off's [frozen] table holds the ports, the logic, the clock tree, the
pins, their order and the outline. Its placement item would also hold
every cell of the base in place, macros included, but the ECO moves one
cell: rebuffer111619, which it resizes from sg13g2_buf_4 to sg13g2_buf_16,
is put one row up (run fz1, ``fail placement: 1 changes: rebuffer111619
(was 2920.32 771.12 MX, is 2920.32 782.46 R0)``). The count script now
lists such a cell as resized and moved. The table therefore keeps its six
items, and ``make flight-frozen`` (``scripts/check_frozen_layout.py``)
compares the two final DEFs for the rest. It fails on any macro whose
master, place or orientation differs, and on any difference in the supply
nets' special wiring, which holds the grid on Metal1 to TopMetal1 with its
vias (93,856 wires and vias on VDD and VSS). On the flight layout it
passes. On a copy with u_ring_port_0's memory moved 5 um east and one
TopMetal1 strap of VDD removed it fails::

    FAIL  macro u_ring_port_0.u_ram.macro: was ('RM_IHPSG13_1P_512x64_c2_bm_bist', 'FIXED', '40320', '2156040', 'N'), is ('RM_IHPSG13_1P_512x64_c2_bm_bist', 'FIXED', '45320', '2156040', 'N')
    FAIL  supply net VDD: 1 wires missing after the ECO (TopMetal1 1), e.g. TopMetal1 5000 + SHAPE STRIPE ( 2912080 11120 ) ( 2912080 2347600 )
    frozen layout: FAIL

It also fails on a DEF cut short (``no complete COMPONENTS section``).

The clock report as a gate
--------------------------

``make signoff`` and ``make signoff-flight`` used to run the clock report
with its failure ignored. Both now run ``make clock-gate`` or ``make
flight-clock-gate``, which judge the report as the route gate does: a miss
passes only where ``signoff/pending`` lists ``clock_tree`` or
``flight_clock_tree``. The report is remade when a limit changes. With a
limit of 2.5 ns on route9's insertion delay and one of 0.2 ns on the
flight layout's skew both gates failed (``FAIL  clock_tree: clk_core
insertion delay 2.855 ns limit 2.500 ns``, ``FAIL  flight_clock_tree: ...
clk_core skew 0.329 ns limit 0.200 ns``), and at the real limits both
passed.

Thread count
------------

The flight layouts were built at four threads, and the base at six.
``flight.mk`` now pins the ECO at four threads (``FLIGHT_THREADS``) and
the Makefile's default is six, so that ``make signoff`` rebuilds both
revisions as they were signed off. ``make flight`` into an empty folder
(flightchk) gave the flight layout's DEF, GDS and netlist byte for byte.

Not run
-------

Power, IR drop and gate-level simulation were not run on route8's flight
layout, nor the four-state reset check on either, which reads the RTL and
the synthesized netlist that the ECO leaves as they are. The kit's own LVS
and DRC stand-ins of earlier runs are no longer needed, since sign-off's
DRC and LVS pass on the flight layout (flight12).
