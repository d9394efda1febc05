#!/usr/bin/env python3
"""Writes eco_at_limit.def and eco_over.def: eco_within.def with diodes added up to 250 and 251."""
import pathlib

here = pathlib.Path(__file__).parent
within = (here / "eco_within.def").read_text().splitlines()
start = within.index("COMPONENTS 12 ;")
end = within.index("END COMPONENTS")

# eco_within.def counts 4, so 246 more diodes reach the limit
for name, extra in (("eco_at_limit", 246), ("eco_over", 247)):
    diodes = [f"    - ANTENNA_CASE_{index} sky130_fd_sc_hd__diode_2 + PLACED ( {30000 + 460 * (index % 20)}"
              f" {16320 + 2720 * (index // 20)} ) N ;" for index in range(extra)]
    lines = ["# Written by write_cases.py from eco_within.def"] + within[:start]
    lines += [f"COMPONENTS {12 + extra} ;"] + within[start + 1:end] + diodes + within[end:]
    (here / f"{name}.def").write_text("\n".join(lines) + "\n")
