include = ["signoff/rop_top.limits.toml", "signoff/rop_top.sources.toml", "signoff/rop_top.common.toml",
  "signoff/rop_top_eco1.frozen.toml"]
name = "rop_top_eco1"
design = "build/rop_top_eco1/src/designs/rop_top.json"
patience = 8

# The ECO's final layout, and the synthesized patched RTL for equivalence
[files]
synth = "build/rop_top_eco1/synth/rop_top.v"
def = "build/rop_top_eco1/final/rop_top.def"
gds = "build/rop_top_eco1/final/rop_top.gds"

# What the ECO may change of the released layout: the patch's 86 gates, four
# registers and 47 leaf buffers (137 cells), and a quarter of that again for
# the repair of their wires; the 82 gates that the patch leaves dead; no
# released cell resized or moved.
[[goal]]
figure = "cells_added"
max = 171

[[goal]]
figure = "cells_removed"
max = 82

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets whose pins the patch changes: the outputs of its 137 cells and of the
# repair's 17 buffers, the 47 released nets read through leaf buffers, the
# 16 endpoints' nets and the 155 nets on the 82 gates it removes, up to about
# 370 in all, and a few that the router moves aside.
[[goal]]
figure = "nets_rerouted"
max = 400
