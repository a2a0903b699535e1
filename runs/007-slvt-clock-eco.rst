====================================
Run 7, SLVT clock cells and hold ECO
====================================

The clock cells of run 6 were RVT: trunk, span and column buffers, the
builder's buffers, the stand-ins and the resized clock gates. Their
delays set the insertion, since the two gate levels of the RTL leave the
tree no shorter path. Run 7 makes all of them SLVT, keeps the builder's
root buffer wherever it drives more than four leaves (a slot gate of lane
drain 0 had driven twelve leaves at 120 ps of slew once its root was
gone), and adds the ECO stage ``11_eco``, which repairs hold on the
extracted block with a 15 ps margin and routes the new cells.

The trials that led here were built on the placement alone and timed at
SS in a session of their own. They are listed below.

=========================================  ==========  =======
Tree                                       Insertion   Skew
=========================================  ==========  =======
Run 6 (RVT, every root buffer removed)     520.1 ps    222.7 ps
SLVT, every root buffer removed            361.4 ps    159.1 ps
SLVT, roots of over four leaves kept       351.7 ps    149.4 ps
Same, with delay chains at branch heads    414.7 ps    139.1 ps
=========================================  ==========  =======

Delay chains ahead of the 52 branches below the columns brought their
mean arrivals within 36 ps of each other, but skew fell by only 10 ps,
because most of it lies inside the large units, and insertion rose by 63
ps. They were left out.

One track of overflow remained at the first global route, under lane 2's
buffer at the south edge (``capacity:16 usage:17`` on M4 at 164.2, 1.1),
where the rx and creq pins escape. M4's holdback went from 0.1 to 0.05,
and both routes then ended at 0.

The ECO found 830 endpoints under the 15 ps margin and inserted 2,560 hold
buffers. The router closed again without a violation in 48 s.

The table compares runs 6 and 7 on the routed block. Timing is the flow's
own on the extracted block, the clock figures come from
``make clock-report``, and the sign-off figures from
``--only slack,electrical``.

==================================  ==============  ==============
Figure                              Run 6           Run 7
==================================  ==============  ==============
Hold before repair after the tree   -187.4 ps       -73.5 ps
Hold buffers after the tree         6,854           4,385
Hold buffers by the ECO             -               2,560
Global route overflow               0               0
Router violations                   0               0
WNS, flow                           +42.4 ps        +25.5 ps
Hold, flow                          +5.1 ps         +15.1 ps
Cells (taps and ties out)           63,868          64,503
Utilization                         52.8%           52.9%
core_clk insertion, SS              514.9 ps        344.5 ps
core_clk skew, SS                   232.8 ps        153.7 ps
core_clk skew, FF                   124.4 ps        105.4 ps
Lane insertion, capture flops, SS   113.7 to 129.7  86.0 to 94.4
Lane insertion, all registers, SS   291.9 to 296.4  197.1 to 208.3
Lane insertion, all registers, FF   154.4 to 160.4  122.6 to 133.5
Lane spread, SS                     14.4 to 34.3    12.9 to 15.8
Sign-off setup, func SS             +47.1 ps        +44.4 ps
Sign-off hold, func FF              -3.9 ps         +9.4 ps
Sign-off electrical                 pass            pass
==================================  ==============  ==============

Sign-off passed slack in both modes at SS, TT and FF, and every
electrical item:

::

  PASS  electrical   19 of 19 items passed, 493 s
  PASS  slack        36 of 36 items passed, 496 s
  figures: period_ns=0.888 setup_slack_ns=0.044397 hold_slack_ns=0.009379

The stages took 59 s (tree), 54 s (global route), 53 s (detailed route),
48 s (ECO) and 96 s (GDS merge) on 8 threads.

Still failing against the specification: core_clk skew (153.7 ps against
80 at SS) and the lane insertion over all lane registers at SS (197 to
208 ps against 150), which the sideband store sets behind its two gates.
The capture flops meet 150 ps at both corners, and insertion and spread
pass. The SLVT clock cells add leakage that the idle power estimate of
the specification does not yet hold.

Not run: the full sign-off, DRC and LVS of the GDS, equivalence of the
routed netlist, IR drop and power.
