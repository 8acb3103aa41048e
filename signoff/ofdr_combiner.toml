# Sign-off configuration of the base revision; the specification's limits come from the included file.
include = "signoff/ofdr_combiner.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ofdr_combiner.v"
def = "build/flow/final/ofdr_combiner.def"
gds = "build/flow/final/ofdr_combiner.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
