=================
dmu design review
=================

The plan of the unit was reviewed for faults that a concrete case can show,
before any design work, and then fixed. Findings R1 to R14 come from that
review, and S1 to S3 from a second review of the changes that R1 to R14
brought. T1 was found in the interface description of release 1.0 and fixed
in release 1.1, after a review of the fix against the specification. G1 to
G8 are the risks of release 2.0's clock gates, with the findings of a review
of the gating RTL against the specification and release 1.1's RTL. V1 to V5
come from a review of release 3.0's RTL change, the route table's tree
compare, read from a clean start against the specification before its
first layout. W1 to W5 come from a read of release 4.1's RTL change, the
REVISION register, from a clean start against the specification before its
layout. P1 to P3 were found when every time that the documents give in ns
was counted again in clk_core cycles at release 3.0's 1.125 GHz. F1
concerns the shift timing of ``clk_half_out`` in release 4.0's sign-off, read
against the sign-off reports of releases 1.0 to 4.0. L1 to L12 come from a
read of release 4.0's floorplan and release 4.1's ECO plan from a clean
start. Release 4.0's floorplan was read after its layout, not before, and the
ECO plan before the release run of the ECO. M1 to M7 come from a read of
release 5.0's RTL change, its OST bank budget and its floorplan plan from a
clean start. The read came after one floorplan trial had been routed for a
slack check (run r38, trial E) and before the release layout. N1 to N3 were
found while release 5.0 was signed off on its built layout. N4 and N5 are
faults of release 5.0's RTL found after its sign-off and mended in release
5.1. N6 and N7 come from a read of release 5.1's RTL change from a clean
start, after one layout of the change had been built for a sign-off trial and
before the release layout. N8 was found while the full-rate limit was counted
again in clk_core cycles. Each serious
finding is covered by a testbench run, a model check or a proof.
Bench runs are named by their ``test=`` plusarg, and ``make model`` runs the
message model and the pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The divider is held in reset by the core reset, so clk_half stops and
       its registers (``lp_rsp_valid``, ``lp_req_ready``, skid buffer, credit
       count) see no edge while reset is held. A response that was waiting is
       presented again after the reset, and from power-up these registers stay
       unknown.
     - serious
     - The divider keeps toggling. It gets a one-cycle pulse at the start of
       the reset, which sets a known phase at power-up, and another when the
       synchronized reset ends, which fixes the release edges. The clk_core
       and clk_half logic stay in reset for three clk_half edges after the
       second pulse. Port valids and ready are gated by the synchronized reset.
     - The four-state run from all X. ``test=reset_core`` with a
       minimum-length core reset while ``lp_rsp_valid`` is high and
       ``lp_rsp_ready`` low, then an access in the first cycle after.
       ``test=reset_all``. ``test=reset_sweep`` starts the core reset at each
       cycle of a response, an advance, a request and a ring write.
   * - R2
     - After a core reset tags restart at 0 with generation 0 while answers
       from before the reset are still on the links. A late answer for old tag
       150 matches a new read with tag 150, returns wrong data and frees its
       scoreboard entry early.
     - serious
     - A drain window of 2048 clk_core cycles after a core reset, with
       ``lp_req_ready`` low and every received flit dropped. The integration
       notes bound the remote's response time below it.
     - ``test=reset_core`` with 200 reads outstanding at a slow remote, a
       minimum core reset, and new reads checked word by word, and the
       ``STAT_DROP`` count of the late answers. The message model with a core
       reset and messages in flight.
   * - R3
     - READ(A), then WRITE(A) held behind it, with ``lp_rsp_ready`` low so
       that the read stays the oldest unretired tag. A timer on that tag
       re-sends the read after the write has run, the duplicate answer passes
       each check and the written value is returned. A failed access at the
       head would be sent as well.
     - serious
     - An access is outstanding from its send to its first answer, and the
       timer runs only on the oldest outstanding tag. Answers to done tags are
       dropped before any effect. Release and free happen on the first answer
       only. Done, held and failed accesses are not re-sent.
     - ``test=replay`` sends READ(A) and WRITE(A) with ``lp_rsp_ready`` low
       for twice the timeout, and checks the read data, the final memory and
       one flit per access. ``test=errors`` puts a failed access at the head
       and checks that it sends no flit. The message model with done bits and
       a stalled response port.
   * - R4
     - A link or core reset clears one Gray pointer of an elastic buffer while
       the other side keeps its own. The pointer jumps several codes across the
       synchronizer, and old flits with a good CRC are read as new.
     - serious
     - The buffer reset is synchronized into both clocks. The core side stops
       reading, both pointers clear while it is held, and the write side is
       released only after the read side is seen released.
     - ``test=reset_rx`` with ``rst_rx0_n`` at each phase step against
       clk_core and 0, 1, 32 or 63 flits buffered. ``test=reset_sweep`` over
       each cycle of the pointer crossing and of the buffer's reset
       handshake. ``test=reset_all``, and ``test=ppm_fast`` and
       ``test=ppm_slow`` for the buffer under drift.
   * - R5
     - A read is a whole flit and a write two. With one link per range, writes
       alone run at 500 permille and a half-write mix at 667, against 1000.
     - serious
     - A route names every link that reaches the owner (links[1:0]). An access
       takes the link with fewer queued flits, a write's two flits stay
       together, and re-sends use the stored link. The specification states
       that full rate for any mix needs both links.
     - ``test=rates`` with writes only and with half writes at 1000 permille
       on a two-link range, and on a one-link range with the lower figure
       recorded.
   * - R6
     - An access that fails the route or cycle check passes through the
       scoreboard. It can be linked behind a real access and sent on release,
       or fill a bank with entries that never free and stall the port for good.
     - serious
     - Failed accesses neither match nor allocate. They are done at allocation
       and are not sent.
     - ``test=errors`` with a stale-cycle write behind a real write to the
       same address, and route misses filling one bank followed by valid
       traffic. The pipeline model with one failed access.
   * - R7
     - The successor write lags the bank's tail update by the wire stages. An
       answer for T in between finds no successor and no entry with tail T, so
       the held access is not sent and the cycle does not advance.
     - serious
     - The bank alone decides free or release from its tail. The successor
       write and the release each take one register stage to the table, and
       an entry answered in the cycle of a hit no longer matches, so a release
       always reads the table after the write.
     - The pipeline model with the floorplan's wire stages. ``test=order``
       with a same-address hit 0, 1 and 2 cycles before the predecessor's ROB
       write.
   * - R8
     - The ``lp_*`` budgets were counted from clk_half at its registers while
       the router is clocked by ``clk_half_out``. Taken at the divider,
       ``clk_half_out`` reaches the pin 100 to 150 ps early, and timing would
       pass a hold that fails.
     - serious
     - ``clk_half_out`` is taken from a leaf balanced to the local-port
       registers. The ``lp_*`` ports are timed against it at the pin, and it
       has its own clock definition.
     - Sign-off timing of ``lp_*`` against ``clk_half_out`` at SS and FF, and
       the project's report of its pin arrival against the register mean.
       ``test=workload`` drives and samples the local port on
       ``clk_half_out``, which checks the protocol but not the delays.
   * - R9
     - A header flit is two words. A design with word 0 at cycle 10 and word 1
       at cycle 11 met the first wording of the budget but not its intent.
     - moderate
     - The budget runs to the last word of the header flit.
     - A bench assertion from the accepting edge to the second header word,
       failing above 10 cycles, active in all runs and measured in
       ``test=workload``.
   * - R10
     - Successor sends that all fall in one OST bank (64 in 64 cycles, besides
       its allocates and retires) oversubscribe a single-port bank within the
       full-rate conditions.
     - moderate
     - Fixed bank priority (allocate, retire, send), and a pending-send bit
       per tag served in the bank's free cycles.
     - ``test=rates`` with that pattern at 1000 permille and each successor
       sent once.
   * - R11
     - Sign-off adds the specification's macro power to each macro's own
       Liberty power (about 67 mW), so the macros count about 123 mW, not
       56 mW. A grid sized for 56 mW shows about 5% drop.
     - moderate
     - The grid is sized for about 125 mW of macros plus the standard cells.
     - Grid analysis in the flow before the first routed run, then sign-off's
       power and IR checks.
   * - R12
     - A unit's ring staging register is busy (core in reset, or frames
       faster than the handshake) and the ring cannot refuse, so a write is
       dropped or torn without notice.
     - moderate
     - A TAKEN flag in the command byte. A unit that cannot take a frame
       passes it on, and the ring master repeats it.
     - ``test=ring`` with back-to-back writes at full ring rate and each
       register read back. ``test=reset_core`` with ring writes during a core
       reset.
   * - R13
     - With one access per address on the wire, a read and a write to one
       address at a 900 ns round trip hold the oldest tag for two round trips,
       and acceptance stops at 512 in flight.
     - moderate
     - No change to the rule, because the remote may execute different
       addresses out of order and the rule keeps re-sends from repeating
       anything. The specification counts held accesses in flight and derives
       the round trip for same-address pairs, 512 ns from the tags and about
       123 ns from the scoreboard at ``SB_ENTRIES`` = 8 (91 ns at the chosen
       6, 80.9 ns at 1.125 GHz), which binds first.
     - ``test=workload`` with adjacent same-address pairs within that round
       trip at 1000 permille, and a run beyond it recorded with its figure.
   * - R14
     - The sign-off limit of 100,000 cells lets synthesis hold 150,000.
     - serious as reported
     - No change to the limit. It is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The planned size is
       tracked by the placed-cell figure and ``SB_ENTRIES``, and the outline
       fixed at RTL freeze bounds the area. The estimate of 50,000 was later
       corrected in the specification to the netlist, 80,349 synthesized and
       96,510 placed cells (r12).
     - Run record r01, with the cell count for each ``SB_ENTRIES``, and the
       specification's table of cells by unit from
       ``scripts/unit_census.py``.
   * - S1
     - A timeout shorter than the real round trip re-sends WRITE(A) on link 0
       while the original is still live. The original's answer arrives, the
       held WRITE(A) behind it is released on link 1, and the late copy of the
       first write reaches the remote after it, so memory keeps the older
       data.
     - serious
     - The timer uses no less than TIMEOUT_MIN = 2048 clk_core cycles, above
       the longest send-to-answer time of 1,562, so a re-send does not overlap
       a live copy.
     - ``test=replay`` with the remote at its response bound and TIMEOUT
       written below the minimum. The message model.
   * - S2
     - With a one-bit generation, a late duplicate answer meets its tag index
       again two wraps later (1,024 allocations, about 2 us at full rate) with
       the same bit, and is taken as the answer of the new access.
     - serious
     - An 8-bit generation from the tag wrap counter. A duplicate would now
       have to outlive 256 wraps (131,072 allocations, about 262 us at full
       rate).
     - ``test=replay``, in which the tags wrap while a late duplicate is in
       flight.
   * - S3
     - A unit that cannot take an addressed frame passed it on unchanged, with
       hop 0, so the next unit took it and a write meant for one unit landed
       in its neighbour.
     - serious
     - Each unit decrements the hop, always. A refused frame leaves with hop
       255 and TAKEN clear, so no unit further on takes it.
     - ``test=ring``, in which the bench's model of the next unit checks
       that the frame leaving after a refusal has hop 255 and TAKEN clear.
   * - T1
     - Beyond the response bound, the remote answers a read or a write in the
       clk_core cycle in which the replay timer expires on its tag. The done
       bit follows the ROB write by one cycle, so the timer still expires and
       requests the re-send one cycle later, after the answer has cleared the
       pending-send bit. The bit stays set, and once the tag retires the old
       access is sent again (for a write, old data reaches the memory).
     - serious beyond the bound
     - The timer compares the answer's ROB write with its watched tag and
       requests no re-send when they meet. The expiry still counts in
       STAT_RESEND. The specification's *Replay* section gives the outcome
       for each cycle from the expiry.
     - ``test=replay``, whose late-answer phase puts the ROB write in each
       cycle from 4 before to 4 after the expiry, for a read and a write.
       The pipeline model's ``pipeline_release_1_0`` configuration fails on
       the release 1.0 rule.
   * - G1
     - A memory gate's enable arrives a cycle late, so the access is clocked
       in the cycle after its address and a read or a write is lost.
     - serious
     - Each memory gate's enable is the port's own enable net (``ce``,
       ``we``, ``re``), which qualifies the same clock edge at the macro. The
       gate adds no logic to the access path.
     - ``make check-memory-gate-case``: with the OST gates' enable
       registered, ``test=workload`` fails. Every locked bench run checks the
       memory image through the reads.
   * - G2
     - Gated memory clock pins move the macros' insertion away from their
       registers, so setup into and out of the macros or hold at their pins
       fails.
     - serious
     - Each memory gate is placed at its macro's pin edge and hangs on the
       tree net whose arrival, with the gate's delay, comes closest to the
       domain's mean register arrival.
     - Sign-off slack in both modes at SS, TT and FF, the project's clock
       check (memory pin offsets from the domain mean) and the hold table's
       macro-pin class.
   * - G3
     - The elastic buffers' write clocks are gated in the clk_rx domains. An
       enable from the wrong domain, or a changed pointer crossing, would
       lose or corrupt flits.
     - serious
     - The write gate's enable is the buffer's own write enable in clk_rx,
       and the read gate's is the read enable in clk_core. The Gray-coded
       pointers and their synchronizers are unchanged.
     - ``test=ppm_fast``, ``test=ppm_slow`` and ``test=reset_rx``; sign-off's
       crossing check with the unchanged ``[[crossing]]`` entries.
   * - G4
     - In shift a closed gate would stop a chain or leave a memory
       unclocked, and the gated branches would miss shift timing.
     - serious
     - Every gate takes ``scan_en`` as its test enable.
     - The project's scan flush of all 8 chains on the layout netlist, and
       sign-off's shift-mode timing at SS, TT and FF.
   * - G5
     - A register bank that a domain reset must clear sits behind a closed
       gate and keeps its old value.
     - serious
     - None of the gated banks has a reset, in release 1.1 or now, so no
       reset waits on a gate. The route table's gates, which do clear, take
       the core reset in their enable as before.
     - ``test=reset_core``, ``test=reset_rx``, ``test=reset_all`` and
       ``test=reset_sweep`` reset each domain with the gates in use and check
       the first accesses after it.
   * - G6
     - A gate's enable is low in a cycle in which release 1.1 wrote the
       register, so a write is lost.
     - serious
     - Each enable is the release 1.1 write condition. The scoreboard's link
       and release words and the ROB's check stage were written in every
       cycle in release 1.1 and are now written only when their valid bit
       can be set, and the successor's send slot and the ROB's answer stage
       are written after every read of their stage. Every reader of these
       registers qualifies them with their valid bit, so no port sees a
       change.
     - Each gated group has two assertions in its unit's checks, written from
       the write condition apart from the enable: a write behind a closed
       gate and a gate open without a write. ``make check-successor-gate-case``
       and ``make check-fifo-gate-case`` fail on a wrong enable. A port trace
       of all 12 locked runs with five seeds each was identical between
       release 1.1 and 2.0 in the review.
   * - G7
     - The deepest enables come out of the scoreboard's one-cycle match loop
       (the request queue's slot gates and the issue register's gate), and
       the scoreboard entries' enables depend on the entries' own gated
       registers. The gate's clock arrives before its registers' clock, so
       these paths have less time than a register's data input.
     - risk
     - None in the RTL. The layout times every gate's enable.
     - Sign-off slack at SS, TT and FF, which times each gate's enable
       against its clock pin. At 1.125 GHz release 2.0's layout missed on
       nine request queue gate enables by up to 41.9 ps (run r27). The
       rebuild at the new period closed them without an RTL change, and no
       gate enable lies within 100 ps of failing at SS (runs r28 and r30).
   * - G8
     - The assertions restate each write condition in a second piece of code,
       so they catch an edited enable but not a register placed behind the
       wrong gate or a gate on the wrong clock.
     - remark
     - Release 2.0 took equivalence of the netlist to the RTL for the cover
       of a register behind the wrong gate. It is no cover, since the netlist
       and the RTL share such a fault. In release 3.0 each gated unit and
       memory wrapper is proved sequentially equal to its release 1.1 unit
       with the gates taken as enables.
     - ``make formal`` and ``make formal-cases`` (one bad input for each
       proof, each with a register behind a wrong gate or a wrong enable),
       both in CI.
   * - V1
     - In the four-state simulator the locked bench measures the advance
       latency only at a clk_core period of exactly 1.0 ns. The remote link
       model's initial block sets its receive period to 1.0 ns after the bench
       has set it, so at any other period each answer's capture time is off
       by the difference, no advance qualifies as alone, and every run ends
       with "a latency budget was never measured" (tried at 0.5, 0.8, 0.88,
       0.8889, 0.9, 0.95, 1.05 and 2.0 ns, with release 2.0's and 3.0's RTL
       alike). The outcome rests on the order of two initial blocks: sign-off's
       power run in Verilator ran the workload at 0.8889 ns on the final
       netlist and printed BENCH PASS.
     - serious
     - In release 4.1 the remote link model sets its receive periods in
       their declarations, so the period that the bench sets holds in either
       start order. design.json still gives clk_core 1.0 ns and the receive
       clocks 0.9999 ns for sign-off's bench check, with the grade as
       ``target_ns``. The RTL is cycle-based, but the remote's bound is a
       time, so the runs that depend on it are also run at the grade (P2).
     - All 12 runs pass at 1.0 ns and at ``+period_ns=0.8889`` in the
       four-state simulator, and at 1.0 ns in sign-off's bench check.
       ``make check-grade-runs`` runs ``replay`` and ``reset_core`` at
       0.8889 ns.
   * - V2
     - The bench's routes are all 4 GiB regions, so no run hits base equal to
       limit, base above limit, an odd byte bound or the highest address, and
       a fault in the compare's low groups would pass the bench.
     - remark
     - None in the bench, which is locked. The tree compare is proved equal
       to release 2.0's plain compare for every value of all 40 bits.
     - ``make check-route-compare`` and its case, in CI.
   * - V3
     - The plan and the RTL comment gave the depth of the old and new compare
       as 17 and 8 cells. Synthesis of the route table alone gave about 20
       and 10.
     - remark
     - Both now say about twenty and about ten.
     - Run record r27.
   * - V4
     - Each ``lookup_addr`` bit now drives 86 loads in place of 64. Synthesized
       alone, the route table's fan-out inverter took 192 ps at 419 ps of slew.
     - risk
     - None in the RTL. The layout buffers the net.
     - Sign-off slack and electrical checks, and the path classes of run r28.
   * - V5
     - The tree updates its group results in place, which is correct only
       because pair p reads entries 2p and 2p+1 before it writes entry p.
     - remark
     - Kept, with the proof as the guard against a later edit.
     - ``make check-route-compare``.
   * - W1
     - The bench's ring run writes a random word to 0xFF and reads it back,
       and its reference model still treats 0xFF as an unlisted address. On
       release 4.1's RTL the run prints ``register ff reads 00000041,
       expected 00000000`` and ends with BENCH FAIL. The same run passes on
       release 4.0's RTL, and the other eleven runs pass on both.
     - serious
     - The RTL follows the specification, so the bench changes with it. The
       bench package gets REVISION at 0xFF, and the model's read returns
       0x41 there while writes to it stay ignored. With that change the ring
       run passes on release 4.1's RTL.
     - ``test=ring``, which then checks the value and that a write to 0xFF
       is ignored.
   * - W2
     - An address other than 0xFF, or a write to 0xFF, could now read or
       change what it did not in release 4.0. 0xFF has ``addr_q[7]`` set and
       selects entry 15, word 7, so a wider decode could open a route word
       gate, clear a counter or move TIMEOUT. Route words 8i + 5 to 8i + 7
       and addresses 0x87 to 0xFE must still read 0.
     - remark
     - No failing case. Release 4.1's register file is proved equal to
       release 4.0's from one common state, for every input sequence without
       a read of 0xFF (writes to 0xFF and resets included), with the route
       table, TIMEOUT, the acknowledge and the read result compared.
     - ``make formal-revision``, and ``make formal-revision-case``, in
       which REVISION at 0xFE fails both checks.
   * - W3
     - A read of 0xFF could return other bits, return a cycle late, or
       depend on reset, scan or an unknown state.
     - remark
     - No failing case. The value enters the read mux ahead of the
       read-result register, so it is captured in the same cycle as any
       other register. The read word at 0xFF is proved to be 0x00000041
       for every stored state. REVISION adds no register, so reset, the scan
       chains and the route word gates are as before, and the four-state run
       still ends with every control output known.
     - ``make formal-revision`` and ``make check-four-state``.
   * - W4
     - The specification has each of bits 7:0 come from its own tie cell
       input in the layout, so that a later metal-only release can change
       the value. The RTL holds a constant, which synthesis folds into the
       read mux. A database rebuilt from the RTL has no tie cell for these
       bits and no gate at all for the zero bits. Neither the proof nor a
       netlist equivalence check can see the difference.
     - risk
     - None in the RTL. The ECO layout gives each of bits 7:0 its own
       gate with its A2 pin on a tie net of its cluster (high for bits 0
       and 6), and the table of used spares lists all eight.
     - ``runs/r36_spares_used.rst``, written by ``make spares`` (run r36).
       Not checked by a script.
   * - W5
     - The read path from ``addr_q`` through the read mux to the read-result
       register is a single clk_core cycle with no exception. The ECO builds
       the decode of 0xFF and the terms of bits 0 and 6 from spare cells,
       which sit in clusters away from the register file.
     - risk
     - None in the RTL. The ECO takes the spares nearest each gate's aim,
       and the eight D pins keep +100.0 to +189.4 ps of setup at SS.
     - Sign-off slack of the ECO layout (run r36).
   * - P1
     - The specification's *Replay* table and *Core reset* section, and the
       integration notes' table of fixed times, counted the remote's 1,500 ns
       answer bound as 1,500 clk_core cycles, which is true only at 1.0 GHz.
       At release 3.0's 0.8889 ns the bound takes 1,688 cycles. The longest
       send to answer is then 1,750 cycles, not 1,562, against TIMEOUT_MIN's
       2048, and the last answer after a core reset arrives by cycle 1,706,
       not 1,518, against the end of the drain at 2,075 or later.
     - moderate
     - Both documents give the figures at 1.125 GHz, with those of releases
       up to 2.0 beside them. The margins shrink from 486 and 557 cycles to
       298 and 369 and still hold, so the RTL is unchanged. The same recount
       gives the clk_half period stretched by a core reset as 3 clk_core
       cycles (2.67 ns), the clk_core to clk_half path as one clk_core period,
       and the round-trip limits for full rate at both clocks.
     - The arithmetic of the specification's *Replay* and *Core reset*
       sections, and the bench runs of P2 and P3.
   * - P2
     - V1 takes the bench's runs at 1.0 ns as valid at the grade because the
       RTL is cycle-based, but the remote's bound is a time. The bench scales
       it with the period (the ``replay`` run's remote at its bound answers
       1,490 clk_core periods after the header), so at ``+period_ns=0.8889``
       it answers after about 1,324 ns and no run reaches 1,500 ns at the
       grade. In the four-state simulator ``replay`` and ``reset_core`` also
       fail at that period, on V1's receive period.
     - moderate
     - Release 4.1's bench gives both slow remotes a time. In ``replay`` the
       remote at its bound waits 1,500 ns less 10 clk_core periods. A WRITE's
       data flit and the response's edge wait and two words add 5 to 8
       periods, so its longest answer is 1,495.5 ns at 0.8889 ns and 1,494.7
       ns at 1.0 ns, from the edge that samples the header's last word at the
       TX pins to the edge that captures the response's last word at the RX
       pins. The run fails if that answer is beyond the bound or more than 10
       periods short of it. The 200 reads of ``reset_core`` wait 1,400 ns.
     - ``make check-grade-runs`` runs ``replay`` and ``reset_core`` at
       0.8889 ns. In ``make check-grade-runs-case`` ``replay`` at 0.70 ns,
       where 1,500 ns take 2,143 cycles, must fail on an access sent twice
       while its first send is still live. It passes at 0.74 ns and fails
       at 0.73 ns.
   * - P3
     - In ``reset_core`` the reads to the slow remote are sent some hundreds of
       cycles before the core reset, so their answers arrive well inside the
       drain window. No run sends an access in the last cycles before a core
       reset with the remote at its bound, so the drain margin is not tested
       at its edge. With the remote at 1,490 ns the run still passed at a
       clk_core period of 0.55 ns, where the margin is negative.
     - remark
     - ``reset_core`` now sends four reads to the remote at its bound and
       starts a minimum core reset in the clk_core cycle after the remote
       has sampled the last of their headers. The first reads after the
       drain take the same tags and generation and wait 750 ns at the same
       remote, so an answer that outlasts the drain completes one of them
       with the wrong data. The headers leave about one cycle before the
       reset, where the specification allows up to 6 cycles after it, so
       the run is about 7 cycles short of the worst case. It passes at
       0.72 ns and fails at 0.71 ns, against 0.729 ns from the
       specification's arithmetic.
     - ``reset_core`` in every bench run and in ``make check-grade-runs``.
       In ``make check-grade-runs-case`` it must fail at 0.55 ns with a
       read answered with the data of a read from before the reset.
   * - F1
     - In shift the worst setup path runs from scan_clk to ``clk_half_out``,
       at +534.3 ps at SS on release 4.0, where the next path on scan_clk
       has 4.3 ns. The run record of release 3.0 gives release 2.0
       +841.1 ps on this path, so release 3.0 would have lost 290 ps to an
       unknown cause.
     - remark
     - None in the constraint. The path starts at the falling edge of
       scan_clk, at 5.0 ns, and the tester strobes the pin 4 ns before the
       next rising edge, so it has 1 ns less 300 ps of uncertainty. The
       forwarded edge reaches the pin 467.5 ps after the scan_clk edge, and
       the reference register's clock pin 301.8 ps after it, which leaves
       534.3 ps. The shift-only buffers ahead of the pin's mux hold the forwarded
       clock after the registers' clock, so that its rising edge meets hold
       (+110.2 ps). Release 2.0's sign-off (run r26) read +530.9 ps, not
       +841.1, and releases 1.0 to 4.0 lie between +530.9 and +551.3 ps at
       SS. The specification now states the strobe and the scan_clk
       waveform that the check assumes.
     - Sign-off's output setup and output hold items of shift at SS, TT and
       FF.
   * - L1
     - ``u_config.result_q`` loads only on a read (``execute_q`` high,
       ``write_q`` low). Synthesis builds that enable as a hold mux ahead of
       the flop, so the net at its D pin is the mux output (``AO32`` with
       the flop's own QN on the hold side), not the read data. The ECO ORs
       ``select & value`` into that net, so bits 0 and 6 are set in every
       cycle in which ``addr_q`` holds 0xFF, loading or not. After a ring
       WRITE to 0xFF the register holds the last read value with 0x41 ORed
       in, where the 4.1 RTL keeps it. No port shows it, since the ring
       stage takes the result only on a read's acknowledge and the next read
       reloads the register with ``addr_q`` away from 0xFF, but a proof that
       matches registers compares this next-state function and fails.
     - serious
     - The select now also needs the load. An inverter of
       ``u_config.write_q``'s QN and a NOR2 with ``u_config.execute_q``'s
       QN give the load, and a NAND2 and an inverter combine it with the
       address match and drive the eight bits. The specification's gate
       table and ``flow/revision.tcl`` carry the load. The trial without
       it failed sign-off's ``equiv`` on ``u_config.result_q[0]`` and
       ``[6]``.
     - Sign-off's ``equiv`` (6 of 6) and ``rtl`` (7 of 7) on the ECO
       netlist against the 4.1 RTL (runs r35b and r36).
   * - L2
     - The eight result flops stand at x = 58 to 60 um, 7 to 16 um from
       the middles of clusters 2 and 3, which hold two and-or cells each (one mux2, one
       aoi22). Bits 4 to 7 therefore go to clusters 1 and 4, 29.9 to
       34.8 um from their aims, beyond the 25 um reach. Every read of bits
       4 to 7 now crosses that wire twice. In the trial's own extraction the
       worst D slack at SS fell from +184.3 ps (bit 6, run r33) to +68.2 ps,
       and bit 4 from +191.4 to +86.2 ps. The specification says only that
       the bit gate is added to every read path.
     - risk
     - None. Sign-off reads +100.0 ps at SS on bit 4, the worst of the
       eight, against +191.4 in release 4.0, and the run record gives
       every bit. The third form was not tried.
     - Sign-off's slack on the ECO layout (run r36).
   * - L3
     - The ECO uses all four and-or cells near ``u_config`` and most of
       cluster 2. After it, cluster 2 keeps two delay cells, one inv, one
       xor2 and the flop, and clusters 1 to 4 keep no mux2 and no aoi22.
       From the unit's centroid (31.1, 17.5 um) the nearest free mux2 moves
       from 1 to 19 um and the nearest aoi22 from 3 to 20 um. Within 25 um
       a patch of release 1.1's size (21 gates, 19 buffers) finds 24 gates
       and 15 buffers before the ECO, and 15 gates and 12 buffers after it.
       The ports' clusters are not touched.
     - risk
     - None in release 4.1. The run record and the README give the reach
       to the nearest free spare of each kind after the ECO. The stage
       charges 2 um for a later form (L6), so a NOR2 or NAND2 function
       takes an and-or cell only where no nor2 or nand2 lies within 2 um
       more.
     - ``make spares`` on the ECO layout, which prints the reach to the
       nearest free spare of each kind (run r36).
   * - L4
     - The specification's known risks do not include the congestion of
       release 4.0's layout. Its tightest global-route area, (194.9, 18.2)
       to (197.2, 20.5) um at 108%, lies over the east ROB macro
       (``g_macro[3]``, x = 190.2 to 198.6 um), not east of the ROB, and
       368 of the 497 congested cells lie at x = 190 to 200 um, 366 of them
       horizontal. Over the macro only M6 runs east and west, and link 1's
       read-data nets cross there toward its receive registers in the west
       half.
     - risk
     - None for release 4.1, whose new wires lie at x = 30 to 92 um. The
       specification's *Known risks* lists it as the fourth risk, with
       these figures, and says that a later base-layer release should keep
       link 1's receive logic east of the ROB. Run record r32 carries a
       note that its congested cells lie over the east ROB pair.
     - The global router's report of release 4.0's layout
       (``5_1_congestion.rpt``).
   * - L5
     - The specification names the old D nets, the new nets and the tie
       nets as routed again. The stage also strips the eight ``addr_q``
       QN nets, which start the read mux's paths, since a pin joins them,
       and every tie net of clusters 1 to 4 with its 23 or 8 pins. The trial
       routed 44 nets again. Its first detailed pass left two M2 shorts,
       which the router mended, and one net could not keep its non-default
       rule over 0.1 um (DRT-9919), which the log does not name.
     - remark
     - The specification lists every class of net that loses its wires,
       and the stage stops if one of them is a clock net or has a
       non-default rule. The release ECO stripped 49 nets, and the router
       also moved the wires of one neighbour (``u_config.armed_q``'s QN),
       so sign-off counts 50 nets rerouted.
     - Sign-off's frozen check, ``nets_rerouted`` (run r36).
   * - L6
     - The specification says that a second form costs 2 um more than the
       first. ``flow/spare_eco.tcl`` charges 2 um per extra cell, so an oai22
       as NOR2 or an aoi22 as NAND2 costs the same as the first form. The
       trial took ``spare_c02_oai22_0`` for ``decode_32``.
       ``flow/revision.tcl`` says the select reaches three clusters, where
       the specification and the trial have four.
     - remark
     - The stage charges 2 um for a later form and for each extra cell of
       a form, as the specification now says, and the comment says four
       clusters.
     - The mapping lines of ``7_spare_eco.log`` (run r36).
   * - L7
     - ``flow/spare_eco_report.tcl`` prints setup, hold and slew for each
       corner, but takes them from pin properties that hold the worst of all
       corners. Every ``ECO_NET`` line gives the same figures at SS, TT and
       FF, and only the load differs.
     - remark
     - The report takes each corner's setup and hold from that corner's
       worst path through the net, and the slew from ``report_slews`` at
       that corner.
     - ``7_spare_eco_report_func.log`` and ``_shift.log`` (run r36).
   * - L8
     - The spacing table does not match the layout. The OST and ROB pair
       channels are 12.072 um (12.216 um in OST bank 3), the gaps between
       OST pairs 6.184 um (west) and 6.040 um (east), the gap between the
       OST groups 66.664 um, the ROB gap 0.440 um and the elastic-buffer
       channels 31.080 um. The pin-edge grid of 0.144 um moves each macro
       from the table's value, and the two OST groups are not mirror images.
     - remark
     - The specification's spacing table gives each setting beside the
       value measured in release 4.0's DEF, and says that the grid moves
       each macro by up to 0.072 um. Every channel stays under 14 um or over
       26 um of rows, so the tap rule is unchanged. Run record r32 notes
       that its spacings are the settings.
     - The macro places and sizes in release 4.0's DEF, read against the
       table. The flow's macro check at detailed placement holds every pin
       edge to the 0.144 um grid.
   * - L9
     - The specification says that no column crosses more than one tall
       macro tier, but the outer macro of each elastic-buffer pair stands
       under an OST pair. At x = 72.9 to 81.2 um and 257.9 to 266.3 um a
       column crosses an OST macro (21.6 um) and an elastic buffer (28.0 um)
       and keeps 28.2 um of rows between the two halos. The inner macro of
       each pair also overlaps an OST macro by 1.2 um (x = 119.5 to 120.7 um
       and 218.5 to 219.6 um). The rule that the layout keeps is that no
       column holds both the ROB and the OST.
     - remark
     - The specification's *Floorplan* section states the rule as the
       layout keeps it, names the shared columns, the inner overlaps
       included, and gives the 28.2 um of rows that they keep, against
       22.6 um in a column with both the ROB and the OST.
     - The macro places in release 4.0's DEF.
   * - L10
     - The grid points of ten clusters fall on the OST, not eight. Eight
       stand below it, and clusters 40 and 44 move 9.6 and 9.4 um sideways
       into the gap between the groups. Three points fall on the ROB, and
       clusters 7, 8 and 9 move 13.0, 22.7 and 14.0 um, which is more than
       the 1 um kept for the move. The reach to a cluster's middle still
       holds, at 24.56 um at worst (a port buffer at the south-west corner),
       because neighbouring clusters cover the cells.
     - remark
     - The specification's *Clusters and reach* gives the ten and three
       clusters and their moves in release 4.0's DEF, that ten more move
       1.0 to 2.2 um, and the worst reach of 24.56 um.
     - ``make spares``, which checks every cell against 25 um.
   * - L11
     - Sign-off's drop percentages are taken against 0.7 V, so 10.5 mV
       reads 1.50%, while the specification puts the 3% limit at 0.63 V
       (18.9 mV), where 10.5 mV is 1.67% and 8.2 mV 1.31%. The macro power
       behind the grid is given at 1 GHz (about 67 mW) and the drop
       analysis's root buffer power too, although the clock runs at
       1.125 GHz since release 3.0.
     - remark
     - The specification's *Power grid* and the integration notes give
       the drop in mV and in percent of both 0.63 V and sign-off's 0.70 V,
       and state that sign-off's 3% stands for 21.0 mV. The specification
       gives the macro power at 1.125 GHz (about 75 mW of Liberty power,
       131 mW with the fixed 56 mW) beside the 1 GHz figure behind the
       grid, and says that the drop analysis takes its macro and root
       buffer power at 1 GHz. Both drops stay far under 18.9 mV. Run record
       r33 notes the percentages of 0.63 V.
     - Sign-off's ``ir`` items.
   * - L12
     - The specification says that the change is made in metal alone but
       not which masks are made again. The trial's mask comparison lists 13
       layers (M1 to M7 and V1 to V6). The top cell's own M1 shapes are
       equal (1,080 in both layouts), so M1 differs in the via cells that
       the router placed, whose landing pads are drawn on M1.
     - remark
     - The integration notes list the 13 masks and why M1 is among them
       (section *Masks of release 4.1*).
     - ``make check-masks`` (run r36).
   * - M1
     - The receive-logic regions of trial H held only cells named in the
       receive links, and the placer closes a region to every other cell.
       The TX pin registers over link 0's pins (x 84 to 110 um) then stood a
       median 41 um from their pins, the receive logic that synthesis leaves
       unnamed was pushed into a strip above the regions, and 134 of the 268
       hold buffers on receive paths stood outside them, one moved 33.9 um
       by the ECO.
     - moderate
     - Release 5.0 uses no regions (trial C). Trial K, regions with the TX
       pin registers and the unnamed receive logic, moved the congestion to
       the ROB's middle. The floorplan check now fails a pin bus whose
       registers stand a median over 8 um from their pins (4.1 and 3.9 um in
       trial C, 41 um in H). Run record r38 gives H as it was.
     - ``make check-floorplan`` on the placed layout, and
       ``make check-floorplan-placed-case``, whose copy lifts tx0_data's
       registers 40 um north.
   * - M2
     - The flow's drop analysis at placement took the memories by a cell
       filter that matches nothing in the layout tool, so no memory got its
       power, in release 4.0 too (119 mW there was the cells' alone). With
       the power added, trial H read 17.6 mV on VDD against 18.9 mV.
     - moderate
     - The analysis finds the memories by master and stops unless all 12
       get their power, at 1.125 GHz (96 mW). The specification's *Power
       grid* corrects release 4.0's statement. Sign-off's IR check, which
       adds the specification's macro power itself, is the judge.
     - ``make grid-drop`` and sign-off's ``ir`` items (run r39).
   * - M3
     - Outside the OST section the specification still described release
       4.1: 16 macros, eight single-port SRAMs, the OST on the router edge,
       24 memory clock pins, the power of 16 macros and REVISION as 0x41 and
       a constant in the RTL.
     - moderate
     - The specification's summary, unit table, *Registers*, *Area and
       outline*, *Floorplan* (section *Release 5.0*), *Clock gates* and
       *Power grid* give release 5.0.
     - Read against the settings and the placed layout.
   * - M4
     - The bank budget said that a drain of the request queue lasts at most
       9 cycles. With ``sb_ok`` held low for 11 cycles from an even cycle,
       tags 132 to 141 issue in 10 consecutive cycles (8 queue slots, the
       head and an access crossing from clk_half).
     - minor
     - The bank budget gives 10 cycles.
     - ``make check-drain``, a unit bench of ``dmu_req_port`` and
       ``dmu_issue`` that must reach the 10-cycle drain and fails on a
       longer one, and ``check-drain-case`` (a ninth queue slot, 11 cycles).
   * - M5
     - The comparison with the organization not taken gave sends into one
       bank at one in 3 to 4 cycles and twice in six. With allocates and
       retires every second cycle and 128 even tags pending, the sends leave
       at gaps of exactly 4, and the four-bank option gives once or twice in
       eight, by where its retire falls.
     - minor
     - The bank budget gives one send in 4 cycles and once or twice in
       eight for the option not taken.
     - ``bank_load`` holds acceptance at 1000 permille under that load, and
       each round's sends into bank 0 to one in 4 cycles as seen at the TX
       pins (any two sends k apart within 4k + 30 cycles, one drain and the
       TX queue allowed). ``make check-bank-rate-case``: bank 0 taking a
       send in one cycle of eight fails on the rate alone.
   * - M6
     - Nothing checked that an OST pair stands only in columns without
       another macro. Trial B's floorplan, with the pairs over the elastic
       buffers and 9 um of rows between the tiers, passed the floorplan
       check's macro tests.
     - minor
     - The floorplan check fails any overlap in x, halos included, between
       a ``fakeram_256x64`` and another macro.
     - ``make check-floorplan-case`` with ``ost_over_buffers.def``.
   * - M7
     - Two comments in ``dmu_successor`` still spoke of one candidate per
       OST bank, where the four candidate groups now share two banks.
     - minor
     - The comments name candidate groups.
     - None needed.
   * - N1
     - Sign-off stopped its power and ir checks on release 5.0 with
       "power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a
       power above zero". The locked limits gave a memory power to release
       4.0's 128x64 OST memory, which release 5.0 does not hold. The open
       rows called it a fault of sign-off (``tool:``), which it was not.
     - moderate
     - The locked limits give power only to the three masters of the
       layout. The rows and the own stand-ins are gone, and sign-off's power
       and ir checks judge release 5.0 (run r41).
     - Sign-off's ``power``, ``ir`` and ``goals`` items (runs r41, r43).
   * - N2
     - Release 5.0's shift insertion from scan_clk to clk_core is 343.7 ps at
       SS against 350 ps, 13.5 ps more than release 4.1's on a tree built the
       same way. 10.2 ps lie before the clk_core root mux: one buffer beside
       the scan_clk pin drives all five root muxes wherever placement puts
       them, and the ring's and clk_half's muxes moved away. The other 3.3 ps
       are a memory gate behind a BUFx4f with 9 loads.
     - remark
     - Not changed in release 5.0, whose layout is signed off as built, nor
       in release 5.1, whose new layout gives 332.2 ps to clk_core and
       335.1 ps to clk_rx1 on the same scripts. A later layout should place the five root muxes before the scan clock
       stage, near the scan_clk pin, or give the clk_core mux its own
       source buffer, and feed the memory gates from buffers with fewer loads.
     - ``make check-clocks`` (6.3 ps of margin) and ``make clock-paths``
       (run record r41 to r43).
   * - N3
     - Release 5.0's OST gate proof cut the four memory wrappers out of the
       OST. The OST holds no gate of its own, so the proof compared the OST
       with itself and said nothing about gating.
     - moderate
     - The proof keeps the wrappers, their gates and memories, against the
       committed OST with every gate held open, on a four-row memory model
       in CI and with the full memories in ``make formal-ost-full``.
     - ``make formal`` and ``make formal-cases`` (a wrapper gate that opens
       on reads alone, and word B enabled on allocate alone).
   * - N4
     - A ring WRITE to TIMEOUT of 3009 whose last byte arrives at clk_ring
       edge L, with ``rst_core_n`` falling 1 to 3 clk_ring cycles after L
       for the minimum core reset, reads 2048 after the drain window at
       1.125 GHz, although the frame returned with TAKEN set. The register
       file ran the write before the ring closed the handshake, the reset
       cleared it, and the ring closed the handshake on an acknowledge seen
       before the reset or during it. Route words are lost the same way.
     - serious
     - Release 5.1: the ring stage drives ``stage_open`` until one edge
       after it sees the acknowledge low, and the clk_core side keeps a
       write that it has run until it sees that flag low outside reset and
       runs it again in the first cycle after a core reset.
     - ``ring_reset_write`` (``make check-ring-reset-write``), which fails
       on release 5.0's RTL and on the bad input without the replay.
   * - N5
     - Scan shift entered with accesses in flight stops the simulation in
       its first scan_clk cycles on "dmu_sb_bank: address held in two
       entries". The units' checks armed on the first reset and judged the
       state that shift may lose, with the reset synchronizers held inactive
       and every clock gate open.
     - moderate
     - Release 5.1: every check is off in a cycle with ``test_enable`` high
       and stays off until the reset of its domain that follows shift.
     - ``scan_shift`` (``make check-scan-shift``), and its bad input that
       arms the scoreboard banks' checks in shift.
   * - N6
     - After a WRITE, a core reset of about 130 clk_core cycles or more
       falling 98 to 118 ns after the WRITE's last byte kept the clk_core
       side from seeing the handshake close, so the kept write stayed while
       the ring took a READ of ROUTE_CTRL[5] with data bytes 0x00003F07. A
       second, minimum core reset during the READ's handshake replayed the
       held READ as a write, and route 5 became valid.
     - moderate
     - The replay runs only where the held access is a WRITE.
     - The READ case of ``ring_reset_write`` and its bad input.
   * - N7
     - Resets after scan shift released with ``rst_core_n`` first and
       ``rst_ring_n`` later let a random ring request, or a random kept
       write, write a register (TIMEOUT of 418239 in one of 40 random
       starts of a unit bench). The documents gave the power-up order but
       none after shift.
     - remark
     - The specification, the port description and the integration notes
       give the power-up order after shift too.
     - None in the bench, whose RTL has no chains to load a random state.
   * - N8
     - Chains of three or more adjacent accesses to one address stayed below
       full rate at any round trip, although no scoreboard bank was over
       ``SB_ENTRIES``, because the successor's send arbiter granted only
       while the OST read stage and the send slot were both empty.
     - moderate
     - Release 5.2 gives the arbiter three send slots and grants while they
       have room for the new send and the one in the read stage, so up to
       one send starts per clk_core cycle (the specification's *Send
       arbiter* and *Chains*).
     - ``chain_rate`` requires 1000 permille for chains of 3, 4 and 8
       READs and for chains of 3 with half WRITEs, and fails with the old
       grant rule put back (``make check-chain-rate-case``).

