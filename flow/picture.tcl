# ============================================================================
# picture.tcl    Layout picture of a checkpoint
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_views
read_def $::env(PICTURE_DEF)

# Signal wires and supply straps hidden, so that macros and clock wiring show
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
