# Penghu-IEF: interference excision front end

This block sits between the channelizer and the packet processor of a
satellite IoT payload receiver, one copy per beam. It takes eight
interleaved channels of chirp samples, removes narrowband hoppers and
Wi-Fi bursts in the short-time spectrum (64-point transforms at half
overlap, a per-bin noise floor, notching and frame blanking), dechirps the
cleaned signal in two timing-offset lanes, and reports each symbol's peak,
second peak, renormalized metric and excised fraction on a 64-bit result
stream in the packet processor's clock. It is one flat block in IHP SG13G2
at 130 MHz with 12 SRAM macros, delivered in two revisions: the
engineering model (the base layout, route9) and the flight revision (an
ECO on route9 at derated slew and hold limits).

![Placed layout](doc/layout.png)

![Routed layout of route9](doc/routed.png)

Both pictures are of route9, placed and routed, made by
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

Both revisions are **signed off** at their own limits. The two release
runs were the sign-off runs of that `make signoff`; no separate plain run
and no later stand-alone `--release` runs were made on the clone, since
they would have repeated the same checks on the same files (about two
hours). Later commits change documents and run records only.

## Targets and measured figures

The figures come from the runs named beside them; runs/README.rst ties
each run to its commit. Base is route9 (commit b70c58c, rebuilt byte for
byte by rel2), flight is the ECO on it (flight9, rebuilt byte for
byte by rel2).

| target | limit (base / flight) | base | flight | run |
|---|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, release run (30 checks) | SIGNOFF PASS, release run (31 checks) | rel2 (before it full11, flight12) |
| clk_core setup, slow corner, 5% OCV, 230 ps uncertainty | 0 ns slack at 7.692 ns | +0.195 ns | +0.205 ns | rel2, full11, flight12 |
| hold, both corners | 0 ns, with 40 / 60 ps uncertainty | +0.040 ns | +0.078 ns | rel2, full11, flight12 |
| maximum transition | 1.0 / 0.75 ns | 0.982 ns worst | 0.683 ns worst | tim9, flight12 (within limits in rel2) |
| clk_core insertion delay | 3.0 ns (specification target 2.6 ns) | 2.855 ns | 2.855 ns | rel2 clock gates (route9, flight9) |
| clk_core skew, all sinks with macros | 0.6 ns | 0.326 ns | 0.329 ns | rel2 clock gates |
| hold buffers | under 2% of cell area | 0.34% | 0.49% | rel2 clock gates |
| die area (goal) | at most 7,219,000 um2 | 7,218,815 um2 as sign-off reads it (3060.48 x 2358.72 um, 62% starting utilization) | the same | rel2 |
| power, workload at 130 MHz | \- | 100.39 mW (clock 44.7 mW as sign-off books it, 76.2 mW with the flip-flops' clock-edge power) | 100.41 mW | pwr9, clkpwr9, flight12 |
| static IR drop | 3% per rail | 0.057% (0.687 mV) | 0.057% (0.688 mV) | rel2, full11, flight12 |
| DRC (kit's main rules) and LVS | no marker, clean | 0 markers, 12 of 12 items | 0 markers, 12 of 12 items | rel2, decks11, full11, flight12 |
| routing | no open, short or rule violation | none | none (0 of 184,038 nets open) | rel2, full11, flight12 |
| router markers | none | 0 | \- | route9 |
| cells disturbed by the flight ECO | at most 3% of the base's | \- | 848 of 182,440 (0.46%): 847 added, 1 resized and moved | rel2 |
| throughput | at most 20,000 cycles per 1,000 samples | 11,000 | 11,000 | rel2, full11, flight12 |
| result latency | at most 8,192 cycles | 6,312 | 6,312 | rel2, full11, flight12 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | the same | rel2, full11, flight12 |
| cells | about 105,000 planned | 124,818 after synthesis; 182,440 final without fill | 183,287 | cells9, fcells9 |

The 46% growth from synthesis to the final netlist is mostly tie cells and
buffering (run cells9):

| kind | cells |
|---|---|
| synthesized logic | 81,372 |
| scan flip-flops | 29,685 |
| tie cells | 30,004 |
| timing repair buffers and setup repair logic | 21,218 |
| clock tree buffers | 6,814 |
| clock gates | 4,689 |
| design-rule repair buffers | 4,593 |
| scan_en tree and scan-out gates | 2,863 |
| hold buffers | 1,069 |
| port buffers and antenna diodes | 133 |
| total, without 220,110 fill cells and the 12 macros | 182,440 |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutation checks, synthesis and the layout flow
at full size through detailed routing and the ECO stage, the floorplan and
scan check, the early sign-off run on the placed layout, the four-state
reset check, a gate on the routed layout (router markers, the flow's final
slack and the clock report), whose misses pass only where
`signoff/pending` lists them, the equivalence of the final netlist with the
RTL, and the hand-off views. The layout is built at six threads and the
flight ECO at four, the counts they were signed off with.

`make signoff` signs off both revisions from the same checkout, one after
the other. For the base it builds the layout to GDS, runs the clock gate,
the four-state reset checks and the scan flush, then every check of the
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
  findings R1 to R10 and S1 to S5 and the run that covers each;
- the full RTL at two lanes, frozen at commit 48ce9a9 with a die of
  3060.48 x 2358.72 um at 62% starting utilization, within the locked goal
  on the die area; the bit-accurate reference model and the self-checking
  bench, whose ten runs pass on the RTL with 90% line and branch coverage;
- both revisions signed off: release 1.0 (rel2, commit 1310728): one `make signoff SIGNOFF_ARGS=--release` on a clean clone rebuilt both layouts byte for byte, passed the project's checks on each and ended SIGNOFF PASS for `ief` and `ief_flight`, lock and record included; before it, the whole runs
  full11 (base, with `--record`) and flight12 (flight, with `--record`,
  runs/flight.rst) each ended in SIGNOFF PASS with DRC, LVS and routing
  included, and runs/signoff.csv holds both runs' figures;
- `make signoff` for both revisions from one checkout, failing on either
  revision's failure and on a failing clock report unless
  `signoff/pending` lists it (seen failing with a tightened limit on each
  revision, run cgate);
- the flight ECO (`flow/flight_eco.tcl`, `make flight`): 848 of 182,440
  cells (0.46%), equivalent to the base netlist, with the ports, logic,
  clock tree, pins and outline held by sign-off's [frozen] table and the
  macros and supply grid held by `make flight-frozen` (seen failing on a
  moved macro and a cut strap); it rebuilds byte for byte at four threads
  (flightchk);
- the hand-off views of both revisions (`make views`, `make views-flight`,
  built on the release clone after rel2), whose abstracts have the same
  outline and pins (`make views-compare`),
  and stand-alone SDC files per mode and corner that give the final
  netlist the constraints' port slacks within 0.7 ps (ports9, ports10);
- integration notes for both revisions (doc/integration.rst): clock
  arrivals at the sinks per corner, pins by edge, IR drop share, what the
  top level must provide, and what rests on the SRAMs' models;
- the final netlist counted by kind (cells9) and the clock power split
  (clkpwr9), in the specification's sizing and clock power sections;
- the global-route congestion of route9 located and explained
  (runs/congestion.rst, cong9), with the floorplan fix to try first;
- DRC and LVS by sign-off on both layouts, with the GDS written by
  KLayout, each SRAM file read on its own (runs/decks.rst);
- the layout flow at full size, rebuilt byte for byte by CI from a clean
  clone (ci15 at commit e13bc01, ten of ten steps in 14 minutes) and by
  the release run (rel2); later commits change documents and run records
  only;
- equivalence of the base's final netlist with the RTL and of the
  flight netlist with the base's, the four-state reset check on the RTL
  and the synthesized netlist, and the scan flush through all 16 chains of
  both final netlists;
- mutants: 28 of 30 and 15 of 20 control caught; the seven survivors
  cannot change the ports, as runs/mutants.rst shows case by case.

Open:
- the release was made as `make signoff` with the release bars on its two
  sign-off runs; a plain `make signoff` and separate `--release` runs after
  it were not made on the clone, since they repeat the same checks on the
  same files;
- the clk_core insertion delay is 2.855 ns on both revisions: within the
  3.0 ns limit, 255 ps over the specification's 2.6 ns target; no new
  tree has been tried, because both revisions freeze the tree;
- global routing of route9 ends with 286 edges over derated capacity,
  which detailed routing absorbs with no marker (cong9); the floorplan
  fix (the east column 20 um off the core edge) waits for the next layout
  revision;
- not checked by any run: the kit's density rules (no metal fill is drawn,
  and no limit asks for it) and the kit's extra DRC rules, which
  `[decks] extra_rules = false` leaves out at this size, as a release
  does; the SRAMs' insides, which sign-off takes as the kit's once they
  equal its files. The SRAMs' timing and power rest on their Liberty
  models, which doc/integration.rst marks as estimates;
- the flow puts 30,004 tie cells into the final netlist, 27,784 of them
  tie-highs on the reset pins of flip-flops without a reset (cells9);
  this costs area and is left for the next synthesis revision.

`signoff/pending` holds no row. The design is flat, so the sign-off
command's own timing is its flat timing. The synthesis, layout,
simulation and equivalence tools are named in `tools/README.rst`.
