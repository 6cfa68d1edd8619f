Sizing: synth-l4 and synth-l2
=============================

The first synthesis of the complete RTL ran at 7.692 ns against the slow
Liberty, with every register kept and clock gates inferred. At LANES=4 it
counted 161,007 cells (35,836 registers, 5,670 clock gates), far above the
planned 105,000 and above the 150,000 cells that one sign-off run fits on
this machine at 130 nm. At LANES=2 it counted 124,365 cells (29,685
registers) and 2.48 mm2 of standard cells::

    Note: [FLOW-040] 124365 cells, 29685 of them registers, area 3963760.2;
    the clock of 7.69 ns is met with 0.15 ns to spare, by an estimate of the layout

(the area includes the 1.49 mm2 of the twelve macros). LANES=2 is nearer the
planned size, so we set it and regenerated the vectors. The planned size was
corrected to about 125,000 cells in the specification, section Sizing. Each
lane came to about 12,700 cells against the 8,000 planned, the detector to
about 11,800 against 6,000, and the history's read selects to about 25,000
AND-OR cells.

====== ======== =========== ===============
LANES  cells    registers   die at 62%
====== ======== =========== ===============
4      161,007  35,836      3344.6 x 2578.0
2      124,365  29,685      3060.0 x 2354.9
====== ======== =========== ===============

The die at four lanes is from an earlier floorplan run of the flow. Neither
run was kept beyond its counts.
