Layout with the corrected detector: route18, tim18, record18, flight18, frecord18
=================================================================================

The detector change (runs/detector.rst) adds a five-bit frame count per
channel, a rounded step and a gate on the hit flags, so the base layout was
built again from synthesis with the flow and settings of route17, and the
flight ECO was run again on it. Nothing in the floorplan, the layout
scripts or their settings changed. The comment of the layout constraints
changed, which is part of every stage's checksum.

route18
-------

``make final`` at six threads on commit 17672dc (the RTL, constraints and
flow of that commit; the testbench and documents changed after it), in the
project's build folder:

============================= ============= =============
figure                        route17       route18
============================= ============= =============
synthesized cells             123,076       123,350
final cells without fill      157,535       156,292
tie cells                     6,600         6,603
clock gates                   2,962         2,971
global-route overflow         434 (295)     484 (319)
router markers                0             0
flow setup / hold slack (ns)  +0.03 / +0.09 +0.22 / +0.10
insertion delay (ns)          2.887         2.930
skew (ns)                     0.401         0.346
hold buffers                  0.39%         0.47%
============================= ============= =============

The overflow is in tracks, with the edges in brackets, summed from the
global router's congestion report. The cells are from
``scripts/cell_kinds.py`` (cells18, the command of runs/cells.rst). The
clock report::

    clk_core insertion delay  2.930 ns  limit 3.000 ns
    clk_core skew             0.346 ns  limit 0.600 ns  over 29648 sinks
    hold buffers              0.47 %    limit 2.00 %  1554 cells, 14822 of 3176203 um2
    PASS

The route gate passed with no failure. The insertion delay is 43 ps
longer than route17's and still 330 ps over the specification's target.

tim18
-----

``signoff run signoff/ief.toml --only slack,electrical,clocks`` on route18
passed all three: setup +0.217 ns at the slow corner, hold +0.077 ns at the
fast corner, skew 0.320 ns and clock latency 2.800 ns as sign-off measures
them. route17 had +0.011 ns of setup. The five worst setup paths of record18
(``scripts/worst_paths.py``, functional mode, slow corner):

======================================= ================================================ ========== ===============
start                                   end                                              slack (ns) depth (buffers)
======================================= ================================================ ========== ===============
lanes[0].u_lane.fill.angle[7]           lanes[0].u_lane.fill.cos_minus_sin[15]           +0.217     32 (6)
u_ring_port_7.u_ram.macro               u_ring_port_7.captured[48]                       +0.220     2 (2)
u_ring_port_7.u_ram.macro               u_ring_port_7.captured[38]                       +0.221     2 (2)
u_ring_port_7.u_ram.macro               u_ring_port_7.captured[63]                       +0.222     2 (2)
u_ring_port_0.u_ram.macro               u_ring_port_0.captured[3]                        +0.229     0 (0)
======================================= ================================================ ========== ===============

and hold at the fast corner:

=========================================== ========================== ========== ===============
start                                       end                        slack (ns) depth (buffers)
=========================================== ========================== ========== ===============
u_ring_bus_b.ring_write_data[6]             u_ring_port_5.u_ram.macro  +0.077     6 (6)
u_ring_bus_b.ring_write_data[56]            u_ring_port_5.u_ram.macro  +0.083     3 (3)
u_ring_bus_a.ring_write_data[11]            u_ring_port_3.u_ram.macro  +0.092     5 (5)
u_ring_bus_a.ring_read_address[1]           u_ring_port_3.u_ram.macro  +0.092     3 (2)
u_excise.read_half                          u_excise.mask_memory.macro +0.093     4 (3)
=========================================== ========================== ========== ===============

The lanes' transform multiply-accumulate and the detector's running power,
which limited route17, are no longer among the worst five. The netlist is a
new synthesis, and placement and repair took other choices; we did not
trace the gain to one cause.

record18
--------

``make signoff-base SIGNOFF_ARGS=--record`` at commit 1bd617b (the
documents of the next commits were being written, and the sign-off reads
none of them) rebuilt nothing, passed the clock gate, both four-state reset
checks, the engine start-state check and the scan flush through 16 chains,
and ended::

    SIGNOFF PASS ief: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=73.721 period_ns=7.692 setup_slack_ns=0.21749 hold_slack_ns=0.077073 ...

Power 73.72 mW against the 80 mW goal (72.96 mW on route17), IR drop
0.0684% on VDD (0.821 mV) and 0.0356% on VSS, 0 DRC markers, LVS 12 of
12, 0 of 157,037 signal nets open, the worst slew 0.849 ns, all eleven
testbench runs passing on the synthesized and the final netlist from three
random starts and all ones, mutants 28 of 30 and 15 of 20, lines 97.7% and
branches 96.0%. The figures are in runs/signoff.csv.

flight18
--------

``make flight`` (four threads) on route18 added 868 cells and resized one
(rebuffer33632, sg13g2_buf_1 to sg13g2_buf_16, which also moved): 869 of
156,292 standard cells, 0.56%.

``make signoff-flight SIGNOFF_ARGS=--record`` (frecord18), after record18
on the same layouts and commit, passed the flight clock report (insertion
delay 2.929 ns, skew 0.346 ns, hold buffers 0.64%), the count, the
equivalence with the base netlist, the frozen macros and grid
and the scan flush through 16 chains, and ended::

    SIGNOFF PASS ief_flight: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=73.739 period_ns=7.692 setup_slack_ns=0.21749 hold_slack_ns=0.075283 ...

Power 73.74 mW, worst slew 0.686 ns against 0.75 ns, IR drop as on the
base, 0 DRC markers, LVS 12 of 12, 0 of 157,905 nets open, and the frozen
table of the base held (868 added, one resized and moved, 1,895 nets
routed again). The figures are in runs/signoff.csv.

Both runs' equivalence check of the RTL with the netlist passed with the
note ``not a full proof: 1210 of 92386 compare points rest on 20000
random cycles``, on the lanes' transform multiply-accumulate registers.
The project's own equivalence step (``make equivalence``, run by CI in
ci19) proves the RTL equal to the synthesized netlist and that netlist
equal to the final one, with scan_en and test_mode held at 0, and leaves
no compare point to simulation.

Views, arrivals, port slacks and pins
-------------------------------------

``make views-flight`` (views18 and fviews18, four threads) wrote both
revisions' views, passed the pin check of each abstract (140 pins) and
``make views-compare`` (same outline and pins). The layout tool's runs that
write the slow models read setup +0.22 ns and hold +0.21 ns on the base.

``flow/clock_insertion.tcl`` (arr18 on route18, farr18 on flight18,
functional mode, slow and fast corner, two threads each) gave the figures
of the integration notes, section Clocks:

::

    clock     corner sinks  count       min       max      mean
    clk_core  slow   flop   29636     2.497     2.790     2.674
    clk_core  slow   sram      12     2.460     2.720     2.562
    clk_pkt   slow   flop      89     0.767     0.772     0.769

The shift mode was not run. ``flow/port_slacks.tcl`` in sta at two threads,
with ``scripts/compare_port_slacks.py`` (ports18), compared each hand-off
file with the constraints it came from, in both modes, both revisions and
at the slow and the fast corner, over 136 ports each. The largest
difference was 0.364 ps (hold at chan_data[10], base, functional mode, slow
corner). ``scripts/pin_table.py build/flow/final.def --same-as
build/flight/final.def`` (pins18) gave the pin table of the integration
notes and found the same 140 pins in the flight DEF. Against route9 the scan
and test pins on the south edge and the channelizer pins on the west edge
sit at other positions. The commands are those of runs/clocks.rst and
runs/views.rst with the build folders of this run.

ci19
----

``.ci/run`` on a clean clone of commit 41f353a, with an empty HOME, passed
all eleven steps in 17 min 56 s (``ci: 11 passed, 0 failed``). Both
equivalence jobs passed with exit 0: the RTL against the synthesized
netlist and the synthesized against the final netlist. Its
final DEF and GDS equal route18's byte for byte (sha256 45d14097... and
ea906406...).
