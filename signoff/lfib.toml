# Base outline
include = "signoff/lfib.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/synth/lfib.v"
def = "build/flow/base/final/lfib.def"
gds = "build/flow/base/final/lfib.gds"

[power]
workload = "test=workload"
