#!/usr/bin/env python3
"""Write set_power_activity commands for the flops of the placed netlists from an RTL VCD.

The flops drive only QN, on nets without RTL names, so each flop is matched by its
instance name (the RTL register and bit, with the synthesis suffix after "$") and
its QN gets the register bit's toggle density and the inverse of its duty.
Clock pins of a partition get the density of its tap's gated clock.
"""
import re
import sys

FLOP = re.compile(r"^ (\w*DFF\w*|SDF\w*) \\?(\S+?)(\$\S*)? +\(")


def read_vcd(path):
    """Return {name: (toggles, high_time)} per bit, the window start and end."""
    names = {}
    scopes = []
    widths = {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"]:
                width = int(words[2])
                code = words[3]
                base = words[4]
                low = 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    low = min(int(bound) for bound in bounds)
                path_name = "/".join(scopes[3:] + [base])
                names.setdefault(code, []).append((path_name, width, low))
                widths[code] = width
            elif words[:1] == ["$enddefinitions"]:
                break
        value = {code: None for code in widths}
        toggles = {code: [0] * widths[code] for code in widths}
        high = {code: [0.0] * widths[code] for code in widths}
        since = {code: None for code in widths}
        start = None
        now = 0.0
        for line in vcd:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                now = float(line[1:])
                if start is None:
                    start = now
                continue
            if head == "$":
                continue
            if head in "bB":
                bits, code = line[1:].split()
            elif head in "01xzXZ":
                bits, code = head, line[1:].strip()
            else:
                continue
            if code not in widths:
                continue
            width = widths[code]
            bits = bits.rjust(width, "0")[-width:]
            old = value[code]
            if old is not None:
                span = now - since[code]
                for index in range(width):
                    bit = old[width - 1 - index]
                    if bit == "1":
                        high[code][index] += span
                    if bits[width - 1 - index] != bit:
                        toggles[code][index] += 1
            value[code] = bits
            since[code] = now
        for code, old in value.items():
            if old is None:
                continue
            width = widths[code]
            span = now - since[code]
            for index in range(width):
                if old[width - 1 - index] == "1":
                    high[code][index] += span
    bits = {}
    for code, entries in names.items():
        for path_name, width, low in entries:
            for index in range(width):
                key = f"{path_name}[{low + index}]" if width > 1 else path_name
                bits[key] = (toggles[code][index], high[code][index])
    return bits, start, now


def main(vcd_path, tcl_path, top_netlist, partition_netlist, period_ns):
    bits, start, end = read_vcd(vcd_path)
    duration = end - start
    if duration <= 0:
        sys.exit(f"empty window in {vcd_path}")
    cycles = duration / (float(period_ns) * 1000.0)
    flops = {"": [], "partition": []}
    for level, netlist in (("", top_netlist), ("partition", partition_netlist)):
        with open(netlist) as source:
            for line in source:
                match = FLOP.match(line)
                if match:
                    flops[level].append(match.group(2))
    matched = 0
    total = 0
    with open(tcl_path, "w") as tcl:
        instances = [("", name) for name in flops[""]]
        for sector in range(4):
            instances += [(f"u_sector_{sector}/", name) for name in flops["partition"]]
        for prefix, name in instances:
            total += 1
            entry = bits.get(prefix + name)
            if entry is None:
                continue
            matched += 1
            toggles, high_time = entry
            density = toggles / cycles
            duty = 1.0 - high_time / duration
            tcl.write(f"set_power_activity -pins [get_pins {{{prefix}{name}$*/QN}}] "
                      f"-density {density:.6g} -duty {duty:.6g}\n")
        for sector in range(4):
            entry = bits.get(f"u_tap_{sector}.partition_clk")
            if entry is None:
                sys.exit(f"no u_tap_{sector}.partition_clk in {vcd_path}")
            density = entry[0] / cycles
            tcl.write(f"set partition_clock_density({sector}) {density:.6g}\n")
    print(f"register_activity {matched} of {total} flops matched, {cycles:.0f} cycles")
    if total == 0 or matched < 0.9 * total:
        sys.exit("too few flops matched")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: register_activity.py VCD TCL TOP_NETLIST PARTITION_NETLIST PERIOD_NS")
    main(*sys.argv[1:])
