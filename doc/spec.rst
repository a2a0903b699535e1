==========================
Marinera-MPP specification
==========================

1. Design
=========

Marinera-MPP is the read port between a GPU crossbar and four DRAM channel
controllers. It splits each crossbar request of one to four 64-byte granules
into granule sub-requests, hashes every granule onto one of four channels,
tracks the sub-requests while they are out, takes the returned data from four
source-synchronous lanes, reassembles it in SRAM and returns each completed
response on a 256-bit port. The chip holds 32 such ports. The block is one flat
hardened level, ``marinera``, in ASAP7 at 1.125 GHz, with about 50,000 placed
cells and 12 SRAMs.

A request enters on the north edge, is registered, given a tag and hashed, and
its granules are queued by channel. They leave on the south edge on four
credit-based channel request lanes. Returned beats enter on the south edge,
cross into the core clock through a lane elastic buffer, are assembled into
256-bit rows and written into four reassembly banks in the middle of the die.
When every granule of a tag has arrived, the tag is queued for the response
port, its rows are read out in order and the tag is freed. The floorplan
follows this flow in three bands, south to north.

The ports, their protocols and the register map are given in the interface
specification. The design has the parameters below.

===============  =====  =================================================
Parameter        Value  Notes
===============  =====  =================================================
``TAGS``         124    accepted range 96 to 128, floor 122 (section 5.2)
``TAG_BITS``     7      ``$clog2(TAGS)``
``SCAN_CHAINS``  16     section 8
===============  =====  =================================================

2. Units and pipeline
=====================

Every unit is one module in one file. The table lists the units and their
storage.

=======================  =======  =================================================================================================  =============================
Module                   Clock    Function                                                                                           Storage
=======================  =======  =================================================================================================  =============================
``marinera``             all      top level, pins and reset synchronizer of the core                                                 none
``mpp_splitter``         core     input register, tag allocation, four ``mpp_hash``, collision arbitration onto four channel queues  flops
``mpp_hash``             core     channel of one granule, linear or hashed                                                           none
``mpp_tag_table``        core     TAGS entries, free list, completion detection                                                      flops
``mpp_scoreboard`` (x4)  core     32 entries a channel, entry to tag and granule                                                     flops
``mpp_chreq`` (x4)       core     credit counter and output registers of one channel request lane                                    flops
``mpp_lane_rx`` (x4)     rx_clkN  capture flops, buffer write port, 64 x 8 sideband store, Gray write pointer                        ``mpp_lane_buffer`` and flops
``mpp_lane_drain`` (x4)  core     pointer synchronization, buffer read, beat checks, two staging rows                                flops
``mpp_bank_ctrl``        core     bank arbitration and registered bank ports                                                         flops
``mpp_reasm_bank`` (x4)  core     one 256-bit bank of two ``mpp_sram_256x128`` and its read register                                 2 SRAMs
``mpp_response``         core     completion queue, row reads, output queue, response port                                           flops
``mpp_ahb``              hclk     AHB-Lite front end and its side of the handshake                                                   flops
``mpp_regs``             core     registers, counters, quiet window, core side of the handshake                                      flops
=======================  =======  =================================================================================================  =============================

The wrappers ``mpp_sync``, ``mpp_reset_sync``, ``mpp_clock_gate``,
``mpp_sram_256x128`` and ``mpp_lane_buffer`` hold the synchronizers, clock gates
and SRAMs.

2.1 Request path
----------------

An accepted request is held in the input register while a tag is taken from
the free list and the source and length are written into the tag table. In the
next cycle four ``mpp_hash`` instances give the channel of every granule, and
the hashed request moves to a stage register. Each cycle every channel queue
(four entries of granule address, tag and granule index) takes at most one of
its granules, lowest granule index first. The stage and the input register hold
until every granule is queued.

Each ``mpp_chreq`` sends the head of its queue when its credit counter is
non-zero, its scoreboard has a free entry and the quiet window is over. It
allocates the entry (entry to tag and granule) and registers ``creqN_valid``,
``creqN_addr`` and ``creqN_id``.

The tag table keeps for each tag the source (10 bits), the length (2 bits), a
mask of arrived granules and a busy flag. In every cycle it takes one
allocation, up to four granule arrivals (possibly for one tag) and one
retirement. A tag is complete when granules 0 to ``len`` have all arrived. Up to
four tags complete in one cycle, each exactly once. The next free tag is the
lowest tag that is neither busy nor offered nor being allocated, found by a
binary tree over the busy flags, and it is given from a register. A tag
retired in a cycle can be found from the next cycle on. ``xreq_ready`` is a
register, set from the next value of the offer register, so it is 1 in a
cycle exactly when a tag is offered in it, and all TAGS tags can be in use at
once. Which free tag is given is not visible at the ports.

2.2 Return path
---------------

``mpp_lane_rx`` captures the 73 data and sideband pins on every ``rx_clkN``
edge. A valid beat is written into the lane buffer at the write pointer, its
entry and beat number into the sideband store, and the 7-bit Gray write pointer
advances on the same edge. A beat that finds the buffer full is dropped and
counted in a 4-bit Gray counter.

``mpp_lane_drain`` synchronizes the write pointer, reads the buffer and the
sideband store, and checks each beat. At beat 0 it looks up the tag and granule
in the scoreboard. They travel with the two 256-bit staging rows, each of which
also carries its row number. A full row requests its bank write, and when the
second row of a granule has been granted, the drain sends the tag table arrival
and releases the scoreboard entry.

The entry is not read after beat 0, but it stays busy until the arrival. This
keeps a new sub-request from reusing it while rows of its granule are still in
flight (DR-6). An RTL assertion checks that an entry is never allocated while
busy and never released while free.

The reassembly store has four banks of 256 rows of 256 bits. Tag t owns rows
r = 0 to 7, and row r holds response bytes 32r to 32r+31. Beats 0 to 3 of
granule g therefore go to row 2g and beats 4 to 7 to row 2g+1, with beat b at
bits 64(b mod 4) upward. Row r of tag t lies in bank (t + r) mod 4 at bank row
{t, r[2]}. Consecutive rows and consecutive tags fall in different banks, so
one-granule traffic loads every bank equally.

2.3 Bank arbitration
--------------------

Each bank serves one access a cycle. A lane with a full staging row offers its
write with a slack of 3 minus the number of beats already in its other staging
row. The slack is the number of cycles the write can still wait before the
drain would have to stop. Writes to a bank are granted earliest deadline first
(lowest slack, ties to the lowest lane). The response read takes its bank first,
except when, for some k from 0 to 3, the bank has more than k pending writes
with slack at most k. The write with the lowest slack then takes the bank and
the read waits. Writes to banks that are not being read are granted in the same
cycle, one a bank.

A row becomes pending with slack 3, because the previous grant of its lane
emptied the other staging row, and its slack falls by at most one a cycle. A
bank has at most four pending writes, one a lane. The rule lets the read pass
only when every pending write can still be served in time at one write a
cycle, so no slack goes below zero and no drain ever stops. The read waits only
when its bank holds writes close to their deadline, and then for at most four
cycles. The drain carries an RTL assertion that it never stops with both
staging rows full and a beat ready.

The bank ports (``ce``, ``we``, address and write data) are registered in
``mpp_bank_ctrl`` in grant order. The tag table arrival follows the grant of
the last row write, so a response read of a row is always granted after its
write and reads the written data.

2.4 Response
------------

``mpp_response`` keeps a completion queue that takes up to four tags a cycle
and holds up to TAGS. It picks the oldest completed tag, reads its source and
length from the tag table, and issues the row reads 0 to 2 x len + 1 in order,
one a cycle when granted and when the output queue has room for every read in
flight. The tag is retired when its last row read is granted. Each bank
captures its SRAM output in a 256-bit read register in the cycle after a read,
and ``mpp_bank_ctrl`` passes the read register of the granted bank on. The
output queue holds at least four rows, which covers the three cycles from grant
to read register, and drives the response port from flops.

3. Address hash
===============

The hash follows the cache interleaving step (CIAM) of the thesis "Adaptive
Address Mapping for Load Balancing in System on Chip" (Jeju National
University, 2024), section 4.2. There the channel bits of a transaction are
XORed with its line number modulo the channel count, so that a vertical walk
through an image visits the channels in turn. This design adds a fold of the
higher group bits, so that walks at larger pitches are spread as well.

For a granule at granule address G (address bits 47:6) the stripe is G[41:2]
(address bits 47:8) and the group is the stripe shifted right by
HASH.GROUP_LOG2. The channel is computed as follows:

* linear mode (HASH.LINEAR = 1): G[1:0], which is address bits 7:6,
* hashed mode: G[1:0] XOR group[1:0] XOR the XOR of all higher 2-bit fields of
  the group (group[3:2], group[5:4] and so on up to group[39:38]).

A group is 2^GROUP_LOG2 stripes of 256 bytes. The hash is combinational, and
all four granules of a request are hashed in the cycle after it is accepted.

The sustained workload is a column walk of one-granule requests at a 4 KB
pitch. Linear interleave sends every request of it to one channel. With
GROUP_LOG2 = 4 (16 stripes a group, HASH = 0x40) the group number rises by one
with every request, and the hashed channels are given below.

=======  =======  =====  ==============  ==============
Request  Address  Group  Linear channel  Hashed channel
=======  =======  =====  ==============  ==============
0        0x0000   0      0               0
1        0x1000   1      0               1
2        0x2000   2      0               2
3        0x3000   3      0               3
4        0x4000   4      0               1
5        0x5000   5      0               0
6        0x6000   6      0               3
7        0x7000   7      0               2
16       0x10000  16     0               1
=======  =======  =====  ==============  ==============

Within every aligned run of four requests only group[1:0] changes, so the run
covers all four channels and the walk loads them equally.

4. Latency
==========

The architecture allows at most 18 core cycles from the rx_clk edge that
captures a granule's last beat at the lane pins to the core_clk edge after which
the first beat of its completed response is valid on the response port,
without contention. Lane and core clocks have the same period, so lane cycles
count as core cycles. The planned stage budget is given below. Where a unit's
RTL fixes a different count, that count replaces the planned one in the table.

=================================================================  =====================================  ======
Step                                                               Unit                                   Cycles
=================================================================  =====================================  ======
Capture flop, then buffer write and Gray pointer update (rx_clkN)  ``mpp_lane_rx``                        2
Pointer synchronizer, with up to one cycle of unknown phase        ``mpp_lane_drain``                     3
Buffer read and row staging                                        ``mpp_lane_drain``                     2
Bank write register and SRAM write                                 ``mpp_bank_ctrl``                      2
Tag table arrival and completion                                   ``mpp_tag_table``                      2
Completion queue and response scheduling                           ``mpp_response``                       1
Bank read and read register                                        ``mpp_bank_ctrl``, ``mpp_reasm_bank``  2
Output register                                                    ``mpp_response``                       1
Total, against 18 allowed                                                                                 15
=================================================================  =====================================  ======

The measured figure comes from bench run latency, which sends single granules
without contention and prints ``reassembly_latency_cycles``.

5. Throughput and sizing
========================

5.1 Workload
------------

The port must sustain 30 bytes per core cycle on the column walk of section 3,
hashed with HASH = 0x40. In the bench each channel model returns the first beat
of a sub-request 200 ns (225 cycles) after it leaves the lane, with the eight
beats back to back. The load on each resource at 30 B/cycle is given below.

==================================  ============  ===============================
Resource                            Capacity      Use at 30 B/cycle
==================================  ============  ===============================
Response lanes, 4 x 8 bytes a beat  32 B/cycle    94%
Response port, 32 bytes a beat      32 B/cycle    94%
Splitter, one request a cycle       1 a cycle     0.47 a cycle
Channel request lane                1 a cycle     0.117 a cycle
Bank accesses, 4 banks              4 a cycle     0.94 reads and 0.94 writes, 47%
Tags                                124           120 (section 5.2)
Scoreboard entries                  32 a channel  29 (section 5.3)
Lane buffer                         64 beats      at most 8 (section 5.5)
==================================  ============  ===============================

5.2 Tags
--------

At 30 B/cycle, 30/64 = 0.469 one-granule requests are accepted a cycle, and
each holds its tag for its lifetime L. The lifetime in the column walk is built
up below.

================================================  ======
Part                                              Cycles
================================================  ======
Acceptance to the channel request pins            4
Channel latency to the first beat                 225
Remaining seven beats                             7
Last beat to the first response beat (section 4)  15
Lifetime L                                        251
================================================  ======

The walk therefore needs 0.469 x 251 = 118 tags on paper. The bench run
workload measures the lifetime instead. The walk is bound by the tags, so it
carries 64 x TAGS / L bytes a cycle, and the runs at three sizes give the
lifetime below.

=====  ===============  =========  ===========================
TAGS   bytes_per_cycle  peak_tags  L = 64 x TAGS / B, cycles
=====  ===============  =========  ===========================
120    30.09            120        255
124    31.01            124        256
128    31.89            128        257
=====  ===============  =========  ===========================

The runs are ``make sim-tag-workload``, each a build of its own with TAGS
set, on the RTL of release 1.6. The measured lifetime is 5 cycles over the
paper figure, because the tag is offered again two cycles after its
retirement and the response holds it for both rows. With L = 256 the walk
needs ceil(30 x 256 / 64) = 120 tags, and with two tags for the spread of
the lifetime the floor is 122.

TAGS is set within the floor and 128 to bring the placed cell count nearest
50,000. At 128 the first placement held 54,357 cells, so the smallest size
serves. TAGS was set to 124 when the walk measured a lifetime of 257 cycles
and a floor of 123, because the tag table gates its entries in pairs.
Before release 1.6 the port left one tag unused whenever requests did not
come back to back (interface specification, section 6.8), which lengthened
the lifetime by a cycle. TAGS stays 124, two over the floor of 122. The
planned size of about 50,000 placed cells is corrected to the figure that
the flow measures at 124, given in the run records. At 124 tags and
30 B/cycle a lifetime of 264 cycles (235 ns) is covered. The round trip of
240 ns named in the requirements (a lifetime of 270 cycles) is covered only
at 128, which the accepted range of 96 to 128 allows for. At 124 tags the
walk carries 64 x 124 / 270 = 29.4 B/cycle there.

5.3 Scoreboards and credits
---------------------------

Each channel carries a quarter of the walk, 0.117 sub-requests a cycle. An
entry is held from its allocation to the tag table arrival, about 244 cycles
(1 to the pins, 225, 7, and 11 from the last beat to the arrival). A channel
therefore holds about 29 of its 32 entries. The four scoreboards together hold
128 entries, as many as the tags, and an entry lives shorter than its tag, so
the tags bind first.

A credit stands for one slot of the controller's request queue and comes back
when the controller takes the sub-request out of that queue, not when the data
return. Credits therefore do not bound the sub-requests out. With the reset
limit of 16, a channel keeps the walk's rate for a credit loop of up to
16 / 0.117 = 136 cycles, and a burst of one sub-request a cycle for a loop of up
to 16 cycles.

5.4 Bank accesses
-----------------

At 30 B/cycle the lanes write 0.94 rows a cycle and the response reads 0.94
rows a cycle, 47% of the four banks' capacity. The read stream is one stream in
order. Spread over four banks, the writes occupy the bank of the next read row
in about 23% of cycles. If writes won every conflict, the read stream would
settle at x = 1 - x/4, that is 0.8 rows or 25.6 B/cycle (DR-1). The response
read therefore takes its bank first, and the deadline rule of section 2.3 lets
a write go first only when it would otherwise stop its drain.

5.5 Lane buffer occupancy
-------------------------

Because the drain never stops, it takes every beat as soon as the synchronized
write pointer shows it. A slot is then held only while the pointers cross the
two clocks, and at one beat a cycle the buffer holds at most the beats given
below.

=====================================================================  =====
Part                                                                   Beats
=====================================================================  =====
Write pointer synchronization, with one cycle of phase                 3
Buffer read and read pointer update                                    2
Read pointer synchronization back to rx_clkN, with one cycle of phase  3
Bound                                                                  8
=====================================================================  =====

The 64-beat buffer thus keeps 56 beats in hand. The drain asserts in every run
that it never stops with a beat waiting, which gives this bound while the lane
clock runs at the core_clk frequency. The occupancy itself is not asserted,
because the errors run drives one lane clock 5% fast to reach the overflow
count. The buffer can only overflow when a lane clock runs faster than
core_clk, which the clocking excludes.

5.6 Storage
-----------

The flop count of the decided storage, estimated from the unit descriptions, is
given below. It sets the scan chain lengths and the leakage of section 10.

=====================================================  ============
Unit                                                   Flops, about
=====================================================  ============
Tag table and free list                                3,100
Completion queue                                       900
Scoreboards, 4 x 32 entries                            1,300
Splitter, input and stage registers, channel queues    1,100
Channel request registers and credit counters          220
Lane drains, two staging rows each                     2,300
Bank write registers and read registers                2,100
Response output queue and port registers               1,350
Registers and counters                                 400
Lane domains, capture flops, sideband store, pointers  2,400
AHB front end                                          90
Total                                                  15,300
=====================================================  ============

At 0.36 um2 a scan flop this is about 5,600 um2. With about 35,000 other cells
at an assumed average of 0.06 um2, the placed cell area is about 7,700 um2,
within 3% of the 7,500 um2 that the first floorplan estimate started from.
The first placement held 9,418 um2 (section 9.1).

6. Clocks and crossings
=======================

The block has six clocks, all asynchronous to each other. Their SDC names are
their port names.

==========================  =================================  ======  =======================  ==============================================================================  =======================================================
Clock                       Source                             Period  Setup, hold uncertainty  Contents                                                                        Tree targets at SS
==========================  =================================  ======  =======================  ==============================================================================  =======================================================
``core_clk``                chip tree                          888 ps  25 ps, 10 ps             everything not listed below, the bank SRAMs, the read side of the lane buffers  skew 80 ps, insertion 350 ps
``rx_clk0`` to ``rx_clk3``  forwarded by channel controller N  888 ps  25 ps, 10 ps             capture flops, sideband store, write pointer, write side of the lane buffer     insertion 150 ps, spread of data-to-clock arrival 50 ps
``hclk``                    fabric                             2.5 ns  75 ps, 10 ps             AHB front end                                                                   none of its own
==========================  =================================  ======  =======================  ==============================================================================  =======================================================

The lane clocks are mesochronous with core_clk, with an unknown phase, and are
treated as asynchronous. Every crossing is listed below. Each is bounded by
``set_max_delay -ignore_clock_latency`` of one destination period with
``set_false_path -hold``.
For a Gray pointer the bound keeps the skew between its bits under one
sampling interval, so the sample is the old or the new count. For held data
the bound is shorter than the two destination cycles that pass before the
synchronized qualifier is seen.

==============  ======================  ==========================================  ============================  ======
From            To                      Signals                                     Scheme                        Bound
==============  ======================  ==========================================  ============================  ======
rx_clkN         core_clk                write pointer, 7 bits                       Gray, ``mpp_sync``            888 ps
rx_clkN         core_clk                overflow counter, 4 bits                    Gray, ``mpp_sync``            888 ps
rx_clkN         core_clk                buffer word, sideband store word            held under the write pointer  888 ps
core_clk        rx_clkN                 read pointer, 7 bits                        Gray, ``mpp_sync``            888 ps
``core_rst_n``  core_clk, each rx_clkN  reset                                       ``mpp_reset_sync``            888 ps
hclk            core_clk                ``req``                                     ``mpp_sync``                  888 ps
hclk            core_clk                ``req_write``, ``req_addr``, ``req_wdata``  held under ``req``            888 ps
``hresetn``     core_clk                handshake reset                             ``mpp_reset_sync``            888 ps
core_clk        hclk                    ``ack``                                     ``mpp_sync``                  2.5 ns
core_clk        hclk                    ``ack_rdata``                               held under ``ack``            2.5 ns
==============  ======================  ==========================================  ============================  ======

The drain selects a sideband store word with a core-clock index and captures
it in core_clk, so only the store flops to the capture form a crossing. The
lane buffer write and read ports sit on different clocks inside the macro, and
a word is read at least two core cycles after the write pointer that covers it
was written. The SRAM clock pins are placed on the core_clk tree about 50 ps
ahead of the registers that drive them, which meets the 50 ps input hold of the
macros with few buffers.

7. Resets
=========

Every register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The reset pins act as follows:

* ``core_rst_n`` may be asserted asynchronously. Through ``mpp_reset_sync`` in
  the core domain and one in each lane domain it resets every core and lane
  register: configuration, counters, tags, scoreboards, queues and credits.
* ``hresetn`` is released synchronously to hclk, as AHB requires, so the AHB
  front end takes it directly as a synchronous reset, timed as an hclk input.
  A synchronizer there would keep the front end in reset for two more edges with
  ``hreadyout`` high and lose a transfer in the first cycle after the reset
  (DR-3). It resets only the request, state, ``hreadyout`` and ``hrdata``
  control of the front end. The core-side handshake flops of ``mpp_regs`` take
  it through an ``mpp_reset_sync`` on core_clk. Configuration and counters
  keep their values.

The held address, write data and direction of ``mpp_ahb`` are not reset by
``hresetn``. The core may still be sampling them when the reset arrives, and
they must not change under it. After the reset the front end raises no new
request until the core's ``ack`` is low, so a write that meets an AHB reset
lands on the addressed register with its data, or not at all.

No port accepts a transfer while the logic behind it is in reset. While the
core is in reset ``xreq_ready``, ``xrsp_valid`` and every ``creqN_valid`` are 0,
beats and credit returns are dropped, and an AHB access waits with
``hreadyout`` low. The channel controllers are not reset with the core and
still hold sub-requests under entries and credits that the reset has freed.
The port therefore keeps a quiet window after the core reset. Until no drain
has taken a beat for 512 consecutive core cycles, it stays closed and drops
beats and credit returns without a count. STATUS.READY rises when the window
ends. The
port opens in the first cycle in which READY and CTRL.ENABLE are both 1, and
the credit counters are loaded from CREDITn.LIMIT in that cycle. From release
1.3 on, every later opening loads them too when the port was drained in the
cycle before (section 13). The core reset clears ENABLE, so traffic never
restarts with default hash and credit settings (L-3). The outcome at every port is given in the interface specification,
section 7.

8. Modes and scan
=================

The block has two modes, ``func`` and ``shift``. In ``func`` mode ``scan_en``
and ``scan_mode`` are 0. In ``shift`` mode both are 1 and the tester drives
every clock port at 10 ns (100 MHz). ``scan_mode`` makes each ``mpp_reset_sync``
pass its reset pin straight through, and ``scan_en`` drives the test enable of
every clock gate.

Each of the 16 chains stays inside one clock domain, so no lock-up latch is
needed. The chains are assigned as given below. The lengths are estimates from
section 5.6.

=====================================  ===============================================  ====================
Chain (``scan_in``, ``scan_out`` bit)  Domain                                           Flops a chain, about
=====================================  ===============================================  ====================
0 to 10                                core_clk                                         1,150
11 to 14                               rx_clkN on chain 11 + N, capture flops included  600
15                                     hclk                                             90
=====================================  ===============================================  ====================

Synchronizer flops (``sync_meta``, ``sync_out`` in ``mpp_sync`` and
``mpp_reset_sync``) are not scanned, and no chain ends on a synchronizer's
first stage. The RTL ties ``scan_out`` low, and the flow swaps the flops and
stitches the chains by placement. Once the clock trees stand, the chains are
stitched again by clock leaf, with the same domains and scan ports and
lengths within 4% of an even split. A load of the longest chain takes about
1,150 shift cycles, 11.5 us.

The order follows each clock tree from its root. The flops of one leaf cell
(a group gate copy, a region buffer, a stand-in, a tap or a builder buffer)
stand together, and so do the flops below every clock cell above them, so a
chain passes from one subtree to the next only once. Below each cell the
subtrees go from the latest mean arrival at FF to the earliest, in 2 ps
steps, and nearest first within a step, so that a hop between leaves
launches no earlier than it captures. A hop between two leaves that part
several cells up carries the derate of both parted clock paths as hold
pessimism (about 7 ps at FF for three cells), which is why the order keeps
subtrees together rather than sorting all leaves of a column by arrival.
Chains stitched by placement alone put 7,948 core_clk hops between leaves
and carried about 4,850 of release 1.0's 5,930 hold buffers (review finding
C-4). The floorplan check traces every chain and refuses one in which the
flops of a clock cell stand apart.

Restitching changes only what scan uses. Each chain's scan output keeps the
buffers and inverters that feed it alone and hangs them on the chain's new
last flop; a cell that repair shares between the scan output and
functional logic stays where it is. Every other input pin keeps its driver,
which a check of the stage against the tree stage holds (review finding
S-7).

The chain ends are port registers, which sign-off holds near the mean
arrival, and the ECO pads every leaf up towards the latest of them. Along
the first path down each tree, every cell therefore takes first the subtree
whose SS arrival lies nearest the mean, and each cut between core_clk
chains moves by up to 24 flops from an even split to where the later of its
two leaves arrives earliest. The core_clk chains then hold 1,073 to 1,144
flops, so a load of the longest chain takes 1,144 shift cycles.

9. Floorplan
============

The core is sized for 54% utilization of cells, taps and macros in the routed
layout, as measured by the floorplan check, and is a rectangle of 1.3 to 1
with the long edge south. The 12 macros take 12,172 um2 (eight 256x128 SRAMs
of 16.72 x 84.0 um and four 64x64 SRAMs of 8.36 x 28.0 um).

9.1 Outline
-----------

Releases 1.0 and 1.1 used the outline sized at RTL freeze, a core of
236 x 182 um (42,952 um2) in a die of 238.16 x 184.16 um (43,860 um2). It
was sized from the placed cell area of the first placement (run 1) and kept
after the first routed layout (run 9) filled 53.8% of it. The clock distribution
and hold repair of runs 13 to 18 took about 5,400 cells out of the routed
block, and release 1.1 (run 18) filled 51.4% of that core. Release 1.2
derives the outline again from run 18, whose synthesized netlist, scan
flops and placement are those of runs 16 and 17 too.

The growth from the detailed placement to the routed layout (tree, hold,
repair and ECO cells) is measured on the cells without the taps, which
follow the outline and are counted on their own. The table gives the
figures of the floorplan check's measure.

=====  ===========================  ==========================  ======
Run    Cells at detailed placement  Cells in the routed layout  Growth
=====  ===========================  ==========================  ======
16     9,239.2 um2                  not recorded (trials)       -
17     9,239.2 um2                  9,740.6 um2                 5.43%
18     9,239.2 um2                  9,731.9 um2                 5.33%
=====  ===========================  ==========================  ======

Taking a growth of 5.4%, and the 152.5 um2 of taps that the new rows carry
(155.2 um2 in run 18), the routed block holds

  9,239.2 x 1.054 + 152.5 + 12,172.2 = 22,063 um2.

The outline aims at the middle of the 53.0 to 54.0% that the floorplan
check accepts, so that a growth from 3.4 to 7.9% still lands inside it:

  22,063 / 0.535 = 41,240 um2, 231.5 x 178.1 um at 1.3 to 1.

Rounded to whole rows of 0.27 um and sites of 0.054 um, this gives a core of
231.66 x 178.2 um (660 rows of 4,290 sites, 41,282 um2, exactly 1.300 to 1)
and a die of 233.82 x 180.36 um (42,172 um2) with the 1.08 um ring. The
routed layout is expected at 53.45%. The die is 1,688 um2 smaller than
release 1.1's, about 54,000 um2 over the 32 copies in the chip.

9.2 Regions
-----------

The die is laid out in three bands that follow the data flow. Requests
enter from the north and leave to the lanes on the south edge, responses
come back on the lanes, are written into the bank SRAMs in the middle band,
and are read out to the response port on the north edge. The table below
gives, for each region of release 1.1 (run 18), the row area, the cell area
and the share of the routing tracks used on M3 to M6 (routed length over the
track length, averaged over 6 um bins and for the worst bin), from
``scripts/region_density.py`` on the routed layout.

=================  ========  =========  =======  ===========  ===========  ===========  ===========
Region (run 18)    Rows um2  Cells um2  Density  M3 avg/max   M4 avg/max   M5 avg/max   M6 avg/max
=================  ========  =========  =======  ===========  ===========  ===========  ===========
South, lane 0      1,989     669        33.6%    17/68%       15/65%       13/66%       11/50%
South, lane 1      1,988     980        49.3%    22/66%       29/68%       14/62%       27/71%
South, lane 2      1,982     925        46.7%    22/71%       31/81%       18/71%       28/65%
South, lane 3      1,992     745        37.4%    17/68%       20/74%       13/69%       13/48%
Channel 0          1,229     396        32.2%    16/44%       12/29%       19/36%       13/30%
Channel 1          1,229     618        50.3%    25/53%       17/50%       48/68%       24/56%
Channel 2          1,229     719        58.5%    29/53%       19/43%       53/78%       16/40%
Channel 3          1,229     297        24.1%    12/31%       11/23%       12/25%       6/17%
North, west third  4,268     1,329      31.2%    15/49%       19/55%       12/54%       12/50%
North, middle      4,299     2,141      49.8%    27/54%       38/73%       29/69%       30/73%
North, east third  4,239     1,068      25.2%    14/51%       15/58%       10/50%       11/64%
All                25,671    9,887      38.5%
=================  ========  =========  =======  ===========  ===========  ===========  ===========

The north band was the least dense (35.4% over its three thirds, against
41.7% in the south band and 41.3% in the channels), so the core's 3.8 um of
lost height is taken from it. The south band keeps its 42.1 um, because the
lane buffer SRAMs and their halo take 35.4 um of it, and the 4.7 um of rows
between them and the bank row are the band's only way east and west past
the lane SRAMs.
With run 18's cells the north band then fills 38.8% of its rows (its
middle third 55.0%, the densest region after channel 2), the south band
42.7% and the channels 41.3%.

The core's 4.34 um of lost width is taken from the two strips beside the
bank row. They were 11.02 um (west) and 10.84 um (east) wide in release 1.1
and are 8.86 and 8.66 um now. Neither holds rows, since a row beside a macro
needs 14 um clear of the halo, and in run 18 they carried at most 3% of
their tracks on M3, M5 and M7. The pair channel keeps its setting of 18.5 um
(18.70 um between the macro edges once the macros snap to their grid). It
holds the bank's write and read registers and both SRAMs' pins, channels 1
and 2 were the densest regions of run 18 (50 and 59%), with 48 and 53% of
their M5 tracks used on average and 68 and 78% in their worst bins, and the
router closed them without a violation. The gap between pairs stays at
2.0 um, so that the pairs stand on a 54.0 um pitch against the 57.9 um lane
slices and each bank stays above its lane.

Each lane region keeps its 16 um height. It holds 256 um2 of capture flops,
sideband store and request registers in 45.5 x 16 um (35% of its rows), and
the lane clock's spread of 10.8 to 14.6 ps in run 18 gives no reason to
draw it tighter. The buffers of the lane's pins (122 a lane) join its
region from release 1.6 on. A region keeps other cells out, so before that
they stood beside the lane buffer SRAM, up to 16 um from their pins and
flops, and in run 28 their wires left a track of M2 over capacity along
the south edge. The hold buffers that the repair at global route inserts
get a site of padding on each side, because 34 of them in chains on the
crossbar address, with 51 repair buffers in a 16 x 5 um box at the
splitter's input registers, left a track of M4 over above bank 2.

======  ===========  =====================================================================================================================================================================================================================================
Band    Height       Contents
======  ===========  =====================================================================================================================================================================================================================================
South   42.1 um      four lane slices in channel order, west to east, 57.9 um each (a quarter of the core width), each a placement region with its ``rx`` and ``creq`` pins, capture flops, sideband store, lane buffer SRAM (pins facing the capture logic) and channel request registers
Middle  84 um        the eight bank SRAMs in one row, as four facing pairs on a 54.0 um pitch (left MY, right R0), each pair's pins on a shared 18.7 um channel that holds the bank's write and read registers, bank b above lane slice b, with a strip of about 8.8 um on each side of the row
North   52.1 um      splitter, tag table, scoreboards, lane drains and response port registers under the ``xreq`` and ``xrsp`` pins, AHB front end and registers at the west end
======  ===========  =====================================================================================================================================================================================================================================

The placer puts the lane drains in the north band next to the bank
controller (794 of their 1,047 um2 of named cells in run 18), not in the lane
slices. Their registers feed the staging rows that the bank controller
writes, so the short side of their paths is the bank side.

The pins are placed as given below. Within each lane slice, ``rx_clkN`` is in
the middle of the 73 ``rx`` pins and drives a local tree inside the slice. The
lane pin order view written by ``make handoff`` gives the position and layer of
every lane pin.

====================  ==============================================================================================================================================================
Edge                  Pins, west to east or south to north
====================  ==============================================================================================================================================================
South                 per slice N = 0 to 3, in the west 60% of the slice: ``rx_dataN[0]`` to ``rx_dataN[35]``, ``rx_clkN``, ``rx_dataN[36]`` to ``rx_dataN[63]``, ``rx_sideN[0]`` to ``rx_sideN[8]``; in the east 40%: the ``creqN_*`` pins, in the order the pin placer gives
North                 ``xreq_*`` and ``xrsp_*`` along the whole edge, in the order the pin placer gives
West, south to north  ``scan_*`` in the lowest 40 um, ``core_clk`` and ``core_rst_n`` together at the middle of the edge, ``h*`` in the highest 44 um
====================  ==============================================================================================================================================================

Signals use M1 to M7. The request lanes and the row write path cross the SRAM
row on M5 and M7, since the macros block only M1 to M4. The power grid uses the
M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, macro grids that tie the
SRAMs' M4 straps from M5 straps on a 1.08 um pitch, M7 straps on a 7.2 um
pitch, and an M8 and M9 mesh of 1.8 um straps on a 7.2 um pitch whose M9
straps are the supply pins. The static IR drop limit is 2.5% per rail at SS.
Each lane buffer SRAM draws about 8 mW on 8.4 um of width in the sign-off
power estimate, which is why its grid is the finest. The straps keep their
offsets from the core's south-west corner, so the supply pins of release 1.2
lie where release 1.1's do, with fewer straps at the north and east edges.

9.3 Clock distribution
----------------------

The core_clk distribution is built by the flow rather than by the tree builder,
because a stock tree of this size measured about 300 ps of insertion in LVT
before a leaf gate added 45 to 70 ps (DR-8). The targets are 350 ps of
insertion and 80 ps of skew at SS. Sign-off also holds the registers of every
port path, the first and last flops of the scan chains among them, to within 5%
of the period (44.4 ps) of the mean arrival over all core_clk registers.

Runs 9 to 12 used a trunk to the die centre, one column buffer in each bank
pair's pin channel, and a builder tree under every gated net. Each unit gate
then drove group gates and flops spread over up to 100 um, and the builder put
three to five buffer stages under it. The latest registers, in the north band
under the splitter and tag table, arrived at about 480 ps at the tree stage and
434 ps on the routed block of run 12, and padding the early leaves up to them
cost 2,061 pad buffers.

The distribution below brings every register to three cells below its column,
each cell close to the loads that it drives, and uses no builder stage below a
column.

* A unit gate gets a copy for each column and band that its loads reach, and
  one more for each further six parts there. A part is up to six of the unit's
  loads (group gates or flops) inside one tap region and one 30 um row. The
  copy sits on the column net at the height of its parts and drives one region
  buffer for each part, next to it. The copies share the gate's enable and
  test enable nets.
* A group gate is split into copies of up to 32 flops inside one region and
  row, each placed at the centre of its flops, which it drives itself.
* Flops behind fewer than two gates get one stand-in buffer for each missing
  gate, in groups of up to 32 next to them, so that gated and free registers
  pass the same number of cells.
* A tap is a strong buffer on the column net, built only for a region that
  holds free flops, leaf gates on core_clk itself or an SRAM. Each column has
  up to seven tap regions: two in the south band, three along the channel and
  two in the north band. A tap runs in idle, so a region whose tap would
  drive a single gate copy or stand-in hangs it on the nearest tap of its
  column that drives more (release 1.2, run 19).

The arrivals below are at SS at the tree stage of run 14, late arrivals with
the 5% derate on placement wire estimates.

=======================================  ============================================  ===========================  ==================
Stage                                    Cells                                         Loads of one cell            Arrival at SS (ps)
=======================================  ============================================  ===========================  ==================
Pin and wire to the first trunk buffer   none                                          1                            20
Trunk to the die centre                  two BUFx16f SLVT, in channel 0 and north      4 columns                    89
                                         of the SRAM row
Column, in each bank pair's channel      BUFx16f SLVT at mid height                    up to 32 copies, taps and    152 to 155
                                                                                       bank SRAM buffers
Unit gate copy, or tap                   ICGx5 LVT, or BUFx16f SLVT                    up to 6 region buffers, or   210 to 240
                                                                                       up to about 20 cells
Region buffer, leaf gate or first        BUFx6f LVT, ICGx5 LVT or BUFx6f LVT           up to 6 cells, or 32 flops   245 to 290
stand-in
Group gate copy or second stand-in       ICGx5 LVT, or BUFx6f LVT                      up to 32 flops               270 to 340
Register clock pin                       flop                                                                       271 to 342, mean 303
=======================================  ============================================  ===========================  ==================

Each bank SRAM clock pin has a BUFx6f of its own, fed from the column of its
pair's channel, and each lane buffer's read clock pin a BUFx6f fed from the
tap of its region. The SRAM inputs need 50 ps of hold and had over 400 ps of
setup to spare, so the bank SRAMs are clocked two stages ahead of the leaf
gates. At the tree stage of run 16 they lead their registers by 63 to 89 ps.
Fed from the taps (run 15, 50 to 72 ps of lead) their inputs took 368 hold
buffers on the routed block, and about 110 fed from the columns. A column
then drove up to 32 loads in run 18, which is the fanout limit of the
constraints, and the clock tree stage stops if one drives more. The lane
buffers' read clocks stay on the taps, where their inputs took about 20 hold
buffers.

From release 1.2 each channel has a second column buffer, a BUFx8 LVT in
the middle of the north band, fed from the trunk beside the main column. It
drives the north band's gate copies and taps, and the main column keeps the
south and middle bands and the bank SRAM buffers. The review of the release
1.2 floorplan (finding O-1) found that a new placement could take column 1
over the limit. In run 20 the main columns drive 14 to 22 loads and the
north columns 2 to 10. A north column buffer of the trunk's BUFx16f SLVT
brought the north band's registers 15 to 20 ps before the rest (core skew
74.4 ps at SS at the repair stage), and the smaller LVT cell brings them
back to the others' mean (core skew 55.6 ps at SS at the tree stage of
run 19, and 61.9 ps on the routed block of run 20).

The clock report takes the middle of early and late arrival, which gave
313.0 ps of insertion at the tree stage and 312.9 ps on the routed block of run
14. The budget asks for at most 320 ps at the tree stage and leaves 30 ps for
routing. Run 11 saw its latest port register move by about 50 ps between the
two, which came from the builder's leaf stages that this distribution does not
have.

Early leaves are padded towards the mean at the tree stage. The ECO stage then
pads, on the extracted routes, each leaf whose registers arrive at least one
pad step (30 ps) before the latest port register less 15 ps, which keeps the
port registers inside sign-off's window. In run 14 that took 253 pad buffers.
These pads come after the scan order is fixed and make some leaves later than
the order assumed. In one layout of run 16 the 48 scan hops into a leaf with
more ECO pads than the launching leaf carried 23 hold buffers, about one for
every two such hops, against about one for every hundred hops elsewhere.

An enable path to a gate copy ends at a clock that arrives up to 130 ps before
the registers that launch the enable, and it fans out to every copy of its
gate. Its budget is the period less that lead, the setup time of the gate
(about 50 ps at SS) and the setup uncertainty, about 680 ps. The flow repairs
these paths at the tree stage, and the worst setup paths of each run are given
in its record.

Two other structures were considered. One level of clock gating, with each
group gate taking the AND of its unit and group enables, would remove one gate
stage, but every group gate's clock pin and the wiring to it would then run in
idle. For the 245 group gates that is an estimated 0.6 to 0.8 mW at SS, against
0.17 mW left under the 15% idle share in run 12 (2.43 of 2.60 mW). Wider trunk
wires would only shorten the trunk and columns, which took 145 of run 12's
480 ps. Run 13 hung every unit gate copy on a tap; the 351 copies' clock pins
and the tap wiring kept switching in idle, and the idle share rose to 17.76%.

The lane trees are SLVT, with one strong buffer at each lane clock pin, the
group gates right below it and one stand-in buffer for the capture flops and
synchronizers. The tree builder makes the lane and hclk trees.

10. Power
=========

Standard-cell idle power, with every clock running and no traffic, must be at
most 15% of the power in the sustained workload. The lane clocks keep running
while their lanes are idle, so the lane trees count in the idle power.

Every register group with an enable is clocked through ``mpp_clock_gate`` in
groups of 16 to 64 flops. Each core unit has a gate above its group gates that
stops the unit while it has no work. In a lane, the pointer flops sit behind a
unit gate and the sideband store behind 16 group gates, each of which opens only
for a write to its four entries. Both kinds of lane gate hang directly on the
lane clock, so that every lane register is at most one gate level deep and the
lane's insertion delay stays within 150 ps. Only capture flops, synchronizers,
pointers and control state run free. RVT is the default threshold, LVT is used where timing needs it, and
SLVT, allowed up to 25% of cells, only on the paths that need it. The core
clock cells below the columns and taps are LVT, because an SLVT tree leaked
1.18 mW of 3.50 mW in idle at SS (run 9). The trunk, the main columns and the
taps (at most 34 cells) and the small lane trees are SLVT, and the four north
column buffers LVT.

All figures in this section are estimates at SS, 0.63 V and 100 C, made before
placement. Leakage takes the worst-state scan flop of the ASAP7 SS library
(4.8 nW in RVT, 32 nW in LVT) and, for other cells, the 7.7 nW in LVT behind
DR-9, scaled to 1.1 nW in RVT and 49 nW in SLVT by the library's flop ratios.
It assumes 10% of flops in LVT, and 20% of other cells in LVT and 5% in SLVT.
A free-running flop costs about 1.0 fJ a cycle for its clock pin, its leaf wire
and its share of the tree, which is 1.15 uW at 1.125 GHz. The traffic-dependent
power is the 5.6 mW found in DR-9.

======================================================================================  =======  =========
Part                                                                                    Idle     Full load
======================================================================================  =======  =========
Leakage, 15,300 flops and 35,000 other cells                                            0.29 mW  0.29 mW
Free-running flops, about 670 (292 capture, 158 synchronizer, 72 pointer, 150 control)  0.77 mW  0.77 mW
Unit gates and clock trunks                                                             0.05 mW  0.05 mW
Group gates, data path and 256-bit buses under traffic                                           5.6 mW
Total                                                                                   1.11 mW  6.71 mW
======================================================================================  =======  =========

The estimate gives an idle share of 16.5%, above the 15% limit. The pointers
and most control state have enables, and gating them under their unit gates
leaves about 480 free flops and brings the share to about 13.7%. Each 1% of the
other cells in SLVT instead of RVT adds about 17 uW of leakage, 0.2 points of
the share, so SLVT is kept to a few percent. The project's power script
measures the share from the bench's idle and workload runs on every placed and
routed netlist.

On the routed blocks the idle clock power at SS, which holds the trunk,
columns, taps, the clock pins of the gates on them and every free-running leaf,
was 1.70 mW in run 12. It rose to 2.20 mW in run 13, which hung 351 unit gate
copies on the taps, and the share to 17.76%. With the copies on the columns and
gated region buffers below them it is 1.73 mW in run 14 and the share 14.18%,
on the flow's own extraction. On sign-off's extraction the release run (run
15) gives 1.72 mW and 14.35%.

Repair moves cells to LVT and SLVT on paths that met as well as on those
that missed, and in run 28 the idle share came out at 15.01%. The ECO
stage therefore ends with a leakage recovery: each LVT or SLVT logic cell
outside the clock network takes the next slower threshold, most slack
first, and keeps it while the worst setup slack stays at the ECO's margin
of 36 ps. The flavours share one footprint, so no wire changes. In release
1.6 it took 3,886 threshold steps on 4,524 cells, and the idle share is
14.55% (2.411 mW over 16.565 mW, run 29).

11. Sizes and margins
=====================

The main sizes and their margins are summarized below.

====================  ==========================  ====================================================  ====================================
Quantity              Size                        Need                                                  Margin
====================  ==========================  ====================================================  ====================================
Throughput            32 B/cycle (lanes)          30 B/cycle                                            6.7%
Tags                  124                         120, floor 122                                        2 tags over the floor
Scoreboard entries    32 a channel                29                                                    3 entries
Lane buffer           64 beats                    8                                                     56 beats
Latency               18 cycles                   15 planned                                            3 cycles
Bank accesses         4 a cycle                   1.88                                                  53%
Output queue          4 rows                      3 reads in flight at one row a cycle                  1 row
Credits at reset      16 a channel                loop of 136 cycles at the walk's rate                 section 5.3
Core area             41,282 um2 (231.7 x 178.2)  53.0 to 54.0% utilization when routed                 derived from run 18, section 9.1
Static IR drop at SS  2.5%, 15.8 mV a rail        37 mW, 58 mA at 0.63 V (SRAMs 30 mW at their budget)  set by the grid
Idle share            15%                         16.5%, or 13.7% with gated pointers                   estimate, section 10
====================  ==========================  ====================================================  ====================================

12. Verification
================

The Python reference model (hash, split order, row map, returned data and the
column walk estimate) and the self-checking testbench follow the same rules of
this specification. The bench computes every expected response (source,
length, data) and counter itself from the port traffic, and the reference
model checks the hash against the vectors it wrote into ``tests/cases``. The
bench is written from the specification, independently of the RTL. Its runs are given below, and together they must take under 40 s
on the RTL.

============  =======================================================================================================================  =======================================================================
Bench run     Traffic                                                                                                                  Checks
============  =======================================================================================================================  =======================================================================
workload      column walk of section 5.1                                                                                               ``bytes_per_cycle`` at least 30, peak tag occupancy, activity for power
latency       single granules without contention                                                                                       ``reassembly_latency_cycles`` at most 18
random        random lengths, addresses, sources, return order and gaps, scoreboards kept full                                         data, sources and counts against the model, DR-6
linear        LINEAR = 1 and every GROUP_LOG2                                                                                          channel of every granule against section 3
backpressure  ``xrsp_ready`` low in long and random stretches, then one-granule requests with the lanes held until every               no loss, tags reused, ``xreq_ready`` falls and recovers, exactly TAGS
              tag is in use, each request returned alone and its tag refilled                                                          taken with no data back, each freed tag taken again, ``xreq_ready`` low
                                                                                                                                       only with every tag in use
core_reset    core reset in mid-traffic, controllers returning old beats and credits, request and AHB access in the first cycle after  DR-2, quiet window, credit load, every later response, reset bypass with ``scan_mode`` set
ahb_reset     ``hresetn`` in mid-traffic and at every phase of a write, access in the first cycle after                                L-4, DR-3, register contents
registers     every register and field, then a limit change by the procedure of the interface specification and an opening in flight   reset values, access rules, clears, STATUS and the limit after each
errors        stray granules, bad beat order, excess credits, overflow with one lane clock 5% fast                                     error counts and saturation
saturate      lanes at full rate with 100 ns channel latency, one tag class at a time on two banks at 20 ns, once with lane 1 ahead,   L-1, no drain stop, no overflow, the trial granule's latency equal to
              then 16 bank 0 trials (section 12.1)                                                                                     a lone granule's
idle          every clock running, no traffic                                                                                          activity for idle power
case          one counterexample of the Murphi models from a file in ``tests/cases``, eight files, outside the sign-off runs           the case is reached, every response, count and register
meet_open     stray beats and excess credits from after READY through the opening, CREDIT0 written around the opening                  error counts, STATUS, loaded LIMIT against the time of the write
meet_traffic  ENABLE cleared and HASH written with a request each cycle, events at counter clears, REQ_COUNT read in traffic           xreq_ready, channel of either HASH, count 0 or 1, credit to send
meet_stop     LIMIT of 0 on channel 0, core reset inside a slow response, both resets during a CREDIT2 write in traffic                no sub-request, xreq_ready low, no ``xrsp_last``, reset values
meet_lane     lane 3 at twice the core rate losing beat 7, duplicate returns to a free and a reused entry, a source offered twice      error counts, lost requests, duplicate as data, both answers
============  =======================================================================================================================  =======================================================================

Releases 1.3 to 1.6 add the runs below. They run beside the meet runs,
outside the twelve of the sign-off bench check. The registers run also changes the
limits and opens the port in flight, so that the twelve runs reopen the port
with and without a load.

=============  ======================================================================================================================  =======================================================================
Bench run      Traffic                                                                                                                 Checks
=============  ======================================================================================================================  =======================================================================
reload_limits  reopen with credits held, drained reopens with larger and smaller limits, LIMIT 0 raised, with and without a request    LOADED, DRAINED against the bench's own count, peak sub-requests a lane
reload_edge    one owed or unowed credit moved across the opening, a cycle at a time, in 13 trials                                     load or no load for each position, EXCESS_CREDIT
reload_reset   core reset and hresetn before, between and after the clear and set, and cutting the CTRL and CREDIT0 writes              STATUS, CREDITn and the limit in force after each
reload_rate    opened at limit 4, reloaded to 0x10, column walk                                                                        ``bytes_per_cycle`` at least 30 after the reload
reload_excess  an extra credit on lane 0 with three owed, then all but one owed credit back and a limit change at the early DRAINED    sub-requests sent, DRAINED, LOADED, EXCESS_CREDIT, limit in force
reload_hash    HASH writes cut by ``hresetn`` at three phases and four clock offsets in limit changes, some with CREDITn writes        HASH old or new, other registers, LOADED, channel of every granule
error_flag     every error kind on each lane, writes that keep or clear ERROR, an event in the clearing cycle, saturation, resets      STATUS.ERROR in each case of the interface specification, section 6.6
tag_fill       one-granule requests 1 to 9 idle cycles apart (the last 0 to 9), no data back, five trials, at 96 to 128 tags           exactly TAGS requests accepted, ``xreq_ready`` low only with every tag in use
=============  ======================================================================================================================  =======================================================================

In every run the bench asserts the port rules of the interface specification
and the RTL asserts the scoreboard, tag table and drain rules of section 2.

Two Murphi models are run by ``make model`` outside CI. The protocol model
covers splitting, credits, scoreboard entries, out-of-order beats, tag
retirement and both resets at two tags, two channels and two entries a channel,
and treats a message that a state does not expect as an error. The pipeline
model runs the tag table, scoreboard and staging rows cycle by cycle with the
stalls and bypasses stated here, including the path of DR-6. Both check
ownership of tags and entries, data placement, order within a granule and
deadlock. Both pass (the protocol model in 7.7 million states and the pipeline
model in 0.56 million), and six planted faults each give a counterexample. The
models settled the rules below, which this specification adopts.

* A credit belongs to its channel, not to a scoreboard entry. A controller may
  return it before or after the data, and treats an entry as free once it has
  sent the last beat of that entry's granule.
* The quiet window after a core reset must also cover the controllers
  returning or dropping every sub-request and credit from before the reset.
* The AHB front end moves a transfer into its held address, data and direction
  registers only on the edge that raises its request, once the core's
  acknowledge is low, and hresetn does not reset them. A write cut off by
  hresetn is therefore performed once, to the addressed register, or not at
  all.
* After either reset the core side of the handshake serves no request for 15
  core cycles, so a request withdrawn by hresetn is never served twice.
* An AHB write that waits across a core reset is performed after the reset.

Each counterexample of the planted faults, and each of the two that the
first versions of the models gave, has a directed run of its own (bench run
case), whose file in ``tests/cases`` names the scenario and its settings.
The run checks that its case is reached, for example that an entry of a
full channel is sent again within 40 cycles of its last beat, or that both
granules of a request end on one lane clock edge. The faults exist only in
the models, so the runs were not shown to fail on them.

Every check of the reload_excess and reload_hash runs and of the registers
run's limit change refuses a faulty copy of the RTL or, where no single RTL
fault reaches it, a defect in the bench's own expectation. ``make
sim-rtl-fails`` applies each patch ``tests/cases/reload_*.patch``,
``bank_*.patch``, ``error_*.patch`` and ``tag_*.patch`` to a copy of the RTL
and requires the run and the messages that the patch names, for example
counters that load only at the first opening, a HASH write that clears
LOADED, held AHB write data that ``hresetn`` clears, or a tag table that
keeps one tag in reserve (the tag_fill and backpressure runs) or misses a
tag while it is the only one free (the backpressure run). ``make sim-meet-fails`` names the defects.

The project's own scripts measure what sign-off does not: lane insertion and
spread, core_clk skew and insertion, utilization and outline, pin sides and
order, SLVT share, the idle power share, a scan shift through every chain and a
four-state reset simulation in which no control output is unknown. Beside
the bench, a monitor holds the gated clocks of the lane drains to the
activity that sections 7 and 10 imply (edges only on core_clk rising edges,
every gate of reset flops open in reset, none while the port is quiet, one
header write a row), and the idle and saturate runs start from random
two-state values with the RTL checks held from the first edge.

12.1 Surviving mutants
----------------------

Sign-off's mutant check simulates the bench runs from a zero start and
leaves the RTL assertions out. The twelve runs catch 28 of the 30 mutants
drawn over all modules and 19 of the 20 in control logic, and the extra runs
catch none of the rest. The three survivors are given below, with what each
changes and whether any port sequence can show it. Mutant 4 is given as well,
because only the bank 0 trials of the saturate run catch it.

======  ====================================================  ==============================================================  ========================================
Mutant  Change                                                Effect                                                          At the ports
======  ====================================================  ==============================================================  ========================================
4       lane 0's write to bank 0 left out of the count of     one drain stop of one cycle when exactly three writes           not equivalent, caught by the latency
        writes with slack 2 or less (``mpp_bank_ctrl``)       with slack 1 or 2, lane 0's among them, wait on bank 0          of the bank 0 trials
                                                              and the read stream takes the bank
9       clock pin of lane 1's row 1 header gate inverted      the header loads at the falling edge in the middle of           equivalent
                                                              the cycle, with the value of the next rising edge
20      row test of lane 3's row 1 header gate enable         the header loads on every unit clock edge while row 1           equivalent while the two staging rows
        inverted                                              fills, and not on the edge that completes it                    are never pending at once
102     reset term of lane 0's stage gate enable inverted     the stage gate opens on every edge out of reset, and in         equivalent from a zero start, not from
                                                              reset only while the drain has work                             every power-up state
======  ====================================================  ==============================================================  ========================================

Mutant 9 inverts the clock of one header gate, so row 1's header registers of
lane 1 load at the falling edge of the unit clock. The header inputs and the
gate enable come from registers on rising core_clk edges and are stable
through the cycle, so the falling edge loads the value that the rising edge
at the end of the cycle loads in the design. That rising edge reads row 1's
header only where the earlier load cannot matter. A row that completes is
offered through the new header itself, and the arrival registers, which load
from the offered row's header on every stage edge, are used only with
``arrive_valid``, which cannot rise while the row fills. The change makes a
path of half a cycle and changes nothing that a rising edge passes on, so it
is equivalent at the ports.

Mutant 20 loads row 1's header of lane 3 on every unit clock edge on which
row 1 is the fill row and no row completes, and holds it on the completing
edge. The last load before the completion is made with the third kept beat
of the row (beat 2 or 6) or later, when tag, granule, half and bank are
already those of the completing row, so the header holds the design's value.
A stray granule while row 1 fills also loads it, but the next kept row loads
it again before it completes. The header could only be overwritten while row
1 waits for its bank write with row 1 as the fill row, which is the state
with both staging rows pending. The arbitration of section 2.3 serves every
pending write before the other row fills, so that state never arises
(sign-off's coverage lists the branch of ``mpp_lane_drain.sv`` line 302,
taken only in that state, as never reached), and no port sequence can show
the mutant.

Mutant 102 turns the reset term of lane 0's stage gate around. Out of reset
the gate then opens on every edge. With no beat read, no write offered and no
arrival, the pending rows, the fill and offer row, ``wr_valid`` and
``arrive_valid`` load the values they hold, and the slack, bank, address and
arrival fields that do change are read only with ``wr_valid`` or
``arrive_valid``, so out of reset this only wastes power. In reset the gate
opens only while the drain has work, so a reset that meets an idle drain
leaves the staging control unreset. In every state that the design reaches
from a zero start, an idle drain has no row pending, its fill row is its
offered row, and the two rows behave alike, so the kept state acts as the
reset one and sign-off's simulation cannot show the change. It is not
equivalent from every power-up state, though. A start with a row marked
pending but not offered keeps that row through the reset, and the drain then
stops for good, which leaves requests unanswered at the ports. With the same
change made to all four lanes, 2 of 12 random two-state starts of the idle run
stopped lane 3's drain in this way. The drain clock monitor (``make
clock-activity``) refuses the change as a stage gate with no edge in core
reset.

Mutant 4 is not equivalent. Lane 0 wins ties of slack, so it is seldom left
among three waiting writes on bank 0. The condition needs three rows that
wait on bank 0 with slack 2 while the read stream reads bank 0 in two
consecutive cycles. In the design the second read waits and every write is
served in time. With the mutant the read takes the bank, the last of the
three writes is served one cycle after its slack reached 0, and its drain
stops for one cycle. The lane buffer keeps the waiting beat, so while the
lane runs at full rate every later beat leaves the drain one cycle late. The
stripes of the saturate run reach the condition once, on lane 3, and the
delay is gone once that lane pauses.

The saturate run therefore ends with 16 bank 0 trials. Each starts from an
idle port, where the tags are taken from 0 in order (section 2.1). Lane 3
returns every tag but 12, 16, 20 and 21 while ``xrsp_ready`` is low, so tags
7 and 8 wait in the completion queue, and their reads of row 1 and row 0 both
fall on bank 0. Lanes 0 to 2 then return tags 12, 16 and 20, whose row 0 lies
in bank 0, and ``xrsp_ready`` rises 0 to 15 cycles later, one delay a trial.
Lane 2 follows tag 20 with 20 stray granules and then tag 21, with no gap, so
that a drain stop is still held in its buffer when tag 21 arrives.

Because the drain takes every beat as soon as the synchronized write pointer
shows it (section 5.5), a granule sent without contention has the latency of
section 4 that its lane clock phase gives, whatever the lane carried before.
The bench therefore requires tag 21 to have the latency of a lone granule
sent afterwards on lane 2. It also requires that lane 2 ran without a gap
from tag 20 to the end of tag 21 and that every other response had left
before tag 21 started, so that tag 21 met no contention. On the design every
trial gives 13 cycles. With the mutant the trial with a delay of 6 cycles
stops lane 2's drain, and tag 21 takes 14 cycles, so sign-off's mutant runs
fail without the RTL assertions. ``make sim-rtl-fails`` refuses the change
both on the drain's assertion and on this latency.

13. Credit reload
=================

The credit reload came with release 1.3, as a functional ECO on release
1.2's routed database (section 13.2). From release 1.4 it is part of the
block's RTL, bench and models, and the block is laid out again from
synthesis.

13.1 Function
-------------

Release 1.3 lets software change the credit limits without a core reset, as
section 6.4 of the interface specification describes. Each ``mpp_chreq``
reports that all its credits are back (``credits_back``, its outstanding count
at 0). ``mpp_regs`` holds two new registers on the window clock:
``port_was_open``, the port state of the cycle before, and ``port_drained``,
the drained state of the cycle before (no tag in use, the splitter empty and
every channel's credits back). The counters load in the cycle in which the
port opens when ``port_drained`` is 1. ``credits_loaded`` now gives
STATUS.LOADED: it takes ``port_drained`` at each opening and is cleared by a
CREDITn write. STATUS.DRAINED reads the drained state directly.

The drained state is registered, so that the four channel counts do not
cross the die into the load in one cycle. From the cycle after the port
closes no request enters, and with the splitter empty no sub-request leaves,
so a drained and closed port stays drained and the registered copy equals
the state of the opening cycle. The window clock now also runs whenever the
port is closed and in the opening cycle, so its 18 registers (the
handshake's, the quiet window count, READY, LOADED and the two new ones, as
traced in run 21's netlist) clock in every cycle while the port is closed.
The idle power run keeps the port open, so the idle share does not include
them.

The protocol model (``make model``) holds late
credits, CTRL clears and sets with CREDIT0 writes while the port is closed,
and the reload. It passes in 8,986,540 states, and a version that reloads on
STATUS.IDLE alone fails with a credit of the old limit returned after the
load. The model takes credits owed at a core reset to return within the
reset, writes CREDIT0 only while ENABLE is 0, and leaves out STATUS reads and
a LIMIT of 0; its README lists the rest.

13.2 Functional ECO
-------------------

A functional change to a routed release is made as an ECO on its database, so
that the abstract and the chip floorplan built on it stay as they are. The
ECO stage takes two inputs, the patch (``ECO_PATCH_FILE``, RTL, bench and
model changes) and the routed layout it starts from (``ECO_START``, by
default the block's own build), and make applies the patch to a copy in
``build/eco/src``. Release 1.3 was made this way, at commit 082d2b5, which
still builds it. The steps are listed below.

1. The patched RTL is synthesized with the block's synthesis script.
2. ``scripts/eco_patch.py`` compares the new netlist with the start's
   routed netlist. Register, clock gate and macro outputs are paired by name,
   ports by name. Both netlists are simulated on 4,096 patterns in eight
   blocks of different bias, with the same values on the paired outputs. A
   new net whose values equal those of a routed net is taken to be that net,
   and a net that hardly toggles is never paired. Every sequential input
   whose values differ is rewired, and its cone is copied back to paired
   nets. Both netlists, cut at their registers, are then compared exactly
   with ABC's combinational equivalence check. A difference adds the pin
   to the rewired ones, or unpairs the nets of its cone, and the comparison
   is repeated until the netlists are equal. A clock gate's copies, which the
   tree stage made (``_partN``), take the original's rewiring and are
   compared with it.
3. A paired input is taken from the net of its buffer or inverter-pair tree
   whose driver lies nearest to the new cell, which stands at the mean of its
   loads.
4. ``flow/functional_eco.tcl`` applies the patch to the routed database. It
   removes the fillers, creates the new cells, puts each new register after a
   scan flop of its unit on the same clock leaf in that flop's chain, rewires
   the sinks and removes the cells left without loads. The new cells are
   placed at the mean of their loads and legalized with every start cell
   locked. A timing round then buffers and sizes new cells only, with every
   start cell and every untouched net held. Nets whose pins changed lose
   their wires and are routed again by an incremental global route and a
   detailed route, and the fillers return.

Each ECO gets a sign-off configuration of its own, with the locked limits, a
[frozen] table on the start layout and goals set from the patch before the
layout stage runs, and ``make own-checks-eco`` runs the own checks on its
layout. A metal-only change uses the spare cells of section 14 in place of
new cells.

Release 1.3's patch had 106 gates and two registers and rewired 58 pins (the credit
counters and unit gate enables of the four channels, ``ahb_rdata[3]`` and
``[4]``, ``credits_loaded`` and the window gate's enable, and the enables of
the two copies that the tree stage made of channel 1's unit gate and of the
window gate) and left 85 cells without loads. The two registers joined scan
chain 6 after ``u_regs.ahb_ack``, on the window clock's leaf, which made that
chain 1,108 flops long, inside the spread of chains 0 to 10 (1,057 to 1,136).

13.3 Goals of the release 1.3 ECO
---------------------------------

The goals of release 1.3's sign-off configuration were set from the patch
before its layout stage ran. They are given below.

================  ====  ==========================================================================
Figure            Goal  Derivation
================  ====  ==========================================================================
cells_added       216   108 new cells, and at most one buffer for each in the timing round
cells_removed     85    the cells that the patch script finds without loads after the rewiring
cells_moved       0     every start cell is locked during legalization
cells_resized     0     the timing round holds every start cell
nets_rerouted     778   twice the 108 new nets and 281 routed nets that gain or lose a pin, each net
                        of the patch costing at most one neighbour net a new route
================  ====  ==========================================================================

The ECO's [frozen] table keeps ports, pins, pin order, outline, placement and
the clock tree of release 1.2's routed layout. It lists as exceptions the two
new registers, which join the window clock's leaf, and the 85 removed cells.

14. Spare cells
===============

Release 1.4 places spare cells in every region of the floorplan, so that a
later logic change can be made in the metal layers alone. The spares stand in
clusters of one mix, each cluster with its own two tie cells, and each region
gets a number of clusters. ``flow/spare_plan.txt`` holds the types, the mix,
the clusters of each region and the reach.

The plan was derived on release 1.3's routed layout (run 21), and
``make spare-spread`` judges it again on each new layout, whose units lie in
the same regions. The figures of this section come from three make targets, whose reports in
``build/spare/`` name the files they read. Each has a twin target that shows
it failing on a bad copy of the plan.

=================  ===========  ==============================================================================
Target             Report       Reads
=================  ===========  ==============================================================================
``spare-need``     need.txt     release 1.2's RTL (commit 082d2b5) and release 1.3's (commit 8d1b1b4) from git,
                                the plan's types, the synthesis script and ``constraints/func.sdc``
``spare-spread``   spread.txt   a routed layout (``SPARE_LAYOUT``, the block's own unless set), the LEF files,
                                the need report and the plan
``spare-budget``   budget.txt   the plan, the SS Liberty files and the LEF files
=================  ===========  ==============================================================================

14.1 Types
----------

A metal-only change can neither resize a cell nor change its threshold, and
it reaches a spare over up to the reach of wire (section 14.4). The gates are
therefore the simple inverting cells that synthesis maps any logic onto, with
a buffer for long nets, and the register is the block's own scan flop. The
table gives each type and the level of each input in the base layout, which is
the type's lowest leakage state at SS.

=======  =======================  ==========================  ========
Type     Master                   Inputs tied to              Area um2
=======  =======================  ==========================  ========
inv      ``INVx1_ASAP7_75t_L``    A at 0                      0.04374
buf      ``BUFx2_ASAP7_75t_L``    A at 1                      0.07290
nand2    ``NAND2x1_ASAP7_75t_L``  A, B at 0                   0.08748
nor2     ``NOR2x1_ASAP7_75t_L``   A, B at 1                   0.08748
aoi21    ``AOI21x1_ASAP7_75t_L``  A1, A2, B at 1              0.11664
oai21    ``OAI21x1_ASAP7_75t_L``  A1, A2, B at 0              0.11664
aoi22    ``AOI22x1_ASAP7_75t_L``  A1, A2, B1, B2 at 0         0.14580
oai22    ``OAI22x1_ASAP7_75t_L``  A1, A2, B1, B2 at 0         0.14580
flop     ``SDFHx1_ASAP7_75t_R``   CLK, D at 1, SE, SI at 0    0.36450
=======  =======================  ==========================  ========

The set was chosen by synthesizing the change of section 14.2 on candidate
sets, with ``make spare-need`` on a copy of the plan whose type lines name
each set. The table gives the gates of each patch and the worst slack of
release 1.3's synthesis on that set (ideal clocks, before layout). Release
1.3's synthesis on the whole library (run 21) ends at -158 ps.

==========================================================  =====  ===========
Types                                                       Gates  Worst slack
==========================================================  =====  ===========
INV, BUF, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22 in RVT    147    -289 ps
the same and XNOR2x2, in RVT                                198    -175 ps
INV, BUF, NAND2, NOR2 in RVT                                304    -424 ps
the first set in LVT, as planned                            138    -65 ps
==========================================================  =====  ===========

Synthesis refuses a set without a buffer. Adding XNOR2 made the patch
larger, and NAND2 and NOR2 alone doubled it. AOI22 took 12 gates of the LVT patch and none of
the RVT one, and it is kept as the other half of a multiplexer with OAI22.

The gates are LVT. The flop is RVT, the threshold of 14,031 of the 14,561
scan flops in release 1.3's routed netlist. The budget report gives each type
in every threshold at SS, with a 40 ps input slew and an 11.52 fF load (70 um
of wire at the platform's 0.173 fF/um). There the LVT gates are 15 to 19 ps
(about a fifth) faster than RVT, and the whole plan leaks 4.82 uW with LVT
gates against 0.79 uW with RVT gates, a difference of 8% of the leakage room
of section 14.7. SLVT gates would save another 9 to 12 ps and leak 30.5 uW,
62% of the room. In the release 1.3 ECO the timing round left 14 of the new
gates in LVT or SLVT, where the patch had 4, and a metal-only change cannot
do that.

14.2 Real case
--------------

The release 1.3 credit reload is the real case. ``make spare-need``
synthesizes both RTL versions on the types of section 14.1 with the block's
synthesis script, which takes the only logic cells allowed from the plan's
type lines, and compares the two netlists with ``scripts/eco_patch.py``
(section 13.2, step 2). The patch has 138 gates and two registers, rewires
56 pins, and is proved equal to the new netlist by ABC's combinational
equivalence check.

A gate belongs to the unit of the sinks that it feeds, and a gate that feeds
sinks of several units is counted as top level. The eight top-level gates
form the credit load, which reaches all four channel counters and takes its
inputs from registers of ``u_regs`` and from the core reset, so their need is
met near ``u_regs``. The counts by unit and type are given below.

========================  ===  ===  =====  ====  =====  =====  =====  =====  =========  =====
Unit                      inv  buf  nand2  nor2  aoi21  oai21  aoi22  oai22  Registers  Gates
========================  ===  ===  =====  ====  =====  =====  =====  =====  =========  =====
``g_channel[0].u_chreq``  2    0    2      0     0      1      2      9      0          16
``g_channel[1].u_chreq``  4    0    2      0     0      1      4      7      0          18
``g_channel[2].u_chreq``  3    0    2      0     0      1      3      8      0          17
``g_channel[3].u_chreq``  4    0    2      0     0      1      3      9      0          19
``u_regs``                10   4    13     19    3      4      0      7      2          60
Top level                 3    1    1      3     0      0      0      0      0          8
All                       26   5    22     22    3      8      12     40     2          138
========================  ===  ===  =====  ====  =====  =====  =====  =====  =========  =====

The release 1.3 ECO took 106 gates of the whole library and rewired 58 pins,
two of them on clock gate copies that the routed layout has and the
synthesized netlists lack.

14.3 Where the units lie
------------------------

The regions are those of the floorplan, found from the layout. The four lane
slices lie below the bank row, the four pair channels between the SRAMs of
each bank pair, and the three thirds of the north band above the bank row. A
cell belongs to the region that holds its centre, and no spare is placed
outside a region. The table gives each region's box in um and the area of its
cells in release 1.3's routed layout, without fillers and taps.

============  ======  ======  ======  ======  =========
Region        x from  x to    y from  y to    Cells um2
============  ======  ======  ======  ======  =========
lane0         1.08    58.99   1.08    43.20   653
lane1         58.99   116.91  1.08    43.20   857
lane2         116.91  174.83  1.08    43.20   989
lane3         174.83  232.74  1.08    43.20   709
channel0      26.66   45.36   43.20   127.20  337
channel1      80.66   99.36   43.20   127.20  685
channel2      134.66  153.36  43.20   127.20  685
channel3      188.66  207.36  43.20   127.20  162
north_west    1.08    78.30   127.20  179.28  1,220
north_middle  78.30   155.52  127.20  179.28  2,136
north_east    155.52  232.74  127.20  179.28  1,264
============  ======  ======  ======  ======  =========

A unit's cells are the cells named with its instance path, that is its
registers, clock gates and the cells that keep its name. The table gives
their number, their box, the box of the middle 90% in x and y, and the regions
that hold their centres.

========================  =====  ===============  =============  ===============  =============  ========================================
Unit                      Cells  x (um)           y (um)         x, middle 90%    y, middle 90%  Regions (cells)
========================  =====  ===============  =============  ===============  =============  ========================================
``g_channel[0].u_chreq``  64     36.6 to 47.6     1.2 to 16.9    43.9 to 46.1     1.8 to 16.6    lane0 64
``g_channel[1].u_chreq``  66     36.9 to 105.8    1.5 to 19.0    60.2 to 104.0    2.1 to 16.9    lane1 65, lane0 1
``g_channel[2].u_chreq``  64     117.9 to 165.1   3.9 to 16.9    117.9 to 161.4   4.7 to 16.8    lane2 64
``g_channel[3].u_chreq``  64     175.7 to 209.3   5.5 to 18.2    175.8 to 209.3   5.9 to 16.8    lane3 64
``u_regs``                294    29.5 to 144.6    34.7 to 90.1   30.0 to 49.4     39.1 to 87.3   channel0 275, lane0 10, lane2 5, lane1 4
========================  =====  ===============  =============  ===============  =============  ========================================

Each channel request unit lies along the south edge of its own lane slice,
below y = 19.1 um. ``u_regs`` lies in bank 0's pin channel, with a few
registers in the lane slices.

14.4 Reach
----------

A spare is within reach of a unit when the Manhattan distance from its centre
to the centre of the nearest cell of the unit is at most the reach, 70 um.

Where the clusters stand inside a region is left to the layout, so a region
is counted for a unit only when every point of the region is within reach of
the unit. For
each unit and region the point farthest from the unit's cells is found on a
0.5 um grid over the region's box. The table gives the regions that come
within 70 um, with that distance.

========================  ==================  ============================
Unit                      Own region          Other regions within reach
========================  ==================  ============================
``g_channel[0].u_chreq``  lane0, 64.2 um      none
``g_channel[1].u_chreq``  lane1, 43.6 um      lane0, 61.2 um
``g_channel[2].u_chreq``  lane2, 48.5 um      none
``g_channel[3].u_chreq``  lane3, 51.0 um      none
``u_regs``, top level     channel0, 45.6 um   lane1, 53.1 um, lane2, 67.3 um
========================  ==================  ============================

Lane 0 is the farthest own region, because its unit is the narrowest and
stands in the east of the slice along the south edge, so the farthest point
of the slice is 64.2 um away. The reach of 70 um leaves 5.8 um for the
units to move in the new layout. A spare at the reach drives about 12 fF of
wire, the load of the delay figures of section 14.1.

``make spare-spread`` meets every unit's need of the real case at once, with
no spare counted twice. The spares of each type are shared out by a flow from
the units to the regions within their reach, nearest regions first. Every
channel request unit finds its gates in its own lane, and ``u_regs`` with the
top level finds its gates and both registers in channel0.

14.5 Mix and clusters
---------------------

Every cluster holds the mix given below, with a TIELO and a TIEHI cell. It has
24 gates and one register and takes 2.81 um2 with its tie cells.

===  ===  =====  ====  =====  =====  =====  =====  ====
inv  buf  nand2  nor2  aoi21  oai21  aoi22  oai22  flop
===  ===  =====  ====  =====  =====  =====  =====  ====
4    2    4      4     2      2      2      4      1
===  ===  =====  ====  =====  =====  =====  =====  ====

Each region gets one cluster for each 400 um2 of its cells in release 1.3's
routed layout (about one spare gate for each hundred cells), rounded to the
nearest whole number and at least two, so that a change anywhere finds spares
near it. The real case then raises two groups of regions. Every lane gets
four clusters, whose 16 OAI22 hold 1.8 times the largest need of a channel
request unit (9). Channel0 gets six, whose 24 NOR2 hold the 22 of ``u_regs``
and the top level, with the 16 of lane 1 also within reach. The clusters of
each region are given below.

============  ============  ========  =====  =========
Region        By cell area  Clusters  Gates  Registers
============  ============  ========  =====  =========
lane0         2             4         96     4
lane1         2             4         96     4
lane2         2             4         96     4
lane3         2             4         96     4
channel0      2             6         144    6
channel1      2             2         48     2
channel2      2             2         48     2
channel3      2             2         48     2
north_west    3             3         72     3
north_middle  5             5         120    5
north_east    3             3         72     3
All           27            39        936    39
============  ============  ========  =====  =========

14.6 Connections
----------------

Each spare is named ``spare_<region>_<cluster>_<type>_<k>``, with the cluster
and k counted from 0. Each cluster has the tie cells
``spare_tie0_<region>_<cluster>`` and ``spare_tie1_<region>_<cluster>``, and
each of them drives a net of its own name with ``_net`` added, whose only
loads are the tied inputs of that cluster's spares. Every input of a spare is tied as section
14.1 gives, and every output is left unconnected. The spare gates, the tie
cells and the tie nets are dont_touch.

The spare flop is not dont_touch, because the clock tree builder stops on a
dont_touch flop. In the base layout its CLK is tied like its other inputs, so
it is no clock sink and stands in no scan chain.

In a metal-only change a spare gate's inputs are cut from the tie nets and
connected to the change's nets, and its output drives the change's loads. A
spare flop used as a register also gets a clock and a place in a scan chain.

* CLK is cut from the tie and connected to the nearest leaf net of the clock
  that the register needs. A leaf net is the output net of a leaf clock cell
  of section 9.3 (a group gate copy, a region buffer, a stand-in, a tap or a
  builder buffer).
* The flop is spliced into the chain of that leaf after one of the leaf's
  flops, as the release 1.3 ECO did with its two registers. SI takes that
  flop's scan output, the flop that followed it takes the spare's QN on its
  SI, and SE is cut from the tie and connected to the ``scan_en`` net of the
  leaf's flops. The chain grows by one flop.

A metal-only change writes a binding with one line for each spare it uses,
in the form ``bind SPARE TYPE CELL UNIT DISTANCE_UM PIN=NET ...``. CELL is
the patch cell that the spare stands for, UNIT the unit that it serves and
DISTANCE_UM its distance from that unit. Every signal pin of the spare is
listed with its net, output included, and net names are written without
DEF escapes. Lines that start with ``#`` are comments. The spare check
takes the binding and then requires each bound spare to be a planned spare
of its planned type, in its region and of its master, with every pin on
the net that the binding gives and none on a tie net. Every other spare
stays tied and open as in the base layout.

14.7 Leakage
------------

Leakage adds to both power runs of section 10. Release 1.3's idle run drew
2.416 mW against 16.384 mW in the workload run, so the idle share stays within
15% while the spares leak at most

  (0.15 x 16.384 - 2.416) / 0.85 = 0.049 mW.

Each gate is taken in the Liberty state (SS, 0.63 V, 100 C) that its tie
levels give, with the output at its function's value. The flop is taken in the
worse of its two stored states with its tie levels, and each tie cell in its
one state. The table gives the figures.

=====  =====  ==============  =========  ===========
Type   Count  Leakage a cell  Leakage    Area
=====  =====  ==============  =========  ===========
inv    156    3,506 pW        547 nW     6.823 um2
buf    78     11,123 pW       868 nW     5.686 um2
nand2  156    2,770 pW        432 nW     13.647 um2
nor2   156    4,583 pW        715 nW     13.647 um2
aoi21  78     6,700 pW        523 nW     9.098 um2
oai21  78     3,971 pW        310 nW     9.098 um2
aoi22  78     5,542 pW        432 nW     11.372 um2
oai22  156    5,542 pW        865 nW     22.745 um2
flop   39     3,424 pW        134 nW     14.216 um2
tie0   39     1.8 pW          0.07 nW    1.706 um2
tie1   39     1.1 pW          0.04 nW    1.706 um2
All    1,053                  4,824 nW   109.744 um2
=====  =====  ==============  =========  ===========

The spares leak 0.0048 mW, 10% of the room, which takes release 1.3's idle
share from 14.75% to 14.77%.

14.8 Area
---------

The spares and tie cells take 109.7 um2 by their LEF sizes (table of section
14.7), 0.266% of the 41,282 um2 core. On release 1.3's routed utilization of
53.3% they give 53.57%, inside the 53.0 to 54.0% of section 9.1, with 0.43%
(177 um2) left for the growth of the new layout. Release 1.4's layout (run 23)
routed at 53.6% with the spares, and its idle share was 14.81%.

15. Error summary
=================

STATUS.ERROR is a bit that any error event counted in an ERRn field sets and
that a word write of 1 clears (interface specification, sections 6.6 and
6.7). It came with release 1.5, as a metal-only change on the spare cells of
release 1.4 (sections 15.2 to 15.4), so that a chip built on release 1.4
takes it with new metal masks only. Its RTL, bench, model and interface
changes are the patch ``eco/release-1.5.patch``. Commit 258dcc5 still builds
release 1.5 with ``make handoff`` and ``make signoff``, which apply the
patch to a copy in ``build/eco/src``. From release 1.6 the change is part of
the block's RTL, bench and models, and the block is laid out again from
synthesis, so the patch, ``signoff/marinera_release15.toml`` and the metal
routing scripts stay in the tree outside the build and CI.

15.1 Function
-------------

``mpp_regs`` holds one new register, ``error_flag``, on the unit clock. The
unit gate's enable holds the core reset, every register access and every
lane event, so the clock runs in each cycle in which the bit can change. A
lane event sets it, and otherwise a word write to STATUS with bit 5 at 1
clears it, so an event in the clearing cycle wins. The read data takes the
bit behind the read multiplexer of release 1.4, and the multiplexer's output
is kept as a net of its own in synthesis, so that the change reuses it
instead of building bit 5 of the multiplexer again. Without that the
patch below had 67 gates; with it, 37.

The bench models the bit in every STATUS check, the
registers run (one of the twelve of the sign-off bench check) sets the bit
with two excess credits, reads it, keeps it through a write of 0, an ERR0
write and a halfword write, and clears it, and the extra run error_flag
works the cases of the interface specification, section 6.6, one check
each. The reference model holds the bit and writes the table that the
error_flag run checks. Six faulty copies of the RTL
(``tests/cases/error_*.patch``) are each refused by ``make sim-rtl-fails``.

15.2 Patch and need
-------------------

The patched RTL is synthesized with the block's script on the spare types of
section 14.1 alone, and ``scripts/eco_patch.py`` finds the cones that
release 1.4's routed netlist lacks, as in section 13.2, and proves them
exactly. The patch has 37 gates (5 INV, 17 NAND2, 12 NOR2, 2 OAI21 and one
OAI22) and one register, and rewires one pin, the D input of
``u_regs.ahb_rdata[5]``. Its old driver, one inverter, stays in place
without loads. ``make eco-bind`` binds it to the spares, and four spare
buffers are added by the binding (section 15.3). Every gate belongs to
``u_regs``, and the table gives the need against the spares within 70 um of
a cell of ``u_regs`` in release 1.4's layout.

=============  ===  ===  =====  ====  =====  =====  =====  =====  ====
Spares         inv  buf  nand2  nor2  aoi21  oai21  aoi22  oai22  flop
=============  ===  ===  =====  ====  =====  =====  =====  =====  ====
Need           5    4    17     12    0      2      0      1      1
Within reach   92   45   92     95    48     50     50     95     23
=============  ===  ===  =====  ====  =====  =====  =====  =====  ====

15.3 Binding
------------

``scripts/spare_bind.py`` reads the patch, the plan and the placed spares of
the start layout by their names, and writes ``build/eco/binding.txt``, which
the spare check reads, with the connections for the layout stage. The gates
are taken from the outputs back to the inputs. Each stands at the mean of
its bound loads and of the nearest pins of its routed inputs, and takes the
nearest free spare of its type within the reach of its unit, spares whose
tie nets have wires on M5 or above last. A routed input is taken from the
net of its buffer tree that passes nearest to the spare and still has room
under the fanout limit of 32. An input that is still more than 45 um from
every pin of its net gets a spare buffer next to the net's nearest pin, so
that no flop output drives a long new branch. The 42 spares used lie in ten
clusters: channel0 clusters 0 to 3 (27), lane0 clusters 1 and 3 (8), lane1
clusters 2 and 3 (5) and lane2 clusters 1 and 2 (2), at most 25.9 um from a
cell of ``u_regs``.

The register is spare ``spare_channel0_1_flop_0``. Its CLK takes the unit
clock's net ``u_regs_u_unit_gate_u_icg_0_4_net``, the output of the region
buffer behind the unit gate that clocks the error count gates of
``u_regs``, nearest to the flop. That net clocks gates and no flops, so the
register stands alone on its leaf. The chains run leaf by leaf, and the
flops below each clock cell stand together (section 9.3), so the register
joins a chain at the end of the region buffer's run: after
``u_regs.excess_count[29]``, the last flop of that run in chain 5, and
before ``u_regs.order_count[28]``, which lies below another cell. Chain 5
grows from 1,083 to 1,084 flops, and SE takes the ``scan_en`` net of the
flop before it. In shift mode the test enable opens every gate. The
register has no stand-in for the error count gate (section 9.3), so its
clock comes one cell before that of the flops around it, which its hop out
of the register pays in hold.

A first binding put the register inside the run, after
``u_regs.stray_count[25]``, where the floorplan check refused the chain
order (one leaf hop too many, and the region buffer's flops apart) and the
hop kept 9.3 ps of hold at FF.

15.4 Routing and goals
----------------------

A spare's inputs are cut from their tie nets and its output joins the
change's nets, in ``flow/metal_connect.tcl``. The router moves neighbour
wires and clock trunks, and neither wire types nor dont_touch hold them, so
``flow/metal_route.tcl`` routes in a scratch copy: every net within 20 um of
a changed cell keeps its wires as special shapes, which the router avoids,
and every farther net is left out. A net with wires on M5 or above that only
gains pins keeps its wires, and only its new pins and a vertex of its old
wires (a wire end or a via, never a patch or a point above a cell pin's via)
are routed; the nearest vertex counts 1.5 um farther for each layer below
M4, and a branch that cannot be reached is routed again to the next one.
Every other changed net is routed anew, which the binding allows only where
its old wires lie below M5. The router takes M2 to M4, without timing and
with metal bridges for antennas, so that it adds no cell.
``scripts/splice_routes.py`` then writes the start layout's DEF with each
changed net's route replaced, or with the branch added, cut at old vertices
that it crosses and without wires that it shares with the old route.
``flow/metal_final.tcl`` checks the wiring and the rules and traces the scan
chains.

The goals of the sign-off configuration ``signoff/marinera_release15.toml``
were set from the binding before the layout stage ran, and are given below.

================  ====  ===================================================================================
Figure            Goal  Derivation
================  ====  ===================================================================================
cells_added       0     the change uses spares alone
cells_removed     0     the inverter that drove ``ahb_rdata[5]`` stays in place without loads
cells_moved       0     no cell is placed
cells_resized     0     no master changes
nets_rerouted     92    42 new nets, 16 nets with wires on M5 or above that gain pins and get a branch, and
                        34 nets routed anew: 17 that gain pins and lie below M5, 15 tie nets, the old D net
                        of ``ahb_rdata[5]`` and the scan hop after ``u_regs.excess_count[29]``
================  ====  ===================================================================================

The [frozen] table keeps base_layers, ports, pins, pin order, outline and
the clock tree of release 1.4's routed layout, and the layers V4 to M9. It
lists the spare flop under except, since it joins the unit clock.
