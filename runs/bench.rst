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

The bench also runs from a random start state in the gate-level check. With
Verilator's random register start (+verilator+rand+reset+2, seeds 3 and 5)
the first window of each lane after power-on comes out wrong, and later
windows match. Running only one module's registers in two states with a
random draw narrowed it to ief_lane_fft: with that module alone drawn at
random the config run fails the same way, and with any one of the other modules drawn
at random alone it passes. Giving every register of ief_lane_fft a reset did not
cure it, so the cause is a value that is unknown in four-state simulation
and happens to resolve right there. It is open.
