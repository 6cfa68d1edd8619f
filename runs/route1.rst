Routing: route1 and full1
=========================

route1 took the place1 netlist through the clock trees, repair at both
corners, global and detailed routing, antenna repair and fill. Four causes
came up on the way.

The power grid's Metal1-to-Metal5 connection laid via rows along the whole
length of every strap, about 3 mm each, which closed Metal2 to Metal4 to
vertical wires and stopped global routing. The global-route stage now cuts
each of the 552 rows back to a 20 um via every 100 um, and the grid check
stays clean. The right place for that fix is the grid stage itself, which
is still open.

The platform's RC file gives 2 ohm per via cut against the technology
LEF's 20, which sign-off uses. With the LEF's value the insertion delay at
the tree went from 2.65 to 3.05 ns, with nothing else changed.

The floor memory abutted the second workspace, and the router reported
five VDD-to-VSS shorts on Metal4 along their shared edge (y = 619.34 um).
The floorplan now keeps a 20 um gap there (route2).

The scan_en tree gave its buffers and their output nets the same names, and
the RTL's tie-off drivers of scan_out stayed behind the new chain outputs.
The netlist written from the layout then held a cell and a wire of one name,
which the sign-off command's netlist reader refused (full1 below), and
scan_out had two drivers. The stitch now names them apart and removes the
old drivers (route2).

=============================== ==========================
figure (route1, flow's reports) value
=============================== ==========================
setup WNS, slow                 +0.09 ns, TNS 0
hold WNS, both corners          +0.05 ns
router DRC markers              5 (the abutment shorts)
antenna violations              0
clk_core insertion delay        3.876 ns (limit 3.0)
clk_core skew, 29,608 sinks     0.478 ns (limit 0.6)
hold-buffer share               0.29%
standard cells                  159,394
utilization after routing       66%
=============================== ==========================

Global routing showed 1,439 gcell edges over the derated capacity (by 3,132
tracks) with free real tracks at all of them, so this is not yet the
overflow-free route that the plan asks for before detailed routing.

The sign-off command's timing on route1 (route_check, --only
slack,electrical,clocks) read::

    FAIL  electrical   12 of 19 items passed
    FAIL  slack        33 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.692 setup_slack_ns=-3.277 hold_slack_ns=-0.16251

Functional setup at the slow corner was -0.098 ns on 8 endpoints in
lanes[1].u_lane.fft. The large miss is in shift mode: recovery from
rst_core_n at -3.28 ns on 1,197 endpoints, because repair reads only the
functional constraints, where the raw reset reaches only the synchronizers,
and shift hold from scan_in at -0.16 ns. 242 pins were over the 1.0 ns slew
limit at the slow corner with coupled extraction, against 1 in the flow's
own extraction, and 32 ports had no buffer.

full1 was a whole sign-off run on a copy of the route1 layout from before
the via correction. Lock, design, size, bench, coverage, placement, antenna,
grid and corners passed. rtl, structure, crossings, equiv, power and ir could
not run, because the netlist reader refused the scan_en name clash, and
parasitics failed on the same 4,048 nets. It was stopped after slack and
electrical (which read as in route_check), before drc, lvs and gatesim, to
free the machine for route2.
