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

# Core sized from the first placement, 42,770 um2 at 54% when routed, long
# edge south
export CORE_WIDTH    = 236.0
export CORE_HEIGHT   = 182.0
export CORE_MARGIN   = 1.08

# Bands, south to north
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

# ============================================================================
# Power grid
# ============================================================================

# Strap widths and pitches in um; M8 and M9 resistance in kohm/um
export STRAP_M5_PITCH  = 5.4
export STRAP_M6_PITCH  = 5.4
export MESH_M8_PITCH   = 21.6
export MESH_M9_PITCH   = 21.6
export MESH_WIDTH      = 1.6
export M8_RESISTANCE   = 8.4e-3
export M9_RESISTANCE   = 8.9e-3

# ============================================================================
# Scan
# ============================================================================

export SCAN_CORE_CHAINS = 11
export SCAN_BUFFER      = BUFx4_ASAP7_75t_R

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY   = 0.60
export SIGNAL_LAYERS   = M2-M7
export CLOCK_LAYERS    = M4-M7
export PORT_BUFFER     = BUFx4_ASAP7_75t_R
export SETUP_MARGIN    = 0
export SLVT_SHARE_MAX  = 25
