#!/usr/bin/env python3
"""Worst port slack of each interface from the sign-off command's timing tables.

Reads build/signoff/swr_engine/timing/MODE/CORNER/sta.tsv (or the folder given) and prints, for
each interface and direction, the worst setup slack at ss and the worst hold slack at ff, with the
path's start and end. doc/integration.rst, Port timing, quotes these figures.
Usage: python3 flow/scripts/port_slacks.py [SIGNOFF_OUT]
"""
import os
import re
import sys

out = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/swr_engine"
GROUPS = (("host streams", ("s_axis_", "m_axis_")), ("router ports", ("rtr_",)),
          ("AHB-Lite and irq", ("ahb_", "irq")), ("scan ports", ("scan_",)))


def group(port):
    base = re.sub(r"\[.*", "", port)
    for name, prefixes in GROUPS:
        if base.startswith(prefixes) or base in prefixes:
            return name
    return None


def read(mode, corner):
    path = os.path.join(out, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"port_slacks: no {path}")
    ports, slacks = set(), []
    with open(path) as table:
        for line in table:
            field = line.rstrip("\n").split("\t")
            if field[0] == "port":
                ports.add(field[1])
            elif field[0] == "slack":
                if len(field) < 7:
                    sys.exit(f"port_slacks: unparsed line in {path}: {line.strip()}")
                slacks.append(field)
    if not ports or not slacks:
        sys.exit(f"port_slacks: no port or slack rows in {path}")
    return ports, slacks


# Functional interfaces in func, scan ports in shift
for mode, names in (("func", ("host streams", "router ports", "AHB-Lite and irq")), ("shift", ("scan ports",))):
    for corner, kind in (("ss_100C_1v60", "max"), ("ff_n40C_1v95", "min")):
        ports, slacks = read(mode, corner)
        worst = {}
        for field in slacks:
            if field[1] != kind:
                continue
            slack, end, start = float(field[4]), field[5], field[6]
            for direction, port in (("input", start), ("output", end)):
                if port in ports and group(port) in names:
                    key = (group(port), direction)
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, start, end)
        for name in names:
            for direction in ("input", "output"):
                if (name, direction) not in worst:
                    sys.exit(f"port_slacks: no {direction} path of {name} in {mode} {corner}")
                slack, start, end = worst[(name, direction)]
                check = "setup" if kind == "max" else "hold"
                print(f"{mode}\t{corner}\t{name}\t{direction} {check}\t{slack:.3f}\t{start} -> {end}")
