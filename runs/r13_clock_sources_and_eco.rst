r13 to r20: clock sources, the routed ECO and the slew of scan nets
===================================================================

Runs r13 to r20 are full rebuilds by ``make gds`` (about 7 minutes each on 8
threads), except r15 and r20, which restart from the shift-clock stage of a
copy of the run before. The RTL and constraints are those of commit
``d61cf6f`` throughout. The figures below come from the own checks on each
routed layout with sign-off's extracted parasitics, and from partial
sign-off runs (``--only slack,electrical``) on r14, r16 and r17. The whole
sign-off of r20 is recorded in its own section below.

clk_core skew
-------------

The 207.8 ps of r12 was not at the memories. Every memory clock pin lies
within 19 ps of its domain's mean at every corner. The spread came from one
pin, the divider flop's clock, which is clocked 190 ps ahead of the
clk_core leaves on purpose, since its output is the source of clk_half.
Its clock pin belongs to the clk_half clock path, so the own clock check now
finds it from the generated clocks' source pins and lists it apart. On r12
the skew without it was 27.1 ps at SS.

r20, memory clock pins against their domain's mean at SS (TT and FF within
the same range)::

    u_core.u_ost.g_bank[0].u_word_a.u_macro/clk          clk_core        262.2   +18.2
    u_core.u_ost.g_bank[2].u_word_b.u_macro/clk          clk_core        244.5    +0.5
    u_core.u_rob.g_macro[1].u_data.u_macro/wclk          clk_core        260.2   +16.2
    g_link[0].u_rx_link.u_buffer.u_word0.u_macro/wclk    clk_rx0         128.3   +38.0
    g_link[1].u_rx_link.u_buffer.u_word0.u_macro/wclk    clk_rx1         112.3    +7.8

The check also missed every write clock of the memories in r12, because they
have no clock-to-output arc, and now includes them.

clk_half insertion
------------------

Placement repair had left a BUFx3 and three INVx1 between the divider's QN
and the clk_half buffer (115 ps at SS), and the divider (SDFHx1) and the
buffer (BUFx4, RVT) took 165 ps more::

    u_reset.u_divider.phase_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     103.5    164.6
    rebuffer8238/Y (BUFx3_ASAP7_75t_R)                             49.8    215.8
    ...
    u_reset.u_divider.u_clk_div_buf/Y (BUFx4_ASAP7_75t_R)          61.5    340.9

The tree stage now swaps the divider for SDFHx4 (SLVT) and the buffer for
BUFx12f (SLVT), and drives the buffer from QN through one INVx3 of its own.
The old chain keeps only the phase output's data loads, behind a buffer.
clk_half reaches its registers at 237.2 ps at SS, 7 ps ahead of the clk_core
mean, so the core-to-half class needs fewer hold cells (675 to 410).

The shorter path left clk_half_out 55 ps after the clk_half registers and
8.8 ps outside its window. Its port buffer (BUFx4, RVT, into the 4 fF port
load) became a BUFx16f (SLVT), which brings the pin inside the window
(flow figure +11.1 ps at SS, sign-off setup +39.0 ps).

scan_clk in shift
-----------------

scan_clk entered at the west edge, and placement had buffered it as a plain
input in func: BUFx2, INVx1, INVx4 and a BUFx16f, 327 ps at SS before any
root mux. The pin now stands in the middle of the south edge, between the
link buffers' memories, and one BUFx16f beside it drives the 23 to 30 root
mux inputs (the tree builder copies the muxes). The chains that match each
tree's latency to clk_core stay, so that shift hold between trees needs few
cells. In r16 the receive trees came out 40 to 55 ps later after routing
than the estimate, and their memories' write clocks another 40 ps later, so
clk_rx1 read 372.0 ps. Their chains now stop 40 ps short of the clk_core
tree. In r18 and r20 the clk_rx0 chain stops at its first stage, which
overshoots, so that tree stays early (158.9 ps) and shift hold into clk_core
is left to the ECO.

Shift hold
----------

The ECO stage (``make eco``) repairs hold on the routed layout, shift first,
then func, at SS, TT and FF, with the parasitics of a session that only
extracts. Cells that did not change are locked around detailed placement,
and the nets on new or resized cells are routed again. In r20 the shift round
found one endpoint under its 12 ps margin on the extracted wires, added 440
hold buffers, resized 93 cells and routed 1,025 nets again. The func round
added 2 buffers.

The flow's slack was compared with sign-off's on r14 (``scripts/slack_correlation.py``)::

    mode   corner check    flow ps  sign-off ps  difference
    func   FF     hold        12.7         12.7        +0.0
    shift  FF     hold        11.7          5.5        +6.2
    shift  FF     g_link[1].u_rx_link.rx_data_q[18]$_DFF_P_/D     11.7    5.6
    29 hold endpoints compared, the flow reads at most 6.3 ps more than sign-off

Internal paths agree within 0.4 ps. At the rx inputs in shift the flow reads
up to 6.3 ps more than sign-off, which times those ports from its own budget
entries, and on r16 up to 8.6 ps. The shift margin became 12 ps and the func
margin stays 5 ps. The flow's worst setup is the clk_half_out window in all
three corners, which sign-off times under its own clock entry, so the setup
rows compare different paths.

Slew on the scan nets
---------------------

r14 and r16 failed electrical at SS::

    fail slew/func/SS: 38 pins over; worst u_req_port.stage_data_q[69]$_DFFE_PP_/SE 0.3957 ns (at most 0.32)

The nets are branches of scan_en, driven by INVx1 cells into 25 fF. Both
modes hold scan_en constant, so the repairs saw no slew on it, while sign-off
judges every net. After ``repair_design`` ran with the case of scan_en lifted,
r17 had three pins left on scan_mode::

    fail slew/func/SS: 3 pins over; worst clkgate_enable13247/A 0.3595 ns (at most 0.32)

The repairs in placement, global routing and the ECO now lift both cases.

Before and after
----------------

================================  ================  =================  ==================
figure                            r12               r16                r20
================================  ================  =================  ==================
clk_core skew, SS                 207.8 ps (27.1)   31.5 ps            31.5 ps
clk_half insertion, SS            464.6 ps          258.9 ps           237.2 ps
shift insertion, SS, worst tree   542.5 ps          372.0 ps (rx1)     284.2 ps (core)
shift skew, SS, worst tree        209.0 ps (all)    51.0 ps            46.6 ps
hold, shift SS / TT / FF          -4.8/-9.1/-15.6   +34.9/+15.9/+4.0   +31.1/+18.9/+15.4
slew over 0.32 ns, SS             0 pins            38 pins            0 pins
hold table, scan stitches, FF     -253.7 ps         not run            +17.1 ps
hold cells, share of cell area    3.99%             not run            3.67%
SLVT share                        6.57%             not run            4.21%
================================  ================  =================  ==================

The r12 skew in brackets leaves out the divider's clock pin. The r12
scan-stitch figure was wrong: the table timed the scan_in ports from the
ideal clock edge, since its session did not know that the tree was built,
and read +11.9 ps on r12 once fixed.

Whole sign-off of r20
---------------------

The whole run (``signoff run signoff/dmu.toml --record -j 6`` on the r20
layout, from a clean clone of commit ``f8afa26``) took 31 minutes. Groups
finished, in seconds from the start: design 80, crossings 165, lvs 357,
bench 499, electrical and slack 641 to 644, equiv 678, coverage 736, power
908, routing 1208, ir 1312, rtl 1346, constraint audit (sdc, clocks,
constrained, exceptions) 1402, gatesim 1697, drc 1708, mutants 1845. The func
audit at SS took 12.7 minutes and the shift audit 10.5, so patience drops
from 6 to 2. ``runs/signoff.csv`` is that run's record. The clone has no lock
beside it, so the lock group read N/A there. It failed only on two pending
rows that nothing failed under any more, which are now removed::

    FAIL  slack        36 of 37 items passed, 644 s
            fail pending/hold/shift/*: nothing fails under the pending row dmu:slack:hold/shift/*: remove the row
    FAIL  clocks       22 of 23 items passed, 1402 s
            fail pending/slew/*: nothing fails under the pending row dmu:clocks:slew/*: remove the row
    figures: ... setup_slack_ns=0.036152 hold_slack_ns=0.015086 ...

=====================  ===============  ===============  ===============
slack, r20             SS               TT               FF
=====================  ===============  ===============  ===============
setup, func            +36.2 ps         +279.4 ps        +323.7 ps
hold, func             +48.2 ps         +30.2 ps         +15.1 ps
setup, shift           +543.1 ps        +594.5 ps        +624.1 ps
hold, shift            +31.1 ps         +18.9 ps         +15.4 ps
=====================  ===============  ===============  ===============

The flow's extracted figures on the same layout (``make check-correlation``)
agree on hold within 0.9 ps in func and 4.1 ps in shift, inside the margins
of 5 and 12 ps. The own checks passed on r20 with sign-off's parasitics: four-state,
scan flush of all 8 chains, clocks at three corners in both modes, hold
cells 3.67% of cell area, SLVT 4.21% of cells, and the hold table (core to half
+29.9 ps with 410 cells, macro pins +18.2 ps with 1,515, scan stitches
+17.1 ps with 4,394, all at FF).
