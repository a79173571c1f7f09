set stage 3_3_detail_place
set name placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
  set name $::env(PICTURE_NAME)
}
read_db $::env(FLOW_OUT)/$stage.odb

# Cells, macros, pins and the notch, with the wires hidden, so that the floorplan stays readable at this size.
save_image -width 1600 -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Routing/Segments} false} -display_option {{Shape Types/Routing/Vias} false} \
  -display_option {{Shape Types/Special Routing/Segments} false} -display_option {{Shape Types/Special Routing/Vias} false} \
  $::env(FLOW_OUT)/$name.png
