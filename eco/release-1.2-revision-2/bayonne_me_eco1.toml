include = ["signoff/bayonne_me.limits.toml", "signoff/bayonne_me.common.toml"]
design = "build/bayonne_me_eco1/design.json"

# Revision 2 of the block, made as a metal-only ECO on the routed base of
# release 1.2. make eco-sources writes the design description of the
# patched sources, and its synthesis is the reference for equivalence.
[vars]
layout = "build/bayonne_me_eco1/6_final"
views = "build/bayonne_me_eco1/views"

[files]
synth = "build/bayonne_me_eco1/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN BASE
[frozen]
start = "build/bayonne_me/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the change is made in metal alone: spare cells of the base are rewired and only the changed nets are routed again"

# HAND-OFF VIEWS
# The hand-off is revision 2. make eco-layout writes the views into the
# ECO's build, and make eco-views-update commits them.
[[rebuilt]]
committed = "views/bayonne_me.lef"
built = "$views/bayonne_me.lef"

[[rebuilt]]
committed = "views/bayonne_me_*.lib"
built = "$views/bayonne_me_*.lib"

[[rebuilt]]
committed = "views/bayonne_me_*.sdc"
built = "$views/bayonne_me_*.sdc"

# GOALS OF THE ECO
# No cell of the base is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
