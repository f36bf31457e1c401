include = "signoff/mdp_subch_c0.limits.toml"
design = "designs/mdp_subch.json"

# The C0 revision of the partition: a layout of its own from A0's synthesis,
# with the aging guard and the C0 input budgets read after each mode's
# constraints.
# Its paths follow build, which -D build=FOLDER points at another copy of the
# levels.
[vars]
build = "build"

[files]
synth = "$build/mdp_subch/synth.v"
def = "$build/mdp_subch_c0/final.def"
gds = "$build/mdp_subch_c0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdp_subch_func.sdc", "constraints/b0.sdc", "constraints/mdp_subch_c0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdp_subch_shift.sdc", "constraints/b0.sdc", "constraints/mdp_subch_c0.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The write-order logs sit in the top, which the bench simulates around the partition
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Partition port budgets, from the plan's split of the top's budgets. The
# minimum input delays are the C0 budgets of the specification's Timing
# budgets section.
[[timing.port]]
name = ["rp_*"]
modes = ["shift"]
input_ns = [0.028, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.021, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.018, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.028, 0.480]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [-0.020, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [-0.009, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["cfg_*", "sts_*"]
modes = ["func"]
input_ns = [0.021, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.018, 0.476]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, and again by clock leaf once the tree is built"
