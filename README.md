# dolerite-dmu

The design-memory access unit of an FPGA-prototyping interconnect chip. It
carries the emulated design's memory reads and writes from the router, over two
32 Gb/s serial links, to the chip that owns the memory, and returns read data
to the router in request order. Same-address accesses are ordered by an
8-bank scoreboard, 512 accesses can be in flight, lost or corrupted flits are
replayed from the outstanding-request table, and the design cycle advances
once every access of the cycle has returned. The block is one flat level,
`dmu`, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C; 1.0 GHz up to release 2.0),
with 12 SRAM macros (16 up to release 4.1).

![dmu layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), the plan review
[doc/design_review.rst](doc/design_review.rst), the protocol models
[doc/models.rst](doc/models.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Status

**Release 5.2 is signed off: the release run r48, `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of commit `a1f8d12` with an empty
build folder, printed `SIGNOFF PASS`** (31 passed; not applicable: antenna,
levels, faults; record 26 of 26; 103 min), with `signoff/pending` empty, and
the own checks, the bank-load, chain rate, ring reset write and scan shift
runs with their bad inputs, the slack correlation, the abstract order and
the Liberty check at SS, TT and FF passed after it, and make ended without
error. It wrote the same DEF as r47 (sha256 `4c00a7ad...`), the layout of
commit `9cd5a3c`. The later commits change two CI checks (the
placed-netlist equivalence job and the REVISION case) and documents only.
Release 5.2 replaces release 5.1 as the signed-off release.

**Release 5.2 mends the successor's send path on a new layout**, with release
5.0's floorplan and scripts and release 4.0's outline, ports, pins and pin
order. The send arbiter granted only while the OST read stage and its one
send slot were empty, so a held access or a re-send started at most every
third clk_core cycle, and chains of three or more adjacent accesses to one
address fell below full rate. It now feeds a ring of three send slots and
grants while they have room for the new send and the one in the read stage,
so up to one send starts per cycle (the specification's Send arbiter and
Chains sections). The bench's `chain_rate` run accepts 1000 permille on
chains of 3, 4 and 8 READs and on chains of 3 with half WRITEs. REVISION
reads 0x52. Nothing else changes at the ports.

Release 5.1 ran a ring WRITE again when a core reset met its open handshake,
and turned the units' simulation checks off in scan shift (run record
[runs/r44_release_5_1.rst](runs/r44_release_5_1.rst)). Release 5.0 moved the
outstanding-request table to four `fakeram_256x64` in two banks on tag[0], so
the block holds 12 memories, and gave each REVISION bit its own tie cell. Its
floorplan, chosen from eleven judged at placement and global route, stands
each bank's pair at one end of the PHY edge
([runs/r38_floorplan_5_0.rst](runs/r38_floorplan_5_0.rst)).

The figures below come from r47 on the layout of commit `9cd5a3c` (DEF
sha256 `4c00a7ad...`), which r48 built again. The run record is
[runs/r47_release_5_2.rst](runs/r47_release_5_2.rst), with release 5.1's
figures beside release 5.2's.

| target | limit | measured | source |
|---|---|---|---|
| outline, ports, pins, pin order | release 4.0's | 0 changes each | sign-off frozen, r47 |
| abstract | release 4.0's pins, order and outline | same file as release 4.0's; pin order passes | own abstract order check, r47 |
| memories | OST in four `fakeram_256x64` | 12 memories, 4,869 um2 | layout, r47 |
| netlist against the RTL | equal | equiv 6 of 6, rtl 7 of 7 | sign-off equiv and rtl, r47 |
| die area | at most 30,000 um2 (goal), 36,553 (locked) | 29,849.3 um2 (339.120 x 88.020 um) | sign-off goals, r47 |
| clk_core period | at most 0.8889 ns (goal) | 0.8889 ns, 1.125 GHz | sign-off goals, r47 |
| power at TT (workload activity at 0.8889 ns) | at most 125 mW | 65.74 mW, of which 51.51 mW memories | sign-off power and goals, r47 |
| setup, func, SS / TT / FF | >= 0 | +44.8 / +188.6 / +252.0 ps | sign-off slack, r47 |
| hold, func, SS / TT / FF | >= 0 | +36.0 / +22.3 / +15.2 ps | sign-off slack, r47 |
| setup, shift, SS / TT / FF | >= 0 | +756.4 / +826.6 / +864.1 ps | sign-off slack, r47 |
| hold, shift, SS / TT / FF | >= 0 | +36.0 / +22.3 / +15.2 ps | sign-off slack, r47 |
| skew within each domain, func, worst corner | 80 ps | clk_core 59.5, clk_half 11.7, rx0 44.4, rx1 41.9, ring 9.3 | own clock check, r47 |
| insertion, func, SS | 350 ps, 420 for clk_half | clk_core 285.6, clk_half 250.2, rx0 167.3, rx1 147.2, ring 134.3 | own clock check, r47 |
| skew within each tree, shift, worst corner | 80 ps | 59.5 (clk_core) | own clock check, r47 |
| insertion from scan_clk, shift, SS | 350 ps, 420 to clk_half | 343.3 (clk_core), 340.6 (clk_half), 315.9 (clk_rx0) | own clock check, r47 |
| electrical (slew, capacitance) | Liberty and SDC | pass at SS, TT and FF in both modes | sign-off electrical, r47 |
| hold buffers and delay cells | under 10% of cell area | 3.01% | own hold table, r47 |
| SLVT cells | at most 32% | 6.89% | own cell census, r47 |
| static IR drop | 3% per rail | 8.75 mV VDD, 8.45 mV VSS: 1.25% and 1.21% of sign-off's 0.70 V | sign-off ir, r47 |
| spare cells | 51 clusters, all free, every cell within about 25 um | 816 free, 0 used; every standard cell within 23.91 um of a cluster | own spare inventory, r47 |
| accesses accepted per 1000 clk_half cycles | 1000 | 1000, and 1000 in the bank-load run and in each chain rate case | bench `test=workload`, r47; `make check-bank-load`, `make check-chain-rate` |
| request accepted to each header word at the TX pins | 10 clk_core cycles | 8 (first word), 9 (last word), worst over all runs | bench latency monitors, r47 |
| last ROB write of a design cycle to `lp_adv_valid` | 5 clk_core cycles | 4, worst over all runs (13 from the rx pins, bound 17) | bench latency monitors, r47 |
| coverage, lines / branches | 90% / 90% | 95.3% / 94.4% by the twelve runs (98.3% / 97.7% with the extra runs) | sign-off coverage, r47 |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 19 of 20 | sign-off mutants, r47 |
| routing, DRC, LVS | no marker, M1 to M7 | 0 router markers, DRC and LVS pass | sign-off, r47 |
| Liberty models against the layout | 5 ps | pass at every port and corner | own Liberty check, r47 |

Release 5.1 is built by `make signoff` in a checkout of its commit `806ff73`
([runs/r44_release_5_1.rst](runs/r44_release_5_1.rst)), release 5.0 in a
checkout of `0e9b338` ([runs/r41_signoff_5_0.rst](runs/r41_signoff_5_0.rst)),
release 4.1 in a checkout of `086df26`
([runs/r35_release_4_1.rst](runs/r35_release_4_1.rst)), whose metal-change
scripts are kept in `eco/` outside the build and CI, release 4.0 by
`make base40` (its own commit's `make gds` at 7 threads, into
`build/base40/`) or by `make signoff` in a checkout of `223d180`
([runs/r33_release_4_0.rst](runs/r33_release_4_0.rst)), release 3.0 by `make
signoff` in a checkout of `ee6c979`
([runs/r28_release_3_0.rst](runs/r28_release_3_0.rst)), releases 2.0 and 1.1
in checkouts of `e5b078d` ([runs/r25_release_2_0.rst](runs/r25_release_2_0.rst))
and `385b4ef` ([runs/r22_release_1_1.rst](runs/r22_release_1_1.rst)), and
release 1.0 by `make base` (into `build/base/`) or by `make signoff` in a
checkout of `4bbfbc5` ([runs/r21_release_1_0.rst](runs/r21_release_1_0.rst)).

The requirements' 50,000 placed cells was an estimate. The specification's
Area and outline section gives the corrected planned size, with cells and
flops by unit, and `make unit-census-release` compares the synthesized cells
per unit with release 4.1's.

### Hold fixes by class

Own hold table on r47 with sign-off's extracted FF parasitics, worst FF hold
slack in the mode that times each class (func for the first two, shift for
the scan stitches), against release 5.1 (r46):

| class | hold cells | hold-fix area | share of cell area | worst FF hold slack | release 5.1 |
|---|---|---|---|---|---|
| core to half | 140 | 11.6 um2 | 0.09% | +28.6 ps | 110, 8.8 um2, +31.9 ps |
| macro pins | 908 | 77.9 um2 | 0.59% | +16.6 ps | 1,349, 116.3 um2, +21.5 ps |
| scan stitches | 2,161 | 159.0 um2 | 1.21% | +15.2 ps | 2,178, 160.4 um2, +16.1 ps |

All hold buffers together take 396.4 um2, 3.01% of the standard-cell area
(392.5 um2 and 3.03% in release 5.1).

### Closed

- Specification, interface description, review table and integration notes
  in `doc/`, with the protocol models (`make model`).
- RTL of the whole unit at full size, `SB_ENTRIES` = 6, with 275 clock gates.
  Release 5.0's OST in two banks of two 256x64 memories, its REVISION tie
  cells and its bank budget were read against the specification from a clean
  start (review rows M1 to M7), after one floorplan trial had been routed and
  before the release layout. `make formal-ost-readback` proves by k-induction
  that every tag's words A and B read back as written, and fails with the bank
  on tag[1] and with the row from tag[7:0]. `make formal-revision` proves that
  0xFF reads 0x52 and, with release 5.1's write replay held off, every other
  access equals release 4.1's. The ring run's
  REVISION check fails on release 4.0's RTL (`make check-revision-case`), and
  `make check-revision-ties` finds each bit's own tie cell in the layout and
  fails with bit 4's cell of the other kind. All run in CI, the tie check on
  the placed layout (`make revision-ties-placed`). Release 3.0's route table
  compare is proved equal to release 2.0's (`make check-route-compare`, in
  CI).
- Release 5.2's send path has a bench run of its own, written from the
  specification's Throughput conditions. `chain_rate` offers 3000 accesses
  at full rate in chains of 3, 4 and 8 adjacent accesses to one word, the
  words visiting the scoreboard banks in turn, READs and half WRITEs, with
  the remote at 40 and 20 ns, and requires 1000 permille in every case. It
  fails with the old grant rule put back (`check-chain-rate-case`: 678 to
  1000 permille, release 5.1's figures), and the RTL's own checks stop it,
  or the `rates` run, on copies without the sit-out or with the read stage
  left out of the room count (`check-successor-slot-cases`). In CI and in
  `make signoff`, and as sign-off's extra bench. The replay run's expiry
  sweep now finds the hand-off to the link and fails a re-send that left
  its slot after the answer (`check-replay-slot-case`, in CI). The pipeline
  model has the three slots and fails without either rule (`make model`).
  The successor's gates are proved against a copy of the unit written with
  plain enables (`make formal`).
- Release 5.1's two mends have bench runs of their own, in CI and in `make
  signoff`. `ring_reset_write` starts a minimum core reset at 5 ns steps
  over a WRITE's handshake at 1.125 GHz, on TIMEOUT and on a route word,
  and requires the written value up to 117 ns after the last byte and the
  reset value from 160 ns, and a READ across two core resets must leave
  every register at its reset value. It fails on release 5.0's RTL, without
  the replay (`check-ring-reset-write-case`) and with a held READ replayed
  (`check-ring-replay-read-case`). `scan_shift` shifts 400 scan_clk cycles
  with 64 to 90 accesses in flight and the RTL's checks on, then resets and
  runs traffic again, and fails with the scoreboard banks' checks armed in
  shift (`check-scan-shift-case`).
- The bench's `bank_load` run keeps acceptance at 1000 permille while
  successors and re-sends on even tags load OST bank 0, holds those sends to
  the bank budget's one in 4 cycles as seen at the TX pins, fails on a send
  that takes its bank from an allocate and on a bank that takes a send in one
  cycle of eight, and catches eight OST mutants of bank select and priority
  (`make check-bank-load`, `check-bank-load-case`, `check-bank-rate-case`,
  `check-ost-mutants`, in CI and in `make signoff`). A unit bench of the
  request port and the issue unit reaches the bank budget's 10-cycle drain
  of the request queue and fails on an 11-cycle one (`make check-drain`,
  `check-drain-case`, in CI).
- Floorplan for the 334.800 x 83.700 um core, planned from the data flow
  with each choice and the requirements' three known risks in the
  specification. Release 5.0's was judged in eleven floorplans at placement
  and global route before the release's first detailed route (run r38). The
  scripts find the macros by master, the elastic buffers' links by their
  write clocks and the links' pins by name, and re-space the pins from release
  3.0's abstract. The floorplan check holds a 256x64 memory to columns without
  another macro and every tx and rx data bus to within a median 8 um of its
  registers, each with a bad input.
- Spare cells (`flow/spares.tcl`): 51 clusters of 16 cells (inverters,
  buffers, NAND2, NOR2, AOI22, OAI22, XOR2, AO22, a flop and two tie cells),
  placed after global placement in the free sites nearest each grid point,
  inputs tied, outputs open, kept from every repair and ECO round. `make
  spares` checks them against the plan on any stage, reports used and free
  cells and the reach to the nearest free spare of each kind, holds every
  spare to a base layout's cell and place where a metal-only change names
  one, and fails on its five bad layouts (`make spares-case`, in CI on the
  placed layout).
- The gates: each gated unit and memory wrapper is proved sequentially equal
  to its release 1.1 unit with the gates taken as enables (the successor,
  whose send path changed in release 5.2, to a copy written with plain
  enables, and the 256x64 wrapper to itself with its gate as an enable), the OST with its four wrappers and
  their gates to itself with every gate held open, and each of 21 bad inputs
  (a register behind a wrong gate, a wrong or late enable, a memory gate that
  opens on reads alone) fails its proof (`make formal` and `make
  formal-cases`, both in CI). The receive
  link's `first_word` gate, which no locked run reaches, has a proof that
  fails on the mutants of its enable. Mutant 9 (link turn-taking after an
  idle cycle) is proved to keep the specification's turn-taking. Each gated
  group also asserts its release 1.1 write condition in simulation, and the
  random-start runs pass for all 12 seeds (`make check-random-start`).
- Flow from RTL to a routed, filled GDS with one command (`make gds`, about 8
  minutes on 7 threads), with a scripted ECO stage that repairs hold in both
  modes at SS, TT and FF on extracted wires and routes the changes.
- Clocks: each memory's gate sits at its pin edge and is fed from the tree
  net that brings the pin nearest the mean arrival of the registers that
  drive or take that memory's pins; the receive clocks' root muxes and reset
  synchronisers sit by their clock pins; the divider's clock pin is the source
  of clk_half and is left out of clk_core skew; in shift each functional tree
  is its own skew domain, fed from scan_clk at the middle of the south edge.
- Scan: the chains are ordered by clock gate, so that a stitch seldom crosses
  between two gates' branches, and a failing stitch on a net with functional
  loads gets its own buffer before hold repair.
- Hand-off views (`make handoff`): abstract, netlists, SPEF, Liberty at SS, TT
  and FF, and both modes' SDC, each corner's model written in a session of
  its own. The small views are committed in `views/` and sign-off holds them
  equal to the rebuilt ones. `make check-abstract-order` holds the abstract
  to release 3.0's pin edges, layers and order, buses together at one pitch,
  and fails on six damaged abstracts (in CI). `make
  pin-table` writes the integration notes' pin table, and `make
  check-liberty` times each corner's model against the flat layout. The
  model writer's checks that differ from the layout's rule for gate inputs
  switching together are taken from a second model with the inputs timed
  apart.
- The bench runs at the speed grade: its slow remotes answer after a time in
  ns, and replay and reset_core run at 0.8889 ns in CI (`make
  check-grade-runs`), failing where the remote's 1,500 ns bound breaks the
  margins (`check-grade-runs-case`).
- `make path-classes` reports the setup endpoints near failing by class and
  unit pair in each mode and corner, `make release-compare` compares two
  releases' layouts, sign-off and own checks, and `make unit-census-release`
  compares synthesized cells per unit with release 4.1's.

![clk_core tree](doc/clock_tree.png)

![spare cells](doc/spares.png)

The pictures are written by `flow/picture.tcl` in `make gds` on the layout
of commit `9cd5a3c` (r47): the
layout with its macros, cells and supply straps (top), the clk_core tree
(trunk nets yellow, leaf nets green, buffers red) over the macros, and the
spare clusters, numbered, all free (above). The clock gates are marked in the
first two.

### Open and known weaknesses

Nothing is open in sign-off, and `signoff/pending` is empty. Release 5.2
leaves these weaknesses:

- Setup at SS in func is +44.8 ps, against +78.9 ps in release 5.1, on the
  same kind of path (link 1's TX CRC, from `read_pointer` to `second_word`).
  The change's own paths keep more: the head slot's select into the links'
  flit registers +129.8 ps, the read stage's sit-out into the grant +72.7 ps
  (r47's layout, SS). No closure work was done on the new layout.
- The send rate into one OST bank is held by the bench to one send in 4
  cycles at the TX pins, the rate of release 5.1. The faster rate of
  release 5.2 (up to two in 4 cycles) is measured (16 sends in 46 to 54
  cycles in `bank_load`) but not asserted, and the rate of one in 4 where
  the sit-out binds is argued from the RTL, not run.
- The replay sweep requires a re-send at or after the hand-off only in its
  quiet steps, and sees a late hand-off only behind a WRITE accepted 7
  edges before the answer, so the copy whose slots ignore the answer passed
  3 of 40 seeds. The pipeline model fills the third send slot only at 3
  entries, where only the counterexample configuration runs (the passing
  run would take about 15 minutes), and it takes as given that the timer
  never expires while a live slot holds the watched tag, which the
  specification's bound of about 43 cycles against TIMEOUT_MIN gives.
- The send slots' two-bit pointers read an x in the RTL at the value 3,
  which they never hold after reset, so the placed-netlist equivalence
  check in CI lets the reference's x take any value (`tools/README.rst`).
  It was seen to fail on a netlist with one gate of the read stage changed.
- `chain_rate` judges the rate only where the three conditions of
  Throughput hold. Chains of WRITEs alone and chains at the scoreboard's
  limit were run once in the clean-start review (961 permille for chains of
  8 WRITEs at 20 ns with the tag pool full, 997 for chains of 3 WRITEs at
  40 ns with 7 addresses pending in a bank) and are not in the bench.
- The resets after scan shift must keep the power-up order, `rst_core_n`
  released only after `rst_ring_n` has been low for its minimum time, or a
  random ring request or kept write can write a register (review row N7).
  The documents say so. The bench's `scan_shift` run resets all four at
  their minimum lengths, and the RTL has no chains to load a random state,
  so no run shows the hazard.
- The write replay's window is judged by the bench only on the side where
  the synchronizers resolve early. The late side (up to 159 ns after the
  last byte) rests on a unit bench that was not kept.
- Shift-mode insertion from scan_clk is 343.3 ps at SS to clk_core, 6.7 ps
  under the 350 ps target (335.1 ps in release 5.1). The cause found in
  release 5.0 (one buffer drives the scan inputs of all five root muxes
  wherever placement puts them, review row N2) was not changed.
- The congestion over the east ROB pair (review row L4) is not gone.
  Release 5.2's global route ends with 792 tracks of overflow on 779 gcell
  edges, around x = 190 to 198 um over the ROB. Detailed routing clears it
  with 0 router markers.
- The clean reads came after a layout had been built: release 5.0's after a
  routed floorplan trial (review rows M1 to M7), release 5.1's after a first
  layout of the change and a sign-off trial (rows N6 and N7), and release
  5.2's after the layout of the change and its slack check.
- The send rate into one OST bank is asserted at the TX pins, where the
  link's TX queue jitters the sends, as any two sends k apart within 4k + 30
  cycles. It catches a bank that takes one send in eight, but not each gap
  of more than 4 cycles at the bank. The drain bench runs from make only,
  since sign-off's bench takes benches of the whole block.
- CI proves the OST's memory gates on a four-row memory model that only the
  proof uses; `make formal-ost-full` proves them with the full memories in
  about 16 minutes, outside CI and the release run (run r43's record). The
  OST gives each wrapper one enable for its gate and its memory, so the
  gating-only bad input lies in the wrapper.
- Sign-off's bench check takes twelve runs, so `bank_load`, `scan_shift`,
  `chain_rate` and `ring_reset_write` run from make. The first three also
  run as sign-off's extra bench, which a release run leaves out.
  `ring_reset_write` takes about 30 s in Verilator, more than sign-off's
  bench time for all runs, so it counts for neither coverage nor mutants.
  In r47 sign-off noted that the twelve runs took 42 s, over the 40 s that
  keep gatesim and mutants quick, with other jobs on the machine.
- The abstract and pin positions of release 4.0 were not placed in a chip
  floorplan. The abstract is obstructed over the whole die, so the macro
  places of releases 5.0 to 5.2 do not show in it.
- Checks that need the routed layout run only in `make signoff`, since CI
  builds through placement: the clock check (the tree is built after
  placement), the hold area, hold table and Vt census (hold is repaired on
  the routed layout), the slack correlation, the Liberty check and the
  abstract order (the hand-off views come from the routed layout), with the
  bad cases of the clock, hold and Vt checks. The spare inventory, the
  REVISION ties and the four-state and scan runs, each with its bad case,
  run in CI on the placed layout, and so do the bad cases of the slack
  correlation and the abstract order.

These weaknesses stay from release 3.0:

- Sign-off's bench runs at 1.0 ns; the grade runs and the power workload run
  at 0.8889 ns. Below 0.72 ns the reset runs fail on times that the bench
  states in ns (the test plan's Release 4.1 section).
- The test plan ([doc/test_plan.rst](doc/test_plan.rst)) maps each of the
  requirements' test rules to its run and lists the bench's weaknesses.
  Request latency is asserted only for uncontended accesses. The mutant of
  the ROB's tie order between links (`prefer_link` stuck at 0, numbered 94
  in r47 and 92 in the test plan's runs) survives and is argued equivalent, and the
  argument holds only while no receive link presents flits in two cycles in
  a row, which is not proved.
- The gate proofs start from an equal all-zero state, take outputs with a
  valid bit only while it is set (proved only inside the ROB), and use their
  own zero-delay model of the gate's latch. The memory gates have no
  simulation assertion.
- The deepest gate enables come out of the scoreboard's one-cycle match loop
  (request queue slots, issue register) and are timed only by sign-off; the
  scoreboard entries' gates depend on the entries' own gated registers. They
  met the new grade without an RTL change.
- The late-answer sweep finds the expiry from STAT_RESEND's step within 2
  cycles of its estimate from the pins. A re-send that leaves after its
  answer is caught only on an idle link or behind a newer access.
- Beyond the remote's response bound two failures remain, listed in the
  integration notes: a re-sent write can be overtaken by the next access on
  the other link, and an answer from before a core reset can be taken for a
  new access.
- The memories have typical-only timing and power views, so paths through
  them and the power figure are estimates (sign-off notes both).
- Balancing each memory gate to the registers that talk to its memory moved
  the targets by only 3 to 5 ps from the domain mean, since most memories stay
  11 to 77 ps off within the 30 um feed reach of release 3.0 (45 um since
  release 5.0). Placing each register gate at
  its flops' centroid was measured and not kept: it cost 13 ps of enable
  slack and took clk_core's insertion to 349.1 ps (run record r28).
- In shift, hold repair still pads paths into the memory pins and some
  functional paths, since the scan flops' D pins keep their hold check with
  scan_en high. A false path there was not taken.
- The layout repeats exactly only at 7 threads, the count that closed it.

## Building

Every result is rebuilt from the committed files and the installed tools.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench with coverage and mutants, the bank-load run with its bad inputs and mutants, the ring reset write and scan shift runs with their bad inputs, the drain bench, the flow through detailed placement from the current RTL with its checks, equivalence of the placed netlist, the early sign-off, the own checks and bad-input cases that run on RTL and placement (the spare inventory and the REVISION ties among them), and the proofs with their bad inputs |
| `make signoff` | builds the layout from the RTL, rebuilds release 4.0 from its commit for the frozen outline and pins, builds the hand-off views, holds the abstract to release 3.0's pin order, runs the bank-load, ring reset write and scan shift runs with their bad inputs and the sign-off command, then the project's own checks on the final layout (the spare inventory and the REVISION ties among them), the slack correlation and the Liberty check |
| `make base40` | release 4.0 rebuilt into `build/base40/` and held to its DEF digest |
| `make release-compare`, `unit-census-release` | the comparison of two releases' layouts, sign-off and checks (`RELEASE_OLD` names the earlier build folder); synthesized cells per unit against release 4.1's |
| `make spares`, `spares-case`, `spares-stages` | the spare inventory on a layout, its bad layouts, and every stage from global placement on |
| `make check-abstract-order`, `pin-table` | the abstract against release 3.0's pin edges, layers and order; the integration notes' pin table |
| `make base` | release 1.0 rebuilt into `build/base/` and held to its record |
| `make handoff`, `views`, `check-liberty` | hand-off views, their copy into `views/`, the Liberty models against the layout |
| `make model` | the protocol models (outside CI) |
| `make formal`, `formal-cases`, `check-route-compare`, `formal-revision`, `formal-ost-readback`, `formal-ost-full` | the gated units against release 1.1, the turn-taking and `first_word` proofs, the route table against release 2.0, the register file against release 4.1, the OST's read-back, the OST's gates with full memories, and their bad inputs |
| `make path-classes`, `clock-paths` | setup endpoints near failing by class and unit pair, each mode and corner, on a given layout and extraction; the clock tree stage by stage up to chosen pins |
| `make fixtures` | rewrites the earlier releases' RTL that the proofs compare with, from their commits |
| `make synth`, `place`, `cts`, `route`, `eco`, `gds` | single stages of the full flow from the current RTL, into `build/flow/` |

`build/` is not committed. The tools that run each step, and their versions,
are listed in [tools/README.rst](tools/README.rst). The project needs the
sign-off command `signoff`, which judges the design against the locked limits
in `signoff/dmu.limits.toml`; only its SIGNOFF PASS counts as signed off.
Open items stand in `signoff/pending` with their figures. `make signoff` and
`make ci` need the repository's history back to release 4.0's commit (release
3.0's for the abstract order, 1.0's for `make base`), and stop with a message
where it is missing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, remote chip and ring master, macro and cell models |
| `model/` | Murphi models of the ordering and replay rules |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `views/` | hand-off abstract, Liberty and SDC, written by `make handoff views` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
| `tests/fixtures/` | earlier releases' RTL, for the proofs |
| `formal/` | proofs of the gated units, the link turn-taking, the receive link's first word, the OST's read-back and the register file |
