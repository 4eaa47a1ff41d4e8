=======================
dmu integration notes
=======================

The unit is a hard block, a 4:1 strip with a core of about 324 x 81 um (fixed
from the first synthesis), placed between the router and the PHY column. The
chip carries four of them, one per pair of links, chained on the
configuration ring. Formats, codes and budgets are those of the *dmu
specification*, and port behaviour is in *dmu ports and registers*.

Edges
=====

=====  ======  ==============================================================
Edge   Pins    Ports
=====  ======  ==============================================================
north  215     ``lp_*``, ``clk_core`` (middle), ``clk_half_out``
south  266     link 0 (``tx0_*``, ``rx0_*``, ``clk_rx0``) in the west half,
               link 1 in the east half, each RX beside its TX
west   25      ``ring_in_*``, ``clk_ring``, the four resets, ``scan_in``,
               ``scan_en``, ``scan_mode``, ``scan_clk``
east   17      ``ring_out_*``, ``scan_out``
=====  ======  ==============================================================

Signals use M1 to M7 inside the block. Supplies are fed at block pins on M9.
The block is timed with each input driven by a ``BUFx4_ASAP7_75t_R`` and each
output loaded with 4 fF.

Clocks
======

============  ==================  ====================================  =======================
Clock         Frequency           Source                                Must run
============  ==================  ====================================  =======================
clk_core      1.0 GHz             the PHY word clock                    always, resets included
clk_rx0       1.0 GHz, 100 ppm    recovered by the PHY on link 0        during link 0 and core
                                                                        resets
clk_rx1       1.0 GHz, 100 ppm    recovered by the PHY on link 1        during link 1 and core
                                                                        resets
clk_ring      50 MHz              one clock for the whole ring          during ring resets
scan_clk      100 MHz             tester, shift mode only               in shift
============  ==================  ====================================  =======================

clk_rx0 and clk_rx1 are asynchronous to each other and to all other clocks,
as is clk_ring. clk_half (500 MHz) is made inside the block from clk_core and
is not an input.

Port timing
===========

====================  =========  =======================================================
Ports                 Clock      Budget at the block pins
====================  =========  =======================================================
``lp_*`` inputs       clk_half   arrive 0.0 to 1.0 ns after ``clk_half_out`` rises
``lp_*`` outputs      clk_half   valid within 1.0 ns of ``clk_half_out`` rising,
                                 held until its next rising edge
``tx*`` outputs       clk_core   valid within 0.65 ns of clk_core rising at its pin,
                                 held until its next rising edge
``rx*`` inputs        clk_rxN    change 350 ps after clk_rxN rises at its pin
``ring_*``            clk_ring   9 ns of each 20 ns period outside the block
``scan_*``            scan_clk   4 ns of each 10 ns period outside the block
resets                none       asynchronous, bounded delay to the synchronizers
====================  =========  =======================================================

The forwarded clock
-------------------

``clk_half_out`` is clk_half taken from a leaf of the clk_half tree balanced to
the local-port registers, so its edge at the pin stands for the edge at those
registers within the block's 80 ps skew. The router clocks its side of the
local port from ``clk_half_out``, so its own clock insertion from that pin
counts within the 1.0 ns it has on each path. The clock reaches the pin about
420 ps after clk_core at the clk_core pin.

``clk_half_out`` keeps toggling through a core reset. When the reset ends,
2 or 3 clk_core cycles after ``rst_core_n`` rises, the divider's phase is set
and one period may last 3 ns, with a low phase of 2 ns. No short pulse occurs.
At power-up it is 0 until the fifth clk_core edge and toggles from there. In
shift mode it follows scan_clk.

Resets
======

All resets are active low and asynchronous, and each is synchronized inside
the block. Each must be held low for at least its minimum time with its clocks
running.

==============  ================================================  ==========================
Reset           Minimum low time                                  Notes
==============  ================================================  ==========================
``rst_core_n``  16 clk_core cycles                                also resets both elastic
                                                                  buffers and the registers
``rst_rxN_n``   16 cycles of the slower of clk_rxN and clk_core   link N's elastic buffer
``rst_ring_n``  4 clk_ring cycles                                 ring stage only
==============  ================================================  ==========================

At power-up all four are asserted together, with all clocks running. If a
PHY has no recovered clock yet, its ``rst_rxN_n`` is held low until that clock
has run for the minimum time. The resets may be released in any order. We
suggest releasing ``rst_ring_n`` first, so that the ring master can program
the unit as soon as its core leaves reset. ``rst_core_n`` must not be released
before ``rst_ring_n`` has been low for its minimum time, so that no ring state
from before the ring reset can reach the register file.

After ``rst_core_n`` rises the unit drains its links for 2048 clk_core cycles,
during which ``lp_req_ready`` stays low. Registers can be written during that
window. All routes are invalid after a core reset, and writing all 16 entries
takes 80 ring frames, at least 11 us at one frame per 7 clk_ring cycles, so the
router holds accesses to the unit until the master has finished.

Remote response time
====================

The remote chip must answer each READ and each WRITE with one RESPONSE flit,
on either link, within 1,500 ns of the last word of the access's header flit
leaving the TX pins, its own queues included. The bound is measured to the
last word of the RESPONSE at the RX pins. Two fixed times of the unit rest on
it.

=====================================  =========  ============================  ======
Fixed time                             Length     What it must exceed           Margin
=====================================  =========  ============================  ======
TIMEOUT_MIN, the shortest timeout      2,048 ns   send to answer, 1,562 ns      486 ns
drain window after a core reset        2,048 ns   last answer after the reset   557 ns
=====================================  =========  ============================  ======

With a remote that answers later, a re-sent write can reach the remote after
the next access to the same address, sent on the other link, and after a core
reset an old answer can be taken for a new access. A larger TIMEOUT does not
lengthen the drain window, so the bound applies whatever TIMEOUT holds.

The remote may execute accesses to different addresses in any order, since the
unit never has two accesses to one word on the links at once. It must also:

* accept a re-sent access, which repeats the original flits exactly, and answer
  it again,
* if its link can deliver a request twice, execute the copy back to back with
  the original, with nothing to the same address between them, and never
  after answering it, since a later copy could overtake the next access to
  that address,
* drop a flit with a bad CRC without answering, since the unit re-sends after
  its timeout,
* treat a flit cut short, or a WRITE header without its WDATA, as not received,
  because a core reset can stop a link in the middle of either.

Accesses in flight at a core reset get no response, and each of them may or
may not have run at the remote. The design that issued them must not count on
either outcome.

Programming routes
==================

Routes and TIMEOUT are written over the ring. A route entry is five registers
written one at a time, so an access looked up between two of those writes would
see a mix of old and new fields. A route must therefore be changed only while
no access to its range is in flight:

#. Hold the router's accesses to the range, and wait until the unit has none in
   flight (CYCLE bits 25:16 read 0, or the range has had no access since the
   last advance).
#. Write ROUTE_CTRL with valid clear, then the base and limit registers.
#. Write ROUTE_CTRL with valid set, the links and the chip.
#. Release the router's accesses.

Overlapping ranges are allowed, and the lowest index wins. A range that is
reachable on both links (links = 3) is needed for full rate with writes.

Ring chaining
=============

The four units are chained west to east, ``ring_out`` of one unit to
``ring_in`` of the next, with the master feeding the first unit and reading the
last. Every unit adds one clk_ring cycle. Hop count k addresses the unit k
places after the master, and a frame returns to the master with its hop
reduced by the number of units.

The master keeps these rules:

* A frame that returns with TAKEN clear, returns cut short, or does not return
  is sent again.
* A register read is a READ frame to the unit, then FETCH frames until one
  returns with TAKEN set. A FETCH that does not return may have taken the
  result, so the master repeats the read from its READ frame.
* After a ring reset of any unit, the master sends at least one idle byte
  before its next frame.
* After a core reset of a unit, the master rewrites that unit's routes and
  TIMEOUT.

Register writes are idempotent, so a write that was taken and then lost
further round the ring can be repeated without harm.

Scan
====

The block has 8 balanced scan chains, ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east. In shift mode ``scan_mode`` and ``scan_en`` are
both high and all domains are clocked by scan_clk at 100 MHz. In functional
mode both are held low. ``scan_en`` is buffered inside the block. Chains are
about 1,875 flops at the estimated 15,000 flops, which the stitched layout
fixes. Shift is the only scan mode that the block is timed in. After shift the
unit must be reset in all domains before functional use.

Power
=====

=================================  ===========  ==============================
Item                               Per unit     Basis
=================================  ===========  ==============================
macros, Liberty power at 1 GHz     about 67 mW  sign-off's reading
macros, added per macro            56 mW        4 mW single-port, 3 mW 1R1W
standard cells                     open         routed run, workload activity
=================================  ===========  ==============================

The block's grid is sized for about 125 mW of macros plus its standard cells,
and keeps its static drop within 3% of the supply on each rail (18.9 mV at
0.63 V). The chip's grid drop to the block's M9 pins adds to that, so the chip
must budget the block's share within its own limit. The standard-cell figure
follows from the first routed run with the workload's activity, and figures
that rest on the macros' typical-only views are estimates.
