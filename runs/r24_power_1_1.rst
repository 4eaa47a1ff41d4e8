r24: power of release 1.1 by unit and kind
==========================================

Release 1.1's sign-off (r22, commit ``385b4ef``) reports 156.87 mW at TT on
the locked workload, of which 122.79 mW are the 16 macros. This record
splits that figure by kind, unit, register bank and clock domain, measures
how often each memory port and each large register bank is used by the
workload, and estimates from both what clock gating would save. No layout
was built for it, and none of the savings below has been measured by a
sign-off.

The tables come from the sign-off folder of r22 (the timer's power per leaf
instance at TT with the activity of the gate-level workload run)::

    python3 scripts/power_table.py SIGNOFF/power/instances.tsv SIGNOFF/activity/activity.tcl --min-flops 256

The macro figures rest on the kit's abstract macro Liberty, so every memory
figure here is an estimate.

Power by kind
-------------

The total agrees with the sign-off report to the last digit (internal
88.994, switching 9.722, leakage 2.155 mW), and the clock rows come to
9.182 mW against the report's 9.177 mW clock power. The report's clock
group has 1,147 cells. Ours adds the 32 idle scan_clk buffers and two leaf
buffers (2.5 uW) on a net that toggles at the clk_half rate but that the
timer does not treat as a clock.

==================================  =====  ===========  ============  ==========  ========
kind                                cells  internal mW  switching mW  leakage mW  total mW
==================================  =====  ===========  ============  ==========  ========
memories, Liberty                      16       64.649         0.076       2.062    66.787
registers                           18676       20.327         0.245       0.008    20.579
clock tree buffers and clock gates   1181        2.736         6.419       0.027     9.182
logic                               70082        1.037         2.822       0.057     3.916
hold buffers                         6776        0.245         0.161       0.001     0.407
memories, fixed                        16                                           56.000
total                               96731       88.994         9.722       2.155   156.871
==================================  =====  ===========  ============  ==========  ========

The macro Liberty charges 1.345 pJ at every edge of a clock pin, whatever
its enables do, so each clock pin costs 2.69 mW at 1 GHz. That is 64.56 of
the 66.79 mW that the macros draw in the Liberty, and the data pins draw
0.09 mW.

=================================  ==================  =====  =============  ============  ========================  ========  ========
memory                             macro               count  clock pins mW  data pins mW  switching and leakage mW  fixed mW  total mW
=================================  ==================  =====  =============  ============  ========================  ========  ========
g_link.u_rx_link.u_buffer.u_word0  fakeregfile_64x64       2         10.760         0.018                     0.264     6.000    17.042
g_link.u_rx_link.u_buffer.u_word1  fakeregfile_64x64       2         10.760         0.018                     0.268     6.000    17.047
u_core.u_ost.g_bank.u_word_a       fakeram7_128x64         4         10.760         0.020                     0.565    16.000    27.345
u_core.u_ost.g_bank.u_word_b       fakeram7_128x64         4         10.760         0.019                     0.519    16.000    27.298
u_core.u_rob.g_macro.u_data        fakeregfile_128x64      4         21.520         0.015                     0.522    12.000    34.056
total                                                     16         64.559         0.090                     2.139    56.000   122.787
=================================  ==================  =====  =============  ============  ========================  ========  ========

Registers
---------

A register's clock pin is most of its power. The timer gives a flop whose
data never toggles 1.209 fJ per clock cycle (median of 5,660
SDFHx1_ASAP7_75t_R flops), which agrees with the kit's TT Liberty
(asap7sc7p5t_SEQ_RVT_TT): the CLK pin tables of SDFHx1 at a 20 ps slew,
rise and fall on VDD and on VSS, sum to 1.208 to 1.211 fJ in the states
where D equals Q. The script takes that energy times the clock cycles as
the clock-pin power, capped at the flop's internal power. The cap matters
for flops whose D is often high, which the state tables charge about 10%
less.

=================================  ==========================  =====  ========  ============
unit                               clock                       flops  total mW  clock pin mW
=================================  ==========================  =====  ========  ============
u_core.u_successor                 clk_core                     5307     6.273         6.263
u_core.u_rob                       clk_core                     2238     2.756         2.683
u_core.u_scoreboard.g_bank.u_bank  clk_core                     2256     2.584         2.579
g_link.u_tx_link                   clk_core                     1818     2.201         2.102
g_link.u_rx_link                   clk_core, clk_rx0, clk_rx1   1238     1.535         1.456
u_core.u_issue.u_queue             clk_core                     1074     1.276         1.275
u_core.g_link.u_link_out.u_queue   clk_core                     1078     1.226         1.225
u_req_port                         clk_core, clk_half            401     0.503         0.402
u_core.g_link.u_link_out           clk_core                      360     0.466         0.431
u_core.u_issue                     clk_core                      308     0.464         0.370
u_rsp_port                         clk_core, clk_half            398     0.422         0.407
u_config.g_entry                   clk_core gated               1424     0.008         0.007
25 units under 256 flops                                         776     0.866         0.803
total                                                          18676    20.579        20.003
=================================  ==========================  =====  ========  ============

=============================================  ==============  =====  ========  ============
bank                                           clock           flops  total mW  clock pin mW
=============================================  ==============  =====  ========  ============
u_core.u_successor.successor_tag               clk_core         4608     5.429         5.427
u_core.u_scoreboard.g_bank.u_bank.entry_waddr  clk_core         1776     2.044         2.041
g_link.u_tx_link.queue                         clk_core         1536     1.774         1.761
u_core.u_issue.u_queue.slots                   clk_core         1064     1.264         1.263
u_core.u_rob.status                            clk_core         1024     1.238         1.238
u_core.g_link.u_link_out.u_queue.slots         clk_core         1064     1.209         1.209
g_link.u_rx_link.output_queue                  clk_core          696     0.811         0.804
u_core.u_successor.pending                     clk_core          512     0.619         0.619
u_core.u_rob.done                              clk_core          512     0.611         0.609
u_core.u_rob.outstanding                       clk_core          512     0.610         0.609
u_core.u_scoreboard.g_bank.u_bank.entry_tail   clk_core          432     0.484         0.483
u_rsp_port.entries_q                           clk_core          288     0.330         0.326
g_link.u_rx_link.capture_flit                  clk_core          256     0.325         0.307
u_config.g_entry.base_low_q                    clk_core gated    512     0.003         0.003
u_config.g_entry.limit_low_q                   clk_core gated    512     0.003         0.003
210 banks under 256 flops                                       3372     3.827         3.303
total                                                          18676    20.579        20.003
=============================================  ==============  =====  ========  ============

The route table (``u_config.g_entry``, 1,424 flops) is the only bank behind
clock gates in release 1.1, and costs 0.008 mW.

Clock tree
----------

==============  =================  ===========  ===========  ============  ==========  ========
domain          buffers and muxes  clock gates  internal mW  switching mW  leakage mW  total mW
==============  =================  ===========  ===========  ============  ==========  ========
clk_core                      786           80        2.442         6.155       0.013     8.610
clk_core gated                195            0        0.004         0.003       0.010     0.017
clk_half                       27            0        0.054         0.052       0.001     0.107
clk_rx0                        18            0        0.105         0.101       0.001     0.207
clk_rx1                        21            0        0.123         0.104       0.001     0.228
clk_ring                       22            0        0.007         0.004       0.001     0.012
scan_clk                       32            0        0.000         0.000       0.001     0.001
total                        1101           80        2.736         6.419       0.027     9.182
==============  =================  ===========  ===========  ============  ==========  ========

Clock cells are found by name (the tree builder's ``clkbuf_``, the
``memory_clock_`` and ``scan_clock_`` buffers, the root muxes and their
clones, and every ICG). Each is given the clock whose port toggle rate
equals the highest toggle rate on its pins, within 1e-5. The simulated PHY
clocks run 100 ppm apart, so clk_core (1.99998e9 toggles per second),
clk_rx0 (2.00014e9) and clk_rx1 (1.99973e9) are told apart. clk_half is
taken at clk_half_out. A buffer below every root rate takes the domain of
the clock gate whose GCLK has the same activity. We checked the method
against the tree builder's names: each of the 90 trees named by its root
net comes out in one domain, and the trees named after clk_core, clk_rx0,
clk_rx1 and clk_ring land in their own.

Memory ports
------------

The share of a port is the static probability of its enable in the
gate-level workload run (``ce_in`` for the OST, ``we_in`` for its writes,
``wen_in`` and ``ren_in`` for the others), which is the share of its
clock's cycles in which it is used. The elastic buffers' write ports count
clk_rx cycles.

============================================  ==============  ========  ============  ===========  ============
memory                                        port            clock     access share  write share  clock pin mW
============================================  ==============  ========  ============  ===========  ============
g_link[0].u_rx_link.u_buffer.u_word0.u_macro  write           clk_rx0         0.2033                      2.690
g_link[0].u_rx_link.u_buffer.u_word0.u_macro  read            clk_core        0.2034                      2.690
g_link[0].u_rx_link.u_buffer.u_word1.u_macro  write           clk_rx0         0.2033                      2.690
g_link[0].u_rx_link.u_buffer.u_word1.u_macro  read            clk_core        0.2034                      2.690
g_link[1].u_rx_link.u_buffer.u_word0.u_macro  write           clk_rx1         0.1490                      2.690
g_link[1].u_rx_link.u_buffer.u_word0.u_macro  read            clk_core        0.1490                      2.690
g_link[1].u_rx_link.u_buffer.u_word1.u_macro  write           clk_rx1         0.1490                      2.690
g_link[1].u_rx_link.u_buffer.u_word1.u_macro  read            clk_core        0.1490                      2.690
u_core.u_ost.g_bank[0].u_word_a.u_macro       read and write  clk_core        0.1812       0.0881         2.690
u_core.u_ost.g_bank[0].u_word_b.u_macro       read and write  clk_core        0.0931       0.0881         2.690
u_core.u_ost.g_bank[1].u_word_a.u_macro       read and write  clk_core        0.1817       0.0881         2.690
u_core.u_ost.g_bank[1].u_word_b.u_macro       read and write  clk_core        0.0936       0.0881         2.690
u_core.u_ost.g_bank[2].u_word_a.u_macro       read and write  clk_core        0.1820       0.0881         2.690
u_core.u_ost.g_bank[2].u_word_b.u_macro       read and write  clk_core        0.0939       0.0881         2.690
u_core.u_ost.g_bank[3].u_word_a.u_macro       read and write  clk_core        0.1819       0.0881         2.690
u_core.u_ost.g_bank[3].u_word_b.u_macro       read and write  clk_core        0.0938       0.0881         2.690
u_core.u_rob.g_macro[0].u_data.u_macro        write           clk_core        0.0890                      2.690
u_core.u_rob.g_macro[0].u_data.u_macro        read            clk_core        0.0890                      2.690
u_core.u_rob.g_macro[1].u_data.u_macro        write           clk_core        0.0890                      2.690
u_core.u_rob.g_macro[1].u_data.u_macro        read            clk_core        0.0890                      2.690
u_core.u_rob.g_macro[2].u_data.u_macro        write           clk_core        0.0890                      2.690
u_core.u_rob.g_macro[2].u_data.u_macro        read            clk_core        0.0890                      2.690
u_core.u_rob.g_macro[3].u_data.u_macro        write           clk_core        0.0853                      2.690
u_core.u_rob.g_macro[3].u_data.u_macro        read            clk_core        0.0853                      2.690
============================================  ==============  ========  ============  ===========  ============

Write shares of the register banks
----------------------------------

Synthesis turns the RTL's write enables into muxes in front of the kit's
flops, so the netlist's activity does not show when a bank is written. We
took it from the RTL instead. ``scripts/bank_write_probe.sv`` binds a
counter into each bank's module that counts clk_core edges and the entries
written at each edge, and prints both at the end of the run. It was run in
the simulator with the bench's ``+test=workload`` on release 1.1's RTL
(``rtl/`` of commit ``314a3a4``), the file list being design.json's RTL in
its order, the cell and macro models, the bench files and the probe. The
run passed (``BENCH PASS``, ``FIGURE accept_permille 1000``, 8,614
accesses accepted) and counted 24,519 clk_core cycles, where the sign-off's
activity covers 24,449 ns.

The share is the writes over the entries times the cycles, the mean share
of one entry's cycles in which it is written. A scoreboard entry is written
on allocation (address and tail) and on a same-address hit (tail only), so
its count is the tail's. ``check_payload`` loads at every edge in the RTL,
and its count is of the edges that carry a response.

=================================  =======  ======  ===========
bank                               entries  writes  write share
=================================  =======  ======  ===========
successor_tag                          512     518      0.00004
scoreboard entries (8 banks)            48   8,614      0.00732
of them allocations                     48   8,096      0.00688
TX queues (2 links)                     16  12,954      0.03302
issue queue                              8     459      0.00234
link output queues (2 links)             8     422      0.00215
RX output queues (2 links)               8   8,614      0.04391
RX capture registers (2 links)           2   8,614      0.17566
return queue                             2   4,274      0.08716
response port queue                      4   4,274      0.04358
ROB status                             512   8,614      0.00069
ROB check stage                          1   8,614      0.35132
=================================  =======  ======  ===========

Two figures check the probe against the netlist's activity. The ROB status
is written 8,614 times, once for each accepted access. Link 0's capture
register is written 4,968 times, and its elastic buffer's ``wen_in`` is
high for 0.2033 of 24,449 cycles, which is 4,971.

Expected savings of clock gating
--------------------------------

Each item gets one ICGx1_ASAP7_75t_R per memory clock pin or per register
entry. From the kit's TT Liberty at a 20 ps clock slew, a disabled gate
spends 0.337 fJ per cycle on its CLK pin (rise and fall, VDD and VSS, with
ENA and GCLK low). An enabled one spends 0.827 fJ on CLK and 0.550 fJ on the
CLK to GCLK arc at a 5.76 fF load, 1.377 fJ together. The route table's
gates, almost always disabled, read 0.35 uW each in r22, which agrees.

The arithmetic, for a gate of enable share s at 1 GHz:

- gate power = s x 1.377 uW + (1 - s) x 0.337 uW
- memory clock pin: saving = clock-pin power x (1 - s) - gate power
- register bank: saving = flops' clock-pin power x (1 - s) - gate power of every entry

The shares are summed over the gates, so a group's row is exact for the
per-entry or per-pin figures behind it.

==============================  ============  =====  =============  =======  =======  ========  ==========
item                            flops / pins  gates  clock pin mW   share s  kept mW  gates mW  saving mW
==============================  ============  =====  =============  =======  =======  ========  ==========
OST clock pins                             8      8         21.520  0.13765    2.962     0.004      18.554
ROB clock pins                             8      8         21.520  0.08808    1.895     0.003      19.621
elastic buffer clock pins                  8      8         21.520  0.17617    3.791     0.004      17.725
successor table, per entry              4608    512          5.427  0.00004    0.000     0.173       5.254
scoreboard entries                      2208     48          2.524  0.00732    0.018     0.017       2.489
TX queues                               1536     16          1.761  0.03302    0.058     0.006       1.697
issue queue                             1064      8          1.263  0.00234    0.003     0.003       1.257
link output queues                      1064      8          1.209  0.00215    0.003     0.003       1.204
RX output queues                         696      8          0.804  0.04391    0.035     0.003       0.766
RX capture registers                     256      2          0.307  0.17566    0.054     0.001       0.252
return queue                             144      2          0.167  0.08716    0.015     0.001       0.152
response port queue                      288      4          0.326  0.04358    0.014     0.002       0.310
ROB status                              1024    512          1.238  0.00069    0.001     0.173       1.064
ROB check stage                           86      1          0.103  0.35132    0.036     0.001       0.066
total                                                       79.689                                70.411
==============================  ============  =====  =============  =======  =======  ========  ==========

The memory clock pins would save about 55.9 mW and the register banks
about 14.5 mW, which would take the workload's 156.87 mW to about 86.5 mW.
The memory figure is an estimate twice over. It rests on a Liberty that
charges a clock edge even when the macro is idle, and the fixed 56 mW of
the macros does not change with gating.

Not counted and not checked
---------------------------

- The clock tree's own power falls as well once the leaves behind a gate
  stop (6.16 mW of clk_core's tree is switching), and the enable muxes in
  front of the gated flops go away. Neither is counted, so the register
  figures are low.
- The ``done``, ``outstanding`` and ``pending`` bits (1,536 flops, 1.84 mW)
  are set and cleared one bit at a time and have no entry to gate. They are
  left out.
- A successor entry is 9 flops and a ROB status entry 2, so each of their
  gates pays 0.173 mW in all. Gating four ROB status entries together
  would cut that to 0.043 mW for a slightly larger write share.
- The successor share reflects the workload, which has few same-address
  pairs (518 links in 8,614 accesses).
- Timing is not checked. A gate adds its delay to its clock branch, and the
  enable must meet the gate's setup. The scoreboard's allocate enable comes
  out of the one-cycle match loop, and r22's worst setup slack at SS was
  24 ps.
- The shares come from the RTL run and the power from the gate-level run.
  Both are the bench's workload with seed 1, and their windows differ by
  70 cycles.
