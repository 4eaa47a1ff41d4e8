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

**Release 4.0 is release 3.0's design on an outline 18% smaller, with spare
cells for metal-only changes.** The chip's next revision stacks the four
units in a shorter column and gives each a smaller strip, so the die is
339.120 x 88.020 um (29,849.3 um2, at most 30,000) where release 3.0's is
376.056 x 97.200 um. The RTL, function, cycle counts, clocks and the 1.125
GHz grade are release 3.0's, and the ports stand on the same edges in the
same order at new positions. The floorplan was planned again for the
shorter strip (the specification's Floorplan section, run r32): the OST
stays on the router edge in two groups that clear the reorder buffer, which
moves to the middle of the PHY edge, and each link's elastic buffers stand
over its pins with rows for the pin registers between them. 816 spare cells
in 51 clusters put every standard cell within 25 um of a cluster (the
specification's Spare cells section). Release 3.0 stays the release for the
present chip and is built from its commit `ee6c979`.

The figures below come from the whole sign-off of commit `9f87e1f`'s
layout, run r33 (`make signoff SIGNOFF_ARGS=--record`), which printed
`SIGNOFF PASS` (30 passed; N/A: antenna, levels, faults, record) with the die
area goals (29,849 um2, at most 30,000 and 36,553), the period goal (0.8889
ns) and the power goal (82.3 mW, at most 125) judged, and the frozen check
judged (ports and pin order unchanged against release 1.0). The own checks,
the slack correlation and the abstract check passed after it. The Liberty
check passed at TT and FF and failed at SS on one port (see below).
`signoff/pending` is empty.

**Release 4.0 is signed off.** `make signoff SIGNOFF_ARGS=--release`, run in
a fresh clone of commit `223d180` with an empty build folder and the locked
limits beside it, built the layout from the RTL (the same DEF as r33),
rebuilt release 1.0 from its commit and printed `SIGNOFF PASS` (31 passed,
the frozen, goals and record checks among them; N/A: antenna, levels,
faults). The own checks, the slack correlation and the abstract check passed
after it, and the Liberty check failed at SS on the same port as in r33, so
the make command ended with that miss, in 56 minutes (run r34). Later commits
change only documents and the records.

| target | limit | measured | source |
|---|---|---|---|
| die area | at most 30,000 um2 (goal), 36,553 (locked) | 29,849.3 um2 (339.120 x 88.020 um; release 3.0: 36,552.6) | sign-off goals, r33 |
| ports and pin order | unchanged | 0 changes against release 1.0; abstract on release 3.0's edges, layers and order | sign-off frozen, abstract check, r33 |
| clk_core period | at most 0.8889 ns (goal) | 0.8889 ns, 1.125 GHz | sign-off goals, r33 |
| power at TT (workload activity at 0.8889 ns) | at most 125 mW | 82.3 mW (release 3.0: 82.5), of which 68.0 mW macros (56 fixed by the specification) | sign-off power and goals, r33 |
| setup, func, SS / TT / FF | >= 0 | +41.6 / +227.4 / +281.5 ps | sign-off slack, r33 |
| hold, func, SS / TT / FF | >= 0 | +47.0 / +32.2 / +17.4 ps | sign-off slack, r33 |
| setup, shift, SS / TT / FF | >= 0 | +534.3 / +586.1 / +616.9 ps | sign-off slack, r33 |
| hold, shift, SS / TT / FF | >= 0 | +23.7 / +15.4 / +13.4 ps | sign-off slack, r33 |
| skew within each domain, func, worst corner | 80 ps | clk_core 58.4, clk_half 12.1, rx0 45.2, rx1 42.7, ring 10.5 | own clock check, r33 |
| insertion, func, SS | 350 ps, 420 for clk_half | clk_core 294.3, clk_half 291.7, rx0 158.0, rx1 158.5, ring 131.8 | own clock check, r33 |
| skew within each tree, shift, worst corner | 80 ps | 58.4 (clk_core) | own clock check, r33 |
| insertion from scan_clk, shift, SS | 350 ps, 420 to clk_half | 330.2 (clk_core), 289.3 (clk_half) | own clock check, r33 |
| clock-pin slew at TT | 60 ps | 42.1 ps | sign-off clocks, r33 |
| electrical (slew, capacitance) | Liberty and SDC | pass at SS, TT and FF in both modes | sign-off electrical, r33 |
| hold buffers and delay cells | under 10% of cell area | 3.00% (release 3.0: 2.62%) | own hold table, r33 |
| SLVT cells | at most 32% | 4.68% (release 3.0: 8.96%) | own cell census, r33 |
| static IR drop | 3% per rail | 1.50% VDD (10.5 mV), 1.18% VSS | sign-off ir, r33 |
| spare cells | every standard cell within about 25 um of a cluster, about 1% of cell area | 816 cells in 51 clusters, 90.0 um2 (0.69%), farthest cell 24.56 um | own spare inventory, r33 |
| accesses accepted per 1000 clk_half cycles | 1000 | 1000 | bench `test=workload`, r33 |
| request accepted to each header word at the TX pins | 10 clk_core cycles | 8 (first word), 9 (last word), worst over all runs | bench latency monitors, r33 |
| last ROB write of a design cycle to `lp_adv_valid` | 5 clk_core cycles | 4, worst over all runs (13 from the rx pins, bound 17) | bench latency monitors, r33 |
| coverage, lines / branches | 90% / 90% | 98.2% / 97.5% | sign-off coverage, r33 |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 19 of 20 | sign-off mutants, r33 |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass | sign-off, r33 |
| placed cells | estimate 50,000; corrected plan about 96,500 placed | 80,555 placed, 816 of them spares (67,234 synthesized) | own cell census, r33 |
| Liberty models against the layout | 5 ps | within 0.4 ps at every port but `lp_rsp_ready` hold at SS, 5.3 ps (listed miss) | own Liberty check, r33 |

Release 3.0 is still built by `make signoff` in a checkout of its commit
`ee6c979` (record [runs/r28_release_3_0.rst](runs/r28_release_3_0.rst)),
releases 2.0 and 1.1 in checkouts of `e5b078d`
([runs/r25_release_2_0.rst](runs/r25_release_2_0.rst)) and `385b4ef`
([runs/r22_release_1_1.rst](runs/r22_release_1_1.rst)), and release 1.0 by
`make base` (its own commit's `make gds` at 8 threads, into `build/base/`) or
by `make signoff` in a checkout of `4bbfbc5`
([runs/r21_release_1_0.rst](runs/r21_release_1_0.rst)). Release 4.0's
floorplans are compared in
[runs/r32_floorplan_4_0.rst](runs/r32_floorplan_4_0.rst), and its layout,
sign-off and comparison with release 3.0 are in
[runs/r33_release_4_0.rst](runs/r33_release_4_0.rst).

The requirements' 50,000 placed cells was an estimate. The specification's
Area and outline section gives the corrected planned size, with cells and
flops by unit, and release 4.0's outline and utilization.

### Hold fixes by class

Own hold table on r33 with sign-off's extracted FF parasitics, worst FF hold
slack in the mode that times each class (func for the first two, shift for
the scan stitches), against release 3.0 (r30):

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
  RTL freeze holds: release 4.0 has release 3.0's RTL unchanged. Release
  3.0's one RTL change, the route table's tree compare, was read against the
  specification before its first layout (review rows V1 to V5) and is proved
  equal to release 2.0's compare (`make check-route-compare`, in CI).
- Floorplan for the 334.800 x 83.700 um core, planned from the data flow
  with each choice and the requirements' three known risks in the
  specification, judged in five floorplans at placement and global route
  before the first detailed route (run r32). The scripts find the macros by
  master, the elastic buffers' links by their write clocks and the links'
  pins by name, and re-space the pins from release 3.0's abstract.
- Spare cells (`flow/spares.tcl`): 51 clusters of 16 cells (inverters,
  buffers, NAND2, NOR2, AOI22, OAI22, XOR2, AO22, a flop and two tie cells),
  placed after global placement in the free sites nearest each grid point,
  inputs tied, outputs open, kept from every repair and ECO round. They are
  there so that a fault found after the base masks can be mended in metal
  alone. `make spares` checks them against the plan on any stage and fails
  on its three bad layouts (`make spares-case`, in CI on the placed layout).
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
  and fails on six damaged abstracts (in CI). `make pin-table` writes the
  integration notes' pin table, and `make check-liberty` times each corner's
  model against the flat layout.
- `make path-classes` reports the setup endpoints near failing by class and
  unit pair in each mode and corner.

![clk_core tree](doc/clock_tree.png)

![spare cells](doc/spares.png)

The pictures are written by `flow/picture.tcl` in `make gds` on r33: the
layout with its macros, cells and supply straps (top), the clk_core tree
(trunk nets yellow, leaf nets green, buffers red) over the macros, and the
spare clusters, numbered (above). The clock gates are marked in the first
two.

### Open and known weaknesses

Nothing is open in sign-off. Release 4.0 adds these misses and weaknesses:

- The Liberty check fails at SS on one port: the model reads the hold check
  at `lp_rsp_ready` 5.3 ps short of the flat layout (3.0 ps at TT), against
  a tolerance of 5 ps. The difference is on the safe side and the other 511
  ports agree within 0.4 ps; its cause was not found (run record r33).
- Setup at SS has 41.6 ps where release 3.0 had 76.8 ps. The worst paths are
  logic inside one unit (a transmit link's queue read, the successor table's
  search), which the denser core placed less well.
- Link 1's receive registers spread from its elastic buffers toward the ROB
  and the core's link logic in the west half, and their 128 read-data nets
  crowd the rows east of the ROB. Global routing closed there at 108% of the
  detailed router's capacity in the tightest cell (run r32).
- The spare inventory measures the reach to a cluster's middle, not to the
  nearest spare of a kind; near the core's corners only three clusters lie
  within 50 um. No metal-only repair was tried with the spares.
- The new abstract and pin positions were not placed in a chip floorplan.

These weaknesses stay from release 3.0:

- The locked bench measures the advance latency only at a clk_core period of
  1.0 ns in the four-state simulator (review row V1): its remote model sets
  its receive period back to 1.0 ns after the bench has set it. Its runs
  therefore keep the periods it was written for (1.0 and 0.9999 ns, the
  grade's ratio), with the grade as the timing target; the power workload
  runs at 0.8889 ns.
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
| `make signoff` | builds the layout from the RTL, rebuilds release 1.0 from its commit for the frozen ports and pin order, builds the hand-off views, holds the abstract to release 3.0's pin order, runs the sign-off command, then the project's own checks (the spare inventory among them), the slack correlation and the Liberty check |
| `make spares`, `spares-case`, `spares-stages` | the spare inventory on a layout, its bad layouts, and every stage from global placement on |
| `make check-abstract-order`, `pin-table` | the abstract against release 3.0's pin edges, layers and order; the integration notes' pin table |
| `make base` | release 1.0 rebuilt into `build/base/` and held to its record |
| `make handoff`, `views`, `check-liberty` | hand-off views, their copy into `views/`, the Liberty models against the layout |
| `make model` | the protocol models (outside CI) |
| `make formal`, `formal-cases`, `check-route-compare` | the gated units against release 1.1, the turn-taking and `first_word` proofs, the route table against release 2.0, and their bad inputs |
| `make path-classes` | setup endpoints near failing by class and unit pair, each mode and corner, on a given layout and extraction |
| `make fixtures` | rewrites the earlier releases' RTL that the proofs compare with, from their commits |
| `make synth`, `place`, `cts`, `route`, `eco`, `gds` | single stages of the full flow from the current RTL, into `build/flow/` |

`build/` is not committed. The tools that run each step, and their versions,
are listed in [tools/README.rst](tools/README.rst). The project needs the
sign-off command `signoff`, which judges the design against the locked limits
in `signoff/dmu.limits.toml`; only its SIGNOFF PASS counts as signed off.
Open items stand in `signoff/pending` with their figures. `make signoff` needs the repository's history back to release
1.0's commit, and stops with a message where it is missing.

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
| `formal/` | proofs of the gated units, the link turn-taking and the receive link's first word |
