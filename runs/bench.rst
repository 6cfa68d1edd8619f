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
commit e2c607e passes seeds 1 to 3 and 5 to 12 of the config run and fails
seed 4, where the first window of each lane after power-on comes out wrong
and later windows match. In that failure lane 1's first SF5 window reports
peak bin 157, which only a 256-point transform can give, so the lane
received or kept a wrong spreading factor for its first window. Workload,
excision, startup and stall fail on seed 4 too. A first bisection by
module, drawing one module's registers at random in the simulator's
two-state trial, pointed at ief_lane_fft, but giving every register of that
module a reset did not change seed 4, so the cause lies elsewhere and is
still open.
