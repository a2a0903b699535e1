=======================
Run 21, release 1.3
=======================

Run 21 is the release run of commit 082d2b5. It was made from a clean clone
of that commit with an empty build folder, in one run: ``make handoff
RUN=21``, which builds release 1.2's routed block from synthesis to GDS,
applies the functional ECO of release 1.3 to it and writes the hand-off
views from the ECO's database, then ``make signoff`` with ``--record``,
which runs the whole sign-off of release 1.2's block and of the ECO with
both sets of own checks, then ``make picture``, ``make eco-picture`` and
``make hold-classes`` on the ECO's database. The change is the credit
reload of the interface specification, sections 6.3 and 6.4, and the ECO is
described in section 13 of the specification.

Both sign-offs passed every check in both modes at SS, TT and FF, and wrote
their figures to ``runs/signoff.csv``: release 1.2's block was rebuilt with
run 20's figures to the last digit, and the ECO passed its frozen check and
goals. The lines below are from the two reports.

::

  SIGNOFF PASS marinera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                     setup/func/SS: 0.036861 ns, hold/func/FF: 0.010703 ns (as run 20)

  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 85 changes
          note: clock_tree: frozen.except allows 2 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        20 of 20 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed
                     setup/func/SS: 0.036861 ns (at least 0), u_tag_table.arrival_tag[12] to u_tag_table.complete_valid[0]
                     hold/func/FF: 0.010368 ns
  PASS  clocks       40 of 40 items passed
                     port_skew/func/SS/core_clk: 0.03046 ns (at most 0.0444); 0 of 618 port registers over
  PASS  ir           drop/VDD: 2.2397 % (at most 2.5); drop/VSS: 2.0614 %
  PASS  power        total 96.83 mW on the run test=workload, mode func, corner SS (run 20: 96.82 mW)
  PASS  mutants      90.0 %, control 95.0 % (survivors 4, 9, 20, 102)
  PASS  goals        8 of 8 items passed
                     cells_added 165 (at most 216), cells_removed 85 (at most 85), cells_moved 0 (at most 0),
                     cells_resized 0 (at most 0), nets_rerouted 504 (at most 778), die_area_um2 42172 (at most 42300)
  SIGNOFF PASS marinera_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on both layouts. Those on the ECO's layout
gave the figures below; those on release 1.2's gave run 20's.

=====================================  ===============================  ============
Own check, ECO layout                  Run 21                           Limit
=====================================  ===============================  ============
Scan flush through every chain         all 16 chains shifted            -
Four-state reset, RTL and netlist      no control output unknown        -
core_clk insertion at SS, FF           298.7 ps, 197.6 ps               350 ps
core_clk skew at SS, FF                62.0 ps, 50.8 ps                 80 ps
Lane insertion at SS                   130.0 to 145.9 ps                150 ps
Lane data-to-clock spread at SS        14.1 to 16.2 ps                  50 ps
Utilization, SLVT share                53.3%, 3.1%                      53.0 to 54.0%, 25%
Feed points on straps                  95 of 95 VDD, 75 of 75 VSS       all
Scan chain 6 (the new registers)       1,108 flops traced and listed    -
Idle over full-load cell power         2.416 / 16.384 mW, 14.75%        15%
=====================================  ===============================  ============

The scan order check of release 1.2 compares the tree stage with the scan
order stage, which the ECO does not have, so the ECO's own checks leave it
out; the floorplan check's leaf order and the flush judge the chains.

1. Release 1.2 and release 1.3
==============================

The table gives the release figures of both releases against the targets of release 1.3.

=========================================  =========================  =========================  =====================
Figure                                     Release 1.2 (run 20)       Release 1.3 (run 21)       Target
=========================================  =========================  =========================  =====================
Sign-off of release 1.2, rebuilt           SIGNOFF PASS               SIGNOFF PASS, run 20's     the same
                                                                      figures
Sign-off of the ECO                        -                          SIGNOFF PASS, frozen       SIGNOFF PASS
                                                                      included
Setup at SS, hold at FF (sign-off)         +36.9 ps, +10.7 ps         +36.9 ps, +10.4 ps         +31.9 ps, +7 ps
Cells moved                                -                          0                          0
Cells added, removed, resized              -                          165, 85, 0                 216, 85, 0 (goals)
Nets rerouted                              -                          504                        778 (goal)
Die, core                                  42,172 um2, 231.66 x       the same                   unchanged
                                           178.2 um
LEF, lane pin order                        -                          equal (7,699 and 493       equal to release
                                                                      lines)                     1.2's
Cell power at full load                    16.374 mW                  16.384 mW (+0.06%)         within 1%
Idle share                                 14.75%                     14.75%                     at most 15%
Own checks                                 all pass                   all pass, feed points      all pass
                                                                      included
Hold buffers in the routed netlist         501                        501                        -
Placed cells                               56,470                     56,550                     -
=========================================  =========================  =========================  =====================

2. The patch
============

The patch script compared the new netlist with release 1.2's routed netlist
before the layout stage ran. Its report (``build/eco/patch.txt``) gave the
lines below.

::

  patch          106 gates, 2 new registers, 0 removed registers, 58 pins rewired
  gates          AND2 3, AND3 6, AND4 6, AND5 3, AO21 1, AO221 1, AO32 42, BUF 1, INV 19, NAND2 1,
                 OA211 1, OA332 7, OAI22 7, OR2 2, OR3 1, OR4 4, OR5 1
  new register   u_regs.port_drained$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)
  new register   u_regs.port_was_open$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)
  nets           108 new, 281 routed nets gain or lose a pin (the swept cells' included)
  swept          85 cells that the rewired pins leave without loads
  check          PASS  0 sinks differ on a second simulation

The new gates are the credit counters' next-state logic of the four
channels (42 AO32, 7 OA332 and 7 OAI22 cells make most of it), the load
condition, the window gate's enable and the STATUS read of bits 3 and 4.
Each paired input was taken from the nearest net of its buffer tree. The
exact comparison needed three rounds: in the first, ``ahb_rdata[3]`` was not
rewired because its new function differs from the old only when the STATUS
word is read in a drained cycle, which the biased simulation did not reach;
in the second, its cone used a net paired by chance; the third was equal.

The layout stage placed the new cells at the mean of their loads and
legalized them with every start cell locked, so no start cell moved. The
picture shows the die with its macros, the added cells in red and the
removed ones in blue. Most lie by the four credit counters in the south
band, next to the lane buffers, and in the westmost channel of the bank row,
where ``u_regs`` and the window gate sit.

.. image:: ../doc/images/eco_cells.png
   :width: 560
   :alt: Cells added (red) and removed (blue) by the ECO over the die and its macros

The layout stage's log gave the lines below. The timing round buffered the
patch's long nets (57 cells); the start cells were held, so it resized and
removed none of them. The flow's own timing of the routed ECO equals that of
release 1.2's last stage (+24.3 ps setup at SS, hold +10.0 ps at FF against
+10.3 ps).

::

  eco: u_regs.port_drained$_DFF_P_ after u_regs.ahb_ack$_DFFE_PP_ on clock net _016336__group0_stage0_net
  eco: u_regs.port_was_open$_DFF_P_ after u_regs.ahb_ack$_DFFE_PP_ on clock net _016336__group0_stage0_net
  eco: 108 cells added, 85 removed
  eco: the timing round added 57 cells
  eco: 452 nets rerouted
  router violations: 0
  worst slack max 24.28
  worst slack min 10.02

The patch script, the layout stage and sign-off agree on the cells: 108
new cells and 57 buffers make sign-off's 165 added, and the 85 cells that
the script listed as swept are the 85 that sign-off counts as removed and
that the [frozen] table lists. Sign-off counts 504 nets rerouted, against
the stage's 452 nets whose pins changed, since it also counts the nets whose
wires the router moved.

3. Worst paths
==============

The five worst setup paths of the ECO's sign-off at SS in ``func`` mode and
the five worst hold paths at FF are given below, with their slack in ns.

========  ==========================================  ==========================================
Setup     Start                                       End
========  ==========================================  ==========================================
0.0369    u_tag_table.arrival_tag[12]                 u_tag_table.complete_valid[0]
0.0453    xreq_valid                                  u_splitter.u_unit_gate.u_icg_part2
0.0502    u_splitter.buffer_read_ptr                  u_splitter.g_stage[0].channel_value[0]
0.0507    u_tag_table.pending_tag[4]                  u_tag_table.tag_free[1]
0.0516    g_channel[3].u_lane_drain.wr_bank[1]        g_channel[1].u_lane_drain.wr_addr[5]
========  ==========================================  ==========================================

========  ==============================================================  ==============================================================
Hold      Start                                                           End
========  ==============================================================  ==============================================================
0.0104    g_channel[0].u_scoreboard.free_id[0]                            g_channel[0].u_chreq.creq_id[0]
0.0109    g_channel[0].u_chreq.credits_free[0]                            g_channel[0].u_chreq.creq_addr[3]
0.0109    scan_in[12]                                                     g_channel[1].u_lane_rx.g_side_group[13].group_entry[11]
0.0126    g_channel[0].u_lane_rx.g_side_group[4].group_entry[30]          g_channel[0].u_lane_rx.g_side_group[14].group_entry[3]
0.0127    g_channel[1].u_scoreboard.busy[8]                               g_channel[1].u_chreq.creq_id[3]
========  ==============================================================  ==============================================================

None of the five setup paths touches the patch, and the first three are
release 1.2's, within 1.3 ps. The hold paths into ``creq_id`` and
``creq_addr`` start at registers that the patch left in place. The worst
moved from 10.7 to 10.4 ps; its cause was not traced.

4. Trials before the release run
================================

The ECO was first applied to run 20's database in a scratch build, and its
sign-off was run in full there. It passed every check but equivalence and
rtl, and the record check, which needs the row that a ``--record`` run
writes:

::

  FAIL  equiv   5 of 6 items passed
          fail registers: 6 of 14721 registers' next states differ from the synthesised netlist:
          g_channel[1].u_chreq.credits_free[0] ... [5]
  FAIL  rtl     5 of 6 items passed
          fail registers: 386 of 14716 registers' next states differ from the RTL
  PASS  mutants 2 of 2 items passed  (90.0%, control 95.0%)
  PASS  goals   8 of 8 items passed

The clock tree stage of release 1.2 made copies of some clock gates
(``_partN``), each with the original's enable. The patch rewired the
enables of the originals only, so channel 1's counters and the window
registers that hang on the copies of channel 1's unit gate and of the
window gate kept the old enable. The exact comparison of the patch script
had not seen it, because it compared only the registers and gates that the
new netlist names. Commit f9bda83 rewires every copy as its original and
compares it, which took the patch to 58 rewired pins and 85 swept cells.
Sign-off's equivalence, rtl and frozen checks on the layout of the fixed
patch then passed, with the goals' figures at 165 added, 85 removed, 0
moved, 0 resized and 504 nets rerouted.

A second fault was found before the release run: the ECO's own checks
passed the patched RTL as ``RTL_FILES``, which also keys the synthesis
stage, so they started to rebuild release 1.2's flow from the patched RTL
in a copy of the build folder. Commit 082d2b5 gives the reset check its own
variable. The first start of run 21, at commit 84d40b1, was stopped in the
flow for it, and run 21 began again from an empty build folder.

5. Review, model and bench
==========================

The change was reviewed before the ECO run by working the reopen cases of
the change request through the patched RTL in simulation (design review, E-1
to E-6).
Three findings were serious: LOADED could report a load that an AHB reset
had cut, a core reset between the steps went unnoticed, and an abandoned
granule keeps the port from draining. The first was fixed in the RTL (a
CREDITn write clears LOADED), the others in the procedure of section 6.4.

The Murphi protocol model holds the reload. ``make eco-model`` on the
patched copy of commit 2bbe0e4 (the same patch as 082d2b5) passed the
protocol model in 8,986,540 states (174 s on four threads) and the pipeline
model in 560,379, and all seven fault versions failed with their messages,
the new one (``idle_reload``, a reload on IDLE alone) with "credit returned
for a sub-request sent before the load". The bench covers that case with the owed
credits of ``reload_edge`` and the late credits of ``reload_limits``. The
four reload runs pass on the patched RTL in both simulators and each of
their checks fails on release 1.2's RTL.

6. What went unchecked
======================

* The bench does not return an extra credit while others are owed (review
  finding E-5), and does not cut a HASH write with ``hresetn`` during a
  reload.
* The reload runs are extra bench runs. Sign-off's mutant and gate
  simulation checks run the design's twelve runs, which never reopen the
  port, so a mutant in the reload logic is caught only if the twelve runs
  see it.
* The window clock runs while the port is closed (specification, section
  13.1). The idle power run keeps the port open, so no figure includes it.
* The patch script pairs nets by simulated values and proves its result
  with ABC's cec on the two netlists cut at their registers; sign-off's
  equivalence and rtl checks are the proof of the routed netlist.
* The chip-level timing with the new timing models was not run; the models
  pass the hand-off checks (18 of 18 arcs each, 12 of 12 view ports).
