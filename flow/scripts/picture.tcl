set input $::env(FLOW_OUT)/3_3_detail_place.odb
read_db $input

# Cells, macros and pins of the placed design, without the supply mesh.
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_OUT)/placed.png
