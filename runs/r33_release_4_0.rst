r33: release 4.0 on the smaller outline, with spare cells
==========================================================

Release 4.0 is release 3.0's RTL and netlist on the 339.120 x 88.020 um die
of run r32's floorplan E, with 816 spare cells in 51 clusters. ``make gds``
built the layout from the synthesis in 4 minutes 16 seconds at 7 threads, and
a copy of the repository with the same scripts, built on its own, gave the
same DEF byte for byte. Detailed routing left no violation. ``make handoff
views`` then wrote the new abstract, timing models and constraints, and
``check-abstract-order`` passed on the new abstract (523 signal pins on the
edges, layers and order of release 3.0).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the layout of commit ``9f87e1f``
printed::

    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS dmu: 30 passed; not applicable: antenna, levels, faults, record

The goals read ``die_area_um2 29849 (at most 30000)`` and ``(at most
36553)``, ``period_ns 0.8889 (at most 0.8889)`` and ``power_mw 82.254 (at most
125)``, and the frozen check ``ports 0 changes`` and ``pin_order 0 changes``
against release 1.0. After it the own checks (four-state, scan, clocks, hold
area, SLVT, hold table, spares), the slack correlation and the Liberty check
at TT and FF passed. The Liberty check failed at SS on one port::

    liberty SS: lp_rsp_ready hold slack: layout 84.0, model 78.8 ps
    LIBERTY FAIL at SS: 1 differences over 5.0 ps in build/flow/handoff/dmu_SS.lib

The model reads the hold check at ``lp_rsp_ready`` 5.3 ps short of the flat
layout, against a tolerance of 5 ps. The difference lies on the safe side
(the model sees less hold slack), the other 511 ports agree within 0.4 ps,
and at TT the same port differs by 3.0 ps. The cause was not found. The
check stays as it is, and the miss is listed in the README.

Slack by mode and corner
------------------------

Sign-off slack in ps, SS / TT / FF, setup and hold over register and port
paths:

===============  ==========================  ==========================
Check            Release 3.0 (r30)           Release 4.0 (r33)
===============  ==========================  ==========================
setup, func      +76.8 / +247.7 / +292.7     +41.6 / +227.4 / +281.5
hold, func       +45.9 / +27.7 / +14.6       +47.0 / +32.2 / +17.4
setup, shift     +551.3 / +599.7 / +629.0    +534.3 / +586.1 / +616.9
hold, shift      +36.1 / +25.9 / +17.3       +23.7 / +15.4 / +13.4
===============  ==========================  ==========================

Worst paths from sign-off's reports, slack in ns::

    func, SS, setup
    0.0416 g_link[1].u_tx_link.read_pointer[1] -> g_link[1].u_tx_link.second_word[23]
    0.0479 u_core.u_successor.pending[378] -> u_core.u_successor.candidate_index[2][2]
    0.0498 g_link[1].u_tx_link.read_pointer[1] -> g_link[1].u_tx_link.second_word[4]
    0.0504 u_core.u_successor.pending[317] -> u_core.u_successor.candidate_index[1][0]
    0.0511 g_link[1].u_tx_link.read_pointer[1] -> g_link[1].u_tx_link.second_word[5]
    func, FF, hold
    0.0174 u_req_port.issued_q[3] -> u_req_port.capture_data_q[99] (SI)
    0.0178 u_core.u_successor.g_group[1].g_entry[24].tag_q[4] -> ...g_entry[29].tag_q[1] (SI)
    0.0181 u_core.u_successor.g_group[5].g_entry[35].tag_q[7] -> ...g_entry[24].tag_q[2] (SI)
    0.0181 u_req_port.capture_data_q[37] -> u_req_port.capture_data_q[38] (SI)
    0.0181 u_core.u_successor.g_group[7].g_entry[40].tag_q[3] -> ...g_entry[8].tag_q[6] (SI)
    shift, SS, setup
    0.5343 scan_clk -> clk_half_out
    0.5699 rst_rx1_n -> u_reset.g_link[1].u_rx_sync.u_sync.q_meta (1 ns bound)
    0.8924 rst_rx0_n -> u_reset.g_link[0].u_rx_sync.u_sync.q_meta (1 ns bound)
    0.9135 rst_core_n -> u_reset.u_core_sync.u_sync.q_meta (1 ns bound)
    0.9188 rst_ring_n -> u_reset.u_ring_sync.u_sync.q_meta (1 ns bound)
    shift, FF, hold
    0.0134 rx1_data[56] -> g_link[1].u_rx_link.rx_data_q[56]
    0.0136 rx1_data[27] -> g_link[1].u_rx_link.rx_data_q[27]
    0.0136 rx1_data[46] -> g_link[1].u_rx_link.rx_data_q[46]
    0.0137 rx1_data[54] -> g_link[1].u_rx_link.rx_data_q[54]
    0.0141 rx1_data[31] -> g_link[1].u_rx_link.rx_data_q[31]

The worst func setup path is a transmit link's queue read, from the read
pointer through the entry mux to the second-word register. It and the
successor table's candidate search are logic inside one unit; release 3.0's
worst path (issue to OST, +76.8 ps) now has +73.0 ps. Shift hold is least at
link 1's RX pin registers, timed from the PHY's budget with scan_clk on their
clock pins.

``make path-classes`` on sign-off's parasitics finds no failing endpoint in
any mode or corner. At SS in func 1,281 endpoints lie within 150 ps of
failing, the worst of the leading classes being:

======================  ===============================  =====  ======  =====  ======
Class                   Units                            <150   worst   depth  wire
======================  ===============================  =====  ======  =====  ======
port to port            ``clk_half_out`` window          1      +12.6   0      3
register to register    transmit link to transmit link   55     +41.5   14     236
register to register    successor to successor           21     +47.6   14     110
register to register    receive link to receive link     8      +52.3   9      65
register to register    scoreboard to successor          490    +54.9   19     353
register to register    replay to replay                 30     +56.4   18     459
register to register    issue to issue                   148    +62.2   21     156
into a macro            issue to OST                     35     +73.0   18     473
register to register    issue to scoreboard              10     +99.5   17     408
======================  ===============================  =====  ======  =====  ======

No path of the scoreboard loop (match and allocate inside a bank) lies within
150 ps of failing. At TT and FF only ``clk_half_out`` does, and shift has no
endpoint within 150 ps.

Clocks
------

The project's clock check on sign-off's parasitics, skew at the worst corner
and insertion at SS, in ps:

===========  ================  ================
Domain       Release 3.0       Release 4.0
===========  ================  ================
clk_core     56.6, 297.8       58.4, 294.3
clk_half     14.4, 285.0       12.1, 291.7
clk_rx0      49.3, 168.9       45.2, 158.0
clk_rx1      45.1, 176.2       42.7, 158.5
clk_ring     4.5, 130.7        10.5, 131.8
===========  ================  ================

In shift every tree meets 80 ps of skew (58.4 ps at most, clk_core), and the
clk_core tree reaches 330.2 ps from ``scan_clk`` at SS against 350 (316.6 ps
in release 3.0), clk_half's 289.3 ps against 420. Sign-off's port-skew items
pass in both modes.

The worst slew on any clock-network pin, in ps, is on the clk_core trunk
ahead of the leaf buffers, where no limit applies; at the register clock pins
sign-off's clocks check reads 42.1 ps at TT against 60:

======  =====  =====  =====
Mode    SS     TT     FF
======  =====  =====  =====
func    109.9  103.6  101.5
shift   109.9  103.6  101.5
======  =====  =====  =====

The receive domains' worst pin slew is 60.8 ps at SS, and the
memory clock pins come 28 to 31 ps after their receive domain's mean at SS
and from 9 ps before to 42 ps after clk_core's mean.

Hold fixes
----------

``make hold-table`` at FF on sign-off's parasitics (cells, area, worst FF
hold slack of the class in the mode that times it):

==============  =========================  =========================
Class           Release 3.0                Release 4.0
==============  =========================  =========================
core to half    106, 9.0 um2, +31.1        324, 27.2 um2, +27.5
macro pins      1,330, 113.7 um2, +18.6    1,456, 123.6 um2, +18.6
scan stitches   1,876, 139.1 um2, +17.3    2,191, 162.2 um2, +17.8
all             2.62% of cell area         3.00% of cell area
==============  =========================  =========================

The 2,919 hold buffers that the repair named as such (the other 2,052 of the
4,971 are the stitch repair's and spread over the strip) gather where the
floorplan kept rows (counted in 25 x 12 um windows of the final DEF): about 820 around
link 0's elastic buffers and pins, 700 around link 1's, 430 at the
local-port logic under the middle of the router edge and 350 under the west
OST group. The classes above count cells by the paths that they lie on, so
their split differs from the names'.

Cells
-----

=======================================  =============  =============
Figure                                   Release 3.0    Release 4.0
=======================================  =============  =============
synthesized cells                        67,234         67,234
placed standard cells                    79,457         80,555
of them spare cells                      0              816
standard-cell area                       12,988.0 um2   13,102.1 um2
SLVT cells                               8.96%          4.68%
=======================================  =============  =============

The 3,766 SLVT cells by group, with the reason for each:

==================================  =====  ========  ==================================================
Group                               Cells  Area um2  Reason
==================================  =====  ========  ==================================================
synthesized logic and flops         1,505  186.2     synthesis at the 888.9 ps period takes SLVT where
                                                     a path needs it
clock tree buffers                  1,061  156.2     the tree's buffer list, for 350 ps of insertion
                                                     over the strip
setup repair and port buffers       699    68.9      setup repair at global route and after the tree
clock gates                         277    81.5      strong gates, half the clock-to-output delay of
                                                     the weakest
spare cells                         153    11.9      inverters and strong buffer, for a repair wire
                                                     of up to 25 um
shift trees, divider, root cells    71     10.7      the shift clock buffers, gate enable buffers, and
                                                     the divider and root cells for clk_half's insertion
==================================  =====  ========  ==================================================

The spare inventory (``make spares``) found 816 cells in 51 clusters of 16,
90.0 um2 (0.69% of the standard-cell area), each as planned, and every
standard cell within 24.56 um of a cluster. ``doc/spares.png`` marks the
clusters.

Power and IR drop
-----------------

Power at TT on the workload at 0.8889 ns (``scripts/power_table.py``, mW):

==================================  ===========  ===========
Kind                                Release 3.0  Release 4.0
==================================  ===========  ===========
memories, Liberty                   11.9         12.0
memories, fixed by specification    56.0         56.0
registers                           6.1          6.1
clock tree buffers and gates        4.1          4.0
logic                               3.9          3.8
hold buffers                        0.5          0.4
spare cells (leakage)               none         0.003
total                               82.5         82.3
==================================  ===========  ===========

Static IR drop: 1.50% (10.5 mV) on VDD at OST bank 2's word B and 1.18%
(8.2 mV) on VSS at link 0's first elastic buffer, against 1.28% and 1.27% in
release 3.0. The limit is 3% per rail.

Correction (review row L11): sign-off's percentages are of its 0.70 V
supply at TT. As percentages of the specification's 0.63 V the drops are
1.67% and 1.31%, well under the 3% limit (18.9 mV).

Release run r34
---------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
``223d180``, with an empty build folder and the locked limits beside it, took
56 minutes, built the same DEF as run r33 and printed::

    BASE PASS: the rebuilt layout of 4bbfbc5 is the released one
    ABSTRACT PASS: 523 signal pins on the edges, layers and order of release 3.0
    PASS  record       26 of 26 items passed
    SIGNOFF PASS dmu: 31 passed; not applicable: antenna, levels, faults
    OWN CHECKS PASS on build/flow/6_eco.odb
    CORRELATION PASS: each mode's hold margin covers the largest step
    LIBERTY FAIL at SS: 1 differences over 5.0 ps in build/flow/handoff/dmu_SS.lib

with the same figures as run r33, and the same Liberty miss at
``lp_rsp_ready``, so the make command ended with an error after the
sign-off had passed.

What was not run
----------------

The hand-off views were written, but the chip's own floorplan was not
rebuilt with them. The spares were placed and checked, and no metal-only
repair was tried with them.
