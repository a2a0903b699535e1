=======================
Run 23, release 1.4
=======================

Run 23 is the release run of commit c003a37. It was made from a clean clone
of that commit with an empty build folder, in one run: ``make handoff
RUN=23``, which builds the block from synthesis to GDS and writes the
hand-off views, then ``make signoff`` with ``--record`` and the own checks,
then ``make picture``, ``make hold-classes``, ``make spare-spread`` and
``make spare-budget`` on the routed layout. Release 1.4 is release 1.3's
function with the credit reload folded into the RTL, bench and models, laid
out again in release 1.3's outline with spare cells for metal-only changes
(specification, section 14).

The sign-off passed every check in both modes at SS, TT and FF and wrote
its figures to ``runs/signoff.csv``. The lines below are from its log and,
indented under a check, from the items of its report.

::

  PASS  equiv        6 of 6 items passed, 184 s
  PASS  rtl          6 of 6 items passed, 380 s
  PASS  lvs          7 of 7 items passed, 463 s
  PASS  bench        20 of 20 items passed, 524 s
  PASS  power        8 of 8 items passed, 1006 s
        total: 96.86 mW on the run test=workload, mode func, corner SS
  PASS  gatesim      24 of 24 items passed, 1034 s
  PASS  slack        36 of 36 items passed, 1051 s
        setup/func/SS: 0.048682 ns (at least 0), u_tag_table.arrival_tag[14]$_DFF_P_/QN to u_tag_table.complete_valid[2]$_DFF_P_/D
  PASS  drc          3 of 3 items passed, 1306 s
  PASS  ir           2 of 2 items passed, 1347 s
        drop/VDD: 2.2317 % (at most 2.5), 14.1 mV at g_channel[3].u_lane_rx.u_buffer.u_macro (226.66, 20.4)
        drop/VSS: 2.054 % (at most 2.5), 12.9 mV at g_channel[3].u_lane_rx.u_buffer.u_macro (226.66, 20.4)
  PASS  mutants      2 of 2 items passed, 1430 s
        all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
        control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  PASS  clocks       40 of 40 items passed, 2165 s
        port_skew/func/SS/core_clk: 0.024824 ns (at most 0.0444), g_channel[2].u_chreq.creq_addr[5]$_DFF_P_/CLK at 0.2936, mean 0.2688; 0 of 619 port registers over
  SIGNOFF PASS marinera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF, from the figures: ``hold_slack_func_FF_ns`` 0.012803.

The hand-off compared its abstract and lane pin order with release 1.3's:

::

  PASS  marinera.lef equal to the reference's, 7699 lines
  PASS  lane_pins.txt equal to the reference's, 493 lines
  the view comparison refused an abstract without rx_clk2 and two lane pins swapped

The manifest of the hand-off views gives, among its 13 views:

::

  run     23
  commit  c003a376911e1947b8b357bc991a71e3faf1786f
  marinera.gds               123894824  7ff8b4de259e7079b26bbfce419b6fcfdb09a1692ac863634a9863969197cb5b
  marinera.v                   8540515  24890b53713c58ea0283b60e431411033baf72281a12ef77145fae572d651b20
  marinera.lef                  148886  05081c8e5a83de2ad3b25640f1c1af6d7375db5f841ebe8aa94a307922c9d3a8
  lane_pins.txt                  27348  1c1c70226f7dc4181601b286b7a96d4e3260d79c726aa549d014c5bc922c533c

Every own check passed (scan flush, four-state reset of the RTL and the
netlist, clock report, floorplan, scan keep, spares and idle power).

1. Figures
==========

The table compares the release with release 1.3 (run 21), with the
targets that release 1.4 is held to.

==========================================  ===============================  =================================  ====================
Figure                                      Release 1.3 (run 21)             Release 1.4 (run 23)               Target
==========================================  ===============================  =================================  ====================
Sign-off                                    SIGNOFF PASS (ECO, frozen)       SIGNOFF PASS, func and shift,      SIGNOFF PASS
                                                                             SS, TT, FF
Setup at SS, hold at FF (sign-off)          +36.9 ps, +10.4 ps               +48.7 ps, +12.8 ps                 +31.9 ps, +7 ps
Die, core                                   42,172 um2, 231.66 x 178.2 um    the same                           unchanged
LEF, lane pin order                         -                                equal to release 1.3's             equal
Spare cells                                 none                             975 and 78 tie cells, check        as planned
                                                                             passing
Routed utilization                          53.3%                            53.6%                              53.0 to 54.0%
Cell power at full load, idle share         16.384 mW, 14.75%                16.386 mW (+0.01%), 14.81%         within 2%, 15%
Mutants                                     90.0%, survivors 4, 9, 20, 102   93.3%, 4 killed, 9, 20, 102        90.0%, each killed
                                                                             equivalent (specification 12.1)    or equivalent
Bench                                       twelve runs and eight extra      twelve with a reload, ten extra    E-5, hresetn added
Own checks                                  all pass                         all pass, spare check included     all pass
core_clk insertion, skew at SS              298.7 ps, 62.0 ps                305.1 ps, 63.8 ps                  350 ps, 80 ps
Lane insertion, spread at SS                130.0 to 145.9, 14.1 to 16.2 ps  139.7 to 145.3, 10.4 to 14.1 ps    150 ps, 50 ps
IR drop VDD, VSS                            2.24%, 2.06%                     2.23%, 2.05%                       2.5%
SLVT cells, hold buffers                    1,749, 501                       1,654 (2.9%), 166                  -
Placed cells                                56,550                           56,926 (1,053 spare cells)         estimate
==========================================  ===============================  =================================  ====================

Run 21's ECO figures were taken on release 1.2's layout with its patch; run
23 is a new layout of the same function, so its paths and counts are its
own.

2. Spare cells as built
=======================

The flow placed the plan of ``flow/spare_plan.txt`` after global
placement: 39 clusters of 24 gates and one register, with a TIELO and a
TIEHI cell each, 936 gates, 39 registers and 78 tie cells in all. The spare
check passed on the routed layout (51 of 51 items). Its refusal test
(``make check-spares-fails``) runs in CI on the placed layout and refuses a
copy with eight spare defects and the bad inputs.

The spare check's lines for one region, and its totals, are given below.

::

  PASS  count channel0: 150 spares in 6 clusters of base, 12 tie cells
  PASS  place channel0: 162 cells with their centres in the region
  PASS  masters channel0: 162 cells of their planned masters
  PASS  inputs tied: 2418 inputs of 975 spares on tie cells of their planned levels
  PASS  tie nets: 78 nets, each driven by its own tie cell and loaded by its cluster's spares alone
  PASS  outputs open: 975 outputs of 975 spares on no net
  PASS  names: 1053 instances with the prefix spare_, all in the plan
  51 passed, 0 failed

The plan's figures on the routed layout are given below, from ``make
spare-need``, ``make spare-spread`` and ``make spare-budget`` of the
release run. The need is that of release 1.3's change synthesized on the
spare types (138 gates and two registers, proved by ABC's cec). Every unit
found its need within the reach of 70 um in its own region (``u_regs`` and
the top level in channel 0), as in release 1.3's layout, which the plan was
derived on. The farthest point of each unit's own region lies 43.0 to
63.9 um from the unit's nearest cell.

==========================  ============  ==============================================
Figure                      Run 23        Source
==========================  ============  ==============================================
Spares, tie cells           975, 78       ``build/spare/budget.txt``, spare check
Leakage at SS               0.0048 mW     Liberty states of the tie levels, limit 0.049 mW
Area                        109.7 um2     LEF sizes, 0.27% of the core
Reach, worst own region     63.9 um       ``g_channel[0].u_chreq`` in lane 0, limit 70 um
Routed utilization          53.6%         floorplan check, 53.0 to 54.0%
Idle share                  14.81%        idle power check, limit 15%
==========================  ============  ==============================================

The picture of the routed block (``doc/images/routed.png``) rings the 39
clusters.

3. Trace of the SLVT and hold buffer counts
===========================================

The trace read the stage databases of run 17, run 18 (release 1.1), run 20
(release 1.2), run 21 (release 1.2 rebuilt, and release 1.3's ECO) with the
scripts of ``scripts/trace.mk``, and reran stages of release 1.2 as trials
at two threads, which reproduced run 20 exactly. No database of release 1.0
was at hand, so the 1,267 SLVT cells that earlier records gave for release
1.0 are release 1.1's count (run 18); release 1.0's own figure is known only
as 1.6% of its cells.

3.1 SLVT cells
--------------

The SLVT cells after each stage are given below, counted as the floorplan
check counts them. Release 1.4 is run 23.

================  ===========  ===========  ===========
Stage             Release 1.1  Release 1.2  Release 1.4
================  ===========  ===========  ===========
4_global_place    985          975          973
6_place           1,275        1,066        495
8_cts             1,680        1,492        914
10_repair         1,434        1,678        1,775
11_groute         1,264        1,729        1,648
final             1,267        1,732        1,654
================  ===========  ===========  ===========

In release 1.2 three quarters of the rise came in at the global route
stage. Its setup repair started with no failing end (+4.9 ps), still
resized 6,788 cells, 5,002 of them to another threshold, and left 339 more
SLVT cells than release 1.1's, 328 of them on the channel hash from
``u_splitter.g_buffer[*].entry_addr`` to ``g_stage[*].channel_value`` with
50 ps or more to spare at sign-off. The hash cone had lost about 15 ps to
its clocks, because the request buffer leaf under the first copy of the
splitter's unit gate (``u_splitter.u_unit_gate.u_icg``, six region buffers
on 15.3 fF) launched late. No margin setting changed between the releases.

A trial of that stage without threshold swaps (``-skip_vt_swap``) on
release 1.2 kept 1,581 SLVT cells and 28 ps more setup slack, so release
1.4's first flow took the option. On release 1.4's layout the stage starts
with failing ends (-11.1 ps), and its swaps then take SLVT cells out: 1,334
after the stage with swaps against 1,458 without, and +45.8 against +38.4 ps
at its end. The option was taken out again (commit b6a33c7). In run 23
the repair stage after the tree adds most of them (914 to 1,775, from a
start at -283.8 ps on the clock gate enables), and the global route stage,
starting at +11.8 ps, takes them down to 1,648. The release keeps 1,654
SLVT cells (2.9%), below release 1.2's 1,732 and above release 1.1's 1,267.
Trial 5 (section 5), with the pins of the folded RTL's own order, kept
1,337, so the count follows the placement that the pins lead to rather than
a setting, and it stands.

3.2 Hold buffers
----------------

The hold buffers of release 1.1 and 1.2 by class and by the stage that
inserted them are given below.

================  ==========  ==========  =======  =======  ==========  ==========  =======  =======
Class             1.1 repair  1.1 groute  1.1 ECO  1.1 all  1.2 repair  1.2 groute  1.2 ECO  1.2 all
================  ==========  ==========  =======  =======  ==========  ==========  =======  =======
Bank SRAM inputs  27          0           78       105      20          0           145      165
u_splitter        0           0           45       45       29          32          15       76
Scan hops         36          0           113      149      24          3           114      141
Lane SRAM inputs  11          0           11       22       16          0           11       27
Other             33          0           176      209      19          0           73       92
All               107         0           423      530      108         35          358      501
================  ==========  ==========  =======  =======  ==========  ==========  =======  =======

The bank SRAM rise was made by the ECO stage at FF. Release 1.2's north
column buffers moved the bank controller's gate copies in the north band,
so bank 3's slice registers arrived about 17 ps earlier at FF while the bank
SRAM clocks stayed on the main columns (bank 3 went from 0 to 97 buffers),
and the ECO's hold repair padded every SRAM pin under 20 ps and most under
25 ps against its margin of 10 ps, because the router also pads ends that
meet the margin narrowly. ``SRAM_CLOCK_LEAD`` does not move the bank SRAM
clocks, only the lane SRAMs' write clocks. A trial of the ECO stage on
release 1.2 that repaired misses alone at a margin of 14 ps took the block
from 501 hold buffers to 233 and the bank SRAM inputs from 165 to 43, with
the worst hold at 14.0 ps in the flow. Release 1.4 takes that (commits
bb619ea and b940e54). A stronger bank SRAM clock cell, which a timing
estimate put at 2 to 5 ps earlier at FF, was not tried in a routed layout
and is left open. Putting the bank controller's gate copies back on the
main columns took the bank SRAM inputs to 26 buffers but u_bank_ctrl's own
paths to 277 (649 in all), so it was dropped.

The u_splitter buffers were real misses before routing, at the repair and
global route stages, of up to 18 ps on the request buffer registers fed from
the ``xreq_*`` ports. Those registers hang on the same late leaf as in 3.1
(214.2 ps at FF against a block mean of 183.8 ps in release 1.2), and the
ports hold with no minimum delay at the mean arrival. A trial with
``CLOCK_GATE_FANOUT = 4`` left the leaf late and took the block to 647 hold
buffers (u_splitter 108), so it was dropped, and the leaf stands as it is.

Release 1.4's hold buffers by class, from ``make hold-classes`` on run 23's
routed block, are given below. The repair and global route stages inserted
178 and the ECO stage 89, of which 166 stand in the routed netlist.

====================================  =======  ======
Class                                 Buffers  Chains
====================================  =======  ======
u_splitter (from the ``xreq`` ports)  55       22
Scan hops across core_clk leaves      53       50
Lane SRAM inputs                      16       16
u_tag_table                           15       15
Bank SRAM inputs, alone or mixed      4        4
Other functional, scan and mixed      23       23
All                                   166      130
====================================  =======  ======

The bank SRAM inputs went from 165 buffers to 4. The worst hold path of the
block is still a bank 3 SRAM input (12.8 ps at FF), so the lead of the bank
SRAM clocks over their slice registers stays the limit there, now met with
the margin of 14 ps rather than with buffers. The u_splitter class stands
at 55 for the cause given above.

3.3 Worst hold path of run 21
-----------------------------

The worst hold path at FF was the same in releases 1.2 and 1.3,
``g_channel[0].u_scoreboard.free_id[0]`` to ``g_channel[0].u_chreq.creq_id[0]``
through one SLVT inverter (``_057494_``), at 10.703 and 10.368 ps. The
inverter's output net kept its pins and wires but lost 0.212 fF of coupling
to a neighbour net (``_023678_``) whose vertical run the ECO's router moved
off the adjacent M5 track, after the ECO swept one of that net's loads
(``_083668_``, channel 0's counter cell for ``credits_free[3]``). The
inverter became 0.30 ps faster, which cost 0.41 ps of slack, and a new ECO
net beside the launch clock gave 0.09 ps back. No load was added and no
clock moved by more than 0.1 ps. The path belongs to release 1.2's layout
and does not exist in release 1.4's, so nothing was changed for it.

3.4 Worst paths of run 23
-------------------------

The five worst setup paths at SS and hold paths at FF of sign-off's
``func`` mode are given below.

=========  ====================================================  ====================================================
Slack      Start                                                 End
=========  ====================================================  ====================================================
+48.7 ps   ``u_tag_table.arrival_tag[14]``                       ``u_tag_table.complete_valid[2]``
+49.5 ps   ``u_splitter.buffer_read_ptr``                        ``u_splitter.g_stage[3].channel_value[0]``
+50.0 ps   ``u_splitter.g_buffer[1].entry_addr[10]``             ``u_splitter.g_stage[2].channel_value[0]``
+50.5 ps   ``u_splitter.g_buffer[1].entry_addr[10]``             ``u_splitter.g_stage[2].channel_value[1]``
+51.7 ps   ``u_splitter.buffer_read_ptr``                        ``u_splitter.g_stage[1].channel_value[0]``
=========  ====================================================  ====================================================

=========  ====================================================  ====================================================
Slack      Start                                                 End
=========  ====================================================  ====================================================
+12.8 ps   ``u_bank_ctrl.g_bank[3].g_slice[3].slice_data[27]``   ``g_bank[3].u_bank.u_sram_high.u_macro``
+13.0 ps   ``g_channel[2].u_scoreboard.free_id[3]``              ``g_channel[2].u_chreq.creq_id[3]``
+13.0 ps   ``u_bank_ctrl.g_bank[3].g_slice[0].slice_data[3]``    ``g_bank[3].u_bank.u_sram_low.u_macro``
+13.1 ps   ``u_bank_ctrl.g_bank[3].g_slice[1].slice_data[22]``   ``g_bank[3].u_bank.u_sram_low.u_macro``
+13.3 ps   ``u_bank_ctrl.g_bank[3].g_slice[2].slice_data[40]``   ``g_bank[3].u_bank.u_sram_high.u_macro``
=========  ====================================================  ====================================================

The worst setup path is the block's known limit, the tag table's arrival
tag into the completion flags, and the channel hash of the splitter
follows it. The crossbar input paths came within 1.3 ps of the limit in the
first layouts of this release (``xreq_valid`` into ``u_tag_table.free_count``,
+20.5 ps before the ECO's setup margin was raised to 36 ps, commit
867e98b). No RTL change was made.

4. Bench and mutants
====================

The registers run, one of the twelve, now changes the limits by the
procedure of the interface specification (section 6.4), opens the port in
flight and checks STATUS, the held credits and the next drained opening.
Two extra runs were added: ``reload_excess`` (an extra credit returned while
three are owed, review finding E-5) and ``reload_hash`` (HASH writes cut by
``hresetn`` at three phases and four clock offsets during limit changes).
The saturate run ends with 16 bank 0 trials whose latency check kills
mutant 4 at the ports. Every new check was seen to refuse a faulty RTL copy
or a bench defect (``make sim-rtl-fails``, ``make sim-meet-fails``). No run
was removed, and the throughput, latency, workload and idle runs kept their
stimulus and checks.

Sign-off's mutant check caught 28 of 30 mutants (93.3%) and 19 of 20 in
control logic (95%). The survivors 9 and 20 are equivalent at the ports,
and 102 is equivalent from every state a reset reaches but not from every
power-up state; specification section 12.1 gives the reasons, and the drain
clock monitor (``make clock-activity``) refuses 102.

5. Trials before the release
============================

Six layouts of the folded RTL were judged before run 23, each in a build
folder of its own at THREADS = 8. The table gives what each changed and
what it gave; slack is sign-off's where a sign-off ran on it (whole or
``--only slack``), the flow's otherwise.

=====  ==================================================  ======================  ===========  ========================================
Trial  Change                                              Setup SS, hold FF       SLVT         Judgement
=====  ==================================================  ======================  ===========  ========================================
1      folded RTL, 210 spares (first plan)                 stopped                 -            tie nets named as their cells: sign-off's
                                                                                                netlist reader stopped (commit 370f66e)
2      tie nets renamed                                    +20.5, +10.6 ps         -            every check passed but the recorded
                                                                                                figures; setup short of +31.9 ps
3      the derived plan (1,053 cells), ECO setup margin    +57.2, +10.7 ps         1,336        whole sign-off passed up to the mutants
       36 ps                                                                                    (stopped for trial 5)
4      trial 3, global route without threshold swaps,      +49.4, +14.1 ps (flow)  1,461        more SLVT and less setup: swaps kept
       ECO hold repair of misses at 14 ps
5      trial 3 with the ECO hold repair of trial 4         +57.2, +13.3 ps         1,337        the layout of run 22
6      pins at release 1.3's places                        +48.7, +12.8 ps         1,654        the layout of run 23, equal to it
=====  ==================================================  ======================  ===========  ========================================

Fixing the pins moved the ``creq`` and crossbar pins back to release 1.3's
order, and the repair stage after the tree then started at -283.8 ps
against -526.2 ps, ended with 1,775 SLVT cells against 1,533, and the
global route stage, starting without a failing end (+11.8 ps), swapped
only down to 1,648. The count stands at 2.9% of the cells, below release
1.2's 1,732, with the idle share at 14.81%.

6. Unchecked
============

Run 22, the first start of the release at commit a560abd, was stopped at
its hand-off: the abstract differed from release 1.3's in 950 lines and the
lane pin order in 192, because the pin placer orders the ``creq`` and
crossbar pins by the netlist and the folded RTL gave another order. Commit
c003a37 puts every pin at its place in release 1.3's abstract, and run 23
compared both views equal. Run 22's sign-off was stopped before its end,
and no figure of it is used.

* No spare has been used in a metal-only change. The clock and scan splice
  of a spare register (specification, section 14.6) and the timing of a
  change built from spares are untried.
* The spare check reads the DEF, which holds no dont_touch mark, so that
  the spare gates are held from optimization is seen only in that none was
  resized, moved into a net or removed.
* Sign-off's mutant runs start from zero, so mutant 102 stays equivalent
  there; the drain clock monitor refuses it. Mutant 4 is caught in one of
  the 16 bank 0 trials only, so a change of pipeline timing could move the
  condition out of their range without a warning.
* A stronger bank SRAM clock cell was not tried in a routed layout.
* The u_splitter request buffer leaf stays late (section 3.2), and its
  port hold buffers stand.
* No power run closes the port, so the window clock's power while the port
  is closed is not in any figure.
* CI proves equivalence on the placed netlist only; later stages are proved
  by sign-off's equiv check.
* The trace's release 1.2 setup on its own timer read +24.9 ps against
  sign-off's +36.9 ps; the difference was not traced, and its slack bins
  compare the two releases with each other only.
