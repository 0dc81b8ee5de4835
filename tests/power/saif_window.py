#!/usr/bin/env python3
"""Prepare Verilator's SAIF of one window for OpenSTA's read_saif.

Verilator counts from the first dump to the end of the run but gives the whole run as the
duration, so the duration is replaced by the window's length. OpenSTA's SAIF reader takes no
'/' in a name, and placement names its buffers inside the SRAM wrappers like that
(u_cell_map_0/place2836). Such instances are taken out of the SAIF, and their pins are listed
with density (transitions a second) and duty from the same counts, for set_power_activity.
Nets named so are dropped, since only the ports of the netlist's top are read from its own
nets. Brackets in instance names are escaped, as OpenSTA stores them. The digest of all signal
names lets the caller check that two windows list the same pins, since the second window's
activity is read over the first.
"""
import hashlib
import re
import sys

INSTANCE = re.compile(r"^(\s*)\(INSTANCE (\S+)\s*$")
NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\s*\(DURATION \d+\)\s*$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")


def escape_brackets(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def net_name(line):
    net = NET.match(line)
    return net.group(1) if net else "plain"


def pin_path(names, scope_names, port):
    inside = names[len(scope_names):]
    if names[:len(scope_names)] != scope_names or not inside:
        sys.exit(f"saif_window: {'/'.join(names)} is outside {'/'.join(scope_names)}")
    return "/".join(name.replace("/", "\\/") for name in inside) + "/" + port.replace("\\", "")


def main(source_path, saif_path, pins_path, scope, window_ps):
    window_ps = int(round(float(window_ps)))
    if window_ps <= 0:
        sys.exit(f"saif_window: window of {window_ps} ps")
    window_s = window_ps * 1e-12
    scope_names = scope.split("/")
    names = []
    kinds = []
    diverted_level = None
    diverted_instances = 0
    diverted_pins = 0
    saw_duration = False
    entries = 0
    digest = hashlib.sha1()
    with open(source_path) as source, open(saif_path, "w") as saif, open(pins_path, "w") as pins:
        for line in source:
            change = line.count("(") - line.count(")")
            net = NET.match(line)
            if net:
                entries += 1
                digest.update(("/".join(names) + "/" + net.group(1) + "\n").encode())
            match = INSTANCE.match(line)
            if match:
                name = match.group(2)
                names.append(name)
                if diverted_level is None and not PLAIN_NAME.match(name):
                    diverted_level = len(kinds)
                    diverted_instances += 1
                if diverted_level is None:
                    line = f"{match.group(1)}(INSTANCE {escape_brackets(name)}\n"
            elif DURATION.match(line):
                line = f"(DURATION {window_ps})\n"
                saw_duration = True
            elif diverted_level is not None:
                if net:
                    pin = pin_path(names, scope_names, net.group(1))
                    if net.group(4) != "0":
                        sys.exit(f"saif_window: unknown values on {pin}")
                    density = int(net.group(5)) / window_s
                    duty = min(1.0, int(net.group(3)) / window_ps)
                    pins.write(f"{pin} {density:.6g} {duty:.6g}\n")
                    diverted_pins += 1
            elif not PLAIN_NAME.match(net_name(line)):
                # a net of the netlist, not a pin, so nothing is lost
                line = ""
            if diverted_level is None:
                saif.write(line)

            # nesting
            if change > 0:
                kinds.extend(["instance" if match else "group"] * change)
            for _ in range(-change):
                if not kinds:
                    sys.exit(f"saif_window: unbalanced parentheses in {source_path}")
                if kinds.pop() == "instance":
                    names.pop()
                if diverted_level is not None and len(kinds) <= diverted_level:
                    diverted_level = None
    if kinds:
        sys.exit(f"saif_window: unbalanced parentheses in {source_path}")
    if not saw_duration:
        sys.exit(f"saif_window: no DURATION in {source_path}")
    print(f"saif_window: {window_ps} ps, {diverted_instances} instances with '/' in their name, "
          f"{diverted_pins} of their pins listed")
    print(f"saif_window: {entries} signals, names digest {digest.hexdigest()}")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: saif_window.py SOURCE SAIF PIN_LIST SCOPE WINDOW_PS")
    main(*sys.argv[1:])
