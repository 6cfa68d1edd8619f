Detector with coded bin powers: case30, hits30, lev30, nwin30, clean30, w896, unit30, tone30, modold30, qold30, sim30a, sim30b, l4h, bench30
============================================================================================================================================

With q = min(65535, p >> 6) the bin power and the floors shared one linear
16-bit scale, and the shift of 6 only moved it. Its top now sat where the
interference is. A tone above amplitude about 170 clipped its bin at
65535, and the hit test ``4 * q > 31 * floor`` could not pass once a floor
was above 8,456. A strong hopper lifted the floors of the whole band
toward that ceiling through its visits and its leakage, so a hop into a
fresh bin was hit in one frame or in none. At 300 per part the floor of
noise alone was already at the ceiling. The bottom of the scale was still
too coarse for quiet inputs: floors of a few units were passed by a q of
one, or of eight over a floor of one, so the bins beside a clean chirp of
amplitude 10 were hit and the chirp lost its bin at SF7 and SF8. No shift of
a linear 16-bit q serves both ends.

Bin powers and floors are now 16-bit codes that keep the top 12 bits of
the value (specification, section Detector): the value itself below 4096,
otherwise a 5-bit exponent and the 11 bits below the leading one,
truncated. The floor memory keeps its 16 bits a floor. The hit test and
the floor step are done on the values, the frame power sums the values
(38 bits) and the running frame power is 38 bits wide, so nothing clips
and the resolution is 1/2048 at every level. Commit d2459c6 changes the RTL
(``rtl/ief_bin_power.v``, ``rtl/ief_detect.v``) and the model together.

The RTL needed two more register stages. The bin power registers the sum
and codes it on the way into the queue, and the floor read-modify-write
forms the values and the step sum in one cycle and shifts and codes them
in the next. The pops still give way to the writes and drain the queue at
one entry every other cycle on average, and the room test for a new frame
counts the entry in the bin power's first stage, as it did before.

Model runs
----------

The figures below come from scratch scripts that are not kept in the
project, reading the model's results (lane 0, from the sixth symbol on).
The old figures are the model of 5490837 (p >> 6).

case30 is the hopper case of the specification's Lane section: eight
rows, each a chirp of amplitude A in noise of sigma per part under a
hopper of amplitude H that moves to a random frequency every 128 samples
from sample 640 on, four streams of 5,632 samples a row. A window is
judged when it lies in one dwell with two whole frames of its counted
range, and no dwell in the 32 frames before came within two bins. It
passes when it excises at least half of the hopper's share of its energy.

=== === ===== ===== ===== ================= =================
row SF  sigma H     A     old (p >> 6)      new
=== === ===== ===== ===== ================= =================
0   5   20    800   12    180 of 204        204 of 204
1   6   20    800   10    95 of 99          99 of 99
7   6   40    800   24    99 of 103         103 of 103
2   5   100   800   60    156 of 189        189 of 189
4   5   100   1500  60    83 of 203         203 of 203
3   6   100   1500  40    39 of 95          95 of 95
5   6   200   800   120   52 of 99          99 of 99
6   5   300   700   180   1 of 192          190 of 192
=== === ===== ===== ===== ================= =================

The new figures are the same at four lanes. In the two windows that still
miss, the hopper of 700 in noise of 300 per part stands about 25 times
above a noise bin. An earlier visit near the same bin had left its floor at
about twice the noise, so the hopper was hit in the dwell's first two
frames only (in one stream, bin 18: q of 57,065k and 67,993k over floors
of 4,125k and 5,779k, then 57,049k under a limit of 7,723k times 7.75),
and one of those frames lay outside the window's counted range.

clean30: clean chirps of amplitude A, ten seeds at two and at four lanes,
4,096 samples each, against excision off on the same samples:

===== ==== ============= ================ ============= ==============
A     SF   found (off)   metric under     worst share   excised mean,
                         0.9              of off metric max /256
===== ==== ============= ================ ============= ==============
10    5    2440 (2440)   700              1.000         1.0, 10
10    8    200 (200)     116              0.823         5.7, 21
20    8    200 (200)     22               0.852         4.8, 20
60    7    520 (520)     0                0.937         0.3, 10
60    8    200 (200)     2 (29,473)       0.914         4.6, 21
1000  8    200 (200)     0                0.937         4.8, 25
===== ==== ============= ================ ============= ==============

At amplitude 10 and 20 excision off gives low metrics too (about 0.65 at
10), from the lane's rounding. The model of 5490837 found 2 of 40 SF8
windows at amplitude 10 with 214.8/256 excised on average, and 77 of 104
SF7 windows with 154.5/256.

hits30 is the share of settled noise bins above the threshold at the reset
hit ratio, over 360 frames a seed once the floors had settled, four seeds
(hits26's figures for p >> 6 were one seed):

================ ====== ====== ====== ====== ====== ====== ====== ======
noise per part   3      5      8      12     20     100    300    1000
================ ====== ====== ====== ====== ====== ====== ====== ======
p >> 6 (hits26)  \-     \-     4.34%  1.28%  0.169% 0.069% 0.056% \-
codes            0.122% 0.092% 0.079% 0.068% 0.069% 0.068% 0.068% 0.063%
================ ====== ====== ====== ====== ====== ====== ====== ======

lev30 swept the level with the chirp at 0.8 of the noise at SF5 and 0.4 at
SF8, three seeds: from 3 to 600 per part the reset settings found exactly
as many windows as excision off, and noise alone lost at most 1.8/256 on
average. nwin30 is the single-window loss of noise alone, 16 seeds at two
and at four lanes:

===== ============== ============== ============== ==============
SF    5 per part     20 per part    100 per part   600 per part
      mean, worst    mean, worst    mean, worst    mean, worst
===== ============== ============== ============== ==============
5     1.34, 45       0.31, 53       0.06, 53       0.06, 53
6     0.68, 10       0.13, 9        0.00, 0        0.00, 0
7     0.31, 14       0.08, 23       0.04, 22       0.04, 22
8     0.20, 15       0.09, 18       0.07, 17       0.07, 17
===== ============== ============== ============== ==============

Above 100 per part the figures repeat, since the detector's arithmetic
scales with the input and the codes are as fine at every level.

w896: the word 0x896C8E9B (hit ratio 13, notch count 1, look-back 4) on
noise of 5 per part at SF7, four streams at two and four lanes. Windows
lose 122/256 on average (67 to 180), against 207 to 241 with p >> 6, and
their mean metric is 13,082. These settings still notch much noise,
because a threshold of 3.25 times the mean passes about 4% of noise bins a
frame and one hit in about nine counted frames notches a bin.

unit30: a scratch testbench drove ``ief_bin_power`` with 20,169 pairs of
parts (every pair of 13 edge values, full scale included, and random
values of 1 to 16 bits) and compared the code with the model's
power_code. It found no difference, and one altered expected code was
reported as a mismatch.

tone30: a tone that appears in noise, eight seeds. At 100 per part a tone
of 600 is blanked in 2.2 of its first six frames, 1000 in 3.6 and 1500 in
3.9, and at 20 per part in 4.0. Its bin is hit in its first five or six
frames at every amplitude from 300 up.

Testbench and model check
-------------------------

The detector run gained a hopper phase with the rows of case30 and the
quiet run two phases of clean chirps of amplitude 10 and 20 against
excision off (commit 944a9b8, and the specification's verification
table).

- qold30: the RTL of 5490837, with records from the model of 5490837 and
  the new bounds. The detector run ended ``BENCH FAIL: 130 errors``, all
  of them judged hopper windows excised below their bound, and the quiet
  run ``BENCH FAIL: 62 errors``, metric and excised bounds at SF7 and SF8
  and the found counts of channels 2 and 3. No record differed from the
  model::

      6211080b410a5200 (channel 6, lane 0, seq 2, peak 17, second 8, metric 2881,
        second metric 2642, excised 0): excised below 89
      216968392a19b98c (channel 2, lane 0, seq 1, peak 105, second 104, metric 14634,
        second metric 6585, excised 140): metric below 23801

- modold30: the model check of d2459c6 on the model of 5490837 (with the
  code functions standing in as p >> 6) failed test_power_code,
  test_detector and test_reset_settings, with 40 clean-chirp failures.
- sim30a: the twelve runs of the testbench before the new phases, with
  records from the new model, pass on the RTL of d2459c6. sim30b: the
  twelve runs of 944a9b8 pass on the same RTL.
- l4h: the detector, quiet, excision and workload runs generated with
  ``--lanes 4`` pass with a scratch copy of the testbench at LANES=4.
  This is outside CI and sign-off, which run two lanes.
- bench30 is ``make bench`` on 944a9b8: all twelve runs pass, lines
  97.7% and branches 96.0%, mutants 28 of 30 and 15 of 20 in control
  logic. The twelve runs take 23.8 s of simulation together, against
  15.6 s before, within the sign-off command's 40 s.

Effect on the other runs
------------------------

Every expected record was regenerated. Windows with a notched bin,
notched bins and windows with a blanked frame, model of 5490837 against
the new one:

======== ============================================= ========== =========== ========
run      channel                                       windows    bins        blanked
======== ============================================= ========== =========== ========
excision 0, SF6 hopper of 1500, notching               13 / 15    137 / 163   0 / 0
excision 2, the same, notching and blanking            13 / 15    137 / 163   5 / 5
excision 4, bursts, then the SF8 tone                  19 / 19    439 / 426   12 / 12
excision 5, SF7 tones of 1500                          8 / 8      49 / 61     0 / 0
excision 6, silence, then noise of 40                  24 / 24    490 / 515   7 / 7
excision 7, SF8 hopper of 900, notch_count 1           4 / 4      76 / 79     0 / 0
workload 0, bursts                                     20 / 20    243 / 233   10 / 10
workload 3, SF6 hopper of 300                          11 / 11    33 / 33     2 / 3
workload 5, SF7 hopper of 600                          8 / 8      47 / 47     2 / 3
workload 7, SF8 hopper of 1500                         3 / 3      31 / 30     1 / 2
======== ============================================= ========== =========== ========

The excision run's SF6 hopper is notched in 15 windows again, as with
p >> 10, and the workload's strong hoppers are blanked in more windows now
that their bins no longer clip. A channel that starts silent still
notches noise for a while (channel 6 of the excision run), because its
floors start near zero and rise toward the noise with the time constant of
32 frames.
