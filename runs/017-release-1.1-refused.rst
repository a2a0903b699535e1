=====================================
Run 17, release 1.1 refused
=====================================

Run 17 was the first release run of release 1.1, of commit b5b3223, made
from a clean clone with an empty build folder: ``make handoff RUN=17``,
then ``make signoff`` with ``--record`` and the own checks, then the
picture and the hold buffer classes. Its layout is trial L of run 16: the
flow ended at +31.5 ps of setup and +10.5 ps of hold, as trial L did.

Sign-off refused it, and the release went on from run 18. The lines below
are from its report.

::

  PASS  slack        36 of 36 items passed
  FAIL  equiv        4 of 6 items passed
        fail outputs: 1 of 495 outputs differ from the synthesised netlist: xrsp_src[0]
        fail registers: 108 of 14719 registers' next states differ from the synthesised netlist:
             u_response.current_tag[5], u_response.flight[7], u_response.g_queue_group[2].group_entry[40],
             u_tag_table.g_group[10].g_tag[20].entry_src[6], u_tag_table.g_group[10].g_tag[21].entry_src[6] and 103 more
  FAIL  rtl          4 of 6 items passed
  FAIL  gatesim      12 of 24 items passed
        fail final/test=workload: ... ERROR  response beat for source 0, which has no request outstanding
  ERROR power        0 of 1 items passed
        error run: the workload test=workload fails on the final netlist
  ERROR ir           0 of 1 items passed
  SIGNOFF FAIL marinera (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir

Every other check passed, among them slack (setup +36.0 ps at SS, hold
+10.2 ps at FF), clocks, electrical, drc, lvs and mutants. Of the own
checks, the scan flush, both four-state reset runs, the clock report and
the floorplan check passed, and the idle power share failed because its
workload run failed on the netlist.

Cause
=====

The scan order stage (``9_scan_order``) hangs each chain's scan output on
the chain's new last flop. It found the cell to move by walking from the
scan output port back through buffers and inverters to the old last flop,
and moved the first cell after that flop. Repair had rebuffered the last
flops' outputs before the tree, so on four chains (4, 5, 7 and 10) that
walk passed through a buffer or inverter that functional logic shares.
Moving it gave four functional nets a new driver:

::

  _050805_/A          u_response.g_out_slice[4].slice_bits[40]  -> another chain's last flop
  _062198_/A          u_tag_table.g_group[1].g_tag[3].entry_src[7]  -> another chain's last flop
  load_slew5926/A     u_tag_table.pending_src[6]  -> another chain's last flop
  scan_out_buffer_10/A  u_response.g_queue_group[2].group_entry[40]  -> another chain's last flop

These are the registers and the output that sign-off's equivalence check
named. Trials D to L of run 16 were timed by sign-off's slack, clocks and
electrical checks alone, so none of them was compared with the RTL; CI's
equivalence proof compares the placed netlist, ahead of the scan order
stage.

Fix
===

Commit ab567cf cuts each tail where the nets stop feeding the scan output
alone: walking back from the port, it stops at the first net with another
sink, and only the chain's own cells move. A new check,
``scripts/check_scan_keep.py`` (``make check-scan-keep``), compares the
DEF before and after the stage: every input pin except SI keeps its
driver, no cell is added or resized, removed cells are buffers or
inverters, and a pin with a new driver must be a chain's own scan output
cell fed by a scan flop. It refused run 17's stage for the four pins
above, passes the new stage with 16 cells moved (one a chain), and
``make check-scan-keep-fails`` shows it refusing a copy of the stage with
one tail cut into functional logic. Both targets run in CI, and the check
is one of the own checks of ``make signoff``.

The equivalence proof of CI was also tried on the netlist after the scan
order and repair (``10_repair``) in place of the placed netlist. It ended
after 22 minutes without a verdict, having paired almost none of the
registers of the two netlists (``tools/README.rst`` gives the log lines),
so CI still proves the placed netlist, and the new check covers the scan
order stage.

Not kept from this run: its hand-off views and figures, which describe a
netlist that differs from the RTL. Its layout figures are close to run 18's
(56,853 placed cells, 9,740.6 um2 of cell area, 51.4% utilization).
