# ============================================================================
# pdn.tcl    Power grid from the cell rails to the M9 pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(INPUT_DB)
read_timing_views
set_wire_values

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(STRAP_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_M6_PITCH) -offset 0.513
# M6 and M8 both run east to west, and M7 straps under the M9 straps join
# them. Run 9 dropped up to 62 mV in the lane band with the mesh at a
# 21.6 um pitch, most of it sideways in M8 and M9 between the bumps, so the
# mesh is three times as dense. The M8 and M9 straps keep their centres,
# which the bump feed points lie on, and stay under the kit's 2 um width.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $::env(STRAP_M7_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -spacing 1.8 -pitch $::env(MESH_M8_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -spacing 1.8 -pitch $::env(MESH_M9_PITCH) -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules of the kit, so the
# cut pitch is widened on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAMs carry their supply on M4 straps. Each lane buffer draws about
# 8 mW on 8 um of width, which the core's M5 straps, two over it, could not
# carry (run 9: 53 mV at lane 3's buffer), so the SRAMs get M5 straps of
# their own on a fine pitch, joined to the M6 straps above. Both
# orientations of the bank pairs are covered.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch $::env(SRAM_M5_PITCH) -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_pdn
