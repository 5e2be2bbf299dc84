include = ["signoff/rap.limits.toml", "signoff/rap.sources.toml", "signoff/rap.settings.toml"]
name = "rap_eco1_metal"
design = "$design"

# The patched copy that make eco-copies writes, and the frozen routed database that the ECO starts from: the
# block's own (arrangement A4), or another one with -D frozen=PATH.
[vars]
design = "build/eco/rap_eco1/design.json"
frozen = "build/flow/A4/results/sky130hd/rap/base/6_final.odb"
layout = "build/eco/layout/rap_eco1_metal/results/sky130hd/rap/base"

[files]
synth = "build/flow/eco_rap_eco1/results/sky130hd/rap/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# ECO 1 tried in metal alone: the same cells in the same places, fill included
[frozen]
start = "$frozen"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5"]

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 400
