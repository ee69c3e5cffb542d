# Top level: implementation settings beside the specification's limits
include = ["signoff/dpc_top.limits.toml", "signoff/dpc_top.common.toml"]
design = "design.json"

[files]
synth = "build/dpc_top/1_synth.v"
odb = "build/dpc_top/6_final.odb"
gds = "build/dpc_top/6_final.gds"
