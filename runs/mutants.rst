Coverage and mutants: mut1 to mut3
==================================

Coverage passed from the first run: the nine bench runs reach over 90% of
the RTL's lines and branches.

mut1 failed before drawing anything, because the mutated design did not
build. The mutation check reads the RTL through Yosys, which wrote the
scheduler's comparison function with blocking and non-blocking writes to
the same variable::

    %Error-BLKANDNBLK: ... Blocking and non-blocking assignments to
    potentially overlapping bits of same packed variable: 'dut._04550_'

We moved the comparison out of the clocked block, and then into a small
module (ief_pick_older), since Yosys also wrote constants on the left of an
assign for the function inside a combinational block.

mut2 then failed its unmutated runs: on the RTL as Yosys reads it, the
workload run stalled waiting for a status record. The scheduler's
queue-numbering function was called from clocked and combinational blocks,
and Yosys shared its argument variables between them. Plain expressions
replaced the functions. This was a real mismatch between simulation and
synthesis, so it mattered beyond the mutation check.

mut3 ran the draw. Coverage passed, the control draw passed (14 of 20
caught) and the general draw caught 25 of 30, one short of the 85% bar::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The prover could not try the survivors because the design holds cells it
cannot model (the clock-gate latches). The survivors are in the pending
list with their reasons.

bench6, on the frozen RTL of commit 48ce9a9, caught 27 of 30 (all) and 14
of 20 (control) again, with the same survivors. They stay listed in the
sign-off report of that run (build/signoff/bench6/mutants/mutants.csv): a
'~we' stuck at 1 in a ring SRAM wrapper, a constant bit of a hit-count
index in the excision, the never-reset read_pending of a ring port, and six
control mutants in the excision, ingress, engine and window queue. Better
tests for them are still to be written.
