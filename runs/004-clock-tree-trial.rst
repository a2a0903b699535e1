=======================
Run 4, clock tree trial
=======================

Before the clock tree stage was written, trees alone were built on the
placement of run 3 to see what insertion delay and skew the block can
reach (DR-8). Both trials used M5 for the clock wire estimate and timed
the registers at SS in a session of their own. Insertion is the largest
arrival at a register clock pin, midway between early and late, so
without the 5% derates. The SRAM clock pins are left out of both figures.

The stock trial gave the whole network to the tree builder, with BUFx12
to BUFx4 buffers. The designed trial built the trunk from the west pin,
a span north of the SRAM row and one column in each bank channel, sized
every clock gate to ICGx5, put stand-in buffers ahead of flops that sit
behind fewer than two gates, and listed every gated net to the builder.

The table gives the figures at SS, read by ``scripts/clock_report.tcl``.

===============================  ============  ==============  ==========
Figure                           Stock tree    Designed tree   Limit
===============================  ============  ==============  ==========
core_clk insertion               340.6 ps      614.0 ps        350 ps
core_clk skew                    34.5 ps       171.3 ps        80 ps
Lane insertion, capture flops    163 to 168    133 to 161      150 ps
Lane insertion, all registers    163 to 168    327 to 352      150 ps
Lane spread                      6 to 24 ps    7 to 11 ps      50 ps
===============================  ============  ==============  ==========

The designed tree misses both core_clk limits by far. Three causes were
read from its paths:

* A listed net gets a tree of its own, with its own root buffer, and no
  listed net is balanced against another. Every gated branch therefore
  passes a root and a leaf buffer under each of its two gates
  (``clkbuf_0__016288_``, ``clkbuf_1_1__f__016288_``,
  ``clkbuf_leaf_4__016288_`` under one group gate, 116 ps).
* The unit gates of the tag table, the splitter, the response port and
  the bank controller span much of the die (62, 22, 25 and 16 group
  gates), so their own trees are deep, while the small units and the
  stand-in branches arrive early.
* BUFx24 came out slower than BUFx16f on every trunk net (101 ps driving
  62 fF), and the first cut placed trunk buffers where no rows are, so
  legalization moved them by up to 30 um.

The stock tree meets core_clk but gives no control over where the gated
branches hang, and it still misses the lane insertion by 13 to 18 ps.
The flow keeps the designed structure, as the specification's floorplan
section requires, with the BUFx16f trunk (run 5), and later with the root
buffers of listed nets removed (run 6).

Not run here: routing, hold repair and the FF corner of the stock tree.
