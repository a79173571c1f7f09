# The global route is run again in this session, since a database keeps the guides and not the
# congestion that the heat map reads. Layers and adjustments are those of the global route stage.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_db $::env(FLOW_OUT)/5_1_global_route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
global_route -congestion_iterations 50

gui::set_heatmap Routing ShowLegend 1
save_image -width 1200 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(FLOW_OUT)/congestion.png
