=======================
Run 18, release 1.1
=======================

Run 18 is the release run of commit ab567cf. It was made from a clean clone
of that commit with an empty build folder, in one run on one layout:
``make handoff RUN=18``, which builds the block from synthesis to GDS and
writes the hand-off views, then ``make signoff`` with ``--record``, which
runs the whole sign-off and the project's own checks, then ``make picture``
and ``make hold-classes``. The RTL and the bench are those of release 1.0.
The first release run of this release, run 17, was refused by sign-off's
equivalence check; its record gives the cause and the fix that ab567cf
carries.

Sign-off passed every check in both modes at SS, TT and FF, and wrote its
figures to ``runs/signoff.csv``. The lines below are from its report.

::

  PASS  lock         3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed
                     setup/func/SS: 0.03171 ns (at least 0)
                     hold/func/FF: 0.010541 ns (at least 0)
  PASS  clocks       40 of 40 items passed
                     port_skew/func/SS/core_clk: 0.022069 ns (at most 0.0444), mean 0.2728; 0 of 618 port registers over
  PASS  electrical   19 of 19 items passed
                     slew/func/SS: 0 pins over; worst rebuffer7847/A 0.2777 ns (at most 0.32)
  PASS  ir           drop/VDD: 2.3505 % (at most 2.5); drop/VSS: 2.0881 %
  PASS  power        total: 97.37 mW on the run test=workload, mode func, corner SS
  PASS  mutants      90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS marinera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout gave the figures below.

=====================================  ===============================  ============
Own check                              Run 18                           Limit
=====================================  ===============================  ============
Scan flush through every chain         all 16 chains shifted            -
Four-state reset, RTL and netlist      no control output unknown        -
Scan order keeps functional pins       190,477 pins, 16 tail cells      -
core_clk insertion at SS, FF           313.4 ps, 206.8 ps               350 ps
core_clk skew at SS, FF                65.9 ps, 46.3 ps                 80 ps
Lane insertion at SS                   136.8 to 144.1 ps                150 ps
Lane data-to-clock spread at SS        10.8 to 14.6 ps                  50 ps
Utilization, SLVT share                51.4%, 2.2%                      54%, 25%
Idle over full-load cell power         2.406 / 16.545 mW, 14.54%        15%
=====================================  ===============================  ============

1. Release 1.0 and release 1.1
==============================

=========================================  =========================  =========================
Figure                                     Release 1.0 (run 15)       Release 1.1 (run 18)
=========================================  =========================  =========================
Sign-off                                   SIGNOFF PASS, 28 passed    SIGNOFF PASS, 28 passed
Setup at SS, hold at FF (sign-off)         +19.3 ps, +11.6 ps         +31.7 ps, +10.5 ps
Hold buffers in the routed netlist         5,930                      530
  of them on scan hops                     4,836                      149
Placed cells (sign-off)                    62,247                     56,819
Standard-cell area (sign-off)              10,203.3 um2               9,731.9 um2
Utilization (sign-off)                     52.5%                      51.4%
Cell power at full load, idle (SS)         17.059 mW, 2.449 mW        16.545 mW, 2.406 mW
Idle over full load                        14.35%                     14.54%
core_clk insertion, skew at SS             312.9 ps, 63.2 ps          313.4 ps, 65.9 ps
Lane insertion, spread at SS               136.2 to 142.9, 13.2-21.0  136.8 to 144.1, 10.8-14.6
SLVT share                                 1.6%                       2.2%
IR drop VDD, VSS                           2.35%, 2.09%               2.35%, 2.09%
ECO pad buffers on clock leaves            253                        129
=========================================  =========================  =========================

Every target of the release is met: setup and hold give away no margin
beyond 5 ps (hold is 1.1 ps below release 1.0, setup 12.4 ps above), the
hold buffers are under 2,000, placed cells, cell area and full-load cell
power are below release 1.0's, and idle stays within 15% of full load.
Idle power fell by less than full load, because the clock trees and the
leakage, which make most of it, changed little; the share rose from 14.35%
to 14.54%. Hold repair also resized 51 port buffers into delay cells (35 on
inputs, 16 on outputs), which adds no cell and is not counted above.

2. Hold buffer classes
======================

``make hold-classes`` sorts every hold buffer of the routed netlist by the
sinks past its chain of buffers. The run 15 figures are from the same script
on release 1.0's routed database.

================================================  ==========  ==========
Class                                             Run 15      Run 18
================================================  ==========  ==========
Scan hops, core_clk                               4,538       146
Scan hops, lane clocks                            287         3
Scan hops, hclk                                   11          0
Output ports                                      365         3
SRAM inputs, bank SRAMs                           344         105
SRAM inputs, lane SRAMs                           29          22
Functional core_clk, u_tag_table                  108         58
Functional core_clk, g_channel.u_chreq            61          29
Functional core_clk, u_splitter                   61          45
Functional core_clk, u_bank_ctrl                  32          48
Functional core_clk, g_channel.u_lane_drain       28          21
Functional core_clk, u_response                   21          18
Functional core_clk, synchronizers                2           2
Functional, ending in logic (other, mixed)        29          22
Functional hclk, u_ahb                            14          8
Total                                             5,930       530
================================================  ==========  ==========

The hold cells are 480 HB1xp67, 43 HB2xp67, 4 HB3xp67, 2 BUFx2 and 1 BUFx4.
The scan hops fell with the order by clock leaf (run 16, section 1), the
output ports and much of the functional share with the repair that mends
misses only before the ECO, and the SRAM inputs with their clocks from the
columns (run 16, section 2). Functional paths in u_bank_ctrl rose from 32
to 48 buffers, which was not traced. Run 15's lane drain figure holds 4
buffers at the lane drain's overflow synchronizer, which has none in run
18. On run 16's trials about 25 of the scan hop buffers lay on hops into
leaves that the ECO padded after the order was fixed (design review S-4);
that share was not measured again here.

3. Worst paths
==============

The five worst setup paths at SS and hold paths at FF of the ``func`` mode
are given below, as ``scripts/worst_paths.py`` lists them from sign-off's
reports, with the registers' cell suffixes left out.

::

  Setup, SS   Slack (ps)  Startpoint -> Endpoint
                    31.7  u_splitter.buffer_read_ptr -> u_splitter.g_stage[2].channel_value[1]
                    41.9  u_splitter.buffer_read_ptr -> u_splitter.g_stage[2].channel_value[0]
                    44.0  g_channel[3].u_lane_drain.wr_bank[0] -> g_channel[1].u_lane_drain.wr_addr[5]
                    44.7  u_splitter.g_queue[0].count[1] -> u_splitter.xreq_ready
                    49.6  u_tag_table.arrival_tag[14] -> u_tag_table.complete_valid[3]
  Hold, FF
                    10.5  g_channel[2].u_scoreboard.g_group[6].g_entry[2].entry_tag[3] -> g_channel[3].u_chreq.creq_addr[14]
                    12.9  u_response.g_out_slice[2].slice_bits[21] -> u_response.g_out_slice[2].slice_bits[18]
                    13.1  u_tag_table.arrival_tag[26] -> u_tag_table.arrival_tag[19]
                    13.3  g_channel[1].u_lane_drain.beat_entry[4] -> g_channel[1].u_lane_drain.beat_entry[1]
                    13.4  u_tag_table.arrival_tag[10] -> u_tag_table.arrival_tag[0]

The worst hold path at FF, and the second, end on a scan input (SI): the
first is a hop between the channel 2 scoreboard and the channel 3 request
queue, where the order moves from one core_clk column's leaves to the next.

4. Hand-off
===========

``make handoff`` wrote the views below and checked them: the five timing
models, ``func`` at SS, TT and FF and ``shift`` at SS and FF (18 of 18
checks each), the ports of the LEF, netlist, Liberty and both SDC files (12
of 12), and the lane pin order against the floorplan rule. The manifest
begins as follows.

::

  run     18
  commit  ab567cffa68a92105416049ea03ff15d70db9d11
  view                           bytes  sha256
  marinera.gds               128781700  457862ce46237b80387744cd49d6a4b90c923cc5d8ae7db60520b2a0effe81a9
  marinera.v                   8519007  00522e91b21effc94e1baf5e6f9c7a38131553e042b9cd66eb2f3887cb8625af
  marinera.lef                  149127  7e674b7298bf7986e46086b19b8cc077fa56e5ede14c1360e5b10437903e1a21
  marinera_SS.lib              2509250  a0c785c84f283cd5a3c4e77956702d8c38bfc6387310497b4dcb855f10e62684
  marinera_TT.lib              2498914  e6959eaa7bd5f6b433944a50cd47e5a09560bed33fc5e0f0c75f8e6b7cb80d2b
  marinera_FF.lib              2504574  bbd57347e66a1ea3cf1c3bd5f41efa9f47532d9e3ee16efcc727393ec0408953
  marinera_shift_SS.lib        2509992  46bd47298c69db6a785f9dac81e4c4bcb4c6ca0bf5f02452d275932fc02b404a
  marinera_shift_FF.lib        2505202  e07d478a17ebd25d07ec791f1525697491ab33213466ea53a572ff7a165f3275
  marinera_SS.spef            97733654  569fd89556af667c7cca9ccda7ffe7b15b6c89bc6d7339940138b39fc409a19b
  marinera_FF.spef            97733744  77d45813074c0419df2dcbf2350d548cf8861223cec973d6a815adbcce50a747
  func.sdc                      387476  3dd9407257049eb7efeb7a10d48fb2bd334613b56b45031ed4a11178619f9ba4
  shift.sdc                     444456  4fb0b2749de6d618628d9914f939cbe96e7897ca749fc0c87fdb44977211ed06

The LEF is byte for byte release 1.0's. The scan chains of the netlist
follow the clock tree, so their order differs from release 1.0's.

5. Mutants and what went unchecked
==================================

The same four mutants survive sign-off's mutant runs as in runs 12 to 15
(mutants 3, 8, 20 and 102); the run 15 record gives the reason for each.
The bench is locked at its release 1.0 state, and no test changed.

``make ci`` passed on a clean clone of commit df04140, which adds only
the release records to ab567cf, in 21 minutes 31 seconds.

Not checked in this run: the timing models were not read back into a
chip-level timer, and the hand-off views were not run through sign-off
themselves. The ``shift`` models' refusal test needs a routed layout and
runs outside CI. The equivalence proof of CI compares the placed netlist;
the scan order stage is covered there by ``make check-scan-keep``, and the
routed netlist by sign-off's equivalence check of this run. The setup gain
over release 1.0 (+12.4 ps, from the same start register) was not traced to
a cause.
Column 1 of core_clk drives 32 loads, exactly the fanout limit (design
review S-2).
