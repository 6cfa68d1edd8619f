Layout with the coded bin powers: route20, record20, flight20, frecord20
======================================================================

The coded bin powers (runs/binpower.rst) change the detector's logic, so
the base layout was built again from synthesis with the flow and settings
of route19, and the flight ECO was run again on it. Nothing in the
floorplan, the constraints, the layout scripts or their settings changed.

route20
-------

``make route-gate`` at six threads on the RTL of commit d2459c6, in the
project's build folder, took 6 min 45 s:

============================= ============= =============
figure                        route19       route20
============================= ============= =============
synthesized cells             123,168       128,254
flip-flops                    29,731        29,988
final cells without fill      159,072       161,801
tie cells                     6,573         6,590
clock gates                   2,971         3,005
global-route overflow         1,820 (1,127) 1,136 (584)
router markers                0             0
flow setup / hold slack (ns)  +0.23 / +0.10 +0.17 / +0.09
insertion delay (ns)          2.616         2.765
skew (ns)                     0.407         0.401
hold buffers                  0.33%         0.36%
============================= ============= =============

The overflow is in tracks, with the edges in brackets, the sum of the
congestion field of the global router's report as for route19. The cells
are from ``scripts/cell_kinds.py`` (cells20, the command of
runs/cells.rst). The clock report::

    clk_core insertion delay  2.765 ns  limit 3.000 ns
    clk_core skew             0.401 ns  limit 0.600 ns  over 29911 sinks
    hold buffers              0.36 %    limit 2.00 %  1176 cells, 11647 of 3245323 um2
    PASS

The route gate passed with no failure. The coded powers cost about 5,100
synthesized cells and 257 flip-flops: the code and value conversions
(barrel shifts and leading-one searches), the 38-bit step sums and frame
powers, the 5 by 32-bit hit limits and the two register stages. Synthesis
reported its worst path from the bin power's new register through the
coding into the 32 entries of the queue (-2.57 ns before buffering, against
-2.21 ns for route19's clip on the same path), which the layout's repair
closed. The insertion delay is 149 ps longer than route19's and 165 ps over
the specification's target of 2.6 ns, with 257 more clock sinks. We did not
trace it to one cause. The overflow is lower than route19's and, as there,
mostly vertical.

record20
--------

``make signoff-base SIGNOFF_ARGS=--record`` at commit b67e7c3 (the RTL of
d2459c6, with the testbench and documents after it) rebuilt nothing,
passed the clock gate, both four-state reset checks, the engine start-state
check and the scan flush through 16 chains, and ended after 86 minutes::

    SIGNOFF PASS ief: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=75.33 period_ns=7.692 setup_slack_ns=0.14473 hold_slack_ns=0.080049 ...

Power 75.33 mW against the 80 mW goal (74.60 mW on route19), IR drop
0.0517% on VDD (0.620 mV) and 0.0446% on VSS (0.535 mV), 0 DRC markers,
LVS 12 of 12, 0 of 162,560 signal nets open, the worst slew 0.904 ns
(rebuffer33424/A), all twelve testbench runs passing on the synthesized
and the final netlist from three random starts and from all ones, mutants
28 of 30 and 15 of 20, lines 97.7% and branches 96.0%. The gate-level
detector and quiet runs took 640 to 740 s each, against 30 to 100 s for
the other runs, which made the whole run 24 minutes longer than
record19. Its equivalence check of the RTL with the netlist passed with
the note ``not a full proof: 1382 of 93177 compare points rest on 20000
random cycles``, on the lanes' transform multiply-accumulate registers
(1,213 on route19), and found no difference in 64 random runs of 20,000
cycles. The figures are in runs/signoff.csv.

The five worst setup paths (``scripts/worst_paths.py`` on
``timing/func/slow_1p08V_125C/setup.rpt``) are all ring port 4's capture
registers, +0.145 to +0.149 ns with no buffer between the macro and the
register, as on route19 (ring port 7 there). The report holds five paths
of the clock, so the detector's new paths are not ranked. The worst hold
paths at the fast corner are the floor memory's address and the ring
write data and address registers into their macros, +0.080 to +0.090 ns.

flight20
--------

``make flight flight-count`` (four threads) on route20 took 2 min 2 s. It
added 658 cells and resized one (rebuffer43635, sg13g2_buf_1 to
sg13g2_buf_16, moved by legalization): 659 of 161,801 standard cells,
0.41%.

``make signoff-flight SIGNOFF_ARGS=--record`` (frecord20), after record20
on the same layouts and commit, passed the flight clock report, the count,
the equivalence with the base netlist, the frozen macros and grid and the
scan flush through 16 chains, and ended after 79 minutes::

    SIGNOFF PASS ief_flight: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=75.339 period_ns=7.692 setup_slack_ns=0.14504 hold_slack_ns=0.060017 ...

The flight clock report read an insertion delay of 2.765 ns, skew 0.400 ns
and hold buffers 0.47%. Power 75.34 mW, worst slew 0.680 ns against
0.75 ns, hold +0.060 ns against the flight revision's 60 ps of hold
uncertainty, IR drop as on the base, 0 DRC markers, LVS 12 of 12, 0 of
163,218 nets open, and the frozen table of the base held (no change to
ports, logic, clock tree, pins, pin order or outline). The equivalence
check carried the same note as record20 (1,382 compare points on 20,000
random cycles). The figures are in runs/signoff.csv.

Views, arrivals, port slacks and pins
-------------------------------------

``make views views-flight views-compare`` (views20 and fviews20) wrote
both revisions' views, passed the pin check of each abstract (140 pins)
and found the same outline and pins in both. ``flow/clock_insertion.tcl``
(arr20 on route20, farr20 on flight20, functional mode, slow and fast
corner, two threads each) gave the figures of the integration notes,
section Clocks::

    clock     corner sinks  count       min       max      mean
    clk_core  slow   flop   29899     2.384     2.634     2.497
    clk_core  slow   sram      12     2.252     2.634     2.372
    clk_pkt   slow   flop      89     0.598     0.604     0.600

The shift mode was not run. ``flow/port_slacks.tcl`` in sta at two threads,
with ``scripts/compare_port_slacks.py`` (ports20), compared each hand-off
file with the constraints it came from, in both modes, both revisions and
at the slow and the fast corner, over 136 ports each. The largest
difference was 0.172 ps (setup at chan_data[21], flight, shift mode, slow
corner). ``scripts/pin_table.py build/flow/final.def --same-as
build/flight/final.def`` (pins20) gave the pin table of the integration
notes and found the same 140 pins in the flight DEF. Against route19 the
channelizer pins on the west edge moved from 600 to 749 um to 669 to
885 um and clk_pkt from 450 to 424 um among the result port's pins. The
commands are those of runs/clocks.rst and runs/views.rst with the build
folders of this run.

ci22
----

``.ci/run`` on a clean clone of commit efb545e, with an empty HOME, passed
all eleven steps in 18 min 7 s (``ci: 11 passed, 0 failed``), against 15
min for ci21. Its bench check ended after 68 s and its mutation check
after 321 s. Both equivalence jobs passed with exit 0: the RTL against the
synthesized netlist and the synthesized against the final netlist. Its final DEF and
GDS equal route20's byte for byte (sha256 6b62a208... and e227be39...).
