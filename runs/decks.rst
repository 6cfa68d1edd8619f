DRC and LVS on route9: decks9 to decks11, kdrc9, klvs9
======================================================

The sign-off command's drc and lvs pass on route9 (decks11), after the
GDS was written anew. The earlier records below (decks9, kdrc9, klvs9,
lvsbad, fklvs9) were made on the old GDS, whose SRAM cells were wrong, and
their stand-in targets are gone from the Makefile.

decks10: where the check stood
------------------------------

decks10 is ``signoff run signoff/ief.toml --only drc,lvs -D
layout=build/flow9 -j 8`` again on route9, with the old GDS (commit
05066be), the machine otherwise free. It made its ``drc/`` folder at 16
minutes, as decks9 had, and then worked alone on one core. At 48 minutes,
at 28.9 GB, a backtrace of its process (gdb, attached and let go) showed
one worker thread in KLayout's ``Region::operator^``, an XOR of two
regions. Sign-off's decks take a black box as the kit's own when its cell
in the GDS equals the kit's GDS file; they compare a digest of each cell
first, and on a mismatch compare the memories flat, layer by layer. So the
SRAM cells of the GDS did not equal the kit's.

A cell-by-cell listing of the GDS against the kit's SRAM files
(KLayout, scratch script, not kept) showed why. The three SRAM files each
carry the same leaf cells under one name, and the GDS step had read all
three into one layout, which adds a repeated cell's shapes to the first
copy:

- in all three memories every bit-array leaf held three times the kit's
  shapes (``RM_IHPSG13_1P_BITKIT_CELL``: 3 of each shape on layers 16/0,
  19/0, 25/0 where the kit has 1);
- in the 512x64 memory ``RM_IHPSG13_1P_COLCTRL2`` held the union of two
  different cells of that name: 503 child placements against the kit's
  187, and 189 Metal3 shapes against 63.

decks10 was stopped after 54 minutes. The flat comparison of a memory on
that layout is what decks6, decks8 and decks9 never finished; the pending
rows that called it a fault of the command were wrong.

The GDS step (commit efa9dde)
-----------------------------

``scripts/def_to_gds.py`` now writes the GDS in KLayout: it reads the
final DEF with the platform's layer map, and fills each placed cell with a
copy of its layout from its own GDS file, each file read into a layout of
its own, so that shared leaf cells stay separate cells. Checked on route9's
DEF, against the old GDS (scratch scripts, not kept):

- the same 402,562 cell placements, the same 1,456,605 via placements with
  the same via shapes, and the same shapes and texts in the top cell on
  every one of the 36 layers (XOR empty on each);
- every cell below each of the three SRAMs equal to the kit's file, shape
  counts per layer, texts and child placements (135, 133 and 140 cells, no
  difference);
- 35 s, 0.7 GB; two runs write the same bytes.

It fails on a placed cell that no GDS file holds (the 256x32 memory's file
left out), on a cell found in two files (the cell library given twice) and
on a missing DEF: each was tried and exited 1 with its message.

decks11: the sign-off command's drc and lvs
-------------------------------------------

decks11 is the same command as decks10 on route9's DEF with the GDS that
``scripts/def_to_gds.py`` wrote (before its timestamps were turned off;
the geometry is the same file's). It passed both checks in 26 minutes at
up to 9.1 GB::

    PASS  lvs          12 of 12 items passed, 1432 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                  RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1572 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

LVS items: gds/wires, gds/cells, gds/macros, the three memories, opens,
shorts, cell_pins, ports, devices, top/ief. DRC items: gds/wires,
gds/cells, deck; ``drc_violations`` 0. Not checked: the kit's extra rules
(``[decks] extra_rules = false``, as at a release of this size), density
(no metal fill is drawn, and no limit asks for it), and the memories'
insides, which sign-off takes as the kit's once they equal its files.

ci13
----

ci13 ran ``.ci/run`` on a clean clone of commit 292fe82, which holds the
new GDS step, with an empty HOME: ten of ten steps passed in 13 min 28 s.
Its final DEF is route9's byte for byte, and its final GDS equals the one
``make`` writes from route9's DEF in another folder (same SHA-256).


The sign-off command's drc and lvs checks have not reported on any layout
of this block. This record holds the third attempt, made with the
command's version 1.6d, and the kit's own decks run on route9's GDS in
their place.

full10: the whole sign-off run on route9
----------------------------------------

full10 is ``signoff run signoff/ief.toml -D layout=build/flow9 --out
build/signoff/full10 -j 8`` at commit abc2bf0, on route9 with the new GDS.
It took 49 minutes, at up to 16.3 GB in the command's own process::

    PASS  slack        39 of 39 items passed, 800 s
    PASS  power        4 of 4 items passed, 2252 s
    PASS  drc          3 of 3 items passed, 2272 s
    PASS  lvs          12 of 12 items passed, 2305 s
    PASS  ir           2 of 2 items passed, 2710 s
    PASS  gatesim      20 of 20 items passed, 2739 s
    FAIL  routing      6 of 7 items passed, 2919 s
            fail pending/rules/*: nothing fails under the pending row ief:routing:rules/*: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ief: run once with --record, and commit it
    SIGNOFF FAIL ief (not signed off): 28 passed; failed: routing, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed (lock, design, size, bench, coverage, placement,
structure, antenna, crossings, equiv, grid, parasitics, electrical,
corners, exceptions, constrained, clocks, sdc, macros, rtl, mutants,
goals). Figures: setup slack +0.195 ns, hold +0.040 ns, power 100.39 mW,
wire length 9.78 m, 0 DRC markers. The routing check's trace, which had
held 35 GB for hours on full5, finished here; its one failure is the
pending row that the hand count on route9 (mark9) had kept, and the row
was removed (commit 5063b69). The record check needs runs/signoff.csv,
which only a run with ``--record`` writes.

full11 is the same whole run with ``--record``, started at commit 5063b69
(the routing row removed); it took 51 minutes and ended::

    PASS  routing      6 of 6 items passed, 2612 s
    PASS  lvs          12 of 12 items passed, 3041 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ief: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv is the file that it wrote.

fdecks11, ``--only drc,lvs`` on the flight layout's GDS rewritten by
KLayout, ran beside full10 with its OOM score raised and was killed by the
kernel for memory after 20 minutes, with no result.

decks9: the sign-off command's drc and lvs, old GDS
---------------------------------------------------

decks9 is ``signoff run signoff/ief.toml --only drc,lvs -D
layout=build/flow9 -j 8`` on route9's layout (commit ec4f175), with the
machine otherwise free at its start. It went the way decks6 and decks8
went (runs/route7.rst, runs/route8.rst):

- in its first two minutes it exported the layout (``layout/``) and wrote
  the database listing (``decks/database.tsv``, 43 MB);
- at 16 minutes it wrote the routing shape listing (``routing/shapes.tsv``,
  54 MB), and at 18 minutes it made an empty ``drc/`` folder;
- from then on the command's own Python process worked alone on one core,
  with no tool started under it and no file written. It grew to 28 GB in
  the first 37 minutes, fell to 13.5 GB at about 1 h 40 min and was rising
  again (15.5 GB) when it was stopped.

It was stopped after 1 h 51 min (largest resident size 32.0 GB), with no
DRC or LVS result, so that the kit's decks could have the memory: two of
their tables and the kit's LVS had been killed by the kernel for memory
beside it. The command's help gives about 20 minutes for a 3 x 3 mm die;
this die is 7.2 mm2. The pending rows ief:drc and ief:lvs stay, with their
reasons starting 'tool:'.

kdrc9: the kit's DRC deck
-------------------------

``make kit-drc`` runs the kit's ``run_drc.py`` on the final GDS: all 37
main tables, front end included, without the extra rules and density, as
sign-off's ``[decks] extra_rules = false`` asks. The first call runs 33
tables in eight parts; the nwell and the three filler tables follow one at
a time. ``scripts/kit_markers.py`` then requires a completion line in each
table's log and each call's report, and fails on any marker that does not
lie wholly inside one of the kit's SRAMs, which sign-off too reads as black
boxes.

kdrc9 is that target on route9 (``make -o build/flow9/final.gds -o
build/flow9/final.def kit-drc FLOW_BUILD=build/flow9 KIT_JOBS=8``, so that
make does not rebuild the layout), with a draft of the target from before
commit c5f6687, and with the machine shared with the kit's LVS. What it
gave:

- The first call (33 tables) took 66 minutes; its longest tables were
  angle (49 min), offgrid (28 min) and nbulay (18 min). The deck reported
  one broken rule, ``metal1_pin_Offgrid``, 33,792 markers, and every one
  lies inside one of the twelve SRAMs, as on route8 (kdrc8): the kit's own
  macro layout. No marker lies in the block's shapes.
- nwell completed in 27 minutes, one table at a time beside the LVS runs,
  at up to 18.4 GB: no marker.
- The three filler tables did not complete. With a thread for each core
  they were killed by the kernel for memory: in a first try beside decks9,
  with all 37 tables in one call of three parts, activfiller at 26.7 GB
  (and nwell at 25.6 GB); then, one at a time beside the two LVS runs,
  activfiller at 35.2 GB and gatpolyfiller at 34.5 GB; and metalnfiller at
  41.6 GB beside one LVS run of 7 GB. Their tiled runs take one thread for each core,
  so the target now passes ``--density_thr`` (three threads) to the
  one-table calls; run that way by hand, three at once, gatpolyfiller was
  killed at 15 GB, metalnfiller was stopped to leave the memory to
  activfiller, and activfiller, then alone beside the LVS, was still in
  its first rule (AFil.c1) after 30 minutes at 28.5 GB, and was stopped to
  leave the memory to a CI run (ci12). Started again alone with two
  threads, it was still in that rule after 46 minutes at 20.6 GB and was
  stopped at the end of the session.
- The filler tables' rules all measure the kit's filler layers (datatype
  22), and route9's GDS holds no shape on any such layer (counted with
  KLayout), so they would have had nothing to flag; they are still listed
  as not run.

Two changes to the target came out of kdrc9 and were not in the draft it
ran: the deck merges a call's tables into one report and deletes the
others, which the first version of the check did not expect (the merged
report of the first call was kept by hand, as the target now does with
``mv``), and the one-table calls' thread count. The check itself was then
run by hand over the kept reports, with the committed target's arguments,
and fails only on the three filler tables::

    report final_ief_main.lyrdb: 33792 markers
    report final_ief_nwell.lyrdb: 0 markers
    report final_ief_activfiller.lyrdb: missing, FAIL
    inside the kit's SRAMs: metal1_pin_Offgrid: 33792
    kit DRC: 37 tables, 0 markers in the block, 33792 inside the kit's SRAMs
    kit DRC: FAIL

The whole target in its committed form has not been run in one piece.

The marker count was seen to fail on bad input, each with a metal1 log
that completed: a report with one M1.b marker added at (2000, 1500) um,
between the macros, exits 1 (``1 markers in the block``, ``kit DRC:
FAIL``); asking also for the nwell table, whose log is not there, exits 1
(``table nwell: 0 logs, no completion line, FAIL``); a report named but
not there exits 1 (``report final_ief_nwell.lyrdb: missing, FAIL``). The
same marker moved inside u_ring_port_5's SRAM is counted as inside the
kit's SRAMs and passes.

klvs9: the kit's LVS deck
-------------------------

``make kit-lvs`` writes the layout's netlist as CDL from the final DEF
(``scripts/def_to_cdl.tcl`` in OpenROAD, which fails if any supply pin is
on no net), puts the kit's cell and SRAM subcircuits in front of it
(``scripts/lvs_schematic.py``, which writes each shared SRAM leaf once and
fails if two copies differ), and runs the kit's ``run_lvs.py`` in deep
mode on the final GDS. The SRAMs are compared at transistor level against
the kit's CDL, not as black boxes. Only the deck's own line
``Congratulations! Netlists match.`` with a clean exit passes: the deck's
summary table reads ``Status PASS`` even after a run that failed to read
its netlist, as the first try here showed (an ``.INCLUDE`` path with a
hyphen, then a redefined SRAM leaf).

The netlist steps were seen to fail on bad input: the CDL writer on a copy
of route9's DEF without the SRAMs' VDDARRAY! connection exits 1 and writes
nothing (``cdl: supply pin u_detect.floor_memory.macro/VDDARRAY! is on no
net``, 12 pins); the schematic writer given two library files whose
subcircuit ``a`` differs in one device's pin order exits 1 (``a in
l2.cdl differs from its first definition``) and passes when they agree.

klvs9 is ``make -o build/flow9/final.gds -o build/flow9/final.def kit-lvs
FLOW_BUILD=build/flow9`` on route9, with the commands of commit c5f6687.
The CDL took 17 seconds and holds 182,452 instances; the schematic holds
436 subcircuits, with 84 equal repeats of SRAM leaves left out. The deck's
layer derivations took 38 minutes, its device extraction two, and its last
log line, ``Starting SG13G2 LVS RF MOS Model Mapping``, came 40 minutes in.
After that it wrote nothing, on one core, growing from 2.7 to 7.7 GB, and
it was stopped after 4 h 03 min at the end of the session with no verdict.
A first try by hand had been killed by the kernel for memory at the same
point, beside decks9 and the DRC. So nothing yet compares route9's GDS
with its netlist; the pending row ief:lvs says so.

lvsbad: the same target on a bad input
--------------------------------------

The LVS target was run on a GDS whose top cell holds one Metal1 box,
against route9's netlist (``FLOW_BUILD=build/lvsbad``). The deck printed
``ERROR : Netlists don't match`` and exited 0, and the target failed::

    kit LVS: FAIL (deck exit 0)

The deck's exit status alone would have passed it.

fklvs9: the kit's LVS on the flight layout
------------------------------------------

The same target on flight4's GDS (``FLOW_BUILD=build/flight9``) reached
the same last log line after about 43 minutes and was stopped after
1 h 25 min, with no verdict, to leave the memory to the base layout's DRC.

ci12
----

ci12 ran ``.ci/run`` on a clean clone of commit b244487, which holds the
stand-in targets, with an empty HOME: all ten steps passed (``ci: 10
passed, 0 failed``) in 13 minutes, and its final DEF is byte for byte
route9's. CI does not run the stand-ins.
