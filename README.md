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

**Release 3.0 runs clk_core at 1.125 GHz (888.9 ps), the word clock of a
36 Gb/s lane pair, on release 2.0's outline, pins and pin order.** clk_half
and `clk_half_out` run at 562.5 MHz and the receive clocks at 1.125 GHz +100
ppm. What the block does per cycle and where the chip sees it are unchanged:
the same function, the same cycle counts at the ports, and an abstract
byte-equal to that of releases 1.0 to 2.0. Release 2.0's layout timed at the
new grade failed 132 endpoints at SS in eight classes (run r27). The route
table's range compare, a ripple chain about twenty cells deep, is now a tree
of 4-bit groups proved equal to release 2.0's, and the rest closed in the
layout: synthesis and repair at the new period, scan chains stitched by clock
gate, which took the stitch hold buffers from 9,260 to a fifth of that, and
the receive clocks' root cells placed by their pins (run r28). Each gated unit
is now proved equal to its release 1.1 unit with the gates as enables.

The figures below come from the whole sign-off of commit `c8bdf60`'s
layout, run r30 (`make signoff SIGNOFF_ARGS=--record`), which printed
`SIGNOFF PASS` (30 passed; N/A: antenna, levels, faults, record) with the
period goal judged (0.8889 ns, at most 0.8889), the power goal judged (82.5
mW, at most 125) and the frozen check judged (ports, pins, pin order and
outline unchanged against release 1.0); the own checks, the slack
correlation, the abstract check and the Liberty check passed after it.
`signoff/pending` is empty.

**Release 3.0 is signed off.** `make signoff SIGNOFF_ARGS=--release`, run in
a fresh clone of commit `ee6c979` with an empty build folder and the locked
limits beside it, built the layout from the RTL (the same DEF as r30),
rebuilt release 1.0 from its commit and printed `SIGNOFF PASS` (31 passed,
the frozen, goals and record checks among them; N/A: antenna, levels,
faults), and the own checks, the slack correlation and the abstract and
Liberty checks passed after it, in 52 minutes (run r31). Its figures equal
r30's. Later commits change only documents and the records.

| target | limit | measured | source |
|---|---|---|---|
| clk_core period | at most 0.8889 ns (goal) | 0.8889 ns, 1.125 GHz (release 2.0: 1.0 ns) | sign-off goals, r30 |
| power at TT (workload activity at 0.8889 ns) | at most 125 mW | 82.5 mW (release 2.0: 80.1 at 1.0 GHz), of which 67.9 mW macros (56 fixed by the specification) | sign-off power and goals, r30 |
| setup, func, SS / TT / FF | >= 0 | +76.8 / +247.7 / +292.7 ps | sign-off slack, r30 |
| hold, func, SS / TT / FF | >= 0 | +45.9 / +27.7 / +14.6 ps | sign-off slack, r30 |
| setup, shift, SS / TT / FF | >= 0 | +551.3 / +599.7 / +629.0 ps | sign-off slack, r30 |
| hold, shift, SS / TT / FF | >= 0 | +36.1 / +25.9 / +17.3 ps | sign-off slack, r30 |
| skew within each domain, func, worst corner | 80 ps | clk_core 56.6, clk_half 14.4, rx0 49.3, rx1 45.1, ring 4.5 | own clock check, r30 |
| insertion, func, SS | 350 ps, 420 for clk_half | clk_core 297.8, clk_half 285.0, rx0 168.9, rx1 176.2, ring 130.7 | own clock check, r30 |
| skew within each tree, shift, worst corner | 80 ps | 56.7 (clk_core) | own clock check, r30 |
| insertion from scan_clk, shift, SS | 350 ps, 420 to clk_half | 316.6 (clk_core), 299.9 (clk_half) | own clock check, r30 |
| clock-pin slew at TT | 60 ps | 38.4 ps | sign-off clocks, r30 |
| electrical (slew, capacitance) | Liberty and SDC | pass at SS, TT and FF in both modes | sign-off electrical, r30 |
| hold buffers and delay cells | under 10% of cell area | 2.62% (release 2.0: 6.78%) | own hold table, r30 |
| SLVT cells | at most 32% | 8.96% | own cell census, r30 |
| static IR drop | 3% per rail | 1.28% (9.0 mV) | sign-off ir, r30 |
| accesses accepted per 1000 clk_half cycles | 1000 | 1000 | bench `test=workload`, r30 |
| request accepted to each header word at the TX pins | 10 clk_core cycles | 8 (first word), 9 (last word), worst over all runs | bench latency monitors, r30 |
| last ROB write of a design cycle to `lp_adv_valid` | 5 clk_core cycles | 4, worst over all runs (14 from the rx pins, bound 17) | bench latency monitors, r30 |
| coverage, lines / branches | 90% / 90% | 98.2% / 97.5% | sign-off coverage, r30 |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 19 of 20 | sign-off mutants, r30 |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass | sign-off, r30 |
| die area | at most 36,553 um2 | 36,552.6 um2 (376.056 x 97.200 um), abstract byte-equal to release 2.0 | sign-off goals, abstract check, r30 |
| ports, pins, pin order, outline | unchanged | 0 changes against release 1.0 | sign-off frozen, r30 |
| placed cells | estimate 50,000; corrected plan about 96,500 placed | 79,457 placed (67,234 synthesized; 86,144 and 66,779 in release 2.0) | sign-off placement, r30 |
| clock gates | | 277 (271 clk_core, 3 each clk_rx0 and clk_rx1) | RTL |
| Liberty models against the layout | 5 ps | within 5 ps at SS, TT and FF | own Liberty check, r30 |

Releases 2.0 and 1.1 are still built by `make signoff` in a checkout of their
commits `e5b078d` (record [runs/r25_release_2_0.rst](runs/r25_release_2_0.rst))
and `385b4ef` ([runs/r22_release_1_1.rst](runs/r22_release_1_1.rst)), and
release 1.0 by `make base` (its own commit's `make gds` at 8 threads, into
`build/base/`) or by `make signoff` in a checkout of `4bbfbc5`
([runs/r21_release_1_0.rst](runs/r21_release_1_0.rst)). Release 2.0's layout
at the new grade is measured in
[runs/r27_grade_measure.rst](runs/r27_grade_measure.rst), and release 3.0's
runs and its comparison with release 2.0 are in
[runs/r28_release_3_0.rst](runs/r28_release_3_0.rst).

The requirements' 50,000 placed cells was an estimate. The specification's
Area and outline section gives the corrected planned size, with cells and
flops by unit.

### Hold fixes by class

Own hold table on r30 with sign-off's extracted FF parasitics, worst FF hold
slack in the mode that times each class (func for the first two, shift for
the scan stitches), against release 2.0 (r25):

| class | hold cells | hold-fix area | share of cell area | worst FF hold slack | release 2.0 |
|---|---|---|---|---|---|
| core to half | 106 | 9.0 um2 | 0.07% | +31.1 ps | 448, 37.6 um2, +25.6 ps |
| macro pins | 1,330 | 113.7 um2 | 0.88% | +18.6 ps | 1,249, 103.7 um2, +23.1 ps |
| scan stitches | 1,876 | 139.1 um2 | 1.07% | +17.3 ps | 9,260, 717.7 um2, +14.8 ps |

All hold buffers together take 340.2 um2, 2.62% of the standard-cell area.
Release 2.0's stitcher took every clock gate on a clock path for the clock
divider and chained flops across 277 gates' branches, each such stitch
losing the common-path credit of the derates; release 1.1 had 4,394 stitch
hold cells (333.7 um2), release 3.0 has less than half of that (run record
r28).

### Closed

- Specification, interface description, review table and integration notes
  in `doc/`, with the protocol models (`make model`).
- RTL of the whole unit at full size, `SB_ENTRIES` = 6, with 277 clock gates.
  RTL freeze holds: the outline is a core of 371.736 x 92.880 um in a die of
  376.056 x 97.200 um. Release 3.0's one RTL change, the route table's tree
  compare, was read against the specification before its first layout
  (review rows V1 to V5) and is proved equal to release 2.0's compare
  (`make check-route-compare`, in CI).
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
  equal to the rebuilt ones. The abstract equals release 2.0's (`make
  check-abstract-base`), and `make check-liberty` times each corner's model
  against the flat layout.
- `make path-classes` reports the setup endpoints near failing by class and
  unit pair in each mode and corner.

![clk_core tree](doc/clock_tree.png)

The pictures are written by `flow/picture.tcl` in `make gds` on r30: the
layout with its macros, cells and supply straps (top), and the clk_core tree
(trunk nets yellow, leaf nets green, buffers red) over the macros (above).
The clock gates are marked in both.

### Open and known weaknesses

Nothing is open in sign-off. These are weaknesses that stay with release 3.0:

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
| `make signoff` | builds the layout from the RTL, rebuilds release 1.0 from its commit for the frozen pins and outline, builds the hand-off views, runs the sign-off command, then the project's own checks, the slack correlation and the abstract and Liberty checks |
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
