include = "signoff/pfe_sector.limits.toml"
design = "designs/pfe_sector.json"

[files]
synth = "build/flow/pfe_sector/results/asap7/pfe_sector/base/1_2_yosys.v"
odb = "build/flow/pfe_sector/results/asap7/pfe_sector/base/6_final.odb"
gds = "build/flow/pfe_sector/results/asap7/pfe_sector/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfe_sector/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_sector/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pfe_sector/capture.sdc"]

# Partition budgets: half the period outside, and the minimum delays of the boundary hold budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.008, 0.47]
output_ns = [-0.04, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [-0.008, 5.0]
output_ns = [-0.04, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]
