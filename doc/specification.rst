Interference excision front end
===============================

The block sits between the channelizer and the packet processor of the
payload receiver, one copy per beam. It takes eight interleaved channels of
chirp signal at one complex sample per chip, removes narrowband and bursty
interference from each channel in the short-time spectrum, dechirps the
cleaned signal at several timing offsets and reports the symbol peak found at
each offset. It is one flat block in IHP SG13G2 at 130 MHz, with two lanes
and 12 SRAM macros. The ports, words and records are in the interface
page; this page explains how the block produces them.

At 130 MHz a chip lasts 160 cycles. Each channel delivers one sample every
160 cycles, so the stream as a whole carries one sample every 20 cycles. A
symbol at spreading factor SF holds N = 2^SF chips, from 32 at SF5 to 256 at
SF8 (40,960 cycles).

Data flow
---------

=================== ==================== ===========================================================
unit                module               job
=================== ==================== ===========================================================
ingress             ief_ingress          parses words, keeps channel settings, a 72-sample history
                                         and a running input power per channel, counts frames and
                                         windows
scheduler           ief_sched            queues forward frames and lane windows, grants the engine,
                                         rings and lanes, forward frames first
spectrogram engine  ief_stft             64-point transform, two complex values a cycle, forward with
                                         the window or inverse after the mask
ring port           ief_ring_port        one per ring: address, enables, write data and the read
                                         register beside the macro
detector            ief_detect           bin power against the floor, hit flags, frame power jump,
                                         floor update
excision            ief_excise           notch decision of a window and the mask on the way into the
                                         inverse
lane                ief_lane             dechirp at its offset, symbol transform in its workspace,
                                         kept energy, peaks and metric
egress              ief_egress           merges result and status records, crosses to clk_pkt, drives
                                         the result port
=================== ==================== ===========================================================

A sample enters the ingress and is written into its channel's history.
Every 32 samples of a channel complete a frame, which the engine transforms
and writes into the channel's ring while the detector compares each bin with
its floor. When a lane's window for that channel has all its samples and its
last frame is in, the excision unit decides the window's notches, the engine
inverse-transforms the window's frames with the mask applied, and the lane
takes the cleaned samples, dechirps them into its workspace and transforms
them. The lane's result goes to the egress as one 64-bit record.

Frames and windows
------------------

Samples of a channel are numbered from its last reset or restart, starting
at 0. Samples with a negative number read as zero.

Frame b of a channel covers samples 32b-16 to 32b+47. It is complete when
sample 32b+47 has been accepted. Hop block b is samples 32b to 32b+31, the
centre half of frame b, and is rebuilt from frame b alone. Because the window
is flat over that centre, a frame with no bin cut gives back its input, up to
the rounding of the two transforms (at most a few LSB; the model gives the
exact value). We chose this over overlap-add because a block then waits only
16 samples for its frame, against up to 63 samples (10,080 cycles) for
overlap-add, which would break the latency target.

Lane k of a channel at spreading factor SF takes the windows that start at
sample s = m*N + k*N/LANES for m = 0, 1, 2 and so on, and each window holds
samples s to s+N-1. The preamble search step is therefore a symbol divided by
the lane count. A window uses frames f0 = floor(s/32) to
f1 = floor((s+N-1)/32): N/32 frames, or one more when s is not a multiple
of 32. Each window gets its own notch decision and its own inverse, so lanes
share no cleaned samples.

A window is ready when its last sample has been accepted and frame f1 has
been transformed and detected. Its mask is final only then.

Signal processing
-----------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat_w(x)`` clips x to the range of a w-bit
two's complement number. Complex values are pairs (re, im).

Tables
~~~~~~

The window table has 64 entries of 15 bits, with 1.0 = 16384::

    w[n] = round(16384 * 0.5 * (1 - cos(pi * (n + 0.5) / 16)))   n = 0..15
    w[n] = 16384                                                 n = 16..47
    w[n] = w[63 - n]                                             n = 48..63

The sine table has 512 entries, each a signed 16-bit pair with 1.0 = 16384::

    T[m] = (round(16384 * cos(2*pi*m/512)), round(16384 * sin(2*pi*m/512)))

``round`` rounds halves away from zero. The engine uses T[8t] for its
twiddle t (0 to 31), and the lanes use the whole table. The model generates
both tables, and the RTL holds the same values as constants.

Forward transform
~~~~~~~~~~~~~~~~~

Frame b of a channel takes x[n] = sample(32b - 16 + n) for n = 0..63 and
windows it::

    xw[n] = ((x[n].re * w[n]) >>> 14, (x[n].im * w[n]) >>> 14)

The transform is a 64-point radix-2 decimation in frequency on 24-bit
values, which cannot overflow for any input. For stage s = 0..5, with
h = 32 >> s, every group base = 0, 2h, 4h and so on, and i = 0..h-1::

    a = v[base + i]
    b = v[base + i + h]
    v[base + i]     = a + b
    v[base + i + h] = twiddle(a - b, i << s)

    twiddle(d, t):  c = T[8t].cos, e = -T[8t].sin  (forward)   or  +T[8t].sin  (inverse)
                    re = (d.re * c - d.im * e) >>> 14
                    im = (d.re * e + d.im * c) >>> 14

Twiddle 0 and twiddle 16 give their input exactly (or the exact rotation by
-j), so hardware may skip those multiplies. After the last stage bin k is
V[k] = v[bitrev6(k)]. The stored coefficient is::

    F[k] = (sat_16((V[k].re + 2) >>> 2), sat_16((V[k].im + 2) >>> 2))

F is about a quarter of the DFT of the windowed frame. It is written to the
channel's ring in slot b mod 16.

Detector
~~~~~~~~

For each forward frame b of channel c, bin by bin::

    p[k]   = F[k].re^2 + F[k].im^2                         (32 bits, at most 2^31)
    q[k]   = code(p[k])
    P, L   = value(q[k]), value(floor[c][k])
    hit[k] = a >= 4  and  4 * P > hit_ratio * L
    step   = ceil(|P - L| / 2^s)
    floor[c][k] = code(L + step)     when P >= L
                  code(L - step)     otherwise

Here a is the number of frames of channel c detected since the core reset,
counted up to 16 and kept over restarts, and s is the bit length of a
(0 for the first frame, then 1, 2, 2, 3, 3, 3, 3, 4 for eight frames and 5
from the sixteenth frame on). The hit uses the floor from before the update.
The hit flags go to the mask memory in slot b mod 16.

Bin powers and floors are held as 16-bit codes, a small floating-point
format that keeps the top 12 bits of a value. Below 4096 the code is the
value itself. From 4096 up, the top five bits hold e = (bit length of the
value) - 11, from 2 to 21, and the low 11 bits hold the 11 bits below the
leading one, so value(code) = (2048 + code[10:0]) << (e - 1). The code
truncates, so value(code(x)) lies within 1/2048 below x, and codes order as
the values do. The floor sweep writes 0xFFFF, above the code of any power,
and the first frame's step takes the whole gap, so the swept value never
reaches a hit or a floor.

The floor is a running mean of the bin power. The first frame after the
core reset sets it, the next frames average into it with a weight that
falls to 1/32 by frame 16, and from then on it follows a change of level
with a time constant of about 32 frames. No bin is hit in a channel's first
four frames, while its floor rests on fewer than four frames. The step is
rounded up, so that a floor always moves toward a bin power that differs
from it. Rounded down, a floor near zero would never rise to noise of a few
LSB (a channel that starts silent, for example).

Because the hit compares a bin's power with a multiple of its own floor and
the codes have the same relative resolution at every level, the detector
acts the same from the faintest input to full scale. Nothing clips: p of a
full-scale tone keeps its code, and a floor can rise as far as any power.
Only at the bottom, where p itself has a few LSB, do the whole LSB of p
show (noise of 3 to 5 per part gives p of about 50 to 140).

We use the mean and not a low quantile because of what the hit ratio is
compared with. The power of a noise bin is exponentially distributed, so at
the reset hit ratio of 7.75 (31) an exact mean would put a noise bin above
the threshold in 0.04% of frames. The floor is itself an estimate over about
32 frames, so a settled noise bin is hit in about 0.07% of frames from
noise of 8 per part to 1000 per part, 0.09% at 5 and 0.12% at 3. A chirp at
SF8 sweeps a quarter of the band in one frame, so it lies in a given bin for
two or three frames out of eight, and raises that bin's mean to about a
quarter of its power there. At hit ratios above about 5 the chirp itself is
then not hit, and two hit frames (the reset notch_count) are reached by
interference that stays in a bin for two frames or more, such as a hopper.

The frame power is E = sum of value(q[k]) over the 64 bins (38 bits). Each
channel keeps a running frame power R (38 bits) and a seeded flag. Frame 0 of a
configuration (the first frame after a reset or a restart) clears the flag
before it is detected::

    not seeded:         blank = 0;  R = E;  seeded = 1
    seeded:             blank = 4 * E > blank_ratio * R
                        R = R + ((E - R) >>> 3)

R follows every frame, blanked or not, so a lasting rise stops being blanked
after a few frames and a silent first frame does not blank the channel for
good. Frames are detected in order within each channel, with the hit_ratio
and blank_ratio in force when the frame became complete. Because the flag is
cleared by frame 0 itself and not by the configuration word, a frame that
became complete before a restart is detected with the old running power
however late the engine takes it, and the results do not depend on timing.
No window of the new configuration counts it, since its frame numbers start
again at 0.

Two consequences are worth knowing. A strong tone that appears suddenly
lifts the frame power and is blanked for a few frames before its bin is
notched. In the model, a tone of 600 to 1500 that appears in noise of 100
per part is blanked in two to four of its first six frames, and in four at
20 per part. The floor under the tone then rises toward its power, and at
the reset hit ratio the tone stops being hit after five or six frames, so a
tone that stays longer than that becomes its bin's floor and is no longer
notched. A tone present from the reset on is never hit.

Excision
~~~~~~~~

For a ready window with frames f0 to f1 and look-back L (0 to 4), a bin is
notched when notching is enabled, notch_count is not 0 and::

    count[k] = number of frames f in max(f0 - L, 0) .. f1 with hit[k] set
    count[k] >= notch_count

Only frames of the window's own configuration count (frame numbers start at
0 at each restart). Frame f of the window is blanked when blanking is enabled
and its blank flag is set. The inverse of frame f takes::

    M[k] = 0       when bin k is notched or frame f is blanked
    M[k] = F[k]    otherwise

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse runs the same 64-point transform with the inverse twiddle sign on
M in natural order, and y[n] = v[bitrev6(n)]. The cleaned sample at position
j = 0..31 of hop block f is::

    c = (sat_12((y[16 + j].re + 8) >>> 4), sat_12((y[16 + j].im + 8) >>> 4))

Lane
~~~~

The lane takes the cleaned samples c[n] of its window, n = 0..N-1 (sample
s+n of the channel), and forms::

    kept  = sum over n of c[n].re^2 + c[n].im^2           (32 bits)
    m     = (n * n * (256 / N)) mod 512
    z[n]  = ((c.re * T[m].cos + c.im * T[m].sin) >>> 14,
             (c.im * T[m].cos - c.re * T[m].sin) >>> 14)

so z is c times the reference downchirp. z is 16 bits wide. The symbol
transform is an N-point radix-2 decimation in frequency in place on 16-bit
values, halving at each stage. For stage s = 0..SF-1, with h = N >> (s+1)::

    v[base + i]     = sat_16((a + b) >>> 1)
    v[base + i + h] = lane_twiddle(a - b, (i << s) * (512 / N))

    lane_twiddle(d, u):  c = T[u].cos, e = -T[u].sin
                         re = sat_16((d.re * c - d.im * e) >>> 15)
                         im = sat_16((d.re * e + d.im * c) >>> 15)

Bin k is Y[k] = v[bitrev_SF(k)] and its power P[k] = Y.re^2 + Y.im^2. The
peak bin is the k with the largest P, the lowest k on a tie. The second bin is
the largest P among the other bins, again the lowest k on a tie. Then::

    metric  = 0                                          when kept = 0
            = min(65535, floor(P[peak] * N * 32768 / kept))   otherwise
    second  = the same with P[second_bin]
    excised = 0                                          when input = 0 or kept >= input
            = min(255, floor(256 * (input - kept) / input))   otherwise

where input is the sum of x.re^2 + x.im^2 over the window's input samples,
taken by the ingress as the difference of its running power sum (32 bits,
modulo 2^32) after the last sample and before the first. The fraction
saturates at zero where a notch adds energy, which a bin cut under a strong
tone on the window's edge can do.

With excision off, a clean chirp gives a metric near 32768 (1.0), within
about 5% above amplitude 100 and about 1% above 500, where the truncating
shifts matter less. A noise-only window gives about 32768 (ln N + 0.6)/N,
about 4,000 at SF5 and 800 at SF8, since the peak is the largest of N bins.
Because the metric is divided by the kept energy, cutting interference does
not lower it, while cutting part of the chirp does.

At the reset settings, once the floors have settled (from the sixth symbol
after the core reset on), the following holds at every SF and at two and
four lanes (model check, detector and quiet runs, and model streams of 3,072
to 5,632 samples):

* A clean chirp keeps its bin in every window from amplitude 10 to 1000.
  At SF5 and SF6 its metric is that of excision off. At SF7 and SF8 a bin
  that the chirp has not visited for several symbols has a lower floor, so
  the chirp is now and then hit there and a window loses part of it. Such a
  window keeps at least 0.82 of the excision-off metric at amplitude 10,
  0.85 at 20 and 0.91 from 60 up. From amplitude 60 up the metric is at
  least 0.9 in all but 2 of 200 SF8 windows (the lowest 29,473), and at most
  25/256 (10%) is excised, about 5/256 on average at SF8 and under 1/256 at
  SF5 to SF7. Below amplitude 60 the metric is lower with excision off too,
  down to about 0.65 at amplitude 10, because of the lane's rounding.
* A chirp in noise is found as often as with excision off at every level
  from 3 to 600 per part, with the chirp at 0.8 of the noise at SF5 and 0.4
  at SF8. The detector run holds this at amplitude 50 in noise of 100 per
  part and the quiet run at amplitudes 16, 12, 9 and 8 (SF5 to SF8) in noise
  of 20 per part, allowing one window less.
* Noise alone loses under 2/256 of its energy on average from 3 per part up
  and under 0.4/256 from 20 per part up. A window in which a noise bin is
  notched loses more, because a hit bin carries several times a bin's
  share. Over 32 streams of 5,632 samples at each level the worst SF5
  window lost 45/256 at 5 per part and 53/256 at 20, 100 and 600 per part,
  and the worst SF6 to SF8 windows 10/256 to 23/256.
* A hopper that enters a bin that it has not visited in the last 32 frames
  and stays for two frames or more is notched. A window that lies in one
  dwell, with two whole frames of its counted range in it, loses at least
  half of the hopper's share of its energy. The detector run holds this
  for hoppers of 700 to 1500 moving every four frames in noise of 20 to 300
  per part. Over four model streams a case, 1,182 of 1,184 such windows
  held. The two that did not are at 300 per part with a hopper of 700,
  about 25 times a noise bin's power. An earlier visit near the same bin
  had left its floor at about twice the noise, so the hopper was hit only
  in the dwell's first two frames, and one of them lay in the counted
  range.

A noise bin notched in a marginal window can also move the peak either way.
The detector run finds 52 SF5 windows against 53 with excision off, and as
many at SF6 to SF8, and the quiet run finds as many at every SF.

Scheduling and hold-off
-----------------------

Forward frames are queued in the order they become complete and always go
ahead of inverse frames on the engine. A frame's history slots must be read
before they are overwritten, and the ingress holds chan_ready low for a
sample whose history slot is still to be read.

Each channel and lane has one window collecting samples, since a lane's
windows follow one another, and a queue of three windows that have all their
samples. The ingress holds chan_ready low when the next sample of a channel
would complete a window whose queue is full. Three is the least that never
deadlocks. At SF5 a window waits up to 48 samples for its last frame, so at
most two queued windows can be waiting for input, and the third is then
ready and will leave without more input.

A window keeps the ring and mask slots of its frames f0-L to f1 until the
lane has taken its last sample. The ingress holds chan_ready low for a sample
that would complete a frame whose slot (frame number mod 16) one of them
still holds. The frame then waits in the history, which gives it room for
about 1,400 cycles.

Among ready windows the engine takes the oldest, and a window is started
only when its lane can take its samples. The window's frames are then
inverse-transformed back to back.

Latency
-------

A window that ends on a hop boundary waits 16 samples for its last frame.
One that ends s samples into a hop waits 48 - s samples. With two or four
lanes every SF7 and SF8 window starts on a hop boundary. At two lanes the
longest wait is at SF5, lane 1 (offset 16), with 33 samples or 5,280 cycles,
which leaves 2,912 cycles for the forward frame, the notch decision, two
inverse frames, a 32-point lane transform, the peak search, the division and
the crossing. At SF8 the wait is 16 samples (2,560 cycles), and the 256-point
lane transform on a single-port workspace (SF x (N+8) = 2,112 cycles in our
lane) dominates the remaining 5,632. At three or five lanes an SF8 window can
wait 42 samples and then misses 8,192 cycles, so LANES is 2 or 4.

At SF5 the lane 1 window of symbol m and the lane 0 window of symbol m+1 end
on the same frame, so one of them waits for the other, and the same holds at
SF6. The latency run measures each SF and lane on one channel alone. The
samples from each window's last one to the one that completes its last frame
are sent at the chip rate (160 cycles apart), and the run waits for each
record before it goes on, so no later window adds to it. Its largest value
is the figure ``result_latency_cycles``. Run ``bench18`` of the RTL (signoff,
bench check) gave these, in clk_core cycles:

==== ========== ==========
SF   lane 0     lane 1
==== ========== ==========
5    3,185      6,312
6    3,368      3,368
7    3,955      3,955
8    5,250      5,250
==== ========== ==========

Throughput
----------

The engine needs about 40 cycles a frame with its turnaround. For each
channel it runs one forward frame per hop, and for each lane window N/32
inverse frames, one more when the window does not start on a hop boundary.

==== ========================================== ============ ==========
SF   frames per symbol and channel (LANES=2)     engine load  lane load
==== ========================================== ============ ==========
5    1 forward + 3 inverse                       25%          39%
6    2 + 4                                       19%          38%
7    4 + 8                                       19%          39%
8    8 + 16                                      19%          42%
==== ========================================== ============ ==========

Loads are shares of the time available at one sample every 20 cycles. The
engine load is 2F/N for F frames a symbol, and a lane's is 8 windows a symbol
times the lane's time per window (252, 484, 1,004 and 2,164 cycles from the
last sample to the record at SF5 to SF8) over 160N cycles. The
floor read-modify-write takes 64 port cycles a frame, so with eight aligned
channels the eighth forward frame starts about 310 cycles after its last
sample. The 72-sample history holds a frame's oldest sample for 8 samples of
its channel after the frame completes, about 1,400 cycles at the nominal
rate. The workload run measures ``cycles_per_1k_samples`` with the source
always valid and the result port always ready; the goal is at most 20,000.

Sizing
------

LANES is a parameter of the top, and the macro count is 8 + LANES + 2. The
plan set LANES to 4 or 2, whichever brings the first synthesis nearer the
planned 105,000 cells. The first synthesis of the complete RTL (7.692 ns,
slow corner, registers kept, clock gates inferred) counted:

======= ========= =================== ==================
LANES   cells     of them registers   standard cell area
======= ========= =================== ==================
4       161,007   35,836              not recorded
2       124,365   29,685              2.48 mm2
======= ========= =================== ==================

LANES is therefore 2, with 12 macros. The design is still 18% above the
planning estimate, so the planned size is now about 125,000 cells before
scan. The estimate was low for three units. Each lane is about 12,700 cells
against 8,000, because the kit has no full-adder cell and every multiplier
bit costs several cells. The detector is about 11,800 against 6,000, because
its frame buffer was not in the estimate. The history's two 288-way read
selects per macro channel take about 25,000 AND-OR cells on their own.

The routed base layout of release 1.0 held 182,440 standard cells without
fill, 46% more than the 124,818 of synthesis (run cells9, route9). The
current layout (route20) holds 161,801 from 128,254 (run cells20), and the
layouts of the second revision before it held 157,535 (route17, run
cells17), 156,292 (route18, run cells18) and 159,072 (route19, run
cells19):

================================ ======= ======= ======= ======= ===========================
kind                             route9  route17 route19 route20 added by
================================ ======= ======= ======= ======= ===========================
synthesized logic                81,372  81,490  81,663  86,792  synthesis
scan flip-flops                  29,685  29,685  29,731  29,988  synthesis, swapped for scan
clock gates                      4,689   2,962   2,971   3,005   synthesis
tie cells                        30,004  6,600   6,573   6,590   detailed placement
timing repair buffers and logic  21,218  20,706  19,001  18,808  placement, repair
clock tree buffers               6,814   4,611   4,641   4,696   clock tree
design-rule repair buffers       4,593   7,388   8,637   5,881   repair
scan_en tree and scan-out gates  2,863   2,629   4,686   4,733   scan stitch
hold buffers                     1,069   1,326   1,026   1,176   repair
port buffers                     124     130     133     131     detailed placement
antenna diodes                   9       8       10      1       detailed routing
total                            182,440 157,535 159,072 161,801
================================ ======= ======= ======= ======= ===========================

route20's synthesized logic is about 5,100 cells larger than route19's
because of the detector's coded powers (section Detector).

In release 1.0 the flow gave every constant pin its own tie cell (most of
them hold the reset pins of registers without a reset), which was about
half of the growth. The second revision shares a tie cell among up to eight
nearby pins, the library's fanout limit, and keeps one for each tied SRAM
pin, which the layout's repair places at the pin. It also places the 512
ring read registers in front of their SRAM's read data pins, as the timing
budget asks (run tim16 had one 158 um away, 31 ps short). Most of the rest is
buffering. The flow takes out synthesis's buffers in timing-driven
placement and puts in timing and design-rule buffers of its own.
The flight revision of release 1.0 added 847 hold and design-rule buffers
(183,287 cells, run fcells9).

RTL freeze
----------

The RTL is frozen at commit 48ce9a9, whose last change opens the lane's
transform clock gate during reset so that a gate-level run from a random
start state clears the transform's counters. Synthesis of the frozen RTL
gives 124,818 cells, and at 62% starting utilization the die outline is
3060.48 x 2358.72 um, a die area of 7.219 mm2. From here on an RTL change
needs a reason from a report, a review finding or a failing test, and the
change and its reason are recorded in runs/. Two changes have been made
since: the clock gating of the second layout revision (runs/gating.rst) and
the detector's floor rule and reset hit ratio (runs/detector.rst).

Clocks, resets and modes
------------------------

========= ============ ============================== ====================================================
clock     frequency    source                         drives
========= ============ ============================== ====================================================
clk_core  130 MHz      southwest corner               everything but the read side of the result FIFO
clk_pkt   50 MHz       east edge, beside the result   read side of the result FIFO and the result port
                       port
========= ============ ============================== ====================================================

The clocks are asynchronous. The only crossings are the result FIFO (Gray
pointers through two-flip-flop synchronizers) and the resets. The FIFO's
pointer paths and the peer-reset paths are bounded by one clk_core period
(set_max_delay of 7.692 ns without clock latency) and have no hold check.
The interface page gives what each reset does and its minimum length.

The modes are ``func`` and ``shift``. In shift both clocks run at 25 MHz,
scan_en and test_mode are 1, and the scan ports have 10 ns of input and
output delay. Full scan uses 15 chains on clk_core and one on clk_pkt. No
chain crosses clocks or ends on a synchronizer's first stage. Clock gates
are ``ief_clock_gate`` cells (sg13g2_slgcp_1) with their test enable on
scan_en, and in test_mode the reset synchronizers are bypassed.

Timing budget
-------------

At the slow corner a register-to-register stage has 7.692 ns less 230 ps of
setup uncertainty, about 0.3 ns of scan flip-flop setup, 0.45 ns of
clock-to-output, a 5% derate on data and on the unshared clock path, and the
skew between branches (up to 0.45 ns). That leaves about 5.8 ns of logic,
which is the RTL's budget per stage. Macro read data (6.4 to 6.6 ns at the
slow corner for the rings, 5.1 to 5.3 ns for the others) goes straight into
a register beside the macro, which leaves the rings about 0.35 ns at zero
skew.

Floorplan
---------

The die is a rectangle 1.3 wide to 1 high, sized so that the synthesized
cells with scan and the macros fill 62% of the core. At two lanes the macros
take 1.49 mm2 (eight rings of 0.150 mm2, two workspaces of 0.093 mm2, floor
and mask of 0.049 mm2 each) and the cells with scan 2.92 mm2, so the core is
3040.32 x 2336.04 um and the die 3060.48 x 2358.72 um (7.22 mm2) with a 10 um
margin. The plan's estimate of 2.3 mm2 of cells gave 2.89 x 2.22 mm. These
figures are those of the frozen RTL. The outline is now fixed at that size,
and a later netlist must fit into it at no more than 62% (the second layout
revision starts at 60.9%).

::

  +----------------------------------------------------------------------+
  |  ring0  N          |  ring1  N          |        |  ws0  N            |
  |  macro channel A: history of channels   |        |                    |
  |  0-3, ring ports, read and write buses  | spine: |  lanes 0 and 1     |
  |  ring2  FS         |  ring3  FS         | engine |                    |
  |  ring4  N          |  ring5  N          | detect |  ws1  FS           |
  |  macro channel B: history of channels   | excise |  floor  N          |
  |  4-7, ring ports, read and write buses  |        |  egress     res_*  |
  |  ring6  FS         |  ring7  FS         |        |  mask   FS         |
  +----------------------------------------------------------------------+
    clk_core (southwest corner)          scan_* (south)

Rings stand in four rows of two west of a vertical spine of logic. The
macros' pins are all on one long edge, so orientations are N and FS only:
each pin edge faces logic, and each macro's Metal4 supply pins run north to
south under the Metal5 straps. Rows 1 and 2 face macro channel A, rows 3 and
4 face macro channel B. A strip of 30 um along the west edge joins the two
macro channels for the ingress. Each macro channel holds the history of four
channels. The spine holds the engine, detector and excision. The east column
holds the two workspaces facing each other with the lanes between them, and
below them the floor and mask memories facing each other across the egress
band, beside the result port. Floor and mask stand flush with the east
edge of the column, so the way down from the lanes to the egress band opens
onto the spine. In the second layout revision the column stands 20 um in
from the core edge, a channel without rows for the wires that pass round
the ends of the macro stack, where release 1.0's global route crowded
(run cong9). On the second revision's netlist the channel lowers the
global-route overflow from 709 to 547 tracks (runs r13z and route13). The floor memory keeps a 20 um gap to the workspace above it, because
abutting macros short their supply pins.

Across a row, the west strip of 30 um, two ring columns of 784.48 um with a
gap of 100 um between them, a 20 um gap on each side of the spine and the
east column fill the width, so the spine is what the outline leaves, 517 um
at two lanes. The gap between the ring columns has no rows and carries only
wires between the two macro channels. Global routing found about 150
vertical wires crossing the middle rows there, mostly ring bus b's read
data, write data and addresses, whose registers the placer keeps near the
scheduler in channel A. With a 20 um gap the die overflowed the derated
capacity by 3,520 tracks, 1,588 of them in the gap (route2), with 50 um by
2,036, still 1,446 in the gap (groute3), and with 100 um by 468, 25 in the
gap (route3).

Each ring's read register feeds an AND-OR bus along its macro channel, and the spine sees one registered 64-bit bus from
each macro channel. Write data and addresses go out along the same channels
as one registered broadcast.

Clock tree
----------

The clk_core root is at the southwest corner, and the farthest sinks are
about 5 mm of wire away. A buffered trunk on Metal4 and Metal5 at double
width and spacing carries the clock to the sink centroid near the spine, and
one balanced tree is built below it. The macros' clock pins are sinks of that
tree and count in its skew. The targets at the slow corner over all clk_core
sinks are an insertion delay of at most 2.6 ns (limit 3.0 ns) and a skew of at
most 0.45 ns (limit 0.6 ns). The margin is kept for the flight revision, which
raises the hold uncertainty on a frozen tree. clk_pkt has its own small tree
at the east edge.

About 3,000 integrated clock gates sit between the tree and the registers
(3,005 on route20, 2,971 on route19, 2,962 on route17 and 4,689 in release 1.0). Each is placed at the centroid of the registers
that it clocks before the tree is built, so that the tree below a gate
starts among its registers and not at the gate's enable logic. The tree is
built of sg13g2_buf_8 and sg13g2_buf_16 only, since the smaller buffers cost
0.15 to 0.21 ns a stage on the latest paths. On route20 the insertion
delay is 2.765 ns, 165 ps over the target and 235 ps under the limit, and
the skew 0.401 ns (route19: 2.616 and 0.407 ns, route18: 2.930 and 0.346
ns, route17: 2.887 and 0.401 ns, route9: 2.855 and 0.326 ns), from the
flow's clock report. On route17
and route18 the latest sinks were the ring ports' capture registers, whose
gate's 64 registers lie in two groups about 250 um apart, which adds about
0.8 ns below the gate.

Power grid
----------

Metal1 follow-pin rails, horizontal Metal5 straps across the whole core and
over the macros, and vertical TopMetal1 straps, which are the block's supply
pins. TopMetal2 is left to the top level. Strap width and pitch are derived
from the workload's power for a static drop of at most 3% on each rail. In
the chip the top level's grid adds its own drop, so the block keeps to its
3% and the integration notes state it.

Clock power
-----------

On the workload at the typical corner, route9 uses 100.4 mW, and the clock
takes 76.2 mW of it (run clkpwr9). Sign-off's clock figure of 44.7 mW
counts the tree buffers and the clock gates with all the clock wires and
pins they drive. The rest is the internal power that the flip-flops burn
on each clock edge, which sign-off books as sequential power:

============================= ======= ==================================================
part                          mW      holds
============================= ======= ==================================================
tree buffers                  27.1    6,814 buffers and the wires they drive
clock gates                   13.8    4,689 gates, their CLK pins and GCLK wires
flip-flop clock pins          35.3    CLK pin capacitance 3.8, internal power on edges 31.5
SRAM clock pins               0.01    A_CLK pin capacitance
total                         76.2
============================= ======= ==================================================

Of the 29,685 flip-flops, 26,907 (91%) sit behind a clock gate, and none of
the 12 SRAMs does, because their enables gate the access inside. The
gates' enable is 1 with a probability of 0.019 on average, or 0.157
weighted by the registers behind each gate. The weighted figure is high
because the STFT's step gate, with 3,547 registers, is open for the whole
workload. With the 2,778 flip-flops that have no gate, 6,325 flip-flops
see every clock edge. Without the step gate the weighted enable is 0.029.

These are estimates from Liberty models and a zero-delay activity, as at
sign-off. A flip-flop's clock share is the internal power left when its
other pins keep their duty but stop toggling. The SRAMs' clock power
rests on their Liberty models alone, by which an idle clock edge costs no
internal energy. Their 3.9 mW on clock edges is the access energy of reads
and writes and is left out of the total.

Gating plan
~~~~~~~~~~~

The plan for the next layout revision takes the clock power down in three
parts. The unit figures come from clkpwr9: a flip-flop on an ungated clock
burns about 5.2 uW on clock edges (4.63 uW internal, 0.55 uW of pin
switching), every sink of the tree above the gates costs about 2.7 uW of
that tree (20.2 mW over 7,479 sinks), and a clock gate costs 2.94 uW with its
CLK pin and GCLK wire (13.8 mW over 4,689 gates). The enables below were
measured on the workload run of the bench in the simulator, with the plan's
RTL (trial gate1, runs/gating.rst).

When the STFT steps. The engine must step on every cycle in which a pair is
taken (``held_valid``), since the input register does not wait, and between
frames while any pair is still in the pipeline, from the window register to
the last stage, so that the last pairs of a frame come out without a next
frame. It can hold whenever no pair is in flight, and, as before, inside a
frame while the next pair has not come. The OR of the pipeline's 37 valid
flags (the window register's, the five stages' and the five commutators'
delay lines) tells the two apart, so no separate count can disagree with
them, and a valid flag that a random start state leaves at 1 opens the gate
during reset, which then clears it. Holding an empty pipeline only
keeps values that no valid pair reads, and ``out_valid`` is still cleared
on the free clock. The step enable falls from 1.000 to 0.362 (29,777 of
82,354 cycles), so the 3,547 flip-flops behind the step gate save about
3,547 x 5.2 uW x 0.638 = 11.8 mW, and the tree below the step gate about
the same share of its part of the 6.9 mW below the gates.

Which ungated flip-flops get a gate. Of the 2,778 flip-flops on no gate in
route9's netlist (``scripts/gate_groups.py`` on the synthesized netlist):

=================================== ====== ========================================================
registers                           flops  plan
=================================== ====== ========================================================
lane fill data stages, both lanes   646    load only with the stage's valid, so synthesis gates
                                           them; the fill's valid is 1 on 0.078 of the cycles
STFT input register                 84     loads only with ``in_valid`` (0.254 of the cycles);
                                           nothing reads it without ``held_valid``
sets of one and two bits            about  no gate: synthesis gates sets of three and more
                                    110    (below)
egress FIFO entries                 512    no gate: the write enable is the arbitration's accept
                                           of the same cycle, which synthesis finds late
                                           (its report counts 562 bits with a late or untimed
                                           enable)
excise hit counts and blank flags   320    no gate: each counter or flag has an enable of its own
                                           of one to three bits that differ by bit
ring and history read data          224    no gate: they load on every read from the SRAM and the
                                           288-way select, and the ring read path has about
                                           0.35 ns left (timing budget)
other data words without an enable  290    not in this plan: each needs its own proof that no
                                           reader takes a held value (scheduler engine words,
                                           forward indices, floor update, mask word, input word)
control, valids, counts, states     495    change on most cycles or are single bits, with 24
                                           synchronizer and Gray pointer bits of clk_core; a
                                           gate saves nothing
clk_pkt result side                 89     the result register loads on the port's ready, an input
                                           of the packet processor; the synchronizers and Gray
                                           pointers must see every edge
=================================== ====== ========================================================

The 730 flip-flops of the first two rows leave the ungated set: at about
(5.2 + 2.7) uW each, less their enables, they save 646 x 7.9 uW x 0.922 +
84 x 7.9 uW x 0.746 = 5.2 mW, less about 0.5 mW for the roughly 95 gates
they need.

How many registers one gate may clock. Every gate's CLK pin toggles on
every edge however seldom it opens, and route9's 4,678 inferred gates held
3 to 5 flip-flops each, split from 817 enable sets.

* Smallest group: three flip-flops, synthesis's own choice. A gate costs
  about 5.6 uW (2.94 uW of its own and 2.7 uW as a sink of the tree
  above), and each flip-flop behind it saves 7.9 uW on the share of edges
  that the gate blocks. Two flip-flops would pay for their gate at an
  enable under 0.64, one alone only under 0.29. Gating from two bits up was
  built (route15), but the equivalence check could not relate the
  netlist's registers to the RTL's within 2,400 s, where the same RTL with
  the smallest group left to synthesis was proved in under a minute. The
  two-bit sets would have saved about 0.6 mW, so they keep their enable
  multiplexers.
* Largest group: eight flip-flops. That is what one sg13g2_slgcp_1 drives
  without a buffer tree behind it; allowed 64, synthesis still split every
  set at eight (trial synth11a). One explicit gate for each 24-bit word of
  the two sample histories was tried and dropped (trials r11b and r11c).
  Placement spreads a word's flip-flops over about 370 um, since they sit in
  the bit slices of the read selects, so the trees below 576 such gates
  raised the clock wire from 688 to 911 mm, the global-route overflow from
  721 to 1,538 tracks and the insertion delay from 2.819 to 2.961 ns, for
  about 6 mW of expected saving.

With these sizes the gates drop from 4,689 to 2,962 (synthesis of
route16), 1,727 fewer, which saves about 1,727 x 5.6 uW = 9.7 mW of gates
and of the tree above them.

Expected saving, from clkpwr9's figures:

=============================== ======== ============================================
part                            mW       from
=============================== ======== ============================================
STFT step                       about 12 step enable 1.000 to 0.362
lane fill and STFT input        about 5  730 flip-flops behind gates
group sizes                     about 10 1,727 fewer gates
total                           about 27 100.4 mW to about 73 mW on the workload
=============================== ======== ============================================

These are estimates by scaling; the layout's own clock-power record and the
sign-off power figure decide. The target is at most 80 mW on the workload
for both revisions.

On the current layout (route20) the clock power is 50.3 mW, 25.9 mW under
release 1.0's (run clkpwr20): tree above the gates 16.3 mW, tree below them
4.3 mW, gates 8.8 mW and flip-flop clock pins 20.8 mW. Sign-off reads
75.33 mW on the base (record20) and 75.34 mW on the flight revision
(frecord20). route19 read 49.6 mW of clock power and 74.60 mW in all
(clkpwr19, record19).

Flight revision
---------------

The flight revision lowers the maximum transition to 0.75 ns and raises the
hold uncertainty to 60 ps. Outline, pins, macros, grid and clock tree are
frozen, the RTL does not change, and at most 3% of the standard cells may be
added, resized or moved. The base layout is built for it: the macro channels
stay below about 70% local density near the ring buses, which are the first
nets to break 0.75 ns, and the base repair leaves few nets above 0.8 ns. The
ECO is a script on the routed base database, proved equivalent to the base
netlist and signed off again under its own configuration.

Verification
------------

The reference model (``model/ief_model.py``) implements this page bit for
bit and produces the expected records of every testbench run from its
stimulus, which the testbench reads as data and compares record by record.

=========== ======================================================================================
run         purpose
=========== ======================================================================================
workload    every channel busy and aligned, mixed SF, interference, source always valid, result
            port always ready; prints ``cycles_per_1k_samples`` and gives the activity for power
latency     one window at a time, every SF and lane, worst hop alignment; prints
            ``result_latency_cycles``
config      configuration and status records, restart with windows pending, a frame that
            completes just before a configuration word, a restart at full rate whose first window
            is ready before the last record of the old settings has left
excision    each excision mode, renormalization across lanes, a burst outside a window, a hopper
            that stops just before a window, zero input, a tone hit in every frame of an SF8
            window, so that its hit count passes seven
startup     first windows after reset and after a restart
stall       a long result-port stall, then release, with the hold-offs acting
reset_core  core reset alone in mid-traffic, with a word offered in the first cycle after it
reset_pkt   result-side reset alone in mid-traffic
reset_both  both resets together at the minimum length, at each phase of a FIFO transfer
test_mode   each reset in functional mode and with test_mode at 1, which bypasses the reset
            synchronizers; with the testbench's release times each port must come back at least
            two cycles of its own clock sooner
detector    clean chirps, chirps in noise and noise alone at the reset settings, every SF; besides
            the model's records, lane 0's records from the sixth symbol on are held to bounds that
            come from the stimulus alone: a clean chirp's peak is its symbol's bin with a metric of
            at least 29,491 and at most 25 excised, chirps in noise find their symbol in as many
            windows as with excision off less one, and noise alone has at most 25 excised; then,
            after both resets, hoppers of 700 to 1500 that move every 128 samples over chirps in
            noise of 20 to 300 per part at SF5 and SF6, where each lane 0 window that one dwell
            decides (the window and two whole frames of its counted range in the dwell, and no
            dwell within two bins in the 32 frames before) must excise at least half of the
            hopper's share of its energy
quiet       the detector run's cases at low levels: chirps of amplitude 16, 12, 9 and 8 (SF5 to
            SF8) in noise of 20 per part, found as often as with excision off less one, clean
            chirps of amplitude 60 (peak at the symbol's bin, metric at least 29,491, at most 38
            excised) and noise of 20 per part alone (at most 51 excised); then, after both
            resets, clean chirps of amplitude 10 and of 20 at SF5 to SF8 against the same samples
            with excision off on the other four channels, found as often, with at least 3/4 of
            the excision-off metric of the same window and at most 48 excised
=========== ======================================================================================

Units
-----

The units below are connected in ``ief``. Their ports are given so that
each can be built and tested alone.

ief_stft
~~~~~~~~

A streaming transform. It takes 32 pairs per frame and returns 32 pairs per
frame, with no back-pressure; its user must take each output pair.

=============== ===== ======= ==============================================================
port            dir   width   use
=============== ===== ======= ==============================================================
clk, rst_n      in    1       clk_core and its synchronized reset
in_valid        in    1       an input pair is present
in_first        in    1       with in_valid: the first pair of a frame (t = 0)
in_inverse      in    1       with in_first: 1 for an inverse frame
in_tag          in    24      with in_first: returned with the frame's output pairs
in_a, in_b      in    32      {re[15:0], im[15:0]}: forward x[t] and x[t+32] (12-bit values
                              sign-extended), inverse M[t] and M[t+32]
out_valid       out   1       an output pair is present
out_index       out   5       forward: k, the pair is F[k], F[k+32]; inverse: n, the pair is
                              y-derived samples n and n+32
out_inverse     out   1       direction of the frame
out_tag         out   24      the frame's tag
out_last        out   1       the last output pair of the frame
out_a, out_b    out   32      forward: F[k] and F[k+32] as {re, im}; inverse: the cleaned
                              samples of block positions as below, 12-bit sign-extended
=============== ===== ======= ==============================================================

Input pairs of one frame come in order t = 0..31 on consecutive or
separated cycles. Frames follow one another with no gap needed. In an
inverse frame, pair n gives y[n] and y[n+32]; exactly one of them lies in
the centre, so out_a carries the cleaned sample at block position n+16 when
n < 16 (from y[n+32]) and n-16 when n >= 16 (from y[n]), and out_b is 0. The
window multiply, the rounding and the saturation of F and c are inside the
engine.

ief_lane
~~~~~~~~

=============== ===== ======= ==============================================================
port            dir   width   use
=============== ===== ======= ==============================================================
clk, rst_n      in    1       clk_core and its synchronized reset
win_valid       in    1       a window descriptor is offered
win_ready       out   1       the lane takes the descriptor; its fill half is free
win_channel     in    3       channel
win_sf          in    2       SF - 5
win_seq         in    2       window number m mod 4
win_input       in    32      input energy of the window
smp_valid       in    1       a cleaned sample of the current window
smp_index       in    8       its position n in the window, 0..N-1, in any order
smp_data        in    24      {re[11:0], im[11:0]}
rec_valid       out   1       a result record is offered
rec_ready       in    1       the egress takes it
rec_data        out   64      the result record, with the lane field set from the LANE
                              parameter
=============== ===== ======= ==============================================================

After a descriptor is taken, exactly N samples follow, each position once,
at up to one a cycle with no back-pressure. The next descriptor may be taken
as soon as the previous window's samples are all in and the other workspace
half is free. Records leave in descriptor order.

ief_detect
~~~~~~~~~~

Takes the forward frames from the engine's output, keeps the floor memory,
the running frame powers and each channel's frame count for the floor
step, and passes hit flags and blank flags on. Its
frame buffer lets it take a new frame while the floor read-modify-write of
the previous one (64 port cycles) is still running.

=============== ===== ======= ==============================================================
port            dir   width   use
=============== ===== ======= ==============================================================
clk, rst_n      in    1       clk_core and its synchronized reset
fwd_valid       in    1       an output pair of a forward frame from the engine
fwd_index       in    5       k
fwd_a, fwd_b    in    32      F[k] and F[k+32]
fwd_last        in    1       the frame's last pair
fwd_tag         in    24      {6'b0, blank_ratio[4:0], hit_ratio[4:0], first, slot[3:0],
                              channel[2:0]} as the scheduler set it; first marks frame 0
                              of a configuration
det_ready       out   1       the detector can take another forward frame; the scheduler
                              starts a forward frame only while it is 1
sweep_busy      out   1       the floor sweep after reset is running
hit_valid       out   1       hit flags of one half frame
hit_ready       in    1       the excision unit takes them
hit_channel     out   3
hit_slot        out   4
hit_half        out   1       0: bins 0 to 31, 1: bins 32 to 63
hit_bits        out   32      bit j is hit[32*hit_half + j]
done_valid      out   1       one-cycle pulse: the frame is detected and both halves taken
done_channel    out   3
done_slot       out   4
done_blank      out   1       the frame's blank flag
=============== ===== ======= ==============================================================

ief_excise
~~~~~~~~~~

Holds the mask memory and the blank flags of every channel and slot, decides
the notches of one window at a time, and applies them to the ring words on
their way into the inverse.

=============== ===== ======= ==============================================================
port            dir   width   use
=============== ===== ======= ==============================================================
clk, rst_n      in    1       clk_core and its synchronized reset
hit_*           in            from the detector, with hit_ready out
done_valid,     in            from the detector: the blank flag of a slot
done_channel,
done_slot,
done_blank
dec_valid       in    1       decide a window
dec_ready       out   1       taken
dec_channel     in    3
dec_first_slot  in    4       slot of frame max(f0-L, 0)
dec_count       in    4       frames to count, from that slot on (1 to 13)
dec_notch_count in    3       notch_count, 0 never notches
dec_mode        in    2       bit 0 notching, bit 1 blanking
dec_done        out   1       one-cycle pulse: the notches of the window are final
inv_valid       in    1       a ring word for the inverse
inv_index       in    5       k
inv_slot        in    4       slot of the word's frame
inv_data        in    64      F[k] and F[k+32] as read from the ring
msk_valid       out   1       one cycle after inv_valid
msk_a, msk_b    out   32      M[k] and M[k+32]
=============== ===== ======= ==============================================================

The notches stay in force from dec_done until the next dec_valid, so the
scheduler runs a window's inverse frames between the two. Hit writes go
ahead of decision reads on the mask memory.

ief_egress
~~~~~~~~~~

Takes records on the clk_core side from each lane and from the scheduler's
status port, each with valid and ready, arbitrates round-robin, and passes
them through an 8-entry FIFO with Gray pointers to the result port. It holds
the peer-reset synchronizers of both domains.

=============== ===== ========= ==============================================================
port            dir   width     use
=============== ===== ========= ==============================================================
clk_core        in    1
core_rst_n      in    1         core reset after its synchronizer (async assert)
clk_pkt         in    1
pkt_rst_n       in    1         result-side reset after its synchronizer (async assert)
test_mode       in    1         bypasses the peer-reset synchronizers in scan modes
rec_valid       in    LANES     one per lane
rec_ready       out   LANES
rec_data        in    64*LANES  lane l in bits 64l+63 to 64l
sts_valid       in    1         a status record from the scheduler
sts_ready       out   1
sts_data        in    64
res_valid       out   1         result port
res_ready       in    1
res_data        out   64
=============== ===== ========= ==============================================================

Wrappers
~~~~~~~~

========================= ================================================================================
module                    ports
========================= ================================================================================
ief_sram_512x64           clk, en, we, addr[8:0], wdata[63:0], rdata[63:0]
ief_sram_256x64           clk, en, we, addr[7:0], wdata[63:0], wmask[63:0], rdata[63:0]
ief_sram_256x32           clk, en, we, addr[7:0], wdata[31:0], rdata[31:0]
ief_clock_gate            clk, enable, test_enable, gated_clk (sg13g2_slgcp_1 inside)
ief_sync                  clk, rst_n, d, q: two flip-flops, reset to 0
ief_reset_sync            clk, rst_in_n, test_mode, rst_out_n: asynchronous assert, release after two
                          flip-flops, bypassed when test_mode is 1
========================= ================================================================================

A read returns its data after the clock edge that takes en with we at 0,
and rdata holds it until the next read. rdata goes straight into a register
beside the macro, with no logic in front of it.

Memories
--------

All macros are single-port IHP SRAMs behind wrappers (``ief_sram_512x64``,
``ief_sram_256x64``, ``ief_sram_256x32``). The BIST inputs are tied off,
A_DLY is tied to 1, and the bit mask is tied high wherever whole words are
written.

=========== ====== ================================== ====================================================
memory      count  macro                              content
=========== ====== ================================== ====================================================
ring        8      RM_IHPSG13_1P_512x64_c2_bm_bist    16 frame slots of 32 words; word 32*slot+k holds
                                                      F[k] in bits 63:32 and F[k+32] in bits 31:0, re in
                                                      the upper half of each
workspace   LANES  RM_IHPSG13_1P_256x64_c2_bm_bist    two halves of 128 words, two samples a word
floor       1      RM_IHPSG13_1P_256x32_c2_bm_bist    word 32c+k holds the floors of bins k and k+32 of
                                                      channel c
mask        1      RM_IHPSG13_1P_256x32_c2_bm_bist    word 32c+2*slot+h holds the hit flags of bins 32h to
                                                      32h+31 of that slot
=========== ====== ================================== ====================================================

Macro contents are random at power-up. The floor memory is swept to 65535
after the core reset, and frames, hit flags and workspace halves are read
only after they have been written.
