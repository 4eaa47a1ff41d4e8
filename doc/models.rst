Protocol models
===============

The ordering and replay rules of the unit are checked with two Murphi models in ``model/``, which ``model/run.sh`` (the target of ``make model``) runs with rumur. The script translates each model, compiles the verifier with ``cc -O2 -mcx16`` and runs it on 4 threads, with all output in ``build/model/``. A configuration must finish within 5 minutes. The main configurations must pass. Each counterexample configuration changes one or two constants and must fail with the property named in the script, so a counterexample that disappears, or a failure of another kind, fails the run. A missing rumur or compiler also fails it.

Message model
-------------

``model/dmu_message.m`` follows whole messages between the unit and the remote chip. It contains three accesses: two to address A (read then write, write then read, two reads or two writes) and one to address B, which may also be a failed access. The access to B can take any place in the sequence. The unit side holds the tags, the scoreboard entry and successor link per address, the done bits and the in-order retire. The remote memory executes any request on the wire in any order, so the model covers both links and out-of-order execution of different addresses.

The link is a bag of messages in each direction. It can lose a message (a CRC failure is treated as a loss), duplicate a response with any delay, and deliver a request twice. Faults are bounded per run. Time is abstract, and the minimum-timeout rule is modelled as its effect: the oldest tag that is sent and not answered may be re-sent only when no copy of its request or its response is still on the link. The response port can stall for any time, because retirement is a rule that never has to fire. A core reset may hit once with messages in flight. It clears the unit, and the drain window that follows drops every received response and ends only when the link is empty.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Tags
     - 2
     - 512
   * - Generation
     - wrap counter of 1 bit
     - 8 bits
   * - Accesses per run
     - 3 (2 addresses)
     - unbounded
   * - Link faults per run
     - 3
     - unbounded, rate-limited by the CRC
   * - Re-sends per run
     - 3
     - one per timeout
   * - Core resets per run
     - 1
     - any

The tag and generation together form a sequence number. In the model it has 4 values against 3 accesses, so a stale copy can live for the whole run without meeting its own tag and generation again. In the design it has 2^17 values, and one access per clk_half cycle needs 262 us to wrap it. A copy lives at most for the TX queue wait, the remote's 1,500 ns bound and the receive latency, which together stay under TIMEOUT_MIN (2048 clk_core cycles), so the same argument holds with a wide margin. Three faults and three re-sends allow a lost re-send after a lost first copy and a duplicate on top.

The model checks the following properties.

- Ownership. No two different accesses to one address have a request on the link at the same time.
- Data. Each read returns the value of the latest write before it in acceptance order, and once the run is over and the link is empty the memory holds the last write.
- Order. Accesses retire in acceptance order.
- No unexpected message. A response whose tag and generation match a tag in flight belongs to that access, and finds it only sent or done.
- The release of a successor finds a held access.
- Liveness. From each reachable state all accepted accesses can still retire, and rumur's deadlock check passes.

Pipeline model
--------------

``model/dmu_pipeline.m`` steps the scoreboard path clock by clock. It contains one bank with 2 entries (``SB_ENTRIES`` reduced), 4 tags, the successor table, the pending-send bits, the ROB done bits and the wire stages of the floorplan. Every cycle the model chooses freely whether an access arrives (any of 3 addresses, or the one failed access of the run), which outstanding tag has its response written to the ROB, which pending tag the send arbiter serves and whether the response port takes the head. A run has 8 accesses, so the tags wrap twice.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Path
     - Register stages
   * - address broadcast to the bank
     - 1
   * - match and allocate, tail update
     - 0 (one-cycle loop in the bank)
   * - ROB write to the bank's compare (returning tag broadcast)
     - 1
   * - bank hit to the successor table (successor write)
     - 1
   * - bank release to the successor table
     - 1

The only stalls are those of the specification, a full tag pool and a bank with no match and no free entry. A stalled access stays in the broadcast register and tries again in the next cycle. The model checks that a held access is sent once and eventually, that each first response gives one free or release, that the release finds a held successor, that a failed access is not sent, and that a tag is not reused before its free or release. It also checks one sent access and one entry per address, liveness of retirement and deadlock.

What the models leave out
-------------------------

- The message model does not follow the scoreboard banks, entry limits, OST port conflicts or cycle timing. The pipeline model covers them for one bank.
- The pipeline model has no link faults, timeouts or duplicate responses, and a response for a tag that is not outstanding is not offered to it. The drop rules ahead of the ROB are covered by the message model.
- Other banks are left out. A returning tag whose access went to another bank finds no entry here and would release, so the pipeline model places every access in its one bank.
- A write's header and data flits are one message. The loss of either loses the write.
- Design cycles, CLOSE and the advance, the route table, link choice, the elastic buffers and the configuration ring are not modelled.
- Sizes are cut as the tables show. The sequence-number argument above and the one-cycle loop carry the results to the full design.

Decisions for the specification
-------------------------------

Writing the models fixed these rules, which the specification adopts.

1. The effective timeout is the larger of TIMEOUT and TIMEOUT_MIN, and TIMEOUT_MIN (2048 clk_core cycles) is above the longest send-to-answer time. A re-send therefore never leaves while an earlier copy can still run at the remote.
2. The timer runs only on the oldest tag that is not done, and only while it is outstanding. Held, pending, done and failed accesses are not re-sent.
3. A response whose tag and generation match an outstanding tag is the first response and takes effect. One that matches a done tag is a duplicate and is dropped. All other responses are dropped as well. A held or unsent access cannot be answered.
4. Responses may be duplicated by the link with any delay. A request that the link delivers twice must reach the remote back to back with its original, so that nothing to that address runs between the copies. A request copy delivered after the first answer overtakes the successor exactly as in case 1, so the integration notes must exclude it.
5. At a core reset each access in flight is abandoned. It gives no response, and it may or may not have been executed by the remote. After the drain window, reads return the memory as the abandoned accesses left it. The drain window (DRAIN_CYCLES, 2048 clk_core cycles) is longer than any message can live on the link.
6. A failed access is done at allocation, gives no returning-tag broadcast and is not linked or sent.
7. When an access meets an entry in the same cycle as that entry's tail T returns, either of two rules keeps the order, and the model checks both. Under the first, which is the model as written, the hit wins. The tail moves to the new tag, the entry is not freed, and the new access is released as T's successor. Under the second, which the RTL builds, the answered entry no longer matches. It is freed, and the new access allocates another entry (or waits a cycle for one) and is sent at once. T is already done, so the two do not share the wire. The configuration ``pipeline_answered_excluded`` checks the second rule. It compares the returning tag one cycle after the ROB write, where the RTL compares in the cycle of the write, so the model covers the rule and not the RTL's stage.
8. The release from the bank and the successor write reach the successor table through one register stage each. The model takes a successor write and a release for the same tag that arrive in one cycle write first, so the release sees the new link. In the RTL the two cannot arrive in one cycle, as the specification's scoreboard section derives, and an assertion checks that each release finds its successor written.
9. The bank decides free or release in the cycle after the ROB write. A tag can be reallocated at the earliest two cycles after its ROB write (retired in the next cycle, allocated in the one after), so its decision is always made before it is reused. A longer return path must keep that order.

Runs
----

``model/run.sh`` on 4 threads, each verifier also compiled in that run (about 44 s in all, mostly compilation):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Settings
     - Result
     - States
     - Check time
   * - message
     - as written
     - pass
     - 90,868
     - 4 s
   * - message_case1_ownership
     - TIMEOUT_MIN_RULE false
     - ownership fails (expected)
     - 2,563
     - < 1 s
   * - message_case1_data
     - same, ownership check off, no link faults
     - final memory fails (expected)
     - 59,438
     - 1 s
   * - message_no_drain
     - DRAIN_RULE false, ownership check off
     - response taken by another access (expected)
     - 3,965
     - < 1 s
   * - message_no_generation
     - GENERATIONS 1
     - response taken by another access (expected)
     - 7,629
     - < 1 s
   * - message_no_resend
     - RESENDS 0
     - deadlock (expected)
     - 7,583
     - < 1 s
   * - message_no_resend_liveness
     - RESENDS 0, deadlock check off
     - liveness fails (expected)
     - 48,263
     - 2 s
   * - pipeline
     - as written
     - pass
     - 20,015
     - 3 s
   * - pipeline_r7
     - SUCCESSOR_STAGES 2
     - release without a successor (expected)
     - 167
     - < 1 s
   * - pipeline_return_first
     - HIT_BEFORE_RETURN false
     - deadlock (expected)
     - 7,641
     - < 1 s
   * - pipeline_answered_excluded
     - HIT_BEFORE_RETURN false, ANSWERED_ENTRY_EXCLUDED true
     - pass
     - 18,693
     - 2 s

State counts of a failing run depend on where the first error is found and change with the thread count.

Counterexamples and bench cases
-------------------------------

Each counterexample is a case that the testbench must contain, with the design's rule in place.

- **Case 1, re-sent write overtaken by its successor.** Two writes go to A. The first is re-sent while its first copy is still live, the first copy is answered, the second write is released and runs, and then the re-sent copy runs, so A ends with the first value. The bench programs TIMEOUT below TIMEOUT_MIN, answers at the 1,500 ns bound and sends W(A) then W(A). It checks one flit per access and that A holds the second value.
- **R2, late response after a core reset.** A read is outstanding at a core reset, its response arrives after a drain window that ended too early, and the new access with the same tag and generation takes it. The bench keeps reads outstanding at a slow remote, resets the core for the minimum time, delivers responses during the drain window, checks the new reads word by word and counts the drops in STAT_DROP.
- **Case 2, late duplicate after the tags wrap.** A duplicated response arrives after its tag has been retired and reused. The bench wraps the tags while it holds back a duplicate of an old response, delivers it during the new tag's flight, and checks that it is dropped and counted.
- **Lost request.** Without re-sends a lost request does not retire. The bench drops one request flit on the link and checks one re-send after the timeout and an in-order retire.
- **R7 successor race.** With the successor write one stage behind the release, an access that hits the entry of tag T in the cycle in which T's returning tag reaches the bank finds no successor at the table, and the held access is not sent. The bench lets a same-address access reach the bank 2 cycles before, 1 cycle before, in the cycle of and 1 cycle after the predecessor's ROB write, the last of which meets the returning tag in the bank. It checks that the held access is sent once and retires.
- **Return compared before the hit.** If the bank compared the returning tag with the tail from before the same cycle's hit, and still let the hit match the answered entry, it would free the entry and lose the held access, and the run would deadlock. Excluding the answered entry from the match, as the RTL does, closes the case. The last case of the R7 list covers it.
