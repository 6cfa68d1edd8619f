# Penghu-IEF: interference excision front end

This block sits between the channelizer and the packet processor of a
satellite IoT payload receiver, one copy per beam. It takes eight
interleaved channels of chirp samples, removes narrowband hoppers and
Wi-Fi bursts in the short-time spectrum (64-point transforms at half
overlap, a per-bin noise floor, notching and frame blanking), dechirps the
cleaned signal in two timing-offset lanes, and reports each symbol's peak,
second peak, renormalized metric and excised fraction on a 64-bit result
stream in the packet processor's clock. It is one flat block in IHP SG13G2
at 130 MHz with 12 SRAM macros, in two revisions: the engineering model
(the base layout) and the flight revision (an ECO on the base at derated
slew and hold limits).

Release 1.0 (route9 and its flight ECO, commit 1310728) is the released
design. Its detector cuts the wanted chirp and most of the noise at the
reset settings (runs/detector.rst). The current layout, route20 with its
flight ECO, carries the corrected detector (a running-mean floor, with bin
powers and floors held as 16-bit codes that cover the whole input range)
together with the clock gating and shared tie cells of the second layout
revision. Both of its revisions sign
off at the locked limits, but it misses the tie-cell target of its round,
so it is not released: no release carries the corrected detector yet
(section Current layout).

![Placed layout](doc/layout.png)

![Routed layout of route20](doc/routed.png)

Both pictures are of route20, placed and routed, made by
`make doc/layout.png doc/routed.png` (supply nets hidden). The flight
revision has the same floorplan, macros, grid, pins and clock tree.

## Release 1.0

Release 1.0 is commit 1310728. From a clean clone of it, run rel2
(runs/release.rst) built both revisions from the RTL to GDS, rebuilt both
signed-off layouts byte for byte, ran the project's checks on each and then
the sign-off command on each as a release run, one after the other, in one
`make signoff SIGNOFF_ARGS=--release` of 2 hours 8 minutes. It ended:

    SIGNOFF PASS ief: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ief_flight: 31 passed; not applicable: rebuilt, levels, faults

To rebuild and sign it off again, clone the repository, check out 1310728
and run the same command in the clone, in the same place in the work area
as the project's own checkout, so that the sign-off command finds the
locked limits:

    git checkout 1310728
    make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

Its figures are the release 1.0 columns below. Its integration notes and
hand-off views are those at that commit, of route9 and flight9. Its
detector is the one that the current layout corrects: a top level that
uses release 1.0 gets the old floor rule, the reset hit ratio of 4.0 and
the coarser bin power (p >> 10).

## Current layout

route20 is the second layout revision (route17, runs/gating.rst) rebuilt
from the RTL of commit d2459c6 with the same flow and settings. The
detector's floor is a running mean of the bin power, set by a channel's
first frame and settled by its sixteenth, the reset hit ratio is 7.75, and
bin powers and floors are 16-bit codes with 12 significant bits, so the
detector acts the same from the faintest input to full scale
(specification, section Detector). The testbench's detector and quiet runs
hold clean chirps of amplitude 10 to 1000, chirps in noise, noise alone and
hoppers at the reset settings to bounds taken from the stimulus, and each
fails on the RTL before its change (runs/detector.rst, runs/quiet.rst,
runs/binpower.rst).

The whole base sign-off run record20 (`make signoff-base
SIGNOFF_ARGS=--record` at commit b67e7c3, route20) ended:

    SIGNOFF PASS ief: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the flight revision's, frecord20 (`make signoff-flight
SIGNOFF_ARGS=--record`, after record20, on flight20), ended:

    SIGNOFF PASS ief_flight: 30 passed; not applicable: rebuilt, levels, faults, record

Their figures are in runs/signoff.csv, and the run record is
runs/route20.rst. The flight ECO disturbs 659 of 161,801 cells (0.41%).
The ECO stages of route17, the routed repair in `flow/eco.tcl` and the
flight ECO in `flow/flight_eco.tcl`, run unchanged on route20, so no ECO
script or patch was set aside. The integration notes (doc/integration.rst)
and the hand-off views (`make views-flight`) are those of route20 and
flight20. The flow places the pins again for every netlist, so pins move
along their edges from layout to layout: against route19 the channelizer
pins and clk_pkt moved (runs/route20.rst), and against release 1.0 the
reset, clock and result pins too.

The tie-cell target of at most 3,000 is missed: 6,590 tie cells remain,
because the library's fanout limit of 8, which the layout's repair
enforces on tie outputs too, needs one for every eight tied pins of cells
(3,475 for the 27,799 counted on route15), and the repair gives each of the
2,160 tied SRAM test pins a tie of its own. The row stays in `signoff/pending`, and the layout is not
released with `--release`.

## Targets and measured figures

The figures come from the runs named beside them; runs/README.rst ties
each run to its commit. Release 1.0 is route9 (commit b70c58c) and flight9,
rebuilt byte for byte by rel2. The current layout is route20 (RTL of commit
d2459c6, signed off at commit b67e7c3 with the same RTL, flow and
constraints) and its flight ECO flight20. The layouts of the second
revision before it are route17 (runs/gating.rst), route18
(runs/route18.rst) and route19 (runs/route19.rst).

| target | limit (base / flight) | 1.0 base | 1.0 flight | route20 | flight20 |
|---|---|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | PASS, release run | PASS, release run | PASS (record20) | PASS (frecord20) |
| detector at the reset settings (detector run) | clean chirp found, metric 0.9 or more, 10% or less excised; hoppers notched | fails (detold) | the same RTL | passes (bench30) | the same RTL |
| detector at low levels (quiet run) | as often as excision off, clean chirps of 10 to 60 found, noise of 20 keeps most energy | not run (qold26 fails on route18's RTL) | \- | passes (bench30) | the same RTL |
| power, workload at 130 MHz, typical corner | at most 80 mW (goal of the second revision) | 100.39 mW | 100.41 mW | 75.33 mW | 75.34 mW |
| clock power with the flip-flops' clock pins | \- | 76.2 mW (clkpwr9) | \- | 50.3 mW (clkpwr20) | \- |
| clk_core setup, slow corner, 5% OCV, 230 ps uncertainty | 0 ns slack at 7.692 ns | +0.195 ns | +0.205 ns | +0.145 ns | +0.145 ns |
| hold, all corners | 0 ns, with 40 / 60 ps uncertainty | +0.040 ns | +0.078 ns | +0.080 ns | +0.060 ns |
| maximum transition | 1.0 / 0.75 ns | 0.982 ns | 0.683 ns | 0.904 ns | 0.680 ns |
| clk_core insertion delay, flow's clock report | 3.0 ns (specification target 2.6 ns) | 2.855 ns | 2.855 ns | 2.765 ns | 2.765 ns |
| clk_core skew, all sinks with macros | 0.6 ns | 0.326 ns | 0.329 ns | 0.401 ns | 0.400 ns |
| hold buffers | under 2% of cell area | 0.34% | 0.49% | 0.36% | 0.47% |
| tie cells in the final netlist | at most 3,000 (target of the second revision) | 30,004 | 30,004 | 6,590 (pending) | 6,590 |
| clock gates | \- | 4,689 | 4,689 | 3,005 | 3,005 |
| cells, final without fill | \- | 182,440 | 183,287 | 161,801 | 162,459 |
| cells disturbed by the flight ECO | at most 3% of the base's | \- | 848 (0.46%) | \- | 659 (0.41%) |
| die area (goal) | at most 7,219,000 um2 | 7,218,815 um2 | the same | 7,218,815 um2 | the same |
| static IR drop | 3% per rail | 0.057% | 0.057% | 0.052% (0.620 mV) | 0.052% (0.620 mV) |
| DRC (kit's main rules) and LVS | no marker, clean | 0, 12 of 12 | 0, 12 of 12 | 0, 12 of 12 | 0, 12 of 12 |
| routing | no open, short or rule violation | none | none | none (0 of 162,560 nets open) | none (0 of 163,218) |
| global-route overflow before detailed routing | \- | 448 tracks | \- | 1,136 tracks | \- |
| throughput, result latency | 20,000 cycles per 1,000 samples, 8,192 cycles | 11,000, 6,312 | the same | 11,000, 6,312 | the same RTL |
| line and branch coverage | 90% each | 97.6%, 95.9% | the same | 97.7%, 96.0% | the same RTL |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | the same | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 |

The release 1.0 figures are from rel2, full11, flight12, clkpwr9, cells9
and the clock gates of rel2; route20's from record20, cells20, clkpwr20
and the flow's clock report, flight20's from frecord20, fcells20, the
flight ECO's count and its clock report. detold is the detector run on the
RTL of commit ec7742c, whose detector, ingress and model are those of
release 1.0, and qold26 the quiet run on the RTL of 58945d4 (route18). The
clock power breakdown is in runs/clockpower.rst.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutation checks, synthesis and the layout flow
at full size through detailed routing and the ECO stage, the floorplan and
scan check, the early sign-off run on the placed layout, the four-state
reset check, the engine start-state check (`make stft-start-check`), a gate
on the routed layout (router markers, the flow's final
slack and the clock report), whose misses pass only where
`signoff/pending` lists them, the equivalence of the final netlist with the
RTL, and the hand-off views. The layout is built at six threads and the
flight ECO at four, the counts they were signed off with.

`make signoff` signs off both revisions from the same checkout, one after
the other. For the base it builds the layout to GDS, runs the clock gate,
the four-state reset checks, the engine start-state check and the scan
flush, then every check of the
sign-off command (`signoff/ief.toml`). For the flight revision it builds
the ECO (`make flight`, `flow/flight_eco.tcl`) and runs the clock gate, the
cell count against 3% (`make flight-count`), the equivalence with the base
netlist (`make flight-equivalence`), the check that the macros and the
supply grid are the base's (`make flight-frozen`), the scan flush, and then
the sign-off command (`signoff/ief_flight.toml`). It fails if either
revision fails and ends by printing both verdict lines. `SIGNOFF_ARGS`
passes `--record` or `--release` to both runs. `make signoff-base` and
`make signoff-flight` run one revision.

`make views` writes the base revision's hand-off views and
`make views-flight` the flight revision's, and `make views-compare` checks
that both abstracts have the same outline and pins (doc/integration.rst).
`make synth`, `make place`, `make route`, `make eco`, `make final` and
`make picture` run single stages, with every output under `build/`.

The project needs the installed sign-off command `signoff`, which judges
the design against the locked limits in `signoff/ief.limits.toml` and
`signoff/ief_flight.limits.toml`. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## Closed and open

Closed:
- specification, interface and design review (`doc/`), with the review
  findings R1 to R10, S1 to S5 and G1 to G3 and the run or test that
  covers each;
- the full RTL at two lanes, frozen at commit 48ce9a9 and changed since by
  the gating plan (runs/gating.rst), the detector's floor rule and reset
  hit ratio (runs/detector.rst), its bin power scale (runs/quiet.rst) and
  its coded bin powers and floors (runs/binpower.rst); the bit-accurate
  reference model and the self-checking testbench, whose twelve runs pass
  on the RTL with 97.7% line and 96.0% branch coverage (bench30,
  record20);
- the detector at its reset settings: the floor is a running mean, the
  reset hit ratio 7.75, and bin powers and floors are 16-bit codes with
  12 significant bits, so nothing clips and the detector acts the same
  from the faintest input to full scale. The detector and quiet runs and
  the model check hold clean chirps (amplitude 10 to 1000, the faint ones
  against excision off), chirps in noise (of 100 and of 20 per part),
  noise alone and hoppers of 700 to 1500 in noise of 20 to 300 per part to
  bounds taken from the stimulus at every SF, at two lanes in the
  testbench (and at four in runs outside CI, l4det, l4q and l4h) and at
  two and four in the model check. Each run fails on the detector before
  its change (detold, qold26, qold30);
- the channelizer's buffer at a mix of spreading factors: the interface
  gives the longest hold-off at one word every 20 cycles (2,976 cycles at
  two lanes, 4,038 at four) and the buffer it implies (149 and 202 words);
- release 1.0, signed off and released (rel2, commit 1310728), with its
  hand-off views, stand-alone SDC files and integration notes at that
  commit;
- route20, the current base layout, signed off by the whole run record20
  with `--record` (SIGNOFF PASS ief: 29 passed, the power goal of 80 mW
  included at 75.33 mW), with DRC, LVS, routing, IR drop, gate-level
  simulation and mutants, and its figures in runs/signoff.csv;
- flight20, its flight ECO: 659 cells (0.41%), equivalent to the base
  netlist, macros and grid frozen, clock report and scan flush passing,
  signed off by the whole run frecord20 with `--record` (SIGNOFF PASS
  ief_flight: 30 passed), its figures in runs/signoff.csv;
- the hand-off views, stand-alone SDC files, clock arrivals, port slacks
  and pins of route20 and flight20, and integration notes that describe
  them (views20, fviews20, arr20, farr20, ports20, pins20);
- the gating plan carried out and measured: clock power 76.2 mW on route9
  to 50.3 mW on route20 (clkpwr9, clkpwr20; the flight revision's was
  not measured on flight20, and on route18 it equalled the base's);
- tie cells shared by place (`flow/tie_share.tcl`): 30,004 to 6,590;
- `make signoff` for both revisions from one checkout, failing on either
  revision's failure and on a failing clock report unless
  `signoff/pending` lists it;
- equivalence of the base's final netlist with the RTL
  (`make equivalence`, in CI and in record20's equiv check) and of the
  flight netlist with the base's, the four-state reset check on the RTL
  and the synthesized netlist, the engine start-state check, and the scan
  flush through all 16 chains;
- CI: `.ci/run` on a clean clone of efb545e (ci22) passed 11 of 11 steps
  in 18 minutes, both equivalence jobs passing, and rebuilt route20's DEF
  and GDS byte for byte; later commits change documents and run records
  only;
- mutants: 28 of 30 and 15 of 20 control caught (record20).

Open:
- tie cells: 6,590 against the round's target of 3,000, listed in
  `signoff/pending` with its cause (section Current layout); so the current
  layout is not released, and release 1.0, with the old detector, stays
  the released design;
- the clk_core insertion delay of route20 is 2.765 ns: within 3.0 ns, 165
  ps over the specification's 2.6 ns (route19's was 2.616 ns);
- the detector's known limits (specification, sections Detector and Lane;
  runs/binpower.rst): a tone that stays in a bin stops being notched after
  five or six frames, and one present from the reset on is never hit; a
  channel that starts silent notches noise for a while, as its floors
  rise toward the noise over about 32 frames; a window in which a noise bin
  is notched can lose up to about a fifth of its energy at SF5 (53/256); at
  SF7 and SF8 a clean chirp is now and then hit in a bin that it had not
  visited for several symbols, so a window keeps at least 0.82 of the
  excision-off metric at amplitude 10 and 0.91 from 60 up, and 2 of 200
  SF8 windows of amplitude 60 and up fell just under 0.9 (29,473); a
  hopper only about 25 times a noise bin can stay un-notched when an
  earlier visit has raised its bin's floor (2 of 1,184 judged model windows,
  at 300 per part with a hopper of 700); and a notched noise bin can cost
  a marginal window (52 SF5 windows found against 53 with excision off in
  the detector run, which allows one);
- the gate-level runs of the detector and quiet runs take about 12
  minutes each in sign-off, which makes a whole sign-off run about 86
  minutes (record20);
- not checked by any run: the kit's density rules (no metal fill is drawn,
  and no limit asks for it) and the kit's extra DRC rules, which
  `[decks] extra_rules = false` leaves out at this size; the SRAMs'
  insides, which sign-off takes as the kit's once they equal its files.
  The SRAMs' timing and power rest on their Liberty models.

`signoff/pending` holds the one row `tie_cells`. The design is flat, so
the sign-off command's own timing is its flat timing. The synthesis,
layout, simulation and equivalence tools are named in `tools/README.rst`.
