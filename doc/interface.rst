=======================
dmu ports and registers
=======================

The unit takes the router's memory reads and writes on the local port, sends
each one as a tagged flit on one of two links, and returns the answers to the
router in the order in which it accepted the accesses. Configuration arrives
over a byte-wide ring. Field layouts, codes, sizes and latency budgets are
those of the *dmu specification* and are not repeated here.

Local request port
==================

The router drives ``lp_req_valid`` and ``lp_req_data``, and the unit drives
``lp_req_ready``. Both sides are clocked by clk_half, which the router sees as
``clk_half_out``. An access is transferred at a rising edge at which valid and
ready are both high. ``lp_req_valid`` must not depend on ``lp_req_ready``, and
the router keeps ``lp_req_valid`` and ``lp_req_data`` unchanged from the cycle
in which it raises valid until the transfer.

Each accepted READ, WRITE or op 3 takes the next tag, failed accesses
included. A CLOSE takes none.

``lp_req_ready`` is a register output. It is high except in these cases:

===============================================  ==============================================
Ready is low while                               Ready rises
===============================================  ==============================================
the core is in reset, stretch or drain window    at the end of the drain window
a CLOSE with the current number is pending       at the edge that raises ``lp_adv_valid``, or
                                                 later if no credit is left
a CLOSE with another number waits to be dropped  once the CLOSE is dropped, with no advance
no credit is left                                when an access enters the core's head register
===============================================  ==============================================

Each accepted request, a CLOSE included, holds one of ``REQ_CREDITS`` credits
until it enters the core's head register. The credits run out when the head
register waits, for the reasons given under *Head of the request queue*
below. A waiting access is not dropped. Under the full-rate conditions of
the specification ``lp_req_ready`` stays high, and one access is accepted at
each clk_half edge at which ``lp_req_valid`` is high.

Local response port
===================

The unit drives ``lp_rsp_valid``, ``lp_rsp_data``, ``lp_rsp_requester`` and
``lp_rsp_status``, and the router drives ``lp_rsp_ready``. A response is
transferred at a rising clk_half edge at which valid and ready are both high.
While ``lp_rsp_valid`` is high and ``lp_rsp_ready`` low, the unit holds valid
and all three fields unchanged. ``lp_rsp_valid`` does not depend on
``lp_rsp_ready``. At most one response leaves per clk_half cycle.

Responses leave in the order in which their accesses were accepted, failed
accesses included. A successful WRITE and a CLOSE give no response and take
no place in the order.

Holding ``lp_rsp_ready`` low stops retirement once 7 responses wait for the
port (2 in the ROB's return queue, 4 in the port's queue and 1 in its output
register). Successful WRITEs retire until then. Done accesses then stay in
flight and are not timed or re-sent. Accesses accepted after the stalled one
are still sent, answered and written to the ROB, and the design cycle can
still advance. Acceptance stops once 512 accesses are in flight.

Cycle advance port
==================

``lp_adv_valid`` is high for one clk_half cycle with ``lp_adv_cycle`` holding
the number of the cycle that closed. There is no handshake, and the router
must take it in that cycle. Each CLOSE with the current number gives one
advance, and none is lost.

The advance waits for every access of the cycle to be done, not retired. It
never waits for ``lp_rsp_ready``, so read responses of the closed cycle can
leave before it, in the same cycle or after it. Responses of a later cycle
always leave after it, because their accesses are accepted after it.
Responses carry no cycle number.

Link TX ports
=============

Each link has ``txN_data``, ``txN_valid`` and ``txN_sof`` on clk_core, with no
ready from the PHY. The PHY takes each word with ``txN_valid`` high. A flit is
two words in consecutive cycles, with ``sof`` on the first, and a link sends
at most one flit per clk_half cycle. Idle words are all zero, except in the
first cycle of a core reset, when ``txN_data`` may still hold the word that
the reset cut.

A READ leaves as one flit, and a WRITE as its header followed by its WDATA flit
on the same link with no other flit between them. A re-send repeats the same
flits with the same tag and generation on the same link. A failed access and a
CLOSE send nothing.

Link RX ports
=============

Each link has ``rxN_data``, ``rxN_valid`` and ``rxN_sof`` on clk_rxN, with no
ready to the PHY. Words are paired into flits by the pairing rules of the
specification, and each complete flit enters the link's elastic buffer. A word
with ``sof`` low and no flit open is discarded without a count. The core side
checks each flit on clk_core, one flit per clk_core cycle for both links
together. That is twice the rate at which answers can arrive, so a buffer
fills only if the remote sends flits that answer no access.

=====================================================  ===============  ===================================
Received flit                                          Counter          Effect
=====================================================  ===============  ===================================
CRC fails                                              STAT_CRC_ERR     none
within the drain window after a core reset             STAT_DROP        none
type other than RESPONSE                               STAT_DROP        none
tag not in flight, or held, or failed                  STAT_DROP        none
tag already done (a second answer)                     STAT_DROP        none
gen differs from the in-flight tag's                   STAT_DROP        none
completes while 64 flits are buffered                  STAT_OVERFLOW    none
first valid answer, error flag clear                   none             done, status OK
first valid answer, error flag set                     none             done, status REMOTE_ERROR
=====================================================  ===============  ===================================

A dropped flit has no effect on the ROB, the scoreboard, the timer, the design
cycle or the local port. Each flit is counted once, under the first row that
applies. When both links lose a flit to a full buffer in one cycle,
STAT_OVERFLOW counts two.

Configuration ring
==================

``ring_in_data`` and ``ring_in_valid`` are sampled on clk_ring, and
``ring_out_data`` and ``ring_out_valid`` follow one register stage later. Each
byte that enters leaves one clk_ring cycle later, with the hop byte
decremented, TAKEN set if the unit took the frame, and the data bytes replaced
if it answered a FETCH. The ring has no flow control. Frames can follow each
other with no idle byte between them, since a unit counts the bytes of each
frame from the hop byte.

=======================================================  ========  =====  ===============================
Frame arriving                                           TAKEN     Hop    Effect
=======================================================  ========  =====  ===============================
hop not 0                                                as is     - 1    none
hop 0, TAKEN set                                         set       255    none
hop 0, NOP                                               as is     255    none
hop 0, WRITE, staging free, core out of reset            set       255    register written
hop 0, READ, staging free, core out of reset             set       255    read staged, result held
hop 0, FETCH, result valid                               set       255    data bytes replaced by the result
hop 0, WRITE or READ, staging busy                       clear     255    none
hop 0, WRITE or READ, core in reset                      clear     255    none
hop 0, FETCH, no result valid                            clear     255    none
cut short by an idle byte                                any       - 1    none
=======================================================  ========  =====  ===============================

A frame cut short may leave with TAKEN set, but it is not carried out, and the
master repeats it.

Registers
=========

A write over the ring reaches its register on clk_core when the staging
handshake completes. A READ returns the value in the clk_core cycle in which
the core side serves the handshake.

=================  ===============================  =====================================================
Register           Read                             Write
=================  ===============================  =====================================================
ROUTE_BASE_LO/HI   the stored base                  new base, used by lookups that start after the write
ROUTE_LIMIT_LO/HI  the stored limit                 new limit, as above
ROUTE_CTRL         valid, links, chip               as above
TIMEOUT            the stored 20 bits               new timeout, used from the next clk_core cycle
CYCLE              current cycle, tags in flight    ignored
STAT_*             the count, saturating at 65535   clears the count, whatever the data
REVISION           0x52 in release 5.2              ignored
unlisted           0                                ignored
=================  ===============================  =====================================================

REVISION read 0x41 in release 4.1, 0x50 in release 5.0 and 0x51 in release
5.1. Release 5.0 changes no other behaviour at the ports. Its outstanding-request table has two banks where release 4.1 had
four, which can change the order in which two waiting sends leave, and that
order is free (see Head of the request queue). Release 5.2 starts held
sends and re-sends faster, which can change that order again.

A TIMEOUT below TIMEOUT_MIN is stored and read back as written, and the timer
uses TIMEOUT_MIN. The tags in flight in CYCLE count each tagged access from
allocation to retirement, failed accesses and successful writes included.

Where requests meet
===================

Same word address
-----------------

Accesses to one word address (addr[39:3]) are sent one at a time in
acceptance order. Each is sent only after the answer to the one before it has
been written to the ROB, so the remote sees them in order and a READ returns
the memory as the WRITEs accepted before it left it. This holds for any mix of
reads and writes. The match uses the word address alone. Byte enables play no
part, and neither does the route, so two accesses to one word stay ordered
even when a route change between them sends them to different chips or links.

A second access to a word that is still pending is held and does not need a
free scoreboard entry. It is released when its predecessor's answer is written
to the ROB, and then sent on the link that was chosen when it was allocated.

A new access can reach its bank in the cycle in which the answer to the last
access on its word is written to the ROB. The answered access is then done, so
the new access is not held. It is sent at once, or one cycle later when its
bank has no other free entry, and it still reaches the remote after the
answered access.

Failed accesses
---------------

A failed access (op 3, STALE_CYCLE or NO_ROUTE) takes no part in the ordering.
It neither waits for nor holds back an access to the same word, needs no
scoreboard entry, and is not sent. Its response still leaves in acceptance
order, after the responses of the accesses accepted before it.

Head of the request queue
-------------------------

Accesses enter the scoreboard one at a time from the head register, in
acceptance order. The head waits while any of these holds:

* its bank has no entry for its word and no free entry,
* 512 tags are in flight,
* either link's core-side queue holds more than 2 accesses, whatever links its
  route names.

A failed access at the head waits only for a free tag, and a CLOSE leaves it at
once. An access waiting at the head holds back all accesses behind it,
whatever their banks or routes. Accesses to different words go out in any
order on either link once they have passed the head, and the remote may answer
them in any order. The same holds for successor sends and re-sends waiting for
the OST.

OST banks
---------

The OST has two banks on tag[0]. Each serves one access per clk_core cycle,
first an allocate, then a retire, then a send. A retire that meets an allocate in its bank waits one
cycle. A send that loses waits in its pending-send bit and is served in a later
free cycle. No access is lost and none is sent twice because of a conflict, and
acceptance and retirement are not delayed by sends.

Link choice
-----------

On a two-link route an access takes the link with the lower level, and link 0
on a tie. A link's level is the number of flits in its TX queue, where a write
counts two, plus the accesses waiting for it in the core-side queue, where a
write counts one. A flit that is being handed to the TX queue or is on the pins
is not counted. With both links idle, an access on a two-link route therefore
leaves on link 0. The choice is made at allocation, so a held access and all
re-sends use the link chosen then.

Both links and one ROB write port
---------------------------------

Flits that reach the core from both links in one cycle share the ROB write
port by round robin. Both are checked, one per cycle, and which goes first is
free. Two answers for one tag, one on each link (an original and a re-send),
give one done. Whichever is checked first is taken, and the other is dropped
and counted in STAT_DROP.

Re-send and answer
------------------

A re-send is made only after the timeout, which is at least TIMEOUT_MIN. With a
remote that keeps its response bound, the answer to each copy arrives before
the timer can expire, so no copy of the original is still on the wire when a
re-send leaves. An answer that arrives while a re-send waits for its OST read
or its link cancels the re-send. Once the re-send has been handed to its link
it leaves, and its answer is dropped as a second answer. STAT_RESEND counts
each expiry of the timer, including one whose re-send is cancelled. Beyond the
bound the one-access-per-word rule no longer holds, as the integration notes
state.

A remote beyond its bound can answer in the very cycles in which the timer
expires. In clk_core cycles from the expiry to the answer's write into the
ROB (*dmu specification*, section *Replay*, gives the table):

* one or more cycles before: the tag is done and nothing expires;
* in the same cycle: the re-send is not requested, and the expiry counts;
* one cycle after: the re-send request and the answer meet at the
  pending-send bit, and the answer wins;
* later, up to the cycle before the hand-off to the link: the re-send is
  dropped before it leaves;
* in the hand-off cycle or after it: the re-send leaves and its answer is a
  second answer.

In each order the access is answered to the requester once, and a retired
tag is never sent again. Release 1.0 differs in one case: an answer in the
same cycle as the expiry left a stale pending-send bit, and the old access
was sent again after its tag had retired (for a write, old data reached the
memory again). Release 1.1 fixes it.

A CLOSE with accesses held
--------------------------

A CLOSE waits behind the accesses accepted before it and then waits for every
one of them to be done. A held access counts, so the advance comes only after
the last access of each same-word chain of the cycle has been released, sent
and answered. Failed accesses are done at allocation and do not delay it.

A request during a CLOSE
------------------------

A request presented after a CLOSE waits with ``lp_req_ready`` low until the
advance. It is then checked against the new cycle number, so a request still
carrying the closed number fails with STALE_CYCLE.

A CLOSE with a wrong cycle number
---------------------------------

It is accepted and dropped when it reaches the head, STAT_CLOSE_DROP counts
one, no ``lp_adv_valid`` follows, the current cycle is unchanged, and
``lp_req_ready`` rises again. Accesses in flight carry on.

Route changes while accesses are in flight
------------------------------------------

An access looks up its route when it crosses to clk_core, before the request
queue. Valid, base and limit are compared in one clk_core cycle, and chip and
links are read in the next. A route write that completes within those two
cycles can give the access the old entry, the new one or a mix of their
fields, and which is free. A route entry is five registers, so a lookup
between two of the writes that change it can see a mix as well. An access that
has looked up its route keeps the result while it waits in the queue, while it
is held, and for each re-send, whatever is written to the table later.

TIMEOUT changes while accesses are in flight
--------------------------------------------

A new TIMEOUT applies to the running count from the next clk_core cycle. If the
count has already reached the new value, the watched access is sent again at
once.

Counters and register reads during traffic
------------------------------------------

A READ of a counter or of CYCLE returns the value in the cycle in which the
core serves it. An event that meets the clearing write of its counter may or
may not be counted after the clear.

Ring frames and the staging register
------------------------------------

The staging register is busy from the last byte of the frame that filled it
until its handshake with clk_core has closed. The next WRITE or READ to the
same unit is taken if its command byte arrives 6 clk_ring cycles or more after
that last byte, or 8 or more where the synchronizers resolve late. A WRITE or
READ that arrives while the register is busy comes back with TAKEN clear, and
the master repeats it.

A READ's result waits in the read-result register until a FETCH takes it. It
is ready for a FETCH whose command byte arrives 4 clk_ring cycles or more after
the READ's last byte, or 5 or more where the synchronizer resolves late.
Another READ clears the waiting result when its own frame has arrived, and sets
it again when its value returns. A FETCH that arrives in between finds no
result and comes back with TAKEN clear. A WRITE leaves the waiting result
alone. A FETCH needs no free staging register and no core out of reset, so a
result read before a core reset can still be fetched during it.

Scan
====

In the functional mode ``scan_mode`` and ``scan_en`` are held low, and
``scan_clk`` may run or stop. In the shift mode both are high, all domains are
clocked by ``scan_clk``, and ``scan_in[i]`` shifts through chain i to
``scan_out[i]``. Shift does not keep the unit's state, so a core reset, both
link resets and a ring reset must follow it, with ``rst_core_n`` released only
after ``rst_ring_n`` has been low for its minimum time, as at power-up.

Resets
======

=============  =================================  ====================================  =================
Port           ``rst_core_n``                     ``rst_rxN_n``                         ``rst_ring_n``
=============  =================================  ====================================  =================
lp_req         ready low, then drain window       unaffected                            unaffected
lp_rsp         valid low, waiting responses lost  unaffected                            unaffected
lp_adv         low                                unaffected                            unaffected
clk_half_out   toggles, a period may be 3 cycles  unaffected                            unaffected
txN            valid and sof low, flit may be     unaffected                            unaffected
               cut
rxN            words and buffered flits lost      link N words and buffered flits lost  unaffected
ring           frames pass, not taken             unaffected                            output idle
registers      reset to their reset values        kept                                  kept
=============  =================================  ====================================  =================

Core reset alone
----------------

Accesses in flight are lost without a response, and each of them may or may
not have run at the remote. A response still waiting at ``lp_rsp`` is lost. A
core reset during a flit may leave half a flit, or a WRITE header without its
WDATA, on a TX link. After the release the drain window keeps
``lp_req_ready`` low and drops every received flit, so an answer to an access
from before the reset cannot match a new tag. All routes are invalid after the
reset, and they can be written again over the ring during the drain window.

A ring WRITE whose handshake is still open when the reset starts lands after
the reset, possibly for a second time. Counting from the clk_ring edge that
takes the frame's last byte, this holds for every ``rst_core_n`` fall up to
117 ns after it, and a fall 160 ns or more after it leaves the register at its
reset value (*dmu specification*, section *Core reset*).

The first access after a core reset is accepted at the first clk_half edge
with ``lp_req_ready`` high. It takes tag 0 with generation 0 and must carry
cycle number 0. Without a route written since the reset it fails with
NO_ROUTE.

Link reset alone
----------------

The link's elastic buffer and its read pipeline are emptied and both pointers
restart. Words that arrive during the reset are lost, and so may be any flit
with a word that arrives within 20 ns after the release. Responses lost this
way come back through replay, so each access still completes with the right
data. TX, the other link and the local port are unaffected. An access accepted
in the first cycle after the release is handled as at any other time.

Ring reset alone
----------------

The unit sends idle bytes while the ring reset is held, so frames passing
through it are lost and the master repeats them. A frame taken before the
reset may or may not have been carried out. Routes, TIMEOUT and the counters
are kept. After the release the unit forwards idle bytes until it has seen
``ring_in_valid`` low once, so that it does not start counting in the middle of
a frame. The first frame after that is handled normally, and it is taken once
any handshake left open by the reset has closed.

Resets together
---------------

Resets asserted together give the union of their effects, and they may be
released in any order. The local port waits for the drain window whenever a
core reset is among them.
