=======================================
Run 14, unit gate copies on the columns
=======================================

Run 14 is run 13 with the unit gate copies moved off the taps. A unit gate
now gets a copy for each column and band that its loads reach (and one more
for each further six parts there), on the column net at the height of its
loads, and each part of its loads gets a region buffer of its own below the
copy. In idle the clock therefore stops at the copy. Taps are built only for
regions that hold free flops, leaf gates on core_clk or an SRAM (14 of 28).
The flow was run from the clock tree stage on at commit 91493bf, and the
routed block was signed off whole without ``--record``.

At the tree stage the clock report gave 313.0 ps of core_clk insertion at
SS, within the 320 ps of the budget, so the block was routed. The routed
block gave 312.9 ps and 63.2 ps of skew at SS, and 206.2 ps and 46.0 ps at
FF.

The project's power script, run on the routed block with the flow's own SS
extraction (whose wire capacitance reads about 15% above sign-off's), gave
the lines below.

::

  idle            832.9-3052.9     2.457       0.443     1.730     50.015
  workload       1168.6-6357.2    17.325       0.397     6.104     50.135
  PASS  idle 2.457 mW over full load 17.325 mW is 14.18%, limit 15%

Sign-off passed every technical check in both modes at SS, TT and FF. Its
record check failed, as in run 13, since ``runs/signoff.csv`` still held run
12's figures. The lines below are from its report.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       40 of 40 items passed
                     port_skew/func/SS/core_clk: 0.021512 ns (at most 0.0444), mean 0.2728; 0 of 606 port registers over
  PASS  electrical   19 of 19 items passed
                     slew/func/SS: 0 pins over; worst rebuffer7429/A 0.2783 ns (at most 0.32)
  PASS  ir           drop/VDD: 2.3511 % (at most 2.5); drop/VSS: 2.0894 %
  FAIL  record       20 of 23 items passed
                     fail cell_area_um2: 10203, recorded as 10819 (within 216)
  SIGNOFF FAIL marinera (not signed off): 27 passed; failed: record

The own checks ran on the same layout: scan flush, the four-state reset
runs, the clock report and the floorplan check passed. Their idle power run
was stopped to free cores for the release run, which repeats this layout
and runs the own checks whole.

=========================================  ===================  ===================  ===================
Figure                                     Run 12               Run 13               Run 14
=========================================  ===================  ===================  ===================
core_clk insertion at SS (clock report)    434.2 ps             299.4 ps             312.9 ps
core_clk mean arrival at SS (sign-off)     397.7 ps             261.9 ps             272.8 ps
core_clk skew at SS, FF                    57.1 ps, 38.1 ps     66.1 ps, 43.6 ps     63.2 ps, 46.0 ps
core_clk port skew at SS (sign-off)        40.0 ps              25.4 ps              21.5 ps
Pad buffers (tree stage, ECO)              450, 1,611           147, 31              120, 253
Hold buffers in the routed netlist         11,153               4,282                5,930
Placed cells (sign-off)                    68,982               60,492               62,247
Utilization (sign-off)                     53.9%                52.2%                52.5%
Idle over full-load cell power             14.03%               17.76%               14.18% (flow SPEF)
Setup slack, func, SS (sign-off)           +18.8 ps             +29.4 ps             +19.3 ps
Hold slack, FF (sign-off)                  +8.6 ps              +11.2 ps             +11.6 ps
=========================================  ===================  ===================  ===================

The five worst setup paths at SS and hold paths at FF of the ``func`` mode
are given below, as ``scripts/worst_paths.py`` lists them from sign-off's
reports, with the registers' cell suffixes left out.

::

  Setup, SS   Slack (ps)  Startpoint -> Endpoint
                    19.3  u_splitter.buffer_read_ptr -> u_splitter.g_stage[3].channel_value[1]
                    19.7  u_splitter.buffer_read_ptr -> u_splitter.g_stage[0].channel_value[0]
                    23.7  u_splitter.buffer_read_ptr -> u_splitter.g_stage[3].channel_value[0]
                    23.8  u_splitter.buffer_read_ptr -> u_splitter.g_stage[1].channel_value[1]
                    24.7  u_splitter.buffer_read_ptr -> u_splitter.g_stage[2].channel_value[1]
  Hold, FF
                    11.6  g_channel[3].u_lane_rx.g_side_group[5].group_entry[5] -> g_channel[3].u_lane_rx.g_side_group[6].group_entry[5]
                    11.7  g_channel[3].u_chreq.creq_addr[19] -> g_channel[3].u_chreq.creq_addr[24]
                    11.8  g_channel[0].u_chreq.creq_addr[22] -> g_channel[0].u_chreq.creq_addr[23]
                    12.1  g_channel[2].u_lane_rx.g_side_group[5].group_entry[23] -> g_channel[2].u_lane_rx.g_side_group[3].group_entry[23]
                    12.6  g_channel[2].u_lane_rx.g_side_group[11].group_entry[0] -> g_channel[2].u_lane_rx.g_side_group[3].group_entry[1]

The worst setup paths now start at the splitter's request buffer read
pointer, which selects the entry that the four hash stages take, and no
longer at the enables of the unit gates.
