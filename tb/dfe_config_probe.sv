// Core-side configuration, bound into the block for the configuration bound runs only.
module dfe_config_probe
  import dfe_probe_pkg::*;
(
  input logic        cfg_enable,
  input logic [8:0]  cfg_threshold,
  input logic [15:0] cfg_zone_base
);

  initial
    config_present = 1;

  always_comb begin
    config_enable = cfg_enable;
    config_threshold = cfg_threshold;
    config_zone_base = cfg_zone_base;
  end

endmodule

bind boomslang_dfe dfe_config_probe u_config_probe (.*);
