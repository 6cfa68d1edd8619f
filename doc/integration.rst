Integration notes
=================

The block is delivered as one hard macro for the payload receiver's top
level, which holds four of them, one per beam. The die is 3060.48 x
2358.72 um and holds 12 SRAM macros. It comes in two revisions with the
same outline, pins, macros, supply grid and clock tree, so the top level
can take either one without a change to its floorplan.

These notes describe the current layout, route20 and its flight ECO, which
carry the corrected detector (specification, section Detector) and the
clock gating of the second layout revision. It is signed off but not
released, because it misses the tie-cell target of its round (README).
Release 1.0 (commit 1310728) has the old detector, whose reset settings cut
the wanted chirp, and its own notes and views at that commit. Its pins lie
on the same edges and layers, but the flow places them again for every new
netlist, so the channelizer, reset, clock and result pins of route20 sit at
other positions along their edges than those of release 1.0 or of any
earlier layout. A top level built for an earlier layout must move those
connections to take route20.

========== ================================ ======================================= =======================
revision   layout                           limits                                  sign-off
========== ================================ ======================================= =======================
base       route20, the engineering model   1.0 ns maximum transition, 40 ps hold   SIGNOFF PASS (record20)
                                            uncertainty
flight     flight20, an ECO on route20      0.75 ns maximum transition, 60 ps hold  SIGNOFF PASS (frecord20)
                                            uncertainty
========== ================================ ======================================= =======================

Both revisions share the functional clocks, port budgets and setup
uncertainty (230 ps). The flight limits are those of the specification,
section Flight revision, and the runs of the flight revision are in the run
record Flight ECO.

Hand-off views
--------------

Each revision has its own views, made from its final layout. ``make views``
writes the base revision's views into ``build/flow/views/`` and ``make
views-flight`` writes the flight revision's into ``build/flight/views/``.
The file set is the same:

================== ========================================================
file               content
================== ========================================================
ief.gds            the routed block with the kit's cells and SRAM macros
                   merged in
ief.lef            abstract with the signal pins, the supply straps and
                   obstructions
ief_slow.lib       timing model at 1.08 V and 125 C
ief_typ.lib        timing model at 1.20 V and 25 C
ief_fast.lib       timing model at 1.32 V and -40 C (SRAMs at -55 C)
ief.spef           parasitics of the routed wires at nominal values
ief.v              the final Verilog netlist with scan, without fill cells
ief_func.sdc       the functional constraints of the revision, slow corner
ief_shift.sdc      the shift-mode constraints of the revision, slow corner
ief_func_fast.sdc  the functional constraints, fast corner
ief_shift_fast.sdc the shift-mode constraints, fast corner
================== ========================================================

``make views`` fails if the abstract's pins differ from the layout's by
name or count. ``make views-compare`` compares the outline and the pins of
the two revisions' abstracts and fails on any difference.

The SDC files stand alone. The project's constraints count the port
budgets from the clock arrival at a register near the mean arrival of the
block's registers, which they find with a procedure of the sign-off
installation. In the hand-off files that arrival is written in as numbers,
measured on the revision's own layout: the late arrival for every ``-max``
port delay and the early one for every ``-min``, since the 5% derates put
them about 0.13 ns either side of the mean on clk_core. The arrivals
depend on the corner, so each mode has two files. ``ief_func.sdc`` and
``ief_shift.sdc`` hold the slow corner's arrivals and serve setup,
``ief_func_fast.sdc`` and ``ief_shift_fast.sdc`` the fast corner's and
serve hold there. Timed with its own corner's libraries, each file gives
the final netlist the port slacks of the constraints it came from within
0.2 ps (run ports20). The file header lists the arrivals, and
the shift mode's equal the functional ones:

======== ======== ====================== ====================== ===============
revision clock    slow early / late (ns) fast early / late (ns) run
======== ======== ====================== ====================== ===============
base     clk_core 2.3720 / 2.6217        1.1142 / 1.2315        views20
base     clk_pkt  0.5702 / 0.6302        0.2647 / 0.2925        views20
flight   clk_core 2.3715 / 2.6212        1.1141 / 1.2313        fviews20
flight   clk_pkt  0.5696 / 0.6295        0.2643 / 0.2921        fviews20
======== ======== ====================== ====================== ===============

The platform's extraction rules hold a single set of wire values, so the
wires are extracted once and one SPEF serves every corner. Sign-off scales
the wire capacitance by 1.12 at the slow corner and 0.88 at the fast one,
and the top level should apply the same factors. Each timing model is
written by a run of the layout tool that loads only its own corner's
libraries. Its arcs are tables over the input transition and count the
block's own clock tree, and the clock pins carry the tree's insertion delay
as minimum and maximum clock tree paths. In functional mode scan_en and test_mode are held
at 0, so they and the scan ports have no arcs. The FIFO and reset crossings
inside the block do not touch the ports and are left out of the models.

Clocks
------

========= ============= ========== ========================================
clock     functional    shift      pin
========= ============= ========== ========================================
clk_core  130 MHz       25 MHz     south edge at the southwest corner
clk_pkt   50 MHz        25 MHz     east edge, among the result port's pins
========= ============= ========== ========================================

The two clocks are asynchronous and the block holds its own crossing. Both
revisions are timed with 230 ps of setup uncertainty on each clock, so the
top level's jitter at the pins must fit in it. The constraints drive
every input, the clock pins included, with an sg13g2_buf_2 and load every
output with 20 fF.

The top level balances its clock tree against the arrival at the block's
sinks below. The figures are nominal delays without the 5% derates of the
constraints, at nominal wire values as in the SPEF, with an sg13g2_buf_2
driving the clock pin. The flip-flops and the SRAMs' clock pins are given
apart, because the SRAMs sit on the tree's shorter branches. The runs read
the functional mode; the shift mode uses the same trees, and its hand-off
arrivals above equal the functional ones. clk_pkt has no SRAM.

======== ======== ====== ================= ================= ======
revision clock    corner flip-flops (ns)   SRAM clock pins   run
                                           (ns)
======== ======== ====== ================= ================= ======
base     clk_core slow   2.384 to 2.634    2.252 to 2.634    arr20
base     clk_core fast   1.134 to 1.252    1.068 to 1.206    arr20
base     clk_pkt  slow   0.598 to 0.604    \-                arr20
base     clk_pkt  fast   0.276 to 0.282    \-                arr20
flight   clk_core slow   2.384 to 2.633    2.252 to 2.633    farr20
flight   clk_core fast   1.134 to 1.251    1.068 to 1.206    farr20
flight   clk_pkt  slow   0.597 to 0.603    \-                farr20
flight   clk_pkt  fast   0.276 to 0.282    \-                farr20
======== ======== ====== ================= ================= ======

clk_core reaches 29,899 flip-flops and 12 SRAM clock pins, clk_pkt 89
flip-flops (arr20). The flow's clock report reads 2.765 ns of insertion
delay on route20 and 2.765 ns on flight20, which is the slow maximum above
with the 5% late derate. The timing models carry the insertion delay as
tables over the transition at the clock pin, so the top level reads them at
its own clock slew.

Pins
----

The table is generated by ``scripts/pin_table.py`` from the PINS section
of the final DEF (run pins20). Positions are pin centres, in x along the
north and south edges and in y along the east and west edges, from the
die's lower left corner. The flight revision's DEF has the same 140 pins,
shape for shape (pins20, ``--same-as``).

.. Generated by scripts/pin_table.py from the PINS section of the final DEF.

===== =============== ====== ==== ============================
edge  signals         layer  pins position along the edge (um)
===== =============== ====== ==== ============================
north none            \-     0    \-
south rst_core_n      Metal2 1    38.40
south clk_core        Metal2 1    39.36
south scan_en         Metal2 1    1729.92
south scan_in[15:0]   Metal2 16   1763.04 to 2191.68
south scan_out[15:0]  Metal2 16   1767.84 to 2196.48
south test_mode       Metal2 1    2225.28
east  rst_pkt_n       Metal3 1    411.18
east  res_valid       Metal3 1    412.44
east  res_ready       Metal3 1    413.70
east  res_data[63:0]  Metal3 64   414.96 to 495.60
east  clk_pkt         Metal3 1    423.78
west  chan_data[31:0] Metal3 32   669.48 to 884.94
west  chan_ready      Metal3 1    745.08
west  chan_valid      Metal3 1    751.38
===== =============== ====== ==== ============================

====== ========= ====== =======================
supply layer     straps strap centres in x (um)
====== ========= ====== =======================
VDD    TopMetal1 31     12.08 to 3012.08
VSS    TopMetal1 31     22.08 to 3022.08
====== ========= ====== =======================

The port budgets are 2.7 ns of input and output delay on the channelizer
port (clk_core) and 9 ns on the result port (clk_pkt), and 10 ns on the
scan ports in the shift mode, counted from the mean clock arrival at the
block's registers.

Power
-----

Signals use Metal2 to Metal5. The supply pins are vertical TopMetal1
straps, 5 um wide at a 100 um pitch with VSS 10 um east of VDD, running
the height of the core (pins20). Sign-off computed the static drop with
every strap held at the ideal supply.

======== ====== ===================== ========================== =========
revision rail   static drop           share of the 3% budget     run
======== ====== ===================== ========================== =========
base     VDD    0.05167% (0.620 mV)   1.7%                       record20
base     VSS    0.04458% (0.535 mV)   1.5%                       record20
flight   VDD    0.05167% (0.620 mV)   1.7%                       frecord20
flight   VSS    0.04458% (0.535 mV)   1.5%                       frecord20
======== ====== ===================== ========================== =========

The block's drop and the top level's drop add. The 3% of the specification
(section Power grid) is 36 mV of the 1.2 V supply, so the top level's grid
may drop up to about 35.4 mV from the supply to the straps.

What the top level must provide
-------------------------------

- Routing over the block on TopMetal2 only. The abstract obstructs Metal1
  to TopMetal1 over the whole outline, and the pins are reached at the
  edges.
- A supply connection from TopMetal2 down to every TopMetal1 strap of VDD
  and VSS. The drop above assumes all 62 straps are fed.
- Metal fill and the density rules. No fill is drawn in the block and no
  block run checks density, nor the kit's extra DRC rules, which sign-off
  leaves out at this size. Fill drawn inside the outline adds capacitance
  that is not in the block's parasitics or timing models.
- The clocks above, asynchronous to each other, at 130 and 50 MHz in
  functional mode and 25 MHz in the shift mode.
- Resets. rst_core_n and rst_pkt_n are asynchronous and active low, and
  each must be held low for at least 200 ns. Either may be applied alone.
  The interface gives what each does (section Resets).
- Test ties. In functional mode scan_en, test_mode and scan_in[15:0] must
  be held at 0, as the functional constraints assume, and scan_out[15:0]
  then reads 0. scan_en and test_mode may change only with the clocks
  stopped. In test_mode the reset synchronizers are bypassed, so the reset
  pins act directly on the registers.

The shift mode has 16 chains: scan_in[14:0] to scan_out[14:0] on clk_core
and scan_in[15] to scan_out[15] on clk_pkt, with scan_en and test_mode
at 1.

What rests on the SRAM models
-----------------------------

The 12 SRAMs are the kit's macros, and some of the block's figures rest on
their views alone. These are estimates, not checked by any run of ours:

- Layout. DRC and LVS take each SRAM as a black box once its cell in the
  GDS equals the kit's GDS file, so the block's DRC does not check their
  insides beyond that.
- Timing. Their read delay and the setup and hold times at their pins come
  from the kit's Liberty models. The clock arrivals above stop at their
  clock pins, and the delay inside is in the same models.
- Power. Their internal power, and so their share of the power and of the
  static drop, comes from the same Liberty models.

Flight ECO
----------

The flight revision is the script ``flow/flight_eco.tcl`` run on the base
revision's routed database, as delivered, and ``make flight`` rebuilds it.
``make flight-count`` counts the standard cells that the ECO added,
resized or moved against 3% of the base revision's standard cells.

On route20 (flight20) the count read 659 of 161,801 standard cells
(0.41%, limit 3%): 658 added, one resized (rebuffer43635, sg13g2_buf_1 to
sg13g2_buf_16, and moved by legalization), none removed or moved apart
from it. ``make signoff`` runs all of these for the flight revision, and
``make signoff-flight`` alone. ``make flight-equivalence`` proves
the flight netlist equal to the base netlist in every mode. Sign-off's [frozen] table holds the ports,
logic, clock tree, pins, pin order and outline of the base, and ``make
flight-frozen`` holds the macros' places and the power grid's wiring.
