Protocol models
===============

The ordering and replay rules of the unit are checked with two Murphi models in ``model/``, which ``model/run.sh`` (the target of ``make model``) runs with rumur. The script translates each model, compiles the verifier with ``cc -O2 -mcx16`` and runs it on 4 threads, with all output in ``build/model/`` (or the folder that ``MODEL_OUT`` names). A configuration must finish within 5 minutes. The main configurations must pass. Each counterexample configuration changes one or two constants and must fail with the property named in the script, so a counterexample that disappears, or a failure of another kind, fails the run. A missing rumur or compiler also fails it.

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

``model/dmu_pipeline.m`` steps the scoreboard and replay paths clock by clock. It contains one bank with 2 entries (``SB_ENTRIES`` reduced), 4 tags, the successor table, the pending-send bits with the send arbiter, the OST read stage and the ring of 3 send slots, the ROB's done and outstanding bits, the replay timer with its scan pointer, and the wire stages of the floorplan. Every cycle the model chooses freely whether an access arrives (any of 3 addresses, or the one failed access of the run), which outstanding tag has its answer written to the ROB, which candidate the send arbiter grants, whether the response port takes the head, whether the timer's count reaches the timeout, and whether the link takes the head slot. A run has 8 accesses, so the tags wrap twice.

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
   * - ROB write to the done bit
     - 1
   * - expiry to the re-send request
     - 1
   * - re-send request or release to the pending-send bit
     - 1
   * - pending-send bit to the arbiter's candidate
     - 1
   * - grant to the OST read stage
     - 1
   * - OST read stage to a send slot
     - 1
   * - answer to the slot's live bit
     - 1

The only stalls are those of the specification, a full tag pool and a bank with no match and no free entry. A stalled access stays in the broadcast register and tries again in the next cycle.

The timer watches the tag under its scan pointer, which steps over done tags one per cycle and stops at the first tag that is not done. It counts while the watched tag is outstanding, not pending and not done. The count itself is left out, so an expiry can fall in any cycle in which the timer counts, the re-send register is empty, no send of the watched tag leaves the read stage and no live slot holds the watched tag. An answer can be written to the ROB in any cycle in which its tag is outstanding. Together these put the answer at any distance before or after the expiry, which includes a remote that answers at or after the timeout, beyond its response bound. The cases of the specification's table (ROB write at E - 1, E, E + 1, from E + 2 to the hand-off, and after it) are all reached, which was checked once with temporary assertions that the model does not keep.

When they fall in one cycle, a release and the re-send request set the pending-send bit, a grant clears it, and an answer clears it last. The arbiter can grant one candidate in every cycle in which the used slots, counted with one more while the read stage holds a send, number fewer than 3. A send that leaves the read stage therefore always finds a free slot, and the read stage never waits. The candidate is one cycle behind the pending-send bit and still shows the tag granted in the last cycle, so the tag in the read stage sits out that cycle to avoid a second grant.

The read stage drops a send whose tag is done or is answered in that cycle. Any other send is written into the next slot of the ring, which becomes used and live. An answer to a slot's tag clears its live bit. The head slot is offered to the link while it is used and live, and is freed when the link takes it. A head that is used but no longer live is freed in one cycle without being offered. A retire reads the OST bank of its tag, so no send is granted into that bank in the retire cycle.

The model keeps the ring turned so that the head is always the first slot and the used slots follow it. This leaves out the write and head pointers, and the order of the slots is that of the ring.

.. list-table:: Rule constants of the pipeline model
   :header-rows: 1

   * - Constant
     - Value as written
     - Meaning
   * - ``HIT_BEFORE_RETURN``
     - true
     - the bank compares a returning tag with the tail that the same cycle's hit leaves
   * - ``ANSWERED_ENTRY_EXCLUDED``
     - false
     - an entry whose tail is answered no longer matches (the RTL's rule)
   * - ``EXPIRY_SEES_ANSWER``
     - true
     - the timer drops the re-send request when the ROB write of the expiry's cycle answers the watched tag; false is the timer of release 1.0
   * - ``LATE_ANSWERS``
     - true
     - an answer may reach the ROB at or after its tag's expiry; false keeps the remote in its bound, so an expiry gives up every copy that was on the link
   * - ``RETIRE_BLOCKS_SEND``
     - true
     - a retire keeps sends out of its OST bank for that cycle, as the bank priority does
   * - ``ROOM_COUNTS_READ``
     - true
     - the arbiter counts a send in the read stage as a used slot
   * - ``GRANT_SITS_OUT``
     - true
     - the tag in the read stage is not granted in that cycle

The model checks the following properties.

- One access per address is outstanding, and one bank entry per address is valid.
- No pending-send bit outlives its tag. A tag stays free for at least one cycle after its retire, so a bit that survives the retire is seen before the tag is allocated again.
- A send that passes the OST read stage, or that the link takes from the head slot, belongs to an access in flight that is neither held nor done (assertion "retired tag sent again").
- A tag stands at most once in the read stage and the live slots together, so one access never has two sends waiting. A slot that is no longer live does not count, because it is never offered.
- A send is written only into a free slot (assertion "send slot overwritten").
- Each access is answered once, and each first answer gives one free or release, which finds a held successor.
- A failed access is not sent, and a tag is not reused before its free or release.
- Liveness of retirement and deadlock.

What the models leave out
-------------------------

- The message model does not follow the scoreboard banks, entry limits, OST port conflicts or cycle timing. The pipeline model covers them for one bank.
- The message model keeps the remote within its bound through the minimum-timeout rule, so an answer that meets its tag's expiry is covered only by the pipeline model, which has no link.
- The pipeline model has no link faults or duplicate responses, and a response for a tag that is not outstanding is not offered to it. The drop rules ahead of the ROB are covered by the message model. A second answer after a re-send has left is therefore not offered either.
- The timer's count is left out, so an expiry can follow a send by one cycle once the link has taken it, and an answer can come as soon as the outstanding bit is set, before the send has left. Both only add orders. STAT_RESEND is not modelled.
- No expiry falls while a live slot holds the watched tag. The count restarts when the send leaves the read stage, and on each link the slots and new accesses take turns, so the link takes every slot long before TIMEOUT_MIN. Without this bound a re-send could be granted while the first copy still waits, and the tag would stand twice in the slots.
- Each tag has its own OST bank, as 4 tags over 4 banks give. The candidate of a bank is therefore its one tag's pending-send bit one cycle late, and no allocate write competes with a send. In the design a bank's candidate is its lowest pending tag, and a send that waits for a busy bank is covered by the arbiter's freedom not to grant. The group that sits out after a grant is likewise the one tag in the read stage.
- The link may take the head slot in any cycle, and the turns between the slots and new accesses are not modelled. The model has one link, so a head that waits for the other link is covered by the freedom not to take it.
- With 2 entries and 4 tags, at most two sends wait in the read stage and the slots together, so the third slot is never filled and the room rule never holds back a grant. With 3 entries the third slot is filled and the rule binds. A run at that size found no error in its search of about 285,000 states (27 s), but its liveness phase would take about a quarter of an hour at the rate seen, so only the configuration ``pipeline_room_without_read`` uses that size.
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
10. The done bit is set one cycle after the ROB write, so the timer can expire on a tag whose answer is being written in that cycle. The timer compares that ROB write with its watched tag and then does not request the re-send, and the expiry still counts in STAT_RESEND. The timer of release 1.0 requested it all the same, and the request set the pending-send bit after the answer had cleared it (``pipeline_release_1_0``). With the remote in its bound the two never meet, and the old timer passes (``pipeline_release_1_0_in_bound``).
11. The arbiter's candidate is one cycle behind the pending-send bit, so a tag answered in cycle A can still be granted in cycle A + 1. The read stage drops that send while the tag is done, and the retire that clears the done bit reads the OST bank of the same tag, which keeps the grant out of the retire cycle. Any change to the OST's port priority, or a retire that no longer reads the OST, must keep a send of a tag out of its retire cycle (``pipeline_send_beside_retire``).

Runs
----

``model/run.sh`` on 4 threads, each verifier also compiled in that run (6 min 11 s in all). Most of a passing pipeline run is rumur's liveness phase, which took about 93 s of the 112 s of ``pipeline``.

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
     - 3 s
   * - message_case1_ownership
     - TIMEOUT_MIN_RULE false
     - ownership fails (expected)
     - 2,285
     - < 1 s
   * - message_case1_data
     - same, ownership check off, no link faults
     - final memory fails (expected)
     - 51,791
     - < 1 s
   * - message_no_drain
     - DRAIN_RULE false, ownership check off
     - response taken by another access (expected)
     - 4,930
     - < 1 s
   * - message_no_generation
     - GENERATIONS 1
     - response taken by another access (expected)
     - 7,576
     - 1 s
   * - message_no_resend
     - RESENDS 0
     - deadlock (expected)
     - 7,040
     - < 1 s
   * - message_no_resend_liveness
     - RESENDS 0, deadlock check off
     - liveness fails (expected)
     - 48,263
     - 2 s
   * - pipeline
     - as written
     - pass
     - 170,504
     - 112 s
   * - pipeline_r7
     - SUCCESSOR_STAGES 2
     - release without a successor (expected)
     - 187
     - < 1 s
   * - pipeline_return_first
     - HIT_BEFORE_RETURN false
     - deadlock (expected)
     - 15,712
     - 1 s
   * - pipeline_answered_excluded
     - HIT_BEFORE_RETURN false, ANSWERED_ENTRY_EXCLUDED true
     - pass
     - 164,477
     - 110 s
   * - pipeline_release_1_0
     - EXPIRY_SEES_ANSWER false
     - pending-send bit outlives its tag (expected)
     - 66
     - < 1 s
   * - pipeline_release_1_0_in_bound
     - EXPIRY_SEES_ANSWER false, LATE_ANSWERS false
     - pass
     - 81,872
     - 71 s
   * - pipeline_send_beside_retire
     - RETIRE_BLOCKS_SEND false
     - retired tag sent again (expected)
     - 3,086
     - < 1 s
   * - pipeline_no_sit_out
     - GRANT_SITS_OUT false
     - one copy of a tag in the read stage and the slots fails (expected)
     - 1,875
     - < 1 s
   * - pipeline_room_without_read
     - ENTRIES 3, ROOM_COUNTS_READ false
     - send slot overwritten (expected)
     - 117,326
     - 10 s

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
- **Answer in the expiry's cycle (release 1.0).** Tag 0 is sent at allocation. In one cycle its answer is written to the ROB and the timer expires on it, so the re-send request is registered. In the next cycle the request sets the pending-send bit while tag 0 retires, and the bit stays on the free tag. Tag 2, held behind tag 0 on the same address, is about to be released. A later grant of the stale bit sends the OST contents of tag 0 again, which are those of the retired access until the tag is allocated anew. The bench holds an answer back until its tag's timeout and delivers it so that its ROB write falls in each cycle from E - 1 to E + 4 around the expiry, with a same-address access held behind it. It checks one answer per access, one STAT_RESEND count per expiry, and that no flit with the tag and generation leaves after the retire.
- **Send beside the retire.** Without the bank priority, a re-send requested at E + 1 sets the bit, the answer at E + 2 clears it, the candidate still shows it at E + 3, and the arbiter grants it in the cycle in which the tag retires. At E + 4 the done bit is clear and the read stage sends the retired tag. The case in the list above with the answer at E + 2 covers it, when the response port takes the head at once.
- **Second grant of the tag in the read stage.** A lone re-send request sets the pending-send bit of tag 0 and the arbiter grants it. The candidate still shows the bit in the next cycle, and without the sit-out the tag is granted again, so it stands in the read stage and in a slot at once and the link sends the re-send twice. The bench's ``chain_rate`` run grants held sends back to back, and on a copy of the RTL without the sit-out it fails on the RTL's check "tag N granted twice in a row" and on the bench's own check of a send repeated before its timeout (``make check-successor-slot-cases``).
- **Grant without room for the read stage.** With 3 entries, released successors and re-sends fill the slots while the link takes none, and a slot that is no longer live still counts until it reaches the head. If the arbiter left the send in the read stage out of its count, it could grant with two slots used and a send in the read stage, and the send after it would be written into a used slot. The bench's ``rates`` and ``bank_load`` runs fill the slots, and on a copy of the RTL with that count both fail on the RTL's check "send slot N overwritten" (``make check-successor-slot-cases`` runs ``rates``).
