r44 to r46: release 5.1, the ring write replay and the checks in shift
======================================================================

Release 5.1 mends two faults of release 5.0's RTL on a new layout inside
release 4.0's outline, with release 5.0's floorplan, scripts, ports, pins and
pin order. REVISION reads 0x51. Nothing else changes at the ports.

The faults and the mends
------------------------

Ring write lost to a core reset (review row N4)
    ``dmu_config`` ran a staged WRITE and raised its acknowledge before the
    ring had closed the four-phase handshake. A core reset from then until
    the ring saw the acknowledge low cleared the written register, and the
    ring closed the handshake on an acknowledge seen before the reset, so the
    frame had returned with TAKEN set and the write was gone. The ring stage
    now drives ``stage_open`` until one edge after it sees the acknowledge
    low. The clk_core side keeps a write that it has run until it sees that
    flag low outside reset, and runs it again from the held access in the
    first cycle after a core reset. A ring reset drops it.

A held READ replayed as a write (review row N6)
    A clean-start read of the first form of the mend found that a core reset
    long enough to hide the close of a kept write's handshake left the kept
    flag set while the ring took a READ. A second core reset during the
    READ's handshake then wrote the READ's ignored data bytes to its address
    (ROUTE_CTRL[5] read 0x3F07). The replay now needs the held access to be a
    WRITE (commit ``1943d1f``). The first layout and the sign-off trial r44
    were of the form before this.

Checks in scan shift (review row N5)
    The units' checks armed on the first reset and judged state that shift
    may lose, so scan shift entered with accesses in flight stopped the
    simulation on "dmu_sb_bank: address held in two entries". Every check is
    now off in a cycle with ``test_enable`` high and stays off until the
    reset of its domain that follows shift. ``dmu_cycle`` takes
    ``test_enable`` for this. Synthesis removes the flags, since only the
    checks read them.

Tests
-----

``ring_reset_write`` and ``scan_shift`` are new bench runs, in CI and in
``make signoff`` (the test plan's Release 5.1 section)::

    make check-ring-reset-write       BENCH PASS
    make check-ring-reset-write-case  BENCH FAIL (replay removed, every step from 40 to 115 ns in both sweeps)
    make check-ring-replay-read-case  BENCH FAIL (replay of a held READ, 6 of 7 READ steps)
    make check-scan-shift             BENCH PASS
    make check-scan-shift-case        BENCH FAIL (dmu_sb_bank: address held in two entries)

On release 5.0's RTL (commit ``d979d48``) ``ring_reset_write`` loses the
write for every reset from 40 ns after the last byte, and ``scan_shift``
reports the sb_bank error 3224 times. ``make formal-revision`` still
compares every access but 0xFF with release 4.1's register file, now with
the replay register held at 0, and proves that 0xFF reads 0x51; ``make
check-random-start`` passed for all 12 seeds.

The window in the specification's *Core reset* section comes from two
measurements at 0.25 ns steps, the bench's sweep and a unit bench of the
ring stage and the register file written for the review: a fall of
``rst_core_n`` up to 117.3 to 118.5 ns after the edge that takes the last
byte lands the write, and with every synchronizer late up to 158 to
158.75 ns. The unit bench was not kept.

Layout and sign-off
-------------------

The layout of commit ``1943d1f`` is built by ``make gds`` at 7 threads (DEF
sha256 ``f1b7e07b...``). Only ``u_config`` and ``u_ring`` change in the
netlist (66,914 synthesized cells against 66,739), but placement, tree and
routing are all new.

r44 was a whole sign-off of the first layout (commit ``7f2b82f``, before the
READ mend). It passed every check that it reached except coverage, where
the ``ring`` run expected REVISION 0x50 from the bench's own constant, and
was stopped when the READ fault was found.

r45 is the whole sign-off with ``--record`` on the layout of ``1943d1f``
(``make signoff SIGNOFF_ARGS=--record``, about 95 minutes while CI and
studies shared the machine)::

    SIGNOFF PASS dmu: 30 passed; not applicable: antenna, levels, faults, record
    CLOCKS PASS: skew, insertion and clock slew within limits at 3 corners in 2 modes
    HOLD AREA PASS: 3.03% of standard-cell area, limit under 10%
    SLVT PASS: 9.20% of 79377 cells, limit 32%
    SPARES PASS: 816 cells in 51 clusters, 0 used and 816 free, 90.0 um2, every standard cell within 24.48 um of a cluster
    REVISION TIES PASS: 8 tie cells give 0x51
    CORRELATION PASS: each mode's hold margin covers the largest step

=====================================  ========================  =================================
Figure                                 release 5.0 (r43)         release 5.1 (r45)
=====================================  ========================  =================================
setup, func, SS / TT / FF, ps          +28.7 / +210.6 / +269.4   +78.9 / +186.8 / +233.6
hold, func, SS / TT / FF, ps           +42.2 / +28.4 / +15.2     +37.0 / +24.4 / +16.1
setup, shift, SS / TT / FF, ps         +493.9 / +594.2 / +621.8  +547.0 / +594.0 / +622.1
hold, shift, SS / TT / FF, ps          +32.1 / +22.5 / +13.9     +33.8 / +24.4 / +16.1
clk_core skew, func, worst corner, ps  63.2                      74.7
clk_core insertion, func SS, ps        293.9                     267.8
insertion from scan_clk, shift SS, ps  343.7 (clk_core)          332.2 (clk_core), 335.1 (clk_rx1)
hold cells, share of cell area         2.64%                     3.03%
SLVT cells                             9.14%                     9.20%
power at TT, mW                        65.39                     65.65
IR drop VDD / VSS, mV                  8.70 / 8.41               8.72 / 8.43
spare reach, um                        24.53                     24.48
coverage, lines / branches             98.2% / 97.5%             98.3% / 97.7%
mutants, all / control                 30 of 30 / 19 of 20       30 of 30 / 19 of 20
=====================================  ========================  =================================

The worst setup path at SS is now link 1's TX CRC, from ``read_pointer`` to
``second_word`` (78.9 ps), where release 5.0's lay inside the ROB. The
control survivor is mutant 93, the ROB's tie order between links
(``prefer_link`` stuck at 0), the case argued equivalent in the test plan.

r46 is the release run, ``make signoff SIGNOFF_ARGS=--release`` in a fresh
clone of commit ``806ff73`` with an empty build folder, an empty HOME and
the locked limits beside it (96 minutes). It built the same DEF as r45
(sha256 ``f1b7e07b...``) and printed::

    SIGNOFF PASS dmu: 31 passed; not applicable: antenna, levels, faults; record 26 of 26

The own checks, the bank-load, ring reset write and scan shift runs with
their bad inputs, the abstract order, the slack correlation and the Liberty
check at SS, TT and FF passed after it, and make ended without error. Its
figures are r45's.

Studies outside the bench
-------------------------

These were run with benches written for the purpose and not kept, so the
figures rest on their logs alone:

* Chains of k adjacent accesses to one address, banks in turn, at
  1.125 GHz: chains of 2 keep 1000 permille, chains of 3 give 896 to 923 and
  chains of 4 716 to 760, at round trips of 35 to 83 cycles. Release 5.0's
  RTL gives the same and release 4.1's 941 to 959 and 797 to 820. The
  successor's send arbiter starts a send at most every third cycle (4488 of
  5127 send gaps were exactly 3 cycles for k = 3). The specification states
  the bound (review row N8).
* The figures of the documents' ring, response and link-reset statements:
  the next WRITE or READ taken from 6 clk_ring cycles after the last byte
  and a FETCH from 4; 528 accesses accepted with the response port stalled;
  the latest lost first word after a link reset at 14.95 ns (1.0 GHz) and
  13.3 ns (1.125 GHz), 17.95 and 16.0 ns with every synchronizer late;
  single accesses at full rate up to a slowest round trip of 95 cycles.

Not run
-------

``make formal-ost-full`` was not run again, since the OST and its wrappers
are unchanged. The resets after shift in ``scan_shift`` are at their
minimum lengths, so they do not follow the power-up order that the documents
now ask for after shift, and the RTL has no chains to load a random state.
The late-synchronizer side of the window is not reached in the bench.
