=======================
Run 20, release 1.2
=======================

Run 20 is the release run of commit 4666bdd. It was made from a clean clone
of that commit with an empty build folder, in one run on one layout:
``make handoff RUN=20``, which builds the block from synthesis to GDS and
writes the hand-off views, then ``make signoff`` with ``--record``, which
runs the whole sign-off and the project's own checks, then ``make picture``
and ``make hold-classes``. The RTL and the bench are those of release 1.0,
and the synthesized netlist is byte for byte release 1.1's. The outline is
derived in section 9.1 of the specification, and run 19's record gives the
trials that led to the clock tree and ECO settings of this commit. An
earlier start of this run at commit e2daeca (trial C of run 19) was stopped
during sign-off once trial C's idle share was estimated at about 15.1%.

Sign-off passed every check in both modes at SS, TT and FF, and wrote its
figures to ``runs/signoff.csv``. The lines below are from its report.

::

  PASS  lock         3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed
                     setup/func/SS: 0.036861 ns (at least 0)
                     hold/func/FF: 0.010703 ns (at least 0)
  PASS  clocks       40 of 40 items passed
                     port_skew/func/SS/core_clk: 0.030459 ns (at most 0.0444), mean 0.2664; 0 of 618 port registers over
  PASS  electrical   19 of 19 items passed
                     slew/func/SS: 0 pins over; worst rebuffer7025/A 0.2768 ns (at most 0.32)
  PASS  ir           drop/VDD: 2.2397 % (at most 2.5); drop/VSS: 2.0614 %
  PASS  power        total: 96.82 mW on the run test=workload, mode func, corner SS
  PASS  mutants      90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught
  PASS  goals        3 of 3 items passed (die_area_um2 42172, at most 44000)
  SIGNOFF PASS marinera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout gave the figures below.

=====================================  ===============================  ============
Own check                              Run 20                           Limit
=====================================  ===============================  ============
Scan flush through every chain         all 16 chains shifted            -
Four-state reset, RTL and netlist      no control output unknown        -
Scan order keeps functional pins       190,322 pins, 16 tail cells      -
core_clk insertion at SS, FF           298.6 ps, 197.5 ps               350 ps
core_clk skew at SS, FF                61.9 ps, 50.8 ps                 80 ps
Lane insertion at SS                   129.8 to 145.9 ps                150 ps
Lane data-to-clock spread at SS        14.1 to 17.0 ps                  50 ps
Utilization, SLVT share                53.3%, 3.1%                      53.0 to 54.0%, 25%
Idle over full-load cell power         2.414 / 16.374 mW, 14.75%        15%
=====================================  ===============================  ============

The floorplan check of this commit has no feed point step. The step of
commit a93b14a, run by hand on this layout with the committed power
sources, found all 95 VDD and 75 VSS feed points on straps of their nets.

1. Release 1.1 and release 1.2
==============================

The table gives the targets of release 1.2 against release 1.1.

=========================================  =========================  =========================  =====================
Figure                                     Release 1.1 (run 18)       Release 1.2 (run 20)       Target
=========================================  =========================  =========================  =====================
Sign-off                                   SIGNOFF PASS, 28 passed    SIGNOFF PASS, 28 passed    SIGNOFF PASS
Routed utilization (floorplan check)       51.4%                      53.3%                      53.0 to 54.0%
Core                                       236 x 182 um, 1.297        231.66 x 178.2 um, 1.300   1.3 to 1 within 0.01
Die                                        43,860 um2                 42,172 um2                 below 43,860 um2
Setup at SS, hold at FF (sign-off)         +31.7 ps, +10.5 ps         +36.9 ps, +10.7 ps         +15 ps, +7 ps
Hold buffers in the routed netlist         530                        501                        at most 800
  of them on scan hops                     149                        141                        counted apart
Cell power at full load (SS)               16.545 mW                  16.374 mW                  not above run 18's
Idle over full load                        14.54%                     14.75%                     at most 15%
core_clk insertion, skew at SS             313.4 ps, 65.9 ps          298.6 ps, 61.9 ps          350 ps, 80 ps
Lane insertion, spread at SS               136.8 to 144.1, 10.8-14.6  129.8 to 145.9, 14.1-17.0  150 ps, 50 ps
SLVT share                                 2.2%                       3.1%                       at most 25%
IR drop VDD, VSS                           2.35%, 2.09%               2.24%, 2.06%               2.5% per rail
Placed cells, cell area (sign-off)         56,819, 9,731.9 um2        56,470, 9,691.2 um2        -
core_clk port skew (sign-off)              22.1 ps                    30.5 ps                    44.4 ps
ECO pad buffers on clock leaves            129                        1                          -
=========================================  =========================  =========================  =====================

Every target of the release is met. The core_clk port skew rose from 22.1
to 30.5 ps, since the ECO now pads only leaves more than 70 ps ahead of the
latest port register (run 19, section 2), and the ECO padded one leaf
instead of 129.

2. Hold buffer classes
======================

``make hold-classes`` sorts every hold buffer of the routed netlist by the
sinks past its chain of buffers.

================================================  ==========  ==========
Class                                             Run 18      Run 20
================================================  ==========  ==========
Scan hops, core_clk                               146         139
Scan hops, lane clocks                            3           2
Scan hops, hclk                                   0           0
Output ports                                      3           1
SRAM inputs, bank SRAMs                           105         165
SRAM inputs, lane SRAMs                           22          27
Functional core_clk, u_tag_table                  58          31
Functional core_clk, g_channel.u_chreq            29          6
Functional core_clk, u_splitter                   45          76
Functional core_clk, u_bank_ctrl                  48          12
Functional core_clk, g_channel.u_lane_drain       21          2
Functional core_clk, u_response                   18          16
Functional core_clk, synchronizers                2           1
Functional core_clk, g_bank.u_bank                -           2
Functional, ending in logic (other, mixed)        22          12
Functional hclk, u_ahb                            8           9
Total                                             530         501
================================================  ==========  ==========

The scan hop classes hold 141 buffers, against 149 in run 18. The bank SRAM
inputs took 60 more, and u_splitter 31 more, while u_tag_table, u_bank_ctrl,
the request queues and the lane drains took 105 fewer. None of these shifts
was traced to its paths. One chain of 2 buffers listed as mixed ends on a
scan hop among functional sinks and is counted under logic.

3. Worst paths
==============

The five worst setup paths at SS and hold paths at FF of the ``func`` mode
are given below, as ``scripts/worst_paths.py`` lists them from sign-off's
reports, with the registers' cell suffixes left out.

::

  Setup, SS   Slack (ps)  Startpoint -> Endpoint
                    36.9  u_tag_table.arrival_tag[12] -> u_tag_table.complete_valid[0]
                    44.0  xreq_valid -> u_splitter.u_unit_gate.u_icg_part2
                    50.1  u_splitter.buffer_read_ptr -> u_splitter.g_stage[0].channel_value[0]
                    50.7  u_tag_table.pending_tag[4] -> u_tag_table.tag_free[1]
                    51.6  g_channel[3].u_lane_drain.wr_bank[1] -> g_channel[1].u_lane_drain.wr_addr[5]
  Hold, FF
                    10.7  g_channel[0].u_scoreboard.free_id[0] -> g_channel[0].u_chreq.creq_id[0]
                    10.9  g_channel[0].u_chreq.credits_free[0] -> g_channel[0].u_chreq.creq_addr[3]
                    10.9  scan_in[12] -> g_channel[1].u_lane_rx.g_side_group[13].group_entry[11]
                    12.6  g_channel[0].u_lane_rx.g_side_group[4].group_entry[30] -> g_channel[0].u_lane_rx.g_side_group[14].group_entry[3]
                    12.7  g_channel[1].u_scoreboard.busy[8] -> g_channel[1].u_chreq.creq_id[3]

The worst setup path is in the tag table (in the splitter in run 18), and the
worst hold paths end on scan inputs, where the ECO's 10 ps margin binds.

4. Congestion
=============

The global route ended without overflow, with 20.84% of the tracks of M2 to
M7 in use and the tightest area at 119% of what detailed routing can fill
(0.6% of the die above 100%), against 20.45% in run 18. The detailed route
and the ECO route ended with no violation. The routed layout's track use by
region, from ``scripts/region_density.py``, is given below (6 um bins,
routed length over track length, region average and worst bin).

=================  ========  =========  =======  ===========  ===========  ===========  ===========
Region             Rows um2  Cells um2  Density  M3 avg/max   M4 avg/max   M5 avg/max   M6 avg/max
=================  ========  =========  =======  ===========  ===========  ===========  ===========
South, lane 0      1,953     663        34.0%    16/65%       16/62%       13/57%       12/50%
South, lane 1      1,938     866        44.7%    19/60%       29/70%       13/63%       27/69%
South, lane 2      1,946     999        51.3%    20/63%       30/89%       15/59%       26/63%
South, lane 3      1,942     721        37.1%    15/62%       18/78%       12/56%       13/51%
Channel 0          1,229     351        28.6%    13/36%       11/30%       16/37%       10/18%
Channel 1          1,229     703        57.2%    29/53%       19/51%       60/83%       19/44%
Channel 2          1,229     703        57.2%    29/55%       20/56%       40/60%       17/47%
Channel 3          1,229     180        14.7%    10/30%       8/27%        13/40%       7/29%
North, west third  3,916     1,234      31.5%    14/53%       19/58%       8/45%        12/60%
North, middle      3,893     2,145      55.1%    27/50%       43/75%       30/68%       34/76%
North, east third  3,889     1,278      32.9%    15/51%       20/67%       8/36%        13/73%
All                24,391    9,844      40.4%
=================  ========  =========  =======  ===========  ===========  ===========  ===========

Channel 1 now carries the most M5 (60% on average and 83% in its worst
bin, against 48 and 68% in run 18), and the north middle third fills 55.1%
of its rows, as the review of the floorplan expected (O-4). Neither left
overflow or a routing violation.

5. Hand-off
===========

``make handoff`` wrote the views below and checked them: the five timing
models, ``func`` at SS, TT and FF and ``shift`` at SS and FF (18 of 18
checks each), the ports of the LEF, netlist, Liberty and both SDC files (12
of 12), and the lane pin order against the floorplan rule (492 pins of 4
lanes). The manifest begins as follows.

::

  run     20
  commit  4666bdde3f69e95e88b45179cc8c13a29218b970
  view                           bytes  sha256
  marinera.gds               124441634  f29fa0482817391db4bffacd3d4abd3e8c303d1f33d2abb5cf15d660bb5034e7
  marinera.v                   8474181  6c67413775497eb5af6475e96a1341a9b9c2c143167d678c4d035cad4ee740a1
  marinera.lef                  148886  05081c8e5a83de2ad3b25640f1c1af6d7375db5f841ebe8aa94a307922c9d3a8
  marinera_SS.lib              2500147  72039b1c2dafd9f537e136f0013233bd9e6cc9c16fc367230bf769a82c8a1d5f
  marinera_TT.lib              2504625  4b08882dd9f42a275a26f5a7e16c4bee1670fa488445ab274f8e2d2d37d7f604
  marinera_FF.lib              2528099  c0f151b86fe17ad49abec1c5e89cb9d25d137fdf58f51e4f3c26fcdaf54bd5ab
  marinera_shift_SS.lib        2499990  1c45f3aaede40aaec2b25b5ccb716a5d2041759e2a9963930a82a79fb7ee05d7
  marinera_shift_FF.lib        2528460  d80f050a9a85d791b6aae7db9e7861e2d2ab45c69cc7a393770dd71cc851cb94
  marinera_SS.spef            95833963  b6932859d80a15377d6cb81b7d64738c2a6974c7dabe0e3684f8807faf93f05b
  marinera_FF.spef            95834060  b3ac0b406c09968a3e242db4d4594da245293cf54d37ad24cb26d6ea9fc8701c
  func.sdc                      407168  da4f091aa8f62f0f1128c8024e70f4e4afbdf98b77e8ef729f7afe205773c423
  shift.sdc                     461520  00e70069a3b1d664f399143818f2df606e59e18d7b59b310da56308965901f0e
  lane_pins.txt                  27348  3ab1f17e7eec9f30bbc572c56a05739a8a408c37b10a565a98bd5e3b26607dc4

The LEF changes with the outline. The integration notes give the new
outline, the pins by edge and order, and what the chip's floorplan must
change from release 1.1.

6. Mutants and what went unchecked
==================================

The same four mutants survive sign-off's mutant runs as in runs 12 to 18
(mutants 3, 8, 20 and 102). The bench is locked at its release 1.0 state,
and no test changed.

``make ci`` failed on a clean clone of commit 2e5ac6a (the release records)
in one step, ``check-scan-keep-fails``: its generator of a bad scan order
looked only for a chain tail whose buffer also fed functional logic, and
this layout has none, so it wrote no copy. Commit 5dd0f1c moves the first
functional input on a scan flop's output instead when no such tail exists,
and ``make ci`` then passed on a clean clone of 5dd0f1c with an empty home
folder in 16 minutes 41 seconds.

Not checked in this run: the timing models were not read back into a
chip-level timer, and the hand-off views were not run through sign-off
themselves. The equivalence proof of CI compares the placed netlist, and
the routed netlist is covered by sign-off's equivalence check of this run.
The IR drop was run with one other placement of the bump grid only (run
19). The rise of SLVT cells from 1,267 to 1,732, which came with
setup repair on the global routes, and the rise of bank SRAM input hold
buffers were not traced.
