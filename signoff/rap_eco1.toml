include = ["signoff/rap.limits.toml", "signoff/rap.sources.toml", "signoff/rap.settings.toml"]
design = "$design"

# The patched copy that make eco-copies writes, and the frozen routed database that the ECO starts from: the
# block's own (arrangement A4), or another one with -D frozen=PATH.
[vars]
design = "build/eco/rap_eco1/design.json"
frozen = "build/flow/A4/results/sky130hd/rap/base/6_final.odb"
layout = "build/eco/layout/rap_eco1/results/sky130hd/rap/base"

[files]
synth = "build/flow/eco_rap_eco1/results/sky130hd/rap/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Macros, grid, clock tree, pins and outline stay as the frozen database has them
[frozen]
start = "$frozen"
keep = ["clock_tree", "pins", "pin_order", "outline"]
layers = ["met5"]
except = ["eco1_lane*_pool_low_reg", "eco1_grant_hold_reg"]
reason = "each lane gets its own copy of the allocator's pool_low register, and the allocator the grant hold's register, on existing leaves of the core clock"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 400
