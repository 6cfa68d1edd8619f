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
named beside them, which runs/README.rst ties to their commits. The layout
is route3's routed database (commit 0162602) with the ECO stage of commit
3d3b047 (run eco1, runs/eco1.rst). CI (ci4) rebuilt the whole flow with
that stage from a clean clone of commit c2911cc and passed all ten steps in
61 minutes. full5 is the whole sign-off run (`make signoff`) on that layout
at commit 3d3b047; it had not finished when this commit was made, and the
rows below say which of its checks had reported.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 230 ps uncertainty | 0 ns slack at 7.692 ns | +0.083 ns worst over both modes and all corners (func -0.402 ns before the ECO) | eco1 (sign-off timing); full5 slack passes |
| hold, both corners, 40 ps uncertainty | 0 ns | +0.015 ns worst (shift, fast corner) | eco1 (sign-off timing); full5 slack passes |
| clk_core insertion delay | 3.0 ns | 2.984 ns (3.062 before the ECO) | eco1 (clock report) |
| clk_core skew, all sinks with macros | 0.6 ns | 0.409 ns | eco1 (clock report) |
| hold buffers | under 2% of cell area | 0.35% | eco1 (clock report) |
| maximum transition | 1.0 ns, and the SRAM pins' own limits | met at every corner | eco1, full5 (sign-off electrical) |
| channelizer port delays (clk_core) | 2.7 ns in and out | constrained; early sign-off passes | early3, ci4 |
| result port delays (clk_pkt) | 9 ns in and out | constrained; early sign-off passes | early3, ci4 |
| outline, starting utilization | 1.3:1, 62% | 3060.48 x 2358.72 um die (1.298, 7.219 mm2), 62.0% | route3, ci4 |
| signal layers; grid | Metal1 to Metal5; Metal5 and TopMetal1 | signals on Metal2 to Metal5; Metal5 and TopMetal1 straps; grid check passes | full5 |
| static IR drop | 3% per rail | not yet read: no whole run has reached the power and IR checks | - |
| DRC and LVS | no marker, clean | not yet read: see Closed and open | - |
| throughput | at most 20,000 cycles per 1,000 samples | 11,000 | bench6, mutwork |
| router markers | none | 0 (12 before the ECO) | eco1, ci4 |
| result latency | at most 8,192 cycles | 6,312 | bench6, mutwork |
| cells | about 105,000 planned | 124,818 after synthesis at LANES=2 | route3 |
| flight revision (0.75 ns, 60 ps hold) | signs off at its limits | not started | - |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutation checks, synthesis and the layout flow
at full size through detailed routing and the ECO stage, the floorplan and
scan check, the early sign-off run on the placed layout, the four-state
reset check, a gate
on the routed layout (router markers, the flow's final slack and the clock
report), whose misses pass only where `signoff/pending` lists them, the
equivalence of the final netlist with the RTL, and the hand-off views.
`make synth`, `make place`, `make route`, `make eco`, `make final`, `make views` and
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
  every corner, and a buffer at every port;
- the ECO stage on the routed database (`flow/eco.tcl`, runs/eco1.rst):
  clock trunk drivers, supply vias above SRAM pins, the net that sign-off's
  extraction read as open, and setup and slew repair on a pessimistic
  extraction; with it the sign-off command's slack, electrical, parasitics
  and clocks checks pass (eco1; full5 passes slack, electrical and
  parasitics too), the router leaves no marker, and the clock report
  passes (eco1, ci4); on full5's build the reset X-check on the RTL and the
  synthesized netlist and the scan flush of all 16 chains pass;
- two more mutants caught by new vector steps (28 of 30, 15 of 20 control);
  the seven survivors cannot change the ports, as runs/mutants.rst shows
  case by case.

Open (`signoff/pending` and runs/):
- the rest of the whole sign-off run full5 (routing, macros, activity,
  power, IR drop, gate-level simulation, mutants, DRC and LVS) had not
  reported when this commit was made (runs/full5.rst); a separate DRC and
  LVS run beside it (decks5) was killed for memory, so DRC and LVS have not
  been read on any layout yet;
- the sign-off routing check, which runs OpenROAD's checker on the DEF,
  reported 68 and 79 markers in its first two strips (same-net spacing at
  router patches and between the via pads of one wire, and a few minimum
  width), where the router's own checker reports none; three such spots
  showed no marker in the kit's DRC deck (runs/eco1.rst);
- the insertion delay meets its 3.0 ns limit by 16 ps, against the
  specification's 2.6 ns target;
- the flight revision and its ECO.

The design is flat, so the sign-off command's own timing is its flat
timing. The synthesis, layout, simulation and equivalence tools are named
in `tools/README.rst`.
