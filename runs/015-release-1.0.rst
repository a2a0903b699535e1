=======================
Run 15, release 1.0
=======================

Run 15 is the release run of commit b2e8240. It was made from a clean clone
of that commit with an empty build folder, in one run on one layout:
``make handoff RUN=15``, which builds the block from synthesis to GDS and
writes the hand-off views, then ``make signoff`` with ``--record``, which
runs the whole sign-off and the project's own checks, then ``make
picture``. Every stage input of the layout hashed the same as in run 14, so
the layout is run 14's, and the figures below repeat run 14's where both
measured them.

A first release run, of commit 608286d, was stopped after its lock check
failed: the locked sign-off limits had gained the die area goal of at most
44,000 um2 that fixes the outline at RTL freeze, and the project's copy was
older. Commit b2e8240 takes the locked file unchanged, and run 15 was started
again from a new clean clone.

Sign-off passed every check in both modes at SS, TT and FF, and wrote its
figures to ``runs/signoff.csv``. The lines below are from its report.

::

  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
                     setup/func/SS: 0.019292 ns (at least 0)
                     hold/func/FF: 0.011633 ns (at least 0)
  PASS  clocks       40 of 40 items passed
                     port_skew/func/SS/core_clk: 0.021512 ns (at most 0.0444), mean 0.2728; 0 of 606 port registers over
  PASS  electrical   19 of 19 items passed
                     slew/func/SS: 0 pins over; worst rebuffer7429/A 0.2783 ns (at most 0.32)
  PASS  ir           drop/VDD: 2.3511 % (at most 2.5); drop/VSS: 2.0894 %
  PASS  mutants      90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS marinera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout gave the figures below.

=====================================  ===============================  ============
Own check                              Run 15                           Limit
=====================================  ===============================  ============
Scan flush through every chain         all 16 chains shifted            -
Four-state reset, RTL and netlist      no control output unknown        -
core_clk insertion at SS, FF           312.9 ps, 206.2 ps               350 ps
core_clk skew at SS, FF                63.2 ps, 46.0 ps                 80 ps
Lane insertion at SS                   136.2 to 142.9 ps                150 ps
Lane data-to-clock spread at SS        13.2 to 21.0 ps                  50 ps
Utilization, SLVT share                52.5%, 1.6%                      54%, 25%
Idle over full-load cell power         14.35%                           15%
=====================================  ===============================  ============

``make handoff`` wrote the views below and checked them: the timing models
at SS, TT and FF (10 of 10 checks each), the ports of the LEF, netlist,
Liberty and both SDC files (10 of 10), and the lane pin order against the
floorplan rule. The manifest begins as follows.

::

  run     15
  commit  b2e8240c8076d966b04df0f2274f4103047812fb
  view                           bytes  sha256
  marinera.gds               128818682  fb38606645fb373c133c7a7e0bbdcc9493d95cbe096ded775bd24ab2f619ff9e
  marinera.v                   8951323  269ed81cf9a4523ca1f3185df711a171df9211d8fab1383dfbf864f0757b667b
  marinera.lef                  149127  7e674b7298bf7986e46086b19b8cc077fa56e5ede14c1360e5b10437903e1a21
  marinera_SS.lib              2532056  1417aa50a2225dbbd0b73b199f1f91e91056343b42884bee588d96af8d6b8fb4
  marinera_TT.lib              2481098  edc9d23eb71a694b5bfa3549a71e454fb0a13163318f65920683c406a24ba04e
  marinera_FF.lib              2495729  5ceeaea7861cd3bf8a6eb6888549129e0d52434ac08040916b89d542f539d10b
  marinera_SS.spef            98126568  bcb4c679c2f78899995764bcc14d22cc602c48d2f0061fb72a015eff5fb9a5bc
  marinera_FF.spef            98126562  5cf368716a12c3b8b4825285078d622f83fd6d3bebea0623861fdd4200d673e1
  func.sdc                      385276  79c606610f27a13ea4583d952ba05e6a97042fe64e3bc1956418e918db19670d
  shift.sdc                     442110  2269278023966c6d4772987dbab62c1eaabccec7d3dace3523131293fd1a2211
  lane_pins.txt                  27348  c2b0711e84c878d0cd52b98429a8487ee62045e7fdb5dfc10b22bcb3892e72b4

The table compares the release with run 12, the last run with the column
and builder tree distribution.

=========================================  ===================  ===================
Figure                                     Run 12               Run 15
=========================================  ===================  ===================
core_clk insertion at SS (clock report)    434.2 ps             312.9 ps
core_clk mean arrival at SS (sign-off)     397.7 ps             272.8 ps
core_clk skew at SS, FF                    57.1 ps, 38.1 ps     63.2 ps, 46.0 ps
core_clk port skew at SS (sign-off)        40.0 ps              21.5 ps
Pad buffers (tree stage, ECO)              450, 1,611           120, 253
Hold buffers in the routed netlist         11,153               5,930
Placed cells (sign-off)                    68,982               62,247
Utilization (sign-off)                     53.9%                52.5%
Idle over full-load cell power             14.03%               14.35%
Setup slack, func, SS (sign-off)           +18.8 ps             +19.3 ps
Hold slack, FF (sign-off)                  +8.6 ps              +11.6 ps
=========================================  ===================  ===================

The five worst setup paths at SS and hold paths at FF of the ``func`` mode
are given below, as ``scripts/worst_paths.py`` lists them from sign-off's
reports, with the registers' cell suffixes left out.

::

  Setup, SS   Slack (ps)  Startpoint -> Endpoint
                    19.3  u_splitter.buffer_read_ptr -> u_splitter.g_stage[3].channel_value[1]
                    19.7  u_splitter.buffer_read_ptr -> u_splitter.g_stage[0].channel_value[0]
                    23.7  u_splitter.buffer_read_ptr -> u_splitter.g_stage[3].channel_value[0]
                    23.8  u_splitter.buffer_read_ptr -> u_splitter.g_stage[1].channel_value[1]
                    24.7  u_splitter.buffer_read_ptr -> u_splitter.g_stage[2].channel_value[1]
  Hold, FF
                    11.6  g_channel[3].u_lane_rx.g_side_group[5].group_entry[5] -> g_channel[3].u_lane_rx.g_side_group[6].group_entry[5]
                    11.7  g_channel[3].u_chreq.creq_addr[19] -> g_channel[3].u_chreq.creq_addr[24]
                    11.8  g_channel[0].u_chreq.creq_addr[22] -> g_channel[0].u_chreq.creq_addr[23]
                    12.1  g_channel[2].u_lane_rx.g_side_group[5].group_entry[23] -> g_channel[2].u_lane_rx.g_side_group[3].group_entry[23]
                    12.6  g_channel[2].u_lane_rx.g_side_group[11].group_entry[0] -> g_channel[2].u_lane_rx.g_side_group[3].group_entry[1]

Four mutants survive sign-off's mutant runs, the same four as in runs 12 to
14. Mutants 8, 20 and 102 change only clock gates of the lane drains. Mutant
8 moves a row header load of lane 1 from the end of its cycle to the
middle, and the header takes the same value, since every input of it changes
on the rising edge and nothing reads it in the second half of the cycle.
Mutant 20 rewrites a row header of lane 3 on every edge while the row fills,
and the last write carries the same values. Mutant 102 opens lane 0's stage
gate whenever the drain is out of reset, so the stage flops load the values
they hold. None of the three reaches a port, a bench figure or an error
count. The drain clock monitor (``make clock-activity``) catches all three
inside the design, but sign-off's mutant runs judge only at the ports.
Mutant 3 drops lane 0's write to bank 0 from the count of urgent writes. It
only matters when exactly three urgent writes, lane 0's among them, wait on
bank 0 while the read stream is there, and then delays one write by a cycle.
Beats are lost only after about 56 such stops on one lane within one
full-rate stretch, and the same change made by hand gave no drain stop in
saturate, workload or random. The specification gives no latency bound that
a port check could hold it to.

``make ci`` passed on a clean clone of the release commit in 16 minutes
4 seconds. Not checked in this run: the timing models were not read back into
a chip-level timer, and the hand-off views were not run through sign-off
themselves.
