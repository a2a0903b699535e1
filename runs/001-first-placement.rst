=========================
Run 1, first placement
=========================

The first full synthesis of the complete RTL gave 50,260 cells with 14,798
registers and 331 kept clock gates. The flow then placed it in the first
estimate of the outline, 224 x 172 um, with scan flops swapped in and the
16 chains stitched.

Timing at placement met in every group at SS. The worst core_clk path runs
through the splitter's hash stage.

==========================  ===========  ===============================================
Path group                  Worst slack  Worst endpoint
==========================  ===========  ===============================================
core_clk                    +46.6 ps     splitter hash stage, ``g_stage[3].channel_value``
crossing bounds             +79.5 ps     ``u_ahb.req_addr`` to ``u_regs.ahb_rdata``
rx_clk0 to rx_clk3          +135 ps      capture flops and scan outputs
hclk                        +524 ps      AHB front end state
==========================  ===========  ===============================================

Global placement alone read -29.6 ps, and repair at placement brought it
positive.

The miss was utilization. Cells took 9,418 um2 and macros 12,172 um2, 56.0%
of the core before any clock tree or hold buffer, against 54% that the
specification sets for the routed layout. The first estimate had assumed
7,500 um2 of cells. The scan swap alone adds about 1,070 um2.

The outline was therefore sized again from the placed area, as the
specification's floorplan section gives: (9,418 x 1.16 + 12,172) / 0.54 =
42,770 um2, 236 x 182 um at 1.30 to 1 (run 2).

Not run: clock tree, hold repair, the fast corner, routing and IR drop.
