# --------------------------------------------------------------------
# cpmd_eco.toml  Sign-off configuration of the release 1.3 metal ECO
# --------------------------------------------------------------------

include = ["signoff/cpmd.limits.toml", "signoff/cpmd_common.toml"]
design  = "build/cpmd/status/src/design.json"

# The ECO's folder can be given as -D metal_eco=FOLDER, for a trial on
# another ECO run.
[vars]
metal_eco = "build/cpmd/metal_eco"

# The patched synthesis is the equivalence reference of the ECO.
[files]
synth = "build/cpmd/status/synth/cpmd.v"
def   = "$metal_eco/cpmd.def"
gds   = "$metal_eco/cpmd.gds"

# --------------------------------------------------------------------
# Frozen base
# --------------------------------------------------------------------

# M1 to M5 and V1 to V4 stay free, because every spare pin that the
# ECO joins gets a new V1 on its M1 shape.
[frozen]
start  = "build/cpmd/final/cpmd.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The distinct nets of the connection list, which make compares with
# this bound before the run
[[goal]]
figure = "nets_rerouted"
max    = 8

# --------------------------------------------------------------------
# Hand-off views of the ECO
# --------------------------------------------------------------------

# A metal-only change leaves the abstract as it was, so the ECO's LEF
# is held to the base's committed one.
[[rebuilt]]
committed = "views/cpmd.lef"
built     = "build/cpmd/metal_eco/views/cpmd.lef"

# Liberty and constraints are extracted from the ECO's DEF and are
# committed under views/eco by make eco_views_update.
[[rebuilt]]
committed = "views/eco/cpmd_slow.lib"
built     = "build/cpmd/metal_eco/views/cpmd_slow.lib"

[[rebuilt]]
committed = "views/eco/cpmd_fast.lib"
built     = "build/cpmd/metal_eco/views/cpmd_fast.lib"

[[rebuilt]]
committed = "views/eco/cpmd_func.sdc"
built     = "build/cpmd/metal_eco/views/cpmd_func.sdc"

[[rebuilt]]
committed = "views/eco/cpmd_shift.sdc"
built     = "build/cpmd/metal_eco/views/cpmd_shift.sdc"
