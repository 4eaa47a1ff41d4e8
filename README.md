# dolerite-dmu

The design-memory access unit of an FPGA-prototyping interconnect chip. It
carries the emulated design's memory reads and writes from the router, over two
32 Gb/s serial links, to the chip that owns the memory, and returns read data
to the router in request order. Same-address accesses are ordered by an
8-bank scoreboard, 512 accesses can be in flight, lost or corrupted flits are
replayed from the outstanding-request table, and the design cycle advances
once every access of the cycle has returned. The block is one flat level,
`dmu`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 16 SRAM macros.

![dmu layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), the plan review
[doc/design_review.rst](doc/design_review.rst), the protocol models
[doc/models.rst](doc/models.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Status

**Release 2.0 cuts the workload power by clock gating, on release 1.1's
outline and pins.** Every memory clock pin is clocked only in the cycles in
which its port is used, and the register banks that are written in a small
share of cycles take clock gates in place of their hold muxes (*dmu
specification*, sections *Power* and *Clocks*). What the block does at its
ports is unchanged. The layout is a full rebuild (`make gds`) with every pin
placed from the committed abstract, so the abstract is byte-equal to that of
releases 1.0 and 1.1 and the frozen check keeps ports, pins, pin order and
outline against release 1.0's rebuilt layout.

The figures below come from the whole sign-off of commit `eec28e1`'s
layout, run r25 (`make signoff SIGNOFF_ARGS=--record`), which printed
`SIGNOFF PASS` (30 passed; N/A: antenna, levels, faults) with the power goal
judged (80.1 mW, at most 125) and the frozen check judged (ports, pins, pin
order and outline unchanged against release 1.0); the own checks, the slack
correlation, the abstract check and the Liberty check passed after it.
`signoff/pending` is empty.

**Release 2.0 is signed off.** `make signoff SIGNOFF_ARGS=--release`, run in
a fresh clone of commit `e5b078d` with an empty build folder and the locked
limits beside it, built the layout from the RTL, rebuilt release 1.0 from its
commit and printed `SIGNOFF PASS` (31 passed, the frozen, power goal and
record checks among them; N/A: antenna, levels, faults), and the own checks,
the slack correlation and the abstract and Liberty checks passed after it,
in 58 minutes (run r26). Its figures equal r25's. Later commits change
the floorplan check's lower utilization bound, with the identical DEF, and
documents.

| target | limit | measured | source |
|---|---|---|---|
| power at TT (workload activity) | at most 125 mW | 80.1 mW (release 1.1: 156.9), of which 66.9 mW macros (56 fixed by the specification) | sign-off power and goals, r25 |
| setup, func, SS / TT / FF | >= 0 | +36.0 / +285.7 / +324.6 ps | sign-off slack, r25 |
| hold, func, SS / TT / FF | >= 0 | +36.2 / +22.0 / +14.8 ps | sign-off slack, r25 |
| setup, shift, SS / TT / FF | >= 0 | +841.1 / +894.2 / +921.9 ps | sign-off slack, r25 |
| hold, shift, SS / TT / FF | >= 0 | +36.2 / +22.0 / +14.8 ps | sign-off slack, r25 |
| skew within each domain, func, worst corner | 80 ps | clk_core 51.2, clk_half 20.7, rx0 41.0, rx1 38.2, ring 11.1 | own clock check, r25 |
| insertion, func, SS | 350 ps, 420 for clk_half | clk_core 309.4, clk_half 360.8, rx0 153.4, rx1 163.7, ring 133.6 | own clock check, r25 |
| skew within each tree, shift, worst corner | 80 ps | 51.2 (clk_core) | own clock check, r25 |
| insertion from scan_clk, shift, SS | 350 ps, 420 to clk_half | 334.2 (clk_core), 329.9 (clk_half) | own clock check, r25 |
| clock-pin slew at TT | 60 ps | pass | sign-off clocks, r25 |
| electrical (slew, capacitance) | Liberty and SDC | pass | sign-off electrical, r25 |
| hold buffers and delay cells | under 10% of cell area | 6.78% | own cell census, r25 |
| SLVT cells | at most 32% | 5.86% | own cell census, r25 |
| static IR drop | 3% per rail | 1.27% (8.9 mV) | sign-off ir, r25 |
| accesses accepted per 1000 clk_half cycles | 1000 | 1000 | bench `test=workload`, r25 |
| request accepted to each header word at the TX pins | 10 clk_core cycles | 8 (first word), 9 (last word), worst over all runs | bench latency monitors, r25 |
| last ROB write of a design cycle to `lp_adv_valid` | 5 clk_core cycles | 4, worst over all runs (13 from the rx pins, bound 17) | bench latency monitors, r25 |
| coverage, lines / branches | 90% / 90% | 98.2% / 97.5% | sign-off coverage, r25 |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 19 of 20 | sign-off mutants, r25 |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass | sign-off, r25 |
| die area | at most 36,553 um2 | 36,552.6 um2 (376.056 x 97.200 um), abstract byte-equal to release 1.1 | sign-off goals, abstract check, r25 |
| utilization at floorplan | 52% at RTL freeze, outline frozen since | 48.6% (51.8% in release 1.1) | own floorplan check |
| ports, pins, pin order, outline | unchanged | 0 changes against release 1.0 | sign-off frozen, r25 |
| placed cells | estimate 50,000; corrected plan about 96,500 placed | 86,144 placed (66,779 synthesized; 96,715 and 80,871 in release 1.1) | sign-off placement, r25 |
| clock gates | | 277 (271 clk_core, 3 each clk_rx0 and clk_rx1) | RTL, pictures |
| Liberty models against the layout | 5 ps | within 5 ps at SS, TT and FF | own Liberty check, r25 |

Release 1.1 is still built by `make signoff` in a checkout of its commit
`385b4ef` (its record is [runs/r22_release_1_1.rst](runs/r22_release_1_1.rst)),
and release 1.0 by `make base` (its own commit's `make gds` at 8 threads, into
`build/base/`) or by `make signoff` in a checkout of `4bbfbc5` (record
[runs/r21_release_1_0.rst](runs/r21_release_1_0.rst)). The power of release
1.1 by unit and kind, and the plan that follows from it, are in
[runs/r24_power_1_1.rst](runs/r24_power_1_1.rst); release 2.0's runs and its
comparison with release 1.1 are in
[runs/r25_release_2_0.rst](runs/r25_release_2_0.rst).

The requirements' 50,000 placed cells was an estimate. The specification's
Area and outline section gives the corrected planned size, with cells and
flops by unit.

### Hold fixes by class

Own hold table on r25 with sign-off's extracted FF parasitics, worst FF hold
slack in the mode that times each class (func for the first two, shift for
the scan stitches), against release 1.1 (r22):

| class | hold cells | hold-fix area | share of cell area | worst FF hold slack | release 1.1 |
|---|---|---|---|---|---|
| core to half | 448 | 37.6 um2 | 0.28% | +25.6 ps | 410, 31.7 um2, +29.9 ps |
| macro pins | 1,249 | 103.7 um2 | 0.77% | +23.1 ps | 1,515, 122.4 um2, +18.1 ps |
| scan stitches | 9,260 | 717.7 um2 | 5.30% | +14.8 ps | 4,394, 333.7 um2, +17.7 ps |

All hold buffers together take 917.8 um2, 6.78% of the standard-cell area.
The scan stitches took twice as many hold buffers as in release 1.1; the
cause was not analysed.

### Closed

- Specification, interface description, review table and integration notes
  in `doc/`, with the protocol models (`make model`).
- RTL of the whole unit at full size, `SB_ENTRIES` = 6, with 277 clock gates.
  RTL freeze holds: the outline is a core of 371.736 x 92.880 um in a die of
  376.056 x 97.200 um.
- The gates' safety: each gated group asserts that its enable equals its
  release 1.1 write condition, and bench cases fail on a late memory gate
  enable, a queue slot gate shut on a pop and successor gates shut by a
  release (`make check-memory-gate-case`, `check-fifo-gate-case`,
  `check-successor-gate-case`, all in CI). The random-start runs pass for all
  12 seeds (`make check-random-start`).
- Flow from RTL to a routed, filled GDS with one command (`make gds`, about 5
  minutes on 7 threads), with a scripted ECO stage that repairs hold in both
  modes at SS, TT and FF on extracted wires and routes the changes.
- Clocks: each memory's gate sits at its pin edge and is fed from the tree
  net that brings the pin nearest its domain's mean, the divider's clock pin
  is the source of clk_half and is left out of clk_core skew, and in shift
  each functional tree is its own skew domain, fed from scan_clk at the middle
  of the south edge.
- Hand-off views (`make handoff`): abstract, netlists, SPEF, Liberty at SS, TT
  and FF, and both modes' SDC. The small views are committed in `views/` and
  sign-off holds them equal to the rebuilt ones. The abstract equals release
  1.1's (`make check-abstract-base`), and `make check-liberty` times each
  corner's model against the flat layout.

![clk_core tree](doc/clock_tree.png)

The pictures are written by `flow/picture.tcl` in `make gds` on r25: the
layout with its macros, cells and supply straps (top), and the clk_core tree
(trunk nets yellow, leaf nets green, buffers red) over the macros (above).
The clock gates are marked in both.

### Open and known weaknesses

Nothing is open in sign-off. These are weaknesses that stay with release 2.0:

- The test plan ([doc/test_plan.rst](doc/test_plan.rst)) maps each of the
  requirements' test rules to its run and lists the bench's weaknesses.
  Request latency is asserted only for uncontended accesses. Mutants 9 (link
  turn-taking after an idle cycle) and 92 (the ROB's tie order between links)
  survive and are argued equivalent in the test plan, not proven.
- The gate assertions restate each write condition apart from its enable, so
  they catch an edited enable but not a register behind the wrong gate, which
  equivalence covers. The memory gates have no assertion; only the late-enable
  case covers them. The `first_word` gate of `dmu_rx_link` is never reached
  with a start word while a flit is open in any locked run.
- The deepest gate enables come out of the scoreboard's one-cycle match loop
  (request queue slots, issue register) and are timed only by sign-off; the
  scoreboard entries' gates depend on the entries' own gated registers.
- The late-answer sweep finds the expiry from STAT_RESEND's step within 2
  cycles of its estimate from the pins. A re-send that leaves after its
  answer is caught only on an idle link or behind a newer access.
- Beyond the remote's response bound two failures remain, listed in the
  integration notes: a re-sent write can be overtaken by the next access on
  the other link, and an answer from before a core reset can be taken for a
  new access.
- The memories have typical-only timing and power views, so paths through
  them and the power figure are estimates (sign-off notes both). The power
  saving of the memory gates rests on those views, which charge every clock
  edge alike.
- The memory gates are placed by script at their macros' pin edges and
  balanced to their domain's mean register arrival, not to the particular
  registers that talk to each memory; the macro-pin hold class and sign-off
  timing cover the result. The register gates are placed by the placer with
  their registers, not by an explicit query.
- The layout repeats exactly only at 7 threads, the count that closed it.

## Building

Every result is rebuilt from the committed files and the installed tools.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench with coverage and mutants, the flow through detailed placement from the current RTL with its checks, equivalence of the placed netlist, the early sign-off and the own checks and bad-input cases that run on RTL and placement |
| `make signoff` | builds the layout from the RTL, rebuilds release 1.0 from its commit for the frozen pins and outline, builds the hand-off views, runs the sign-off command, then the project's own checks, the slack correlation and the abstract and Liberty checks |
| `make base` | release 1.0 rebuilt into `build/base/` and held to its record |
| `make handoff`, `views`, `check-liberty` | hand-off views, their copy into `views/`, the Liberty models against the layout |
| `make model` | the protocol models (outside CI) |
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
