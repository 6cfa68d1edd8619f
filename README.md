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
named beside them, which runs/README.rst ties to their commits. route3 is
the layout of commit 0162602. CI rebuilds it from a clean clone, identical
up to global routing and with the same markers, slack and clock report
after detailed routing (runs/route3.rst).

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 230 ps uncertainty | 0 ns slack at 7.692 ns | func -0.402 ns on 4 endpoints, history read select; shift, recovery and removal met | full3 (sign-off timing) |
| hold, both corners, 40 ps uncertainty | 0 ns | met in both modes at every corner | full3 (sign-off timing) |
| clk_core insertion delay | 3.0 ns | 3.062 ns | route3 (clock report) |
| clk_core skew, all sinks with macros | 0.6 ns | 0.433 ns | route3 (clock report) |
| hold buffers | under 2% of cell area | 0.35% | route3 (clock report) |
| maximum transition | 1.0 ns, and the SRAM pins' own limits | 3 pins over at the slow corner, worst 1.188 ns at an output port buffer; SRAM pin limits met | full3 (sign-off electrical) |
| channelizer port delays (clk_core) | 2.7 ns in and out | constrained; early sign-off passes | early3 |
| result port delays (clk_pkt) | 9 ns in and out | constrained; early sign-off passes | early3 |
| outline, starting utilization | 1.3:1, 62% | 3060.48 x 2358.72 um die (1.298, 7.219 mm2), 62.0% | route3 |
| signal layers; grid | Metal1 to Metal5; Metal5 and TopMetal1 | signals on Metal2 to Metal5; Metal5 and TopMetal1 straps; grid check passes | full3 |
| static IR drop | 3% per rail | not yet read: full3 had not reached its power and IR checks at this commit | - |
| throughput | at most 20,000 cycles per 1,000 samples | 11,000 | bench6 |
| router markers | none | 12 (shorts and spacing at one SRAM pin cluster) | route3 |
| result latency | at most 8,192 cycles | 6,312 | bench6 |
| cells | about 105,000 planned | 124,818 after synthesis at LANES=2 | route3 |
| flight revision (0.75 ns, 60 ps hold) | signs off at its limits | not started | - |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutation checks, synthesis and the layout flow
at full size through detailed routing, the floorplan and scan check, the
early sign-off run on the placed layout, the four-state reset check, a gate
on the routed layout (router markers, the flow's final slack and the clock
report), whose misses pass only where `signoff/pending` lists them, the
equivalence of the final netlist with the RTL, and the hand-off views.
`make synth`, `make place`, `make route`, `make final`, `make views` and
`make picture` run single stages, with every output under `build/`.
`make signoff` runs the whole sign-off on the routed layout together with
the project's own checks.

The project needs the installed sign-off command `signoff`, which judges the
design against the locked limits in `signoff/ief.limits.toml` and
`signoff/ief_flight.limits.toml`. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## Closed and open

Closed:
- specification, interface and design review (`doc/`), with the review
  findings R1 to R10 and S1 to S5 and the run that covers each;
- the full RTL at two lanes, frozen at commit 48ce9a9 with a die of
  3060.48 x 2358.72 um (7.219 mm2) at 62% starting utilization; the
  bit-accurate reference model and the self-checking bench, whose ten runs
  pass on the RTL with 90% line and branch coverage, from the default start
  and from 40 random start states;
- constraints for the func and shift modes, which pass the early sign-off,
  and the layout's own functional constraints with the test pins free;
- synthesis and the layout flow at full size through the clock trees,
  detailed routing, fill and GDS, with 16 scan chains and the floorplan
  check passing, rebuilt exactly by CI from a clean clone;
- equivalence of the final netlist with the RTL, in CI (RTL against the
  synthesized netlist, then that against the final one register by
  register);
- the hand-off views (`make views`: LEF, Liberty per corner, SPEF, netlist,
  GDS and SDC, see doc/integration.rst);
- the four-state reset check on the RTL and on the synthesized netlist, and
  the scan flush through all 16 chains of the routed netlist (route3);
- on route3, the sign-off command's lock, design, size, bench, coverage,
  placement, structure, antenna, grid, crossings, equivalence and corners
  checks (full3), timing in shift mode, hold and recovery in both modes at
  every corner, and a buffer at every port.

Open (`signoff/pending` and runs/):
- functional setup at the slow corner, -0.402 ns on 4 endpoints of the
  history read select under the sign-off command's extraction, where the
  flow read +0.02 ns;
- slew on 3 pins at the slow corner (worst 1.188 ns), at output port
  buffers;
- one net (_012578_) with an open pin in the sign-off command's extraction,
  which the router does not report;
- the rest of the whole sign-off run full3 on route3 (DRC, LVS, power, IR
  drop, routing, macros, activity, gate-level simulation and mutants): it
  had not finished when this commit was made, see runs/route3.rst;
- clk_core insertion delay 3.062 ns against 3.0 (the skew, 0.433 ns, now
  passes);
- 12 router markers, all at the control and address pins of lane 1's
  workspace, where two different placements of the macro left them too
  (runs/route3.rst);
- the flight revision and its ECO.

The design is flat, so the sign-off command's own timing is its flat
timing. The synthesis, layout, simulation and equivalence tools are named
in `tools/README.rst`.
