# ----------------------------------------------------------------------------
# image.tcl    layout picture of a stage's DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set level     $::env(FLOW_LEVEL)
source $flow_dir/$level/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
  read_lef $block_dir/$block.lef
}
read_def $::env(FLOW_DEF)

# Supply straps hide the cells at this scale
save_image -width $::env(FLOW_IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
