==================================
Marinera-MPP integration notes
==================================

1. Block
========

Marinera-MPP is one flat hardened block, ``marinera``, with TAGS = 124, in
ASAP7 on a die of 233.82 x 180.36 um. The chip places 32 of them, each between
the crossbar on its north edge and four DRAM channel controllers across the die
to its south. The ports and registers are given in the interface
specification, and the design in the specification. The block delivered is
release 1.6 (run 29 of commit e69afc9): release 1.5's function, with
STATUS.ERROR in the RTL and the tag table's mend that gives the last free
tag to a waiting request, laid out again from synthesis in release 1.4's
outline with the same pins and abstract and with spare cells for metal-only
changes. Sections 3.1 to 3.3 give what changes. The figures of sections 2,
9 and 10 come from run 29.

2. Clocks
=========

The clocks and their sources are given below. All of them are asynchronous to
each other, and the block synchronizes every crossing itself.

==========================  ===============================================  ====================  ====================================
Pin                         Source                                           Frequency             Notes
==========================  ===============================================  ====================  ====================================
``core_clk``                chip clock tree                                  1.125 GHz             pin at the middle of the west edge
``rx_clk0`` to ``rx_clk3``  forwarded by channel controller N with its lane  1.125 GHz, any phase  center-aligned to the lane data
``hclk``                    fabric                                           at most 400 MHz       AHB-Lite, may stop between transfers
==========================  ===============================================  ====================  ====================================

The clock figures of the routed block are given below. Insertion is the
arrival at the latest register of the clock, and skew is the spread over all of
its registers. The mean arrival at the port registers is the point from which
the port budgets of section 4 count, so the chip tree must clock its own
registers at the crossbar, channel and AHB interfaces at that time.

==========================  ======  ==================  ===============  ===============================  ==============================  ===
Clock                       Corner  Insertion           Skew             Mean arrival at port registers   Port register skew (sign-off)   Run
==========================  ======  ==================  ===============  ===============================  ==============================  ===
``core_clk``                SS      301.9 ps            63.1 ps          267.8 ps                         27.1 ps, 619 registers          29
``core_clk``                TT      not measured        not measured     204.7 ps                         24.0 ps                         29
``core_clk``                FF      198.8 ps            50.7 ps          171.1 ps                         24.1 ps                         29
``rx_clk0``                 SS      142.7 ps            5.6 ps           113.5 ps                         10.0 ps, 75 registers           29
``rx_clk1``                 SS      136.1 ps            4.9 ps           113.1 ps                         11.6 ps, 75 registers           29
``rx_clk2``                 SS      136.0 ps            3.4 ps           115.4 ps                         21.6 ps, 74 registers           29
``rx_clk3``                 SS      141.0 ps            5.3 ps           114.9 ps                         14.3 ps, 75 registers           29
``rx_clk0`` to ``rx_clk3``  FF      81.0 to 87.7 ps     2.8 to 4.1 ps    69.5 to 71.0 ps                  6.0 to 11.8 ps                  29
``hclk``                    SS      not measured        not measured     141.4 ps                         93.6 ps, 74 registers           29
``hclk``                    FF      not measured        not measured     85.3 ps                          55.0 ps                         29
==========================  ======  ==================  ===============  ===============================  ==============================  ===

For a lane clock the skew column gives the spread of the data-to-clock arrival
over the 73 capture flops, which the specification limits to 50 ps. The limits
of the specification are 350 ps of core_clk insertion and 80 ps of skew, and
150 ps of lane insertion, all at SS. Sign-off holds the port registers of each
clock within 44.4 ps of their mean arrival (125 ps for hclk). Every figure is
within its limit.

The core_clk and every ``rx_clkN`` must run for at least four cycles while
``core_rst_n`` is 0, and hclk for at least two while ``hresetn`` is 0, because
every register resets synchronously. Each ``rx_clkN`` must run whenever the
block is out of reset, also while its lane carries no beats.

3. Pins
=======

The pins are placed on three edges, as given below. The exact positions are
in the LEF and in the lane pin order view written by ``make handoff``, which
lists every pin of each lane, west to east, with its edge, position, layer
and lane.

=====  ==============================================================================================
Edge   Pins
=====  ==============================================================================================
South  the four lanes in channel order, lane 0 at the west end, on M5
North  ``xreq_*`` and ``xrsp_*``, on M5
West   ``scan_*`` in the lowest 40 um, ``core_clk`` and ``core_rst_n`` at mid height, ``h*`` in the highest 44 um, on M4
East   none
=====  ==============================================================================================

Within lane N the 73 data and sideband pins and the forwarded clock form one
group on a 0.096 um pitch. From west to east the group holds ``rx_dataN[0]``
to ``rx_dataN[35]``, ``rx_clkN``, ``rx_dataN[36]`` to ``rx_dataN[63]`` and
``rx_sideN[0]`` to ``rx_sideN[8]``, so the forwarded clock has 36 pins to its
west and 37 to its east. The channel request pins of the lane (``creqN_valid``,
``creqN_id``, ``creqN_addr`` and ``creqN_credit``) lie east of the group, in
the order that the view gives. The positions along the south edge, measured
from the south-west corner of the die, are given below.

====  ======================  ==============  ======================  ===
Lane  Data and sideband (um)  rx_clkN (um)    Channel request (um)    Run
====  ======================  ==============  ======================  ===
0     28.236 to 35.244        31.692          51.756 to 57.900        20
1     86.220 to 93.228        89.676          94.284 to 115.884       20
2     144.108 to 151.116      147.564         152.172 to 156.780      20
3     201.996 to 209.004      205.452         210.156 to 214.764      20
====  ======================  ==============  ======================  ===

Route each lane from its controller as a matched group. The 73 data and
sideband wires and ``rx_clkN`` must have the same length, layers and via
count, so that the data stays centered on the forwarded clock at the pins.
The block's budget counts from its pins, where data and sideband must be valid
from 300 ps before to 300 ps after each rising edge of ``rx_clkN``. Any
mismatch of the group outside the block comes out of that window. The lane
tree inside the block then holds the capture flops to the spread given in
section 2.

3.1 Changes from release 1.5
----------------------------

Release 1.6 gives the last free tag to a waiting request. With gaps between
requests, release 1.5 held at most TAGS - 1 requests, and a tag retired
while none was free was offered only after a second one retired (interface
specification, section 6.8). Every register, field and reset value is the
same. STATUS.ERROR is now part of the RTL, and the block is laid out again
from synthesis, so every cell, wire and mask is new, the clock tree
included, and the ERROR register is one of the scan flops of ``u_regs``.
The abstract (LEF) and the lane pin order are compared line by line with
release 1.4's, which release 1.5 kept, when the hand-off views are written,
and are equal, so the chip's floorplan and the abstract built on it need no
change. The timing models, netlist, SPEF and GDS are new, and the chip must
take them all from the same run. The block keeps its 1,053 spare cells for
a later metal-only change, none of them in use.

3.2 Changes from release 1.4
----------------------------

Release 1.5 is a metal-only change of release 1.4: STATUS gains bit 5,
ERROR, which any error event of the kinds that ERRn counts sets and a word
write of 1 clears (section 6 and the interface specification, section 6.6).
Every cell of release 1.4 keeps its master and place, so the base layers,
the abstract (LEF), the lane pin order, the die, the core and the supply
straps are unchanged, and the chip floorplan and the abstract built on it
need no change. The change is made with 42 of the block's spare cells and
new wiring on M2 to M4. The masks that change are M2, M3, M4, V1, V2 and V3;
every other mask, M1 and V4 to M9 included, is equal to release 1.4's, from
a layer-by-layer comparison of the two GDS files (``masks.txt`` of the
hand-off). A chip built on release 1.4 takes release 1.5 with those six new
masks. The timing models, netlist, SPEF and GDS are new, and the chip must
take them all from the same run.

3.3 Changes from release 1.3
----------------------------

Release 1.4 is release 1.3's function, with the credit reload in the RTL,
laid out again from synthesis in release 1.3's outline with its floorplan,
clock structure, scan order rule and power grid. The abstract (LEF) and the
lane pin order are compared line by line with release 1.3's when the
hand-off views are written and are equal, so the chip's floorplan and the
abstract built on it need no change, and software sees no change. The
timing models, netlist, SPEF and GDS are new, and the chip must take them
all from the same run.

The block now holds spare cells for metal-only changes, in clusters spread
over every region of the floorplan (specification, section 14). They are
named ``spare_<region>_<cluster>_<type>_<k>``, with their tie cells
``spare_tie<level>_<region>_<cluster>``, and sit inside the block's rows,
so the chip sees them only as cells of the netlist with tied inputs and open
outputs. Every spare register has its clock tied, so it is no clock sink and
stands in no scan chain. The table gives the clusters of each region.

============================  ============================================  ========
Region                        Place                                         Clusters
============================  ============================================  ========
``lane0`` to ``lane3``        lane slices below the bank row, west to east  4 each
``channel0``                  pin channel of bank pair 0                    6
``channel1`` to ``channel3``  pin channels of bank pairs 1 to 3             2 each
``north_west``                north band, west third                        3
``north_middle``              north band, middle third                      5
``north_east``                north band, east third                        3
============================  ============================================  ========

Each cluster holds 24 gates (LVT inverters, buffers, NAND2, NOR2, AOI21,
OAI21, AOI22, OAI22) and one RVT scan flop. A metal-only change makes a new
release of the block with new views, and the chip floorplan and abstract
stay as they are.

3.4 Changes from release 1.2
----------------------------

Release 1.3 is a functional ECO on release 1.2's routed database. Its
abstract (LEF) and lane pin order are those of release 1.2, compared line by
line when the hand-off views are written, and its die, core, pins and
supply straps are unchanged, so the chip's floorplan and the abstract built
on it need no change. The timing models change only where the new logic
sits, inside the block. For software, STATUS gains bits 3 (DRAINED) and 4
(LOADED) and reads 0x0000_000C after a core reset, and the credit limits can
be changed without a core reset (section 6).

3.5 Changes from release 1.1
----------------------------

Release 1.2 keeps the ports, the edges and the order rules of release 1.1
in a smaller outline, so the chip's floorplan must take the new LEF and
change as given below. Every pin position is the pin placer's within the
rules above, so pins other than the lane groups' order are not kept in
place, and the chip must route to the positions of the release 1.2 LEF.

=====================================  ================================  ================================
Item                                   Release 1.1 (run 18)              Release 1.2 (run 20)
=====================================  ================================  ================================
Die                                    238.16 x 184.16 um, 43,860 um2    233.82 x 180.36 um, 42,172 um2
Core                                   236 x 182 um                      231.66 x 178.2 um
Lane slice (a quarter of the core)     59.0 um                           57.9 um
Lane N rx group, first pin             28.91, 87.95, 146.89, 205.93 um   0.67, 1.73, 2.78, 3.94 um further
                                                                         west for lanes 0 to 3
``core_clk``, ``core_rst_n``           91.12 um up the west edge         89.20 um up the west edge
``h*``                                 139.1 to 172.0 um up              135.4 to 178.2 um up
``scan_*``                             2.1 to 41.0 um up                 2.1 to 41.0 um up
``xreq_*``, ``xrsp_*``                 2.0 to 236.1 um along the north   2.0 to 180.7 um along the north
M9 supply straps (pins)                32 VDD, 33 VSS                    32 VDD, 32 VSS, same offsets
=====================================  ================================  ================================

A chip that abutted release 1.1 copies on their die pitch must close up by
4.34 um east to west and 3.80 um north to south, or fill the space. The
lane groups keep their order, pitch and layer, so the matched routes from
the channel controllers keep their shape and move with the lane groups.

4. Port budgets
===============

The block is timed with the budgets below, and the chip must meet them. Each
figure is an input or output delay outside the block, in ps. Core and AHB
budgets count from the mean clock arrival at the port registers (section 2).
The lane budget counts from the ``rx_clkN`` pin in the ``func`` mode, and from
the mean arrival at the capture flops in the ``shift`` mode, where the tester
drives the lanes.

======================================================  ===========  ================  ================  ================  ================
Ports                                                   Clock        func input        func output       shift input       shift output
======================================================  ===========  ================  ================  ================  ================
``xreq_*``, ``xrsp_*``                                  core_clk     0 to 400          0 to 400          0 to 400          0 to 400
``creqN_valid``, ``creqN_addr``, ``creqN_id``           core_clk                       0 to 490                            0 to 490
``creqN_credit``                                        core_clk     0 to 490                            0 to 490
``rx_dataN``, ``rx_sideN``                              rx_clkN      300 to 589                          300 to 589
``h*``, ``hresetn`` included                            hclk         0 to 1,250        0 to 1,250        0 to 1,250        0 to 1,250
``scan_in[k]``, ``scan_out[k]``                         chain clock  0 to 400          0 to 400          0 to 3,000        0 to 3,000
======================================================  ===========  ================  ================  ================  ================

The clocks of the two modes are given below. Every input is driven by a
BUFx4_ASAP7_75t_R and every output loads 4 fF in both modes.

==========================  ========  ===========  ========================
Clock                       func      shift        Setup, hold uncertainty
==========================  ========  ===========  ========================
``core_clk``, ``rx_clkN``   888 ps    10 ns        25 ps, 10 ps
``hclk``                    2.5 ns    10 ns        75 ps, 10 ps
==========================  ========  ===========  ========================

``core_rst_n`` has no port budget. It is asynchronous, and the block bounds
its path from the pin into every reset synchronizer to 888 ps, with no hold
check. The chip only has to assert it for the time given in section 2.
``scan_en`` and ``scan_mode`` are constant in each mode.

5. Resets
=========

Both resets are held at 0 at power-on, with every clock running for the times
given in section 2. They are independent and can be released in either order.
``hresetn`` must be released on an hclk edge, as AHB requires, and
``core_rst_n`` may be released at any time.

After ``core_rst_n`` rises the port keeps a quiet window. It drops every beat
that a drain takes and every credit return without a count until no drain has
taken a beat for 512 consecutive core cycles (455 ns), and only then sets
STATUS.READY. A drain takes a beat up to 8 core cycles after it reaches the
pins, so READY rises 512 to 520 core cycles after the later of the reset
release and the last beat at the lane pins, and a beat that reaches the pins
in the last 8 cycles before READY rises is checked as a beat after the window.
``xreq_ready`` and every ``creqN_valid`` stay 0 in the window, and AHB accesses
are served.

A core reset during operation loses every accepted request, may cut a
response short without ``xrsp_last``, and resets every register and counter.
An AHB access in progress completes after the core leaves reset, or during
the reset with its result from before it if the core performed the access
before the reset took effect. An AHB reset alone affects only the transfer in
progress, and traffic goes on. The outcomes at every port are given in the
interface specification, section 7.

6. Programming
==============

After every core reset, software programs the port in the order below. Each
access takes about five hclk wait states.

1. HASH (for example 0x40, hashed with 16 stripes a group).
2. CREDIT0 to CREDIT3, each the depth of its controller's request queue.
3. CTRL.ENABLE = 1. This can be written during the quiet window.
4. Wait for STATUS.OPEN.

The port opens in the first cycle in which ENABLE and READY are both 1. The
credit counters are loaded from CREDITn.LIMIT in that cycle, and
``xreq_ready`` can rise in the next. Clearing CTRL.ENABLE stops new requests
only. Queued sub-requests are still sent and accepted requests complete. A
LIMIT of 0 stops its channel.

From release 1.3 on, software can change the credit limits without a core
reset. It clears CTRL.ENABLE, reads STATUS until OPEN is 0 and DRAINED is 1,
writes CREDITn, sets CTRL.ENABLE, and reads STATUS and CREDITn back: OPEN and
LOADED at 1 with the written values show that the counters took them. An
opening while work or credits are still out keeps the counters, and LOADED
then reads 0. The wait for DRAINED should be bounded, because a granule
abandoned after a lane error, or a request waiting on a LIMIT of 0, keeps the
port from draining until a core reset. The interface specification gives the
procedure and every case around it (section 6.4).

From release 1.5 on, one STATUS read tells software whether any lane has
seen an error: STATUS.ERROR is 1 after any stray beat, beat out of order,
beat lost to a full lane buffer or excess credit, also on a field already at
255. Software that finds it at 1 reads the ERRn registers it needs, writes
each of them to clear its counts, and then writes 0x0000_0020 to STATUS to
clear ERROR. An event that comes after an ERRn clear and before the STATUS
write stays in its count while ERROR reads 0, so software that must learn of
every event writes STATUS first and then reads and clears the ERRn
registers. Writes of 0 to bit 5, writes of another size and an AHB reset
leave ERROR as it is, and a core reset clears it. STATUS still reads
0x0000_000C after a core reset.

7. Channel controllers
======================

Each controller must follow the lane rules of the interface specification,
sections 4 and 5. In particular it must:

* set its CREDITn.LIMIT to the depth of its request queue (1 to 63), and return
  a credit whenever a sub-request leaves that queue,
* return every sub-request exactly once, on its own response lane, with the
  entry that the sub-request carried, its eight beats in order and no other
  granule's beats between them,
* keep ``rx_clkN`` running.

The controllers are not reset with the port. After a core reset of the port,
a controller must return or drop every sub-request that it still holds, and
return or drop its credits, within the port's quiet window. Once all lanes
have been quiet for the window, no beat or credit of an old sub-request may
arrive. Before the port opens such a beat is counted STRAY and such a credit
EXCESS_CREDIT, and after it opens they would be taken as the data or credit of
a new sub-request. The controller's own queue must be empty by then, so that
LIMIT credits are free when the port opens.

8. Source IDs
=============

``xreq_src`` identifies one outstanding request. The crossbar must not reuse a
source ID until the beat with ``xrsp_last`` of its previous request has been
accepted. Responses come back in any order. A core reset loses every
outstanding request and may cut a response short, so the crossbar treats every
source ID as free after it.

9. Scan
=======

The block has 16 scan chains, each inside one clock domain, on ``scan_in[k]``
and ``scan_out[k]``. Chains 0 to 10 are on core_clk, chain 11 + N on
``rx_clkN`` with the capture flops of lane N, and chain 15 on hclk. In
functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are 1
and the tester drives every clock at 100 MHz. ``scan_mode`` passes
``core_rst_n`` straight to the core and lane registers. Synchronizer flops are
not on any chain.

The chains are stitched once the clock trees stand, in the order of the
clock tree: the flops of one clock leaf are consecutive, and a chain passes
from leaf to leaf along the tree, so that a shift hop crosses between leaves
only where they are neighbours. The core_clk chains hold 1,051 to 1,144
flops each, the lane chains 603 each and the hclk chain 74 (run 29). No
spare register is on a chain (section 3.3). The
order of every chain is in the routed netlist of the hand-off, from its
``scan_in`` bit through the SI pins to its ``scan_out`` bit, and the pattern
generator must take it from there. Release 1.0 stitched the chains by
placement, and every release places its flops anew, so the order differs
from release to release and the patterns must be generated again for each.

10. Power
=========

The supply pins are the M9 straps of the block's M8 and M9 mesh, 1.8 um wide
on a 7.2 um pitch for each rail, and the chip grid must connect to every one of
them. Signals stay on M1 to M7.

The power of the routed block at SS is given below. The standard-cell figures
come from the idle power share check, which takes the activity of the
workload and idle bench runs on the routed netlist with its extracted
parasitics. The sign-off figure comes from sign-off's own power check on the
workload run. The kit's SRAM views are stand-ins whose power hardly follows
activity, so the SRAM figures are budgets rather than measurements, and the
chip must use the power of its own SRAMs in their place.

==========================================================  ===============  ===========  ===
Part                                                        Workload         Idle         Run
==========================================================  ===============  ===========  ===
Standard cells                                              16.57 mW         2.41 mW      29
Standard cells, clock nets                                  5.66 mW          1.72 mW      29
Standard cells, leakage                                     0.37 mW          0.40 mW      29
SRAMs, the specification's budget (8 x 3 mW, 4 x 1.5 mW)    30 mW            not given    none
Whole block, sign-off (SRAMs counted at 81.7 mW)            97.1 mW          not run      29
==========================================================  ===============  ===========  ===

Idle power is 14.55% of the full-load standard-cell power, against the
specification's limit of 15%. The spare cells leak about 5 uW of it
(specification, section 14.7). The lane clocks keep running while their lanes
are idle, so the lane trees count in the idle figure.

The static IR drop of the block is limited to 2.5% per rail at SS (15.75 mV
at 0.63 V). The block's own drop is given below.

====  ====================  ====================================================  ===
Rail  Drop at SS            Worst point                                           Run
====  ====================  ====================================================  ===
VDD   2.24%, 14.1 mV        lane 3 buffer SRAM, (226.66, 20.4) um                 29
VSS   2.06%, 13.0 mV        lane 3 buffer SRAM, (226.66, 20.4) um                 29
====  ====================  ====================================================  ===

VDD sets the block's share, 2.24 of the 2.5 points, at the lane buffer SRAM in
the south-east corner, where the lane SRAMs draw the most power for their
width. The figure is static, with the SRAMs at their budget and ideal supplies
at the feed points below. The drop of the chip grid and bumps to those points
adds to it.

Each rail is fed by bumps on a grid of 43.2 um across and 50 um up,
staggered between the rails. Each bump is a 16 um pad on one M9 strap and is
taken as five points 4 um apart along the strap. The pad centres are given
below, and the chip must feed the straps at these places, or more densely,
for the figure to hold. The grid keeps its place from the die's south-west
corner as in release 1.1, so the north row of VDD pads reaches 2.6 um past
the smaller die and feeds it at four points each. With every VDD bump moved
21.6 um east instead, the drop was 1.56% on VDD and 2.06% on VSS (run 19,
on a layout with the same grid).

====  =============================================  ==========================
Rail  x (um)                                         y (um)
====  =============================================  ==========================
VDD   30.28, 73.48, 116.68, 159.88, 203.08           25, 75, 125, 175
VSS   48.28, 91.48, 134.68, 177.88, 221.08           50, 100, 150
====  =============================================  ==========================

11. Hand-off
============

The views below are produced by ``make handoff RUN=N`` in
``build/marinera/handoff``, all from the routed layout of run N at one
commit with no local changes. ``MANIFEST`` records that run and commit with
the size and SHA-256 of each view, and ``make handoff`` checks that the LEF
pins, the netlist ports, the pins of every Liberty file and the ports of
both SDC files are one set, with the same directions and bus widths. It
also compares the abstract and the lane pin order with release 1.4's, line
by line, and fails on any difference.

===============  ===========================================================================
View             Contents
===============  ===========================================================================
GDS              routed block, with the SRAMs as empty cells that take their own layouts
LEF              abstract with pins, full blockages and the M9 supply straps as pins
Lane pin order   every lane pin, west to east, with edge, position, layer and lane
Liberty          timing models, ``func`` mode at SS, TT and FF, ``shift`` mode at SS and FF
Netlist          routed Verilog netlist with scan chains, without fillers and taps
SPEF             extracted parasitics at SS and FF, each from its corner's own session
SDC              constraints of the ``func`` and ``shift`` modes, standing alone
===============  ===========================================================================

The SDC of each mode is read on the routed block at SS with the clock trees
built and written back by the timer, so each port budget names its reference
register and the file sources nothing. Its header gives the run and commit
that wrote it and the written reason of every exception. The reference
registers are chosen at SS, and at FF the core_clk reference lies a few ps
before the mean arrival (about 9 ps in run 12). The two SPEF files carry the
same values, because the kit has one set of RC rules for every corner.

The timing models are given below. Each file holds the library of its own
name, so the chip can load the models of both modes side by side.

=========================  =====  ======  ==============================================
File                       Mode   Corner  Parasitics
=========================  =====  ======  ==============================================
``marinera_SS.lib``        func   SS      extracted in its session, ``marinera_SS.spef``
``marinera_TT.lib``        func   TT      extracted in its session
``marinera_FF.lib``        func   FF      extracted in its session, ``marinera_FF.spef``
``marinera_shift_SS.lib``  shift  SS      the extraction of ``marinera_SS.lib``
``marinera_shift_FF.lib``  shift  FF      the extraction of ``marinera_FF.lib``
=========================  =====  ======  ==============================================

Each model is written by the layout tool in a session of its own, because
with several corners loaded a fast model takes slow clock-to-output times.
It is written from the constraints of its mode without the driving cell of
the inputs, which the model would otherwise add into every arc from an
input. Paths through the SRAMs are estimates, because the SRAM views are
typical only and are derated by 10% instead.

The ``shift`` models time the block as the tester runs it (section 9), with
the shift clocks of section 4 and ``scan_en`` and ``scan_mode`` held at 1 by
case analysis. Each ``scan_in`` and ``scan_out`` bit has its arcs to the clock
of its chain, and the functional ports keep their arcs. Test-mode timing at
the chip uses the ``shift`` models and functional timing the ``func`` models.
Release 1.0 was handed off before the ``shift`` models were added, so its
views hold the ``func`` models alone.

``make handoff`` checks every model against the SDC of its mode and the
netlist. The model must carry the library name of its file, must have been
written under the clocks, case analysis and port budgets of its mode with the
driving cell left out, must mark every clock pin as a clock with its tree
delays, and must hold no arc on a pin held by case analysis. Every other pin
must have its arcs to the clock of its own budget, unless it has no load or
is tied.

The timer leaves out every exception given with ``-through`` or ``-to`` when it
writes a model. In the ``func`` constraints these are the bounds and hold
exclusions between clocks (``-from`` a clock ``-to`` a clock) and the bound on
``hresetn`` into core_clk. The ``shift`` constraints hold the same exceptions
at the shift period, and the ``shift`` models lose them in the same way. The
exceptions on ``core_rst_n`` are given with ``-from`` alone and stay in the
model. The crossings between clocks lie wholly inside the block, so the model
holds no arc for them and loses nothing there. One boundary path is affected:

* ``hresetn`` into the reset synchronizer of the core side of the AHB
  handshake, on core_clk. The block bounds it to 2,138 ps (the AHB budget of
  1,250 ps and one core period), ignoring clock latency, with no hold check.
  The model times it as an ordinary path from hclk to core_clk, with setup and
  hold, so it is tighter than the block and can show a false failure. The chip
  must bound this path, from its ``hresetn`` source into the block's core_clk
  registers, by a maximum delay of 2,138 ps that ignores clock latency, and
  exclude it from hold checks, as the block's ``func`` constraints do. In the
  ``shift`` mode the bound is 11,250 ps (the AHB budget and one shift period).

``core_rst_n`` has setup arcs to core_clk and every ``rx_clkN`` and no hold
arcs in the models. Its bound of one clock period without clock latency cannot
be carried by an arc, so the chip restates it as well. ``xreq_addr[5:0]``,
``haddr[1:0]``, ``htrans[0]`` and ``hwdata[31:7]`` have no load and no arcs,
``hresp`` is tied low, and ``scan_en`` and ``scan_mode`` have no arcs because
the models hold them by case analysis.

12. Open items
==============

The sign-off pending list is empty at release 1.6: run 29 meets every
check of sign-off and every target of the specification that the
project's own checks measure, with the routed layout at 53.7% of the core,
spares included. Items that stay open without a limit are given below.

===============================================  ======================================================================
Item                                             State
===============================================  ======================================================================
Three mutants survive sign-off's mutant runs     The specification (section 12.1) shows them equivalent at the ports,
                                                 mutant 102 only from a reset start; the drain clock monitor catches it.
Timing models                                    The ``-to`` exceptions are not carried (section 11).
Window clock power while the port is closed      No power run closes the port, so no figure includes its 18 registers.
Spare registers in a metal-only change           Tried once, in release 1.5 (specification, section 15.3). The register
                                                 had no stand-in for a clock gate, so its clock came one cell early.
Tag count                                        TAGS is 124, two over the floor of 122 that the lifetime measured on
                                                 release 1.6 gives (specification, section 5.2).
===============================================  ======================================================================
