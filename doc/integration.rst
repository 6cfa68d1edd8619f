Integration notes
=================

The block is delivered as one hard macro for the payload receiver's top
level, which holds four of them, one per beam. This page lists what the top
level must provide and what it gets.

Hand-off views
--------------

``make views`` writes the views below into ``build/flow/views/``. All of
them are taken from the routed layout of ``make final``, so they describe
one and the same layout.

================== ========================================================
file               content
================== ========================================================
ief.gds            the routed block with the kit's cells and SRAM macros
                   merged in, a copy of the flow's GDS
ief.lef            abstract with the signal pins, the supply pins and
                   obstructions
ief_slow.lib       timing model at 1.08 V and 125 C
ief_typ.lib        timing model at 1.20 V and 25 C
ief_fast.lib       timing model at 1.32 V and -40 C (SRAMs at -55 C)
ief.spef           parasitics of the routed wires at nominal values
ief.v              the final Verilog netlist with scan, without fill cells
ief_func.sdc       the functional constraints (``constraints/func.sdc``)
ief_shift.sdc      the shift-mode constraints (``constraints/shift.sdc``)
================== ========================================================

The abstract gives each signal pin its shape and antenna areas, and the VDD
and VSS pins as the TopMetal1 straps. Every layer from Metal1 to TopMetal1 is
obstructed over the whole outline, so the top level reaches the block only at
its pins and routes across it on TopMetal2. ``make views`` compares the
pins of the abstract with those of the layout's DEF by name and count, and
fails on any difference.

The platform's extraction rules hold a single set of wire values, with no
minimum or maximum corner. The wires are therefore extracted once, with the
via resistances of the technology LEF as in the flow, and one file serves
every corner. The timing models differ only in the cells. Sign-off scales
the wire capacitance by 1.12 at the slow corner and 0.88 at the fast one,
so the top level should apply the same factors.

Each timing model is written in a session of its own, with only that
corner's libraries loaded. With several corners loaded the model mixes them
(the fast view then carried the slow corner's minimum period of clk_core,
7.30 ns instead of 3.35 ns), and a slow clock-to-output in the fast view would
hide hold misses at the top level. The models are made from the functional
constraints without the ``set_driving_cell`` line, because some model writers
add the driving cell's delay to every arc, the clocks' included. The arcs are
tables over the input transition, so the top level's own drivers set it.
Port delays do not enter a model. Its arcs run from the block's pins and count the block's own
clock tree, and the clock pins carry the tree's insertion delay as minimum and
maximum clock tree paths, so the top level can balance its tree against them.
In the functional mode scan_en and test_mode are held at 0, so they and the
scan ports have no arcs. Exceptions inside the block (the FIFO and reset
crossings) are left out of the models, since they do not touch the ports.

The two SDC files are the constraints as written. They count the port
budgets from the mean clock arrival at the block's registers, with a procedure
of the sign-off installation that they source, so they are read where that is
installed.

Clocks and resets
-----------------

clk_core enters at the southwest corner, next to the payload clock
generator, and clk_pkt on the east edge beside the result port. The two are
asynchronous, and the block holds its own crossing. Each reset is
asynchronous and active low, and must be held for at least 200 ns. Either may
be applied alone, and the interface page gives what each does.

Pins
----

The channelizer port is on the west edge, the result port with clk_pkt and
rst_pkt_n on the east edge, and the scan ports and test_mode on the south
edge. Port budgets are 2.7 ns of input and output delay on the channelizer
port (clk_core) and 9 ns on the result port (clk_pkt), counted from the mean
clock arrival at the block's registers.

Power
-----

Signals use Metal1 to Metal5. The block's supply pins are the vertical
TopMetal1 straps of VDD and VSS. TopMetal2 is free for the top level, which
joins the straps from there. The block keeps its static IR drop within 3% of
the supply when fed on its TopMetal1 straps. The top level's grid adds its
own drop, so the chip budget must leave room for both.

Test
----

In the shift mode both clocks run at 25 MHz with scan_en and test_mode at 1.
There are 16 chains: scan_in[14:0] to scan_out[14:0] on clk_core and
scan_in[15] to scan_out[15] on clk_pkt. In test_mode the reset synchronizers
are bypassed, so the reset pins act directly. In functional mode scan_en and
test_mode must be tied to 0.
