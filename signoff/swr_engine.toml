include = ["signoff/swr_engine.limits.toml", "signoff/swr_engine.function.toml", "signoff/swr_engine.implementation.toml"]
design = "design.json"
# 70,000 placed cells and a 5.8 mm2 die: every tool gets three times its default time
patience = 3

[files]
synth = "build/flow/results/sky130hd/swr_engine/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/swr_engine/base/6_final.odb"
gds = "build/flow/results/sky130hd/swr_engine/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
