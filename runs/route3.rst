Routing: groute3 and route3
===========================

route2 left three kinds of misses that all came from the layout flow rather
than the RTL: shift-mode timing that was never repaired, slews that the
flow's own timing did not see, and a global route that overflowed. This
round went after the causes, one change each, and judged them at global
routing before committing to a detailed route.

Constraints of the layout
-------------------------

The flow read ``constraints/func.sdc``, which holds scan_en, test_mode and
the scan inputs at 0 by case analysis. Repair then never touched the
reset-bypass paths, which carry rst_core_n straight to the clear pins in
shift, nor the scan inputs, and the router buffers no net of a port under
case analysis. The layout now reads ``constraints/flow.sdc``: the functional
mode with those pins free, the scan ports on the channelizer's budgets, and
scan_en and test_mode bounded like the resets. Sign-off still reads func and
shift, each with its own case analysis. A first try (flow4) bounded the path
from test_mode through the scan_out gates to the scan_out ports, which can
never meet a 9 ns output budget. It is a static control path, so it is now a
false path, and the reset paths met with 0.89 ns to spare after the tree.

Tie cells
---------

Synthesis gives one tie cell for every constant pin, and about 28,000 clear
pins of registers without a reset hang on it. Timing-driven placement built
a buffer tree for that net, whose slews the router's timing reports as zero,
because a constant net never switches. Sign-off measures them all the same:
most of route2's 429 slew misses (worst 2.37 ns) were on such trees of
sg13g2_buf_1 and sg13g2_inv_1 cells driving 0.35 pF of detoured wire. Each
constant pin now gets its own tie cell ahead of global placement, and the
ports are buffered once the scan chains are stitched.

Congestion between the macro channels
-------------------------------------

The congestion map of route2 had one hot column: the 20 um gap between the
two ring columns, beside the middle rows of rings, with 1,588 of the 3,520
tracks of overflow. Tracing the nets that cross the middle rows showed ring
bus b's read data (64), write data and addresses (about 45) and its other
controls, because the placer keeps bus b's registers in channel A next to
the scheduler while its rings face channel B. Routability-driven placement
alone changed little. The gap went to 50 um (groute3), which moved the west
strip's share into the gap but left 1,446 tracks there, and then to 100 um
(route3), which the spine pays for (517 um instead of 596). Floor and mask
moved flush with the east edge, which opened the way from the lane band down
to the egress band onto the spine. A fence that kept bus b's registers in
channel B was tried too: its read data then crossed to the scheduler
instead, setup fell to -1.16 ns after global-route repair and the gap still
overflowed, so it was dropped.

=========== ========== ===================== ============== ============
run         gap (um)   overflow (tracks)     in the gap     setup, hold
=========== ========== ===================== ============== ============
route2      20         3,520 on 2,009 edges  1,588          +0.39, +0.06
groute3     50         2,036 on 977 edges    1,446          +0.26, +0.10
fence try   50         2,460                 about 1,700    -1.16, -0.09
route3      100        468 on 365 edges      25             +0.18, +0.10
=========== ========== ===================== ============== ============

Setup and hold are the flow's own figures after repair on the global routes.

Router markers
--------------

Detailed routing of route3 kept coming back to about 12 to 19 markers, all
within 25 um of each other at the pin edge of lane 1's workspace, at x 2639
to 2661 um and y 754.6 to 756.5 um. That is where the macro's 30 control and
address pins (A_ADDR, A_CLK, A_MEN, A_REN, A_WEN and the BIST inputs, which
are tied) sit 0.51 um apart, off the 0.48 um Metal2 track pitch, under six
Metal4 supply pins that end at the same edge. route2 left its markers in the
same place. Lane 0's workspace has the same cluster facing down and routes
clean. A trial that moved lane 1's workspace up by 0.32 um, to put its pin
edge 0.08 um outside a Metal3 track as lane 0's is, made it worse (68 markers
along the whole edge after five passes), so it was dropped.

Result
------

route3 is the flow of commit 0162602. At the end of detailed routing and
repair on extracted wires the flow reads::

    worst slack max 0.02      (setup, slow corner)
    worst slack min 0.05      (hold, fast corner)
    12 router markers, all at lane 1's workspace pin cluster
    clk_core insertion delay  3.062 ns  limit 3.000 ns
    clk_core skew             0.433 ns  limit 0.600 ns  over 29608 sinks
    hold buffers              0.35 %    limit 2.00 %  1088 cells

Against route2 the skew now passes (0.704 ns before), while the insertion
delay grew by 59 ps. The reset tree and the scan inputs are now timed, the
ports are buffered, and the scan flush passes on all 16 chains of the
routed netlist. Both equivalence jobs pass in 33 s in all.

CI (ci3) ran ``.ci/run`` on a clean clone of 0162602 at six threads and
passed all ten steps in 70 minutes. Its databases equal those of route3 up
to global routing. route3's own detailed routing ran at eight threads and
placed 9 more antenna diodes, so the two routed layouts differ in those
cells, with the same 12 markers, the same final slack and the same clock
report. The sign-off run full3 read route3's eight-thread layout.

Sign-off run full3
------------------

full3 is the whole run of the sign-off command on route3
(``signoff run signoff/ief.toml -D layout=build/flow6 -j 8``). The checks
that had reported when this record was written::

    PASS  lock, design, size, bench, placement, structure, antenna, grid,
          coverage, crossings, corners
    FAIL  equiv        6 of 7: only the pending row ief:equiv, which has
                       nothing left to cover (removed)
    FAIL  parasitics   1 of 187266 loaded nets have no or partial parasitics: _012578_
    FAIL  electrical   slew/func/slow_1p08V_125C: 3 pins over; worst output92546/A 1.188 ns
    FAIL  slack        setup/func/slow_1p08V_125C: -0.40241 ns,
                       u_sched.forward_index_a[2][1] to u_ingress.u_history_1.read_data_a[16];
                       4 of 64959 endpoints miss

Shift setup, recovery and hold, and the port buffers now pass, so their
pending rows went. The setup miss is the history read select, whose repeaters
are sg13g2_buf_1 and buf_2 cells on 80 to 130 fF, where the flow's own
timing read +0.02 ns. The routed repair keeps no setup margin, and the
sign-off command's coupled extraction reads such nets slower, so the next
round should keep one. In the sign-off command's SPEF the A1 pin of
_103038_ on net _012578_ has no resistance path to the driver, although the
DEF shows a via on each of the five pins. The router reports no marker
there, so this needs a look at the pin access and most likely a reroute
by ECO.

full3 had run for over two hours when this session ended, and had not
reported gatesim, mutants, macros, routing, activity, power, IR drop, DRC,
LVS, clocks, sdc, constrained and exceptions. Of its gate-level runs, 34 of
the 40 started on the synthesized netlist and 5 of the 10 started on the
final netlist had passed, and none had failed. Its routing check had found
68 and 79 single-net spacing and minimum-width markers in the first two of
its strips, which the router's own count does not include. The whole run on
route2 (full2) was stopped after two and a half hours in the same phase, so
DRC, LVS, power and IR drop have not yet been read on any layout. A whole
run needs the machine to itself and more time than this session had left
after the layout.
