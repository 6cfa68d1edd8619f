Cells by kind: cells9 and fcells9
=================================

Synthesis gives 124,818 standard cells and the 12 macros (build/synth,
whose cell_usage.txt counts 124,830 with the macros). The final netlist of
route9 holds 182,440 standard cells without fill, 46% more. To see where
the difference comes from, ``scripts/cell_kinds.py`` puts every cell of a
final netlist into one kind and follows each cell name through the stage
DEFs back to synthesis.

A kind is decided by the master and, for cells that the flow adds, by the
instance name that the adding stage gives:

========================== ========================== ===============================================
kind                       master                     name
========================== ========================== ===============================================
tie cells                  sg13g2_tiehi, sg13g2_tielo any
antenna diodes             sg13g2_antennanp           any
clock gates                sg13g2_slgcp_*             any
scan flip-flops            sg13g2_sdf*                any
other flip-flops           sg13g2_df*                 any
clock tree buffers         buffer, inverter or delay  ``clkbuf_<level>_..._<net>``, ``clkbuf_leaf_*``
port buffers               buffer, inverter or delay  ``input<N>``, ``output<N>``
scan_en tree               buffer, inverter or delay  ``scan_en_tree_<level>_<N>``
scan-out gates             sg13g2_and2_*              ``scan_out_gate_<N>``
design-rule repair buffers buffer, inverter or delay  ``fanout<N>``, ``load_slew<N>``, ``max_cap<N>``
timing repair buffers      buffer, inverter or delay  ``rebuffer<N>``
setup repair logic         any standard cell          ``remap<N>``
hold buffers               buffer, inverter or delay  ``hold<N>``
synthesized logic          any standard cell          a name of the synthesized netlist
========================== ========================== ===============================================

A delay cell is sg13g2_dlygate4sd1 to 4sd3, which hold repair also puts in
place of port and repair buffers when it resizes them. The first matching
row wins. Logic is told from a repair buffer by its name alone. A cell
whose instance name is in the synthesized netlist is synthesis's own, even
where a repair has since resized it, and a flow name that synthesis also
used fails the run. Fill and decap cells (from the DEF) and the macros are
listed apart. The script fails when a cell matches no row, when the kinds
do not add up to the netlist's count, when the DEF and the netlist disagree
on the cells, when the last stage DEF does not hold the final netlist's
cells, or when a file cannot be read completely.

Command and commit
------------------

At commit 038c3d1::

    D=build/flow9
    STAGES="$D/1_floorplan.def $D/2_scan_swap.def $D/3_power_grid.def $D/4_global_place.def \
        $D/5_scan_stitch.def $D/6_detail_place.def $D/7_cts.def $D/8_post_cts.def \
        $D/9_global_route.def $D/10_detail_route.def $D/11_eco.def"
    python3 scripts/cell_kinds.py $D/final.v --synth build/synth/ief.v --def $D/final.def \
        --run cells9 --stages $STAGES $D/final.def
    python3 scripts/cell_kinds.py build/flight9/final.v --synth build/synth/ief.v \
        --def build/flight9/final.def --run fcells9 --stages $STAGES build/flight9/final.def

Each takes about 25 s and prints PASS. The flight revision's stages are
those of route9 up to ``11_eco``, on which its ECO runs.

Route9 (cells9)
---------------

========================== ======= ============== ============== =================
kind                       cells   from synthesis master changed added by the flow
========================== ======= ============== ============== =================
tie cells                  30,004  0              0              30,004
antenna diodes             9       0              0              9
clock gates                4,689   4,689          0              0
scan flip-flops            29,685  29,685         29,685         0
other flip-flops           0       0              0              0
clock tree buffers         6,814   0              0              6,814
port buffers               124     0              0              124
scan_en tree               2,847   0              0              2,847
scan-out gates             16      0              0              16
design-rule repair buffers 4,593   0              0              4,593
timing repair buffers      20,339  0              0              20,339
setup repair logic         879     0              0              879
hold buffers               1,069   0              0              1,069
synthesized logic          81,372  81,372         2,601          0
total                      182,440 115,746        32,286         66,694
========================== ======= ============== ============== =================

Listed apart are 220,110 fill cells and the 12 macros. No decap or tap
cells are placed.

Of the 124,818 synthesized cells, 115,746 are still there under their
names and 9,072 are gone: 8,261 buffers and inverters, 809 logic cells and
the two tie cells. 66,694 cells were added, so the count grows by 57,622
(+46.2%). Of the cells kept, all 29,685 flip-flops changed master for their
scan twins, and 2,601 logic cells were resized (1,037 up, 1,564 down).

=============== ======= ====== ======= ==============
stage           cells   added  removed master changed
=============== ======= ====== ======= ==============
synthesis       124,818 \-     \-      \-
1_floorplan     124,818 0      0       0
2_scan_swap     124,818 0      0       29,685
3_power_grid    124,818 0      0       0
4_global_place  173,337 56,289 7,770   2,833
5_scan_stitch   171,315 4,930  6,952   0
6_detail_place  175,001 33,690 30,004  1,181
7_cts           181,815 6,814  0       0
8_post_cts      180,802 7,484  8,497   7,234
9_global_route  182,419 2,612  995     1,406
10_detail_route 182,428 9      0       0
11_eco          182,440 12     0       58
final           182,440 0      0       0
=============== ======= ====== ======= ==============

Where the final cells first appear:

========================== ============ =========== ============ ===== ======== ============ ============ ===
kind                       global place scan stitch detail place CTS   post-CTS global route detail route ECO
========================== ============ =========== ============ ===== ======== ============ ============ ===
tie cells                  0            0           30,004       0     0        0            0            0
antenna diodes             0            0           0            0     0        0            9            0
clock tree buffers         0            0           0            6,814 0        0            0            0
port buffers               0            0           124          0     0        0            0            0
scan_en tree               0            2,847       0            0     0        0            0            0
scan-out gates             0            16          0            0     0        0            0            0
design-rule repair buffers 0            0           2,108        0     974      1,499        0            12
timing repair buffers      14,895       0           0            0     5,062    382          0            0
setup repair logic         0            0           0            0     632      247          0            0
hold buffers               0            0           0            0     585      484          0            0
========================== ============ =========== ============ ===== ======== ============ ============ ===

The growth has two sources. About half of it is tie cells. Synthesis leaves
one tie-high and one tie-low cell for all constant pins, and the flow gives
every constant pin a tie cell of its own (28,387 tie-high cells, most of
them on the reset pins of registers without a reset, and 1,617 tie-low).
Global placement makes them first and detailed placement makes them anew,
which is why the final ones date from detailed placement. The other half is
buffering. Of the 8,261 synthesized buffers and inverters that are gone,
timing-driven global placement took out 7,768 and put in buffers of its own
(14,895 of the final timing repair buffers). In the end 7,405 of synthesis's
15,666 buffers and inverters remain, beside 20,339 timing and 4,593
design-rule repair buffers. The clock trees add 6,814, the
scan_en tree 2,847 (the 6,920 buffers that placement had put on scan_en
were taken out with it) and hold repair 1,069. The logic rebuilt by setup
repair after the clock tree (879 cells) replaces 809 synthesized logic
cells, nearly one for one.

Flight revision (fcells9)
-------------------------

The flight ECO adds 847 cells to route9 and removes none: 673 hold buffers
and 174 design-rule repair buffers. That gives 183,287 standard cells
(+46.8% over synthesis) beside 219,859 fill cells. Every other kind keeps
its route9 count, and one cell changed master in the ECO.

========================== ======= =======
kind                       route9  flight
========================== ======= =======
design-rule repair buffers 4,593   4,767
hold buffers               1,069   1,742
total                      182,440 183,287
========================== ======= =======

Seen to fail
------------

On a copy of route9's netlist with ``rebuffer66663`` renamed
``spare66663``, a name that no stage gives::

    cell_kinds: no kind for spare66663 (sg13g2_buf_1)
    cell_kinds: FAIL, 1 cells of no kind

and exit status 1. On the netlist cut at 20 MB, it stopped with
``cell_kinds: ...: ends before endmodule`` and exit status 1.

Not checked
-----------

There is no cell_count.txt in build/synth, so the synthesized count is
taken from the netlist itself. It agrees with cell_usage.txt (124,830 with
the 12 macros). The kinds rest on the names that the stages of route9
give their cells. A future tool version that names them differently makes
the script fail rather than count them wrongly.
