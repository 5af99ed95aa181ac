"""Genkwa-ITP: nets whose routing differs between two DEFs of one block.

Arguments: BASE_DEF REVISION_DEF [CHANGES_DIR]. With the folder of a revision A1's reports
(a1_changed_nets.txt and a1_changes.txt), the nets that the change creates, extends or takes a pin
from are counted apart, so that the rest are the nets that its repair route moved. The TAPER
keyword is left out of the comparison: it marks a segment drawn at the default width, and the
repair route writes every clock net's segments so (run r25).
"""

import os
import re
import sys


def routed_nets(path):
    with open(path) as stream:
        text = stream.read()
    start, end = text.find("\nNETS "), text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"def_net_diff: no NETS section in {path}")
    nets = {}
    for block in text[start:end].split(";\n"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if match:
            nets[match.group(1)] = block.strip().replace(" TAPER", "")
    if not nets:
        sys.exit(f"def_net_diff: no net read from {path}")
    return nets


def change_nets(folder):
    listed = set()
    with open(os.path.join(folder, "a1_changed_nets.txt")) as stream:
        for line in stream:
            kind, name = line.split()
            if kind in ("created", "extended"):
                listed.add(name)
    lost = None
    with open(os.path.join(folder, "a1_changes.txt")) as stream:
        for line in stream:
            match = re.match(r"nets that lose a pin: \d+ \((.*)\)$", line.strip())
            if match:
                lost = set(match.group(1).split(", "))
    if lost is None:
        sys.exit(f"def_net_diff: no line of nets that lose a pin in {folder}/a1_changes.txt")
    return listed, lost


base, revision = routed_nets(sys.argv[1]), routed_nets(sys.argv[2])
differ = sorted(name for name in set(base) | set(revision) if base.get(name) != revision.get(name))
print(f"def_net_diff: {len(differ)} nets differ in routing, TAPER aside")
if len(sys.argv) > 3:
    listed, lost = change_nets(sys.argv[3])
    moved = [name for name in differ if name not in listed and name not in lost]
    print(f"def_net_diff: {len([n for n in differ if n in listed])} created or extended, "
          f"{len([n for n in differ if n in lost])} losing a pin, {len(moved)} others moved by the repair route")
    for name in moved:
        print(f"moved {name}")
