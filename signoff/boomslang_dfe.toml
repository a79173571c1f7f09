include = "signoff/boomslang_dfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/results/1_synth.v"
odb = "build/flow/base/final.odb"
gds = "build/flow/base/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
