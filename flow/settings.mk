# ============================================================================
# settings.mk    Layout settings of marinera by flow stage
# ============================================================================

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
export LEF_DIR       = $(PLATFORM_DIR)/lef

# Run
export THREADS ?= 8
CPUS           ?= 0-7

# ============================================================================
# Floorplan
# ============================================================================

# Core sized from the routed area of run 18 for 53.5% when routed, 1.3 to 1
# with the long edge south, on whole sites and rows
export CORE_WIDTH    = 231.66
export CORE_HEIGHT   = 178.2
export CORE_MARGIN   = 1.08

# Height of the south band under the bank row's halo, and the span of the
# AHB pins at the top of the west edge
export SOUTH_BAND    = 40.0
export NORTH_BAND    = 44.0

# Bank SRAM pairs: the shared pin channel, and the gap between pairs
export PAIR_CHANNEL  = 18.5
export PAIR_GAP      = 2.0

# Lane buffer SRAM distance from its slice's east edge and from the south edge
export LANE_SRAM_EAST  = 2.0
export LANE_SRAM_SOUTH = 6.0

# Strip along the south edge that holds each lane's capture and request flops
export LANE_REGION_HEIGHT = 16.0

# Rows stop this far from a macro, and shorter row pieces get no cells
export MACRO_HALO    = 2.0
export ROW_MIN_WIDTH = 14.0

export TAP_DISTANCE  = 25
export TAP_CELL      = TAPCELL_ASAP7_75t_R

# Pins
export PIN_LAYER_HOR = M4
export PIN_LAYER_VER = M5

# Pins at the places of release 1.3's abstract, which the chip floorplan
# is built on; empty lets the pin placer choose within the edge rules
export PIN_REFERENCE = tests/cases/release13/marinera.lef.gz

# ============================================================================
# Power grid
# ============================================================================

# Strap widths and pitches in um; M8 and M9 resistance in kohm/um
export STRAP_M5_PITCH  = 5.4
export STRAP_M6_PITCH  = 5.4
export STRAP_M7_PITCH  = 7.2
export MESH_M8_PITCH   = 7.2
export MESH_M9_PITCH   = 7.2
export MESH_WIDTH      = 1.8
export SRAM_M5_PITCH   = 1.08
export M8_RESISTANCE   = 8.4e-3
export M9_RESISTANCE   = 8.9e-3

# ============================================================================
# Scan
# ============================================================================

export SCAN_CORE_CHAINS = 11
export SCAN_BUFFER      = BUFx4_ASAP7_75t_R

# After the tree, the subtrees below each clock cell are taken from late
# to early clock arrival in steps of this size (ps)
export SCAN_ORDER_TOLERANCE = 2

# A cut between core_clk chains moves by up to this many flops from an
# even split, to flops whose clocks arrive early
export SCAN_CUT_REACH       = 24

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY   = 0.60
# Clock nets that reach no register (the trunk, span and column nets) take
# M6 and M7, whose resistance is about 12 ohm/um against 20 on M4
export SIGNAL_LAYERS   = M2-M7
export CLOCK_LAYERS    = M6-M7
export PORT_BUFFER     = BUFx4_ASAP7_75t_R
export SETUP_MARGIN    = 0
export SLVT_SHARE_MAX  = 25

# Spare cells, placed after global placement (specification, section 14)
export SPARE_PLAN      = flow/spare_plan.txt

# ============================================================================
# Clock trees
# ============================================================================

# Trunk and column buffers of core_clk, and the cells the builder may use
# below them. BUFx24 has a weak input stage and came out slower than
# BUFx16f on every trunk net. SLVT clock cells took the insertion delay at
# SS from 520 to 352 ps, but leaked 1.18 mW of the 3.50 mW idle power in
# run 9, so below the trunk the core and hclk trees are LVT. The lane trees
# are small and stay SLVT for their 150 ps insertion budget.
export CLOCK_TRUNK_BUFFER          = BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER           = BUFx12f_ASAP7_75t_L
export CLOCK_BUFFERS               = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CLOCK_LANE_ROOT_BUFFER      = BUFx16f_ASAP7_75t_SL
export CLOCK_LANE_TREE_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_LANE_BUFFERS          = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export CLOCK_WIRE_LAYER            = M5

# The north column buffer of each channel is smaller and LVT. As a BUFx16f
# SLVT like the trunk it brought the north band's registers 15 to 20 ps
# ahead of the others (core skew 74.4 ps at SS at the repair stage, run 19)
export CLOCK_NORTH_COLUMN_BUFFER   = BUFx8_ASAP7_75t_L

# Band taps, and the split of the gates: a unit gate part drives at most
# this many gates or stand-ins, a group gate part or a stand-in at most
# this many flops, each within one tap region and one row of this height (um)
export CLOCK_TAP_BUFFER            = BUFx16f_ASAP7_75t_SL
export CLOCK_REGION_BUFFER         = BUFx6f_ASAP7_75t_L
export CLOCK_GATE_FANOUT           = 6
export CLOCK_LEAF_FLOPS            = 32
export CLOCK_STAND_IN_FLOPS        = 32
export CLOCK_PART_HEIGHT           = 30

# Leaf gates and their stand-ins on branches with fewer gates
export CLOCK_GATE_CELL             = ICGx5_ASAP7_75t_L
export CLOCK_LANE_GATE_CELL        = ICGx5_ASAP7_75t_SL
export CLOCK_GATE_DEPTH            = 2
export CLOCK_LANE_GATE_DEPTH       = 1
export CLOCK_STAND_IN_BUFFER       = BUFx6f_ASAP7_75t_L
export CLOCK_LANE_STAND_IN_BUFFER  = BUFx6f_ASAP7_75t_SL

# Sink clusters, at most the fanout limit of the constraints, and the
# largest fanout of a builder's root buffer that is taken out again
export CLOCK_MAX_FANOUT       = 32
export CLOCK_CLUSTER_SIZE     = 32
export CLOCK_CLUSTER_DIAMETER = 50
export CLOCK_ROOT_TRIM_FANOUT = 8

# Early core_clk leaves get chains of this buffer, each taken as this many
# ps (an SLVT BUFx4 stage measured 20 to 25 ps, and LVT is taken as about a
# quarter slower, so the count is rounded down)
export CLOCK_PAD_BUFFER       = BUFx4_ASAP7_75t_L
export CLOCK_PAD_STEP         = 30

# Ports with budgets on core_clk. The ECO pads every earlier core_clk leaf
# up to this margin (ps) short of the latest of their registers. Sign-off
# also counts the first and last flops of the scan chains. At 15 ps the ECO
# padded 317 leaves of run 19, which moved the worst port register only
# from 28.8 to 25.1 ps off the mean (limit 44.4 ps) and cost about 0.3 mW
# of clock power at full load. At 40 ps it pads only a leaf more than 70 ps
# ahead of the latest port register.
export CORE_PORT_INPUTS       = xreq_* creq* scan_in*
export CORE_PORT_OUTPUTS      = xrsp_* creq* scan_out*
export CLOCK_PORT_PAD_MARGIN  = 40

# SRAM clocks lead their registers by this much (ps), from a net within reach (um)
export SRAM_CLOCK_LEAD        = 50
export SRAM_CLOCK_REACH       = 40

# Hold repair on the placed tree and on the global routes is kept to the
# misses. The ECO repairs hold again on the extracted routes with a margin,
# and margins paid before it were paid on wires that routing then changed
# (run 16 found output ports buffered on global routes with 36 ps to spare
# once routed). A margin of 0 still padded ends that met hold narrowly: the
# global route stage inserted 947 hold buffers for a single miss at 0, and
# 34 for a single miss at -0.1.
export HOLD_MARGIN            = -0.1

# ============================================================================
# Routing
# ============================================================================

# Share of each layer's tracks held back from global routing. Half of M2
# overflowed at the lane 2 buffer's pin face and in the gap between lane 1's
# buffer and the bank row, where M4 and M6 carry the pin access, while the
# detailed route of that same layout closed without a violation. M4 also
# takes the escapes of the lane pins along the south edge, and M3 the lane
# signals north out of the lane regions, where 0.1 and 0.15 held back each
# left one track short. The M7 supply straps take 15% of its tracks since
# run 10, so M7 holds back only 5% more.
export ROUTE_LAYER_ADJUSTMENT = M2 0.2 M3 0.1 M4 0.05 M5 0.15 M6 0.1 M7 0.05

# Slew kept in hand by repair on the global routes, percent
export SLEW_MARGIN = 10

# Each flavour's rows take fillers of their own implant
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# ============================================================================
# ECO on the routed block
# ============================================================================

# Hold and setup slack aimed for on the extracted block, ps. Sign-off read
# a scan path at FF 9 ps worse than the flow's own extraction (run 6), but
# only 1 to 4 ps worse in runs 10 and 11, and setup at SS 12 ps worse (run
# 10). A hold margin of 15 ps took 5,475 hold buffers after the ECO's leaf
# pads and 54.2% utilization (run 11), and 10 ps took 3,450 and 53.9%.
# Those runs also padded ends that met the margin narrowly, so bank SRAM
# inputs of release 1.2 were buffered up to 25.8 ps. The repair now takes
# misses alone (the router's option is in tools/tools.mk), so the margin
# is the aim: 14 ps took release 1.2's 501 hold buffers to 233 and its
# bank SRAM input buffers from 165 to 43 in a trial of the ECO stage.
# The setup margin covers the release target of +31.9 ps at SS with a few
# ps for extraction: a first layout of release 1.4 stopped at +20.2 ps
# with a margin of 15, and sign-off read +20.5 ps on it.
export ECO_HOLD_MARGIN  = 14
export ECO_SETUP_MARGIN = 36

# ============================================================================
# GDS
# ============================================================================

# The SRAM abstracts have no layout and stay empty cells
export GDS_ALLOW_EMPTY = fakeram_.*|fakeregfile_.*
