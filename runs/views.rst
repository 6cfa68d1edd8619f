Hand-off views of both revisions: views9, fviews9, ports9
=========================================================

The block is handed off as the same file set for each revision, made from
that revision's final layout: ``make views`` writes the base revision's
(route9) and ``make views-flight`` the flight revision's (flight9), each
with its own constraints. The rules are in ``views.mk``. Both runs were
made on commit e9ab797 with the new files of this record not yet
committed::

    make views FLOW_BUILD=build/flow9                                  # views9
    make views-flight FLOW_BUILD=build/flow9 FLIGHT_DIR=build/flight9  # fviews9

================== ==================================== ====================================
file               build/flow9/views (views9)           build/flight9/views (fviews9)
================== ==================================== ====================================
ief.gds            copy of build/flow9/final.gds        copy of build/flight9/final.gds
ief.lef            abstract of route9                   abstract of flight9
ief_slow.lib       from constraints/func.sdc            from constraints/func_flight.sdc
ief_typ.lib        from constraints/func.sdc            from constraints/func_flight.sdc
ief_fast.lib       from constraints/func.sdc            from constraints/func_flight.sdc
ief.spef           extraction of route9                 extraction of flight9
ief.v              build/flow9/final.v                  build/flight9/final.v
ief_func.sdc       stand-alone, from func.sdc           stand-alone, from func_flight.sdc
ief_shift.sdc      stand-alone, from shift.sdc          stand-alone, from shift_flight.sdc
================== ==================================== ====================================

Both final GDS files had been streamed again at 16:16 on the day of these
runs, before them, so the two ief.gds are copies of those. Each run passes
the pin check of the abstract against its final DEF, and fviews9 then runs
``make views-compare``::

    pins: 140 in the abstract, 140 in the layout
    python3 scripts/compare_lef.py build/flow9/views/ief.lef build/flight9/views/ief.lef
    outline SIZE 3060.48 BY 2358.72, 140 pins in build/flow9/views/ief.lef, 140 in build/flight9/views/ief.lef
    same outline and pins

Each run takes about a minute at four threads. The layout tool's runs that write
the slow timing models read worst setup and hold slacks of +0.25 / +0.16 ns
(views9) and +0.25 / +0.23 ns (fviews9).

Stand-alone constraints
-----------------------

The constraints of both modes count the port budgets from
``at_mean_arrival``, a procedure of the sign-off installation. It does not
return a number. It returns ``-clock CLOCK -reference_pin PIN``, naming the
register clock pin nearest the mean clock arrival, and STA then counts each
port delay from that pin's arrival. ``flow/clock_arrivals.tcl`` reads the
final layout with its SPEF at the slow corner, reads the mode's
constraints with the procedure loaded, and writes for each clock the mean
(the procedure's ``mean_clock_arrival``), the reference register and its
early and late clock arrival. ``scripts/handoff_sdc.py`` then writes the
hand-off file. It writes in every file that the constraints source from the
project (the flight files source the base ones), drops the source of the
sign-off procedures, puts in ``set_propagated_clock [all_clocks]`` and
turns each ``{*}$core_outside -max 2.7`` into ``-clock clk_core -max
5.4466``. The hand-off files source nothing.

The arrivals, at the slow corner (ns):

======== ===== ======== ====== ====== ====== ===================================================== =======
revision mode  clock    mean   early  late   reference register                                    run
======== ===== ======== ====== ====== ====== ===================================================== =======
base     func  clk_core 2.6158 2.4850 2.7466 u_ingress.u_history_1.samples[34][5]$_DFFE_PP_/CLK    views9
base     func  clk_pkt  0.7319 0.6954 0.7686 u_egress.res_data[39]$_DFFE_PP_/CLK                   views9
base     shift clk_core 2.6158 2.4850 2.7466 u_ingress.u_history_1.samples[34][5]$_DFFE_PP_/CLK    views9
base     shift clk_pkt  0.7319 0.6954 0.7686 u_egress.res_data[39]$_DFFE_PP_/CLK                   views9
flight   func  clk_core 2.6154 2.4846 2.7462 u_ingress.u_history_0.samples[258][12]$_DFFE_PP_/CLK  fviews9
flight   func  clk_pkt  0.7352 0.6985 0.7720 u_egress.res_data[39]$_DFFE_PP_/CLK                   fviews9
flight   shift clk_core 2.6154 2.4846 2.7462 u_ingress.u_history_0.samples[258][12]$_DFFE_PP_/CLK  fviews9
flight   shift clk_pkt  0.7352 0.6985 0.7720 u_egress.res_data[39]$_DFFE_PP_/CLK                   fviews9
======== ===== ======== ====== ====== ====== ===================================================== =======

The shift mode holds scan_en and test_mode at 1 but uses the same trees,
so its arrivals equal the functional ones.

Why each clock has two numbers
------------------------------

The first draft wrote the mean alone into every port delay (the same
script, given the mean as early and late arrival). On the base layout in
functional mode that moved every port slack by up to 130 ps (run
ports9-mean, below). The 5% derates of the constraints apply to the clock
tree too, so the reference register's early and late arrivals lie 0.13 ns
either side of the mean of clk_core. STA counts a ``-max`` port
delay from the late arrival and a ``-min`` one from the early arrival, at
inputs and at outputs alike, so the mean alone left every budget 0.13 ns
loose on clk_core and 37 ps on clk_pkt. The hand-off files now add the late
arrival to each ``-max`` input delay and the early one to each ``-min``
input delay, and subtract them from the output delays in the same way:

============================= ========= ============ ============
port delay in the constraints clock     hand-off     value (ns)
============================= ========= ============ ============
input -max 2.7                clk_core  2.7 + late   5.4466
input -min 0.0                clk_core  0.0 + early  2.4850
output -max 2.7               clk_core  2.7 - late   -0.0466
output -min 0.0               clk_core  0.0 - early  -2.4850
============================= ========= ============ ============

(base revision, functional mode)

Port slacks: ports9
-------------------

``flow/port_slacks.tcl`` times the final netlist with its SPEF in sta at
the slow corner and writes the worst setup and hold slack at each of the
136 signal ports, once with the constraints (the sign-off procedures
installed) and once with the hand-off file. Both runs propagate the
clocks. ``scripts/compare_port_slacks.py`` compares the two lists::

    export PLATFORM_DIR=/opt/orfs/flow/platforms/ihp-sg13g2 SRAM_DIR=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    export MACROS="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
    NETLIST=build/flow9/final.v SPEF=build/flow9/views/ief.spef SLACK_SDC=constraints/func.sdc \
        REPORT=base_func_constraints.slacks sta -no_init -no_splash -threads 2 -exit flow/port_slacks.tcl
    NETLIST=build/flow9/final.v SPEF=build/flow9/views/ief.spef SLACK_SDC=build/flow9/views/ief_func.sdc \
        REPORT=base_func_handoff.slacks sta -no_init -no_splash -threads 2 -exit flow/port_slacks.tcl
    python3 scripts/compare_port_slacks.py base_func_constraints.slacks base_func_handoff.slacks

and the same for the shift mode and for the flight revision (its
``final.v``, its views' SPEF, ``constraints/*_flight.sdc`` and its
hand-off files). Each sta run took about 1 min 40 s and 1.6 GB.

=========== ======== ===== ============================ ============================
run         revision mode  largest setup difference     largest hold difference
=========== ======== ===== ============================ ============================
ports9-mean base     func  130.2 ps (chan_data[12])     131.3 ps (chan_data[13])
ports9      base     func  0.62 ps (chan_ready)         0.54 ps (chan_data[13])
ports9      base     shift 0.62 ps (chan_data[3])       0.54 ps (scan_in[13])
ports9      flight   func  0.66 ps (chan_data[0])       0.54 ps (chan_data[10])
ports9      flight   shift 0.67 ps (chan_data[29])      0.54 ps (chan_data[10])
=========== ======== ===== ============================ ============================

The worst slacks over the whole block are the same with either file
(base func +0.2484 / +0.1802 ns, base shift +1.4955 / +0.1802 ns, flight
func +0.2496 / +0.2262 ns, flight shift +1.4845 / +0.2262 ns). Some lines
of the base functional lists::

    port          constraints          hand-off
    chan_valid    3.281025 0.737383    3.280408 0.737922
    chan_ready    3.569320 1.005364    3.569938 1.004825
    res_valid     9.118784 1.321221    9.118897 1.321119
    rst_core_n    5.773477 INF         5.773477 INF

The residual of up to 0.7 ps is the two tools' delay calculation, not
rounding (the files carry 0.1 ps). The arrivals are measured by the layout
tool and the slacks by sta, and the same reference pin reads 2.485040 /
2.746624 ns in the layout tool and 2.484418 / 2.745935 ns in sta. sta's own
copy of the procedure also names another register as nearest the mean
(u_stft.u_commutator2.lower_line[2][34]$_DFF_P_/CLK), with a mean of
2.6152 ns against 2.6158 ns. The comparison therefore passes below 1 ps.

Checks on bad inputs
--------------------

Each check was run once on a deliberately bad input and failed.

``make views-compare`` with ``FLIGHT_VIEW_DIR`` pointed at a copy of the
flight abstract whose chan_data[0] was moved 0.48 um up its edge::

    pin chan_data[0]: shapes [('Metal3', 'RECT', (0.0, 1420.34, 0.72, 1420.54))] against [('Metal3', 'RECT', (0.0, 1420.82, 0.72, 1421.02))]
    compare_lef: the abstracts differ in 1 place
    make: *** [views.mk:99: views-compare] Error 1

``scripts/compare_lef.py`` on a copy without the res_ready pin, on a
missing file and on an abstract cut off after 30,000 bytes::

    pin res_ready only in build/flow9/views/ief.lef
    compare_lef: cannot read .../bad/none.lef: No such file or directory
    compare_lef: .../bad/cut.lef: PIN PORT not closed at the end of the file

``scripts/handoff_sdc.py`` on the functional constraints with one input
delay written without -max, with an arrivals file that lacks clk_pkt, and
with one cut short::

    handoff_sdc: left unresolved: 'set_input_delay {*}$core_outside 2.7 $channel_inputs'
    handoff_sdc: no arrival measured for clk_pkt
    handoff_sdc: .../bad/cut.arrivals:1: cannot read 'clk_core mean 2.6 early'

``flow/clock_arrivals.tcl`` with a clock on res_ready, which reaches no
register (exit 1, no arrivals file written)::

    Error: clock_arrivals.tcl, 35 no reference register for clk_x: '-clock clk_x'

``scripts/compare_port_slacks.py`` with the res_valid setup slack of the
hand-off list lowered by 71 ps, and with the res_ready line removed::

    setup: largest difference 0.070984 ns at res_valid over 136 ports
    compare_port_slacks: slacks differ by more than 0.001 ns
    compare_port_slacks: ports differ: only in .../base_func_constraints.slacks ['res_ready'], only in .../bad/dropped.slacks []

Fast corner: views10 and ports10
--------------------------------

The arrivals differ by corner. At the fast corner the trees are about half
as long (clk_core 1.2531 ns mean on the base, 1.1904 / 1.3157 ns early /
late), so a file with the slow arrivals would count the port budgets from
arrivals about 1.3 ns too late there, which makes input hold optimistic and
output hold pessimistic. The views therefore also hold
``ief_func_fast.sdc`` and ``ief_shift_fast.sdc``, with the arrivals
measured by ``flow/clock_arrivals.tcl`` with the fast libraries
(``ARRIVAL_CORNER=fast``). views10 is ``make views-flight
FLOW_BUILD=build/flow9 FLIGHT_DIR=build/flight9`` on commit 038c3d1, with
the views files of this record not yet committed; it rebuilt both revisions' constraint files and
passed the pin checks and ``views-compare`` again.

======== ======== ====== ====== ====== =======
revision clock    mean   early  late   run
======== ======== ====== ====== ====== =======
base     clk_core 1.2531 1.1904 1.3157 views10
base     clk_pkt  0.3461 0.3288 0.3634 views10
flight   clk_core 1.2528 1.1902 1.3155 views10
flight   clk_pkt  0.3480 0.3306 0.3654 views10
======== ======== ====== ====== ====== =======

ports10 repeats the port slack comparison at the fast corner
(``SLACK_CORNER=fast`` in ``flow/port_slacks.tcl``), each hand-off fast
file against the constraints it came from:

======== ===== ========================= =========================
revision mode  largest setup difference  largest hold difference
======== ===== ========================= =========================
base     func  0.08 ps (res_data[11])    0.08 ps (res_data[31])
base     shift 0.08 ps (res_data[15])    0.08 ps (res_data[49])
flight   func  0.08 ps (res_data[39])    0.07 ps (res_data[10])
flight   shift 0.08 ps (res_data[23])    0.07 ps (res_data[0])
======== ===== ========================= =========================

The typical corner has no hand-off constraint file. A top level that
times the block there should use the slow files for setup and the fast
ones for hold, or the constraints themselves.
