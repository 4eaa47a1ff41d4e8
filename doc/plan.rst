=================
dmu specification
=================

The design-memory access unit (``dmu``) carries the emulated design's memory
reads and writes from the chip's router to the chip that owns the memory, over
two serial links, and returns read data to the router in request order. The
interconnect chip carries four of these units, one per pair of links. The block
is one flat level in ASAP7, closed at 1.125 GHz (release 3.0; 1.0 GHz up to
release 2.0) at the slow corner (SS, 0.63 V, 100 C), with 12 SRAM macros (16 up to
release 4.1). The planned size is about 80,350 synthesized and
96,500 placed cells, corrected from the first estimate of 50,000 under *Area
and outline*.

Design
======

The router offers at most one access per clk_half cycle. An accepted access
crosses to clk_core, looks up its route, is ordered against earlier accesses to
the same address, takes a tag, is stored in the outstanding-request table (OST)
and leaves as a tagged flit with CRC-32 on one of the two links. The remote chip
answers each access with one response flit on either link. Each link's words
are captured on its recovered clock, pass through a two-clock elastic buffer,
are checked and written into the reorder buffer (ROB), which returns read data
to the router in tag order. A design cycle ends with a CLOSE request, and the
unit signals the advance once all accesses of the cycle are done.

========================  =====================  ==================================================
Unit                      Clock                  Function
========================  =====================  ==================================================
``dmu_req_port``          clk_half, clk_core     request capture, credit flow control, CLOSE hold
``dmu_route``             clk_core               16-entry range lookup, two stages
``dmu_issue``             clk_core               request queue, head register, tag pool, link choice
``dmu_scoreboard``        clk_core               8 banks (``dmu_sb_bank``) of ``SB_ENTRIES`` addresses
``dmu_successor``         clk_core               successor table, pending-send bits, send arbiter
``dmu_ost``               clk_core               request storage in 4 single-port SRAMs
``dmu_link_out`` (x2)     clk_core               core-side link queue, header and data flits
``dmu_tx_link`` (x2)      clk_core               flit queue, CRC-32, 64-bit words to the PHY
``dmu_rx_link`` (x2)      clk_rx0/1, clk_core    word pairing, elastic buffer, CRC check
``dmu_rob``               clk_core               512 x 64-bit read data, done and status per tag
``dmu_rsp_port``          clk_core, clk_half     ``lp_rsp`` and ``lp_adv``
``dmu_cycle``             clk_core               design cycle, close and advance
``dmu_replay``            clk_core               timer on the oldest outstanding tag
``dmu_ring``              clk_ring               ring stage and staging register
``dmu_config``            clk_core               register file, status counters
``dmu_reset``             all                    root clock muxes, divider, reset sequencing
========================  =====================  ==================================================

``dmu_core`` joins the clk_core units from ``dmu_issue`` to ``dmu_cycle``.
SRAMs, clock gates, clock muxes, the divider and synchronizers sit behind
wrappers (``dmu_sram_*``, ``dmu_clock_gate``, ``dmu_clock_mux``,
``dmu_clock_divider``, ``dmu_sync``, ``dmu_reset_sync``). Sizes and codes are in
``dmu_pkg``.

Ports
=====

Every output is driven from a register. A valid or ready output may pass
through the AND with its domain's synchronized reset after the register.

================================================  ===  ==========  ==========  ==================
Port                                              Dir  Width       Clock       Edge
================================================  ===  ==========  ==========  ==================
``clk_core``                                      in   1           1.125 GHz   north, middle
``clk_half_out``                                  out  1           clk_half    north
``lp_req_valid``, ``lp_req_data``                 in   1, 128      clk_half    north
``lp_req_ready``                                  out  1           clk_half    north
``lp_rsp_valid``, ``lp_rsp_data``                 out  1, 64       clk_half    north
``lp_rsp_requester``, ``lp_rsp_status``           out  6, 2        clk_half    north
``lp_rsp_ready``                                  in   1           clk_half    north
``lp_adv_valid``, ``lp_adv_cycle``                out  1, 8        clk_half    north
``tx0_data``, ``tx0_valid``, ``tx0_sof``          out  64, 1, 1    clk_core    south, west half
``rx0_data``, ``rx0_valid``, ``rx0_sof``          in   64, 1, 1    clk_rx0     south, west half
``clk_rx0``                                       in   1           1.125 GHz   south, west half
``tx1_*``, ``rx1_*``, ``clk_rx1``                 ..   as link 0   clk_rx1     south, east half
``ring_in_data``, ``ring_in_valid``               in   8, 1        clk_ring    west
``ring_out_data``, ``ring_out_valid``             out  8, 1        clk_ring    east
``clk_ring``                                      in   1           50 MHz      west
``rst_core_n``, ``rst_rx0_n``, ``rst_rx1_n``      in   1 each      none        west
``rst_ring_n``                                    in   1           none        west
``scan_clk``                                      in   1           100 MHz     south, middle
``scan_mode``, ``scan_en``                        in   1 each      scan_clk    west
``scan_in``                                       in   8           scan_clk    west
``scan_out``                                      out  8           scan_clk    east
================================================  ===  ==========  ==========  ==================

``scan_in`` is unread and ``scan_out`` tied low in the RTL. The chains are
stitched in the layout.

Local request
=============

``lp_req_data`` carries one access.

=============  ============  ====================================
Field          Bits          Notes
=============  ============  ====================================
op             [127:126]     operation code
requester      [125:120]     returned with the response
cycle          [119:112]     design-cycle number
be             [111:104]     byte enables
addr           [103:64]      byte address
data           [63:0]        write data, ignored for reads
=============  ============  ====================================

====  ===========  ============================================
op    Name         Effect
====  ===========  ============================================
0     READ         one response with data
1     WRITE        a response only if the write fails
2     CLOSE        ends the design cycle, takes no tag
3     reserved     fails, one response with NO_ROUTE
====  ===========  ============================================

An access is accepted on a rising clk_half edge at which ``lp_req_valid`` and
``lp_req_ready`` are both high. READ, WRITE and op 3 each take a tag.

READ, WRITE and op 3 are checked in this order, and the first check that
applies gives the status:

#. op 3 gives NO_ROUTE.
#. A cycle field that differs from the current design cycle gives STALE_CYCLE.
#. An address that no valid route entry covers, or whose lowest matching
   entry has ``links = 0``, gives NO_ROUTE. Such an entry hides any entry with
   a higher index that also covers the address.

The checks are made when the access enters the core's request queue, against
the current design cycle. The cycle cannot change while an access waits in
the queue, because nothing is accepted behind a CLOSE until the advance.

A failed access takes a tag, neither matches nor allocates in the scoreboard, is
done at allocation, is not sent, and retires in tag order with its status.

Response status
===============

======  =============  ================================================
Code    Name           Meaning
======  =============  ================================================
0       OK             read data valid
1       NO_ROUTE       no usable route, or op 3
2       STALE_CYCLE    cycle field differs from the current cycle
3       REMOTE_ERROR   the owning chip answered with its error flag set
======  =============  ================================================

Responses leave in acceptance order. A READ gives one response. A WRITE gives a
response only when it fails (status 1, 2 or 3), and a CLOSE gives none.
``lp_rsp_data`` is 0 for a failed access, except that a READ with REMOTE_ERROR
carries the data that the remote sent. ``lp_rsp_requester`` is the request's
requester field.

Design cycle
============

The current design cycle is 0 after a core reset.

* A CLOSE whose cycle field equals the current cycle is accepted and takes no
  tag. ``lp_req_ready`` is low from the edge that accepted it until the
  advance. The advance happens once every tagged access accepted before the
  CLOSE is done (its response written to the ROB, or failed at allocation).
  The core keeps a count of issued accesses not yet answered, which failed
  accesses do not enter, and advances when it is 0 with the CLOSE pending.
  ``lp_adv_valid`` is then high for one clk_half cycle with
  ``lp_adv_cycle`` equal to the closed number, and the current cycle becomes
  that number plus 1, modulo 256. ``lp_req_ready`` rises no earlier than the
  edge that raises ``lp_adv_valid``.
* A CLOSE with any other cycle number is accepted and dropped. It increments
  STAT_CLOSE_DROP, gives no advance, and ``lp_req_ready`` rises again.
* The advance waits for done, not for retirement. Read responses of a cycle
  can still leave ``lp_rsp`` after its ``lp_adv_valid``.

Route table
===========

The table has 16 entries {base[39:0], limit[39:0], chip[5:0], links[1:0],
valid}. An access matches entry i when valid\ :sub:`i` is set and
base\ :sub:`i` <= addr <= limit\ :sub:`i` on byte addresses, limits included.
The lowest matching index wins. All entries are invalid, with all fields 0,
after a core reset. A write to the table takes effect for accesses looked up
after the write completes on clk_core.

=========  ==================================================================
links      Link used
=========  ==================================================================
``2'b00``  none, NO_ROUTE
``2'b01``  link 0
``2'b10``  link 1
``2'b11``  the link with fewer flits queued at the time of choice, link 0 on a tie
=========  ==================================================================

The link is chosen at allocation and stored in OST word A. For ``2'b11`` the
level of a link is its TX queue count (``queued``, 0 to 8 flits, the flit on
the pins not included) plus the accesses waiting in the core-side queue for
that link, and link 1 is taken only when its level is lower. Successor sends
and re-sends use the stored link. A write's header and data flits go to the
same link, and no other flit goes between them on that link.

Request queue
=============

Every accepted request, a CLOSE included, uses one of ``REQ_CREDITS`` = 8
credits of the request port. On clk_core it enters the core's request queue
(8 slots), or goes straight to the head register when the queue is empty. The
head register holds the access whose address is broadcast to the scoreboard
banks. A credit returns when an access enters the head register, so
the head is one slot beyond the 8 that the credits cover. ``lp_req_ready``
falls when no credit is left.

The access in the head register waits, and the queue behind it fills, while
any of these holds:

* its bank has no entry that matches and no free entry,
* 512 tags are in flight,
* either link's core-side queue (4 accesses) holds more than 2 accesses.

A failed access needs only a free tag. A CLOSE leaves the head when no other
CLOSE is pending. A waiting access is not dropped, and it holds back every
access behind it, whatever their banks.

Scoreboard
==========

An access goes to a bank chosen by folding its word address addr[39:3] into 3
bits:

.. code-block:: text

   bank[2:0] = addr[5:3] ^ addr[8:6] ^ addr[11:9] ^ ... ^ addr[38:36] ^ {2'b00, addr[39]}

For example, addresses ``40'h8`` and ``40'h40`` fall in bank 1, ``40'h48`` in
bank 0, and ``40'hFF_FFFF_FFF8`` in bank 1.

Each bank holds ``SB_ENTRIES`` entries {valid, waddr[36:0], tail[8:0]}
(``SB_ENTRIES`` = 6 in ``dmu_pkg``, accepted range 6 to 12, set from the first
synthesis as the value nearest the planned cell count). A 512-entry
successor table in flops holds {valid, tag[8:0]} per tag. For an access that
passed its checks:

* No match and a free entry: the lowest free entry is allocated with tail set
  to the new tag, and the access is sent.
* Match: the access is held and not sent. The successor of the tail is set to
  the new tag, and the tail moves to it.
* No match and no free entry: acceptance stalls until an entry frees. Nothing
  is dropped.

When the first valid response for tag T passes its checks, T is broadcast to
every bank in the cycle in which its data is written to the ROB, from the
register that also feeds the ROB write. A failed access broadcasts nothing.
The bank whose entry has tail T frees that entry at the ROB write edge. The
banks' free flags are registered, and in the next cycle, when no bank freed an
entry, the successor of T is released. The successor table is read and the
successor's pending-send bit is set. The bank alone decides between freeing and
releasing, and an assertion checks that each release finds a valid successor.

An entry whose tail is answered in a cycle no longer matches in that cycle. A
new access to the same address that reaches the bank in that cycle does not
hit. It allocates another entry and is sent, or waits one cycle in the head
register when no other entry is free, since the answered entry is free only
from the next cycle. T is done at that edge, so the new access does not share
the wire with T, and the rule of one access per address on the wire holds.

Match and allocate for one access, and the update that the next access sees,
close in one clk_core cycle inside the bank. Accesses leaving the request
queue can reach a bank in consecutive cycles. The word address reaches each
bank from the head register next to it, so the loop holds no wire from
mid-strip.

A hit in cycle c registers its successor write, which reaches the table at
edge c+2. An answer to the predecessor in cycle c would have cancelled the hit,
so the answer reaches the bank in cycle c+1 or later, and its release reads the
table in cycle c+2 or later, after the write. A write and a release for the
same tag therefore never meet in one cycle. A tag can be allocated again at the
earliest two cycles after its ROB write (retired in the next cycle, allocated
in the one after), by which time its free or release has been decided.

Tags and generation
===================

Tags are allocated in order, 0 to 511 and around, and retire in order. An
access is in flight from allocation to retirement, and at most 512 are in
flight. The CLOSE takes no tag.

Each allocation has a 17-bit sequence number {gen[7:0], tag[8:0]}. The
generation counter starts at 0 after a core reset and increments each time
allocation wraps from 511 to 0. The generation of an in-flight tag follows from
the retire pointer, so no per-tag storage is needed. A response whose
generation differs from its in-flight tag's is dropped.

Outstanding-request table
=========================

The OST has 2 banks interleaved on tag[0] and addressed by tag[8:1]. Each
bank is two ``fakeram_256x64``, one for word A and one for word B, and the
two memories of a bank are read together.

============  ======  ==================================
Word A bits   Width   Field
============  ======  ==================================
[63:60]       4       0
[59:23]       37      waddr (addr[39:3])
[22:15]       8       be
[14:13]       2       op
[12:7]        6       requester
[6:1]         6       chip
[0]           1       link
============  ======  ==================================

Word B holds the write data, 0 for reads.

Each bank serves one access per clk_core cycle, with fixed priority:
allocate write, then retire read, then send read. Words A and B are written in
the cycle after the issue register loads. A retire reads word A alone.

Bank budget
-----------

Tags are allocated and retired in order, and a failed access takes the next
tag as well, so allocates alternate between the banks whatever the traffic,
and so do retires. At full rate a bank sees one allocate and one retire in
every four clk_core cycles, which leaves it two free cycles for sends. The
head register can issue in consecutive cycles while the request queue drains
after a stall, for at most 10 cycles (the 8 queue slots, the head and an
access crossing from clk_half). A bank then sees an allocate in every second
cycle, and a retire can take the other cycles. A retire that meets an allocate waits one cycle,
and the next cycle of that bank holds no allocate.

The send arbiter can start a send in every clk_core cycle. Under a burst of
sends into one bank (released successors or re-sends on even tags), the bank
is free in two of every four cycles at full rate, so the burst leaves at up to
two sends in 4 cycles where the free cycles are apart or the sends fall in
both of the bank's groups, and at one in 4 otherwise, since the group granted
in the cycle before sits out (section *Send arbiter*). Sends into one bank
stop only while the request queue drains, for at most 10 cycles. Acceptance
never waits for a send, since the allocate wins its bank. The request path is
unchanged, because the header flit is built from the issue register, and the
advance path does not pass the OST. The 10-cycle and 5-cycle budgets hold with
the same 9 and 3 or 4 cycles.

Each memory's 64 read-data pins span 18.2 um of its 42 um pin edge, and its
64 write-data pins the next 18.1 um. A bank's read data passes one 2-to-1
select on the registered tag[0] before the send slots or the retire path.

Four banks on tag[1:0], with words A and B of a tag in two rows of one
memory, were not taken. An allocate would hold its bank for two cycles, with
word B held a cycle longer in 64 more flops, and a send would read for two
cycles and reach the send slot a cycle later. A send could then start only
where its bank had two free cycles in a row with no second write of an
allocate in the next one, so the arbiter would have to see the issue register
a cycle ahead. Into one bank at full rate, sends would leave once or twice in
eight cycles, depending on where the retire falls, instead of twice. Both
organizations use four memories.

Send arbiter
------------

A pending-send bit per tag marks a released successor or a timed-out access.
The pending bits form four groups on tag[1:0], and each group keeps a
registered candidate, its lowest-index pending tag. Groups 0 and 2 read bank 0,
and groups 1 and 3 read bank 1. The send arbiter takes the candidates round
robin over the groups whose bank allocate and retire leave free in that
cycle. The group granted in the cycle before sits out, because its candidate
still shows the granted tag. A send reads words A and B together in the
read stage, is dropped there when its tag is done or answered in the same
cycle, and otherwise enters the next of three send slots, which the links
take in order. A grant needs room in the slots for itself and for the send
in the read stage, so a read never waits for a slot and up to one send
starts per clk_core cycle. A slot whose tag is answered before its link takes
it is dropped at the head. On a link, the head slot and new accesses take
turns when both wait. A burst of sends to one bank delays the sends but not
acceptance, and no send is lost.

An outstanding bit per tag is set when the access moves from the issue
register toward its link, or enters a send slot, and is cleared when the
access is done.

Flits and link words
====================

A flit is 128 bits. Bits 127 to 32 hold the payload p[95:0] (p[95] =
flit[127]), and bits 31 to 0 hold the CRC-32 of the payload.

============================  ===========  =============================================
Field                         Payload      Notes
============================  ===========  =============================================
type                          p[95:92]     READ 1, WRITE 2, WDATA 3, RESPONSE 8
tag                           p[91:83]
gen                           p[82:75]
READ, WRITE: chip             p[74:69]     destination chip
READ, WRITE: be               p[68:61]     the request's byte enables, READ included
READ, WRITE: waddr            p[60:24]     addr[39:3]
READ, WRITE: reserved         p[23:0]      0
WDATA: reserved               p[74:64]     0
WDATA: data                   p[63:0]      write data
RESPONSE: status              p[74]        1 for a remote error
RESPONSE: reserved            p[73:64]     0, ignored on receive
RESPONSE: data                p[63:0]      read data, ignored for writes
============================  ===========  =============================================

Other type codes are invalid. A READ is one flit. A WRITE is its header
followed by a WDATA flit with the same tag and gen, as the next flit on the same
link. The remote answers each READ and each WRITE with one RESPONSE on either
link.

The CRC uses the polynomial ``0x04C11DB7``, not reflected, with initial value
``0xFFFFFFFF`` and no final XOR (the CRC-32/MPEG-2 parameters), over the 96
payload bits from p[95] down. A flit is good when flit[31:0] equals the CRC of
its payload.

On a TX link, word 0 is flit[127:64] with ``sof`` high and word 1 is
flit[63:0] with ``sof`` low, in consecutive clk_core cycles, both with
``valid`` high. An idle cycle has ``valid``, ``sof`` and ``data`` all 0,
except that in the first cycle of a core reset ``data`` may still hold the
word that the reset cut. A link carries at most one flit per clk_half cycle.

==========================  ===============================================
Example                     Value
==========================  ===============================================
READ payload                tag 5, gen 0, chip 3, be ``8'hFF``, waddr 1
p[95:0]                     ``96'h1028007fe000000001000000``
CRC                         ``32'hb0fa85a4``
word 0                      ``64'h1028007fe0000000``
word 1                      ``64'h01000000b0fa85a4``
RESPONSE payload            tag 5, gen 0, status 0, data ``64'h0123456789abcdef``
p[95:0]                     ``96'h802800000123456789abcdef``
CRC                         ``32'h0da960df``
96 zero bits                CRC ``32'h099c5421``
p[95:0] of a CRC test       ``96'h123456789abcdef012345678``, CRC ``32'h06fb616f``
ASCII ``123456789``         CRC ``32'h0376e6e7``, the CRC-32/MPEG-2 check value
==========================  ===============================================

On an RX link, a word with ``valid`` and ``sof`` high opens a flit and the
next word with ``valid`` high and ``sof`` low completes it. Idle cycles between
the two words are allowed. A ``sof`` word while a flit is open replaces the
open half. A word with ``valid`` high and ``sof`` low and no flit open is
dropped without a count. Both buffer macros are written when the flit
completes.

Received responses
==================

Each link's complete flits enter its elastic buffer (64 flits). A read
pipeline of 4 flits behind the buffer feeds the core, so a link holds 68 flits
while the core does not take them. A flit that completes while 64 flits are
buffered is lost, and STAT_OVERFLOW counts one 4 to 5 clk_core cycles later.
An overflow in the last few cycles before a buffer reset may go uncounted.

On clk_core the two links share the ROB write port by round robin, one flit
per cycle. A flit is dropped, has no other effect, and is counted once, on the
first of these rules that it fails (a flit with a bad CRC counts only in
STAT_CRC_ERR):

=================================================  ===============
Rule                                               Counter
=================================================  ===============
CRC good                                           STAT_CRC_ERR
not within the drain window after a core reset     STAT_DROP
type is RESPONSE                                   STAT_DROP
tag outstanding (in flight, sent, not done)        STAT_DROP
gen equals the in-flight tag's generation          STAT_DROP
=================================================  ===============

A flit that passes is the tag's first valid answer. Its data and status are
written to the ROB, the tag is done, its outstanding bit clears, and the
scoreboard frees or releases for it. A held or failed tag is never outstanding,
so a response naming one is dropped. A response with its error flag set is a
valid answer. It completes the access with REMOTE_ERROR and is not re-sent.

Reorder buffer
==============

The ROB holds 64-bit data in four ``fakeregfile_128x64`` (tag[8:7] selects the
macro) and a done bit and 2-bit status per tag in flops. It retires in tag
order once the oldest tag is done. The done bit of the head is looked up one
cycle ahead, with that cycle's ROB writes bypassed. Each retire reads OST word
A at the second bank priority, that of a successful WRITE included, although it
returns nothing. Retired responses wait in a 2-entry return queue, which allows
2 retires in 3 clk_core cycles, more than ``lp_rsp`` takes, and then in the
response port's 4-entry queue and its output register. A retire, that of a
successful WRITE included, waits while the return queue is full, so retirement
stops once 7 responses wait for ``lp_rsp``. A READ retires as a
response, with the requester from OST word A. A successful WRITE retires
silently. A failed access retires as a response with its status.

Replay
======

The TIMEOUT register holds 20 bits in clk_core cycles. The timeout in use is
max(TIMEOUT, TIMEOUT_MIN), with TIMEOUT_MIN = 2048 clk_core cycles, and
TIMEOUT resets to 2048.

The timer watches the oldest tag that is not done. A scan pointer finds it by
walking over done tags, one per clk_core cycle, and never passes the
allocation pointer. The timer counts only while the watched tag is
outstanding and not pending. The count restarts when the scan reaches a new
tag and at every send of that tag, so it measures from the later of the last
send and the cycle in which the tag became the watched one. A timeout is never
early, and can be late by the scan's walk. When the count reaches the timeout,
the tag's pending-send bit is set, the access is sent again from the OST on its
stored link, and STAT_RESEND counts one. An answer that arrives before the
re-send has been handed to its link cancels the re-send, and the expiry still
counts. Done, held and failed accesses are not sent again.

An answer can meet the expiry of its own tag only when the remote answers at
or after the timeout, outside the response bound; the outcome is still
defined. Cycles count from the expiry E, the clk_core cycle in which the count
reaches the timeout, to the answer's ROB write (the done bit follows the ROB
write by one cycle):

==================  ==========================================================
ROB write           Outcome
==================  ==========================================================
E - 1 or earlier    The tag is done by E, the timer does not count, and
                    nothing expires. STAT_RESEND does not count.
E                   The timer sees the answer to its watched tag in the ROB
                    write and does not request the re-send. STAT_RESEND
                    counts one.
E + 1               The re-send request sets the pending-send bit in the
                    cycle in which the answer clears it; the answer clears
                    last. STAT_RESEND counts one.
E + 2 up to the     A send that the bit starts is dropped in the OST read
cycle before the    stage (the tag is done or is answered in that cycle) or
hand-off            dropped from its send slot, and the answer clears the
                    bit if no send has. STAT_RESEND counts one.
the hand-off cycle  The re-send leaves; its answer is dropped as a second
or later            answer and counted in STAT_DROP. STAT_RESEND counts one.
==================  ==========================================================

In every case the access is answered once, its tag retires once, and no
pending-send bit outlives the tag. The row for E + 2 rests on the OST bank
priority: the candidate lags the pending-send bits by one cycle, so the
answered tag can win the arbiter in the cycle in which it retires, but the
retire takes the bank first and the send waits, by which time the bit is
clear.

TIMEOUT_MIN is above the longest time from a send to its answer, so a re-send
never overlaps a live copy of the same access. The integration notes bound
the remote's answer at 1,500 ns, from the last header word at the TX pins to
the response's last word at the RX pins. That bound is a time, so the number
of clk_core cycles that it takes depends on the clock. At 1.125 GHz it takes
1,688 cycles (1,500 ns over 0.8889 ns, rounded up). The 1.0 GHz column applies
to releases up to 2.0.

=========================================  =================  ===============
Part of the longest send-to-answer time    Cycles, 1.125 GHz  Cycles, 1.0 GHz
=========================================  =================  ===============
link queues ahead of the header, 24 flits  48                 48
queue to last header word at the pins      2                  2
remote, 1,500 ns                           1,688              1,500
receive path to the ROB write              12                 12
total                                      1,750              1,562
margin to TIMEOUT_MIN (2048)               298                486
=========================================  =================  ===============

A send starts the count when the access enters its link's core-side queue.
Ahead of it on that link there can be the TX queue (8 flits), the flit being
handed over and a write's data flit (2), 3 queued accesses (6) and, taking
turns with the 4 accesses, 4 sends from the send slots (8). A held access or a
re-send starts the count when it enters a send slot. It waits there for at
most the two slots ahead of it and its own turn, each taken within 8 cycles (a
data flit, a WRITE's two flits and the turn). The slots ahead may belong to
either link, since the links take the slots in ring order. It then waits for
at most 7 flits in the TX queue, about 43 cycles in all to its last header
word, within the same bound. The timer therefore never expires on a tag whose
send still waits in a slot, which would grant a second copy of it.

At 1.125 GHz TIMEOUT_MIN lasts 1,820 ns and the margin is 298 clk_core cycles
(265 ns), so the minimum still holds. It holds for clk_core periods down to
0.756 ns (about 1.32 GHz), below which the remote's 1,500 ns exceed 1,985
cycles. Because only one access per address is on the wire, a re-send of a
read or a write gives the same result as the original.

Configuration ring
==================

The ring is byte-wide on clk_ring. ``ring_out`` is ``ring_in`` delayed by
exactly one clk_ring register stage, changed as below. A frame is 7
consecutive bytes with ``ring_in_valid`` high. Byte 0 is the hop count, byte 1
the command, byte 2 the register address, and bytes 3 to 6 the data from
data[31:24] down to data[7:0].

========  ==================================================================
Command   Meaning
========  ==================================================================
bit 7     TAKEN
bits 6:2  0, ignored
bits 1:0  0 NOP, 1 WRITE, 2 READ (request), 3 FETCH (collect the read result)
========  ==================================================================

Idle bytes (valid low) pass as valid 0, data 0. A unit finds frame starts by
counting bytes from the first valid byte after an idle byte, 7 at a time, so
frames can follow each other with no idle byte between them. After a ring
reset, a unit counts nothing and forwards only idle bytes until it has seen
``ring_in_valid`` low once.

Every unit forwards hop - 1 modulo 256, always. A unit is addressed when the
hop byte arrives as 0. It decides on the command byte whether it takes the
frame and sets TAKEN in that byte. A taken WRITE or READ starts its access only
when the seventh byte has arrived. A frame cut short by an idle byte therefore
does nothing in the unit, although it may leave with TAKEN set, and the rest of
it is passed on as it is.

* WRITE, addressed, TAKEN clear, staging register free and core out of reset:
  the unit sets TAKEN and stages {address, data}. The staging register crosses
  to clk_core by a four-phase request and acknowledge pair through
  ``dmu_sync``, with the data held stable, and the register is written. The
  register file takes 2 clk_core cycles per access.
* READ, under the same conditions: the unit sets TAKEN and stages the read. The
  core returns the 32-bit value through the same handshake into a read-result
  register on clk_ring and sets its result-valid flag. A later READ replaces an
  unfetched result. It clears the flag when its frame has arrived, so a
  FETCH before its value returns is refused. A WRITE leaves the flag as it is.
* FETCH, addressed, TAKEN clear and result valid: the unit replaces bytes 3
  to 6 by the result, sets TAKEN and clears result valid.
* Any other frame passes with only the hop decremented. An addressed frame that
  the unit could not take leaves with hop 255 and TAKEN clear, so no unit
  further on takes it. The ring master repeats each frame that returns with
  TAKEN clear, returns cut short, or does not return. A FETCH that returns cut
  short or does not return may have taken the result, and a ring reset clears
  it, so in those cases, and for every read left unfinished by a ring reset of
  any unit, the master repeats the read from its READ frame.

Register map
============

Registers are 32 bits wide, live on clk_core and are reset by the core reset.
Index i runs from 0 to 15. Unused bits read 0 and ignore writes. Unlisted
addresses read 0 and ignore writes.

================  =================  ======  =====================================
Address           Name               Access  Contents
================  =================  ======  =====================================
8i + 0            ROUTE_BASE_LO[i]   RW      base[31:0]
8i + 1            ROUTE_BASE_HI[i]   RW      base[39:32] in bits 7:0
8i + 2            ROUTE_LIMIT_LO[i]  RW      limit[31:0]
8i + 3            ROUTE_LIMIT_HI[i]  RW      limit[39:32] in bits 7:0
8i + 4            ROUTE_CTRL[i]      RW      bit 0 valid, bits 2:1 links, bits 13:8 chip
0x80              TIMEOUT            RW      bits 19:0, reset 2048
0x81              CYCLE              RO      bits 7:0 design cycle, bits 25:16 tags in flight
0x82              STAT_CRC_ERR       RC      flits that failed the CRC
0x83              STAT_DROP          RC      responses dropped for drain, type, tag or gen
0x84              STAT_RESEND        RC      expiries of the replay timer
0x85              STAT_OVERFLOW      RC      flits lost to a full elastic buffer
0x86              STAT_CLOSE_DROP    RC      CLOSE requests with a wrong cycle number
0xFF              REVISION           RO      bits 7:4 major, bits 3:0 minor release
================  =================  ======  =====================================

The status counters (RC) are 16-bit, saturating, read-only, and cleared by any
write. Route entries reset to 0, TIMEOUT to 2048 and the counters to 0. Each
route word is written through its own clock gate, with ``scan_en`` as the
test enable.

REVISION reads 0x52 in release 5.2 (major 5, minor 2), and bits 31:8 read 0.
Writes to it are ignored. It is read with the same timing as every other
register, since the value enters the read mux ahead of the read-result
register. Each of bits 7:0 comes from a tie cell of its own behind the wrapper
``dmu_tie``, which synthesis and every repair keep, so a later metal-only
release can change the value by moving a bit's net to another tie cell.
Release 5.0 read 0x50. Release 4.1 read 0x41, with the value mapped onto
spare cells, and release 4.0 and earlier read 0 at 0xFF, like any unlisted
address.

Resets
======

All four resets are active low and asynchronous at the pins, synchronized into
each domain by ``dmu_reset_sync``, and used as synchronous resets, because no
ASAP7 scan flop has an asynchronous one. While a domain is in reset its ports
accept nothing. ``lp_req_ready``, ``lp_rsp_valid``, ``lp_adv_valid``,
``tx*_valid``, ``tx*_sof`` and ``ring_out_valid`` are low while their domain
is in reset.

==============  ==============================================  ==========================
Reset           Clears                                          Minimum low time
==============  ==============================================  ==========================
``rst_core_n``  clk_core and clk_half logic, both elastic       16 clk_core cycles
                buffers, registers
``rst_rxN_n``   the elastic buffer of link N                    16 cycles of the slower of
                                                                clk_rxN and clk_core
``rst_ring_n``  ring stage, staging and read-result registers   4 clk_ring cycles
==============  ==============================================  ==========================

A reset pin is seen 2 or 3 edges after it changes, because its synchronizer's
first stage may resolve late. The minimum low times are set with margin over
what the RTL needs:

* Core: 3 clk_core cycles, enough for the synchronizer to see the level. The
  divider's second pulse and the stretch run after the synchronized reset ends,
  and the elastic buffers' reset completes by its handshake.
* Link: 4 cycles of the slower clock, for the clk_rxN synchronizer and the
  register that passes the request to clk_core. The rest is the buffer's own
  handshake.
* Ring: 4 clk_ring cycles, 3 to assert and 1 to clear.

The clocks of a domain must run while its reset is held. ``clk_rxN`` must toggle
for the whole minimum time of a link reset. A core reset may end while
``clk_rxN`` is stopped, as long as ``rst_rxN_n`` is held low until ``clk_rxN``
has run for that time, because the core side of the link's elastic buffer
stays in reset until the buffer's handshake has completed.

Core reset
----------

``rst_core_n`` asserts the clk_core and clk_half resets together on one
clk_half edge, 4 to 6 clk_core cycles after it falls. The divider keeps
toggling while the reset is held, so the clk_half logic sees edges.

The divider gets two one-cycle reset pulses. The start pulse comes on the
first clk_core edge after the synchronized reset rises at which the divider
would fall anyway, so in operation it never moves the phase. It gives the
divider a known phase at power-up, which a pulse at the end of the reset alone
cannot (its stretch counter is only known once the reset has been seen).

Let edge A be the clk_core edge at which the synchronized reset ends, 2 or 3
edges after ``rst_core_n`` rises. The second pulse comes at edge A+2 and fixes
the release edges, since the first clk_half edge after it is A+3. The stretch
(``RESET_STRETCH`` = 7 clk_core cycles) keeps the clk_core and clk_half logic
in reset for the clk_half edges A+3, A+5 and A+7, and both resets release on
the clk_half edge A+9. The low phase of clk_half at the second pulse can last
2 clk_core cycles, so one clk_half period can last 3 clk_core cycles
(2.67 ns at 1.125 GHz, 3 ns at 1.0 GHz).

In four-state simulation of the power-up reset, the synchronized reset is known
after the second clk_core edge, clk_half is 0 through edge 4 and first rises at
edge 5, and the core and half resets are 1 from edge 7. From edge 7 the port
controls (``lp_*`` valids and ready, ``tx*_valid``, ``tx*_sof``) are known 0.
The start pulse is written so that an unknown condition takes the pulse, which
is what makes the divider known in simulation. Silicon starts from either phase,
and both are correct.

Accesses in flight are abandoned without a response, and each of them may or
may not have run at the remote. Tags restart at 0 with generation 0, the design
cycle at 0, the route table is empty and TIMEOUT is 2048. After release a drain
window of 2048 clk_core cycles follows, in which ``lp_req_ready`` stays low and
every received flit is dropped and counted in STAT_DROP. ``lp_req_ready``
first rises at the 2,061st clk_core edge after ``rst_core_n`` rises, or the
2,062nd when the synchronizer takes a third edge. Registers can be written over
the ring during the drain window.

A TX link in the middle of a flit when the reset arrives may send only its
word 0, or a WRITE header without its data flit. The drain window outlasts the
remote response bound. The last word leaves a TX link at most 6 cycles after
``rst_core_n`` falls, and its answer reaches the response checks at most
1,688 + 12 cycles later, by cycle 1,706, since the remote's 1,500 ns take
1,688 cycles at 1.125 GHz (section *Replay*). The drain ends at least
16 + 2 + 9 + 2,048 = 2,075 cycles after the fall, a margin of 369 cycles
(328 ns). At 1.0 GHz, in releases up to 2.0, the answer arrives by cycle 1,518
and the margin is 557 cycles.

The ring stage is not reset. An addressed frame passes with TAKEN clear and hop
decremented while the core is in reset, as the ring stage sees it through
``dmu_sync``. A frame taken in the first clk_ring cycles of a core reset,
before the ring stage sees it, and any handshake open when the reset starts,
complete after the reset ends, so the write lands after the reset, possibly for
a second time.

The ring stage holds ``stage_open`` from its request until one clk_ring edge
after it sees the acknowledge low. The clk_core side keeps each write that it
has run for replay until it sees ``stage_open`` low outside reset, and in the
first clk_core cycle after a core reset it runs a kept write again from the
held access, also where the ring closed the handshake during the reset. A held
READ is never run as a write, so a READ never changes a register.

Let L be the clk_ring edge that takes the last byte of a WRITE that the unit
has taken. A single core reset whose ``rst_core_n`` falls no later than 117 ns
after L lands the write after the reset, possibly for a second time. One whose
``rst_core_n`` falls 160 ns or more after L leaves the register at its reset
value. Between the two either can happen, depending on the synchronizers and
the clock phases. With every synchronizer resolving late the write still lands
for a fall up to 159 ns after L. A ring reset that the clk_core side sees
before the core reset ends drops the kept write (section *Ring reset*).

Link reset
----------

``rst_rxN_n``, or a core reset, asserts the elastic buffer reset of link N in
both clk_rxN and clk_core. The core side stops reading when it sees it, both
Gray pointers clear while it is held, and the write side is released only after
the read side is seen released, so a pointer never moves by more than one code
across the crossing. Every flit that the core has not yet taken, in the buffer
or its read pipeline, is flushed, and ``rsp_valid`` stays low during the core
reset and the buffer reset. Words that arrive during the reset are lost, and so
may be any flit with a word that arrives within 20 ns after ``rst_rxN_n`` is
released, because the write side stays held until the buffer's handshake has
run both ways. After a core reset the drain window drops every flit for longer.
The core, the other link and the local port carry on, and lost responses come
back through replay.

Ring reset
----------

``rst_ring_n`` clears the ring stage, the staging register and the read-result
register. The unit outputs idle bytes, with data 0, during the reset, so frames
that pass through it are lost. A frame taken before the reset may or may not be
carried out. The route table, TIMEOUT and the counters are kept. After release
the unit counts bytes only after an idle byte, as described under the
configuration ring, and does not take a frame until any handshake left open by
the reset has closed, so every frame taken after a ring reset is carried out
exactly once.

After a core reset the clk_core side of the handshake acts on a request only
once it has seen the request low, or the ring stage out of reset, since its own
reset. A request that is unknown or left over at power-up therefore writes
nothing. In the first two clk_ring edges of power-up, before the ring's reset
synchronizer has filled, a random ring state could still arm it, so the
integration notes ask for ``rst_core_n`` to be held until ``rst_ring_n`` has
been low for its minimum time. A write kept for replay (section *Core reset*)
is dropped while the clk_core side sees the ring stage in reset, so the same
order also keeps a kept write in a random state from running. Scan shift
leaves every register in any state, so the resets after it keep this order
too.

Throughput
==========

The unit accepts one access per clk_half cycle (``FIGURE accept_permille
1000`` in the workload run) while all three conditions hold:

* No scoreboard bank has more than ``SB_ENTRIES`` pending addresses. An address
  is pending from the allocation of its entry until the entry frees.
* No link is offered more than one flit per clk_half cycle. A read is one flit
  and a write two, so full rate for any mix of reads and writes needs a range
  whose route names both links. On a one-link range the rate is at most
  1000 / (1 + w) permille for a write fraction w (500 for writes only, 667 for
  half writes).
* Fewer than 512 accesses are in flight, held and failed ones included.

Accesses to one address count as one pending address of their bank, however
many of them form a chain. The send path does not limit chains, so chains of
any length keep full rate while the three conditions hold, and for long
chains the scoreboard and tag conditions are the first to fail (section
*Round trip at full rate*, *Chains*).

A CLOSE stops acceptance until the cycle's accesses are done, so the rate
figure is taken within a design cycle.

Round trip at full rate
-----------------------

The derivation below is at 1.0 GHz, the clock of releases up to 2.0. At
1.125 GHz every time in it scales by 0.8889 and the limits in cycles stay as
they are. The two tables give the limits at both clocks.

Let T be the round trip of a sent access, from its tag allocation to its ROB
write. The remote's own time is T less about 16 clk_core cycles (4 from
allocation to the last header word, 1 for the response's second word, 11 on the
receive path). Accesses arrive at one per 2 ns. A held access is released when
its predecessor is done and is done one round trip later, so for a pair of
adjacent accesses to one address the second is done about 2T after allocation.

*Tags.* Averaged over the stream, a fraction f of second members gives
T (1 + f) / (2 ns) accesses in flight, which stays below 512 up to
T = 1024 ns / (1 + f), or 683 ns at f = 1/2. That is not the limit, because
tags retire in order. Each access allocated after a held access stays in
flight until the held one retires, about 2T after its allocation. The count
just before that retirement is 1 + (2T - 2 ns) / (2 ns), which must not exceed
512, so T <= 512 ns.

====================================  =========================  =======================
Workload                              Tag limit on T, 1.125 GHz  Tag limit on T, 1.0 GHz
====================================  =========================  =======================
no same-address pairs (f = 0)         908.4 ns                   1022 ns
adjacent pairs, every access paired   455.1 ns                   512 ns
pairs at any fraction f > 0, f = 1/2  455.1 ns                   512 ns
chains of k adjacent accesses         about 910 / k ns           about 1024 / k ns
====================================  =========================  =======================

A single pair is enough to reach the limit, so it does not depend on f.

*Scoreboard.* An entry is taken when its address is allocated and is free
from the cycle after the ROB write of the last access to that address. Here T
is the round trip of the slowest access in clk_core cycles, its wait in the
link queues included. With addresses that visit the banks in turn, a bank sees
a new address every 16 cycles. With ``SB_ENTRIES`` = 6 the seventh address of
a bank therefore arrives 96 cycles after the first, and finds a free entry only
if the first access's ROB write came at least one cycle earlier. Single
accesses keep full rate while T <= 16 x ``SB_ENTRIES`` - 1.

A pair holds its entry for both round trips and about 9 cycles between them,
for the held access's release, send arbitration, OST read and send. Adjacent
pairs with every access paired (f = 1/2) bring a bank a new address every 32
cycles, so they keep full rate while about 2T + 9 <= 32 x ``SB_ENTRIES``.

==============  ==============  =========  =======  ==============  =========  =======
``SB_ENTRIES``  Single, cycles  1.125 GHz  1.0 GHz  Pairs, cycles   1.125 GHz  1.0 GHz
==============  ==============  =========  =======  ==============  =========  =======
6               95              84.4 ns    95 ns    about 91        80.9 ns    91 ns
8               127             112.9 ns   127 ns   about 123       109.3 ns   123 ns
12              191             169.8 ns   191 ns   about 187       166.2 ns   187 ns
==============  ==============  =========  =======  ==============  =========  =======

The scoreboard binds first. With random addresses the fullest bank exceeds the
mean, so a workload needs a shorter round trip than the table gives, for
example 48 cycles for a mean of 3 per bank. Beyond the limit the rate falls to
about 16 x ``SB_ENTRIES`` / T of full rate, which is 160 permille at T = 600
cycles with ``SB_ENTRIES`` = 6. The tag limit binds first only while the
router holds ``lp_rsp_ready`` low.

*Chains.* Every held access leaves through the successor's send arbiter, one
OST read and one of three send slots in front of the links. The arbiter
grants a send in any clk_core cycle in which the slots have room for it and
for the send in the read stage, so it starts up to one send per cycle while
the links take the slots. A chain of k adjacent accesses brings k - 1 held
sends in its 2k clk_core cycles, fewer than one per two cycles, which leaves
room for a cycle lost to an OST bank taken by an allocation or a retire, or
to a WRITE's data flit. Re-sends after a timeout take the same path. A chain
holds its scoreboard entry for k round trips and the releases between them,
so long chains reach the scoreboard and tag limits at shorter round trips
than singles and pairs (the tag table above).

Latency
=======

Request path
------------

From the clk_half edge that accepts an access (edge 0, the first clk_core edge
after it is edge 1) to the last word of its header flit at the TX pins, with no
contention, the budget is 10 clk_core cycles. The RTL takes 9.

=====  ==================================================================
Edge   Register loaded
=====  ==================================================================
1      stage register, on the clk_core edge between clk_half edges
2      range compare of the 16 route entries
3      priority select, ``in_valid`` and the access fields
4      head register, bypassing an empty request queue, address broadcast
5      bank match and allocate, tag and link choice, issue register
6      OST words A and B, header flit built, ``flit_valid``
7      transfer into the TX link queue
8      word 0 at the pins, with the CRC computed in the cycle before
9      word 1 at the pins
=====  ==================================================================

Release 3.0 keeps every stage of this table at 1.125 GHz. The range compare
that loads edge 2 compares each bound in groups of four bits that join in a
balanced tree, about ten cells deep, where a plain magnitude compare became
a ripple chain of about twenty.

The spare cycle is kept for a stage that timing closure may add. Contention
that delays an access is a full link queue, a held access, a stalled
scoreboard bank or a full tag pool.

Advance
-------

From the clk_core edge that writes the last done into the ROB (edge k) to the
clk_half edge that raises ``lp_adv_valid``, the budget is 5 clk_core cycles.
The RTL takes 3 or 4.

=============  ==============================================================
Edge           Register loaded
=============  ==============================================================
k              ROB write, count of accesses not yet answered
k+1            all-answered compare, ``adv_valid``
k+2 or k+3     copy for clk_half, held one more cycle when ``adv_valid`` ends
               on a clk_half edge
k+3 or k+4     ``lp_adv_valid``
=============  ==============================================================

If all accesses are already done when the CLOSE arrives, ``lp_adv_valid``
rises on the eighth clk_core edge after the edge that accepted the CLOSE.

Scoreboard loop
---------------

Compare against ``SB_ENTRIES`` entries, choice of the lowest free entry, and
the entry update close in one clk_core cycle inside the bank. The next access,
which can reach the bank in the next cycle, sees the update.

Receive path
------------

From the clk_rxN edge that captures the last word of a RESPONSE flit to its ROB
write, the budget is 12 clk_core cycles, with both links busy. The RTL writes
the ROB on the ninth clk_core edge after that capture, or the tenth when the
write pointer synchronizer resolves late. The clk_rxN cycle of the first row
overlaps the wait for the next clk_core edge, so it adds no edge.

=================================================  =========================
Stage                                              Cycles
=================================================  =========================
pairing, buffer write, Gray write pointer          1 clk_rxN
to the next clk_core edge and two sync flops       3 (4 when resolving late)
buffer read                                        1
capture and CRC check                              1
output queue, ``rsp_valid``                        1
link round robin, check stage                      1
tag, gen and drop checks, answer register          1
ROB write                                          1
total, clk_core edges after the capture            9 (10)
=================================================  =========================

Clocks
======

clk_half is divided by two from clk_core on the block, and its rising edges
fall on rising clk_core edges. Its generated clock is defined on the buffer
cell after the divider flop. clk_half_out is taken from a leaf of the clk_half
tree balanced to the local-port registers, and the ``lp_*`` budgets count from
its edge at the pin.

==============  ==========  =====================  ==========  ======  ============
Clock           Period      Source                 Insertion   Skew    Uncertainty
==============  ==========  =====================  ==========  ======  ============
clk_core        0.8889 ns   pin, north middle      350 ps      80 ps   30 ps
clk_half        1.7778 ns   divider, at the root   420 ps      80 ps   60 ps
clk_half_out    1.7778 ns   clk_half leaf, north   420 ps      n/a     60 ps
clk_rx0, 1      0.8888 ns   pins, south            350 ps      80 ps   30 ps
clk_ring        20 ns       pin, west              350 ps      80 ps   600 ps
scan_clk        10 ns       pin, south middle      350 ps      80 ps   300 ps
==============  ==========  =====================  ==========  ======  ============

Insertion is measured from the clock's pin, for clk_half and clk_half_out from
the clk_core pin. The divider flop is the source of clk_half and is clocked
near the clk_core root on purpose, so its clock pin belongs to the clk_half
clock path and is not a clk_core skew sink. The memory clock pins are sinks of
their domains. In shift every functional tree behind its root mux is a skew
domain of its own, with insertion counted from the scan_clk pin, 350 ps to
each tree and 420 ps to the clk_half tree. The scan_clk pin stands in the
middle of the south edge, between the two links' buffer memories, which is
the shortest way to the five root muxes. Setup uncertainty is 3% of the period and hold uncertainty
10 ps. Timing uses 5% OCV at SS, TT and FF. clk_rx0 and clk_rx1 are
1.125 GHz with 100 ppm and are timed at the fast end. Releases up to 2.0 ran
clk_core at 1.0 ns, clk_half at 2.0 ns and the receive clocks at 0.9999 ns.
Every budget in cycles is the same at both grades. The remote's answer bound
is a time, 1,500 ns, so the cycles that it takes and the margins that rest on
it differ between the grades (sections *Replay* and *Core reset*).

======  ===========  ===========  ===================================
Mode    scan_mode    scan_en      Clocks
======  ===========  ===========  ===================================
func    0            0            as above
shift   1            1            every domain on scan_clk
======  ===========  ===========  ===================================

A ``dmu_clock_mux`` at each domain root (clk_core, clk_half after the divider,
clk_rx0, clk_rx1, clk_ring) selects scan_clk when ``scan_mode`` is 1. Clock
gates are ICG cells behind ``dmu_clock_gate``, with the test enable on
``scan_en``. With ``scan_mode`` at 1 the reset synchronizers' outputs are held
inactive, so the reset pins are ignored and every domain runs on scan_clk out
of reset (the ring stage then passes bytes one scan_clk edge later).

In shift ``clk_half_out`` carries scan_clk, not divided, through a copy of
the clk_half root mux beside the pin, with shift-only buffers ahead of its
scan input. No port is timed from it in shift. The tester strobes it with the
other shift outputs, in the last 4 ns before the next rising edge of
scan_clk, and reads it low in every cycle. Its falling edge leaves the
scan_clk pin at mid-period, so it has 1 ns less the 300 ps of uncertainty to
reach the pin before the strobe, where a data output has 5.7 ns. Its rising
edge must come after the registers' clock edge, which closes the strobe
window. The check assumes that scan_clk is high for the first half of its
period, as the constraints define it. A tester clock that stays high longer
takes the difference from the falling edge's margin (534.3 ps at SS on
release 4.0).

Release 2.0 gates the clock of every memory port and of the register banks
that are written in a small share of cycles (section *Power*). Each gate is a
``dmu_clock_gate`` in the domain of what it clocks, with its enable from
registers of the same domain.

==========  ============  ==============  ===========  =====
Domain      Memory ports  Register banks  Route table  Total
==========  ============  ==============  ===========  =====
clk_core    16            173             80           269
clk_rx0     2             1                            3
clk_rx1     2             1                            3
total       20            175             80           275
==========  ============  ==============  ===========  =====

The layout gives every gate a strong SLVT cell. A memory's gate hangs on the
tree net whose arrival, with the gate's own delay, comes closest to the mean
register arrival of its domain, so the memory clock pins stay sinks of their
domain within its skew limit. The tree builder balances the registers behind
the register gates against the free ones. In shift ``scan_en`` opens every
gate, so the chains and the memories see every scan_clk edge.

Crossings
=========

=====================================  ===================================================================
Crossing                               Scheme
=====================================  ===================================================================
elastic buffer write pointer, to core  Gray code, two-flop ``dmu_sync``, macro data qualified
read pointer, back to clk_rxN          Gray code, ``dmu_sync``
ring staging to clk_core and back      request, open flag and acknowledge through ``dmu_sync``, data held
reset state of one domain in another   ``dmu_sync``
reset pins                             ``dmu_reset_sync`` per domain
clk_core and clk_half                  synchronous, timed both ways in one clk_core period
=====================================  ===================================================================

Every clk_core signal that a clk_half register samples comes from a copy that
is loaded only on the clk_core edge between two clk_half edges. It is then
settled a full clk_core period before the clk_half edge, in simulation as in
silicon, so each path between the two clocks is a single-cycle path of one
clk_core period (0.8889 ns) and none needs a multicycle exception.

Area and outline
================

We define utilization as the standard-cell area of the scan netlist plus the
macro area, over the core area.

==============================  =========  ==============  =============
Item                            Count      Area each       Total
==============================  =========  ==============  =============
scan flops (1.35 x 0.27 um)     15,000     0.3645 um2      5,468 um2
other cells, about six sites    35,000     0.09 um2        3,150 um2
``fakeram7_128x64``             8          361.15 um2      2,889 um2
``fakeregfile_128x64``          4          280.90 um2      1,124 um2
``fakeregfile_64x64``           4          234.08 um2      936 um2
total                                                      13,567 um2
==============================  =========  ==============  =============

At 52% the core would need 26,090 um2, which at 4:1 is 323.0 x 80.8 um.
Release 5.0's OST takes four ``fakeram_256x64`` of 702.24 um2 each
(2,809 um2) in place of the eight 128-word memories (2,889 um2), so its 12
macros take 4,869 um2, 17.4% of release 4.0's core.

The first synthesis replaced the estimate. With ``SB_ENTRIES`` = 6 it gives
80,665 cells, of which 18,662 are flops, in 11,573 um2. Counting each flop as
its scan twin adds 1,361 um2, and the macros add 4,949 um2, so 17,883 um2 is
placed. At 52% and 4:1 that fixes the core at 371.736 x 92.880 um (344 rows of
0.27 um, 34,527 um2) inside a die of 376.056 x 97.200 um. Macros take 14.3% of
the core. The hold-cell cap of 10% of standard-cell area is about 1,290 um2.
The outline is frozen at RTL freeze.

Release 4.0 is a derivative for the next chip revision, which stacks the four
units in a shorter column and gives each a smaller strip. Its die is at most
30,000 um2, and the core keeps 4:1 inside the same 2.16 um margin. That bounds
the core's height at 83.9 um, so it takes 310 rows (83.700 um) and four times
that width, 334.800 um (1,550 sites of 0.216 um). The die is then
339.120 x 88.020 um, 29,849.3 um2, 18.3% below release 3.0's. Release 3.0's
netlist, counted as above, fills 60.0% of the 28,023 um2 core at floorplan,
and 60.3% with the spare cells (section *Spare cells*). The floorplan check
holds it between 57% and 63%. The placed cells of run r33 and the macros
fill 64.4% of the core, since repair, hold cells and the clock tree come on
top (13,102 um2 of standard cells, taps and fill left out). The hold-cell
cap of 10% of standard-cell area is about 1,310 um2.

Planned size
------------

The estimate counted 15,000 flops and 35,000 other cells. The netlist of run
r12 has 18,668 flops and 61,681 other cells. Most of the difference lies in the units
that keep 512 entries in flops. The successor table and the ROB's per-tag
state hold 7,693 flops, and the selects and searches over their entries take
another 27,396 cells. We therefore correct the planned size to the netlist that
the layout is built from, which is 80,349 synthesized cells with 18,668 flops
at ``SB_ENTRIES`` = 6, and 96,510 placed cells in run r12. Nothing is added to
reach it and no function is cut. At ``SB_ENTRIES`` = 8 the first synthesis had
4.7% more cells, and at 12 it had 12.5% more (r01).

The table by unit comes from a synthesis that keeps the border of each unit.
Logic is then not optimized across units, so its total is 748 cells (0.9%)
above the flat netlist, while the flops match it one for one. Wrappers count
in the unit that holds them. The 16 macros (8 in the OST, 4 in the ROB and 2 in
each receive link; 4 in release 5.0's OST) are not counted as cells.

========================  =========  ========
Unit                      Cells      Flops
========================  =========  ========
``dmu_successor``         22,408     5,307
``dmu_rob``               12,681     2,386
``dmu_scoreboard``        10,858     2,293
``dmu_tx_link`` (x2)      7,405      1,818
``dmu_rx_link`` (x2)      5,794      1,388
``dmu_link_out`` (x2)     5,510      1,438
``dmu_issue``             5,098      1,382
``dmu_config``            4,701      1,610
``dmu_route``             1,646      25
``dmu_rsp_port``          1,466      398
``dmu_req_port``          1,234      401
``dmu_replay``            1,183      61
``dmu_ring``              383        96
``dmu_ost``               343        4
``dmu_core``, own logic   193        13
``dmu_cycle``             119        30
``dmu_reset`` and top     75         18
total                     81,097     18,668
========================  =========  ========

The layout swaps each flop for its scan twin, which changes area but not the
count, and adds the cells below. Of the synthesized cells, 1,879 are removed
or rebuilt by timing repair, which adds 2,106 rebuilt cells.

===========================================  =========  ==========
Placed cells in run r12                      Cells      Area
===========================================  =========  ==========
synthesized cells kept                       78,470     12,738 um2
logic rebuilt by timing repair               2,106      205 um2
repair buffers (timing, slew, load)          6,329      512 um2
hold buffers                                 7,432      569 um2
clock tree, root mux copies, macro clocks    1,120      169 um2
port buffers                                 515        38 um2
tie cells at unused macro pins               526        23 um2
scan lockup latches (8), scan-out buffers    12         2 um2
total placed                                 96,510     14,256 um2
===========================================  =========  ==========

Release 2.0's clock gates replace the hold muxes of the gated banks, so its
netlist has 66,779 synthesized cells and its layout 86,144 placed cells in
13,546 um2 (run r25), against 80,871, 96,715 and 14,326 um2 in release 1.1.
On the frozen outline its cells fill 48.6% of the core at floorplan, and the
floorplan check accepts down to 45% for it.

The 3,458 tap cells (101 um2) are placed as well but do not count as placed
cells. Both tables are generated by ``scripts/unit_census.py``, the first from
the netlist synthesized with the unit borders kept and the second from the
instance census of the routed r12 database.

Floorplan
=========

The block is a strip between the router (north) and the PHY column (south).
Data flows from the middle of the north edge to the two link ends of the south
edge and back. Release 4.0 is built on a core of 334.800 x 83.700 um (section
*Area and outline*). Release 3.0's three macro tiers (OST 21.6 um, ROB
33.6 um, elastic buffers 28.0 um high, 83.2 um with no halos) no longer fit
one above another, so the floorplan is planned again for the shorter strip.
Release 3.0's floorplan stays with its commit.

Macros block M1 to M4, so wires cross a macro only on M5 to M7 and between
its power straps. East-west traffic along the strip is heavy (the scoreboard,
the successor table and both links' data), and each column of the strip
must keep rows for it. We therefore let no column hold both the ROB and the
OST, which would leave 22.6 um of rows between their halos. A trial
floorplan with the ROB between the OST groups and above the elastic buffers
walled the strip off at x = 200 um, and global routing failed there with
1,882 nets across 1,607 tracks (run r32). With the ROB pairs abutting, their
obstructions stood 8 nm apart and broke the M1 to M3 spacing rule, which no
routing can mend, so they are placed 0.44 um apart.

The elastic buffers do share columns with the OST. The outer macro of each
pair stands wholly under an OST macro (x = 72.9 to 81.2 um and 257.9 to
266.3 um), and the inner macro overlaps one by 1.2 um (x = 119.5 to 120.7 um
and 218.5 to 219.6 um). Such a column crosses 21.6 um of OST and 28.0 um of
elastic buffer and keeps 28.2 um of rows between the two halos.

==================  =====  ==============================  =====================================
Macros              Count  Place                           Path or net served
==================  =====  ==============================  =====================================
OST words A and B   8      north edge, two mirrored pairs  allocate write from the issue stage
                           on each side of the middle,     beside the local-port logic; send
                           over the links' pins            and retire reads to the links' flit
                                                           buses, which run south to the TX pins
ROB                 4      south edge in the middle, two   write ports from both links' receive
                           mirrored pairs back to back     logic on either side, read port to
                                                           the response port 50 um north
elastic buffers     4      south edge, one mirrored pair   RX pins to the pin registers in the
                           per link, whose channel stands  channel, and on to the write pins
                           over all the link's pins        that face it; read pins to the
                                                           link's receive logic
==================  =====  ==============================  =====================================

==============================  ===========  ===========  ==========================================
Spacing                         Setting, um  Layout, um   Reason
==============================  ===========  ===========  ==========================================
halo, every macro               2.160        2.160        row keep-out for pin access and straps
OST pair channel                12.096       12.072       pin channel, no rows (under 14 um, no
                                             (12.216 in   taps)
                                             OST bank 3)
ROB pair channel                12.096       12.072       as the OST pair channel
gap between OST pairs           6.048        6.184 west,  back to back, straps between
                                             6.040 east
gap between the OST groups      66.720       66.664       clears the ROB and both halos, so no
                                                          column holds both
elastic buffer pair channel     31.104       31.080       26.8 um of rows over the link's 26.2 um
                                                          of pins
gap between the ROB pairs       0.432        0.440        back to back, obstructions apart
==============================  ===========  ===========  ==========================================

The macros' pins are on the left edge on M4. Each pair is mirrored so that
its pins face the shared channel, and every macro is placed by a script from
the core, the LEF sizes and the pins' positions, found by query. Pin edges
land on a 0.144 um grid, where M3 and M5 tracks both cross the pins, and
lower edges on a 2.16 um grid, where rows and M4 tracks meet. The OST top
edge stands 1.62 um below the core's, since 85.86 um lies off that grid.
The pin-edge grid moves each macro by up to 0.072 um from the place that the
settings give, so a spacing in the layout differs from its setting by up
to 0.144 um, and the two OST groups are not exact mirror images. Every
channel still keeps under 14 um or over 26 um of rows, so the tap rule holds
as planned.

The OST groups span x = 39 to 136 um and 203 to 300 um, over link 0's pins
(84 to 110 um) and link 1's (229 to 255 um). The issue stage and the local-port
logic take the 66 um between the groups and the 48 um of rows above the ROB.
The send read's 128-bit word runs from a group to its link's TX pins across
the band of rows between the elastic buffers and the OST, about 30 um high.

A first trial put each elastic-buffer pair in its release 3.0 form, centred
on the RX pins with a 12.1 um channel and no rows. The RX pins then lay under
the channel, their nets ran along the die edge to registers outside the pair,
and the tightest global-route cell was 107% full beside them (run r32). In
the wide channel the pin registers of both directions sit in rows over the
pins.

Release 3.0's hold cells stood in three places: at the elastic buffers and
the RX pins (about 600 at link 0), at the local-port logic, where clk_half
meets clk_core (about 300), and under the OST pairs' channel mouths. Scan
stitch buffers were spread over the strip (run r28). Release 4.0 keeps rows
at each place: the elastic buffers' channels and the 15.6 um columns between
them and the ROB, the 66 um by 48 um area over the ROB, and the band under
the OST groups.

===========  ======  ===================================================
Edge         Pins    Contents
===========  ======  ===================================================
north        215     ``lp_*``, ``clk_core``, ``clk_half_out``
south        267     ``tx0_*``, ``rx0_*``, ``clk_rx0`` west half,
                     link 1 east half, ``scan_clk`` in the middle
west         24      ``ring_in_*``, ``clk_ring``, resets, ``scan_in``,
                     ``scan_en``, ``scan_mode``
east         17      ``ring_out_*``, ``scan_out``
===========  ======  ===================================================

Every pin keeps release 3.0's edge, layer, shape and order. Pins closer than
1 um to each other form a group that keeps its pitch (0.192 um on the buses),
and the gaps between groups and to the corners shrink in one proportion per
edge, with each group's first pin on its layer's track grid. The integration
notes give the new positions.

Signals route on M1 to M7. The clk_core trunk runs east and west along the
strip from a root at mid-strip, where the divider sits. Macro clock pins hang
on the register tree. The RX trees stay within their link.

Release 5.0
-----------

Release 5.0 keeps release 4.0's core, pins, ROB and elastic buffers, and
places the four 42 um memories of the OST anew. A memory takes half the
core's height, so an OST pair that shared its columns with the elastic
buffers, as release 4.0's groups did, would leave about 9 um of rows between
the two halos. Each bank's pair therefore stands at one end of the PHY edge,
17.280 um from the side edge, in columns that hold no other macro, with its
pins facing the 12.096 um channel between words A and B. The router edge
then holds no macro, and the logic spreads along the whole strip above the
PHY-edge tier.

==================  =====  ==============================  =====================================
Macros              Count  Place                           Path or net served
==================  =====  ==============================  =====================================
OST words A and B   4      south edge, one mirrored pair   allocate write from the issue stage;
                           per bank at each end of the     send reads to the send slots and the
                           strip, beside the outer         links' flit buses, retire reads to
                           elastic buffers                 the ROB's answer path
ROB                 4      as in release 4.0               as in release 4.0
elastic buffers     4      as in release 4.0               as in release 4.0
==================  =====  ==============================  =====================================

The congestion over the east ROB pair (section *Known risks*) stays, but
lower. Eleven floorplans were judged at placement and global route before
the first detailed route of the release (run r38). This one left 448 tracks
of overflow against release 4.0's 588, and 275 of them over the east ROB pair
against 436. Placement regions that held each link's receive logic on its
side of the ROB cleared that pair but moved the overflow to the ROB's middle,
where both links' write data meet its channels, and cost 20 ps of setup, so
release 5.0 has none. The floorplan check holds every tx and rx data bus
within a median 8 um of its registers, and fails any overlap in x between a
256x64 memory and another macro.

Known risks
-----------

The requirements name three risks of the narrow strip. At 60% they weigh more
than on release 3.0's 49% core, so each has a plan that the layout runs
check. Release 4.0's layout showed a fourth, the routing over the east ROB
macro, which is listed last.

* The clk_core tree spans the strip's 335 um and clocks every macro (16 in
  release 4.0, 12 in release 5.0). Its root mux, the divider and the clk_half
  mux stand in the middle, above the ROB and under the ``clk_core`` pin, so
  that the tree spreads about 167 um each way. Each memory clock pin has its own gate, placed at the memory's
  pin edge, fed from the tree net of its nearest register's leaf, and balanced
  to the registers that drive and take its pins (section *Clocks*). The own
  clock check measures skew and insertion in both modes against 80 ps and
  350 ps (420 ps for clk_half).
* Hold cells compete with the flit buses for rows. The hold cells go where
  release 3.0 needed them, and those places keep rows, as listed above. The
  flit buses cross the band between the elastic buffers and the OST, which
  holds no hold-heavy logic. The hold-fix table per class (core to half,
  macro pins, scan stitches) is measured on the final layout against the
  10% bar.
* The scoreboard loop's compares fan out from mid-strip to the banks along
  the strip. The address broadcast is a pipeline register beside every bank,
  so the loop does not contain the wire from mid-strip (section
  *Scoreboard*). The path classes at global route (``make path-classes``)
  give the loop's slack for each floorplan, under the class scoreboard to
  successor.
* Link 1's receive read data crosses the east ROB macro. Link 1's receive
  registers spread from its elastic buffers toward the ROB and the core's
  link logic in the west half, so the read-data nets of its buffers run west
  over the ROB, beside the ROB's own pin nets. The macro blocks M1 to M4, so
  only M6 runs east and west over it. In release 4.0's layout the global
  router's tightest area, (194.9, 18.2) to (197.2, 20.5) um, is 108% full
  and lies over the east ROB macro (``g_macro[3]``, x = 190.2 to 198.6 um).
  Of the 497 congested cells in its report, 368 lie between x = 190 and
  200 um, and 366 of those are horizontal. Detailed routing closed there
  with no violation (run r33). Release 4.1 adds no wire near it, since its
  change lies at x = 30 to 92 um. In release 5.0's floorplan the overflow
  over the east ROB pair falls from 436 to 275 tracks, and the tightest cell,
  108% as before, lies in the rows on the ROB's top edge (section *Release
  5.0* above).

Power grid
==========

Followpins on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 above
the signal layers, fed at block pins on M9. Sign-off counts each macro's
Liberty power plus 4 mW per single-port and 3 mW per 1R1W macro (56 mW). With
every memory clock pin toggling, the Liberty power of the 16 macros is about
67 mW at 1 GHz, so the grid was sized for about 125 mW of macros plus the
standard cells. At 1.125 GHz the same count gives about 75 mW, so the macros
take about 131 mW and draw about 208 mA at 0.63 V. The clock gates of release
2.0 hold the measured Liberty share far lower (12.0 mW in run r33). The limit
of 3% per rail is 18.9 mV at 0.63 V. Grid analysis in the flow checks the
drop before the first routed run, and sign-off's power and IR checks after
it, with the workload run's activity. Figures that rest on the macros'
typical-only views are estimates.

Sign-off analyses the drop at the typical corner's 0.70 V and gives its
percentages against that supply, so its 3% stands for 21.0 mV. We therefore
judge the drop in mV against 18.9 mV, and give both percentages below.

Release 4.0 builds the same grid on its outline. Every stripe is given by
layer, width, pitch and offset over the core, and the macro grid finds the
memories by master, so the scripts need no change for a new outline. The
block has 21 M9 straps per rail where release 3.0 had 23, and the same power
flows through a core 19% smaller. The flow's analysis at placement (``make
grid-drop``, every net at 20% activity and every memory at its full power,
119 mW) reads 21.6 mV (3.43% of 0.63 V) on VDD and 20.3 mV (3.22%) on VSS,
against 2.68% and 2.29% for release 3.0's layout in the same analysis. That
analysis takes each macro's Liberty power and the root muxes' power at
1 GHz, about 8 mW below their full power at 1.125 GHz, and it still
overstates the load, so the straps are kept and sign-off's figure on the
workload decides.

=========================  =====  ============  ======================
Sign-off's static drop     mV     % of 0.63 V   % of 0.70 V (sign-off)
=========================  =====  ============  ======================
VDD, release 3.0 (r30)     9.0    1.42          1.28
VSS, release 3.0 (r30)     8.9    1.41          1.27
VDD, release 4.0 (r33)     10.5   1.67          1.50
VSS, release 4.0 (r33)     8.2    1.31          1.18
=========================  =====  ============  ======================

Release 4.0's worst VDD drop lies at an OST macro and its worst VSS drop at
an elastic buffer. Both rails stay far under 18.9 mV.

The flow's analysis at placement gave the memories no power of their own
up to release 4.1, since its cell filter found no macro, so the 119 mW
above held no memory adder. Release 5.0 finds the memories by master and
stops unless all 12 get their power. Its 12 macros take 96 mW in that
analysis (each memory's Liberty power with every clock edge at 1.125 GHz,
about 4.7 mW, plus the specification's 4 mW or 3 mW), 40 mW of it the fixed
adders, where the 16 macros of release 4.0 took 56 mW of adders.

Power
=====

Sign-off measures power at TT on the bench's workload, with the activity of
the gate-level run. Release 1.1 drew 156.9 mW there (run r22), and the
target of release 2.0 and 3.0 is at most 125 mW. Release 2.0 drew 80.1 mW at
1.0 GHz (run r25), and release 3.0 draws 82.5 mW at 1.125 GHz, with the
workload run at 0.8889 ns (run r30). Release 4.0, the same netlist on the
smaller outline with the spare cells, draws 82.3 mW (run r33). The split of that figure by kind,
unit and bank is in run record r24. Its main items:

==================================  ========
Item, release 1.1                   mW
==================================  ========
memory clock pins (24)              64.6
memory data pins, switching, leak   2.2
memories, fixed by specification    56.0
registers                           20.6
clock tree and route-table gates    9.2
logic and hold buffers              4.3
total                               156.9
==================================  ========

Each memory clock pin costs 1.345 pJ at every edge in the macros' views,
whether the port is enabled or not, so it draws 2.69 mW at 1 GHz and 3.03 mW
at 1.125 GHz. The workload uses a port in 9% (ROB) to 18% (OST word A, elastic
buffer) of its clock's cycles. A register's clock pin costs 1.21 fJ a cycle,
and the large banks are written in well under 5% of the cycles (r24, write
shares).

We gate every memory port and the banks below. Data and address pins of the
memories draw 0.09 mW in all, so holding them still would not pay.

===============================  ===================  =====  ======================================
Unit and bank                    Flops                Gates  Enable
===============================  ===================  =====  ======================================
memory clock pins                16 macros, 24 pins   24     the port's own enable (12 macros, 20
                                                             pins and gates in release 5.0)
``dmu_successor`` table          4,608                8      a link to one of 64 entries
``dmu_successor`` read, slots    419                  4      send, OST read into the write slot
``dmu_sb_bank`` entries          2,208                96     allocation, same-address hit
``dmu_scoreboard`` words         35                   2      access, answer
``dmu_rob`` status               1,024                8      a write to one of 64 tags
``dmu_rob`` check, answer        172                  2      response, check
``dmu_fifo`` slots               2,272                18     push into the slot
``dmu_tx_link`` queue, word      1,664                18     push into the entry, pop
``dmu_rx_link`` queue, capture   1,160                12     push, buffer read, start word
``dmu_link_out``, ``dmu_issue``  499                  5      load, tagged pop
``dmu_req_port`` stage, fields   256                  2      stage load, pipe valid
===============================  ===================  =====  ======================================

Each enable is the bank's write condition of release 1.1, so a gated bank
holds exactly what it held before, except where a stage that was loaded in
every cycle is now loaded only when its valid bit can be set (scoreboard
words, ROB check stage) or after every read of its stage (successor slots,
ROB answer stage). Their readers qualify them with the valid bit. The
successor's read stage and send slots of release 5.2 are held to a copy of
the unit written with plain enables instead. The
successor table and the ROB status keep a write select per entry behind a
gate for 64 entries. A gate per entry doubled the bench's run time in the
two-state simulator, and a gate per eight entries scattered 128 gated clock
nets over the core, which left the channels beside the reorder buffer short
of routing tracks. Both tables are written so rarely that the larger groups
save nearly as much. The one-bit state per tag, pointers,
counters and the response port's queue stay ungated. The block has 275 clock
gates (section *Clocks*).

Release 2.0's sign-off (run r25) measures 80.1 mW, 49% below release 1.1
and well inside the target:

==================================  ===========  ===========
Item                                Release 1.1  Release 2.0
==================================  ===========  ===========
memories, Liberty                   66.8         10.9
memories, fixed by specification    56.0         56.0
registers                           20.6         5.5
clock tree and gates                9.2          3.7
logic and hold buffers              4.3          4.0
total, mW                           156.9        80.1
==================================  ===========  ===========

The fixed memory power is now 70% of the total. The workload uses every
memory port in the same share of cycles as before, and the clock pins draw
in proportion.

Spare cells
===========

Release 4.0 carries spare gates and flops in the base layers, so that a fault
found after the base masks are made can be mended in metal alone. They are
placed after global placement and the scan stitch, in clusters spread over
the standard-cell area. Every input of a spare is tied to a tie cell of its
cluster and every output is left open. The metal-only repair itself is a
separate ECO and is not part of the release.

Clusters and reach
------------------

A repair wire runs from the fault to a spare and back, so distance is counted
along the wires. Every standard cell must lie within 25 um of the middle of a
cluster. The core is cut into a grid of equal cells with one cluster aimed at
the middle of each. The farthest point of a cell of width w and height h lies
w/2 + h/2 from its cluster. We keep 1 um of the 25 um for the move from the
grid point to free sites, and take the grid with the fewest cells that keeps
w/2 + h/2 within 24 um. On the 334.800 x 83.700 um core this is 3 rows of 17
cells, each 19.69 x 27.90 um, so a corner lies 23.80 um from its cluster.

Each cluster goes into the free sites nearest its grid point, found in the
rows after global placement with the macros, their halos and the placed cells
taken out. Its widest cell goes first and the others are placed nearest to
that one, so a cluster whose point falls on a memory moves off it in one
piece.

Thirteen grid points fall within the OST or the ROB (on a macro, its halo
or a pair's channel), where the core has no rows. Their clusters move far
more than the 1 um kept for the move. In release 4.0's layout, with the move
counted from the grid point to the mean of the cluster's cell middles:

* Ten points fall on the OST. Clusters 36 to 39 and 45 to 48 stand just
  below it, 12.1 to 12.7 um from their points, and clusters 40 and 44 move
  9.6 and 9.4 um sideways into the gap between the OST groups.
* Three points fall on the ROB. Clusters 7 and 9 move 13.0 um west and
  14.0 um east of it, and cluster 8 moves 22.7 um north, above it.

Ten other clusters move 1.0 to 2.2 um, four of them (3, 5, 11 and 13) from
points in an elastic buffer's halo, and the other 28 move at most 1 um. The
reach holds all the same, because neighbouring clusters cover the cells
around a cluster that has moved. The farthest standard cell, a port buffer
at the south-west corner of the core, lies 24.56 um from the middle of its
nearest cluster. ``make spares`` checks every cell against 25 um.

Mix
---

Release 1.1's functional patch took 40 cells, 21 gates of logic and 19
buffers beside the registers that it tapped. The mix is chosen so that a
patch of that size finds most of its cells close by. The kit has no MUX2, and
the AO22 is the cell that the design's clock muxes use.

=======  =======================  =====  ====  =========================================
Kind     Cell                     Count  Tie   Use
=======  =======================  =====  ====  =========================================
inv      ``INVx2_ASAP7_75t_SL``   2      low   polarity, and long wires in pairs
buf      ``BUFx4f_ASAP7_75t_SL``  1      low   drives a repair wire to a far load
delay    ``BUFx2_ASAP7_75t_R``    2      low   hold repair and taps on register outputs
nand2    ``NAND2x1_ASAP7_75t_L``  2      high  logic, or an inverter with one input kept
nor2     ``NOR2x1_ASAP7_75t_L``   2      low   logic, or an inverter with one input kept
aoi22    ``AOI22x1_ASAP7_75t_L``  1      low   and-or logic, or a NAND2 with B kept
oai22    ``OAI22x1_ASAP7_75t_L``  1      high  or-and logic, or a NOR2 with B kept
xor2     ``XOR2x2_ASAP7_75t_L``   1      low   compares and parity
mux2     ``AO22x1_ASAP7_75t_L``   1      low   a multiplexer with an inverter on select
flop     ``SDFHx1_ASAP7_75t_R``   1      low   a state bit, which can join a scan chain
tielo    ``TIELOx1_ASAP7_75t_R``  1            drives the 23 low inputs of its cluster
tiehi    ``TIEHIx1_ASAP7_75t_R``  1            drives the 8 high inputs of its cluster
=======  =======================  =====  ====  =========================================

Every input rests at the value that leaves the rest of its gate transparent
(high on NAND2 and OAI22, low elsewhere), so a repair reconnects only the
inputs that it uses. The flop's D, SI, SE and clock are low, so it holds still
and draws no clock power. Every cell is outside the cells that the flow bars,
so the repair may use them all.

The threshold flavor is a base layer and cannot change in a metal repair, so
it is chosen now. The inverters and the strong buffer are SLVT, because a
spare can lie 25 um from its load and these cells recover the delay of that
wire at 1.125 GHz. The logic is LVT. The flop and the delay buffer are RVT,
like nearly all of the design's flops, so that a new register launches no
earlier than its neighbours and a hold fix gets a slow cell.

==================  =====  ========  ==========================
Item                Cells  Area um2  Share
==================  =====  ========  ==========================
one cluster         16     1.764
51 clusters         816    90.0      0.69% of 13,102 um2
of them SLVT        153
of them tie cells   102    4.5
==================  =====  ========  ==========================

A usual budget for spares is 1% of the standard-cell area, about 130 um2
here. The 51 clusters take 90.0 um2 and hold 714 gates, 17 patches of release
1.1's size. The reach, not the budget, sets the number of clusters. A second
flop per cluster would take another 18 um2, with little use, since that patch
added no register.

Protection and inventory
------------------------

The spares, their tie cells and tie nets (``spare_cNN_lo``, ``spare_cNN_hi``)
are kept from sizing, removal and buffering by every repair, legalization and
ECO round. The flops are kept so only from the clock tree on, because the
tree builder stops on a register that it may not touch. Instance names are
``spare_cNN_KIND_I``, for example ``spare_c07_nand2_0``. The spare flops have
their clock tied low, so timing sees them as unclocked, and the flow's
constraint check lets those pins alone through. They stay off the scan
chains, and the scan check counts them apart. The spares count as standard
cells in the cell census, the SLVT share, the hold-cell share and the power
table, each as a class of its own.

A spare is used when its output is on a net, and a tie cell when its net
reaches beyond the spares of its cluster. A free spare keeps every input on a
tie cell of its own cluster at the planned level, with its output open. A
used spare keeps its cell, place and protection, every input is on a driven
net (a tie net of its own cluster at either level, or a functional net), and
its output drives at least one load.

``make spares`` checks a layout against this plan: the grid's number of
clusters, the mix of each cluster, the rules above for free and used spares,
every cell placed and kept from repair, every cell of a cluster within 5 um
of its middle, and every standard cell within 25 um of a cluster's middle.
Given the base layout, it also holds every spare to its cell and place. It
prints used and free cells by kind and by cluster, the reach from every
standard cell to the nearest free spare of each kind beside the figure to a
cluster's middle, and a table of the used spares' pins with the distance to
each input's driver and to the output's farthest load. The reach to free
spares is a measurement and grows near a change by design, so the pass rule
stays the reach to a cluster's middle. It ends with ``SPARES PASS`` or
``SPARES FAIL``. ``make spares-stages`` runs it on every stage from global
placement on. ``make spares-case`` must fail on a layout with cluster 21
removed, with ``spare_c37_nand2_1`` resized, with one input of
``spare_c50_aoi22_0`` left floating, and with ``spare_c02_mux2_0`` used with
an open input or moved by a site, and must pass with that spare used
correctly. ``make gds`` draws the clusters in ``spares.png``, with used
spares in a colour of their own.

Metal-only change
=================

Release 4.1 adds the REVISION register (section *Register map*) to release
4.0's layout in metal alone. Release 4.0's base layers are taken as made:
its layout is rebuilt from its commit (``make base40``, which must give the
released DEF exactly), and one scripted stage maps the change onto the spare
cells. No cell is added, removed, moved or resized, filler included, and
only the nets whose pins change are routed again.

The change in gates
-------------------

REVISION enters the read mux ahead of ``u_config.result_q``, so the change
sits between the read data and that register's D pins, bits 7:0 only. Bits
31:8 of REVISION read 0 and every other address keeps its value, so the
other 24 bits and the rest of the mux stay as they are. For each bit i the
register's D becomes ``D | (select & value_i)``, where value_i is a tie level.
The register has no clock gate: synthesis built its load as a hold mux ahead
of D, which carries the register's own value back except while a read
executes. The select is therefore ``addr_q == 0xFF`` while a read loads
(``execute_q`` high, ``write_q`` low), or a write to 0xFF would set the
value's bits. The address flops have only QN, so a NOR2 of two QN pins is the
AND of two address bits and 0xFF needs no inverter.

========================  ======  ========================================================
Gate                      Count   Function
========================  ======  ========================================================
first-level decode        4       NOR2 of the QN of two address bits
second-level decode       2       NAND2 of two first-level outputs
address match             1       NOR2 of the two second-level outputs
read load                 2       inverter of ``write_q``'s QN, NOR2 of it with ``execute_q``'s QN
select                    2       NAND2 of match and load, then an inverter that drives the
                                  eight bits in four clusters
bit                       8       ``D | (select & value)``, value on a tie input
========================  ======  ========================================================

Each bit keeps its own gate and its own tie input even where its value is 0,
so a later metal release changes the value by moving one pin from one tie net
of its cluster to the other. The change is written as this list of gates
(``flow/revision.tcl``) with its sources named by register and pin, and the
stage finds every object by query.

Mapping onto spares
-------------------

Each function has a preferred kind and a second form built from other kinds:

==========  ======================================  ==========================================
Function    First form                              Second form
==========  ======================================  ==========================================
NOR2        nor2                                    oai22 with B1 and B2 kept high
NAND2       nand2                                   aoi22 with B1 and B2 kept low
inverter    inv                                     nand2 or nor2 with the other input kept
buffer      buf                                     delay
bit         mux2 (AO22): A1 select, A2 value,       aoi22 with the same pins and an inv after it,
            B1 the old D net, B2 high               from one cluster
==========  ======================================  ==========================================

A gate aims at the mean of the pins that it joins: the registers' pins, the
drivers of the nets that it taps and its neighbouring gates. The gates whose
kinds are scarcest are mapped first, each onto the free spare nearest its
aim, and the aims of the others settle again after each choice. A later
form costs 2 um more than the first, and so does each extra cell of a form,
so that the and-or kinds are kept for the functions that need them. Every net
whose pins change loses its wires and is routed again by the global and
detailed router, incrementally: the new nets, the old D nets, the QN nets of
the address and control flops, and the tie nets of each cluster used, whole,
since a pin leaves them. The stage stops if any of them is a clock net or
has a non-default rule. Dont-touch is lifted from the used spares and tie
nets for the edit only.

Timing and checks
-----------------

In release 4.0 the eight D pins had +180 to +241 ps of setup slack at SS in
func (run r33), through the read mux from ``addr_q``. The new path adds the
bit gate to every read path of those bits and, for a REVISION read, the
decode and the wire to clusters up to 35 um away. Hold is not at risk, since
every new gate lengthens a path that starts at a register. The select
reaches eight gates in four clusters, where a NOR2 gave 200 ps of slew at SS,
so it is driven by an inverter (93 ps). The stage writes no repair. A
timing, hold or electrical miss would be mended with further spares in the
same way. On the release layout the eight D pins keep +100.0 to +189.4 ps of
setup at SS and at least +54.5 ps of hold at FF (run r36).

Sign-off judges the change as follows:

* ``[frozen]`` with release 4.0's rebuilt layout as start keeps base layers,
  ports, pins, pin order and outline, and reports the cells added, removed,
  resized and moved and the nets rerouted.
* ``equiv`` and ``rtl`` prove the ECO netlist equal to the synthesized 4.1
  RTL, with the tie levels as constants.
* ``make check-masks`` compares the 4.1 GDS with release 4.0's layer by layer,
  lists the layers that differ and fails where a layer below the first metal
  differs. It must fail on a GDS with one cell moved by a site and on one
  with two cells swapped (``make check-masks-case``).
* ``make spares`` with release 4.0's layout as base, and the table of used
  spares.
* The abstract must equal release 4.0's byte for byte
  (``make check-abstract-release``).

Scan
====

There are 8 chains, balanced and ordered by domain, with a lockup latch where a
chain changes domain, and none ends on a synchronizer's first stage. The 18,668
flops give chains of about 2,334 flops, which shift in 23.3 us at 100 MHz.

Model checks
============

The ordering and replay rules are model-checked (``make model``). The message
model has two same-address accesses and one other, a link that loses, corrupts
and duplicates, replay, the generation, a stalled response port and a core
reset with messages in flight. The pipeline model steps the scoreboard,
successor table, pending sends and ROB cycle by cycle at 2 entries and 4 tags,
with the floorplan's wire stages between bank and table and one failed access.
It also steps the replay timer with answers allowed late, so that an answer
can meet an expiry in each order, and fails on release 1.0's rule.

When a hit meets its entry's returning tag in one cycle, the pipeline model as
written lets the hit win and releases the new access as the successor. The RTL
frees the entry and lets the access allocate another, as the scoreboard section
states. Both rules keep one access per address on the wire, and the model
checks both, the second in its configuration ``pipeline_answered_excluded``.
The model places the bank's compare one cycle after the ROB write, where the
RTL compares in the cycle of the ROB write, so it covers the rule and not the
RTL's stage.
