# Top after the metal-only change of release 1.2 (queue high-water mark): the
# patched copy of the sources and the changed layout, with the base top's limits
include = ["signoff/dpc_top.limits.toml", "signoff/dpc_top.common.toml"]
design = "$sources/design.json"

# The patched copy; `-D sources=build/eco_base_rtl` runs its bench on the base RTL
[vars]
sources = "build/eco"

[files]
synth = "build/dpc_top_eco/1_synth.v"
odb = "build/dpc_top_eco/6_final.odb"
gds = "build/dpc_top_eco/6_final.gds"

# Metal and via layers only: the base's cells, places, ports, pins, outline and
# clock tree stay, and so do the wires of the two top metals with their vias,
# which carry the supply grid. Metal1 to Metal5 and Via1 to Via4 are left out,
# because the change is routed on them.
[frozen]
start = "build/dpc_top/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "the change is made on spare cells in the metal and via layers alone"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
