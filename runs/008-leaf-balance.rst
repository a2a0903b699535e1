=====================================
Run 8, leaf balance on the gated RTL
=====================================

Two changes meet in this run. The RTL now stops each unit's control
registers with a unit gate while the unit has no work (commit "Gate the
registers that clocked while idle"), so the lane write side sits behind
three gates and more core flops behind two. The clock stage adds a leaf
balance for core_clk, since sign-off's clock check had failed run 7 on
port skew:

::

  fail port_skew/func/SS/core_clk: 0.080204 ns (at most 0.0444),
    u_tag_table.tag_free[4]$_DFFE_PP_/CLK at 0.152, mean 0.2322; 127 of 611 port registers over
  fail port_skew/func/SS/rx_clk0: 0.086458 ns (at most 0.0444),
    g_channel[0].u_lane_rx.capture_data[12]$_DFF_P_/CLK at 0.08555, mean 0.172; 73 of 74 port registers over
  fail slew/func/TT: 66.758 ps (at most 60), g_channel[2].u_lane_drain.wr_bank[1]$_DFF_P_/CLK; 9 of 14701 pins over

Every core_clk leaf driver whose flops arrive early against the mean of
all core_clk registers gets a chain of BUFx4 ahead of it, in whole steps
of 25 ps rounded down, in two rounds against the same mean. On the old
RTL this took the skew at placement from 149.5 to 90.5 ps for 446
buffers and 18 ps more insertion. The lane trees were left alone: their
capture flops sit at 85 to 95 ps and the sideband store behind its gates
at 200 to 250 ps, so padding the capture flops to the lane mean would
take them past the 150 ps of the specification.

Global route left one track short on M3 at the top edge of lane 0's
region (28.5, 16.5), where the lane signals leave it northwards. M3's
holdback went from 0.15 to 0.1 and both routes then ended at 0. Where the
registers around a bank SRAM are all gated now, the SRAM clock is taken
from a pad net, and the reach for that choice is doubled once.

The table compares run 7 (old RTL) and run 8 (gated RTL) on the routed
block.

==================================  ==============  ==============
Figure                              Run 7           Run 8
==================================  ==============  ==============
Pad buffers (leaf balance)          -               1,023
Hold before repair after the tree   -73.5 ps        -86.9 ps
Hold buffers after the tree         4,385           7,054
Hold buffers by the ECO             2,560           3,002
Global route overflow               0               0
Router violations                   0               0
WNS, flow                           +25.5 ps        +67.7 ps
Hold, flow                          +15.1 ps        +15.0 ps
Cells (taps and ties out)           64,503          68,742
Utilization                         52.9%           53.8%
core_clk insertion, SS              344.5 ps        402.1 ps
core_clk skew, SS                   153.7 ps        92.9 ps
core_clk skew, FF                   105.4 ps        61.4 ps
Lane insertion, capture flops, SS   86.0 to 94.4    83.1 to 91.9
Lane insertion, all registers, SS   197.1 to 208.3  235.9 to 247.9
Lane spread, SS                     12.9 to 15.8    11.4 to 18.6
Sign-off setup, func SS             +44.4 ps        +40.6 ps
Sign-off hold, func FF              +9.4 ps         +0.6 ps
Sign-off electrical                 pass            pass
==================================  ==============  ==============

Sign-off (``--only slack,electrical``) passed both groups again, but hold
at FF came out at +0.6 ps on a scan path into a bank read register, where
the flow read +15.0 ps after its ECO. The flow's extraction is thus up to
14 ps more hopeful than sign-off's on hold at FF, and the margin of the
ECO covers it only just.

The stages took 148 s (tree), 72 s (global route), 49 s (detailed
route), 53 s (ECO) and 128 s (GDS merge) on 8 threads.

Sign-off's clock check (``--only clocks``) was run on both blocks. The
leaf balance took core_clk port skew at SS from 80.2 to 56.7 ps, and it
now passes at TT (43.0) and FF (36.1); the clock-pin slew limit at TT
passes too (23.1 ps, 9 pins over 60 ps in run 7). The lane port skew still
fails at every corner in func mode:

::

  fail port_skew/func/SS/core_clk: 0.056741 ns (at most 0.0444),
    g_channel[3].u_chreq.creq_id[1]$_DFF_P_/CLK at 0.2418, mean 0.2986; 212 of 608 port registers over
  fail port_skew/func/SS/rx_clk0: 0.12163 ns (at most 0.0444),
    g_channel[0].u_lane_rx.capture_data[14]$_DFF_P_/CLK at 0.08081, mean 0.2024; 73 of 74 port registers over

The port registers of core_clk are the last to be padded, since every
chain is rounded down, so they stay up to one step and their leaf's own
spread short of the mean. The lane's capture flops sit 120 ps ahead of a
mean that the 512 sideband store flops behind three gates set. Meeting
both this check and the 150 ps of the specification needs the store
closer to the capture flops, which the tree alone cannot give.

Still failing against the specification at SS: core_clk insertion (402
against 350 ps) and skew (93 against 80 ps), and lane insertion over all
lane registers (236 to 248 against 150 ps), which the sideband store
behind three gates sets. At FF core_clk meets both limits. The SRAM
clocks of banks 0 and 3 lag their drivers by 29 to 47 ps instead of
leading them by 50, since no ungated net near them arrives early enough.

Not run: the full sign-off, DRC and LVS of the GDS, equivalence of the
routed netlist, IR drop and power.
