# dolerite-dmu

The design-memory access unit of an FPGA-prototyping interconnect chip. It
carries the emulated design's memory reads and writes from the router, over two
32 Gb/s serial links, to the chip that owns the memory, and returns read data
to the router in request order. Same-address accesses are ordered by an
8-bank scoreboard, 512 accesses can be in flight, lost or corrupted flits are
replayed from the outstanding-request table, and the design cycle advances
once every access of the cycle has returned. The block is one flat level,
`dmu`, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C; 1.0 GHz up to release 2.0),
with 16 SRAM macros.

![dmu layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), the plan review
[doc/design_review.rst](doc/design_review.rst), the protocol models
[doc/models.rst](doc/models.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Status

**Release 4.1 is release 4.0's layout with a metal-only change that adds a
REVISION register.** Firmware can now tell the releases apart: a ring read
of 0xFF returns 0x41 (major 4 in bits 7:4, minor 1 in bits 3:0), where every
earlier release reads 0. The change was mapped onto release 4.0's spare
cells by a scripted stage on release 4.0's routed database, rebuilt from its
commit. No cell was added, removed, moved or resized, filler included, and
13 masks (M1 to M7, V1 to V6) are made again while every base mask is reused
(the specification's Metal-only change section, the integration notes'
Masks of release 4.1). Each value bit is a gate input on its cluster's tie
net, so a later metal release changes the value by moving one pin. Ports,
pins, outline, abstract, clocks, grade and every cycle count are release
4.0's.

The release is the layout that `make signoff` builds: release 4.0 rebuilt
from commit `223d180` (`make base40`, which must give the released DEF),
plus the ECO stage (`make metal`, into `build/metal/`). A layout of the 4.1
RTL by the full flow (`make place` or `make gds`, as `make ci` places it) is
not the release.

**Release 4.1 is signed off.** `make signoff SIGNOFF_ARGS=--release`, run in
a fresh clone of commit `086df26` with an empty build folder and the locked
limits beside it, rebuilt release 4.0 from its commit (the released DEF),
applied the ECO (the same DEF as r36) and printed `SIGNOFF PASS` (31 passed,
the frozen, equiv, rtl, goals and record checks among them; N/A: antenna,
levels, faults). The own checks, the slack correlation, both abstract
checks, the Liberty check at SS, TT and FF and the mask comparison with its
bad layouts passed after it, so the make command ended without error, in 53
minutes (run r37). The figures below come from the whole sign-off of the
same layout with `--record`, run r36 on commit `0ff01b1`, which failed only
the gate-level simulation of two bench runs at one random start; the bench
was mended before r37 (run record
[runs/r35_release_4_1.rst](runs/r35_release_4_1.rst)). Release 4.0 stays the
release of its masks. `signoff/pending` is empty.

| target | limit | measured | source |
|---|---|---|---|
| metal-only change | base layers, ports, pins, pin order and outline of release 4.0 | 0 changes each; cells added, removed, resized, moved 0; 50 nets rerouted | sign-off frozen, r36 |
| masks below the first metal | equal to release 4.0's | equal; M1 to M7 and V1 to V6 differ | own mask comparison, r36 |
| ECO netlist against the 4.1 RTL | equal | equiv 6 of 6, rtl 7 of 7 | sign-off equiv and rtl, r36 |
| abstract | as release 4.0's | byte-equal | own abstract check, r36 |
| die area | at most 30,000 um2 (goal), 36,553 (locked) | 29,849.3 um2 (339.120 x 88.020 um) | sign-off goals, r36 |
| ports and pin order | unchanged | 0 changes against release 4.0 (whose order is release 1.0's) | sign-off frozen, r36 |
| clk_core period | at most 0.8889 ns (goal) | 0.8889 ns, 1.125 GHz | sign-off goals, r36 |
| power at TT (workload activity at 0.8889 ns) | at most 125 mW | 82.3 mW, of which 68.0 mW macros | sign-off power and goals, r36 |
| setup, func, SS / TT / FF | >= 0 | +41.6 / +227.4 / +281.5 ps | sign-off slack, r36 |
| hold, func, SS / TT / FF | >= 0 | +47.0 / +32.7 / +17.4 ps | sign-off slack, r36 |
| setup, shift, SS / TT / FF | >= 0 | +534.9 / +586.2 / +616.5 ps | sign-off slack, r36 |
| hold, shift, SS / TT / FF | >= 0 | +23.0 / +15.3 / +13.8 ps | sign-off slack, r36 |
| the REVISION read path (`u_config.result_q[7:0]`), setup at SS | >= 0 | +100.0 ps (release 4.0: +180.3) | sign-off slack, r36 |
| skew within each domain, func, worst corner | 80 ps | clk_core 58.4, clk_half 12.1, rx0 45.2, rx1 42.7, ring 10.6 | own clock check, r36 |
| insertion, func, SS | 350 ps, 420 for clk_half | clk_core 294.3, clk_half 291.7, rx0 158.0, rx1 158.5, ring 132.1 | own clock check, r36 |
| skew within each tree, shift, worst corner | 80 ps | 58.4 (clk_core) | own clock check, r36 |
| insertion from scan_clk, shift, SS | 350 ps, 420 to clk_half | 330.2 (clk_core), 289.3 (clk_half) | own clock check, r36 |
| electrical (slew, capacitance) | Liberty and SDC | pass at SS, TT and FF in both modes | sign-off electrical, r36 |
| hold buffers and delay cells | under 10% of cell area | 3.00% | own hold table, r36 |
| SLVT cells | at most 32% | 4.68% | own cell census, r36 |
| static IR drop | 3% per rail | 1.50% VDD (10.5 mV), 1.18% VSS (8.2 mV) of 0.70 V; 1.67% and 1.31% of 0.63 V | sign-off ir, r36 |
| spare cells | every standard cell within about 25 um of a cluster | 23 used, 793 free; every cell within 24.56 um of a cluster's middle | own spare inventory, r36 |
| accesses accepted per 1000 clk_half cycles | 1000 | 1000 | bench `test=workload`, r36 |
| request accepted to each header word at the TX pins | 10 clk_core cycles | 8 (first word), 9 (last word), worst over all runs | bench latency monitors, r36 |
| last ROB write of a design cycle to `lp_adv_valid` | 5 clk_core cycles | 4, worst over all runs (13 from the rx pins, bound 17) | bench latency monitors, r36 |
| coverage, lines / branches | 90% / 90% | 98.2% / 97.5% | sign-off coverage, r36 |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 19 of 20 | sign-off mutants, r36 |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass | sign-off, r36 |
| Liberty models against the layout | 5 ps | within 0.6 ps at every port and corner | own Liberty check, r36 |

Release 4.0 is built by `make base40` (its own commit's `make gds` at 7
threads, into `build/base40/`) or by `make signoff` in a checkout of its
commit `223d180` ([runs/r33_release_4_0.rst](runs/r33_release_4_0.rst)),
release 3.0 by `make signoff` in a checkout of `ee6c979`
([runs/r28_release_3_0.rst](runs/r28_release_3_0.rst)), releases 2.0 and
1.1 in checkouts of `e5b078d`
([runs/r25_release_2_0.rst](runs/r25_release_2_0.rst)) and `385b4ef`
([runs/r22_release_1_1.rst](runs/r22_release_1_1.rst)), and release 1.0 by
`make base` (into `build/base/`) or by `make signoff` in a checkout of
`4bbfbc5` ([runs/r21_release_1_0.rst](runs/r21_release_1_0.rst)). Release
4.1's ECO, sign-off and comparison with release 4.0 are in
[runs/r35_release_4_1.rst](runs/r35_release_4_1.rst).

The requirements' 50,000 placed cells was an estimate. The specification's
Area and outline section gives the corrected planned size, with cells and
flops by unit, and release 4.0's outline and utilization.

### Hold fixes by class

Own hold table on r36 with sign-off's extracted FF parasitics, worst FF hold
slack in the mode that times each class (func for the first two, shift for
the scan stitches), against release 3.0 (r30). The hold cells are release
4.0's:

| class | hold cells | hold-fix area | share of cell area | worst FF hold slack | release 3.0 |
|---|---|---|---|---|---|
| core to half | 324 | 27.2 um2 | 0.21% | +27.5 ps | 106, 9.0 um2, +31.1 ps |
| macro pins | 1,456 | 123.6 um2 | 0.94% | +18.6 ps | 1,330, 113.7 um2, +18.6 ps |
| scan stitches | 2,191 | 162.2 um2 | 1.24% | +17.8 ps | 1,876, 139.1 um2, +17.3 ps |

All hold buffers together take 393.6 um2, 3.00% of the standard-cell area.

### Closed

- Specification, interface description, review table and integration notes
  in `doc/`, with the protocol models (`make model`).
- RTL of the whole unit at full size, `SB_ENTRIES` = 6, with 277 clock gates.
  Release 4.1's one change, REVISION in the register block's read mux, was
  read against the specification from a clean start before its layout
  (review rows W1 to W5). `make formal-revision` proves that every other
  access equals release 4.0's and that 0xFF reads 0x41, and the ring run's
  REVISION check fails on release 4.0's RTL (`make check-revision-case`),
  both in CI. Release 3.0's route table compare is proved equal to release
  2.0's (`make check-route-compare`, in CI).
- Metal-only ECO (`make metal`): `flow/revision.tcl` lists the change's 19
  gates by function and source, and `flow/spare_eco.tcl` maps them onto free
  spares by form and distance, moves their pins off the tie nets, routes only
  the touched nets and writes the DEF, netlist and GDS. Release 4.0 is rebuilt
  from its commit and held to its DEF digest first (`make base40`). `make
  check-masks` compares the GDS with release 4.0's layer by layer and fails
  on a moved or swapped cell (`make check-masks-case`).
- Floorplan for the 334.800 x 83.700 um core, planned from the data flow
  with each choice and the requirements' three known risks in the
  specification, judged in five floorplans at placement and global route
  before the first detailed route (run r32). The scripts find the macros by
  master, the elastic buffers' links by their write clocks and the links'
  pins by name, and re-space the pins from release 3.0's abstract.
- Spare cells (`flow/spares.tcl`): 51 clusters of 16 cells (inverters,
  buffers, NAND2, NOR2, AOI22, OAI22, XOR2, AO22, a flop and two tie cells),
  placed after global placement in the free sites nearest each grid point,
  inputs tied, outputs open, kept from every repair and ECO round. `make
  spares` checks them against the plan on any stage, reports used and free
  cells and the reach to the nearest free spare of each kind, holds every
  spare to its base layout's cell and place, and fails on its five bad
  layouts (`make spares-case`, in CI on the placed layout).
- The gates: each gated unit and memory wrapper is proved sequentially equal
  to its release 1.1 unit with the gates taken as enables, and each of 20 bad
  inputs (a register behind a wrong gate, a wrong or late enable) fails its
  proof (`make formal` and `make formal-cases`, both in CI). The receive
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
  and fails on six damaged abstracts (in CI), and `make
  check-abstract-release` holds it byte for byte to release 4.0's. `make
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
  unit pair in each mode and corner.

![clk_core tree](doc/clock_tree.png)

![spare cells](doc/spares.png)

The pictures are written by `flow/picture.tcl` in `make metal` on r36 (the
layout and the tree are release 4.0's): the layout with its macros, cells and
supply straps (top), the clk_core tree (trunk nets yellow, leaf nets green,
buffers red) over the macros, and the spare clusters, numbered, with the 23
spares of the ECO in clusters 1 to 4 drawn in yellow and labelled (above).
The clock gates are marked in the first two.

### Open and known weaknesses

Nothing is open in sign-off. Release 4.1 leaves these weaknesses:

- The ECO took the and-or spares of clusters 1 to 4, so the cells around
  `u_config`, 5.6% of all standard cells, now lie more than 25 um from a
  free mux2 or aoi22 (51 um at worst), and a patch of release 1.1's size
  there would find fewer cells within reach (review row L3).
- The REVISION read path lost 43 to 101 ps of setup at SS, to +100.0 ps,
  since bits 4 to 7 sit on spares 29 to 34 um from their aims (review row
  L2). A third form of the bit gate (one inv, two nand2) that fits clusters
  2 and 3 was not tried.
- Sign-off takes the static drop as a share of 0.70 V. At the slow corner's
  0.63 V the 3% bar is 18.9 mV, which the 10.5 mV drop also meets.
- Setup at SS has 41.6 ps where release 3.0 had 76.8 ps. The worst paths are
  logic inside one unit (a transmit link's queue read, the successor table's
  search), which the denser core placed less well.
- Link 1's receive registers spread from its elastic buffers toward the ROB
  and the core's link logic in the west half, so their 128 read-data nets
  cross the east ROB macro, where only M6 runs east and west. Global routing
  closed at 108% of the detailed router's capacity in the tightest cell, over
  that macro (runs r32 and r33, review row L4).
- The abstract and pin positions of release 4.0 were not placed in a chip
  floorplan.
- Release 4.0's floorplan was read from a clean start after its layout, not
  before (review rows L1 to L12).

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
  11 to 77 ps off within the 30 um feed reach. Placing each register gate at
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
| `make ci` | the test command: testbench with coverage and mutants, the flow through detailed placement from the current RTL with its checks, equivalence of the placed netlist, the early sign-off, the own checks and bad-input cases that run on RTL and placement, and the proofs with their bad inputs |
| `make signoff` | rebuilds release 4.0 from its commit, applies the spare ECO, synthesizes the RTL for the equivalence check, builds the hand-off views, holds the abstract to release 4.0's and to release 3.0's pin order, runs the sign-off command, then the project's own checks (the spare inventory among them), the slack correlation, the Liberty check and the mask comparison |
| `make base40`, `metal`, `check-masks`, `check-masks-case` | release 4.0 rebuilt into `build/base40/` and held to its DEF digest; the ECO stage into `build/metal/`; the mask comparison and its bad GDS |
| `make spares`, `spares-case`, `spares-stages` | the spare inventory on a layout, its bad layouts, and every stage from global placement on |
| `make check-abstract-order`, `pin-table` | the abstract against release 3.0's pin edges, layers and order; the integration notes' pin table |
| `make base` | release 1.0 rebuilt into `build/base/` and held to its record |
| `make handoff`, `views`, `check-liberty` | hand-off views, their copy into `views/`, the Liberty models against the layout |
| `make model` | the protocol models (outside CI) |
| `make formal`, `formal-cases`, `check-route-compare`, `formal-revision` | the gated units against release 1.1, the turn-taking and `first_word` proofs, the route table against release 2.0, the register file against release 4.0, and their bad inputs |
| `make path-classes` | setup endpoints near failing by class and unit pair, each mode and corner, on a given layout and extraction |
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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, spare ECO and GDS scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `views/` | hand-off abstract, Liberty and SDC, written by `make handoff views` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
| `tests/fixtures/` | earlier releases' RTL, for the proofs |
| `formal/` | proofs of the gated units, the link turn-taking, the receive link's first word and the register file |
