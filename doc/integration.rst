=====================
dmu integration notes
=====================

The ``dmu`` is a hard block that sits in the strip between the router (north)
and the PHY column (south). The chip carries four of them, one per pair of
links, side by side from west to east and chained on the configuration ring.
Formats, codes and latencies are those of the *dmu specification*, and port
behaviour is given in *dmu ports and registers*. Figures are from the r20
layout (release 1.0) unless another run is named beside them. Release 1.1 is
that layout with a functional ECO of 40 cells in the replay timer (run r22).
Release 2.0 is a new layout with clock gates for power (run r25). Release 3.0
runs clk_core at 1.125 GHz, the word clock of a 36 Gb/s lane pair (runs r28
and r29), with the same function and cycle counts at the ports. Releases 1.0
to 3.0 share one outline, 376.056 x 97.200 um, and one abstract. Each release
has new timing models, and its power and IR figures are given under *Power
and IR drop*. The port slacks and clock figures below are release 1.0's where
no other run is named, and the hand-off Liberty views of each release carry
its own port timing.

Release 4.0 is a derivative for the next chip revision, which stacks the four
units in a shorter column beside the PHYs. It is release 3.0's RTL, function,
cycle counts, clocks and grade on a die of 339.120 x 88.020 um (29,849.3 um2,
18.3% smaller), with spare cells for metal-only changes (run r33). Its ports
stand on the same edges in the same order as release 3.0's, at new positions
(see *Placement and edges*). Release 3.0 stays the release for the present
chip and is built from its own commit.

Release 4.1 is release 4.0's layout with a metal-only change: a read-only
REVISION register at 0xFF (*dmu ports and registers*, section *Registers*)
built from the spare cells (run r35). Its base layers, cells, fill, ports,
pins, outline and abstract are release 4.0's, and only the masks listed
under *Masks of release 4.1* are made again. Release 4.0 stays buildable from
its own commit, and a wafer started on release 4.0's base masks can take
either release's metal.

Release 5.0 is a derivative that moves the outstanding-request table from
eight 128-word memories to four ``fakeram_256x64``, so the block holds 12
memories. Its layout is new inside release 4.0's outline, with release 4.0's
ports, pin shapes and pin order (``make check-abstract-order``, and sign-off
judges them against release 4.0's rebuilt layout). Everything at the ports
is release 4.1's, except that REVISION reads 0x50, and the order in which two
waiting sends leave is free, as it was (*dmu ports and registers*). The
abstract is the same file as release 4.0's, since it is obstructed on every
layer over the whole die, so the new macro places do not show in it. The
timing models, the constraints and the power and IR figures are release
5.0's own. Release 5.0 is signed off by its release run r43, and releases
4.1 and 4.0 stay buildable from their own commits.

Release 5.1 is release 5.0 with two RTL mends on a new layout with release
5.0's floorplan, inside the same outline with the same ports, pin shapes,
pin order and abstract. A ring WRITE whose handshake is open when a core
reset starts lands after the reset (*dmu ports and registers*, section *Core
reset alone*), and the RTL's simulation checks are off in scan shift.
REVISION reads 0x51. Nothing else changes at the ports. The timing models,
the constraints and the power and IR figures are release 5.1's own, and
release 5.0 stays buildable from its own commit.

Release 5.2 is release 5.1 with the successor's send path mended, on a new
layout with release 5.0's floorplan, inside the same outline with the same
ports, pin shapes, pin order and abstract. Chains of adjacent accesses to one
address keep full rate wherever the three conditions of the specification's
*Throughput* hold, and held sends and re-sends leave sooner, in an order that
stays free. REVISION reads 0x52. Nothing else changes at the ports. The
timing models, the constraints and the power and IR figures are release
5.2's own, and release 5.1 stays buildable from its own commit.

Masks of release 4.1
--------------------

``make check-masks`` compares release 4.1's GDS with release 4.0's layer by
layer. Every layer below the first metal is equal, so the base masks of
release 4.0 are reused. These 13 masks differ and are made again:

=========  =================================================================
Masks      Why they differ
=========  =================================================================
M2 to M7   the 49 nets that the change routed again
V1 to V6   the vias of those nets
M1         the landing pads of the new V1 vias, drawn in the router's via
           cells. The top cell's own M1 shapes are equal.
=========  =================================================================

M8, M9, V7 and V8 carry only the power grid and are unchanged.

Placement and edges
===================

All four units are placed in the same orientation (N), so that the
``ring_out`` pins of one unit face the ``ring_in`` pins of the next. The origin
is the die's lower left corner. Every signal pin is 0.024 um wide, the pins of
a bus sit on a 0.192 um pitch, and each pin's centre lies on its layer's
track grid (M5 columns on the long edges, M4 rows on the short ones, 0.048 um
apart from 0.012 um). The tables give release 4.0's groups along each edge in
order, west to east on the long edges and south to north on the short ones,
with each group's move against release 3.0. ``make check-abstract-order``
holds the abstract to release 3.0's edges, layers and order.

.. include:: pin_table.rst

Buses on the long edges run from their highest bit at the west end down to
bit 0. The ring and scan bits on the short edges follow the placement of
their registers and are not in bit order, so the chip connects them by name.

The short edges must not abut. Placed edge to edge, ``ring_out_data[7]`` of
one unit would stand 0.096 um from ``rst_core_n`` of the next, and
``ring_out_data[2]`` as close to ``ring_in_valid``. A routing channel is left
between neighbours for the nine ring nets and for the chip's nets to the next
unit's west edge (``clk_ring``, the resets and scan).

Changes for the chip's floorplan
--------------------------------

Release 4.0's abstract replaces release 3.0's one for one: the same ports,
on the same edges and layers, in the same order. The chip's floorplan changes
as follows.

* The unit's slot shrinks from 376.056 x 97.200 um to 339.120 x 88.020 um,
  36.936 um narrower and 9.180 um lower, so the column of four units is
  147.744 um shorter along the PHYs plus the channels between them.
* Every pin moves. The gaps between pin groups and to the corners shrank in
  one proportion per edge (0.890 on the north edge, 0.887 on the south), so
  the groups keep their order and pitch, and the moves grow toward the east.
  The local port moves about 18 um west against the unit's origin, link 0's
  pins 10.7 to 10.8 um and link 1's 26.1 to 26.3 um. The router's and the
  PHYs' pin tracks to the unit move with them.
* The supply straps on M9 number 21 per rail (23 in release 3.0), on the
  same 16.2 um pitch from the same offsets (see *Power and IR drop*).
* Timing models, constraints, clock arrivals and the hold slack at the pins
  are release 4.0's (see *Insertion delay*, *Views* and *Hold fixes*).

Nothing is routed across the block, whose abstract is obstructed on every
metal layer (see *Views* below). Signals inside use M1 to M7.

Configuration ring
==================

The master drives ``ring_in`` of the westmost unit, ``ring_out`` of each unit
drives ``ring_in`` of the next across the channel, and the master reads
``ring_out`` of the eastmost unit. Every unit delays the bytes by one clk_ring
cycle and decrements the hop byte. Hop k addresses unit k, counting the first
unit after the master as unit 0, and a frame returns to the master with its
hop reduced by 4 (modulo 256).

Each end of a hop keeps 9 ns of the 20 ns clk_ring period outside the block,
counted from the clk_ring edge at the registers' mean arrival. Inside, the
block uses well under 1 ns, as the table shows. Times are counted from the
clk_ring edge at the unit's own ``clk_ring`` pin, with 5% OCV, and the last
two columns are derived from the port slacks.

======  ===========================  ===========================  ==========================
Corner  ``ring_out`` after the edge  ``ring_in`` valid no later   ``ring_in`` changes no
                                     than                         earlier than
======  ===========================  ===========================  ==========================
SS      518 to 761 ps                18,979 ps                    64 ps
TT      375 to 555 ps                19,133 ps                    63 ps
FF      292 to 433 ps                19,219 ps                    62 ps
======  ===========================  ===========================  ==========================

A hop from unit A to unit B therefore closes while the clk_ring edge at B's
pin lags the edge at A's pin by less than 230 ps plus the channel wire's
delay (FF, the binding corner), and leads it by less than about 18 ns. The
chip should balance ``clk_ring`` to the four units well inside that.

The master keeps these rules:

* A frame that returns with TAKEN clear, returns cut short, or does not return
  is sent again, apart from the FETCH cases of the next rule.
* A register read is a READ frame, then FETCH frames until one returns with
  TAKEN set. A FETCH that returns cut short or does not return may have taken
  the result, and a ring reset clears it, so in those cases, and for every
  unfinished read after a ring reset of any unit, the read is repeated from its
  READ frame.
* After a ring reset of any unit, the master sends at least one idle byte
  before its next frame.
* After a core reset of a unit, the master rewrites that unit's routes and
  TIMEOUT. A WRITE taken shortly before the reset may land again after it
  (*dmu ports and registers*, section *Core reset alone*), and the rewrite
  replaces it.

Register writes are idempotent, so a write that was taken and then lost
further round the ring can be repeated without harm.

Clocks
======

=============  ====================  =========================================
Clock          Frequency             Source
=============  ====================  =========================================
``clk_core``   1.125 GHz             the PHY word clock, north pin
``clk_half``   562.5 MHz             divided from clk_core inside the block
``clk_rx0``    1.125 GHz, 100 ppm    recovered by the PHY of link 0
``clk_rx1``    1.125 GHz, 100 ppm    recovered by the PHY of link 1
``clk_ring``   50 MHz                one clock for the whole ring
``scan_clk``   100 MHz               tester, shift mode only
=============  ====================  =========================================

clk_rx0, clk_rx1 and clk_ring are asynchronous to each other and to
clk_core. The clocks of a domain must run while its reset is held, and each
receive clock must toggle for the whole minimum time of its link reset, and of
a core reset except as *Resets* below allows.

Insertion delay
---------------

For balancing at the chip level, the table gives each tree's clock arrival at
its registers, earliest to latest with the mean in parentheses, in ps from
the clock's pin. clk_half counts from the ``clk_core`` pin through the
divider. The figures are from the block's own clock check on release 4.0's
final layout (r33) with sign-off's extraction, without OCV derates.

============  ==================  ==================  ==================
Clock (r33)   SS                  TT                  FF
============  ==================  ==================  ==================
clk_core      236 to 294 (252)    182 to 220 (194)    151 to 187 (163)
clk_half      280 to 292 (284)    217 to 228 (222)    183 to 195 (188)
clk_rx0       113 to 158 (127)    85 to 116 (95)      70 to 93 (78)
clk_rx1       116 to 158 (129)    88 to 116 (96)      73 to 94 (79)
clk_ring      125 to 132 (127)    96 to 105 (97)      81 to 91 (82)
============  ==================  ==================  ==================

In shift every domain is clocked from ``scan_clk`` through its root mux, and
each tree is balanced on its own. The arrivals below count from the
``scan_clk`` pin. Across the trees scan_clk spreads from 215 to 330 ps at SS,
and lockup latches cover the offsets where a chain changes tree.

=====================  ==================  ==================  ==================
scan_clk tree (r33)    SS                  TT                  FF
=====================  ==================  ==================  ==================
clk_core tree          272 to 330 (288)    209 to 248 (221)    175 to 210 (186)
clk_half tree          281 to 289 (287)    210 to 217 (215)    172 to 178 (177)
clk_rx0 tree           215 to 263 (229)    162 to 195 (172)    133 to 158 (142)
clk_rx1 tree           265 to 312 (281)    197 to 228 (207)    161 to 183 (168)
clk_ring tree          300 to 312 (301)    221 to 232 (222)    178 to 193 (179)
=====================  ==================  ==================  ==================

The forwarded clock
-------------------

``clk_half_out`` is clk_half taken from a leaf of the clk_half tree, balanced
to the registers of the local port. The router clocks its side of the port
from it, and every ``lp_*`` budget counts from the ``clk_half_out`` edge at
its pin (*dmu specification*, section *Clocks*). The router's own clock
insertion from that pin therefore counts within its budgets.

The constraints hold both edges of ``clk_half_out`` at the pin within 80 ps
of the clk_half registers' mean arrival, less clk_half's uncertainty (60 ps
setup, 10 ps hold). The edge thus leaves between 70 ps before and 20 ps after
that mean. On r20 the window is met with 11.0 ps to spare on the late side
and 52.5 ps on the early side at SS (15.0 and 59.0 ps at FF).

=======  ======================  ======================
Corner   ``clk_half_out`` rises  clk_half registers
         after ``clk_core``      (mean)
=======  ======================  ======================
SS       218 to 229 ps           236 ps
TT       161 to 169 ps           174 ps
FF       131 to 137 ps           141 ps
=======  ======================  ======================

Both columns are without OCV derates (r20). On release 4.0 (r33)
``clk_half_out`` rises 246.6 to 286.0 ps after ``clk_core`` at SS, and the
window is met with 12.6 ps to spare at SS on the late side.
``clk_half_out`` keeps toggling
through a core reset. When the reset ends, the divider's phase is set once,
so one period may last 3 clk_core cycles with a low phase of 2 (2.67 and
1.78 ns at 1.125 GHz), and no short pulse
occurs (*dmu specification*, section *Core reset*). In shift it follows
scan_clk.

Hold fixes
----------

Hold cells in the block, by the class of path they fix, with the worst hold
slack of that class at FF on sign-off's extraction (``make hold-table`` on
release 4.0's layout, r33; func times the first two classes, shift the scan
stitches):

===============  ==========  =============  =========  ==========================
Class            Hold cells  Area           Share      Worst FF hold slack
===============  ==========  =============  =========  ==========================
core to half     324         27.2 um2       0.21%      +27.5 ps
macro pins       1,456       123.6 um2      0.94%      +18.6 ps
scan stitches    2,191       162.2 um2      1.24%      +17.8 ps
===============  ==========  =============  =========  ==========================

Hold buffers and delay cells together take 393.6 um2, 3.00% of the
standard-cell area, under the 10% bar (release 3.0: 2.62%). A chip-level hold
fix at the block's pins adds to these, and is not counted here.

Port budgets
============

An input delay is the time after the clock edge at which the chip's data
arrives at the pin, and an output delay is the time that the chip takes
outside the block before the next edge. The ``lp_*`` and ``rx*`` delays count
from the clock edge at the block's pin. The others count from the clock edge
at the mean arrival of the registers behind the port, which lies about the
mean insertion of the table above after the edge at the clock pin. Every
input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded
with 4 fF. A weaker driver or a heavier load takes from the chip's share.

The slack columns give the worst port of each group on r20 at SS and FF,
setup then hold, measured with sign-off's extraction and 5% OCV.

==================  ============  =============  ============  =============  ==============
Ports (func)        Clock         Kind           Max / min     Slack SS (ps)  Slack FF (ps)
==================  ============  =============  ============  =============  ==============
``lp_*`` inputs     clk_half_out  input delay    1000 / 0 ps   511 / 76       722 / 27
``lp_*`` outputs    clk_half_out  output delay   1000 / 0 ps   560 / 117      753 / 50
``tx*``             clk_core      output delay   350 / 0 ps    269 / 86       454 / 38
``rx*``             clk_rxN       input delay    350 / 350 ps  577 / 264      613 / 289
``ring_in_*``       clk_ring      input delay    9 / 0 ns      9,833 / 82     10,125 / 31
``ring_out_*``      clk_ring      output delay   9 / 0 ns      9,793 / 363    10,065 / 189
``scan_in``         clk_core      input delay    400 / 0 ps    270 / 71       393 / 21
``scan_out``        clk_core      output delay   400 / 0 ps    132 / 147      334 / 72
``rst_*``           none          maximum delay  1 ns inside   807            903
==================  ============  =============  ============  =============  ==============

The router thus has 1.0 ns on each local-port path, the PHY takes the TX
words 350 ps before the next clk_core edge, and the PHY changes the RX words
350 ps after each rising edge of its receive clock. The scan chains also run
from and to the scan ports in func, where they carry nothing, and are timed
there only so that every endpoint keeps a constraint. The resets are
asynchronous, and the block bounds each to 1 ns from its pin to the
synchronizer.

In func, ``scan_mode`` and ``scan_en`` are held low. In shift both are held
high and every port, functional ports and ``clk_half_out`` included, takes
40% of the scan_clk period, 4 ns of 10 ns outside the block, counted from
scan_clk at the registers' mean arrival. On r20 the shift setup slack is above
5.1 ns on every port but ``clk_half_out``, and the worst hold slack is 31.8 ps
at SS and 14.4 ps at FF (``rx1_*``). ``clk_half_out`` carries scan_clk's
falling edge to a strobe 4 ns before the next rising edge, so it has about
1 ns less the uncertainty: +543.1 ps at SS on r20 and +534.3 ps on r33 (the
specification's Clocks section).

Constraints files
-----------------

=============================  ============================================================
File                           Use
=============================  ============================================================
``constraints/dmu_func.sdc``   the block's own flow and sign-off in func. It sources
                               ``constraints/dmu_common.sdc`` and the sign-off tool's SDC
                               procedures, which place each budget at the register nearest
                               the mean clock arrival once the tree is built
``constraints/dmu_shift.sdc``  the same for shift
``views/dmu_func.sdc``         written out whole from the routed layout, with the
                               reference registers named. It needs no other file and
                               serves flat timing of the block's netlist with its SPEF
``views/dmu_shift.sdc``        the same for shift
=============================  ============================================================

The views' SDC files name registers of the layout that they were written from,
so they are used only with the netlist and SPEF of the same hand-off.

Views
=====

The hand-off contains ``views/dmu.lef`` and a timing model for each corner
(``views/dmu_SS.lib``, ``dmu_TT.lib``, ``dmu_FF.lib``). The abstract gives the
outline, the signal pins of the edge table and the M9 supply pins, and it is
obstructed on M1 to M9 over the whole die, so the chip reaches the supply pins
from above.

The models cover the functional mode, and shift is timed flat with
``views/dmu_shift.sdc``. Units are ps and fF. ``clk_core``, ``clk_rx0``,
``clk_rx1`` and ``clk_ring`` are clock pins. ``clk_half_out`` is marked as a
clock as well, with an arc from ``clk_core`` that follows the slew at
``clk_core`` and the load on ``clk_half_out``.

At the chip level the model needs these additions:

* ``clk_half_out`` is created as a generated clock on the instance's
  ``clk_half_out`` pin, dividing the instance's ``clk_core`` pin by 2.
* The model's ``lp_*`` arcs relate to ``clk_core``, so paths between
  ``clk_half_out`` and ``clk_core`` take 2 clk_core periods. The multicycles
  are setup 2 and hold 1 with ``-end`` from ``clk_half_out`` to ``clk_core``,
  and setup 2 and hold 1 with ``-start`` from ``clk_core`` to
  ``clk_half_out``.
* The registers behind the ``lp_*`` ports are on clk_half, so the paths from
  ``clk_half_out`` to ``clk_core`` take clk_half's uncertainty, 60 ps for
  setup and 10 ps for hold.
* The dmu cell is derated with ``-cell_delay`` only, never ``-cell_check``.
  The model's input checks already carry the block's 5% OCV, and its output
  arcs carry none.
* The arcs at ``rst_*`` count from a clock pin and do not stand for the
  block's bound, so the four resets are treated as asynchronous.

For an instance ``u_dmu0`` on the chip's clock ``clk_core``, each instance
with a forwarded clock of its own name:

.. code-block:: tcl

   create_generated_clock -name dmu0_half_out -source [get_pins u_dmu0/clk_core] -divide_by 2 [get_pins u_dmu0/clk_half_out]
   set_multicycle_path 2 -setup -end -from [get_clocks dmu0_half_out] -to [get_clocks clk_core]
   set_multicycle_path 1 -hold -end -from [get_clocks dmu0_half_out] -to [get_clocks clk_core]
   set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to [get_clocks dmu0_half_out]
   set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to [get_clocks dmu0_half_out]
   set_clock_uncertainty -setup 60 -from [get_clocks dmu0_half_out] -to [get_clocks clk_core]
   set_clock_uncertainty -hold 10 -from [get_clocks dmu0_half_out] -to [get_clocks clk_core]

On the release 1.0 layout (``make check-liberty``) the model's port slacks
matched the flat layout within 0.8 ps at SS and 0.5 ps at FF, against a
tolerance of 5 ps. On release 1.1 (r22) the models were rebuilt and matched
within 0.7 ps at SS, 0.6 ps at TT and 0.5 ps at FF. The ``lp_*`` ports read 25.2 ps (SS) and 14.0 ps (FF)
pessimistic in the model, because it cannot see the clock path that
``clk_half_out`` shares with the registers. Release 4.0's models (r33) match
the flat layout within 0.4 ps at every port but one. At ``lp_rsp_ready`` the
model's hold slack is 5.3 ps below the layout's at SS and 3.0 ps at TT, on
the safe side but outside the check's 5 ps at SS, and the cause was not
found.

Resets
======

All four resets are active low and asynchronous at the pins, and each is
synchronized inside the block. A reset is held low for at least its minimum
time with its clocks running. While a domain is in reset its ports accept
nothing (*dmu specification*, section *Resets*).

==============  ===============================  ==================================  ==================================
Reset           Minimum low time                 Router sees                         PHYs see
==============  ===============================  ==================================  ==================================
``rst_core_n``  16 clk_core cycles               ``lp_req_ready``, ``lp_rsp_valid``  ``txN_valid`` and ``txN_sof`` low,
                                                 and ``lp_adv_valid`` low, waiting   a flit in progress may be cut.
                                                 responses lost, then the drain      Received words are dropped
                                                 window with ``lp_req_ready`` low
``rst_rxN_n``   16 cycles of the slower of       nothing                             link N's received words and
                clk_rxN and clk_core                                                 buffered flits are lost
``rst_ring_n``  4 clk_ring cycles                nothing                             nothing
==============  ===============================  ==================================  ==================================

During a ring reset the unit sends idle bytes on ``ring_out``, so frames
passing through it are lost. Routes, TIMEOUT and the counters survive link and
ring resets. The full effect of each reset alone is listed in *dmu ports and
registers*, section *Resets*.

At power-up all four resets are asserted together, with ``clk_core`` and
``clk_ring`` running. If a PHY has no recovered clock yet, its ``rst_rxN_n``
is held low until that clock has run for the minimum time. A core reset may
end while a receive clock is stopped, as long as that link's ``rst_rxN_n`` is
held low in this way. The resets may be released in any order, except that
``rst_core_n`` must not be released before ``rst_ring_n`` has been low for its
minimum time, so that no ring state from before the ring reset can reach the
register file (*dmu specification*, section *Ring reset*). We release
``rst_ring_n`` first, so that the master can program the unit as soon as its
core leaves reset.

After ``rst_core_n`` rises, the unit drains its links for 2048 clk_core
cycles. ``lp_req_ready`` first rises at the 2,061st clk_core edge after the
release, or the 2,062nd when the synchronizer takes a third edge. All routes
are invalid after a core reset, and registers can be written over the ring
during the drain. Writing all 16 entries takes 80 frames, at least 11 us at
one frame per 7 clk_ring cycles, so the router holds its accesses to the
unit until the master has finished.

After scan shift, every domain is reset before functional use.

Remote answer time
==================

The remote chip must answer each READ and each WRITE with one RESPONSE flit,
on either link, within 1,500 ns of the last word of the access's header flit
leaving the TX pins, its own queues included. The bound is measured to the
last word of the RESPONSE at the RX pins. Two fixed times of the unit rest
on it, both in clk_core cycles. The bound itself is a time, and at 1.125 GHz
it takes 1,688 clk_core cycles (1,500 ns over 0.8889 ns, rounded up). The
table gives the figures of releases 3.0 and 4.0 at that clock.

=================================  ===========  ===========================================  ======
Fixed time                         Length       What it must outlast                         Margin
=================================  ===========  ===========================================  ======
TIMEOUT_MIN, the shortest timeout  2048         the longest send to answer, 1,750            298
drain window after a core reset    2048         the last answer to an access sent before     369
                                                the reset, 1,706 after ``rst_core_n``
                                                falls, where the drain ends 2,075 or more
                                                after the fall
=================================  ===========  ===========================================  ======

The send-to-answer time adds the TX queue wait (up to 50 cycles) and the
receive path (12 cycles) to the 1,688 cycles of the bound (*dmu
specification*, sections *Replay* and *Core reset*). Both margins hold, with
265 ns and 328 ns to spare, and TIMEOUT_MIN lasts about 1,820 ns. Releases up
to 2.0 run clk_core at 1.0 GHz, where the bound takes 1,500 cycles, the
longest send to answer 1,562 and the last answer after a core reset 1,518,
with margins of 486 and 557. A larger TIMEOUT lengthens neither the bound nor
the drain window, so the bound applies whatever TIMEOUT holds.

The bound is a hard integration requirement. Beyond it the block is outside
its specification, and these failures are known:

* A re-sent write can reach the remote after the next access to the same
  address, sent on the other link.
* After a core reset, an answer from before the reset can be taken for a new
  access.

A response at or after its tag's timeout no longer leaves a stale
pending-send bit. Release 1.0 sent the old access again after its tag had
retired when the timer expired in the cycle of the answer's ROB write;
release 1.1 cancels that re-send (*dmu specification*, section *Replay*).

The remote may execute accesses to different addresses in any order, because
the unit never has two accesses to one word on the links at once. It must
also:

* accept a re-sent access, which repeats the original flits exactly, and
  answer it again,
* if its link can deliver a request twice, execute the copy back to back with
  the original, with nothing to the same address between them, and never
  after answering it,
* drop a flit with a bad CRC without answering, since the unit re-sends after
  its timeout,
* treat a flit cut short, or a WRITE header without its WDATA, as not
  received, because a core reset can stop a link in the middle of either.

Accesses in flight at a core reset get no response, and each of them may or
may not have run at the remote. The design that issued them must not count on
either outcome.

Programming routes
==================

A route entry is five registers written one at a time, so an access looked up
between two of those writes would see a mix of old and new fields. A route is
therefore changed only while no access to its range is in flight:

#. Hold the router's accesses to the range, and wait until the unit has none
   in flight (CYCLE bits 25:16 read 0, or the range has had no access since
   the last advance).
#. Write ROUTE_CTRL with valid clear, then the base and limit registers.
#. Write ROUTE_CTRL with valid set, the links and the chip.
#. Release the router's accesses.

A range reachable on both links (links = 3) is needed for full rate with
writes.

Power and IR drop
=================

The block has one supply, VDD, with its return VSS. Both are pins on M9,
1.6 um wide, with the VDD straps from x = 5.96 um and the VSS straps from
x = 3.36 um, each on a pitch of 16.2 um. Release 4.0 has 21 straps each,
running from y = 2.151 to 85.869 um; releases 1.0 to 3.0 have 23, to
95.049 um. The chip reaches them from above, and it must connect every strap,
since sign-off's drop holds every strap at the supply.

Power comes from the testbench's workload run at TT, mode func. The memories
have typical views only, and the specification adds 4 mW per single-port and
3 mW per 1R1W macro to their Liberty power, so the figures are estimates.
Sign-off analyses the static drop at the typical corner's 0.70 V and gives
its percentages against that supply. The specification's limit of 3% per
rail is taken at 0.63 V, which is 18.9 mV, so the table also gives the drop
in mV and in percent of 0.63 V.

===============================  ============  ============  ============  ============  ============  ============  ============
Figure                           Release 1.1   Release 2.0   Release 3.0   Release 4.0   Release 5.0   Release 5.1   Release 5.2
===============================  ============  ============  ============  ============  ============  ============  ============
clock                            1.0 GHz       1.0 GHz       1.125 GHz     1.125 GHz     1.125 GHz     1.125 GHz     1.125 GHz
total power                      156.9 mW      80.1 mW       82.5 mW       82.3 mW       65.4 mW       65.6 mW       65.7 mW
memories, with the adders        122.8 mW      66.9 mW       67.9 mW       68.0 mW       51.5 mW       51.5 mW       51.5 mW
standard cells                   34.1 mW       13.2 mW       14.6 mW       14.3 mW       13.9 mW       14.1 mW       14.2 mW
leakage, included above          2.2 mW        2.2 mW        2.2 mW        2.2 mW        1.7 mW        1.7 mW        1.7 mW
VDD drop                         16.8 mV       8.9 mV        9.0 mV        10.5 mV       8.7 mV        8.7 mV        8.8 mV
VDD drop, % of 0.63 V            2.66 %        1.41 %        1.42 %        1.67 %        1.38 %        1.38 %        1.39 %
VDD drop, % of 0.70 V            2.39 %        1.27 %        1.28 %        1.50 %        1.24 %        1.25 %        1.25 %
VSS drop                         15.4 mV       8.8 mV        8.9 mV        8.2 mV        8.4 mV        8.4 mV        8.5 mV
VSS drop, % of 0.63 V            2.44 %        1.40 %        1.41 %        1.31 %        1.33 %        1.34 %        1.34 %
VSS drop, % of 0.70 V            2.20 %        1.26 %        1.27 %        1.18 %        1.20 %        1.20 %        1.21 %
===============================  ============  ============  ============  ============  ============  ============  ============

The adders are the specification's 4 mW per single-port and 3 mW per 1R1W
macro: 56 mW for the 16 memories up to release 4.1, 40 mW for release 5.0's
12 in releases 5.0 to 5.2. Their figures are sign-off's, from the release
runs r43 and r46 and from r47. The worst drop of both lies at link 0's first
elastic buffer on both rails.

Both rails carry about 118 mA at 0.70 V in releases 3.0 and 4.0. Release
3.0's worst drop is 9.0 mV on VDD and 8.9 mV on VSS, both at an OST macro.
Release 4.0's is 10.5 mV on VDD at an OST macro and 8.2 mV on VSS at link 0's
first elastic buffer, through a grid of 21 straps per rail over a core 19%
smaller.

Release 1.1's figures are those of run r22 on the release 1.0 layout, release
2.0's of run r25, release 3.0's of run r30, release 4.0's of run r33,
release 5.0's of run r43, release 5.1's of run r46 and release 5.2's of run
r47.

The drops of the levels add. The block takes its share of the 3% per rail at
its own pins, and the chip's grid drop up to those pins must stay within what
is left.

Scan
====

The block has 8 chains, from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, of about 2,330 flops each. In shift,
``scan_mode`` and ``scan_en`` are high and every domain runs on scan_clk at
100 MHz. Shift is the only scan mode that the block is timed in.

Shift leaves every register in any state, so all four resets must follow it,
with the order that power-up needs (*Resets*): ``rst_core_n`` is released only
after ``rst_ring_n`` has been low for its minimum time.
