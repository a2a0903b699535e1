# ============================================================================
# picture.tcl    Layout picture of a checkpoint
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_views
read_def $::env(PICTURE_DEF)

# Supply straps hidden, so that cells and macros show
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
