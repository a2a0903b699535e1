=======================================
Marinera-MPP interface specification
=======================================

1. Ports
========

Marinera-MPP has a crossbar request and response port on core_clk, four
channel request lanes on core_clk, four source-synchronous response lanes, each
on its own forwarded clock, and an AHB-Lite slave on hclk. In the tables N is
the channel, 0 to 3. Every functional output except ``hresp``, which is tied
to 0, is driven from a flop.

The crossbar ports are given below.

==============  =========  =====  ========  ===================================================
Name            Direction  Width  Clock     Description
==============  =========  =====  ========  ===================================================
``xreq_valid``  in         1      core_clk  request valid
``xreq_ready``  out        1      core_clk  port takes a request
``xreq_addr``   in         48     core_clk  byte address of the first granule, bits 5:0 ignored
``xreq_len``    in         2      core_clk  number of 64-byte granules minus one
``xreq_src``    in         10     core_clk  source ID
``xrsp_valid``  out        1      core_clk  response beat valid
``xrsp_ready``  in         1      core_clk  crossbar takes a response beat
``xrsp_data``   out        256    core_clk  one 32-byte row of the response
``xrsp_src``    out        10     core_clk  source ID of the request
``xrsp_last``   out        1      core_clk  last beat of the response
==============  =========  =====  ========  ===================================================

The ports of each channel are given below.

================  =========  =====  ========  ==============================================
Name              Direction  Width  Clock     Description
================  =========  =====  ========  ==============================================
``creqN_valid``   out        1      core_clk  one sub-request in this cycle
``creqN_addr``    out        42     core_clk  granule address (address bits 47:6)
``creqN_id``      out        5      core_clk  scoreboard entry of the sub-request
``creqN_credit``  in         1      core_clk  returns one credit in every cycle at 1
``rx_clkN``       in         1                forwarded clock of response lane N
``rx_dataN``      in         64     rx_clkN   beat data
``rx_sideN``      in         9      rx_clkN   [8] beat valid, [7:3] entry, [2:0] beat number
================  =========  =====  ========  ==============================================

The AHB-Lite ports are given below.

=============  =========  =====  =====  ================================================================================
Name           Direction  Width  Clock  Description
=============  =========  =====  =====  ================================================================================
``hclk``       in         1             AHB clock, at most 400 MHz, asynchronous to core_clk, may stop between transfers
``hresetn``    in         1      hclk   AHB reset, active low, released synchronously
``hsel``       in         1      hclk   slave select
``haddr``      in         12     hclk   byte address, bits 11:2 select the register
``htrans``     in         2      hclk   transfer type
``hwrite``     in         1      hclk   1 for a write
``hsize``      in         3      hclk   transfer size, 2 for a word
``hwdata``     in         32     hclk   write data
``hready``     in         1      hclk   previous transfer complete on the bus
``hrdata``     out        32     hclk   read data
``hreadyout``  out        1      hclk   transfer complete
``hresp``      out        1      hclk   always 0 (OKAY)
=============  =========  =====  =====  ================================================================================

The clock, reset and scan ports are given below.

==============  =========  =====  =========  =================================================================
Name            Direction  Width  Clock      Description
==============  =========  =====  =========  =================================================================
``core_clk``    in         1                 core clock, 1.125 GHz
``core_rst_n``  in         1                 core reset, active low, asynchronous assertion allowed
``scan_en``     in         1                 shift enable, 0 in functional mode
``scan_mode``   in         1                 test mode, bypasses the reset synchronizers, 0 in functional mode
``scan_in``     in         16     per chain  chain inputs
``scan_out``    out        16     per chain  chain outputs
==============  =========  =====  =========  =================================================================

2. Crossbar request
===================

A request is accepted at a core_clk rising edge at which ``xreq_valid`` and
``xreq_ready`` are both 1. ``xreq_ready`` does not depend on ``xreq_valid`` in
the same cycle. It is 1 only when the port is open (section 6.3), a tag is free
and the input register can take a request. Once ``xreq_valid`` is 1, the
master holds it and the request fields stable until the request is accepted.
The port accepts at most one request a cycle.

Granule g (0 to ``xreq_len``) of a request has the granule address
``xreq_addr[47:6]`` + g, a 42-bit sum, so a request may cross a 256-byte stripe
and wraps at the top of the address space. Each granule is sent to the channel
given by the hash in the specification, section 3.

``xreq_src`` identifies one outstanding request. The master must not offer a
request with a source ID until the beat with ``xrsp_last`` of the previous
request with that ID has been accepted. The bench asserts this rule at the
port.

3. Crossbar response
====================

A response beat is transferred at a core_clk rising edge at which
``xrsp_valid`` and ``xrsp_ready`` are both 1. While ``xrsp_valid`` is 1 and the
beat is not taken, the port holds it stable. ``xrsp_ready`` may stay 0 for any
time without loss.

The response to a request with ``xreq_len`` = L has 2(L + 1) beats. Beat r
carries bytes 32r to 32r+31 of the response, where bytes 64g to 64g+63 are
granule g, and ``xrsp_data[8i+7:8i]`` holds byte 32r+i. Granule g, beat b of
its lane therefore appears in response beat 2g + b/4 (rounded down) at bits
64(b mod 4) upward. The port does not change the data.

The beats of one response are sent in order and together, with no beat of
another response between them, although ``xrsp_valid`` may be 0 between them.
``xrsp_src`` is the source ID of the request on every beat, and ``xrsp_last`` is
1 on the last beat only. The order of responses is free, whatever the order of
their requests.

4. Channel request lanes
========================

A sub-request is one cycle with ``creqN_valid`` at 1. ``creqN_addr`` is its
granule address and ``creqN_id`` its scoreboard entry (0 to 31). The lane has
no ready signal, and the controller takes every sub-request. The port sends at
most one sub-request a cycle on a lane, back to back if it can, and only when
its credit counter for the lane is non-zero. Every sub-request takes one credit.

The sub-requests of a channel leave in the order in which their requests were
accepted, and within a request in granule order.

``creqN_credit`` is sampled at every core_clk edge, and every cycle in which it
is 1 returns one credit. A credit stands for one slot of the controller's
request queue, and the controller returns it when the sub-request leaves that
queue. The credit counter is loaded with CREDITn.LIMIT when the port opens
drained, which includes the first opening after a core reset (section 6.3). A
credit that would take the counter above the loaded limit is dropped and
counted in ERRn.EXCESS_CREDIT.

The controller must return the data of every sub-request exactly once, on
response lane N and with the entry that the sub-request carried. An entry is
given to a new sub-request only after all eight beats of its granule have been
taken from the lane.

5. Response lanes
=================

``rx_clkN`` runs continuously at the core_clk frequency, with any phase to
core_clk and to the other lanes. ``rx_dataN`` and ``rx_sideN`` are sampled at
its rising edge, and at the pins they must be valid from 300 ps before to
300 ps after that edge.

A cycle with ``rx_sideN[8]`` at 1 carries one beat, with the entry in
``rx_sideN[7:3]`` and the beat number b in ``rx_sideN[2:0]``. Beat b carries
bytes 8b to 8b+7 of the granule, byte 8b+k in ``rx_dataN[8k+7:8k]``. A granule
is eight beats numbered 0 to 7 in order, with no beat of another granule between
them. Cycles without a beat may come between beats and between granules, and
the granules of different sub-requests may come in any order.

Every beat is checked against the entry and beat number expected on its lane,
as given below. A kept granule is written into the reassembly store, and its
tag completes when all granules of the request have arrived.

=========================================  ==================================================================  ===========================================================================  ===================================
Lane state                                 Beat                                                                Action                                                                       Count
=========================================  ==================================================================  ===========================================================================  ===================================
idle                                       beat 0, entry outstanding                                           start the granule                                                            none
idle                                       beat 0, entry not outstanding                                       drop it, and drop the beats 1 to 7 that follow with the same entry in order  STRAY for each beat
idle                                       beat number not 0                                                   drop                                                                         ORDER
in a granule of entry e, expecting beat k  entry e, beat k                                                     keep (or drop, in a dropped granule), beat 7 ends the granule                none, or STRAY in a dropped granule
in a granule of entry e, expecting beat k  any other beat                                                      drop the beat and abandon the granule                                        ORDER
any                                        a beat taken by a drain during the quiet window after a core reset  drop                                                                         none
=========================================  ==================================================================  ===========================================================================  ===================================

An abandoned granule leaves its entry outstanding, so a later beat 0 with that
entry starts a granule as in the table. Its tag completes only if the
controller sends the whole granule again, which section 4 forbids, so otherwise
its request is not answered before the next core reset. A beat dropped for
ORDER is not retried as the start of a new granule, so the beats of the next
granule that follow it are counted as well.

6. AHB-Lite and registers
=========================

6.1 Transfers
-------------

A transfer is taken at an hclk rising edge at which ``hsel``, ``htrans[1]``
and ``hready`` are 1. IDLE and BUSY transfers are ignored. The address,
direction and size are registered in the address phase and the write data in
the first data-phase cycle. ``hreadyout`` is 0 from the first data-phase cycle
until the core has completed the access, and then 1 for one cycle, with
``hrdata`` for a read. The access crosses into core_clk and back, which takes
about five wait states at the nominal clocks, and the master must accept any
number. ``hresp`` is always 0.

Bits 11:2 of ``haddr`` select a 32-bit register and bits 1:0 are ignored. A
write with ``hsize`` other than 2 (word) completes with no wait state and
changes nothing. A read returns the whole register for any ``hsize``. An
unmapped offset reads 0 and ignores writes, as do reserved bits.

6.2 Register map
----------------

The registers are given below. Every RW field is reset by the core reset only.

==========  =========  ================  ==================  =====================================================================
Offset      Name       Access            Reset               Description
==========  =========  ================  ==================  =====================================================================
0x000       CTRL       RW                0x0000_0000         port enable
0x004       HASH       RW                0x0000_0000         hash mode and group size
0x008       STATUS     RO, bit 5 W1C     none                port state and error summary, reads 0x0000_000C after a core reset
0x00C       PARAM      RO                TAGS (0x0000_007C)  built size
0x010 + 4N  CREDITn    RW                0x0000_0010         credit limit of channel N
0x020       REQ_COUNT  RO, write clears  0x0000_0000         requests accepted, wraps at 2^32
0x024       RSP_COUNT  RO, write clears  0x0000_0000         responses completed (beat with ``xrsp_last`` accepted), wraps at 2^32
0x030 + 4N  ERRn       RO, write clears  0x0000_0000         error counts of lane N
==========  =========  ================  ==================  =====================================================================

A word write of any value clears a counter register (all four fields of ERRn).
The fields are given below.

========  =====  =============  =================================================================================
Register  Bits   Field          Description
========  =====  =============  =================================================================================
CTRL      0      ENABLE         1 opens the port when STATUS.READY is 1, cleared by the core reset
HASH      0      LINEAR         1 selects linear interleave (channel = address bits 7:6)
HASH      6:4    GROUP_LOG2     2^GROUP_LOG2 stripes of 256 bytes a group, 0 to 6, 7 reserved (gives 128 stripes)
STATUS    0      READY          the quiet window after the last core reset is over (section 7.1)
STATUS    1      OPEN           ENABLE and READY
STATUS    2      IDLE           no tag in use and the splitter empty
STATUS    3      DRAINED        IDLE, and every credit of every channel back (section 6.4)
STATUS    4      LOADED         the last opening loaded the credit counters, and no CREDITn write came since (section 6.3)
STATUS    5      ERROR          an error event of a kind that ERRn counts came since the last clear (section 6.6), write 1 to clear
PARAM     7:0    TAGS           number of tags, 124
CREDITn   5:0    LIMIT          credits of channel N, loaded when the port opens drained
ERRn      7:0    STRAY          beats of a granule whose entry was not outstanding
ERRn      15:8   ORDER          beats out of order
ERRn      23:16  OVERFLOW       beats lost to a full lane buffer
ERRn      31:24  EXCESS_CREDIT  credits above the loaded limit
========  =====  =============  =================================================================================

Each ERRn field saturates at 255. A LIMIT of 0 stops the channel, and the
requests hashed to it wait.

6.3 Opening the port
--------------------

Software writes HASH and CREDITn and then sets CTRL.ENABLE, after every core
reset. The port opens in the first cycle in which ENABLE and STATUS.READY are
both 1, and ``xreq_ready`` rises in the next cycle if a tag is free and the
input register can take a request. Clearing ENABLE closes the port.
``xreq_ready`` falls one cycle later, so a request can still be accepted in the
cycle in which the port closes. Work in flight completes while the port is
closed.

The credit counters of all four channels are loaded from CREDITn.LIMIT in the
cycle in which the port opens if the port was drained (STATUS.DRAINED) in the
cycle before. Otherwise the counters keep their values. STATUS.LOADED is set
to 1 in an opening with a load and set to 0 in an opening without one. A
CREDITn write and the core reset clear it, so LOADED at 1 means that the
counters were loaded from the CREDITn values that the registers hold. Requests
are not accepted before the first opening after a core reset, so that opening
always loads the counters. A CREDITn write is stored and read back at once,
and it reaches the counters at the next opening with a load.

6.4 Changing a credit limit
---------------------------

Software changes the credit limits without a core reset as follows:

1. Clear CTRL.ENABLE.
2. Read STATUS until OPEN is 0 and DRAINED is 1. If OPEN stays 1, the write
   of step 1 was lost to an AHB reset (section 7.2), and step 1 is repeated.
3. Write CREDITn of each channel to change.
4. Set CTRL.ENABLE.
5. Read STATUS and CREDITn. The new limits were loaded if OPEN and LOADED are
   both 1 and every CREDITn reads the value written in step 3. A CREDITn at
   its reset value, or READY at 0, shows a core reset since step 1, and the
   port is then set up again as after any core reset (section 6.3).

A HASH write that belongs to the change is made with the CREDITn writes of step
3, while the port is closed and drained, so it applies to every request
accepted after the opening. It changes neither LOADED nor the counters. A HASH
write cut by an AHB reset leaves HASH at its old or its new value (section
7.2), and a read of HASH after the reset returns the value that holds from then
on, since the core serves that read only after the cut write has been performed
or dropped. Software therefore reads HASH back before step 4 and writes it
again if the write was lost.

The port is drained in a cycle in which no tag is in use, the splitter holds no
request or granule, and every sub-request sent on every lane has had its credit
returned. STATUS.IDLE alone is not enough, because a controller may return a
credit after the data of its sub-request. Every sub-request takes one credit
and the controller returns exactly one credit for it (section 4), so a drained
port owes no credit. From the cycle after the port closes no request is
accepted, and with the splitter empty no sub-request is sent, so a drained
port stays drained until it opens. Every credit returned after the load therefore belongs to a
sub-request sent after the load and is counted against the new limit. A credit
return while nothing is outstanding on the lane is counted in
ERRn.EXCESS_CREDIT, with or without a load.

A controller that returns an extra credit while others are still owed breaks
the lane protocol. The port takes that credit in place of an owed one, so its
counter holds one credit more than the controller has room for, and the lane
can send one sub-request more than the controller's queue takes. DRAINED can
then rise while one credit is still owed. The count appears in EXCESS_CREDIT at
the first return that finds nothing outstanding, which is the last owed credit
if no sub-request is sent in the meantime. If the port opens with a load at
such a DRAINED and the owed credit returns before the next sub-request, it is
counted and the counter stays at the loaded limit. If it returns later, it is
taken as the credit of a sub-request sent after the load, and the count appears
one return later.

The cycles around the opening behave as follows:

* A credit counted in the cycle in which the port opens finds nothing
  outstanding when the port was drained. It is dropped and counted in
  EXCESS_CREDIT, and the load takes place.
* A credit counted in the cycle before the opening that was owed makes the
  port drained only from the opening cycle on, so that opening keeps the
  counters and LOADED reads 0. Software that waits for DRAINED in step 2 never
  meets this case.
* A credit is counted in the cycle after the core_clk edge that samples
  ``creqN_credit`` at 1.
* An opening while work is in flight keeps the counters and the CREDITn value
  stays stored, for use at a later opening with a load.

A LIMIT of 0 stops the channel. Requests hashed to that channel wait in the
splitter, and the port is then not drained until a core reset, so a limit of 0
can be raised without a core reset only while no request for that channel has
been accepted. A granule that the port abandons after an ORDER or OVERFLOW
error (section 5) keeps its tag in use, so the port is not drained until a
core reset either. Software should therefore bound the wait of step 2, and
after it set ENABLE again, or apply a core reset and set the port up again.

6.5 Changes from release 1.2
----------------------------

Release 1.3 adds the credit reload. In release 1.2 the counters were loaded
only at the first opening after a core reset, an opening after a clear of
ENABLE never loaded them, and STATUS had no DRAINED or LOADED bit, so it read
0x0000_0004 after a core reset. Every other register, field and port is the
same in both releases.

6.6 Error summary
-----------------

STATUS.ERROR tells software in one read whether any lane has seen an error.
Every error event of the four kinds that ERRn counts sets it: a stray beat, a
beat out of order, a beat lost to a full lane buffer and an excess credit, on
any of the four lanes, also when the event's field is already at 255 and does
not count it. An event that no field would count, such as a beat or credit
return dropped in a core reset or in the quiet window (section 7.1), leaves it
as it is. The bit is set from the cycle after the event, like the count.

The bit is cleared by the core reset and by a word write to STATUS with bit 5
at 1. An event in the cycle of the clearing write sets the bit, so it reads 1
after that write. Every other case leaves the bit as it is:

* a word write to STATUS with bit 5 at 0,
* a write to STATUS with ``hsize`` other than word, which changes nothing
  (section 6.1),
* an AHB reset (section 7.2), also one that meets a clearing write: that write
  either clears the bit or leaves it, like any write that meets the reset,
* a write to ERRn, which clears the counts of that lane only.

Bits 4:0 of STATUS stay read-only, and a write to STATUS changes none of them.
STATUS reads 0x0000_000C after a core reset, with ERROR at 0.

Software that finds ERROR at 1 reads the ERRn registers it needs, writes each
of them to clear its counts, and then writes 0x0000_0020 to STATUS. An event
between the read of an ERRn register and its clearing write is cleared with
the count, as in release 1.4. An event after the ERRn clear and before the
STATUS write stays in its ERRn count while ERROR reads 0 until the next event.
Software that writes 0x0000_0020 to STATUS first and then reads and clears the
ERRn registers learns of every event, since every event from that write on
sets ERROR again. ERROR can then read 1 while every ERRn reads 0, when the
event came between an ERRn read and its clearing write.

6.7 Changes from release 1.4
----------------------------

Release 1.5 adds STATUS.ERROR (section 6.6). In release 1.4 STATUS bit 5 read
0 and STATUS ignored writes. Every other register, field and port is the same
in both releases, and so is every reset value, so STATUS still reads
0x0000_000C after a core reset.

6.8 Changes from release 1.5
----------------------------

Release 1.6 gives the last free tag to a waiting request. In release 1.5 and
earlier ``xreq_ready`` fell while one tag was still free, unless a request
came in the cycle after the acceptance that left one tag free, so with gaps
between requests the port held TAGS - 1 of them and a tag retired while none
was free was offered only after a second one retired. Every register, field
and reset value is the same in both releases.

7. Resets
=========

7.1 Core reset
--------------

``core_rst_n`` may fall at any time. It reaches the core and each lane through
a two-flop synchronizer on that clock, so core_clk and every ``rx_clkN`` must
run while it is 0, for at least four cycles. Requests and beats taken in the
cycles before it takes effect are lost with the reset.

While the core is in reset, ``xreq_ready``, ``xrsp_valid`` and every
``creqN_valid`` are 0. Accepted requests are lost, a response in progress
stops without ``xrsp_last``, and every register and counter takes its reset
value. Beats and credit returns are dropped without a count. An AHB access
waits with ``hreadyout`` at 0 until the core leaves reset and then completes,
so a read returns the value after the reset and a write takes effect after it.
An access that the core performed before the reset took effect can complete
while the core is in reset, with its result from before the reset, so such a
read returns the value before the reset and such a write is undone by it. A
CTRL write that sets ENABLE and waits across the reset opens the port at the
end of the quiet window with the reset values of HASH and CREDITn, which
software sees as described in section 6.4.

After ``core_rst_n`` rises, the port keeps a quiet window, in which beats and
credit returns are still dropped without a count and ``xreq_ready`` and every
``creqN_valid`` stay 0. The window ends, and STATUS.READY rises, once no lane
drain has taken a beat for 512 consecutive core cycles. A drain takes a beat up
to 8 core cycles after it reaches the pins, so READY rises 512 to 520 core
cycles after the later of the rise of ``core_rst_n`` and the last beat at any
lane pin, and a beat that reaches the pins in the last 8 cycles before READY
rises is checked as a beat after the window.

The first cycle after ``core_rst_n`` rises at the pin (core_clk, or
``rx_clkN`` for a beat) behaves as follows:

* a request offered is not accepted, and it is accepted after the port opens,
* an AHB access is taken and completes, and a write takes effect,
* a credit return is dropped without a count,
* a beat is dropped without a count and restarts the quiet window.

7.2 AHB reset
-------------

``hresetn`` sampled at 0 at an hclk edge resets the AHB front end at that edge.
It must stay 0 for at least two hclk cycles. In reset ``hreadyout`` is 1 and
transfers are ignored. The core side of the handshake is reset through a
synchronizer within three core cycles. Configuration, counters and traffic are
not affected.

The address, data and direction of the last transfer stay as they are through
the reset. A write that meets ``hresetn`` therefore either writes the addressed
register with its data or leaves it unchanged, at any phase of the reset, and
never changes another register. A read that meets it has no effect. The master
sees neither completed, and it can read the register to learn the result.

A transfer in the first cycle after ``hresetn`` rises is taken. If a handshake
from before the reset is still closing, that transfer waits until it has
closed, so its data phase can be a few cycles longer.

8. Port timing
==============

The port budgets of the functional mode are given below. Core and AHB budgets
count from the mean clock arrival at the port registers, and the lane budget
counts from the ``rx_clkN`` pin.

==========================  ===========  ========================  =========================
Ports                       Clock        Input delay, min and max  Output delay, min and max
==========================  ===========  ========================  =========================
``xreq_*``, ``xrsp_*``      core_clk     0, 400 ps                 0, 400 ps
``creqN_*``                 core_clk     0, 490 ps                 0, 490 ps
``rx_dataN``, ``rx_sideN``  rx_clkN      300 ps, 589 ps
``h*``                      hclk         0, 1.25 ns                0, 1.25 ns
``scan_in``, ``scan_out``   chain clock  0, 400 ps                 0, 400 ps
==========================  ===========  ========================  =========================

In the ``shift`` mode every clock runs at 10 ns, the scan ports have 3 ns of
input and output delay, and the other ports keep the budgets above, except
that the lane budget counts from the mean arrival at the capture flops.
``core_rst_n`` is asynchronous and is bounded into its synchronizers.
``scan_en`` and ``scan_mode`` are constant in each mode.

9. Requests that meet
=====================

The outcome, or the freedom of order, wherever requests meet on one address or
resource is given below.

Two requests to one address
  Each gets its own tag and sub-requests, which may go to the same channel
  under different entries. Both responses carry the data of the address, in
  either order.

Responses of one source
  A source has one request outstanding (section 2), so its responses come back
  in request order. Responses of different sources come back in any order. If a
  master breaks the rule, both responses are delivered with the same
  ``xrsp_src`` in either order, and the bench flags the violation.

Granules of one request
  The granules of a request may come back on different lanes in any order, and
  up to four of them may complete in one cycle. The request completes once,
  when the bank write of the last row of its last granule is granted, and its
  response is sent once, with its beats in order.

Reuse of a tag
  A tag is freed when the read of the last row of its response is granted, and
  a new request can take it two cycles later, while the old response is still
  leaving the output queue. The two never mix, since every row read carries
  its own source and last flag. No port shows the tag.

Granules that collide on a channel
  Every granule of a request is hashed in one cycle, with one setting, when the
  request moves from the input register to the hash stage. Each channel queue
  takes one granule of the stage a cycle, lowest granule index first, and
  ``xreq_ready`` may fall until all are queued. A channel sends in request
  order, then granule order. Data return in any order.

Reuse of a scoreboard entry
  An entry is released when the bank write of the second row of its granule
  is granted, after all eight beats have been taken from the lane, and
  ``creqN_id`` can carry it for a new sub-request from then on. A release and
  an allocation never meet on one entry. Beats are matched to the sub-request
  that holds the entry when their beat 0 is checked.

Credit return and a new sub-request
  A credit sampled at a core_clk edge can be spent by a sub-request whose
  ``creqN_valid`` rises at the second edge after it. A credit return finds
  outstanding every sub-request whose ``creqN_valid`` rose at or before the
  core_clk edge that samples the credit. A credit return and a sub-request in
  the same cycle both count. A credit belongs to its channel and not to an
  entry, so it may come back before or after the data of any sub-request.

Credits at zero, or a full scoreboard
  The channel keeps its queue head until a credit returns and an entry frees.
  Its queue fills, the stage holds the next request with a granule for that
  channel, and ``xreq_ready`` falls for all channels. Nothing is dropped or
  counted.

Excess credits
  A credit return that finds no sub-request outstanding on its channel is
  dropped and counted in EXCESS_CREDIT, so the counter never exceeds the
  loaded limit.

Returns from before a core reset
  During the quiet window, beats and credit returns are dropped without a
  count. After STATUS.READY rises they are checked as usual, whether the port
  is open or not. Until the credits are loaded no sub-request is outstanding,
  so a beat is counted STRAY or ORDER, and a credit return, also one in the
  cycle in which the port opens, is counted EXCESS_CREDIT. Once the port is
  open they would be taken as the data or credit of a new sub-request, which
  is why the controllers must finish within the window.

Bank conflicts
  They are resolved inside the port. Lane beats are never lost, and the
  response may show cycles with ``xrsp_valid`` at 0 between its beats.

Response backpressure
  While ``xrsp_ready`` is 0, completed tags wait, and when the tags run out
  ``xreq_ready`` falls. Lanes keep taking beats, and nothing is lost.

Configuration write with traffic in flight
  A HASH write applies to requests that move into the hash stage after the
  core performs the write, and a request that moves in that cycle uses the
  previous setting. The cycle is not visible at the AHB port, so a request
  near the write may use either setting, and its data stay correct in both
  cases. A CREDITn write is stored at once. One that the core performs in the
  cycle in which the port opens is stored, the previous LIMIT is loaded, and
  LOADED reads 0. Because the counters are loaded only in an opening, a
  CREDITn write while the port is open changes nothing until the next opening
  with a load. After a CTRL.ENABLE clear, ``xreq_ready`` falls one cycle after
  the core performs the write, and a request accepted before it falls is
  served like any other.

Register reads with traffic in flight
  A read returns the register as it stands in the core cycle in which the
  core performs the access, between the address phase and the completion of
  the transfer. Counters and STATUS may include or leave out events near the
  read.

Counter events at a clear
  An event in the core cycle of a clearing write is counted, so the field
  reads 1 after it. Because that cycle is not visible at the AHB port, an event
  near the write may be counted or cleared, and the field reads 0 or 1. A
  saturated ERRn field stays at 255 until it is cleared.

Stray beats and bad beat order
  They are dropped and counted as in section 5. A duplicate return of a
  sub-request is counted STRAY when its entry is free. If the entry has been
  given to a new sub-request by then, the duplicate is taken as the new one's
  data, so a controller must never return a sub-request twice.

Lane buffer overflow
  A beat that finds the 64-beat buffer full is dropped and counted OVERFLOW.
  Its granule is then out of order, so every later beat of the granule counts
  ORDER, the granule is abandoned as in section 5, and its request is not
  answered before the next core reset. If the lost beat is beat 7, the next
  granule on the lane is abandoned as well. With the lane clocks at the
  core_clk frequency the buffer holds at most 8 beats and never overflows.

Core reset in traffic
  As in section 7.1. Every accepted request is lost, a response in progress
  stops without ``xrsp_last``, and an AHB access completes after the reset,
  or during it with its result from before the reset.

AHB reset in traffic
  As in section 7.2. Only the transfer in progress is affected, and traffic,
  configuration and counters go on.

Both resets at once
  Each reset acts as in its own section. A transfer cut by ``hresetn`` while
  the core is in reset is not performed, because the front end withdraws its
  request before the core can serve it. The core side of the handshake serves
  no request until 15 core cycles after the later of the two releases.
