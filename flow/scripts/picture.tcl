set stage 3_3_detail_place
set name placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
  set name $::env(PICTURE_NAME)
}
read_db $::env(FLOW_OUT)/$stage.odb

# Cells, macros, pins and signal wires, without the supply mesh.
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_OUT)/$name.png
