include = "signoff/downy_vqm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/downy_vqm.v"
def = "build/flow/final/downy_vqm.def"
gds = "build/flow/final/downy_vqm.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
