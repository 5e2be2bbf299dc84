include = ["signoff/rap.limits.toml", "signoff/rap.sources.toml", "signoff/rap.settings.toml"]
design = "$design"

# The flow's runs live in build/flow/<run>/ (the arrangement's name, or another for a second route of it), and
# synthesis is shared by all of them.
[vars]
design = "design.json"
run = "A4"
synth = "build/flow/synth/results/sky130hd/rap/base/1_2_yosys.v"
odb = "build/flow/$run/results/sky130hd/rap/base/6_final.odb"

[files]
synth = "$synth"
odb = "$odb"
gds = "build/flow/$run/results/sky130hd/rap/base/6_final.gds"
