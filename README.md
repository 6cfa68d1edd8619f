# Penghu-IEF: interference excision front end

This block sits between the channelizer and the packet processor of a
satellite IoT payload receiver, one copy per beam. It takes eight
interleaved channels of chirp samples, removes narrowband hoppers and
Wi-Fi bursts in the short-time spectrum (64-point transforms at half
overlap, a per-bin noise floor, notching and frame blanking), dechirps the
cleaned signal in two timing-offset lanes, and reports each symbol's peak,
second peak, renormalized metric and excised fraction on a 64-bit result
stream in the packet processor's clock. It is one flat block in IHP SG13G2
at 130 MHz with 12 SRAM macros.

![Placed layout](doc/layout.png)

The design is **not signed off**. The figures below come from commit
`dd1b5a9` and the runs named beside them (runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| clk_core period, slow corner, 5% OCV, 230 ps setup uncertainty | 7.692 ns | WNS 0.00 ns after detailed placement, ideal clocks | place1 |
| hold, both corners, 40 ps uncertainty | 0 ns | -0.46 ns before the clock tree; not yet repaired | place1 |
| clk_core insertion delay / skew | 3.0 ns / 0.6 ns | no clock tree yet | - |
| hold buffers | under 2% of cell area | not yet measured | - |
| maximum transition | 1.0 ns | 33 slew and capacitance violations after placement | place1 |
| channelizer port delays (clk_core) | 2.7 ns in and out | constrained; early sign-off passes | early1 |
| result port delays (clk_pkt) | 9 ns in and out | constrained; early sign-off passes | early1 |
| outline, starting utilization | 1.3:1, 62% | 3060.0 x 2354.9 um die (1.299), 62.0% | place1 |
| signal layers; grid | Metal1 to Metal5; Metal5 and TopMetal1 | Metal2 to Metal5; Metal5 and TopMetal1 straps | place1 |
| static IR drop | 3% per rail | not yet measured | - |
| throughput | at most 20,000 cycles per 1,000 samples | 11,000 | bench4 |
| result latency | at most 8,192 cycles | 6,312 | bench4 |
| cells | about 105,000 planned | 124,365 after synthesis at LANES=2 | synth-l2 |
| flight revision (0.75 ns, 60 ps hold) | signs off at its limits | not started | - |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutation checks, synthesis and the layout flow
at full size through detailed placement, the floorplan and scan check, the
early sign-off run on the placed layout, and the four-state reset check.
`make synth`, `make place` and `make picture` run single stages, with
every output under `build/`.

The project needs the installed sign-off command `signoff`, which judges the
design against the locked limits in `signoff/ief.limits.toml` and
`signoff/ief_flight.limits.toml`. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## Closed and open

Closed:
- specification, interface and design review (`doc/`), with the review
  findings R1 to R10 and S1 to S5 and the run that covers each;
- the full RTL at two lanes, the bit-accurate reference model and the
  self-checking bench, whose nine runs pass on the RTL with 90% line and
  branch coverage;
- constraints for the func and shift modes, which pass the early sign-off;
- synthesis and the layout flow through detailed placement at full size,
  meeting setup with ideal clocks, with 16 scan chains and the floorplan
  check passing.

Open (`signoff/pending` and runs/):
- mutants: 25 of 30 caught, one short of the bar;
- random start state: in a simulation from random register contents (one
  seed of twelve), the first window of each lane after power-on is wrong, so
  the gate-level check can fail (runs/bench.rst);
- clock trees, routing, GDS, the whole sign-off run, the scan flush on the
  routed netlist, equivalence in CI and the RTL freeze;
- the flight revision and its ECO.
