Repeatable routing and a shorter clock tree: route4 to route7
=============================================================

This session's build started from an empty build folder, so the flow was
rebuilt from synthesis at commit de58170. The runs below found that the
routed layout was not repeatable, fixed that and the router's last markers
at their cause, and then brought the clock insertion delay well under its
limit.

route4 and route5: the same inputs, another layout
--------------------------------------------------

route4 is ``make final`` at de58170 and eight threads, the inputs of route3
and eco1 unchanged up to the ECO stage. Detailed routing again stopped on
its 1200 s bound with 14 markers at lane 1's workspace pins, and several of
its later calls inside the routed repair stopped on the same bound, one of
them before its first iteration. The ECO then cleared the markers as in eco1, but the
clock report failed::

    clk_core insertion delay  3.093 ns  limit 3.000 ns
    clk_core skew             0.331 ns  limit 0.600 ns  over 29608 sinks
    hold buffers              0.36 %    limit 2.00 %  1098 cells, 12062 of 3391734 um2
    FAIL

route3 and eco1 had read 2.984 ns on the same inputs. The routes differ
only in where the wall-clock bound stopped each call, which depends on the
load on the machine. route5, the same build at six threads, was stopped in
detailed routing once the cause was clear; its first routed repair round
reported the same figures as route4's.

route6: the markers' cause moved ahead of routing
-------------------------------------------------

Commits 7ea4e5f and 279f554. Two changes:

* The supply via stacks within 2 um of a macro's signal pins, which eco1
  found to cause every router marker, now go in the global-routing stage,
  before any wire is laid (``flow/pin_vias.tcl``, sourced by that stage and
  by the ECO; 47 via shapes, as before). The ECO still runs the same code
  and finds none left.
* Detailed routing is bounded by 32 iterations per call; the wall-clock
  bound is raised to 3600 s and only guards against a runaway route.

Detailed routing then closed with no marker in 57 s, and the whole stage,
routed repair included, took about three minutes where route4's took about
75. Flow setup +0.24 ns and hold +0.07 ns after the ECO, which changed 25
cells. The clock report still failed at 3.077 ns.

route7: clock gates at their registers
--------------------------------------

A trace of route6's latest clk_core sink (a scratch script, not kept) showed
the cause of the late tree. The sink is a flop of the ingress history
index at (1791, 1028) um, 140 um from the trunk's end at (1770, 1168) um.
Its clock went from the trunk's end north to (1400, 1739) um, back south,
north again to a clock gate at (1543, 1652) um, and from there through the
gate's own tree back south to the flop: 15 buffers and the gate. Placement
puts each of the 4,689 clock gates near its enable logic, and the tree
below a gate starts wherever the gate is.

Commit a1a3deb moves each clock gate to the centroid of the cells it
clocks before the tree is built, and legalizes. route7 is the flow at that
commit, six threads, from route5's placed database (identical to the
placement that a six-thread build makes):

============================== ============ ============ ============
figure                         route4       route6       route7
============================== ============ ============ ============
router markers before the ECO  14           0            0
router markers after the ECO   0            0            0
cells changed by the ECO       58           25           29
flow setup / hold (ns)         +0.18/+0.04  +0.24/+0.07  +0.25/+0.10
clk_core insertion delay (ns)  3.093        3.077        2.671
clk_core skew (ns)             0.331        0.311        0.366
hold buffers                   0.36%        0.47%        0.31%
clock report                   FAIL         FAIL         PASS
global-routing overflow        359 tracks   299 tracks   325 tracks
                               on 317 edges on 276 edges on 273 edges
============================== ============ ============ ============

Overflow is over the derated capacity of the global-routing stage, as in
the earlier rows of the runs table.

route7b repeated route7 from the same placed database in a folder of its
own: its final DEF and netlist are byte for byte those of route7, and so
is its clock report.

On route7 the CI steps that follow the layout pass: the route gate (0
router markers, flow setup +0.250 ns, hold +0.100 ns, clock report PASS),
both equivalence jobs (EQUIVALENT, exit 0) and the hand-off views (140 pins
in the abstract and in the layout), run eqv7.

Sign-off on route7
------------------

tim7 ran fifteen of the sign-off command's checks on route7 with two jobs,
and all passed (excerpt of its output)::

    PASS  structure    6 of 6 items passed, 161 s
    PASS  antenna      1 of 1 items passed, 388 s
    PASS  equiv        6 of 6 items passed, 392 s
    PASS  grid         7 of 7 items passed, 637 s
    PASS  crossings    7 of 7 items passed, 731 s
    PASS  placement    3 of 3 items passed, 1106 s
    PASS  macros       15 of 15 items passed, 2070 s
    PASS  electrical   19 of 19 items passed, 2089 s
    PASS  parasitics   3 of 3 items passed, 2094 s
    PASS  corners      12 of 12 items passed, 2102 s
    PASS  slack        39 of 39 items passed, 2103 s
    PASS  exceptions   3 of 3 items passed, 2934 s
    PASS  constrained  19 of 19 items passed, 2934 s
    PASS  clocks       16 of 16 items passed, 2935 s
    PASS  sdc          23 of 23 items passed, 2935 s
    figures: die_area_um2=7.2188e+06 core_area_um2=7.1023e+06 cell_area_um2=3.3894e+06 period_ns=7.692 setup_slack_ns=0.24321 hold_slack_ns=0.087675 timed_endpoints=1.3388e+05 exceptions=23 excepted_endpoints=5506 max_delays_ns=7.692

The scan flush passes through all 16 chains of route7's routed netlist
(``scan flush: 16 passed, 0 failed``).

pwr7 ran the power and IR checks on route7, and both passed::

    PASS  power        4 of 4 items passed, 1692 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 2678 s
            note: static, with ideal supplies: VDD over its 31 pin shapes on TopMetal1; VSS over its 31 pin shapes on TopMetal1
    figures: power_mw=99.33

Its report gives clock power 43.6 mW, sequential 42.0 mW, combinational
8.8 mW, macros 4.9 mW and leakage 0.05 mW over a workload of 634 us, and a
worst static drop of 0.0595% (0.714 mV) against the 3% limit. pwr4 had read
98.39 mW and 0.0575% on route4, with macros passing there too.

CI on a clean clone
-------------------

ci7 ran ``.ci/run`` on a clean clone of commit a1a3deb with an empty HOME:
all ten steps passed (``ci: 10 passed, 0 failed``) in 26 minutes, and its
final DEF is byte for byte route7's.

DRC and LVS: decks6
-------------------

decks6 is ``signoff run ... --only drc,lvs`` on route4's layout, started
right after route4 with the machine nearly idle. Both checks first hold the
GDS to the database. That step ran in the sign-off command's own process,
on one core and grew to 30 GB. Within its first 45 minutes it wrote the
database's instance listing (412,561 instances, fillers included) and its
shape listing, and made an empty folder for DRC; for the two and a half
hours after that it wrote nothing more, and neither DRC nor LVS reported.
A second such run on route6 was stopped after a few minutes, when the
first one's growth left the machine under 2 GB free. decks6 itself was
stopped after 3 h 12 min, on a layout that route7 had replaced, so that the
machine was free for the kit's deck below before the session's end. DRC
and LVS therefore still have no sign-off reading on any layout of this
design; such a run needs the machine to itself for longer than was left.

OpenROAD's checker over the whole die: mark4
--------------------------------------------

The sign-off routing check runs OpenROAD's detailed-router checker on the
DEF and, after it, a long trace of all shapes; full5 had reported 68 and 79
markers in two of its three strips and then held one core and 35 GB for
hours. To see every marker at once, OpenROAD's checker ran in a scratch
session on route4's final DEF, with the technology, cell and SRAM LEFs, on
four threads (577 s). It reported 44 markers: 20 Metal Spacing and 24 Min
Width, 37 of them on Metal2 and the rest on the clock trunk's Metal4 and
Metal5 wires. 43 of them lie on a patch that the router
wrote into the DEF as a RECT of the same net and layer, and the patch makes
the merged metal sound:

* net _006351_, Metal Spacing at (2984.74-2984.83, 1415.15-1415.40) um: a
  0.09 um notch between a vertical wire's edge and a via's Metal2 pad,
  above the jog that joins them, and the patch of that net covers exactly
  x 2984.74-2984.83, y 1415.35-1415.395, the part of the notch that the jog
  leaves;
* net _022559_, Min Width at (267.735-267.935, 1608.645-1608.84) um: a
  0.2 x 0.195 um patch at the end of a 0.2 um wire whose Via2 pad is 0.21 um
  wide, so the merged shape is nowhere under 0.2 um wide; all 21 Min Width
  markers on Metal2 are such end patches;
* clknet_2_0_0_clk_core on Metal5: two wide trunk wires 20 nm apart, with
  two 20 nm patches filling the gap, read as two spacing markers and two
  width markers; clknet_3_0_0_clk_core has one more such pair on Metal5.

The 44th, on clknet_3_0_0_clk_core, lies on Metal4 where a wide trunk wire
narrows to its tapered end, and has not been judged. The router's own
checker finds none of the 44. Whether the kit's DRC deck agrees is the open
question; last session three such spots clipped from the GDS showed no
marker there (runs/eco1.rst).

mark7 is the same scratch check on route7's final DEF (eight threads,
346 s): 36 markers, 18 Metal Spacing and 18 Min Width, all on Metal2, and
every one of them lies on a router patch of its own net and layer. None is
on the clock trunk any more. The sign-off routing check itself has not run
on route7: with its trace it needs about 35 GB, which decks6 left no room
for.

The kit's metal rules by hand: kdrc7
------------------------------------

With decks6 stopped, the kit's KLayout deck ran by hand (``run_drc.py``,
table ``metaln``, that is rules M2 to M5, deep mode, split into 12 parts,
front-end, extra and density rules left out) on route7's final GDS, in
608 s. This is a diagnostic, not sign-off's DRC. It reported 2,576 markers,
all of rule M2.b (space or notch 0.21 um), and every one of them is a
0.05 um gap between two 0.2 um edges on the single line y = 1179.36 um,
which is the die's horizontal middle (2358.72 / 2), between x of 40 and
1709 um. No other rule of Metal2 to Metal5 fired, and none of the
36 spots that OpenROAD's checker flagged (mark7) has a marker. A line of
markers exactly at the die's middle looks like a seam of the split run
rather than of the layout, but that has not been shown: the next step is
the same table in one part, or a clip across that line. A first try with
table ``metal2`` ran no rule at all (that table does not exist; its empty
report is not counted).
