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

**Release 1.0 is signed off.** `make signoff SIGNOFF_ARGS=--release`, run in a
fresh clone of commit `4bbfbc5` with an empty build folder, rebuilt the layout
from the RTL and printed `SIGNOFF PASS`, and the project's own checks and the
slack correlation passed after it (run r21, record in
[runs/r21_release_1_0.rst](runs/r21_release_1_0.rst)). `signoff/pending` is
empty. Later commits change only documents and records. The layout is the same
as run r20's, whose closure work is recorded in
[runs/r13_clock_sources_and_eco.rst](runs/r13_clock_sources_and_eco.rst).
The figures below come from r21 unless named otherwise.

| target | limit | measured | source |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +36.2 / +279.4 / +323.7 ps | sign-off slack, r21 |
| hold, func, SS / TT / FF | >= 0 | +48.2 / +30.2 / +15.1 ps | sign-off slack, r21 |
| setup, shift, SS / TT / FF | >= 0 | +543.1 / +594.5 / +624.1 ps | sign-off slack, r21 |
| hold, shift, SS / TT / FF | >= 0 | +31.1 / +18.9 / +15.4 ps | sign-off slack, r21 |
| skew within each domain, func, worst corner | 80 ps | clk_core 31.5, clk_half 6.1, rx0 46.4, rx1 16.0, ring 12.5 | own clock check, r21 |
| insertion, func, SS | 350 ps, 420 for clk_half | clk_core 262.2, clk_half 237.2, rx0 128.7, rx1 112.3, ring 150.8 | own clock check, r21 |
| skew within each tree, shift, worst corner | 80 ps | 46.6 (clk_rx0) | own clock check, r21 |
| insertion from scan_clk, shift, SS | 350 ps, 420 to clk_half | 284.2 (clk_core), 275.9 (clk_half) | own clock check, r21 |
| clock-pin slew at TT | 60 ps | pass (41.2 ps worst clock slew) | sign-off clocks, r21 |
| electrical (slew, capacitance) | Liberty and SDC | pass | sign-off electrical, r21 |
| hold buffers and delay cells | under 10% of cell area | 3.67% | own cell census, r21 |
| SLVT cells | at most 32% | 4.21% | own cell census, r21 |
| static IR drop | 3% per rail | 2.39% (16.8 mV) | sign-off ir, r21 |
| power (workload activity) | none | 156.9 mW, of which 122.8 mW macros (typical-only macro views) | sign-off power, r21 |
| accesses accepted per 1000 clk_half cycles | 1000 | 1000 | bench `test=workload`, r21 |
| request accepted to each header word at the TX pins | 10 clk_core cycles | 8 (first word), 9 (last word), worst over all runs | bench latency monitors, r21 |
| last ROB write of a design cycle to `lp_adv_valid` | 5 clk_core cycles | 4, worst over all runs (13 to 14 from the rx pins, bound 17) | bench latency monitors, r21 |
| coverage, lines / branches | 90% / 90% | 99.5% / 99.0% | sign-off coverage, r21 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | sign-off mutants, r21 |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass | sign-off, r21 |
| die area | at most 36,553 um2 | 36,552.6 um2 (376.056 x 97.200 um) | sign-off goals, r21 |
| utilization | 52% at floorplan | 51.8% at floorplan, 56.1% placed | own floorplan check, sign-off placement |
| placed cells | estimate 50,000; corrected plan 80,349 synthesized, about 96,500 placed | 96,675 placed (80,349 synthesized) | specification, sign-off placement, r21 |

The requirements' 50,000 placed cells was an estimate. The specification's
Area and outline section gives the corrected planned size, with cells and
flops by unit from a synthesis that keeps each unit's border: the successor
table and the ROB's per-tag state hold 7,693 flops, and their selects take
another 27,396 cells.

### Hold fixes by class

Own hold table on r21 with sign-off's extracted FF parasitics, worst FF hold
slack in the mode that times each class (func for the first two, shift for
the scan stitches):

| class | hold cells | hold-fix area | share of cell area | worst FF hold slack |
|---|---|---|---|---|
| core to half | 410 | 31.7 um2 | 0.22% | +29.9 ps |
| macro pins | 1,515 | 122.4 um2 | 0.85% | +18.2 ps |
| scan stitches | 4,394 | 333.7 um2 | 2.33% | +17.1 ps |

All hold buffers together take 525.7 um2, 3.67% of the standard-cell area.

### Closed

- Specification, interface description, review table and integration notes
  in `doc/`, with the protocol models (`make model`).
- RTL of the whole unit at full size, `SB_ENTRIES` = 6. RTL freeze holds: the
  outline is a core of 371.736 x 92.880 um in a die of 376.056 x 97.200 um.
- Flow from RTL to a routed, filled GDS with one command (`make gds`, about 8
  minutes on 8 threads), with a scripted ECO stage that repairs hold in both
  modes at SS, TT and FF on extracted wires and routes the changes.
- Clocks: the divider's clock pin is the source of clk_half and is left out of
  clk_core skew, every memory clock pin lies within 40 ps of its domain's mean,
  and in shift each functional tree is its own skew domain, fed from scan_clk
  at the middle of the south edge.
- Hand-off views (`make handoff`): abstract, netlists, SPEF, Liberty at SS, TT
  and FF, and both modes' SDC. The small views are committed in `views/` and
  sign-off holds them equal to the rebuilt ones. `make check-liberty` times
  the Liberty model against the flat layout.

![clk_core tree](doc/clock_tree.png)

The pictures are written by `flow/picture.tcl` in `make gds` on run r20 (the same layout as r21): the
layout with its macros, cells and supply straps, and the clk_core tree
(trunk nets yellow, leaf nets green, buffers red) over the macros.

### Open and known weaknesses

Nothing is open in sign-off. These are weaknesses that stay with release 1.0:

- The test plan ([doc/test_plan.rst](doc/test_plan.rst)) maps each of the
  requirements' test rules to its run and lists the bench's weaknesses. One
  is a miss that stays in: from a random start state in the four-state
  simulator, 7 of 12 seeds end with `BENCH PASS` but exit 1, because
  assertions in `dmu_successor` and `dmu_fifo` fire on the first clk_core
  edges, before the synchronized reset is known. Request latency is asserted
  only for uncontended accesses. Mutants 9 (link turn-taking after an idle
  cycle) and 92 (the ROB's tie order between links) survive and are argued
  equivalent in the test plan, not proven.
- Found by reasoning and a unit-level simulation, outside the specification:
  if the remote answers a tag at or after its replay timeout, an expiry in the
  same clk_core cycle as the answer's ROB write leaves a stale pending-send
  bit, and the old access is sent again after its tag retires. The remote
  answer bound (1,500 ns plus the TX queue wait, under the 2,048-cycle minimum
  timeout) excludes it, and the integration notes state that bound as a hard
  requirement. The RTL is unchanged.
- The memories have typical-only timing views, so paths through them and the
  power figure are estimates (sign-off notes both). The TT hand-off Liberty is
  built but not checked against the layout; SS and FF are, within 0.8 ps.

## Building

Every result is rebuilt from the committed files and the installed tools.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench with coverage and mutants, the flow through detailed placement with its checks, equivalence of the placed netlist, the early sign-off and the own checks that run on RTL and placement |
| `make signoff` | the whole flow from RTL to GDS with the ECO, the hand-off views, the sign-off command, the project's own checks and the slack correlation |
| `make handoff`, `views`, `check-liberty` | hand-off views into `build/flow/handoff/`, their copy into `views/`, the Liberty model against the layout |
| `make model` | the protocol models (outside CI) |
| `make synth`, `place`, `cts`, `route`, `eco`, `gds` | single stages, into `build/flow/` |

`build/` is not committed. The tools that run each step, and their versions,
are listed in [tools/README.rst](tools/README.rst). The project needs the
sign-off command `signoff`, which judges the design against the locked limits
in `signoff/dmu.limits.toml`; only its SIGNOFF PASS counts as signed off.
Open items stand in `signoff/pending` with their figures; it is empty at release 1.0.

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
