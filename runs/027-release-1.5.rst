=======================
Run 27, release 1.5
=======================

Run 27 is the release run of release 1.5, the error summary bit STATUS.ERROR
made as a metal-only change on release 1.4's spare cells (specification,
section 15). It was made from a clean clone of commit 1eca5eb with an empty
build folder, in one pass: ``make handoff RUN=27``, which builds release
1.4's block from synthesis to GDS, applies the patch, binds it to spares,
routes the change and writes the hand-off views, then ``make signoff
SIGNOFF_FLAGS=--record`` with both sets of own checks, then ``make
picture`` and ``make eco-area-picture``. Nothing was mended during the run.

Three runs came before it. Run 24 (``024-release-1.5-first.rst``) was the
first release run; the three faults that it found are mended in commits
652a0cf, 823629d and 179ddd7. Run 25, a clean clone of 179ddd7, built both
layouts and every hand-off view, and stopped at the hand-off's mask
comparison: release 1.4's GDS was no prerequisite of the hand-off target,
and in run 24 the sign-off target had built it before the hand-off that
compared the masks. Commit efd96bc named it as a prerequisite, but in a
line that make reads before ``ECO_START`` and ``ECO_SPARES`` are set, so
that it expanded empty, and run 26, a clean clone of efd96bc, stopped at
the same place. Commit 1eca5eb makes the GDS from the hand-off's recipe; a
hand-off in run 26's build folder with its GDS deleted, at 1eca5eb, built it
and passed the mask comparison before run 27 reached that step.

Release 1.4's routed DEF of this run has the SHA-256 of run 23's
(148b4bd1...), and its sign-off wrote run 23's figures.

1. Sign-off
===========

Both sign-offs passed every check in both modes at SS, TT and FF. Lines
from the run's log, with notes of the report under their check:

::

  SIGNOFF PASS marinera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  bench        20 of 20 items passed, 169 s
  PASS  frozen       17 of 17 items passed, 248 s
        note: clock_tree: frozen.except allows 1 changes
  PASS  equiv        6 of 6 items passed, 258 s
  PASS  slack        36 of 36 items passed, 269 s
  PASS  lvs          7 of 7 items passed, 352 s
  PASS  rtl          6 of 6 items passed, 402 s
  PASS  gatesim      24 of 24 items passed, 1016 s
  PASS  drc          3 of 3 items passed, 1034 s
  PASS  ir           2 of 2 items passed, 1053 s
  PASS  mutants      2 of 2 items passed, 1154 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: control: 95.0% by the design's own bench alone, which is what binds at a release
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS marinera_release15: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's figures: setup at SS +48.7 ps, hold at FF +12.8 ps (both those
of release 1.4), cells added, removed, moved and resized 0, 0, 0, 0, nets
rerouted 92 (goal 92), mutants 93.3% (control 95.0%), static drop 2.23% of
VDD and 2.05% of VSS, total power of the workload run 96.87 mW (release
1.4: 96.87 mW), port skew of core_clk 24.8 ps and of the lanes 9.9 to
13.2 ps at SS (release 1.4's to 0.1 ps).

2. Figures
==========

The table gives the figures of the release against release 1.4's.

======================================  ======================  ==========================================
Figure                                  Release 1.4 (run 23)    Release 1.5 (run 27)
======================================  ======================  ==========================================
Sign-off of release 1.4, rebuilt        SIGNOFF PASS            SIGNOFF PASS, run 23's figures and DEF
Sign-off of the ECO                     -                       SIGNOFF PASS marinera_release15, 29 passed
Setup at SS, hold at FF                 +48.7 ps, +12.8 ps      +48.7 ps, +12.8 ps
Cells added, removed, moved, resized    -                       0, 0, 0, 0
Nets rerouted                           -                       92 (goal 92, specification section 15.4)
Masks changed                           -                       M2, M3, M4, V1, V2, V3
Spares used                             none                    42 in 10 clusters, at most 25.9 um
Die, core, LEF, lane pin order          42,172 um2              unchanged, LEF 7,699 and lane pins 493
                                                                lines equal to release 1.4's
Cell power full load, idle share        16.386 mW, 14.81%       16.394 mW, 14.81% (idle 2.427 mW)
core_clk skew at SS (own clock report)  63.8 ps                 72.1 ps (limit 80), see below
Mutants                                 93.3%                   93.3% on the patched copy
Own checks                              all pass                release 1.4's 8 pass; the ECO's 9 pass,
                                                                scan flush of 16 chains and spare check
                                                                53 of 53 included
======================================  ======================  ==========================================

The ERROR register is clocked from the region buffer ahead of the error
count gates (section 3), so at SS its clock arrives at 233.3 ps, before
every other core_clk register (the earliest of release 1.4 at 241.3 ps).
That is the whole rise of the core_clk skew of the clock report, from
63.8 to 72.1 ps at SS (52.0 ps at FF); the insertion, 305.4 ps, and the
port skew are release 1.4's to 0.3 ps.

3. Need and binding
===================

``make eco-bind`` gave the need of ``u_regs`` against the spares within
70 um of its cells (specification, section 15.2): 5 inv, 4 buf, 17 nand2,
12 nor2, 2 oai21, 1 oai22 and 1 flop, against 92, 45, 92, 95, 50, 95 and
23. The binding (``build/eco/binding.txt``) put each patch cell on the
spare below, at the given distance from the nearest cell of ``u_regs``.
The buffers carry the names of the routed nets whose far pins they drive.

==========================  =====  ============================  ======
Spare                       Type   Patch cell                    um
==========================  =====  ============================  ======
spare_channel0_0_inv_2      inv    _062113_                      9.3
spare_channel0_0_nand2_0    nand2  _062169_                      8.7
spare_channel0_0_nand2_1    nand2  _062157_                      8.4
spare_channel0_0_nand2_2    nand2  _062115_                      8.1
spare_channel0_0_nand2_3    nand2  _062187_                      7.7
spare_channel0_1_flop_0     flop   u_regs.error_flag             0.5
spare_channel0_1_inv_1      inv    _061244_                      2.3
spare_channel0_1_inv_2      inv    _072901_                      2.2
spare_channel0_1_inv_3      inv    _061570_                      2.0
spare_channel0_1_nand2_0    nand2  _072900_                      1.2
spare_channel0_1_nand2_1    nand2  _062160_                      0.9
spare_channel0_1_nand2_2    nand2  _062119_                      0.6
spare_channel0_1_nand2_3    nand2  _084466_                      0.5
spare_channel0_1_nor2_0     nor2   _072898_                      0.4
spare_channel0_1_nor2_1     nor2   _072899_                      0.7
spare_channel0_1_nor2_2     nor2   _062118_                      0.5
spare_channel0_1_nor2_3     nor2   _062159_                      0.4
spare_channel0_1_oai21_0    oai21  _091645_                      0.9
spare_channel0_1_oai21_1    oai21  _085315_                      0.6
spare_channel0_1_oai22_3    oai22  _095714_                      0.9
spare_channel0_2_nand2_0    nand2  _062158_                      0.8
spare_channel0_2_nand2_1    nand2  _062117_                      0.4
spare_channel0_2_nand2_2    nand2  _062170_                      0.8
spare_channel0_2_nand2_3    nand2  _062172_                      0.8
spare_channel0_2_nor2_1     nor2   _062186_                      0.9
spare_channel0_2_nor2_3     nor2   _062171_                      0.4
spare_channel0_3_nand2_3    nand2  _062185_                      7.4
spare_lane0_1_nand2_2       nand2  _062110_                      16.0
spare_lane0_1_nand2_3       nand2  _062109_                      14.5
spare_lane0_1_nor2_2        nor2   _062183_                      14.6
spare_lane0_1_nor2_3        nor2   _062108_                      15.5
spare_lane0_3_nand2_2       nand2  _062112_                      10.9
spare_lane0_3_nand2_3       nand2  _062184_                      9.1
spare_lane0_3_nor2_0        nor2   _062111_                      8.9
spare_lane0_3_nor2_3        nor2   _062114_                      8.6
spare_lane1_2_buf_0         buf    net962                        23.8
spare_lane1_2_buf_1         buf    net961                        23.8
spare_lane1_2_inv_0         inv    _061381_                      23.1
spare_lane1_2_nor2_3        nor2   _062168_                      24.9
spare_lane1_3_nor2_0        nor2   _062156_                      6.5
spare_lane2_1_buf_0         buf    _014517_                      25.9
spare_lane2_2_buf_0         buf    _014520_                      6.5
==========================  =====  ============================  ======

The register takes its clock from ``u_regs_u_unit_gate_u_icg_0_4_net`` and
stands in chain 5 after ``u_regs.excess_count[29]`` and before
``u_regs.order_count[28]``; the chain has 1,084 flops.

4. Masks
========

The hand-off's ``masks.txt`` compares release 1.4's and release 1.5's GDS
layer by layer:

::

  Changed: 6 of 43 layers: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0)
  PASS  allowed: 6 changed masks, all in M1 M2 M3 M4 V1 V2 V3

M1 and every layer from V4 up are unchanged, and the frozen check of
sign-off holds V4 to M9 and the base layers.

5. Worst paths
==============

Setup at SS (func) and hold at FF (func; shift gives the same five), from
the ECO's sign-off reports:

::

  Slack (ps)  Startpoint -> Endpoint
      48.7    u_tag_table.arrival_tag[14] -> u_tag_table.complete_valid[2]
      49.5    u_splitter.buffer_read_ptr -> u_splitter.g_stage[3].channel_value[0]
      50.1    u_splitter.g_buffer[1].entry_addr[10] -> u_splitter.g_stage[2].channel_value[0]
      50.6    u_splitter.g_buffer[1].entry_addr[10] -> u_splitter.g_stage[2].channel_value[1]
      51.7    u_splitter.buffer_read_ptr -> u_splitter.g_stage[1].channel_value[0]

      12.8    u_bank_ctrl.g_bank[3].g_slice[3].slice_data[27] -> g_bank[3].u_bank.u_sram_high.u_macro
      13.0    g_channel[2].u_scoreboard.free_id[3] -> g_channel[2].u_chreq.creq_id[3]
      13.0    u_bank_ctrl.g_bank[3].g_slice[0].slice_data[3] -> g_bank[3].u_bank.u_sram_low.u_macro
      13.1    u_bank_ctrl.g_bank[3].g_slice[1].slice_data[22] -> g_bank[3].u_bank.u_sram_low.u_macro
      13.3    u_bank_ctrl.g_bank[3].g_slice[2].slice_data[40] -> g_bank[3].u_bank.u_sram_high.u_macro

No path of the change is among the five. The hold report lists the five
worst paths of each clock; the register's scan hop into
``u_regs.order_count[28]`` is not among core_clk's in either mode (the
fifth at 13.3 ps), and the flow's own timing of the final ECO session gave
it 15.5 ps at FF (``build/eco/marinera/reports/spare_hold.txt``). Run 24's
first binding, with the hop inside the run of the region buffer's flops,
had 9.3 ps in its trial sign-off.

6. Pictures
===========

``doc/images/eco_area.png`` (``make eco-area-picture``) shows the area of
140 x 89 um that the change touched: used spares red, the other spares of
their clusters outlined orange, new wires M2 blue, M3 green, M4 brown, and
no new item on M5 or above.

7. Review and what went unchecked
=================================

The change was reviewed before its ECO run (design review, M-1 to M-5):
no serious finding, four minor ones on the text and the scan place,
mended. Not checked: the Murphi protocol model does not hold STATUS.ERROR
(the Python reference model does); no gate-level run covers the scan hop of
the register in shift beyond the scan flush; the routing of the change was
checked by the router's rule check and sign-off's DRC and LVS, with the
layout tool's wiring check, but no other tool's extraction; the scratch
routing session reports violations on held wires around the old pins of
branch nets, which exist only in that session and are absent from the
final check. CI passed on a clean clone of efd96bc with an empty home
folder in 10 minutes 47 seconds, beside run 26, and after the run on a
clean clone of c2825d6, the release records, in 11 minutes 52 seconds.
