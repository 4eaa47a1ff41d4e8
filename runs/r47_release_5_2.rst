r47 and r48: release 5.2, the successor's send path
===================================================

Release 5.2 mends the successor's send path on a new layout inside release
4.0's outline, with release 5.0's floorplan and scripts and release 4.0's
ports, pins and pin order. REVISION reads 0x52. Nothing else changes at the
ports.

The fault and the mend
----------------------

Chains below full rate (review row N8)
    The send arbiter granted only while the OST read stage and the single
    send slot were both empty, so a held access or a re-send started at most
    every third clk_core cycle. A chain of k adjacent accesses to one
    address brings k - 1 held sends in its 2k cycles, so chains of 3 or more
    fell below full rate although no scoreboard bank was over
    ``SB_ENTRIES``. The slot is now a ring of three with used and live bits.
    The arbiter grants while the slots have room for the new send and the
    one in the read stage, so a read never waits and up to one send starts
    per cycle. The group granted in the cycle before sits out, since its
    registered candidate still shows the granted tag. An answer clears its
    slot's live bit, and a used slot that is no longer live is dropped at
    the head (commit ``8664730``). Each slot has its own clock gate, so the
    block has 275 gates.

Tests
-----

``chain_rate`` is a new bench run, written from the specification's
Throughput conditions and not from the RTL (the test plan's Chain rate
section). At 1.125 GHz, in accesses accepted per 1000 clk_half
cycles with ``lp_req_valid`` high:

===============================  ===========  ===========  ===========  ===========
Case                             5.1, 40 ns   5.1, 20 ns   5.2, 40 ns   5.2, 20 ns
===============================  ===========  ===========  ===========  ===========
chains of 3 READs                1000         892          1000         1000
chains of 3, half WRITEs         917          928          1000         1000
chains of 4 READs                754          748          1000         1000
chains of 8 READs                678          693          1000         1000
===============================  ===========  ===========  ===========  ===========

The release 5.1 columns are those of the bad input that puts the old grant
rule back, which gives release 5.1's figures. Make targets::

    make check-chain-rate              BENCH PASS, 1000 in all eight cases
    make check-chain-rate-case         BENCH FAIL, seven rate lines (old grant rule)
    make check-successor-slot-cases    BENCH FAIL twice: "tag N granted twice in a row" (no sit-out,
                                       chain_rate), "send slot N overwritten" (room without the read
                                       stage, rates)
    make check-replay-slot-case        BENCH FAIL, re-send after the data flit of a WRITE (slots ignore
                                       the answer)

``chain_rate`` also runs as sign-off's extra bench. The twelve sign-off runs,
``bank_load`` and ``scan_shift`` passed unchanged on the mend; the bank-load
sends into OST bank 0 left the TX pins 16 in 46 to 54 cycles (62 to 68 on
release 5.1). ``make formal`` proves the successor's gates against
``formal/dmu_successor_reference.sv``, the unit with plain enables (204 s),
and the slot clocked by the read stage's gate still fails it. ``make
model`` passes its 16 configurations, two of them new counterexamples
(6 min 11 s).

A clean-start review of the change (after the first layout and its slack
check) found no lost, doubled or overwritten send in the bench runs with a
monitor of its own, and two moderate points. The replay sweep could not see
a slot that kept an answered re-send, since it judged only ROB writes at E
and E + 1, so the sweep now finds the hand-off (E + 5) and checks the rows
up to it (commit ``c36f94e``). The head slot's select and the decoded
``slot_valid`` feed the links' flit registers and gate enables, and those
paths keep their margin on r47's layout at SS in func:

=================================================================  ==========
Path                                                               Slack
=================================================================  ==========
``head_slot`` to ``g_link[1].u_link_out.flit_payload``             +129.8 ps
``slot_used`` to ``g_link[1].u_link_out.flit_payload``             +136.1 ps
``slot_used`` to ``g_link[0].u_link_out.u_payload_gate`` enable    +342.9 ps
``read_valid`` (sit-out) through the grant to ``read_gen``         +72.7 ps
``read_tag`` to ``u_replay.count``                                 +62.5 ps
=================================================================  ==========

It also bounded a send's wait from entering a slot to its last header word
at 42 to 43 cycles (41 measured in ``rates``, 25 in release 5.1), which the
specification's replay margin now states.

Layout and sign-off
-------------------

The layout of commit ``9cd5a3c`` is built by ``make gds`` at 7 threads in
about 8 minutes (DEF sha256 ``4c00a7ad...``). Synthesis gives 67,540 cells
against 66,914, mostly the two added slots' 268 flops and the selects. Global route
ends with 792 tracks of overflow on 779 gcell edges, over the east ROB pair
as before, and detailed routing leaves 0 markers. No ECO script or patch
was needed.

r47 is the whole sign-off with ``--record`` (``make signoff
SIGNOFF_ARGS=--record``, 88 minutes, with the formal proofs and bench
studies beside it)::

    SIGNOFF PASS dmu: 30 passed; not applicable: antenna, levels, faults, record
    CLOCKS PASS: skew, insertion and clock slew within limits at 3 corners in 2 modes
    HOLD AREA PASS: 3.01% of standard-cell area, limit under 10%
    SLVT PASS: 6.89% of 80147 cells, limit 32%
    SPARES PASS: 816 cells in 51 clusters, 0 used and 816 free, 90.0 um2, every standard cell within 23.91 um of a cluster
    REVISION TIES PASS: 8 tie cells give 0x52
    CORRELATION PASS: each mode's hold margin covers the largest step

=====================================  =========================  ==========================
Figure                                 release 5.1 (r45)          release 5.2 (r47)
=====================================  =========================  ==========================
setup, func, SS / TT / FF, ps          +78.9 / +186.8 / +233.6    +44.8 / +188.6 / +252.0
hold, func, SS / TT / FF, ps           +37.0 / +24.4 / +16.1      +36.0 / +22.3 / +15.2
setup, shift, SS / TT / FF, ps         +547.0 / +594.0 / +622.1   +756.4 / +826.6 / +864.1
hold, shift, SS / TT / FF, ps          +33.8 / +24.4 / +16.1      +36.0 / +22.3 / +15.2
clk_core skew, func, worst corner, ps  74.7                       59.5
clk_core insertion, func SS, ps        267.8                      285.6
insertion from scan_clk, shift SS, ps  332.2 (clk_core), 335.1    343.3 (clk_core), 315.9
                                       (clk_rx1)                  (clk_rx0)
hold cells, share of cell area         3.03%                      3.01%
SLVT cells                             9.20%                      6.89%
power at TT, mW                        65.65                      65.74
IR drop VDD / VSS, mV                  8.72 / 8.43                8.75 / 8.45
spare reach, um                        24.48                      23.91
coverage, lines / branches             98.3% / 97.7%              98.3% / 97.7%
mutants, all / control                 30 of 30 / 19 of 20        30 of 30 / 19 of 20
=====================================  =========================  ==========================

The worst setup path at SS is link 1's TX CRC, from ``read_pointer`` to
``second_word``, as in release 5.1, now at +44.8 ps. The change does not
touch it; placement moved it. The control survivor is mutant 94, the ROB's
tie order between links (``prefer_link`` stuck at 0), the case argued
equivalent in the test plan. The record took the new figures into
``runs/signoff.csv``.

r48 is the release run, ``make signoff SIGNOFF_ARGS=--release`` in a fresh
clone of commit ``a1f8d12`` with an empty build folder, an empty HOME and
the locked limits beside it (103 minutes, beside a CI run). It built the
same DEF as r47 (sha256 ``4c00a7ad...``) and printed::

    SIGNOFF PASS dmu: 31 passed; not applicable: antenna, levels, faults; record 26 of 26

The own checks, the bank-load, chain rate, ring reset write and scan shift
runs with their bad inputs, the abstract order, the slack correlation and
the Liberty check at SS, TT and FF passed after it, and make ended without
error. Its figures are r47's.

CI on a clean clone of ``a1f8d12`` stopped at the placed-netlist
equivalence (INCONCLUSIVE, exit 2): the send slots' pointers read an x at
the value 3, which they never hold after reset, and the job took the
reference's x as free. Release 5.1's netlist still passed the same job on
this machine. The job now takes the x as a don't-care (commit ``891f542``),
passes in about 3 minutes, and ends NOT-EQUIVALENT on the netlist with one
gate of the read stage changed. The same CI run would next have stopped at
``check-revision-case``, which still expected REVISION 0x51 from the bench;
it now takes the value from the bench's package (commit ``61a58be``).
Neither check is part of the release run.

Not run
-------

``make formal-ost-full`` was not run again, since the OST and its wrappers
are unchanged. The model's passing run at 3 entries, where the third slot
fills, was stopped after about 285,000 states without an error. Chains of
WRITEs alone and chains at the scoreboard's limit are not in the bench.
