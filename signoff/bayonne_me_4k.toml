# The 4K derivative: the base RTL with 256x64 line buffers, selected by
# BAYONNE_4K in its design description, in its own outline. It shares the
# common part with the base; the limits are the derivative's own.
include = ["signoff/bayonne_me_4k.limits.toml", "signoff/bayonne_me.common.toml"]
design = "design_4k.json"

[vars]
layout = "build/bayonne_me_4k/6_final"
views = "build/bayonne_me_4k/views"

[files]
synth = "build/bayonne_me_4k/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# HAND-OFF VIEWS
# make OUTLINE=4k views writes them into the build, and
# make OUTLINE=4k views-update commits them.
[[rebuilt]]
committed = "views/4k/bayonne_me.lef"
built = "$views/bayonne_me.lef"

[[rebuilt]]
committed = "views/4k/bayonne_me_*.lib"
built = "$views/bayonne_me_*.lib"

[[rebuilt]]
committed = "views/4k/bayonne_me_*.sdc"
built = "$views/bayonne_me_*.sdc"

