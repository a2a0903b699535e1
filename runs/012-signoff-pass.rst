=====================================
Run 12, whole sign-off passes
=====================================

Run 12 is run 11 with the two changes that its record gives: the ECO
repairs the slew of the shift and test enable nets once with their case
analysis lifted, and its hold margin is 10 ps in place of 15. The block
was rebuilt from the ECO stage on and signed off whole with
``--record`` at commit e0e040d, followed by the project's own checks on
the same layout.

Sign-off passed every check in both modes at SS, TT and FF. The lines
below are from its report.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       40 of 40 items passed
                     port_skew/func/SS/core_clk: 0.040023 ns (at most 0.0444), mean 0.3977; 0 of 606 port registers over
  PASS  electrical   19 of 19 items passed
                     slew/func/SS: 0 pins over; worst max_cap5561/A 0.2729 ns (at most 0.32)
  PASS  ir           drop/VDD: 2.3478 % (at most 2.5); drop/VSS: 2.0887 %
  PASS  mutants      90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught
  SIGNOFF PASS marinera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given below.

=====================================  ===================  ===================  ============
Figure                                 Run 11               Run 12               Limit
=====================================  ===================  ===================  ============
Setup slack, func, SS                  +17.8 ps             +18.8 ps             0
Hold slack, FF                         +13.5 ps             +8.6 ps              0
core_clk port skew at SS               40.0 ps              40.0 ps              44.4 ps
Worst slew at SS                       358 ps               273 ps               320 ps
Placed cells (logic cells)             71,004 (49,474)      68,982 (49,474)      100,000
Utilization (routed)                   54.3%                53.9%                54%
Power at SS, workload (SRAMs)          98.4 mW (82.0)       98.3 mW (82.0)       -
=====================================  ===================  ===================  ============

The project's own checks gave the figures below.

=====================================  ============================  ============
Own check                              Run 12                        Limit
=====================================  ============================  ============
Scan flush through every chain         pass                          -
Four-state reset, RTL and netlist      pass                          -
core_clk skew at SS, FF                57.1 ps, 38.1 ps              80 ps
core_clk insertion at SS, FF           434.2 ps, 268.7 ps            350 ps
Lane insertion at SS                   135.8 to 141.0 ps             150 ps
Lane data-to-clock spread at SS        11.4 to 16.3 ps               50 ps
Utilization, SLVT share                53.9%, 1.3%                   54%, 25%
Idle over full-load cell power         14.03%                        15%
=====================================  ============================  ============

core_clk insertion is the one target missed. The trunk and a column take
about 140 ps at SS and each of the two gate levels with its builder
buffers about 55 ps, so the latest registers stand near 400 ps before any
padding, and sign-off's port skew then needs every earlier leaf padded up
close to the latest port register. Four mutants survive. Three only change
when a clock gate opens or on which edge a header row is written, which no
port shows. The fourth (a lane write's slack stuck at zero) makes the
response read always take its bank first, which stalls a lane drain: the
drain's own assertion fires in ``saturate``, but sign-off's mutant runs
leave assertions out, and the specification gives no latency bound that a
port check could hold.
