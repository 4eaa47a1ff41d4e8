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

**Release 5.1 is signed off: the release run r46, `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of commit `806ff73` with an empty
build folder, printed `SIGNOFF PASS`** (31 passed; not applicable: antenna, levels, faults; record 26 of 26; 96 min), with `signoff/pending`
empty, and the own checks, the bank-load, ring reset write and scan shift
runs with their bad inputs, the slack correlation, the abstract order and the
Liberty check at SS, TT and FF passed after it, and make ended without error.
It wrote the same DEF as run r45 (sha256 `f1b7e07b...`), the layout of
commit `1943d1f`. Release 5.1 replaces release 5.0 as the signed-off
release.

**Release 5.1 mends two faults of release 5.0's RTL on a new layout**, with
release 5.0's floorplan and scripts and release 4.0's outline, ports, pins
and pin order. A ring WRITE whose handshake with clk_core is still open when
a core reset starts is run again after the reset. Release 5.0 lost it
although the frame had returned with TAKEN set (the specification's Core
reset section gives the window). The units' own simulation checks are off in
scan shift until the reset of their domain that follows it. Release 5.0's
stopped the simulation in the first scan_clk cycles. REVISION reads
0x51. Nothing else changes at the ports. A clean-start read of the change
found that its first form could replay a held READ as a write after two core
resets, which was mended before the release layout (review rows N4 to N7).

Release 5.0 moved the outstanding-request table from eight 128-word memories
to four `fakeram_256x64`, so the block holds 12 memories. The OST has two
banks on tag[0], each two 256-word memories (words A and B) read together,
chosen from the specification's bank budget (the specification's
Outstanding-request table section). Each REVISION bit comes from its own tie
cell, so that a later metal release can change it. The floorplan, chosen
from eleven judged at placement and global route, stands each bank's pair
at one end of the PHY edge ([runs/r38_floorplan_5_0.rst](runs/r38_floorplan_5_0.rst)).

The figures below come from r46 (commit `806ff73`), whose layout is
r45's; the later commits change only the documents and the records. The run
record is [runs/r44_release_5_1.rst](runs/r44_release_5_1.rst), with release
5.0's figures beside release 5.1's. Release 5.0's record is
[runs/r39_release_5_0.rst](runs/r39_release_5_0.rst) and
[runs/r41_signoff_5_0.rst](runs/r41_signoff_5_0.rst).

| target | limit | measured | source |
|---|---|---|---|
| outline, ports, pins, pin order | release 4.0's | 0 changes each | sign-off frozen, r46 |
| abstract | release 4.0's pins, order and outline | same file as release 4.0's; pin order passes | own abstract order check, r46 |
| memories | OST in four `fakeram_256x64` | 12 memories, 4,869 um2 | layout, r46 |
| netlist against the RTL | equal | equiv 6 of 6, rtl 7 of 7 | sign-off equiv and rtl, r46 |
| die area | at most 30,000 um2 (goal), 36,553 (locked) | 29,849.3 um2 (339.120 x 88.020 um) | sign-off goals, r46 |
| clk_core period | at most 0.8889 ns (goal) | 0.8889 ns, 1.125 GHz | sign-off goals, r46 |
| power at TT (workload activity at 0.8889 ns) | at most 125 mW | 65.65 mW, of which 51.54 mW memories | sign-off power and goals, r46 |
| setup, func, SS / TT / FF | >= 0 | +78.9 / +186.8 / +233.6 ps | sign-off slack, r46 |
| hold, func, SS / TT / FF | >= 0 | +37.0 / +24.4 / +16.1 ps | sign-off slack, r46 |
| setup, shift, SS / TT / FF | >= 0 | +547.0 / +594.0 / +622.1 ps | sign-off slack, r46 |
| hold, shift, SS / TT / FF | >= 0 | +33.8 / +24.4 / +16.1 ps | sign-off slack, r46 |
| skew within each domain, func, worst corner | 80 ps | clk_core 74.7, clk_half 15.1, rx0 51.5, rx1 67.6, ring 9.3 | own clock check, r46 |
| insertion, func, SS | 350 ps, 420 for clk_half | clk_core 267.8, clk_half 267.0, rx0 173.9, rx1 180.2, ring 144.8 | own clock check, r46 |
| skew within each tree, shift, worst corner | 80 ps | 74.8 (clk_core) | own clock check, r46 |
| insertion from scan_clk, shift, SS | 350 ps, 420 to clk_half | 335.1 (clk_rx1), 332.2 (clk_core), 332.3 (clk_half) | own clock check, r46 |
| electrical (slew, capacitance) | Liberty and SDC | pass at SS, TT and FF in both modes | sign-off electrical, r46 |
| hold buffers and delay cells | under 10% of cell area | 3.03% | own hold table, r46 |
| SLVT cells | at most 32% | 9.20% | own cell census, r46 |
| static IR drop | 3% per rail | 8.72 mV VDD, 8.43 mV VSS: 1.25% and 1.20% of sign-off's 0.70 V | sign-off ir, r46 |
| spare cells | 51 clusters, all free, every cell within about 25 um | 816 free, 0 used; every standard cell within 24.48 um of a cluster | own spare inventory, r46 |
| accesses accepted per 1000 clk_half cycles | 1000 | 1000, and 1000 in the bank-load run | bench `test=workload`, r46; `make check-bank-load` |
| request accepted to each header word at the TX pins | 10 clk_core cycles | 8 (first word), 9 (last word), worst over all runs | bench latency monitors, r46 |
| last ROB write of a design cycle to `lp_adv_valid` | 5 clk_core cycles | 4, worst over all runs (14 from the rx pins, bound 17) | bench latency monitors, r46 |
| coverage, lines / branches | 90% / 90% | 95.2% / 94.4% by the twelve runs (98.3% / 97.7% with the extra runs in r45) | sign-off coverage, r46 |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 19 of 20 | sign-off mutants, r46 |
| routing, DRC, LVS | no marker, M1 to M7 | 0 router markers, DRC and LVS pass | sign-off, r46 |
| Liberty models against the layout | 5 ps | pass at every port and corner | own Liberty check, r46 |

Release 5.0 is built by `make signoff` in a checkout of its commit `0e9b338`
([runs/r41_signoff_5_0.rst](runs/r41_signoff_5_0.rst)), release 4.1 in a checkout of its commit `086df26`
([runs/r35_release_4_1.rst](runs/r35_release_4_1.rst)), release 4.0 by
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

Own hold table on r46 with sign-off's extracted FF parasitics, worst FF hold
slack in the mode that times each class (func for the first two, shift for
the scan stitches), against release 5.0 (r43):

| class | hold cells | hold-fix area | share of cell area | worst FF hold slack | release 5.0 |
|---|---|---|---|---|---|
| core to half | 110 | 8.8 um2 | 0.07% | +31.9 ps | 234, 20.1 um2, +28.4 ps |
| macro pins | 1,349 | 116.3 um2 | 0.90% | +21.5 ps | 1,159, 101.7 um2, +20.1 ps |
| scan stitches | 2,178 | 160.4 um2 | 1.24% | +16.1 ps | 1,852, 136.6 um2, +17.6 ps |

All hold buffers together take 392.5 um2, 3.03% of the standard-cell area
(342.8 um2 and 2.64% in release 5.0).

### Closed

- Specification, interface description, review table and integration notes
  in `doc/`, with the protocol models (`make model`).
- RTL of the whole unit at full size, `SB_ENTRIES` = 6, with 273 clock gates.
  Release 5.0's OST in two banks of two 256x64 memories, its REVISION tie
  cells and its bank budget were read against the specification from a clean
  start (review rows M1 to M7), after one floorplan trial had been routed and
  before the release layout. `make formal-ost-readback` proves by k-induction
  that every tag's words A and B read back as written, and fails with the bank
  on tag[1] and with the row from tag[7:0]. `make formal-revision` proves that
  0xFF reads 0x51 and, with release 5.1's write replay held off, every other
  access equals release 4.1's. The ring run's
  REVISION check fails on release 4.0's RTL (`make check-revision-case`), and
  `make check-revision-ties` finds each bit's own tie cell in the layout and
  fails with bit 4's cell of the other kind. All run in CI, the tie check on
  the placed layout (`make revision-ties-placed`). Release 3.0's route table
  compare is proved equal to release 2.0's (`make check-route-compare`, in
  CI).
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
  to its release 1.1 unit with the gates taken as enables (the 256x64 wrapper
  to itself with its gate as an enable), the OST with its four wrappers and
  their gates to itself with every gate held open, and each of 21 bad inputs
  (a register behind a wrong gate, a wrong or late enable, a memory gate that
  opens on reads alone) fails its proof (`make formal` and `make
  formal-cases`, both in CI). The receive
  link's `first_word` gate, which no locked run reaches, has a proof that
  fails on the mutants of its enable. Mutant 9 (link turn-taking after an
  idle cycle) is proved to keep the specification's turn-taking. Each gated
  group also asserts its release 1.1 write condition in simulation, and the
  random-start runs pass for all 12 seeds (`make check-random-start`).
- Flow from RTL to a routed, filled GDS with one command (`make gds`, about 5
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
of commit `1943d1f` (r45, the layout of r46): the
layout with its macros, cells and supply straps (top), the clk_core tree
(trunk nets yellow, leaf nets green, buffers red) over the macros, and the
spare clusters, numbered, all free (above). The clock gates are marked in the
first two.

### Open and known weaknesses

Nothing is open in sign-off, and `signoff/pending` is empty. Release 5.1
leaves these weaknesses:

- Chains of three or more adjacent accesses to one address stay below full
  rate at any round trip, although no scoreboard bank is over `SB_ENTRIES`:
  896 to 923 permille for chains of 3 and 716 to 760 for chains of 4 in
  study runs at 1.125 GHz (run record r44). The successor's send arbiter
  starts a send at most every third clk_core cycle. Release 4.1 and 5.0 have
  the same limit; the specification states it (review row N8), and the RTL
  was not changed for it.
- The resets after scan shift must keep the power-up order, `rst_core_n`
  released only after `rst_ring_n` has been low for its minimum time, or a
  random ring request or kept write can write a register (review row N7).
  The documents say so. The bench's `scan_shift` run resets all four at
  their minimum lengths, and the RTL has no chains to load a random state,
  so no run shows the hazard.
- The write replay's window is judged by the bench only on the side where
  the synchronizers resolve early. The late side (up to 159 ns after the
  last byte) rests on a unit bench that was not kept.
- Shift-mode insertion from scan_clk is 335.1 ps at SS to clk_rx1 and
  332.2 ps to clk_core, 14.9 ps under the 350 ps target. The cause found in
  release 5.0 (one buffer drives the scan inputs of all five root muxes
  wherever placement puts them, review row N2) was not changed.
- clk_core skew in func is 74.7 ps at SS against the 80 ps limit (63.2 ps in
  release 5.0), on the same tree scripts.
- The congestion over the east ROB pair (review row L4) is not gone. Release
  5.1's global route ends with 1,019 tracks of overflow on 1,007 gcell
  edges, against 663 for release 5.0's layout built the same way, around
  x = 190 to 198 um over the ROB. Detailed routing clears it with 0 router
  markers.
- The clean reads came after a layout had been built: release 5.0's after a
  routed floorplan trial (review rows M1 to M7), release 5.1's after a first
  layout of the change and a sign-off trial (rows N6 and N7).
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
- Sign-off's bench check takes twelve runs, so `bank_load`, `scan_shift`
  and `ring_reset_write` run from make. The first two also run as sign-off's
  extra bench, which a release run leaves out. `ring_reset_write` takes
  about 30 s in Verilator, more than sign-off's bench time for all runs, so
  it counts for neither coverage nor mutants.
- The abstract and pin positions of release 4.0 were not placed in a chip
  floorplan. The abstract is obstructed over the whole die, so the macro
  places of releases 5.0 and 5.1 do not show in it.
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
  the ROB's tie order between links (`prefer_link` stuck at 0, numbered 93
  in r45 and 92 in the test plan's runs) survives and is argued equivalent, and the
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
