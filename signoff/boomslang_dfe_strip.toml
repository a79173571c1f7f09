include = ["signoff/boomslang_dfe.limits.toml", "signoff/outline_strip.toml"]
design = "design.json"
# The timing audits trace every port's paths on the extracted design. At 147,000 cells they had written
# about a quarter of their tables after 24 minutes (signoff-1), and a tool's default time-out is an hour.
patience = 3

[files]
synth = "build/flow/synth/1_2_yosys.v"
odb = "build/flow/strip/6_final.odb"
gds = "build/flow/strip/6_final.gds"

# The strip outline lays out the base outline's netlist again, chains stitched. Its logic and every pin off
# the notch wall must stay as the base outline's chain stage left them.
[frozen]
start = "build/flow/base/3_4_scan_chains.odb"
keep = ["logic", "pins"]
except = ["cmp_*"]
reason = "the compression engine's strip widens the notch to the west, so the notch-wall pins (cmp_*) move with its wall"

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
