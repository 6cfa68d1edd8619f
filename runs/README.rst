Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 230 ps setup uncertainty, with ideal
clocks before the clock tree. Areas are standard cells without the macros.
The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (mm2)
   * - synth-l4
     - d69f2ac
     - synthesis, LANES=4
     - \-
     - \-
     - \-
     - \-
     - \-
     - 161,007
     - not kept
   * - synth-l2
     - d69f2ac
     - synthesis, LANES=2
     - +0.15 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 124,365
     - 2.48
   * - place1
     - da338a9
     - detailed placement
     - 0.00
     - 0.00
     - -0.46 (no tree)
     - not routed
     - \-
     - 150,922 with scan and repair
     - 3.10 (65% with macros)
   * - bench1 to bench4
     - 54a5fe7 to 29ec7d4
     - RTL bench, nine runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - mut1, mut2, mut3
     - 54a5fe7 to 29ec7d4
     - coverage and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - early1
     - da338a9
     - early sign-off on the placed DEF
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - route1
     - 7af7d73 (flow), layout of 22:40
     - detailed routing, final
     - +0.09 flow; -0.098 func, -3.28 shift (sign-off)
     - 0.00 flow
     - +0.05 flow; -0.16 shift (sign-off)
     - over derated capacity at 1,439 edges
     - 5
     - 159,394
     - 3.20
   * - full1
     - 3bd5d2e, copy of the route1 layout before the via correction
     - whole sign-off run, stopped after timing
     - -0.283 (sign-off)
     - \-
     - -0.154 shift (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - route2
     - ec789e1
     - detailed routing, final, sign-off timing and layout checks
     - +0.39 flow; func met, -3.45 shift (sign-off)
     - 0.00 flow
     - +0.06 flow; func met, -0.106 shift (sign-off)
     - over derated capacity in the lane band
     - 22
     - 379,437 with fill
     - 3.23
   * - cross1
     - crossing entries on route2
     - crossings check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - bench5, mutfix
     - e2c607e
     - bench (ten runs) and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - bench6
     - 48ce9a9
     - bench (ten runs), coverage and mutants on the frozen RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - groute3
     - 50 um column gap, flow SDC, own tie cells
     - global routing
     - +0.26 flow
     - 0.00 flow
     - +0.10 flow
     - 2,036 tracks on 977 edges over derated capacity
     - not routed
     - \-
     - \-
   * - route3
     - 0162602
     - detailed routing, final, clock report
     - +0.02 flow
     - 0.00 flow
     - +0.05 flow
     - 468 tracks on 365 edges over derated capacity
     - 12
     - 186,531 without fill
     - 3.41 (69% with macros)
   * - early3
     - 0162602, route3's placed DEF
     - early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - full3
     - 0162602, route3 layout
     - whole sign-off run
     - func -0.402, shift met (sign-off)
     - \-
     - met, both modes (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - full4
     - 5d4a4a6, route3 layout
     - whole sign-off run, stopped after 65 minutes for eco1
     - func -0.402, shift met (sign-off)
     - \-
     - met, both modes (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - mutwork
     - f6b51e6
     - bench, coverage and mutants with two new vector steps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - eco1
     - 3d3b047, route3's routed database
     - ECO, final, clock report; sign-off antenna, grid, electrical,
       parasitics, slack and clocks
     - +0.13 flow; +0.083 (sign-off)
     - 0.00 flow
     - +0.05 flow; +0.015 shift (sign-off)
     - as route3
     - 0
     - 186,541 without fill
     - 3.41
   * - ci4
     - c2911cc, clean clone
     - CI, all ten steps, 61 minutes
     - +0.13 flow
     - 0.00 flow
     - +0.05 flow
     - \-
     - 0
     - \-
     - \-
   * - full5
     - 3d3b047, route3's database and the ECO at eight threads
     - whole sign-off run (``make signoff``), not finished
     - met (sign-off)
     - \-
     - met (sign-off)
     - \-
     - 0 router; 68 and 79 sign-off routing markers in two strips
     - \-
     - \-
   * - decks5
     - 3d3b047, full5's layout
     - DRC and LVS alone, killed for memory beside full5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route4
     - de58170, empty build, eight threads
     - final, clock report
     - +0.18 flow
     - 0.00 flow
     - +0.04 flow
     - 359 tracks on 317 edges over derated capacity
     - 14 before the ECO, 0 after
     - 186,551 without fill
     - 3.39
   * - route5
     - de58170, six threads
     - stopped in detailed routing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route6
     - 279f554, route5's placed database
     - final, clock report
     - +0.24 flow
     - 0.00 flow
     - +0.07 flow
     - 299 tracks on 276 edges
     - 0
     - 183,950 without fill
     - 3.38
   * - route7
     - a1a3deb, route5's placed database
     - final, clock report, route gate
     - +0.25 flow
     - 0.00 flow
     - +0.10 flow
     - 325 tracks on 273 edges
     - 0
     - 183,417 without fill
     - 3.39
   * - route7b
     - a1a3deb, as route7 in its own folder
     - final, clock report; DEF and netlist identical to route7
     - +0.25 flow
     - 0.00 flow
     - +0.10 flow
     - \-
     - 0
     - \-
     - \-
   * - eqv7
     - a1a3deb, route7 layout
     - route gate, equivalence, views
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - tim7
     - a1a3deb, route7 layout
     - sign-off --only placement, macros, grid, antenna, structure, equiv, crossings, corners, parasitics, electrical, slack, clocks, sdc, constrained, exceptions: all 15 pass
     - +0.243 (sign-off)
     - \-
     - +0.088 (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - pwr4
     - de58170, route4 layout
     - sign-off --only power, IR drop, macros
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - pwr7
     - a1a3deb, route7 layout
     - sign-off --only power, IR drop
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - mark4
     - de58170, route4 final DEF
     - OpenROAD's router checker on the whole die, by hand
     - \-
     - \-
     - \-
     - \-
     - 44 markers, all but one checked at router patches
     - \-
     - \-
   * - mark7
     - a1a3deb, route7 final DEF
     - OpenROAD's router checker on the whole die, by hand
     - \-
     - \-
     - \-
     - \-
     - 36 markers, every one at a router patch
     - \-
     - \-
   * - kdrc7
     - a1a3deb, route7 final GDS
     - the kit's metal rules M2 to M5 by hand (diagnostic)
     - \-
     - \-
     - \-
     - \-
     - 2,576 M2.b, all on the die's horizontal middle
     - \-
     - \-
   * - decks6
     - de58170, route4 layout
     - sign-off --only drc, lvs
     - \-
     - \-
     - \-
     - \-
     - not reported; stopped after 3 h 12 min
     - \-
     - \-
   * - ci7
     - a1a3deb, clean clone
     - CI, all ten steps, 26 minutes; final DEF identical to route7
     - +0.25 flow
     - 0.00 flow
     - +0.10 flow
     - \-
     - 0
     - \-
     - \-
   * - route8
     - 9851a3e, from synthesis
     - final, clock report (insertion delay 3.058 ns, listed), route gate
     - +0.16 flow
     - 0.00 flow
     - +0.10 flow
     - 319 congested edges
     - 0
     - 183,435 without fill
     - 3.39
   * - cd8
     - 9851a3e with an 80 um bound on a leaf cluster's span, not kept
     - final, clock report (insertion delay 3.190 ns)
     - +0.18 flow
     - 0.00 flow
     - +0.10 flow
     - \-
     - 0
     - \-
     - \-
   * - eqv8
     - 9851a3e, route8 layout
     - both equivalence jobs, four-state reset check, scan flush, hand-off views: all pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - tim8
     - 9851a3e, route8 layout
     - sign-off --only the fifteen checks of tim7: all 15 pass
     - +0.152 (sign-off)
     - \-
     - +0.079 (sign-off)
     - \-
     - \-
     - \-
     - 3.39
   * - route9
     - b70c58c, route8's placement
     - final, clock report (insertion delay 2.855 ns), route gate
     - +0.25 flow
     - 0.00 flow
     - +0.07 flow
     - 286 congested edges
     - 0
     - 182,440 without fill
     - 3.39
   * - eqv9
     - b70c58c, route9 layout
     - both equivalence jobs, scan flush, hand-off views: all pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - tim9
     - b70c58c, route9 layout
     - sign-off --only the fifteen checks of tim7: all 15 pass
     - +0.195 (sign-off)
     - \-
     - +0.040 (sign-off)
     - \-
     - \-
     - \-
     - 3.39
   * - ci9
     - 999cf7e, clean clone
     - CI, all ten steps, 11 minutes; final DEF identical to route9
     - +0.25 flow
     - 0.00 flow
     - +0.07 flow
     - \-
     - 0
     - \-
     - \-
   * - pwr8
     - 9851a3e, route8 layout
     - sign-off --only power, IR drop: both pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - pwr9
     - b70c58c, route9 layout
     - sign-off --only power, IR drop: both pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - mark9
     - b70c58c, route9 final DEF
     - OpenROAD's router checker on the whole die, by hand
     - \-
     - \-
     - \-
     - \-
     - 35 markers, every one at a router patch
     - \-
     - \-
   * - gsim9
     - b70c58c, route9 layout
     - sign-off --only gatesim: 79 of 80 runs pass; test_mode fails on the final netlist (bench checked scan_out in test mode)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - bench10
     - bb71281
     - CI bench step (lock, design, bench, coverage, mutants): all pass, same seven survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - gsim10
     - bb71281, route9 layout
     - sign-off --only gatesim: test_mode fails once from every start, a race of the check with test_mode
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - bench11
     - a5dff7f
     - CI bench step: all pass, same seven survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - gsim11
     - a5dff7f, route9 layout
     - sign-off --only gatesim: all 80 runs pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci10
     - f43bbc3, clean clone
     - CI, all ten steps, 11 minutes; final DEF identical to route9
     - +0.25 flow
     - 0.00 flow
     - +0.07 flow
     - \-
     - 0
     - \-
     - \-
   * - ci11
     - 59c1b27, clean clone
     - CI, all ten steps, 11 minutes; final DEF identical to route9
     - +0.25 flow
     - 0.00 flow
     - +0.07 flow
     - \-
     - 0
     - \-
     - \-
   * - decks8
     - 9851a3e, route8 layout
     - sign-off --only drc, lvs
     - \-
     - \-
     - \-
     - \-
     - not reported; stopped after 5 h 03 min at up to 33 GB
     - \-
     - \-
   * - flight7
     - 92e09f6, flight4's layout
     - flight sign-off --only power, IR drop: both pass (100.41 mW, 0.057%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - flight8
     - a5dff7f bench, flight4's layout
     - flight sign-off --only gatesim: all 80 runs pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - kdrc8
     - 9851a3e, route8 final GDS
     - the kit's main rules by hand (diagnostic); nwell, angle and filler tables did not finish
     - \-
     - \-
     - \-
     - \-
     - 0 in the block's shapes; 33,792 off-grid Metal1 pin markers inside the kit's SRAMs
     - \-
     - \-
   * - flight1
     - route8 layout, an earlier draft of the flight ECO than 92e09f6
     - flight ECO, 829 cells (0.45%); sign-off --only frozen, slack, electrical, sdc, constrained, exceptions: electrical fails on 4 slew pins (0.845 ns worst)
     - +0.152 (sign-off)
     - \-
     - +0.059 (sign-off, 60 ps)
     - \-
     - 0
     - 184,263 without fill
     - \-
   * - flight2
     - route8 layout, flight ECO of 92e09f6
     - flight ECO, 780 cells (0.43%); frozen, slack, electrical pass (0.674 ns worst slew); stopped by the kernel for memory before sdc, constrained, exceptions
     - +0.152 (sign-off)
     - \-
     - +0.059 (sign-off, 60 ps)
     - \-
     - 0
     - 184,211 without fill
     - 3.39
   * - flight3
     - flight2's layout
     - sign-off --only sdc, constrained, exceptions, clocks and the nine layout and logic checks of tim7: all 13 pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3.39
   * - flight4
     - route9 layout, flight ECO of 92e09f6
     - flight ECO, 848 cells (0.46%); sign-off --only frozen, slack, electrical, sdc, constrained, exceptions: all 6 pass (0.683 ns worst slew)
     - +0.205 (sign-off)
     - \-
     - +0.078 (sign-off, 60 ps)
     - \-
     - 0
     - 183,287 without fill
     - 3.40
   * - flight5
     - flight4's layout
     - sign-off --only equiv, structure, crossings, placement, macros, grid, antenna, corners, parasitics, clocks: all 10 pass; lock, design and size pass (flight6)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci12
     - b244487, clean clone
     - CI, all ten steps, 13 minutes; final DEF identical to route9
     - +0.25 flow
     - 0.00 flow
     - +0.07 flow
     - \-
     - 0
     - \-
     - \-
   * - decks9
     - ec4f175, route9 layout
     - sign-off 1.6d --only drc, lvs
     - \-
     - \-
     - \-
     - \-
     - not reported; stopped after 1 h 51 min at up to 32 GB
     - \-
     - \-
   * - kdrc9
     - draft of c5f6687's make kit-drc, route9 final GDS
     - the kit's DRC deck, 34 of 37 tables (the three filler tables killed for memory or stopped)
     - \-
     - \-
     - \-
     - \-
     - 0 in the block's shapes; 33,792 off-grid Metal1 pin markers inside the kit's SRAMs
     - \-
     - \-
   * - klvs9
     - c5f6687's make kit-lvs, route9 final GDS
     - the kit's LVS deck against the layout's netlist; stopped without a verdict after 4 h 03 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - lvsbad
     - c5f6687 make kit-lvs, a one-box GDS against route9's netlist
     - the stand-in LVS on a bad input: deck says the netlists don't match and exits 0; the target fails
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - fklvs9
     - c5f6687 make kit-lvs, flight4's final GDS
     - the kit's LVS deck; stopped unfinished after 1 h 25 min for memory
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - fmut9
     - ec4f175, flight configuration
     - flight sign-off --only mutants: pass, the same seven survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - decks10
     - 05066be, route9 layout, old GDS
     - sign-off 1.6d --only drc, lvs: caught comparing the SRAMs flat with the kit's files; stopped after 54 min
     - \-
     - \-
     - \-
     - \-
     - not reported
     - \-
     - \-
   * - decks11
     - route9 DEF, GDS from scripts/def_to_gds.py (efa9dde)
     - sign-off 1.6d --only drc, lvs: both pass in 26 min
     - \-
     - \-
     - \-
     - \-
     - 0 (kit's main rules; extra rules and density not run)
     - \-
     - \-
   * - full10
     - abc2bf0, route9 layout
     - whole sign-off run, 49 min: 28 checks pass; FAIL on routing (stale pending row only) and record (no runs/signoff.csv)
     - +0.195
     - \-
     - +0.040
     - \-
     - 0
     - \-
     - \-
   * - full11
     - 5063b69, route9 layout
     - whole sign-off run with --record, 51 min: SIGNOFF PASS, 29 checks
     - +0.195
     - \-
     - +0.040
     - \-
     - 0
     - \-
     - \-
   * - fdecks11
     - abc2bf0, flight9 layout, GDS rewritten by KLayout
     - flight sign-off --only drc, lvs; killed by the kernel for memory beside full10 after 20 min
     - \-
     - \-
     - \-
     - \-
     - not reported
     - \-
     - \-
   * - ci13
     - 292fe82, clean clone
     - CI, all ten steps, 13 min 28 s; final DEF identical to route9, GDS identical to make's
     - +0.25 flow
     - 0.00 flow
     - +0.07 flow
     - \-
     - 0
     - \-
     - \-
   * - fz1
     - 2b4ee30 limits, flight9 layout
     - flight sign-off --only lock, frozen, goals, placement with placement added to [frozen]: frozen fails on 1 moved cell (rebuffer111619); die-area goal passes (7.2188e+06 um2)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 183,287
     - \-
   * - cgate
     - adb0e1a, route9 and flight9
     - make clock-gate with LATENCY_LIMIT=2.5 and make flight-clock-gate with SKEW_LIMIT=0.2 fail; both pass at the real limits
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - flight12
     - adb0e1a, flight9 layout
     - make signoff-flight with --record, 68 min: project checks pass, SIGNOFF PASS ief_flight, 30 checks, DRC, LVS and routing included
     - +0.205
     - \-
     - +0.078
     - \-
     - 0
     - 183,287
     - 3.396
   * - flightchk
     - e9ab797 + thread pin, route9 database
     - make flight into an empty folder at four threads: DEF, GDS and netlist identical to flight9
     - \-
     - \-
     - \-
     - \-
     - \-
     - 183,287
     - \-
   * - cong9
     - e9ab797, route9 8_post_cts.odb
     - global routing rerun: congestion report identical to route9's; 286 edges, 448 tracks over (congestion.rst)
     - \-
     - \-
     - \-
     - 286 edges
     - \-
     - \-
     - \-
   * - arr9, farr9, pins9, fcount9
     - e9ab797, route9 and flight9
     - clock arrivals at the sinks per corner, pins by edge, ECO count 848 (clocks.rst)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - views9, fviews9, ports9
     - e9ab797, route9 and flight9
     - hand-off views of both revisions, stand-alone SDC, port slacks within 0.7 ps (views.rst)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - views10, ports10
     - 038c3d1, route9 and flight9
     - fast-corner hand-off SDC files; port slacks within 0.08 ps (views.rst)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - cells9, fcells9
     - 038c3d1, route9 and flight9
     - final netlists counted by kind (cells.rst)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 182,440
     - \-
   * - clkpwr9
     - 038c3d1, route9, full11's activity
     - clock power split, 76.2 mW with the flip-flops' clock-edge power (clockpower.rst)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci15
     - e13bc01, clean clone
     - CI, all ten steps, 14 min 14 s; final DEF and GDS identical to route9
     - +0.25 flow
     - 0.00 flow
     - +0.07 flow
     - \-
     - 0
     - 182,440
     - \-
   * - rel1
     - e13bc01, clean clone outside the locked limits' folder
     - make signoff --release; lock N/A; route9 rebuilt byte for byte; stopped after 33 min to rerun with lock compared
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - rel2
     - 1310728 (release 1.0), clean clone
     - make signoff SIGNOFF_ARGS=--release, 2 h 08 min: both layouts rebuilt byte for byte, project checks pass, SIGNOFF PASS ief (30) and ief_flight (31); views-flight afterwards passes
     - +0.195 / +0.205
     - \-
     - +0.040 / +0.078
     - \-
     - 0 / 0
     - 182,440 / 183,287
     - 3.389 / 3.396
   * - gate1
     - a285591 working tree, simulator
     - ten bench runs with a probe: step enable 0.362, input valid 0.254, fill valid 0.078
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - synth11a
     - working tree after a285591
     - synthesis, gate groups 2 to 64: still split at 8, 3,017 gates
     - \-
     - \-
     - \-
     - \-
     - \-
     - 122,721
     - \-
   * - synth11c
     - working tree, history word gates
     - synthesis, 1,864 gates (576 word gates)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 122,582
     - \-
   * - synth11b
     - 0d7ba97 with the count-based step
     - synthesis, gate groups 2 to 8: 3,017 gates
     - \-
     - \-
     - \-
     - \-
     - \-
     - 122,709
     - \-
   * - r11
     - synth11c, no east channel
     - global route
     - +0.12 flow
     - 0.00 flow
     - +0.10 flow
     - 1,961 tracks
     - \-
     - \-
     - \-
   * - r11b
     - synth11c, east channel 20 um
     - global route
     - +0.16 flow
     - 0.00 flow
     - +0.10 flow
     - 1,538 tracks
     - \-
     - \-
     - \-
   * - r11c
     - synth11b, east channel 20 um
     - global route; insertion 2.819 ns at CTS
     - +0.28 flow
     - \-
     - +0.10 flow
     - 721 tracks
     - \-
     - \-
     - \-
   * - bench12
     - 0d7ba97 RTL with b4bd401's engine
     - sign-off --only lock, design, bench, coverage, mutants: all pass, the same seven survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - synth15
     - b4bd401
     - synthesis, gate groups 2 to 8: 3,014 gates
     - \-
     - \-
     - \-
     - \-
     - \-
     - 123,056
     - \-
   * - route12
     - 9dcbacb, reroute net emptied
     - final; clock report fails, insertion delay 3.071 ns
     - +0.14 flow
     - 0.00 flow
     - +0.08 flow
     - 465 tracks
     - 0
     - \-
     - \-
   * - tim12
     - route12 layout
     - sign-off --only slack, electrical: both pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route13
     - c970453 cts change, 16 pins a tie
     - final; insertion delay 2.958 ns
     - +0.03 flow
     - 0.00 flow
     - +0.10 flow
     - 547 tracks
     - 0
     - \-
     - \-
   * - r13z
     - synth15, no east channel
     - global route
     - \-
     - \-
     - \-
     - 709 tracks
     - \-
     - \-
     - \-
   * - pwr13
     - route13 layout
     - sign-off --only power: 73.50 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route14
     - 8 pins a tie, macro pins shared
     - tie share; repair added 1,876 ties (6,600); not routed further
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route15
     - c970453 (5fb32a3)
     - final; insertion delay 2.781 ns, skew 0.414 ns
     - +0.11 flow
     - 0.00 flow
     - +0.11 flow
     - 435 tracks
     - 0
     - 155,034 without fill
     - 3.163
   * - record15
     - 5fb32a3, route15
     - make signoff --record: SIGNOFF PASS ief (29), power 73.27 mW; the flight half was stopped when route15 was dropped
     - +0.087 (sign-off)
     - \-
     - +0.084 (sign-off)
     - \-
     - 0
     - 155,034
     - 3.163
   * - clkpwr15
     - route15, record15's inputs
     - clock power 49.1 mW (clkpwr9: 76.2 mW)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - cells15
     - route15
     - cell kinds: 155,034, 6,600 tie cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - 155,034
     - \-
   * - ci16
     - 5fb32a3, clean clone
     - CI: 9 of 10 steps; equivalence of the RTL job ran out at 600 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - eqv15
     - route15, budget 2,400 s
     - equivalence, RTL job: no register relation found (inconclusive)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - eqx_max
     - b4bd401 RTL, largest group 8 only
     - equivalence, RTL job: EQUIVALENT in 53 s (eqx, no option: 42 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route16
     - a7dec41 (smallest group left to synthesis)
     - final; insertion delay 2.833 ns, skew 0.376 ns
     - +0.01 flow
     - 0.00 flow
     - +0.07 flow
     - 551 tracks
     - 0
     - 158,502 without fill
     - 3.189
   * - tim16
     - route16 layout
     - sign-off --only slack: fails, -0.031 ns on ring port 6's read into captured[5] through a design-rule buffer
     - -0.031 (sign-off)
     - \-
     - +0.042 (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - route17
     - ba96314
     - final; insertion delay 2.887 ns, skew 0.401 ns; byte for byte r17
     - +0.03 flow
     - 0.00 flow
     - +0.09 flow
     - 434 tracks
     - 0
     - 157,535 without fill
     - 3.179
   * - tim17
     - r17 layout
     - sign-off --only slack: passes
     - +0.011 (sign-off)
     - \-
     - +0.069 (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - ci18
     - ba96314, clean clone
     - CI, 11 of 11 steps in 12 min 27 s; DEF and GDS identical to route17
     - +0.03 flow
     - 0.00 flow
     - +0.09 flow
     - \-
     - 0
     - \-
     - \-
   * - record17
     - ba96314, route17
     - make signoff-base --record: SIGNOFF PASS ief (29), power 72.96 mW
     - +0.011 (sign-off)
     - \-
     - +0.069 (sign-off)
     - \-
     - 0
     - 157,535
     - 3.179
   * - flight17
     - ba96314, ECO on route17
     - flight ECO: 1,665 of 157,535 cells (1.06%); count, equivalence, frozen, clock report, scan flush pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - 159,199
     - 3.195
   * - fchk17
     - flight17
     - sign-off --only eighteen checks: all pass
     - +0.020 (sign-off)
     - \-
     - +0.069 (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - fpwr17
     - flight17
     - sign-off --only power: 73.06 mW, passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - clkpwr17
     - route17, record17's inputs
     - clock power 49.0 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - fclkpwr17
     - flight17, fpwr17's inputs
     - clock power 49.0 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - cells17
     - route17
     - cell kinds: 157,535, 6,600 tie cells, 2,962 clock gates
     - \-
     - \-
     - \-
     - \-
     - \-
     - 157,535
     - \-
   * - frecord17
     - 1f4ed58, flight17 on route17
     - make signoff-flight --record: SIGNOFF PASS ief_flight (30), power 73.06 mW
     - +0.020 (sign-off)
     - \-
     - +0.069 (sign-off)
     - \-
     - 0
     - 159,199
     - 3.195
   * - det0, detold
     - ec7742c
     - detector run on the old model and RTL: bounds fail (200 errors), records equal
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - modold
     - ec7742c
     - model check of the reset settings on the old detector: 82 failures
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - det18, bench18
     - 4129cf9
     - make bench: eleven runs pass, 97.7% / 96.0%, mutants 28 of 30 and 15 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - cntbad
     - 4129cf9
     - detector run with the exact count of excision off: fails, 52 against 53
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route18
     - 17672dc
     - final, clock report and route gate pass
     - +0.22 (flow)
     - 0
     - +0.10 (flow)
     - 484
     - 0
     - 156,292
     - 3.176
   * - tim18
     - 17672dc, route18
     - sign-off slack, electrical, clocks: pass
     - +0.217 (sign-off)
     - \-
     - +0.077 (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - record18
     - 1bd617b, route18
     - make signoff-base --record: SIGNOFF PASS ief (29), power 73.72 mW
     - +0.217 (sign-off)
     - \-
     - +0.077 (sign-off)
     - \-
     - 0
     - 156,292
     - 3.176
   * - flight18
     - 17672dc, on route18
     - flight ECO: 869 of 156,292 cells (0.56%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 157,160
     - \-
   * - frecord18
     - 1bd617b, flight18
     - make signoff-flight --record: SIGNOFF PASS ief_flight (30), power 73.74 mW
     - +0.217 (sign-off)
     - \-
     - +0.075 (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - views18, fviews18, arr18, farr18, ports18, pins18
     - 17672dc, route18 and flight18
     - hand-off views, clock arrivals, port slacks within 0.4 ps, pins
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - case26, lev26, hits26, n20w26, n100w26
     - 58945d4, 31b58a1
     - model probes of the bin power scale: p >> 6 finds as often as excision off at 20 per part
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - qold26
     - 58945d4
     - quiet run on the RTL before the change: fails, 69 bound errors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - modold26
     - 58945d4
     - model check of the low levels on the old model: 30 failures
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - bench26
     - 31b58a1
     - make bench: twelve runs pass, 97.7% / 96.0%, mutants 28 of 30 and 15 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - l4q
     - 31b58a1
     - detector, quiet, excision and workload runs at LANES=4: pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - mix27
     - 31b58a1
     - channelizer hold-off at SF mixes: 714 simulations, at most 2,263 / 2,473 cycles against the derived 2,976 / 4,038
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route19
     - 31b58a1
     - final, clock report and route gate pass
     - +0.23 (flow)
     - 0
     - +0.10 (flow)
     - 1,820
     - 0
     - 159,072
     - 3.200
   * - record19
     - 31b58a1, route19
     - make signoff-base --record: SIGNOFF PASS ief (29), power 74.60 mW
     - +0.212 (sign-off)
     - \-
     - +0.083 (sign-off)
     - \-
     - 0
     - 159,072
     - 3.200
   * - flight19
     - 31b58a1, on route19
     - flight ECO: 687 of 159,072 cells (0.43%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 159,758
     - \-
   * - frecord19
     - 31b58a1, flight19
     - make signoff-flight --record: SIGNOFF PASS ief_flight (30), power 74.62 mW
     - +0.212 (sign-off)
     - \-
     - +0.068 (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - views19, fviews19, arr19, farr19, ports19, pins19, cells19, fcells19
     - 31b58a1, route19 and flight19
     - hand-off views, clock arrivals, port slacks within 0.5 ps, pins, cell kinds
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - clkpwr19
     - 31b58a1, route19
     - clock power 49.6 mW (OpenROAD, four threads)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci20
     - b76915e
     - .ci/run on a clean clone: 11 of 11 steps in 14 min 19 s, route19 rebuilt byte for byte
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci21
     - 82a30b3
     - .ci/run on a clean clone: 11 of 11 steps in 15 min 15 s, route19 rebuilt byte for byte
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - case30, hits30, lev30, nwin30, clean30, w896, unit30, tone30
     - d2459c6
     - model probes of the coded bin powers: hoppers notched in 1,182 of 1,184 judged windows, clean chirps of 10 found as with excision off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - modold30
     - 5490837
     - model check of the coded powers on the old model: 3 tests fail, 40 clean-chirp failures
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - qold30
     - 5490837
     - detector and quiet runs with their new phases on the RTL before the change: fail, 130 and 62 bound errors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - sim30a, sim30b, l4h
     - d2459c6, 944a9b8
     - all twelve runs pass on the new RTL; detector, quiet, excision and workload runs at LANES=4 pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - bench30
     - 944a9b8
     - make bench: twelve runs pass, 97.7% / 96.0%, mutants 28 of 30 and 15 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route20
     - d2459c6
     - final, clock report and route gate pass
     - +0.17 (flow)
     - 0
     - +0.09 (flow)
     - 1,136
     - 0
     - 161,801
     - 3.245
   * - record20
     - b67e7c3, route20
     - make signoff-base --record: SIGNOFF PASS ief (29), power 75.33 mW
     - +0.145 (sign-off)
     - \-
     - +0.080 (sign-off)
     - \-
     - 0
     - 161,801
     - 3.245
   * - flight20
     - b67e7c3, on route20
     - flight ECO: 659 of 161,801 cells (0.41%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 162,459
     - \-
   * - frecord20
     - b67e7c3, flight20
     - make signoff-flight --record: SIGNOFF PASS ief_flight (30), power 75.34 mW
     - +0.145 (sign-off)
     - \-
     - +0.060 (sign-off)
     - \-
     - \-
     - \-
     - \-
   * - views20, fviews20, arr20, farr20, ports20, pins20, cells20, fcells20
     - b67e7c3, route20 and flight20
     - hand-off views, clock arrivals, port slacks within 0.2 ps, pins, cell kinds
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - clkpwr20
     - b67e7c3, route20
     - clock power 50.3 mW (OpenROAD, four threads)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci22
     - efb545e
     - .ci/run on a clean clone: 11 of 11 steps in 18 min 7 s, route20 rebuilt byte for byte
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

Records: ``sizing.rst`` (synth-l4, synth-l2), ``place1.rst``,
``bench.rst`` (bench1 to bench4), ``mutants.rst`` (mut1 to mut3),
``early1.rst``, ``route1.rst`` (route1, full1), ``route2.rst`` (route2,
cross1), ``route3.rst`` (groute3, route3, early3, full3, ci3), ``eco1.rst``
(eco1, full4), ``full5.rst`` (full5, decks5), ``route7.rst`` (route4 to
route7b, eqv7, tim7, pwr4, pwr7, mark4, mark7, kdrc7, decks6, ci7),
``route8.rst`` (route8, cd8, eqv8, tim8, kdrc8, pwr8, decks8, b4, route9,
eqv9, tim9, pwr9, mark9, gsim9, bench10, gsim10, bench11, gsim11, ci9, ci10, ci11), ``flight.rst`` (flight1 to flight12, fmut9), ``decks.rst`` (decks10, decks11, ci13, full10, full11, fdecks11, decks9, kdrc9, klvs9, lvsbad, fklvs9, ci12), ``flight.rst`` also fz1, cgate, flight12 and flightchk, ``congestion.rst`` (cong9), ``clocks.rst`` (arr9, farr9, pins9, fcount9), ``views.rst`` (views9, fviews9, ports9, views10, ports10), ``cells.rst`` (cells9, fcells9), ``clockpower.rst`` (clkpwr9, clkpwr15), ``release.rst`` (rel2, rel1, ci15), ``gating.rst`` (gate1, synth11a to synth11c, synth15, r11 to r11c, r13z, bench12, route12 to route16, tim12, pwr13, record15, cells15, eqv15, eqx, eqx_max, tim16, ci16, r17, tim17, route17, ci18, record17, flight17, fchk17, fpwr17, frecord17, cells17), ``clockpower.rst`` also clkpwr17 and fclkpwr17. ``detector.rst`` (det0, detold, modold, det18, bench18, cntbad, l4det), ``clockpower.rst`` also clkpwr18 and fclkpwr18; ``route18.rst`` (route18, tim18, cells18, record18, flight18, frecord18, views18, fviews18, arr18, farr18, ports18, pins18, ci19); ``quiet.rst`` (case26, lev26, hits26, n20w26, n100w26, modold26, qold26, bench26, l4q); ``route19.rst`` (route19, cells19, record19, flight19, frecord19, views19, fviews19, arr19, farr19, ports19, pins19, fcells19, ci20, ci21), ``clockpower.rst`` also clkpwr19; ``binpower.rst`` (case30, hits30, lev30, nwin30, clean30, w896, unit30, tone30, modold30, qold30, sim30a, sim30b, l4h, bench30); ``route20.rst`` (route20, cells20, record20, flight20, frecord20, views20, fviews20, arr20, farr20, ports20, pins20, fcells20, ci22), ``clockpower.rst`` also clkpwr20; mix27 is recorded in the message of commit b76915e. bench5, mutfix, bench6 and mutwork are in ``bench.rst`` and
``mutants.rst``.

The CI entry passed on a clean clone of commit 41f353a (ci19) in 18 minutes,
all eleven steps, and rebuilt route18's final DEF and GDS byte for byte.
Later commits change documents and run records only.
Before that, the CI entry passed on a clean clone of commit e13bc01 (ci15) in 14 minutes,
all ten steps, with the views in views.mk and the thread counts pinned; it
rebuilt route9's final DEF and GDS byte for byte. Later commits change
documents and run records only.
Before that, the CI entry passed on a clean clone of commit 4de0202 (ci14) in 13 minutes,
all ten steps, after the stand-in targets and the last pending rows were
removed; its final DEF and GDS equal ci13's.
Before that, the CI entry passed on a clean clone of commit 292fe82 (ci13) in 13 minutes,
all ten steps, with the GDS written by KLayout; it rebuilt route9's final DEF
byte for byte.
Before that, the CI entry passed on a clean clone of commit b244487 (ci12) in 13 minutes,
all ten steps, and rebuilt route9's final DEF byte for byte; it holds the
stand-in DRC and LVS targets, which CI does not run; the commits after it up
to 05066be change documents and run records only.
Before that, the CI entry passed on a clean clone of commit 59c1b27 (ci11) in 11 minutes,
all ten steps, and rebuilt route9's final DEF byte for byte.
Before that, the CI entry passed on a clean clone of commit 999cf7e (ci9) in 11 minutes,
all ten steps, and rebuilt route9's final DEF byte for byte (runs/route8.rst).
Before that, the CI entry passed on a clean clone of commit a1a3deb (ci7) in 26 minutes,
all ten steps, and rebuilt route7's final DEF byte for byte (runs/route7.rst).
Later commits add the make target of the routed picture, outside the CI
steps, and change documents and the pending list only.
Before that, the CI entry passed on a clean clone of commit c2911cc (ci4) in 61 minutes,
all ten steps, with the ECO stage: no router marker, flow setup +0.13 ns and
hold +0.05 ns, the same clock report as eco1, and both equivalence jobs
EQUIVALENT.
Before that, the CI entry (``make ci`` through ``.ci/run``) passed on a clean clone of
commit 0162602 (ci3) in 70 minutes at six threads, all ten steps, and its
layout equals route3 up to global routing. Detailed routing at six threads
placed 9 antenna diodes fewer than route3's run at eight, with the same 12
markers, final slack and clock report (runs/route3.rst). Before that, CI
passed on a clean clone of commit 8b3a42f and matched route2 exactly.
