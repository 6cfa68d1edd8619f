Placement: place1
=================

The flow ran from the LANES=2 netlist through floorplan, scan swap, power
grid, global placement, scan stitch and detailed placement. The core is
3039.84 x 2332.26 um (die 3060.00 x 2354.94 um, ratio 1.299) at 62.0%
starting utilization with scan flip-flops counted at their scan area.

After global placement the worst setup slack was -0.33 ns (TNS -0.59 ns).
Repair and detailed placement closed it with ideal clocks::

    [INFO DPL-0009] Utilization: 64.9%
    wns max 0.00
    tns max 0.00

The worst clk_core path left is the ring read into the register beside the
macro (u_ring_port_1.u_ram.macro to u_ring_port_1.captured[31], +0.240 ns),
which is the path the plan expected to bind. The worst hold slack is
-0.46 ns before the clock tree, mostly macro input hold. Repair added 2,713
buffers, and the scan_en tree 4,914 buffers in five levels, for 150,922
cells in all. 33 slew and capacitance violations were left, the worst on
u_sched.run_input[15]/D at 1.54 ns and on ring A_DIN pins at 0.95 ns against
the macros' 0.6 ns limit.

The picture shows the rings in four rows of two west of the spine, the two
workspaces and the floor and mask memories in the east column, and the
channelizer, result and scan pins on their edges. The placer spread cells at
about 65% density, including in the macro channels, where the plan wants no
more than about 55% near the ring buses. That matters for the flight
revision and is not yet handled. Global routing was not run, so congestion
was not judged here.
