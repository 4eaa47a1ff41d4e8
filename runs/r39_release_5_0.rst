r39 and r40: release 5.0, the OST in four 256x64 memories
==========================================================

Release 5.0 is a derivative of release 4.1 for the chip's next memory
choice. The outstanding-request table (OST) moves from eight
``fakeram7_128x64`` to four ``fakeram_256x64``, so the block holds 12
memories. Everything at the ports is release 4.1's but REVISION, which reads
0x50, on release 4.0's outline, ports, pins and pin order. The layout is new.

The change
----------

The specification's *Outstanding-request table* section chooses the
organization from its bank budget. The OST has two banks on tag[0],
addressed by tag[8:1], each bank two memories (words A and B) read together.
Tags are allocated and retired in order, so at full rate a bank sees one
allocate and one retire in four clk_core cycles and keeps two for sends, and
a burst of sends into one bank leaves at one in four cycles. Four banks with
words A and B in two rows of one memory were not taken: an allocate would
hold its bank for two cycles, a send would read for two, and the send
arbiter would have to look a cycle ahead at the issue register. The send
arbiter keeps its four candidate groups on tag[1:0], and each group reads the
bank of its tag[0], so the order of sends stays what it was where the banks
allow and is free where they do not (the interface description).

REVISION's eight bits come each from a tie cell of its own behind
``dmu_tie``. Synthesis keeps the wrappers (``set_dont_touch``) and the
layout keeps the cells and their nets from every repair; ``make
check-revision-ties`` finds the eight cells of the value's kinds in the
final DEF, each on a net of its own, and fails on a copy with bit 4's cell
of the other kind.

Synthesized cells per unit, both releases' RTL through the same unit-border
synthesis (``make unit-census-release``), differ by 4 cells in all. The OST
loses 174 cells and 2 flops: half of the bank decode, row multiplexers and
memory clock gates, and 2:1 in place of 4:1 read selects. Units whose RTL is
unchanged move by -58 to +70 cells, which is the synthesis's own spread.
The flat synthesis has 66,739 cells and 18,666 flops, against 67,462 and
18,668 in release 4.1.

Proofs and bench
----------------

* ``make formal``: the 256x64 wrapper with its clock gate against itself with
  the gate as an enable (142 s), and the OST with its wrappers cut out against
  the committed OST with every gate open. The OST holds no gate of its own, so
  that proof only holds a changed OST to the committed one; its bad input
  enables word B on an allocate alone.
* ``make formal-ost-readback``: k-induction (closed at 12 steps) shows that
  every tag's words A and B read back as written, on send and on retire, with
  each memory cut to one bit of one row that the proof chooses. It fails with
  the bank select on tag[1] (a send meets a retire in bank 0) and with the row
  taken from tag[7:0] (tag 355 overwrites tag 99).
* ``make formal-revision``: 0xFF reads 0x50 and every other access equals
  release 4.1's register file; REVISION at 0xFE fails it.
* The bench changes only in its file list, the 256x64 memory model, REVISION's
  value (0x50) and the wording of the lowest-first check, which now names the
  candidate groups; the check itself is unchanged. ``git diff 086df26 -- tb
  design.json`` shows these and the new ``bank_load`` run. ``design.json`` is
  unchanged, since sign-off's bench check takes at most twelve runs.
* ``bank_load`` holds acceptance at 1000 permille through four rounds of
  released successors and timeout re-sends on even tags, and checks that each
  send leaves once and the latency budgets. It fails on a send that takes its
  bank from an allocate (``make check-bank-load-case``), where the RTL's own
  busy-bank assertion stays silent, and it catches all eight OST mutants of
  ``make check-ost-mutants``. It runs in CI, in ``make signoff`` and as
  sign-off's extra bench.

Floorplan
---------

Run r38 judged eleven floorplans at placement and global route. Release 5.0
keeps trial C: each bank's pair at one end of the PHY edge, 17.280 um from
the side edge, with no placement regions. The congestion over the east ROB
pair (review row L4) falls from 436 tracks of overflow in release 4.0 to 275,
and fences that cleared it moved it to the ROB's middle.

A full layout of trial E was routed and read by sign-off's slack check before
the clean read of the change, the bank budget and the floorplan plan, which
was to come first. The read (review rows M1 to M7) found that trial H's
regions kept the TX pin registers 41 um from their pins, that the flow's drop
analysis had never given a memory its power, and five smaller faults. Each
is mended or listed in the design review.

Closure
-------

The first layout of trial C closed timing, but the own clock check failed
clk_core's skew at 91.4 ps at SS (limit 80): the gates of the ROB's third
macro could find only leaf nets within the 30 um feed reach, 30 ps later than
the registers that talk to that macro, and its clock pins arrived 64 ps after
the domain mean. With a reach of 45 um every ROB gate lands within 9 ps of
its registers, and the router left no marker beside the ROB.

Run r39
-------

``make signoff SIGNOFF_ARGS=--record`` on commit ``4ec87ba`` (the layout of
this record, 44 min at six jobs) ended without error. Sign-off printed
``SIGNOFF OPEN`` (27 passed; open: power, ir, goals; N/A: antenna, levels,
faults, record), and the three open items are the rows of
``signoff/pending``. Sign-off's power and drop checks stop on the locked
limits::

    OPEN  power        0 of 1 items passed, 1298 s
    OPEN  ir           0 of 1 items passed, 1298 s
    OPEN  goals        4 of 5 items passed, 0 s
            error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero

The limits still give the power of release 4.0's 128x64 OST memory, which
release 5.0 does not hold, and a locked entry cannot be dropped. The power
goal then has no figure. ``make check-power`` and ``make check-ir`` stand in
with the per-instance workload power that sign-off's power run writes before
the check stops, and the locked adders of the 12 memories::

    power: 318091 instances, cells 13.92 mW, memories' Liberty power 11.47 mW, adders 40.0 mW for 12 memories, total 65.39 mW
    POWER PASS: 65.39 mW, within 125.0 mW
    ir: VDD worst drop 10.2 mV, 1.62% of 0.63 V, 1.46% of 0.70 V, at g_link\[0\].u_rx_link.u_buffer.u_word0.u_macro (77.0600, 16.0800) um
    ir: VSS worst drop 9.6 mV, 1.52% of 0.63 V, 1.36% of 0.70 V, at g_link\[0\].u_rx_link.u_buffer.u_word0.u_macro (77.0600, 16.0800) um
    IR PASS: both rails within 3.0% of 0.63 V

The own checks passed after it (four-state, scan, clocks, hold area 2.64%,
SLVT 9.14%, hold table, spares with all 816 cells of the 51 clusters free and
every standard cell within 24.53 um of a cluster, REVISION ties), and so did
the bank-load run, the slack correlation, the abstract order and the Liberty
check at SS, TT and FF. ``--record`` wrote the run's figures to
``signoff.csv``.

=================================  ==========================  ==========================
Figure                             Release 4.1 (r36, r37)      Release 5.0 (r39)
=================================  ==========================  ==========================
memories                           16, 4,949 um2               12, 4,869 um2
synthesized cells, flops           67,462, 18,668              66,739, 18,666
placed cells, cell area            80,555, 13,102 um2          79,229, 12,979 um2
setup, func SS / TT / FF           +41.6 / +227.4 / +281.5 ps  +28.7 / +210.6 / +269.4 ps
hold, func SS / TT / FF            +47.0 / +32.7 / +17.4 ps    +42.2 / +28.4 / +15.2 ps
setup, shift SS / TT / FF          +534.9 / +586.2 / +616.5    +493.9 / +594.2 / +621.8
hold, shift SS / TT / FF           +23.0 / +15.3 / +13.8 ps    +32.1 / +22.5 / +13.9 ps
worst OST path, setup at SS        +68.0 ps                    +83.0 ps
clk_core skew, insertion, func SS  58.4, 294.3 ps              63.2, 293.9 ps
clk_core insertion, shift SS       330.2 ps                    343.7 ps
workload power at TT               82.25 mW (sign-off)         65.39 mW (own check-power)
drop VDD / VSS                     10.5 / 8.2 mV (sign-off)    10.2 / 9.6 mV (own check-ir)
hold cells, share of cell area     3.00%                       2.64%
SLVT share                         4.68%                       9.14%
wire length                        700,462 um                  694,953 um
=================================  ==========================  ==========================

The worst setup path at SS is inside the ROB (``retire_sequence`` to
``head_done``); the OST's worst is its retire read into the ROB's return
slots. The comparison with release 4.1, per mode and corner, with the path
names and the source file of each figure, is ``r43_compare.rst``. ``make
release-compare`` first wrote it from release 4.1's release run and this
run's folders, with release 5.0's workload power and drop from the own
stand-ins, and wrote it again from release 5.0's release run r43 on the same
DEF, with both releases' power and drop from sign-off (run record r41 to
r43).

Run r40
-------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit ``2e15dca``
with an empty build folder and the locked limits beside it (55 min) rebuilt
release 4.0 from its commit (``BASE PASS``), built the layout from the RTL
and wrote the same DEF as r39 (sha256 ``08f0a371...``). A release run allows
no open item, so sign-off printed::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dmu (not signed off): 28 passed; failed: power, ir, goals; not applicable: antenna, levels, faults

with power, ir and goals failing on the locked entry as in r39. The own
checks, the stand-ins (65.39 mW, 10.2 and 9.6 mV), the bank-load run, the
abstract order, the slack correlation and the Liberty check at SS, TT and FF
passed after it, and the make command ended with sign-off's error. Release
5.0 is therefore not signed off, and release 4.1 stays the signed-off
release.

Not run in r39 or r40: a chip floorplan that places the abstract. The hand-off
views were rebuilt from this layout; the abstract is the same file as
release 4.0's.
