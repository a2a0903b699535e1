===========================
Run 9, first whole sign-off
===========================

Run 9 is run 8 with one change: the nets that the clock stage creates get
their own suffix. Run 8's final netlist gave a leaf-balance buffer and its
output net one name, and sign-off's netlist reader stopped on it:

::

  ERROR: Cannot add cell `\_016001__band0_stage0' because a signal with the
  same name was already created

``make signoff`` then rebuilt the block from synthesis to GDS and ran the
whole sign-off in both modes at SS, TT and FF, followed by the project's
own checks.

Sign-off passed 26 checks and failed three (``ir``, ``clocks`` and
``record``). The lines below are from its report.

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  ir           drop/VDD: 10.02 % (at most 2.5), 63.1 mV at g_channel[3].u_lane_rx.u_buffer.u_macro
                     drop/VSS: 17.611 % (at most 2.5), 111 mV at g_channel[3].u_lane_rx.u_buffer.u_macro
  FAIL  clocks       port_skew/func/SS/core_clk: 0.04863 ns (at most 0.0444); 142 of 608 port registers over
                     port_skew/func/SS/rx_clk0: 0.12392 ns (at most 0.0444), capture_data[14] at 0.08085, mean 0.2048
  ERROR record       runs/signoff.csv has no row for marinera

The main figures are given below.

=====================================  ===================  ==================
Figure                                 Run 9                Limit
=====================================  ===================  ==================
Setup slack, func, SS                  +44.1 ps             0
Hold slack, func, FF                   +14.3 ps             0
Utilization (routed)                   53.8%                54%
Placed cells (logic cells)             68,999 (49,139)      100,000
core_clk skew, insertion at SS         92.9 ps, 402.1 ps    80 ps, 350 ps
Lane capture insertion at SS           83 to 92 ps          150 ps
Lane insertion over all its registers  236 to 248 ps        150 ps
Lane data-to-clock spread at SS        11 to 19 ps          50 ps
SLVT share of cells                    29.7%                25%
IR drop at SS, VDD and VSS             10.0%, 17.6%         2.5%
Idle over full-load cell power         18.27%               15%
=====================================  ===================  ==================

Three causes stand behind the misses. The lane trees carry the sideband
store behind three gate levels (lane, store and group gates) since the idle
gating, so the store's flops arrive about 120 ps after the capture flops and
pull the lane mean to 205 ps: the capture flops then miss sign-off's port
skew, and the lane insertion over all registers misses 150 ps. The core_clk
tree lists every gated net to the tree builder, which balances no net
against another; the leaf balance took skew from about 150 to 93 ps for
1,023 buffers and more insertion. The supply was fed at one point a bump,
and M9 straps are thin, so the drop accumulates along the straps; the
worst point is lane 3's buffer SRAM on the east edge, 28 um from the
nearest bump. SLVT came from the clock cells and hold buffers of the tree
and ECO stages. They also raise the idle power: leakage at SS is 1.46 mW
of the 3.50 mW idle figure (0.30 mW on run 5's layout), and the idle clock
tree 2.70 mW, against 19.14 mW at full load. The own scan flush and both
four-state reset runs passed on this layout.

The next steps are: take the lane unit gate out from above the sideband
store gates, and pad the capture flops to the lane mean within 150 ps;
build the core_clk tree with fewer listed nets per branch and balance
gated against free branches; feed each bump over its pad and strengthen
M7 to M9; keep hold buffers and clock cells in RVT and LVT; and record the
next whole run.

The supply was then fed over each bump's 16 um pad (five points along its
M9 strap, commit 67e468a) and only ``power`` and ``ir`` were run again on
the same layout. The drop fell from 10.0% to 8.4% on VDD and from 17.6% to
9.9% on VSS, still at lane 3's buffer SRAM, so the grid itself limits. In
that run sign-off counted the SRAMs at 81.8 mW, their views' own 51.8 mW
with the 30 mW budget of the specification added. The figures in the
table above come from sign-off, not from the flow.
