include = "signoff/bracken_mdp.limits.toml"
design = "design.json"

[files]
synth = "build/bracken_mdp/synth.v"
def = "build/bracken_mdp/final.def"
gds = "build/bracken_mdp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bracken_mdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bracken_mdp_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "mdp_subch"
lef = "build/mdp_subch/views/mdp_subch.lef"
gds = "build/mdp_subch/final.gds"
lib = { slow = "build/mdp_subch/views/mdp_subch_slow.lib", fast = "build/mdp_subch/views/mdp_subch_fast.lib", typical = "build/mdp_subch/views/mdp_subch_typical.lib" }
report = "build/signoff/mdp_subch/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
