include = "signoff/hju_bank.limits.toml"
design = "designs/hju_bank.json"
patience = 2

[files]
synth = "build/hju_bank/synth.v"
odb = "build/hju_bank/final.odb"
gds = "build/hju_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hju_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hju_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
