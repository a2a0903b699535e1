=====================================
Run 19, release 1.2 outline trials
=====================================

Run 19 holds the trials of the release 1.2 outline, a core of
231.66 x 178.2 um sized for 53.5% routed utilization (specification,
section 9.1). The RTL, the synthesized netlist (the same hash as run 18's)
and the bench are those of release 1.1. Every trial ran the flow at 8
threads from synthesis or the stage that changed, and was judged at the tree
stage and at global route (overflow, the tightest area, the layer use, the
region density of the placed cells, the worst setup slack at SS and the
clock figures) before it went on to the detailed route and the ECO. A
picture at global route was made for trial B only; it shows the macros,
regions and pins but not the cells, so the congestion was read from the
router's report and the region density instead. Figures marked "flow" are the flow's own timing
on its extraction. Power figures marked "placement wires" come from the
idle power check run without sign-off's parasitics, which is how run 18's
layout was measured again for the comparison.

The floorplan and clock plan were reviewed before the first placement
(design review O-1 to O-5). The review found that column 1, at exactly the
fanout limit of 32 in run 18, could go over it after a new placement, so the
first trial already carries a second column buffer in the north band of each
channel.

1. Trials
=========

The trials are listed below, each with what changed, why, and what it gave.

=====  =============================================  ===================================================================
Trial  Change                                         Result
=====  =============================================  ===================================================================
A      new outline, north column buffers of the       global route: no overflow (6,013 tracks over on the first routes,
       trunk's BUFx16f SLVT (review O-1)              7,402 in run 18), setup +24.4 ps (flow). Column loads 15 to 22,
                                                      north columns 2 to 11. Core skew at SS 74.4 ps at the repair
                                                      stage (65.8 ps in run 18): the north band's registers came 15 to
                                                      20 ps ahead of the rest. Routed 53.48%. The ECO padded 703 leaves.
B      north column buffer BUFx8 LVT (finding O-6)    tree stage: core skew 55.6 ps at SS, north band mean within 12 ps
                                                      of the middle band's. Global route: no overflow, setup +23.5 ps
                                                      (flow). Routed: 53.41%, skew 45.5 ps and insertion 300.2 ps at
                                                      SS, 391 hold buffers (134 on scan hops), setup +32.4 ps and hold
                                                      +12.4 ps (flow), IR 2.24% VDD and 2.06% VSS (sign-off). The ECO
                                                      padded 317 leaves, and full-load cell power rose 0.42 mW over
                                                      run 18's on placement wires.
C      ECO pad margin 40 ps instead of 15 (trial B's  no leaf padded, worst port register 28.8 ps off the mean (flow,
       routed block, ECO only)                        limit 44.4), setup +44.8 ps and hold +11.2 ps (flow), 401 ECO
                                                      hold buffers. Full-load power back under run 18's, but the idle
                                                      share 14.81% on placement wires (section 2).
D      taps with a single load merged into the        tree stage: 5 of 18 taps merged, column loads 14 to 22 and 2 to
       nearest tap of their column (from the tree     10, core skew 58.7 ps at SS. Global route: no overflow, setup
       stage, with trial C's ECO)                     +4.9 ps before repair and +13.3 ps after it (flow). Routed: 53.33%,
                                                      skew 61.9 ps and insertion 298.6 ps at SS, lanes 129.8 to 145.9
                                                      ps with spreads of 14.1 to 17.0 ps, 501 hold buffers (141 on scan
                                                      hops, 165 at bank SRAM inputs), one ECO pad, setup +24.3 ps and
                                                      hold +10.3 ps (flow). Taken to the release run.
=====  =============================================  ===================================================================

Trial A's north columns drove the north band's gate copies and taps over
short wires, while the main columns, whose buffers stand at the middle of
the die, reach the south band over about 60 um. The tree stage's arrivals by
band show it (SS, estimated wires, mean over each band's registers):

==========================  ===========  ===========  ===========
Band                        Run 18       Trial A      Trial B
==========================  ===========  ===========  ===========
South                       272 to 282   270 to 290   272 to 289
Middle (bank channels)      268 to 270   264 to 272   269 to 271
North                       276 to 291   254 to 259   271 to 282
==========================  ===========  ===========  ===========

Trial B's figures are from the tree stage, run 18's and trial A's from the
repair stage.

2. ECO pads and power
=====================

The ECO pads every core_clk leaf that arrives a pad step (30 ps) or more
ahead of the latest port register less a margin, to keep the port registers
inside sign-off's window around the mean (44.4 ps). On trial B's routed
block the worst port register stood 28.8 ps from the mean before the pads
and 25.1 ps after them, while the pads took 317 leaves. Sign-off's power
check of trial B, per instance against run 18's, gave the figures below at
full load (SS, sign-off's parasitics).

=============================  ==================  ==================  ==========
Cells                          Run 18              Trial B             Change
=============================  ==================  ==================  ==========
ECO leaf pads                  129, 0.217 mW       317, 0.619 mW       +0.402 mW
SLVT logic                     1,138, 0.572 mW     1,612, 0.669 mW     +0.097 mW
Trunk, columns and taps        48, 0.660 mW        58, 0.748 mW        +0.087 mW
Flops                          14,719, 5.029 mW    14,719, 5.115 mW    +0.087 mW
LVT logic                      3,487, 1.812 mW     2,969, 1.623 mW     -0.188 mW
All standard cells             15.388 mW           15.713 mW           +0.325 mW
=============================  ==================  ==================  ==========

The pads are most of the rise, so trial C keeps the pad rule but with a
margin of 40 ps, which pads only leaves more than 70 ps ahead of the latest
port register. None was on trial B's block. On placement wires the idle
power check gave:

=====================  ==========  ================  ============
Layout                 Idle        Full load         Idle share
=====================  ==========  ================  ============
Run 18                 2.237 mW    15.658 mW         14.29%
Trial B                2.323 mW    16.078 mW         14.45%
Trial C                2.302 mW    15.543 mW         14.81%
Trial D                2.225 mW    15.422 mW         14.43%
=====================  ==========  ================  ============

On sign-off's parasitics trial B gave 2.514 mW over 17.054 mW, 14.74%,
0.29 points above its share on placement wires, as run 18's share was 0.25
points above (14.54 against 14.29%). Trial C would then stand at about
15.1%. Its idle power was 0.064 mW above run 18's, which an instance by
instance comparison on placement wires puts on the taps (18 against 14,
+0.046 mW), the SLVT cells (+0.038 mW of leakage), and the north column
buffers (+0.043 mW) less the lighter main columns (-0.027 mW). Five taps
drove a single load each, a copy of a bank slice gate or one stand-in,
because the placer had put a few bank registers into the north band or
another third of the channel. Trial D merges such a tap's load into the
nearest tap of its column that drives more. With it the idle power fell
below run 18's and the full load by 0.24 mW, while the share stays 0.14
points above run 18's, since the full load fell more than the idle power.

3. IR drop with the bumps moved
===============================

Review finding O-3 asked for the IR drop with the bump grid placed
differently against the die. Sign-off's IR check ran on trial B's routed
block with the committed power sources and again with every VDD bump moved
half a pitch east (21.6 um), onto the third VDD strap to the east.

=====================================  ==========================  ==========================
Sources                                VDD                         VSS
=====================================  ==========================  ==========================
As committed                           2.24%, lane 3 buffer SRAM   2.06%, lane 3 buffer SRAM
VDD bumps 21.6 um east                 1.56%, lane 1 buffer SRAM   2.06%, lane 3 buffer SRAM
=====================================  ==========================  ==========================

The lane 3 buffer SRAM in the south-east corner sets both rails as
committed, as in run 18 (2.35% and 2.09% there). With the VDD bumps moved,
the VDD drop falls, since a VDD bump then stands over the lane 3 SRAM. Only
this one other placement of the grid was run.

4. What went unchecked
======================

Trials A to D were not run through the whole sign-off, only through the
flow's own timing and, for trial B, sign-off's IR and power checks. Trial D
was taken to the release run (run 20), whose layout is the same, since the
flow repeats exactly at 8 threads. The worst setup paths of the trials were
not listed, only their slack, and the trial pictures were not kept.
