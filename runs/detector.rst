Detector at its reset settings: det0, detold, modold, det18, bench18, cntbad, l4det
===================================================================================

At the reset settings the detector cut the wanted chirp and most of the
receiver noise. The floor fell by half the gap and rose by 1/32 of it, so on
noise it settled near a quarter of the mean bin power, and a hit ratio of
4.0 was then about the mean bin power. At SF6 to SF8 the chirp lies in a bin
for two or three frames of a symbol and the floor fell to the noise in
between, so the chirp's own bins were hit and notched.

The floor is now a running mean. The first frame of a channel after the
core reset sets it, the step shrinks from the whole gap to 1/32 by the
channel's sixteenth frame and is rounded up, and no bin is hit in a
channel's first four frames. The reset hit ratio is 7.75 (31). The
specification's Detector section gives the rule and the reasons.

Runs
----

The testbench's new ``detector`` run sends clean chirps of amplitude 1000
(channels 0 to 3, SF5 to SF8), chirps of amplitude 50 in Gaussian noise of
100 per part (channels 4 to 7) and then noise alone on channels 4 to 7 after
a restart, all at the reset settings, 3,072 samples a channel. The table
reads lane 0's records from the sixth symbol on (noise alone: every
window). det0 is that stimulus on the model of commit ec7742c, whose records
the RTL of ec7742c gives bit for bit (detold). det18 is the same on the
corrected model, whose records the RTL of 17672dc gives (bench18). The
figures come from a scratch script that is not kept in the project,
reading the model's results.

====================== === ======= ================ ================= ================
signal                 SF  windows found (det0/18)  mean metric       mean excised
                                                    (det0 / det18)    (det0 / det18)
====================== === ======= ================ ================= ================
clean chirp            5   90      90 / 90          28,604 / 32,738   46.9 / 0.0
clean chirp            6   42      40 / 42          8,991 / 32,747    202.6 / 0.0
clean chirp            7   18      15 / 18          4,839 / 32,755    223.5 / 0.0
clean chirp            8   6       0 / 6            489 / 32,143      254.3 / 6.7
chirp in noise         5   90      41 / 52          4,675 / 5,029     114.2 / 0.9
chirp in noise         6   42      18 / 39          2,732 / 3,699     155.7 / 0.0
chirp in noise         7   18      8 / 18           1,933 / 3,855     207.0 / 0.0
chirp in noise         8   6       0 / 6            1,357 / 3,524     247.2 / 0.0
noise alone            5   19      \-               4,100 / 4,198     144.7 / 0.0
noise alone            6   9       \-               2,370 / 2,439     175.1 / 0.0
noise alone            7   4       \-               1,245 / 1,479     198.2 / 4.5
noise alone            8   2       \-               899 / 773         237.5 / 0.0
====================== === ======= ================ ================= ================

With excision off the same chirps in noise are found in 53, 39, 18 and 6
windows. The corrected detector finds one SF5 window fewer: in window 10 of
channel 4 a noise bin was hit in two of the window's three frames and
notched, which cut 21/256 of a window whose peak led the second by 5%, and
the peak moved. Over 12 other streams of 90 SF5 windows each, with floors
counted from the same frame, the model found no window that excision off
found and the reset settings lost. The run therefore asks for as many
windows as excision off less one. With the exact count it fails (cntbad
below).

The run holds the records to bounds written from the stimulus alone
(``limits.hex``), besides comparing each with the model. Seen failing:

- detold: the RTL of ec7742c with this run's stimulus and records from the
  model of ec7742c, so that only the bounds can fail. ``BENCH FAIL: 200
  errors, stopped there; first: 00091b783100b01b (channel 0, lane 0, seq 0,
  peak 9, second 27, metric 30769, second metric 176, excised 27): excised
  above 25``, with no record differing from the model.
- cntbad: the RTL of 17672dc with the least count of channel 4 raised by
  one, to the count that excision off gives::

      FOUND channel 4: 52 records at their symbol's bin, at least 53
      BENCH FAIL: 1 errors, first: channel 4: 52 records at their symbol's bin, fewer than 53

- modold: the model check's new test (``test_reset_settings``, LANES 2 and
  4, SF5 to SF8, 12 symbols or more a stream) on the model of ec7742c gave
  82 failures, in every SF and lane count and in all three kinds of signal.

bench18 is ``make bench`` on the corrected RTL and all eleven runs: every
run passes, lines 97.7% and branches 96.0%, mutants 28 of 30 and 15 of 20
in control logic, the same as before. The latency run gives the same
figures as bench2 (6,312 cycles at most) and the workload 11,000 cycles per
1,000 samples.

At four lanes (l4det)
---------------------

The testbench instantiates the block at its default of two lanes. For
l4det the runs were generated with ``model/gen_cases.py --lanes 4`` into a
scratch folder, the testbench was copied there with the instance changed
to ``ief #(.LANES(4)) dut``, and the simulator ran the detector, excision
and workload runs on the RTL of commit e0337c8 from that folder. All three
ended ``BENCH PASS``, the detector run with 1,542 of 1,542 records and the
same counts of found windows as at two lanes (52, 39, 18 and 6, at least
52, 38, 17 and 5). This is outside CI and sign-off, which run two lanes.

Effect on the other runs
------------------------

Every expected record is regenerated from the corrected model. The stimulus
changes too, since every configuration word carries the reset hit ratio.
The hoppers and bursts of the excision run are still notched and blanked.
Windows with a notched bin and their count of notched bins, det0 against
det18, on the same stimulus:

======== ============================================= ============ ===========
run      channel                                       windows      bins
======== ============================================= ============ ===========
excision 0, SF6 hopper of 1500, notching               15 / 15      239 / 162
excision 2, SF6 hopper of 1500, notching and blanking  15 / 15      239 / 162
excision 5, SF7 tones of 1500, notching                7 / 8        94 / 65
excision 7, SF8 hopper of 900, notch_count 1           4 / 4        82 / 82
workload 1, SF5 hopper of 150                          29 / 11      251 / 22
workload 3, SF6 hopper of 300                          15 / 11      156 / 33
======== ============================================= ============ ===========

The blanked windows are the same (channels 1 and 2 of the excision run 4
each, channel 4 twelve). The workload's weak SF5 hopper is notched in fewer
windows. A hopper is hit only while the floor under it stays below 4/7.75
of its power, about five frames, and at SF5 a window with its look-back
spans three or four frames, so the first frame of each dwell is let
through.

Known limits
------------

- A tone that stays in a bin is hit for about five frames, until the floor
  has risen under it, and is no longer notched after that. The
  specification says so in section Detector.
- A channel that starts silent gets floors near zero, and when noise
  arrives they rise by 1/32 of the gap a frame, so noise bins are notched
  for a while. In the excision run (channel 6, noise of 40 per part after
  256 silent samples) 22 windows have notched bins (222 bins in all),
  against 10 windows (26 bins) in det0.
- The bin power q was the power shifted down by 10 bits, so at low input
  levels it took only a few values and the floor could not resolve the
  noise. It is now shifted by 6 bits (runs/quiet.rst). A model probe of noise alone, 200 frames after the reset and
  windows from frame 40 on, gave a mean excised of 0.6 and 2.1 (SF5 and
  SF8) at 60 per part, 3.5 and 11.2 at 40, and 18.6 and 76.0 at 25.
