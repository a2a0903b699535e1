=================================
Run 24, first run of release 1.5
=================================

Run 24 was the first release run of release 1.5, the error summary bit
STATUS.ERROR made as a metal-only change on release 1.4's spare cells
(specification, section 15). It was started from a clean clone of commit
57f5e80 with an empty build folder, in one run: ``make handoff RUN=24``, which builds
release 1.4's block from synthesis to GDS, applies the patch, binds it to
spares, routes the change and writes the hand-off views, then ``make
signoff`` with ``--record`` and both sets of own checks, then the pictures.

Three faults, none in an input of release 1.4's layout, were mended during
the run, and the clone was moved to the mending commits between its steps.
The stage sums of the layout hash their inputs, so only the stages whose
inputs changed ran again. Release 1.4's routed DEF of this run has the
SHA-256 of run 23's (148b4bd1...), and its sign-off wrote run 23's figures.

* The first hand-off stopped at the comparison of the abstract with release
  1.4's: 156 lines differed, the ``VDD`` and ``VSS`` pin blocks, which the
  ECO's database, read back from DEF, lists first and release 1.4's lists
  last. With the pin blocks in name order the abstracts are equal line for
  line. Commit 652a0cf compares them so.
* CI on 57f5e80, a clean clone run beside this run, failed check-floorplan:
  the check read the feed points from ``signoff/marinera.toml``, whose
  ``[power]`` table moved to the included base file. Commit 823629d reads
  the base file, before release 1.4's own checks ran.
* The first ECO sign-off passed (29 passed), but two own checks of the ECO
  failed. The scan flush and the floorplan check left every spare register
  out of the scan flop count, so 14,562 chained flops met 14,561 scan flops
  (commit 179ddd7 counts a spare register whose clock is no tie net). The
  floorplan check also refused the chain order: the register, alone on its
  leaf, stood inside the run of its region buffer's flops, which made one
  leaf hop too many and split that run. Commit 179ddd7 binds it at the end
  of the run. The binding, the ECO layout, its GDS, the ECO sign-off with
  ``--record``, the hand-off and the ECO's own checks ran again at commit
  179ddd7; release 1.4's sign-off and own checks of this run stand.

1. Sign-off
===========

Both sign-offs passed every check in both modes at SS, TT and FF. Lines
from the logs, indented under a check from the items of its report:

::

  SIGNOFF PASS marinera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       17 of 17 items passed, 498 s
        note: clock_tree: frozen.except allows 1 changes
  PASS  equiv        6 of 6 items passed, 686 s
  PASS  bench        20 of 20 items passed, 982 s
  PASS  rtl          6 of 6 items passed, 1284 s
  PASS  gatesim      24 of 24 items passed, 1691 s
  PASS  ir           2 of 2 items passed, 1823 s
  PASS  drc          3 of 3 items passed, 1993 s
  PASS  mutants      2 of 2 items passed, 2159 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: control: 95.0% by the design's own bench alone, which is what binds at a release
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS marinera_release15: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's figures: setup at SS +48.7 ps, hold at FF +12.8 ps (both those
of release 1.4), cells added, removed, moved and resized 0, 0, 0, 0, nets
rerouted 92 (goal 92), mutants 93.3% (control 95.0%), static drop 2.23% of
VDD, total power of the workload run 96.87 mW (release 1.4: 96.87 mW).

Run 27 (``027-release-1.5.rst``) made release 1.5 again from a clean clone
of commit 1eca5eb in one pass, and its record holds the release figures,
the need and the binding, the masks and the worst paths. Run 24's build
folder is not kept; the lines above were read from its logs.
