r22 and r23: release 1.1, a functional ECO on release 1.0
==========================================================

Release 1.1 carries one RTL fix into release 1.0's routed and filled layout.
When the remote answered a tag at or after its replay timeout, an expiry in
the clk_core cycle of the answer's ROB write left a stale pending-send bit,
and the old access was sent again after its tag had retired (T1 in *dmu
design review*). The fix is in ``dmu_replay``: the timer compares the answer's
ROB write with its watched tag and requests no re-send when they meet. Only
``resend_valid``'s input changes.

The failing test first
----------------------

The replay run's new late-answer phase puts the ROB write of a held read and
a held write in each cycle from 8 before to 10 after the expiry, with traffic
in the same scoreboard bank on both links. On release 1.0's RTL it fails in
the simulator, at the write answered in the expiry's cycle::

    80489.5 ns ERROR model: link 1 carries tag 208 gen 5 that no accepted access holds
    80724.5 ns ERROR: tag 208 sent with gen 5 on link 1, 15 clk_core cycles after its ROB write, the access had gen 4
    80724.5 ns ERROR: tag 208 sent again after tag 287, which was accepted 6 clk_core cycles before its ROB write
    9 errors
    BENCH FAIL

On the fixed RTL the run passes and prints ``expiry sweep READ: ROB write at
E-8 to E+10, 19 cycles covered``, the same for WRITE. ``make
check-replay-case`` repeats the failure on a copy of the RTL with release
1.0's timer, and is part of CI. In the pipeline model the configuration
``pipeline_release_1_0`` fails with the invariant that no pending-send bit
outlives its tag, in 94 states, and ``pipeline`` passes with the new rule
(114,041 states, 66 s).

Review of the fix
-----------------

The fix was read against the specification before the ECO, with a
unit-level harness on ``dmu_core`` that put the ROB write at each cycle from
3 before to 10 after the expiry.

=====================================  =================================================  ======================================
Case                                   Finding                                            Fix
=====================================  =================================================  ======================================
ROB write in the expiry's cycle        no re-send, STAT_RESEND counts one, as specified   none needed
ROB write in the hand-off cycle        the re-send leaves, as the slot hands it over      *Replay* table and interface wording
                                       before the answer can take it back                 now say "up to the cycle before"
ROB write two cycles after the         safe only because a retire takes its OST bank      the *Replay* section states the rule
expiry                                 before a send (the pipeline model shows the
                                       failure without that priority)
the failure list beyond the bound      still named the fixed failure                      integration notes restate it as fixed
bench coverage of the fix              none before the fix                                late-answer phase of ``test=replay``
other tags, old generations, CRC       unchanged                                          none needed
errors, both links in one cycle,
core reset at and after the expiry
timing                                 a 9-bit compare and one gate into one register     measured after the ECO, below
assertion-only edits in the same tree  netlist must be unchanged                          synthesized netlists identical
=====================================  =================================================  ======================================

Neither of the two failures still listed beyond the response bound has a
fix of the same size. Keeping a re-sent write ordered behind its successor on
the other link needs a link bit in each of the 48 scoreboard entries and a
select on the link choice, in the scoreboard and the issue stage. Telling a
pre-reset answer from a new access needs a generation that survives the core
reset in both the issue stage and the ROB. Both are left for a later release.

The ECO
-------

``make patch`` rebuilds release 1.0 from commit ``4bbfbc5`` with its own
``make gds`` at 8 threads (6.1 minutes here) and holds the result to the
release: synthesized cells, cell area, core and die area equal the row of
``runs/signoff.csv`` in that commit, and the DEF's SHA-256 equals the
released one. It then synthesizes the new RTL and compares every data
endpoint of the two netlists by simulation, proving the listed changed
endpoint with the SMT solver::

    PATCH endpoints compared 20701, only in the layout 8
    PATCH changed endpoints 1 (listed 1, shown by simulation 0, of them unlisted 0)
    PATCH solver calls 51, simulation matches disproved 11
    PATCH changed u_core.u_replay.resend_valid$_DFF_P_/D from _076559_ to eco_patch_net1
    PATCH cells added 40
    PATCH cells removed 0

Simulation alone saw no change at all: the new input differs from the old
only when the answer's 9-bit tag equals the watched tag in an expiry cycle.
For the same reason 11 of the nets that simulation matched to layout nets
were disproved by the solver, and the cone was copied further down instead.
The 8 endpoints only in the layout are the lockup latches. No gate was
swept, because the old input of ``resend_valid`` is the expiry itself,
which still drives ``stat_resend``, the count and ``resend_tag``; the sweep
has therefore not been exercised on this layout.

The first placements put the new cells between the ROB and the replay
registers, first at the mean of all the pins they meet, then at the mean of
the drivers of their inputs and the loads of their output. Either way the
watched tag's register outputs, which select the 512-entry tables, gained
about 100 um of wire. With the second, ``resend_tag[8]`` fell from +24.4 to
-70.7 ps and ``resend_valid`` read -217.1 ps in the flow. With the first,
the ECO rounds brought ``resend_valid`` from -134.7 to -10.5 ps and no
further (r22a). The patch now puts a buffer
beside each register that it taps (19 buffers), places the other cells from
the drivers of their inputs and the loads of their outputs only, and merges
an OR gate that drives only an inverter into a NOR gate. After routing, the
flow read ``resend_valid`` at -66.7 ps and every other endpoint within its
margin. The ECO rounds then repair setup as well as hold. With release
1.0's repair settings the shift round padded 148 ends that met hold and
added 47 buffers, so the patch's rounds repair only ends that miss (r22b;
the setting is in the tools' notes).

========================================  ================================
ECO step                                  result
========================================  ================================
patch: new cells, removed cells           40 (21 logic, 19 buffers), 0
patch: nets routed again                  72
ECO round in shift                        no change
ECO round in func                         1 cell resized (setup)
cells added / removed / resized / moved   40 / 0 / 1 / 0
nets rerouted (sign-off's count)          84
run time of the patch                     3.2 min, against 6.1 min for the full rebuild
========================================  ================================

The resized cell is the hold buffer ``hold14540`` on the watched tag's first
bit, from RVT to LVT, which the setup repair chose. It stays in place.

Sign-off
--------

r22 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on the working tree
at commit ``aced2c8``, which wrote the new row of ``runs/signoff.csv``. It
printed ``SIGNOFF PASS dmu: 30 passed; not applicable: antenna, levels,
faults, record`` in 38 minutes, with the frozen check judged against release
1.0's DEF (ports, pins, pin order, outline, placement and clock tree, 6 of 6
items), equivalence against the resynthesized 1.1 netlist, and the own
checks, correlation, abstract and Liberty checks passing after it. r23 is
the release run, in the last section.

=========================================  ============================  ===========================  ===========================
figure                                     limit                         release 1.0 (r21)            release 1.1 (r22)
=========================================  ============================  ===========================  ===========================
setup, func, SS / TT / FF                  >= 0                          +36.2 / +279.4 / +323.7 ps   +24.5 / +279.3 / +323.7 ps
hold, func, SS / TT / FF                   >= 0                          +48.2 / +30.2 / +15.1 ps     +48.2 / +30.2 / +15.1 ps
setup, shift, SS / TT / FF                 >= 0                          +543.1 / +594.5 / +624.1 ps  +543.0 / +594.5 / +624.0 ps
hold, shift, SS / TT / FF                  >= 0                          +31.1 / +18.9 / +15.4 ps     +31.3 / +19.0 / +15.5 ps
worst func setup endpoint at SS                                          ``head_done``, +36.2 ps      ``resend_valid``, +24.5 ps
synthesized cells                                                        80,349                       80,871 (new synthesis)
placed cells                                                             96,675                       96,715
cell area                                                                14,322.5 um2                 14,325.8 um2
wire length                                                              745,883 um                   747,930 um
IR drop                                    3% per rail                   2.39%                        2.39%
power                                      none                          156.9 mW                     156.9 mW
hold cells and delay cells                 under 10% of cell area        3.67%                        3.67%
SLVT cells                                 at most 32%                   4.21%                        4.20%
coverage, lines / branches                 90% / 90%                     99.5% / 99.0%                99.5% / 99.0%
mutants, all / control                     26 of 30 / 14 of 20           29 of 30 / 19 of 20          29 of 30 / 19 of 20
=========================================  ============================  ===========================  ===========================

Hold fixes by class at FF, from the own hold table with sign-off's
parasitics (func for the first two classes, shift for the scan stitches):

=================  ====================================  ====================================
class              release 1.0 (r21)                     release 1.1 (r22)
=================  ====================================  ====================================
core to half       410 cells, 31.7 um2, +29.9 ps         410 cells, 31.7 um2, +29.9 ps
macro pins         1,515 cells, 122.4 um2, +18.2 ps      1,515 cells, 122.4 um2, +18.1 ps
scan stitches      4,394 cells, 333.7 um2, +17.1 ps      4,394 cells, 333.7 um2, +17.7 ps
=================  ====================================  ====================================

The clock check gives the same trees as release 1.0: clk_core skew 31.5 ps
and insertion 262.2 ps at SS, clk_half insertion 237.2 ps, and in shift a
worst tree skew of 46.5 ps. The flow read func setup at SS 16.2 ps worse
than sign-off (+8.3 against +24.5 ps), and hold within 0.6 ps in func and
3.7 ps in shift, inside the margins of 5 and 12 ps.

Hand-off views were rebuilt from the patched layout. The abstract is
byte-equal to release 1.0's committed one (``make check-abstract-base``,
which fails on the damaged abstract of the hand-off cases). ``make
check-liberty`` now checks TT too, and matched the models' port slacks to the
layout within 0.7 ps at SS, 0.6 at TT and 0.5 at FF. The Liberty models and
the shift SDC's reference pins changed; the functional SDC did not.

Not run or not judged, as for release 1.0: antenna (the kit has no rules),
levels and the fault list. The memories have typical views only, so paths
through them and the power figure are estimates. The patch logic is the
synthesized cone as it comes (21 gates, where a hand-written compare would
take about 13), and the patch has not been run on a second RTL change.

Release run
-----------

r23 is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone of
commit ``385b4ef``, with an empty build folder and the locked limits beside
it. It took 51 minutes: 4.9 for the rebuild of release 1.0, 3.0 for the
patch, and 40 for the sign-off command at six jobs, with the own checks and
the abstract, correlation and Liberty checks after it::

    BASE PASS: the rebuilt layout of 4bbfbc5 is the released one
    ECO cells added 40
    ECO cells removed 0
    ECO cells resized 1
    ECO cells moved 0
    ECO nets rerouted 84
    ABSTRACT PASS: the abstract equals release 1.0's
    PASS  frozen       6 of 6 items passed, 295 s
    PASS  slack        36 of 36 items passed, 381 s
    PASS  equiv        6 of 6 items passed, 477 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dmu: 31 passed; not applicable: antenna, levels, faults
    OWN CHECKS PASS on build/patch/7_eco.odb
    CORRELATION PASS: each mode's hold margin covers the largest step
    LIBERTY PASS at TT: 512 ports within 5.0 ps of the layout in build/patch/handoff/dmu_TT.lib

Every figure of its report equals r22's but the bench's simulation time, so
the table above stands for release 1.1. ``signoff/pending`` is empty.

