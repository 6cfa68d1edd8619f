Ring rows held apart and a faster clock tree: route8 and route9
===============================================================

This session's build folder started empty again, so the flow was rebuilt
at commit cd4629b and six threads. Its figures are route7's (flow setup
+0.25 ns, hold +0.10 ns, 0 router markers).

The M2.b markers on the die's middle line
-----------------------------------------

kdrc7 had reported 2,576 M2.b markers of the kit's Metal2 rules, every one
a 0.05 um gap on y = 1179.36 um between x = 40 and 1709 um. That line is
the shared edge of rings 2 and 4 and of rings 3 and 5. The floorplan put
ring row 2 (MX) and ring row 3 (R0) back to back with no gap, and the
kit's SRAM draws Metal2 within 0.025 um of that edge, so two macros that
abut leave 0.05 um between their Metal2 shapes, under the 0.21 um rule.
It was the layout and not the split run.

Commit 9851a3e holds the two ring rows 7.56 um apart (BACK_GAP, two cell
rows) and adds a check to ``scripts/check_floorplan.py`` that no two macros
lie closer than 5 um. The check fails on route7's placement::

    FAIL  macros at least 5.0 um apart, not u_ring_port_2.u_ram.macro and u_ring_port_4.u_ram.macro 0.00 um; u_ring_port_3.u_ram.macro and u_ring_port_5.u_ram.macro 0.00 um

and passes on route8's, with the other 100 floorplan checks. The macro
channels become 781.6 um high.

route8
------

route8 is ``make final`` at 9851a3e, six threads, from synthesis on.

============================== ============ ============ ============
figure                         route7       route8       cd8
============================== ============ ============ ============
router markers after the ECO   0            0            0
cells changed by the ECO       29           35           \-
flow setup / hold (ns)         +0.25/+0.10  +0.16/+0.10  +0.18/+0.10
clk_core insertion delay (ns)  2.671        3.058        3.190
clk_core skew (ns)             0.366        0.472        0.381
hold buffers                   0.31%        0.39%        0.40%
tree levels (CTS-0017)         14           15           16
tree latency at CTS (ns)       2.274-2.591  2.695-2.982  2.655-2.964
global-routing congestion      273 edges    319 edges    \-
============================== ============ ============ ============

The new placement cost the clock tree one level. A trace of route8's
latest sink (a scratch script, not kept) shows the detector's square sums
behind a clock gate at (1157, 1410) um whose leaf buffer sits at (1059,
960) um and also drives a second gate at (1050, 941) um, so the leaf net
spans 470 um. cd8 bounded a leaf cluster's span to 80 um
(``-sink_clustering_max_diameter``, on route8's placement): that leaf went
away, but the tree grew to 16 levels and 8,021 buffers, and the latest
sinks moved to lane 0's transform registers, behind the lane's clock gate
and a five-level gated tree in the northeast corner, at 3.190 ns. The
bound was not kept. The insertion delay of route8 is a listed miss
(``clock_tree`` in signoff/pending); skew and the hold-buffer share pass.

route9: the tree without sg13g2_buf_2
-------------------------------------

Both traces, route8's and cd8's, pass sg13g2_buf_2 stages that cost 0.15 to
0.19 ns each, one of them driving a buffer 4 um away (route8's
``clkbuf_6_1_0_clk_core`` into ``clkbuf_7_2_0_clk_core``) and another
driving the last six flip-flops of lane 0's transform tree. Commit b70c58c
leaves that cell out of the tree's cell list. b4 tried it on route8's
placement at four threads and route9 is the flow at that commit at six
threads; their final DEFs and netlists are byte for byte the same.

============================== ============ ============
figure                         route8       route9
============================== ============ ============
router markers after the ECO   0            0
cells changed by the ECO       35           69
flow setup / hold (ns)         +0.16/+0.10  +0.25/+0.07
clk_core insertion delay (ns)  3.058        2.855
clk_core skew (ns)             0.472        0.326
hold buffers                   0.39%        0.34%
tree levels (CTS-0017)         15           16
tree latency at CTS (ns)       2.695-2.982  2.635-2.883
clock report                   FAIL         PASS
global-routing congestion      319 edges    286 edges
cells without fill             183,435      182,440
============================== ============ ============

The tree has one more level but each is quicker, and the insertion delay
is 145 ps under its limit, still 255 ps over the specification's 2.6 ns
target. The clock tree row is off the pending list.

On route9, eqv9 passed the same CI steps as eqv8 (both equivalence jobs
EQUIVALENT, the scan flush through all 16 chains, 140 pins in the views),
and tim9 passed the same fifteen sign-off checks as tim8, with four jobs::

    PASS  slack        39 of 39 items passed, 663 s
    PASS  electrical   19 of 19 items passed, 656 s
    PASS  macros       15 of 15 items passed, 480 s
    PASS  sdc          23 of 23 items passed, 876 s
    figures: ... cell_area_um2=3.3888e+06 period_ns=7.692 setup_slack_ns=0.19541 hold_slack_ns=0.039517 timed_endpoints=1.3388e+05

and placement, structure, equiv, grid, antenna, crossings, parasitics,
corners, constrained, clocks and exceptions passed. Sign-off's hold slack
is 40 ps, where route8 had 79 ps: the flight revision's 20 ps more hold
uncertainty will need hold repair on it.

pwr8 and pwr9 ran the power and IR checks on route8 and route9, and both
passed on each::

    PASS  power        4 of 4 items passed, 1052 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 1528 s
    figures: power_mw=100.39

============================== ============ ============
figure                         pwr8         pwr9
============================== ============ ============
power (mW)                     99.80        100.39
clock power (mW)               44.13        44.72
macros (mW)                    4.95         4.95
leakage (mW)                   0.046        0.046
worst static drop              0.051%       0.057%
                               (0.608 mV)   (0.687 mV)
============================== ============ ============

The workload runs 634 us in both. The tree with larger buffers costs
0.6 mW of clock power.

OpenROAD's router checker over the whole of route9's final DEF, by hand as
in mark7 (mark9, four threads, 5 min, 8.9 GB), gave 35 markers: 16 Metal
Spacing and 19 Min Width, 32 on Metal2 and 3 on Metal4 at (660, 490) um.
Every one lies on a patch that the router wrote as a DEF RECT of the same
layer (198,828 patches in the DEF), as on route7. The sign-off routing
check itself was not run on route8 or route9, since its trace needs about
35 GB and decks8 held up to 32 GB through this session.

Gate-level simulation: gsim9 and gsim10
---------------------------------------

gsim9 ran the sign-off command's gate-level check on route9, with three
jobs: the bench's ten runs on the synthesized and the final netlist, each
from three random starts and from all ones. 79 of the 80 runs passed. The
test_mode run failed on the final netlist from every start::

    FAIL  gatesim      19 of 20 items passed, 2368 s
            fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL: 200 errors, stopped there; first: scan_out is 8831 in functional mode

That run holds test_mode at 1 during every second reset, to bypass the
reset synchronizers. The scan stitching drives each scan_out through an AND
with test_mode, so with test_mode at 1 scan_out shows the last flip-flop of
each chain, while the RTL ties it low. The interface only asks for 0 in
functional mode, and the bench checked it in test mode too. Commit bb71281
checks scan_out only while test_mode is 0, and the interface now says what
scan_out carries in test mode. bench10 (the CI bench step on the new
bench) passes the ten RTL runs, coverage and mutants with the same seven
survivors as before.

gsim10 reran the gate-level check on route9 with that bench, and the
test_mode run still failed from every start, now once::

    ERROR at 678630.546 ns: scan_out is 05c0 in functional mode

That is the clk_core edge at which the stimulus sets test_mode back to 0
after a bypassed core reset. The check at that edge read the new test_mode
beside the netlist's scan_out from before it. Commit a5dff7f checks
scan_out only at an edge at which test_mode was 0 at the edge before too.
bench11 passes as bench10 did. gsim11 then passed all 80 gate-level runs
on route9, four jobs::

    PASS  gatesim      20 of 20 items passed, 1640 s

DRC and LVS: decks8
-------------------

decks8 is ``signoff run ... --only drc,lvs`` on route8's layout, started
right after route8 was built and kept running through the session. In its
first 26 minutes it wrote the database's instance listing (407,555 lines)
and its shape listing, and made an empty folder for DRC. After that it
wrote nothing more. Its process held one core and grew to 28 GB within the
first hour, fell to about 10 GB and rose again, with a largest resident
size of 33.1 GB. It was stopped after 5 h 03 min so that the session could
end between runs, with no DRC or LVS result. Route9, the layout that the
flow now builds, differs from route8 in the clock tree's cells and the
repair behind them, so even a result of decks8 would have been route8's.
The rows ief:drc and ief:lvs in signoff/pending hold this as a fault of the
command (their reasons start with 'tool:'); kdrc8 stands in for DRC, with
its three unfinished tables, and nothing stands in for LVS yet.

ci11 ran it again on commit 59c1b27, after the second bench change: ten of
ten steps in 11 minutes, final DEF route9's.

ci10 ran ``.ci/run`` in the same way on commit f43bbc3, with the flight
revision's make rules and the first bench change: all ten steps passed in
11 minutes, and the final DEF is again route9's.

ci9 ran ``.ci/run`` on a clean clone of commit 999cf7e with an empty HOME:
all ten steps passed (``ci: 10 passed, 0 failed``) in 11 minutes, and its
final DEF is byte for byte route9's.

The congestion count is the number of edges in the global-routing
congestion report of the global-routing stage.

Checks on route8
----------------

eqv8 ran the CI steps that follow the layout on route8: both equivalence
jobs EQUIVALENT (exit 0), the four-state reset check with 0 unknowns on
the RTL and the synthesized netlist, the scan flush through the routed
netlist (``scan flush: 16 passed, 0 failed``) and the hand-off views (140
pins in the abstract and in the layout). The route gate passes with the
clock tree row listed.

tim8 ran fifteen of the sign-off command's checks on route8 with four
jobs, and all passed::

    PASS  placement    3 of 3 items passed, 42 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  antenna      1 of 1 items passed, 137 s
    PASS  crossings    7 of 7 items passed, 177 s
    PASS  macros       15 of 15 items passed, 338 s
    PASS  parasitics   3 of 3 items passed, 537 s
    PASS  electrical   19 of 19 items passed, 538 s
    PASS  corners      12 of 12 items passed, 540 s
    PASS  slack        39 of 39 items passed, 541 s
    PASS  constrained  19 of 19 items passed, 774 s
    PASS  exceptions   3 of 3 items passed, 774 s
    PASS  clocks       16 of 16 items passed, 774 s
    PASS  sdc          23 of 23 items passed, 774 s
    figures: ... cell_area_um2=3.3874e+06 period_ns=7.692 setup_slack_ns=0.15194 hold_slack_ns=0.078613 timed_endpoints=1.3388e+05

The kit's rules by hand: kdrc8
------------------------------

kdrc8 ran the kit's DRC script on route8's GDS as a diagnostic, not as
sign-off's DRC: all main tables, front end included, without the extra
rules and density, eight parts at once. The Metal2 to Metal5 table and 29
others reported no marker. The offgrid table reported 33,792
``metal1_pin_Offgrid`` markers, every one inside one of the twelve SRAM
macros (3,072 in each 64-bit macro and 1,536 in each 32-bit one), so in
the kit's own macro layout and none in the block's shapes. The nwell,
angle and three filler tables did not finish: nwell and the filler tables
were killed by the kernel for memory beside decks8, and angle was stopped
with the rest of kdrc8 to keep memory for decks8.
