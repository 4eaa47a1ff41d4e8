r28: release 3.0, clk_core at 1.125 GHz
========================================

Release 3.0 closes the unit at 888.9 ps on release 2.0's outline, pins and
pin order, with the same function and cycle counts at the ports. Run r27
timed release 2.0's layout at the new grade and found 132 failing endpoints
at SS in eight classes of register paths. The one RTL change is the route
table's compare, and the rest came from the layout: synthesis and repair at
the new period, and a scan stitch order and clock tree work that cut the
hold buffers to less than half of release 2.0's.

Layout runs
-----------

Each run is ``make gds`` at 7 threads in a working copy from the RTL, judged
at global route and on the flow's extraction, and where noted with
sign-off's ``--only timing,clocks``. Slack in ps at SS, func.

====  ============================================  ===========================================================
Run   Change                                        Result
====  ============================================  ===========================================================
a     release 2.0's RTL and flow, new constraints   routed clean; sign-off setup +12.7, hold +15.6, clocks
                                                    pass; electrical failed on four hold buffer inputs (396 ps
                                                    of slew at the far end of the reorder buffer's 180 um
                                                    write data nets); hold cells 9.5% of cell area, SLVT 13.1%
b     route table's tree compare                    routed clean; sign-off setup +78.9, hold +14.8, electrical
                                                    and clocks pass; hold cells 9.2%, SLVT 9.3%, 90,576 cells
c     stitch order by clock gate, stitches split    detailed route stopped with over 700 violations (M6
      off shared nets, divider path kept, memory    shorts, x = 140 to 160 um); global route 15 tracks over
      gates balanced to their registers, a slew     capacity beside the local port's north pins
      limit of 320 ps on the whole design
d, e  c without the memory balance, c with the      the same congestion at global route, so neither change
      old stitch order                              caused it; stopped
f     c without the design-wide slew limit          routed clean; flow setup +50.0 on clk_core, +16.8 at
                                                    ``clk_half_out``; hold cells 3.3%, SLVT 7.5%, 79,758 cells
g     f without the memory balance                  routed clean; flow setup +44.8; hold cells 3.2%, SLVT 9.4%
h     f with each receive clock's root mux and      routed clean; flow setup +77.0 on clk_core, +14.5 at
      reset synchroniser beside its clock pin       ``clk_half_out``; hold cells 2.6%, SLVT 9.0%, 78,925
                                                    cells; clock check passes (clk_rx1 skew 45.8 at SS)
====  ============================================  ===========================================================

The slew limit of run c was meant to keep a late hold buffer off the far end
of a long net, as in run a. On the whole design it made placement repair
buffer 267 nets instead of 112, and the port buffering left 60 inputs
without a buffer, so it was taken back; run b had passed the electrical
check without it.

Run r29, the whole sign-off of run f with ``--record``, printed ``SIGNOFF
FAIL`` with 27 checks passed: power failed because the workload ran at the
bench's 1.0 ns while the mode is signed off at 0.8889 ns, and ir and goals
followed from it. Setup at SS was +59.6 ps and hold at FF +15.7 ps. The
project's clock check then failed clk_rx1: skew 90.2 ps in func at SS, and
in shift 100.0 ps with 352.3 ps of insertion, from the receive memories'
write clocks (+78 ps on the domain mean) to a lockup latch. The placer had
left clk_rx1's reset synchroniser near the reset pins on the west edge, and
the tree builder took the root mux 150 um from its domain to reach it, so
the memories' write gates hung on a 156 um root net. Run h moves both beside
the clock pin, and the power workload now runs at 0.8889 ns (sign-off's
``[power] workload``). Run h is the layout that ``make gds`` builds from the
committed files at 7 threads, and run r30 signed it off.

Scan stitch hold buffers
------------------------

Release 2.0's stitcher walked each flop's clock back to its root and took
any sequential cell on the way for the clock divider. Clock gates are
sequential cells, so 15,601 gated flops were ordered as clk_half against
221 real ones, and the chains ran by location through all 277 gate groups.
Read in release 2.0's database with sign-off's FF parasitics, 9,453 stitches
went from one gate's registers to another's and took 7,952 of the 9,260
stitch hold cells, 0.84 a stitch, while the 5,789 stitches inside one gate
took 309, 0.05 a stitch. Two flops behind different gates share their clock
path only down to the branch above both gates, so such a stitch loses the
common-path credit of the 5% derates (15.7 ps against 29.5 ps inside one gate
in one case) and nearly always needs a buffer against the 20 ps margin of the
shift repair. Gated receive flops were also stitched to clk_core flops
without a lockup latch (259 stitches, 504 cells). Release 1.1 had only 80
gates, all in the route table.

The walk now passes through clock gates, and flops are ordered by the gate
that clocks them, gates in turn along the strip. Stitches between different
gates fell from 12,150 to 237, for 6.6% more stitch wire. Before the shift
hold repair, each failing stitch on a net with functional loads is moved
behind a buffer of its own, since release 2.0's repair had put 334 hold
cells where they also delayed functional loads, such as three buffers (108
ps) ahead of the ROB's answer tag fan-out, which made the request queue's
gate enables fail at the new grade (run r27).

The memory gates are balanced to the mean arrival of the registers that
drive or take each memory's pins, in place of the domain's mean. The targets
moved only 3 to 5 ps, since most memories stay 11 to 77 ps off at best within
the 30 um feed reach. Runs f and g differ by this alone.

Placing each register-bank gate at the centroid of its flops was measured
and not kept: it moved 253 gates by 5,110 um in all and cut the gated clock
wire by 3%, but the worst gate enable lost 13 ps, clk_core's insertion rose to
349.1 ps against 350, and clk_half's shift skew reached 134.7 ps at SS.

Sign-off, run r30
-----------------

``make signoff SIGNOFF_ARGS=--record`` on run h's layout (the layout of
commit ``c8bdf60``) printed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  power        6 of 6 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS dmu: 30 passed; not applicable: antenna, levels, faults, record

with ``period_ns 0.8889 (at most 0.8889)`` and ``power_mw 82.513 (at most
125)`` among the goals. The own checks (``CLOCKS PASS``, ``HOLD AREA PASS:
2.62% of standard-cell area``, ``SLVT PASS: 8.96% of 79457 cells``, ``HOLD
TABLE PASS``, the four-state and scan checks), the slack correlation, the
abstract check (``ABSTRACT PASS: the abstract equals release 2.0's``) and the
Liberty check at SS, TT and FF (512 ports within 5 ps) passed after it.

Worst paths from sign-off's reports, slack in ns::

    func, SS, setup
    0.0768 u_core.u_issue.issue_valid -> u_core.u_ost.g_bank[3].u_word_a.u_macro
    0.0888 u_core.u_successor.pending[465] -> u_core.u_successor.candidate_index[1][0]
    0.0911 u_core.u_issue.issue_valid -> u_core.u_successor.pending[355]
    0.0933 u_core.u_issue.issue_valid -> u_core.u_ost.g_bank[3].u_word_b.u_macro
    0.0942 u_core.u_issue.issue_valid -> u_core.u_ost.g_bank[3].u_word_b.u_macro
    func, FF, hold
    0.0146 u_req_port.capture_data_q[12] -> u_req_port.capture_data_q[54] (SI)
    0.0155 u_req_port.capture_data_q[20] -> u_req_port.capture_data_q[39] (SI)
    0.0160 u_req_port.capture_data_q[63] -> u_req_port.capture_data_q[33] (SI)
    0.0160 u_rsp_port.out_entry_q[67] -> u_rsp_port.out_entry_q[64] (SI)
    0.0170 u_req_port.capture_data_q[14] -> u_req_port.capture_data_q[116] (SI)
    shift, SS, setup
    0.5513 scan_clk -> clk_half_out
    0.6657 rst_rx1_n -> u_reset.g_link[1].u_rx_sync.u_sync.q_meta (1 ns bound)
    0.8969 rst_rx0_n -> u_reset.g_link[0].u_rx_sync.u_sync.q_meta (1 ns bound)
    0.9069 rst_ring_n -> u_reset.u_ring_sync.u_sync.q_meta (1 ns bound)
    0.9166 rst_core_n -> u_reset.u_core_sync.u_sync.q_meta (1 ns bound)
    shift, FF, hold
    0.0173 u_core.u_successor.g_group[5].g_entry[28].tag_q[1] -> ...g_entry[57].tag_q[0] (SI)
    0.0174 g_link[1].u_rx_link.g_output[1].entry_q[24] -> ...entry_q[18] (SI)
    0.0175 g_link[1].u_rx_link.u_buffer.u_write_gray_sync.q_meta[1] -> ...q[1]
    0.0176 g_link[0].u_rx_link.first_word[46] -> ...first_word[45] (SI)
    0.0178 g_link[1].u_tx_link.g_entry[0].entry_q[13] -> ...entry_q[56] (SI)

The failing classes of run r27, on run r30's layout with sign-off's
parasitics (``make path-classes``): no endpoint fails in any mode or corner.
Within 150 ps of failing at SS in func lie 843 endpoints, the worst of each
deepest class being:

======================  ===============================  ========  ========  =====
Class                   Units                            r27       r30       depth
======================  ===============================  ========  ========  =====
register to register    config or request port to route  -87.9     +101.7    14
register to register    ROB to ROB                       -48.8     +103.3    16
register to register    ROB to issue                     -42.1     +129.1    18
clock-gate enable       ROB to issue (request queue)     -41.9     +149.3    14
register to register    ROB to successor                 -34.6     over 150
register to register    replay to replay                 -33.6     +105.9    22
register to register    scoreboard to successor          -33.4     +96.5     19
register to register    ROB to scoreboard                -27.1     over 150
into a macro            issue to OST                     over 150  +76.4     16
scoreboard loop         scoreboard banks                 over 150  +114.0    12
======================  ===============================  ========  ========  =====

At TT and FF only ``clk_half_out`` (+13.6 and +15.5 ps, a port window)
lies within 150 ps, and shift has no endpoint within 150 ps.

Release 2.0 against 3.0
-----------------------

Sign-off slack in ps, release 2.0 at 1.0 GHz (r25) and 3.0 at 1.125 GHz
(r30), SS / TT / FF:

===============  ==========================  ==========================
Check            Release 2.0                 Release 3.0
===============  ==========================  ==========================
setup, func      +36.0 / +276.2 / +324.6     +76.8 / +247.7 / +292.7
hold, func       +36.2 / +22.0 / +14.8       +45.9 / +27.7 / +14.6
setup, shift     +530.9 / +587.7 / +618.8    +551.3 / +599.7 / +629.0
hold, shift      +36.2 / +22.0 / +14.8       +36.1 / +25.9 / +17.3
===============  ==========================  ==========================

The worst shift setup path is the forwarded clock's window (scan_clk to
``clk_half_out``) in both releases, 20.4 ps more in release 3.0. The path
starts at scan_clk's falling edge and the tester strobes the pin 4 ns before
the next rising edge (review row F1). An earlier copy of this table gave
release 2.0 +841.1 ps there, which no sign-off of release 2.0 read. The next are the raw resets of the receive links, whose
synchronisers now sit by the clock pins, 250 um from the reset pins, with
665.7 ps left of their 1 ns bound.

Power at TT on the workload (mW, ``scripts/power_table.py``), release 3.0's
at 0.8889 ns:

==================================  ===========  ===========
Kind                                Release 2.0  Release 3.0
==================================  ===========  ===========
memories, Liberty                   10.9         11.9
memories, fixed by specification    56.0         56.0
registers                           5.5          6.1
clock tree buffers and gates        3.7          4.1
logic                               3.5          3.9
hold buffers                        0.5          0.5
total                               80.1         82.5
of it, leakage                      2.2          2.2
==================================  ===========  ===========

Hold fixes per class at FF (``make hold-table`` on sign-off's parasitics;
cells, area, worst slack):

==============  =========================  =========================
Class           Release 2.0                Release 3.0
==============  =========================  =========================
core to half    448, 37.6 um2, +25.6       106, 9.0 um2, +31.1
macro pins      1,249, 103.7 um2, +23.1    1,330, 113.7 um2, +18.6
scan stitches   9,260, 717.7 um2, +14.8    1,876, 139.1 um2, +17.3
all             6.78% of cell area         2.62% of cell area
==============  =========================  =========================

Release 1.1 had 4,394 stitch hold cells (333.7 um2); release 3.0 has less
than half of that.

Skew and insertion per domain in func (the project's clock check on
sign-off's parasitics; skew at the worst corner, insertion at SS, ps):

===========  ================  ================
Domain       Release 2.0       Release 3.0
===========  ================  ================
clk_core     51.2, 309.4       56.6, 297.8
clk_half     20.7, 360.8       14.4, 285.0
clk_rx0      41.0, 153.4       49.3, 168.9
clk_rx1      38.2, 163.7       45.1, 176.2
clk_ring     11.1, 133.6       4.5, 130.7
===========  ================  ================

In shift the clk_core tree reaches 316.6 ps from scan_clk at SS (334.2 in
release 2.0). The clock check also gives the worst slew on any clock-network
pin, a buffer input on the clk_core trunk: 118.6, 113.4 and 111.8 ps at SS,
TT and FF in both modes (no limit applies there); at the register clock pins
sign-off's clocks check reads 38.4 ps at TT against 60.

Cells and area: 66,779 synthesized and 86,144 placed cells in release 2.0,
67,234 and 79,457 in release 3.0; cell area 13,546.4 and 12,988.0 um2; SLVT
5.86% and 8.96% of cells. Synthesis offers all three flavors at the slow
corner and takes SLVT where a path needs it at the new period, and the
layout's setup repair resizes further cells. The 277 clock gates are unchanged. IR drop is 1.28% (9.0 mV)
against 1.27%.

The pictures ``doc/layout.png`` and ``doc/clock_tree.png`` are from run
r30's layout.

Release run r31
---------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
``ee6c979``, with an empty build folder and the locked limits beside it, took
52 minutes, built the same DEF as run r30 and printed::

    BASE PASS: the rebuilt layout of 4bbfbc5 is the released one
    ABSTRACT PASS: the abstract equals release 2.0's
    PASS  record       26 of 26 items passed
    SIGNOFF PASS dmu: 31 passed; not applicable: antenna, levels, faults
    OWN CHECKS PASS on build/flow/6_eco.odb
    CORRELATION PASS: each mode's hold margin covers the largest step
    LIBERTY PASS at SS: 512 ports within 5.0 ps of the layout

with the same figures as run r30 (setup +76.8 ps at SS, hold +14.6 ps at FF,
82.5 mW).
