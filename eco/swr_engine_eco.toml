# Function checks of the backoff ECO revision, on the patched copy of the RTL that make eco-rtl writes
include = ["signoff/swr_engine.limits.toml", "signoff/swr_engine.function.toml", "signoff/swr_engine.implementation.toml"]
name = "swr_engine_eco"
design = "build/eco_rtl/design.json"
patience = 3

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
