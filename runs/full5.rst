Whole sign-off on the ECO's layout: full5
=========================================

full5 is ``make signoff`` at commit 3d3b047: the flow rebuilt from route3's
routed database through the ECO stage at eight threads (the same figures as
eco1), the clock report, the reset X-check on the RTL and the synthesized
netlist, the scan flush of all 16 chains of the routed netlist, and then the
whole sign-off run at six jobs. It was still running when this record was
written. What it had reported after 3 h 15 min::

    PASS  lock, design, size, placement, bench, structure, grid, antenna,
          crossings, coverage, equiv, corners
    PASS  clocks       16 of 16 items passed, 11727 s
    PASS  exceptions   3 of 3 items passed, 11727 s
    PASS  constrained  19 of 19 items passed, 11727 s
    PASS  sdc          23 of 23 items passed, 11727 s
    FAIL  parasitics, electrical, slack: only "nothing fails under the
          pending row ... remove the row"

The run read signoff/pending when it started, before the rows that the ECO
had fixed were removed, so slack, electrical and parasitics failed on those
rows alone: every timing, slew and extraction item passed. The project's
own checks passed: insertion delay 2.984 ns, skew 0.409 ns, hold buffers
0.35%, 0 unknowns in both X-checks, ``scan flush: 16 passed, 0 failed``.

Of its gate-level runs on the synthesized and the final netlist, 44 had
passed by 4 h 15 min and none had failed. Not reported by then: routing, macros, activity, power, IR drop, gate-level
simulation, mutants, DRC and LVS. The routing check's first two strips
found 68 and 79 markers (see the pending row and eco1's record); its trace
of wires and vias runs in the sign-off command's own process, which held
35 GB and one core for hours.

decks5 was a separate ``--only drc,lvs`` run on the same layout, started
beside full5 to read DRC and LVS sooner. After 35 minutes of holding the GDS
to the database it was killed by the kernel for memory (exit 137), as its
out-of-memory score had been set to spare full5. DRC and LVS have therefore
still not been read on any layout of this design. They need the machine
alone: a run of ``--only drc,lvs`` with nothing else beside it.
