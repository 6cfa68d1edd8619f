Integration notes
=================

The block is delivered as one hard macro for the payload receiver's top
level, which holds four of them, one per beam. This page lists what the top
level must provide and what it gets.

Hand-off views
--------------

The views below are what the block delivers. The routed layout's GDS, DEF
and Verilog netlist are written by ``make final`` into ``build/flow/``
(final.gds, final.def, final.v), and ``make signoff`` extracts the SPEF at
each corner. A make target that collects the views, with the LEF abstract
and the Liberty timing views written one corner to a session, is not yet
written.

=============== ==========================================================
view            content
=============== ==========================================================
GDS             the routed block with the kit's cells and SRAM macros
LEF             abstract with pins, obstructions on Metal1 to Metal5 and
                the TopMetal1 supply straps
Liberty         timing views at the slow, typical and fast corners, each
                written in a session of its own
netlist         the final Verilog netlist, with scan
SPEF            parasitics at each corner
SDC             the func and shift constraints (``constraints/``)
=============== ==========================================================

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
