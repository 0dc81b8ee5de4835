#!/usr/bin/env python3
"""Cells and flops of each top-level unit in a synthesized netlist whose units were kept as modules."""
import re
import sys
from collections import defaultdict

# unit label, instance names in the top module
UNITS = [
    ("spine stations", r"u_station_[0-3]"),
    ("egress stations", r"u_egress_[0-3]"),
    ("egress merge", r"u_merge"),
    ("Doppler correction without its table", r"u_doppler"),
    ("cosine table", r"u_doppler\.u_cosine_table"),
    ("packet parser", r"u_parser"),
    ("ingress port", r"u_ingress"),
    ("sector router", r"u_router"),
    ("partition taps", r"u_tap_[0-3]"),
]
TOP = "kilifi_pfe"
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PARTITION = "pfe_sector"


def read_netlist(path):
    modules = {}
    name = None
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("endmodule", "endmodule;\n")
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        head = re.match(r"module\s+(\\\S+|[^\s(]+)", statement)
        if head:
            name = head.group(1).strip("\\")
            modules[name] = []
            continue
        if name is None or statement.startswith(("input", "output", "wire", "inout", "assign", "endmodule")):
            if statement.startswith("endmodule"):
                name = None
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if instance:
            modules[name].append((instance.group(1).strip("\\"), instance.group(2).strip("\\")))
    return modules


def count(modules, module, memo):
    if module in memo:
        return memo[module]
    cells = flops = 0
    for master, _ in modules[module]:
        if master in modules:
            sub_cells, sub_flops = count(modules, master, memo)
            cells += sub_cells
            flops += sub_flops
        elif master != PARTITION and not master.startswith("fakeram"):
            cells += 1
            flops += bool(FLOP.match(master))
    memo[module] = (cells, flops)
    return memo[module]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    modules = read_netlist(sys.argv[1])
    if TOP not in modules:
        sys.exit(f"unit_cells: FAIL: no module {TOP} in {sys.argv[1]}")
    memo = {}
    totals = defaultdict(lambda: [0, 0])
    top_cells = top_flops = 0
    matched = set()

    # instances of the top, and one level below for the cosine table
    children = [(instance, master) for master, instance in modules[TOP]]
    for instance, master in list(children):
        if master in modules:
            children += [(f"{instance}.{sub}", sub_master) for sub_master, sub in modules[master]
                         if sub_master in modules]
    for label, pattern in UNITS:
        for instance, master in children:
            if re.fullmatch(pattern, instance):
                cells, flops = count(modules, master, memo)
                totals[label][0] += cells
                totals[label][1] += flops
                matched.add(instance)
    # the Doppler correction leaves out its table
    table = totals["cosine table"]
    totals["Doppler correction without its table"][0] -= table[0]
    totals["Doppler correction without its table"][1] -= table[1]
    for label, _ in UNITS:
        if totals[label] == [0, 0]:
            sys.exit(f"unit_cells: FAIL: no instance of {label}")

    # everything else in the top: leaf cells and unmatched modules
    rest_cells = rest_flops = 0
    for master, instance in modules[TOP]:
        if instance in matched:
            continue
        if master in modules:
            cells, flops = count(modules, master, memo)
        elif master == PARTITION or master.startswith("fakeram"):
            continue
        else:
            cells, flops = 1, int(bool(FLOP.match(master)))
        rest_cells += cells
        rest_flops += flops
    top_cells, top_flops = count(modules, TOP, memo)
    print(f"{'unit':40s} {'cells':>7s} {'flops':>6s} {'share':>6s}")
    for label, _ in UNITS:
        cells, flops = totals[label]
        print(f"{label:40s} {cells:7d} {flops:6d} {100.0 * cells / top_cells:5.1f}%")
    print(f"{'other top-level cells':40s} {rest_cells:7d} {rest_flops:6d} {100.0 * rest_cells / top_cells:5.1f}%")
    print(f"{'total':40s} {top_cells:7d} {top_flops:6d}")


if __name__ == "__main__":
    main()
