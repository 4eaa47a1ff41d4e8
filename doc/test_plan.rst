=========
Test plan
=========

The testbench checks the ``dmu`` at its ports against the *dmu specification*
and *dmu ports and registers*. It stands the design once as ``dut`` and
reaches nothing inside it. Every run starts from a power-up reset, writes
routes over the ring, and ends with ``BENCH PASS`` or ``BENCH FAIL``. The same
sources run in Verilator, which sign-off uses, and in the four-state simulator.

Bench structure
===============

============================  ===================================================================
File                          Contents
============================  ===================================================================
``tb/dmu_tb.sv``              top: clocks, resets, local port driver, port checks, latency
                              monitors, the runs
``tb/dmu_tb_pkg.sv``          codes, the specification's timing rules, CRC-32 and bank fold
``tb/dmu_ref_model.sv``       reference model: responses, advances, flits, remote memory,
                              registers
``tb/dmu_remote.sv``          the remote chips on both links, with lost, corrupted, late,
                              duplicated and cut flits on request, and one answer at a set time
``tb/dmu_ring_master.sv``     ring master and a second unit behind ``ring_out``
``tb/macros``, ``tb/cells``   models of the memory macros and kit cells
============================  ===================================================================

The local port is driven and sampled on ``clk_half_out``. The reference model
predicts each response, each advance, the flits on both TX links and the
remote memory, and the bench compares the remote memory with it at the end of
each run. The remote answers every request after a programmable delay and
executes different addresses out of order. The ring master repeats every
frame that comes back without TAKEN, and its second unit checks that a frame
refused by the ``dmu`` cannot be taken further along the ring.

Checks that run all the time
----------------------------

* Ports in reset. From the 7th clk_core edge after ``rst_core_n`` falls (the
  8th at power-up) to the 11th edge after it rises, ``lp_req_ready``,
  ``lp_rsp_valid``, ``lp_adv_valid``, ``tx*_valid`` and ``tx*_sof`` must be low.
  This follows from the *Resets* section: the pin is seen 2 or 3 edges late,
  the core reset acts at most 6 cycles after the fall and ends at edge A+9.
  ``ring_out`` must be idle from the 4th clk_ring edge after ``rst_ring_n``
  falls until 3 edges after it rises, and after that until the unit has seen
  ``ring_in_valid`` low once. ``lp_req_ready`` stays low through the drain
  window and first rises at edge 2061 after the release.
* Request latency. For each access that meets no contention, the edges from
  the accepting clk_half edge to word 0 and to word 1 of its header at the TX
  pins. Both must be at most 10 (*Latency*, *Request path*). An access counts
  as uncontended when every earlier access has left, no TX word has been on
  the pins for 4 cycles, its address is not held, its bank has a free entry,
  fewer than 500 tags are in flight and no re-send can be due.
* Advance latency. See below.
* Link turns. Three groups of one kind in a row on a link, while the other
  kind has waited since 40 cycles before the first of them, fail. The
  *Outstanding-request table* section has the head send slot and new accesses take
  turns when both wait.

Advance latency at the pins
---------------------------

The ROB write is not visible at the ports, so we count from the clk_rxN edge
that captures the last word of the cycle's last answer to the clk_half edge
that raises ``lp_adv_valid``, in clk_core edges (N). The receive path is
subtracted to give the advance figure.

The *Receive path* table of the specification totals 10 cycles. Its rows
count the wait for the first synchronizer edge both in the row of the
buffer write and in the row of the two synchronizer flops. In clk_core edges
after the capturing edge the listed stages take 9: the buffer write on the
next clk_rxN edge, the two synchronizer flops on the next two clk_core edges
and six single-cycle stages. A probe outside the bench confirmed that the ROB
write lands on the 9th edge, so the bench subtracts 9. With 10 the figure
would read one cycle low and could hide a miss.

=====================================================  ==============================
Case                                                   Assertion
=====================================================  ==============================
CLOSE accepted before the last answer's capture,       N at most 17 (12 + 5, the two
no fault, reset or re-send in the cycle                budgets)
as above, and no other flit captured on either link    N - 9 at most 5
from 4 cycles before to 2 after
every answer captured 14 or more cycles before the     at most 8 edges from the
CLOSE, or no sent access in the cycle                  accepting edge (*Advance*)
=====================================================  ==============================

Every run prints its worst figures::

   FIGURE latency_request_cycles N               last header word (the budget)
   FIGURE latency_request_first_word_cycles N    first header word
   FIGURE latency_advance_cycles N               N - 9, isolated answers
   FIGURE latency_advance_pins_cycles N          N
   FIGURE latency_close_advance_cycles N         from the CLOSE

The request figure follows the specification, which budgets to the last word
of the header flit (*Request path*, and R9 of *dmu design review*). The first
word is asserted against the same 10 and printed beside it. A run that never
measured one of the three kinds fails, and every run begins with single
accesses on each one-link route it has and on route 0 so that each kind is
measured. A netlist started from random registers can send a flit before its
reset takes hold, and the answer to it spoils the first design cycle, so
``ring`` and ``reset_core``, whose later traffic may hold no lone answer,
repeat the route 0 accesses once that cycle has closed.

Runs
====

Each run is one entry of ``bench.plusargs`` in ``design.json``. The times are
Verilator wall times in the sign-off bench check, 15.8 s for all twelve.

================  =====  ===============================================================
Run               Time   Contents
================  =====  ===============================================================
``workload``      0.7 s  single accesses, then 8000 accesses at full rate with same-address
                         pairs (``FIGURE accept_permille``), and a run beyond the round trip
``rates``         0.5 s  writes on a two-link route, one-link writes and half writes, sends
                         in one OST bank, link turns on both links, lowest pending tag first
                         in a candidate group
``order``         0.6 s  same-address chains, the hit sweep around the ROB write, held
                         accesses on every tag, full banks, 512 tags in flight
``errors``        1.0 s  status codes, lowest route index, wrong CLOSE, stale write behind a
                         real one, route misses in one bank, failed access at the head, link
                         faults, stray responses, counters and their clears
``replay``        2.3 s  read then write with ``lp_rsp_ready`` low for two timeouts, TIMEOUT
                         below the minimum with the remote at its bound, a duplicate after one
                         tag wrap, answers swept over the cycles around their own replay
                         expiry (see below)
``ring``          1.9 s  every register kind, REVISION before and after a write of all ones
                         and after a core reset, full ring rate, the next unit, frames during
                         a core reset, ring stage in scan mode
``ppm_fast``      0.3 s  workload with both RX clocks 100 ppm fast and answers on random links
``ppm_slow``      0.7 s  the same, 100 ppm slow
``reset_core``    1.1 s  core resets: response waiting, 200 reads outstanding, flits cut by a
                         core reset, reads at the remote's bound just before a reset, ring
                         writes across it, mid traffic, long reset
``reset_rx``      1.9 s  link resets with 0 to 63 flits buffered at four phases, answers
                         around the end of a link reset, flits cut by a link reset, mid traffic
``reset_all``     2.1 s  random start, ring reset alone and in a burst, first frame after a
                         ring reset, link resets, core reset, all together, release and
                         handshake sweeps
``reset_sweep``   2.7 s  random start, then resets swept over every transfer between clocks
================  =====  ===============================================================

Bank load
---------

Sign-off's bench check takes twelve runs, so the thirteenth, ``bank_load``
(0.8 s), runs from make (``make check-bank-load``, in CI and in
``make signoff``) and as sign-off's extra bench, where it counts for coverage
and mutants. It loads OST bank 0 as hard as release 5.0's organization
allows. After every OST row has been written once, four rounds each lose the
first answer of one even tag and hold 15 heads whose successors take even
tags in candidate groups 0 and 2. Full-rate traffic starts 500 cycles before
the timeout with more than 256 tags in flight, and the heads are answered 40
cycles before it, so that released successors and the re-send meet the
allocates and retires in bank 0. The run asserts 1000 accepted per 1000
clk_half cycles over the four windows (``FIGURE accept_permille_bank_load``),
each successor sent once and each lost answer's access sent twice inside its
window, and the latency budgets. A retire that reads another access's word A
is named.

``make check-bank-load-case`` runs it on a copy of the RTL whose send takes
its bank from an allocate. The allocate's write is lost, and the run fails on
the retire that reads another access's word A, while the RTL's busy-bank
assertion stays silent. ``make check-ost-mutants`` applies eight mutants of
the OST's bank select and priority (bank on tag[1], retire over allocate,
busy flags swapped, a send not blocked by a busy bank, the retire or send
bank register on the wrong bit, word B not read on a send, the row taken from
tag[7:0]), and ``bank_load`` catches each. Four of them are caught only
through unknown read data in the four-state simulator. A retire that waits
one cycle behind a send passes every run, and the specification gives no
retire latency to hold it to, so it is not in the set.

Each round also holds its sends into bank 0 (the 15 successors and the
re-send) to the bank budget's one send in 4 cycles. The bench sees a send
only when its header leaves the TX pins, behind the link's TX queue (8
flits, 16 cycles) and a write's turn (4 cycles), so two sends k apart must
leave within 4k + 10 + 20 cycles, which allows one queue drain between them.
The run prints each round's gaps; on the RTL the rounds stay 4 to 8 cycles
behind one send in 4. This does not hold each gap to 4 cycles, which only
the bank itself shows. ``make check-bank-rate-case`` runs a copy whose bank
0 takes a send in one cycle of eight, which the other checks pass, and it
fails on the rate alone.

Chain rate
----------

``chain_rate`` holds the unit to full rate on chains of adjacent accesses to
one address, a load that meets all three conditions of the *dmu
specification*, section *Throughput*. Each chain is k accesses to one 8-byte
word that no other chain uses, each at a random byte of that word. The chains
visit the scoreboard banks in turn, so a bank holds few pending addresses and
every access but the first of its chain is held. One route entry with both
links covers the range, and TIMEOUT keeps its reset value. From one clk_half
edge on, ``lp_req_valid`` is high on every edge until 3000 accesses of design
cycle 0 have been accepted. The cases run in turn, and the unit drains
between them without a CLOSE:

* chains of 3 READs
* chains of 3 with half of the accesses WRITEs, picked at random from the seed
* chains of 4 READs
* chains of 8 READs

The four cases run with the remote answering 40 ns after the last word of
the header flit, and then again at 20 ns. The rate that a slow send path
leaves depends on where the round trip falls against the sends, and one delay
alone can miss it. For each case and delay the run prints the accesses
accepted per 1000 clk_half cycles with ``lp_req_valid`` high, and fails below
1000. ``FIGURE accept_permille_chain_3``, ``accept_permille_chain_3_writes``,
``accept_permille_chain_4`` and ``accept_permille_chain_8`` give the lower of
the two delays. The reference model checks the responses as in every run,
and every access must be sent exactly once. The latency probes come after the
chains. ``+remote_delay_ns=D`` runs the four cases at D alone.

Sign-off's bench check already holds twelve runs, so ``chain_rate`` runs
from make at a clk_core period of 0.8889 ns (``make check-chain-rate``, in CI
and in ``make signoff``, from ``scripts/chain_rate.mk``), and in sign-off as
an extra run at 1.0 ns, which counts for coverage and mutants. It takes 3.2 s
in Verilator and 2 s in the four-state simulator.

``make check-chain-rate-case`` runs the same on a copy of the RTL with
``tests/cases/bench/successor_one_send_in_three.patch``, which puts back the
rule of one send in flight (a grant only while the OST read stage and every
send slot are empty). It requires ``BENCH FAIL``, the rate line of chains of
8 READs at 40 ns, and no ERROR line other than the run's rate lines. The
copy gives:

===============================  =====  =====
Case                             40 ns  20 ns
===============================  =====  =====
chains of 3 READs                1000   892
chains of 3, half WRITEs         917    928
chains of 4 READs                754    748
chains of 8 READs                678    693
===============================  =====  =====

Where the rate falls, the held accesses also fill the tag pool and the banks
(up to 521 accesses in flight and 7 pending addresses in one bank by the
bench's count, against 102 and 5 for chains of 3 READs at 40 ns). The
figures move by a few tens of permille with the seed and the tag phase.

``make check-successor-slot-cases`` holds the send arbiter's two rules to
the RTL's own checks. Without the sit-out of the group granted in the cycle
before, ``chain_rate`` stops on "tag N granted twice in a row", and with the
send in the read stage left out of the room count, ``rates`` stops on "send
slot N overwritten" (``tests/cases/bench/successor_no_sit_out.patch`` and
``successor_room_without_read.patch``). Both are in CI and ``make signoff``.

Request-queue drain
-------------------

The bank budget allows the head register to issue in consecutive cycles for
at most 10 cycles while the request queue drains after a stall. ``make
check-drain`` runs a unit bench of ``dmu_req_port`` and ``dmu_issue`` (top
``dmu_drain_tb``, 0.1 s) with full-rate reads and ``sb_ok`` held low for 1
to 16 cycles, starting on and between clk_half edges. It checks the issue
order against acceptance, fails on any run of more than 10 issue cycles, and
fails as well where no run reaches 10, so that the case stays covered.
Stalls of 9 to 16 cycles give exactly 10. ``make check-drain-case`` gives
the queue a ninth slot, and the bench fails on 11 issues in a row. Both run
in CI; the drain bench is not part of sign-off's bench.

Worst latency figures of the last sign-off bench run, in clk_core cycles:

================  =======  ==========  =======  ====  =====
Run               Request  First word  Advance  Pins  Close
================  =======  ==========  =======  ====  =====
``workload``      9        8           4        13    8
``rates``         9        8           3        13    8
``order``         9        8           4        13    8
``errors``        9        8           4        13    8
``replay``        9        8           3        12    8
``ring``          9        8           3        12    8
``ppm_fast``      9        8           3        14    8
``ppm_slow``      9        8           3        14    8
``reset_core``    9        8           3        12    8
``reset_rx``      9        8           3        12    8
``reset_all``     9        8           3        12    8
``reset_sweep``   9        8           3        12    8
================  =======  ==========  =======  ====  =====

The limits are 10, 10, 5, 17 and 8.

Answer at the replay expiry
===========================

The last phase of ``replay`` covers finding T1 of *dmu design review*. A
remote beyond its response bound answers one access so late that the ROB
write of the answer falls in a chosen clk_core cycle around the expiry E of
the access's own replay timer. The *Replay* section of the specification
gives the outcome for each such cycle.

Neither the ROB write nor E can be seen at the ports, so both are placed from
the pins:

* ROB write. The buffer write follows the capture of the answer's last word
  on the next clk_rx1 edge, and the ROB write is the 8th clk_core edge after
  that, which is the 9th after the capture (see *Advance latency at the
  pins*).
* E. The count starts when the access enters its link's queue, at edge 6 of
  the *Request path* table, 4 edges before its last header word is sampled
  at the pins. E follows by max(TIMEOUT, TIMEOUT_MIN), here 2048 cycles.

The phase begins with a read and a write that the remote leaves unanswered.
Each must be sent again 2048 to 2064 cycles after its send, and STAT_RESEND
must count one each. Both came 2053 cycles after their send.

These two re-sends also give the hand-off, the cycle in which the link takes
the send slot. They leave on an idle link, and the link takes the slot into
its flit register, so word 0 reaches the pins two edges after the hand-off,
as it does from ``flit_valid`` at edge 6 of the *Request path* table. Both
re-sends put word 0 on the pins at E+7, so the hand-off is E+5. Traffic can
only delay a hand-off, so this is its earliest cycle in every step.

The sweep then aims the ROB write at each cycle from E-8 to E+10, once for a
read and once for a write, 38 steps in all. Four quiet steps follow, with no
traffic, which aim a read and a write at the hand-off and at the cycle
before it. In each of the 38 steps:

* the swept access goes out on link 1, with a write and a read of its word
  held behind it in its scoreboard bank,
* traffic runs on both links, half of it in the same scoreboard bank, one
  access every 32 cycles and every 6 cycles from E-60 to E+24, and its tags
  fall in every OST bank,
* in the steps aimed at odd cycles, a burst of 16 writes on link 1 fills its
  TX queue around E, so that a re-send waits in the send slot,
* in the read steps aimed at even cycles, ``lp_rsp_ready`` is held low
  behind 8 waiting read responses, so that the answered read cannot retire,
* every other answer is captured at least 4 cycles away from the late one,
  so that the ROB write port takes the late answer alone.

A step is quiet when no other access is accepted from 12 cycles before the
hand-off to the ROB write, no other answer is captured from 36 cycles before
the hand-off to the ROB write, and the link carries no other word from 4
cycles before the hand-off until the re-send or 4 cycles after the ROB write.
Only in a quiet step can the bench be sure that the hand-off was not delayed,
so only there does it require a re-send for a ROB write at or after the
hand-off. The four quiet steps are quiet by construction, and the 38 others
with seed 1 never are.

STAT_RESEND is read after every step. The specification counts an expiry from
E on and none before, so the step of STAT_RESEND from 0 to 1 locates E to the
cycle. It must lie within 2 cycles of the estimate from the pins, for reads and
writes alike, and each kind must then have placed its ROB write at every cycle
from E-4 to E+4. The run prints the hand-off and the cycles covered::

   unanswered READ handed to its link 5 clk_core cycles after the estimated E, WRITE 5
   expiry sweep READ: ROB write at E-8 to E+10, 19 cycles covered, first re-send at E+5, hand-off at E+5, E found 0 from its estimate
   expiry sweep WRITE: ROB write at E-8 to E+10, 19 cycles covered, first re-send at E+5, hand-off at E+5, E found 0 from its estimate

The first re-send at E+5 comes from the quiet steps. In the 38 swept steps
the first re-send was at E+6 with seed 1, because traffic delayed the
hand-off in the steps aimed at E+5.

==========================  ===================================================================
Check                       Fails when
==========================  ===================================================================
STAT_RESEND                 it is not one step from 0 to 1 over the sweep, rises by more than
                            1 in a step, or steps more than 2 cycles from the estimate
re-send by cycle            the access is sent again with its ROB write at E or E+1, or more
                            than once
hand-off                    an unanswered re-send of the calibration is not seen once on an
                            idle link, or the hand-off falls before E+2
before the hand-off         the access is sent again with its ROB write from E+2 to the cycle
                            before the hand-off
after the hand-off          in a quiet step, the access is not sent again with its ROB write at
                            or after the hand-off, or no quiet step of a kind reaches the
                            hand-off
generation                  a header with the access's tag carries another generation, or no
                            accepted access holds its tag and generation
late hand-off, idle link    a re-send on a link idle for 3 cycles reaches the pins more than 2
                            edges after the ROB write, so it left the send slot after its answer
late hand-off, queued       a re-send follows on its link a new access accepted 6 or fewer
                            edges before the ROB write, since a new access needs 7 edges to the
                            TX queue
late hand-off, behind a     a re-send follows on its link a write accepted 7 edges before the
write                       ROB write, whose data flit takes the flit register one edge after
                            its header
memory and responses        the remote's memory differs from the model's at the end of the run,
                            or the held read returns other data than the held write left
==========================  ===================================================================

The answer to a re-send that left is a second answer, and the model counts it
in STAT_DROP. The counter checks at the end of the run compare STAT_RESEND and
STAT_DROP with the model.

==============================  ==============  =============================================
RTL                             Simulator       Result
==============================  ==============  =============================================
release 1.0                     four-state      BENCH FAIL. In the write step at E, the tag
                                                retires and is sent again 15 cycles after its
                                                ROB write with generation 5 instead of 4. The
                                                remote answers it, RTL assertions fire and the
                                                run ends with 9 errors
release 1.1                     Verilator,      BENCH PASS. E found 0 cycles from the
                                four-state      estimate, first re-send at E+6
                                                or E+7
release 5.2                     four-state      BENCH PASS with seeds 1 to 40 at 1.0 and
                                                0.8889 ns, and from 4 random starts. Hand-off
                                                at E+5 in every run
==============================  ==============  =============================================

In release 1.0 the stale pending-send bit is dropped while the tag is done
but not retired, so the read steps with the response port stalled pass there.

We changed the RTL in copies, one fault each, to see every check of the
phase fail once:

================================================  =================================================
Change                                            Check that failed
================================================  =================================================
release 1.0 timer                                 generation, late hand-off (queued)
send not dropped in the OST read stage            both late hand-off checks
release 1.0 timer and no drop in the read stage   re-send by cycle (read at E, response port stalled)
STAT_RESEND never counts                          STAT_RESEND, and the unanswered pair
STAT_RESEND counts the send slot's sends          STAT_RESEND (2 in a step)
expiry 5 cycles early                             STAT_RESEND (step 5 cycles off), E-4 not covered
expiry 8 cycles early, or 120 late                the unanswered pair (2045 cycles, or none)
an answer never clears a send slot                late hand-off, behind a write (read at E+5)
read stage drops a done tag, not one answered in  before the hand-off (read and write at E+4), late
that cycle                                        hand-off (idle link)
send slot gives back a send answered in the       after the hand-off (quiet read and write at E+5)
hand-off cycle
================================================  =================================================

The first of these is kept as ``tests/cases/bench/successor_slot_keeps_answered.patch``,
and ``make check-replay-slot-case`` requires ``BENCH FAIL`` and the error of the
write check on it. With that copy the bench failed with seed 1 at 1.0 and
0.8889 ns, and in 37 of 40 runs with seeds 1 to 20 at both periods.

Rules and the runs that cover them
==================================

=======================================================  ========================  ==================================================
Rule                                                     Run                       How
=======================================================  ========================  ==================================================
core reset alone, mid traffic                            ``reset_core``,           reset while 1500 accesses flow, then traffic
                                                         ``reset_all``             checked word by word
link reset alone, mid traffic                            ``reset_rx``,             each link reset while traffic runs on both
                                                         ``reset_all``
ring reset alone, mid traffic                            ``reset_all``             ring reset while frames pass and accesses flow
access in the first cycle after a core reset             ``reset_core``,           the access waits at the port and is accepted on
                                                         ``reset_sweep``           the first ready edge (edge 2061, checked)
access in the first cycle after a link reset             ``reset_rx``              answers captured from inside the reset to 28
                                                                                   cycles after it, each link. Captured once the
                                                                                   reset is seen, it must be lost and re-sent. More
                                                                                   than 20 ns after the release, it must be taken
access in the first cycle after a ring reset             ``reset_all``             a WRITE reaching the unit 2 to 6 clk_ring edges
                                                                                   after the release, carried out from the 5th
each reset at its minimum length                         ``reset_core``,           16 clk_core cycles, 16 cycles of the slower
                                                         ``reset_rx``,             clock, 4 clk_ring cycles (*Resets*)
                                                         ``reset_all``,
                                                         ``reset_sweep``
all resets together at their minimum lengths             ``reset_all``             in operation
from a random start state                                ``reset_all``,            power-up with the link and ring resets at their
                                                         ``reset_sweep``           minimum and random port inputs meanwhile. Random
                                                                                   register state comes from the four-state
                                                                                   simulator (see below)
reset in each cycle of the elastic-buffer pointer        ``reset_sweep``,          link reset swept from 2 cycles before to 14 after
crossing                                                 ``reset_rx``              an answer's capture on each link. STAT_DROP,
                                                                                   STAT_CRC_ERR and STAT_OVERFLOW must stay 0
reset in each cycle of the buffer reset handshake        ``reset_sweep``           a second link reset 0 to 24 cycles after the first
                                                                                   ends, and a core reset at 0 to 24 in steps of 4
reset in each cycle of the ring request and              ``reset_sweep``,          core reset from the last byte of a WRITE to 94 ns
acknowledge                                              ``reset_all``             after it in 2 ns steps. Ring reset stepped over
                                                                                   12 clk_ring cycles of a write, core reset over 6
reset in each cycle of the core-to-half transfers        ``reset_sweep``,          core reset 1 cycle before to 23 after an answer's
                                                         ``reset_all``             capture (response), 0 to 10 after a CLOSE
                                                                                   (advance), 0 to 9 after an acceptance (request).
                                                                                   Release stepped over one clk_half period
no port accepts a transfer while its logic is in reset   every run                 the port checks above
=======================================================  ========================  ==================================================

Counterexamples of the protocol models (*Protocol models*):

=================================  =================================================================
Configuration                      Bench case
=================================  =================================================================
``message_case1_ownership``,       ``replay``: TIMEOUT written as 100, remote at 1,490 ns, W(A) then
``message_case1_data``             W(A) or R(A), some write answers lost. One flit per access beyond
                                   the lost ones, and the final memory, are checked
``message_no_drain``               ``reset_core``: 200 reads at a remote of 1,400 cycles, minimum core
                                   reset, new reads checked word by word. STAT_DROP must count every
                                   answer that arrives in the drain window, give or take the flits
                                   that complete during the reset or within 40 cycles after it
``message_no_generation``          ``replay``: a duplicate kept back for exactly one tag wrap, dropped
                                   and counted
``message_no_resend``,             ``errors``: request flits lost on the link, one re-send each after
``message_no_resend_liveness``     the timeout, in-order retire
``pipeline_r7``                    ``order``: a same-address access accepted at 48 steps of half a
                                   cycle around its predecessor's ROB write
``pipeline_return_first``          ``order``: the steps of that sweep that meet the returning tag
=================================  =================================================================

Serious findings of *dmu design review*:

======  ==================================================================================
Id      Covered by
======  ==================================================================================
R1      ``reset_core``: minimum core reset with a response waiting and ``lp_rsp_ready``
        low, access in the first cycle after. ``reset_sweep``: core reset at every cycle
        of the response and advance transfers. Every run in the four-state simulator
R2      ``reset_core``: 200 reads, STAT_DROP range, and flits cut by a core reset
R3      ``replay``: R(A), W(A) with ``lp_rsp_ready`` low for two timeouts. ``errors``:
        failed access at the head
R4      ``reset_rx``: 0, 1, 32 and 63 flits at four phases. ``reset_sweep``: link reset
        over the pointer crossing and over the buffer handshake
R5      ``rates``: 1000 permille for writes on a two-link route, recorded one-link figures
R6      ``errors``: stale write behind a real one, route misses filling one bank
R7      ``order``: hit sweep. ``make model``
R8      not a bench item: sign-off timing of ``lp_*`` against ``clk_half_out``. The bench
        drives and samples the local port on ``clk_half_out``
R14     not a bench item
S1, S2  ``replay``
S3      ``ring``: the frame that leaves after a refusal has hop 255 and TAKEN clear
T1      ``replay``: answers swept from 8 cycles before to 10 after their own replay expiry
        (*Answer at the replay expiry*)
======  ==================================================================================

Random start
============

The bench cannot set the design's registers, so the random start state comes
from the simulator. At power-up the core reset is held until the ring reset
has been low for its minimum time, as *dmu integration notes* require, so the
core reset is at its minimum only in operation. With the core reset released
after 16 cycles at power-up, a ring handshake left in a random state can write
a route register, and one seed showed it.

We run ``reset_all``, ``reset_sweep``, ``reset_core`` and ``reset_rx`` in the
four-state simulator with ``--two-state=random:N --two-state-module dmu`` for
N = 1 to 12 (``make check-random-start``, 48 runs in about 30 s). Every run
ends with ``BENCH PASS`` and exits with 0. The assertions in
``dmu_successor``, ``dmu_fifo``, ``dmu_rob``, ``dmu_sb_bank`` and
``dmu_scoreboard`` wait for a reset that has been seen, through a flag that
only the checks read. The synthesized netlist does not depend on it: with the
``dmu_rob`` checks ungated, as in release 1.1, synthesis of release 2.0 gives
the identical file. In release 1.1 seeds 9, 11 and 12 exited with 1, because
the check in ``dmu_rob`` that a retired tag is done fired on the first
clk_core edge, before the reset synchronizer's output was known. The target
runs outside CI.

=====  ===========  ===========  ====================================================
Seed   Exit in 1.1  Exit in 2.0  First message in release 1.1
=====  ===========  ===========  ====================================================
1, 4   0            0            none
2, 3   0            0            none (1 before the gated checks, ``dmu_successor``)
5      0            0            none (1 before the gated checks, ``dmu_fifo``)
6      0            0            none
7      0            0            none (1 before the gated checks, ``dmu_successor``)
8, 10  0            0            none
9      1            0            ``dmu_rob``: retire of tag 426 before it is done
11     1            0            ``dmu_rob``: retire of tag 218 before it is done
12     1            0            ``dmu_rob``: retire of tag 92 before it is done
=====  ===========  ===========  ====================================================

``make check-random-start-case`` shows that a gated check still fires after
the reset: with a queue that shows valid while empty, seed 2 stops on
``dmu_fifo: pop while empty``.

Clock gates
===========

The bench is the release 1.1 bench, unchanged. Each gated register group
carries two assertions in its unit's checks, written from the group's write
condition apart from its enable: a write in a cycle in which the gate is
shut, and a gate open in a cycle without a write. Every locked run therefore
checks every enable in every cycle that it reaches. Each assertion was seen to
fire on a mutant of its enable that drops writes and on one that opens too
often. Three cases in ``tests/cases/bench/`` fail on a deliberately wrong
enable, each with its make target, and all three run in CI:

====================================  =============================  ==================================================
Case                                  Run                            Failure
====================================  =============================  ==================================================
``memory_gate_late.patch``            ``test=workload``              the OST memories are clocked a cycle after their
                                                                     enable, the bench fails on the returned data
``fifo_slot_gate_shut_on_pop.patch``  ``test=workload``              ``dmu_fifo: slot 0 written behind a closed gate``
``successor_gate_shut_by_release``    ``test=workload``              ``dmu_successor: entry 51 written behind a closed
                                                                     gate``
====================================  =============================  ==================================================

The reset runs (``reset_core``, ``reset_rx``, ``reset_all``,
``reset_sweep``) reset each domain with the gates in use. None of the gated
banks has a reset, so no reset passes through a gate, and the route table's
gates keep the core reset in their enable as before.

Mutants
=======

Sign-off draws 30 mutants over all modules and 20 in control logic. The
previous bench left four survivors. The bench now catches 29 of 30 and 19 of
20, and covers 99.5% of the RTL's lines and 99.0% of its branches. The run
with the expiry sweep on release 1.1 gave the same figures and the same two
survivors.

======  ==================================================  ==================================================
Mutant  Change                                              Result
======  ==================================================  ==================================================
96      ``dmu_link_out`` of link 0 marks the send slot as   caught by ``rates``: the link-turn check now looks
        the last turn after every WDATA flit                at the last three groups, not at the whole run
98      ``write_hold`` of link 1's elastic buffer stuck     caught by ``reset_core``: a flit whose word 0
        at 0                                                arrives before a core reset and word 1 after the
                                                            drain completes and is taken as the answer of
                                                            the first access after the reset
9       ``dmu_link_out`` of link 1 clears its last turn     equivalent under the specification, proved (see
                                                            *Release 3.0*)
        on an idle cycle
92      ROB write port gives every tie to link 0            equivalent under the specification, see below
======  ==================================================  ==================================================

Mutant 9 changes the choice only when the link's output stage has been idle
for a cycle after a send, and then a send and a new access wait together. The
design gives that turn to the access, and the mutant gives it to the send.
The specification asks only that the two take turns while both wait. In this
case neither was waiting against the other before, and while both keep
waiting the mutant alternates as the design does, so no kind can starve. No
latency budget applies to an access that waits behind a send. The two flits
belong to different words, since a new access to a word with an access on the
wire is held, and the order of different words on a link is free (*dmu ports
and registers*, *Head of the request queue*).

Mutant 92 changes only which flit goes first when both links present one in
the same cycle, and *dmu ports and registers* (*Both links and one ROB write
port*) leaves that order free, also for two answers of one tag. A link
completes at most one flit in two clk_rxN cycles and the port takes one flit
per clk_core cycle, so the port is never asked for more than it gives, and a
link that loses a tie waits one cycle under either policy. The receive budget
of 12 cycles holds in both, and no backlog forms that a fixed priority could
let grow.

Release 3.0
===========

The bench is release 1.1's, unchanged, and its runs keep clk_core at 1.0 ns
and the receive clocks at 0.9999 ns, the same ratio as the 1.125 GHz grade.
In the four-state simulator the bench fails at any other period: its remote
link model sets its receive period back to 1.0 ns after the bench has set
it, so no advance qualifies for measurement (review row V1). Sign-off's power
run in Verilator ran the workload at 0.8889 ns on the final netlist and
printed BENCH PASS. The RTL is cycle-based, so a run at 1.0 ns checks the
same cycles.

The route table's tree compare is proved equal to release 2.0's compare,
register by register, for every value of all 40 bits (``make
check-route-compare``). Its case swaps the order of the groups in the tree
and must fail. The bench's routes are all 4 GiB regions, so without the
proof no run would reach base equal to limit, an odd bound or the highest
address.

Each gated unit of release 2.0 and 3.0 is proved sequentially equal to its
release 1.1 unit with the gates taken as enables (``make formal``). A script
moves every register behind a gate onto the gate's clock with the gate's
enable as a clock enable, and fails if a gated clock reaches anything else.
Both copies start from all registers at 0 with every input free, and
``test_enable`` is held at 0. The engine is SBY's ``abc pdr`` after ``abc
scorr``, in multiclock mode for the units with two clocks. Outputs that their
readers take only with a valid bit are compared while it is set. The memory
wrappers are cut out of the ROB and the receive link and proved on their own.
The OST of release 5.0 has no release 1.1 form and no gate of its own, so it
is proved with its four wrappers, their gates and memories, against the
committed OST with every gate held open. CI runs it on a four-row model of
``fakeram_256x64`` that only the proof uses, since the proof is about the
edges on which a memory is clocked, and ``make formal-ost-full`` runs it
with the full memories (857 s at one job, run record r41 to r43).

======================  ======  ====================================================
Unit                    Time    Bad input in ``tests/cases/formal/``, which fails
======================  ======  ====================================================
``dmu_fifo``            1 s     a slot behind the next slot's gate
``dmu_sb_bank``         1 s     the tail behind the address gate
``dmu_scoreboard``      15 s    the release word behind the link gate
``dmu_successor``       96 s    the send slot behind the read gate
``dmu_tx_link``         3 s     an entry behind the next entry's gate
``dmu_link_out``        1 s     the payload behind the data gate
``dmu_issue``           3 s     an enable one cycle late
``dmu_req_port``        1 s     the access stage behind the stage gate
``dmu_rx_link``         4 s     the captured flit behind the clk_rx gate
``dmu_rob``             114 s   the answer stage behind the check gate
``dmu_rob``, masking    362 s   the answer tag read without its valid bit
memory wrappers (3)     244 s   a gate that opens on the write enable, and a read
                                clock from the write gate
``dmu_ost``             5 s     a wrapper's gate that opens on reads alone, and word
                                B's memory enabled on allocate alone
======================  ======  ====================================================

Every proof is decided, and ``make formal-cases`` passes only if each bad
input gives a counterexample. The times are from one run at four jobs.

The ``first_word`` gate of ``dmu_rx_link`` is never reached by the locked
bench with a start word while a flit is open. A proof in multiclock mode
(``formal/rx_link_first_word.sv``, bound to the unit from outside the RTL)
shows the unit's gate assertions and one more, that an open flit holds the
first word of its own start word. It fails on the enable with
``& ~flit_open`` added, the mutant kind that survives the bench, and on the
enable inverted. With ``rx_sof_q`` stuck at 1 in the enable, the output does
not change and only the gate assertions fail.

Mutant 9 (link 1's ``dmu_link_out`` clears its last turn on an idle cycle)
is proved equivalent under the specification: on both the design and the
mutant, any waiting kind is taken at each choice, never both at once, and a
kind passed over once is taken at the next choice (``make formal``, about 2
s). A fixed priority fails the same properties. Mutant 92 (the ROB's write
port gives every tie to link 0) stays argued. The design meets "a link that
lost a tie is taken in the next cycle" with no assumption, and the mutant
meets it only if no link presents flits in two cycles in a row, which is not
proved: a receive link's output queue can present back to back once two
flits are queued.

Known weaknesses
================

* The advance figure rests on the receive path counted as 9 clk_core edges,
  as the specification's *Receive path* table gives it. The pin-to-pin bound
  of 17 rests on the budgets alone.
* Request latency is measured only on uncontended accesses, which are single
  accesses and the first of a burst. Latency under full-rate traffic is not
  asserted.
* Simulation resolves every synchronizer in 2 edges, so the late ends of the
  specification's ranges (a third reset edge, 11 cycles on the receive path)
  are covered only by the checks' margins.
* The reference model times an advance only from answers it is sure of. A
  CLOSE that waits for an answer captured just after a link reset makes it
  report a late advance, so the link-release sweep sends its CLOSE after the
  answer.
* Every run measures all three latency kinds. The check that it does is
  seen to fail on a bench without its TX header probe
  (``make check-latency-kinds-case``).
* The expiry sweep locates E by the step of STAT_RESEND and accepts it within
  2 cycles of the estimate from the pins. A timer that counted its expiry one
  or two cycles late would pass, with the sweep read as shifted.
* A re-send that leaves the send slot after its answer is caught only on an
  idle link, or behind a new access whose flits cannot have reached the flit
  register before the answer. The bench cannot see when a busy link takes the
  slot, so a late hand-off behind older flits passes. The copy whose send slot
  ignores the answer is caught behind a write in most seeds, and passed with
  3 of 40.
* A re-send is required for a ROB write at or after the hand-off only in the
  four quiet steps, since traffic can delay the hand-off by an amount the
  bench does not see.
* The sweep places the ROB write with the synchronizer resolving in 2 edges.
  The late case of the *Receive path* table is not swept.
* Mutant 92 is argued equivalent, not proven, and the argument holds only
  while no receive link presents flits in two cycles in a row.
* Only ``replay`` and ``reset_core`` are held at the 1.125 GHz grade by a
  make target. The other ten runs were run at 0.8889 ns for release 4.1,
  and sign-off's bench check runs all twelve at 1.0 ns only.
* The reads that ``reset_core`` sends just before a core reset leave the TX
  pins about one cycle before the reset falls. The specification allows the
  last word up to 6 cycles after the fall, so the drain margin is tested
  about 7 cycles short of its edge.
* The gate proofs start from an equal all-zero state, not from any pair of
  equal states. Outputs compared only with their valid bit rest on their
  readers using them so, which is proved only inside the ROB. The ROB's
  memory cut rests on the macro model writing only with its write enable,
  read in its code. The proofs use their own zero-delay model of the gate's
  latch.
* Gate-level runs from random starts belong to sign-off and were not run
  here.
* The gate assertions restate each write condition apart from its enable.
  They catch an edited enable but not a register placed behind the wrong
  gate. Equivalence of the netlist to the RTL does not cover that either,
  since both share the fault. The gate proofs against release 1.1 cover it.
  The memory gates have no assertion; their wrappers are proved against
  release 1.1's.
* The ``first_word`` gate of ``dmu_rx_link`` is not reached with a start
  word while a flit is open in any locked run, so a mutant of that enable
  term survives the bench and is caught only by its proof.

Release 4.0
===========

Release 4.0 changes no RTL and no part of the bench, so every run above
holds for it unchanged, and sign-off's bench, coverage, mutant and gate-level
runs pass on its layout (run r33). Its new checks are on the layout, each
with bad inputs that must fail it.

=============================  ===============================================  =====================================
Check                          Bad inputs                                       Where it runs
=============================  ===============================================  =====================================
``check-abstract-order``       two pins swapped, a pin on another edge, a bus   CI, on release 3.0's own abstract;
                               split by a foreign pin, a bus reversed, a pin    ``make signoff`` on the new one
                               off its track, a truncated file
``spares``                     a cluster removed, a spare resized, a spare      CI, on the placed layout; own checks
                               input left floating                              on the final layout
constraint check of the flow   a functional register without a clock, which     with ``spares-case``
                               the spare flops' tied clocks must not hide
``check-floorplan``            a macro facing the core edge, a request pin on   CI
                               the south edge
=============================  ===============================================  =====================================

The floorplan check now holds the utilization at floorplan within 3 points
of 60%, judges only the nearest macro across a pin edge, and leaves the spare
flops out of the scan chains. The bad cases of the clock and SLVT checks lift
the final layout's dont_touch marks before they damage it, since on that
layout they had failed as tool errors instead of on their damage. ``make
own-check-cases`` on release 4.0's final layout, with sign-off's parasitics
of run r33, printed that every check failed on its bad input.

Release 4.1
===========

Release 4.1 adds the read-only REVISION register at 0xFF, which reads
0x0000_0041 (*Register map*). The reference model returns the major and minor
numbers there and ignores writes. It takes both numbers from the
specification, not from the RTL's package, so a wrong constant in the RTL
fails the bench. The bench is not locked for this release, and its changes
are these:

* ``ring`` reads REVISION after power-up, writes it with all ones as the
  last frame of the register burst, reads every register back, and reads
  REVISION again after the write and after the core reset of the run.
* Reads and writes of unlisted addresses no longer use 0xFF. The burst of
  ``ring`` writes 0xFE and one address drawn from 0x89 to 0xFD instead,
  besides 0x87, 0x88 and words 5 to 7 of every route entry.
* ``errors`` writes REVISION among the writes that must leave every status
  count as it is.
* The remote link model sets its receive periods, link states and quiet
  windows in their declarations. Its initial block had set them after the
  bench's own settings at time 0, which left the receive period at 1.0 ns
  (review row V1).
* The link-release sweep of ``reset_rx`` starts its reset 0.3 clk_core
  periods after an edge, as it plans, instead of 0.3 ns, and checks the
  start to 1 ps.
* The remote at its bound in ``replay`` waits 1,500 ns less 10 clk_core
  periods, where it waited 1,490 periods, so its answer time no longer
  shrinks with the period (review row P2). The remote records its longest
  answer, from the clk_core edge that samples the header's last word at the
  TX pins to the clk_rxN edge that captures the response's last word. The
  run fails if that answer is beyond 1,500 ns or more than 10 periods short
  of it.
* The 200 reads of ``reset_core`` wait 1,400 ns at their slow remote, where
  they waited 1,400 periods.
* ``reset_core`` sends four reads to the remote at its bound and starts a
  minimum core reset in the cycle after the remote has sampled the last of
  their headers (review row P3). The first reads after the drain take the
  same tags in generation 0 and wait 750 ns, so an answer that outlasts the
  drain completes one of them with the wrong data. The run checks that the
  reads before the reset were in generation 0 with tags below 16, and that
  their answers reached the bound.

==================================  ==============================================  ===========================
Check                               Bad input and failure                           Where it runs
==================================  ==============================================  ===========================
REVISION in ``ring``                release 4.0's RTL (commit 223d180), which       ``make
                                    reads 0 at 0xFF: ``REVISION reads 00000000      check-revision-case``,
                                    after power-up, expected 00000041``             which also requires
                                                                                    ``BENCH PASS`` of ``ring``
                                                                                    on the current RTL
``replay`` and ``reset_core`` at    ``replay`` at 0.70 ns, where 1,500 ns exceed    ``make check-grade-runs``
0.8889 ns                           TIMEOUT_MIN: ``tag 6 sent 2 times with 0 lost   and ``make
                                    flits``. ``reset_core`` at 0.55 ns, where an    check-grade-runs-case``,
                                    answer outlasts the drain: ``response for READ  2 s each
                                    tag 1 ... got ... data cd91126a81791ff6,
                                    expected ... a738766f9e42e815``
==================================  ==============================================  ===========================

With the remote's settings in their declarations, all twelve runs pass at a
clk_core period of 0.8889 ns, both in the four-state simulator and in the
Verilator build of the sign-off bench check, and every run measures all
three latency kinds. Worst figures in the four-state simulator, in clk_core
cycles:

================  =======  ==========  =======  ====  =====
Run               Request  First word  Advance  Pins  Close
================  =======  ==========  =======  ====  =====
``rates``,        9        8           4        14    8
``order``
other ten runs    9        8           4        13    8
================  =======  ==========  =======  ====  =====

The workload accepts 1000 per 1000 offered clk_half cycles at 0.8889 ns, and
so do the two-link write and one OST bank phases of ``rates``.

With the remotes' times in ns, the twelve runs pass again at 0.8889 ns and
at 1.0 ns in the four-state simulator. The two runs that the remote's bound
decides give these results:

===========  ====================  ====================
Period, ns   ``replay``            ``reset_core``
===========  ====================  ====================
1.0          pass, 1,494.7 ns      pass, 1,492.4 ns
0.8889       pass, 1,495.5 ns      pass, 1,493.6 ns
0.75         pass                  pass
0.74         pass                  pass
0.73         fail                  pass
0.72         fail                  pass
0.71         fail                  fail
0.70         fail                  fail
0.55         fail                  fail
===========  ====================  ====================

The times are the longest answers of the remote at its bound. ``replay``
fails from 0.73 ns down, where its longest send to answer, with empty
queues, passes TIMEOUT_MIN. The specification's 0.756 ns includes 50 cycles
of queue wait that the run does not build. ``reset_core`` fails from 0.71 ns
down, where the specification's arithmetic gives 0.729 ns for a header 6
cycles after the fall.

At the default period, sign-off's bench, coverage and mutant checks pass,
also with the remotes' times in ns. Coverage is 875 of 891 lines and 388 of
398 branches, one more of each than in release 4.0, since the REVISION case
of the read mux is reached. The mutants are caught as in release 4.0, 30 of
30 and 19 of 20 in control logic, with the same survivor (``prefer_link`` of ``dmu_rob`` stuck at 0).

At periods far from the grade some reset runs still fail on times that the
bench gives in ns. At 0.8 ns the power-up release of ``reset_all`` and
``reset_sweep`` falls on a clk_core edge, so the exact release check races the
first synchronizer stage. At 2.0 ns the link-release sweep of ``reset_rx``
expects an answer captured 20 ns after the release to be taken, which is
only 10 cycles there. Also at 2.0 ns, a read of 0x0C in the ring reset phase
of ``reset_all`` returns route 0's control word (0x107), which we have not
traced further. All runs pass at 0.95 and 1.05 ns.

Release 5.1
===========

Release 5.1 changes the RTL in two places. A ring write whose handshake is
open when a core reset starts is written again after the reset (*dmu
specification*, section *Core reset*), and only a held WRITE is written
again, never a held READ. The units' own checks are off in scan shift until
the reset of their domain that follows it (*dmu ports and registers*, section
*Scan*). Two new runs cover the changes. Sign-off's bench check already
holds twelve runs, so both run from make, like ``bank_load``, in CI and in
``make signoff`` (``scripts/reset_runs.mk``). ``scan_shift`` is also one of
sign-off's extra bench runs, which count for coverage and mutants.
``ring_reset_write`` takes about 30 s in Verilator, more than sign-off's
bench allows for all runs together, so it is not.

Ring write across a core reset
------------------------------

``ring_reset_write`` runs at a clk_core period of 0.8889 ns. L is the clk_ring
edge that takes the last byte of a WRITE frame, which the ring master reports.
The run first sends pairs of WRITEs with 0 to 10 idle bytes between them and
finds the first edge after L at which the unit takes the second one. On the
RTL this is L+6, and the READ case below puts its READ there.

Each step then writes TIMEOUT with a value of its own, starts a minimum core
reset (16 clk_core cycles) at its offset after L, waits for the drain window
and reads TIMEOUT back over the ring. The offsets run from 0 to 280 ns in
5 ns steps. These 57 steps meet every clk_ring cycle of the handshake at four
phases, while the clk_core phase moves from step to step. A start within a
tenth of a period of a clk_core edge is moved clear of it. The sweep is then
repeated on ROUTE_CTRL of entry 0. After each read the entry's limit is
written again (its base is 0 after the reset), and a read to its range must
complete, or fail with NO_ROUTE where the word was lost, as the model
predicts from the value read.

The limits are the specification's (section *Core reset*). A reset that
falls no later than 117 ns after L lands the write, and one that falls
160 ns or more after L leaves the reset value. The bench judges the real fall
time, after any move away from a clk_core edge.

=========================  ================================================
Reset start after L        Required
=========================  ================================================
up to 117 ns               the written value
over 117 ns, under 160 ns  either value, printed but not judged
160 ns and later           the reset value (2048, or 0 for the route word)
=========================  ================================================

On the 5 ns grid the written value is required from 0 to 115 ns (24 steps),
the 8 steps from 120 to 155 ns are not judged, and the reset value is
required from 160 to 280 ns (25 steps), in each sweep. Each step prints its
offset, the value read and the verdict, and the run prints ``FIGURE
ring_staging_free_edge`` and the measured boundary of each sweep (``FIGURE
ring_reset_write_boundary_ns_timeout`` and ``..._route``).

We measured the boundary on both registers with ``+ring_step_ns=0.25``:

==========  ===================  ===================
Period, ns  Last written value   First reset value
==========  ===================  ===================
1.0         117.3 ns             117.5 ns
0.8889      118.5 ns             117.8 ns
==========  ===================  ===================

At 0.8889 ns the two overlap, because the outcome depends on the clk_core
phase. A reset that starts more than 3 clk_core cycles before L+6 is
followed by the write, and one that starts at L+6 or later leaves the reset
value. In 5 ns steps the last written value comes at 115 ns and the reset
value from 120 ns, at both periods. Both measured boundaries lie inside the
specification's window from 117 to 160 ns.

READ across two core resets
---------------------------

A READ changes no register, whatever its data bytes hold (*dmu ports and
registers*, section *Registers*). The same run checks this where a long core
reset keeps the core from seeing a WRITE's handshake close. Each step sends a
WRITE of 0x1234 to ROUTE_BASE_LO of entry 0 and then a READ of ROUTE_CTRL of
entry 5 (0x2C) with data bytes 0x00003F07, its command byte at L+6. A core
reset R1 of 300 clk_core cycles falls 98 to 118 ns after L, early enough that
the unit takes the READ after R1 has fallen. The case needs about 130 cycles
of R1. A minimum core reset R2 then falls while the READ's handshake is open.

R1 and R2 move together, R1 in 4 ns steps and R2 in 18 ns steps, because
each step reads 88 registers back over the ring, two frames each:

====  =================  ======================  ================================
Step  R1 fall after L    R2 fall after R1 rises  READ
====  =================  ======================  ================================
0     98 ns              10.67 ns                ROUTE_CTRL of entry 5, 0x3F07
1     102 ns             28.83 ns                ROUTE_CTRL of entry 5, 0x3F07
2     106 ns             46.67 ns                ROUTE_CTRL of entry 5, 0x3F07
3     110 ns             64.67 ns                ROUTE_CTRL of entry 5, 0x3F07
4     114 ns             82.67 ns                ROUTE_CTRL of entry 5, 0x3F07
5     118 ns             100.67 ns               ROUTE_CTRL of entry 5, 0x3F07
6     108 ns             55.67 ns                TIMEOUT, data bytes 0
====  =================  ======================  ================================

R2 starts 12 clk_core cycles after R1 rises (10.67 ns), when the core logic
has left R1 (section *Core reset*), and its last step is 90 ns later, before
the READ's handshake has closed. An earlier R2 joins R1 in the core, and the
WRITE then lands after both as after a single reset, so ROUTE_BASE_LO of
entry 0 reads 0x1234 (seen for R2 at 0 and 5 ns).

After R2 and its drain window every register must read its reset value. The
step reads every route word, TIMEOUT, the counters and REVISION. Each step
prints one line with R1, R2 and the count of registers away from their reset
values, and the run prints ``ring replay of read: 7 steps, 0 with a register
away from its reset value``. All 7 steps pass on release 5.1's RTL, at
0.8889 ns and at 1.0 ns.

Before the mend (commit c7b7681), 6 of the 7 steps fail. ROUTE_CTRL of entry 5
reads 0x3f07 (route 5 valid, links 3, chip 63) in steps 0 to 4, and TIMEOUT
reads 0 instead of 2048 in step 6. Step 5 passes there, because at R1 118 ns
the outcome depends on the clk_core phase. On a finer grid of 5 R1 by 3 R2
values (10.67, 55.67 and 100.67 ns), 13 of 15 ROUTE_CTRL steps failed.

Scan shift in traffic
---------------------

``scan_shift`` starts with routes 0 and 3, which both links reach, and the
remote at the full-rate round trip. Once 600 of 3000 accesses offered at full
rate have been accepted, shift starts 2 ns after a clk_ring edge. The run
requires at least 16 accesses in flight (64 to 90 were seen) and a word on
each TX link in the last 40 cycles. For 400 scan_clk cycles of 10 ns,
``scan_mode`` and ``scan_en`` are high, ``scan_in`` takes random bits and the
functional clocks keep running, while the local port offers nothing. As shift
ends, all four resets fall within one clk_core period, each at its minimum
length. The run then sends an access that waits for the drain window, writes
routes 0 and 3 again, runs 600 accesses at full rate, writes and reads back
TIMEOUT and reads route 0's control word.

The outputs are arbitrary from the start of shift to the end of the last
reset (the ring reset, 80 ns), so these bench checks are off exactly then:

* the port checks: ports in reset, the local port, ``clk_half_out`` and
  ``ring_out`` idle,
* the exact assert and release checks of the core reset, which would start
  inside the window, so ``lp_req_ready`` is held only to the drain window by
  the local port checks,
* the TX header probe of the latency monitors,
* the remote's reading of the TX pins, as by a PHY whose link is down,
* the ring master's checks, which return 8 clk_ring cycles after the ring
  reset.

The model treats the answers that arrive in the window as uncertain and
abandons the accesses in flight at the core reset, as after any core reset.
The RTL's own checks stay on throughout. The RTL has no scan chains, which
are stitched in the layout, so ``scan_in`` reaches nothing, and the state
after shift is what the logic makes of 400 scan_clk edges with every gate
open and the resets ignored. The chains are checked on the netlist by ``make
check-scan``.

Bad inputs and release 5.0
--------------------------

The cases are patches in ``tests/cases/bench/`` applied to a copy of the RTL,
and every target requires ``BENCH FAIL`` as the last line. The scan case runs
the simulator with its stop at the first error (``BENCH_SIM_FIRST_ERROR``),
and the bench's final block prints ``BENCH FAIL`` for a run that ends before
the bench's own end.

=========================================  =================================  ==================================================
Case                                       Make target                        Change and failure
=========================================  =================================  ==================================================
``ring_write_replay_removed.patch``        ``check-ring-reset-write-case``    The write strobe loses its replay term. Every step
                                                                              from 40 to 115 ns fails in both sweeps, 32 errors
                                                                              and no other, such as ``TIMEOUT reads 2048 after
                                                                              a core reset 40.00 ns after the last byte of its
                                                                              WRITE, which must land, written 3008``. The bench
                                                                              prints the first 30
``ring_replay_of_read.patch``              ``check-ring-replay-read-case``    The replay no longer needs the held access to be
                                                                              a WRITE, as in commit c7b7681. The 6 READ steps
                                                                              above fail, 6 errors and no other, among them
                                                                              ``ROUTE_CTRL5 reads 0x3f07 after a READ of
                                                                              ROUTE_CTRL5 and two core resets, R1 98.00 ns
                                                                              after L and R2 10.67 ns after R1 ends, reset
                                                                              value 0x0`` and ``TIMEOUT reads 0 after a READ
                                                                              of TIMEOUT and two core resets, R1 108.00 ns
                                                                              after L and R2 55.67 ns after R1 ends, reset
                                                                              value 2048``
``sb_bank_checks_armed_in_shift.patch``    ``check-scan-shift-case``          The scoreboard banks' checks are armed in shift
                                                                              as in release 5.0. The run stops on
                                                                              ``dmu_sb_bank: address held in two entries`` at
                                                                              the second scan_clk edge of shift
=========================================  =================================  ==================================================

We ran both runs once on release 5.0's RTL (commit d979d48):

======================  ====================================================================
Run                     Release 5.0
======================  ====================================================================
``ring_reset_write``    ``BENCH FAIL``. The written value stays for resets up to 35 ns after
                        L and is lost from 40 ns on, so the 16 judged steps from 40 to
                        115 ns fail in each sweep. Every READ step fails only on
                        REVISION, which reads 0x50 there (39 errors)
``scan_shift``          exit 1 with ``BENCH PASS`` as the last line. The bench's own checks
                        pass, and the RTL's checks report ``dmu_sb_bank: address held in two
                        entries`` 3224 times from the second scan_clk edge of shift, and
                        ``dmu_successor: release of tag N finds no successor`` twice
======================  ====================================================================

Both runs pass on release 5.1's RTL, in the four-state simulator (3.0 s and
1.0 s through make) and in a Verilator build of the bench (29.0 s and 0.6 s).
The READ case takes ``ring_reset_write`` from 324 to 588 us of simulated
time. Without it the runs were also run at 1.0 ns and with seeds 1 to 8
(``scan_shift``) and 1 to 3 (``ring_reset_write``), and passed. With it,
``ring_reset_write`` passed at 1.0 ns and with seeds 2 and 3.

Known weaknesses of the two runs:

* The window in which either value may be read comes from the specification
  and is wide (117 to 160 ns), so the 8 steps from 120 to 155 ns in each sweep
  are printed and not judged. With ``+ring_step_ns=0.25`` the steps above
  117 ns and below 160 ns are the unjudged ones.
* The RTL's synchronizers never resolve late in simulation. Where they do,
  the READ case's window for R1 moves to 116 to 158 ns after L, which the run
  does not reach.
* The READ case moves R1 and R2 together in 7 steps to keep the run short,
  so it does not meet every R1 with every R2.
* After shift the resets are at their minimum lengths, so ``rst_core_n`` rises
  before ``rst_ring_n`` has been low for its minimum time, which the
  integration notes ask for at power-up. Shift loads no chain data into the
  RTL, so the ring stage and its reset synchronizer leave shift in a state
  that the logic made, and the run cannot show a write from a random ring
  state, which the netlist could.
