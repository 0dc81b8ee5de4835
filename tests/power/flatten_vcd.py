#!/usr/bin/env python3
"""Rename a workload VCD from RTL hierarchy to the names in the placed netlists.

Synthesis flattens each level, so a register u_scatter/count in a partition becomes the
net "u_scatter.count" of pfe_sector. Scopes below the top and below each partition
instance are folded into dotted names in the same way.
"""
import re
import sys

PARTITION = re.compile(r"u_sector_\d+$")


def main(source_path, target_path, top_path):
    top_depth = len(top_path.split("/"))
    scopes = []
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["$scope"]:
                depth = len(scopes) + 1
                name = words[2]
                kept = depth <= top_depth or (depth == top_depth + 1 and PARTITION.match(name))
                scopes.append((name, bool(kept)))
                if kept:
                    target.write(line)
            elif words[:1] == ["$upscope"]:
                if not scopes:
                    sys.exit(f"unbalanced $upscope in {source_path}")
                _, kept = scopes.pop()
                if kept:
                    target.write(line)
            elif words[:1] == ["$var"]:
                prefix = []
                for name, kept in reversed(scopes):
                    if kept:
                        break
                    prefix.insert(0, name)
                if prefix:
                    words[4] = ".".join(prefix + [words[4]])
                target.write(" ".join(words) + "\n")
            else:
                target.write(line)
                if words[:1] == ["$enddefinitions"]:
                    break
        else:
            sys.exit(f"no $enddefinitions in {source_path}")
        for line in source:
            target.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: flatten_vcd.py SOURCE TARGET TOP_SCOPE")
    main(*sys.argv[1:])
