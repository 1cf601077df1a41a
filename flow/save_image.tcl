# ----------------------------------------------------------------------
# save_image.tcl  Layout picture of a placed database
# ----------------------------------------------------------------------

set design_file $::env(IMAGE_DB)
source $::env(PROJECT_DIR)/flow/load.tcl

# Cells, macros and pins; the supply straps would hide them
save_image -resolution 0.08 \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(IMAGE_FILE)
