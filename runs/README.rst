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

Records: ``sizing.rst`` (synth-l4, synth-l2), ``place1.rst``,
``bench.rst`` (bench1 to bench4), ``mutants.rst`` (mut1 to mut3),
``early1.rst``.
