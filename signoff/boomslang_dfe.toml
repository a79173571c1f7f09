include = "signoff/boomslang_dfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/1_2_yosys.v"
odb = "build/flow/base/6_final.odb"
gds = "build/flow/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flops after the floorplan and are chained after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through dfe_reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in scan test the reset synchronizers pass the raw reset, which the tester holds steady while shifting"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stages[1]"]
modes = ["func"]
reason = "the synchronized core reset enters the register domain through its own dfe_reset_sync, asserted asynchronously and released in step with clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.config_req", "u_crossing.access_req", "u_crossing.config_ack", "u_crossing.access_ack"]
reason = "four-phase handshake levels between clk_reg and clk_core, each through dfe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.held_enable", "u_crossing.held_threshold", "u_crossing.held_zone_base", "u_reg_block.rg_core_we", "u_reg_block.rg_core_addr", "u_reg_block.rg_core_wdata", "u_crossing.rg_core_rdata"]
reason = "held beside a handshake request or acknowledge and taken only after the synchronized level is seen"

[[allow]]
what = "constant_output"
names = ["dram_ar_addr[2]", "dram_ar_addr[3]", "dram_ar_addr[4]", "dram_ar_addr[5]",
         "dram_aw_addr[2]", "dram_aw_addr[3]", "dram_aw_addr[4]", "dram_aw_addr[5]"]
reason = "every burst starts at beat 0, 1 or 3 of a 64-beat region, so beat-address bits 2 to 5 are always 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no writable bit above bit 15 (interface specification, Registers), and these bits reach no register"

# Supply is fed where the chip's bumps land on the M9 straps: a 43.2 um array for each rail, VDD and VSS
# staggered, with the landings over the notch left out.
[power]
mode = "func"
sources.VDD = [
  ["M9", 8.28, 21.6], ["M9", 51.48, 21.6], ["M9", 94.68, 21.6], ["M9", 137.88, 21.6],
  ["M9", 181.08, 21.6], ["M9", 224.28, 21.6], ["M9", 267.48, 21.6], ["M9", 310.68, 21.6],
  ["M9", 353.88, 21.6], ["M9", 8.28, 64.8], ["M9", 51.48, 64.8], ["M9", 94.68, 64.8],
  ["M9", 137.88, 64.8], ["M9", 181.08, 64.8], ["M9", 224.28, 64.8], ["M9", 267.48, 64.8],
  ["M9", 310.68, 64.8], ["M9", 353.88, 64.8], ["M9", 8.28, 108.0], ["M9", 51.48, 108.0],
  ["M9", 94.68, 108.0], ["M9", 137.88, 108.0], ["M9", 181.08, 108.0], ["M9", 8.28, 151.2],
  ["M9", 51.48, 151.2], ["M9", 94.68, 151.2], ["M9", 137.88, 151.2], ["M9", 181.08, 151.2],
]
sources.VSS = [
  ["M9", 26.68, 43.2], ["M9", 69.88, 43.2], ["M9", 113.08, 43.2], ["M9", 156.28, 43.2],
  ["M9", 199.48, 43.2], ["M9", 242.68, 43.2], ["M9", 285.88, 43.2], ["M9", 329.08, 43.2],
  ["M9", 372.28, 43.2], ["M9", 26.68, 86.4], ["M9", 69.88, 86.4], ["M9", 113.08, 86.4],
  ["M9", 156.28, 86.4], ["M9", 199.48, 86.4], ["M9", 242.68, 86.4], ["M9", 285.88, 86.4],
  ["M9", 329.08, 86.4], ["M9", 372.28, 86.4], ["M9", 26.68, 129.6], ["M9", 69.88, 129.6],
  ["M9", 113.08, 129.6], ["M9", 156.28, 129.6], ["M9", 26.68, 172.8], ["M9", 69.88, 172.8],
  ["M9", 113.08, 172.8], ["M9", 156.28, 172.8],
]
