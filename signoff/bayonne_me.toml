include = ["signoff/bayonne_me.limits.toml", "signoff/bayonne_me.common.toml"]
design = "design.json"

[vars]
layout = "build/bayonne_me/6_final"
views = "build/bayonne_me/views"

[files]
synth = "build/bayonne_me/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# HAND-OFF VIEWS
# make views writes them into the build, and make views-update commits them.
[[rebuilt]]
committed = "views/bayonne_me.lef"
built = "$views/bayonne_me.lef"

[[rebuilt]]
committed = "views/bayonne_me_*.lib"
built = "$views/bayonne_me_*.lib"

[[rebuilt]]
committed = "views/bayonne_me_*.sdc"
built = "$views/bayonne_me_*.sdc"

# GRADE
# Release 2.1 is the 1.2 GHz grade of the block: clk_core at 833 ps.
[[goal]]
figure = "period_ns"
max = 0.833
