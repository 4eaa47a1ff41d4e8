r41 to r43: release 5.0 signed off
==================================

Release 5.0 (run r39, layout of commit ``4ec87ba``, DEF sha256
``08f0a371...``) is signed off here on the same layout. Nothing in the RTL or
the flow changed, so every build wrote the same DEF. The work had two parts:
sign-off's own power and drop checks in place of the stand-ins, and the
weaknesses that release 5.0's build left.

Power and drop from sign-off
----------------------------

In r39 and r40 sign-off stopped its power and ir checks and left the power
goal without a figure::

    error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero

The cause was the locked limits, not sign-off. They gave a memory power to
``fakeram7_128x64``, the 128x64 OST memory of release 4.0, which release 5.0
does not hold, and sign-off refuses an adder for a memory that the layout
lacks. The three rows of ``signoff/pending`` (``dmu:ir``, ``dmu:power``,
``dmu:goals:power_mw``) blamed the tool with a ``tool:`` reason, which was
wrong. The corrected limits give power only to the three masters of the
layout (``fakeram_256x64`` 4 mW, ``fakeregfile_128x64`` 3 mW,
``fakeregfile_64x64`` 3 mW, the requirements' figures). With them, r41
(``signoff run signoff/dmu.toml --only power,ir,goals`` on release 5.0's
layout, 11 min) printed::

    PASS  power        6 of 6 items passed, 493 s
    PASS  ir           2 of 2 items passed, 667 s
            note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
    figures: power_mw=65.391

Its goals item failed only because an ``--only`` run measures no area,
period or bench figure. The pending rows were removed, and ``make
check-power`` and ``make check-ir`` left the Makefile, CI and ``make signoff``
with their cases and scripts. The flow's drop analysis at placement (``make
grid-drop``) is a flow stage and stays. Run r42 (``--only power,ir
--record``) added ``power_mw`` to ``runs/signoff.csv``.

=====================  ======================  =============================  ==========
Figure                 Stand-in (r39)          Sign-off (r41)                 Difference
=====================  ======================  =============================  ==========
workload power at TT   65.39 mW                65.39 mW                       0.0%
memories, with adders  51.47 mW                51.47 mW                       0.0%
VDD drop               10.2 mV (1.62% of 0.63) 8.70 mV (1.24% of 0.70 V)      -14.7%
VSS drop               9.6 mV (1.52% of 0.63)  8.41 mV (1.20% of 0.70 V)      -12.4%
=====================  ======================  =============================  ==========

The power is the same figure, since the stand-in added the same adders to
the same per-instance table. The drops differ by more than 2%, for two
reasons. The stand-in fed the grid at 0.63 V, so the same power drew 11%
more current than at sign-off's 0.70 V. The stand-in's script run again at
0.70 V (outside the repository, on the same table) gives 9.19 mV and
8.60 mV, 5.6% and 2.3% over sign-off's. The rest comes from the grid model:
the stand-in took the platform's layer resistances and every M9 strap whole
as a source, sign-off its own sheet resistances (0.401 ohm a square on M7
to M9) and the 21 pin shapes of each rail. Both put the worst drop at link
0's first elastic buffer (``g_link[0].u_rx_link.u_buffer.u_word0``, at
77.1, 16.1 um). At 0.63 V, the requirements' supply, sign-off's VDD drop
would be about 9.7 mV, 1.5%, against the 3% limit.

The weaknesses of release 5.0
-----------------------------

Request-queue drain (review row M4)
    ``make check-drain`` is a unit bench of ``dmu_req_port`` and
    ``dmu_issue`` under full-rate reads, with ``sb_ok`` held low for 1 to 16
    cycles at both clk_half phases. It reaches the bank budget's 10-cycle
    drain after stalls of 9 to 16 cycles (tags 511 to 8 after 11 cycles from
    between clk_half edges, the case of row M4) and fails on a longer run
    of issues. A copy with a ninth queue slot issues 11 in a row and fails
    (``check-drain-case``)::

        ERROR: the head issued in 11 consecutive clk_core cycles (tags 461 to 471) after sb_ok was low for 10 cycles from between clk_half edges, limit 10

Send rate into one bank (row M5)
    The ``bank_load`` run holds each round's sends into OST bank 0 (15
    successors and the re-send, all on even tags) to one send in 4 cycles.
    The bench sees the sends only at the TX pins, behind the link's TX queue
    (8 flits, 16 cycles) and a write that takes its turn (4 cycles), so two
    sends k apart must leave the pins within 4k + 10 + 20 cycles, which
    allows one drain between them. On the RTL the rounds end at most 4 to 8
    cycles behind one send in 4 (gaps of 2 to 10 cycles at the pins). A copy
    whose bank 0 takes a send in one cycle of eight passed the bench before,
    and now fails on the rate alone, 60 to 76 cycles behind
    (``check-bank-rate-case``). Round 0 of r43's run::

        bank load round 0 sends into OST bank 0: 16 within 68 cycles at the TX pins, gaps (cycles:count) 2:3 4:7 6:3 8:2, longest 8, at most 8 cycles behind one send in 4

OST gate proof (review row N3)
    The proof cut the four wrappers out of the OST, which holds no gate of
    its own, so it compared the OST with itself. It now keeps the wrappers,
    their clock gates and memories, against the committed OST with every
    gate held open: each memory edge that a gate drops is one on which the
    memory would have done nothing. CI proves it on a four-row model of the
    memory that only the proof uses (rows on ``addr_in[1:0]``, 5 s, 4 gates
    and 20 registers moved onto their enables), and ``make formal-ost-full``
    with the full memories (``eq_ost_full PASS 857s``). A new bad input
    opens the wrapper's gate on reads alone while the memory's own enable stays
    (``ost_gate_on_read``), so only gating is wrong, and fails at step 2;
    word B enabled on allocate alone still fails at step 2. ``make formal
    formal-cases`` passed at four jobs in 12 min 56 s.

Release comparison
    ``scripts/release_compare.py`` named release 4.1's folder by its
    absolute path on the build machine. It now refuses a path outside the
    project unless the release's build folder and commit are given, and
    then names each file from that folder with the release and commit.
    Its case adds an absolute path that must fail. ``r43_compare.rst``
    replaces ``r39_compare.rst``: release 4.1's release run (commit
    ``086df26``) against r43's clone (commit ``0e9b338``), the same DEF as
    r39, with power and drop now from sign-off on both sides.

Bad cases in CI
    The REVISION tie check and its bad case (bit 4's cell of the other kind)
    now run in CI on the placed DEF (``make revision-ties-placed``), since
    the tie cells stand from the floorplan on; ``make signoff`` runs them
    on the final DEF. The bank-load bad case (``check-bank-load-case``)
    and the OST mutants ran in CI already since release 5.0 (CI of
    ``391bda5``)::

        patch -s -p1 -d build/checks/bank_load_case < tests/cases/bench/ost_send_over_allocate.patch
        OST MUTANTS PASS: 8 of 8 caught

Bench changes
-------------

``git diff 2e15dca -- tb design.json`` shows two files, 364 lines added and
none removed. No existing run, check, bound or case changed.

=============================================  ==================================================
Part                                           Reason
=============================================  ==================================================
``LOAD_SEND_GAP``, ``LOAD_DRAIN_MAX``,         the bank budget's one send in 4 cycles and
``LOAD_TX_WAIT`` in ``dmu_tb.sv``              10-cycle drain, and the TX path's 20 cycles of
                                               wait at the pins (review row M5)
``load_send_rate()`` in ``dmu_tb.sv``          holds every pair of a round's bank-0 sends to the
                                               rate, prints the gaps, fails above 30 cycles
``bank_sends`` and its call at the end of      collects each round's successors and re-send on
``bank_load_round``                            even tags for the rate check
``tb/units/dmu_drain_tb.sv`` (new)             unit bench of the request port and the issue unit
                                               for the 10-cycle drain (review row M4)
=============================================  ==================================================

``design.json`` is unchanged, so sign-off's bench runs are the same twelve.

Shift-mode insertion
--------------------

The shift insertion from scan_clk to clk_core at SS rose from 330.2 ps
(release 4.1) to 343.7 ps, 6.3 ps under its 350 ps limit. Both releases'
latest pin is an OST memory of bank 1. ``make clock-paths`` on release
5.0's layout, and the same script in release 4.1's release-run checkout with
that checkout's timing set-up, both on sign-off's SS extraction, give the
stages:

=====================================  =============  =============  ======
Stage (shift, SS)                      Release 4.1    Release 5.0    Change
=====================================  =============  =============  ======
scan_clk pin and its wire              14.2 ps        18.4 ps        +4.2
``scan_clock_source`` (BUFx16f)        30.4 ps        32.2 ps        +1.8
``u_core_mux`` (AO22x2), scan input    44.8 ps        49.0 ps        +4.2
tree to the memory's gate              180.4 ps       178.8 ps       -1.6
memory gate (ICGx5) and its net        60.4 ps        65.3 ps        +4.9
latest clk_core pin                    330.2 ps       343.7 ps       +13.5
=====================================  =============  =============  ======

Of the 13.5 ps, 10.2 ps come before the clk_core root mux, on the scan_clk
side, which func does not use: in func the same pin arrives at 294.3 ps and
293.9 ps. That segment is one strong buffer beside the scan_clk pin driving
the scan inputs of all five root muxes, wherever placement puts them. In
release 5.0 the ring's mux stands 111 um further west and the clk_half mux
at the top edge, so the buffer's net grew from 40.7 to 50.8 fF and its slew
into the clk_core mux from 38.8 to 43.1 ps. The other 3.3 ps lie in the
memory gate of bank 1: the last tree buffer ahead of it, a BUFx4f, drives 9
loads where release 4.1's drove 6, and its 79.8 ps of slew (65.2 ps in
release 4.1) slows the gate by 11.1 ps, while the gate's net to the memory
is 6.1 ps and the tree above it 1.6 ps faster. The flow fixes neither the
root muxes' places nor the scan_clk net's buffering, which is listed for the
next layout in the review table (row N2). The layout is unchanged here.

Run r43
-------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
``0e9b338`` with an empty build folder, an empty home folder and the locked
limits beside it (58.5 min) rebuilt release 4.0 from its commit (``BASE
PASS``), built the layout from the RTL and wrote the same DEF as r39 (sha256
``08f0a371...``). Sign-off printed::

    PASS  power        6 of 6 items passed, 1194 s
    PASS  ir           2 of 2 items passed, 1471 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dmu: 31 passed; not applicable: antenna, levels, faults

with ``signoff/pending`` empty and the frozen ports, pins, pin order and
outline judged against release 4.0's rebuilt layout (``frozen`` 4 of 4). The
own checks, the bank-load run with its rate check, the abstract order, the
slack correlation and the Liberty check followed, and make ended without
error::

    OWN CHECKS PASS on build/flow/6_eco.odb
    CORRELATION PASS: each mode's hold margin covers the largest step
    LIBERTY PASS at SS: 512 ports within 5.0 ps of the layout in build/flow/handoff/dmu_SS.lib

Every figure equals r39's: setup func SS +28.7 ps, hold shift FF +13.9 ps,
power 65.39 mW, 29,849 um2, 66,739 synthesized cells, clk_core insertion
293.9 ps (func SS) and 343.7 ps (shift SS), hold cells 2.64%, SLVT 9.14%,
816 spares free within 24.53 um. The later commits change only the proofs,
the documents and the records, which sign-off does not read. Release 5.0 is
signed off and replaces release 4.1 as the signed-off release.

Not run: a chip floorplan that places the abstract, and ``make
formal-ost-full`` in CI or in the release run (it ran once for this
record).
