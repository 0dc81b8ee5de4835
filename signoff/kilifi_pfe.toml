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

[files]
synth = "build/flow/kilifi_pfe/results/asap7/kilifi_pfe/base/1_2_yosys.v"
odb = "build/flow/kilifi_pfe/results/asap7/kilifi_pfe/base/6_final.odb"
gds = "build/flow/kilifi_pfe/results/asap7/kilifi_pfe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kilifi_pfe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kilifi_pfe/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kilifi_pfe/capture.sdc"]

# views of the placed partition, written by 'make abstract-sector-place'
[[macro]]
name = "pfe_sector"
lef = "build/flow/sector_views/results/asap7/pfe_sector/base/pfe_sector.lef"
lib = { slow = "build/flow/sector_views/results/asap7/pfe_sector/base/pfe_sector_slow.lib", typical = "build/flow/sector_views/results/asap7/pfe_sector/base/pfe_sector_typical.lib", fast = "build/flow/sector_views/results/asap7/pfe_sector/base/pfe_sector_fast.lib" }
