Bench: bench1 to bench4
=======================

The sign-off command's bench check runs the nine runs of the self-checking
bench in Verilator on the RTL, each against the reference model's records.

====== ========= ================ ======================= ======================
run    commit    runs passed      cycles_per_1k_samples   result_latency_cycles
====== ========= ================ ======================= ======================
bench1 54a5fe7   9 of 9           11,000                  7,624
bench2 1d70113   9 of 9           11,000                  6,312
bench3 949bcc7   9 of 9           11,000                  6,312
bench4 29ec7d4   9 of 9           11,000                  6,312
====== ========= ================ ======================= ======================

bench1 and bench2 differ only in the bench, which between them started to
count latency from the accepted last sample of each window as the interface
defines it. The 11,000 cycles per 1,000 samples is set by the ingress, which
takes a word about every 11 cycles, against a goal of 20,000.

The gate-level check also runs the bench from random start states. With
Verilator's random register start (+verilator+rand+reset+2) the bench of
commit e2c607e passed seeds 1 to 3 and 5 to 12 and failed seed 4 in all ten
runs, where the first window of each lane after power-on came out wrong and
later windows matched. Seeds 13 to 40 of the config and workload runs failed
on 8 more seeds.

The cause is the lane's transform clock gate. The transform's count and
stage registers have an asynchronous reset, but they sit behind the gate,
which opens only while the lane transforms. In seed 4 the reset
synchronizer's second stage starts at 0, so the core reset net is low from
time zero and never has a falling edge, and the simulator clears a register
only on such an edge or on a clock edge while reset is low. The counters
therefore kept their random start values (lane 0 started its first window
at stage 5, past the last SF5 stage, and lane 1 at stage 4, so its peak
search was never cleared). The reported peak bin 157 is the inverted low
byte of the stale peak register (0x62), not a 256-point result. In silicon
the level-sensitive clear would act without a clock, so this is a
simulation effect, but the gate-level check sees it just the same.

The gate now also opens while reset is asserted, so the transform's
registers are clocked during reset. Nothing changes after reset. With that
change all ten runs pass from the default start and from seeds 1 to 40
(400 runs), where before 110 of 120 passed for seeds 1 to 12 and 40 of 56
for seeds 13 to 40 of the config and workload runs.

bench6 ran the sign-off command's lock, design, bench, coverage and mutants
checks on commit 48ce9a9, the frozen RTL with the transform gate open during
reset. All ten runs pass at 11,000 cycles per 1,000 samples and a largest
latency of 6,312 cycles, lines are 97.6% covered and branches 95.9%, and the
mutation draws catch 27 of 30 (all) and 14 of 20 (control), as before.
