include = "signoff/stonecrop_fts.limits.toml"
design = "design.json"

[files]
synth = "build/stonecrop_fts/synth.v"
odb = "build/stonecrop_fts/final.odb"
gds = "build/stonecrop_fts/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "eth"
sdc = ["constraints/eth.sdc"]

[[mode]]
name = "otn"
sdc = ["constraints/otn.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
