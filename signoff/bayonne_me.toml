include = ["signoff/bayonne_me.limits.toml", "signoff/bayonne_me.common.toml"]
design = "design.json"

# The base of release 1.2: release 1.1 with spare cells, from which the
# revision 2 ECO starts. The hand-off views are the ECO's, so they are
# compared in signoff/bayonne_me_eco1.toml.
[vars]
layout = "build/bayonne_me/6_final"

[files]
synth = "build/bayonne_me/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"
