# The compact derivative: release 2.1's RTL in a smaller outline. Only the
# floorplan differs from the base, so both share the common part; the limits
# are the derivative's own.
include = ["signoff/bayonne_me_compact.limits.toml", "signoff/bayonne_me.common.toml"]
design = "design.json"

[vars]
layout = "build/bayonne_me_compact/6_final"
views = "build/bayonne_me_compact/views"

[files]
synth = "build/bayonne_me_compact/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# HAND-OFF VIEWS
# make OUTLINE=compact views writes them into the build, and
# make OUTLINE=compact views-update commits them.
[[rebuilt]]
committed = "views/compact/bayonne_me.lef"
built = "$views/bayonne_me.lef"

[[rebuilt]]
committed = "views/compact/bayonne_me_*.lib"
built = "$views/bayonne_me_*.lib"

[[rebuilt]]
committed = "views/compact/bayonne_me_*.sdc"
built = "$views/bayonne_me_*.sdc"

