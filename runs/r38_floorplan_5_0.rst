r38: release 5.0's floorplan, judged at placement and global route
===================================================================

Release 5.0 puts the OST into four ``fakeram_256x64`` (16.720 x 42.000 um,
every pin on the 42 um edge) on release 4.0's core of 334.800 x 83.700 um.
A memory takes half the core's height, so an OST pair that shares its columns
with another macro tier leaves about 9 um of rows between the two halos,
where release 4.0's 21.6 um memories left 30 um. We built eleven floorplans
from the same synthesis of the 5.0 RTL (commit 0a32002), each through the
flow's placement, clock tree, repair and global routing at 4 threads, and
read the router's congestion, the placement picture, the timing and the pin
registers' places of each before the first detailed route of the release.
The ROB, the elastic buffers and the pins keep release 4.0's places in every
trial but D.

A full layout of trial E was routed and read by sign-off's slack check
before the clean read of the change, the OST budget and this floorplan plan
(review rows M1 to M7), against the rule that the read comes first. Trial
E's fault showed in its layout picture, the read found trial H's (row M1),
and the release layout was built after the read.

Trials
------

Each trial is one setting of ``flow/settings.tcl`` or one form of the
receive-logic regions away from the chosen one, C.

A. ``ost_arrangement ends_north``: one mirrored pair per bank at each end
   of the router edge, 17.280 um from the side edge, in columns with no
   other macro. Every OST net ran from the ends toward the middle, where the
   local port, the ROB and the issue logic stand, and the middle columns
   overflowed at every height. The TX pin registers also left their rows
   (20.6 um).
B. ``inner_north``: the pairs where release 4.0 had its inner groups, either
   side of the local port and over the elastic buffers, 9 um of rows between
   the two tiers. The router found the most overflow of all.
C. ``ends_south``: the pairs at the ends of the PHY edge. The router edge
   then holds no macro, and the logic spreads along the whole strip above
   the PHY-edge tier. This is release 5.0's floorplan.
D. C with ``rob_edge north``, the ROB under the local-port pins. Link 1's
   data then ran north-west over its elastic buffers to reach the ROB, and
   the tightest cell moved there.
E. C with a placement region per link, from the ROB's edge past the far side
   of its elastic buffers up to the ROB's top, for the cells named in its
   receive logic. The scan swap replaces every flop by a new instance, which
   lost its group, so each region held only the link's 10 clock gates. The
   placer closes a region to all other cells, so E kept the PHY-edge band
   between the OST pairs free of logic, and the pin registers of both
   directions stood 40 um from their pins.
F. As E, the regions only in the elastic buffers' channels.
G. As E, the regions 15.120 um tall.
H. E with the scan swap mended, so that a scan flop keeps its flop's group.
   Each region held its link's 704 named cells. The TX pin registers, which
   belong to the transmit links, and the receive logic that synthesis leaves
   unnamed were kept out of the band, so the TX pin registers stood 41 um
   from their pins and the receive logic in a strip above the regions.
I. Regions only between the ROB and each link's inner elastic buffer,
   holding the read side of the receive logic (capture registers, output
   queue), so that the channels stay open to the pin registers.
J. The same cells in regions above each link's elastic buffers.
K. H's regions holding the receive logic, the link's TX pin registers and
   every unnamed cell whose nets reach only members.

Figures per trial
-----------------

``GPL-0019`` gives the placer's utilization outside the regions, setup is
the flow's worst slack at SS on clk_core and clk_half after detailed
placement and after global routing with its repair, and overflow is the
router's count of gcell edges over the adjusted capacity in its first pass
and after its incremental passes (``GRT-9010``). The tightest cell and the
share of the die above 100% come from ``GRT-9011``. The last columns give the
overflow in tracks over the east ROB pair (x 180 to 210 um, y 0 to 40 um,
``scripts/congestion_map.py``) and the median distance from the tx0_data
and rx0_data pins to their registers (the floorplan check).

=====  =====  =============  =============  ===========  ==================  =========  ========  ===========
Trial  Util.  Placed setup   Routed setup   Overflow     Tightest cell       Die        East ROB  Pin regs
              core / half    core / half    first/last                       over 100%  (tracks)  tx0 / rx0
=====  =====  =============  =============  ===========  ==================  =========  ========  ===========
A      60.0%  +20.9 / +20.0  +23.6 / +12.2  1727 / 1495  115% (194.9, 2.3)   3.4%       598       20.6 / 3.6
B      60.0%  +37.2 / +20.0  -1.9 / +23.6   3084 / 2611  122% (194.9, 2.3)   2.7%       1,176     4.3 / 3.6
C      60.5%  -87.6 / +20.0  +40.8 / +27.0  557 / 448    108% (194.9, 38.8)  0.6%       275       4.1 / 3.9
D      60.5%  +30.7 / +20.0  +47.1 / +7.1   1047 / 904   113% (224.6, 38.8)  1.5%       7         3.9 / 4.2
E      72.7%  +58.6 / +20.0  +22.4 / +3.4   188 / 141    113% (193.8, 39.9)  0.7%       30        41.7 / 39.8
F      65.9%  +47.6 / +20.0  +20.2 / +11.1  1170 / 1030  111% (221.2, 33.1)  1.4%       26        36.5 / 34.1
G      64.6%  +8.0 / +20.0   +19.3 / +8.7   456 / 345    113% (194.9, 42.2)  0.8%       227       20.8 / 19.9
H      69.6%  +46.9 / +20.0  +35.6 / -2.3   602 / 446    109% (176.7, 37.6)  1.1%       26        41.1 / 10.1
I      62.1%  -24.1 / +20.0  +15.3 / +8.3   2385 / 1918  114% (175.6, 28.5)  3.5%       16        4.1 / 3.9
J      66.3%  +34.8 / +20.0  -9.0 / -8.8    2257 / 2372  114% (142.5, 42.2)  4.9%       64        3.9 / 3.6
K      69.2%  +27.3 / +20.0  +19.9 / +13.4  657 / 453    108% (167.6, 45.6)  1.6%       21        5.2 / 8.1
=====  =====  =============  =============  ===========  ==================  =========  ========  ===========

Release 4.0's final global route had 564 edges over (588 tracks), 108% in
its tightest cell at (194.9, 18.2), over the east ROB macro, and 436 tracks
over the east ROB pair. The clk_half figure at placement is the forwarded
clock's pin before the tree and is the same in every trial; after global
routing it is that pin against the clk_half registers, which later stages
balance. The placement pictures are in ``r38_floorplans.png``, two to a row,
A and B in the first row and K alone in the last.

Overflow of trials C and K, per 30 x 20 um window::

          C: x = 0 .. 360 um                                 K: x = 0 .. 360 um
    y 80   0  0  0  0   0   0   0   0  0  0  0  0            0  0  0  0   0   0   0   0  0  0  0  0
    y 60   0  0  0  0   0   0   1   0  0  0  0  0            0  0  0  0   2  50   0   0  0  0  0  0
    y 40   0  0  0  0   0   1  40  13  0  0  0  0            0  0  0  0  18 170   0   0  0  0  0  0
    y 20   0  0  0  0  13   1 117  30  0  0  0  0            0  0  0  0  12  91   8  14  0  0  0  0
    y  0   0  0  0  0  67   0 158  11  0  0  0  0            0  0  0  0   0  96   0   0  0  0  0  0

Choice
------

Trial C won. Of the trials that keep the pin registers over their pins, it
has the least overflow (448 tracks, against 588 in release 4.0), the lowest
share of the die above 100% and the best setup after global routing.

The congestion of review row L4 stays in C, but lower. The cells over the
east ROB pair hold 275 tracks of overflow against 436 in release 4.0, and
the tightest cell, 108% as before, now lies in the rows on the ROB's top edge
instead of over the macro. The cause is unchanged: a tenth of link 1's
capture registers stand west of the ROB (x = 134 um), so part of the read
data of link 1's elastic buffers crosses the ROB's columns, where the macros
leave only M6 for horizontal wires. Fencing link 1's receive logic east of
the ROB clears the east pair (26 tracks in H, 21 in K), but the overflow
moves to the ROB's middle, where both links' write data meet its channels
(407 tracks at x 150 to 180 um in K), the share of the die above 100% rises,
and setup after global routing falls by 20 ps. Fences kept small (I, J)
overflowed four times as much. Both links write the ROB, so one of them
crosses it whatever the floorplan; C lets the router spread that crossing.
The routed release layout decides whether C's congestion closes (run r39).

The OST pairs at the ends of the PHY edge stand 50 um from the TX pins of
the nearer link, and the OST-to-ROB retire path kept +52.5 ps after global
routing in trial C.

Not run: a floorplan with the OST memories turned by 90 degrees, whose M4
pins would then lie on a horizontal edge against the layer's direction.
