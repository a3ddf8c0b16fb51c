# Picture of the placed layout: cells, macros and regions, without wires

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {Misc/Regions true} $::env(PICTURE_PNG)
