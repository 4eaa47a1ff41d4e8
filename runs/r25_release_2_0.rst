r25: release 2.0, clock gating for power
========================================

Release 2.0 cuts the workload power of release 1.1 (156.9 mW at TT, run r22)
by clock gating, on release 1.1's outline and pins. The plan follows run
r24: the 24 memory clock pins drew 64.6 mW in the macros' views whatever the
ports did, and the large register banks are written in well under 5% of the
cycles. Every memory port is now clocked only in the cycles in which it is
used, and the banks listed in the specification's *Power* section take clock
gates in place of their hold muxes. The layout is a full rebuild on the same
floorplan, with every pin placed from the committed abstract. The whole
sign-off of it, ``make signoff SIGNOFF_ARGS=--record``, printed::

    PASS  frozen       4 of 4 items passed
    PASS  power        6 of 6 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS dmu: 30 passed; not applicable: antenna, levels, faults, record

with ``power_mw 80.096 (at most 125)`` among the goals, and the own checks,
the correlation, the abstract check (``ABSTRACT PASS: the abstract equals
release 1.1's``) and the Liberty check at SS, TT and FF passed after it.

Layout runs
-----------

The layout was brought up in working copies of the repository, each run from
the RTL to a routed layout (``make gds``), judged at global and detailed
routing, with the project's clock check on placement estimates, and in parts
with sign-off. The RTL's register-bank gates first had one gate per eight
successor entries and per eight ROB status entries.

====  ==========================================  =========================================================
Run   Change                                      Result
====  ==========================================  =========================================================
a     memory gates only, register banks ungated   routed, flow setup +8.4 ps at SS; sign-off power 100.7 mW
b     all gates, synthesized ICGx1 (RVT), pins    routed; clock check failed, clk_core skew 200 ps (memories
      by the placer, density 0.60                 hung on the nearest register, which could be a clock
                                                  gate); a sign-off preview gave 80.3 mW and failed frozen
                                                  pins (32 short-edge pins moved) and the RTL check (arrays
                                                  written by several gated clocks read as a memory)
c     memory gates balanced to the domain mean    global route failed near the north pins, first-route
      from nets up to 60 um away                  overflow 74,034 tracks
d     pins from the abstract, register gates      tree latency 280 to 304 ps against 309 to 327; detailed
      made ICGx3 (SLVT)                           route left 849 violations beside the reorder buffer, and
                                                  the placement had clumps and an empty east end
e     density 0.50                                routed, setup +8.3 ps; clock check failed (clk_core
                                                  insertion 350.1 ps at an OST pin, skew 90 ps)
f     per-entry registers in place of the         RTL check passes; first-route overflow 68,842 tracks and
      multiply written arrays, three balance      509 detailed-route violations (M6 shorts at x = 150 to
      rounds within 30 um                         160 um), the same overflow with the memory gates left on
                                                  their first feeds
g     successor and ROB status gates for 64       first-route overflow 38,463 tracks, routed clean, setup
      entries each (8 gates, not 64)              +9.7 ps, clock check passed
====  ==========================================  =========================================================

Run f located the cause. The gated clock nets' half-perimeters summed to
15,802 um, with 3,115 um in the 64 successor gates, 2,370 um in the 48
scoreboard address gates and 2,301 um in the eight request queue slots, and
the tree builder laid 46,081 um of clock wire against 24,466 um in release
1.0. The crossing beside the reorder buffer, where the OST, ROB and elastic
buffer macros overlap in x, has only M6 over the macros for east-west
traffic. Grouping 64 entries per gate cut the two tables' gated nets from
128 to 16, at almost no loss of saving, since both are written in under 0.1%
of the cycles. Run g is the layout that ``make gds`` builds from the committed
files at 7 threads (identical DEF), and run r25 signed it off.

Release 1.1 against 2.0
-----------------------

Power at TT on the workload, from ``scripts/power_table.py`` on each
sign-off's power report (mW):

==================================  ===========  ===========
Kind                                Release 1.1  Release 2.0
==================================  ===========  ===========
memories, Liberty                   66.8         10.9
of it, clock pins                   64.6         8.6
memories, fixed by specification    56.0         56.0
registers                           20.6         5.5
clock tree buffers and gates        9.2          3.7
logic                               3.9          3.5
hold buffers                        0.4          0.5
total                               156.9        80.1
of it, leakage                      2.2          2.2
==================================  ===========  ===========

By unit, the largest register blocks drew (release 1.1, then 2.0, mW):
successor 6.27 and 0.68, ROB 2.76 and 1.40, scoreboard banks 2.58 and 0.14
(entries), transmit links 2.20 and 0.51, receive links 1.54 and 0.45, request
queue 1.28 and 0.08, link output queues 1.23 and 0.06. The clk_core tree fell
from 8.6 to 3.3 mW, of which 0.47 mW behind the gates. Each memory port is
used in the same share of its clock's cycles as in release 1.1 (OST word A
0.18, word B 0.09, ROB 0.09, elastic buffers 0.20 and 0.15), and its clock
pin now draws that share of 2.69 mW.

Timing from sign-off, worst slack in ps:

===============  ==========================  ==========================
Check            Release 1.1 (SS/TT/FF)      Release 2.0 (SS/TT/FF)
===============  ==========================  ==========================
setup, func      +24.5 / +279.3 / +323.7     +36.0 / +276.2 / +324.6
hold, func       +48.2 / +30.2 / +15.1       +36.2 / +22.0 / +14.8
hold, shift      +31.3 / +19.0 / +15.5       +36.2 / +22.0 / +14.8
===============  ==========================  ==========================

The clock gates' enables are timed by sign-off with the registers. Skew and
insertion per domain from the project's clock check on sign-off's parasitics
(func, worst corner for skew, SS for insertion, ps):

===========  ================  ================
Domain       Release 1.1       Release 2.0
===========  ================  ================
clk_core     31.5, 262.2       51.2, 309.4
clk_half     6.1, 237.2        20.7, 360.8
clk_rx0      46.3, 128.7       41.0, 153.4
clk_rx1      16.1, 112.4       38.2, 163.7
clk_ring     12.5, 150.8       11.1, 133.6
===========  ================  ================

In shift the clk_core tree reaches 334.2 ps from scan_clk at SS (284.2 in
release 1.1). The gated branches lengthened every tree: clk_core in shift
stays 16 ps below its limit of 350 ps, and clk_half in func 59 ps below 420.

Hold fixes per class at FF (cells, area, worst slack):

==============  =========================  =========================
Class           Release 1.1                Release 2.0
==============  =========================  =========================
core to half    410, 31.7 um2, +29.9       448, 37.6 um2, +25.6
macro pins      1,515, 122.4 um2, +18.1    1,249, 103.7 um2, +23.1
scan stitches   4,394, 333.7 um2, +17.7    9,260, 717.7 um2, +14.8
all             3.67% of cell area         6.78% of cell area
==============  =========================  =========================

Cells and area: 80,871 synthesized and 96,715 placed cells in release 1.1,
66,779 and 86,144 in release 2.0; cell area 14,325.8 and 13,546.4 um2;
SLVT 4.20% and 5.86% of cells. Release 2.0 has 277 clock gates (80 in
release 1.1, all in the route table). IR drop fell from 2.39% to 1.27%.

The pictures ``doc/layout.png`` and ``doc/clock_tree.png`` are from this
layout, with the clock gates marked.

Release run r26
---------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
``e5b078d``, with an empty build folder and the locked limits beside it, took
58 minutes and printed::

    BASE PASS: the rebuilt layout of 4bbfbc5 is the released one
    ABSTRACT PASS: the abstract equals release 1.1's
    SIGNOFF PASS dmu: 31 passed; not applicable: antenna, levels, faults
    OWN CHECKS PASS on build/flow/6_eco.odb
    CORRELATION PASS: each mode's hold margin covers the largest step
    LIBERTY PASS at FF: 512 ports within 5.0 ps of the layout in build/flow/handoff/dmu_FF.lib

Every sign-off figure equals r25's except the simulation time.

Not done or not checked
-----------------------

- The bench is release 1.1's and was not changed. The gates' safety rests on
  the assertions in the units' checks, which every locked run evaluates, and
  on the three bench cases, not on a formal proof.
- The scan stitches' doubled hold buffers were not analysed.
- The figures of runs a to g come from working copies and estimates; only r25
  is a sign-off of the committed files.
