#!/usr/bin/env python3
"""Four-state simulation library of the kit's standard cells for Icarus runs of the routed netlists."""
import glob
import os
import re
import sys

SUFFIXES = ("R", "L", "SL")
FLOP_CALL = re.compile(r"^(\s*)(altos_dff(?:_sr_0|_r|_s)?)\s*\(\s*(\w+)\s*,(.*)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6",
                 "DECAPx10")


def flop(match):
    # The kit's flop UDP is kept for its handling of unknown clocks and data, but its output
    # reaches the cell pin through a nonblocking copy, as in an RTL flop. In a zero-delay run
    # the clock tree's buffers settle in the same time step as the flops' outputs, and without
    # the copy a flop late on the tree could take an early one's new output, depending on the
    # simulator's event order.
    indent, primitive, state, rest = match.groups()
    return (f"{indent}wire {state}_udp;\n"
            f"{indent}reg {state}_copy;\n"
            f"{indent}{primitive} ({state}_udp,{rest}\n"
            f"{indent}always @({state}_udp) {state}_copy <= {state}_udp;\n"
            f"{indent}assign {state} = {state}_copy;\n")


def main(kit_verilog, target_path):
    # The kit has behavioural models for RVT only. LVT and SLVT cells have the same function, so
    # their models are the RVT text under the other suffix.
    sources = sorted(glob.glob(os.path.join(kit_verilog, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        sys.exit(f"icarus_cells: expected five RVT model files in {kit_verilog}, found {len(sources)}")
    modules = 0
    flops = 0
    with open(target_path, "w") as target:
        for suffix in SUFFIXES:
            for source_path in sources:
                timing = False
                with open(source_path) as source:
                    for line in source:
                        # Specify blocks and the timing-check gates are dropped, and the delayed
                        # input copies of the checks become the inputs themselves.
                        if line.strip() == "// Timing":
                            timing = True
                        if timing and not line.startswith("endmodule"):
                            continue
                        timing = False
                        line = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", line.replace("delayed_", ""))
                        if line.startswith("module "):
                            modules += 1
                        call = FLOP_CALL.match(line)
                        if call:
                            line = flop(call)
                            flops += 1
                        target.write(line)
            for cell in PHYSICAL_ONLY:
                target.write(f"module {cell}_ASAP7_75t_{suffix}; endmodule\n")
    if flops == 0:
        sys.exit("icarus_cells: no flop primitive found in the kit's models")
    print(f"icarus_cells: {modules} cell models, {flops} flop primitives behind a nonblocking copy")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: icarus_cells.py KIT_VERILOG_DIR TARGET")
    main(*sys.argv[1:])
