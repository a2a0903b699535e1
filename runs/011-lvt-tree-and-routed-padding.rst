=========================================
Run 11, LVT core tree and routed padding
=========================================

Run 11 is run 10 with the core_clk and hclk trees in LVT below the trunk,
the lane trees kept in SLVT, and the port registers balanced on the routed
block. It was signed off whole with ``--record`` at commit f713067.

Run 10 had balanced the port registers against their own mean, but
sign-off measures port skew against the mean over all core_clk registers,
and counts the first and last flops of the scan chains among the port
registers. A first try of run 11 padded the port leaves up to the latest
port register at the tree stage: on the flow's extraction the port
registers then lay 95 ps past the mean of all registers, since routing had
moved the latest of them (the splitter's request buffer) by about 50 ps
against the tree stage's estimate. The ECO stage therefore pads every
earlier core_clk leaf on the extracted routes up to 15 ps short of the
latest port register (1,611 pad buffers on 833 leaves), routes the pads,
reads the constraints again, since port budgets count from the mean
arrival, and repairs hold and setup with 15 ps margins.

Sign-off passed 27 checks and failed one. The lines below are from its
report.

::

  PASS  clocks       40 of 40 items passed
                     port_skew/func/SS/core_clk: 0.039985 ns (at most 0.0444), u_splitter.buffer_write_ptr$_DFF_P_/CLK at 0.4377, mean 0.3978
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed (90 %, 27 of 30 caught; control 95 %)
  FAIL  electrical   slew/func/SS: 40 pins over; worst g_channel[3].u_lane_drain.g_row[0].g_slot[1].u_slot_gate.u_icg/SE 0.3578 ns (at most 0.32)

The main figures are given below.

=====================================  ===================  ===================  ============
Figure                                 Run 10               Run 11               Limit
=====================================  ===================  ===================  ============
Setup slack, func, SS                  +28.3 ps             +17.8 ps             0
Hold slack, FF                         +11.3 ps             +13.5 ps             0
core_clk port skew at SS               67.7 ps              40.0 ps              44.4 ps
Lane port skew at SS                   20 to 25 ps          19 to 24 ps          44.4 ps
core_clk mean arrival at SS            334 ps               398 ps               -
IR drop at SS, VDD                     2.35%                2.35%                2.5%
Placed cells (logic cells)             66,924 (49,474)      71,004 (49,474)      100,000
Utilization (routed)                   53.4%                54.3%                54%
=====================================  ===================  ===================  ============

The slew misses sit on one shift enable net of lane 3's drain, an
inverter with 188 um of wire to 18 clock gate SE pins. The timer gives no
slew on a net that case analysis holds constant, so the repair added in
run 10 never saw it. The ECO now lifts the case analysis of ``scan_en``
and ``scan_mode`` for one slew repair; on the flow's extraction the worst
SE pin then reads 40 ps. The hold repair after the pads took 5,475 hold
buffers and left the utilization 0.3 points over the 54% target, so the
hold margin goes from 15 to 10 ps, which took 3,450 hold buffers and 53.9%
in a trial ECO.

The project's own checks were started after sign-off but ran on a layout
that the edited ECO script had rebuilt, and their figures are not given
here. Run 12 carries both changes.
