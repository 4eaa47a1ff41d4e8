r27: release 2.0's layout at the 1.125 GHz grade
=================================================

Release 3.0 moves clk_core from 1,000 ps to 888.9 ps, clk_half to 1,777.8 ps
and the receive clocks to 888.8 ps. Before any change we timed release 2.0's
routed layout (the layout of commit e5b078d, run r25) with the new
constraints: sign-off's ``--only timing`` with its own output folder, and
``make path-classes`` on sign-off's extractions of that layout for the table
by class. Sign-off printed::

    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.075068 ns (at least 0), u_req_port.stage_data_q[66]$_DFF_P_/QN
        to u_route.match_q[3]$_DFF_P_/D; 119 of 38817 endpoints miss, by 2.139 ns in all

Setup at TT and FF, every hold check and the whole shift mode passed. The
flow's timer on the same parasitics counts 132 failing endpoints at SS, all
in eight classes of register paths in clk_core.

Failing endpoints by class
--------------------------

Func at SS, every class with an endpoint within 150 ps of failing up to the
first class that passes with room (slack in ps, depth in cells after the
launching register, wire in um of routed length along the worst path):

======================  ===============================  =====  =======  ========  ======  =====  =====
Class                   Units                            <150   failing  TNS       worst   depth  wire
======================  ===============================  =====  =======  ========  ======  =====  =====
register to register    config to route table            16     14       -642.0    -87.9   21     50
register to register    ROB to ROB                       742    3        -77.4     -48.8   14     452
register to register    ROB to issue                     174    22       -446.9    -42.1   22     288
clock-gate enable       ROB to issue (request queue)     9      9        -311.2    -41.9   19     327
register to register    ROB to successor                 42     9        -124.6    -34.6   19     157
register to register    replay to replay                 41     2        -33.7     -33.6   15     531
register to register    scoreboard to successor          1,716  68       -752.4    -33.4   21     389
register to register    ROB to scoreboard                58     5        -63.2     -27.1   20     476
register to register    receive link to receive link     10     0        0         +4.2    10     63
clock-gate enable       ROB to scoreboard                96     0        0         +23.5   17     311
into a macro            ROB to OST                       54     0        0         +32.6   19     318
macro output            OST to ROB                       123    0        0         +58.0   10     234
to a port               transmit link (TX pins)          2      0        0         +53.4   8      435
from a port             successor (scan_in stitch)       2      0        0         +96.5   3      409
======================  ===============================  =====  =======  ========  ======  =====  =====

No path of the scoreboard loop (match and allocate inside the banks) and no
crossing's bounded delay lies within 150 ps of failing. At TT two endpoints
and at FF one lie within 150 ps, and shift has none at SS or FF.

The worst path of the deepest class is a ripple compare. Synthesis built each
40-bit bound check of the route table as a chain of OA332 and OA222 cells::

    283.0  ^ u_config.g_entry[3].limit_low_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    396.6  v u_config.g_entry[3].limit_low_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    543.1  v _085112_/Y (OA332x1_ASAP7_75t_R)
    588.2  v _085114_/Y (OA332x1_ASAP7_75t_R)
    ...    (14 more OA and AO cells, 30 to 50 ps each)
   1196.0  ^ u_route.match_q[3]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
   -87.9   slack (VIOLATED)

The clock-gate enables of the request queue start at the ROB's answer tag,
pass the retire request and grant, the tag pool and the pop of the head, and
end at gates whose clock arrives 116 ps before the registers' (171.8 against
287.9 ps). The same path started with three hold buffers, 108 ps, that sit
on the answer tag's net ahead of its functional loads::

    287.9  ^ u_core.u_rob.answer_tag[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    336.9  v u_core.u_rob.answer_tag[1]$_DFF_P_/QN
    445.7  v hold12316/Y (BUFx2_ASAP7_75t_R)    three hold buffers in a row
    ...
   1045.6  ^ u_core.u_issue.u_queue.g_slot[2].u_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)
    -41.9  slack (VIOLATED)

Plan
----

Release 2.0 was repaired only as far as 1,000 ps asked, so most classes fail
by less than what a new synthesis and repair at 888.9 ps can recover. We
first built release 2.0's RTL with the new constraints and unchanged
settings (run r28a) to see what the flow gains before changing the RTL.

========================  ============================================  ==============
Class                     Fix                                           Expected gain
========================  ============================================  ==============
config to route table     compare each bound in 4-bit groups joined     about 140 ps
                          in a balanced tree, no stage moved            (ten cells)
ROB, issue, successor,    synthesis and repair at the new period        35 to 50 ps
scoreboard, replay
clock-gate enables        as above; compute earlier if a class still    none planned
                          fails after the rebuild
hold buffers on shared    move failing scan stitches behind their own   up to 110 ps
nets                      buffer before hold repair                     on a path
========================  ============================================  ==============

Run r28a routed cleanly, and sign-off's ``--only timing,clocks`` on it
printed ``PASS  slack  36 of 36 items passed`` with setup +12.7 ps at SS:
every class above closed without an RTL change. Within 40 ps of failing at
SS seven endpoints remained, in four classes: the route table's compare
(+8.4 ps, 23 cells deep), a local port input into the request port (+33.3
ps), the response port (+37.3 ps) and the successor's arbiter (+39.4 ps).

So the route table's compare is release 3.0's only RTL change, since it is
the one class that stays near zero after the rebuild, and the tree is proved
equal to release 2.0's compare (``make check-route-compare``). With it, run
r28b gained 66 ps of setup at SS in sign-off (+78.9 ps), and synthesized
alone the route table went from -5.7 to +135.4 ps. The clock-gate
enables and the scoreboard loop are left as they are: after the rebuild no
gate enable and no scoreboard loop path lies within 40 ps of failing. Run
record r28 gives the layout runs.
