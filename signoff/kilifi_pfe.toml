include = "signoff/kilifi_pfe.limits.toml"
design = "designs/kilifi_pfe.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# The top is routed against the routed partition's views. CI places it against the placed
# partition's and passes -D sector_views=build/flow/sector_views/results/asap7/pfe_sector/base.
[vars]
sector_views = "build/flow/sector_final_views/results/asap7/pfe_sector/base"

[files]
synth = "build/flow/kilifi_pfe/results/asap7/kilifi_pfe/base/1_2_yosys.v"
odb = "build/flow/kilifi_pfe_final/results/asap7/kilifi_pfe/base/6_final.odb"
gds = "build/flow/kilifi_pfe_final/results/asap7/kilifi_pfe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kilifi_pfe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kilifi_pfe/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kilifi_pfe/capture.sdc"]

# hand-off views of the partition, and its own sign-off for the levels check
[[macro]]
name = "pfe_sector"
lef = "$sector_views/pfe_sector.lef"
gds = "build/flow/sector_final_views/results/asap7/pfe_sector/base/6_final.gds"
lib = { slow = "$sector_views/pfe_sector_slow.lib", typical = "$sector_views/pfe_sector_typical.lib", fast = "$sector_views/pfe_sector_fast.lib" }
report = "build/signoff_sector/report.json"
