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
