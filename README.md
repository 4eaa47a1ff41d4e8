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

**Release 5.0 is signed off: the release run r43, `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of commit `0e9b338` with an empty
build folder, printed `SIGNOFF PASS`** (31 passed; not applicable: antenna,
levels, faults; 58.5 min), with `signoff/pending` empty, and the own checks,
the bank-load run, the slack correlation, the abstract order and the Liberty
check at SS, TT and FF passed after it, and make ended without error. It wrote the same DEF as run r39 (sha256 `08f0a371...`),
the layout of commit `4ec87ba`. Release 5.0 replaces release 4.1 as the
signed-off release.

**Release 5.0 moves the outstanding-request table from eight 128-word
memories to four `fakeram_256x64`, on release 4.0's outline, ports, pins
and pin order.** The block now holds 12 memories. The OST has two banks on
tag[0], each two 256-word memories (words A and B) read together, chosen
from the specification's bank budget over four banks of one memory read in
two cycles (the specification's Outstanding-request table section).
Everything at the ports is release 4.1's except REVISION, which reads 0x50,
each bit from its own tie cell so that a later metal release can change it.
The floorplan is new: each bank's pair stands at one end of the PHY edge,
chosen from eleven floorplans judged at placement and global route
([runs/r38_floorplan_5_0.rst](runs/r38_floorplan_5_0.rst)).

Release 5.0's first sign-off (runs r39 and r40) left power, ir and the power
goal open, since the locked limits then gave a memory power to
`fakeram7_128x64`, the OST memory of release 4.0 that release 5.0 does not
hold, and sign-off refused it ("power.macro_mw: fakeram7_128x64 must be a
macro of the layout, with a power above zero"). That was a fault of the
limits, not of sign-off. The corrected limits give power only to the three
memories of the layout, and sign-off's own power and ir checks now judge
the block; the own stand-ins are gone.

The figures below come from r43 (commit `0e9b338`), whose layout is
r39's; the later commits change only the proofs, the documents and the
records. The run records are [runs/r41_signoff_5_0.rst](runs/r41_signoff_5_0.rst)
and [runs/r39_release_5_0.rst](runs/r39_release_5_0.rst), with the
comparison to release 4.1 in [runs/r43_compare.rst](runs/r43_compare.rst).

| target | limit | measured | source |
|---|---|---|---|
| outline, ports, pins, pin order | release 4.0's | 0 changes each | sign-off frozen, r43 |
| abstract | release 4.0's pins, order and outline | same file as release 4.0's; pin order passes | own abstract order check, r43 |
| memories | OST in four `fakeram_256x64` | 12 memories, 4,869 um2 (16 and 4,949 um2 in release 4.1) | layout, r43 |
| netlist against the RTL | equal | equiv 6 of 6, rtl 7 of 7 | sign-off equiv and rtl, r43 |
| die area | at most 30,000 um2 (goal), 36,553 (locked) | 29,849.3 um2 (339.120 x 88.020 um) | sign-off goals, r43 |
| clk_core period | at most 0.8889 ns (goal) | 0.8889 ns, 1.125 GHz | sign-off goals, r43 |
| power at TT (workload activity at 0.8889 ns) | at most 125 mW | 65.39 mW, of which 51.47 mW memories (40.0 mW the adders) | sign-off power and goals, r43 |
| setup, func, SS / TT / FF | >= 0 | +28.7 / +210.6 / +269.4 ps | sign-off slack, r43 |
| hold, func, SS / TT / FF | >= 0 | +42.2 / +28.4 / +15.2 ps | sign-off slack, r43 |
| setup, shift, SS / TT / FF | >= 0 | +493.9 / +594.2 / +621.8 ps | sign-off slack, r43 |
| hold, shift, SS / TT / FF | >= 0 | +32.1 / +22.5 / +13.9 ps | sign-off slack, r43 |
| skew within each domain, func, worst corner | 80 ps | clk_core 63.2, clk_half 22.8, rx0 45.2, rx1 43.5, ring 8.9 | own clock check, r43 |
| insertion, func, SS | 350 ps, 420 for clk_half | clk_core 293.9, clk_half 313.2, rx0 135.7, rx1 150.3, ring 140.8 | own clock check, r43 |
| skew within each tree, shift, worst corner | 80 ps | 63.2 (clk_core) | own clock check, r43 |
| insertion from scan_clk, shift, SS | 350 ps, 420 to clk_half | 343.7 (clk_core), 323.7 (clk_half) | own clock check, r43 |
| electrical (slew, capacitance) | Liberty and SDC | pass at SS, TT and FF in both modes | sign-off electrical, r43 |
| hold buffers and delay cells | under 10% of cell area | 2.64% | own hold table, r43 |
| SLVT cells | at most 32% | 9.14% | own cell census, r43 |
| static IR drop | 3% per rail | 8.70 mV VDD, 8.41 mV VSS: 1.24% and 1.20% of sign-off's 0.70 V | sign-off ir, r43 |
| spare cells | 51 clusters, all free, every cell within about 25 um | 816 free, 0 used; every standard cell within 24.53 um of a cluster | own spare inventory, r43 |
| accesses accepted per 1000 clk_half cycles | 1000 | 1000, and 1000 in the bank-load run | bench `test=workload`, r43; `make check-bank-load` |
| request accepted to each header word at the TX pins | 10 clk_core cycles | 8 (first word), 9 (last word), worst over all runs | bench latency monitors, r43 |
| last ROB write of a design cycle to `lp_adv_valid` | 5 clk_core cycles | 4, worst over all runs (14 from the rx pins, bound 17) | bench latency monitors, r43 |
| coverage, lines / branches | 90% / 90% | 98.2% / 97.5% | sign-off coverage, r43 |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 19 of 20 | sign-off mutants, r43 |
| routing, DRC, LVS | no marker, M1 to M7 | 0 router markers, DRC and LVS pass | sign-off, r43 |
| Liberty models against the layout | 5 ps | pass at every port and corner | own Liberty check, r43 |

Release 4.1 is built by `make signoff` in a checkout of its commit `086df26`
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

Own hold table on r43 with sign-off's extracted FF parasitics, worst FF hold
slack in the mode that times each class (func for the first two, shift for
the scan stitches), against release 4.1 (r37):

| class | hold cells | hold-fix area | share of cell area | worst FF hold slack | release 4.1 |
|---|---|---|---|---|---|
| core to half | 234 | 20.1 um2 | 0.15% | +28.4 ps | 324, 27.2 um2, +27.5 ps |
| macro pins | 1,159 | 101.7 um2 | 0.78% | +20.1 ps | 1,456, 123.6 um2, +18.6 ps |
| scan stitches | 1,852 | 136.6 um2 | 1.05% | +17.6 ps | 2,191, 162.2 um2, +17.8 ps |

All hold buffers together take 342.8 um2, 2.64% of the standard-cell area.
The macro-pin class has 920 endpoints where release 4.1 had 1,200, since
the OST has four memories where it had eight.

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
  0xFF reads 0x50 and every other access equals release 4.1's. The ring run's
  REVISION check fails on release 4.0's RTL (`make check-revision-case`), and
  `make check-revision-ties` finds each bit's own tie cell in the layout and
  fails with bit 4's cell of the other kind. All run in CI, the tie check on
  the placed layout (`make revision-ties-placed`). Release 3.0's route table
  compare is proved equal to release 2.0's (`make check-route-compare`, in
  CI).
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

The pictures are written by `flow/picture.tcl` in `make gds` on r39 (the
layout of r43): the
layout with its macros, cells and supply straps (top), the clk_core tree
(trunk nets yellow, leaf nets green, buffers red) over the macros, and the
spare clusters, numbered, all free (above). The clock gates are marked in the
first two.

### Open and known weaknesses

Nothing is open in sign-off, and `signoff/pending` is empty. Release 5.0
leaves these weaknesses:

- Setup at SS has 28.7 ps where release 4.1 had 41.6 ps. The worst path lies
  inside the ROB (`retire_sequence` to `head_done`).
- The congestion over the east ROB pair (review row L4) is lower but not
  gone: 275 tracks of global-route overflow there against 436 in release 4.0,
  108% in the tightest cell, on the ROB's top edge. Fences that cleared it
  moved it to the ROB's middle (run r38).
- Shift-mode insertion from scan_clk to clk_core is 343.7 ps at SS, 6.3 ps
  under its 350 ps target and 13.5 ps more than in release 4.1. 10.2 ps of
  it come from the one buffer that drives the scan inputs of all five root
  muxes wherever placement puts them, and 3.3 ps from a memory gate behind a
  heavily loaded buffer (review row N2, run record r41 to r43). The layout
  was not changed for it.
- The clean read came after a floorplan trial had been routed for a slack
  check, not before every full layout (review rows M1 to M7).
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
- Sign-off's bench check takes twelve runs, so `bank_load` runs from make and
  as sign-off's extra bench, which a release run leaves out.
- The abstract and pin positions of release 4.0 were not placed in a chip
  floorplan. The abstract is obstructed over the whole die, so release 5.0's
  new macro places do not show in it.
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
  Request latency is asserted only for uncontended accesses. Mutant 92 (the
  ROB's tie order between links) survives and is argued equivalent, and the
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
| `make ci` | the test command: testbench with coverage and mutants, the bank-load run with its bad inputs and mutants, the drain bench, the flow through detailed placement from the current RTL with its checks, equivalence of the placed netlist, the early sign-off, the own checks and bad-input cases that run on RTL and placement (the spare inventory and the REVISION ties among them), and the proofs with their bad inputs |
| `make signoff` | builds the layout from the RTL, rebuilds release 4.0 from its commit for the frozen outline and pins, builds the hand-off views, holds the abstract to release 3.0's pin order, runs the bank-load run and the sign-off command, then the project's own checks on the final layout (the spare inventory and the REVISION ties among them), the slack correlation and the Liberty check |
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
