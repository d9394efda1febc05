#!/usr/bin/env python3
"""Cells that the ECO adds, moves, resizes and removes, against the specification's 250."""
import argparse
import collections
import sys

# Physical-only masters, left out of every count. Every other instance counts, macros included.
PHYSICAL_ONLY = {
    "sky130_fd_sc_hd__fill_1": "fill, no device",
    "sky130_fd_sc_hd__fill_2": "fill, no device",
    "sky130_fd_sc_hd__fill_4": "fill, no device",
    "sky130_fd_sc_hd__fill_8": "fill, no device",
    "sky130_fd_sc_hd__decap_3": "decoupling capacitor on the rails, no signal pin",
    "sky130_fd_sc_hd__decap_4": "decoupling capacitor on the rails, no signal pin",
    "sky130_fd_sc_hd__decap_6": "decoupling capacitor on the rails, no signal pin",
    "sky130_fd_sc_hd__decap_8": "decoupling capacitor on the rails, no signal pin",
    "sky130_fd_sc_hd__decap_12": "decoupling capacitor on the rails, no signal pin",
    "sky130_fd_sc_hd__tapvpwrvgnd_1": "well tap that the floorplan places, no signal pin",
}

DIODE = "sky130_fd_sc_hd__diode_2"


class DefError(Exception):
    pass


def read_components(path):
    """Instance name -> (master, location or None, orientation or None), and the DEF's units."""
    units = None
    declared = None
    statements = []
    statement = []
    inside = False
    ended = False
    try:
        with open(path, encoding="utf-8") as stream:
            for number, line in enumerate(stream, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if not inside:
                    if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) > 3:
                        units = tokens[3]
                    elif tokens[0] == "COMPONENTS":
                        if len(tokens) != 3 or tokens[2] != ";" or not tokens[1].isdigit():
                            raise DefError(f"{path}:{number}: unparsed COMPONENTS line")
                        declared = int(tokens[1])
                        inside = True
                    continue
                if tokens[:2] == ["END", "COMPONENTS"]:
                    if statement:
                        raise DefError(f"{path}:{number}: component without its closing ;")
                    ended = True
                    break
                statement.extend(tokens)
                if statement[-1] == ";":
                    statements.append((number, statement))
                    statement = []
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read {path}: {error}")

    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if not ended:
        raise DefError(f"{path}: COMPONENTS section has no END")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")

    components = {}
    for number, tokens in statements:
        if len(tokens) < 4 or tokens[0] != "-":
            raise DefError(f"{path}:{number}: unparsed component: {' '.join(tokens)}")
        name, master = tokens[1], tokens[2]
        location = None
        orientation = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                shape = tokens[index + 1:index + 6]
                if len(shape) != 5 or shape[0] != "(" or shape[3] != ")":
                    raise DefError(f"{path}:{number}: unparsed location of {name}")
                try:
                    location = (int(shape[1]), int(shape[2]))
                except ValueError:
                    raise DefError(f"{path}:{number}: unparsed location of {name}")
                orientation = shape[4]
        if name in components:
            raise DefError(f"{path}:{number}: {name} given twice")
        components[name] = (master, location, orientation)
    if len(components) != declared:
        raise DefError(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    if not components:
        raise DefError(f"{path}: no components")
    return components, units


def place_text(entry):
    master, location, orientation = entry
    if location is None:
        return "unplaced"
    return f"({location[0]} {location[1]}) {orientation}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--limit", type=int, default=250)
    arguments = parser.parse_args()

    try:
        base, base_units = read_components(arguments.base_def)
        eco, eco_units = read_components(arguments.eco_def)
    except DefError as error:
        print(f"FAIL eco cells: {error}")
        return 1
    if base_units != eco_units:
        print(f"FAIL eco cells: the DEFs differ in units, {base_units} and {eco_units} per um")
        return 1

    base_cells = {name: entry for name, entry in base.items() if entry[0] not in PHYSICAL_ONLY}
    eco_cells = {name: entry for name, entry in eco.items() if entry[0] not in PHYSICAL_ONLY}
    print(f"base {arguments.base_def}: {len(base)} instances, {len(base_cells)} counted")
    print(f"eco  {arguments.eco_def}: {len(eco)} instances, {len(eco_cells)} counted")

    added = sorted(name for name in eco_cells if name not in base_cells)
    removed = sorted(name for name in base_cells if name not in eco_cells)
    moved = []
    resized = []
    for name in sorted(set(base_cells) & set(eco_cells)):
        before = base_cells[name]
        after = eco_cells[name]
        if before[1:] != after[1:]:
            moved.append(name)
        elif before[0] != after[0]:
            resized.append(name)

    for name in added:
        print(f"added   {name} {eco_cells[name][0]} {place_text(eco_cells[name])}")
    for name in moved:
        print(f"moved   {name} {eco_cells[name][0]} {place_text(base_cells[name])} -> {place_text(eco_cells[name])}")
    for name in resized:
        print(f"resized {name} {base_cells[name][0]} -> {eco_cells[name][0]}")
    for name in removed:
        print(f"removed {name} {base_cells[name][0]}")

    masters = collections.Counter(eco_cells[name][0] for name in added)
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        print(f"added by master: {master} {count}")

    diodes = masters.get(DIODE, 0)
    counted = len(added) + len(moved)
    verdict = "PASS" if counted <= arguments.limit else "FAIL"
    print(f"{verdict} eco cells: added {len(added)} ({diodes} diodes) + moved {len(moved)} = {counted},"
          f" at most {arguments.limit}; resized {len(resized)}, removed {len(removed)}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
