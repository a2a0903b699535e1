=========================================
Run 16, scan order and hold recovery
=========================================

Run 16 recovers the hold buffers of release 1.0 on the same RTL, floorplan
and placement. Every stage up to detailed placement hashed the same as in
run 15, so each trial below starts from run 15's placement, builds the
clock trees again and is routed through the ECO. Figures marked "flow" are
the flow's own timing on its extraction; two trials were also timed by
sign-off (``signoff run --only slack,clocks,electrical``).

Run 15's routed netlist held 5,930 hold buffers. Sorted by the path that
each chain of them mends (``make hold-classes``), about 4,850 sat on scan
hops, 368 at SRAM inputs, about 370 at output ports and about 340 on
functional paths. The scan chains were stitched by placement before the
tree, so consecutive flops hung on different clock leaves: 7,948 of the
core_clk hops crossed leaves.

1. Scan order by clock leaf
===========================

A stage after the tree (``9_scan_order``) stitches every chain again. The
first version took each column's leaves in 30 um rows sorted by FF clock
arrival. Judged on the placed tree with the release 1.0 repair (10 ps
margin, buffers only), the hold repair inserted 429 hold buffers after it
against 2,215 before, on the same tree. Routed, trial D of this order still
had 487 buffers on core_clk scan hops. Timing the hops of its routed block
showed why:

=============================================  ======  ================  ======================
Cells between each leaf and the common cell    Hops    Hops buffered     Hold buffers on them
=============================================  ======  ================  ======================
1 and 1 (leaves of one parent)                 513     11                11
2 and 2                                        355     28                29
3 and 3 (leaves of different gate copies)      373     255               370
other                                          132     62                88
=============================================  ======  ================  ======================

A hop whose leaves part three cells up carries the 5% derate of both
parted clock paths, about 7 ps at FF, as hold pessimism. The order now
follows the tree from its root, each cell's subtree whole, subtrees from
late to early mean arrival in 2 ps steps and nearest first within a step
(trial E). Hops that part three cells up fell to 89, with 30 buffers, and
the scan hops kept about 150 buffers in all.

The floorplan check traces every chain through its SI pins and refuses a
chain in which the flops of one leaf, or the flops below any clock cell,
stand apart. ``make check-scan-order-fails`` (in CI) shows it refusing the
tree stage, whose chains are still stitched by placement (all 16 chains
fail both rules).

2. The other hold buffers
=========================

SRAM inputs. The fakeram inputs need 50 ps of hold. Their clocks came from
the taps, one stage ahead of the leaf gates, and their setup had over 400
ps to spare at the tree stage. Trial B padded the SRAM clocks later, which
is the wrong way for hold: the SRAM inputs then missed by 55 ps before
repair and the tree stage inserted 1,702 hold buffers, so it was dropped.
Fed from the columns, each bank SRAM leads its registers by 63 to 89 ps at
the tree stage, and the SRAM inputs kept about 110 buffers. One buffer
shared by the two SRAMs of a pair (trial F) led by 25 ps less and took 315.

Repair margins. The tree stage and the global route stage repaired hold to
10 ps on wires that routing then changed, and the ECO repaired it again on
the extracted routes. Output ports took about 370 buffers in run 15, and
in trial A the worst output port on the routed block still had 36 ps of
hold slack before the ECO. Both stages now mend misses only. A margin of 0
was not enough: the global route stage found one end at -0.04 ps and
inserted 947 hold buffers (trial C). At -0.1 ps it inserted 2 to 43 in
trials D to H, and output ports kept 3 buffers. The ECO keeps its 10 ps margin, since
sign-off has read hold up to 4 ps worse than the flow (runs 10 and 11).

Delay cells. Hold repair used BUFx2 and BUFx4, because the platform's
weak-cell pattern also bars the kit's delay cells. HB1xp67 to HB4xp67 give
about twice the delay of a buffer of the same area, and hold repair now
takes them. In trial C, 1,261 of the 1,278 hold cells were delay cells.

Column fanout. In trial D the lane SRAMs' core_clk pins hung on the
columns too, and column 1 drove 33 loads, one over the fanout limit, which
sign-off's electrical check refused. The lane SRAMs' read clocks went back
to the taps, and the clock tree stage now stops on a column above the
limit. Column 1 drives 32 loads.

Chain ends. Trial H walked each domain from its root, so that the first
chain began on the latest leaf (343 ps at SS, about 30 ps after any other
port register). Chain ends are port registers, which sign-off holds near
the mean, and the ECO padded 697 leaves up towards it. Turning the order to
start on the leaf nearest the mean (trial I) split a subtree in each
single-chain domain, which the floorplan check refused for chains 11 to 15.
The order now takes, along the first path down each tree, the subtree
nearest the mean first, and each cut between core_clk chains moves by up to
24 flops to where the later of its two leaves arrives earliest at SS (trial
L). The latest port register then came out at 320.7 ps, a cut between
chains 1 and 2 whose leaf arrived 17.5 ps after the mean at the tree stage,
the earliest within reach. The ECO padded 150 leaves, against 253 in run
15.

3. Trials
=========

The table gives each trial on the routed block of run 15's placement.

=====  ========  ===================================================  ============  ==============  ==============
Trial  Commit    Change                                               Hold buffers  Setup SS (ps)   Hold FF (ps)
=====  ========  ===================================================  ============  ==============  ==============
A      78a6c0c   scan order in rows by arrival                        1,701         +25.7 flow      +13.1 flow
B      -         SRAM clocks padded later (tree stage only)           1,702 placed  -               -55.1 placed
C      -         SRAM clocks from the columns, delay cells, margin 0  1,278         +16.2 flow      +12.5 flow
D      7621296   margin -0.1 before the ECO                           839           +27.5 sign-off  +9.0 sign-off
E      41bce89   order by subtree                                     480           +31.7 flow      +10.0 flow
F      -         one SRAM clock buffer a pair, lane SRAMs on taps     724           +53.2 flow      +11.9 flow
G      5b1925c   one SRAM clock buffer each, lane SRAMs on taps       538           +76.3 sign-off  +11.3 sign-off
H      -         order from the tree root, column fanout guard        556           +15.4 flow      +12.6 flow
I      -         order turned to start at the mean                    529           +48.6 flow      +10.3 flow
L      (run 17)  first subtree nearest the mean, early cuts           502           +31.5 flow      +10.5 flow
=====  ========  ===================================================  ============  ==============  ==============

Trial D failed sign-off's electrical check (column 1 fanout 33), and trial
E has the same SRAM clocking. Trial G passed sign-off's slack (36 of 36) and
electrical (19 of 19) checks in both modes at SS, TT and FF. Two trials
between I and L (cuts to the leaf nearest the mean at FF, then the first
subtree nearest the mean) were stopped at their ECO pads (148 and 138),
which found the latest port register on a cut. Trial L is the flow of run
17. The trials used the chain end step that in run 17 moved four cells
shared with functional logic (run record 17), and none of them was compared
with the RTL; run 18 moves only the chains' own cells and is otherwise the
same flow.

On the tree of trial L, with the release 1.0 repair margin of 10 ps and
the delay cells on both sides, hold repair inserted 160 hold buffers on the
scan order and 1,940 on the same tree with the chains stitched by placement
(8 and 4 threads).

Not checked in run 16: the whole sign-off, the own checks and the idle
power share, which the release runs measure on their own layouts. Run 17
took trial L's flow and was refused by sign-off's equivalence check, because
the scan order stage had moved cells shared with functional logic (run
record 17); run 18, with that stage fixed, is the release run.
