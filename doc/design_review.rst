=================================
Marinera-MPP design review
=================================

1. Findings
===========

The architecture was reviewed before design work by working concrete cases
through it, and the changes that followed were reviewed in the same way. Every
finding led to a change of the architecture, and none eased a requirement. The
findings are given below,
each with its failing case, severity, fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Column walk at 30 B/cycle. Lane writes hold the bank of the next
       response row in 23% of cycles, and with writes first the read stream
       settles at 0.8 rows (25.6 B/cycle).
     - high
     - The response read takes its bank first, and each lane has two staging
       rows, so a write can wait while the next row fills.
     - bench run workload, drain assertion in every run
   * - DR-2
     - Core reset with 28 sub-requests out on one channel. Old beats for a
       freed entry land in the rows of its new owner, and old credits overfill
       the counter.
     - high
     - The port stays closed and drops beats and credits until no beat has
       arrived for 512 cycles, then loads the credits. Controllers finish
       within that window.
     - bench run core_reset
   * - DR-3
     - ``hresetn`` released just before an edge. A reset synchronizer keeps
       the front end in reset for two more edges, and a write in the first
       cycle is lost while the master sees OKAY.
     - high
     - The front end takes ``hresetn`` directly as a synchronous reset, timed
       as an hclk input.
     - bench run ahb_reset
   * - DR-4
     - TAGS chosen by cell count alone. At 96 tags the walk carries
       96 x 64 / 251 = 24.5 B/cycle.
     - medium
     - A floor of 123 tags is derived from the lifetime that the workload
       run measures (257 cycles), TAGS lies between the floor and 128, and it
       is built at 124 (30.89 B/cycle).
     - bench run workload, peak tag occupancy
   * - DR-5
     - The crossing bounds used a flag that the timer rejects, so the SDC
       stops being read at the first crossing.
     - medium
     - Every crossing is bounded by ``set_max_delay -ignore_clock_latency``
       of the destination period with ``set_false_path -hold``.
     - early sign-off check in CI, both modes
   * - DR-6
     - Scoreboard entry freed at beat 7 and given to a new sub-request in the
       next cycle while its second row is in flight. The new tag completes
       falsely and the old one never retires.
     - medium
     - Tag and granule travel with the staging rows, and the entry is freed
       at the tag table arrival.
     - pipeline model, bench run random with full scoreboards, RTL entry
       assertion
   * - DR-7
     - Outline sized before clock tree, hold and repair buffers, which would
       leave the routed layout at 55 to 59% utilization.
     - medium
     - Sized for 54% when routed (first estimate 38,650 um2), final outline
       from the first routed layout. SRAM clocks lead their drivers by about
       50 ps.
     - floorplan script on every routed layout
   * - DR-8
     - core_clk tree with leaf gates. A stock tree of about 300 ps plus a
       gate of 45 to 70 ps exceeds 350 ps, and an own trunk with 72 gates
       reached 84 ps of skew.
     - medium
     - Gates of 16 to 64 flops, every gated net given to the tree builder,
       buffers and layers chosen for insertion, a tree-only trial at the
       floorplan.
     - clock script on the first tree and every later layout
   * - DR-9
     - Idle power with LVT flops and free-running leaf gates, about 2.2 mW
       against 5.6 mW added at full load, 28% (estimate).
     - medium
     - RVT by default, a unit gate above the group gates, and an estimate
       before placement (specification, section 10).
     - power script on the idle and workload runs of every placed netlist
   * - L-1
     - Lanes at full rate with 100 ns channel latency. A drain stall caused
       by a bank conflict is never made up, the stalls add up and the lane
       buffer overflows.
     - high
     - Deadline rule for lane writes, so the drain never stalls and the
       buffer holds at most 8 beats.
     - bench run saturate, RTL assertion that the drain never stalls. With
       the response read always first, saturate stalls the drains of lanes 2
       and 3 while workload still passes.
   * - L-2
     - Two outstanding requests with one source ID cannot be told apart by
       their responses.
     - medium
     - ``xreq_src`` identifies one outstanding request, and the order of
       responses is free.
     - bench port assertion in every run
   * - L-3
     - After a core reset traffic restarts at once with the default hash and
       credit settings.
     - high
     - The port opens only when CTRL.ENABLE is set, which the core reset
       clears, and the credits are loaded then.
     - bench run core_reset
   * - L-4
     - An AHB reset during a write clears the held address or data while
       the core samples them, so another register can be written.
     - high
     - The held address, data and direction are not reset by ``hresetn``.
     - bench run ahb_reset, sweeping the reset phase
   * - C-1
     - Routed clock trees of run 9. Lane registers behind three gate levels
       (unit, store, group) arrive 236 to 248 ps after the lane clock pin at
       SS, against 150 ps, and 120 ps after the capture flops. Core
       registers behind three levels in the tag table, response queue and
       output register, and bank write data arrive up to 402 ps, against
       350 ps, with 93 ps of skew.
     - high
     - Lane gates hang on the lane clock itself (one level) and the flops
       ahead of them get a stand-in buffer. No core register is more than
       two gate levels deep. Each former third-level gate takes the enable
       of the gate it lost as part of its own.
     - clock script on every clock tree, sign-off port skew
