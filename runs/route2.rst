Routing: route2 and cross1
==========================

route2 reran the whole flow from synthesis of the current RTL with the
floor memory 20 um off the workspace above it and the scan stitch's naming
fix, at six threads. The abutment shorts are gone, but the router left 22
other markers (13 shorts and 9 spacing between signal nets) in the crowded
lane band, and the routed clock repair traded insertion delay for skew::

    clk_core insertion delay  3.003 ns  limit 3.000 ns
    clk_core skew             0.704 ns  limit 0.600 ns  over 29608 sinks
    hold buffers              0.34 %    limit 2.00 %  938 cells, 10930 of 3232361 um2

The sign-off command's checks on route2 (--only slack, electrical, clocks,
parasitics, structure, crossings, routing, placement, macros, grid) passed
placement, structure, grid, macros and parasitics, so the netlist now reads.
Functional setup and hold pass at every corner. The misses are all in shift
mode or on slew::

    fail setup/shift/slow_1p08V_125C: -3.4541 ns, rst_core_n to u_egress.res_valid
    fail recovery/shift/slow_1p08V_125C: -2.9719 ns, rst_core_n to u_ring_port_1.read_present/RESET_B
    fail hold/shift/fast_1p32V_m40C: -0.1061 ns, scan_in[6] to u_ring_port_7.captured[47]/SCD
    fail slew/func/slow_1p08V_125C: 429 pins over; worst lanes[1].u_lane.fft.sum_word[15]/RESET_B 2.367 ns
    fail port_buffers: 32 ports meet logic with no buffer or pad between
    fail clocks slew/func/typ_1p20V_25C: 455.41 ps (at most 150), lanes[1].u_lane.fft.read_word[55]/CLK; 3 of 29685 pins over

In shift the reset synchronizers are bypassed, so rst_core_n drives every
reset pin through a tree that repair never timed, because the flow repairs
against the functional constraints only. The next run should repair with
the shift constraints loaded as a second mode, and buffer the ports.

Crossings failed in route2 because the configuration listed no crossings.
With entries for the FIFO's Gray pointers, the FIFO words behind them, the
two reset pins and the peer resets, cross1 passes all 7 items on the same
layout. The scan flush of the routed netlist passes on all 16 chains.

Power, IR drop, DRC, LVS, gate-level simulation and equivalence were not
run on route2.
