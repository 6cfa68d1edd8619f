Clock arrivals, pins and ECO count for integration: arr9, farr9, pins9, fcount9
===============================================================================

These runs give the figures of the integration notes that no sign-off run
reports: the clock arrival at the sinks for the top level's clock
balancing, the pins by edge, and the flight ECO's cell count. They were
made at commit e9ab797, with ``flow/clock_insertion.tcl`` and
``scripts/pin_table.py`` as added beside this record, on route9
(``build/flow9``) and flight9 (``build/flight9``). Their outputs were
written to a scratch folder and are not kept.

arr9 and farr9: clock arrival at the sinks
------------------------------------------

``flow/clock_insertion.tcl`` loads one corner's libraries, reads the final
database and the constraints, extracts the wires as the clock report does
and prints the earliest and latest rising arrival over the flip-flops and
over the SRAMs' clock pins of each clock. It takes the derates off first,
so the figures are nominal. Each of the eight runs took about 12 s and
1.7 GB at four threads. The layout tool runs it as the clock report's make
rule does, with the variables that the Makefile exports, for example::

    STAGE_INPUT=build/flow9/final.odb SDC_FILE=constraints/func.sdc CORNER=slow \
        REPORT=$SCRATCH/arr9_func_slow.txt PLATFORM_DIR=... SRAM_DIR=... MACROS=... \
        THREADS=4 FLOW_DIR=flow $(LAYOUT) flow/clock_insertion.tcl

arr9 ran it on route9 with ``constraints/func.sdc`` and
``constraints/shift.sdc`` at the slow and the fast corner, farr9 on flight9
with ``constraints/func_flight.sdc`` and ``constraints/shift_flight.sdc``.
arr9, functional mode, slow corner::

    clock     corner sinks  count       min       max      mean
    clk_core  slow   flop   29596     2.487     2.719     2.616
    clk_core  slow   sram      12     2.409     2.662     2.507
    clk_pkt   slow   flop      89     0.726     0.742     0.732
    clk_pkt   slow   sram       0         -         -         -

======== ======== ====== ================= ================= ======
revision clock    corner flip-flops (ns)   SRAM clock pins   run
                                           (ns)
======== ======== ====== ================= ================= ======
base     clk_core slow   2.487 to 2.719    2.409 to 2.662    arr9
base     clk_core fast   1.201 to 1.311    1.162 to 1.283    arr9
base     clk_pkt  slow   0.726 to 0.742    \-                arr9
base     clk_pkt  fast   0.343 to 0.351    \-                arr9
flight   clk_core slow   2.487 to 2.719    2.406 to 2.662    farr9
flight   clk_core fast   1.201 to 1.321    1.162 to 1.283    farr9
flight   clk_pkt  slow   0.729 to 0.746    \-                farr9
flight   clk_pkt  fast   0.345 to 0.352    \-                farr9
======== ======== ====== ================= ================= ======

The shift mode's reports equal the functional ones line for line at both
corners and on both layouts, since the case values on scan_en and
test_mode do not touch the clock arcs. On flight9 the latest clk_core
arrival at the fast corner is 10 ps later than on route9, and clk_pkt's
arrivals are up to 4 ps later. The tree is frozen, and the cause was not
looked into.

The first version found no SRAM pins. The SRAM cells read ``is_macro`` 0
in the layout tool, so they were counted with the flip-flops. They are now
told apart by master name. A first try matched the database's instance
names against the timing names, and lost the two workspaces, because the
database escapes the brackets (``lanes\[0\]...``) and the timing names do
not.
The earliest sink of clk_core is an SRAM (the mask memory at 2.409 ns,
slow), and the ring memories arrive last among the SRAMs (ring port 0 at
2.662 ns).

Cross-checks:

- 2.719 ns times the late derate of 1.05 is 2.855 ns, the clock report's
  insertion delay on route9 and on flight9.
- Sign-off (full11) reads the mean arrival at the flip-flops of clk_core as
  2.717 ns slow and 1.238 ns fast, against 2.616 and 1.253 ns here, and of
  clk_pkt as 0.753 and 0.342 ns against 0.732 and 0.346 ns. Sign-off is
  higher at the slow corner and lower at the fast one, as its wire
  capacitance scaling (1.12 and 0.88) would make it. That cause is
  assumed, not shown.
- The base revision's slow timing model (``make views``) has a minimum
  clock tree path of 2.29 to 2.58 ns and a maximum of 2.60 to 2.89 ns for
  clk_core over its input transitions, which brackets 2.409 and 2.719 ns.

The script fails on bad input. With an SDC that defines no clock (only
``set_load 0.020 [all_outputs]``) it wrote the header alone and exited 1::

    Error: clock_insertion.tcl found no clock sinks

With ``CORNER=typical`` it stopped before reading anything, exit 1::

    Error: clock_insertion.tcl, 11 key "typical" not known in dictionary

pins9: pins by edge
-------------------

::

    python3 scripts/pin_table.py build/flow9/final.def --same-as build/flight9/final.def

exited 0 and printed the table that the integration notes hold (section
Pins), with the last line ``build/flight9/final.def has the same 140
pins``: name, use, layer, shape and place of every pin agree between the
two revisions, and so do the die area and units. The table printed from
flight9's DEF alone is the same byte for byte. No pin is on the north
edge. Strap width, pitch and height come from the same PINS section
(VDD at x = 12.08 um plus 100 um steps, 5 um wide, y about 11.1 to
2347.6 um).

The script fails on bad input, each time with exit 1:

======================================================== ==========================================================================
input                                                    printed
======================================================== ==========================================================================
route9's PINS section with chan_valid moved 100 um east  ``pin chan_valid at (100.00, 1596.74) um is off every edge: FAIL``
the same DEF ``--same-as`` a copy with chan_valid moved  ``... differs from ...: 1 pins (chan_valid): FAIL``
by 1.26 um along the edge
route9's DEF cut inside its PINS section                 ``no complete PINS section: FAIL``
a DEF that is not there                                  ``[Errno 2] No such file or directory: ...: FAIL``
======================================================== ==========================================================================

fcount9: flight ECO count
-------------------------

``scripts/eco_count.py`` on the two final DEFs, as ``make flight-count``
runs it, with the report written to the scratch folder::

    python3 scripts/eco_count.py build/flow9/final.def build/flight9/final.def --limit 3.0 \
        --fill sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 \
        --macros RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
        --report $SCRATCH/fcount9.txt

::

    base: 182440 standard cells (220122 fill and macro instances left out)
    flight: 183287 standard cells
    added 847, removed 0, resized 1 (1 of them also moved), moved 0
    disturbed 848 of 182440 (0.46 %), limit 3.00 %: PASS

The resized cell is rebuffer111619 (sg13g2_buf_4 to sg13g2_buf_16), which
also moved by 11.34 um and flipped. This is the figure that
``build/flight9/eco_count.txt`` holds. The count of the release run is not
made yet.

IR drop, read from sign-off
---------------------------

The integration notes take the static drop from the ir check of full11
(base) and flight7 (flight) in their ``report.json``:

=========== ====== =================================================
run         rail   ir item text
=========== ====== =================================================
full11      VDD    0.05725 % (at most 3), 0.687 mV at _140458_
full11      VSS    0.056833 % (at most 3), 0.682 mV at _169577_
flight7     VDD    0.057333 % (at most 3), 0.688 mV at _140458_
flight7     VSS    0.056833 % (at most 3), 0.682 mV at _169577_
=========== ====== =================================================

Each is 1.9% of the 3% budget.

Not checked
-----------

The arrivals were not read at the typical corner, nor with sign-off's wire
capacitance scaling. The insertion delay at an SRAM clock pin ends at the
pin, and the delay inside the macro is left to its Liberty model.
