# Backoff ECO revision: the routed base with eco/layout_eco.tcl applied, against the patched RTL
include = ["signoff/swr_engine.limits.toml", "signoff/swr_engine.function.toml", "signoff/swr_engine.implementation.toml"]
name = "swr_engine-eco"
design = "build/eco_rtl/design.json"
# 70,000 placed cells and a 5.8 mm2 die: every tool gets three times its default time
patience = 3

# The layout checks can read the script's global-route checkpoint with -D eco_stage=6_0_layout_eco_grt.
[vars]
eco_stage = "6_final"

[files]
synth = "build/eco_rtl/flow/results/sky130hd/swr_engine/base/1_2_yosys.v"
odb = "build/layout_eco/results/sky130hd/swr_engine/base/$eco_stage.odb"
gds = "build/layout_eco/results/sky130hd/swr_engine/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# No extra bench, since a release run leaves one out. The bench define gives basic and reset_fab a
# second body with the backoff and backoff_cap cases, so the design's twelve runs set BACKOFF
# (runs/bench_fold_1.rst).

# The base layout stays as it was, apart from the ECO's own cells and the fill they replace
[frozen]
start = "build/flow/results/sky130hd/swr_engine/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs/backoff*"]
reason = "the BACKOFF flop is a new sink of an existing ungated eng_clk leaf, and no clock cell is added or moved"

# ECO limit of the specification: at most 250 standard cells added or moved
# The command's figure leaves antenna diodes out. The step eco-cells of make signoff-eco
# (tests/eco/cell_count.py) counts every added cell, diodes included, against the same 250.
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 250
