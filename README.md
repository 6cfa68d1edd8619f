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

![Routed layout of route9](doc/routed.png)

Both pictures are of route9, placed and routed, made by
`make doc/layout.png doc/routed.png` (supply nets hidden).

The base revision on route9 is **signed off**: the whole run full11 ended in
SIGNOFF PASS. The flight revision is not. The figures below come from the runs
named beside them, which runs/README.rst ties to their commits. The layout
is route9 (commit b70c58c, runs/route8.rst): the flow at six threads, with
the back-to-back ring rows held 7.56 um apart so that the SRAMs' Metal2
keeps its spacing at their shared edge, and a clock tree built without the
smallest buffer. CI rebuilt it byte for byte from a clean clone of commit
b244487 (ci12, ten of ten steps in 13 minutes); later commits change
documents and run records only; since then the GDS is written by KLayout
(commit efa9dde), which CI rebuilt from clean clones of 292fe82 (ci13) and
4de0202 (ci14).
A whole sign-off run on route9 (full10, commit abc2bf0, 49 minutes) passed
every check but two: routing, whose only failure was that nothing failed
under its pending row (since removed), and record, since runs/signoff.csv
had not been written yet. full11, the whole run with `--record` at commit
5063b69 (51 minutes), ended `SIGNOFF PASS ief: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record` and wrote runs/signoff.csv.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 230 ps uncertainty | 0 ns slack at 7.692 ns | +0.195 ns worst over both modes and all corners; sign-off slack passes | tim9 |
| hold, both corners, 40 ps uncertainty | 0 ns | +0.040 ns worst | tim9 |
| clk_core insertion delay | 3.0 ns (specification target 2.6 ns) | 2.855 ns | route9 (clock report) |
| clk_core skew, all sinks with macros | 0.6 ns | 0.326 ns | route9 (clock report) |
| hold buffers | under 2% of cell area | 0.34% | route9 (clock report) |
| maximum transition | 1.0 ns, and the SRAM pins' own limits | met at every corner; sign-off electrical passes | tim9 |
| channelizer port delays (clk_core) | 2.7 ns in and out | constrained; early sign-off passes | early3, ci4 |
| result port delays (clk_pkt) | 9 ns in and out | constrained; early sign-off passes | early3, ci4 |
| outline, starting utilization | 1.3:1, 62% | 3060.48 x 2358.72 um die (1.298, 7.219 mm2), 62.0% | route3, route9 |
| signal layers; grid | Metal1 to Metal5; Metal5 and TopMetal1 | signals on Metal2 to Metal5; Metal5 and TopMetal1 straps; grid check passes | tim9 |
| power, workload at 130 MHz | - | 100.39 mW (clock 44.7 mW, macros 4.9 mW, leakage 0.05 mW) over a 634 us workload; sign-off power passes | pwr9 |
| static IR drop | 3% per rail | 0.057% (0.687 mV) worst rail, static, fed at the TopMetal1 pins; sign-off IR passes | pwr9 |
| DRC and LVS | no marker, clean | sign-off drc passes (0 markers; the kit's main rules, without the extra rules, as `[decks] extra_rules = false` asks, and without density) and sign-off lvs passes (12 of 12 items), on route9 with the GDS written by KLayout; the kit's SRAMs are black boxes equal to the kit's files | decks11 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, DRC, LVS and routing included (full10 before it: routing failed only on its stale pending row, record on the missing runs/signoff.csv) | full11 |
| router markers | none | 0, with detailed routing closing on its own | route9 |
| throughput | at most 20,000 cycles per 1,000 samples | 11,000 | bench6, mutwork |
| result latency | at most 8,192 cycles | 6,312 | bench6, mutwork |
| cells | about 105,000 planned | 124,818 after synthesis at LANES=2; 182,440 in the final netlist without fill | route3, route9 |
| flight revision (0.75 ns, 60 ps hold) | signs off at its limits | ECO on route9 of 848 cells (0.46%, limit 3%); worst slew 0.683 ns, setup +0.205 ns, hold +0.078 ns; every sign-off check run on it passes, gate-level simulation, power (100.41 mW), IR drop and mutants included; DRC, LVS and routing not run | flight4 to flight8, fmut9 |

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
the project's own checks. `make final` writes the GDS from the final DEF
in KLayout (`scripts/def_to_gds.py`), with each of the kit's GDS files read
on its own (runs/decks.rst). `make flight` builds the flight revision from the
routed base layout (`build/flight/`), `make flight-count` counts the cells
that its ECO disturbed, and `make signoff-flight` signs it off under
`signoff/ief_flight.toml` (runs/flight.rst).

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
- the whole sign-off run on route9: SIGNOFF PASS (full11, with `--record`,
  which wrote runs/signoff.csv; runs/decks.rst); in it and in full10: lock,
  design, size, bench, coverage, placement, structure, antenna, crossings,
  equiv, grid, parasitics, electrical, slack, corners, exceptions,
  constrained, clocks, sdc, power, drc, lvs, ir, macros, gatesim, rtl,
  mutants and goals pass; routing's rules, shorts, opens and layers items
  pass for the first time on any layout;
- DRC and LVS by sign-off on route9 (decks11, runs/decks.rst): both pass,
  in 26 minutes. They had never finished before, because the old GDS step
  merged the leaf cells that the three SRAM files share by name (three
  times the shapes in the bit cells, and two different COLCTRL2 cells as
  one), so sign-off compared each memory with the kit's file flat, for
  hours. KLayout now writes the GDS; its geometry outside the SRAMs is the
  old GDS's, shape for shape;
- synthesis and the layout flow at full size through the clock trees,
  detailed routing, the ECO stage, fill and GDS, with 16 scan chains and
  the floorplan check passing, rebuilt byte for byte by CI from a clean
  clone (ci9);
- the floorplan holds the back-to-back ring rows 7.56 um apart, which
  removed the kit's 2,576 M2.b markers at their shared edge, and the
  floorplan check fails on macros that abut (runs/route8.rst);
- the clock tree without sg13g2_buf_2: 2.855 ns insertion delay and
  0.326 ns skew on route9 (3.058 and 0.472 ns on route8);
- equivalence of the final netlist with the RTL, in CI (RTL against the
  synthesized netlist, then that against the final one register by
  register);
- the hand-off views (`make views`: LEF, Liberty per corner, SPEF, netlist,
  GDS and SDC, see doc/integration.rst);
- the four-state reset check on the RTL and on the synthesized netlist, and
  the scan flush through all 16 chains of the routed netlist (route9);
- on route9, the sign-off command's placement, macros, grid, antenna,
  structure, equivalence, crossings, corners, parasitics, electrical,
  slack, clocks, sdc, constrained and exceptions checks (tim9), power and
  IR drop (pwr9); lock, design, bench, coverage and mutants pass on the RTL
  in CI; on route3 also size (full3);
- the flight revision's ECO (`make flight`, runs/flight.rst): 848 cells
  (0.46%) on route9, with the frozen, slack, electrical, timing-constraint,
  layout and logic checks, gate-level simulation, power, IR drop and
  mutants that were run on it passing (flight4 to flight8, fmut9), and its
  netlist equivalent to the base one;
- gate-level simulation on route9 (gsim11): the bench's ten runs on the
  synthesized and the final netlist, each from three random starts and
  from all ones, pass, after two corrections of the bench's scan_out check
  in test mode (runs/route8.rst);
- mutants: 28 of 30 and 15 of 20 control caught; the seven survivors
  cannot change the ports, as runs/mutants.rst shows case by case.

Open (`signoff/pending` and runs/):
- the flight revision's DRC, LVS and routing checks, and its whole
  sign-off run: fdecks11 (`--only drc,lvs` on flight9's GDS, rewritten by
  KLayout) was killed by the kernel for memory beside full10 after
  20 minutes, with no result;
- the insertion delay is 255 ps over the specification's 2.6 ns target,
  within the 3.0 ns limit.
- not checked by any run: the kit's density rules (no metal fill is drawn,
  and no limit asks for it) and the kit's extra DRC rules, which
  `[decks] extra_rules = false` leaves out at this size, as a release
  does; the SRAMs' insides, which sign-off takes as the kit's once they
  equal its files.

The design is flat, so the sign-off command's own timing is its flat
timing. The synthesis, layout, simulation and equivalence tools are named
in `tools/README.rst`.
