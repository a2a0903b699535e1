==================================
Run 2, outline from the placement
==================================

The core was set to 236 x 182 um, sized from the cell area of run 1, with
no other change. The power grid keeps its pitches, so the M9 supply pins
gained one row of bumps in the sign-off configuration.

The table compares the two placements.

=========================  ==============  ==============
Figure                     Run 1           Run 2
=========================  ==============  ==============
Core                       224 x 172 um    236 x 182 um
Placed utilization         56.0%           50.5%
Cells, taps and ties out   54,294          54,357
WNS at SS, func            +46.6 ps        +49.5 ps
TNS                        0               0
Worst core_clk endpoint    splitter hash   ``u_tag_table.tag_free``
SLVT share                 1.7%            1.9%
=========================  ==============  ==============

The floorplan check passed all 76 of its items on this placement. The
routed utilization, after the clock tree, hold and repair buffers, is still
to be measured.
