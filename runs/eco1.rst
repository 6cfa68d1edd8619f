ECO on the routed database: eco1
================================

The sign-off command's timing, electrical and parasitics checks on route3
(run full3) failed where the flow's own reports passed, and the router left
12 markers and a late clock tree. We fixed all of it in a scripted ECO stage
on the routed database, between detailed routing and fill, so that CI and
``make signoff`` rebuild it. eco1 is that stage on route3's routed database
(commit 3d3b047). The ECO took 90 s at six threads and gave the same figures
at eight (full5's build).

Router markers
--------------

All 12 markers sat in a 25 um cluster just above the control and address
pins of lane 1's workspace. The picture of that area showed the cause. Global
routing cuts each Metal5 strap's via row back to a 20 um stack every 100 um,
and one of those stacks, Metal1 to Metal5 at y = 755.89 um, landed 1.5 um
above the macro's pin edge, right over the 30 pins whose wires must climb
out there. Lane 0's macro has its pins on the bottom edge, with no stack
near them, and routed clean. Moving the macro had not helped because the
stack moves with the straps.

The ECO takes out every supply via outside the macros that comes within
2 um of a macro's signal pin (47 via shapes over the whole die) and routes
the pins' nets again (162 nets with the trunk and the open net below). The vias
onto the macros' own Metal4 supply pins stay. The strap keeps its other
stacks, and the sign-off grid check still passes.

Clock tree
----------

Every clk_core sink lies behind the four trunk drivers from the southwest
pin, and three of them were sg13g2_buf_8 on 0.12 to 0.15 pF of trunk wire.
Sizing them to sg13g2_buf_16 moves the whole tree earlier and leaves the
skew alone.

Setup, slew and the open net
----------------------------

Sign-off extracts the slow corner with the rules' capacitance times 1.12,
and the flow extracts at nominal. So the flow's repair read route3's worst
path (the scheduler's forward index to the history read registers) at
+0.02 ns and sign-off read -0.40 ns. The ECO repairs on a pessimistic
extraction instead. We compared readings of route3's final database against
full3:

===================================== =============== =========== ==============
reading                               worst setup     endpoints   worst slew
===================================== =============== =========== ==============
sign-off (full3)                      -0.402 ns       4           1.188 ns
flow, nominal extraction              +0.023 ns       0           1.055 ns
rough extraction, share 0.04          -0.639 ns       20          1.223 ns
sign-off aim of the router, defaults  -3.920 ns       4,983       1.055 ns
data share 1.05 alone                 -0.327 ns       more than 4 1.055 ns
===================================== =============== =========== ==============

The rough reading puts the same endpoints first and is about 0.24 ns
pessimistic, so the repair aims at zero on it. The router's sign-off aim at
its defaults takes a data share of 1.15 for designs with clock gates, and
its repair added 6,885 buffers before the run was stopped. Hold is left to
the final stage's nominal reading, since the rough one is pessimistic on the
early side too and the repair only speeds up late paths.

Net _012578_ had an open pin in sign-off's extraction: its SPEF gave the
A1 pin of _103038_ a capacitance but no resistor to the driver, although
the DEF has a via inside that pin. The ECO routes the net again.

Result
------

Only new and resized cells may move, and their nets are routed again: the
repair made 55 resizes and added 10 buffers, 60 cells changed in all, and
119 nets were routed again.

========================== ================ ================
figure                     route3 (full3)   eco1
========================== ================ ================
router markers             12               0
setup, sign-off            -0.402 ns        +0.083 ns
hold, sign-off             met              +0.015 ns (shift, fast)
slew over 1.0 ns           3 pins           none
nets open in extraction    1                none
insertion delay            3.062 ns         2.984 ns
skew                       0.433 ns         0.409 ns
hold buffers               0.35%            0.35%
flow setup / hold          +0.02 / +0.05 ns +0.13 / +0.05 ns
========================== ================ ================

The sign-off figures come from an ``--only`` run of antenna, grid,
electrical, parasitics, slack and clocks on eco1, which all passed
(SIGNOFF FAIL only because the pending rows of the fixed misses were still
listed)::

    PASS  clocks       16 of 16 items passed, 912 s
    figures: period_ns=7.692 setup_slack_ns=0.082911 hold_slack_ns=0.015219

The insertion delay now meets its 3.0 ns limit by 16 ps, far from the
specification's 2.6 ns target, and the tree itself is unchanged below the
trunk.

Noticed and left
----------------

The via stacks are still cut back blindly in the global routing stage, and
the ECO removes the ones that land on macro pins. The sign-off routing check
(OpenROAD's checker on the DEF) reads same-net spacing markers at via pads
and router patches that the router's own checker passes; see full5.

full4
-----

full4 was a second whole sign-off run on route3, started at commit 5d4a4a6
to read DRC, LVS, power and IR drop. It repeated full3's results (lock,
design, size, bench, placement, structure, antenna, grid, crossings,
coverage, equivalence and corners pass; setup -0.402 ns, 3 slew pins and the
open net under their pending rows). Once eco1 had mended those, we stopped
it after 65 minutes, in its routing and gate-level checks, and started the
whole run full5 on the ECO's layout instead. Its routing check had found 68
markers in its first strip (65 same-net spacing, 3 minimum width), of which
41 lie at router patches and most of the rest between two via pads of one
wire. Three of those spots, clipped out of route3's GDS and run through the
kit's DRC deck on the metal layers, showed no marker there (only at the
clipped edges), and the merged Metal4 shape at one of them has no space,
notch or width below the rules. Bench vectors changed (f6b51e6) while full4
ran, so its gate-level runs that started after that read the new vectors.
