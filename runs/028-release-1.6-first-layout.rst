=====================================
Run 28, first layout of release 1.6
=====================================

Run 28 laid out release 1.6 for the first time, in the working folder of
the block and from synthesis. Release 1.6 holds STATUS.ERROR in the RTL
(release 1.5 made it as a metal-only change) and the tag table mend that
gives the last free tag to a waiting request (specification, section 2.1;
interface specification, section 6.8). It started at commit 4faaf7d with
release 1.4's flow scripts and settings. Each try below redid only the
stages whose inputs changed.

1. Global route
===============

The global route stage routes again in full after its repair, and that
route must not overflow. Twice it left one track over the adjusted
capacity, with the router reporting free tracks on the edge (GRT-9010).

==========================  ===============================================  =======================================================
Try                         Edge over capacity                               Cause and change
==========================  ===============================================  =======================================================
a (4faaf7d)                 M2, (161.3, 2.3) um, lane 2's south edge,        The buffers of the lane pins are not in the lane
                            24 nets, rx_data2 and creq2_addr among them      region, which keeps other cells out, so they stood
                                                                             beside lane 2's buffer SRAM at x = 163 um, 12 to 16 um
                                                                             from both their pins (116 to 151 um) and their capture
                                                                             flops (146 to 151 um). They now join the lane's group,
                                                                             122 a lane.
b                           M4, (119.7, 130.0) um, above bank 2's            34 hold buffers and 51 repair buffers stood in a
                            high SRAM, at the splitter's input registers     16 x 5 um box, three or four to a bit of the crossbar
                                                                             address. The hold buffers now get a site of padding on
                                                                             each side before the repair's legalization.
c (8a9559e)                 none                                             setup +10.6 ps and hold +3.9 ps on the global routes
==========================  ===============================================  =======================================================

In try b the same edge stayed over with 100 rounds of the router in place
of 50, and a scratch detailed route of that layout, with the overflow let
through, ended with no violation. Neither was used. Repair at global
route limited to failing paths (``-few_cells``) left two tracks over and
was dropped.

Try c routed with no violation and ended the flow at +36.2 ps of setup and
+14.1 ps of hold.

2. Sign-off of try c
====================

Every check passed but the record, whose figures are release 1.5's until a
release run records new ones (the excepted endpoints moved from 4,591 to
4,603). Lines from the log:

::

  SIGNOFF FAIL marinera (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  mutants      2 of 2 items passed, 989 s
        note: all: 90.0% by the design's own bench alone, which is what binds at a release
        note: survivor 25 (all): rtl/mpp_tag_table.sv:277: u_tag_table.node_valid[162] stuck at 0
  FAIL  record       22 of 23 items passed, 0 s
        fail excepted_endpoints: 4603, recorded as 4591 (within 0.02)

Setup was +44.5 ps at SS and hold +11.5 ps at FF. Two findings came out of
it.

* Mutant 25 survived: tag 34 is missed while it is the only free tag and
  tag 35 is busy. No run of the twelve made a lone tag the only free one.
  The backpressure run now fills every tag with the lanes held, returns
  the requests one at a time and requires each freed tag to be taken again
  (merge e69afc9), and the faulty copy ``tests/cases/tag_dead.patch`` is
  refused by it.
* The idle power check failed: idle 2.513 mW over full load 16.737 mW is
  15.01%, against the limit of 15%. The repair at global route had moved
  660 cells to SLVT on paths that met. The router's own power recovery
  judges area and took its threshold swaps back, so the ECO stage now moves
  LVT and SLVT logic cells outside the clock network to slower thresholds,
  most slack first, while the worst setup slack stays at the ECO margin of
  36 ps (commit ed2fb5f).

3. Leakage recovery, try d
==========================

Try d redid the ECO stage and the GDS at ed2fb5f. The recovery took 3,886
threshold steps on 4,524 cells, and the flow ended at +36.0 ps of setup and
+13.5 ps of hold with no router violation. The idle power check on that
layout, with run 28's extracted parasitics, passed:

::

  PASS  idle 2.411 mW over full load 16.565 mW is 14.55%, limit 15%

==========================  =========================  =========================
Figure                      Try c                      Try d
==========================  =========================  =========================
Cells by threshold, clock   50,044 RVT, 3,969 LVT,     52,913 RVT, 2,088 LVT,
gates and BUFx*f left out   1,545 SLVT                 557 SLVT
Idle, full load             2.513 mW, 16.737 mW        2.411 mW, 16.565 mW
Idle share                  15.01%                     14.55%
==========================  =========================  =========================

The routed DEF of try d has the SHA-256 4fe259bf7571..., the same as run
29's, the release run of release 1.6 (``029-release-1.6.rst``), which
holds the sign-off figures.
