Release 1.0: rel2
=================

Release 1.0 is commit 1310728. rel2 is one ``make signoff`` on a clean
clone of it, with an empty home folder and only the tools' paths in the
environment, and with ``SIGNOFF_ARGS=--release``, so that each of the two
sign-off runs inside it is a release run, each on its own folder
(``build/signoff/ief`` and ``build/signoff/flight``), one after the other::

    git clone <repository> rel2 && cd rel2
    make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

It started at 18:06 and ended at 20:14 (2 h 08 min, at most 19.3 GB in one process). It built the base layout
from the RTL to GDS at six threads, ran the base's project checks and its
release run, then built the flight ECO at four threads, ran the flight's
project checks and its release run, and printed::

    SIGNOFF PASS ief: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ief_flight: 31 passed; not applicable: rebuilt, levels, faults

A release run checks everything a whole run does, with the release bars:
nothing may stand open, and a release of over 10,000 cells leaves out the
kit's extra DRC rules (the note says so on both runs). No separate plain
``make signoff`` and no later stand-alone ``--release`` runs were made on
this clone. They would have repeated the same checks on the same files,
and the two whole runs take about two hours together. Lock is compared
here, record too: both revisions' figures lie within 2% of
``runs/signoff.csv`` (written by full11 and flight12).

Layouts
-------

Both layouts were rebuilt byte for byte from the committed files:

=============== ============ ============ =====================
file            rel2         signed off   run it equals
=============== ============ ============ =====================
base final.def  344e5385     344e5385     route9 (full11)
base final.gds  7cddad0d     7cddad0d     route9 (full11)
flight final.def 2c3ee6de    2c3ee6de     flight9 (flight12)
flight final.gds 30796c02    30796c02     flight9 (flight12)
=============== ============ ============ =====================

The project's checks
--------------------

=================================== ================================================
check                               result
=================================== ================================================
base clock gate                     2.855 ns, 0.326 ns skew, hold buffers 0.34%: pass
four-state reset, RTL and netlist   0 unknowns
base scan flush                     16 passed, 0 failed
flight clock gate                   2.855 ns, 0.329 ns skew, hold buffers 0.49%: pass
flight cell count                   848 of 182,440 (0.46 %), limit 3.00 %: PASS
                                    (847 added, 1 resized and moved, 0 removed)
flight equivalence with the base    EQUIVALENT
flight macros and grid              frozen layout: PASS (12 macros, 93,856 supply
                                    wires and vias)
flight scan flush                   16 passed, 0 failed
=================================== ================================================

Sign-off figures
----------------

============================== ======================= =======================
figure                         base (ief)              flight (ief_flight)
============================== ======================= =======================
verdict                        SIGNOFF PASS, release   SIGNOFF PASS, release
longest check                  55 min (drc)            63 min (gatesim)
setup slack (ns)               +0.195                  +0.205
hold slack (ns)                +0.040 (40 ps)          +0.078 (60 ps)
power (mW)                     100.39                  100.41
static IR drop, worst rail     0.057% (0.687 mV)       0.057% (0.688 mV)
DRC markers, main rules        0                       0
LVS                            12 of 12 items          12 of 12 items
signal nets open               0 of 183,191            0 of 184,038
die area goal (um2)            7,218,815 (max          7,218,815
                               7,219,000)
mutants caught                 28 of 30, 15 of 20      28 of 30, 15 of 20
gate-level runs                80 pass                 80 pass
record                         within 2%               within 2%
============================== ======================= =======================

The base's frozen check has nothing to judge (no [frozen] table), and
neither configuration lists a rebuilt view, a hardened block or a fault.


Before rel2
-----------

rel1 was the same command on a clean clone of e13bc01, placed outside the
folder that holds the locked limits, so its lock check read N/A with
nothing compared. It rebuilt route9's DEF and
GDS byte for byte and had passed 19 checks of the base run when it was
stopped after 33 minutes, so that the release would have its lock
compared. The commits between e13bc01 and 1310728 change run records and
documents only.

ci15 is ``.ci/run`` on a clean clone of e13bc01: ten of ten steps in
14 min 14 s, at most 3.4 GB, with route9's DEF and GDS rebuilt byte for
byte and the base views with the stand-alone SDC files of both corners.

Views from the release clone
----------------------------

After the release run, ``make views-flight`` on the same clone built both
revisions' views and compared the abstracts: both pin checks
passed (140 pins in each abstract and layout), and ``views-compare`` read
the same outline (3060.48 x 2358.72 um) and pins, in 1 min 50 s::

    outline SIZE 3060.48 BY 2358.72, 140 pins in build/flow/views/ief.lef, 140 in build/flight/views/ief.lef
    same outline and pins

Each folder holds ief.gds, ief.lef, ief.v, ief.spef, the three timing
models, and ief_func.sdc, ief_shift.sdc, ief_func_fast.sdc and
ief_shift_fast.sdc.
