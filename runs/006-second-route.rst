==========================
Run 6, second routed block
==========================

Run 6 took the fixes of run 5: a stand-in chain for each band of a
column, the root buffers of listed nets taken out, every hand-made clock
net typed as a clock net, SRAM clocks placed by the late (SS) arrival
alone, a global route that must end without overflow, less holdback on
M2, M4 and M6, and repair of the shift enable trees with a 10% slew
margin.

Global route now ends clean twice. The incremental route after repair
left overflow of its own, which the full route that follows removed:

::

  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 68. ...
  Total 5916403 1218077 20.59% 0 / 0 / 0
  global route overflow: 0

The figures of the two runs are compared below. Timing is the flow's own
on the extracted block at SS and FF together, and the clock figures come
from ``make clock-report`` on the routed block at SS.

==================================  ==============  ==============
Figure                              Run 5           Run 6
==================================  ==============  ==============
Hold before repair after the tree   -159.8 ps       -187.4 ps
Hold buffers after the tree         10,294          6,854
Global route overflow               201             0
Router violations                   0               0
WNS, flow                           +51.5 ps        +42.4 ps
Hold, flow                          +0.5 ps         +5.1 ps
Cells (taps and ties out)           67,653          63,868
Utilization                         53.6%           52.8%
core_clk insertion                  549.9 ps        514.9 ps
core_clk skew                       192.0 ps        232.8 ps
Lane insertion, capture flops       142.9 to 154.9  113.7 to 129.7
Lane insertion, all registers       341.3 to 350.9  291.9 to 296.4
Lane spread                         18.0 to 25.2    14.4 to 34.3
Sign-off setup, func SS             +56.3 ps        +47.1 ps
Sign-off hold, func FF              +5.3 ps         -3.9 ps
Sign-off electrical                 31 pins over    pass
==================================  ==============  ==============

Sign-off (``--only slack,electrical``) now passes every electrical item.
One hold endpoint misses at FF in both modes, a scan path from a bank read
register to a lane drain header flop:

::

  fail hold/func/FF: -0.003854 ns (at least 0),
    g_bank[0].u_bank.g_slice[3].slice_data[42]$_DFF_P_/QN to
    g_channel[2].u_lane_drain.g_row[0].header[1]$_DFF_P_/SI

The capture flop is 34 ps later than its launch, since it sits behind the
drain's unit gate and a header gate while the launch flop has a stand-in.
The flow read +5.1 ps on the same block, so sign-off's extraction is about
9 ps more pessimistic there. A scripted ECO on the routed database
(``flow/eco.tcl``, stage ``11_eco``) now repairs hold with a margin of 15
ps, routes the new cells and writes the final checkpoint.

The core_clk tree still misses both its limits by far. Its per-unit mean
arrival ranges from 361 ps (the channel request units) to 487 ps (lane
drain 0), because the large units' gates drive many group gates over wide
areas. Run 7 moves the clock cells to SLVT.

Not run: the full sign-off, DRC and LVS of the GDS, equivalence of the
routed netlist, and IR drop.
