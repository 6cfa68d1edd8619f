Detector at low input levels: case26, lev26, hits26, n20w26, n100w26, modold26, qold26, bench26, l4q
=======================================================================================================

With the running-mean floor of runs/detector.rst the detector still cut
the wanted chirp and the noise when the input was quiet. The bin power was
q = min(65535, p >> 10), and at noise of 20 per part q averaged 1.7, so the
floors sat at 0, 1 or 2 and the rounded-up step moved them a whole unit
every frame. Any q of 1 over a floor of 0, or of 8 over a floor of 1, passed
the hit test, so 15.6% of the noise bins were hit in each frame. Two hit
frames notch a bin, and at SF7 and SF8 the chirp's own bins went with the
noise. Nothing in the requirements sets the channelizer's output level,
and 20 per part is a sensible one, since it leaves about 40 dB of the
12-bit range for interference.

The bin power is now q = min(65535, p >> 6), in the RTL
(``rtl/ief_bin_power.v``) and the model. Noise of 20 per part reads about
34 units. The floor memory, the bin queue and the frame power keep their
widths (16, 16 and 22 bits). Shifts of 7 and 8 were tried in the model
first (case26, lev26). They leave the floors too coarse at 20 per part: at SF8,
with shift 8, noise alone lost 9.2/256 on average and chirps in noise were
found in 85 of 96 windows against 88 with excision off.

Model runs
----------

The figures below come from scratch scripts that are not kept in the
project, reading the model's results (lane 0, from the sixth symbol on).

case26 is the signal set of the request: at SF5 to SF8, chirps of amplitude
16, 12, 9 and 8 in noise of 20 per part, 5,632 samples a stream, six seeds,
counted against excision off on the same samples; a clean chirp of
amplitude 60; noise of 20 per part alone; and noise of 100 per part alone.

=== ================= ================= ================= ===================
SF  chirp in noise,   chirp in noise,   clean chirp of    noise of 20 alone,
    found (excision   mean excised      60, found, mean   mean excised
    off), old / new   old / new         excised old / new old / new
=== ================= ================= ================= ===================
5   927 / 930 (930)   17.9 / 0.2        170 / 170,        22.4 / 0.4
                                        0.1 / 0.0
6   437 / 451 (451)   29.7 / 0.1        82 / 82,          36.0 / 0.1
                                        0.1 / 0.0
7   170 / 197 (197)   62.6 / 0.3        38 / 38,          71.5 / 0.0
                                        148.2 / 0.0
8   34 / 88 (88)      122.0 / 0.4       7 / 16,           132.0 / 0.6
                                        226.9 / 12.2
=== ================= ================= ================= ===================

Excised figures are in 1/256 of a window's energy. The new figures are the
same at four lanes. The clean chirp's mean metric at SF8 went from 6,205 to
31,068.

lev26 swept the noise level with the same ratios of chirp to noise (three
seeds, SF5 and SF8). From 12 per part up to 600 the new detector finds as
many windows as excision off, or one or two more, and noise alone of 12 per
part loses 2.0/256 (SF5) and 5.1/256 (SF8) on average. At 8 per part it
loses 8.3 and 31.4, and at 5 per part 19.2 and 130.1, where the floors are
again down to a few units.

hits26 is the share of noise bins above the threshold at the reset hit
ratio, over 360 frames once the floors had settled:

================ ======= ======= ======= ======= ======= ======= =======
noise per part   8       12      20      40      100     200     300
================ ======= ======= ======= ======= ======= ======= =======
p >> 10 (old)    5.25%   19.2%   15.6%   2.42%   0.139%  0.091%  0.074%
p >> 6 (new)     4.34%   1.28%   0.169%  0.095%  0.069%  0.069%  0.056%
================ ======= ======= ======= ======= ======= ======= =======

At 320 per part the mean floor (8,742) passes 65535 * 4 / 31 = 8,456, and
the share falls to 0.048%, 0.017% at 340. From there a bin can no longer be
hit, which is the top of the detector's range.

n20w26 and n100w26 give the single-window loss of noise alone, 16 seeds at
two and at four lanes (32 runs of 5,632 samples each):

===== ========================= =========================
SF    noise of 20 per part      noise of 100 per part
      mean, worst window        mean, worst window
===== ========================= =========================
5     0.38, 81 (6 runs over 25) 0.06, 53 (4 runs over 25)
6     0.14, 18                  0.00, 0
7     0.12, 23                  0.04, 22
8     0.20, 18                  0.07, 17
===== ========================= =========================

A window loses a large share only when a noise bin is notched in it, and a
notched bin was hit, so it carries several times a bin's share of the
energy. The specification's Lane section gives these figures.

Testbench and model check
-------------------------

The new testbench run ``quiet`` sends chirps of amplitude 16, 12, 9 and 8
in noise of 20 per part on channels 0 to 3 (SF5 to SF8), clean chirps of
amplitude 60 on channels 4 to 7, and then noise of 20 per part alone on
channels 0 to 3 after a restart, 3,072 samples a channel. Its bounds, in
``limits.hex``, come from the stimulus: the chirps in noise find their
symbol in as many windows as excision off less one, a clean chirp's peak is
its symbol's bin with a metric of at least 29,491 and at most 38/256
excised, and noise alone has at most 51/256 excised. The model finds 84,
39, 17 and 5 windows, exactly as many as excision off.

- qold26: the RTL of 58945d4 with the quiet run's stimulus and records
  from the model of 58945d4 (p >> 10), so that only the bounds can fail.
  ``BENCH FAIL: 69 errors``, all of them bounds: 22 windows of noise alone
  and 21 of clean SF7 and SF8 chirps excised above their limits, 23 clean
  chirps below the metric, one clean SF8 chirp off its bin, and channels 2
  and 3 finding 15 and 0 windows against at least 16 and 4. No record
  differed from the model.
- modold26: the model check's reset-settings test, which now also runs
  the quiet run's three cases at LANES 2 and 4, gave 30 failures on the
  model of 58945d4.

bench26 is ``make bench`` on commit 31b58a1: all twelve runs pass, lines
97.7% and branches 96.0%, mutants 28 of 30 and 15 of 20 in control logic,
throughput 11,000 cycles per 1,000 samples and latency 6,312 cycles, as
before.

l4q: the runs generated with ``model/gen_cases.py --lanes 4`` into a
scratch folder and a copy of the testbench with ``ief #(.LANES(4)) dut``,
on the RTL of 31b58a1. The detector, quiet, excision and workload runs all
ended ``BENCH PASS``. This is outside CI and sign-off, which run two lanes.

Effect on the other runs
------------------------

Every expected record is regenerated; the stimulus is unchanged. Windows
with a notched bin, notched bins and blanked windows, on the model of
58945d4 against the new one:

======== ============================================= ========== =========== ========
run      channel                                       windows    bins        blanked
======== ============================================= ========== =========== ========
excision 0, SF6 hopper of 1500, notching               15 / 13    162 / 137   0 / 0
excision 1, the same, blanking                         0 / 0      0 / 0       4 / 5
excision 2, the same, notching and blanking            15 / 13    162 / 137   4 / 5
excision 4, bursts, then the SF8 tone                  19 / 19    425 / 439   12 / 12
excision 5, SF7 tones of 1500                          8 / 8      65 / 49     0 / 0
excision 6, silence, then noise of 40                  22 / 24    222 / 490   7 / 7
excision 7, SF8 hopper of 900, notch_count 1           4 / 4      82 / 76     0 / 0
workload 1, SF5 hopper of 150                          11 / 11    22 / 22     0 / 0
workload 3, SF6 hopper of 300                          11 / 11    33 / 33     3 / 2
workload 5, SF7 hopper of 600                          8 / 8      47 / 47     3 / 2
workload 7, SF8 hopper of 1500                         3 / 3      30 / 31     3 / 1
======== ============================================= ========== =========== ========

The hoppers and bursts are still notched and blanked, and the excision
run's checks of its corners all hold. Two things changed, and both follow
from the finer scale:

- A tone above about amplitude 170 now clips its bin at 65535, so it lifts
  the frame power less than before and the running power catches up
  sooner. The workload's strong hoppers are blanked in fewer windows
  (channel 7: 1 against 3), while being notched in the same ones.
- A channel that starts silent has floors of a few units when noise
  arrives, and they rise by 1/32 of the gap a frame, so more noise bins are
  notched for a while: channel 6 of the excision run has 490 notched bins
  in 24 windows against 222 in 22.
