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

**Release 1.1 is the release 1.0 layout with one functional ECO.** A late
answer that met its replay expiry in the same clk_core cycle left a stale
pending-send bit in release 1.0, and the old access was sent again after its
tag retired (*dmu specification*, section *Replay*, and T1 in the design
review). The RTL fix is one register's input in `dmu_replay`. `make patch`
carries it into release 1.0's routed and filled layout: it rebuilds release
1.0 from its commit `4bbfbc5` and holds it to the release's record and DEF
digest, synthesizes the new RTL, copies the changed register's cone in (40
cells, 19 of them buffers beside the tapped registers), places only the new
cells, repairs both modes on extracted wires and routes the touched nets.
No start cell moved or was removed, and the abstract is byte-equal to
release 1.0's.

The figures below come from the whole sign-off of the patched layout, run
r22, which printed `SIGNOFF PASS` with the frozen check judged against
release 1.0 (ports, pins, pin order, outline, placement and clock tree).
**Release 1.1 is signed off.** `make signoff SIGNOFF_ARGS=--release`, run in
a fresh clone of commit `385b4ef` with an empty build folder and the locked
limits beside it, rebuilt release 1.0 from its commit, patched it and printed
`SIGNOFF PASS` (31 passed, the frozen and record checks among them; N/A:
antenna, levels, faults), and the own checks, the slack correlation and the
abstract and Liberty checks passed after it, in 51 minutes (run r23). Its
figures equal r22's. `signoff/pending` is empty. Later commits change only
documents and records.

| target | limit | measured | source |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +24.5 / +279.3 / +323.7 ps (worst: `resend_valid` at SS) | sign-off slack, r22 |
| hold, func, SS / TT / FF | >= 0 | +48.2 / +30.2 / +15.1 ps | sign-off slack, r22 |
| setup, shift, SS / TT / FF | >= 0 | +543.0 / +594.5 / +624.0 ps | sign-off slack, r22 |
| hold, shift, SS / TT / FF | >= 0 | +31.3 / +19.0 / +15.5 ps | sign-off slack, r22 |
| skew within each domain, func, worst corner | 80 ps | clk_core 31.5, clk_half 6.1, rx0 46.3, rx1 16.1, ring 12.5 | own clock check, r22 |
| insertion, func, SS | 350 ps, 420 for clk_half | clk_core 262.2, clk_half 237.2, rx0 128.7, rx1 112.4, ring 150.8 | own clock check, r22 |
| skew within each tree, shift, worst corner | 80 ps | 46.5 (clk_rx0) | own clock check, r22 |
| insertion from scan_clk, shift, SS | 350 ps, 420 to clk_half | 284.2 (clk_core), 275.9 (clk_half) | own clock check, r22 |
| clock-pin slew at TT | 60 ps | pass | sign-off clocks, r22 |
| electrical (slew, capacitance) | Liberty and SDC | pass | sign-off electrical, r22 |
| hold buffers and delay cells | under 10% of cell area | 3.67% | own cell census, r22 |
| SLVT cells | at most 32% | 4.20% | own cell census, r22 |
| static IR drop | 3% per rail | 2.39% (16.8 mV) | sign-off ir, r22 |
| power (workload activity) | none | 156.9 mW, of which 122.8 mW macros (typical-only macro views) | sign-off power, r22 |
| accesses accepted per 1000 clk_half cycles | 1000 | 1000 | bench `test=workload`, r22 |
| request accepted to each header word at the TX pins | 10 clk_core cycles | 8 (first word), 9 (last word), worst over all runs | bench latency monitors, r22 |
| last ROB write of a design cycle to `lp_adv_valid` | 5 clk_core cycles | 4, worst over all runs (13 from the rx pins, bound 17) | bench latency monitors, r22 |
| coverage, lines / branches | 90% / 90% | 99.5% / 99.0% | sign-off coverage, r22 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | sign-off mutants, r22 |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass | sign-off, r22 |
| die area | at most 36,553 um2 | 36,552.6 um2 (376.056 x 97.200 um) | sign-off goals, r22 |
| utilization | 52% at floorplan | 51.8% at floorplan, 56.1% placed | own floorplan check, sign-off placement |
| placed cells | estimate 50,000; corrected plan 80,349 synthesized, about 96,500 placed | 96,715 placed (80,871 synthesized for 1.1) | specification, sign-off placement, r22 |
| ECO on release 1.0 | start cells unchanged | 40 added, 0 removed, 1 resized, 0 moved, 84 nets rerouted | sign-off frozen, r22 |
| Liberty models against the layout | 5 ps | 0.7 (SS), 0.6 (TT), 0.5 (FF) ps | own Liberty check, r22 |


Release 1.0 is still built by `make base` (its own commit's `make gds` at
8 threads, into `build/base/`), or by `make signoff` in a checkout of
`4bbfbc5`; its record is [runs/r21_release_1_0.rst](runs/r21_release_1_0.rst).
The ECO's run, its 1.0 against 1.1 comparison and the fix's review are in
[runs/r22_release_1_1.rst](runs/r22_release_1_1.rst).

The requirements' 50,000 placed cells was an estimate. The specification's
Area and outline section gives the corrected planned size, with cells and
flops by unit from a synthesis that keeps each unit's border: the successor
table and the ROB's per-tag state hold 7,693 flops, and their selects take
another 27,396 cells.

### Hold fixes by class

Own hold table on r22 with sign-off's extracted FF parasitics, worst FF hold
slack in the mode that times each class (func for the first two, shift for
the scan stitches):

| class | hold cells | hold-fix area | share of cell area | worst FF hold slack |
|---|---|---|---|---|
| core to half | 410 | 31.7 um2 | 0.22% | +29.9 ps |
| macro pins | 1,515 | 122.4 um2 | 0.85% | +18.1 ps |
| scan stitches | 4,394 | 333.7 um2 | 2.33% | +17.7 ps |

All hold buffers together take 525.7 um2, 3.67% of the standard-cell area.
The patch added no hold cell.

### Closed

- Specification, interface description, review table and integration notes
  in `doc/`, with the protocol models (`make model`).
- RTL of the whole unit at full size, `SB_ENTRIES` = 6. RTL freeze holds: the
  outline is a core of 371.736 x 92.880 um in a die of 376.056 x 97.200 um.
- The late-answer fix of release 1.1: the replay run sweeps the answer over
  the expiry and fails on release 1.0's timer (`make check-replay-case`), and
  the pipeline model's `pipeline_release_1_0` fails on the old rule.
- Flow from RTL to a routed, filled GDS with one command (`make gds`, about 6
  minutes on 8 threads), with a scripted ECO stage that repairs hold in both
  modes at SS, TT and FF on extracted wires and routes the changes, and the
  functional ECO on the released layout (`make patch`, 3.2 minutes after the
  6.1-minute rebuild of release 1.0).
- Clocks: the divider's clock pin is the source of clk_half and is left out of
  clk_core skew, every memory clock pin lies within 40 ps of its domain's mean,
  and in shift each functional tree is its own skew domain, fed from scan_clk
  at the middle of the south edge. The patch left the trees unchanged.
- Hand-off views (`make handoff`): abstract, netlists, SPEF, Liberty at SS, TT
  and FF, and both modes' SDC, rebuilt from the patched layout. The small
  views are committed in `views/` and sign-off holds them equal to the
  rebuilt ones. The abstract equals release 1.0's (`make
  check-abstract-base`), and `make check-liberty` times each corner's model
  against the flat layout.

![functional patch](doc/patch.png)

The pictures are written by `flow/picture.tcl` in `make patch` on r22: the
layout with its macros, cells and supply straps (top), the patch's 40 cells
and the nets they drive (above), and the clk_core tree (trunk nets yellow,
leaf nets green, buffers red) over the macros (below). The compare gates sit
beside the replay registers, and the long nets carry the ROB's answer tag
from the buffers beside its registers.

![clk_core tree](doc/clock_tree.png)

### Open and known weaknesses

Nothing is open in sign-off. These are weaknesses that stay with release 1.1:

- The test plan ([doc/test_plan.rst](doc/test_plan.rst)) maps each of the
  requirements' test rules to its run and lists the bench's weaknesses. One
  is a miss that stays in: from a random start state in the four-state
  simulator, 3 of 12 seeds (9, 11 and 12) end with `BENCH PASS` but exit 1,
  because the retire check in `dmu_rob` fires on the first clk_core edge,
  before the synchronized reset is known (`make check-random-start`, outside
  CI since it fails). The checks in `dmu_successor` and `dmu_fifo` now wait
  for the first reset, with an unchanged netlist. Request latency is asserted
  only for uncontended accesses. Mutants 9 (link turn-taking after an idle
  cycle) and 92 (the ROB's tie order between links) survive and are argued
  equivalent in the test plan, not proven.
- The late-answer sweep finds the expiry from STAT_RESEND's step within 2
  cycles of its estimate from the pins, so a timer that counted its expiry
  late by one or two cycles would pass. A re-send that leaves after its
  answer is caught only on an idle link or behind a newer access.
- Beyond the remote's response bound two failures remain, listed in the
  integration notes: a re-sent write can be overtaken by the next access on
  the other link, and an answer from before a core reset can be taken for a
  new access. Neither has a fix of the release 1.1 fix's size.
- The memories have typical-only timing views, so paths through them and the
  power figure are estimates (sign-off notes both).
- The patch logic is the synthesized cone as it comes (21 gates, with 19
  buffers beside the registers it taps), and the patch flow has been run on
  this one change only. Its sweep of dead gates removed nothing here, since
  the old input still drives other registers, so the sweep is unexercised.

## Building

Every result is rebuilt from the committed files and the installed tools.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench with coverage and mutants, the flow through detailed placement from the current RTL with its checks, equivalence of the placed netlist, the early sign-off and the own checks and bad-input cases that run on RTL and placement |
| `make signoff` | rebuilds release 1.0 from its commit, patches it with the current RTL, builds the hand-off views, runs the sign-off command on the patched layout, then the project's own checks, the slack correlation and the abstract and Liberty checks |
| `make base`, `make patch` | release 1.0 rebuilt into `build/base/` and held to its record; the functional ECO into `build/patch/`, with its counts |
| `make handoff`, `views`, `check-liberty` | hand-off views, their copy into `views/`, the Liberty models against the layout (pass `HANDOFF=build/patch/handoff HANDOFF_DB=build/patch/7_eco.odb HANDOFF_GDS=build/patch/final.gds` for the release layout) |
| `make model` | the protocol models (outside CI) |
| `make synth`, `place`, `cts`, `route`, `eco`, `gds` | single stages of the full flow from the current RTL, into `build/flow/` |

`build/` is not committed. The tools that run each step, and their versions,
are listed in [tools/README.rst](tools/README.rst). The project needs the
sign-off command `signoff`, which judges the design against the locked limits
in `signoff/dmu.limits.toml`; only its SIGNOFF PASS counts as signed off.
Open items stand in `signoff/pending` with their figures; it is empty at
release 1.1. `make signoff` needs the repository's history back to release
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
