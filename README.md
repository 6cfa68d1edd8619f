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

Release 1.0 (route9 and its flight ECO) is the released design. This
checkout holds the second layout revision (route17 and its flight ECO),
which cuts the workload power from 100.4 to 72.96 mW by clock gating and
shares the tie cells. Both its revisions sign off at the locked limits,
but it misses the tie-cell target of the round, so it is not released
(section Second layout revision).

![Placed layout](doc/layout.png)

![Routed layout of route17](doc/routed.png)

Both pictures are of route17, placed and routed, made by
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

Its figures are the release 1.0 columns below. Its integration notes
(doc/integration.rst) and hand-off views are those of route9 and flight9.

## Second layout revision

The specification's clock power section gives the gating plan and its
review (design review, G1 to G3): the STFT's step gate holds while no pair
is in flight, the lane fill stages and the STFT input register load only
with their valids, and synthesis gates groups of 3 to 8 registers. The
layout keeps release 1.0's outline, pins, layers and grid, moves the east
column 20 um off the core edge, shares tie cells, places the ring read
registers in front of their SRAM pins, and builds the clock tree from the
two larger buffers only (runs/gating.rst, runs/clockpower.rst).

The whole base sign-off run record17 (`make signoff-base
SIGNOFF_ARGS=--record` at commit ba96314, route17) ended:

    SIGNOFF PASS ief: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and its figures are in runs/signoff.csv. The flight ECO on route17
disturbs 1,665 of 157,535 cells (1.06%) and passes the project's flight
checks, and its whole sign-off run frecord17 (`make signoff-flight
SIGNOFF_ARGS=--record`, after record17) ended:

    SIGNOFF PASS ief_flight: 30 passed; not applicable: rebuilt, levels, faults, record

with its figures in runs/signoff.csv.

The tie-cell target of at most 3,000 is missed: 6,600 tie cells remain,
because the library's fanout limit of 8, which the layout's repair
enforces on tie outputs too, needs at least 3,475 of them for the 27,799
tied pins of cells, and the repair gives each of the 2,160 tied SRAM test
pins a tie of its own. Three settings ended at 6,600 (route13 to route15).
The row stays in `signoff/pending`, and the revision is not released with
`--release`.

## Targets and measured figures

The figures come from the runs named beside them; runs/README.rst ties
each run to its commit. Release 1.0 is route9 (commit b70c58c) and flight9,
rebuilt byte for byte by rel2. The second revision is route17 (commit
ba96314; CI's clean clone ci18 rebuilt its DEF and GDS byte for byte) and
its flight ECO (flight17).

| target | limit (base / flight) | 1.0 base | 1.0 flight | 2nd base | 2nd flight |
|---|---|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | PASS, release run | PASS, release run | PASS (record17) | PASS (frecord17) |
| power, workload at 130 MHz, typical corner | at most 80 mW (goal of the second revision) | 100.39 mW | 100.41 mW | 72.96 mW | 73.06 mW (frecord17) |
| clock power with the flip-flops' clock pins | \- | 76.2 mW (clkpwr9) | \- | 49.0 mW (clkpwr17) | 49.0 mW (fclkpwr17) |
| clk_core setup, slow corner, 5% OCV, 230 ps uncertainty | 0 ns slack at 7.692 ns | +0.195 ns | +0.205 ns | +0.011 ns | +0.020 ns |
| hold, all corners | 0 ns, with 40 / 60 ps uncertainty | +0.040 ns | +0.078 ns | +0.069 ns | +0.069 ns |
| maximum transition | 1.0 / 0.75 ns | 0.982 ns | 0.683 ns | 0.876 ns | 0.673 ns (fchk17) |
| clk_core insertion delay | 3.0 ns (specification target 2.6 ns) | 2.855 ns | 2.855 ns | 2.887 ns | 2.887 ns |
| clk_core skew, all sinks with macros | 0.6 ns | 0.326 ns | 0.329 ns | 0.401 ns | 0.402 ns |
| hold buffers | under 2% of cell area | 0.34% | 0.49% | 0.39% | 0.51% |
| tie cells in the final netlist | at most 3,000 (target of the second revision) | 30,004 | 30,004 | 6,600 (pending) | 6,600 |
| clock gates | \- | 4,689 | 4,689 | 2,962 | 2,962 |
| cells, final without fill | \- | 182,440 | 183,287 | 157,535 | 159,199 |
| cells disturbed by the flight ECO | at most 3% of the base's | \- | 848 (0.46%) | \- | 1,665 (1.06%) |
| die area (goal) | at most 7,219,000 um2 | 7,218,815 um2 | the same | 7,218,815 um2 | the same |
| static IR drop | 3% per rail | 0.057% | 0.057% | 0.099% (1.192 mV) | 0.099% (1.188 mV) |
| DRC (kit's main rules) and LVS | no marker, clean | 0, 12 of 12 | 0, 12 of 12 | 0, 12 of 12 | 0, 12 of 12 |
| routing | no open, short or rule violation | none | none | none (0 of 158,287 nets open) | none |
| global-route overflow before detailed routing | \- | 448 tracks | \- | 434 tracks | \- |
| throughput, result latency | 20,000 cycles per 1,000 samples, 8,192 cycles | 11,000, 6,312 | the same | 11,000, 6,312 | the same RTL |
| line and branch coverage | 90% each | 97.6%, 95.9% | the same | 97.6%, 95.9% | the same RTL |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | the same | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 |

The release 1.0 figures are from rel2, full11, flight12, clkpwr9, cells9
and the clock gates of rel2; the second revision's from record17,
frecord17, fchk17, clkpwr17, cells17 and the clock reports of route17 and flight17.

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
- the full RTL at two lanes, frozen at commit 48ce9a9 and changed since
  only by the gating plan (commits 14113ac to b4bd401, reasons in
  runs/gating.rst); the bit-accurate reference model and the self-checking
  bench, whose ten runs pass on the RTL with 97.6% line and 95.9% branch
  coverage (record17);
- release 1.0, signed off and released (rel2, commit 1310728), with its
  hand-off views, stand-alone SDC files and integration notes;
- the second revision's base (route17), signed off by the whole run
  record17 with `--record` (SIGNOFF PASS ief, the power goal of 80 mW
  included at 72.96 mW), with DRC, LVS, routing, IR drop, gate-level
  simulation and mutants, and its figures in runs/signoff.csv;
- the gating plan carried out and measured: clock power 76.2 to 49.0 mW on
  both revisions (clkpwr17, fclkpwr17), 4,689 to 2,962 clock gates, 93.1%
  of the flip-flops behind a gate;
- the east channel, which lowered the global-route overflow from 709 to
  547 tracks on the same netlist (r13z, route13), and the ring read
  registers in front of their SRAM pins (tim16, tim17);
- tie cells shared by place (`flow/tie_share.tcl`): 30,004 to 6,600;
- the second revision's flight ECO (flight17): 1,665 cells (1.06%),
  equivalent to the base netlist, macros and grid frozen, clock report and
  scan flush passing, and signed off by the whole run frecord17 with
  `--record` (SIGNOFF PASS ief_flight: 30 passed; not applicable: rebuilt, levels, faults, record);
- `make signoff` for both revisions from one checkout, failing on either
  revision's failure and on a failing clock report unless
  `signoff/pending` lists it;
- equivalence of the base's final netlist with the RTL
  (`make equivalence`, passed on route17 in CI's run ci18) and of the
  flight netlist with the base's, the four-state reset check on the RTL
  and the synthesized netlist, the engine start-state check (seen failing
  on the count-based step of 14113ac), and the scan flush through all 16
  chains;
- CI: `.ci/run` on a clean clone of ba96314 (ci18) passed 11 of 11 steps
  in 12 minutes and rebuilt route17's DEF and GDS byte for byte; later
  commits change documents, run records and runs/signoff.csv only;
- mutants: 28 of 30 and 15 of 20 control caught; the seven survivors are
  those of release 1.0 (runs/mutants.rst).

Open:
- tie cells: 6,600 against the round's target of 3,000, listed in
  `signoff/pending` with its cause (section Second layout revision); so
  the second revision is not released, and release 1.0 stays the released
  design;
- the second revision's setup margin is 11 ps (record17), on the lanes'
  transform multiply-accumulate, the ring reads and the detector's running
  power (runs/gating.rst);
- the clk_core insertion delay of route17 is 2.887 ns: within 3.0 ns, 287
  ps over the specification's 2.6 ns; the latest sinks are the ring ports'
  capture registers, whose gate's 64 registers lie in two groups
  (runs/gating.rst);
- the hand-off views, stand-alone SDC files, integration notes, port
  slacks and clock arrivals have not been made for the second revision;
  doc/integration.rst describes release 1.0;
- not checked by any run: the kit's density rules (no metal fill is drawn,
  and no limit asks for it) and the kit's extra DRC rules, which
  `[decks] extra_rules = false` leaves out at this size; the SRAMs'
  insides, which sign-off takes as the kit's once they equal its files.
  The SRAMs' timing and power rest on their Liberty models.

`signoff/pending` holds the one row `tie_cells`. The design is flat, so
the sign-off command's own timing is its flat timing. The synthesis,
layout, simulation and equivalence tools are named in `tools/README.rst`.
