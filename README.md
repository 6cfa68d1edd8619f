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

The design is **not signed off**. The figures below come from the runs
named beside them, which runs/README.rst ties to their commits.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 230 ps uncertainty | 0 ns slack at 7.692 ns | func met; shift -3.45 ns setup and -2.97 ns recovery from rst_core_n | route2 (sign-off timing) |
| hold, both corners, 40 ps uncertainty | 0 ns | func met; shift -0.106 ns at fast from scan_in | route2 (sign-off timing) |
| clk_core insertion delay | 3.0 ns | 3.003 ns | route2 (clock report) |
| clk_core skew, all sinks with macros | 0.6 ns | 0.704 ns | route2 (clock report) |
| hold buffers | under 2% of cell area | 0.34% | route2 (clock report) |
| maximum transition | 1.0 ns | 429 pins over at the slow corner, worst 2.37 ns | route2 (sign-off electrical) |
| channelizer port delays (clk_core) | 2.7 ns in and out | constrained; early sign-off passes | early1 |
| result port delays (clk_pkt) | 9 ns in and out | constrained; early sign-off passes | early1 |
| outline, starting utilization | 1.3:1, 62% | 3060.0 x 2354.9 um die (1.299), 62.0% | place1 |
| signal layers; grid | Metal1 to Metal5; Metal5 and TopMetal1 | signals on Metal2 to Metal5; Metal5 and TopMetal1 straps; grid and macros checks pass | route2 |
| static IR drop | 3% per rail | not measured on the current layout | - |
| throughput | at most 20,000 cycles per 1,000 samples | 11,000 | bench5 |
| router markers | none | 22 (13 shorts, 9 spacing) | route2 |
| result latency | at most 8,192 cycles | 6,312 | bench5 |
| cells | about 105,000 planned | 124,365 after synthesis at LANES=2 | synth-l2 |
| flight revision (0.75 ns, 60 ps hold) | signs off at its limits | not started | - |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutation checks, synthesis and the layout flow
at full size through detailed routing, the floorplan and scan check, the
early sign-off run on the placed layout, the four-state reset check, and a
gate on the routed layout (router markers, the flow's final slack and the
clock report), whose misses pass only where `signoff/pending` lists them.
`make synth`, `make place`, `make route`, `make final` and `make picture`
run single stages, with every output under `build/`.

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
  self-checking bench, whose ten runs pass on the RTL with 90% line and
  branch coverage and 27 of 30 drawn mutants caught;
- constraints for the func and shift modes, which pass the early sign-off;
- synthesis and the layout flow at full size through the clock trees,
  detailed routing, fill and GDS, with 16 scan chains and the floorplan
  check passing;
- the four-state reset check on the RTL and on the synthesized netlist;
- structure, crossings, parasitics, grid and macros checks of the sign-off
  command on the routed layout.

Open (`signoff/pending` and runs/):
- timing in shift: setup and recovery from the core reset pin, which reaches
  the registers directly when the synchronizers are bypassed, and hold from
  the scan inputs; the flow repairs only against the functional
  constraints and buffers no port;
- slew under the sign-off command's coupled extraction, mostly on the reset
  tree;
- clk_core insertion delay 3.003 ns against 3.0, skew 0.704 ns against 0.6;
- 22 router markers, and global routing still overflows the derated
  capacity in the lane band;
- random start state: from random register contents (one seed of twelve),
  the first window of each lane after power-on is wrong, so the gate-level
  check can fail (runs/bench.rst);
- equivalence of the final netlist gave no verdict within its budget, so it
  is not in CI;
- the whole sign-off run on the current layout (power, IR drop, DRC, LVS and
  gate-level simulation have not run on it) and the RTL freeze;
- the flight revision and its ECO.

The design is flat, so the sign-off command's own timing is its flat
timing. The scan flush shifts a pattern through all 16 chains of the routed
netlist (`make scan-flush`), and passes on route2.
