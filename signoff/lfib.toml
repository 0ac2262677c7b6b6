# Base outline
include = "signoff/lfib.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/synth/lfib.v"
def = "build/flow/base/final/lfib.def"
gds = "build/flow/base/final/lfib.gds"

[power]
workload = "test=workload"

# the kit's SRAM macros
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"
