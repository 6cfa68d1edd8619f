Layout with the finer bin power: route19, record19, flight19, frecord19
=======================================================================

The bin power change (runs/quiet.rst) alters the detector's logic, so the
base layout was built again from synthesis with the flow and settings of
route18, and the flight ECO was run again on it. Nothing in the floorplan,
the constraints, the layout scripts or their settings changed.

route19
-------

``make route-gate`` at six threads on commit 31b58a1, in the project's
build folder:

============================= ============= =============
figure                        route18       route19
============================= ============= =============
synthesized cells             123,350       123,168
final cells without fill      156,292       159,072
tie cells                     6,603         6,573
clock gates                   2,971         2,971
global-route overflow         484 (319)     1,820 (1,127)
router markers                0             0
flow setup / hold slack (ns)  +0.22 / +0.10 +0.23 / +0.10
insertion delay (ns)          2.930         2.616
skew (ns)                     0.346         0.407
hold buffers                  0.47%         0.33%
============================= ============= =============

The overflow is in tracks, with the edges in brackets, summed from the
global router's congestion report as for route18. The cells are from
``scripts/cell_kinds.py`` (cells19, the command of runs/cells.rst). The
clock report::

    clk_core insertion delay  2.616 ns  limit 3.000 ns
    clk_core skew             0.407 ns  limit 0.600 ns  over 29654 sinks
    hold buffers              0.33 %    limit 2.00 %  1026 cells, 10422 of 3200003 um2
    PASS

The route gate passed with no failure. The insertion delay is 314 ps
shorter than route18's and 16 ps over the specification's target of
2.6 ns. The netlist is a new synthesis, and placement and the clock tree
took other choices; we did not trace the change to one cause.

The overflow is almost four times route18's, nine tenths of it vertical.
The largest groups are in the channel between the two columns of ring
ports (x 800 to 1,000 um, y 800 to 1,400 um, 624 tracks) and in the east
channel between the detector's and lanes' memories and the die edge
(x 2,909 to 3,053 um, y 490 to 2,088 um, 471 tracks). Detailed routing cleared it with
no router marker and sign-off found no open net and no DRC marker, so the
layout was kept. It is the first thing to look at if a later netlist does
not route.

record19
--------

``make signoff-base SIGNOFF_ARGS=--record`` at commit 31b58a1 rebuilt
nothing, passed the clock gate, both four-state reset checks, the engine
start-state check and the scan flush through 16 chains, and ended::

    SIGNOFF PASS ief: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=74.599 period_ns=7.692 setup_slack_ns=0.21188 hold_slack_ns=0.083216 ...

Power 74.60 mW against the 80 mW goal (73.72 mW on route18), IR drop
0.0469% on VDD (0.563 mV) and 0.0378% on VSS (0.454 mV), 0 DRC markers,
LVS 12 of 12, 0 of 159,822 signal nets open, the worst slew 0.868 ns, all
twelve testbench runs passing on the synthesized and the final netlist,
mutants 28 of 30 and 15 of 20, lines 97.7% and branches 96.0%. Its
equivalence check of the RTL with the netlist passed with the note ``not a
full proof: 1213 of 92404 compare points rest on 20000 random cycles``, on
the lanes' transform multiply-accumulate registers, as on route18. The
figures are in runs/signoff.csv.

The five worst setup paths (``scripts/worst_paths.py`` on
``timing/func/slow_1p08V_125C/setup.rpt``) are all ring port 7's capture
registers, +0.212 to +0.228 ns with no buffer between the macro and the
register. The worst hold paths at the fast corner are ring and floor memory
address registers into their macros, +0.083 to +0.090 ns.

flight19
--------

``make flight flight-count`` (four threads) on route19 added 686 cells and
resized one in place (rebuffer62872, sg13g2_buf_1 to sg13g2_buf_16): 687 of
159,072 standard cells, 0.43%.

``make signoff-flight SIGNOFF_ARGS=--record`` (frecord19), after record19
on the same layouts and commit, passed the flight clock report, the count,
the equivalence with the base netlist, the frozen macros and grid and the
scan flush through 16 chains, and ended::

    SIGNOFF PASS ief_flight: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=74.621 period_ns=7.692 setup_slack_ns=0.21166 hold_slack_ns=0.068059 ...

The flight clock report read an insertion delay of 2.614 ns, skew 0.404 ns
and hold buffers 0.40%. Power 74.62 mW, worst slew 0.679 ns against
0.75 ns, hold +0.068 ns against the flight revision's 60 ps of hold
uncertainty, IR drop as on the base, 0 DRC markers, LVS 12 of 12, 0 of
160,508 nets open, and the frozen table of the base held (no change to
ports, logic, clock tree, pins, pin order or outline). The equivalence
check carried the same note as record19 (1,213 compare points on 20,000
random cycles). The figures are in runs/signoff.csv.

Views, arrivals, port slacks and pins
-------------------------------------

``make views views-flight views-compare`` (views19 and fviews19) wrote
both revisions' views, passed the pin check of each abstract (140 pins)
and found the same outline and pins in both. ``flow/clock_insertion.tcl``
(arr19 on route19, farr19 on flight19, functional mode, slow and fast
corner, two threads each) gave the figures of the integration notes,
section Clocks::

    clock     corner sinks  count       min       max      mean
    clk_core  slow   flop   29642     2.272     2.492     2.364
    clk_core  slow   sram      12     2.104     2.402     2.222
    clk_pkt   slow   flop      89     0.637     0.647     0.642

The shift mode was not run. ``flow/port_slacks.tcl`` in sta at two threads,
with ``scripts/compare_port_slacks.py`` (ports19), compared each hand-off
file with the constraints it came from, in both modes, both revisions and
at the slow and the fast corner, over 136 ports each. The largest
difference was 0.432 ps (setup at scan_out[11], base, shift mode, slow
corner). ``scripts/pin_table.py build/flow/final.def --same-as
build/flight/final.def`` (pins19) gave the pin table of the integration
notes and found the same 140 pins in the flight DEF. Against route18 the
channelizer pins on the west edge moved from 1,226 to 1,472 um to 600 to
749 um, clk_pkt moved into the result port's pins, and clk_core and
rst_core_n swapped places. The commands are those of runs/clocks.rst and
runs/views.rst with the build folders of this run.

ci20
----

``.ci/run`` on a clean clone of commit b76915e, with an empty HOME, passed
all eleven steps in 14 min 19 s (``ci: 11 passed, 0 failed``). Both
equivalence jobs passed with exit 0: the RTL against the synthesized
netlist and the synthesized against the final netlist. Its final DEF and
GDS equal route19's byte for byte (sha256 3a55c8dd... and 8bedd9d3...).

ci21 is the same on a clean clone of commit 82a30b3, whose changes after
b76915e are documents, run records and the text of the pending tie-cell
row: 11 of 11 steps in 15 min 15 s, both equivalence jobs passing, and the
same DEF and GDS sha256.
