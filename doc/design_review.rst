=================================
Marinera-MPP design review
=================================

1. Findings
===========

The architecture was reviewed before design work by working concrete cases
through it, and the changes that followed were reviewed in the same way. The
clock distribution of runs 13 and 14 was reviewed against the requirements
and its clocking section (C-2 to C-7), the landed block was reviewed for
weak checks and tests (R-a to R-h), and the scan order by clock leaf with the
hold recovery of run 16 was reviewed against the requirements and the
specification (S-1 to S-6). Finding S-7 came from the sign-off of run 17,
the first release run of release 1.1. The outline, floorplan and clock plan
of release 1.2 were reviewed against the requirements and the specification
before their first placement (O-1 to O-5), working the cases of the bank pin
channels, the column loads, the lane trees, the scan hops and the IR drop on
run 18's layout and the new floorplan. Finding O-6 came from the first trial
of run 19. The credit reload of release 1.3 (interface specification, sections
6.3 and 6.4, and the RTL patch) was reviewed before its ECO run by working
the reopen cases through it cycle by cycle in simulation (E-1 to E-6). The
error summary of release 1.5 (interface specification, section 6.6, the RTL
patch and the binding of its gates onto spare cells) was reviewed before its
metal-only ECO run by working its cases through the text, the RTL and the
bound netlist, with a simulation of the two new cones of the bound release
1.4 netlist on 30,000 random patterns against the RTL (M-1 to M-5). No
finding eased a requirement. The findings are
given below, each with its failing case, severity, fix and the test or run
that covers it.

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
     - A floor is derived from the lifetime that the workload run measures
       (257 cycles and 123 tags when TAGS was set, 256 cycles and 122 tags
       from release 1.6), TAGS lies between the floor and 128, and it is
       built at 124 (31.01 B/cycle).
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
   * - C-2
     - Idle power of the band-tap distribution (run 13). 351 unit gate
       copies on 28 taps, with 1,959 um of tap wire, keep switching in idle:
       an estimated 0.71 to 1.07 mW against 0.17 mW of headroom. The power
       script then measured an idle share of 17.76%.
     - high
     - One copy of each unit gate for each column and band (and each six
       parts) on the column net, with gated region buffers below it. Taps
       only where free flops, leaf gates or SRAMs are.
     - power script on run 14 (14.18%) and on every routed run
   * - C-3
     - Enable of a gate copy. The copy's clock arrives 130 to 150 ps before
       the registers that launch its enable, and one enable feeds up to 39
       copies. At the tree stage of run 13 the worst setup slack was
       -366.9 ps at a lane drain copy's enable, with 328 failing endpoints.
     - medium
     - The enable budget (about 680 ps) is stated in the specification, the
       flow repairs these paths at the tree stage, and each run record
       gives the worst setup paths.
     - sign-off setup slack in every run
   * - C-4
     - Hold cost of the scan chains. Chains are stitched by placement before
       the tree forms, so 7,927 of 12,030 core scan hops cross leaves or
       taps and carry 3,452 of run 13's 4,282 hold buffers.
     - medium
     - Fixed in run 16. A stage after the tree stitches the chains again by
       clock leaf, subtree by subtree. On the routed block about 150 hold
       buffers remain on scan hops, against about 4,850 in release 1.0.
     - floorplan check (chain leaves and subtrees), ``make
       check-scan-order-fails``, hold classes in the run records
   * - C-5
     - ECO padding as first specified (every leaf up to 15 ps short of the
       latest port register) would take 497 to 1,570 pad buffers on run 13,
       while the port registers already fall inside sign-off's window.
     - low
     - The specification states the rule that the flow applies: a leaf is
       padded in whole 30 ps steps up to 15 ps short of the latest port
       register.
     - sign-off port skew in every run
   * - C-6
     - Stage table of the first clocking section. Registers were given from
       255 ps while the cells above them arrive from 270 ps, and the SRAM
       leads (55 to 75 ps) did not hold for the lane buffers (18 to 32 ps).
     - low
     - Table taken again from run 14's tree stage, with leads per macro
       type.
     - clock report on every tree stage
   * - C-7
     - Empty taps. One tap of run 13 drove nothing and one drove a single
       load, and all taps are SLVT while the power section called the tree
       LVT below its trunk.
     - low
     - Taps are built only for regions with loads (14 in run 14), and the
       power section names the SLVT trunk, columns and taps.
     - clock stage log of every run
   * - R-a
     - The own check ``flat-timing`` printed a fixed pass and could not fail.
     - low
     - Dropped. The block is one flat level, so no timing across levels
       applies.
     - ``make own-checks``
   * - R-b
     - The integration notes gave 350 ps of core_clk insertion (run 12
       measured 434.2 ps) and named a lane pin order view that was not
       written.
     - medium
     - Every figure names its run, and ``make handoff`` writes the lane pin
       order view.
     - ``make handoff``, ``make check-lane-pins`` in CI
   * - R-c
     - Four mutants survive sign-off's mutant runs: a header gate's clock
       inverted, a header gate's enable inverted, a stage gate open in reset,
       and one term of a lane's bank urgency count stuck at 0.
     - medium
     - A monitor of the lane drains' gated clocks catches the first three
       inside the design. None of the four changes a port or a bench figure,
       so they stay survivors of sign-off's port-level runs.
     - ``make clock-activity`` with its refusal of three faulty RTL copies
   * - R-d
     - RTL assertions fired at the first edges from the random state before
       reset (26 firings in 8 random starts).
     - medium
     - Every check is disabled until its domain's reset has been seen.
     - ``make sim-random-start`` and its refusal of the unqualified checks
   * - R-e
     - The bench's peak_tags read 125 with 124 tags.
     - low
     - It counts tags in use and fails above the built count.
     - bench run workload, ``make sim-peak-tags-fails``
   * - R-f
     - The scan_mode arm of the reset synchronizers had no test.
     - medium
     - core_reset ends with a reset under scan_mode, which must close the
       port at the next edge.
     - bench run core_reset, sign-off coverage
   * - R-g
     - The Murphi counterexamples had no directed bench runs.
     - medium
     - Each has a run from its input in ``tests/cases``.
     - ``make sim-cases``
   * - R-h
     - The timing models leave out exceptions given with ``-to``, so the
       chip times some boundary paths differently from the block.
     - medium
     - The integration notes name the affected ports (``hresetn``,
       ``core_rst_n``) and the bounds that the chip must restate.
     - integration notes, section on the hand-off views
   * - S-1
     - Hold repair turned the scan_in port buffers of chains 11 and 12 into
       delay cells, and the floorplan check, which passed only buffers and
       inverters between a scan pin and its chain, failed chains 11 and 12
       on the repaired layout.
     - high
     - The check passes delay cells on that path as it does in the chain
       trace.
     - ``make check-floorplan`` in CI
   * - S-2
     - With the lane SRAMs' core_clk pins also on the columns, column 1
       drove 33 loads against the fanout limit of 32 in both modes.
     - high
     - The lane SRAMs' core_clk pins stay on the taps, and the clock tree
       stage stops when a column drives more than the limit. Column 1 drives
       32 loads, so one more copy or tap there needs another structure.
     - sign-off electrical check, clock tree stage
   * - S-3
     - The floorplan check held only leaves and top branches together, so an
       order that interleaved two gate copies' leaves (hops that part three
       cells up rose from 10 to 31) still passed.
     - medium
     - The check holds the flops below every clock cell together in each
       chain. It does not judge the arrival order, which needs timing.
     - floorplan check (chain subtrees)
   * - S-4
     - The ECO pads some leaves after the scan order is fixed. Hops into a
       more padded leaf carried about one hold buffer in two, against one in
       a hundred elsewhere.
     - low
     - None. They carry about 25 hold buffers. The specification notes it.
     - hold classes in the run records
   * - S-5
     - The settings said that a hold margin just under 0 pads no end that
       meets hold, while the global route stage inserted 34 hold buffers for
       one miss at -0.1 ps.
     - low
     - The comments give the measured behaviour. The value stays.
     - run 16 record
   * - S-6
     - The specification, the review table, a help text and the tool table
       still described the chains as stitched by placement and the SRAM
       clocks as fed from the taps, and run 16 had no record.
     - low
     - Updated with the run 16 to run 18 records.
     - this table, the specification, sections 8 and 9.1
   * - S-7
     - The scan order stage moved the first cell after each chain's old
       last flop onto the new last flop. On four chains that cell was a
       buffer or inverter that repair had shared with functional logic, so
       four functional nets changed driver: run 17's routed netlist differed
       from the RTL at one output and 108 registers, and every gate-level
       bench run failed. Trials D to L of run 16 had been timed only, and
       CI proved only the placed netlist.
     - high
     - Each tail is cut where the nets stop feeding the scan output alone
       (commit ab567cf). A check compares the stage's DEF with the tree
       stage's: every pin but SI keeps its driver, and only the chains' own
       scan output cells move.
     - ``make check-scan-keep`` and its refusal test in CI, own checks,
       sign-off equivalence of run 18
   * - O-1
     - Column 1 drove exactly the fanout limit of 32 loads in run 18. Mapped
       onto the release 1.2 outline the columns came to 22, 31, 30 and 17
       loads, and moving the group gate clusters by 2 um, as a new placement
       can, put a column over 32 in about half of the cases. The tree stage
       then stops.
     - high
     - Each channel gets a second column buffer in the north band, fed from
       the trunk, which takes the north band's gate copies and taps.
     - tree stage log of runs 19 and 20 (column loads 14 to 22 and 2 to 10)
   * - O-2
     - Five VDD feed points of the sign-off power sources, at y = 183 um,
       lie outside the 180.36 um die of release 1.2 and past the ends of
       their straps.
     - medium
     - The five points are dropped in the same change as the new outline.
       The other 170 points lie on M9 straps of their own net. The
       floorplan check holds every feed point to a strap of its net.
     - ``make check-floorplan`` and ``make check-feed-points-fails`` in CI,
       sign-off IR check of run 20
   * - O-3
     - The IR figure rests on one placement of the bump grid against the
       die, with 0.15 points of margin in run 18 (2.35% of 2.5%). A chip
       that places the copies on another bump offset moves the bumps by up
       to half a pitch from the lane 3 buffer SRAM.
     - medium
     - One IR run with the VDD bumps moved half a pitch east. The
       integration notes give the bump places that the figure holds for.
     - run 19 record (IR with moved bumps)
   * - O-4
     - The specification quoted the settings of the bank row (18.5 um
       channel, 53.94 um pitch, 8.95 um strips), not the placed macros
       (18.70, 54.00, 8.86 and 8.66 um), and gave the north band's average
       density (38.8%) without its middle third (55.0%).
     - low
     - The specification gives the placed figures and the middle third.
     - specification, section 9.2
   * - O-5
     - The settings named SOUTH_BAND and NORTH_BAND as the band heights,
       while they set the bank row's offset and the span of the AHB pins.
     - low
     - The settings comment says what each sets.
     - flow settings
   * - O-6
     - With the north column buffer a BUFx16f like the others, the north
       band's registers arrived 15 to 20 ps before the rest, and the core
       skew at SS rose from 65.8 to 74.4 ps at the repair stage against the
       80 ps limit.
     - medium
     - The north column buffer is a BUFx8 LVT, which brings the north band
       back to the others' mean (skew 55.6 ps at the tree stage).
     - run 19 record, clock report of the release run
   * - E-1
     - Port open, limit 16 loaded. The CTRL clear of step 1 is cut by
       ``hresetn`` and dropped (section 7.2 allows it), STATUS still reads
       DRAINED at 1 while the port is open, CREDIT0 = 4 is written and the
       set changes nothing. Step 5 then read OPEN and LOADED at 1 from the
       earlier opening, while lane 0 still held 16 sub-requests.
     - high
     - A CREDITn write clears LOADED in the RTL, step 2 waits for OPEN at 0
       as well as DRAINED, and step 5 reads CREDITn back.
     - bench run reload_reset (AHB reset cutting the clear, step 1 repeated)
   * - E-2
     - A core reset between the CREDITn write and the set, or one that meets
       the set, opens the port at READY with the reset HASH and CREDITn, and
       step 5 read OPEN and LOADED at 1.
     - high
     - Step 5 also reads CREDITn and READY, and section 7.1 says that a
       CTRL set that meets a core reset opens the port with reset values.
     - bench run reload_reset (core reset before, between, after and
       during the set)
   * - E-3
     - A granule abandoned after an ORDER or OVERFLOW error keeps its tag,
       so IDLE and DRAINED never rise, and software that follows the
       procedure leaves the port closed (run meet_lane shows STATUS 0x13
       after draining). A LIMIT of 0 with a request waiting does the same.
     - high
     - Section 6.4 names both cases and bounds the wait of step 2, after
       which software sets ENABLE again or applies a core reset. The
       definition of drained is kept, since the change keeps the counters at
       any opening with work in flight.
     - bench run reload_limits (LIMIT 0 with a request waiting, recovered
       by a core reset)
   * - E-4
     - ``xreq_ready`` is a flop, so a request is still accepted in the
       cycle in which the port closes, against the text that no request is
       accepted while the port is closed.
     - low
     - The text and the RTL comment say that no request is accepted from
       the cycle after the port closes. Two CTRL writes lie at least 17
       core cycles apart, so the reopen cannot come sooner.
     - bench run reload_limits
   * - E-5
     - A controller returns an extra credit while one is still owed. The
       port takes it as the owed one, DRAINED rises one credit early, and
       EXCESS_CREDIT counts only when the owed credit returns.
     - low
     - Section 6.4 states this outcome of a lane protocol fault.
     - bench run reload_excess (from release 1.4)
   * - E-6
     - The LIMIT field, the text on clearing ENABLE, and the specification's
       reset section and run table still described the load at the first
       opening alone.
     - low
     - The interface specification (sections 6.2, 6.3) and the
       specification (sections 7, 12, 13) were updated.
     - -
   * - M-1
     - The spare flop of STATUS.ERROR hangs on the unit clock's region
       buffer, one cell before the flops behind the error count gates, and
       its scan hop into ``u_regs.stray_count[28]``, inside the run of
       those flops, arrives 45 ps after its clock. Hold of that hop at FF
       was 9.3 ps in the trial sign-off, the worst of the block, against
       the 7 ps target.
     - low
     - The clock is kept and stated in the specification (section 15.3).
       The register now stands at the end of the region buffer's run in
       chain 5, which the floorplan check's chain order also asks for, and
       its hop leads into a flop below another cell. That hop is not among the
       five worst core_clk hold paths of run 27's sign-off at FF (the fifth
       at 13.3 ps), and the flow's own timing gave it 15.5 ps. Being the
       earliest core_clk register, it widens the clock report's core_clk
       skew at SS from 63.8 to 72.1 ps, within the 80 ps limit.
     - sign-off slack at FF in the func and shift modes, run 27
   * - M-2
     - The field table and section 6.6 said that ERROR follows a counted
       event, while an event on a field at 255 is not counted but sets
       ERROR in the RTL.
     - low
     - The text names the four event kinds and says that a saturated field
       sets ERROR too.
     - bench run error_flag, case g
   * - M-3
     - The event in the cycle of the clearing write stood in the list of
       cases that leave the bit as it is, though it sets the bit from 0.
     - low
     - Stated on its own: the bit reads 1 after that write.
     - bench run error_flag, case c
   * - M-4
     - With STATUS cleared first, an event between an ERRn read and its
       clearing write leaves ERROR at 1 with every ERRn at 0, which the
       text did not say. The first draft also promised that software sees
       every event in the other order, which an event between the read and
       the clear of ERRn breaks.
     - low
     - Section 6.6 states both orders and what each can miss.
     - bench run error_flag, case f (ERRn cleared, ERROR kept)
   * - M-5
     - The layout stage's log folder kept a failed session's log beside
       the outputs of a later good run.
     - low
     - The stray log came from a session started by hand outside make.
       The stage's make rule logs every session (eco_connect, eco_route,
       eco_splice, eco_final, with the final counts of route violations and
       wiring faults) in the block's log folder, and a release run starts
       from an empty build folder.
     - make eco-layout

