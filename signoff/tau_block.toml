include = "signoff/tau_block.limits.toml"
design = "designs/tau_block.json"

[files]
synth = "build/synth/tau_block.v"
odb = "build/tau_block/final.odb"
gds = "build/tau_block/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tau_block_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tau_block_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tau_block_bist.sdc"]
