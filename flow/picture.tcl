# ============================================================================
# picture.tcl    Layout picture of a checkpoint
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_views
read_def $::env(PICTURE_DEF)

# The die with a margin for the pins, at a fixed scale, so that the spare
# cells can be marked on the picture afterwards
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set margin $::env(PICTURE_MARGIN)
set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(PICTURE_WIDTH)}]
set area_file [open $::env(PICTURE_AREA) w]
puts $area_file $area
close $area_file

# Signal wires and supply straps hidden, so that macros and clock wiring show
save_image -area $area -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
