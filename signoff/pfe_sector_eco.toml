include = "signoff/pfe_sector_eco.limits.toml"
design = "designs/pfe_sector_eco.json"

# The RTL, bench and model are the patched copy of the tree (make eco-tree), which
# designs/pfe_sector_eco.json names. The database is the ECO partition after its repair round
# (make eco-sector, then eco-repair-sector), and files.synth the patched RTL's netlist.
[files]
synth = "build/flow/pfe_sector_eco/results/asap7/pfe_sector/base/1_2_yosys.v"
odb = "build/flow/pfe_sector_eco/results/asap7/pfe_sector/repair/6_final.odb"
gds = "build/flow/pfe_sector_eco/results/asap7/pfe_sector/repair/6_final.gds"

# The start is the ECO's own copy of the frozen partition, so that a later rebuild of the frozen
# partition does not change what the ECO is compared with. Cell placement is not kept here: the
# patch removes the old cone of u_scatter.b_valid, and the repair round resizes a few cells,
# which legalization may shift by a site, with names that each rebuild gives anew. That the
# macros stand where the frozen floorplan put them is shown by the project's floorplan check on
# the ECO database (make eco-floorplan-check).
[frozen]
start = "build/flow/pfe_sector_eco/results/asap7/pfe_sector/base/6_eco_start.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Bounds on the change: the patch is 688 cells (128 flops, 544 gates and 16 scan-enable buffers),
# and its repair passes add some tens of buffers.
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 2000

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

# Scan flops are swapped in at the floorplan and stitched after placement, through ports that
# the RTL declares and ties off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate, since its clock is stopped at the spine tap, so test_mode has no load here and stays on the port for the common scan interface"

[[allow]]
what = "constant_output"
names = ["out_data[7]", "out_data[15]", "out_data[23]", "out_data[31]", "out_data[39]", "out_data[47]", "out_data[55]", "out_data[63]", "out_data[71]", "out_data[79]", "out_data[87]", "out_data[95]", "out_data[103]", "out_data[111]", "out_data[119]", "out_data[127]"]
reason = "bit 7 of every feature byte is 0, since ReLU and INT8 saturation leave each feature in 0 to 127"

# The full sector with the typical threshold set gives the activity.
[power]
workload = "cases=eco,test=workload_rcs"
