r35 to r37: release 4.1, a metal-only ECO on release 4.0
========================================================

Release 4.1 adds a read-only REVISION register at 0xFF, which reads 0x41
(major 4 in bits 7:4, minor 1 in bits 3:0), so that firmware can tell the
releases apart. The RTL gains one line in the register block's read mux.
The layout is release 4.0's, rebuilt from commit ``223d180`` by ``make
base40`` (5 min 20 s at 7 threads, ``BASE PASS``, the released DEF digest
``755cd360...``), with the change mapped onto its spare cells by one scripted
stage (``make metal``). No cell was added, removed, moved or resized, and
only metal and via masks change.

The failing test first
----------------------

The ring run reads REVISION after power-up, writes all ones to it, and reads
it after that write and after a core reset. ``make check-revision-case`` runs
it on release 4.0's RTL, which must fail, and on the current RTL, which must
pass. On release 4.0's RTL::

    2833.3 ns ERROR: REVISION reads 00000000 after power-up, expected 00000041
    89653.3 ns ERROR: register ff reads 00000000, expected 00000041
    90053.3 ns ERROR: REVISION reads 00000000 after a write of all ones, expected 00000041
    123533.3 ns ERROR: REVISION reads 00000000 after a core reset, expected 00000041
    BENCH FAIL

``make formal-revision`` proves that a read of 0xFF returns 0x41 in any state
and that every other access of the register file equals release 4.0's, and
fails with REVISION moved to 0xFE (``formal-revision-case``). Both run in CI.

The ECO stage
-------------

``flow/revision.tcl`` gives the change as 19 gates, and ``flow/spare_eco.tcl``
maps each onto the free spares nearest its aim, the scarcest kinds first
(the specification's Metal-only change section). The stage took 49 nets off
their wires and routed them again with the incremental global and detailed
router: the 23 new nets, the 8 old D nets, the 10 QN nets of the address and
control flops, and the 8 tie nets of clusters 1 to 4. The detailed router
also moved the wires of one neighbour, ``u_config.armed_q``'s QN net, so
sign-off's frozen check counts 50 nets rerouted.

======================  ======================================  ======================================
Gate                    Spares                                  Distance to its aim
======================  ======================================  ======================================
bit 0, 1, 4, 5          ``mux2`` in clusters 2, 3, 1, 4         11.4, 14.8, 30.2, 33.5 um
bit 2, 3, 6, 7          ``aoi22`` and ``inv`` in clusters 2,    10.2, 11.4, 29.1, 31.8 um
                        3, 1, 4
address decode          4 ``nor2`` or ``oai22``, 2 ``nand2``,   1.1 to 19.6 um
                        1 ``nor2`` in clusters 2 and 3
read load               ``inv`` and ``oai22`` in cluster 3      20.5, 20.4 um
select                  ``nand2`` in cluster 3, ``inv`` in      16.6, 12.2 um
                        cluster 2
======================  ======================================  ======================================

The value bits 0 and 6 take their A2 pin from their cluster's tie-high net,
the other six from its tie-low net. The table of every used spare's pins, with
the distance to each input's driver and to the output's farthest load, is
``r36_spares_used.rst`` (written by ``make spares``).

The first trial missed the load
-------------------------------

The first ECO ORed ``addr_q == 0xFF & value`` into the D nets. ``make metal``
and sign-off's frozen check passed, but ``equiv`` failed::

    FAIL  equiv        5 of 6 items passed, 242 s
            fail registers: 2 of 18696 registers' next states differ from the synthesised netlist: u_config.result_q[0], u_config.result_q[6]

``u_config.result_q`` has no clock gate. Synthesis built its load (a read
executes) as a hold mux ahead of D, an ``AO32`` whose B side is the
register's own output, so the D net carries the old value on every other
cycle and a write to 0xFF would have set bits 0 and 6. The clean read of the
ECO plan found the same fault from the netlist (review row L1). The select
now includes ``execute_q`` high and ``write_q`` low, from those flops' QN
pins, and the second trial passed ``frozen`` (5 of 5), ``equiv`` (6 of 6) and
``rtl`` (7 of 7). The first trial drove the select from the spare buffer.
With the load the select ends in a NAND2 and an inverter, which drives the
eight bits with 93 ps of slew at SS (a NOR2 gave 200 ps).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the layout of commit ``0ff01b1``
(run r36) printed::

    PASS  frozen       5 of 5 items passed, 172 s
    PASS  slack        36 of 36 items passed, 425 s
    PASS  equiv        6 of 6 items passed, 546 s
    PASS  rtl          7 of 7 items passed, 1034 s
    FAIL  gatesim      22 of 24 items passed, 2511 s
            fail final/test=ring: fails from seed2: BENCH FAIL, after: 123773.3 ns ERROR: a latency budget was never measured in this run
            fail final/test=reset_core: fails from seed2: BENCH FAIL, after: 56625.3 ns ERROR: a latency budget was never measured in this run
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL dmu (not signed off): 29 passed; failed: gatesim; not applicable: antenna, levels, faults, record

The frozen check read ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline`` each with 0 changes, and cells added, removed, resized and moved
0, nets rerouted 50. The goals read die area 29,849 um2, period 0.8889 ns and
power 82.254 mW. After it the own checks (four-state, scan, clocks, hold
area, SLVT, hold table, spares), the slack correlation, the Liberty check at
SS, TT and FF and the mask comparison passed.

The gate-level simulation runs the bench on the final netlist from random
start states. At seed 2 the unit sent a flit before its reset took hold and
the remote answered it, so the bench's monitor counted the first design
cycle as disturbed. Its read and CLOSE, which give every run an advance
after an answer, no longer counted, and ring and reset_core had no other
that stood alone. Release 4.0's bench passed there because its ring traffic
gave a second such advance at that seed. Both runs now call the bench's
latency probes again after start (commit ``086df26``), and ``--only
gatesim`` on the same layout passed ring and reset_core at every seed (2
advances after an answer at seed 2 in each).

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
``086df26``, with an empty build folder and the locked limits beside it (run
r37, 53 minutes), rebuilt release 4.0 (``BASE PASS``), built the same ECO
DEF as r36 (sha256 ``ab2618a7...``) and printed::

    PASS  frozen       5 of 5 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 566 s
    PASS  rtl          7 of 7 items passed, 811 s
    PASS  gatesim      24 of 24 items passed, 2537 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dmu: 31 passed; not applicable: antenna, levels, faults

The own checks, the slack correlation, both abstract checks, the Liberty
check at every corner and the mask comparison with its two bad layouts
passed after it, and the make command ended without error.

Timing
------

Sign-off slack in ps, SS / TT / FF:

===============  ==========================  ==========================
Check            Release 4.0 (r33)           Release 4.1 (r36)
===============  ==========================  ==========================
setup, func      +41.6 / +227.4 / +281.5     +41.6 / +227.4 / +281.5
hold, func       +47.0 / +32.2 / +17.4       +47.0 / +32.7 / +17.4
setup, shift     +534.3 / +586.1 / +616.9    +534.9 / +586.2 / +616.5
hold, shift      +23.7 / +15.4 / +13.4       +23.0 / +15.3 / +13.8
===============  ==========================  ==========================

The worst paths of each mode and corner are release 4.0's. The new logic
lies on the eight D pins of ``u_config.result_q``, whose setup slack in func
at SS fell by 43 to 101 ps, each from ``addr_q`` through the read mux and the
bit gate:

======  ==================  ==================  ==================
Bit     Release 4.0, SS     Release 4.1, SS     4.1, TT / FF
======  ==================  ==================  ==================
4       +191.4              +100.0              +327.3 / +452.7
5       +210.1              +109.4              +334.8 / +458.5
6       +184.3              +112.8              +340.4 / +462.2
3       +180.3              +137.2              +356.7 / +475.2
0       +201.1              +140.1              +368.9 / +491.1
7       +220.7              +148.3              +358.7 / +472.8
1       +241.4              +181.5              +390.8 / +504.9
2       +240.3              +189.4              +400.2 / +505.1
======  ==================  ==================  ==================

Bits 4 to 7 lost most, on spares in clusters 1 and 4, 29 to 34 um from
their aims. The paths through the decode and select to a D pin have +480 ps at SS in
the stage's own extraction. The worst hold on the D pins is +54.5 ps at FF, and
every new net's slew is at most 93 ps at SS (the select).

Hold, clocks, power and drop
----------------------------

The hold cells, clock trees and power grid are release 4.0's, and so are
their figures: ``make hold-table`` gives 324 cells, 27.2 um2, +27.5 ps (core
to half), 1,456, 123.6 um2, +18.6 ps (macro pins) and 2,191, 162.2 um2,
+17.8 ps (scan stitches), 3.00% of the cell area in all. The clock check
reads clk_core 58.4 ps of skew and 294.3 ps of insertion at SS in func, and
330.2 ps from ``scan_clk`` in shift (limit 350). Power on the workload at TT
is 82.25 mW, and the static drop 10.5 mV on VDD and 8.2 mV on VSS (1.50% and
1.18% of 0.70 V in sign-off, 1.67% and 1.31% of 0.63 V).

Cells and spares
----------------

The layout keeps release 4.0's 80,555 placed cells, 4.68% of them SLVT. The
synthesized netlist of the 4.1 RTL, against which ``equiv`` proves the layout,
has 67,462 cells (67,234 for release 4.0's RTL). ``make spares`` with release
4.0's layout as base:

=======  =====  ====  ==========================  ==========================
Kind     Used   Free  Reach to nearest free, 4.0  Reach to nearest free, 4.1
=======  =====  ====  ==========================  ==========================
inv      6      96    23.76 um                    42.85 um
nand2    3      99    23.73 um                    33.34 um
nor2     4      98    24.97 um                    41.66 um
aoi22    4      47    25.03 um                    51.27 um
oai22    2      49    25.22 um                    41.93 um
mux2     4      47    25.00 um                    51.03 um
others   0
=======  =====  ====  ==========================  ==========================

Every spare keeps its cell and place, and every standard cell still lies
within 24.56 um of a cluster's middle. The reach to a free spare grows only
around ``u_config``, whose neighbourhood, 5.6% of all standard cells, now
lies more than 25 um from a free mux2 or aoi22 (review row L3).

.. image:: ../doc/spares.png

Masks and views
---------------

``make check-masks`` found every layer below the first metal equal to
release 4.0's, and these different: M1 to M7 and V1 to V6. M1 differs only
in the router's via cells, whose landing pads are drawn on it. A GDS with one
cell moved by a site and one with two cells swapped each fail with 14 base
layers differing (``make check-masks-case``). The abstract equals release
4.0's byte for byte (``make check-abstract-release``). The timing models
differ by the read paths and the corrected ``lp_rsp_ready`` hold tables, and
the func constraints name ``u_ring.result_q[27]`` in place of
``u_ring.write_q`` as the ring ports' reference register, since the
constraints take the register nearest the mean clk_ring arrival at every
corner and the new extraction moved that mean.

Findings of release 4.0
-----------------------

* Remote answer time at the grade: the specification and integration notes
  now count the 1,500 ns bound as 1,688 clk_core cycles at 0.8889 ns. The
  margins are 298 cycles to TIMEOUT_MIN (was given as 486) and 369 to the
  end of the drain (557), and both hold. The bench's slow remotes now answer
  after a time in ns, the remote records its longest answer (1,495.5 ns at
  0.8889 ns), and all 12 runs pass at ``+period_ns=0.8889`` in the
  four-state simulator. ``make check-grade-runs`` runs replay and reset_core
  at the grade in CI, and ``check-grade-runs-case`` shows replay failing at
  0.70 ns and reset_core at 0.55 ns (review rows V1, P1 to P3).
* Shift setup at ``clk_half_out``: release 3.0 lost nothing. Release 2.0's
  sign-off read +530.9 ps, and its record had carried +841.1. The path starts
  at scan_clk's falling edge and the tester strobes the pin 4 ns before the
  next rising edge, so the constraint stands (review row F1).
* The floorplan read: release 4.0's floorplan was read from a clean start
  after its layout, not before, and release 4.1's ECO plan before the ECO's
  release run (review rows L1 to L12). L1 was the missing load above.
* The Liberty check at SS: the model writer takes two inputs of a gate in the
  modelled port's cone as switching together, which the layout's timing does
  only for inputs of one signal. ``lp_rsp_ready`` reaches the AO32s before
  ``u_rsp_port.read_q`` both directly and through a NOR2. The hand-off now
  writes a second model with the inputs apart and takes the checks that
  differ from it, with the layout's own difference added. The port differs by
  0.2 ps at SS, TT and FF (was 5.3, 3.0 and 2.1).

Bench changes against release 4.0
---------------------------------

``design.json`` is unchanged. ``git diff 223d180 -- tb``:

* ``dmu_tb_pkg.sv`` and ``dmu_ref_model.sv``: REVISION's address and value,
  typed from the specification, so the bench does not take them from the
  RTL.
* ``dmu_tb.sv``, ring and errors runs: the REVISION reads and writes, and the
  burst's unlisted addresses moved off 0xFF (0xFE and one drawn from 0x89 to
  0xFD).
* ``dmu_remote.sv``: settings in their declarations, so the bench's period
  holds (V1), and the record of the longest answer time (P2).
* ``dmu_tb.sv``, replay and reset_core: the slow remotes' delays in ns, and
  reset_core's reads to the remote at its bound just before a minimum core
  reset (P2, P3). reset_rx starts its link reset at the planned time at any
  period.
* ``dmu_tb.sv``, ring and reset_core: the latency probes once more after
  start, so the three latency kinds are measured from any random start.

Full flow of the 4.1 RTL
------------------------

``make ci`` places the 4.1 RTL by the full flow, which is not the release.
Its first run on a clean clone failed the floorplan check: setup repair had
hung one scan stitch on a leaf of the previous flop's buffer tree, 11
buffers and inverters deep, and the check, which followed 10, called chain 4
cut after 1,089 flops. The chain is whole, and the check now follows up to
24 levels (8 chains of 2,334 flops, one of 2,330).

Not run
-------

The new abstract was not placed in a chip floorplan, and no metal change
other than this one was tried with the spares.
