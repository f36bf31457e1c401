include = ["signoff/b0.limits.toml", "signoff/mdp_subch.limits.toml"]
design = "designs/mdp_subch.json"

# The B0 revision of the partition: the A0 database after the B0 ECO, under
# the A0 constraints of each mode with the B0 figures read after them. Its
# paths follow build, which -D build=FOLDER points at another copy of the
# levels.
[vars]
build = "build"

[files]
synth = "$build/mdp_subch/synth.v"
def = "$build/mdp_subch/b0/final.def"
gds = "$build/mdp_subch/b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdp_subch_func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdp_subch_shift.sdc", "constraints/b0.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The write-order logs sit in the top, which the bench simulates around the partition
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Partition port budgets, from the plan's split of the top's budgets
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
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["cfg_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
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
reason = "scan chains are stitched by location after placement"


# B0 ECO
# The RTL, macros, outline, pins and clock tree of A0 stay as they are. Cells
# may be added, resized or moved, so placement and netlist are not kept
# whole, but the logic may differ only by sizes and buffers.
[frozen]
start = "$build/mdp_subch/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "B0 adds hold cells and resizes or buffers the drivers of nets over 80 ps on the signed-off A0 database, and changes nothing else"

# Cells touched, at most 4% of the A0 instances
[[goal]]
figure = "b0_touched_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04
