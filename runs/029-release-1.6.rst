=======================
Run 29, release 1.6
=======================

Run 29 is the release run of release 1.6: release 1.5's function with
STATUS.ERROR in the RTL and the tag table mend that gives the last free tag
to a waiting request (specification, section 2.1; interface specification,
section 6.8), laid out again from synthesis in release 1.4's outline. It
was made from a clean clone of commit e69afc9 with an empty build folder,
in one pass with nothing mended: ``make handoff RUN=29``, which builds the
block from synthesis to GDS and writes the hand-off views, then ``make
signoff SIGNOFF_FLAGS=--record`` with the own checks, then ``make picture``
and ``make hold-classes``. The flow took about 5 minutes from synthesis to GDS,
the hand-off 1 minute, and sign-off with the own checks 28 minutes.

The routed DEF has the SHA-256 4fe259bf7571..., the same as that of run
28's last try (``028-release-1.6-first-layout.rst``), which found the two
congestion spots, the idle power miss and the surviving mutant that
commits 8a9559e, ed2fb5f and the merge e69afc9 mend.

1. Sign-off
===========

Sign-off passed every check in both modes at SS, TT and FF. Lines from the
run's log, with notes of the report under their check:

::

  PASS  equiv        6 of 6 items passed, 200 s
  PASS  bench        20 of 20 items passed, 203 s
  PASS  lvs          7 of 7 items passed, 277 s
  PASS  coverage     3 of 3 items passed, 392 s
        note: lines: 99.7% by the design's own bench alone, which is what binds at a release
  PASS  slack        36 of 36 items passed, 451 s
  PASS  drc          3 of 3 items passed, 1041 s
  PASS  gatesim      24 of 24 items passed, 1058 s
  PASS  ir           2 of 2 items passed, 1160 s
  PASS  clocks       40 of 40 items passed, 1180 s
  PASS  mutants      2 of 2 items passed, 1192 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: control: 95.0% by the design's own bench alone, which is what binds at a release
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS marinera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The surviving mutants are 9 and 20 and, in the control set, 102, the three
that the specification (section 12.1) shows to be equivalent at the ports.
Mutant 25, which survived in run 28, is killed by the backpressure run.

Every own check passed:

::

  PASS  scan-flush
  PASS  xcheck
  PASS  xcheck-netlist
  PASS  clock-report
  PASS  check-floorplan
  PASS  check-scan-keep
  PASS  check-spares
  PASS  power-ratio
        PASS  idle 2.411 mW over full load 16.565 mW is 14.55%, limit 15%

The hand-off compared the abstract and the lane pin order with release
1.4's, which release 1.5 kept:

::

  PASS  marinera.lef equal to the reference's, 7699 lines
  PASS  lane_pins.txt equal to the reference's, 493 lines

2. Figures
==========

The table compares release 1.5 (run 27, release 1.4's layout with the
metal-only change) with release 1.6.

======================================  ===========================  ===========================
Figure                                  Release 1.5 (run 27)         Release 1.6 (run 29)
======================================  ===========================  ===========================
Setup at SS, hold at FF (sign-off)      +48.7 ps, +12.8 ps           +37.2 ps, +11.4 ps
Worst hold at FF without an SRAM pin    not recorded                 +12.5 ps
Column walk, bench                      30.89 B/cycle                31.01 B/cycle, peak 124 tags
core_clk insertion, skew (SS)           305.4 ps, 72.1 ps            301.9 ps, 63.1 ps
Lane data-to-clock spread (SS)          10.4 to 14.1 ps              3.4 to 5.6 ps
Port skew, core and lanes (SS)          24.8 ps, 9.9 to 13.2 ps      27.1 ps, 10.0 to 21.6 ps
Placed cells, cell area                 56,926, 9,791 um2            57,588, 9,832 um2
Routed utilization                      53.6%                        53.7%
Cell power, full load and idle (SS)     16.394 mW, 2.427 mW          16.565 mW, 2.411 mW
Idle share                              14.81%                       14.55%
Whole block, sign-off power             96.87 mW                     97.11 mW
Static drop VDD, VSS                    2.23%, 2.05%                 2.24%, 2.06%
Hold buffers (routed netlist)           166 (release 1.4)            215
Mutants, all and control                93.3%, 95.0%                 93.3%, 95.0%
======================================  ===========================  ===========================

The worst setup path at SS runs from ``u_regs.lanes_ready`` to the enable
of the register unit's clock gate. The worst hold path at FF (+11.4 ps)
ends at the read address of lane 2's buffer SRAM, whose timing view is
typical only, so that figure is an estimate. The worst hold path that ends
at no SRAM pin is +12.5 ps, from ``scan_in[11]`` to a sideband register of
lane 0.

The mend's new path runs from the tag table's pending and busy registers
through the free-tag search into ``u_splitter.xreq_ready``. In the layout
tool's timing with sign-off's SS parasitics its worst path has +49.9 ps,
where the same session reads the block's worst path at +23.0 ps against
sign-off's +37.2 ps, so it is not among the paths that bind.

The hold buffers by the path they mend (``make hold-classes``):

::

  buffers  chains  class
       81      76  scan hop core_clk across leaves
       47      21  functional core_clk u_splitter D
       24      24  functional core_clk u_tag_table D
       22      22  SRAM input fakeram_256x128
       13      13  SRAM input fakeregfile_64x64
       10      10  functional core_clk g_channel.u_chreq D
      215     184  total

The chains of the crossbar address inputs into the splitter's request
buffer are the 47 buffers in 21 chains, the cluster that run 28 found on
M4 above bank 2.

3. Not checked
==============

* The throughput at the 240 ns round trip of the requirements is not met
  at 124 tags (about 29.4 B/cycle, specification, section 5.2), as in
  every release; no run measures it.
* CI ran beside the records, not in this run: ``.ci/run`` passed on a clean
  clone of commit 6bbdd9e (the release records) with an empty home folder
  in 12 minutes 11 seconds.
