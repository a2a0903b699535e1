==================================
Marinera-MPP integration notes
==================================

1. Block
========

Marinera-MPP is one flat hardened block, ``marinera``, with TAGS = 124. The
chip places 32 of them, each between the crossbar on its north edge and four
DRAM channel controllers across the die to its south. The ports and registers
are given in the interface specification, and the design in the
specification.

2. Clocks
=========

The clocks and their sources are given below. All of them are asynchronous to
each other, and the block synchronizes every crossing itself.

==========================  ===============================================  ====================  ===================================================================
Pin                         Source                                           Frequency             Notes
==========================  ===============================================  ====================  ===================================================================
``core_clk``                chip clock tree                                  1.125 GHz             434.2 ps of insertion at SS to the latest register (run 12)
``rx_clk0`` to ``rx_clk3``  forwarded by channel controller N with its lane  1.125 GHz, any phase  center-aligned to the lane data
``hclk``                    fabric                                           400 MHz               AHB-Lite
==========================  ===============================================  ====================  ===================================================================

The core_clk insertion misses the specification's target of 350 ps and is
open on the sign-off pending list.

The core_clk and every ``rx_clkN`` must run for at least four cycles while
``core_rst_n`` is 0, and hclk for at least two while ``hresetn`` is 0, because
every register resets synchronously.

3. Pins
=======

The pins are placed on three edges, as given below. The exact positions are
in the LEF and in the lane pin order view written by ``make handoff``.

=====  =================================================================================================================
Edge   Pins
=====  =================================================================================================================
South  channel request and response lanes, lane 0 at the west end to lane 3 at the east end, each in its own 56 um slice
North  ``xreq_*`` over the splitter, then ``xrsp_*`` to the east
West   ``scan_*``, ``core_rst_n``, ``core_clk`` at the middle of the edge and the AHB-Lite pins, south to north
East   none
=====  =================================================================================================================

Within the slice of lane N the pins run west to east as ``creqN_valid``,
``creqN_id``, ``creqN_addr``, ``creqN_credit``, ``rx_sideN[8:0]``,
``rx_dataN[63:37]``, ``rx_clkN``, ``rx_dataN[36:0]``. The forwarded clock
therefore sits in the middle of its 73 data and sideband pins. Route each lane
from its controller as a matched group, so that the center alignment of the
data to ``rx_clkN`` holds at the pins.

4. Port budgets
===============

The block is timed with the budgets below, and the chip must meet them. The
interface specification, section 8, gives them as input and output delays.

* crossbar ports, 400 ps of input and output delay outside the block,
* channel request lanes and credit returns, 490 ps of input and output delay,
  because the controllers sit across the die,
* response lanes, data and sideband valid from 300 ps before to 300 ps after
  each ``rx_clkN`` edge at the pins,
* AHB-Lite, 1.25 ns in and out.

5. Channel controllers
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
return or drop its credits, within the port's quiet window. The port drops
everything that arrives until no beat has arrived on any lane for 512 core
cycles (455 ns), and only then opens. Once all lanes have been idle that long,
no beat or credit of an old sub-request may arrive, because it would be taken as
the data or credit of a new one. The controller's own queue must be empty by
then, so that LIMIT credits are free when the port opens.

6. Programming
==============

After every core reset, software programs the port in this order:

1. HASH (for example 0x40, hashed with 16 stripes a group),
2. CREDIT0 to CREDIT3,
3. CTRL.ENABLE = 1,
4. wait for STATUS.OPEN.

The credit counters are loaded when the port opens, so a later CREDITn write
has no effect until the next core reset, which restores 0x10. Clearing
CTRL.ENABLE stops new requests only.

7. Source IDs
=============

``xreq_src`` identifies one outstanding request. The crossbar must not reuse a
source ID until the beat with ``xrsp_last`` of its previous request has been
accepted. Responses come back in any order. A core reset loses every
outstanding request and may cut a response short, so the crossbar treats every
source ID as free after it.

8. Scan
=======

The block has 16 scan chains, each inside one clock domain, on ``scan_in[k]``
and ``scan_out[k]``. Chains 0 to 10 are on core_clk, chain 11 + N on
``rx_clkN`` with the capture flops of lane N, and chain 15 on hclk. In
functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are 1
and the tester drives every clock at 100 MHz. ``scan_mode`` passes
``core_rst_n`` straight to the core and lane registers. Synchronizer flops are
not on any chain. The SDC of each mode is part of the hand-off.

9. Power
========

The supply pins are the M9 straps of the block's M8 and M9 mesh, 1.8 um wide
on a 7.2 um pitch for each rail, and the chip grid must connect to every one of
them. Signals stay on M1 to M7. The block
keeps its static IR drop within 2.5% per rail at SS, measured from its M9
straps, with 3 mW for each 256x128 SRAM and 1.5 mW for each 64x64 SRAM. The
drop of the chip grid to those straps adds to this share. In run 12 the
sign-off power at SS on the workload is 98.3 mW, of which 82.0 mW is
counted for the SRAMs, and the drop is 2.35% on VDD and 2.09% on VSS.

10. Hand-off
============

The views below are produced by ``make handoff`` in ``build/marinera/handoff``,
all from the layout of one full run.

===============  ===========================================================================
View             Contents
===============  ===========================================================================
GDS              routed block; the SRAMs are empty cells that take their own layouts
LEF              abstract with pins, full blockages and the M9 supply straps as pins
Liberty          timing model at SS, TT and FF, each written in a session of its own
Netlist          routed Verilog netlist with scan chains, without fillers and taps
SPEF             extracted parasitics; the kit has one set of RC rules for every corner
SDC              constraints of the ``func`` and ``shift`` modes
===============  ===========================================================================

The timing models are written from the ``func`` constraints without the
driving cell of the inputs, which the model would otherwise add into every
arc from an input. Path exceptions with ``-through`` or ``-to`` are left out
of the models, so the models can be tighter than the block.
