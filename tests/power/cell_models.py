#!/usr/bin/env python3
"""Write one simulation library of the kit's standard cells for every threshold voltage.

The kit ships behavioural models for RVT only. The LVT and SLVT cells share their function,
so their models are the RVT text with the cell suffix changed. We drop the timing section of
each model (specify block and check wires), connect the delayed copies of the inputs straight
to the inputs and trace only the ports. With the full models a netlist of 110,000 cells takes
Verilator longer to build than the whole power run may take.

Every register starts at 0, as in the RTL runs. The flops with a QN output keep the inverted
data in the altos_dff primitive, so that primitive starts at 1 (DFFHQx4 and DFFLQx4 would then
start at 1, and the run refuses netlists with them). With random start values the placed
partition sends a stale beat at the start of the grid, which shifts the whole grid.
"""
import glob
import os
import re
import sys

SUFFIXES = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\s+(\w+)")
PORT = re.compile(r"^\s*(input|output)\b")
PHYSICAL_ONLY = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6",
                 "DECAPx10")


def main(kit_verilog, target_path):
    sources = sorted(glob.glob(os.path.join(kit_verilog, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        sys.exit(f"cell_models: expected five RVT model files in {kit_verilog}, found {len(sources)}")
    primitives = set()
    modules = 0
    with open(target_path, "w") as target:
        for suffix in SUFFIXES:
            for source_path in sources:
                skipping = False
                in_dff = False
                timing = False
                in_ports = False
                with open(source_path) as source:
                    for line in source:
                        match = PRIMITIVE.match(line)
                        if match:
                            in_dff = match.group(1) == "altos_dff"
                            skipping = match.group(1) in primitives
                            primitives.add(match.group(1))
                        if line.startswith("module "):
                            modules += 1
                            in_ports = True
                        elif in_ports and not PORT.match(line):
                            in_ports = False
                            target.write("/* verilator tracing_off */\n")
                        if line.strip() == "// Timing":
                            timing = True
                        if line.startswith("endmodule"):
                            timing = False
                            line += "/* verilator tracing_on */\n"
                        if in_dff and line.strip() == "reg q;":
                            line += "\tinitial q = 1'b1;\n"
                        if not (skipping or timing):
                            line = line.replace("delayed_", "")
                            target.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", line))
                        if line.startswith("endprimitive"):
                            skipping = False
                            in_dff = False
            for cell in PHYSICAL_ONLY:
                target.write(f"module {cell}_ASAP7_75t_{suffix}; endmodule\n")
    print(f"cell_models: {modules} cell models, {len(primitives)} primitives")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_VERILOG_DIR TARGET")
    main(*sys.argv[1:])
