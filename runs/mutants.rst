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

mutwork, on commit f6b51e6, added two vector steps after reading each
survivor against the specification, and caught two more: 28 of 30 (all) and
15 of 20 (control), with coverage unchanged (lines 97.6%, branches 95.9%)
and the bench figures unchanged (11,000 cycles per 1,000 samples, latency
6,312 cycles)::

    PASS  mutants  all 93.333 %, 28 of 30 caught; control 75 %, 15 of 20 caught

- Survivor 11 (the saturation test of bin 35 reads bin 33's count) needs a
  bin hit in eight or more counted frames, which no run had. The excision run
  now restarts channel 4 at SF8 with a tone in bin 35 that is hit in every
  frame; the mutant's count wraps to 0 and the result record differs.
- Survivor 103 (a window queue that takes every window for one of the old
  settings) needs a new window ready while the status record of the old
  settings is still pending. The config run now restarts channel 0 at full
  rate while lane 1 still finishes an SF8 window; the mutant sends a result
  ahead of the status record, which the bench's order check rejects.

Each new step was seen to fail on its mutant (a copy of the RTL mutated by
hand, built from zero, all-ones and random start states) and to pass on the
RTL. The other seven survivors cannot change the ports under any legal use,
so no test at the ports can catch them. The sign-off command tries no
survivor for equivalence on this design (its proof model is refused, see
above), so they stay survivors in its report:

=========== ================================================================
survivor    why no port can see it
=========== ================================================================
8           The ring RAM's read enable held high during a write only changes
            the macro's output, which the read register takes in the cycle
            after a read alone. A read and a write of the same ring never
            meet, because forward writes start at least 38 steps after the
            last inverse read.
24          read_pending without reset follows read_enable, which the reset
            clears, so the first clock edge of a legal reset (26 edges at
            least) clears it, and read_present, which is reset, masks the
            data until then.
94          In every reachable state a nonzero frames_left implies deciding.
            The invariant was proved by k-induction (sby, PASS) on a scratch
            copy of ief_excise with the assertion added, and a wrong
            assertion failed the same proof. That copy is not kept in the
            repository.
95, 99, 102 square_total, window_channel and window_mode are read only in
            the cycle after their normal load, and their sources cannot
            change in between because the ingress takes at most one word
            every 11 cycles.
100         A frame always arrives as exactly 32 pairs, so 31 toggles leave
            the tag's parity as one toggle does, and the tag is written only
            on the first pair.
=========== ================================================================

The control draw stands at 75% against its bar of 70%.
