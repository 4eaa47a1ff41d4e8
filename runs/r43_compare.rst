Release 4.1 against release 5.0
===============================

Written by scripts/release_compare.py (make release-compare) from the folders
below.

Inputs
------

Every figure below is read from these files. The sign-off must have read the
same DEF, and the cell census of the own checks must list exactly the DEF's
instances.

=======  =============================================  ============  ==============  =========================================  ===============  ====================================  ===============================================
Release  Layout DEF                                     DEF sha256    Sign-off's DEF  Sign-off                                   Verdict          Checks                                Checks read
=======  =============================================  ============  ==============  =========================================  ===============  ====================================  ===============================================
4.1      metal/final.def (release 4.1, commit 086df26)  ab2618a7296b  ab2618a7296b    signoff/dmu (release 4.1, commit 086df26)  PASS, 0 not run  checks (release 4.1, commit 086df26)  build/metal/7_spare_eco.odb, census matches DEF
5.0      flow/final.def (release 5.0, commit 0e9b338)   08f0a37115f4  08f0a37115f4    signoff/dmu (release 5.0, commit 0e9b338)  PASS, 0 not run  checks (release 5.0, commit 0e9b338)  build/flow/6_eco.odb, census matches DEF
=======  =============================================  ============  ==============  =========================================  ===============  ====================================  ===============================================

Memories
--------

Memories are counted by master in each layout's DEF. Their area is the LEF
size, halos and channels left out.

======================  ===============  ========  =========  =========  ========  ========  ===============================
Master                  Size um          Each um2  Count 4.1  Count 5.0  Area 4.1  Area 5.0  Source
======================  ===============  ========  =========  =========  ========  ========  ===============================
``fakeram7_128x64``     16.720 x 21.600  361.15    8          0          2,889.22  0.00      DEF, lef/fakeram7_128x64.lef
``fakeram_256x64``      16.720 x 42.000  702.24    0          4          0.00      2,808.96  DEF, lef/fakeram_256x64.lef
``fakeregfile_128x64``  8.360 x 33.600   280.90    4          4          1,123.58  1,123.58  DEF, lef/fakeregfile_128x64.lef
``fakeregfile_64x64``   8.360 x 28.000   234.08    4          4          936.32    936.32    DEF, lef/fakeregfile_64x64.lef
total                                              16         12         4,949.12  4,868.86
======================  ===============  ========  =========  =========  ========  ========  ===============================

Leakage is the Liberty cell_leakage_power of each memory, in uW. The kit gives
typical views only, so these are estimates.

======================  =======  =========  =========  =======  =======  ====================================
Master                  Each uW  Count 4.1  Count 5.0  4.1 uW   5.0 uW   Source
======================  =======  =========  =========  =======  =======  ====================================
``fakeram7_128x64``     128.9    8          0          1,031.2  0.0      DEF, lib/NLDM/fakeram7_128x64.lib
``fakeram_256x64``      128.9    0          4          0.0      515.6    DEF, lib/NLDM/fakeram_256x64.lib
``fakeregfile_128x64``  128.9    4          4          515.6    515.6    DEF, lib/NLDM/fakeregfile_128x64.lib
``fakeregfile_64x64``   128.9    4          4          515.6    515.6    DEF, lib/NLDM/fakeregfile_64x64.lib
total                            16         12         2,062.4  1,546.8
======================  =======  =========  =========  =======  =======  ====================================

Workload power
--------------

The workload runs at TT on the final netlist with its parasitics. The sign-off
adds a fixed power to every memory instance on top of its Liberty power, and
the macro figure holds both.

======================================  =======  =======  ======  =========================================
Figure                                  4.1      5.0      Change  Source
======================================  =======  =======  ======  =========================================
Workload power, mW                      82.25    65.39    -16.86  sign-off report.json
Macro power, mW                         67.96    51.47    -16.48  sign-off report.json
Macro share, %                          82.6     78.7     -3.9    sign-off report.json
Macros' Liberty power, mW               11.96    11.47    -0.48   sign-off power/instances.tsv
Added per macro, mW                     56.00    40.00    -16.00  sign-off report.json, power/instances.tsv
Macro share without the added power, %  45.5     45.2     -0.4    sign-off report.json, power/instances.tsv
Macro leakage in the run, uW            2,062.4  1,546.8  -515.6  sign-off power/instances.tsv
Leakage of all cells, mW                2.162    1.694    -0.468  sign-off report.json
======================================  =======  =======  ======  =========================================

clk_core tree
-------------

Insertion is the latest clock arrival at a sink, and skew is the latest less
the earliest, in ps, from the clock check of each mode and corner.

=====  ======  =============  =============  ======  ========  ========  ======  =========  =========  ==========================
Mode   Corner  Insertion 4.1  Insertion 5.0  Change  Skew 4.1  Skew 5.0  Change  Sinks 4.1  Sinks 5.0  Source
=====  ======  =============  =============  ======  ========  ========  ======  =========  =========  ==========================
func   SS      294.3          293.9          -0.4    58.4      63.2      +4.8    18,038     18,032     checks clocks/func_SS.log
func   TT      220.4          221.9          +1.5    38.5      45.2      +6.7    18,038     18,032     checks clocks/func_TT.log
func   FF      186.9          184.1          -2.8    35.5      35.0      -0.5    18,038     18,032     checks clocks/func_FF.log
shift  SS      330.2          343.7          +13.5   58.4      63.2      +4.8    18,038     18,032     checks clocks/shift_SS.log
shift  TT      247.9          260.8          +12.9   38.5      45.2      +6.7    18,038     18,032     checks clocks/shift_TT.log
shift  FF      210.1          217.0          +6.9    35.5      35.0      -0.5    18,038     18,032     checks clocks/shift_FF.log
=====  ======  =============  =============  ======  ========  ========  ======  =========  =========  ==========================

The cells are counted in the DEF along every net from the clk_core port. A
buffer, inverter, clock gate or other combinational cell that such a net
reaches at an input is counted once, and its output nets are followed. A
register, latch or memory ends the walk, so the clk_half tree behind the
divider flop is not counted. Clock gates count at their clock pin alone.

=========================  ======  ======  ======  ==========
Cells and pins             4.1     5.0     Change  Source
=========================  ======  ======  ======  ==========
Buffers                    991     1,044   +53     layout DEF
Inverters                  0       0       0       layout DEF
Clock gates                271     267     -4      layout DEF
Other combinational cells  1       1       0       layout DEF
Nets                       1,264   1,313   +49     layout DEF
Register clock pins        18,019  18,017  -2      layout DEF
Macro pins                 20      16      -4      layout DEF
Clock gate enables         0       0       0       layout DEF
Other ports                0       0       0       layout DEF
=========================  ======  ======  ======  ==========

Worst paths
-----------

Slack is in ps at each mode and corner of the sign-off timing, with extracted
parasitics. An OST path starts or ends at a pin of a memory under
u_core.u_ost.

=====  ======  =========  =======  =======  ======  ================================
Mode   Corner  Check      4.1      5.0      Change  Source
=====  ======  =========  =======  =======  ======  ================================
func   SS      setup      41.6     28.7     -12.8   sign-off timing/func/SS/sta.tsv
func   SS      hold       47.0     42.2     -4.8    sign-off timing/func/SS/sta.tsv
func   SS      OST setup  68.0     83.0     +15.0   sign-off timing/func/SS/sta.tsv
func   SS      OST hold   96.4     101.2    +4.7    sign-off timing/func/SS/sta.tsv
func   TT      setup      227.4    210.6    -16.8   sign-off timing/func/TT/sta.tsv
func   TT      hold       32.7     28.4     -4.3    sign-off timing/func/TT/sta.tsv
func   TT      OST setup  227.4    210.6    -16.8   sign-off timing/func/TT/sta.tsv
func   TT      OST hold   51.9     54.2     +2.4    sign-off timing/func/TT/sta.tsv
func   FF      setup      281.5    269.4    -12.1   sign-off timing/func/FF/sta.tsv
func   FF      hold       17.4     15.2     -2.2    sign-off timing/func/FF/sta.tsv
func   FF      OST setup  281.5    279.7    -1.8    sign-off timing/func/FF/sta.tsv
func   FF      OST hold   21.5     23.8     +2.3    sign-off timing/func/FF/sta.tsv
shift  SS      setup      534.9    493.9    -41.0   sign-off timing/shift/SS/sta.tsv
shift  SS      hold       23.0     32.1     +9.1    sign-off timing/shift/SS/sta.tsv
shift  SS      OST setup  8,909.1  8,924.1  +15.0   sign-off timing/shift/SS/sta.tsv
shift  SS      OST hold   96.4     101.2    +4.7    sign-off timing/shift/SS/sta.tsv
shift  TT      setup      586.2    594.2    +8.0    sign-off timing/shift/TT/sta.tsv
shift  TT      hold       15.3     22.5     +7.3    sign-off timing/shift/TT/sta.tsv
shift  TT      OST setup  9,068.5  9,051.7  -16.8   sign-off timing/shift/TT/sta.tsv
shift  TT      OST hold   51.9     54.2     +2.4    sign-off timing/shift/TT/sta.tsv
shift  FF      setup      616.5    621.8    +5.3    sign-off timing/shift/FF/sta.tsv
shift  FF      hold       13.8     13.9     +0.1    sign-off timing/shift/FF/sta.tsv
shift  FF      OST setup  9,122.6  9,120.8  -1.8    sign-off timing/shift/FF/sta.tsv
shift  FF      OST hold   21.5     23.8     +2.3    sign-off timing/shift/FF/sta.tsv
=====  ======  =========  =======  =======  ======  ================================

=====  ======  =========  =======  =======  ==================================================  ===============================================================
Mode   Corner  Check      Release  Slack    Startpoint                                          Endpoint
=====  ======  =========  =======  =======  ==================================================  ===============================================================
func   SS      setup      4.1      41.6     g_link[1].u_tx_link.read_pointer[1]$_DFFE_PP_/QN    g_link[1].u_tx_link.second_word[23]$_DFF_P_/D
func   SS      setup      5.0      28.7     u_core.u_rob.retire_sequence[3]$_DFFE_PP_/QN        u_core.u_rob.head_done$_DFF_P_/D
func   SS      hold       4.1      47.0     u_core.u_scoreboard.release_tag[4]$_DFF_P_/QN       u_core.u_scoreboard.release_tag[5]$_DFF_P_/SI
func   SS      hold       5.0      42.2     u_req_port.stage_data_q[94]$_DFF_P_/QN              u_req_port.in_addr[30]$_DFF_P_/D
func   SS      OST setup  4.1      68.0     u_core.u_rob.stage_valid$_DFF_P_/QN                 u_core.u_ost.g_bank[0].u_word_a.u_macro/addr_in[0]
func   SS      OST setup  5.0      83.0     u_core.u_ost.g_bank[1].u_word_a.u_macro/rd_out[14]  u_core.u_rob.u_return.g_slot[1].slot_q[33]$_DFF_P_/D
func   SS      OST hold   4.1      96.4     u_core.u_issue.issue_be[5]$_DFF_P_/QN               u_core.u_ost.g_bank[2].u_word_a.u_macro/wd_in[20]
func   SS      OST hold   5.0      101.2    u_core.u_issue.issue_tag[0]$_DFF_P_/QN              u_core.u_ost.g_bank[1].u_word_a.u_macro/ce_in
func   TT      setup      4.1      227.4    u_core.u_ost.g_bank[0].u_word_a.u_macro/rd_out[13]  u_core.u_rob.u_return.g_slot[0].slot_q[22]$_DFF_P_/D
func   TT      setup      5.0      210.6    u_core.u_ost.g_bank[1].u_word_a.u_macro/rd_out[14]  u_core.u_rob.u_return.g_slot[1].slot_q[33]$_DFF_P_/D
func   TT      hold       4.1      32.7     u_core.u_scoreboard.release_tag[4]$_DFF_P_/QN       u_core.u_scoreboard.release_tag[5]$_DFF_P_/SI
func   TT      hold       5.0      28.4     u_config.addr_q[2]$_DFFE_PP_/QN                     u_config.write_q$_DFFE_PP_/SI
func   TT      OST setup  4.1      227.4    u_core.u_ost.g_bank[0].u_word_a.u_macro/rd_out[13]  u_core.u_rob.u_return.g_slot[0].slot_q[22]$_DFF_P_/D
func   TT      OST setup  5.0      210.6    u_core.u_ost.g_bank[1].u_word_a.u_macro/rd_out[14]  u_core.u_rob.u_return.g_slot[1].slot_q[33]$_DFF_P_/D
func   TT      OST hold   4.1      51.9     u_core.u_issue.issue_be[5]$_DFF_P_/QN               u_core.u_ost.g_bank[2].u_word_a.u_macro/wd_in[20]
func   TT      OST hold   5.0      54.2     u_core.u_issue.issue_data[35]$_DFF_P_/QN            u_core.u_ost.g_bank[0].u_word_b.u_macro/wd_in[35]
func   FF      setup      4.1      281.5    u_core.u_ost.g_bank[0].u_word_a.u_macro/rd_out[13]  u_core.u_rob.u_return.g_slot[0].slot_q[23]$_DFF_P_/D
func   FF      setup      5.0      269.4    scan_in[7]                                          u_core.u_successor.g_group[4].g_entry[32].tag_q[3]$_DFFE_PP_/SI
func   FF      hold       4.1      17.4     u_req_port.issued_q[3]$_DFF_P_/QN                   u_req_port.capture_data_q[99]$_DFFE_PP_/SI
func   FF      hold       5.0      15.2     u_rsp_port.out_entry_q[0]$_DFFE_PP_/QN              u_rsp_port.out_entry_q[41]$_DFFE_PP_/SI
func   FF      OST setup  4.1      281.5    u_core.u_ost.g_bank[0].u_word_a.u_macro/rd_out[13]  u_core.u_rob.u_return.g_slot[0].slot_q[23]$_DFF_P_/D
func   FF      OST setup  5.0      279.7    u_core.u_ost.g_bank[1].u_word_a.u_macro/rd_out[14]  u_core.u_rob.u_return.g_slot[0].slot_q[16]$_DFF_P_/D
func   FF      OST hold   4.1      21.5     u_core.u_issue.issue_waddr[31]$_DFF_P_/QN           u_core.u_ost.g_bank[0].u_word_a.u_macro/wd_in[54]
func   FF      OST hold   5.0      23.8     u_core.u_issue.issue_data[12]$_DFF_P_/QN            u_core.u_ost.g_bank[0].u_word_b.u_macro/wd_in[12]
shift  SS      setup      4.1      534.9    scan_clk                                            clk_half_out
shift  SS      setup      5.0      493.9    rst_rx1_n                                           u_reset.g_link[1].u_rx_sync.u_sync.q_meta$_DFF_P_/D
shift  SS      hold       4.1      23.0     rx1_data[27]                                        g_link[1].u_rx_link.rx_data_q[27]$_DFF_P_/D
shift  SS      hold       5.0      32.1     rx1_data[35]                                        g_link[1].u_rx_link.rx_data_q[35]$_DFF_P_/D
shift  SS      OST setup  4.1      8,909.1  u_core.u_rob.stage_valid$_DFF_P_/QN                 u_core.u_ost.g_bank[0].u_word_a.u_macro/addr_in[0]
shift  SS      OST setup  5.0      8,924.1  u_core.u_ost.g_bank[1].u_word_a.u_macro/rd_out[14]  u_core.u_rob.u_return.g_slot[1].slot_q[33]$_DFF_P_/D
shift  SS      OST hold   4.1      96.4     u_core.u_issue.issue_be[5]$_DFF_P_/QN               u_core.u_ost.g_bank[2].u_word_a.u_macro/wd_in[20]
shift  SS      OST hold   5.0      101.2    u_core.u_issue.issue_tag[0]$_DFF_P_/QN              u_core.u_ost.g_bank[1].u_word_a.u_macro/ce_in
shift  TT      setup      4.1      586.2    scan_clk                                            clk_half_out
shift  TT      setup      5.0      594.2    scan_clk                                            clk_half_out
shift  TT      hold       4.1      15.3     rx1_data[27]                                        g_link[1].u_rx_link.rx_data_q[27]$_DFF_P_/D
shift  TT      hold       5.0      22.5     rx0_data[49]                                        g_link[0].u_rx_link.rx_data_q[49]$_DFF_P_/D
shift  TT      OST setup  4.1      9,068.5  u_core.u_ost.g_bank[0].u_word_a.u_macro/rd_out[13]  u_core.u_rob.u_return.g_slot[0].slot_q[22]$_DFF_P_/D
shift  TT      OST setup  5.0      9,051.7  u_core.u_ost.g_bank[1].u_word_a.u_macro/rd_out[14]  u_core.u_rob.u_return.g_slot[1].slot_q[33]$_DFF_P_/D
shift  TT      OST hold   4.1      51.9     u_core.u_issue.issue_be[5]$_DFF_P_/QN               u_core.u_ost.g_bank[2].u_word_a.u_macro/wd_in[20]
shift  TT      OST hold   5.0      54.2     u_core.u_issue.issue_data[35]$_DFF_P_/QN            u_core.u_ost.g_bank[0].u_word_b.u_macro/wd_in[35]
shift  FF      setup      4.1      616.5    scan_clk                                            clk_half_out
shift  FF      setup      5.0      621.8    scan_clk                                            clk_half_out
shift  FF      hold       4.1      13.8     rx1_data[56]                                        g_link[1].u_rx_link.rx_data_q[56]$_DFF_P_/D
shift  FF      hold       5.0      13.9     ring_in_data[5]                                     u_ring.out_data_q[5]$_SDFF_PP0_/D
shift  FF      OST setup  4.1      9,122.6  u_core.u_ost.g_bank[0].u_word_a.u_macro/rd_out[13]  u_core.u_rob.u_return.g_slot[0].slot_q[23]$_DFF_P_/D
shift  FF      OST setup  5.0      9,120.8  u_core.u_ost.g_bank[1].u_word_a.u_macro/rd_out[14]  u_core.u_rob.u_return.g_slot[0].slot_q[16]$_DFF_P_/D
shift  FF      OST hold   4.1      21.5     u_core.u_issue.issue_waddr[31]$_DFF_P_/QN           u_core.u_ost.g_bank[0].u_word_a.u_macro/wd_in[54]
shift  FF      OST hold   5.0      23.8     u_core.u_issue.issue_data[12]$_DFF_P_/QN            u_core.u_ost.g_bank[0].u_word_b.u_macro/wd_in[12]
=====  ======  =========  =======  =======  ==================================================  ===============================================================

Hold repair per class
---------------------

Worst slack is the FF hold slack in ps. Cells and area are the hold buffers
and delay cells of each class, in um2.

=============  ========  ========  =============  =============  =========  =========  =========  =========  ========  ========  =====================
Class          Ends 4.1  Ends 5.0  Violating 4.1  Violating 5.0  Worst 4.1  Worst 5.0  Cells 4.1  Cells 5.0  Area 4.1  Area 5.0  Source
=============  ========  ========  =============  =============  =========  =========  =========  =========  ========  ========  =====================
core to half   220       220       0              0              27.5       28.4       324        234        27.15     20.09     checks hold/func.log
macro pins     1,200     920       0              0              18.6       20.1       1,456      1,159      123.64    101.67    checks hold/func.log
scan stitches  18,676    18,674    0              0              17.8       17.6       2,191      1,852      162.17    136.62    checks hold/shift.log
=============  ========  ========  =============  =============  =========  =========  =========  =========  ========  ========  =====================

Static IR drop
--------------

The worst static drop on each rail at the workload's power, in mV and in
percent of the supply.

====  ======  ======  ======  =====  =====  ===================
Rail  4.1 mV  5.0 mV  Change  4.1 %  5.0 %  Source
====  ======  ======  ======  =====  =====  ===================
VDD   10.50   8.70    -1.80   1.50   1.24   sign-off ir/VDD.log
VSS   8.23    8.41    +0.18   1.18   1.20   sign-off ir/VSS.log
====  ======  ======  ======  =====  =====  ===================

Threshold flavors
-----------------

Standard cells are the placed logic and spare cells, without taps, fillers and
memories.

==============  ======  ======  ======  =================
Cells           4.1     5.0     Change  Source
==============  ======  ======  ======  =================
RVT             70,515  65,029  -5,486  checks census.txt
LVT             6,274   6,955   +681    checks census.txt
SLVT            3,766   7,245   +3,479  checks census.txt
Standard cells  80,555  79,229  -1,326  checks census.txt
SLVT share, %   4.68    9.14    +4.47   checks census.txt
==============  ======  ======  ======  =================

Cells per unit
--------------

Both netlists are synthesized with the unit borders kept and with the same
script, the current one. Release 4.1 is taken from commit 086df26.
Wrappers count in the unit that holds them, and macros are not counted as
cells (16 in release 4.1, 12 in release 5.0).
A unit whose RTL is the same in both releases can still move by a few
percent, because synthesis draws the cells anew when any part of the text
changes.

=======================  =========  =========  ==========  =========  =========  ==========
Unit                     Cells 4.1  Cells 5.0  Difference  Flops 4.1  Flops 5.0  Difference
=======================  =========  =========  ==========  =========  =========  ==========
``dmu_successor``           22,338     22,360         +22      5,307      5,307           0
``dmu_rob``                 12,089     12,159         +70      2,386      2,386           0
``dmu_scoreboard``           6,403      6,375         -28      2,293      2,293           0
``dmu_config``               4,625      4,567         -58      1,610      1,610           0
``dmu_tx_link`` (x2)         4,201      4,212         +11      1,818      1,818           0
``dmu_rx_link`` (x2)         3,992      4,027         +35      1,388      1,388           0
``dmu_link_out`` (x2)        3,199      3,264         +65      1,438      1,438           0
``dmu_issue``                2,793      2,835         +42      1,382      1,382           0
``dmu_route``                2,646      2,629         -17         25         25           0
``dmu_rsp_port``             1,464      1,462          -2        398        398           0
``dmu_replay``               1,121      1,155         +34         61         61           0
``dmu_req_port``               981        980          -1        401        401           0
``dmu_ring``                   371        363          -8         96         96           0
``dmu_ost``                    346        172        -174          4          2          -2
dmu_core, own logic            143        144          +1         13         13           0
``dmu_cycle``                  116        118          +2         30         30           0
dmu_reset and top level         71         73          +2         18         18           0
total                       66,899     66,895          -4     18,668     18,666          -2
=======================  =========  =========  ==========  =========  =========  ==========

Source: build/units/compare.rst

