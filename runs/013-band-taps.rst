=================================
Run 13, band taps and gate copies
=================================

Run 13 replaces the core_clk columns and builder trees of run 12 with band
taps. Each bank channel's column drives seven taps (two in the south band,
three along the channel, two in the north band), and every gate on core_clk
is split into copies that drive only the loads of one tap region and one
30 um row, placed at the centre of those loads. No builder stage is used
below a tap. The flow was run from the clock tree stage on at commit
523b0f5, and the routed block was signed off whole without ``--record``.

The clock tree stage was judged first with the project's clock report. It
gave 306.0 ps of core_clk insertion at SS, within the 320 ps that the
budget allows there, so the block was routed. On the same placement
estimates the timer put run 12's latest register at about 480 ps late
arrival at its tree stage, against 335 ps here.

Sign-off passed every technical check in both modes at SS, TT and FF. Its
record check failed, since ``runs/signoff.csv`` held run 12's figures and
this run was not made with ``--record``. The lines below are from its
report.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       40 of 40 items passed
                     port_skew/func/SS/core_clk: 0.025439 ns (at most 0.0444), mean 0.2619; 0 of 606 port registers over
  PASS  ir           drop/VDD: 2.3471 % (at most 2.5); drop/VSS: 2.0856 %
  PASS  mutants      2 of 2 items passed
  FAIL  record       20 of 23 items passed
                     fail cell_area_um2: 10079, recorded as 10819 (within 216)
  SIGNOFF FAIL marinera (not signed off): 27 passed; failed: record

The own checks ran on the same layout. Scan flush, the four-state reset
runs, the clock report and the floorplan check passed. The idle power run of
the own checks was stopped to free cores for run 14, and the same power
script was run on the same layout and sign-off's SS parasitics on its own. It
failed.

::

  idle            832.9-3052.9     2.916       0.426     2.203     50.015
  workload       1168.6-6357.2    16.421       0.389     5.551     50.135
  FAIL  idle 2.916 mW over full load 16.421 mW is 17.76%, limit 15%

The idle clock power rose from 1.70 mW to 2.20 mW. In idle every unit gate
is closed, but the clock pins of the 351 unit gate copies on the taps, the
28 taps and their 1,959 um of wire keep switching, which a review of the
clocking section had estimated at 0.71 to 1.07 mW against the 0.17 mW of
headroom. Run 14 hangs each unit gate's copies on the column net with gated
region buffers below them, and builds taps only where ungated loads are.

========================================  ===================  ===================
Figure                                    Run 12               Run 13
========================================  ===================  ===================
core_clk insertion at SS (clock rep.)     434.2 ps             299.4 ps
core_clk mean arrival at SS (sign-off)    397.7 ps             261.9 ps
core_clk skew at SS, FF                   57.1 ps, 38.1 ps     66.1 ps, 43.6 ps
core_clk port skew at SS (sign-off)       40.0 ps              25.4 ps
Pad buffers (tree stage, ECO)             450, 1,611           147, 31
Hold buffers in the routed netlist        11,153               4,282
Placed cells (sign-off)                   68,982               60,492
Utilization (sign-off)                    53.9%                52.2%
Idle over full-load cell power            14.03%               17.76%
Setup slack, func, SS (sign-off)          +18.8 ps             +29.4 ps
Hold slack, FF (sign-off)                 +8.6 ps              +11.2 ps
========================================  ===================  ===================

The five worst setup paths at SS and hold paths at FF of the ``func`` mode
are given below, as ``scripts/worst_paths.py`` lists them from sign-off's
reports, with the registers' cell suffixes left out.

::

  Setup, SS   Slack (ps)  Startpoint -> Endpoint
                    29.4  u_response.queue_count[5] -> u_response.current_tag[6]
                    33.6  g_channel[1].u_lane_drain.wr_slack[1] -> g_channel[3].u_lane_drain.wr_bank[0]
                    33.9  u_tag_table.arrival_tag[15] -> u_tag_table.complete_valid[0]
                    34.2  u_tag_table.arrival_tag[1] -> u_tag_table.complete_valid[3]
                    35.5  u_splitter.g_buffer[0].entry_addr[1] -> u_splitter.g_stage[1].channel_value[0]
  Hold, FF
                    11.2  g_channel[1].u_lane_rx.g_side_group[10].group_entry[16] -> g_channel[1].u_lane_rx.g_side_group[9].group_entry[18]
                    11.5  g_channel[0].u_chreq.creq_addr[22] -> g_channel[0].u_chreq.creq_addr[23]
                    11.7  g_channel[1].u_lane_rx.g_side_group[12].group_entry[13] -> g_channel[1].u_lane_rx.g_side_group[7].group_entry[13]
                    12.8  u_tag_table.arrival_tag[26] -> u_tag_table.arrival_tag[23]
                    13.1  g_channel[1].u_chreq.creq_addr[12] -> g_channel[1].u_chreq.creq_addr[13]

Not checked in this run: the handoff views, and the own checks' idle power
run as part of ``make signoff``.
