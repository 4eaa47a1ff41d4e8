r21: release 1.0
================

Release 1.0 was judged by ``make signoff SIGNOFF_ARGS=--release THREADS=8``
in a fresh clone of commit ``4bbfbc5``, with an empty build folder and the
locked limits beside it. Make rebuilt the layout from the RTL (synthesis,
floorplan to routing, the ECO, GDS and pictures), wrote the hand-off views,
ran the sign-off command with its release bars and then the project's own
checks and the slack correlation. The whole command took 50 minutes on this
machine. The sign-off run alone took 43 minutes at six jobs.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  bench        19 of 19 items passed, 1055 s
    PASS  slack        36 of 36 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1508 s
    PASS  clocks       22 of 22 items passed, 2008 s
    PASS  drc          3 of 3 items passed, 2298 s
    PASS  mutants      2 of 2 items passed, 2554 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, levels, faults
    OWN CHECKS PASS on build/flow/6_eco.odb
    CORRELATION PASS: each mode's hold margin covers the largest step

The layout is the same as r20's: the rebuilt views equal the committed ones
from r20, and every timing figure and the cell count agree to the last
digit. Power moved from 156.92 to 156.86 mW, since the workload run of the
testbench changed in between. The record check compared 26 figures with
``runs/signoff.csv`` and passed.

=========================================  ============================  =========================
figure                                     limit                         release 1.0
=========================================  ============================  =========================
setup, func, SS / TT / FF                  >= 0                          +36.2 / +279.4 / +323.7 ps
hold, func, SS / TT / FF                   >= 0                          +48.2 / +30.2 / +15.1 ps
setup, shift, SS / TT / FF                 >= 0                          +543.1 / +594.5 / +624.1 ps
hold, shift, SS / TT / FF                  >= 0                          +31.1 / +18.9 / +15.4 ps
IR drop                                    3% per rail                   2.39% (16.8 mV)
power                                      none                          156.9 mW
die area                                   at most 36,553 um2            36,552.6 um2
placed cells                               planned 96,510 (r12)          96,675
coverage, lines / branches                 90% / 90%                     99.5% / 99.0%
mutants, all / control                     26 of 30 / 14 of 20           29 of 30 / 19 of 20
hold cells and delay cells                 under 10% of cell area        3.67%
SLVT cells                                 at most 32%                   4.21%
=========================================  ============================  =========================

The own clock check passed at SS, TT and FF in both modes, and the hold table
gave core to half +29.9 ps (410 cells), macro pins +18.2 ps (1,515) and scan
stitches +17.1 ps (4,394) at FF. ``make check-liberty`` on the same build
matched the Liberty models' port slacks to the flat layout within 0.8 ps at
SS and 0.5 ps at FF.

Not run or not judged: the sign-off's antenna check (the kit has no antenna
rules), its levels check (no hardened sub-block) and its fault list (none is
listed). The memories have typical views only, so every path through them
and the power figure are estimates. The TT hand-off Liberty is built but not
checked against the layout. ``signoff/pending`` is empty.
