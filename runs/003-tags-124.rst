======================
Run 3, TAGS set to 124
======================

The throughput floor on the tag count was taken from the workload run at
three sizes, each built with only the default of TAGS changed.

=====  ===============  =========  ===============================
TAGS   bytes_per_cycle  peak_tags  lifetime 64 x TAGS / B, cycles
=====  ===============  =========  ===============================
120    29.99            121        256
124    30.89            125        257
128    31.76            129        258
=====  ===============  =========  ===============================

The walk is bound by the tags, and at 120 it falls just short of 30 B/cycle.
With the measured lifetime of 257 cycles the floor is ceil(30 x 257 / 64)
+ 2 = 123 tags. Run 2 placed 54,357 cells at 128, above the planned 50,000,
so the rule of the specification (section 5.2) takes the smallest size at or
over the floor. TAGS is 124 rather than 123 because the tag table gates its
entries in pairs.

The table compares the placements at 128 and 124 tags.

=========================  ==============  ==============
Figure                     Run 2 (128)     Run 3 (124)
=========================  ==============  ==============
Cells, taps and ties out   54,357          54,020
Placed utilization         50.5%           50.3%
WNS at SS, func            +49.5 ps        +43.2 ps
TNS                        0               0
SLVT share                 1.9%            2.1%
=========================  ==============  ==============

All twelve bench runs pass at 124 in the simulator. The planned size of
about 50,000 placed cells is corrected to the 54,020 measured here, since
the rule allows no smaller tag count.
