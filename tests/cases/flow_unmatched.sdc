source flow/constraints/func.sdc

# A port name that the design does not have
set_input_delay -clock clk_core -max 500 [get_ports map_lookup_valid]
