r32: release 4.0's floorplan, judged at placement and global route
===================================================================

Release 4.0 takes release 3.0's netlist (commit ee6c979) onto a core of
334.800 x 83.700 um, 60% full by the specification's utilization definition.
We built five floorplans in turn from the same synthesis, each through global
routing with the flow's clock tree and repair, and read the global router's
congestion, the placement picture and ``make path-classes`` on each before
choosing one for detailed routing. Pins are re-spaced from release 3.0's
abstract in all five. The spare cells were not yet in these runs.

Trials
------

A. Release 3.0's arrangement, squeezed: OST groups on the router edge with a
   60.048 um middle gap, the ROB in the middle of the PHY edge (pairs
   4.104 um apart), and each elastic-buffer pair centred on its RX pins with
   a 12.096 um channel. Global routing closed, but the tightest cell was 107%
   full and 1.6% of the die was above 100%. The RX pins stood under the
   pair's channel, which has no rows, and their nets ran along the die edge to
   registers outside the pair (x = 226 to 229 um, y = 0.6 to 1.1 um). Setup
   after the global-route repair was +17.3 ps on clk_core and +11.9 ps on
   clk_half.
B. The ROB moved above the elastic buffers and between the OST groups
   (70.416 um gap), with the elastic-buffer pairs beside the RX pins toward
   the middle. The OST, the ROB and link 1's elastic buffers then walled the
   strip off at x = 200 um, and global routing failed::

       [WARNING GRT-1285] 1882 nets must cross the edge of the area from
       (0.0, 0.0) to (200.1, 88.0) um, but at these settings the router counts
       1607 tracks across it, so the route can't finish.
       [INFO GRT-9011] Tightest area (198.4, 23.9) (200.6, 26.2) um: 144% of
       what detailed routing can fill; 2.2% of the die is above 100%.

C. From A and B: no column of the strip may hold two tall macro tiers, and no
   pin may lie under a macro or a channel without rows. The OST groups clear
   the ROB (66.288 um gap), the ROB pairs stand back to back in the middle of
   the PHY edge, and each elastic-buffer pair stands over all its link's pins
   with a 31.104 um channel, whose rows take the pin registers. The tightest
   cell was 110% full, 1.5% of the die above 100%. The placer's target density
   of 0.50, below the cells' 62% of the free rows, had been raised by the
   placer to 0.63.
D. C with the target density set to 0.65: 106% at worst, 0.3% of the die
   above 100%, setup +25.3 ps (clk_core) and +23.1 ps (clk_half) after the
   global-route repair. Detailed routing left three violations, all of them
   M1 to M3 spacing between the obstructions of the two ROB pairs, which
   stood 8 nm apart when abutted.
E. D with the ROB pairs 0.432 um apart and the OST gap widened to match
   (66.720 um). This is release 4.0's floorplan.

Correction (review row L8): the spacings above are the floorplan's settings.
The 0.144 um pin-edge grid moves each macro by up to 0.072 um, so release
4.0's layout has the ROB pairs 0.440 um apart and the OST groups 66.664 um
apart.

=====  ============  ==========  =========  ===========  ==========  ======================
Trial  Global route  Tightest    Die over   clk_core     clk_half    Detailed route
                                 100%       setup (ps)   setup (ps)
=====  ============  ==========  =========  ===========  ==========  ======================
A      closed        107%        1.6%       +17.3        +11.9       not run
B      failed        144%        2.2%       not timed    not timed   not run
C      closed        110%        1.5%       +21.3        +8.6        not run
D      closed        106%        0.3%       +25.3        +23.1       3 violations
E      closed        108%        0.8%       +20.5        +8.9        0 violations
=====  ============  ==========  =========  ===========  ==========  ======================

Setup is the flow's figure at the end of the global-route stage, after its
repair, with the global router's parasitics.

Trial E's congestion by layer (global router, cells over capacity):

=====  ========  ========  =====
Layer  Capacity  Demand    Over
=====  ========  ========  =====
M2     552,557   158,398   68
M3     863,033   256,326   8
M4     650,262   308,577   131
M5     721,924   137,233   4
M6     466,838   249,055   465
M7     501,106   100,488   0
=====  ========  ========  =====

Every congested cell lies between x = 180 and 240 um, below y = 64 um, that
is east of the ROB. Link 1's receive registers spread from its elastic
buffers toward the ROB and the core's link logic in the west half (their
centre lies at x = 158 um), so the 128 read-data nets of link 1's buffers
run west past the ROB. Trial C showed the same cells. Global-route overflow
counts, per 30 x 20 um window, of trials B and E:

::

          B: x = 0 .. 360 um                E: x = 0 .. 360 um
    y 80   0  0  0  0  0  0 142   3  0 ...   0  0  0  0  0  0   0   0  0 ...
    y 60   0  0  0  0  0  0 519   0  0 ...   0  0  0  0  3  0   7   0  0 ...
    y 40   0  0  0  0  2  0 237   0  0 ...   0  0  0  1  3  1  71  19  0 ...
    y 20   0  0  0  0  0  0 494   0  0 ...   0  0  0  0  0  0 163  67  0 ...
    y  0   0  0  0  0  0  0 415   0  0 ...   0  0  0  0  0  0 235  37  0 ...

The placement pictures of trials B and E are in ``r32_floorplans.png``.

Correction (review row L4): the ROB spans x = 140.6 to 198.6 um, so the
cells up to x = 198.6 um lie over the east ROB pair, not east of the ROB.

Paths by class
--------------

``make path-classes`` on trial E's global-route database, with parasitics
estimated from placement, func at SS (worst in ps):

======================  ===============================  =====  =======  ======  =====
Class                   Units                            <150   failing  worst   depth
======================  ===============================  =====  =======  ======  =====
register to register    issue to scoreboard              10     2        -14.3   15
register to register    scoreboard to successor          510    0        +1.7    18
port to port            clk_half_out                     1      0        +10.4   0
register to register    issue to issue                   166    0        +17.2   16
register to register    transmit link to transmit link   65     0        +20.1   15
register to register    request port to route table      16     0        +26.8   13
======================  ===============================  =====  =======  ======  =====

Trial A's worst classes were scoreboard to successor (+17.8 ps) and issue to
issue (+27.6 ps), and trial C's request port to route table (+16.8 ps) and
issue to scoreboard (+24.1 ps). The same classes lead in every trial, and
they move by some 20 ps from one placement to the next, so none of them
decided the floorplan. The scoreboard's banks and the successor table are
placed at the two ends of the strip in every trial, as in release 3.0.

Trial E routed
--------------

Trial E went on through detailed routing and the ECO rounds with no
violation left. Sign-off's ``--only slack,electrical`` on it passed both
checks, with setup +31.3 ps and hold +14.9 ps. The worst setup paths run
from a transmit link's queue read pointer to its second-word register
(+31.3 ps) and from the scoreboard's release tag to the successor table's
pending bits (+39.3 ps). The release layout adds the spare cells to this
floorplan (run r33).
