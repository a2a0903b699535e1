=========================
Run 5, first routed block
=========================

The flow was taken from the placement of run 3 through the designed
clock tree, global route, detailed route, fill and the GDS merge. The
tree was the designed one of run 4 with its SRAM clocks hung on it after
the build. Repair after the tree and on the global routes ran at SS and
FF together, with a hold margin of 10 ps.

The stages ran as follows (8 threads).

================  =======  ===============================================
Stage             Time     Result
================  =======  ===============================================
``8_cts``         65 s     WNS -53.2 to +21.1 ps, hold -159.8 to +10.0 ps
``9_groute``      51 s     overflow 201, WNS +30.1 ps, hold +11.2 ps
``10_route``      48 s     0 violations, WNS +51.5 ps, hold +0.5 ps
``11_gds``        134 s    both SRAM abstracts kept as empty cells
================  =======  ===============================================

The tree's skew made hold the main cost. Before repair the worst hold
slack was -159.8 ps, and repair after the tree inserted 10,294 hold
buffers, with 2,011 more on the global routes. The routed block holds
67,653 cells (taps and ties left out) at 53.6% utilization of cells,
taps and macros.

Global route ended with overflow that the router accepted without an
error, so the stage passed it:

::

  M2   508031   107396   21.14%   3 /  0 / 121
  Total 5086675 1249220  24.56%   5 /  3 / 201
  [INFO GRT-9011] Tightest area (167.6, 13.7) (169.9, 16.0) um: 108% ...

The congested edges lie at the pin face of lane 2's buffer SRAM, where
its write data enters from the capture flops next to the creq2 pins, and
in the gap between lane 1's buffer and the bank row. The detailed route
closed there without a violation, so the layer holdback (half of M2) was
too cautious rather than the placement too dense.

Sign-off (``--only slack,electrical``) passed slack in both modes at all
three corners, with setup +56.3 ps (func, SS) and hold +5.3 ps (func, FF).
Electrical failed on 31 pins:

::

  max_cap5060/A                           0.320000    0.322239   -0.002239 (VIOLATED)
  g_channel[2].u_lane_rx.g_side_group[2].group_entry[6]$_DFFE_PP_/SE  0.320000  0.321285  -0.001285 (VIOLATED)
  scan_enable_buffer_13/Y                 0.320000    0.320450   -0.000450 (VIOLATED)

All of them are on the shift enable tree of chain 13 (lane 2), which the
repair on the global routes skipped because scan_en is under case
analysis.

The clock figures of the routed block, from ``make clock-report``, are
given below.

===============================  ================  ================  ======
Figure                           SS                FF                Limit
===============================  ================  ================  ======
core_clk insertion               549.9 ps          301.8 ps          350 ps
core_clk skew                    192.0 ps          98.0 ps           80 ps
Lane insertion, capture flops    142.9 to 154.9    78.6 to 83.3      150 ps
Lane insertion, all registers    341.3 to 350.9    180.5 to 191.0    150 ps
Lane spread                      18.0 to 25.2 ps   9.7 to 19.7 ps    50 ps
===============================  ================  ================  ======

Fixes for run 6: the global route stage reads the total of its congestion
table and stops on any overflow, and the holdback is lowered to 0.2 on M2
and 0.1 on M4 and M6. Repair on the global routes covers the case ports
with a 10% slew margin. The free flops of a column get one stand-in chain
for each band instead of one for the whole column, whose stand-in drove 92
fF at 256 ps of slew.

Not run: the full sign-off, DRC and LVS of the GDS, equivalence of the
routed netlist, and IR drop.
