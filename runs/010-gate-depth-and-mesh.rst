===================================================
Run 10, gate depth, lane stand-ins and a dense mesh
===================================================

Run 10 acts on the causes that run 9 found and was signed off whole with
``--record`` at commit 070fbf0. Its changes were:

* RTL: the lane group gates hang on the lane clock itself, and the gates
  that stood third in line in the tag table, the response queue and output
  and the bank write data hang on their unit clocks with the lost gate's
  enable in their own. No lane register is more than one gate level deep
  and no core register more than two.
* Clock trees: the capture flops and synchronizers of each lane get one
  stand-in buffer, the core_clk trunk drops its two span buffers, and the
  leaves of the core_clk port registers are padded once more towards their
  own mean.
* Power grid: M8 and M9 straps of 1.8 um on a 7.2 um pitch (1.6 um on
  21.6 um before), M7 straps on 7.2 um, and M5 straps on a 1.08 um pitch
  over every SRAM.
* The first global route before repair only reports its overflow; the
  route after repair must have none. M7 holds back 5% of its tracks, since
  its supply straps now take 15%.
* The SLVT share of the project's floorplan script counted SLVT fillers
  over a total without fillers. Counted over logic cells alone, run 9 had
  6.7% SLVT, not 29.7%.

Sign-off passed 25 checks and failed four. Static IR drop, the lane port
skew and the record now pass, and the pending rows that named them had to
go. The lines below are from its report.

::

  PASS  slack        36 of 36 items passed
  FAIL  ir           drop/VDD: 2.3497 % (at most 2.5), 14.8 mV at g_channel[3].u_lane_rx.u_buffer.u_macro
                     drop/VSS: 2.0906 % (at most 2.5), 13.2 mV at g_channel[3].u_lane_rx.u_buffer.u_macro
                     pending/drop/VDD: nothing fails under the pending row marinera:ir:drop/VDD: remove the row
  FAIL  clocks       port_skew/func/SS/core_clk: 0.067671 ns (at most 0.0444), u_response.g_skid[0].g_slice[4].slice_bits[40]$_DFF_P_/CLK at 0.4018, mean 0.3341
                     port_skew/func/TT/core_clk: 0.050812 ns (at most 0.0444)
                     port_skew/func/SS/rx_clk0: 0.02204 ns (at most 0.0444)
  FAIL  electrical   slew/func/SS: 34 pins over; worst g_channel[3].u_lane_drain.g_row[1].g_slot[3].u_slot_gate.u_icg/SE 0.3423 ns (at most 0.32)
  PASS  mutants      86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20 caught
  FAIL  record       21 figures were written to runs/signoff.csv, not compared

The main figures are given below.

=====================================  ===================  ===================  ============
Figure                                 Run 9                Run 10               Limit
=====================================  ===================  ===================  ============
Setup slack, func, SS                  +44.1 ps             +28.3 ps             0
Hold slack, func, FF                   +14.3 ps             +11.3 ps             0
IR drop at SS, VDD and VSS             8.4%, 9.9%           2.35%, 2.09%         2.5%
Lane port skew at SS                   77 to 124 ps         20 to 25 ps          44.4 ps
core_clk port skew at SS               48.6 ps              67.7 ps              44.4 ps
Lane clock mean arrival at SS          205 to 212 ps        115 to 118 ps        150 ps
Placed cells (logic cells)             68,999 (49,139)      66,924 (49,474)      100,000
Power at SS, workload (SRAMs)          99.7 mW (81.8)       99.2 mW (82.0)       -
=====================================  ===================  ===================  ============

The latest core_clk port register was the last flop of a scan chain, a
response skid slice that drives ``scan_out[6]``: sign-off counts the scan
ports among the port paths, while the flow's balance only knew the crossbar
and request lane ports. The 34 slew misses are clock gate SE pins of lane
3's drain on one shift enable net, which sits under case analysis in the
flow's constraints, so the flow never repaired it after routing. The
project's own checks were not run on run 10's layout: the make was stopped
after sign-off, since the flow's settings had already moved on to run 11.
Five mutants survived (listed in the mutants report); the bench gets
better tests for them.
